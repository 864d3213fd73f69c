// =============================================================================
// aplite_pair.sv : two abutted clusters, north over south
// =============================================================================

// The clusters are hard macros built with four slots, so the bus widths are
// those of their pins.
module aplite_pair (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  input  logic                      op_valid_north,
  input  logic [223:0]              op_bundle_north,
  output logic                      op_ready_north,
  input  logic                      op_valid_south,
  input  logic [223:0]              op_bundle_south,
  output logic                      op_ready_south,

  output logic                      res_valid_north,
  output logic [63:0]               res_data_north,
  input  logic                      res_ready_north,
  output logic                      res_valid_south,
  output logic [63:0]               res_data_south,
  input  logic                      res_ready_south,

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
  input  logic [20:0]               scan_in_north,
  output logic [20:0]               scan_out_north,
  input  logic [20:0]               scan_in_south,
  output logic [20:0]               scan_out_south
);

  // Cascade and ring across the shared edge
  logic        edge_casc_valid;
  logic [63:0] edge_casc_data;
  logic        edge_ring_valid;
  logic        edge_ring_first;
  logic [7:0]  edge_ring_data;

  // ===========================================================================
  // North cluster
  // ===========================================================================

  aplite_cluster u_north (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .op_valid       (op_valid_north),
    .op_bundle      (op_bundle_north),
    .op_ready       (op_ready_north),
    .res_valid      (res_valid_north),
    .res_data       (res_data_north),
    .res_ready      (res_ready_north),
    .casc_in_valid  (casc_in_valid),
    .casc_in_data   (casc_in_data),
    .casc_out_valid (edge_casc_valid),
    .casc_out_data  (edge_casc_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (edge_ring_valid),
    .ring_out_first (edge_ring_first),
    .ring_out_data  (edge_ring_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_north),
    .scan_out       (scan_out_north)
  );

  // ===========================================================================
  // South cluster
  // ===========================================================================

  aplite_cluster u_south (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .op_valid       (op_valid_south),
    .op_bundle      (op_bundle_south),
    .op_ready       (op_ready_south),
    .res_valid      (res_valid_south),
    .res_data       (res_data_south),
    .res_ready      (res_ready_south),
    .casc_in_valid  (edge_casc_valid),
    .casc_in_data   (edge_casc_data),
    .casc_out_valid (casc_out_valid),
    .casc_out_data  (casc_out_data),
    .ring_in_valid  (edge_ring_valid),
    .ring_in_first  (edge_ring_first),
    .ring_in_data   (edge_ring_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_south),
    .scan_out       (scan_out_south)
  );

endmodule
