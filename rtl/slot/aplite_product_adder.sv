// =============================================================================
// aplite_product_adder.sv : 33-bit Sklansky adder resolving one product
// =============================================================================

module aplite_product_adder (
  input  logic [32:0] a,
  input  logic [32:0] b,
  input  logic        split,
  output logic [32:0] sum
);

  logic [32:0] bit_generate;
  logic [32:0] bit_propagate;
  logic [32:0] group_generate  [7];
  logic [32:0] group_propagate [7];
  logic [32:0] carry;

  assign bit_generate  = a & b;
  assign bit_propagate = a ^ b;

  // Prefix network, carry cut above bit 15 in split mode
  always_comb begin
    group_generate[0]      = bit_generate;
    group_propagate[0]     = bit_propagate;
    group_generate[0][15]  = bit_generate[15] & ~split;
    group_propagate[0][15] = bit_propagate[15] & ~split;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 33; i++) begin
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

  assign carry = {group_generate[6][31:0], 1'b0};
  assign sum   = bit_propagate ^ carry;

endmodule
