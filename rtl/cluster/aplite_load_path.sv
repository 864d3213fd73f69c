// =============================================================================
// aplite_load_path.sv : bank address and read crossbars with forwarding
// =============================================================================

module aplite_load_path #(
  parameter int NUM_SLOTS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  input  logic [NUM_SLOTS-1:0]     load_read,
  input  logic [10*NUM_SLOTS-1:0]  load_address,

  output logic [3:0]               bank_read,
  output logic [31:0]              bank_row,
  input  logic [255:0]             bank_data,

  input  logic                     cascade_next,
  input  logic                     cascade_write,
  input  logic [1:0]               cascade_bank,
  input  logic [7:0]               cascade_row,
  input  logic [63:0]              cascade_data,
  input  logic                     ring_take,
  input  logic                     ring_write,
  input  logic [1:0]               ring_bank,
  input  logic [7:0]               ring_row,
  input  logic [63:0]              ring_data,

  output logic                     conflict,

  output logic [NUM_SLOTS-1:0]     slot_load_next,
  output logic [64*NUM_SLOTS-1:0]  slot_load_data
);

  // ---------------------------------------------------------------------------
  // Address crossbar (cycle I+1)
  // ---------------------------------------------------------------------------

  logic [1:0] slot_bank [NUM_SLOTS];
  logic [7:0] slot_row  [NUM_SLOTS];
  logic [3:0] bank_conflict;

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      slot_bank[slot] = load_address[10*slot +: 2];
      slot_row[slot]  = load_address[10*slot+2 +: 8];
    end
  end

  // Each bank reads the row of the lowest-numbered slot that loads from it.
  // Every other slot on that bank receives the same word, which is a
  // broadcast when its own row agrees and a conflict when it does not.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank]           = 1'b0;
      bank_row[8*bank +: 8]     = 8'd0;
      bank_conflict[bank]       = 1'b0;
      for (int slot = NUM_SLOTS - 1; slot >= 0; slot--) begin
        if (load_read[slot] && (slot_bank[slot] == bank[1:0])) begin
          bank_read[bank]       = 1'b1;
          bank_row[8*bank +: 8] = slot_row[slot];
        end
      end
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (load_read[slot] && (slot_bank[slot] == bank[1:0]) && (slot_row[slot] != bank_row[8*bank +: 8])) begin
          bank_conflict[bank] = 1'b1;
        end
      end
    end
  end

  // The flag is registered here, a cycle behind the crossbar, because the
  // row compare sits at the end of the address cycle and the configuration
  // unit lies across the band.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conflict <= 1'b0;
    end else begin
      conflict <= |bank_conflict;
    end
  end

  // ---------------------------------------------------------------------------
  // Port B collisions (cycle I+1)
  // ---------------------------------------------------------------------------

  // The macro returns the old word when port B writes the row that port A
  // reads in the same edge. The collision is noted here and the new word
  // replaces the read two cycles later, behind the output registers.
  logic [3:0] cascade_hit;
  logic [3:0] ring_hit;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      cascade_hit[bank] = bank_read[bank] && cascade_write && (cascade_bank == bank[1:0])
                          && (cascade_row == bank_row[8*bank +: 8]);
      ring_hit[bank]    = bank_read[bank] && ring_write && (ring_bank == bank[1:0])
                          && (ring_row == bank_row[8*bank +: 8]);
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline to the read crossbar (cycles I+2 and I+3)
  // ---------------------------------------------------------------------------

  logic [NUM_SLOTS-1:0] read_valid_macro;
  logic [1:0]           read_bank_macro  [NUM_SLOTS];
  logic [1:0]           read_bank_output [NUM_SLOTS];
  logic [3:0]           cascade_hit_macro;
  logic [3:0]           cascade_hit_output;
  logic [3:0]           ring_hit_macro;
  logic [3:0]           ring_hit_output;
  logic [63:0]          cascade_data_macro;
  logic [63:0]          cascade_data_output;
  logic [63:0]          ring_data_macro;
  logic [63:0]          ring_data_output;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_macro   <= '0;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        read_bank_macro[slot]  <= 2'd0;
        read_bank_output[slot] <= 2'd0;
      end
      cascade_hit_macro  <= 4'd0;
      cascade_hit_output <= 4'd0;
      ring_hit_macro     <= 4'd0;
      ring_hit_output    <= 4'd0;
    end else begin
      read_valid_macro   <= load_read;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        read_bank_macro[slot]  <= slot_bank[slot];
        read_bank_output[slot] <= read_bank_macro[slot];
      end
      cascade_hit_macro  <= cascade_hit;
      cascade_hit_output <= cascade_hit_macro;
      ring_hit_macro     <= ring_hit;
      ring_hit_output    <= ring_hit_macro;
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarded words (cycles I+2 and I+3)
  // ---------------------------------------------------------------------------

  // The cascade word changes only on the edge after an accepted sample, and
  // the ring word only on the edge after the configuration unit takes an
  // access. Each stage loads in the cycle after the one before it may have
  // changed, so it holds what an every-cycle load would. The enables are
  // registered here from their sources, which lie across the band.
  logic cascade_macro_enable;
  logic cascade_output_enable;
  logic ring_macro_enable;
  logic ring_output_enable;
  logic cascade_macro_clk;
  logic cascade_output_clk;
  logic ring_macro_clk;
  logic ring_output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cascade_macro_enable  <= 1'b0;
      cascade_output_enable <= 1'b0;
      ring_macro_enable     <= 1'b0;
      ring_output_enable    <= 1'b0;
    end else begin
      cascade_macro_enable  <= cascade_next;
      cascade_output_enable <= cascade_macro_enable;
      ring_macro_enable     <= ring_take;
      ring_output_enable    <= ring_macro_enable;
    end
  end

  aplite_clock_gate u_cascade_macro_gate (
    .clk         (clk),
    .enable      (cascade_macro_enable),
    .test_enable (test_enable),
    .gated_clk   (cascade_macro_clk)
  );

  aplite_clock_gate u_cascade_output_gate (
    .clk         (clk),
    .enable      (cascade_output_enable),
    .test_enable (test_enable),
    .gated_clk   (cascade_output_clk)
  );

  aplite_clock_gate u_ring_macro_gate (
    .clk         (clk),
    .enable      (ring_macro_enable),
    .test_enable (test_enable),
    .gated_clk   (ring_macro_clk)
  );

  aplite_clock_gate u_ring_output_gate (
    .clk         (clk),
    .enable      (ring_output_enable),
    .test_enable (test_enable),
    .gated_clk   (ring_output_clk)
  );

  always_ff @(posedge cascade_macro_clk or negedge rst_n) begin
    if (!rst_n) begin
      cascade_data_macro <= 64'd0;
    end else begin
      cascade_data_macro <= cascade_data;
    end
  end

  always_ff @(posedge cascade_output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cascade_data_output <= 64'd0;
    end else begin
      cascade_data_output <= cascade_data_macro;
    end
  end

  always_ff @(posedge ring_macro_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_data_macro <= 64'd0;
    end else begin
      ring_data_macro <= ring_data;
    end
  end

  always_ff @(posedge ring_output_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_data_output <= 64'd0;
    end else begin
      ring_data_output <= ring_data_macro;
    end
  end

  // ---------------------------------------------------------------------------
  // Read crossbar (cycle I+3)
  // ---------------------------------------------------------------------------

  // The ring word follows its write down the pipeline like the cascade word,
  // so that the wire from the configuration unit has a cycle of its own.
  logic [63:0] bank_word [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (cascade_hit_output[bank]) begin
        bank_word[bank] = cascade_data_output;
      end else if (ring_hit_output[bank]) begin
        bank_word[bank] = ring_data_output;
      end else begin
        bank_word[bank] = bank_data[64*bank +: 64];
      end
    end
  end

  // The valid of the read crossbar stage is registered in each slot port,
  // beside the clock gate of the transport register that it enables
  assign slot_load_next = read_valid_macro;

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      slot_load_data[64*slot +: 64] = bank_word[read_bank_output[slot]];
    end
  end

endmodule
