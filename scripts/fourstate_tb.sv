// =============================================================================
// fourstate_tb.sv : control outputs known after both resets
// =============================================================================

`timescale 1ns / 1ps

module fourstate_tb;

  localparam int  NUM_SLOTS    = 4;
  localparam real CORE_PERIOD  = 6.666;
  localparam real RING_PERIOD  = 40.0;
  localparam real RESET_LENGTH = 320.0;
  localparam int  CORE_CHECKS  = 96;
  localparam int  RING_CHECKS  = 16;

  logic                     core_clk = 1'b0;
  logic                     ring_clk = 1'b0;
  logic                     core_rst_n;
  logic                     ring_rst_n;
  logic                     op_valid;
  logic [48*NUM_SLOTS+31:0] op_bundle;
  logic                     op_ready;
  logic                     res_valid;
  logic [63:0]              res_data;
  logic                     res_ready;
  logic                     casc_in_valid;
  logic [63:0]              casc_in_data;
  logic                     casc_out_valid;
  logic [63:0]              casc_out_data;
  logic                     ring_in_valid;
  logic                     ring_in_first;
  logic [7:0]               ring_in_data;
  logic                     ring_out_valid;
  logic                     ring_out_first;
  logic [7:0]               ring_out_data;
  logic                     scan_en;
  logic                     test_mode;
  logic [4*NUM_SLOTS+4:0]   scan_in;
  logic [4*NUM_SLOTS+4:0]   scan_out;

  int errors = 0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(RING_PERIOD / 2.0) ring_clk = !ring_clk;

  aplite_cluster u_cluster (.*);

  // ===========================================================================
  // Checks
  // ===========================================================================

  task automatic expect_known(string name, logic value, string domain, int cycle);
    if ($isunknown(value)) begin
      if (errors < 10) begin
        $display("FAIL %s is %b in %s cycle %0d after the release", name, value, domain, cycle);
      end
      errors++;
    end
  endtask

  task automatic check_core(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      expect_known("op_ready", op_ready, "core_clk", cycle);
      expect_known("res_valid", res_valid, "core_clk", cycle);
      expect_known("casc_out_valid", casc_out_valid, "core_clk", cycle);
    end
  endtask

  task automatic check_ring(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge ring_clk);
      expect_known("ring_out_valid", ring_out_valid, "ring_clk", cycle);
      expect_known("ring_out_first", ring_out_first, "ring_clk", cycle);
    end
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // The clocks run from X for a few cycles with both resets released, as at
  // power-up before the chip asserts them. Both resets then assert together
  // for exactly the minimum length and release between clock edges.
  initial begin
    core_rst_n    = 1'b1;
    ring_rst_n    = 1'b1;
    op_valid      = 1'b0;
    op_bundle     = '0;
    res_ready     = 1'b1;
    casc_in_valid = 1'b0;
    casc_in_data  = '0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    #(2 * RING_PERIOD + 1.3);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("resets released at %0.3f ns after %0.1f ns low", $realtime, RESET_LENGTH);

    fork
      check_core(CORE_CHECKS);
      check_ring(RING_CHECKS);
    join

    if (errors == 0) begin
      $display("PASS control outputs known for %0d core and %0d ring cycles after the release",
               CORE_CHECKS, RING_CHECKS);
    end else begin
      $error("%0d unknown control outputs after reset", errors);
    end
    $finish;
  end

endmodule
