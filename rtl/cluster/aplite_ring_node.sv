// =============================================================================
// aplite_ring_node.sv : configuration ring node on the ring clock
// =============================================================================

module aplite_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic        out_first,
  output logic [7:0]  out_data,

  output logic        request,
  output logic        held_write,
  output logic        held_space,
  output logic [15:0] held_address,
  output logic [63:0] held_data,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [63:0] core_read_data
);

  localparam logic [1:0]  KIND_WRITE    = 2'd0;
  localparam logic [1:0]  KIND_READ     = 2'd1;
  localparam logic [1:0]  KIND_NONE     = 2'd2;
  localparam logic [1:0]  KIND_RESPONSE = 2'd3;
  localparam logic [15:0] RING_REGISTER = 16'h0002;

  // ---------------------------------------------------------------------------
  // Synchronizers from the core
  // ---------------------------------------------------------------------------

  logic acknowledge_sync;
  logic core_ready_sync;

  aplite_sync u_sync_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  aplite_sync u_sync_core_ready (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // ---------------------------------------------------------------------------
  // Input register at the north pins
  // ---------------------------------------------------------------------------

  // No reset: the node's logic leaves reset two edges after the pin, and
  // this register must already hold the byte of the first cycle after the
  // release, so that a packet starting there is accepted. Everything it
  // feeds is held in reset until then.
  logic       receive_valid;
  logic       receive_first;
  logic [7:0] receive_data;

  always_ff @(posedge clk) begin
    receive_valid <= in_valid;
    receive_first <= in_first;
    receive_data  <= in_data;
  end

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  // After a ring reset, and after bytes lost to a response, the node is out
  // of frame and drops bytes up to the next first byte. Each run of dropped
  // bytes counts once in discarded.
  logic sending;
  logic in_frame;
  logic discarding;
  logic accept;
  logic discard;

  assign accept  = receive_valid && !sending && (receive_first || in_frame);
  assign discard = receive_valid && !accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      discarding <= 1'b0;
    end else if (receive_valid) begin
      in_frame   <= accept;
      discarding <= discard;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet parser
  // ---------------------------------------------------------------------------

  logic [2:0]  header_index;
  logic        packet_open;
  logic        addressed;
  logic [1:0]  kind;
  logic        space;
  logic [4:0]  count;
  logic [15:0] address;
  logic [2:0]  word_byte;
  logic [4:0]  word_index;
  logic        read_active;
  logic        header_done;
  logic        data_byte;
  logic        assemble;
  logic        write_word;
  logic        read_start;

  assign header_done = accept && !receive_first && (header_index == 3'd3);
  assign data_byte   = accept && !receive_first && (header_index == 3'd4) && packet_open;
  assign read_start  = header_done && addressed && (kind == KIND_READ) && !read_active;

  // A write that arrives while a read is being answered breaks the ring's
  // rule; it is forwarded but not performed
  assign assemble    = data_byte && addressed && (kind == KIND_WRITE) && !read_active;
  assign write_word  = assemble && (word_byte == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_index <= 3'd0;
      packet_open  <= 1'b0;
      addressed    <= 1'b0;
      kind         <= KIND_NONE;
      space        <= 1'b0;
      count        <= 5'd0;
      address      <= 16'd0;
      word_byte    <= 3'd0;
      word_index   <= 5'd0;
    end else if (accept) begin
      if (receive_first) begin
        header_index <= 3'd1;
        packet_open  <= 1'b1;
        addressed    <= receive_data == 8'd0;
        word_byte    <= 3'd0;
        word_index   <= 5'd0;
      end else begin
        case (header_index)
          3'd1: begin
            kind         <= receive_data[7:6];
            space        <= receive_data[5];
            count        <= receive_data[4:0];
            header_index <= 3'd2;
          end
          3'd2: begin
            address[7:0] <= receive_data;
            header_index <= 3'd3;
          end
          3'd3: begin
            address[15:8] <= receive_data;
            header_index  <= 3'd4;
            if ((kind != KIND_WRITE) && (kind != KIND_RESPONSE)) begin
              packet_open <= 1'b0;
            end
          end
          default: begin
            if (packet_open) begin
              word_byte <= word_byte + 3'd1;
              if (word_byte == 3'd7) begin
                word_index <= word_index + 5'd1;
                if (word_index == count) begin
                  packet_open <= 1'b0;
                end
              end
            end
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request register and word buffer
  // ---------------------------------------------------------------------------

  // word_data holds a written word until the handshake takes it, or a read
  // word until the response takes it. Both never wait at once, because the
  // ring's source sends nothing while a response is due. byte_shift
  // assembles written words and shifts response words out; a response starts
  // only between packets.
  typedef enum logic [1:0] {
    SHAKE_IDLE,
    SHAKE_REQUEST,
    SHAKE_RELEASE
  } shake_state_t;

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_FETCH,
    SEND_QUIET,
    SEND_HEADER,
    SEND_DATA,
    SEND_GAP
  } send_state_t;

  shake_state_t shake_state;
  send_state_t  send_state;

  logic        pending_valid;
  logic        pending_write;
  logic        pending_space;
  logic [15:0] pending_address;
  logic [63:0] word_data;
  logic [63:0] byte_shift;

  logic        read_space;
  logic [4:0]  read_count;
  logic [15:0] read_address;
  logic [5:0]  fetch_index;
  logic        fetch_busy;
  logic        fetch_request;
  logic        reply_valid;
  logic        reply_store;
  logic        reply_taken;
  logic [63:0] reply_word;
  logic [4:0]  send_index;
  logic [2:0]  send_byte;
  logic        read_drop;
  logic        fill;

  logic        shake_free;
  logic        pending_local;
  logic        take_local;
  logic        take_dropped;
  logic        take_remote;
  logic        request_reading;
  logic        request_done;
  logic        request_dropped;
  logic [15:0] dropped_count;
  logic [15:0] discarded_count;

  assign read_active   = send_state != SEND_IDLE;
  assign fetch_request = read_active && !fill && !fetch_busy && !reply_valid && !pending_valid
                         && (fetch_index <= {1'b0, read_count});

  // RING is kept here, so it is read without the core and never dropped
  assign pending_local = !pending_space && (pending_address == RING_REGISTER);
  assign shake_free    = (shake_state == SHAKE_IDLE) || ((shake_state == SHAKE_RELEASE) && !acknowledge_sync);
  assign take_local    = pending_valid && shake_free && pending_local;
  assign take_dropped  = pending_valid && shake_free && !pending_local && !core_ready_sync;
  assign take_remote   = pending_valid && shake_free && !pending_local && core_ready_sync && !acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid   <= 1'b0;
      pending_write   <= 1'b0;
      pending_space   <= 1'b0;
      pending_address <= 16'd0;
    end else if (write_word) begin
      pending_valid   <= 1'b1;
      pending_write   <= 1'b1;
      pending_space   <= space;
      pending_address <= address + {11'd0, word_index};
    end else if (fetch_request) begin
      pending_valid   <= 1'b1;
      pending_write   <= 1'b0;
      pending_space   <= read_space;
      pending_address <= read_address + {10'd0, fetch_index};
    end else if (take_local || take_dropped || take_remote) begin
      pending_valid   <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= 64'd0;
    end else if (write_word) begin
      word_data <= {receive_data, byte_shift[63:8]};
    end else if (reply_store) begin
      word_data <= reply_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_shift <= 64'd0;
    end else if (assemble) begin
      byte_shift <= {receive_data, byte_shift[63:8]};
    end else if (reply_taken) begin
      byte_shift <= fill ? 64'd0 : word_data;
    end else if (send_state == SEND_DATA) begin
      byte_shift <= {8'd0, byte_shift[63:8]};
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake to the core
  // ---------------------------------------------------------------------------

  // Four-phase handshake. The held word is loaded only while the acknowledge
  // is low, after the core has seen the previous request fall, and it has no
  // reset, so a ring reset in mid-access never shows the core a mixture of
  // two words. The core lowers the acknowledge within a few core cycles of the
  // request falling, well inside the minimum ring reset, so the acknowledge
  // synchronizer leaves reset at the true level. A request still open when
  // the core enters reset is withdrawn and counted as dropped.
  always_ff @(posedge clk) begin
    if (take_remote) begin
      held_write   <= pending_write;
      held_space   <= pending_space;
      held_address <= pending_address;
      held_data    <= word_data;
    end
  end

  assign request_done    = (shake_state == SHAKE_REQUEST) && acknowledge_sync;
  assign request_dropped = (shake_state == SHAKE_REQUEST) && !acknowledge_sync && !core_ready_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shake_state     <= SHAKE_IDLE;
      request         <= 1'b0;
      request_reading <= 1'b0;
    end else if (shake_state == SHAKE_REQUEST) begin
      if (request_done || request_dropped) begin
        shake_state <= SHAKE_RELEASE;
        request     <= 1'b0;
      end
    end else if (take_remote) begin
      shake_state     <= SHAKE_REQUEST;
      request         <= 1'b1;
      request_reading <= !pending_write;
    end else if (shake_free) begin
      shake_state <= SHAKE_IDLE;
    end
  end

  // The core's read word is taken once its acknowledge is seen, which
  // qualifies the crossing
  assign reply_store = (request_done && request_reading) || (take_local && !pending_write);
  assign reply_word  = take_local ? {32'd0, discarded_count, dropped_count} : core_read_data;
  assign read_drop   = (take_dropped && !pending_write) || (request_dropped && request_reading);

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count   <= 16'd0;
      discarded_count <= 16'd0;
    end else begin
      if ((take_dropped || request_dropped) && (dropped_count != 16'hffff)) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (discard && !discarding && (discarded_count != 16'hffff)) begin
        discarded_count <= discarded_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response sequencer
  // ---------------------------------------------------------------------------

  // Word 0 is read before the response starts, so a read whose word 0 the
  // core drops sends nothing. Once the header is out the response always
  // runs to its announced length: a word that the core drops, and every word
  // after it, goes out as zero and is not fetched. While the response runs,
  // the next word is fetched behind it, and a gap is left if it is late.
  logic last_word;
  logic quiet;
  logic word_ready;

  assign last_word   = send_index == read_count;
  assign quiet       = !packet_open && !receive_valid;
  assign sending     = (send_state == SEND_HEADER) || (send_state == SEND_DATA) || (send_state == SEND_GAP);
  assign word_ready  = reply_valid || fill;
  assign reply_taken = word_ready && !read_drop
                       && (((send_state == SEND_QUIET) && quiet)
                           || ((send_state == SEND_DATA) && (send_byte == 3'd7) && !last_word)
                           || (send_state == SEND_GAP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_space   <= 1'b0;
      read_count   <= 5'd0;
      read_address <= 16'd0;
    end else if (read_start) begin
      read_space   <= space;
      read_count   <= count;
      read_address <= {receive_data, address[7:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= 6'd0;
      fetch_busy  <= 1'b0;
      reply_valid <= 1'b0;
    end else if (read_start) begin
      fetch_index <= 6'd0;
      fetch_busy  <= 1'b0;
      reply_valid <= 1'b0;
    end else if (read_drop) begin
      fetch_busy  <= 1'b0;
      reply_valid <= 1'b0;
    end else begin
      if (fetch_request) begin
        fetch_index <= fetch_index + 6'd1;
        fetch_busy  <= 1'b1;
      end else if (reply_store) begin
        fetch_busy  <= 1'b0;
      end
      if (reply_store) begin
        reply_valid <= 1'b1;
      end else if (reply_taken) begin
        reply_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 1'b0;
    end else if (read_start) begin
      fill <= 1'b0;
    end else if (read_drop && sending) begin
      fill <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      send_index <= 5'd0;
      send_byte  <= 3'd0;
    end else if (read_drop && !sending) begin
      send_state <= SEND_IDLE;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (read_start) begin
            send_state <= SEND_FETCH;
          end
        end
        SEND_FETCH: begin
          if (reply_valid) begin
            send_state <= SEND_QUIET;
          end
        end
        SEND_QUIET: begin
          if (reply_taken) begin
            send_state <= SEND_HEADER;
            send_index <= 5'd0;
            send_byte  <= 3'd0;
          end
        end
        SEND_HEADER: begin
          send_byte <= send_byte + 3'd1;
          if (send_byte == 3'd3) begin
            send_state <= SEND_DATA;
            send_byte  <= 3'd0;
          end
        end
        SEND_DATA: begin
          send_byte <= send_byte + 3'd1;
          if (send_byte == 3'd7) begin
            if (last_word) begin
              send_state <= SEND_IDLE;
            end else begin
              send_index <= send_index + 5'd1;
              if (!reply_taken) begin
                send_state <= SEND_GAP;
              end
            end
          end
        end
        default: begin
          if (reply_taken) begin
            send_state <= SEND_DATA;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Output register at the south pins
  // ---------------------------------------------------------------------------

  // Forwarded bytes leave two ring cycles after they arrive, byte 0 with the
  // hop count less one
  logic       transmit;
  logic [7:0] header_byte;

  assign transmit = (send_state == SEND_HEADER) || (send_state == SEND_DATA);

  always_comb begin
    case (send_byte[1:0])
      2'd0:    header_byte = 8'hff;
      2'd1:    header_byte = {KIND_RESPONSE, read_space, read_count};
      2'd2:    header_byte = read_address[7:0];
      default: header_byte = read_address[15:8];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_data  <= 8'd0;
    end else if (transmit) begin
      out_valid <= 1'b1;
      out_first <= (send_state == SEND_HEADER) && (send_byte == 3'd0);
      out_data  <= (send_state == SEND_HEADER) ? header_byte : byte_shift[7:0];
    end else begin
      out_valid <= accept;
      out_first <= receive_first;
      out_data  <= receive_first ? receive_data - 8'd1 : receive_data;
    end
  end

endmodule
