// =============================================================================
// aplite_accumulate_adder.sv : 40-bit Kogge-Stone adder of the accumulate loop
// =============================================================================

module aplite_accumulate_adder (
  input  logic [39:0] a,
  input  logic [39:0] b,
  input  logic        split,
  output logic [39:0] sum,
  output logic        carry_into_19,
  output logic        carry_out_19,
  output logic        carry_into_39,
  output logic        carry_out_39
);

  logic [39:0] bit_generate;
  logic [39:0] bit_propagate;
  logic [39:0] group_generate  [7];
  logic [39:0] group_propagate [7];
  logic [40:0] carry;

  assign bit_generate  = a & b;
  assign bit_propagate = a ^ b;

  // Prefix network, carry cut above bit 19 in split mode
  always_comb begin
    group_generate[0]      = bit_generate;
    group_propagate[0]     = bit_propagate;
    group_generate[0][19]  = bit_generate[19] & ~split;
    group_propagate[0][19] = bit_propagate[19] & ~split;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 40; i++) begin
        if (i >= (1 << level)) begin
          group_generate[level+1][i]  = group_generate[level][i]
                                      | (group_propagate[level][i] & group_generate[level][i-(1 << level)]);
          group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-(1 << level)];
        end else begin
          group_generate[level+1][i]  = group_generate[level][i];
          group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end
  end

  assign carry = {group_generate[6], 1'b0};
  assign sum   = bit_propagate ^ carry[39:0];

  // Sign-bit carries for overflow
  assign carry_into_19 = carry[19];
  assign carry_out_19  = bit_generate[19] | (bit_propagate[19] & carry[19]);
  assign carry_into_39 = carry[39];
  assign carry_out_39  = carry[40];

endmodule
