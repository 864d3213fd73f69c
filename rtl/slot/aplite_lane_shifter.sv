// =============================================================================
// aplite_lane_shifter.sv : 16-bit lane shifter, splittable into two bytes
// =============================================================================

module aplite_lane_shifter (
  input  logic [15:0] value,
  input  logic [3:0]  amount,
  input  logic        split,
  input  logic        left,
  input  logic        arithmetic,
  output logic [15:0] result
);

  logic [15:0] right_stage [5];
  logic [15:0] left_stage  [5];
  logic [31:0] right_padded;
  logic [31:0] left_padded;
  logic        fill_low;
  logic        fill_high;

  // Logarithmic stages
  // A bit that would cross a segment edge (byte in split mode, else lane) is replaced by the fill.
  always_comb begin
    right_stage[0] = value;
    left_stage[0]  = value;
    right_padded   = '0;
    left_padded    = '0;
    fill_low       = 1'b0;
    fill_high      = 1'b0;
    for (int level = 0; level < 4; level++) begin
      right_padded = {16'b0, right_stage[level]};
      left_padded  = {left_stage[level], 16'b0};
      fill_high    = arithmetic & right_stage[level][15];
      fill_low     = arithmetic & (split ? right_stage[level][7] : right_stage[level][15]);
      for (int k = 0; k < 16; k++) begin
        if (!amount[level]) begin
          right_stage[level+1][k] = right_stage[level][k];
          left_stage[level+1][k]  = left_stage[level][k];
        end else begin
          if ((k + (1 << level) > 15) || (split && k < 8 && k + (1 << level) > 7)) begin
            right_stage[level+1][k] = (k < 8) ? fill_low : fill_high;
          end else begin
            right_stage[level+1][k] = right_padded[k + (1 << level)];
          end
          if ((k < (1 << level)) || (split && k >= 8 && k - (1 << level) < 8)) begin
            left_stage[level+1][k] = 1'b0;
          end else begin
            left_stage[level+1][k] = left_padded[k + 16 - (1 << level)];
          end
        end
      end
    end
  end

  assign result = left ? left_stage[4] : right_stage[4];

endmodule
