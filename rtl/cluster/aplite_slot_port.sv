// =============================================================================
// aplite_slot_port.sv : transport registers and reset next to a slot
// =============================================================================

module aplite_slot_port (
  input  logic        clk,
  input  logic        rst_n_pin,
  input  logic        rst_n_trunk,
  input  logic        test_mode,
  input  logic        test_enable,
  output logic        slot_rst_n,

  input  logic        issue_fire,
  input  logic        bundle_waiting,
  input  logic [47:0] issue_word,
  input  logic        load_next,
  input  logic [63:0] load_data,

  output logic        slot_op_valid,
  output logic [47:0] slot_op_word,
  output logic        slot_ld_valid,
  output logic [63:0] slot_ld_data
);

  // ---------------------------------------------------------------------------
  // Slot reset, last distribution stage
  // ---------------------------------------------------------------------------

  aplite_reset_stage u_reset (
    .clk       (clk),
    .rst_n_pin (rst_n_pin),
    .rst_n_in  (rst_n_trunk),
    .test_mode (test_mode),
    .rst_n     (slot_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Transport enables
  // ---------------------------------------------------------------------------

  // Registered here from their sources across the band, a cycle ahead of the
  // words they gate. The issue register loads a new bundle only on an edge
  // at which a bundle waits for it, so op_enable is 1 in every cycle in which
  // issue_word may have changed, without the stall logic behind the load.
  // The load path's valid is one stage behind load_next.
  logic op_enable;
  logic load_enable;
  logic op_clk;
  logic load_clk;

  always_ff @(posedge clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      op_enable   <= 1'b0;
      load_enable <= 1'b0;
    end else begin
      op_enable   <= bundle_waiting;
      load_enable <= load_next;
    end
  end

  aplite_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_enable),
    .test_enable (test_enable),
    .gated_clk   (op_clk)
  );

  aplite_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  // ---------------------------------------------------------------------------
  // Transport registers
  // ---------------------------------------------------------------------------

  // Operation at the slot in cycle I+1, load word in cycle I+4. The slot
  // ignores op_word while op_valid is 0 and ld_data while ld_valid is 0, so
  // both words hold between transfers.
  always_ff @(posedge clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      slot_op_valid <= 1'b0;
      slot_ld_valid <= 1'b0;
    end else begin
      slot_op_valid <= issue_fire;
      slot_ld_valid <= load_enable;
    end
  end

  always_ff @(posedge op_clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      slot_op_word <= 48'd0;
    end else begin
      slot_op_word <= issue_word;
    end
  end

  always_ff @(posedge load_clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      slot_ld_data <= 64'd0;
    end else begin
      slot_ld_data <= load_data;
    end
  end

endmodule
