// =============================================================================
// aplite_dispatch.sv : bundle input, dispatch queue and issue register
// =============================================================================

module aplite_dispatch #(
  parameter int NUM_SLOTS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      op_valid,
  input  logic [48*NUM_SLOTS+31:0]  op_bundle,
  output logic                      op_ready,

  input  logic                      row_free,
  input  logic [7:0]                blocks,
  input  logic                      capture_pending,

  output logic                      issue_fire,
  output logic                      bundle_waiting,
  output logic                      result_fire,
  output logic [48*NUM_SLOTS+31:0]  issue_bundle,
  output logic                      wait_fire,
  output logic                      capture_fire,
  output logic                      halt_fire,
  output logic                      setptr_fire,
  output logic                      clear_fire
);

  localparam int BUNDLE_BITS   = 48 * NUM_SLOTS + 32;
  localparam int CLUSTER_LSB   = 48 * NUM_SLOTS;
  localparam int QUEUE_DEPTH   = 4;
  localparam int RESULT_ROWS   = 4;

  localparam logic [3:0] OP_WAIT    = 4'd1;
  localparam logic [3:0] OP_CAPTURE = 4'd2;
  localparam logic [3:0] OP_HALT    = 4'd3;
  localparam logic [3:0] OP_SETPTR  = 4'd4;
  localparam logic [3:0] OP_CLEAR   = 4'd5;

  // ---------------------------------------------------------------------------
  // Input register at the pins
  // ---------------------------------------------------------------------------

  logic                   transfer;
  logic                   input_valid;
  logic [BUNDLE_BITS-1:0] input_bundle;

  assign transfer = op_valid && op_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid  <= 1'b0;
      input_bundle <= '0;
    end else begin
      input_valid  <= transfer;
      input_bundle <= op_bundle;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  logic [BUNDLE_BITS-1:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]             queue_write_index;
  logic [1:0]             queue_read_index;
  logic [2:0]             queue_count;
  logic [2:0]             queue_count_next;
  logic                   queue_empty;
  logic                   issue_load;
  logic                   queue_push;
  logic                   queue_pop;
  logic                   issue_valid;
  logic                   issue_free;
  logic                   stall;

  assign queue_empty      = queue_count == 3'd0;
  assign issue_free       = !issue_valid || issue_fire;
  assign queue_pop        = issue_free && !queue_empty;
  assign queue_push       = input_valid && !(issue_free && queue_empty);
  assign queue_count_next = queue_count + {2'b00, queue_push} - {2'b00, queue_pop};

  // Each entry loads through its own clock gate
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic                   entry_clk;
    logic [BUNDLE_BITS-1:0] stored;

    aplite_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && (queue_write_index == entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= input_bundle;
      end
    end

    assign queue_entry[entry] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_index <= 2'd0;
      queue_read_index  <= 2'd0;
      queue_count       <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write_index <= queue_write_index + 2'd1;
      end
      if (queue_pop) begin
        queue_read_index <= queue_read_index + 2'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  // op_ready is registered, so a bundle can still transfer in the cycle after
  // the queue fills. It falls while the queue, the bundle in the input
  // register and the one transferring now would leave no place for one more.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= (queue_count_next + {2'b00, transfer}) < 3'(QUEUE_DEPTH);
    end
  end

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  // Bundles bypass the empty queue, so a transfer at the end of cycle t
  // issues in cycle t+2
  logic issue_clk;

  assign bundle_waiting = input_valid || !queue_empty;
  assign issue_load     = issue_free && bundle_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (issue_free) begin
      issue_valid <= bundle_waiting;
    end
  end

  aplite_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_bundle <= '0;
    end else begin
      issue_bundle <= queue_empty ? input_bundle : queue_entry[queue_read_index];
    end
  end

  // ---------------------------------------------------------------------------
  // Stall conditions
  // ---------------------------------------------------------------------------

  logic [3:0]         cluster_code;
  logic [7:0]         wait_operand;
  logic               has_results;
  logic signed [7:0]  wait_distance;
  logic               wait_blocked;
  logic               results_blocked;
  logic [2:0]         credits;

  assign cluster_code = issue_bundle[CLUSTER_LSB+28 +: 4];
  assign wait_operand = issue_bundle[CLUSTER_LSB +: 8];

  // A bundle sends words when any slot operation has res_kind 1 or 2
  always_comb begin
    has_results = 1'b0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      has_results = has_results || (issue_bundle[48*slot+39] ^ issue_bundle[48*slot+38]);
    end
  end

  // A WAIT also holds while a CAPTURE is on its way to the capture unit,
  // because blocks is cleared only when the restart takes effect
  assign wait_distance   = blocks - wait_operand;
  assign wait_blocked    = (cluster_code == OP_WAIT) && (capture_pending || (wait_distance < 8'sd0));
  assign results_blocked = has_results && (credits == 3'd0);
  assign stall           = wait_blocked || results_blocked;
  assign issue_fire      = issue_valid && !stall;

  // ---------------------------------------------------------------------------
  // Result credits
  // ---------------------------------------------------------------------------

  // One credit per free row of the result FIFO, that is NUM_SLOTS free places.
  // A bundle with results takes a row at issue, and the row returns when its
  // last word has left for the output register.
  assign result_fire = issue_fire && has_results;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'(RESULT_ROWS);
    end else begin
      credits <= credits - {2'b00, result_fire} + {2'b00, row_free};
    end
  end

  // ---------------------------------------------------------------------------
  // Cluster operation decode
  // ---------------------------------------------------------------------------

  assign wait_fire    = issue_fire && (cluster_code == OP_WAIT);
  assign capture_fire = issue_fire && (cluster_code == OP_CAPTURE);
  assign halt_fire    = issue_fire && (cluster_code == OP_HALT);
  assign setptr_fire  = issue_fire && (cluster_code == OP_SETPTR);
  assign clear_fire   = issue_fire && (cluster_code == OP_CLEAR);

endmodule
