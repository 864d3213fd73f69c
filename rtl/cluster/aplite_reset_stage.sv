// =============================================================================
// aplite_reset_stage.sv : core reset distribution register
// =============================================================================

module aplite_reset_stage (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // Reset root, bypassed to the pin in test mode like the synchronizer
  sg13g2_mux2_1 u_root (
    .A0 (released),
    .A1 (rst_n_pin),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
