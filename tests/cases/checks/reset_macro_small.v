// =============================================================================
// reset_macro_small.v : bank whose write enable the core reset clears
// =============================================================================

module reset_macro_small (core_clk, ring_clk, core_rst_n, ring_rst_n, test_mode, scan_en, write_in, row_in, ring_in, ring_out);
  input core_clk;
  input ring_clk;
  input core_rst_n;
  input ring_rst_n;
  input test_mode;
  input scan_en;
  input write_in;
  input row_in;
  input ring_in;
  output ring_out;

  wire tie_high;
  wire tie_low;
  wire core_sync;
  wire core_sync_n;
  wire core_reset_n;
  wire write_valid;
  wire row_next;
  wire [7:0] bank_row;
  wire ring_sync;
  wire ring_sync_n;

  sg13g2_tiehi tie_one (.L_HI(tie_high));
  sg13g2_tielo tie_zero (.L_LO(tie_low));

  // Core reset synchronizer and its test bypass
  sg13g2_dfrbpq_1 core_sync_1 (.CLK(core_clk), .D(tie_high), .RESET_B(core_rst_n), .Q(core_sync));
  sg13g2_dfrbpq_1 core_sync_2 (.CLK(core_clk), .D(core_sync), .RESET_B(core_rst_n), .Q(core_sync_n));
  sg13g2_mux2_1 core_root (.A0(core_sync_n), .A1(core_rst_n), .S(test_mode), .X(core_reset_n));

  // Write enable with an asynchronous clear: the fault
  sg13g2_dfrbpq_1 write_valid_reg (.CLK(core_clk), .D(write_in), .RESET_B(core_reset_n), .Q(write_valid));

  // Row with a synchronous clear
  sg13g2_and2_1 row_clear (.A(row_in), .B(core_reset_n), .X(row_next));
  sg13g2_dfrbpq_1 write_row_reg (.CLK(core_clk), .D(row_next), .RESET_B(tie_high), .Q(bank_row[0]));

  // Ring register, cleared by its own reset
  sg13g2_dfrbpq_1 ring_sync_1 (.CLK(ring_clk), .D(tie_high), .RESET_B(ring_rst_n), .Q(ring_sync));
  sg13g2_dfrbpq_1 ring_sync_2 (.CLK(ring_clk), .D(ring_sync), .RESET_B(ring_rst_n), .Q(ring_sync_n));
  sg13g2_dfrbpq_1 ring_reg (.CLK(ring_clk), .D(ring_in), .RESET_B(ring_sync_n), .Q(ring_out));

  // Inputs that the check does not reach are left open
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (.A_CLK(core_clk), .B_CLK(core_clk), .B_MEN(write_valid), .B_WEN(write_valid),
    .B_REN(tie_low), .B_ADDR(bank_row), .B_DLY(tie_high));
endmodule
