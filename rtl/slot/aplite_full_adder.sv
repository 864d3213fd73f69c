// =============================================================================
// aplite_full_adder.sv : one-bit full adder
// =============================================================================

module aplite_full_adder (
  input  logic a,
  input  logic b,
  input  logic carry_in,
  output logic sum,
  output logic carry_out
);

  logic propagate;

  assign propagate = a ^ b;
  assign sum       = propagate ^ carry_in;
  assign carry_out = (a & b) | (propagate & carry_in);

endmodule
