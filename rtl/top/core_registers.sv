// ============================================================================
// core_registers.sv : configuration, event counters and core handshake side
// ============================================================================

module core_registers (
  input  logic          clk,
  input  logic          rst,

  // Handshake from the ring domain
  input  logic          ring_req,
  input  logic          ring_write,
  input  logic [7:0]    ring_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   ring_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          core_ack,
  output logic [31:0]   core_rdata,

  // Reload notice to the ring domain
  input  logic          reload_ack,
  input  logic          ring_in_reset,
  output logic          reload_pending,

  input  logic [11:0]   bx_count,

  input  logic [15:0]   stream_drop,
  input  logic [15:0]   sweep_drop,
  input  logic [15:0]   bank_drop,
  input  logic [1:0]    cand_drop,
  input  logic [15:0]   track_drop,
  input  logic [7:0]    pair_done,
  input  logic [7:0]    shared_overflow,

  output logic [4:0]    cfg_window,
  output logic [10:0]   cfg_radius_max,
  output logic [5:0]    cfg_min_votes
);

  logic        req_sync;
  logic        reload_ack_sync;

  sync_bit u_req_sync (
    .clk (clk),
    .d   (ring_req),
    .q   (req_sync)
  );

  sync_bit u_reload_ack_sync (
    .clk (clk),
    .d   (reload_ack),
    .q   (reload_ack_sync)
  );

  // ==========================================================================
  // Event counters
  // ==========================================================================

  localparam int COUNTERS = 7;

  logic [15:0] event_bits [COUNTERS];
  logic [15:0] counter    [COUNTERS];

  assign event_bits[0] = stream_drop;
  assign event_bits[1] = sweep_drop;
  assign event_bits[2] = bank_drop;
  assign event_bits[3] = {14'd0, cand_drop};
  assign event_bits[4] = track_drop;
  assign event_bits[5] = {8'd0, pair_done};
  assign event_bits[6] = {8'd0, shared_overflow};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [15:0] pulses;
    logic [4:0]  events;
    logic [15:0] value;

    always_comb begin
      events = '0;
      for (int b = 0; b < 16; b++) begin
        events = events + {4'd0, pulses[b]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pulses <= '0;
        value  <= '0;
      end else begin
        pulses <= event_bits[c];
        value  <= value + {11'd0, events};
      end
    end

    assign counter[c] = value;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (ring_address)
      8'h10:   read_value = {27'd0, cfg_window};
      8'h11:   read_value = {21'd0, cfg_radius_max};
      8'h12:   read_value = {26'd0, cfg_min_votes};
      8'h20:   read_value = {20'd0, bx_count};
      8'h21:   read_value = {16'd0, counter[0]};
      8'h22:   read_value = {16'd0, counter[1]};
      8'h23:   read_value = {16'd0, counter[2]};
      8'h24:   read_value = {16'd0, counter[3]};
      8'h25:   read_value = {16'd0, counter[4]};
      8'h26:   read_value = {16'd0, counter[5]};
      8'h27:   read_value = {16'd0, counter[6]};
      default: read_value = '0;
    endcase
  end

  // The ring side holds address and data steady while req is high, and
  // decodes errors itself, so every access here is legal.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ack       <= 1'b0;
      cfg_window     <= 5'd15;
      cfg_radius_max <= 11'd2047;
      cfg_min_votes  <= 6'd8;
    end else if (req_sync && !core_ack) begin
      core_ack <= 1'b1;
      if (ring_write) begin
        case (ring_address)
          8'h10:   cfg_window     <= ring_wdata[4:0];
          8'h11:   cfg_radius_max <= ring_wdata[10:0];
          8'h12:   cfg_min_votes  <= ring_wdata[5:0];
          default: ;
        endcase
      end
    end else if (!req_sync) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_sync && !core_ack) begin
      core_rdata <= read_value;
    end
  end

  // Reload notice, held from every core reset until a ring side out of reset
  // has seen it
  always_ff @(posedge clk) begin
    if (rst) begin
      reload_pending <= 1'b1;
    end else if (reload_ack_sync && !ring_in_reset) begin
      reload_pending <= 1'b0;
    end
  end

endmodule
