// =============================================================================
// aplite_addr_gen.sv : modulo address generator with two pointer sets
// =============================================================================

module aplite_addr_gen (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_fire,
  input  logic        load_set,
  input  logic [1:0]  load_update,

  input  logic        setptr_fire,
  input  logic        setptr_set,
  input  logic [9:0]  setptr_value,

  input  logic        config_write,
  input  logic        config_set,
  input  logic [50:0] config_data,
  output logic [63:0] sample_view,
  output logic [63:0] coefficient_view,

  output logic        bank_read,
  output logic [9:0]  bank_address
);

  localparam logic [1:0] UPDATE_STEP    = 2'd1;
  localparam logic [1:0] UPDATE_ADVANCE = 2'd2;

  // ---------------------------------------------------------------------------
  // Pointer sets (0 sample, 1 coefficient)
  // ---------------------------------------------------------------------------

  logic [9:0]  base    [2];
  logic [10:0] length  [2];
  logic [9:0]  stride  [2];
  logic [9:0]  advance [2];
  logic [9:0]  pointer [2];
  logic [9:0]  origin  [2];

  // ---------------------------------------------------------------------------
  // Modulo step of the selected set
  // ---------------------------------------------------------------------------

  logic        advancing;
  logic [9:0]  step_from;
  logic [9:0]  step_amount;
  logic [10:0] step_sum;
  logic        step_below;
  logic [9:0]  step_reduced;
  logic [9:0]  step_result;

  // Both operands lie below length, so one subtraction brings the sum back
  assign advancing    = load_update == UPDATE_ADVANCE;
  assign step_from    = advancing ? origin[load_set] : pointer[load_set];
  assign step_amount  = advancing ? advance[load_set] : stride[load_set];
  assign step_sum     = {1'b0, step_from} + {1'b0, step_amount};
  assign step_below   = step_sum < length[load_set];
  assign step_reduced = step_sum[9:0] - length[load_set][9:0];
  assign step_result  = step_below ? step_sum[9:0] : step_reduced;

  // ---------------------------------------------------------------------------
  // Set registers
  // ---------------------------------------------------------------------------

  // A ring write replaces the whole set and wins over the bundle that issues
  // in the same cycle, as if it came right after that bundle. SETPTR wins
  // over the update of its own bundle's load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int set = 0; set < 2; set++) begin
        base[set]    <= 10'd0;
        length[set]  <= 11'd1024;
        stride[set]  <= 10'd1;
        advance[set] <= 10'd0;
        pointer[set] <= 10'd0;
        origin[set]  <= 10'd0;
      end
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (config_write && (config_set == set[0])) begin
          base[set]    <= config_data[9:0];
          length[set]  <= config_data[20:10];
          stride[set]  <= config_data[30:21];
          advance[set] <= config_data[40:31];
          pointer[set] <= config_data[50:41];
          origin[set]  <= config_data[50:41];
        end else if (setptr_fire && (setptr_set == set[0])) begin
          pointer[set] <= setptr_value;
          origin[set]  <= setptr_value;
        end else if (load_fire && (load_set == set[0])) begin
          if (load_update == UPDATE_STEP) begin
            pointer[set] <= step_result;
          end else if (load_update == UPDATE_ADVANCE) begin
            pointer[set] <= step_result;
            origin[set]  <= step_result;
          end
        end
      end
    end
  end

  assign sample_view      = {3'd0, origin[0], pointer[0], advance[0], stride[0], length[0], base[0]};
  assign coefficient_view = {3'd0, origin[1], pointer[1], advance[1], stride[1], length[1], base[1]};

  // ---------------------------------------------------------------------------
  // Address register (cycle I+1)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read    <= 1'b0;
      bank_address <= 10'd0;
    end else begin
      bank_read    <= load_fire;
      bank_address <= base[load_set] + pointer[load_set];
    end
  end

endmodule
