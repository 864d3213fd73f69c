// =============================================================================
// aplite_booth_multiplier.sv : 16x16 radix-4 Booth multiplier, splittable
// =============================================================================

module aplite_booth_multiplier (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic        split,
  input  logic        negate,
  output logic [32:0] sum,
  output logic [32:1] carry
);

  // Radix-4 recoding
  logic [16:0] recode_bits;
  logic [2:0]  digit_bits [8];
  logic [7:0]  one;
  logic [7:0]  two;
  logic [7:0]  negative;

  assign recode_bits = {multiplier, 1'b0};

  for (genvar j = 0; j < 8; j++) begin : g_digit
    // In split mode the high byte is recoded on its own, so digit 4 sees 0 below it
    if (j == 4) begin : g_split_digit
      assign digit_bits[j] = {recode_bits[10:9], recode_bits[8] & ~split};
    end else begin : g_digit_bits
      assign digit_bits[j] = recode_bits[2*j+2:2*j];
    end

    aplite_booth_recoder u_recoder (
      .bits     (digit_bits[j]),
      .negate   (negate),
      .one      (one[j]),
      .two      (two[j]),
      .negative (negative[j])
    );
  end

  // Digit multiples
  logic [16:0] operand  [8];
  logic [16:0] selected [8];
  logic [16:0] multiple [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (!split) begin
        operand[j] = {multiplicand[15], multiplicand};
      end else if (j < 4) begin
        operand[j] = {{9{multiplicand[7]}}, multiplicand[7:0]};
      end else begin
        operand[j] = {multiplicand[15], multiplicand[15:8], 8'b0};
      end
      selected[j][0] = one[j] & operand[j][0];
      for (int k = 1; k < 17; k++) begin
        selected[j][k] = (one[j] & operand[j][k]) | (two[j] & operand[j][k-1]);
      end
      multiple[j] = selected[j] ^ {17{negative[j]}};
    end
  end

  // Partial product rows
  // Each sign is stored inverted and the rows' -2^n weights are summed into one
  // constant row, per field in split mode (low field bits 15:0, high 32:16).
  logic [32:0] rows [9];

  always_comb begin
    for (int r = 0; r < 9; r++) begin
      rows[r] = '0;
    end
    for (int j = 0; j < 8; j++) begin
      if (!split) begin
        rows[j][2*j +: 16] = multiple[j][15:0];
        rows[j][2*j+16]    = ~multiple[j][16];
      end else if (j < 4) begin
        rows[j][2*j +: 8] = multiple[j][7:0];
        rows[j][2*j+8]    = ~multiple[j][8];
      end else begin
        rows[j][2*j+8 +: 8] = multiple[j][15:8];
        rows[j][2*j+16]     = ~multiple[j][16];
      end
    end
    for (int j = 0; j < 7; j++) begin
      if (split && j >= 4) begin
        rows[j+1][2*j+8] = negative[j];
      end else begin
        rows[j+1][2*j] = negative[j];
      end
    end
    if (split) begin
      rows[8]     = 33'h1_AB00_AB00;
      rows[8][22] = negative[7];
    end else begin
      rows[8]     = 33'h1_AAAB_0000;
      rows[8][14] = negative[7];
    end
  end

  // Carry-save tree, nine rows to two
  logic [32:0] sum_a, sum_b, sum_c, sum_d, sum_e, sum_f;
  logic [32:1] carry_a, carry_b, carry_c, carry_d, carry_e, carry_f;

  aplite_carry_save_adder u_level1_a (
    .x     (rows[0]),
    .y     (rows[1]),
    .z     (rows[2]),
    .split (split),
    .sum   (sum_a),
    .carry (carry_a)
  );

  aplite_carry_save_adder u_level1_b (
    .x     (rows[3]),
    .y     (rows[4]),
    .z     (rows[5]),
    .split (split),
    .sum   (sum_b),
    .carry (carry_b)
  );

  aplite_carry_save_adder u_level1_c (
    .x     (rows[6]),
    .y     (rows[7]),
    .z     (rows[8]),
    .split (split),
    .sum   (sum_c),
    .carry (carry_c)
  );

  aplite_carry_save_adder u_level2_d (
    .x     (sum_a),
    .y     ({carry_a, 1'b0}),
    .z     (sum_b),
    .split (split),
    .sum   (sum_d),
    .carry (carry_d)
  );

  aplite_carry_save_adder u_level2_e (
    .x     ({carry_b, 1'b0}),
    .y     (sum_c),
    .z     ({carry_c, 1'b0}),
    .split (split),
    .sum   (sum_e),
    .carry (carry_e)
  );

  aplite_carry_save_adder u_level3 (
    .x     (sum_d),
    .y     ({carry_d, 1'b0}),
    .z     (sum_e),
    .split (split),
    .sum   (sum_f),
    .carry (carry_f)
  );

  aplite_carry_save_adder u_level4 (
    .x     (sum_f),
    .y     ({carry_f, 1'b0}),
    .z     ({carry_e, 1'b0}),
    .split (split),
    .sum   (sum),
    .carry (carry)
  );

endmodule
