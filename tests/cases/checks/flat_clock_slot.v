// =============================================================================
// flat_clock_slot.v : small slot for the flat clock check
// =============================================================================

module small_slot (clk, d, q);
  input clk;
  input d;
  output q;

  wire clock_leaf;
  wire tie_high;
  wire stage;

  sg13g2_tiehi tie (.L_HI(tie_high));
  sg13g2_buf_4 clock_buffer (.A(clk), .X(clock_leaf));
  sg13g2_dfrbpq_1 first_flop (.CLK(clock_leaf), .D(d), .RESET_B(tie_high), .Q(stage));
  sg13g2_dfrbpq_1 last_flop (.CLK(clock_leaf), .D(stage), .RESET_B(tie_high), .Q(q));
endmodule
