// =============================================================================
// aplite_result_collector.sv : result merge, FIFO and east output register
// =============================================================================

module aplite_result_collector #(
  parameter int NUM_SLOTS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  input  logic                     result_fire,
  input  logic [NUM_SLOTS-1:0]     slot_valid,
  input  logic [64*NUM_SLOTS-1:0]  slot_data,

  output logic                     res_valid,
  output logic [63:0]              res_data,
  input  logic                     res_ready,

  output logic                     row_free
);

  // Four rows of one word per slot, 16 words with four slots. A row holds the
  // words of one bundle, and the dispatch unit keeps one credit per row.
  localparam int ROWS = 4;

  // A bundle issued in cycle I with result words has them at the slots'
  // output registers in cycle I+10
  localparam int RESULT_DELAY = 10;

  // ---------------------------------------------------------------------------
  // Capture register
  // ---------------------------------------------------------------------------

  // The words arrive only in the cycles that the issue of their bundles
  // foretells, and a slot's word holds between its results, so the word
  // register loads only then and holds what an every-cycle load would. The
  // enable is timed from the issue here, because the slots' valid bits arrive
  // too late across the band. Each slot's word has its own gate and enable
  // register, which stand beside that slot's 64 registers: one gate for all
  // four words gave a branch across the whole band, which the tree could not
  // balance with the rest.
  logic [RESULT_DELAY-2:0] result_expect;
  logic [NUM_SLOTS-1:0]    capture_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_expect  <= '0;
      capture_enable <= '0;
    end else begin
      result_expect  <= {result_expect[RESULT_DELAY-3:0], result_fire};
      capture_enable <= {NUM_SLOTS{result_expect[RESULT_DELAY-2]}};
    end
  end

  // All words of one bundle leave the slots in the same cycle
  logic [NUM_SLOTS-1:0]    capture_valid;
  logic [64*NUM_SLOTS-1:0] capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= slot_valid;
    end
  end

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_capture
    logic        capture_clk;
    logic [63:0] word;

    aplite_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_enable[slot]),
      .test_enable (test_enable),
      .gated_clk   (capture_clk)
    );

    // No reset: a word is read only after its capture, and the reset tree
    // to these registers beside the four slots missed recovery at 6.0 ns
    always_ff @(posedge capture_clk) begin
      word <= slot_data[64*slot +: 64];
    end

    assign capture_data[64*slot +: 64] = word;
  end

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------

  logic [1:0]              write_row;
  logic [1:0]              read_row;
  logic [2:0]              rows_used;
  logic                    row_write;
  logic [ROWS-1:0]         row_clk;
  logic [64*NUM_SLOTS-1:0] row_data    [ROWS];
  logic [NUM_SLOTS-1:0]    row_pending [ROWS];

  assign row_write = |capture_valid;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [64*NUM_SLOTS-1:0] stored;

    aplite_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write && (write_row == row)),
      .test_enable (test_enable),
      .gated_clk   (row_clk[row])
    );

    always_ff @(posedge row_clk[row] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= capture_data;
      end
    end

    assign row_data[row] = stored;
  end

  // ---------------------------------------------------------------------------
  // Merge in slot order
  // ---------------------------------------------------------------------------

  // The head word is the lowest slot of the oldest row whose word has not
  // left yet
  logic [NUM_SLOTS-1:0] head_pending;
  logic [NUM_SLOTS-1:0] head_select;
  logic [63:0]          head_word;
  logic                 head_last;
  logic                 pop;

  assign head_pending = row_pending[read_row];

  always_comb begin
    head_select = '0;
    for (int slot = NUM_SLOTS - 1; slot >= 0; slot--) begin
      if (head_pending[slot]) begin
        head_select       = '0;
        head_select[slot] = 1'b1;
      end
    end
  end

  always_comb begin
    head_word = 64'd0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      head_word = head_word | (row_data[read_row][64*slot +: 64] & {64{head_select[slot]}});
    end
  end

  assign head_last = (head_pending & ~head_select) == '0;
  assign row_free  = pop && head_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int row = 0; row < ROWS; row++) begin
        row_pending[row] <= '0;
      end
      write_row <= 2'd0;
      read_row  <= 2'd0;
      rows_used <= 3'd0;
    end else begin
      if (pop) begin
        row_pending[read_row] <= head_pending & ~head_select;
      end
      if (row_write) begin
        row_pending[write_row] <= capture_valid;
        write_row              <= write_row + 2'd1;
      end
      if (row_free) begin
        read_row <= read_row + 2'd1;
      end
      rows_used <= rows_used + {2'b00, row_write} - {2'b00, row_free};
    end
  end

  // ---------------------------------------------------------------------------
  // Output register at the east pins
  // ---------------------------------------------------------------------------

  // res_ready is used in the cycle it is sampled: it enables this register
  // directly, and the rows refill it from registers. Delaying res_ready by a
  // register would lose the word shown when it falls and repeat one when it
  // rises.
  logic load;

  assign load = !res_valid || res_ready;
  assign pop  = load && (rows_used != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data  <= 64'd0;
    end else if (load) begin
      res_valid <= rows_used != 3'd0;
      if (pop) begin
        res_data <= head_word;
      end
    end
  end

endmodule
