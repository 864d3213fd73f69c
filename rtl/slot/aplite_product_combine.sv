// =============================================================================
// aplite_product_combine.sv : complex combine and lane routing of products
// =============================================================================

module aplite_product_combine (
  input  logic [131:0] product_sum,
  input  logic [127:0] product_carry,
  input  logic         complex,
  output logic [131:0] lane_sum,
  output logic [127:0] lane_carry
);

  // Real part, multipliers 0 and 1
  logic [32:0] real_sum_1, real_sum;
  logic [32:1] real_carry_1, real_carry;

  aplite_carry_save_adder u_real_1 (
    .x     (product_sum[32:0]),
    .y     ({product_carry[31:0], 1'b0}),
    .z     (product_sum[65:33]),
    .split (1'b0),
    .sum   (real_sum_1),
    .carry (real_carry_1)
  );

  aplite_carry_save_adder u_real_2 (
    .x     (real_sum_1),
    .y     ({real_carry_1, 1'b0}),
    .z     ({product_carry[63:32], 1'b0}),
    .split (1'b0),
    .sum   (real_sum),
    .carry (real_carry)
  );

  // Imaginary part, multipliers 2 and 3
  logic [32:0] imag_sum_1, imag_sum;
  logic [32:1] imag_carry_1, imag_carry;

  aplite_carry_save_adder u_imag_1 (
    .x     (product_sum[98:66]),
    .y     ({product_carry[95:64], 1'b0}),
    .z     (product_sum[131:99]),
    .split (1'b0),
    .sum   (imag_sum_1),
    .carry (imag_carry_1)
  );

  aplite_carry_save_adder u_imag_2 (
    .x     (imag_sum_1),
    .y     ({imag_carry_1, 1'b0}),
    .z     ({product_carry[127:96], 1'b0}),
    .split (1'b0),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  // Lane routing
  // A complex product goes to both accumulator pairs, and only the chosen pair is written.
  always_comb begin
    if (complex) begin
      lane_sum   = {imag_sum, real_sum, imag_sum, real_sum};
      lane_carry = {imag_carry, real_carry, imag_carry, real_carry};
    end else begin
      lane_sum   = product_sum;
      lane_carry = product_carry;
    end
  end

endmodule
