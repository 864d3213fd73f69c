// =============================================================================
// aplite_carry_save_adder.sv : 33-bit 3:2 compressor row
// =============================================================================

module aplite_carry_save_adder (
  input  logic [32:0] x,
  input  logic [32:0] y,
  input  logic [32:0] z,
  input  logic        split,
  output logic [32:0] sum,
  output logic [32:1] carry
);

  logic [31:0] majority;

  for (genvar i = 0; i < 32; i++) begin : g_bit
    aplite_full_adder u_adder (
      .a         (x[i]),
      .b         (y[i]),
      .carry_in  (z[i]),
      .sum       (sum[i]),
      .carry_out (majority[i])
    );
  end

  // The carry out of the top bit leaves the word
  assign sum[32] = x[32] ^ y[32] ^ z[32];

  // Carries land one place up, and in split mode none crosses from bit 15 to 16
  assign carry = {majority[31:16], majority[15] & ~split, majority[14:0]};

endmodule
