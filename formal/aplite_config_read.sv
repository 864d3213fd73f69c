// =============================================================================
// aplite_config_read.sv : read word select hold, for the formal proof
// =============================================================================

// The constraints time the read word's address, space and select registers
// as three-cycle paths into u_config.read_data. Whenever read_data loads, each
// of them must hold the value that it had in the two cycles before.
module aplite_config_read_hold #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             loading,
  input logic [WIDTH-1:0] select
);

  logic [WIDTH-1:0] select_1;
  logic [WIDTH-1:0] select_2;
  logic [1:0]       cycles = 2'd0;

  always_ff @(posedge clk) begin
    select_1 <= select;
    select_2 <= select_1;
    if (cycles != 2'd2) begin
      cycles <= cycles + 2'd1;
    end
  end

  // The proof starts in reset
  always_comb begin
    if (cycles == 2'd0) begin
      assume (!rst_n);
    end
    if (cycles == 2'd2 && loading) begin
      assert (select == select_1 && select_1 == select_2);
    end
  end

endmodule

bind aplite_config aplite_config_read_hold #(
  .WIDTH (16 + 1 + 1 + NUM_SLOTS + 1)
) u_read_hold (
  .clk     (clk),
  .rst_n   (rst_n),
  .loading ((access_state == ACCESS_READ) && (read_wait == 2'd2)),
  .select  ({access_address, access_space, select_status, select_generator, select_set})
);
