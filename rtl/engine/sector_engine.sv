// ============================================================================
// sector_engine.sv : sector engine partition top
// ============================================================================

module sector_engine #(
  parameter int ANGLE_BINS = ilion_pkg::ANGLE_BINS_DEFAULT
) (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic [1:0]   hit_valid,
  input  logic [63:0]  hit_data,
  input  logic [1:0]   cand_valid,
  input  logic [127:0] cand_data,
  output logic         cand_ready,
  output logic [1:0]   trk_valid,
  output logic [127:0] trk_data,
  input  logic [11:0]  bx_count,
  input  logic [4:0]   cfg_window,
  input  logic [10:0]  cfg_radius_max,
  input  logic [5:0]   cfg_min_votes,
  input  logic         scrub_req,
  output logic [1:0]   sts_hit_drop,
  output logic         sts_pair_done,
  output logic         sts_shared_overflow,
  output logic         busy,
  output logic         hit_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched at layout
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int BANKS = ilion_pkg::BANKS;

  assign scan_out = '0;

  logic        rst;
  logic [11:0] bx_now;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic                  road_load;
  logic [1:0]            load_slots;
  logic [1:0][9:0]       pos;
  logic [1:0][7:0]       slope;
  logic                  issue_enable;
  logic                  reads_pending;
  logic                  nearly_done;

  logic                  pair_start;
  logic [1:0]            pair_slots;
  logic [11:0]           pair_bx0;
  logic [11:0]           pair_bx1;
  logic [6:0]            pair_id0;
  logic [6:0]            pair_id1;
  logic [4:0]            pair_window;
  logic [10:0]           pair_radius_max;
  logic [5:0]            pair_min_votes;

  logic [6:0]            accept_in;
  logic                  fit_busy;
  logic [1:0]            track_valid;
  logic [127:0]          track_data;
  logic                  track_overflow;

  logic                  sweep_active;
  logic [7:0]            sweep_address;
  logic                  scrub_start;
  logic [BANKS-1:0]      scrub_active;
  logic                  writer_active;
  logic                  crossbar_active;

  engine_control u_control (
    .clk                 (clk_core),
    .rst_core            (rst_core),
    .rst                 (rst),
    .cand_valid          (cand_valid),
    .cand_data           (cand_data),
    .cand_ready          (cand_ready),
    .bx_count            (bx_count),
    .cfg_window          (cfg_window),
    .cfg_radius_max      (cfg_radius_max),
    .cfg_min_votes       (cfg_min_votes),
    .scrub_req           (scrub_req),
    .bx_now              (bx_now),
    .road_load           (road_load),
    .load_slots          (load_slots),
    .pos                 (pos),
    .slope               (slope),
    .issue_enable        (issue_enable),
    .reads_pending       (reads_pending),
    .nearly_done         (nearly_done),
    .pair_start          (pair_start),
    .pair_slots          (pair_slots),
    .pair_bx0            (pair_bx0),
    .pair_bx1            (pair_bx1),
    .pair_id0            (pair_id0),
    .pair_id1            (pair_id1),
    .pair_window         (pair_window),
    .pair_radius_max     (pair_radius_max),
    .pair_min_votes      (pair_min_votes),
    .accept_in           (accept_in),
    .fit_busy            (fit_busy),
    .track_valid         (track_valid),
    .track_data          (track_data),
    .track_overflow      (track_overflow),
    .sweep_active        (sweep_active),
    .sweep_address       (sweep_address),
    .scrub_start         (scrub_start),
    .scrub_running       (|scrub_active),
    .writer_active       (writer_active),
    .crossbar_active     (crossbar_active),
    .hit_ready           (hit_ready),
    .busy                (busy),
    .trk_valid           (trk_valid),
    .trk_data            (trk_data),
    .sts_pair_done       (sts_pair_done),
    .sts_shared_overflow (sts_shared_overflow)
  );

  // ==========================================================================
  // Hit writer and banks
  // ==========================================================================

  logic [BANKS-1:0]        write_taken;
  logic [BANKS-1:0]        write_request;
  logic [BANKS-1:0][30:0]  write_word;
  logic [BANKS-1:0]        bank_read;
  logic [BANKS-1:0][7:0]   bank_address;
  logic [BANKS-1:0][31:0]  bank_word;

  hit_writer u_writer (
    .clk           (clk_core),
    .rst           (rst),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .bx_now        (bx_now),
    .write_taken   (write_taken),
    .write_request (write_request),
    .write_word    (write_word),
    .drop          (sts_hit_drop),
    .active        (writer_active)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    hit_bank u_bank (
      .clk           (clk_core),
      .rst           (rst),
      .bx_now        (bx_now),
      .read_request  (bank_read[b]),
      .read_address  (bank_address[b]),
      .sweep_active  (sweep_active),
      .sweep_address (sweep_address),
      .write_request (write_request[b]),
      .write_word    (write_word[b]),
      .write_taken   (write_taken[b]),
      .scrub_start   (scrub_start),
      .scrub_active  (scrub_active[b]),
      .bank_word     (bank_word[b])
    );
  end

  // ==========================================================================
  // Road and read issue
  // ==========================================================================

  logic [1:0][23:0][7:0] road_address;
  logic [1:0][119:0]     road_dx;
  logic [1:0][23:0]      road_outside;
  logic [23:0]           shared_mask;

  logic [1:0]            slot_issue;
  logic [1:0][2:0]       slot_bank;
  logic [1:0][4:0]       slot_layer;
  logic                  issue_shared;

  road_unit u_road (
    .clk         (clk_core),
    .load        (road_load),
    .slots       (load_slots),
    .pos         (pos),
    .slope       (slope),
    .address     (road_address),
    .dx          (road_dx),
    .outside     (road_outside),
    .shared_mask (shared_mask)
  );

  read_scheduler u_scheduler (
    .clk           (clk_core),
    .rst           (rst),
    .load          (road_load),
    .load_slots    (load_slots),
    .issue_enable  (issue_enable),
    .address       (road_address),
    .shared_mask   (shared_mask),
    .bank_read     (bank_read),
    .bank_address  (bank_address),
    .slot_issue    (slot_issue),
    .slot_bank     (slot_bank),
    .slot_layer    (slot_layer),
    .issue_shared  (issue_shared),
    .reads_pending (reads_pending),
    .nearly_done   (nearly_done)
  );

  // ==========================================================================
  // Crossbar and fit datapath
  // ==========================================================================

  logic [1:0]       word_valid;
  logic [1:0][4:0]  word_layer;
  logic [1:0][31:0] word_data;
  logic             word_shared;

  read_crossbar u_crossbar (
    .clk          (clk_core),
    .rst          (rst),
    .slot_issue   (slot_issue),
    .slot_bank    (slot_bank),
    .slot_layer   (slot_layer),
    .issue_shared (issue_shared),
    .bank_word    (bank_word),
    .word_valid   (word_valid),
    .word_layer   (word_layer),
    .word_data    (word_data),
    .word_shared  (word_shared),
    .active       (crossbar_active)
  );

  fit_array #(
    .ANGLE_BINS (ANGLE_BINS)
  ) u_fit (
    .clk            (clk_core),
    .rst            (rst),
    .scan_mode      (scan_mode),
    .pair_start     (pair_start),
    .pair_slots     (pair_slots),
    .pair_bx0       (pair_bx0),
    .pair_bx1       (pair_bx1),
    .pair_id0       (pair_id0),
    .pair_id1       (pair_id1),
    .cfg_window     (pair_window),
    .cfg_radius_max (pair_radius_max),
    .cfg_min_votes  (pair_min_votes),
    .road_dx0       (road_dx[0]),
    .road_dx1       (road_dx[1]),
    .road_outside0  (road_outside[0]),
    .road_outside1  (road_outside[1]),
    .shared_mask    (shared_mask),
    .word_valid     (word_valid),
    .word_layer0    (word_layer[0]),
    .word_layer1    (word_layer[1]),
    .word_data0     (word_data[0]),
    .word_data1     (word_data[1]),
    .word_shared    (word_shared),
    .accept_in      (accept_in),
    .busy           (fit_busy),
    .track_valid    (track_valid),
    .track_data     (track_data),
    .track_overflow (track_overflow)
  );

endmodule
