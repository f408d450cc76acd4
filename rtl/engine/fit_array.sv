// ============================================================================
// fit_array.sv : fit datapath of the sector engine
// ============================================================================

module fit_array #(
  parameter int ANGLE_BINS = ilion_pkg::ANGLE_BINS_DEFAULT
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_mode,

  input  logic          pair_start,
  input  logic [1:0]    pair_slots,
  input  logic [11:0]   pair_bx0,
  input  logic [11:0]   pair_bx1,
  input  logic [6:0]    pair_id0,
  input  logic [6:0]    pair_id1,
  input  logic [4:0]    cfg_window,
  input  logic [10:0]   cfg_radius_max,
  input  logic [5:0]    cfg_min_votes,
  input  logic [119:0]  road_dx0,
  input  logic [119:0]  road_dx1,
  input  logic [23:0]   road_outside0,
  input  logic [23:0]   road_outside1,
  input  logic [23:0]   shared_mask,

  input  logic [1:0]    word_valid,
  input  logic [4:0]    word_layer0,
  input  logic [4:0]    word_layer1,
  input  logic [31:0]   word_data0,
  input  logic [31:0]   word_data1,
  input  logic          word_shared,

  output logic [6:0]    accept_in,
  output logic          busy,

  output logic [1:0]    track_valid,
  output logic [127:0]  track_data,
  output logic          track_overflow
);

  localparam int LAYERS      = ilion_pkg::LAYERS;
  localparam int AWARD_LIMIT = ilion_pkg::SHARED_AWARD_LIMIT;
  localparam int ROW_BITS    = ANGLE_BINS * 5;

  // ==========================================================================
  // Vote context and word count
  // ==========================================================================

  logic [1:0]  vote_slots;
  logic [11:0] vote_bx0;
  logic [11:0] vote_bx1;
  logic [6:0]  vote_id0;
  logic [6:0]  vote_id1;
  logic [5:0]  vote_min_votes;
  logic [23:0] vote_shared_mask;

  always_ff @(posedge clk) begin
    if (pair_start) begin
      vote_slots       <= pair_slots;
      vote_bx0         <= pair_bx0;
      vote_bx1         <= pair_bx1;
      vote_id0         <= pair_id0;
      vote_id1         <= pair_id1;
      vote_min_votes   <= cfg_min_votes;
      vote_shared_mask <= shared_mask;
    end
  end

  logic       vote_run;
  logic [4:0] word_count0;
  logic [4:0] word_count1;
  logic [4:0] count_next0;
  logic [4:0] count_next1;
  logic       last_word;

  assign count_next0 = word_count0 + {4'b0, word_valid[0]};
  assign count_next1 = word_count1 + {4'b0, word_valid[1]};
  assign last_word   = vote_run
                     && (count_next0 == (vote_slots[0] ? 5'(LAYERS) : 5'd0))
                     && (count_next1 == (vote_slots[1] ? 5'(LAYERS) : 5'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      vote_run    <= 1'b0;
      word_count0 <= '0;
      word_count1 <= '0;
    end else if (pair_start) begin
      vote_run    <= 1'b1;
      word_count0 <= '0;
      word_count1 <= '0;
    end else if (vote_run) begin
      vote_run    <= !last_word;
      word_count0 <= count_next0;
      word_count1 <= count_next1;
    end
  end

  // ==========================================================================
  // Result context, copied when the last word arrives
  // ==========================================================================

  // These hold until the next pair's last word, which comes well after this
  // pair's track words, so the segment unit reads them directly.
  logic [1:0]  result_slots;
  logic [11:0] result_bx0;
  logic [11:0] result_bx1;
  logic [6:0]  result_id0;
  logic [6:0]  result_id1;
  logic [5:0]  result_min_votes;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_slots <= '0;
    end else if (last_word) begin
      result_slots <= vote_slots;
    end
  end

  always_ff @(posedge clk) begin
    if (last_word) begin
      result_bx0       <= vote_bx0;
      result_bx1       <= vote_bx1;
      result_id0       <= vote_id0;
      result_id1       <= vote_id1;
      result_min_votes <= vote_min_votes;
    end
  end

  // ==========================================================================
  // Pipeline after the last word
  // ==========================================================================

  logic post_run;
  logic done_filter;
  logic done_touch;
  logic award_start;
  logic segment_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      post_run    <= 1'b0;
      done_filter <= 1'b0;
      done_touch  <= 1'b0;
      award_start <= 1'b0;
    end else begin
      done_filter <= last_word;
      done_touch  <= done_filter;
      award_start <= done_touch;
      if (last_word) begin
        post_run <= 1'b1;
      end else if (segment_go) begin
        post_run <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic slot_enable0;
  logic slot_enable1;
  logic scoreboard_enable;
  logic segment_enable;
  logic segment_active;
  logic slot_clk0;
  logic slot_clk1;
  logic scoreboard_clk;
  logic segment_clk;

  assign slot_enable0      = rst || (pair_start && pair_slots[0]) || (vote_run && vote_slots[0]) || (post_run && result_slots[0]);
  assign slot_enable1      = rst || (pair_start && pair_slots[1]) || (vote_run && vote_slots[1]) || (post_run && result_slots[1]);
  assign scoreboard_enable = rst || vote_run || post_run;
  assign segment_enable    = rst || segment_go || segment_active;

  clock_gate u_slot_gate0 (
    .clk         (clk),
    .enable      (slot_enable0),
    .test_enable (scan_mode),
    .gated_clk   (slot_clk0)
  );

  clock_gate u_slot_gate1 (
    .clk         (clk),
    .enable      (slot_enable1),
    .test_enable (scan_mode),
    .gated_clk   (slot_clk1)
  );

  clock_gate u_scoreboard_gate (
    .clk         (clk),
    .enable      (scoreboard_enable),
    .test_enable (scan_mode),
    .gated_clk   (scoreboard_clk)
  );

  clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (segment_enable),
    .test_enable (scan_mode),
    .gated_clk   (segment_clk)
  );

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic                filter_valid0;
  logic                filter_valid1;
  logic                filter_accept0;
  logic                filter_accept1;
  logic [4:0]          filter_layer0;
  logic [4:0]          filter_layer1;
  logic                touch_valid0;
  logic                touch_valid1;
  logic                touch_accept0;
  logic                touch_accept1;
  logic [4:0]          touch_layer0;
  logic [4:0]          touch_layer1;
  logic [4:0]          touch_dx0;
  logic [4:0]          touch_dx1;
  logic [2:0]          touch_radius0;
  logic [2:0]          touch_radius1;
  logic [ANGLE_BINS*32*6-1:0] counts0;
  logic [ANGLE_BINS*32*6-1:0] counts1;
  logic [ROW_BITS-1:0] touch_plus0;
  logic [ROW_BITS-1:0] touch_plus1;
  logic [ROW_BITS-1:0] touch_minus0;
  logic [ROW_BITS-1:0] touch_minus1;
  logic [5:0]          peak_value0;
  logic [5:0]          peak_value1;
  logic [3:0]          peak_row0;
  logic [3:0]          peak_row1;
  logic [4:0]          peak_bin0;
  logic [4:0]          peak_bin1;

  logic                award_take;
  logic                award_commit;
  logic                award_winner;
  logic                decrement0;
  logic                decrement1;
  logic                row_reload0;
  logic                row_reload1;
  logic                award_overflow;
  logic                award_active;
  logic                pending_any;
  logic [23:0]         next_layer;
  logic [4:0]          next_dx0;
  logic [4:0]          next_dx1;
  logic [2:0]          next_radius0;
  logic [2:0]          next_radius1;
  logic [ANGLE_BINS*6-1:0] reload_value;
  logic [ANGLE_BINS*5-1:0] reload_bin;

  fit_slot #(
    .ANGLE_BINS (ANGLE_BINS)
  ) u_slot0 (
    .clk            (slot_clk0),
    .rst            (rst),
    .pair_start     (pair_start),
    .pair_bx        (pair_bx0),
    .cfg_window     (cfg_window),
    .cfg_radius_max (cfg_radius_max),
    .road_dx        (road_dx0),
    .road_outside   (road_outside0),
    .word_valid     (word_valid[0]),
    .word_layer     (word_layer0),
    .word_data      (word_data0),
    .clear          (segment_go),
    .award_load     (award_take),
    .award_layer    (next_layer),
    .award_dx       (next_dx0),
    .award_radius   (next_radius0),
    .decrement      (decrement0),
    .row_reload     (row_reload0),
    .reload_value   (reload_value),
    .reload_bin     (reload_bin),
    .filter_valid   (filter_valid0),
    .filter_accept  (filter_accept0),
    .filter_layer   (filter_layer0),
    .touch_valid    (touch_valid0),
    .touch_accept   (touch_accept0),
    .touch_layer    (touch_layer0),
    .touch_dx       (touch_dx0),
    .touch_radius   (touch_radius0),
    .touch_plus     (touch_plus0),
    .touch_minus    (touch_minus0),
    .counts         (counts0),
    .peak_value     (peak_value0),
    .peak_row       (peak_row0),
    .peak_bin       (peak_bin0)
  );

  fit_slot #(
    .ANGLE_BINS (ANGLE_BINS)
  ) u_slot1 (
    .clk            (slot_clk1),
    .rst            (rst),
    .pair_start     (pair_start),
    .pair_bx        (pair_bx1),
    .cfg_window     (cfg_window),
    .cfg_radius_max (cfg_radius_max),
    .road_dx        (road_dx1),
    .road_outside   (road_outside1),
    .word_valid     (word_valid[1]),
    .word_layer     (word_layer1),
    .word_data      (word_data1),
    .clear          (segment_go),
    .award_load     (award_take),
    .award_layer    (next_layer),
    .award_dx       (next_dx1),
    .award_radius   (next_radius1),
    .decrement      (decrement1),
    .row_reload     (row_reload1),
    .reload_value   (reload_value),
    .reload_bin     (reload_bin),
    .filter_valid   (filter_valid1),
    .filter_accept  (filter_accept1),
    .filter_layer   (filter_layer1),
    .touch_valid    (touch_valid1),
    .touch_accept   (touch_accept1),
    .touch_layer    (touch_layer1),
    .touch_dx       (touch_dx1),
    .touch_radius   (touch_radius1),
    .touch_plus     (touch_plus1),
    .touch_minus    (touch_minus1),
    .counts         (counts1),
    .peak_value     (peak_value1),
    .peak_row       (peak_row1),
    .peak_bin       (peak_bin1)
  );

  // ==========================================================================
  // Shared hits
  // ==========================================================================

  logic       word_shared_filter;
  logic       shared_hit;
  logic       shared_touch;
  logic [4:0] shared_touch_layer;
  logic [4:0] shared_count;
  logic [4:0] shared_total;
  logic [3:0] award_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_shared_filter <= 1'b0;
      shared_touch       <= 1'b0;
    end else begin
      word_shared_filter <= word_shared;
      shared_touch       <= shared_hit;
    end
  end

  assign shared_hit = word_shared_filter
                   && filter_valid0
                   && filter_valid1
                   && filter_accept0
                   && filter_accept1
                   && vote_shared_mask[filter_layer0];

  always_ff @(posedge clk) begin
    shared_touch_layer <= filter_layer0;
  end

  always_ff @(posedge clk) begin
    if (rst || pair_start) begin
      shared_count <= '0;
    end else if (shared_hit) begin
      shared_count <= shared_count + 5'd1;
    end
  end

  assign shared_total = shared_count + {4'b0, shared_hit};
  assign award_total  = (shared_total > 5'(AWARD_LIMIT)) ? 4'(AWARD_LIMIT) : shared_total[3:0];

  // ==========================================================================
  // Ownership, awards, segment
  // ==========================================================================

  logic [23:0]                owned0;
  logic [23:0]                owned1;
  logic [23:0]                won0;
  logic [23:0]                won1;
  logic [119:0]               stored_dx0;
  logic [119:0]               stored_dx1;
  logic [71:0]                stored_radius0;
  logic [71:0]                stored_radius1;

  ownership_scoreboard u_scoreboard (
    .clk           (scoreboard_clk),
    .rst           (rst),
    .clear         (segment_go),
    .write_valid0  (touch_valid0),
    .write_accept0 (touch_accept0),
    .write_layer0  (touch_layer0),
    .write_dx0     (touch_dx0),
    .write_radius0 (touch_radius0),
    .write_valid1  (touch_valid1),
    .write_accept1 (touch_accept1),
    .write_layer1  (touch_layer1),
    .write_dx1     (touch_dx1),
    .write_radius1 (touch_radius1),
    .shared_valid  (shared_touch),
    .shared_layer  (shared_touch_layer),
    .award_take    (award_take),
    .award_commit  (award_commit),
    .award_winner  (award_winner),
    .pending_any   (pending_any),
    .next_layer    (next_layer),
    .next_dx0      (next_dx0),
    .next_radius0  (next_radius0),
    .next_dx1      (next_dx1),
    .next_radius1  (next_radius1),
    .owned0        (owned0),
    .owned1        (owned1),
    .won0          (won0),
    .won1          (won1),
    .stored_dx0     (stored_dx0),
    .stored_radius0 (stored_radius0),
    .stored_dx1     (stored_dx1),
    .stored_radius1 (stored_radius1)
  );

  award_unit #(
    .ANGLE_BINS (ANGLE_BINS)
  ) u_award (
    .clk          (clk),
    .rst          (rst),
    .start        (award_start),
    .pending_any  (pending_any),
    .touch_plus0  (touch_plus0),
    .touch_minus0 (touch_minus0),
    .touch_plus1  (touch_plus1),
    .touch_minus1 (touch_minus1),
    .peak_row0    (peak_row0),
    .peak_bin0    (peak_bin0),
    .peak_row1    (peak_row1),
    .peak_bin1    (peak_bin1),
    .take         (award_take),
    .commit       (award_commit),
    .winner       (award_winner),
    .decrement0   (decrement0),
    .decrement1   (decrement1),
    .row_reload0  (row_reload0),
    .row_reload1  (row_reload1),
    .segment_go   (segment_go),
    .overflow     (award_overflow),
    .active       (award_active)
  );

  // Row maxima are recomputed for one loser at a time, so both slots share
  // one maximum unit. The loser is registered from the decrement, which
  // comes the cycle before the reload, so the wide select starts at a flop.
  logic                       reload_loser;
  logic [ANGLE_BINS*32*6-1:0] loser_counts;

  always_ff @(posedge clk) begin
    reload_loser <= decrement1;
  end

  assign loser_counts = reload_loser ? counts1 : counts0;

  assert property (@(posedge clk) disable iff (rst) !(row_reload0 || row_reload1) || (row_reload1 == reload_loser));

  fit_row_max #(
    .ANGLE_BINS (ANGLE_BINS)
  ) u_row_max (
    .counts    (loser_counts),
    .row_value (reload_value),
    .row_bin   (reload_bin)
  );

  segment_unit #(
    .ANGLE_BINS (ANGLE_BINS)
  ) u_segment (
    .clk            (segment_clk),
    .rst            (rst),
    .go             (segment_go),
    .peak_value0    (peak_value0),
    .peak_row0      (peak_row0),
    .peak_bin0      (peak_bin0),
    .peak_value1    (peak_value1),
    .peak_row1      (peak_row1),
    .peak_bin1      (peak_bin1),
    .stored_dx0     (stored_dx0),
    .stored_radius0 (stored_radius0),
    .stored_dx1     (stored_dx1),
    .stored_radius1 (stored_radius1),
    .owned0         (owned0),
    .owned1         (owned1),
    .won0           (won0),
    .won1           (won1),
    .overflow       (award_overflow),
    .pair_slots     (result_slots),
    .pair_bx0       (result_bx0),
    .pair_bx1       (result_bx1),
    .pair_id0       (result_id0),
    .pair_id1       (result_id1),
    .min_votes      (result_min_votes),
    .track_valid    (track_valid),
    .track_data     (track_data),
    .track_overflow (track_overflow),
    .active         (segment_active)
  );

  // ==========================================================================
  // Scheduling status
  // ==========================================================================

  // The histograms are free for the next pair's first vote once the segment
  // unit has taken this pair, which is 3 + 3 * awards cycles after the last
  // word. The count is exact from the second cycle after the last word.
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_in <= '0;
    end else if (pair_start) begin
      accept_in <= 7'd127;
    end else if (done_filter) begin
      accept_in <= 7'd1 + 7'd3 * {3'b0, award_total};
    end else if (accept_in != 7'd0 && accept_in != 7'd127) begin
      accept_in <= accept_in - 7'd1;
    end
  end

  assign busy = pair_start || vote_run || post_run || award_active || segment_active;

  // ==========================================================================
  // Interface checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst) !pair_start || accept_in <= 7'd3);
  assert property (@(posedge clk) disable iff (rst) !pair_start || pair_slots[0]);
  assert property (@(posedge clk) disable iff (rst) word_valid == 2'b00 || (vote_run && !pair_start));
  assert property (@(posedge clk) disable iff (rst) !word_shared || (word_valid == 2'b11 && word_layer0 == word_layer1));
  assert property (@(posedge clk) disable iff (rst) !word_shared_filter || filter_layer0 == filter_layer1);
  assert property (@(posedge clk) disable iff (rst) !(word_valid[0] && vote_shared_mask[word_layer0] && vote_slots[1]) || word_shared);

endmodule
