// =============================================================================
// aplite_cascade.sv : sample cascade stages and sample capture
// =============================================================================

module aplite_cascade (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [63:0] out_data,

  input  logic        capture_fire,
  input  logic        halt_fire,
  input  logic        wait_fire,
  input  logic [7:0]  wait_operand,
  input  logic        clear_overrun,
  output logic        capture_pending,
  output logic        running,
  output logic [7:0]  blocks,
  output logic [7:0]  mark,
  output logic        overrun,

  output logic        write_next,
  output logic [1:0]  write_next_bank,
  output logic        write_valid,
  output logic [1:0]  write_bank,
  output logic [7:0]  write_row,
  output logic [63:0] write_data
);

  // ---------------------------------------------------------------------------
  // Stages
  // ---------------------------------------------------------------------------

  // The stages have no reset, so a core reset of this cluster never breaks
  // the stream to the clusters south of it. North and south stages sit at
  // their pins, the middle one in the west logic column.
  logic        north_valid;
  logic [63:0] north_data;
  logic        middle_valid;
  logic [63:0] middle_data;
  logic        south_valid;
  logic [63:0] south_data;

  always_ff @(posedge clk) begin
    north_valid  <= in_valid;
    north_data   <= in_data;
    middle_valid <= north_valid;
    south_valid  <= middle_valid;
    south_data   <= middle_data;
  end

  // The middle word loads only with a valid word, so the bus to the south
  // stage and the bank write stays still between samples. The north and
  // south stages at the pins load every cycle.
  logic middle_enable;
  logic middle_clk;

  assign middle_enable = north_valid;

  aplite_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (middle_enable),
    .test_enable (test_enable),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_data <= north_data;
  end

  assign out_valid = south_valid;
  assign out_data  = south_data;

  // ---------------------------------------------------------------------------
  // Command delay
  // ---------------------------------------------------------------------------

  // A word at the pins in cycle c reaches the middle stage in c+2. CAPTURE and
  // HALT issued in cycle I act on words from cycle I+1 on, so they take
  // effect at the end of cycle I+2.
  logic capture_delayed1;
  logic capture_delayed2;
  logic halt_delayed1;
  logic halt_delayed2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_delayed1 <= 1'b0;
      capture_delayed2 <= 1'b0;
      halt_delayed1    <= 1'b0;
      halt_delayed2    <= 1'b0;
    end else begin
      capture_delayed1 <= capture_fire;
      capture_delayed2 <= capture_delayed1;
      halt_delayed1    <= halt_fire;
      halt_delayed2    <= halt_delayed1;
    end
  end

  assign capture_pending = capture_delayed1 || capture_delayed2;

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------

  localparam logic [9:0] LAST_SAMPLE_WORD = 10'd895;

  logic [9:0] write_pointer;
  logic       accept;
  logic       block_done;
  logic [7:0] blocks_next;
  logic [7:0] blocks_ahead;

  assign accept          = running && middle_valid;
  assign block_done      = accept && (write_pointer[6:0] == 7'h7f);
  assign blocks_next     = blocks + 8'd1;
  assign blocks_ahead    = blocks_next - mark;
  assign write_next      = accept;
  assign write_next_bank = write_pointer[1:0];

  // The write pointer has no reset, so that it holds still through a core
  // reset and the bank write in flight keeps its row. CAPTURE starts it.
  always_ff @(posedge clk) begin
    if (capture_delayed2) begin
      write_pointer <= 10'd0;
    end else if (accept) begin
      write_pointer <= (write_pointer == LAST_SAMPLE_WORD) ? 10'd0 : write_pointer + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      blocks        <= 8'd0;
      mark          <= 8'd0;
      overrun       <= 1'b0;
    end else begin
      if (capture_delayed2) begin
        running       <= 1'b1;
        blocks        <= 8'd0;
      end else begin
        if (halt_delayed2) begin
          running <= 1'b0;
        end
        if (block_done) begin
          blocks <= blocks_next;
        end
      end

      // WAIT cannot issue while a CAPTURE is pending, so the two never meet
      if (capture_delayed2) begin
        mark <= 8'd0;
      end else if (wait_fire) begin
        mark <= wait_operand;
      end

      if (clear_overrun) begin
        overrun <= 1'b0;
      end else if (block_done && (blocks_ahead >= 8'd4)) begin
        overrun <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port B write register (cycle c+3 at the macros)
  // ---------------------------------------------------------------------------

  // The word and its place load only with an accepted word, and are used
  // only while write_valid is 1. A core reset must never change port B
  // between clock edges, so write_valid clears in step with the clock and
  // the word and its place have no reset.
  logic write_enable;
  logic write_clk;

  assign write_enable = accept;

  aplite_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  always_ff @(posedge write_clk) begin
    write_bank <= write_pointer[1:0];
    write_row  <= write_pointer[9:2];
    write_data <= middle_data;
  end

endmodule
