// ============================================================================
// track_sorter.sv : per-crossing track collection and sagitta sort
// ============================================================================

module track_sorter (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_mode,
  input  logic [4:0]    phase,
  input  logic          restart,

  input  logic [15:0]   engine_trk_valid,
  // The engines drive their sector fields 0, the sorter inserts its own
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1023:0] engine_trk_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]    trk_valid,
  output logic [255:0]  trk_data,

  output logic [15:0]   track_drop
);

  localparam logic [4:0] LAST_PHASE   = 5'd23;
  localparam logic [4:0] OUTPUT_START = 5'd18;

  // Entry e = 2 * sector + slot, so entry order is the tie order
  logic [15:0]  load_valid;
  logic [15:0]  sort_valid;
  logic [60:0]  sort_track [16];
  logic [13:0]  magnitude  [16];
  logic [3:0]   rank       [16];

  logic         period_end;
  logic [7:0]   waiting;
  logic         bank_free;
  logic         transfer;
  logic         burst_done;

  // A restart of the count ends the period in progress
  assign period_end = (phase == LAST_PHASE) || restart;

  // A closed collection moves to the sort bank once the burst before it is in
  // its last output cycles. It can wait only after a restart, and under any
  // pattern of restarts an engine's entry moves within the 27 cycles between
  // two pairs of one engine (track_sorter_drop proof).
  assign bank_free = (sort_valid == 16'd0) || burst_done;
  assign transfer  = bank_free && (waiting != 8'd0);

  // ==========================================================================
  // Collection and sort banks
  // ==========================================================================

  for (genvar s = 0; s < 8; s++) begin : g_sector
    logic        arrive;
    logic        accept;
    logic        moving;
    logic [1:0]  held;
    logic        closed;
    logic        occupied;
    logic        collect_clk;
    logic        sort_clk;
    logic [60:0] collect_track [2];
    logic [60:0] sort_word     [2];

    assign arrive     = engine_trk_valid[2*s];
    assign occupied   = (held != 2'b00);
    assign waiting[s] = occupied && (closed || period_end);
    assign moving     = transfer && waiting[s];
    assign accept     = arrive && (!occupied || moving);

    // A second pair of one engine within a period is dropped, because each
    // engine owns exactly two collection entries.
    assign track_drop[2*s +: 2] = (arrive && !accept) ? engine_trk_valid[2*s +: 2] : 2'b00;

    always_ff @(posedge clk) begin
      if (rst) begin
        held   <= 2'b00;
        closed <= 1'b0;
      end else if (accept) begin
        held   <= engine_trk_valid[2*s +: 2];
        closed <= 1'b0;
      end else if (moving) begin
        held   <= 2'b00;
        closed <= 1'b0;
      end else if (period_end && occupied) begin
        closed <= 1'b1;
      end
    end

    assign load_valid[2*s +: 2] = moving ? held : 2'b00;

    clock_gate u_collect_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_mode),
      .gated_clk   (collect_clk)
    );

    always_ff @(posedge collect_clk) begin
      collect_track[0] <= engine_trk_data[128*s +: 61];
      collect_track[1] <= engine_trk_data[128*s+64 +: 61];
    end

    clock_gate u_sort_gate (
      .clk         (clk),
      .enable      (moving),
      .test_enable (scan_mode),
      .gated_clk   (sort_clk)
    );

    always_ff @(posedge sort_clk) begin
      sort_word[0] <= collect_track[0];
      sort_word[1] <= collect_track[1];
    end

    assign sort_track[2*s]   = sort_word[0];
    assign sort_track[2*s+1] = sort_word[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sort_valid <= '0;
    end else if (transfer) begin
      sort_valid <= load_valid;
    end else if (burst_done) begin
      sort_valid <= '0;
    end
  end

  // ==========================================================================
  // Rank, four entries per cycle
  // ==========================================================================

  // Step k ranks entries 4k to 4k+3 against all 16. An all-pairs rank in one
  // cycle needs 120 comparators fanned out across the bank, which the band in
  // front of the engines cannot route.
  logic        ranked;
  logic        rank_busy;
  logic [1:0]  rank_step;
  logic        select_valid;
  logic [1:0]  select_step;
  logic [13:0] select_magnitude [4];
  logic        compare_valid;
  logic [1:0]  compare_step;
  logic [15:0] compare_ahead    [4];
  logic [15:0] ahead            [4];
  logic [3:0]  ahead_count      [4];
  logic        select_clk;
  logic        compare_clk;

  // ahead[k][e]: entry e leaves before the entry selected in column k
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      magnitude[e] = sort_track[e][47] ? 14'(-sort_track[e][47:34]) : sort_track[e][47:34];
    end

    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < 16; e++) begin
        ahead[k][e] = sort_valid[e]
                   && ((magnitude[e] < select_magnitude[k])
                    || ((magnitude[e] == select_magnitude[k]) && (4'(e) < {select_step, 2'(k)})));
      end
    end

    for (int k = 0; k < 4; k++) begin
      ahead_count[k] = '0;
      for (int e = 0; e < 16; e++) begin
        ahead_count[k] = ahead_count[k] + {3'd0, compare_ahead[k][e]};
      end
    end
  end

  // Rank sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      rank_busy     <= 1'b0;
      rank_step     <= '0;
      select_valid  <= 1'b0;
      compare_valid <= 1'b0;
      ranked        <= 1'b0;
    end else begin
      if (transfer) begin
        rank_busy <= 1'b1;
        rank_step <= '0;
      end else if (rank_busy) begin
        rank_busy <= (rank_step != 2'd3);
        rank_step <= rank_step + 2'd1;
      end

      select_valid  <= rank_busy && !transfer;
      compare_valid <= select_valid;

      if (transfer || burst_done) begin
        ranked <= 1'b0;
      end else if (compare_valid && (compare_step == 2'd3)) begin
        ranked <= 1'b1;
      end
    end
  end

  // Select and compare stages
  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (rank_busy),
    .test_enable (scan_mode),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_step <= rank_step;
    for (int k = 0; k < 4; k++) begin
      select_magnitude[k] <= magnitude[{rank_step, 2'(k)}];
    end
  end

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_mode),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_step <= select_step;
    for (int k = 0; k < 4; k++) begin
      compare_ahead[k] <= ahead[k];
    end
  end

  // Rank registers, one group of four per step
  for (genvar g = 0; g < 4; g++) begin : g_rank_group
    logic       group_clk;
    logic [3:0] value [4];

    clock_gate u_rank_gate (
      .clk         (clk),
      .enable      (compare_valid && (compare_step == 2'(g))),
      .test_enable (scan_mode),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int k = 0; k < 4; k++) begin
        value[k] <= ahead_count[k];
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_entry
      assign rank[4*g+k] = value[k];
    end
  end

  // ==========================================================================
  // Output, four ranks per cycle
  // ==========================================================================

  // A ranked burst leaves from phase 18 of the count, or in the cycle after a
  // restart that found it in the bank. Once started, it runs its four cycles
  // through any restart, so no track leaves twice. The phase window is
  // registered, since the compare sat on the path into every lane word.
  logic       late_phase;
  logic       flush;
  logic       start;
  logic       sending;
  logic       output_active;
  logic [1:0] output_step;
  logic [1:0] step;
  logic       output_clk;

  assign start         = ranked && !sending && (late_phase || flush);
  assign output_active = start || sending;
  assign step          = start ? 2'd0 : output_step;
  assign burst_done    = output_active && (step == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      late_phase  <= 1'b0;
      flush       <= 1'b0;
      sending     <= 1'b0;
      output_step <= '0;
    end else begin
      late_phase <= !restart && (phase >= OUTPUT_START - 5'd1) && (phase != LAST_PHASE);

      if (start) begin
        flush <= 1'b0;
      end else if (restart && (sort_valid != 16'd0) && !sending) begin
        flush <= 1'b1;
      end

      if (output_active) begin
        sending     <= (step != 2'd3);
        output_step <= step + 2'd1;
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_active),
    .test_enable (scan_mode),
    .gated_clk   (output_clk)
  );

  for (genvar m = 0; m < 4; m++) begin : g_lane
    logic [15:0] chosen;
    logic [63:0] word;
    logic        lane_valid;
    logic [63:0] lane_word;

    always_comb begin
      word = '0;
      for (int e = 0; e < 16; e++) begin
        chosen[e] = sort_valid[e] && (rank[e] == {step, 2'(m)});
        word      = word | ({64{chosen[e]}} & {3'(e / 2), sort_track[e]});
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_valid <= 1'b0;
      end else begin
        lane_valid <= output_active && (chosen != 16'd0);
      end
    end

    always_ff @(posedge output_clk) begin
      lane_word <= word;
    end

    assign trk_valid[m]         = lane_valid;
    assign trk_data[64*m +: 64] = lane_word;
  end

endmodule
