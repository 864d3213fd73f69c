// =============================================================================
// aplite_regfile.sv : 16 x 64-bit register file with write-through
// =============================================================================

module aplite_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [3:0]  read_a_index,
  input  logic [2:0]  read_pair_index,
  input  logic [3:0]  read_b_index,
  input  logic        exec_write,
  input  logic [3:0]  exec_index,
  input  logic [63:0] exec_data,
  input  logic        load_write,
  input  logic [3:0]  load_index,
  input  logic [63:0] load_data,
  output logic [63:0] read_a,
  output logic [63:0] read_pair_high,
  output logic [63:0] read_b
);

  logic [63:0] registers [16];

  // =============================================================================
  // Registers, one clock gate each
  // =============================================================================

  // Both ports writing one register is illegal, and the load then wins.
  for (genvar r = 0; r < 16; r++) begin : g_register
    logic        exec_hit, load_hit, gated_clk;
    logic [63:0] value;

    assign exec_hit = exec_write & (exec_index == 4'(r));
    assign load_hit = load_write & (load_index == 4'(r));

    aplite_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (exec_hit | load_hit),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= load_hit ? load_data : exec_data;
      end
    end

    assign registers[r] = value;
  end

  // =============================================================================
  // Read ports with bypass from the write ports
  // =============================================================================

  always_comb begin
    read_a = registers[read_a_index];
    if (exec_write && exec_index == read_a_index) begin
      read_a = exec_data;
    end
    if (load_write && load_index == read_a_index) begin
      read_a = load_data;
    end
  end

  always_comb begin
    read_pair_high = registers[{read_pair_index, 1'b1}];
    if (exec_write && exec_index == {read_pair_index, 1'b1}) begin
      read_pair_high = exec_data;
    end
    if (load_write && load_index == {read_pair_index, 1'b1}) begin
      read_pair_high = load_data;
    end
  end

  always_comb begin
    read_b = registers[read_b_index];
    if (exec_write && exec_index == read_b_index) begin
      read_b = exec_data;
    end
    if (load_write && load_index == read_b_index) begin
      read_b = load_data;
    end
  end

endmodule
