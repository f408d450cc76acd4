// ============================================================================
// track_sorter.sv : per-crossing track collection and sagitta sort
// ============================================================================

module track_sorter (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_mode,
  input  logic [4:0]    phase,

  input  logic [15:0]   engine_trk_valid,
  // The engines drive their sector fields 0, the sorter inserts its own
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1023:0] engine_trk_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]    trk_valid,
  output logic [255:0]  trk_data,

  output logic [15:0]   track_drop
);

  // Schedule within the crossing period
  localparam logic [4:0] LAST_PHASE   = 5'd23;
  localparam logic [4:0] RANK_END     = 5'd15;
  localparam logic [4:0] OUTPUT_START = 5'd18;
  localparam logic [4:0] OUTPUT_END   = 5'd21;

  // Entry e = 2 * sector + slot, so entry order is the tie order
  logic [15:0]  collect_valid;
  logic [15:0]  sort_valid;
  logic [60:0]  sort_track [16];
  logic [13:0]  magnitude  [16];
  logic [3:0]   rank       [16];

  logic         period_end;

  assign period_end = (phase == LAST_PHASE);

  // ==========================================================================
  // Collection and sort banks
  // ==========================================================================

  for (genvar s = 0; s < 8; s++) begin : g_sector
    logic        arrive;
    logic        accept;
    logic [1:0]  held;
    logic        occupied;
    logic        collect_clk;
    logic        sort_clk;
    logic [60:0] collect_track [2];
    logic [60:0] sort_word     [2];

    assign arrive   = engine_trk_valid[2*s];
    assign occupied = (held != 2'b00);
    assign accept   = arrive && (period_end || !occupied);

    // A second pair of one engine within a period is dropped, because each
    // engine owns exactly two collection entries.
    assign track_drop[2*s +: 2] = (arrive && !accept) ? engine_trk_valid[2*s +: 2] : 2'b00;

    always_ff @(posedge clk) begin
      if (rst) begin
        held <= 2'b00;
      end else if (accept) begin
        held <= engine_trk_valid[2*s +: 2];
      end else if (period_end) begin
        held <= 2'b00;
      end
    end

    assign collect_valid[2*s +: 2] = held;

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
      .enable      (period_end && occupied),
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
    end else if (period_end) begin
      sort_valid <= collect_valid;
    end
  end

  // ==========================================================================
  // Rank pipeline, one entry per cycle
  // ==========================================================================

  logic        select_valid;
  logic [3:0]  select_index;
  logic [13:0] select_magnitude;
  logic        compare_valid;
  logic [3:0]  compare_index;
  logic [15:0] compare_ahead;
  logic [15:0] ahead;
  logic [4:0]  ahead_count;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      magnitude[e] = sort_track[e][47] ? 14'(-sort_track[e][47:34]) : sort_track[e][47:34];
    end

    for (int e = 0; e < 16; e++) begin
      ahead[e] = sort_valid[e]
               && ((magnitude[e] < select_magnitude)
                || ((magnitude[e] == select_magnitude) && (4'(e) < select_index)));
    end

    ahead_count = '0;
    for (int e = 0; e < 16; e++) begin
      ahead_count = ahead_count + {4'd0, compare_ahead[e]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid  <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      select_valid  <= (phase <= RANK_END) && sort_valid[phase[3:0]];
      compare_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_index     <= phase[3:0];
    select_magnitude <= magnitude[phase[3:0]];
    compare_index    <= select_index;
    compare_ahead   <= ahead;
  end

  for (genvar e = 0; e < 16; e++) begin : g_rank
    logic [3:0] value;

    always_ff @(posedge clk) begin
      if (compare_valid && (compare_index == 4'(e))) begin
        value <= ahead_count[3:0];
      end
    end

    assign rank[e] = value;
  end

  // ==========================================================================
  // Output, four ranks per cycle
  // ==========================================================================

  logic       output_cycle;
  logic [1:0] output_step;
  logic       output_clk;

  assign output_cycle = (phase >= OUTPUT_START) && (phase <= OUTPUT_END);
  assign output_step  = 2'(phase - OUTPUT_START);

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_cycle),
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
        chosen[e] = sort_valid[e] && (rank[e] == {output_step, 2'(m)});
        word      = word | ({64{chosen[e]}} & {3'(e / 2), sort_track[e]});
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_valid <= 1'b0;
      end else begin
        lane_valid <= output_cycle && (chosen != 16'd0);
      end
    end

    always_ff @(posedge output_clk) begin
      lane_word <= word;
    end

    assign trk_valid[m]         = lane_valid;
    assign trk_data[64*m +: 64] = lane_word;
  end

endmodule
