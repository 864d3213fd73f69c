// =============================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_CLUSTER
  localparam int CHAINS = 21;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD = 40.0;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int unknown [CHAINS];

  always #(PERIOD / 2.0) clk = !clk;

  // Functional inputs are held at 0. Both clocks of the cluster run in phase
  // at the shift frequency.
`ifdef SCAN_CLUSTER
  aplite_cluster u_dut (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
    .ring_clk       (clk),
    .ring_rst_n     (rst_n),
    .op_valid       (1'b0),
    .op_bundle      ('0),
    .op_ready       (),
    .res_valid      (),
    .res_data       (),
    .res_ready      (1'b0),
    .casc_in_valid  (1'b0),
    .casc_in_data   ('0),
    .casc_out_valid (),
    .casc_out_data  (),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_first (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  aplite_slot u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (1'b0),
    .op_word   ('0),
    .ld_valid  (1'b0),
    .ld_data   ('0),
    .res_valid (),
    .res_data  (),
    .sat_flag  (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // ===========================================================================
  // Chain lengths
  // ===========================================================================

  function automatic int read_chains();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d (+length%0d=N)", chain, chain);
      end
      invert[chain] = $value$plusargs($sformatf("invert%0d=%%d", chain), value) && value != 0;
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    return longest;
  endfunction

  // ===========================================================================
  // Shift
  // ===========================================================================

  // The raw reset pin clears every flop with a reset. Flops without one
  // (cascade stages, held ring data) start unknown, so a chain's output is
  // judged only once the first pattern bit has reached it. Random bits then
  // pass through every flop of every chain, so each reset synchronizer and
  // distribution flop holds both 0 and 1 while its neighbours hold data that
  // a reset would clear.
  initial begin
    int longest;
    int cycles;
    int seed;

    longest = read_chains();
    cycles = 2 * longest + 64;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    rst_n     = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = (cycle < 4) ? cycle[1] : $urandom_range(1);
        pattern[chain].push_back(scan_in[chain]);
      end
    end

    report(cycles);
    $finish;
  end

  task automatic report(int cycles);
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int expected = cycles - length[chain];
      if (mismatches[chain] == 0 && unknown[chain] == 0 && compared[chain] == expected) begin
        $display("PASS chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits compared, %0d wrong (first in cycle %0d), %0d unknown",
                 chain, length[chain], compared[chain], expected, mismatches[chain],
                 first_mismatch[chain], unknown[chain]);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("%0d of %0d chains failed the shift", failures, CHAINS);
    end else begin
      $display("scan shift: %0d chains passed in %0d cycles", CHAINS, cycles);
    end
  endtask

endmodule
