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
  assign rst_n = test_mode ? rst_n_pin : released;

endmodule
