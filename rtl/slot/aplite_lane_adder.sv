// =============================================================================
// aplite_lane_adder.sv : 16-bit Sklansky adder, splittable into two bytes
// =============================================================================

module aplite_lane_adder (
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic        carry_in,
  input  logic        split,
  output logic [15:0] sum,
  output logic        carry_into_7,
  output logic        carry_out_7,
  output logic        carry_into_15,
  output logic        carry_out_15
);

  logic [15:0] bit_generate;
  logic [15:0] bit_propagate;
  logic [15:0] group_generate  [5];
  logic [15:0] group_propagate [5];
  logic [16:0] carry;

  assign bit_generate  = a & b;
  assign bit_propagate = a ^ b;

  // Prefix network
  // The carry-in enters at bit 0, and in split mode again in place of the carry out of bit 7.
  always_comb begin
    group_generate[0]     = bit_generate;
    group_propagate[0]    = bit_propagate;
    group_generate[0][0]  = bit_generate[0] | (bit_propagate[0] & carry_in);
    group_generate[0][7]  = split ? carry_in : bit_generate[7];
    group_propagate[0][7] = bit_propagate[7] & ~split;
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (((i >> level) & 1) == 1) begin
          group_generate[level+1][i]  = group_generate[level][i]
                                      | (group_propagate[level][i] & group_generate[level][((i >> level) << level) - 1]);
          group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][((i >> level) << level) - 1];
        end else begin
          group_generate[level+1][i]  = group_generate[level][i];
          group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end
  end

  assign carry = {group_generate[4], carry_in};
  assign sum   = bit_propagate ^ carry[15:0];

  // Sign-bit carries for overflow
  assign carry_into_7  = carry[7];
  assign carry_out_7   = bit_generate[7] | (bit_propagate[7] & carry[7]);
  assign carry_into_15 = carry[15];
  assign carry_out_15  = carry[16];

endmodule
