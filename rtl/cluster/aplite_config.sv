// =============================================================================
// aplite_config.sv : core side of the ring, registers and status
// =============================================================================

module aplite_config #(
  parameter int NUM_SLOTS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       request,
  input  logic                       held_write,
  input  logic                       held_space,
  input  logic [15:0]                held_address,
  input  logic [63:0]                held_data,
  output logic                       acknowledge,
  output logic                       access_take,
  output logic                       core_ready,
  output logic [63:0]                read_data,

  input  logic                       overrun,
  input  logic                       running,
  input  logic [7:0]                 blocks,
  input  logic [7:0]                 mark,
  input  logic                       conflict_detect,
  input  logic                       clear_fire,
  input  logic [NUM_SLOTS-1:0]       sat_flag,
  output logic                       clear_overrun,

  input  logic [128*NUM_SLOTS-1:0]   generator_view,
  output logic [NUM_SLOTS-1:0]       generator_select,
  output logic                       generator_set,

  input  logic                       cascade_next,
  input  logic [1:0]                 cascade_next_bank,
  output logic                       port_valid,
  output logic                       port_write,
  output logic [1:0]                 port_bank,
  output logic [7:0]                 port_row,
  output logic [63:0]                access_data,
  input  logic [255:0]               port_read_data
);

  localparam logic [15:0] STATUS_REGISTER    = 16'h0000;
  localparam logic [15:0] CLEAR_REGISTER     = 16'h0001;
  localparam logic [11:0] GENERATOR_REGION   = 12'h001;

  // Saturation of the bundle issued in cycle I reaches the sticky bits from
  // the slot's output register in cycle I+10, as its result word does. CLEAR
  // issued in cycle I therefore acts on the sticky bits at the end of cycle
  // I+9: it clears every earlier bundle's saturation and keeps its own.
  localparam int SAT_CLEAR_DELAY = 9;

  // ---------------------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------------------

  logic request_sync;

  aplite_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // ---------------------------------------------------------------------------
  // Access sequencer
  // ---------------------------------------------------------------------------

  // After a core reset the sequencer first waits for the request to be low,
  // so it never takes a request whose word it saw only in part
  typedef enum logic [2:0] {
    ACCESS_SETTLE,
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_READ,
    ACCESS_ACKNOWLEDGE
  } access_state_t;

  access_state_t access_state;
  logic          access_write;
  logic          access_space;
  logic [15:0]   access_address;
  logic [1:0]    read_wait;
  logic          bank_grant;
  logic          register_access;
  logic          register_write;
  logic [63:0]   register_word;

  // The held word is copied when the synchronized request is seen, and is
  // stable from then until the acknowledge has been answered
  assign access_take     = (access_state == ACCESS_IDLE) && request_sync;
  assign register_access = (access_state == ACCESS_EXECUTE) && !access_space;
  assign register_write  = register_access && access_write;

  // Port B is free for the ring unless the cascade writes the same bank in
  // the same cycle, which it never does twice in a row
  assign bank_grant      = (access_state == ACCESS_EXECUTE) && access_space
                           && !(cascade_next && (cascade_next_bank == access_address[1:0]));

  // No reset: the access word feeds port B, which a core reset must never
  // change between clock edges
  always_ff @(posedge clk) begin
    if (access_take) begin
      access_write   <= held_write;
      access_space   <= held_space;
      access_address <= held_address;
      access_data    <= held_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_SETTLE;
      acknowledge  <= 1'b0;
      core_ready   <= 1'b0;
      read_wait    <= 2'd0;
    end else begin
      case (access_state)
        ACCESS_SETTLE: begin
          if (!request_sync) begin
            access_state <= ACCESS_IDLE;
            core_ready   <= 1'b1;
          end
        end
        ACCESS_IDLE: begin
          if (access_take) begin
            access_state <= ACCESS_EXECUTE;
          end
        end
        ACCESS_EXECUTE: begin
          if (register_write || (bank_grant && access_write)) begin
            access_state <= ACCESS_ACKNOWLEDGE;
            acknowledge  <= 1'b1;
          end else if (register_access || bank_grant) begin
            access_state <= ACCESS_READ;
            read_wait    <= 2'd0;
          end
        end
        ACCESS_READ: begin
          read_wait <= read_wait + 2'd1;
          if (read_wait == 2'd2) begin
            access_state <= ACCESS_ACKNOWLEDGE;
            acknowledge  <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            access_state <= ACCESS_IDLE;
            acknowledge  <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Port B request (at the macros in the next cycle)
  // ---------------------------------------------------------------------------

  // Bank words wrap at 1,024. The enable clears in step with the clock and
  // the rest has no reset, so a core reset lets the write in flight reach
  // the macros whole or not at all.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= bank_grant;
    end
  end

  always_ff @(posedge clk) begin
    port_write <= access_write;
    port_bank  <= access_address[1:0];
    port_row   <= access_address[9:2];
  end

  // ---------------------------------------------------------------------------
  // Sticky flags
  // ---------------------------------------------------------------------------

  logic                       conflict;
  logic [NUM_SLOTS-1:0]       saturation;
  logic [SAT_CLEAR_DELAY-1:0] clear_delay;
  logic                       clear_write_conflict;
  logic [NUM_SLOTS-1:0]       clear_write_saturation;
  logic [NUM_SLOTS-1:0]       clear_saturation;

  logic clear_write_overrun;
  logic clear_register_write;

  assign clear_register_write = register_write && (access_address == CLEAR_REGISTER);
  assign clear_overrun        = clear_fire || clear_write_overrun;

  // Register writes act one cycle after the decode, from registered strobes,
  // because the held word fans out to every generator register; each
  // generator registers its own strobe. Slots 0 to 3 use STATUS bits 4 to 7,
  // a fifth slot bit 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_write_overrun    <= 1'b0;
      clear_write_conflict   <= 1'b0;
      clear_write_saturation <= '0;
    end else begin
      clear_write_overrun  <= clear_register_write && access_data[0];
      clear_write_conflict <= clear_register_write && access_data[1];
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        clear_write_saturation[slot] <= clear_register_write && access_data[(slot < 4) ? 4 + slot : 3];
      end
    end
  end

  assign clear_saturation = clear_write_saturation | {NUM_SLOTS{clear_delay[SAT_CLEAR_DELAY-1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_delay <= '0;
      conflict    <= 1'b0;
      saturation  <= '0;
    end else begin
      clear_delay <= {clear_delay[SAT_CLEAR_DELAY-2:0], clear_fire};
      if (clear_fire || clear_write_conflict) begin
        conflict <= 1'b0;
      end else if (conflict_detect) begin
        conflict <= 1'b1;
      end
      saturation <= (saturation | sat_flag) & ~clear_saturation;
    end
  end

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic [63:0] status_word;
  logic        generator_region;
  logic [2:0]  generator_index;

  always_comb begin
    status_word        = 64'd0;
    status_word[0]     = overrun;
    status_word[1]     = conflict;
    status_word[2]     = running;
    status_word[15:8]  = blocks;
    status_word[23:16] = mark;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      status_word[(slot < 4) ? 4 + slot : 3] = saturation[slot];
    end
  end

  // AG_k_s at 0x10 + 2k + s
  assign generator_region = access_address[15:4] == GENERATOR_REGION;
  assign generator_index  = access_address[3:1];
  assign generator_set    = access_address[0];

  // A register read waits in ACCESS_READ like a bank read. The word select
  // is registered from the held address, so the decode and the wide select
  // across the band take a cycle each.
  logic                 select_status;
  logic [NUM_SLOTS-1:0] select_generator;
  logic                 select_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_status    <= 1'b0;
      select_generator <= '0;
      select_set       <= 1'b0;
    end else begin
      select_status <= access_address == STATUS_REGISTER;
      for (int index = 0; index < NUM_SLOTS; index++) begin
        select_generator[index] <= generator_region && (generator_index == 3'(index));
      end
      select_set <= generator_set;
    end
  end

  always_comb begin
    for (int index = 0; index < NUM_SLOTS; index++) begin
      generator_select[index] = register_write && generator_region && (generator_index == 3'(index));
    end
  end

  always_comb begin
    register_word = 64'd0;
    if (select_status) begin
      register_word = status_word;
    end
    for (int index = 0; index < NUM_SLOTS; index++) begin
      if (select_generator[index]) begin
        register_word = generator_view[128*index + 64*select_set +: 64];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read word to the ring
  // ---------------------------------------------------------------------------

  // Crossing data register, so it has no reset. The ring node takes it only
  // after it has seen the acknowledge, and it is loaded before that rises.
  always_ff @(posedge clk) begin
    if ((access_state == ACCESS_READ) && (read_wait == 2'd2)) begin
      read_data <= access_space ? port_read_data[64*access_address[1:0] +: 64] : register_word;
    end
  end

endmodule
