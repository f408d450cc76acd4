// ============================================================================
// ilion_rm.sv : road manager top level
// ============================================================================

module ilion_rm (
  input  logic          clk_core,
  input  logic          clk_ring,
  input  logic          rst_core_n,
  input  logic          rst_ring_n,

  input  logic [15:0]   hit_valid,
  input  logic [511:0]  hit_data,
  input  logic          hit_bcr,

  input  logic [1:0]    cand_valid,
  input  logic [127:0]  cand_data,

  output logic [3:0]    trk_valid,
  output logic [255:0]  trk_data,

  input  logic          ring_in_valid,
  input  logic          ring_in_sof,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_sof,
  output logic [7:0]    ring_out_data,

  input  logic          scan_en,
  input  logic          scan_mode,
  // Top chains 0 to 4 are stitched at layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [36:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [36:0]   scan_out
);

  logic          core_reset;
  logic          ring_reset;
  logic          ring_reset_core;
  logic [7:0]    engine_reset;
  logic [7:0]    engine_clk;
  logic [7:0]    sector_awake;
  logic [7:0]    scrub_req;

  logic [4:0]    phase;
  logic [11:0]   bx_count;
  logic          count_restart;
  logic [15:0]   stream_valid;
  logic [511:0]  stream_data;

  logic [7:0]    router_holds;
  logic [7:0]    hit_transfer;
  logic [15:0]   lane_valid;
  logic [511:0]  lane_data;
  logic [15:0]   stream_drop;
  logic [15:0]   sweep_drop;

  logic [7:0]    dispatcher_holds;
  logic [7:0]    pair_transfer;
  logic [15:0]   engine_cand_valid;
  logic [1023:0] engine_cand_data;
  logic [1:0]    cand_drop;

  logic [15:0]   track_drop;

  logic [4:0]    cfg_window;
  logic [10:0]   cfg_radius_max;
  logic [5:0]    cfg_min_votes;

  logic          ring_req;
  logic          ring_write;
  logic [7:0]    ring_address;
  logic [31:0]   ring_wdata;
  logic          core_ack;
  logic [31:0]   core_rdata;
  logic          reload_pending;
  logic          reload_ack;

  // Engine pins
  logic [7:0]    engine_cand_ready;
  logic [15:0]   engine_trk_valid;
  logic [1023:0] engine_trk_data;
  logic [15:0]   engine_hit_drop;
  logic [7:0]    engine_pair_done;
  logic [7:0]    engine_overflow;
  logic [7:0]    engine_busy;
  logic [7:0]    engine_hit_ready;

  // Registered engine status
  logic [7:0]    cand_ready_q;
  logic [15:0]   hit_drop_q;
  logic [7:0]    pair_done_q;
  logic [7:0]    overflow_q;
  logic [7:0]    busy_q;
  logic [7:0]    hit_ready_q;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  root_clock_control u_clock_control (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_ring_n       (rst_ring_n),
    .scan_mode        (scan_mode),
    .phase            (phase),
    .bx_count         (bx_count[9:0]),
    .engine_busy      (busy_q),
    .router_holds     (router_holds),
    .dispatcher_holds (dispatcher_holds),
    .hit_transfer     (hit_transfer),
    .pair_transfer    (pair_transfer),
    .core_reset       (core_reset),
    .ring_reset       (ring_reset),
    .ring_reset_core  (ring_reset_core),
    .engine_reset     (engine_reset),
    .engine_clk       (engine_clk),
    .sector_awake     (sector_awake),
    .scrub_req        (scrub_req)
  );

  // ==========================================================================
  // Hit path
  // ==========================================================================

  hit_ingest u_hit_ingest (
    .clk          (clk_core),
    .rst          (core_reset),
    .scan_mode    (scan_mode),
    .hit_valid    (hit_valid),
    .hit_data     (hit_data),
    .hit_bcr      (hit_bcr),
    .stream_valid (stream_valid),
    .stream_data  (stream_data),
    .phase        (phase),
    .bx_count     (bx_count),
    .restart      (count_restart)
  );

  hit_router u_hit_router (
    .clk             (clk_core),
    .rst             (core_reset),
    .scan_mode       (scan_mode),
    .stream_valid    (stream_valid),
    .stream_data     (stream_data),
    .sector_ready    (hit_ready_q),
    .sector_awake    (sector_awake),
    .sector_holds    (router_holds),
    .sector_transfer (hit_transfer),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .stream_drop     (stream_drop),
    .sweep_drop      (sweep_drop)
  );

  // ==========================================================================
  // Candidate path
  // ==========================================================================

  candidate_dispatcher u_dispatcher (
    .clk               (clk_core),
    .rst               (core_reset),
    .scan_mode         (scan_mode),
    .cand_valid        (cand_valid),
    .cand_data         (cand_data),
    .sector_ready      (cand_ready_q),
    .sector_awake      (sector_awake),
    .sector_holds      (dispatcher_holds),
    .sector_transfer   (pair_transfer),
    .engine_cand_valid (engine_cand_valid),
    .engine_cand_data  (engine_cand_data),
    .cand_drop         (cand_drop)
  );

  // ==========================================================================
  // Track path
  // ==========================================================================

  track_sorter u_track_sorter (
    .clk              (clk_core),
    .rst              (core_reset),
    .scan_mode        (scan_mode),
    .phase            (phase),
    .restart          (count_restart),
    .engine_trk_valid (engine_trk_valid),
    .engine_trk_data  (engine_trk_data),
    .trk_valid        (trk_valid),
    .trk_data         (trk_data),
    .track_drop       (track_drop)
  );

  // ==========================================================================
  // Engine status registers
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cand_ready_q <= '0;
      hit_drop_q   <= '0;
      pair_done_q  <= '0;
      overflow_q   <= '0;
      busy_q       <= '0;
      hit_ready_q  <= '0;
    end else begin
      cand_ready_q <= engine_cand_ready;
      hit_drop_q   <= engine_hit_drop;
      pair_done_q  <= engine_pair_done;
      overflow_q   <= engine_overflow;
      busy_q       <= engine_busy;
      hit_ready_q  <= engine_hit_ready;
    end
  end

  // ==========================================================================
  // Registers and ring
  // ==========================================================================

  core_registers u_core_registers (
    .clk             (clk_core),
    .rst             (core_reset),
    .ring_req        (ring_req),
    .ring_write      (ring_write),
    .ring_address    (ring_address),
    .ring_wdata      (ring_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .reload_ack      (reload_ack),
    .ring_in_reset   (ring_reset_core),
    .reload_pending  (reload_pending),
    .bx_count        (bx_count),
    .stream_drop     (stream_drop),
    .sweep_drop      (sweep_drop),
    .bank_drop       (hit_drop_q),
    .cand_drop       (cand_drop),
    .track_drop      (track_drop),
    .pair_done       (pair_done_q),
    .shared_overflow (overflow_q),
    .cfg_window      (cfg_window),
    .cfg_radius_max  (cfg_radius_max),
    .cfg_min_votes   (cfg_min_votes)
  );

  register_ring u_register_ring (
    .clk            (clk_ring),
    .rst            (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .core_in_reset  (core_reset),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .reload_pending (reload_pending),
    .reload_ack     (reload_ack),
    .ring_req       (ring_req),
    .ring_write     (ring_write),
    .ring_address   (ring_address),
    .ring_wdata     (ring_wdata)
  );

  // ==========================================================================
  // Sector engines
  // ==========================================================================

  assign scan_out[4:0] = '0;

  sector_engine u_sector0 (
    .clk_core            (engine_clk[0]),
    .rst_core            (engine_reset[0]),
    .hit_valid           (lane_valid[1:0]),
    .hit_data            (lane_data[63:0]),
    .cand_valid          (engine_cand_valid[1:0]),
    .cand_data           (engine_cand_data[127:0]),
    .cand_ready          (engine_cand_ready[0]),
    .trk_valid           (engine_trk_valid[1:0]),
    .trk_data            (engine_trk_data[127:0]),
    .bx_count            (bx_count),
    .cfg_window          (cfg_window),
    .cfg_radius_max      (cfg_radius_max),
    .cfg_min_votes       (cfg_min_votes),
    .scrub_req           (scrub_req[0]),
    .sts_hit_drop        (engine_hit_drop[1:0]),
    .sts_pair_done       (engine_pair_done[0]),
    .sts_shared_overflow (engine_overflow[0]),
    .busy                (engine_busy[0]),
    .hit_ready           (engine_hit_ready[0]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[8:5]),
    .scan_out            (scan_out[8:5])
  );

  sector_engine u_sector1 (
    .clk_core            (engine_clk[1]),
    .rst_core            (engine_reset[1]),
    .hit_valid           (lane_valid[3:2]),
    .hit_data            (lane_data[127:64]),
    .cand_valid          (engine_cand_valid[3:2]),
    .cand_data           (engine_cand_data[255:128]),
    .cand_ready          (engine_cand_ready[1]),
    .trk_valid           (engine_trk_valid[3:2]),
    .trk_data            (engine_trk_data[255:128]),
    .bx_count            (bx_count),
    .cfg_window          (cfg_window),
    .cfg_radius_max      (cfg_radius_max),
    .cfg_min_votes       (cfg_min_votes),
    .scrub_req           (scrub_req[1]),
    .sts_hit_drop        (engine_hit_drop[3:2]),
    .sts_pair_done       (engine_pair_done[1]),
    .sts_shared_overflow (engine_overflow[1]),
    .busy                (engine_busy[1]),
    .hit_ready           (engine_hit_ready[1]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[12:9]),
    .scan_out            (scan_out[12:9])
  );

  sector_engine u_sector2 (
    .clk_core            (engine_clk[2]),
    .rst_core            (engine_reset[2]),
    .hit_valid           (lane_valid[5:4]),
    .hit_data            (lane_data[191:128]),
    .cand_valid          (engine_cand_valid[5:4]),
    .cand_data           (engine_cand_data[383:256]),
    .cand_ready          (engine_cand_ready[2]),
    .trk_valid           (engine_trk_valid[5:4]),
    .trk_data            (engine_trk_data[383:256]),
    .bx_count            (bx_count),
    .cfg_window          (cfg_window),
    .cfg_radius_max      (cfg_radius_max),
    .cfg_min_votes       (cfg_min_votes),
    .scrub_req           (scrub_req[2]),
    .sts_hit_drop        (engine_hit_drop[5:4]),
    .sts_pair_done       (engine_pair_done[2]),
    .sts_shared_overflow (engine_overflow[2]),
    .busy                (engine_busy[2]),
    .hit_ready           (engine_hit_ready[2]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[16:13]),
    .scan_out            (scan_out[16:13])
  );

  sector_engine u_sector3 (
    .clk_core            (engine_clk[3]),
    .rst_core            (engine_reset[3]),
    .hit_valid           (lane_valid[7:6]),
    .hit_data            (lane_data[255:192]),
    .cand_valid          (engine_cand_valid[7:6]),
    .cand_data           (engine_cand_data[511:384]),
    .cand_ready          (engine_cand_ready[3]),
    .trk_valid           (engine_trk_valid[7:6]),
    .trk_data            (engine_trk_data[511:384]),
    .bx_count            (bx_count),
    .cfg_window          (cfg_window),
    .cfg_radius_max      (cfg_radius_max),
    .cfg_min_votes       (cfg_min_votes),
    .scrub_req           (scrub_req[3]),
    .sts_hit_drop        (engine_hit_drop[7:6]),
    .sts_pair_done       (engine_pair_done[3]),
    .sts_shared_overflow (engine_overflow[3]),
    .busy                (engine_busy[3]),
    .hit_ready           (engine_hit_ready[3]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[20:17]),
    .scan_out            (scan_out[20:17])
  );

  sector_engine u_sector4 (
    .clk_core            (engine_clk[4]),
    .rst_core            (engine_reset[4]),
    .hit_valid           (lane_valid[9:8]),
    .hit_data            (lane_data[319:256]),
    .cand_valid          (engine_cand_valid[9:8]),
    .cand_data           (engine_cand_data[639:512]),
    .cand_ready          (engine_cand_ready[4]),
    .trk_valid           (engine_trk_valid[9:8]),
    .trk_data            (engine_trk_data[639:512]),
    .bx_count            (bx_count),
    .cfg_window          (cfg_window),
    .cfg_radius_max      (cfg_radius_max),
    .cfg_min_votes       (cfg_min_votes),
    .scrub_req           (scrub_req[4]),
    .sts_hit_drop        (engine_hit_drop[9:8]),
    .sts_pair_done       (engine_pair_done[4]),
    .sts_shared_overflow (engine_overflow[4]),
    .busy                (engine_busy[4]),
    .hit_ready           (engine_hit_ready[4]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[24:21]),
    .scan_out            (scan_out[24:21])
  );

  sector_engine u_sector5 (
    .clk_core            (engine_clk[5]),
    .rst_core            (engine_reset[5]),
    .hit_valid           (lane_valid[11:10]),
    .hit_data            (lane_data[383:320]),
    .cand_valid          (engine_cand_valid[11:10]),
    .cand_data           (engine_cand_data[767:640]),
    .cand_ready          (engine_cand_ready[5]),
    .trk_valid           (engine_trk_valid[11:10]),
    .trk_data            (engine_trk_data[767:640]),
    .bx_count            (bx_count),
    .cfg_window          (cfg_window),
    .cfg_radius_max      (cfg_radius_max),
    .cfg_min_votes       (cfg_min_votes),
    .scrub_req           (scrub_req[5]),
    .sts_hit_drop        (engine_hit_drop[11:10]),
    .sts_pair_done       (engine_pair_done[5]),
    .sts_shared_overflow (engine_overflow[5]),
    .busy                (engine_busy[5]),
    .hit_ready           (engine_hit_ready[5]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[28:25]),
    .scan_out            (scan_out[28:25])
  );

  sector_engine u_sector6 (
    .clk_core            (engine_clk[6]),
    .rst_core            (engine_reset[6]),
    .hit_valid           (lane_valid[13:12]),
    .hit_data            (lane_data[447:384]),
    .cand_valid          (engine_cand_valid[13:12]),
    .cand_data           (engine_cand_data[895:768]),
    .cand_ready          (engine_cand_ready[6]),
    .trk_valid           (engine_trk_valid[13:12]),
    .trk_data            (engine_trk_data[895:768]),
    .bx_count            (bx_count),
    .cfg_window          (cfg_window),
    .cfg_radius_max      (cfg_radius_max),
    .cfg_min_votes       (cfg_min_votes),
    .scrub_req           (scrub_req[6]),
    .sts_hit_drop        (engine_hit_drop[13:12]),
    .sts_pair_done       (engine_pair_done[6]),
    .sts_shared_overflow (engine_overflow[6]),
    .busy                (engine_busy[6]),
    .hit_ready           (engine_hit_ready[6]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[32:29]),
    .scan_out            (scan_out[32:29])
  );

  sector_engine u_sector7 (
    .clk_core            (engine_clk[7]),
    .rst_core            (engine_reset[7]),
    .hit_valid           (lane_valid[15:14]),
    .hit_data            (lane_data[511:448]),
    .cand_valid          (engine_cand_valid[15:14]),
    .cand_data           (engine_cand_data[1023:896]),
    .cand_ready          (engine_cand_ready[7]),
    .trk_valid           (engine_trk_valid[15:14]),
    .trk_data            (engine_trk_data[1023:896]),
    .bx_count            (bx_count),
    .cfg_window          (cfg_window),
    .cfg_radius_max      (cfg_radius_max),
    .cfg_min_votes       (cfg_min_votes),
    .scrub_req           (scrub_req[7]),
    .sts_hit_drop        (engine_hit_drop[15:14]),
    .sts_pair_done       (engine_pair_done[7]),
    .sts_shared_overflow (engine_overflow[7]),
    .busy                (engine_busy[7]),
    .hit_ready           (engine_hit_ready[7]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[36:33]),
    .scan_out            (scan_out[36:33])
  );

endmodule
