// =============================================================================
// aplite_result_collector.sv : result merge, FIFO and east output register
// =============================================================================

module aplite_result_collector #(
  parameter int NUM_SLOTS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [NUM_SLOTS-1:0]     slot_valid,
  input  logic [64*NUM_SLOTS-1:0]  slot_data,

  output logic                     res_valid,
  output logic [63:0]              res_data,
  input  logic                     res_ready,

  output logic                     credit_return
);

  localparam int DEPTH = 16;

  // ---------------------------------------------------------------------------
  // Capture register
  // ---------------------------------------------------------------------------

  // All words of one bundle leave the slots in the same cycle
  logic [NUM_SLOTS-1:0]    capture_valid;
  logic [63:0]             capture_data [NUM_SLOTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        capture_data[slot] <= 64'd0;
      end
    end else begin
      capture_valid <= slot_valid;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        capture_data[slot] <= slot_data[64*slot +: 64];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merge in slot order
  // ---------------------------------------------------------------------------

  logic [3:0] write_index;
  logic [3:0] read_index;
  logic [4:0] fill;
  logic [3:0] place [NUM_SLOTS];
  logic [2:0] merged;
  logic       pop;

  // Each word goes to the next place after the words of lower slots
  always_comb begin
    merged = 3'd0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      place[slot] = write_index + {1'b0, merged};
      merged      = merged + {2'b00, capture_valid[slot]};
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------

  // The credits in the dispatch unit keep the FIFO from overflowing
  logic [63:0] entry [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        entry[index] <= 64'd0;
      end
      write_index <= 4'd0;
      read_index  <= 4'd0;
      fill        <= 5'd0;
    end else begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (capture_valid[slot]) begin
          entry[place[slot]] <= capture_data[slot];
        end
      end
      write_index <= write_index + {1'b0, merged};
      if (pop) begin
        read_index <= read_index + 4'd1;
      end
      fill <= fill + {2'b00, merged} - {4'd0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Output register at the east pins
  // ---------------------------------------------------------------------------

  // res_ready is used in the cycle it is sampled: it enables this register
  // directly, and the FIFO refills it from registers. Delaying res_ready by a
  // register would lose the word shown when it falls and repeat one when it
  // rises.
  logic load;

  assign load          = !res_valid || res_ready;
  assign pop           = load && (fill != 5'd0);
  assign credit_return = pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data  <= 64'd0;
    end else if (load) begin
      res_valid <= fill != 5'd0;
      if (pop) begin
        res_data <= entry[read_index];
      end
    end
  end

endmodule
