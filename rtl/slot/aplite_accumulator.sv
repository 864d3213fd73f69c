// =============================================================================
// aplite_accumulator.sv : one 40-bit saturating accumulator and its loop
// =============================================================================

module aplite_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        write,
  input  logic        split,
  input  logic        replace,
  input  logic [39:0] product,
  output logic [39:0] value,
  output logic        saturated
);

  // Loop adder
  logic [39:0] sum;
  logic        carry_into_19, carry_out_19, carry_into_39, carry_out_39;

  aplite_accumulate_adder u_adder (
    .a             (value),
    .b             (product),
    .split         (split),
    .sum           (sum),
    .carry_into_19 (carry_into_19),
    .carry_out_19  (carry_out_19),
    .carry_into_39 (carry_into_39),
    .carry_out_39  (carry_out_39)
  );

  // Overflow from the sign-bit carries
  logic overflow_high, overflow_low;

  assign overflow_high = carry_into_39 ^ carry_out_39;
  assign overflow_low  = split & (carry_into_19 ^ carry_out_19);

  // Alternate value, selected from the product alone
  // On overflow both operands share the product's sign, so the limit is known before the add.
  logic [19:0] alternate_high, alternate_low;
  logic        select_high, select_low;

  always_comb begin
    if (replace) begin
      alternate_high = product[39:20];
      alternate_low  = product[19:0];
    end else if (split) begin
      alternate_high = {product[39], {19{~product[39]}}};
      alternate_low  = {product[19], {19{~product[19]}}};
    end else begin
      alternate_high = {product[39], {19{~product[39]}}};
      alternate_low  = {20{~product[39]}};
    end
  end

  assign select_high = replace | overflow_high;
  assign select_low  = replace | (split ? overflow_low : overflow_high);
  assign saturated   = write & ~replace & (overflow_high | overflow_low);

  // Accumulator register
  logic gated_clk;

  aplite_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value[39:20] <= select_high ? alternate_high : sum[39:20];
      value[19:0]  <= select_low ? alternate_low : sum[19:0];
    end
  end

endmodule
