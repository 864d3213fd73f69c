// =============================================================================
// aplite_reset_sync.sv : reset synchronizer with test mode bypass
// =============================================================================

module aplite_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Asserts at once, releases on the second edge after the pin rises
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Reset root. In test mode the pin drives the logic behind this point, so a
  // scan shift through the two flops never resets it. A kit multiplexer keeps
  // the root free of the glitch that a gate-built choice can give.
  sg13g2_mux2_1 u_root (
    .A0 (stage2),
    .A1 (rst_n_pin),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
