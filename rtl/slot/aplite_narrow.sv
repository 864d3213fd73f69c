// =============================================================================
// aplite_narrow.sv : accumulator narrowing with round-half-even and clamp
// =============================================================================

module aplite_narrow (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         capture,
  input  logic         w8,
  input  logic         half,
  input  logic [4:0]   shift,
  input  logic [159:0] accumulators,
  output logic [63:0]  result,
  output logic         valid,
  output logic         clamped
);

  // =============================================================================
  // S5: lane select from the accumulators before this bundle's accumulate
  // =============================================================================

  logic [159:0] lanes;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (w8) begin
        lanes[40*i +: 40] = {{20{accumulators[80*half + 40*(i/2) + 20*(i%2) + 19]}},
                             accumulators[80*half + 40*(i/2) + 20*(i%2) +: 20]};
      end else begin
        lanes[40*i +: 40] = accumulators[40*i +: 40];
      end
    end
  end

  // =============================================================================
  // S6: shift, round decision and range check
  // =============================================================================

  logic         s6_valid;
  logic         s6_clk;
  logic [159:0] s6_lanes;
  logic [4:0]   s6_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= capture;
    end
  end

  aplite_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_lanes <= '0;
      s6_shift <= '0;
    end else begin
      s6_lanes <= lanes;
      s6_shift <= shift;
    end
  end

  // Sticky mask covers the bits below the round bit
  logic [39:0] sticky_mask;

  always_comb begin
    for (int k = 0; k < 40; k++) begin
      sticky_mask[k] = k + 1 < int'(s6_shift);
    end
  end

  logic [63:0] quotient_low;
  logic [3:0]  increment;
  logic [3:0]  in_range;
  logic [3:0]  sign;

  for (genvar i = 0; i < 4; i++) begin : g_round_lane
    logic [39:0] value;
    logic [40:0] shifted;
    logic [39:0] quotient;
    logic        round_bit, sticky, fits, at_max, below_min;

    assign value     = s6_lanes[40*i +: 40];
    assign shifted   = 41'($signed({value, 1'b0}) >>> s6_shift);
    assign quotient  = shifted[40:1];
    assign round_bit = shifted[0];
    assign sticky    = |(value & sticky_mask);

    // Ties go to the even quotient
    assign increment[i] = round_bit & (sticky | quotient[0]);

    // The rounded value is in range when the quotient fits 16 bits, except 32767
    // rounded up, or when it is -32769 rounded up.
    assign fits      = (quotient[39:15] == '0) | (quotient[39:15] == '1);
    assign at_max    = (quotient[39:15] == '0) & (quotient[14:0] == '1);
    assign below_min = (quotient[39:16] == '1) & ~quotient[15] & (quotient[14:0] == '1);

    assign in_range[i]            = (fits & ~(at_max & increment[i])) | (below_min & increment[i]);
    assign sign[i]                = quotient[39];
    assign quotient_low[16*i +: 16] = quotient[15:0];
  end

  // =============================================================================
  // S7: increment and clamp
  // =============================================================================

  logic        s7_valid;
  logic        s7_clk;
  logic [63:0] s7_quotient;
  logic [3:0]  s7_increment;
  logic [3:0]  s7_in_range;
  logic [3:0]  s7_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  aplite_clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (s6_valid),
    .test_enable (test_enable),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_quotient  <= '0;
      s7_increment <= '0;
      s7_in_range  <= '0;
      s7_sign      <= '0;
    end else begin
      s7_quotient  <= quotient_low;
      s7_increment <= increment;
      s7_in_range  <= in_range;
      s7_sign      <= sign;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_clamp_lane
    always_comb begin
      if (s7_in_range[i]) begin
        result[16*i +: 16] = s7_quotient[16*i +: 16] + 16'(s7_increment[i]);
      end else begin
        result[16*i +: 16] = s7_sign[i] ? 16'h8000 : 16'h7fff;
      end
    end
  end

  assign valid   = s7_valid;
  assign clamped = s7_valid & ~(&s7_in_range);

endmodule
