// =============================================================================
// aplite_slot.sv : execution slot of the Aplite-DSP cluster
// =============================================================================

// Cycle of each step for an operation at op_valid/op_word in cycle t:
//   t+1  S0 holds the operation and decodes it
//   t+2  S1 reads the register file, with bypass from the two write-port registers
//   t+3  S2 executes, and the operation's load data arrives at ld_valid/ld_data
//   t+4  S3 holds the ALU result and the load data, both written at the end of t+4
//   t+6  S5 accumulates, and a readout takes the accumulators from before this update
//   t+9  the result word leaves at res_valid/res_data, with the saturation at sat_flag
// An operation issued two cycles after a producer therefore sees its result only
// through the bypass, and one issued a single cycle after it reads the old value.
// The slot's logic leaves reset one cycle after rst_n rises, behind the reset capture.

module aplite_slot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_valid,
  input  logic [47:0] op_word,
  input  logic        ld_valid,
  input  logic [63:0] ld_data,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        sat_flag,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic test_enable;
  logic unused_inputs;
  logic reset_released;
  logic slot_rst_n;

  // Reset capture, bypassed to the pin in test mode so that a shift never resets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_released <= 1'b0;
    end else begin
      reset_released <= 1'b1;
    end
  end

  assign slot_rst_n = test_mode ? rst_n : reset_released;

  // The clock gates also open during reset. A register behind a gate then sees clock
  // edges under reset, so it is cleared in simulation even where the reset had no
  // falling edge, as from a random start.
  assign test_enable = scan_en | test_mode | ~slot_rst_n;

  // Chains are stitched after placement, and the load pointer fields are the top's
  assign scan_out      = '0;
  assign unused_inputs = ^{scan_in, op_word[46:44], op_word[30]};

  // =============================================================================
  // S0: operation register
  // =============================================================================

  logic        s0_valid;
  logic        s0_load;
  logic [3:0]  s0_load_rd;
  logic [1:0]  s0_res_kind;
  logic        s0_res_w8;
  logic        s0_res_half;
  logic [4:0]  s0_res_shift;
  logic [5:0]  s0_opcode;
  logic [3:0]  s0_rd;
  logic [3:0]  s0_ra;
  logic [3:0]  s0_rb;
  logic [11:0] s0_fn;

  always_ff @(posedge clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      s0_valid     <= 1'b0;
      s0_load      <= 1'b0;
      s0_load_rd   <= '0;
      s0_res_kind  <= '0;
      s0_res_w8    <= 1'b0;
      s0_res_half  <= 1'b0;
      s0_res_shift <= '0;
      s0_opcode    <= '0;
      s0_rd        <= '0;
      s0_ra        <= '0;
      s0_rb        <= '0;
      s0_fn        <= '0;
    end else begin
      s0_valid     <= op_valid;
      s0_load      <= op_word[47];
      s0_load_rd   <= op_word[43:40];
      s0_res_kind  <= op_word[39:38];
      s0_res_w8    <= op_word[37];
      s0_res_half  <= op_word[36];
      s0_res_shift <= op_word[35:31];
      s0_opcode    <= op_word[29:24];
      s0_rd        <= op_word[23:20];
      s0_ra        <= op_word[19:16];
      s0_rb        <= op_word[15:12];
      s0_fn        <= op_word[11:0];
    end
  end

  // Decode
  logic       alu_write;
  logic       subtract;
  logic       saturate;
  logic       arithmetic;
  logic       select_sum;
  logic       select_equal;
  logic       select_greater;
  logic       select_left;
  logic       select_right;
  logic       select_sat;
  logic       select_shuffle;
  logic       select_and;
  logic       select_or;
  logic       select_xor;
  logic       select_movi;
  logic [1:0] pair_write;
  logic       split;
  logic       complex;

  always_comb begin
    subtract       = 1'b0;
    saturate       = 1'b0;
    arithmetic     = 1'b0;
    select_sum     = 1'b0;
    select_equal   = 1'b0;
    select_greater = 1'b0;
    select_left    = 1'b0;
    select_right   = 1'b0;
    select_sat     = 1'b0;
    select_shuffle = 1'b0;
    select_and     = 1'b0;
    select_or      = 1'b0;
    select_xor     = 1'b0;
    select_movi    = 1'b0;
    pair_write     = 2'b00;
    split          = 1'b0;
    complex        = 1'b0;
    case (s0_opcode)
      6'h01: begin
        select_sum = 1'b1;
      end
      6'h02: begin
        select_sum = 1'b1;
        subtract   = 1'b1;
      end
      6'h03: begin
        select_sum = 1'b1;
        saturate   = 1'b1;
      end
      6'h04: begin
        select_sum = 1'b1;
        subtract   = 1'b1;
        saturate   = 1'b1;
      end
      6'h05: begin
        select_equal = 1'b1;
      end
      6'h06: begin
        select_greater = 1'b1;
        subtract       = 1'b1;
      end
      6'h07: begin
        select_left = 1'b1;
      end
      6'h08: begin
        select_right = 1'b1;
      end
      6'h09: begin
        select_right = 1'b1;
        arithmetic   = 1'b1;
      end
      6'h0a: begin
        select_sat = 1'b1;
      end
      6'h0b: begin
        select_shuffle = 1'b1;
      end
      6'h0c: begin
        select_and = 1'b1;
      end
      6'h0d: begin
        select_or = 1'b1;
      end
      6'h0e: begin
        select_xor = 1'b1;
      end
      6'h10, 6'h11, 6'h12, 6'h13: begin
        select_movi = 1'b1;
      end
      6'h20: begin
        pair_write = 2'b11;
      end
      6'h21: begin
        pair_write = 2'b11;
        split      = 1'b1;
      end
      6'h22: begin
        pair_write = s0_fn[2] ? 2'b10 : 2'b01;
        complex    = 1'b1;
      end
      default: begin
      end
    endcase
    alu_write = s0_valid & (select_sum | select_equal | select_greater | select_left | select_right
                          | select_sat | select_shuffle | select_and | select_or | select_xor | select_movi);
  end

  // =============================================================================
  // S1: register read
  // =============================================================================

  logic        s1_operands;
  logic        s1_pair;
  logic [3:0]  s1_read_a_index;
  logic        s1_alu_write;
  logic [3:0]  s1_rd;
  logic [15:0] s1_immediate;
  logic [1:0]  s1_movi_lane;
  logic        s1_subtract;
  logic        s1_saturate;
  logic        s1_arithmetic;
  logic        s1_select_sum;
  logic        s1_select_equal;
  logic        s1_select_greater;
  logic        s1_select_left;
  logic        s1_select_right;
  logic        s1_select_sat;
  logic        s1_select_shuffle;
  logic        s1_select_and;
  logic        s1_select_or;
  logic        s1_select_xor;
  logic        s1_select_movi;
  logic [1:0]  s1_pair_write;
  logic        s1_split;
  logic        s1_complex;
  logic        s1_load;
  logic [3:0]  s1_load_rd;
  logic        s1_res_ra;
  logic        s1_res_acc;
  logic        s1_res_w8;
  logic        s1_res_half;
  logic [4:0]  s1_res_shift;

  always_ff @(posedge clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      s1_operands       <= 1'b0;
      s1_pair           <= 1'b0;
      s1_read_a_index   <= '0;
      s1_alu_write      <= 1'b0;
      s1_rd             <= '0;
      s1_immediate      <= '0;
      s1_movi_lane      <= '0;
      s1_subtract       <= 1'b0;
      s1_saturate       <= 1'b0;
      s1_arithmetic     <= 1'b0;
      s1_select_sum     <= 1'b0;
      s1_select_equal   <= 1'b0;
      s1_select_greater <= 1'b0;
      s1_select_left    <= 1'b0;
      s1_select_right   <= 1'b0;
      s1_select_sat     <= 1'b0;
      s1_select_shuffle <= 1'b0;
      s1_select_and     <= 1'b0;
      s1_select_or      <= 1'b0;
      s1_select_xor     <= 1'b0;
      s1_select_movi    <= 1'b0;
      s1_pair_write     <= '0;
      s1_split          <= 1'b0;
      s1_complex        <= 1'b0;
      s1_load           <= 1'b0;
      s1_load_rd        <= '0;
      s1_res_ra         <= 1'b0;
      s1_res_acc        <= 1'b0;
      s1_res_w8         <= 1'b0;
      s1_res_half       <= 1'b0;
      s1_res_shift      <= '0;
    end else begin
      s1_operands       <= s0_valid & (alu_write | (|pair_write) | (s0_res_kind == 2'd1));
      s1_pair           <= s0_valid & select_shuffle;
      s1_read_a_index   <= select_shuffle ? {s0_ra[3:1], 1'b0} : s0_ra;
      s1_alu_write      <= alu_write;
      s1_rd             <= s0_rd;
      s1_immediate      <= {s0_rb, s0_fn};
      s1_movi_lane      <= s0_opcode[1:0];
      s1_subtract       <= subtract;
      s1_saturate       <= saturate;
      s1_arithmetic     <= arithmetic;
      s1_select_sum     <= select_sum;
      s1_select_equal   <= select_equal;
      s1_select_greater <= select_greater;
      s1_select_left    <= select_left;
      s1_select_right   <= select_right;
      s1_select_sat     <= select_sat;
      s1_select_shuffle <= select_shuffle;
      s1_select_and     <= select_and;
      s1_select_or      <= select_or;
      s1_select_xor     <= select_xor;
      s1_select_movi    <= select_movi;
      s1_pair_write     <= s0_valid ? pair_write : 2'b00;
      s1_split          <= split;
      s1_complex        <= complex;
      s1_load           <= s0_valid & s0_load;
      s1_load_rd        <= s0_load_rd;
      s1_res_ra         <= s0_valid & (s0_res_kind == 2'd1);
      s1_res_acc        <= s0_valid & (s0_res_kind == 2'd2);
      s1_res_w8         <= s0_res_w8;
      s1_res_half       <= s0_res_half;
      s1_res_shift      <= s0_res_shift;
    end
  end

  // Register file
  logic        w_write;
  logic [3:0]  w_rd;
  logic [63:0] w_data;
  logic        l_valid;
  logic [63:0] l_data;
  logic        s3_load;
  logic [3:0]  s3_load_rd;
  logic [63:0] read_a;
  logic [63:0] read_pair_high;
  logic [63:0] read_b;

  aplite_regfile u_regfile (
    .clk             (clk),
    .rst_n           (slot_rst_n),
    .test_enable     (test_enable),
    .read_a_index    (s1_read_a_index),
    .read_pair_index (s1_read_a_index[3:1]),
    .read_b_index    (s1_immediate[15:12]),
    .exec_write      (w_write),
    .exec_index      (w_rd),
    .exec_data       (w_data),
    .load_write      (l_valid & s3_load),
    .load_index      (s3_load_rd),
    .load_data       (l_data),
    .read_a          (read_a),
    .read_pair_high  (read_pair_high),
    .read_b          (read_b)
  );

  // =============================================================================
  // S2: execute
  // =============================================================================

  logic        s2_alu_write;
  logic [3:0]  s2_rd;
  logic [15:0] s2_immediate;
  logic [1:0]  s2_movi_lane;
  logic        s2_subtract;
  logic        s2_saturate;
  logic        s2_arithmetic;
  logic        s2_select_sum;
  logic        s2_select_equal;
  logic        s2_select_greater;
  logic        s2_select_left;
  logic        s2_select_right;
  logic        s2_select_sat;
  logic        s2_select_shuffle;
  logic        s2_select_and;
  logic        s2_select_or;
  logic        s2_select_xor;
  logic        s2_select_movi;
  logic [1:0]  s2_pair_write;
  logic        s2_split;
  logic        s2_complex;
  logic        s2_load;
  logic [3:0]  s2_load_rd;
  logic        s2_res_ra;
  logic        s2_res_acc;
  logic        s2_res_w8;
  logic        s2_res_half;
  logic [4:0]  s2_res_shift;

  always_ff @(posedge clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      s2_alu_write      <= 1'b0;
      s2_rd             <= '0;
      s2_immediate      <= '0;
      s2_movi_lane      <= '0;
      s2_subtract       <= 1'b0;
      s2_saturate       <= 1'b0;
      s2_arithmetic     <= 1'b0;
      s2_select_sum     <= 1'b0;
      s2_select_equal   <= 1'b0;
      s2_select_greater <= 1'b0;
      s2_select_left    <= 1'b0;
      s2_select_right   <= 1'b0;
      s2_select_sat     <= 1'b0;
      s2_select_shuffle <= 1'b0;
      s2_select_and     <= 1'b0;
      s2_select_or      <= 1'b0;
      s2_select_xor     <= 1'b0;
      s2_select_movi    <= 1'b0;
      s2_pair_write     <= '0;
      s2_split          <= 1'b0;
      s2_complex        <= 1'b0;
      s2_load           <= 1'b0;
      s2_load_rd        <= '0;
      s2_res_ra         <= 1'b0;
      s2_res_acc        <= 1'b0;
      s2_res_w8         <= 1'b0;
      s2_res_half       <= 1'b0;
      s2_res_shift      <= '0;
    end else begin
      s2_alu_write      <= s1_alu_write;
      s2_rd             <= s1_rd;
      s2_immediate      <= s1_immediate;
      s2_movi_lane      <= s1_movi_lane;
      s2_subtract       <= s1_subtract;
      s2_saturate       <= s1_saturate;
      s2_arithmetic     <= s1_arithmetic;
      s2_select_sum     <= s1_select_sum;
      s2_select_equal   <= s1_select_equal;
      s2_select_greater <= s1_select_greater;
      s2_select_left    <= s1_select_left;
      s2_select_right   <= s1_select_right;
      s2_select_sat     <= s1_select_sat;
      s2_select_shuffle <= s1_select_shuffle;
      s2_select_and     <= s1_select_and;
      s2_select_or      <= s1_select_or;
      s2_select_xor     <= s1_select_xor;
      s2_select_movi    <= s1_select_movi;
      s2_pair_write     <= s1_pair_write;
      s2_split          <= s1_split;
      s2_complex        <= s1_complex;
      s2_load           <= s1_load;
      s2_load_rd        <= s1_load_rd;
      s2_res_ra         <= s1_res_ra;
      s2_res_acc        <= s1_res_acc;
      s2_res_w8         <= s1_res_w8;
      s2_res_half       <= s1_res_half;
      s2_res_shift      <= s1_res_shift;
    end
  end

  // Operand registers
  logic        operand_clk;
  logic        pair_clk;
  logic [63:0] s2_a;
  logic [63:0] s2_pair_high;
  logic [63:0] s2_b;

  aplite_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (s1_operands),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  aplite_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (s1_pair),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge operand_clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      s2_a <= '0;
      s2_b <= '0;
    end else begin
      s2_a <= read_a;
      s2_b <= read_b;
    end
  end

  always_ff @(posedge pair_clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      s2_pair_high <= '0;
    end else begin
      s2_pair_high <= read_pair_high;
    end
  end

  // ALU
  logic [63:0] alu_result;
  logic        alu_saturated;

  aplite_alu u_alu (
    .a              (s2_a),
    .pair_high      (s2_pair_high),
    .b              (s2_b),
    .immediate      (s2_immediate),
    .movi_lane      (s2_movi_lane),
    .w8             (s2_immediate[0]),
    .amount         (s2_immediate[7:4]),
    .subtract       (s2_subtract),
    .saturate       (s2_saturate),
    .arithmetic     (s2_arithmetic),
    .select_sum     (s2_select_sum),
    .select_equal   (s2_select_equal),
    .select_greater (s2_select_greater),
    .select_left    (s2_select_left),
    .select_right   (s2_select_right),
    .select_sat     (s2_select_sat),
    .select_shuffle (s2_select_shuffle),
    .select_and     (s2_select_and),
    .select_or      (s2_select_or),
    .select_xor     (s2_select_xor),
    .select_movi    (s2_select_movi),
    .result         (alu_result),
    .saturated      (alu_saturated)
  );

  // MAC path, S2 to S5
  logic [159:0] accumulators;
  logic         mac_saturated;

  aplite_mac_unit u_mac (
    .clk            (clk),
    .rst_n          (slot_rst_n),
    .test_enable    (test_enable),
    .a              (s2_a),
    .b              (s2_b),
    .pair_write     (s2_pair_write),
    .split          (s2_split),
    .complex        (s2_complex),
    .replace        (s2_immediate[0]),
    .negate         (s2_immediate[1]),
    .a_high         (s2_immediate[3]),
    .b_high         (s2_immediate[4]),
    .conjugate      (s2_immediate[5]),
    .accumulators   (accumulators),
    .saturated      (mac_saturated)
  );

  // =============================================================================
  // S3: writeback registers
  // =============================================================================

  logic       s3_res_ra;
  logic       s3_res_acc;
  logic       s3_res_w8;
  logic       s3_res_half;
  logic [4:0] s3_res_shift;
  logic       s3_saturated;

  always_ff @(posedge clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      w_write      <= 1'b0;
      w_rd         <= '0;
      l_valid      <= 1'b0;
      s3_load      <= 1'b0;
      s3_load_rd   <= '0;
      s3_res_ra    <= 1'b0;
      s3_res_acc   <= 1'b0;
      s3_res_w8    <= 1'b0;
      s3_res_half  <= 1'b0;
      s3_res_shift <= '0;
      s3_saturated <= 1'b0;
    end else begin
      w_write      <= s2_alu_write;
      w_rd         <= s2_rd;
      l_valid      <= ld_valid;
      s3_load      <= s2_load;
      s3_load_rd   <= s2_load_rd;
      s3_res_ra    <= s2_res_ra;
      s3_res_acc   <= s2_res_acc;
      s3_res_w8    <= s2_res_w8;
      s3_res_half  <= s2_res_half;
      s3_res_shift <= s2_res_shift;
      s3_saturated <= s2_alu_write & alu_saturated;
    end
  end

  logic w_clk;
  logic l_clk;

  aplite_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (s2_alu_write),
    .test_enable (test_enable),
    .gated_clk   (w_clk)
  );

  aplite_clock_gate u_l_gate (
    .clk         (clk),
    .enable      (ld_valid),
    .test_enable (test_enable),
    .gated_clk   (l_clk)
  );

  always_ff @(posedge w_clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      w_data <= '0;
    end else begin
      w_data <= alu_result;
    end
  end

  always_ff @(posedge l_clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      l_data <= '0;
    end else begin
      l_data <= ld_data;
    end
  end

  // =============================================================================
  // S3 to S7: register value of a kind 1 result
  // =============================================================================

  logic [63:0] ra_delay [5];
  logic [4:0]  ra_delay_enable;

  for (genvar i = 0; i < 5; i++) begin : g_ra_delay
    logic        delay_clk;
    logic [63:0] delay_input;
    logic [63:0] value;

    if (i == 0) begin : g_first
      assign delay_input = s2_a;
    end else begin : g_next
      assign delay_input = ra_delay[i-1];
    end

    aplite_clock_gate u_gate (
      .clk         (clk),
      .enable      (ra_delay_enable[i]),
      .test_enable (test_enable),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk or negedge slot_rst_n) begin
      if (!slot_rst_n) begin
        value <= '0;
      end else begin
        value <= delay_input;
      end
    end

    assign ra_delay[i] = value;
  end

  // =============================================================================
  // S4 and S5: result fields
  // =============================================================================

  logic       s4_res_ra;
  logic       s4_res_acc;
  logic       s4_res_w8;
  logic       s4_res_half;
  logic [4:0] s4_res_shift;
  logic       s4_saturated;
  logic       s5_res_ra;
  logic       s5_res_acc;
  logic       s5_res_w8;
  logic       s5_res_half;
  logic [4:0] s5_res_shift;
  logic       s5_saturated;

  always_ff @(posedge clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      s4_res_ra    <= 1'b0;
      s4_res_acc   <= 1'b0;
      s4_res_w8    <= 1'b0;
      s4_res_half  <= 1'b0;
      s4_res_shift <= '0;
      s4_saturated <= 1'b0;
      s5_res_ra    <= 1'b0;
      s5_res_acc   <= 1'b0;
      s5_res_w8    <= 1'b0;
      s5_res_half  <= 1'b0;
      s5_res_shift <= '0;
      s5_saturated <= 1'b0;
    end else begin
      s4_res_ra    <= s3_res_ra;
      s4_res_acc   <= s3_res_acc;
      s4_res_w8    <= s3_res_w8;
      s4_res_half  <= s3_res_half;
      s4_res_shift <= s3_res_shift;
      s4_saturated <= s3_saturated;
      s5_res_ra    <= s4_res_ra;
      s5_res_acc   <= s4_res_acc;
      s5_res_w8    <= s4_res_w8;
      s5_res_half  <= s4_res_half;
      s5_res_shift <= s4_res_shift;
      s5_saturated <= s4_saturated;
    end
  end

  // =============================================================================
  // S6 and S7: narrowing
  // =============================================================================

  logic [63:0] narrow_result;
  logic        narrow_valid;
  logic        narrow_clamped;

  aplite_narrow u_narrow (
    .clk          (clk),
    .rst_n        (slot_rst_n),
    .test_enable  (test_enable),
    .capture      (s5_res_acc),
    .w8           (s5_res_w8),
    .half         (s5_res_half),
    .shift        (s5_res_shift),
    .accumulators (accumulators),
    .result       (narrow_result),
    .valid        (narrow_valid),
    .clamped      (narrow_clamped)
  );

  logic s6_res_ra;
  logic s6_saturated;
  logic s7_res_ra;
  logic s7_saturated;

  always_ff @(posedge clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      s6_res_ra    <= 1'b0;
      s6_saturated <= 1'b0;
      s7_res_ra    <= 1'b0;
      s7_saturated <= 1'b0;
    end else begin
      s6_res_ra    <= s5_res_ra;
      s6_saturated <= s5_saturated | mac_saturated;
      s7_res_ra    <= s6_res_ra;
      s7_saturated <= s6_saturated;
    end
  end

  assign ra_delay_enable = {s6_res_ra, s5_res_ra, s4_res_ra, s3_res_ra, s2_res_ra};

  // =============================================================================
  // Output registers
  // =============================================================================

  logic result_clk;

  always_ff @(posedge clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      res_valid <= 1'b0;
      sat_flag  <= 1'b0;
    end else begin
      res_valid <= s7_res_ra | narrow_valid;
      sat_flag  <= s7_saturated | narrow_clamped;
    end
  end

  aplite_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (s7_res_ra | narrow_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= s7_res_ra ? ra_delay[4] : narrow_result;
    end
  end

endmodule
