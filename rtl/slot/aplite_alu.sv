// =============================================================================
// aplite_alu.sv : packed ALU in 16-bit or 8-bit lanes
// =============================================================================

module aplite_alu (
  input  logic [63:0] a,
  input  logic [63:0] pair_high,
  input  logic [63:0] b,
  input  logic [15:0] immediate,
  input  logic [1:0]  movi_lane,
  input  logic        w8,
  input  logic [3:0]  amount,
  input  logic        subtract,
  input  logic        saturate,
  input  logic        arithmetic,
  input  logic        select_sum,
  input  logic        select_equal,
  input  logic        select_greater,
  input  logic        select_left,
  input  logic        select_right,
  input  logic        select_sat,
  input  logic        select_shuffle,
  input  logic        select_and,
  input  logic        select_or,
  input  logic        select_xor,
  input  logic        select_movi,
  output logic [63:0] result,
  output logic        saturated
);

  // =============================================================================
  // Add, subtract and compare
  // =============================================================================

  logic [63:0] sum;
  logic [63:0] sum_result;
  logic [63:0] equal_result;
  logic [63:0] greater_result;
  logic [7:0]  byte_overflow;
  logic [7:0]  byte_equal;
  logic [3:0]  sum_clamped;

  for (genvar i = 0; i < 4; i++) begin : g_sum_lane
    logic carry_into_7, carry_out_7, carry_into_15, carry_out_15;
    logic lane_overflow, lane_equal, lane_less;
    logic low_less, high_less;

    aplite_lane_adder u_adder (
      .a             (a[16*i +: 16]),
      .b             (b[16*i +: 16] ^ {16{subtract}}),
      .carry_in      (subtract),
      .split         (w8),
      .sum           (sum[16*i +: 16]),
      .carry_into_7  (carry_into_7),
      .carry_out_7   (carry_out_7),
      .carry_into_15 (carry_into_15),
      .carry_out_15  (carry_out_15)
    );

    assign byte_overflow[2*i]   = carry_into_7 ^ carry_out_7;
    assign byte_overflow[2*i+1] = carry_into_15 ^ carry_out_15;
    assign lane_overflow        = byte_overflow[2*i+1];

    assign byte_equal[2*i]   = a[16*i +: 8] == b[16*i +: 8];
    assign byte_equal[2*i+1] = a[16*i+8 +: 8] == b[16*i+8 +: 8];
    assign lane_equal        = byte_equal[2*i] & byte_equal[2*i+1];

    // Signed less-than from the difference's sign and overflow
    assign low_less  = sum[16*i+7] ^ byte_overflow[2*i];
    assign high_less = sum[16*i+15] ^ byte_overflow[2*i+1];
    assign lane_less = high_less;

    always_comb begin
      if (w8) begin
        sum_result[16*i +: 8]       = (saturate && byte_overflow[2*i])
                                    ? {a[16*i+7], {7{~a[16*i+7]}}} : sum[16*i +: 8];
        sum_result[16*i+8 +: 8]     = (saturate && byte_overflow[2*i+1])
                                    ? {a[16*i+15], {7{~a[16*i+15]}}} : sum[16*i+8 +: 8];
        sum_clamped[i]              = saturate & (byte_overflow[2*i] | byte_overflow[2*i+1]);
        equal_result[16*i +: 8]     = {8{byte_equal[2*i]}};
        equal_result[16*i+8 +: 8]   = {8{byte_equal[2*i+1]}};
        greater_result[16*i +: 8]   = {8{~low_less & ~byte_equal[2*i]}};
        greater_result[16*i+8 +: 8] = {8{~high_less & ~byte_equal[2*i+1]}};
      end else begin
        sum_result[16*i +: 16]      = (saturate && lane_overflow)
                                    ? {a[16*i+15], {15{~a[16*i+15]}}} : sum[16*i +: 16];
        sum_clamped[i]              = saturate & lane_overflow;
        equal_result[16*i +: 16]    = {16{lane_equal}};
        greater_result[16*i +: 16]  = {16{~lane_less & ~lane_equal}};
      end
    end
  end

  // =============================================================================
  // Shifts
  // =============================================================================

  logic [63:0] shift_result;

  for (genvar i = 0; i < 4; i++) begin : g_shift_lane
    aplite_lane_shifter u_shifter (
      .value      (a[16*i +: 16]),
      .amount     (amount),
      .split      (w8),
      .left       (select_left),
      .arithmetic (arithmetic),
      .result     (shift_result[16*i +: 16])
    );
  end

  // =============================================================================
  // Saturate to amount+1 bits
  // =============================================================================

  logic [15:0] mask_16;
  logic [7:0]  mask_8;
  logic [63:0] sat_result;
  logic [3:0]  sat_clamped;

  // Bits at and above the amount must all equal the sign
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      mask_16[k] = k >= amount;
    end
    for (int k = 0; k < 8; k++) begin
      mask_8[k] = k >= amount;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_sat_lane
    logic [15:0] lane;
    logic        lane_fits, low_fits, high_fits;

    assign lane      = a[16*i +: 16];
    assign lane_fits = ((lane ^ {16{lane[15]}}) & mask_16) == '0;
    assign low_fits  = ((lane[7:0] ^ {8{lane[7]}}) & mask_8) == '0;
    assign high_fits = ((lane[15:8] ^ {8{lane[15]}}) & mask_8) == '0;

    always_comb begin
      if (w8) begin
        sat_result[16*i +: 8]   = low_fits ? lane[7:0] : (lane[7] ? mask_8 : ~mask_8);
        sat_result[16*i+8 +: 8] = high_fits ? lane[15:8] : (lane[15] ? mask_8 : ~mask_8);
        sat_clamped[i]          = ~low_fits | ~high_fits;
      end else begin
        sat_result[16*i +: 16] = lane_fits ? lane : (lane[15] ? mask_16 : ~mask_16);
        sat_clamped[i]         = ~lane_fits;
      end
    end
  end

  // =============================================================================
  // Byte shuffle of the register pair
  // =============================================================================

  logic [127:0] pair;
  logic [63:0]  shuffle_result;

  assign pair = {pair_high, a};

  for (genvar i = 0; i < 8; i++) begin : g_shuffle_byte
    logic [3:0] index;
    logic       zero;

    assign index                    = b[8*i +: 4];
    assign zero                     = b[8*i+7];
    assign shuffle_result[8*i +: 8] = zero ? 8'b0 : pair[8*index +: 8];
  end

  // =============================================================================
  // Immediate lane replace
  // =============================================================================

  logic [63:0] movi_result;

  // Each lane has its own mux. A write through a part-select with a variable
  // base became a negative-offset select in the sign-off netlist, which the
  // simulator reads as zero for lanes 1 to 3.
  for (genvar i = 0; i < 4; i++) begin : g_movi_lane
    assign movi_result[16*i +: 16] = (movi_lane == 2'(i)) ? immediate : a[16*i +: 16];
  end

  // =============================================================================
  // Result select
  // =============================================================================

  assign result = ({64{select_sum}} & sum_result)
                | ({64{select_equal}} & equal_result)
                | ({64{select_greater}} & greater_result)
                | ({64{select_left | select_right}} & shift_result)
                | ({64{select_sat}} & sat_result)
                | ({64{select_shuffle}} & shuffle_result)
                | ({64{select_and}} & (a & b))
                | ({64{select_or}} & (a | b))
                | ({64{select_xor}} & (a ^ b))
                | ({64{select_movi}} & movi_result);

  assign saturated = (select_sum & (|sum_clamped)) | (select_sat & (|sat_clamped));

endmodule
