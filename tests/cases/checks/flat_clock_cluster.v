// =============================================================================
// flat_clock_cluster.v : small cluster for the flat clock check
// =============================================================================

module small_cluster (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;

  wire clock_root;
  wire clock_sram;
  wire tie_high;
  wire slot_in;
  wire slot_out;
  wire sram_bit;
  wire [31:0] sram_data;

  sg13g2_tiehi tie (.L_HI(tie_high));

  // Clock
  sg13g2_buf_8 clock_buffer (.A(core_clk), .X(clock_root));
  sg13g2_buf_2 sram_clock_buffer (.A(core_clk), .X(clock_sram));

  // Own flip-flops
  sg13g2_dfrbpq_1 input_flop (.CLK(clock_root), .D(data_in), .RESET_B(tie_high), .Q(slot_in));
  sg13g2_dfrbpq_1 output_flop (.CLK(clock_root), .D(slot_out), .RESET_B(tie_high), .Q(data_out));
  sg13g2_dfrbpq_1 sram_register (.CLK(clock_root), .D(sram_data[0]), .RESET_B(tie_high), .Q(sram_bit));

  small_slot u_slot0 (.clk(clock_root), .d(slot_in), .q(slot_out));

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (.A_CLK(clock_sram), .B_CLK(clock_sram), .A_DOUT(sram_data));
endmodule
