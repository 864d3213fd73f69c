// ============================================================================
// aplite_narrow.sv : accumulator narrowing with round-half-even and clamp
// ============================================================================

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
  output logic         clamped
);

  // ==========================================================================
  // S5: lane select from the accumulators before this bundle's accumulate
  // ==========================================================================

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

  // ==========================================================================
  // N1: shift, round decision and range check
  // ==========================================================================

  logic         n1_valid;
  logic         n1_clk;
  logic [159:0] n1_lanes;
  logic [4:0]   n1_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n1_valid <= 1'b0;
    end else begin
      n1_valid <= capture;
    end
  end

  aplite_clock_gate u_n1_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (n1_clk)
  );

  always_ff @(posedge n1_clk or negedge rst_n) begin
    if (!rst_n) begin
      n1_lanes <= '0;
      n1_shift <= '0;
    end else begin
      n1_lanes <= lanes;
      n1_shift <= shift;
    end
  end

  // Sticky mask covers the bits below the round bit
  logic [39:0] sticky_mask;

  always_comb begin
    for (int k = 0; k < 40; k++) begin
      sticky_mask[k] = k + 1 < int'(n1_shift);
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

    assign value     = n1_lanes[40*i +: 40];
    assign shifted   = 41'($signed({value, 1'b0}) >>> n1_shift);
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

  // ==========================================================================
  // N2: increment and clamp
  // ==========================================================================

  logic        n2_valid;
  logic        n2_clk;
  logic [63:0] n2_quotient;
  logic [3:0]  n2_increment;
  logic [3:0]  n2_in_range;
  logic [3:0]  n2_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n2_valid <= 1'b0;
    end else begin
      n2_valid <= n1_valid;
    end
  end

  aplite_clock_gate u_n2_gate (
    .clk         (clk),
    .enable      (n1_valid),
    .test_enable (test_enable),
    .gated_clk   (n2_clk)
  );

  always_ff @(posedge n2_clk or negedge rst_n) begin
    if (!rst_n) begin
      n2_quotient  <= '0;
      n2_increment <= '0;
      n2_in_range  <= '0;
      n2_sign      <= '0;
    end else begin
      n2_quotient  <= quotient_low;
      n2_increment <= increment;
      n2_in_range  <= in_range;
      n2_sign      <= sign;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_clamp_lane
    always_comb begin
      if (n2_in_range[i]) begin
        result[16*i +: 16] = n2_quotient[16*i +: 16] + 16'(n2_increment[i]);
      end else begin
        result[16*i +: 16] = n2_sign[i] ? 16'h8000 : 16'h7fff;
      end
    end
  end

  assign clamped = n2_valid & ~(&n2_in_range);

endmodule
