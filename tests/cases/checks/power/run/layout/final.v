module tiny (clk, data, result);
  input clk;
  input data;
  output result;
  wire clock_leaf;
  wire next;
  sg13g2_buf_4 clkbuf_0_clk (.A(clk), .X(clock_leaf));
  sg13g2_nand2_1 _1_ (.A(data), .B(result), .Y(next));
  sg13g2_sdfrbpq_1 \u_unit.value$_DFF_PN0_  (.CLK(clock_leaf), .D(next), .Q(result), .RESET_B(data), .SCD(data), .SCE(data));
endmodule
