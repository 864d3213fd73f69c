// =============================================================================
// aplite_slot_port.sv : transport registers and reset next to a slot
// =============================================================================

module aplite_slot_port (
  input  logic        clk,
  input  logic        rst_n_pin,
  input  logic        rst_n_trunk,
  input  logic        test_mode,
  output logic        slot_rst_n,

  input  logic        issue_fire,
  input  logic [47:0] issue_word,
  input  logic        load_valid,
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
  // Transport registers
  // ---------------------------------------------------------------------------

  // Operation at the slot in cycle I+1, load word in cycle I+4. A bubble
  // carries an all-zero operation.
  always_ff @(posedge clk or negedge slot_rst_n) begin
    if (!slot_rst_n) begin
      slot_op_valid <= 1'b0;
      slot_op_word  <= 48'd0;
      slot_ld_valid <= 1'b0;
      slot_ld_data  <= 64'd0;
    end else begin
      slot_op_valid <= issue_fire;
      slot_op_word  <= issue_fire ? issue_word : 48'd0;
      slot_ld_valid <= load_valid;
      slot_ld_data  <= load_data;
    end
  end

endmodule
