// =============================================================================
// aplite_bank.sv : one 64-bit bank of two SRAM macros
// =============================================================================

module aplite_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        a_read,
  input  logic [7:0]  a_row,
  output logic [63:0] a_data,

  input  logic        cascade_select,
  input  logic [7:0]  cascade_row,
  input  logic [63:0] cascade_data,
  input  logic        ring_select,
  input  logic        ring_write,
  input  logic [7:0]  ring_row,
  input  logic [63:0] ring_data,
  output logic [63:0] b_data
);

  // ---------------------------------------------------------------------------
  // Port B source
  // ---------------------------------------------------------------------------

  // The cascade always wins port B; the ring is granted a bank only in a cycle
  // in which the cascade does not write it
  logic        b_enable;
  logic        b_write;
  logic [7:0]  b_row;
  logic [63:0] b_write_data;

  assign b_enable     = cascade_select || ring_select;
  assign b_write      = cascade_select || ring_write;
  assign b_row        = cascade_select ? cascade_row : ring_row;
  assign b_write_data = cascade_select ? cascade_data : ring_data;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [63:0] a_macro_data;
  logic [63:0] b_macro_data;

  aplite_sram_2p u_sram_lo (
    .clk          (clk),
    .a_read       (a_read),
    .a_address    (a_row),
    .a_data       (a_macro_data[31:0]),
    .b_enable     (b_enable),
    .b_write      (b_write),
    .b_address    (b_row),
    .b_write_data (b_write_data[31:0]),
    .b_data       (b_macro_data[31:0])
  );

  aplite_sram_2p u_sram_hi (
    .clk          (clk),
    .a_read       (a_read),
    .a_address    (a_row),
    .a_data       (a_macro_data[63:32]),
    .b_enable     (b_enable),
    .b_write      (b_write),
    .b_address    (b_row),
    .b_write_data (b_write_data[63:32]),
    .b_data       (b_macro_data[63:32])
  );

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  // The macro's clock-to-output takes most of the cycle, so these registers
  // sit at its pins with no logic in front of them. A macro output changes
  // only after a read of its port, so each register loads in the cycle after
  // one and holds what an every-cycle load would.
  logic a_capture_enable;
  logic b_capture_enable;
  logic a_capture_clk;
  logic b_capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_capture_enable <= 1'b0;
      b_capture_enable <= 1'b0;
    end else begin
      a_capture_enable <= a_read;
      b_capture_enable <= b_enable && !b_write;
    end
  end

  aplite_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_capture_enable),
    .test_enable (test_enable),
    .gated_clk   (a_capture_clk)
  );

  aplite_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_capture_enable),
    .test_enable (test_enable),
    .gated_clk   (b_capture_clk)
  );

  always_ff @(posedge a_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_data <= 64'd0;
    end else begin
      a_data <= a_macro_data;
    end
  end

  always_ff @(posedge b_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_data <= 64'd0;
    end else begin
      b_data <= b_macro_data;
    end
  end

endmodule
