// =============================================================================
// aplite_addr_gen.sv : modulo address generator with two pointer sets
// =============================================================================

module aplite_addr_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        load_fire,
  input  logic        load_set,
  input  logic [1:0]  load_update,

  input  logic        setptr_fire,
  input  logic        setptr_set,
  input  logic [9:0]  setptr_value,

  input  logic        config_select,
  input  logic        config_set,
  input  logic [50:0] config_data,
  output logic [63:0] sample_view,
  output logic [63:0] coefficient_view,

  output logic        bank_read,
  output logic [9:0]  bank_address
);

  localparam logic [1:0] UPDATE_STEP    = 2'd1;
  localparam logic [1:0] UPDATE_ADVANCE = 2'd2;

  // ---------------------------------------------------------------------------
  // Pointer sets (0 sample, 1 coefficient)
  // ---------------------------------------------------------------------------

  logic [9:0]  base    [2];
  logic [10:0] length  [2];
  logic [9:0]  stride  [2];
  logic [9:0]  advance [2];
  logic [9:0]  pointer [2];
  logic [9:0]  origin  [2];

  // ---------------------------------------------------------------------------
  // Modulo steps of each set
  // ---------------------------------------------------------------------------

  // Both updates of both sets are formed from the registers alone, so the
  // issued fields only pick a finished result. For each, the sum and the sum
  // less length are formed side by side; both operands lie below length, so
  // one of the two is the residue.
  logic [9:0] stepped  [2];
  logic [9:0] advanced [2];

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      logic [9:0]         step_sum;
      logic signed [11:0] step_difference;
      logic [9:0]         advance_sum;
      logic signed [11:0] advance_difference;
      step_sum           = pointer[set] + stride[set];
      step_difference    = signed'({2'b00, pointer[set]}) + signed'({2'b00, stride[set]}) - signed'({1'b0, length[set]});
      stepped[set]       = (step_difference < 12'sd0) ? step_sum : step_difference[9:0];
      advance_sum        = origin[set] + advance[set];
      advance_difference = signed'({2'b00, origin[set]}) + signed'({2'b00, advance[set]}) - signed'({1'b0, length[set]});
      advanced[set]      = (advance_difference < 12'sd0) ? advance_sum : advance_difference[9:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Ring writes
  // ---------------------------------------------------------------------------

  // The decoded write is registered here, beside the set gates, and acts one
  // cycle after the decode. The held word is stable until the access ends.
  logic [1:0] config_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_enable <= 2'b00;
    end else begin
      for (int set = 0; set < 2; set++) begin
        config_enable[set] <= config_select && (config_set == set[0]);
      end
    end
  end

  // Settings of each set, loaded only by a ring write. In simulation an
  // asynchronous reset acts only on its falling edge or on a clock edge, and
  // a reset that is low from time zero gives a gated group neither, so length
  // and stride are held as their difference from the reset value and every
  // register of the group resets to 0.
  localparam logic [10:0] LENGTH_RESET = 11'd1024;
  localparam logic [9:0]  STRIDE_RESET = 10'd1;

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic        set_clk;
    logic [9:0]  set_base;
    logic [10:0] set_length;
    logic [9:0]  set_stride;
    logic [9:0]  set_advance;

    // The gate also opens while the unit is in reset: a simulator applies
    // the asynchronous reset of these registers only on an edge, and with
    // the gate shut from power-up they kept their start state.
    aplite_clock_gate u_gate (
      .clk         (clk),
      .enable      (config_enable[set] | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk or negedge rst_n) begin
      if (!rst_n) begin
        set_base    <= 10'd0;
        set_length  <= 11'd0;
        set_stride  <= 10'd0;
        set_advance <= 10'd0;
      end else begin
        set_base    <= config_data[9:0];
        set_length  <= config_data[20:10] ^ LENGTH_RESET;
        set_stride  <= config_data[30:21] ^ STRIDE_RESET;
        set_advance <= config_data[40:31];
      end
    end

    assign base[set]    = set_base;
    assign length[set]  = set_length ^ LENGTH_RESET;
    assign stride[set]  = set_stride ^ STRIDE_RESET;
    assign advance[set] = set_advance;
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  // A ring write replaces the whole set and wins over the bundle that issues
  // in the same cycle, as if it came right after that bundle. SETPTR wins
  // over the update of its own bundle's load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int set = 0; set < 2; set++) begin
        pointer[set] <= 10'd0;
        origin[set]  <= 10'd0;
      end
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (config_enable[set]) begin
          pointer[set] <= config_data[50:41];
          origin[set]  <= config_data[50:41];
        end else if (setptr_fire && (setptr_set == set[0])) begin
          pointer[set] <= setptr_value;
          origin[set]  <= setptr_value;
        end else if (load_fire && (load_set == set[0])) begin
          if (load_update == UPDATE_STEP) begin
            pointer[set] <= stepped[set];
          end else if (load_update == UPDATE_ADVANCE) begin
            pointer[set] <= advanced[set];
            origin[set]  <= advanced[set];
          end
        end
      end
    end
  end

  assign sample_view      = {3'd0, origin[0], pointer[0], advance[0], stride[0], length[0], base[0]};
  assign coefficient_view = {3'd0, origin[1], pointer[1], advance[1], stride[1], length[1], base[1]};

  // ---------------------------------------------------------------------------
  // Address register (cycle I+1)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read    <= 1'b0;
      bank_address <= 10'd0;
    end else begin
      bank_read    <= load_fire;
      bank_address <= base[load_set] + pointer[load_set];
    end
  end

endmodule
