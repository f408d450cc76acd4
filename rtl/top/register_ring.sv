// ============================================================================
// register_ring.sv : ring node, status register and ring handshake side
// ============================================================================

module register_ring (
  input  logic          clk,
  input  logic          rst,

  input  logic          ring_in_valid,
  input  logic          ring_in_sof,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_sof,
  output logic [7:0]    ring_out_data,

  // Core domain, asynchronous to clk
  input  logic          core_in_reset,
  input  logic          core_ack,
  input  logic [31:0]   core_rdata,
  input  logic          reload_pending,
  output logic          reload_ack,

  // Handshake fields, steady while ring_req is high
  output logic          ring_req,
  output logic          ring_write,
  output logic [7:0]    ring_address,
  output logic [31:0]   ring_wdata
);

  localparam logic [31:0] ID_VALUE = 32'h494C_524D;

  localparam logic [3:0] OP_READ       = 4'h1;
  localparam logic [3:0] OP_WRITE      = 4'h2;
  localparam logic [3:0] OP_READ_RESP  = 4'h9;
  localparam logic [3:0] OP_WRITE_RESP = 4'hA;
  localparam logic [3:0] OP_ERROR      = 4'hF;

  typedef enum logic [1:0] {
    RX_FORWARD,
    RX_TAKE,
    RX_DISCARD
  } rx_mode_t;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_DECODE,
    NODE_HANDSHAKE,
    NODE_RESPOND,
    NODE_EMIT
  } node_state_t;

  logic        core_reset_seen;
  logic        ack_sync;
  logic        reload_sync;

  sync_bit u_core_reset_sync (
    .clk (clk),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  sync_bit u_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  sync_bit u_reload_sync (
    .clk (clk),
    .d   (reload_pending),
    .q   (reload_sync)
  );

  node_state_t state;
  rx_mode_t    rx_mode;
  logic        rx_active;
  logic [2:0]  rx_position;

  logic        status_reload;
  logic        status_collision;
  logic [3:0]  response_op;
  logic [31:0] response_data;
  logic [2:0]  emit_position;

  logic        node_busy;
  logic        frame_start;
  logic        frame_request;
  logic        frame_take;
  logic        frame_discard;
  logic        frame_continue;
  logic        frame_complete;
  logic        forward_byte;
  logic [7:0]  forward_data;

  assign node_busy = (state != NODE_IDLE);

  // ==========================================================================
  // Frame receive and forwarding
  // ==========================================================================

  always_comb begin
    frame_start    = ring_in_valid && ring_in_sof;
    frame_request  = (ring_in_data[7:4] == OP_READ) || (ring_in_data[7:4] == OP_WRITE);
    frame_discard  = frame_start && node_busy;
    frame_take     = frame_start && !node_busy && frame_request && (ring_in_data[3:0] == 4'd0);
    frame_continue = ring_in_valid && !ring_in_sof && rx_active;
    frame_complete = frame_continue && (rx_position == 3'd5) && (rx_mode == RX_TAKE);

    forward_byte = 1'b0;
    forward_data = ring_in_data;
    if (frame_start && !node_busy && !frame_take) begin
      forward_byte = 1'b1;
      if (frame_request) begin
        forward_data = {ring_in_data[7:4], ring_in_data[3:0] - 4'd1};
      end
    end else if (frame_continue && (rx_mode == RX_FORWARD)) begin
      forward_byte = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_active   <= 1'b0;
      rx_position <= '0;
      rx_mode     <= RX_DISCARD;
    end else if (frame_start) begin
      rx_active   <= 1'b1;
      rx_position <= 3'd1;
      if (frame_discard) begin
        rx_mode <= RX_DISCARD;
      end else if (frame_take) begin
        rx_mode <= RX_TAKE;
      end else begin
        rx_mode <= RX_FORWARD;
      end
    end else if (frame_continue) begin
      rx_active   <= (rx_position != 3'd5);
      rx_position <= rx_position + 3'd1;
    end else begin
      rx_active   <= 1'b0;
    end
  end

  // Request fields
  always_ff @(posedge clk) begin
    if (frame_take) begin
      ring_write <= (ring_in_data[7:4] == OP_WRITE);
    end
    if (frame_continue && (rx_mode == RX_TAKE)) begin
      case (rx_position)
        3'd1:    ring_address      <= ring_in_data;
        3'd2:    ring_wdata[7:0]   <= ring_in_data;
        3'd3:    ring_wdata[15:8]  <= ring_in_data;
        3'd4:    ring_wdata[23:16] <= ring_in_data;
        default: ring_wdata[31:24] <= ring_in_data;
      endcase
    end
  end

  // ==========================================================================
  // Request handling
  // ==========================================================================

  logic address_core;
  logic address_read_only;

  always_comb begin
    address_core      = (ring_address >= 8'h10 && ring_address <= 8'h12)
                     || (ring_address >= 8'h20 && ring_address <= 8'h27);
    address_read_only = (ring_address == 8'h00) || (ring_address >= 8'h20 && ring_address <= 8'h27);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= NODE_IDLE;
      ring_req         <= 1'b0;
      status_reload    <= 1'b0;
      status_collision <= 1'b0;
      emit_position    <= '0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (frame_complete) begin
            state <= NODE_DECODE;
          end
        end

        NODE_DECODE: begin
          state <= NODE_RESPOND;
          if (ring_write && address_read_only) begin
            response_op   <= OP_ERROR;
            response_data <= '0;
          end else if (ring_address == 8'h00) begin
            response_op   <= OP_READ_RESP;
            response_data <= ID_VALUE;
          end else if (ring_address == 8'h01) begin
            if (ring_write) begin
              response_op   <= OP_WRITE_RESP;
              response_data <= ring_wdata;
              if (ring_wdata[0]) begin
                status_reload <= 1'b0;
              end
              if (ring_wdata[1]) begin
                status_collision <= 1'b0;
              end
            end else begin
              response_op   <= OP_READ_RESP;
              response_data <= {29'd0, core_reset_seen, status_collision, status_reload};
            end
          end else if (address_core && !core_reset_seen) begin
            state <= NODE_HANDSHAKE;
          end else begin
            response_op   <= OP_ERROR;
            response_data <= '0;
          end
        end

        // A core reset ends the handshake at once with an error response
        NODE_HANDSHAKE: begin
          if (core_reset_seen) begin
            ring_req      <= 1'b0;
            response_op   <= OP_ERROR;
            response_data <= '0;
            state         <= NODE_RESPOND;
          end else if (!ring_req && !ack_sync) begin
            ring_req <= 1'b1;
          end else if (ring_req && ack_sync) begin
            ring_req      <= 1'b0;
            response_op   <= ring_write ? OP_WRITE_RESP : OP_READ_RESP;
            response_data <= ring_write ? ring_wdata : core_rdata;
            state         <= NODE_RESPOND;
          end
        end

        NODE_RESPOND: begin
          if (!(rx_active && (rx_mode == RX_FORWARD))) begin
            emit_position <= '0;
            state         <= NODE_EMIT;
          end
        end

        default: begin
          emit_position <= emit_position + 3'd1;
          if (emit_position == 3'd5) begin
            state <= NODE_IDLE;
          end
        end
      endcase

      // Status set terms win over a clear in the same cycle
      if (core_reset_seen || reload_sync) begin
        status_reload <= 1'b1;
      end
      if (frame_discard) begin
        status_collision <= 1'b1;
      end
    end
  end

  // Reload notice acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      reload_ack <= 1'b0;
    end else begin
      reload_ack <= reload_sync;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [7:0] emit_data;

  always_comb begin
    case (emit_position)
      3'd0:    emit_data = {response_op, 4'd0};
      3'd1:    emit_data = ring_address;
      3'd2:    emit_data = response_data[7:0];
      3'd3:    emit_data = response_data[15:8];
      3'd4:    emit_data = response_data[23:16];
      default: emit_data = response_data[31:24];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_sof   <= 1'b0;
      ring_out_data  <= '0;
    end else if (state == NODE_EMIT) begin
      ring_out_valid <= 1'b1;
      ring_out_sof   <= (emit_position == 3'd0);
      ring_out_data  <= emit_data;
    end else begin
      ring_out_valid <= forward_byte;
      ring_out_sof   <= forward_byte && frame_start;
      ring_out_data  <= forward_byte ? forward_data : 8'd0;
    end
  end

endmodule
