// =============================================================================
// aplite_cluster.sv : Aplite-DSP cluster top level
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

  localparam int CLUSTER_LSB = 48 * NUM_SLOTS;

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Synchronizer, trunk stage, then one stage per unit and per slot, so every
  // unit and every slot port leaves reset on the same edge
  logic core_root_n;
  logic core_trunk_n;
  logic dispatch_rst_n;
  logic generator_rst_n;
  logic bank_rst_n;
  logic cascade_rst_n;
  logic config_rst_n;
  logic collector_rst_n;
  logic ring_root_n;

  aplite_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_root_n)
  );

  aplite_reset_stage u_core_reset_trunk (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst_n_in  (core_root_n),
    .test_mode (test_mode),
    .rst_n     (core_trunk_n)
  );

  aplite_reset_stage u_reset_dispatch (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst_n_in  (core_trunk_n),
    .test_mode (test_mode),
    .rst_n     (dispatch_rst_n)
  );

  aplite_reset_stage u_reset_generator (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst_n_in  (core_trunk_n),
    .test_mode (test_mode),
    .rst_n     (generator_rst_n)
  );

  aplite_reset_stage u_reset_bank (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst_n_in  (core_trunk_n),
    .test_mode (test_mode),
    .rst_n     (bank_rst_n)
  );

  aplite_reset_stage u_reset_cascade (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst_n_in  (core_trunk_n),
    .test_mode (test_mode),
    .rst_n     (cascade_rst_n)
  );

  aplite_reset_stage u_reset_config (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst_n_in  (core_trunk_n),
    .test_mode (test_mode),
    .rst_n     (config_rst_n)
  );

  aplite_reset_stage u_reset_collector (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst_n_in  (core_trunk_n),
    .test_mode (test_mode),
    .rst_n     (collector_rst_n)
  );

  aplite_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_root_n)
  );

  // ===========================================================================
  // Dispatch
  // ===========================================================================

  // Clock gates open in scan shift and in test mode
  assign test_enable = scan_en || test_mode;

  logic                     issue_fire;
  logic                     bundle_waiting;
  logic                     result_fire;
  logic [48*NUM_SLOTS+31:0] issue_bundle;
  logic [31:0]              cluster_op;
  logic                     wait_fire;
  logic                     capture_fire;
  logic                     halt_fire;
  logic                     setptr_fire;
  logic                     clear_fire;
  logic                     row_free;
  logic                     test_enable;
  logic                     capture_pending;
  logic [7:0]               blocks;
  logic [7:0]               mark;
  logic                     running;
  logic                     overrun;

  aplite_dispatch #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_dispatch (
    .clk             (core_clk),
    .rst_n           (dispatch_rst_n),
    .test_enable     (test_enable),
    .op_valid        (op_valid),
    .op_bundle       (op_bundle),
    .op_ready        (op_ready),
    .row_free        (row_free),
    .blocks          (blocks),
    .capture_pending (capture_pending),
    .issue_fire      (issue_fire),
    .bundle_waiting  (bundle_waiting),
    .result_fire     (result_fire),
    .issue_bundle    (issue_bundle),
    .wait_fire       (wait_fire),
    .capture_fire    (capture_fire),
    .halt_fire       (halt_fire),
    .setptr_fire     (setptr_fire),
    .clear_fire      (clear_fire)
  );

  assign cluster_op = issue_bundle[CLUSTER_LSB +: 32];

  // ===========================================================================
  // Address generators
  // ===========================================================================

  logic [NUM_SLOTS-1:0]      load_read;
  logic [10*NUM_SLOTS-1:0]   load_address;
  logic [128*NUM_SLOTS-1:0]  generator_view;
  logic [NUM_SLOTS-1:0]      generator_select;
  logic                      generator_set;
  logic [63:0]               access_data;

  // SETPTR selects generators 0 to 3 with bits 3:0 and a fifth with bit 15
  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_generator
    localparam int SETPTR_BIT = (slot < 4) ? slot : 15;

    aplite_addr_gen u_generator (
      .clk              (core_clk),
      .rst_n            (generator_rst_n),
      .test_enable      (test_enable),
      .load_fire        (issue_fire && issue_bundle[48*slot+47]),
      .load_set         (issue_bundle[48*slot+46]),
      .load_update      (issue_bundle[48*slot+44 +: 2]),
      .setptr_fire      (setptr_fire && cluster_op[SETPTR_BIT]),
      .setptr_set       (cluster_op[4]),
      .setptr_value     (cluster_op[14:5]),
      .config_select    (generator_select[slot]),
      .config_set       (generator_set),
      .config_data      (access_data[50:0]),
      .sample_view      (generator_view[128*slot +: 64]),
      .coefficient_view (generator_view[128*slot+64 +: 64]),
      .bank_read        (load_read[slot]),
      .bank_address     (load_address[10*slot +: 10])
    );
  end

  // ===========================================================================
  // Sample cascade
  // ===========================================================================

  logic        clear_overrun;
  logic        cascade_next;
  logic [1:0]  cascade_next_bank;
  logic        cascade_write;
  logic [1:0]  cascade_bank;
  logic [7:0]  cascade_row;
  logic [63:0] cascade_data;

  aplite_cascade u_cascade (
    .clk             (core_clk),
    .rst_n           (cascade_rst_n),
    .test_enable     (test_enable),
    .in_valid        (casc_in_valid),
    .in_data         (casc_in_data),
    .out_valid       (casc_out_valid),
    .out_data        (casc_out_data),
    .capture_fire    (capture_fire),
    .halt_fire       (halt_fire),
    .wait_fire       (wait_fire),
    .wait_operand    (cluster_op[7:0]),
    .clear_overrun   (clear_overrun),
    .capture_pending (capture_pending),
    .running         (running),
    .blocks          (blocks),
    .mark            (mark),
    .overrun         (overrun),
    .write_next      (cascade_next),
    .write_next_bank (cascade_next_bank),
    .write_valid     (cascade_write),
    .write_bank      (cascade_bank),
    .write_row       (cascade_row),
    .write_data      (cascade_data)
  );

  // ===========================================================================
  // Banks and load path
  // ===========================================================================

  logic [3:0]   bank_read;
  logic [31:0]  bank_row;
  logic         ring_take;
  logic [255:0] bank_a_data;
  logic [255:0] bank_b_data;
  logic [3:0]   cascade_select;
  logic [3:0]   ring_select;
  logic         port_valid;
  logic         port_write;
  logic [1:0]   port_bank;
  logic [7:0]   port_row;
  logic         conflict_detect;

  logic [NUM_SLOTS-1:0]    crossbar_next;
  logic [64*NUM_SLOTS-1:0] crossbar_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      cascade_select[bank] = cascade_write && (cascade_bank == bank[1:0]);
      ring_select[bank]    = port_valid && (port_bank == bank[1:0]);
    end
  end

  aplite_load_path #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_load_path (
    .clk             (core_clk),
    .rst_n           (bank_rst_n),
    .test_enable     (test_enable),
    .load_read       (load_read),
    .load_address    (load_address),
    .bank_read       (bank_read),
    .bank_row        (bank_row),
    .bank_data       (bank_a_data),
    .cascade_next    (cascade_next),
    .cascade_write   (cascade_write),
    .cascade_bank    (cascade_bank),
    .cascade_row     (cascade_row),
    .cascade_data    (cascade_data),
    .ring_take       (ring_take),
    .ring_write      (port_valid && port_write),
    .ring_bank       (port_bank),
    .ring_row        (port_row),
    .ring_data       (access_data),
    .conflict        (conflict_detect),
    .slot_load_next  (crossbar_next),
    .slot_load_data  (crossbar_data)
  );

  aplite_bank u_bank0 (
    .clk            (core_clk),
    .rst_n          (bank_rst_n),
    .test_enable    (test_enable),
    .a_read         (bank_read[0]),
    .a_row          (bank_row[7:0]),
    .a_data         (bank_a_data[63:0]),
    .cascade_select (cascade_select[0]),
    .cascade_row    (cascade_row),
    .cascade_data   (cascade_data),
    .ring_select    (ring_select[0]),
    .ring_write     (port_write),
    .ring_row       (port_row),
    .ring_data      (access_data),
    .b_data         (bank_b_data[63:0])
  );

  aplite_bank u_bank1 (
    .clk            (core_clk),
    .rst_n          (bank_rst_n),
    .test_enable    (test_enable),
    .a_read         (bank_read[1]),
    .a_row          (bank_row[15:8]),
    .a_data         (bank_a_data[127:64]),
    .cascade_select (cascade_select[1]),
    .cascade_row    (cascade_row),
    .cascade_data   (cascade_data),
    .ring_select    (ring_select[1]),
    .ring_write     (port_write),
    .ring_row       (port_row),
    .ring_data      (access_data),
    .b_data         (bank_b_data[127:64])
  );

  aplite_bank u_bank2 (
    .clk            (core_clk),
    .rst_n          (bank_rst_n),
    .test_enable    (test_enable),
    .a_read         (bank_read[2]),
    .a_row          (bank_row[23:16]),
    .a_data         (bank_a_data[191:128]),
    .cascade_select (cascade_select[2]),
    .cascade_row    (cascade_row),
    .cascade_data   (cascade_data),
    .ring_select    (ring_select[2]),
    .ring_write     (port_write),
    .ring_row       (port_row),
    .ring_data      (access_data),
    .b_data         (bank_b_data[191:128])
  );

  aplite_bank u_bank3 (
    .clk            (core_clk),
    .rst_n          (bank_rst_n),
    .test_enable    (test_enable),
    .a_read         (bank_read[3]),
    .a_row          (bank_row[31:24]),
    .a_data         (bank_a_data[255:192]),
    .cascade_select (cascade_select[3]),
    .cascade_row    (cascade_row),
    .cascade_data   (cascade_data),
    .ring_select    (ring_select[3]),
    .ring_write     (port_write),
    .ring_row       (port_row),
    .ring_data      (access_data),
    .b_data         (bank_b_data[255:192])
  );

  // ===========================================================================
  // Configuration ring
  // ===========================================================================

  // The ring node and the configuration unit meet only through the request
  // and acknowledge synchronizers, the core-ready synchronizer and the held
  // words that those qualify
  logic        ring_request;
  logic        held_write;
  logic        held_space;
  logic [15:0] held_address;
  logic [63:0] held_data;
  logic        core_acknowledge;
  logic        core_ready;
  logic [63:0] core_read_data;

  aplite_ring_node u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_root_n),
    .in_valid       (ring_in_valid),
    .in_first       (ring_in_first),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_first      (ring_out_first),
    .out_data       (ring_out_data),
    .request        (ring_request),
    .held_write     (held_write),
    .held_space     (held_space),
    .held_address   (held_address),
    .held_data      (held_data),
    .acknowledge    (core_acknowledge),
    .core_ready     (core_ready),
    .core_read_data (core_read_data)
  );

  logic [NUM_SLOTS-1:0] slot_sat_flag;

  aplite_config #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_config (
    .clk               (core_clk),
    .rst_n             (config_rst_n),
    .request           (ring_request),
    .held_write        (held_write),
    .held_space        (held_space),
    .held_address      (held_address),
    .held_data         (held_data),
    .acknowledge       (core_acknowledge),
    .access_take       (ring_take),
    .core_ready        (core_ready),
    .read_data         (core_read_data),
    .overrun           (overrun),
    .running           (running),
    .blocks            (blocks),
    .mark              (mark),
    .conflict_detect   (conflict_detect),
    .clear_fire        (clear_fire),
    .sat_flag          (slot_sat_flag),
    .clear_overrun     (clear_overrun),
    .generator_view    (generator_view),
    .generator_select  (generator_select),
    .generator_set     (generator_set),
    .cascade_next      (cascade_next),
    .cascade_next_bank (cascade_next_bank),
    .port_valid        (port_valid),
    .port_write        (port_write),
    .port_bank         (port_bank),
    .port_row          (port_row),
    .access_data       (access_data),
    .port_read_data    (bank_b_data)
  );

  // ===========================================================================
  // Result collector
  // ===========================================================================

  logic [NUM_SLOTS-1:0]    slot_res_valid;
  logic [64*NUM_SLOTS-1:0] slot_res_data;

  aplite_result_collector #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_collector (
    .clk           (core_clk),
    .rst_n         (collector_rst_n),
    .test_enable   (test_enable),
    .result_fire   (result_fire),
    .slot_valid    (slot_res_valid),
    .slot_data     (slot_res_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .row_free      (row_free)
  );

  // ===========================================================================
  // Slot ports
  // ===========================================================================

  logic [NUM_SLOTS-1:0]        slot_rst_n;
  logic [NUM_SLOTS-1:0]        slot_op_valid;
  logic [NUM_SLOTS-1:0][47:0]  slot_op_word;
  logic [NUM_SLOTS-1:0]        slot_ld_valid;
  logic [NUM_SLOTS-1:0][63:0]  slot_ld_data;

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_port
    aplite_slot_port u_port (
      .clk            (core_clk),
      .rst_n_pin      (core_rst_n),
      .rst_n_trunk    (core_trunk_n),
      .test_mode      (test_mode),
      .test_enable    (test_enable),
      .slot_rst_n     (slot_rst_n[slot]),
      .issue_fire     (issue_fire),
      .bundle_waiting (bundle_waiting),
      .issue_word     (issue_bundle[48*slot +: 48]),
      .load_next      (crossbar_next[slot]),
      .load_data      (crossbar_data[64*slot +: 64]),
      .slot_op_valid  (slot_op_valid[slot]),
      .slot_op_word   (slot_op_word[slot]),
      .slot_ld_valid  (slot_ld_valid[slot]),
      .slot_ld_data   (slot_ld_data[slot])
    );
  end

  // ===========================================================================
  // Slots
  // ===========================================================================

  aplite_slot u_slot0 (
    .clk       (core_clk),
    .rst_n     (slot_rst_n[0]),
    .op_valid  (slot_op_valid[0]),
    .op_word   (slot_op_word[0]),
    .ld_valid  (slot_ld_valid[0]),
    .ld_data   (slot_ld_data[0]),
    .res_valid (slot_res_valid[0]),
    .res_data  (slot_res_data[63:0]),
    .sat_flag  (slot_sat_flag[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  aplite_slot u_slot1 (
    .clk       (core_clk),
    .rst_n     (slot_rst_n[1]),
    .op_valid  (slot_op_valid[1]),
    .op_word   (slot_op_word[1]),
    .ld_valid  (slot_ld_valid[1]),
    .ld_data   (slot_ld_data[1]),
    .res_valid (slot_res_valid[1]),
    .res_data  (slot_res_data[127:64]),
    .sat_flag  (slot_sat_flag[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  if (NUM_SLOTS > 2) begin : g_slot2
    aplite_slot u_slot2 (
      .clk       (core_clk),
      .rst_n     (slot_rst_n[2]),
      .op_valid  (slot_op_valid[2]),
      .op_word   (slot_op_word[2]),
      .ld_valid  (slot_ld_valid[2]),
      .ld_data   (slot_ld_data[2]),
      .res_valid (slot_res_valid[2]),
      .res_data  (slot_res_data[191:128]),
      .sat_flag  (slot_sat_flag[2]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in[11:8]),
      .scan_out  (scan_out[11:8])
    );
  end

  if (NUM_SLOTS > 3) begin : g_slot3
    aplite_slot u_slot3 (
      .clk       (core_clk),
      .rst_n     (slot_rst_n[3]),
      .op_valid  (slot_op_valid[3]),
      .op_word   (slot_op_word[3]),
      .ld_valid  (slot_ld_valid[3]),
      .ld_data   (slot_ld_data[3]),
      .res_valid (slot_res_valid[3]),
      .res_data  (slot_res_data[255:192]),
      .sat_flag  (slot_sat_flag[3]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in[15:12]),
      .scan_out  (scan_out[15:12])
    );
  end

  if (NUM_SLOTS > 4) begin : g_slot4
    aplite_slot u_slot4 (
      .clk       (core_clk),
      .rst_n     (slot_rst_n[4]),
      .op_valid  (slot_op_valid[4]),
      .op_word   (slot_op_word[4]),
      .ld_valid  (slot_ld_valid[4]),
      .ld_data   (slot_ld_data[4]),
      .res_valid (slot_res_valid[4]),
      .res_data  (slot_res_data[319:256]),
      .sat_flag  (slot_sat_flag[4]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in[19:16]),
      .scan_out  (scan_out[19:16])
    );
  end

  // ===========================================================================
  // Scan
  // ===========================================================================

  // The top's four core chains and its ring chain are stitched in layout
  logic [4:0] scan_in_unused;

  assign scan_in_unused                      = scan_in[4*NUM_SLOTS +: 5];
  assign scan_out[4*NUM_SLOTS+4:4*NUM_SLOTS] = 5'd0;

endmodule
