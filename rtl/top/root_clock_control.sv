// ============================================================================
// root_clock_control.sv : reset distribution, sector clock gates, scrub wake
// ============================================================================

module root_clock_control (
  input  logic          clk_core,
  input  logic          clk_ring,
  input  logic          rst_core_n,
  input  logic          rst_ring_n,
  input  logic          scan_mode,

  input  logic [4:0]    phase,
  input  logic [9:0]    bx_count,

  input  logic [7:0]    engine_busy,
  input  logic [7:0]    router_holds,
  input  logic [7:0]    dispatcher_holds,
  input  logic [7:0]    hit_transfer,
  input  logic [7:0]    pair_transfer,

  output logic          core_reset,
  output logic          ring_reset,
  output logic          ring_reset_core,
  output logic [7:0]    engine_reset,
  output logic [7:0]    engine_clk,
  output logic [7:0]    sector_awake,
  output logic [7:0]    scrub_req
);

  localparam logic [3:0] TRANSFER_HOLD = 4'd8;
  localparam logic [1:0] CLOSE_DELAY   = 2'd2;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_sync;
  logic ring_reset_sync;

  reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_out  (core_reset_sync)
  );

  reset_sync u_ring_reset_sync (
    .clk      (clk_ring),
    .rst_in_n (rst_ring_n),
    .rst_out  (ring_reset_sync)
  );

  always_ff @(posedge clk_core) begin
    core_reset <= core_reset_sync;
  end

  // The engines share the core reset flop. Copies of it take the same next
  // state, so synthesis merged them, and the netlist then had no partner for
  // the RTL's copies in the equivalence check.
  assign engine_reset = {8{core_reset}};

  always_ff @(posedge clk_ring) begin
    ring_reset <= ring_reset_sync;
  end

  // Ring reset pin in the core domain. The core keeps its reload notice
  // while it is high, because an acknowledge seen then can come from a ring
  // that has not yet been cleared and will lose STATUS.RELOAD.
  reset_sync u_ring_reset_core_sync (
    .clk      (clk_core),
    .rst_in_n (rst_ring_n),
    .rst_out  (ring_reset_core)
  );

  // ==========================================================================
  // Scrub wake
  // ==========================================================================

  logic scrub_tick;

  assign scrub_tick = (phase == 5'd0) && (bx_count[9:0] == 10'd0);

  // ==========================================================================
  // Sector clock gates
  // ==========================================================================

  for (genvar s = 0; s < 8; s++) begin : g_sector
    logic       wake;
    logic [3:0] hold_count;
    logic [1:0] quiet_count;
    logic       gate_open;
    logic       open_before;
    logic       scrub_pending;
    logic       scrub_send;
    logic       scrub_pulse;
    logic       transfer_seen;

    assign gate_open  = (quiet_count != CLOSE_DELAY);
    assign scrub_send = scrub_pending && sector_awake[s] && !engine_reset[s];

    assign wake = engine_reset[s]
               || engine_busy[s]
               || router_holds[s]
               || dispatcher_holds[s]
               || scrub_pending
               || transfer_seen
               || (hold_count != 4'd0);

    // A grant is registered before it restarts the hold. The router's and
    // the dispatcher's grants depend on sector_awake, so a grant taken
    // straight into the hold closed a path of two units in one cycle.
    always_ff @(posedge clk_core) begin
      transfer_seen <= hit_transfer[s] || pair_transfer[s];
    end

    // Reset release restarts the transfer hold, so the gate stays open until
    // the engine's busy from its reset sweep has reached the top.
    always_ff @(posedge clk_core) begin
      if (engine_reset[s] || transfer_seen || scrub_send) begin
        hold_count <= TRANSFER_HOLD;
      end else if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
    end

    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        quiet_count   <= '0;
        open_before   <= 1'b1;
        scrub_pending <= 1'b0;
        scrub_pulse   <= 1'b0;
      end else begin
        if (wake) begin
          quiet_count <= '0;
        end else if (quiet_count != CLOSE_DELAY) begin
          quiet_count <= quiet_count + 2'd1;
        end

        open_before   <= gate_open;
        scrub_pending <= scrub_tick || (scrub_pending && !scrub_send);
        scrub_pulse   <= scrub_send;
      end
    end

    assign sector_awake[s] = gate_open && open_before;
    assign scrub_req[s]    = scrub_pulse;

    clock_gate u_sector_gate (
      .clk         (clk_core),
      .enable      (gate_open),
      .test_enable (scan_mode),
      .gated_clk   (engine_clk[s])
    );
  end

endmodule
