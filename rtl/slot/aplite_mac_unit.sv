// =============================================================================
// aplite_mac_unit.sv : multipliers, product adders and accumulators
// =============================================================================

module aplite_mac_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [63:0]  a,
  input  logic [63:0]  b,
  input  logic [1:0]   pair_write,
  input  logic         split,
  input  logic         complex,
  input  logic         replace,
  input  logic         negate,
  input  logic         a_high,
  input  logic         b_high,
  input  logic         conjugate,
  output logic [159:0] accumulators,
  output logic         saturated
);

  // =============================================================================
  // S2: operand selection and multipliers
  // =============================================================================

  logic [31:0]  a_half;
  logic [31:0]  c_half;
  logic [63:0]  multiplicands;
  logic [63:0]  multipliers;
  logic [3:0]   product_negate;
  logic [131:0] product_sum;
  logic [127:0] product_carry;

  assign a_half = a_high ? a[63:32] : a[31:0];
  assign c_half = b_high ? b[63:32] : b[31:0];

  // Complex mode: ar*cr, ai*ci, ar*ci, ai*cr, each negated as its place in the real or
  // imaginary sum asks, so that the accumulate always adds
  always_comb begin
    if (complex) begin
      multiplicands  = {a_half[31:16], a_half[15:0], a_half[31:16], a_half[15:0]};
      multipliers    = {c_half[15:0], c_half[31:16], c_half[31:16], c_half[15:0]};
      product_negate = {negate, negate ^ conjugate, negate ^ ~conjugate, negate};
    end else begin
      multiplicands  = a;
      multipliers    = b;
      product_negate = {4{negate}};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_multiplier
    aplite_booth_multiplier u_multiplier (
      .multiplicand (multiplicands[16*i +: 16]),
      .multiplier   (multipliers[16*i +: 16]),
      .split        (split),
      .negate       (product_negate[i]),
      .sum          (product_sum[33*i +: 33]),
      .carry        (product_carry[32*i +: 32])
    );
  end

  // =============================================================================
  // S3: complex combine
  // =============================================================================

  logic [1:0]   s3_pair_write;
  logic         s3_split;
  logic         s3_complex;
  logic         s3_replace;
  logic [131:0] s3_product_sum;
  logic [127:0] s3_product_carry;
  logic         s3_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_pair_write <= '0;
      s3_split      <= 1'b0;
      s3_complex    <= 1'b0;
      s3_replace    <= 1'b0;
    end else begin
      s3_pair_write <= pair_write;
      s3_split      <= split;
      s3_complex    <= complex;
      s3_replace    <= replace;
    end
  end

  aplite_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (|pair_write),
    .test_enable (test_enable),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_product_sum   <= '0;
      s3_product_carry <= '0;
    end else begin
      s3_product_sum   <= product_sum;
      s3_product_carry <= product_carry;
    end
  end

  logic [131:0] lane_sum;
  logic [127:0] lane_carry;

  aplite_product_combine u_combine (
    .product_sum   (s3_product_sum),
    .product_carry (s3_product_carry),
    .complex       (s3_complex),
    .lane_sum      (lane_sum),
    .lane_carry    (lane_carry)
  );

  // =============================================================================
  // S4: product carry-propagate add
  // =============================================================================

  logic [1:0]   s4_pair_write;
  logic         s4_split;
  logic         s4_replace;
  logic [131:0] s4_lane_sum;
  logic [127:0] s4_lane_carry;
  logic         s4_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_pair_write <= '0;
      s4_split      <= 1'b0;
      s4_replace    <= 1'b0;
    end else begin
      s4_pair_write <= s3_pair_write;
      s4_split      <= s3_split;
      s4_replace    <= s3_replace;
    end
  end

  aplite_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (|s3_pair_write),
    .test_enable (test_enable),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_lane_sum   <= '0;
      s4_lane_carry <= '0;
    end else begin
      s4_lane_sum   <= lane_sum;
      s4_lane_carry <= lane_carry;
    end
  end

  logic [131:0] resolved;
  logic [143:0] products;

  for (genvar i = 0; i < 4; i++) begin : g_product_adder
    aplite_product_adder u_adder (
      .a     (s4_lane_sum[33*i +: 33]),
      .b     ({s4_lane_carry[32*i +: 32], 1'b0}),
      .split (s4_split),
      .sum   (resolved[33*i +: 33])
    );

    // Sign extension toward the accumulator lanes, completed in S5
    always_comb begin
      if (s4_split) begin
        products[36*i +: 36] = {resolved[33*i+16 +: 16], {4{resolved[33*i+15]}}, resolved[33*i +: 16]};
      end else begin
        products[36*i +: 36] = {{3{resolved[33*i+32]}}, resolved[33*i +: 33]};
      end
    end
  end

  // =============================================================================
  // S5: accumulate loop
  // =============================================================================

  logic [1:0]   s5_pair_write;
  logic         s5_split;
  logic         s5_replace;
  logic [143:0] s5_products;
  logic         s5_clk;
  logic [3:0]   lane_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_pair_write <= '0;
      s5_split      <= 1'b0;
      s5_replace    <= 1'b0;
    end else begin
      s5_pair_write <= s4_pair_write;
      s5_split      <= s4_split;
      s5_replace    <= s4_replace;
    end
  end

  aplite_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (|s4_pair_write),
    .test_enable (test_enable),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_products <= '0;
    end else begin
      s5_products <= products;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_accumulator
    aplite_accumulator u_accumulator (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .write       (s5_pair_write[i/2]),
      .split       (s5_split),
      .replace     (s5_replace),
      .product     ({{4{s5_products[36*i+35]}}, s5_products[36*i +: 36]}),
      .value       (accumulators[40*i +: 40]),
      .saturated   (lane_saturated[i])
    );
  end

  assign saturated = |lane_saturated;

endmodule
