// =============================================================================
// scan_slot_small.v : small slot netlist with a reset synchronizer on a chain
// =============================================================================

module aplite_slot (clk, rst_n, op_valid, op_word, ld_valid, ld_data, res_valid, res_data,
                    sat_flag, scan_en, test_mode, scan_in, scan_out);
  input         clk;
  input         rst_n;
  input         op_valid;
  input  [47:0] op_word;
  input         ld_valid;
  input  [63:0] ld_data;
  output        res_valid;
  output [63:0] res_data;
  output        sat_flag;
  input         scan_en;
  input         test_mode;
  input  [3:0]  scan_in;
  output [3:0]  scan_out;

  wire       one;
  wire       zero;
  wire       sync1;
  wire       sync2;
  wire       root_n;
  wire       flop7_n;
  wire [8:0] q;

  sg13g2_tiehi u_one (.L_HI(one));
  sg13g2_tielo u_zero (.L_LO(zero));

  // Chain 0: reset synchronizer, then two flops behind its root
  sg13g2_sdfrbpq_1 u_sync1 (.CLK(clk), .D(one), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(sync1));
  sg13g2_sdfrbpq_1 u_sync2 (.CLK(clk), .D(sync1), .RESET_B(rst_n), .SCD(sync1), .SCE(scan_en), .Q(sync2));
  sg13g2_mux2_1 u_root (.A0(sync2), .A1(rst_n), .S(test_mode), .X(root_n));
  sg13g2_sdfrbpq_1 u_flop0 (.CLK(clk), .D(q[1]), .RESET_B(root_n), .SCD(sync2), .SCE(scan_en), .Q(q[0]));
  sg13g2_sdfrbpq_1 u_flop1 (.CLK(clk), .D(q[0]), .RESET_B(root_n), .SCD(q[0]), .SCE(scan_en), .Q(q[1]));
  sg13g2_buf_1 u_out0 (.A(q[1]), .X(scan_out[0]));

  // Chain 1
  sg13g2_sdfrbpq_1 u_flop2 (.CLK(clk), .D(q[4]), .RESET_B(root_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(q[2]));
  sg13g2_sdfrbpq_1 u_flop3 (.CLK(clk), .D(q[2]), .RESET_B(root_n), .SCD(q[2]), .SCE(scan_en), .Q(q[3]));
  sg13g2_sdfrbpq_1 u_flop4 (.CLK(clk), .D(q[3]), .RESET_B(root_n), .SCD(q[3]), .SCE(scan_en), .Q(q[4]));
  sg13g2_buf_1 u_out1 (.A(q[4]), .X(scan_out[1]));

  // Chain 2
  sg13g2_sdfrbpq_1 u_flop5 (.CLK(clk), .D(zero), .RESET_B(root_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(q[5]));
  sg13g2_sdfrbpq_1 u_flop6 (.CLK(clk), .D(q[5]), .RESET_B(root_n), .SCD(q[5]), .SCE(scan_en), .Q(q[6]));
  sg13g2_buf_1 u_out2 (.A(q[6]), .X(scan_out[2]));

  // Chain 3, inverted between its two flops
  sg13g2_sdfrbpq_1 u_flop7 (.CLK(clk), .D(zero), .RESET_B(root_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(q[7]));
  sg13g2_inv_1 u_turn (.A(q[7]), .Y(flop7_n));
  sg13g2_sdfrbpq_1 u_flop8 (.CLK(clk), .D(q[7]), .RESET_B(root_n), .SCD(flop7_n), .SCE(scan_en), .Q(q[8]));
  sg13g2_buf_1 u_out3 (.A(q[8]), .X(scan_out[3]));

  assign res_valid = zero;
  assign res_data  = {64{zero}};
  assign sat_flag  = zero;

endmodule
