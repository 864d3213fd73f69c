// =============================================================================
// fourstate_unreset.sv : cluster stand-in whose op_ready has no reset
// =============================================================================

module aplite_cluster #(
  parameter int NUM_SLOTS = 4
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      op_valid,
  input  logic [48*NUM_SLOTS+31:0]  op_bundle,
  output logic                      op_ready,
  output logic                      res_valid,
  output logic [63:0]               res_data,
  input  logic                      res_ready,
  input  logic                      casc_in_valid,
  input  logic [63:0]               casc_in_data,
  output logic                      casc_out_valid,
  output logic [63:0]               casc_out_data,
  input  logic                      ring_in_valid,
  input  logic                      ring_in_first,
  input  logic [7:0]                ring_in_data,
  output logic                      ring_out_valid,
  output logic                      ring_out_first,
  output logic [7:0]                ring_out_data,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [4*NUM_SLOTS+4:0]    scan_in,
  output logic [4*NUM_SLOTS+4:0]    scan_out
);

  // The ready register holds its own value and never leaves X
  always_ff @(posedge core_clk) begin
    op_ready <= op_ready;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_valid      <= 1'b0;
      casc_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
    end
  end

  assign res_data      = '0;
  assign casc_out_data = '0;
  assign ring_out_data = '0;
  assign scan_out      = '0;

endmodule
