// ============================================================================
// ilion_rm_tb.sv : self-checking testbench of the ilion_rm top
// ============================================================================

`timescale 1ns/1ps

module ilion_rm_tb;

  import ilion_pkg::*;
  import ilion_model_pkg::*;
  import ilion_rm_model_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic [15:0]  hit_valid;
  logic [511:0] hit_data;
  logic         hit_bcr;
  logic [1:0]   cand_valid;
  logic [127:0] cand_data;
  logic [3:0]   trk_valid;
  logic [255:0] trk_data;
  logic         ring_in_valid;
  logic         ring_in_sof;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic [36:0]  scan_in;
  logic [36:0]  scan_out;

  ilion_rm dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .hit_bcr        (hit_bcr),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data),
    .trk_valid      (trk_valid),
    .trk_data       (trk_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and run control
  // ==========================================================================

  real   core_period_ns = 1.04;
  string test_name      = "workload";
  real   watchdog_ns;
  int    errors         = 0;
  longint cycle         = 0;
  longint ring_cycle    = 0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      core_period_ns = value;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The ring clock starts at an odd offset so that its edges walk across the core cycle.
  initial begin
    #7.313;
    forever #10.0 clk_ring = ~clk_ring;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge clk_ring)
    ring_cycle <= ring_cycle + 1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL [%0s] cycle %0d: %0s", test_name, cycle, text);
  endfunction

  task automatic watchdog();
    case (test_name)
      "orbit":     watchdog_ns = 160000.0;
      "handshake": watchdog_ns = 200000.0;
      "restart":   watchdog_ns = 120000.0;
      "reload":    watchdog_ns = 80000.0;
      default:     watchdog_ns = 50000.0;
    endcase
    #(watchdog_ns);
    fail("watchdog expired");
    $display("BENCH FAIL watchdog");
    $finish;
  endtask

  // ==========================================================================
  // Crossing count mirror
  // ==========================================================================

  // Follows the top's phase and bx_count once a BCR has aligned it.
  logic bcr_q = 1'b0;
  int   phase_m = 0;
  int   bx_m = 0;
  bit   mirror_ok = 1'b0;
  bit   scrub_model = 1'b0;

  engine_model em [8];

  // Cycle of phase 0 after the last restart of the count
  longint restart_cycle = -1;

  always @(posedge clk_core) begin
    bcr_q <= hit_bcr;
    if (bcr_q) begin
      phase_m <= 0;
      bx_m <= 0;
      restart_cycle <= cycle + 1;
    end else if (phase_m == CYCLES_PER_CROSSING - 1) begin
      phase_m <= 0;
      bx_m <= (bx_m == ORBIT_LENGTH - 1) ? 0 : bx_m + 1;
    end else begin
      phase_m <= phase_m + 1;
    end
  end

  // Scrub wakes every 1,024 crossings, modelled for the long idle run
  always @(negedge clk_core) begin
    if (scrub_model && mirror_ok && phase_m == 0 && bx_m[9:0] == 10'd0) begin
      for (int s = 0; s < 8; s++)
        em[s].scrub(12'(bx_m));
    end
  end

  function automatic logic [6:0] tag_now(input int back);
    return crossing_back(12'(bx_m), back)[6:0];
  endfunction

  // ==========================================================================
  // Configuration in use
  // ==========================================================================

  typedef struct {
    logic [4:0]  window;
    logic [10:0] radius_max;
    logic [5:0]  min_votes;
  } config_t;

  config_t cfg_now;
  config_t cfg_next;
  bit      cfg_pending = 1'b0;

  function automatic void cfg_defaults();
    cfg_now.window     = CFG_WINDOW_RESET;
    cfg_now.radius_max = CFG_RADIUS_MAX_RESET;
    cfg_now.min_votes  = CFG_MIN_VOTES_RESET;
    cfg_pending        = 1'b0;
  endfunction

  // ==========================================================================
  // Hit driver
  // ==========================================================================

  typedef struct {
    logic [31:0] word;
    bit          gap;
    bit          model;
    int          group;
  } hit_item_t;

  hit_item_t stream_q [16][$];
  int        group_left [int];
  longint    group_end [int];

  // The idle run holds the data pins at 0 between transfers, as an idle link
  // sends no data, so its power counts no switching at the inputs.
  bit        quiet_pins = 1'b0;

  initial begin
    hit_valid = '0;
    hit_data  = '0;
    hit_bcr   = 1'b0;
  end

  always @(negedge clk_core) begin
    for (int i = 0; i < 16; i++) begin
      hit_item_t item;
      hit_valid[i] = 1'b0;
      hit_data[32 * i +: 32] = quiet_pins ? 32'h0 : $urandom;
      if (stream_q[i].size() > 0) begin
        item = stream_q[i].pop_front();
        if (!item.gap) begin
          hit_valid[i] = 1'b1;
          hit_data[32 * i +: 32] = item.word;
          if (item.model && item.word[28:26] < 3'd6)
            em[item.word[31:29]].write_hit({3'b000, item.word[28:0]}, 12'(bx_m));
          if (group_left.exists(item.group)) begin
            group_left[item.group]--;
            if (group_left[item.group] == 0)
              group_end[item.group] = cycle;
          end
        end
      end
    end
  end

  int next_group = 1;

  function automatic void push_hit(input int stream, input logic [31:0] word, input bit model, input int group);
    hit_item_t item;
    item.word  = word;
    item.gap   = 1'b0;
    item.model = model;
    item.group = group;
    stream_q[stream].push_back(item);
    if (group != 0) begin
      if (!group_left.exists(group))
        group_left[group] = 0;
      group_left[group]++;
    end
  endfunction

  function automatic void push_gap(input int stream, input int count);
    hit_item_t item;
    item.word  = '0;
    item.gap   = 1'b1;
    item.model = 1'b0;
    item.group = 0;
    repeat (count)
      stream_q[stream].push_back(item);
  endfunction

  // Spread hits over streams, at most one in three cycles on each
  function automatic int push_spread(input logic [31:0] words [$], input bit model);
    int group;
    int stream;
    group = next_group++;
    group_left[group] = 0;
    foreach (words[i]) begin
      stream = 0;
      for (int k = 1; k < 16; k++)
        if (stream_q[k].size() < stream_q[stream].size())
          stream = k;
      push_hit(stream, words[i], model, group);
      push_gap(stream, 2);
    end
    return group;
  endfunction

  // Layer order across sectors, so that the stream heads of one row name
  // different sectors and no stream queue fills while its sector wakes
  function automatic void interleave(inout logic [31:0] words [$]);
    words.sort(w) with (w[28:24]);
  endfunction

  // One stream per lane for a sector, so its hits never wait behind other sectors
  function automatic int push_sector(input logic [31:0] words [$], input int sector);
    int group;
    int stream;
    group = next_group++;
    group_left[group] = 0;
    foreach (words[i]) begin
      stream = sector + 8 * (i % 2);
      push_hit(stream, words[i], 1'b1, group);
      push_gap(stream, 1);
    end
    return group;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk_core);
  endtask

  // Let a hit group reach the banks before any candidate can read them
  task automatic wait_group(input int group);
    while (group_left[group] > 0)
      @(negedge clk_core);
    while (cycle < group_end[group] + 48)
      @(negedge clk_core);
  endtask

  task automatic clear_inputs();
    foreach (stream_q[i])
      stream_q[i].delete();
    cand_q.delete();
    foreach (group_left[g]) begin
      group_left[g] = 0;
      group_end[g] = cycle;
    end
  endtask

  task automatic wait_streams_empty();
    bit busy;
    do begin
      @(negedge clk_core);
      busy = 1'b0;
      for (int i = 0; i < 16; i++)
        if (stream_q[i].size() > 0)
          busy = 1'b1;
    end while (busy);
  endtask

  task automatic pulse_bcr();
    @(negedge clk_core);
    hit_bcr = 1'b1;
    @(negedge clk_core);
    hit_bcr = 1'b0;
    @(negedge clk_core);
    mirror_ok = 1'b1;
  endtask

  // ==========================================================================
  // Candidate driver and expected tracks
  // ==========================================================================

  typedef struct {
    bit          valid0;
    bit          valid1;
    logic [63:0] word0;
    logic [63:0] word1;
  } cand_beat_t;

  cand_beat_t cand_q [$];

  initial begin
    cand_valid = '0;
    cand_data  = '0;
  end

  always @(negedge clk_core) begin
    cand_beat_t beat;
    cand_valid = 2'b00;
    cand_data  = quiet_pins ? '0 : {$urandom, $urandom, $urandom, $urandom};
    if (cand_q.size() > 0) begin
      beat = cand_q.pop_front();
      cand_valid = {beat.valid1, beat.valid0};
      if (beat.valid0)
        cand_data[63:0] = beat.word0;
      if (beat.valid1)
        cand_data[127:64] = beat.word1;
    end
  end

  function automatic void push_beat(input bit valid0, input logic [63:0] word0,
                                    input bit valid1, input logic [63:0] word1);
    cand_beat_t beat;
    beat.valid0 = valid0;
    beat.valid1 = valid1;
    beat.word0  = word0;
    beat.word1  = word1;
    cand_q.push_back(beat);
  endfunction

  typedef struct {
    logic [63:0] word0;
    logic [63:0] word1;
    bit          optional;
    int          pair;
  } expect_t;

  expect_t expect_q [$];
  int      pair_need [int];
  int      pair_seen [int];
  int      pair_sector [int];
  longint  pair_done [int];
  int      next_pair = 1;
  int      pairs_required = 0;
  int      overflow_low = 0;
  int      overflow_high = 0;
  int      outstanding [8];
  bit      ignore_tracks = 1'b0;
  int      tracks_seen = 0;

  function automatic void add_expect(input logic [63:0] word0, input logic [63:0] word1,
                                     input bit optional, input int pair);
    expect_t entry;
    entry.word0    = word0;
    entry.word1    = word1;
    entry.optional = optional;
    entry.pair     = pair;
    expect_q.push_back(entry);
  endfunction

  // Fit a pair on the sector model now and register its tracks
  function automatic int expect_pair(input int sector, input logic [63:0] cand0, input logic [63:0] cand1,
                                     input bit has_slot1, input bit optional);
    logic [63:0] track0;
    logic [63:0] track1;
    logic [63:0] other0;
    logic [63:0] other1;
    bit          overflow;
    bit          other_overflow;
    int          pair;

    em[sector].fit_pair(cand0, cand1, has_slot1, 12'(bx_m), cfg_now.window, cfg_now.radius_max,
                        cfg_now.min_votes, track0, track1, overflow);
    other0 = track0;
    other1 = track1;
    other_overflow = overflow;
    if (cfg_pending)
      em[sector].fit_pair(cand0, cand1, has_slot1, 12'(bx_m), cfg_next.window, cfg_next.radius_max,
                          cfg_next.min_votes, other0, other1, other_overflow);
    track0[63:61] = 3'(sector);
    track1[63:61] = 3'(sector);
    other0[63:61] = 3'(sector);
    other1[63:61] = 3'(sector);

    pair = next_pair++;
    pair_need[pair]   = has_slot1 ? 2 : 1;
    pair_seen[pair]   = 0;
    pair_sector[pair] = sector;
    add_expect(track0, other0, optional, pair);
    if (has_slot1)
      add_expect(track1, other1, optional, pair);
    if (!optional) begin
      pairs_required++;
      if (overflow && other_overflow)
        overflow_low++;
      if (overflow || other_overflow)
        overflow_high++;
    end
    return pair;
  endfunction

  function automatic int send_pair(input int sector, input logic [63:0] cand0, input logic [63:0] cand1,
                                   input bit optional);
    push_beat(1'b1, cand0, 1'b1, cand1);
    return expect_pair(sector, cand0, cand1, 1'b1, optional);
  endfunction

  function automatic int send_lone(input int sector, input logic [63:0] cand0, input bit optional);
    push_beat(1'b1, cand0, 1'b0, '0);
    return expect_pair(sector, cand0, '0, 1'b0, optional);
  endfunction

  // ==========================================================================
  // Sort bank model
  // ==========================================================================

  // A period ends at phase 23 or in the cycle of the registered hit_bcr, and
  // its tracks move to the sort bank then, or two cycles after the first
  // output cycle of the burst still in the bank. A burst starts at least
  // RANK_CYCLES after its move, at phase 18 to 23 or after a restart later
  // than the move, and leaves in the next cycles, 4 tracks per cycle.
  localparam int BURST_PHASE = 19;
  localparam int RANK_CYCLES = 7;
  localparam int BANK_HOLD   = 2;

  typedef struct {
    longint      when;
    logic [63:0] word;
  } arrival_t;

  arrival_t    arrival_q [$];
  logic [63:0] open_words [$];
  logic [63:0] waiting_words [$];
  logic [63:0] bank_words [$];
  longint      bank_move = 0;
  longint      bank_first = -1;
  bit          bank_restarted = 1'b0;
  longint      leave_model [bit [63:0]];
  bit          start_model [longint];

  // Tracks of a pair in the sorter's input register in cycle when
  function automatic void plan_arrival(input int pair, input longint when);
    arrival_t arrival;
    arrival.when = when;
    foreach (expect_q[i]) begin
      if (expect_q[i].pair == pair) begin
        arrival.word = expect_q[i].word0;
        arrival_q.push_back(arrival);
      end
    end
  endfunction

  function automatic bit entries_held(input logic [2:0] sector);
    foreach (open_words[i])
      if (open_words[i][63:61] == sector)
        return 1'b1;
    foreach (waiting_words[i])
      if (waiting_words[i][63:61] == sector)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void sort_model_step();
    logic [63:0] arrived [$];
    bit          held [$];

    // Arrivals, judged against the entries as the cycle before left them
    for (int i = arrival_q.size() - 1; i >= 0; i--) begin
      if (arrival_q[i].when == cycle) begin
        arrived.push_back(arrival_q[i].word);
        arrival_q.delete(i);
      end
    end
    foreach (arrived[i])
      held.push_back(entries_held(arrived[i][63:61]));
    foreach (arrived[i]) begin
      if (held[i])
        fail($sformatf("planned track %0s finds its engine's entries held", track_text(arrived[i])));
      else
        open_words.push_back(arrived[i]);
    end

    // Period end
    if (bcr_q || phase_m == CYCLES_PER_CROSSING - 1) begin
      foreach (open_words[i])
        waiting_words.push_back(open_words[i]);
      open_words.delete();
    end

    // Move
    if (waiting_words.size() > 0
        && (bank_words.size() == 0 || (bank_first >= 0 && cycle >= bank_first + BANK_HOLD))) begin
      bank_words = waiting_words;
      waiting_words.delete();
      bank_move = cycle;
      bank_first = -1;
      bank_restarted = 1'b0;
    end

    // Output start
    if (bank_words.size() > 0 && bank_first < 0 && cycle >= bank_move + RANK_CYCLES
        && (phase_m >= BURST_PHASE - 1 || bank_restarted)) begin
      bank_words.sort(w) with (track_key(w));
      bank_first = cycle + 1;
      start_model[bank_first] = 1'b1;
      foreach (bank_words[i])
        leave_model[bank_words[i]] = bank_first + i / 4;
    end

    if (bcr_q && cycle > bank_move)
      bank_restarted = 1'b1;
  endfunction

  always @(negedge clk_core) begin
    if (mirror_ok)
      sort_model_step();
  end

  // ==========================================================================
  // Track monitor
  // ==========================================================================

  logic [63:0] burst [$];
  longint      burst_cycle [$];
  longint      track_leave [bit [63:0]];
  bit          in_burst = 1'b0;
  bit          burst_closed = 1'b0;
  int          burst_phase = -1;
  longint      burst_start = 0;
  int          largest_burst = 0;

  function automatic string track_text(input logic [63:0] track);
    return $sformatf("%016h (sector %0d slot %0d bx %0d sagitta %0d id %0d)", track, track[63:61],
                     track[60], track[59:48], $signed(track[47:34]), track[6:0]);
  endfunction

  function automatic void take_track(input logic [63:0] track, input longint when);
    int pair;
    tracks_seen++;
    foreach (expect_q[i]) begin
      if (expect_q[i].word0 == track || expect_q[i].word1 == track) begin
        track_leave[track] = when;
        pair = expect_q[i].pair;
        expect_q.delete(i);
        pair_seen[pair]++;
        if (pair_seen[pair] == pair_need[pair]) begin
          pair_done[pair] = cycle;
          outstanding[pair_sector[pair]]--;
        end
        return;
      end
    end
    if (ignore_tracks)
      return;

    // A wrong track still retires the entry of its sector, slot and id
    fail($sformatf("unexpected track %0s", track_text(track)));
    foreach (expect_q[i]) begin
      if (expect_q[i].word0[63:60] == track[63:60] && expect_q[i].word0[6:0] == track[6:0]) begin
        $display("  expected %0s", track_text(expect_q[i].word0));
        pair = expect_q[i].pair;
        expect_q.delete(i);
        pair_seen[pair]++;
        if (pair_seen[pair] == pair_need[pair]) begin
          pair_done[pair] = cycle;
          outstanding[pair_sector[pair]]--;
        end
        return;
      end
    end
  endfunction

  function automatic void close_burst();
    int key;
    int last_key;
    last_key = -1;
    if (burst.size() > 16)
      fail($sformatf("%0d tracks sent in one period", burst.size()));
    if (burst.size() > largest_burst)
      largest_burst = burst.size();
    foreach (burst[i]) begin
      key = track_key(burst[i]);
      if (key < last_key && !ignore_tracks)
        fail($sformatf("track order: %0s after a larger key", track_text(burst[i])));
      last_key = key;
    end
    foreach (burst[i])
      take_track(burst[i], burst_cycle[i]);
    burst.delete();
    burst_cycle.delete();
  endfunction

  // Tracks are judged from the first core reset release, because the
  // sorter's output registers start at random in a gate-level run.
  bit core_reset_seen = 1'b0;

  initial begin
    @(posedge rst_core_n);
    core_reset_seen = 1'b1;
  end

  // Around a restart a burst can start away from its usual phase. It is
  // taken when the sort bank model starts one in that cycle.
  function automatic bit predicted_burst();
    return start_model.exists(cycle);
  endfunction

  always @(negedge clk_core) begin
    if (core_reset_seen && trk_valid != 4'b0000) begin
      if (!in_burst) begin
        in_burst = 1'b1;
        burst_closed = 1'b0;
        burst_start = cycle;
        if (mirror_ok && !ignore_tracks) begin
          if (burst_phase < 0)
            burst_phase = phase_m;
          else if (burst_phase != phase_m && !predicted_burst())
            fail($sformatf("track burst starts at phase %0d, earlier bursts at %0d", phase_m, burst_phase));
        end
      end
      if (burst_closed && !ignore_tracks)
        fail("track lanes not filled from lane 0 within a period");
      if (!(trk_valid inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}) && !ignore_tracks)
        fail($sformatf("trk_valid %04b", trk_valid));
      if (trk_valid != 4'b1111)
        burst_closed = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (trk_valid[lane]) begin
          burst.push_back(trk_data[64 * lane +: 64]);
          burst_cycle.push_back(cycle);
        end
      end
    end else if (in_burst) begin
      in_burst = 1'b0;
      close_burst();
    end
  end

  function automatic int required_left();
    int count;
    count = 0;
    foreach (expect_q[i])
      if (!expect_q[i].optional)
        count++;
    return count;
  endfunction

  // Wait for every required track, then drop the optional ones
  task automatic drain_tracks(input int limit);
    int waited;
    waited = 0;
    while ((required_left() > 0 || cand_q.size() > 0) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    wait_cycles(80);
    foreach (expect_q[i])
      if (!expect_q[i].optional)
        fail($sformatf("track never sent: %0s", track_text(expect_q[i].word0)));
    expect_q.delete();
  endtask

  // ==========================================================================
  // Ring master
  // ==========================================================================

  ring_frame_t rx_q [$];
  longint      rx_time_q [$];
  logic [7:0]  rx_bytes [6];
  int          rx_count = 0;
  longint      rx_start = 0;
  bit          ring_lenient = 1'b0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_sof   = 1'b0;
    ring_in_data  = '0;
  end

  // From edge 4 after a fall of rst_ring_n, ring_out_valid must stay low
  // until the reset is released. At power-up the input is low from time
  // zero without a fall, so the synchronizer clears at edge 1 and the
  // outputs at edge 5. Before that their registers hold a random start
  // state in a gate-level run, and the outputs are not judged.
  localparam int RING_CLEAR_EDGE = 4;
  int ring_reset_edges = 0;
  int ring_start_edges = 0;

  always @(posedge clk_ring) begin
    if (ring_start_edges <= RING_CLEAR_EDGE)
      ring_start_edges <= ring_start_edges + 1;
    if (rst_ring_n)
      ring_reset_edges <= 0;
    else if (ring_reset_edges < RING_CLEAR_EDGE)
      ring_reset_edges <= ring_reset_edges + 1;
  end

  always @(negedge clk_ring) begin
    if (ring_start_edges <= RING_CLEAR_EDGE) begin
      rx_count = 0;
    end else if (ring_reset_edges == RING_CLEAR_EDGE && ring_out_valid) begin
      fail("ring output valid during a ring reset");
    end else if (ring_out_valid) begin
      if (ring_out_sof) begin
        if (rx_count != 0 && !ring_lenient)
          fail("ring output frame cut short by sof");
        rx_count = 0;
        rx_start = ring_cycle;
      end else if (rx_count == 0) begin
        if (!ring_lenient)
          fail("ring output byte outside a frame");
      end
      if (ring_out_sof || rx_count != 0) begin
        rx_bytes[rx_count] = ring_out_data;
        rx_count++;
        if (rx_count == 6) begin
          rx_q.push_back(frame_from_bytes(rx_bytes));
          rx_time_q.push_back(rx_start);
          rx_count = 0;
        end
      end
    end else if (rx_count != 0) begin
      if (!ring_lenient)
        fail("ring output frame with a gap");
      rx_count = 0;
    end
  end

  task automatic ring_drive(input bit valid, input bit sof, input logic [7:0] data);
    @(negedge clk_ring);
    ring_in_valid = valid;
    ring_in_sof   = sof;
    ring_in_data  = data;
  endtask

  task automatic ring_idle(input int count);
    repeat (count)
      ring_drive(1'b0, 1'b0, 8'($urandom));
  endtask

  task automatic send_frame(input ring_frame_t frame, output longint start);
    for (int i = 0; i < 6; i++) begin
      ring_drive(1'b1, i == 0, frame_byte(frame, i));
      if (i == 0)
        start = ring_cycle;
    end
  endtask

  task automatic ring_clear();
    if (rx_q.size() > 0 && !ring_lenient)
      fail($sformatf("unexpected ring frame op %h address %h", rx_q[0].op, rx_q[0].address));
    rx_q.delete();
    rx_time_q.delete();
  endtask

  task automatic wait_frame(input int limit, output bit got, output ring_frame_t frame, output longint start);
    int waited;
    waited = 0;
    got = 1'b0;
    while (rx_q.size() == 0 && waited < limit) begin
      @(negedge clk_ring);
      waited++;
    end
    if (rx_q.size() > 0) begin
      got   = 1'b1;
      frame = rx_q.pop_front();
      start = rx_time_q.pop_front();
    end
  endtask

  task automatic ring_access(input logic [3:0] op, input logic [7:0] address, input logic [31:0] data,
                             output bit got, output ring_frame_t response);
    ring_frame_t request;
    longint      start;
    ring_clear();
    request.op      = op;
    request.hop     = 4'h0;
    request.address = address;
    request.data    = data;
    send_frame(request, start);
    ring_drive(1'b0, 1'b0, 8'($urandom));
    wait_frame(200, got, response, start);
  endtask

  task automatic check_response(input ring_frame_t response, input bit got, input logic [3:0] op,
                                input logic [7:0] address, input string what);
    if (!got) begin
      fail($sformatf("%0s: no ring response", what));
    end else if (response.op != op || response.hop != 4'h0 || response.address != address) begin
      fail($sformatf("%0s: response op %h hop %h address %h, expected op %h hop 0 address %h", what,
                     response.op, response.hop, response.address, op, address));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit          got;
    ring_frame_t response;
    ring_access(OP_READ, address, 32'($urandom), got, response);
    check_response(response, got, OP_READ_RESP, address, $sformatf("read %02h", address));
    value = response.data;
    if (got && (value & ~reg_mask(address)) != 0)
      fail($sformatf("read %02h: unused bits set in %08h", address, value));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    bit          got;
    ring_frame_t response;
    ring_access(OP_WRITE, address, data, got, response);
    check_response(response, got, OP_WRITE_RESP, address, $sformatf("write %02h", address));
    if (got && response.data !== data)
      fail($sformatf("write %02h: response data %08h, written %08h", address, response.data, data));
  endtask

  task automatic reg_error(input logic [3:0] op, input logic [7:0] address);
    bit          got;
    ring_frame_t response;
    ring_access(op, address, 32'($urandom), got, response);
    check_response(response, got, OP_ERROR, address, $sformatf("op %h to %02h", op, address));
    if (got && response.data !== 32'h0)
      fail($sformatf("error response to %02h carries data %08h", address, response.data));
  endtask

  task automatic write_config(input config_t value);
    reg_write(REG_CFG_WINDOW, 32'(value.window));
    reg_write(REG_CFG_RADIUS_MAX, 32'(value.radius_max));
    reg_write(REG_CFG_MIN_VOTES, 32'(value.min_votes));
    cfg_now = value;
  endtask

  task automatic check_counter(input logic [7:0] address, input int low, input int high, input string what);
    logic [31:0] value;
    reg_read(address, value);
    $display("counter %02h (%0s) = %0d", address, what, value);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%0s counter %02h reads %0d, expected %0d..%0d", what, address, value, low, high));
  endtask

  // Read BX_COUNT and compare with the mirror over the access time
  task automatic check_bx_count();
    logic [31:0] value;
    int          start_count;
    int          end_count;
    int          age;
    start_count = bx_m;
    reg_read(REG_BX_COUNT, value);
    end_count = bx_m;
    age = (end_count - int'(value) + ORBIT_LENGTH) % ORBIT_LENGTH;
    if (age > (end_count - start_count + ORBIT_LENGTH) % ORBIT_LENGTH)
      fail($sformatf("BX_COUNT reads %0d, mirror went from %0d to %0d", value, start_count, end_count));
  endtask

  // ==========================================================================
  // Resets and start-up
  // ==========================================================================

  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
  end

  // Assertions are held off until the first core reset is released. The
  // engines take their reset through registers of the top and of their own,
  // which start at random in a gate-level run, so before that reset has
  // arrived the engine assertions would judge random state.
  initial begin
    $assertoff;
    @(posedge rst_core_n);
    $asserton;
  end

  localparam real RESET_MIN_NS = 100.0;

  task automatic sweep_models();
    for (int s = 0; s < 8; s++)
      em[s].sweep();
  endtask

  task automatic core_reset(input real length_ns);
    rst_core_n = 1'b0;
    mirror_ok  = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    sweep_models();
    cfg_defaults();
  endtask

  task automatic ring_reset(input real length_ns);
    ring_lenient = 1'b1;
    rst_ring_n = 1'b0;
    ring_in_valid = 1'b0;
    #(length_ns);
    rst_ring_n = 1'b1;
  endtask

  // The engines sweep their banks for 256 cycles after a core reset
  localparam int SWEEP_WAIT = 320;

  task automatic start_up();
    for (int s = 0; s < 8; s++)
      em[s] = new();
    cfg_defaults();
    #200.0;
    rst_ring_n = 1'b1;
    #13.0;
    rst_core_n = 1'b1;
    wait_cycles(SWEEP_WAIT);
    pulse_bcr();
    ring_idle(8);
  endtask

  task automatic finish_run();
    ring_idle(4);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in run %0s", errors, test_name);
    $finish;
  endtask

  // ==========================================================================
  // Road and hit functions
  // ==========================================================================

  int next_id = 1;

  function automatic logic [6:0] take_id();
    next_id = (next_id + 1) % 128;
    return 7'(next_id);
  endfunction

  function automatic logic [28:0] spare_bits();
    return 29'($urandom);
  endfunction

  // One hit on every layer of a road, radius at random unless given
  function automatic void road_words(input int sector, input int pos, input int slope, input logic [6:0] tag,
                                     input int radius, input logic [23:0] layers, inout logic [31:0] words [$]);
    int tube;
    for (int l = 0; l < LAYERS; l++) begin
      tube = road_tube_at(pos, slope, l);
      if (tube >= 0 && layers[l])
        words.push_back(layer_hit(sector, l, tube, (radius < 0) ? int'($urandom_range(0, 2047)) : radius, tag));
    end
  endfunction

  // Both roads of a close pair, each shared address once
  function automatic void pair_words(input int sector, input int pos0, input int pos1, input logic [6:0] tag,
                                     inout logic [31:0] words [$]);
    int tube0;
    int tube1;
    for (int l = 0; l < LAYERS; l++) begin
      tube0 = road_tube_at(pos0, 0, l);
      tube1 = road_tube_at(pos1, 0, l);
      words.push_back(layer_hit(sector, l, tube0, $urandom_range(0, 2047), tag));
      if (tube1 != tube0)
        words.push_back(layer_hit(sector, l, tube1, $urandom_range(0, 2047), tag));
    end
  endfunction

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================

  localparam int WORKLOAD_PAIRS = 26;
  localparam int WORKLOAD_EXTRA = 8;
  localparam int OUTSTANDING_LIMIT = 3;

  longint done_cycles [8][$];

  task automatic sector_stream(input int sector, input int total);
    int          pos [$];
    int          group [$];
    logic [6:0]  tag [$];
    logic [31:0] words [$];
    logic [63:0] cand0;
    logic [63:0] cand1;
    int          pair;
    int          region;

    for (int n = 0; n < total + 1; n++) begin
      region = ((n + sector) % 16) * 4 + 2;
      pos.push_back(region * 16 + 4);
    end

    words.delete();
    tag.push_back(tag_now(0));
    pair_words(sector, pos[0], pos[0] + 8, tag[0], words);
    group.push_back(push_sector(words, sector));

    for (int n = 0; n < total; n++) begin
      while (outstanding[sector] >= OUTSTANDING_LIMIT)
        @(negedge clk_core);

      words.delete();
      tag.push_back(tag_now(0));
      pair_words(sector, pos[n + 1], pos[n + 1] + 8, tag[n + 1], words);
      group.push_back(push_sector(words, sector));

      wait_group(group[n]);
      cand0 = cand_word(sector, tag[n], take_id(), pos[n], 0, spare_bits());
      if (n % 4 == 3)
        cand1 = cand_word(sector, tag[n], take_id(), pos[n], 0, spare_bits());
      else
        cand1 = cand_word(sector, tag[n], take_id(), pos[n] + 8, 0, spare_bits());
      outstanding[sector]++;
      pair = send_pair(sector, cand0, cand1, 1'b0);
      if (n < 3)
        wait_cycles(8);
    end
  endtask

  task automatic run_workload();
    config_t     changed;
    logic [31:0] value;
    longint      first;
    longint      last;
    int          count;
    real         mean;
    real         slowest;

    start_up();
    for (int s = 0; s < 8; s++)
      outstanding[s] = 0;

    fork
      for (int s = 0; s < 8; s++) begin
        automatic int sector = s;
        fork
          sector_stream(sector, WORKLOAD_PAIRS + WORKLOAD_EXTRA);
        join_none
      end
    join_none

    // Configuration write under load, once the interval is measured
    wait (pairs_required >= 8 * WORKLOAD_PAIRS);
    changed = cfg_now;
    changed.radius_max = 11'd1100;
    cfg_next = changed;
    cfg_pending = 1'b1;
    wait_cycles(400);
    reg_write(REG_CFG_RADIUS_MAX, 32'(changed.radius_max));
    cfg_now = changed;
    cfg_pending = 1'b0;
    reg_expect(REG_CFG_RADIUS_MAX, 32'(changed.radius_max));

    wait (pairs_required == 8 * (WORKLOAD_PAIRS + WORKLOAD_EXTRA));
    drain_tracks(6000);

    // Interval from the track bursts of each sector
    slowest = 0.0;
    foreach (pair_done[pair]) begin
      done_cycles[pair_sector[pair]].push_back(pair_done[pair]);
    end
    for (int s = 0; s < 8; s++) begin
      done_cycles[s].sort();
      count = 0;
      first = 0;
      last  = 0;
      foreach (done_cycles[s][i]) begin
        if (i >= 3 && i < WORKLOAD_PAIRS) begin
          if (count == 0)
            first = done_cycles[s][i];
          last = done_cycles[s][i];
          count++;
        end
      end
      mean = (count > 1) ? real'(last - first) / real'(count - 1) : 0.0;
      $display("sector %0d pair interval %0.1f cycles over %0d pairs", s, mean, count);
      if (mean > slowest)
        slowest = mean;
    end
    $display("FIGURE pair_interval_cycles %0d", int'(slowest + 0.5));
    if (slowest > 72.0)
      fail($sformatf("pair interval %0.1f cycles exceeds 72", slowest));

    check_counter(REG_CNT_PAIRS, pairs_required, pairs_required, "pairs");
    check_counter(REG_CNT_SHARED_OVERFLOW, overflow_low, overflow_high, "shared overflow");
    check_counter(REG_CNT_STREAM_DROP, 0, 0, "stream drop");
    check_counter(REG_CNT_BANK_DROP, 0, 0, "bank drop");
    check_counter(REG_CNT_CAND_DROP, 0, 0, "candidate drop");
    check_counter(REG_CNT_TRACK_DROP, 0, 0, "track drop");
    check_counter(REG_CNT_SWEEP_DROP, 0, 0, "sweep drop");
    reg_expect(REG_CFG_WINDOW, 32'(cfg_now.window));
    reg_expect(REG_CFG_MIN_VOTES, 32'(cfg_now.min_votes));
    $display("largest track period %0d tracks", largest_burst);
  endtask

  // ==========================================================================
  // Run: registers and ring node
  // ==========================================================================

  task automatic forward_check(input ring_frame_t frame, input ring_frame_t expected, input string what);
    longint      start;
    longint      seen;
    bit          got;
    ring_frame_t out;
    ring_clear();
    send_frame(frame, start);
    ring_drive(1'b0, 1'b0, 8'($urandom));
    wait_frame(40, got, out, seen);
    if (!got)
      fail($sformatf("%0s: frame not forwarded", what));
    else if (out != expected)
      fail($sformatf("%0s: forwarded op %h hop %h address %h data %08h", what, out.op, out.hop,
                     out.address, out.data));
    else if (seen - start != 1)
      fail($sformatf("%0s: forwarded after %0d ring cycles", what, seen - start));
    else
      $display("%0s: forwarded after %0d ring cycles", what, seen - start);
    ring_idle(10);
    ring_clear();
  endtask

  task automatic no_response(input string what);
    bit          got;
    ring_frame_t out;
    longint      seen;
    wait_frame(40, got, out, seen);
    if (got)
      fail($sformatf("%0s: answered with op %h address %h", what, out.op, out.address));
  endtask

  task automatic run_registers();
    ring_frame_t frame;
    ring_frame_t expected;
    logic [7:0]  address;
    logic [31:0] value;
    longint      start;
    bit          got;
    int          pair;
    logic [7:0]  unknown [$] = '{8'h02, 8'h03, 8'h0F, 8'h13, 8'h1F, 8'h28, 8'h30, 8'h7F, 8'h80, 8'hFF};
    logic [7:0]  read_only [$] = '{REG_ID, REG_BX_COUNT, REG_CNT_STREAM_DROP, REG_CNT_SWEEP_DROP,
                                   REG_CNT_BANK_DROP, REG_CNT_CAND_DROP, REG_CNT_TRACK_DROP,
                                   REG_CNT_PAIRS, REG_CNT_SHARED_OVERFLOW};

    start_up();

    // Values after power-up
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, STATUS_RELOAD);
    reg_write(REG_STATUS, STATUS_RELOAD);
    reg_expect(REG_STATUS, 32'h0);
    for (int a = 8'h10; a <= 8'h27; a++) begin
      address = 8'(a);
      if (reg_exists(address) && address != REG_BX_COUNT)
        reg_expect(address, reg_reset(address));
    end
    check_bx_count();

    // Read and write of every configuration field
    for (int i = 0; i < 3; i++) begin
      address = (i == 0) ? REG_CFG_WINDOW : (i == 1) ? REG_CFG_RADIUS_MAX : REG_CFG_MIN_VOTES;
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, reg_mask(address));
      reg_write(address, 32'h0);
      reg_expect(address, 32'h0);
      value = $urandom;
      reg_write(address, value);
      reg_expect(address, value & reg_mask(address));
      reg_write(address, 32'h5555_5555);
      reg_expect(address, 32'h5555_5555 & reg_mask(address));
      reg_write(address, reg_reset(address));
    end
    reg_expect(REG_CFG_WINDOW, 32'(CFG_WINDOW_RESET));
    reg_expect(REG_CFG_RADIUS_MAX, 32'(CFG_RADIUS_MAX_RESET));
    reg_expect(REG_CFG_MIN_VOTES, 32'(CFG_MIN_VOTES_RESET));

    // Errors: unknown addresses and read-only registers
    foreach (unknown[i]) begin
      reg_error(OP_READ, unknown[i]);
      reg_error(OP_WRITE, unknown[i]);
    end
    foreach (read_only[i])
      reg_error(OP_WRITE, read_only[i]);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0);

    // Forwarding
    frame = '{op: OP_READ, hop: 4'h3, address: REG_ID, data: 32'h1234_5678};
    expected = frame;
    expected.hop = 4'h2;
    forward_check(frame, expected, "read request with hop 3");
    frame = '{op: OP_WRITE, hop: 4'h1, address: REG_CFG_WINDOW, data: 32'h3};
    expected = frame;
    expected.hop = 4'h0;
    forward_check(frame, expected, "write request with hop 1");
    reg_expect(REG_CFG_WINDOW, 32'(CFG_WINDOW_RESET));
    frame = '{op: OP_READ_RESP, hop: 4'h0, address: REG_STATUS, data: 32'hCAFE_0001};
    forward_check(frame, frame, "read response");
    frame = '{op: OP_ERROR, hop: 4'h5, address: 8'h44, data: 32'h0};
    forward_check(frame, frame, "error response");
    frame = '{op: OP_WRITE_RESP, hop: 4'hF, address: 8'h10, data: 32'h7};
    forward_check(frame, frame, "write response");
    frame = '{op: 4'h5, hop: 4'h0, address: REG_ID, data: 32'hA5A5_A5A5};
    forward_check(frame, frame, "unknown op 5");
    frame = '{op: 4'h0, hop: 4'h0, address: REG_CFG_WINDOW, data: 32'h1};
    forward_check(frame, frame, "unknown op 0");
    reg_expect(REG_CFG_WINDOW, 32'(CFG_WINDOW_RESET));

    // Truncated frames
    ring_clear();
    frame = '{op: OP_WRITE, hop: 4'h0, address: REG_CFG_MIN_VOTES, data: 32'h21};
    for (int i = 0; i < 4; i++)
      ring_drive(1'b1, i == 0, frame_byte(frame, i));
    ring_idle(1);
    for (int i = 4; i < 6; i++)
      ring_drive(1'b1, 1'b0, frame_byte(frame, i));
    ring_idle(1);
    no_response("frame with valid low inside");
    ring_clear();
    for (int i = 0; i < 3; i++)
      ring_drive(1'b1, i == 0, frame_byte(frame, i));
    frame = '{op: OP_READ, hop: 4'h0, address: REG_ID, data: 32'h0};
    send_frame(frame, start);
    ring_idle(1);
    wait_frame(60, got, expected, start);
    check_response(expected, got, OP_READ_RESP, REG_ID, "read after a frame cut by sof");
    if (got && expected.data != ID_VALUE)
      fail("read after a frame cut by sof returns the wrong data");
    no_response("frame cut by sof");
    reg_expect(REG_CFG_MIN_VOTES, 32'(CFG_MIN_VOTES_RESET));

    // Collision while a core-register request is held
    ring_clear();
    frame = '{op: OP_READ, hop: 4'h0, address: REG_CFG_RADIUS_MAX, data: 32'h0};
    send_frame(frame, start);
    frame = '{op: OP_READ_RESP, hop: 4'h0, address: 8'h66, data: 32'h1111_2222};
    send_frame(frame, start);
    ring_idle(1);
    wait_frame(200, got, expected, start);
    check_response(expected, got, OP_READ_RESP, REG_CFG_RADIUS_MAX, "read held during a collision");
    if (got && expected.data != 32'(CFG_RADIUS_MAX_RESET))
      fail("read held during a collision returns the wrong data");
    no_response("frame dropped by the collision");
    ring_clear();
    reg_expect(REG_STATUS, STATUS_COLLISION);
    reg_write(REG_STATUS, STATUS_RELOAD);
    reg_expect(REG_STATUS, STATUS_COLLISION);
    reg_write(REG_STATUS, STATUS_COLLISION);
    reg_expect(REG_STATUS, 32'h0);

    // Core registers during a core reset
    reg_write(REG_CFG_WINDOW, 32'h9);
    reg_write(REG_CFG_MIN_VOTES, 32'h3);
    rst_core_n = 1'b0;
    mirror_ok = 1'b0;
    ring_idle(12);
    reg_read(REG_STATUS, value);
    if (value != STATUS_CORE_RESET && value != (STATUS_CORE_RESET | STATUS_RELOAD))
      fail($sformatf("STATUS during a core reset reads %08h", value));
    reg_error(OP_READ, REG_CFG_WINDOW);
    reg_error(OP_WRITE, REG_CFG_MIN_VOTES);
    reg_error(OP_READ, REG_BX_COUNT);
    reg_error(OP_READ, REG_CNT_PAIRS);
    reg_expect(REG_ID, ID_VALUE);
    rst_core_n = 1'b1;
    sweep_models();
    cfg_defaults();
    wait_cycles(SWEEP_WAIT);
    pulse_bcr();
    reg_expect(REG_STATUS, STATUS_RELOAD);
    reg_expect(REG_CFG_WINDOW, 32'(CFG_WINDOW_RESET));
    reg_expect(REG_CFG_MIN_VOTES, 32'(CFG_MIN_VOTES_RESET));
    reg_write(REG_STATUS, STATUS_RELOAD);
    reg_expect(REG_STATUS, 32'h0);

    // Counters move with traffic
    pair = send_lone(2, cand_word(2, tag_now(0), take_id(), 300, 1, spare_bits()), 1'b0);
    pair = send_pair(5, cand_word(5, tag_now(0), take_id(), 500, 0, spare_bits()),
                     cand_word(5, tag_now(0), take_id(), 500, 0, spare_bits()), 1'b0);
    drain_tracks(400);
    check_counter(REG_CNT_PAIRS, 2, 2, "pairs");
    check_counter(REG_CNT_SHARED_OVERFLOW, 0, 0, "shared overflow");
    check_bx_count();
  endtask

  // ==========================================================================
  // Run: router
  // ==========================================================================

  task automatic run_router();
    logic [31:0] words [$];
    logic [31:0] word;
    int          group;
    int          pair;
    int          pos;
    int          stream_drops_low;
    int          stream_drops_high;
    int          tube;

    start_up();

    // Order within a stream: three hits per address, the last one wins
    pos = 260;
    for (int i = 0; i < 16; i++) begin
      tube = road_tube_at(pos, 1, i);
      for (int k = 0; k < 3; k++) begin
        word = layer_hit(2, i, tube, (k == 2) ? 100 * i : 2047 - 60 * k, tag_now(0));
        push_hit(i, word, 1'b1, 0);
        push_gap(i, 8);
      end
    end
    wait_streams_empty();

    // A second road while the lanes are shared
    words.delete();
    road_words(2, 700, -2, tag_now(0), -1, 24'hFFFFFF, words);
    void'(push_spread(words, 1'b1));
    wait_streams_empty();
    wait_cycles(48);
    pair = send_pair(2, cand_word(2, tag_now(0), take_id(), pos, 1, spare_bits()),
                     cand_word(2, tag_now(0), take_id(), 700, -2, spare_bits()), 1'b0);
    drain_tracks(600);

    // Full stream queues: eight streams of one half repeat one word each
    for (int i = 0; i < 8; i++) begin
      word = layer_hit(5, 3 * i, road_tube_at(400, 0, 3 * i), 50 + 200 * i, tag_now(0));
      repeat (16)
        push_hit(i, word, 1'b1, 0);
    end
    wait_streams_empty();
    wait_cycles(64);
    pair = send_lone(5, cand_word(5, tag_now(0), take_id(), 400, 0, spare_bits()), 1'b0);
    drain_tracks(400);
    stream_drops_low  = 128 - (32 + 16 + 14);
    stream_drops_high = 128 - (32 + 16 - 14);
    check_counter(REG_CNT_STREAM_DROP, stream_drops_low, stream_drops_high, "stream drop");
    check_counter(REG_CNT_BANK_DROP, 0, 0, "bank drop");

    // Banks 6 and 7 are dropped by the engine
    for (int i = 0; i < 10; i++) begin
      word = stream_word(1, 6 + (i % 2), i % 4, i, 10, tag_now(0));
      push_hit(i, word, 1'b0, 0);
      push_gap(i, 3);
    end
    wait_streams_empty();
    wait_cycles(48);
    check_counter(REG_CNT_BANK_DROP, 10, 10, "bank drop");

    // Full bank queue: both lanes feed bank 4 of one sector every cycle
    repeat (24) begin
      push_hit(0, layer_hit(3, 16, road_tube_at(100, 0, 16), 300, tag_now(0)), 1'b1, 0);
      push_hit(8, layer_hit(3, 17, road_tube_at(100, 0, 17), 900, tag_now(0)), 1'b1, 0);
    end
    wait_streams_empty();
    wait_cycles(64);
    pair = send_lone(3, cand_word(3, tag_now(0), take_id(), 100, 0, spare_bits()), 1'b0);
    drain_tracks(400);
    check_counter(REG_CNT_BANK_DROP, 10 + 10, 10 + 24, "bank drop");
    check_counter(REG_CNT_SWEEP_DROP, 0, 0, "sweep drop");
    check_counter(REG_CNT_PAIRS, pairs_required, pairs_required, "pairs");

    // Hits during the reset sweep are dropped and counted
    core_reset(RESET_MIN_NS);
    wait_cycles(40);
    for (int i = 0; i < 12; i++)
      push_hit(i, layer_hit(4, i, road_tube_at(600, 0, i), 20, 7'(0)), 1'b0, 0);
    for (int i = 0; i < 3; i++)
      push_hit(15, layer_hit(4, 20 + i, road_tube_at(600, 0, 20 + i), 20, 7'(0)), 1'b0, 0);
    wait_cycles(SWEEP_WAIT);
    pulse_bcr();
    pairs_required = 0;
    pair = send_lone(4, cand_word(4, tag_now(0), take_id(), 600, 0, spare_bits()), 1'b0);
    drain_tracks(400);
    check_counter(REG_CNT_SWEEP_DROP, 15, 15, "sweep drop");
    check_counter(REG_CNT_PAIRS, 1, 1, "pairs");
    check_counter(REG_CNT_STREAM_DROP, 0, 0, "stream drop");
    check_counter(REG_CNT_BANK_DROP, 0, 0, "bank drop");
  endtask

  // ==========================================================================
  // Run: dispatcher
  // ==========================================================================

  task automatic run_dispatch();
    logic [31:0] words [$];
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    logic [6:0]  early;
    logic [6:0]  late;
    int          pair;
    int          group;

    start_up();
    wait_cycles(24 * 4);

    // A lone candidate of an earlier crossing ahead of a close pair
    early = tag_now(3);
    late  = tag_now(0);
    words.delete();
    road_words(6, 200, 1, early, -1, 24'hFFFFFF, words);
    pair_words(6, 324, 332, late, words);
    group = push_spread(words, 1'b1);
    wait_group(group);
    first  = cand_word(6, early, take_id(), 200, 1, spare_bits());
    second = cand_word(6, late, take_id(), 324, 0, spare_bits());
    third  = cand_word(6, late, take_id(), 332, 0, spare_bits());
    push_beat(1'b1, first, 1'b0, '0);
    push_beat(1'b1, second, 1'b0, '0);
    push_beat(1'b0, '0, 1'b1, third);
    pair = expect_pair(6, first, '0, 1'b0, 1'b0);
    pair = expect_pair(6, second, third, 1'b1, 1'b0);
    drain_tracks(600);

    // The head pairs with the first later candidate of its crossing
    early = tag_now(2);
    late  = tag_now(0);
    words.delete();
    pair_words(6, 580, 588, early, words);
    road_words(6, 200, 2, late, -1, 24'hFFFFFF, words);
    group = push_spread(words, 1'b1);
    wait_group(group);
    first  = cand_word(6, early, take_id(), 580, 0, spare_bits());
    second = cand_word(6, late, take_id(), 200, 2, spare_bits());
    third  = cand_word(6, early, take_id(), 588, 0, spare_bits());
    push_beat(1'b1, first, 1'b1, second);
    push_beat(1'b1, third, 1'b0, '0);
    pair = expect_pair(6, first, third, 1'b1, 1'b0);
    pair = expect_pair(6, second, '0, 1'b0, 1'b0);
    drain_tracks(600);

    // Partner 14 cycles behind the head is paired
    late = tag_now(0);
    words.delete();
    pair_words(6, 804, 812, late, words);
    group = push_spread(words, 1'b1);
    wait_group(group);
    first  = cand_word(6, late, take_id(), 804, 0, spare_bits());
    second = cand_word(6, late, take_id(), 812, 0, spare_bits());
    push_beat(1'b1, first, 1'b0, '0);
    repeat (13)
      push_beat(1'b0, '0, 1'b0, '0);
    push_beat(1'b1, second, 1'b0, '0);
    pair = expect_pair(6, first, second, 1'b1, 1'b0);
    drain_tracks(600);

    // Partner 36 cycles behind: the head times out and both run alone
    late = tag_now(0);
    words.delete();
    pair_words(6, 132, 140, late, words);
    group = push_spread(words, 1'b1);
    wait_group(group);
    first  = cand_word(6, late, take_id(), 132, 0, spare_bits());
    second = cand_word(6, late, take_id(), 140, 0, spare_bits());
    push_beat(1'b1, first, 1'b0, '0);
    repeat (35)
      push_beat(1'b0, '0, 1'b0, '0);
    push_beat(1'b1, second, 1'b0, '0);
    pair = expect_pair(6, first, '0, 1'b0, 1'b0);
    pair = expect_pair(6, second, '0, 1'b0, 1'b0);
    drain_tracks(600);

    // Same crossing, different sectors, never paired
    late = tag_now(0);
    first  = cand_word(0, late, take_id(), 500, 0, spare_bits());
    second = cand_word(1, late, take_id(), 500, 0, spare_bits());
    push_beat(1'b1, first, 1'b1, second);
    pair = expect_pair(0, first, '0, 1'b0, 1'b0);
    pair = expect_pair(1, second, '0, 1'b0, 1'b0);
    drain_tracks(400);
    check_counter(REG_CNT_CAND_DROP, 0, 0, "candidate drop");

    // Full sector queue: six candidates of different crossings in three cycles
    for (int i = 0; i < 3; i++) begin
      first  = cand_word(7, tag_now(2 * i), take_id(), 100 + 40 * i, 0, spare_bits());
      second = cand_word(7, tag_now(2 * i + 1), take_id(), 120 + 40 * i, 0, spare_bits());
      push_beat(1'b1, first, 1'b1, second);
      if (i < 2) begin
        pair = expect_pair(7, first, '0, 1'b0, 1'b0);
        pair = expect_pair(7, second, '0, 1'b0, 1'b0);
      end
    end
    drain_tracks(800);
    check_counter(REG_CNT_CAND_DROP, 2, 2, "candidate drop");
    first = cand_word(7, tag_now(0), take_id(), 900, -3, spare_bits());
    pair = send_lone(7, first, 1'b0);
    drain_tracks(400);
    check_counter(REG_CNT_PAIRS, pairs_required, pairs_required, "pairs");
    sector_rules();
  endtask

  // ==========================================================================
  // Run: sorter
  // ==========================================================================

  task automatic run_sorter();
    logic [31:0] words [$];
    logic [31:0] pattern [$];
    int          group;
    int          pair;
    int          pos;
    config_t     wide;

    start_up();
    wide = cfg_now;
    wide.window = 5'd31;
    write_config(wide);

    // Empty roads: every sagitta is 0 and the order is by sector and slot.
    // Three groups at phases eight apart, so one fits in a single period.
    for (int g = 0; g < 3; g++) begin
      while (phase_m != 8 * g)
        @(negedge clk_core);
      for (int s = 0; s < 8; s++)
        pair = send_pair(s, cand_word(s, tag_now(0), take_id(), 900, 0, spare_bits()),
                         cand_word(s, tag_now(0), take_id(), 908, 0, spare_bits()), 1'b0);
      drain_tracks(600);
    end
    if (largest_burst < 16)
      fail($sformatf("no period held 16 tracks (largest %0d)", largest_burst));

    // Hits on both roads, the same pattern in sectors 0 and 1
    words.delete();
    road_words(0, 520, 0, tag_now(0), -1, 24'($urandom), pattern);
    road_words(0, 528, 0, tag_now(0), -1, 24'h555555 & 24'($urandom), pattern);
    foreach (pattern[i]) begin
      words.push_back(pattern[i]);
      words.push_back({3'd1, pattern[i][28:0]});
    end
    for (int s = 2; s < 8; s++) begin
      road_words(s, 520, 0, tag_now(0), -1, 24'($urandom), words);
      road_words(s, 528, 0, tag_now(0), -1, 24'h555555 & 24'($urandom), words);
    end
    group = push_spread(words, 1'b1);
    wait_group(group);
    for (int g = 0; g < 3; g++) begin
      while (phase_m != 8 * g)
        @(negedge clk_core);
      for (int s = 0; s < 8; s++)
        pair = send_pair(s, cand_word(s, tag_now(0), take_id(), 520, 0, spare_bits()),
                         cand_word(s, tag_now(0), take_id(), 528, 0, spare_bits()), 1'b0);
      drain_tracks(600);
    end

    // Lone candidates in all sectors at once
    for (int s = 0; s < 8; s += 2) begin
      logic [63:0] first;
      logic [63:0] second;
      first  = cand_word(s, tag_now(0), take_id(), 520, 0, spare_bits());
      second = cand_word(s + 1, tag_now(0), take_id(), 520, 0, spare_bits());
      push_beat(1'b1, first, 1'b1, second);
      pair = expect_pair(s, first, '0, 1'b0, 1'b0);
      pair = expect_pair(s + 1, second, '0, 1'b0, 1'b0);
    end
    drain_tracks(600);

    // Back-to-back pairs in every sector for the largest periods
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 2; k++)
          pair = send_pair(s, cand_word(s, tag_now(0), take_id(), 520 + 8 * k, 0, spare_bits()),
                           cand_word(s, tag_now(0), take_id(), 528 + 8 * k, 0, spare_bits()), 1'b0);
      wait_cycles(140);
    end
    drain_tracks(1200);
    $display("largest track period %0d tracks", largest_burst);
    check_counter(REG_CNT_TRACK_DROP, 0, 0, "track drop");
    check_counter(REG_CNT_CAND_DROP, 0, 0, "candidate drop");
    check_counter(REG_CNT_PAIRS, pairs_required, pairs_required, "pairs");
  endtask

  // ==========================================================================
  // Run: sector clock gates
  // ==========================================================================

  localparam int WAKE_PHASE        = 3;
  localparam int WAKE_LATENCY_LAST = 64;
  localparam int WAKE_LATENCY_NEXT = 87;

  task automatic run_gating();
    logic [31:0] words [$];
    logic [6:0]  tag;
    int          pair;
    int          group;
    int          tube;

    start_up();
    wait_cycles(400);

    // One hit into a sleeping sector must reach its candidate
    tag = tag_now(0);
    tube = road_tube_at(456, 0, 0);
    push_hit(3, layer_hit(3, 0, tube, 640, tag), 1'b1, 0);
    wait_cycles(300);
    pair = send_lone(3, cand_word(3, tag, take_id(), 456, 0, spare_bits()), 1'b0);

    // The lone candidate is the last traffic: its track leaves exactly once
    drain_tracks(400);
    wait_cycles(600);
    check_counter(REG_CNT_PAIRS, 1, 1, "pairs");

    // A hit left in a closed engine would be extended 130 crossings late
    tag = tag_now(0);
    tube = road_tube_at(712, 0, 5);
    push_hit(12, layer_hit(3, 5, tube, 300, tag), 1'b1, 0);
    wait_cycles(130 * 24);
    pair = send_lone(3, cand_word(3, tag_now(0), take_id(), 712, 0, spare_bits()), 1'b0);
    drain_tracks(400);

    // Full roads into sleeping sectors, woken by the candidate alone
    words.delete();
    road_words(1, 333, 1, tag_now(0), -1, 24'hFFFFFF, words);
    pair_words(6, 612, 620, tag_now(0), words);
    group = push_spread(words, 1'b1);
    wait_group(group);
    wait_cycles(200);
    pair = send_lone(1, cand_word(1, tag_now(0), take_id(), 333, 1, spare_bits()), 1'b0);
    wait_cycles(150);
    pair = send_pair(6, cand_word(6, tag_now(0), take_id(), 612, 0, spare_bits()),
                     cand_word(6, tag_now(0), take_id(), 620, 0, spare_bits()), 1'b0);
    drain_tracks(400);
    wait_cycles(600);
    check_counter(REG_CNT_PAIRS, 4, 4, "pairs");
    check_counter(REG_CNT_SHARED_OVERFLOW, overflow_low, overflow_high, "shared overflow");

    // Wake of a sleeping sector, exact to the cycle. A pair sent at phase 3
    // reaches the sorter in the last cycle of a period and one sent at phase 4
    // in the first cycle of the next, so one cycle more or less in the wake
    // moves its tracks by a whole period.
    for (int s = 0; s < 8; s++) begin
      for (int phase = WAKE_PHASE; phase <= WAKE_PHASE + 1; phase++) begin
        int latency;
        int expected;
        wait_cycles(40);
        timed_pair(s, phase, latency);
        expected = (phase == WAKE_PHASE) ? WAKE_LATENCY_LAST : WAKE_LATENCY_NEXT;
        if (latency != expected)
          fail($sformatf("sector %0d woken at phase %0d: tracks after %0d cycles, expected %0d",
                         s, phase, latency, expected));
      end
    end
    check_counter(REG_CNT_PAIRS, 4 + 16, 4 + 16, "pairs");
  endtask

  // Cycles from a pair of empty roads at the pins to its first track
  task automatic timed_pair(input int sector, input int phase, output int latency);
    logic [63:0] first;
    logic [63:0] second;
    longint      sent;
    int          pair;
    do
      @(posedge clk_core);
    while (phase_m != phase);
    first  = cand_word(sector, tag_now(0), take_id(), 100, 0, spare_bits());
    second = cand_word(sector, tag_now(0), take_id(), 600, 0, spare_bits());
    pair = send_pair(sector, first, second, 1'b0);
    sent = cycle;
    while (burst_start <= sent && cycle < sent + 400)
      @(negedge clk_core);
    latency = int'(burst_start - sent);
    drain_tracks(200);
  endtask

  // ==========================================================================
  // Lane order, pairing and filter rules per sector
  // ==========================================================================

  // Lane grants of one sector in exact round-robin order. Every stream of a
  // half sends two hits. The first hit of stream j + 1 and the second hit of
  // stream j write one word, the first rejected by its age, so the word holds
  // the good hit only when stream j + 1 was granted between the two hits of
  // stream j.
  task automatic round_robin_check(input int sector, input int pos);
    logic [31:0] first_hit [16];
    logic [31:0] second_hit [16];
    logic [6:0]  tag;
    logic [6:0]  old_tag;

    tag = tag_now(0);
    old_tag = tag_now(40);

    // Last grant on stream 7 of each half
    for (int h = 0; h < 2; h++)
      push_hit(8 * h + 7, layer_hit(sector, 20 + h, road_tube_at(pos, 0, 20 + h), $urandom_range(0, 2047), tag),
               1'b1, 0);
    wait_streams_empty();
    wait_cycles(8);

    for (int i = 0; i < 16; i++) begin
      if (i % 8 == 0)
        first_hit[i] = layer_hit(sector, 16 + i / 8, road_tube_at(pos, 0, 16 + i / 8), $urandom_range(0, 2047), tag);
      else
        first_hit[i] = layer_hit(sector, i - 1, road_tube_at(pos, 0, i - 1), $urandom_range(0, 2047), old_tag);
      second_hit[i] = layer_hit(sector, i, road_tube_at(pos, 0, i), $urandom_range(0, 2047), tag);
    end

    for (int i = 0; i < 16; i++)
      push_hit(i, first_hit[i], 1'b0, 0);
    for (int i = 0; i < 16; i++)
      push_hit(i, second_hit[i], 1'b0, 0);

    // The model takes the words that must be left in the banks
    for (int i = 0; i < 16; i++) begin
      if (i % 8 == 0)
        em[sector].write_hit({3'b000, first_hit[i][28:0]}, 12'(bx_m));
      em[sector].write_hit({3'b000, second_hit[i][28:0]}, 12'(bx_m));
    end
    wait_streams_empty();
    wait_cycles(48);
  endtask

  // Outside layers read the clamped tube, where a hit in time must be rejected.
  // Layer 0 lies at pos itself and is never outside.
  function automatic void edge_words(input int sector, input int pos, input int slope, input logic [6:0] tag,
                                     inout logic [31:0] words [$]);
    for (int l = 0; l < LAYERS; l++) begin
      if (road_tube_at(pos, slope, l) < 0)
        words.push_back(layer_hit(sector, l, (pos + slope * l < 512) ? 0 : 63, $urandom_range(0, 2047), tag));
      else
        words.push_back(layer_hit(sector, l, road_tube_at(pos, slope, l), $urandom_range(0, 2047), tag));
    end
  endfunction

  // Hits whose minus offset falls in bin 16 of one angle row, with the radius
  // chosen per layer, so that one bin climbs past 8 counts
  function automatic void focused_words(input int sector, input int pos, input int row, input logic [6:0] tag,
                                        inout logic [31:0] words [$]);
    int u;
    int dx;
    int term;
    int radius;
    for (int l = 0; l < LAYERS; l++) begin
      u = pos - ((l % 2 == 1) ? 8 : 0);
      dx = 8 - u % 16;
      term = ((2 * row - (ANGLE_BINS_DEFAULT - 1)) * (2 * l - 23)) >>> 4;
      radius = dx - term;
      if (radius >= 0 && radius <= 7)
        words.push_back(layer_hit(sector, l, u / 16, 256 * radius + $urandom_range(0, 255), tag));
    end
  endfunction

  task automatic sector_rules();
    logic [31:0] words [$];
    logic [63:0] cand [4];
    logic [6:0]  tags [3];
    int          group;
    int          pair;

    // Round-robin order on both lanes of every sector
    for (int s = 0; s < 8; s++)
      round_robin_check(s, 72);
    for (int s = 0; s < 8; s += 2) begin
      cand[0] = cand_word(s, tag_now(0), take_id(), 72, 0, spare_bits());
      cand[1] = cand_word(s + 1, tag_now(0), take_id(), 72, 0, spare_bits());
      push_beat(1'b1, cand[0], 1'b1, cand[1]);
      pair = expect_pair(s, cand[0], '0, 1'b0, 1'b0);
      pair = expect_pair(s + 1, cand[1], '0, 1'b0, 1'b0);
    end
    drain_tracks(800);

    // Alternate layers: slot 0 on even layers, slot 1 on odd ones
    for (int s = 0; s < 8; s++) begin
      tags[0] = tag_now(0);
      tags[1] = tag_now(1);
      tags[2] = tag_now(2);
      words.delete();
      road_words(s, 324, 0, tags[0], -1, 24'h555555, words);
      road_words(s, 332, 0, tags[0], -1, 24'hAAAAAA, words);
      road_words(s, 600, 1, tags[1], -1, 24'hAAAAAA, words);
      road_words(s, 850, -1, tags[2], -1, 24'h555555, words);
      group = push_sector(words, s);
      wait_group(group);

      // Only the fourth candidate carries the head's tag
      cand[0] = cand_word(s, tags[0], take_id(), 324, 0, spare_bits());
      cand[1] = cand_word(s, tags[1], take_id(), 600, 1, spare_bits());
      cand[2] = cand_word(s, tags[2], take_id(), 850, -1, spare_bits());
      cand[3] = cand_word(s, tags[0], take_id(), 332, 0, spare_bits());
      push_beat(1'b1, cand[0], 1'b1, cand[1]);
      push_beat(1'b1, cand[2], 1'b1, cand[3]);
      pair = expect_pair(s, cand[0], cand[3], 1'b1, 1'b0);
      pair = expect_pair(s, cand[1], '0, 1'b0, 1'b0);
      pair = expect_pair(s, cand[2], '0, 1'b0, 1'b0);
      drain_tracks(600);
    end

    // Focused roads, one per slot
    words.delete();
    for (int s = 0; s < 8; s++) begin
      focused_words(s, 640, 4, tag_now(0), words);
      focused_words(s, 320, 1, tag_now(0), words);
    end
    interleave(words);
    group = push_spread(words, 1'b1);
    wait_group(group);
    for (int s = 0; s < 8; s++) begin
      pair = send_pair(s, cand_word(s, tag_now(0), take_id(), 640, 0, spare_bits()),
                       cand_word(s, tag_now(0), take_id(), 320, 0, spare_bits()), 1'b0);
      pair = send_pair(s, cand_word(s, tag_now(0), take_id(), 320, 0, spare_bits()),
                       cand_word(s, tag_now(0), take_id(), 640, 0, spare_bits()), 1'b0);
    end
    drain_tracks(1200);

    // Roads leaving the chamber in both slots: odd layers 1 to 23 below the
    // lower edge, even layers 2 to 22 above the upper edge
    words.delete();
    for (int s = 0; s < 8; s++) begin
      edge_words(s, 1020, 2, tag_now(0), words);
      edge_words(s, 3, 0, tag_now(0), words);
    end
    interleave(words);
    group = push_spread(words, 1'b1);
    wait_group(group);
    for (int s = 0; s < 8; s++) begin
      pair = send_pair(s, cand_word(s, tag_now(0), take_id(), 1020, 2, spare_bits()),
                       cand_word(s, tag_now(0), take_id(), 3, 0, spare_bits()), 1'b0);
      pair = send_pair(s, cand_word(s, tag_now(0), take_id(), 3, 0, spare_bits()),
                       cand_word(s, tag_now(0), take_id(), 1020, 2, spare_bits()), 1'b0);
    end
    drain_tracks(1200);

    check_counter(REG_CNT_CAND_DROP, 2, 2, "candidate drop");
    check_counter(REG_CNT_STREAM_DROP, 0, 0, "stream drop");
    check_counter(REG_CNT_PAIRS, pairs_required, pairs_required, "pairs");
  endtask

  // ==========================================================================
  // Run: long idle over an orbit with scrub wakes
  // ==========================================================================

  task automatic wait_crossing(input int target);
    while (!(bx_m == target && phase_m == 2))
      @(negedge clk_core);
  endtask

  task automatic run_orbit();
    logic [31:0] words [$];
    int          group;
    int          pair;

    start_up();
    scrub_model = 1'b1;

    // Hits that only a missing scrub would keep until the next orbit
    wait_crossing(60);
    words.delete();
    for (int s = 0; s < 8; s++)
      if (s != 5)
        road_words(s, 450, 0, tag_now(0), -1, 24'hFFFFFF, words);
    road_words(5, 230, 1, tag_now(1), -1, 24'hFFFFFF, words);
    interleave(words);
    group = push_spread(words, 1'b1);
    wait_group(group);
    pair = send_lone(5, cand_word(5, tag_now(0), take_id(), 230, 1, spare_bits()), 1'b0);
    drain_tracks(400);
    check_bx_count();

    // Hits just before the orbit boundary, with the BCR at the boundary
    wait_crossing(3558);
    words.delete();
    road_words(4, 610, -1, tag_now(0), -1, 24'hFFFFFF, words);
    group = push_spread(words, 1'b1);
    wait_group(group);
    while (!(bx_m == ORBIT_LENGTH - 1 && phase_m == 22))
      @(negedge clk_core);
    hit_bcr = 1'b1;
    @(negedge clk_core);
    hit_bcr = 1'b0;

    // Candidates after the boundary
    wait_crossing(2);
    pair = send_lone(4, cand_word(4, tag_now(0), take_id(), 610, -1, spare_bits()), 1'b0);
    drain_tracks(400);
    wait_crossing(62);
    for (int s = 0; s < 8; s++)
      if (s != 5)
        pair = send_lone(s, cand_word(s, tag_now(0), take_id(), 450, 0, spare_bits()), 1'b0);
    pair = send_lone(5, cand_word(5, tag_now(0), take_id(), 230, 1, spare_bits()), 1'b0);
    drain_tracks(600);
    check_bx_count();
    check_counter(REG_CNT_PAIRS, 10, 10, "pairs");
  endtask

  // ==========================================================================
  // Scrub passes against hit writes
  // ==========================================================================

  // A BCR sends the count back to 0, which raises a scrub wake at once. Old
  // words are stored 40 crossings into the count before it, so that they
  // stay older than 2,048 crossings for the whole pass that follows, and
  // after the pass the count reaches their crossing again, where a word the
  // pass failed to invalidate votes.
  localparam int RACE_ROUNDS    = 3;
  localparam int HOLD_ROUNDS    = 3;
  localparam int OLD_CROSSING   = 40;
  localparam int NEW_CROSSING   = 10;
  localparam int PROBE_CROSSING = 40;

  // Tubes 7, 15, ..., 63 keep their old words in a race round
  function automatic bit kept_tube(input int tube);
    return tube % 8 == 7;
  endfunction

  // Old words of a hold round on runs of three tubes, 6 to 8, 14 to 16 and
  // so on, so that the runs cross a multiple of 8 in the address
  function automatic bit held_tube(input int tube);
    return tube % 8 == 6 || tube % 8 == 7 || tube % 8 == 0;
  endfunction

  // Race rounds: every tube of layer 0 and the kept tubes of layers 1 to 3.
  // Hold rounds: the held tubes of every layer. One hit a cycle per lane
  // stream, so one hit in three cycles per bank.
  task automatic old_words(input bit hold, input logic [6:0] tag);
    int group;
    group = next_group++;
    group_left[group] = 0;
    for (int s = 0; s < 8; s++) begin
      for (int h = 0; h < 2; h++) begin
        for (int n = 0; n < 4 * 64 * 3; n++) begin
          int j;
          int tube;
          int bank;
          j    = n / 192;
          tube = (n / 3) % 64;
          bank = 3 * h + n % 3;
          if (hold ? held_tube(tube) : (j == 0 || kept_tube(tube)))
            push_hit(s + 8 * h, layer_hit(s, 4 * bank + j, tube, 32 * tube + 4 * bank + j, tag), 1'b1, group);
        end
      end
    end
    wait_group(group);
  endtask

  // New words in four banks per race round. Each lane stream serves two
  // banks in slots of 8 to 10 cycles, one group of eight tubes in address
  // order with the kept tube left as the gap, so a bank takes at most 7 hits
  // in 16 cycles. In layer 0 the slots move faster than a pass over old
  // words and catch up with the scrub pointer from behind. In layers 1 to 3
  // they hold the port while invalidating writes of the kept tubes wait.
  task automatic race_words(input int round, input int offset, input logic [6:0] tag);
    for (int s = 0; s < 8; s++) begin
      for (int h = 0; h < 2; h++) begin
        int stream;
        stream = s + 8 * h;
        push_gap(stream, offset + (s + 3 * h) % 4);
        for (int n = 0; n < 4 * 128; n++) begin
          int j;
          int tube;
          int bank;
          j    = n / 128;
          tube = 8 * ((n / 16) % 8) + n % 8;
          bank = 3 * h + (round + (n / 8) % 2) % 3;
          if (kept_tube(tube))
            push_gap(stream, 1 + $urandom_range(0, 2));
          else
            push_hit(stream, layer_hit(s, 4 * bank + j, tube, 1024 + 16 * tube + 4 * j + bank, tag), 1'b1, 0);
        end
      end
    end
  endtask

  // New words on the other tubes of all six banks in a hold round, in
  // bursts of 8 that hold the port while a run of old words waits for its
  // invalidating writes. The random gaps keep the bursts from locking in
  // step with the pass.
  task automatic hold_words(input logic [6:0] tag);
    for (int s = 0; s < 8; s++) begin
      for (int h = 0; h < 2; h++) begin
        int stream;
        stream = s + 8 * h;
        push_gap(stream, 8 + (s + 3 * h) % 4);
        for (int n = 0; n < 3 * 160; n++) begin
          int slot;
          int bank;
          int index;
          int tube;
          slot  = n / 8;
          bank  = 3 * h + slot % 3;
          index = 8 * (slot / 3) + n % 8;
          tube  = 8 * ((index / 5) % 8) + 1 + index % 5;
          push_hit(stream, layer_hit(s, 4 * bank + index / 40, tube, 1024 + 16 * tube + bank, tag), 1'b1, 0);
          if (n % 8 == 7)
            push_gap(stream, 1 + $urandom_range(0, 2));
        end
      end
    end
  endtask

  // Pairs of level roads, each reading one tube in all 24 layers
  task automatic tube_probes(input int first, input int step, input int pitch, input int pairs,
                             input logic [6:0] tag);
    int pair;
    for (int k = 0; k < pairs; k++) begin
      for (int s = 0; s < 8; s++) begin
        int tube;
        tube = first + pitch * k;
        pair = send_pair(s, cand_word(s, tag, take_id(), 16 * tube + 8, 0, spare_bits()),
                         cand_word(s, tag, take_id(), 16 * (tube + step) + 8, 0, spare_bits()), 1'b0);
      end
      wait_cycles(40);
    end
    drain_tracks(600);
  endtask

  task automatic scrub_rounds();
    int offsets [RACE_ROUNDS] = '{30, 42, 54};

    scrub_model = 1'b1;
    reg_write(REG_CFG_WINDOW, 32'd31);
    cfg_now.window = 5'd31;

    for (int round = 0; round < RACE_ROUNDS + HOLD_ROUNDS; round++) begin
      bit hold;
      hold = round >= RACE_ROUNDS;

      // Old words
      pulse_bcr();
      while (!(bx_m == OLD_CROSSING && phase_m == 2))
        @(negedge clk_core);
      old_words(hold, tag_now(0));

      // Restart, new words during the passes
      pulse_bcr();
      if (hold)
        hold_words(tag_now(0));
      else
        race_words(round, offsets[round], tag_now(0));
      wait_streams_empty();

      // Probes, where old words left valid vote and lost new words are missing
      while (bx_m != PROBE_CROSSING)
        @(negedge clk_core);
      if (hold) begin
        tube_probes(6, 1, 8, 8, tag_now(0));
      end else begin
        tube_probes(7, 8, 16, 4, tag_now(0));
        tube_probes(5, 8, 16, 4, 7'(NEW_CROSSING));
      end
    end
  endtask

  // ==========================================================================
  // Run: bunch-counter reset
  // ==========================================================================

  task automatic fit_check(input int sector, input int pos);
    logic [31:0] words [$];
    int          group;
    int          pair;
    words.delete();
    road_words(sector, pos, 1, tag_now(1), -1, 24'hFFFFFF, words);
    group = push_spread(words, 1'b1);
    wait_group(group);
    pair = send_lone(sector, cand_word(sector, tag_now(0), take_id(), pos, 1, spare_bits()), 1'b0);
    drain_tracks(400);
  endtask

  task automatic run_bcr();
    int phases [$] = '{5, 17, 23, 0, 11};
    int front_end;

    start_up();
    fit_check(0, 100);

    // BCR at several phases of the count
    foreach (phases[i]) begin
      wait_cycles(24 * (3 + i));
      while (phase_m != (phases[i] + 23) % 24)
        @(negedge clk_core);
      pulse_bcr();
      check_bx_count();
      fit_check(i, 200 + 60 * i);
    end

    // Core reset released at several front-end crossings, aligned by the BCR afterwards
    for (int r = 0; r < 3; r++) begin
      core_reset(RESET_MIN_NS + 7.7 * r);
      front_end = 40 + 30 * r;
      wait_cycles(SWEEP_WAIT + 24 * front_end + 5 * r);
      pulse_bcr();
      reg_write(REG_STATUS, STATUS_RELOAD);
      fit_check(5 + r, 300 + 50 * r);
      check_bx_count();
    end
    check_counter(REG_CNT_PAIRS, 1, 1, "pairs");

    // Scrub wakes raised by BCRs
    pairs_required = 0;
    scrub_rounds();
    check_counter(REG_CNT_PAIRS, 1 + pairs_required, 1 + pairs_required, "pairs");
    check_counter(REG_CNT_STREAM_DROP, 0, 0, "stream drop");
    check_counter(REG_CNT_BANK_DROP, 0, 0, "bank drop");
  endtask

  // ==========================================================================
  // Run: resets in mid-traffic
  // ==========================================================================

  bit traffic_on = 1'b0;
  bit traffic_optional = 1'b0;

  // Light background traffic on sectors 0..3
  int round [4];

  task automatic background();
    logic [31:0] words [$];
    int          group;
    int          pair;
    int          sector;
    int          pos;
    while (traffic_on) begin
      sector = $urandom_range(0, 3);
      pos = 64 + 128 * (round[sector] % 7);
      round[sector]++;
      words.delete();
      pair_words(sector, pos, pos + 8, tag_now(0), words);
      group = push_spread(words, 1'b1);
      wait_group(group);
      if (!traffic_on)
        break;
      pair = send_pair(sector, cand_word(sector, tag_now(0), take_id(), pos, 0, spare_bits()),
                       cand_word(sector, tag_now(0), take_id(), pos + 8, 0, spare_bits()), traffic_optional);
      wait_cycles($urandom_range(10, 60));
    end
  endtask

  task automatic random_traffic(input int length);
    logic [31:0] word;
    ring_frame_t frame;
    longint      start;
    ignore_tracks = 1'b1;
    ring_lenient = 1'b1;
    fork
      repeat (length) begin
        for (int i = 0; i < 16; i++)
          if ($urandom_range(0, 3) == 0)
            push_hit(i, $urandom, 1'b0, 0);
        if ($urandom_range(0, 5) == 0)
          push_beat(1'b1, {$urandom, $urandom}, $urandom_range(0, 1), {$urandom, $urandom});
        @(negedge clk_core);
      end
      repeat (length / 200) begin
        frame = ring_frame_t'(48'({$urandom, $urandom}));
        send_frame(frame, start);
      end
    join
  endtask

  task automatic run_resets();
    logic [31:0] value;
    bit          got;
    ring_frame_t response;
    int          pair;
    logic [63:0] cand;
    config_t     changed;

    start_up();
    changed = cfg_now;
    changed.window = 5'd12;
    changed.min_votes = 6'd20;
    write_config(changed);

    traffic_on = 1'b1;
    fork
      background();
    join_none
    wait_cycles(400);

    // Ring reset alone during a core-register read
    fork
      begin
        ring_access(OP_READ, REG_CFG_WINDOW, 32'h0, got, response);
      end
      begin
        ring_idle(8);
        ring_reset(RESET_MIN_NS);
      end
    join
    // A ring access in the first cycle after the reset ends
    ring_clear();
    ring_access(OP_READ, REG_ID, 32'h0, got, response);
    if (got && (response.op != OP_READ_RESP || response.data != ID_VALUE))
      fail("first ring access after the ring reset returns a wrong frame");
    $display("first ring access after the ring reset: %0s", got ? "answered" : "not answered");
    ring_idle(20);
    ring_lenient = 1'b0;
    ring_clear();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_CFG_WINDOW, 32'(changed.window));
    reg_expect(REG_CFG_MIN_VOTES, 32'(changed.min_votes));
    wait_cycles(300);

    // Core reset alone in mid-traffic: tracks already in flight may or may not leave
    foreach (expect_q[i])
      expect_q[i].optional = 1'b1;
    traffic_optional = 1'b1;
    wait_cycles(100);
    rst_core_n = 1'b0;
    mirror_ok = 1'b0;
    traffic_on = 1'b0;
    clear_inputs();

    // Transfers offered during the reset must not be taken
    for (int i = 0; i < 4; i++) begin
      push_hit(i, layer_hit(5, i, road_tube_at(444, 0, i), 10, 7'(0)), 1'b0, 0);
      push_beat(1'b1, cand_word(5, 7'(1), take_id(), 444, 0, spare_bits()), 1'b1,
                cand_word(5, 7'(1), take_id(), 452, 0, spare_bits()));
    end
    #(RESET_MIN_NS);

    // A hit and a candidate in the first cycle after the reset ends
    @(negedge clk_core);
    push_hit(6, layer_hit(6, 0, road_tube_at(800, 0, 0), 10, 7'(0)), 1'b0, 0);
    cand = cand_word(6, 7'(0), take_id(), 800, 0, spare_bits());
    push_beat(1'b1, cand, 1'b0, '0);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    sweep_models();
    cfg_defaults();
    pairs_required = 0;
    bx_m = 10;
    pair = expect_pair(6, cand, '0, 1'b0, 1'b1);
    ring_access(OP_READ, REG_CFG_MIN_VOTES, 32'h0, got, response);
    if (!got)
      fail("no ring response to the first access after the core reset");
    else if (!(response.op == OP_ERROR ||
               (response.op == OP_READ_RESP && response.data == 32'(CFG_MIN_VOTES_RESET))))
      fail($sformatf("first access after the core reset: op %h data %08h", response.op, response.data));
    wait_cycles(SWEEP_WAIT + 100);
    pulse_bcr();
    drain_tracks(600);
    reg_expect(REG_STATUS, STATUS_RELOAD);
    reg_expect(REG_CFG_WINDOW, 32'(CFG_WINDOW_RESET));
    reg_expect(REG_CFG_RADIUS_MAX, 32'(CFG_RADIUS_MAX_RESET));
    reg_expect(REG_CFG_MIN_VOTES, 32'(CFG_MIN_VOTES_RESET));
    check_counter(REG_CNT_PAIRS, 0, 1, "pairs");
    check_counter(REG_CNT_SWEEP_DROP, 0, 1, "sweep drop");
    check_counter(REG_CNT_STREAM_DROP, 0, 0, "stream drop");
    check_counter(REG_CNT_CAND_DROP, 0, 0, "candidate drop");
    reg_write(REG_STATUS, STATUS_RELOAD);
    wait_cycles(100);

    // Traffic again after the reset, exact
    pairs_required = 0;
    traffic_optional = 1'b0;
    traffic_on = 1'b1;
    fork
      background();
    join_none
    wait_cycles(800);
    traffic_on = 1'b0;
    wait_cycles(200);
    wait_streams_empty();
    drain_tracks(800);
    check_counter(REG_CNT_PAIRS, pairs_required, pairs_required + 1, "pairs");

    // Both resets together from a random state, twice
    for (int r = 0; r < 2; r++) begin
      random_traffic(300 + 250 * r);
      #(0.37 * r);
      rst_core_n = 1'b0;
      rst_ring_n = 1'b0;
      mirror_ok = 1'b0;
      #(RESET_MIN_NS);
      rst_core_n = 1'b1;
      rst_ring_n = 1'b1;
      sweep_models();
      cfg_defaults();
      clear_inputs();
      expect_q.delete();
      wait_cycles(60);
      ignore_tracks = 1'b0;
      wait_cycles(SWEEP_WAIT);
      pulse_bcr();
      ring_idle(4);
      ring_lenient = 1'b0;
      rx_q.delete();
      reg_expect(REG_STATUS, STATUS_RELOAD);
      reg_expect(REG_CFG_WINDOW, 32'(CFG_WINDOW_RESET));
      reg_expect(REG_CFG_RADIUS_MAX, 32'(CFG_RADIUS_MAX_RESET));
      reg_expect(REG_CFG_MIN_VOTES, 32'(CFG_MIN_VOTES_RESET));
      for (int a = 8'h21; a <= 8'h27; a++)
        reg_expect(8'(a), 32'h0);
      reg_write(REG_STATUS, STATUS_RELOAD);
      pairs_required = 0;
      fit_check(r + 2, 350);
      check_counter(REG_CNT_PAIRS, 1, 1, "pairs");
    end
  endtask

  // ==========================================================================
  // Run: resets across a ring-to-core transfer
  // ==========================================================================

  task automatic run_handshake();
    ring_frame_t request;
    ring_frame_t response;
    longint      start;
    bit          got;
    logic [31:0] value;
    real         offset_ns;
    realtime     frame_end;
    realtime     reset_start;
    realtime     reset_end;
    logic [4:0]  old_value;
    logic [4:0]  new_value;
    int          answered;

    start_up();
    old_value = 5'b01010;
    new_value = 5'b10101;

    for (int which = 0; which < 2; which++) begin
      answered = 0;
      for (int step = 0; step < 19; step++) begin
        if (which == 0)
          reg_write(REG_CFG_WINDOW, 32'(old_value));
        ring_clear();
        request = '{op: OP_WRITE, hop: 4'h0, address: REG_CFG_WINDOW, data: 32'(new_value)};
        offset_ns = 20.0 * step + 3.1 * (step % 7);
        fork
          begin
            send_frame(request, start);
            frame_end = $realtime;
            ring_drive(1'b0, 1'b0, 8'h00);
            wait_frame(120, got, response, start);
          end
          begin
            #(offset_ns);
            reset_start = $realtime;
            if (which == 0)
              ring_reset(RESET_MIN_NS);
            else
              core_reset(RESET_MIN_NS);
            reset_end = $realtime;
          end
        join
        answered += got;

        if (which == 0) begin
          // The write lands whole or not at all
          ring_idle(8);
          ring_lenient = 1'b0;
          ring_clear();
          reg_read(REG_CFG_WINDOW, value);
          if (value != 32'(old_value) && value != 32'(new_value))
            fail($sformatf("ring reset at %0.1f ns: CFG_WINDOW reads %08h", offset_ns, value));
          if (step % 4 == 0) begin
            reg_expect(REG_CFG_RADIUS_MAX, 32'(CFG_RADIUS_MAX_RESET));
            reg_expect(REG_CFG_MIN_VOTES, 32'(CFG_MIN_VOTES_RESET));
          end
          reg_expect(REG_STATUS, 32'h0);
        end else begin
          // Core reset: an answer always comes. An error leaves the defaults, and a
          // completed write stands only when its frame ended after the reset.
          if (!got)
            fail($sformatf("core reset at %0.1f ns: write never answered", offset_ns));
          else if (!(response.op inside {OP_WRITE_RESP, OP_ERROR}) || response.address != REG_CFG_WINDOW)
            fail($sformatf("core reset at %0.1f ns: response op %h", offset_ns, response.op));
          ring_clear();
          ring_access(OP_READ, REG_CFG_WINDOW, 32'h0, got, response);
          if (!got || !(response.op inside {OP_ERROR, OP_READ_RESP}))
            fail($sformatf("core reset at %0.1f ns: first read after it gives op %h", offset_ns, response.op));
          wait_cycles(SWEEP_WAIT);
          reg_read(REG_CFG_WINDOW, value);
          if (value != 32'(CFG_WINDOW_RESET) && !(value == 32'(new_value) && frame_end > reset_start))
            fail($sformatf("core reset at %0.1f ns: CFG_WINDOW reads %08h", offset_ns, value));
          reg_expect(REG_STATUS, STATUS_RELOAD);
          reg_write(REG_STATUS, STATUS_RELOAD);
          if (value != 32'(CFG_WINDOW_RESET))
            reg_write(REG_CFG_WINDOW, 32'(CFG_WINDOW_RESET));
        end
      end
      $display("%0s reset across a write: %0d of 19 writes answered", (which == 0) ? "ring" : "core", answered);
    end

    pulse_bcr();
    fit_check(3, 400);
  endtask

  // ==========================================================================
  // Run: idle between fills
  // ==========================================================================

  // The window is one scrub period. It opens in the crossing in which the
  // BCR restarts the count at 0, where every sector gets its scrub wake, and
  // closes 1,024 crossings later, as the next wake is raised.
  localparam int IDLE_CROSSINGS = 1024;

  bit idle_watch = 1'b0;
  int idle_track_cycles = 0;
  int idle_ring_cycles = 0;

  always @(negedge clk_core)
    if (idle_watch && trk_valid != 4'b0000)
      idle_track_cycles++;

  always @(negedge clk_ring)
    if (idle_watch && ring_out_valid)
      idle_ring_cycles++;

  task automatic run_idle();
    realtime idle_start;
    realtime idle_end;

    // Start-up without ring traffic
    quiet_pins = 1'b1;
    for (int s = 0; s < 8; s++)
      em[s] = new();
    cfg_defaults();
    #200.0;
    rst_ring_n = 1'b1;
    #13.0;
    rst_core_n = 1'b1;
    wait_cycles(SWEEP_WAIT);
    pulse_bcr();

    // Window
    if (phase_m != 0 || bx_m != 0)
      fail($sformatf("idle window opens at phase %0d of crossing %0d", phase_m, bx_m));
    idle_start = $realtime;
    idle_watch = 1'b1;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    wait_cycles(IDLE_CROSSINGS * CYCLES_PER_CROSSING);
    idle_end = $realtime;
    idle_watch = 1'b0;
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    if (phase_m != 0 || bx_m != IDLE_CROSSINGS)
      fail($sformatf("idle window closes at phase %0d of crossing %0d", phase_m, bx_m));
    if (idle_track_cycles != 0)
      fail($sformatf("tracks in %0d cycles of the idle window", idle_track_cycles));
    if (idle_ring_cycles != 0)
      fail($sformatf("ring output valid in %0d ring cycles of the idle window", idle_ring_cycles));
    if (tracks_seen != 0)
      fail($sformatf("%0d tracks without candidates", tracks_seen));

    // Nothing was counted and the count kept step
    ring_idle(4);
    ring_clear();
    check_bx_count();
    reg_expect(REG_STATUS, STATUS_RELOAD);
    for (int a = 8'h21; a <= 8'h27; a++)
      reg_expect(8'(a), 32'h0);
  endtask

  // ==========================================================================
  // Run: count restarts against the track sorter
  // ==========================================================================

  // Cycles from a pair of empty roads at the pins of a sleeping sector to
  // its tracks in the sorter's input register: 2 of wake, 3 to the engine,
  // EMPTY_READ_PHASE + 13 in the engine and 1 into the register
  localparam int ARRIVAL_ASLEEP   = 43;
  localparam int EMPTY_READ_PHASE = 24;

  // The top transfers a pair 2 cycles after cand_ready rises, through its
  // registered copy and the dispatcher's pin register
  localparam int READY_REACTION   = 2;

  localparam int LATE_SECTOR      = 6;
  localparam int LATE_SPACING     = 13;

  // A restart raises a scrub wake in every sector, which keeps the sectors
  // awake for up to 512 cycles. A case starts only once they sleep again,
  // so that every pair meets the wake latency of ARRIVAL_ASLEEP.
  localparam int RESTART_SETTLE   = 640;

  cand_beat_t beat_plan [longint];
  bit         bcr_plan [longint];

  function automatic void plan_pair(input longint when, input logic [63:0] cand0, input logic [63:0] cand1);
    cand_beat_t beat;
    if (beat_plan.exists(when))
      fail($sformatf("two candidate beats planned in cycle %0d", when));
    beat.valid0 = 1'b1;
    beat.valid1 = 1'b1;
    beat.word0  = cand0;
    beat.word1  = cand1;
    beat_plan[when] = beat;
  endfunction

  // Restart registered in cycle when, which ends the period in progress
  function automatic void plan_restart(input longint when);
    bcr_plan[when] = 1'b1;
  endfunction

  // Each planned beat is queued a quarter cycle after the negedge before its
  // own cycle, clear of the candidate driver, and hit_bcr is driven at the
  // negedge of the cycle before its registered cycle.
  task automatic play_plan();
    longint last;
    longint last_bcr;
    last = 0;
    last_bcr = 0;
    void'(beat_plan.last(last));
    void'(bcr_plan.last(last_bcr));
    if (last_bcr > last)
      last = last_bcr;
    @(negedge clk_core);
    while (cycle <= last) begin
      hit_bcr = bcr_plan.exists(cycle + 1);
      #(core_period_ns / 4.0);
      if (beat_plan.exists(cycle + 1))
        cand_q.push_back(beat_plan[cycle + 1]);
      @(negedge clk_core);
    end
    hit_bcr = 1'b0;
    beat_plan.delete();
    bcr_plan.delete();
  endtask

  function automatic void pair_tracks(input int pair, inout logic [63:0] words [$]);
    foreach (expect_q[i])
      if (expect_q[i].pair == pair)
        words.push_back(expect_q[i].word0);
  endfunction

  // Quiet count and no track pending before the next case
  task automatic restart_settle();
    while (cycle < restart_cycle + RESTART_SETTLE)
      @(negedge clk_core);
    track_leave.delete();
  endtask

  // Hits of the full roads of both slots of each sector
  function automatic void full_roads(input int sectors [$], input logic [6:0] tag, inout logic [31:0] words [$]);
    words.delete();
    foreach (sectors[i]) begin
      road_words(sectors[i], 100, 0, tag, -1, 24'hFFFFFF, words);
      road_words(sectors[i], 600, 0, tag, -1, 24'hFFFFFF, words);
    end
  endfunction

  // Leave cycles against the sort bank model, counted from the restart
  task automatic check_leave(input logic [63:0] words [$], input longint restarted, input string what);
    foreach (words[i]) begin
      if (!leave_model.exists(words[i]))
        fail($sformatf("%0s: the model never sends %0s", what, track_text(words[i])));
      else if (track_leave.exists(words[i]) && track_leave[words[i]] != leave_model[words[i]])
        fail($sformatf("%0s: %0s leaves %0d cycles after the restart, expected %0d", what,
                       track_text(words[i]), track_leave[words[i]] - restarted,
                       leave_model[words[i]] - restarted));
    end
  endtask

  // One restart, registered in phase cut of period P. The early sectors send
  // a pair each whose tracks reach the sorter in phases 6 onward of the
  // period before P. With late_phase 0 or more, sector 6 sends a pair whose
  // tracks reach it in that phase of P, and a second pair 13 cycles later at
  // the pins, which the engine takes as soon as it is ready. The first pair
  // holds late_hits awards when late_hits is not 0.
  task automatic restart_case(input string what, input int cut, input int early [$], input int late_phase,
                              input int late_pos, input int late_hits);
    logic [31:0] words [$];
    logic [63:0] cand0;
    logic [63:0] cand1;
    logic [63:0] early_tracks [$];
    logic [63:0] first_tracks [$];
    logic [63:0] second_tracks [$];
    logic [6:0]  tag;
    longint      period_start;
    longint      restarted;
    longint      first_arrival;
    longint      second_arrival;
    longint      first_pins;
    int          awards;
    int          read_phase;
    int          group;
    int          pair;

    restart_settle();

    // Full roads of the early pairs, so that their sagittas set the order,
    // and shared hits for the awards of the first late pair. The roads of a
    // pair share no address, so the hits change no latency.
    tag = tag_now(0);
    full_roads(early, tag, words);
    for (int l = 0; l < late_hits; l++)
      words.push_back(layer_hit(LATE_SECTOR, 2 * l, road_tube_at(late_pos, 0, 2 * l), $urandom_range(0, 2047), tag));
    if (words.size() > 0) begin
      interleave(words);
      group = push_spread(words, 1'b1);
      wait_group(group);
      wait_cycles(100);
    end

    @(negedge clk_core);
    period_start = cycle + (CYCLES_PER_CROSSING - phase_m) + 3 * CYCLES_PER_CROSSING;
    restarted = period_start + cut + 1;

    // Early pairs
    foreach (early[i]) begin
      cand0 = cand_word(early[i], tag, take_id(), 100, 0, spare_bits());
      cand1 = cand_word(early[i], tag, take_id(), 600, 0, spare_bits());
      plan_pair(period_start - CYCLES_PER_CROSSING + 6 + i - ARRIVAL_ASLEEP, cand0, cand1);
      pair = expect_pair(early[i], cand0, cand1, 1'b1, 1'b0);
      plan_arrival(pair, period_start - CYCLES_PER_CROSSING + 6 + i);
      pair_tracks(pair, early_tracks);
    end

    // Late pairs of one engine at its least interval
    if (late_phase >= 0) begin
      if (late_hits > 0) begin
        cand0 = cand_word(LATE_SECTOR, tag, take_id(), late_pos, 0, spare_bits());
        cand1 = cand_word(LATE_SECTOR, tag, take_id(), late_pos, 0, spare_bits());
      end else begin
        cand0 = cand_word(LATE_SECTOR, tag, take_id(), 100, 0, spare_bits());
        cand1 = cand_word(LATE_SECTOR, tag, take_id(), 600, 0, spare_bits());
      end
      pair = expect_pair(LATE_SECTOR, cand0, cand1, 1'b1, 1'b0);
      pair_tracks(pair, first_tracks);
      awards = em[LATE_SECTOR].awards;
      read_phase = em[LATE_SECTOR].read_phase(cand0, cand1, 1'b1);
      if (awards != late_hits)
        fail($sformatf("%0s: first pair of sector %0d holds %0d awards in the model, %0d planned", what,
                       LATE_SECTOR, awards, late_hits));
      first_arrival = period_start + late_phase;
      first_pins = first_arrival - ARRIVAL_ASLEEP - (read_phase - EMPTY_READ_PHASE) - 3 * awards;
      plan_pair(first_pins, cand0, cand1);
      plan_arrival(pair, first_arrival);

      // Ready after the read phase and the longer of 8 cycles and the awards
      // with 3 cycles, both counted from the first pair's transfer
      second_arrival = first_arrival - 3 * awards + ((3 * awards + 3 > 8) ? 3 * awards + 3 : 8)
                     + READY_REACTION + EMPTY_READ_PHASE;
      cand0 = cand_word(LATE_SECTOR, tag, take_id(), 100, 0, spare_bits());
      cand1 = cand_word(LATE_SECTOR, tag, take_id(), 600, 0, spare_bits());
      plan_pair(first_pins + LATE_SPACING, cand0, cand1);
      pair = expect_pair(LATE_SECTOR, cand0, cand1, 1'b1, 1'b0);
      plan_arrival(pair, second_arrival);
      pair_tracks(pair, second_tracks);
    end

    plan_restart(period_start + cut);
    play_plan();
    drain_tracks(600);
    $display("%0s: count restarted in cycle %0d", what, restarted);

    check_leave(early_tracks, restarted, $sformatf("%0s, early pairs", what));
    if (late_phase >= 0) begin
      check_leave(first_tracks, restarted, $sformatf("%0s, first pair of the cut period", what));
      check_leave(second_tracks, restarted, $sformatf("%0s, second pair", what));
    end
    check_counter(REG_CNT_TRACK_DROP, 0, 0, "track drop");
  endtask

  // One pair of full roads per sector, whose tracks reach the sorter at the
  // given offsets from phase 0 of period P, and restarts registered at the
  // given offsets. Every pair is transferred before the first restart, so
  // its tags extend against the count of P.
  task automatic restart_train(input string what, input int sectors [$], input int arrivals [$],
                               input int restarts [$]);
    logic [31:0] words [$];
    logic [63:0] cand0;
    logic [63:0] cand1;
    logic [63:0] tracks [$];
    logic [6:0]  tag;
    longint      period_start;
    longint      restarted;
    int          group;
    int          pair;

    restart_settle();

    tag = tag_now(0);
    full_roads(sectors, tag, words);
    interleave(words);
    group = push_spread(words, 1'b1);
    wait_group(group);
    wait_cycles(100);

    @(negedge clk_core);
    period_start = cycle + (CYCLES_PER_CROSSING - phase_m) + 3 * CYCLES_PER_CROSSING;
    restarted = period_start + restarts[0] + 1;

    foreach (sectors[i]) begin
      cand0 = cand_word(sectors[i], tag, take_id(), 100, 0, spare_bits());
      cand1 = cand_word(sectors[i], tag, take_id(), 600, 0, spare_bits());
      plan_pair(period_start + arrivals[i] - ARRIVAL_ASLEEP, cand0, cand1);
      pair = expect_pair(sectors[i], cand0, cand1, 1'b1, 1'b0);
      plan_arrival(pair, period_start + arrivals[i]);
      pair_tracks(pair, tracks);
    end
    foreach (restarts[i])
      plan_restart(period_start + restarts[i]);

    play_plan();
    drain_tracks(600);
    $display("%0s: count restarted in cycle %0d", what, restarted);

    check_leave(tracks, restarted, what);
    check_counter(REG_CNT_TRACK_DROP, 0, 0, "track drop");
  endtask

  task automatic run_restart();
    int all_early [$] = '{0, 1, 2, 3, 4, 5, 7};
    int late_phase;

    start_up();

    // One pair, with its burst under way or still waiting at the restart
    restart_case("one pair, restart in phase 19", 19, '{3}, -1, 0, 0);
    restart_case("one pair, restart in phase 18", 18, '{3}, -1, 0, 0);

    // Pairs of sector 6, the first in phase 7 of the cut period
    restart_case("two pairs of one engine, restart in phase 20", 20, '{}, 7, 0, 0);

    // Restart in every phase, with a burst of the period before and both
    // late pairs. From phase 8 on the first late pair holds two awards, so
    // that the second pair's tracks follow 29 cycles later, the least
    // interval of an engine behind the top's reaction to cand_ready. A
    // restart in phases 0 to 4 comes fewer than 6 cycles after the early
    // burst moved at phase 23, so that burst leaves 8 cycles after its move.
    for (int cut = 0; cut < CYCLES_PER_CROSSING; cut++) begin
      if (cut < 8)
        late_phase = (cut < 2) ? 0 : cut - 2;
      else if (cut < 16)
        late_phase = 1;
      else
        late_phase = cut - 14;
      restart_case($sformatf("restart in phase %0d", cut), cut, all_early, late_phase, 16 * (10 + 2 * cut) + 8,
                   (cut < 8) ? 0 : 2);
    end

    // A period cut in phase 10 moves to the empty bank at once, and a second
    // restart 1 to 7 cycles later finds its burst still ranked or waiting
    for (int gap = 1; gap <= 7; gap++)
      restart_train($sformatf("second restart %0d cycles after a move", gap), '{3}, '{8}, '{10, 10 + gap});

    // Sector 3 in phase 8 of P, sector 4 in phase 5 of P + 1, restarts in
    // phase 12 of P + 1 and 2 to 6 cycles later. The period of sector 4
    // waits for the bank until 4 cycles after the first restart, so the
    // second restart comes before, with or after its move. Sector 5 then
    // adds a pair in phase 0 of the first restarted count, which leaves with
    // sector 4 when its period has ended by their move.
    for (int gap = 2; gap <= 6; gap++) begin
      restart_train($sformatf("restarts %0d cycles apart", gap), '{3, 4}, '{8, 29}, '{36, 36 + gap});
      restart_train($sformatf("restarts %0d cycles apart, pair between them", gap), '{3, 4, 5}, '{8, 29, 37},
                    '{36, 36 + gap});
    end

    // Two pairs of sector 6 at 29 cycles, the first in phase 0 of the cut
    // period behind the early burst, which holds its entries longest
    for (int cut = 0; cut < CYCLES_PER_CROSSING; cut++)
      restart_case($sformatf("least interval, restart in phase %0d", cut), cut, all_early, 0, 16 * (10 + 2 * cut) + 8,
                   2);

    check_counter(REG_CNT_TRACK_DROP, 0, 0, "track drop");
    check_counter(REG_CNT_CAND_DROP, 0, 0, "candidate drop");
    check_counter(REG_CNT_PAIRS, pairs_required, pairs_required, "pairs");
    check_bx_count();
  endtask

  // ==========================================================================
  // Run: STATUS.RELOAD across overlapping resets
  // ==========================================================================

  task automatic overlapped_resets(input bit ring_first, input real lag_ns);
    ring_lenient = 1'b1;
    ring_in_valid = 1'b0;
    mirror_ok = 1'b0;
    fork
      begin
        if (ring_first)
          rst_ring_n = 1'b0;
        else
          rst_core_n = 1'b0;
        #(RESET_MIN_NS);
        if (ring_first)
          rst_ring_n = 1'b1;
        else
          rst_core_n = 1'b1;
      end
      begin
        #(lag_ns);
        if (ring_first)
          rst_core_n = 1'b0;
        else
          rst_ring_n = 1'b0;
        #(RESET_MIN_NS);
        if (ring_first)
          rst_core_n = 1'b1;
        else
          rst_ring_n = 1'b1;
      end
    join
    sweep_models();
    cfg_defaults();
  endtask

  task automatic run_reload();
    logic [31:0] value;
    real         lead;

    start_up();
    lead = 0.0;

    // The second reset starts 0 to 90 ns after the first, in both orders
    for (int ring_first = 0; ring_first < 2; ring_first++) begin
      for (int step = 0; step < 10; step++) begin
        reg_write(REG_STATUS, STATUS_RELOAD);
        reg_expect(REG_STATUS, 32'h0);

        // Start at another point of both clock cycles each time
        lead += 7.93;
        if (lead >= 20.0)
          lead -= 20.0;
        #(lead);
        overlapped_resets(ring_first, 10.0 * step);

        wait_cycles(SWEEP_WAIT);
        ring_idle(4);
        ring_lenient = 1'b0;
        rx_q.delete();
        rx_time_q.delete();
        reg_read(REG_STATUS, value);
        if (value != STATUS_RELOAD)
          fail($sformatf("%0s reset %0d ns after the %0s reset: STATUS reads %08h", ring_first ? "core" : "ring",
                         10 * step, ring_first ? "ring" : "core", value));
      end
    end

    // A ring reset alone clears STATUS
    ring_reset(RESET_MIN_NS);
    ring_idle(8);
    ring_lenient = 1'b0;
    rx_q.delete();
    rx_time_q.delete();
    reg_expect(REG_STATUS, 32'h0);
    pulse_bcr();
    fit_check(4, 300);
  endtask

  // ==========================================================================
  // Both resets between two run bodies
  // ==========================================================================

  // The next body starts as from power-up, with the counters and the
  // bench's own tallies at 0
  task automatic power_down();
    wait_cycles(100);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    mirror_ok = 1'b0;
    clear_inputs();
    expect_q.delete();
    pairs_required = 0;
    overflow_low = 0;
    overflow_high = 0;
    largest_burst = 0;
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    fork
      watchdog();
    join_none
    case (test_name)
      "workload":  run_workload();
      "registers": run_registers();
      "router":    run_router();
      "dispatch":  run_dispatch();
      "sorter":    run_sorter();
      "dispatch_sorter": begin
        run_dispatch();
        power_down();
        run_sorter();
      end
      "gating":    run_gating();
      "orbit":     run_orbit();
      "bcr":       run_bcr();
      "resets":    run_resets();
      "handshake": run_handshake();
      "idle":      run_idle();
      "restart":   run_restart();
      "reload":    run_reload();
      default:     fail($sformatf("unknown run %0s", test_name));
    endcase
    finish_run();
  end

endmodule
