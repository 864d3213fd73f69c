// =============================================================================
// aplite_booth_recoder.sv : radix-4 Booth digit recoder
// =============================================================================

module aplite_booth_recoder (
  input  logic [2:0] bits,
  input  logic       negate,
  output logic       one,
  output logic       two,
  output logic       negative
);

  assign one      = bits[1] ^ bits[0];
  assign two      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
  assign negative = bits[2] ^ negate;

endmodule
