// ============================================================================
// sector_engine_tb.sv : self-checking sector engine testbench
// ============================================================================

module sector_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ilion_pkg::*;
  import ilion_model_pkg::*;

  // ==========================================================================
  // Limits and bench constants
  // ==========================================================================

  localparam int LATENCY_LIMIT  = 80;
  localparam int INTERVAL_LIMIT = 72;
  localparam int SWEEP_CYCLES   = 256;
  localparam int SWEEP_SLACK    = 8;
  localparam int DROP_DELAY_MAX = 8;
  localparam int PAIR_GAP       = 4;

  // Latency is the read phase, 3 cycles per award and this fixed part
  localparam int FIXED_LATENCY  = 13;

  // A hit reaches its bank within SETTLE_CYCLES of the pins, and a pair has
  // issued all its reads READ_CYCLES after its transfer. The driver keeps
  // every hit out of that window around each pair that reads the same word,
  // so the model's banks are exact at every read.
  localparam int SETTLE_CYCLES  = 40;
  localparam int READ_CYCLES    = 40;

  // ==========================================================================
  // Clock and pins
  // ==========================================================================

  real period_ns = 1.04;

  logic         clk_core = 1'b0;
  logic         rst_core = 1'b1;
  logic [1:0]   hit_valid = '0;
  logic [63:0]  hit_data = '0;
  logic [1:0]   cand_valid = '0;
  logic [127:0] cand_data = '0;
  logic         cand_ready;
  logic [1:0]   trk_valid;
  logic [127:0] trk_data;
  logic [11:0]  bx_count = '0;
  logic [4:0]   cfg_window = 5'd15;
  logic [10:0]  cfg_radius_max = 11'd2047;
  logic [5:0]   cfg_min_votes = 6'd8;
  logic         scrub_req = 1'b0;
  logic [1:0]   sts_hit_drop;
  logic         sts_pair_done;
  logic         sts_shared_overflow;
  logic         busy;
  logic         hit_ready;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  sector_engine dut (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .hit_valid           (hit_valid),
    .hit_data            (hit_data),
    .cand_valid          (cand_valid),
    .cand_data           (cand_data),
    .cand_ready          (cand_ready),
    .trk_valid           (trk_valid),
    .trk_data            (trk_data),
    .bx_count            (bx_count),
    .cfg_window          (cfg_window),
    .cfg_radius_max      (cfg_radius_max),
    .cfg_min_votes       (cfg_min_votes),
    .scrub_req           (scrub_req),
    .sts_hit_drop        (sts_hit_drop),
    .sts_pair_done       (sts_pair_done),
    .sts_shared_overflow (sts_shared_overflow),
    .busy                (busy),
    .hit_ready           (hit_ready),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned rng_state = 32'h2545_f491;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return rand_range(0, 99) < percent;
  endfunction

  function automatic int wrap_crossing(input int crossing);
    return ((crossing % ORBIT_LENGTH) + ORBIT_LENGTH) % ORBIT_LENGTH;
  endfunction

  // ==========================================================================
  // Word builders
  // ==========================================================================

  function automatic logic [31:0] make_hit(input int bank, input int layer_in_bank, input int tube,
                                           input int radius, input int crossing);
    return {3'd0, 3'(bank), 2'(layer_in_bank), 6'(tube), 11'(radius), 7'(crossing)};
  endfunction

  function automatic logic [63:0] make_cand(input int crossing, input int id, input int pos, input int slope);
    return {3'd0, 7'(crossing), 7'(id), 10'(pos), 8'(slope), 29'd0};
  endfunction

  // ==========================================================================
  // Shared state
  // ==========================================================================

  typedef struct {
    logic [63:0] cand0;
    logic [63:0] cand1;
    bit          has_slot1;
    longint      transfer;
    logic [11:0] bx;
    logic [4:0]  window;
    logic [10:0] radius_max;
    logic [5:0]  min_votes;
    logic [63:0] track0;
    logic [63:0] track1;
    bit          overflow;
    int          read_cycles;
    int          awards;
  } pair_record_t;

  typedef struct {
    logic [63:0] cand0;
    logic [63:0] cand1;
    bit          has_slot1;
    longint      not_before;
    longint      hits_before;
  } pair_request_t;

  typedef struct {
    logic [31:0] word;
    longint      not_before;
  } hit_request_t;

  typedef struct {
    longint first;
    longint last;
  } busy_window_t;

  engine_model   model;
  string         test_name;
  longint        cycle = 0;
  bit            checks_on = 1'b0;
  int            errors = 0;

  // monitor view
  pair_record_t  outstanding[$];
  longint        expected_drop[2][$];
  busy_window_t  busy_need[$];
  longint        last_hit_cycle [BANKS][256];
  longint        read_lock_until [BANKS][256];
  longint        last_reset_cycle = -1000;
  longint        last_transfer_cycle = -1000;
  longint        first_transfer_cycle = -1;
  longint        first_ready_cycle = -1;
  longint        first_hit_ready_cycle = -1;
  int            transfers = 0;
  longint        transfer_cycles[$];
  int            tracks_seen = 0;
  int            overflow_pulses = 0;
  int            drop_pulses[2] = '{0, 0};
  int            drops_expected_total = 0;
  int            drop_delay = -1;
  int            worst_latency = 0;
  logic [63:0]   last_track0 = '0;
  int            hits_at_pins = 0;
  bit            previous_cand_ready = 1'b0;
  bit            previous_hit_ready = 1'b0;
  bit            previous_reset = 1'b0;
  bit            earlier_reset = 1'b0;
  bit            count_drops_only = 1'b0;
  int            bank_hits [BANKS];
  int            bank_recent_hits [BANKS][16];
  int            bank_peak_window [BANKS];
  bit            defer_expectation = 1'b0;
  longint        queue_empty_edge [BANKS];

  // driver view
  pair_request_t pair_queue[$];
  hit_request_t  hit_queue[$];
  longint        driver_lock_until [BANKS][256];
  longint        bank_window_cycle [BANKS][16];
  int            bank_window_count [BANKS][16];
  longint        hits_enqueued = 0;
  longint        hits_sent = 0;
  bit            presenting = 1'b0;
  pair_request_t presented;
  bit            drive_pairs = 1'b1;
  bit            drive_hits = 1'b1;
  bit            rate_limit = 1'b1;
  bit            bx_running = 1'b1;
  bit            clock_stopped = 1'b0;
  bit            quiet_pins = 1'b0;
  int            bx_phase = 0;
  bit            scrub_pending = 1'b0;
  bit            config_on_transfer = 1'b0;
  bit            reset_junk = 1'b0;
  longint        stimulus_waits = 0;

  // filler hits into one bank
  int            filler_bank = -1;
  int            filler_pattern = 0;
  int            filler_sent = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic string track_text(input logic [63:0] track);
    return $sformatf("slot %0d bx %0d sag %0d h %0d k %0d b %0d own %0d awd %0d ovf %0d miss %0d val %0d id %0d",
                     track[60], track[59:48], $signed(track[47:34]), track[33:28], track[27:24],
                     track[23:19], track[18:14], track[13:10], track[9], track[8], track[7], track[6:0]);
  endfunction

  // ==========================================================================
  // Monitor: everything at the pins, sampled at the rising edge
  // ==========================================================================

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (checks_on) begin
      check_outputs();
    end
    take_inputs();
    previous_cand_ready = cand_ready;
    previous_hit_ready = hit_ready;
    earlier_reset = previous_reset;
    previous_reset = rst_core;
  end

  function automatic void check_outputs();
    bit need_busy;

    // tracks and status pulses
    if (trk_valid != 2'b00) begin
      if (outstanding.size() == 0) begin
        fail($sformatf("track with no outstanding pair, trk_valid %b", trk_valid));
      end else begin
        pair_record_t pair;
        int           latency;
        pair = outstanding.pop_front();
        if (defer_expectation) begin
          resolve_probe(pair);
        end
        tracks_seen++;
        last_track0 = trk_data[63:0];
        latency = int'(cycle - pair.transfer);
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        assert (latency <= LATENCY_LIMIT)
        else $error("segment latency %0d cycles over %0d", latency, LATENCY_LIMIT);
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("latency %0d for the pair taken at cycle %0d", latency, pair.transfer));
        end
        if (latency != pair.read_cycles + FIXED_LATENCY + 3 * pair.awards) begin
          fail($sformatf("latency %0d for the pair taken at cycle %0d, expected %0d reads, %0d awards and %0d",
                         latency, pair.transfer, pair.read_cycles, pair.awards, FIXED_LATENCY));
        end
        if (trk_valid != (pair.has_slot1 ? 2'b11 : 2'b01)) begin
          fail($sformatf("trk_valid %b for a pair with slot 1 %0d", trk_valid, pair.has_slot1));
        end
        if (trk_data[63:0] !== pair.track0) begin
          fail($sformatf("slot 0 track of pair taken at %0d\n  seen     %s\n  expected %s", pair.transfer,
                         track_text(trk_data[63:0]), track_text(pair.track0)));
        end
        if (pair.has_slot1 && trk_data[127:64] !== pair.track1) begin
          fail($sformatf("slot 1 track of pair taken at %0d\n  seen     %s\n  expected %s", pair.transfer,
                         track_text(trk_data[127:64]), track_text(pair.track1)));
        end
        if (!sts_pair_done) begin
          fail("sts_pair_done low with trk_valid");
        end
        if (sts_shared_overflow != pair.overflow) begin
          fail($sformatf("sts_shared_overflow %0d, expected %0d", sts_shared_overflow, pair.overflow));
        end
        if (sts_shared_overflow) begin
          overflow_pulses++;
        end
        busy_need.push_back('{cycle, cycle + 2});
      end
    end else if (sts_pair_done || sts_shared_overflow) begin
      fail($sformatf("status pulse without a track: pair_done %0d overflow %0d", sts_pair_done,
                     sts_shared_overflow));
    end

    // drop pulses
    for (int lane = 0; lane < 2; lane++) begin
      if (sts_hit_drop[lane]) begin
        drop_pulses[lane]++;
        busy_need.push_back('{cycle, cycle + 2});
        if (!count_drops_only) begin
          if (expected_drop[lane].size() > 0 && cycle - expected_drop[lane][0] <= DROP_DELAY_MAX) begin
            if (drop_delay < 0) begin
              drop_delay = int'(cycle - expected_drop[lane][0]);
            end else if (cycle - expected_drop[lane][0] != drop_delay) begin
              fail($sformatf("sts_hit_drop[%0d] %0d cycles after its hit, earlier pulses %0d", lane,
                             cycle - expected_drop[lane][0], drop_delay));
            end
            void'(expected_drop[lane].pop_front());
          end else begin
            fail($sformatf("unexpected sts_hit_drop[%0d]", lane));
          end
        end
      end
      if (expected_drop[lane].size() > 0 && cycle - expected_drop[lane][0] > DROP_DELAY_MAX) begin
        fail($sformatf("no sts_hit_drop[%0d] for the hit of cycle %0d", lane, expected_drop[lane][0]));
        void'(expected_drop[lane].pop_front());
      end
    end

    // outputs during reset, allowing for the engine's own reset register
    if (previous_reset && earlier_reset) begin
      if (trk_valid != 0 || sts_hit_drop != 0 || sts_pair_done || sts_shared_overflow || cand_ready || hit_ready) begin
        fail("outputs not cleared by rst_core");
      end
      if (!busy) begin
        fail("busy low during rst_core");
      end
    end

    // reset sweep and hit_ready
    if (!previous_reset) begin
      if (hit_ready && cycle <= last_reset_cycle + SWEEP_CYCLES) begin
        fail($sformatf("hit_ready high %0d cycles after reset", cycle - last_reset_cycle));
      end
      if (!hit_ready && cycle > last_reset_cycle + SWEEP_CYCLES + SWEEP_SLACK) begin
        fail("hit_ready still low after the reset sweep");
      end
      if (previous_hit_ready && !hit_ready) begin
        fail("hit_ready fell without a reset");
      end
      if (cand_ready && !hit_ready) begin
        fail("cand_ready high during the reset sweep");
      end
      if (previous_cand_ready && !cand_ready) begin
        if (cycle - last_transfer_cycle < 2 || cycle - last_transfer_cycle > PAIR_GAP - 1) begin
          fail($sformatf("cand_ready fell %0d cycles after the last transfer", cycle - last_transfer_cycle));
        end
      end
      if (hit_ready && first_hit_ready_cycle < 0) begin
        first_hit_ready_cycle = cycle;
      end
      if (cand_ready && first_ready_cycle < 0) begin
        first_ready_cycle = cycle;
      end
    end

    // busy coverage
    need_busy = 1'b0;
    if (!previous_reset && cycle >= last_reset_cycle + 2 && !hit_ready) begin
      need_busy = 1'b1;
    end
    if (outstanding.size() > 0 && cycle >= outstanding[0].transfer + 2) begin
      need_busy = 1'b1;
    end
    while (busy_need.size() > 0 && busy_need[0].last < cycle) begin
      void'(busy_need.pop_front());
    end
    foreach (busy_need[i]) begin
      if (busy_need[i].first <= cycle && cycle <= busy_need[i].last) begin
        need_busy = 1'b1;
      end
    end
    if (need_busy && !busy) begin
      fail("busy low while the engine holds work");
    end
  endfunction

  // First edge at which a bank queue can be empty again. A hit sampled now is
  // queued at the next edge and the queue gives up one entry a cycle at most.
  // A dropped hit found at least 7 entries, which bounds the estimate when the
  // bench cannot tell drops from accepted hits.
  function automatic longint queue_bound(input longint empty_edge);
    longint bound;
    bound = (empty_edge > cycle + 1 ? empty_edge : cycle + 1) + 1;
    return bound < cycle + 8 ? bound : cycle + 8;
  endfunction

  function automatic void take_inputs();
    if (rst_core) begin
      queue_empty_edge = '{default: 0};
      outstanding.delete();
      expected_drop[0].delete();
      expected_drop[1].delete();
      busy_need.delete();
      model.sweep();
      last_reset_cycle = cycle;
      first_ready_cycle = -1;
      first_hit_ready_cycle = -1;
      if (previous_reset && earlier_reset) begin
        checks_on = 1'b1;
      end
      return;
    end
    if (!checks_on) begin
      return;
    end

    // hits, lane 0 first
    for (int b = 0; b < BANKS; b++) begin
      bank_recent_hits[b][cycle % 16] = 0;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (hit_valid[lane]) begin
        logic [31:0] word;
        int          bank;
        int          address;
        word = hit_data[32 * lane +: 32];
        bank = int'(word[28:26]);
        address = int'(word[25:18]);
        hits_at_pins++;
        if (!hit_ready) begin
          fail("bench sent a hit while hit_ready was low");
        end
        busy_need.push_back('{cycle + 2, cycle + 3});
        if (bank < BANKS) begin
          queue_empty_edge[bank] = queue_bound(queue_empty_edge[bank]);
          busy_need.push_back('{cycle + 2, queue_empty_edge[bank] + 2});
        end
        if (bank >= BANKS) begin
          expected_drop[lane].push_back(cycle);
          drops_expected_total++;
        end else begin
          if (read_lock_until[bank][address] >= cycle) begin
            fail($sformatf("stimulus hazard: hit to bank %0d word %0d during a read", bank, address));
          end
          last_hit_cycle[bank][address] = cycle;
          bank_hits[bank]++;
          bank_recent_hits[bank][cycle % 16]++;
          if (bank_recent_hits[bank].sum() > bank_peak_window[bank]) begin
            bank_peak_window[bank] = bank_recent_hits[bank].sum();
          end
          if (!count_drops_only) begin
            model.write_hit(word, bx_count);
          end
        end
      end
    end

    // pair transfer
    if (cand_valid[0] && cand_ready) begin
      pair_record_t pair;
      pair.cand0 = cand_data[63:0];
      pair.cand1 = cand_data[127:64];
      pair.has_slot1 = cand_valid[1];
      pair.transfer = cycle;
      pair.bx = bx_count;
      pair.window = cfg_window;
      pair.radius_max = cfg_radius_max;
      pair.min_votes = cfg_min_votes;
      for (int slot = 0; slot < (pair.has_slot1 ? 2 : 1); slot++) begin
        for (int layer = 0; layer < LAYERS; layer++) begin
          int address;
          address = road_address(slot == 0 ? pair.cand0 : pair.cand1, layer);
          if (last_hit_cycle[layer / 4][address] > cycle - SETTLE_CYCLES) begin
            fail($sformatf("stimulus hazard: pair reads bank %0d word %0d too soon after a hit", layer / 4, address));
          end
          read_lock_until[layer / 4][address] = cycle + READ_CYCLES;
        end
      end
      pair.read_cycles = model.read_phase(pair.cand0, pair.cand1, pair.has_slot1);
      pair.awards = 0;
      if (!defer_expectation) begin
        model.fit_pair(pair.cand0, pair.cand1, pair.has_slot1, pair.bx, pair.window, pair.radius_max,
                       pair.min_votes, pair.track0, pair.track1, pair.overflow);
        pair.awards = model.awards;
      end
      outstanding.push_back(pair);
      transfers++;
      if (first_transfer_cycle < 0) begin
        first_transfer_cycle = cycle;
      end
      last_transfer_cycle = cycle;
      transfer_cycles.push_back(cycle);
    end

    if (scrub_req) begin
      model.scrub(bx_count);
      busy_need.push_back('{cycle + 2, cycle + 200});
    end
  endfunction

  // Probe pairs of the full-queue run: each slot's road crosses one burst
  // word, and one more owned hit than the model holds shows that the word
  // survived. The model is then brought up to date and the whole track is
  // compared.
  logic [31:0] probe_word[$];
  int          probe_survivors[2] = '{0, 0};
  int          probe_lost[2] = '{0, 0};
  int          probe_lane[$];

  function automatic void resolve_probe(ref pair_record_t pair);
    logic [63:0] seen [2];
    seen[0] = trk_data[63:0];
    seen[1] = trk_data[127:64];
    model.fit_pair(pair.cand0, pair.cand1, pair.has_slot1, pair.bx, pair.window, pair.radius_max,
                   pair.min_votes, pair.track0, pair.track1, pair.overflow);
    for (int slot = 0; slot < (pair.has_slot1 ? 2 : 1); slot++) begin
      logic [31:0] word;
      int          lane;
      int          base;
      word = probe_word.pop_front();
      lane = probe_lane.pop_front();
      base = int'(slot == 0 ? pair.track0[18:14] : pair.track1[18:14]);
      if (int'(seen[slot][18:14]) == base + 1) begin
        model.write_hit(word, pair.bx);
        probe_survivors[lane]++;
      end else begin
        probe_lost[lane]++;
      end
    end
    model.fit_pair(pair.cand0, pair.cand1, pair.has_slot1, pair.bx, pair.window, pair.radius_max,
                   pair.min_votes, pair.track0, pair.track1, pair.overflow);
    pair.awards = model.awards;
  endfunction

  // ==========================================================================
  // Driver: inputs change at the falling edge
  // ==========================================================================

  function automatic bit pair_reads(input pair_request_t pair, input int bank, input int address);
    for (int layer = 4 * bank; layer < 4 * bank + 4; layer++) begin
      if (road_address(pair.cand0, layer) == address) begin
        return 1'b1;
      end
      if (pair.has_slot1 && road_address(pair.cand1, layer) == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A word that a waiting or running pair will read
  function automatic bit word_reserved(input int bank, input int address);
    if (driver_lock_until[bank][address] >= cycle || read_lock_until[bank][address] >= cycle) begin
      return 1'b1;
    end
    if (presenting && pair_reads(presented, bank, address)) begin
      return 1'b1;
    end
    foreach (pair_queue[i]) begin
      if (pair_reads(pair_queue[i], bank, address)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit pair_settled(input pair_request_t pair, input longint when);
    for (int slot = 0; slot < (pair.has_slot1 ? 2 : 1); slot++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        int address;
        address = road_address(slot == 0 ? pair.cand0 : pair.cand1, layer);
        if (last_hit_cycle[layer / 4][address] > when - SETTLE_CYCLES) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void lock_pair(input pair_request_t pair, input longint last_cycle);
    for (int slot = 0; slot < (pair.has_slot1 ? 2 : 1); slot++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        driver_lock_until[layer / 4][road_address(slot == 0 ? pair.cand0 : pair.cand1, layer)] = last_cycle;
      end
    end
  endfunction

  function automatic int bank_recent(input int bank, input longint when);
    int total;
    total = 0;
    for (int i = 0; i < 16; i++) begin
      if (bank_window_cycle[bank][i] > when - 16) begin
        total += bank_window_count[bank][i];
      end
    end
    return total;
  endfunction

  function automatic void bank_note(input int bank, input longint when);
    int slot;
    slot = int'(when % 16);
    if (bank_window_cycle[bank][slot] != when) begin
      bank_window_cycle[bank][slot] = when;
      bank_window_count[bank][slot] = 0;
    end
    bank_window_count[bank][slot]++;
  endfunction

  function automatic bit hit_may_go(input logic [31:0] word, input longint when);
    int bank;
    int address;
    bank = int'(word[28:26]);
    address = int'(word[25:18]);
    if (bank >= BANKS) begin
      return 1'b1;
    end
    if (driver_lock_until[bank][address] >= when || read_lock_until[bank][address] >= when) begin
      return 1'b0;
    end
    if (presenting && pair_reads(presented, bank, address)) begin
      return 1'b0;
    end
    if (rate_limit && (bank_recent(bank, when) >= 8 || bank_window_cycle[bank][when % 16] == when)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] filler_hit();
    int crossing;
    for (int attempt = 0; attempt < 16; attempt++) begin
      int address;
      address = rand_range(0, 255);
      if (!word_reserved(filler_bank, address)) begin
        crossing = int'(bx_count) - rand_range(1, 20);
        return make_hit(filler_bank, address / 64, address % 64, rand_range(0, 2047), crossing);
      end
    end
    return '0;
  endfunction

  function automatic bit filler_due(input longint when);
    if (filler_bank < 0) begin
      return 1'b0;
    end
    if (hit_queue.size() > 0 && int'(hit_queue[0].word[28:26]) == filler_bank) begin
      return 1'b0;
    end
    if (filler_pattern == 0) begin
      return when % 2 == 0;
    end
    return when % 16 < 8;
  endfunction

  always @(negedge clk_core) begin
    drive_cycle();
  end

  function automatic void drive_cycle();
    longint now;
    int     lane;
    now = cycle + 1;

    // crossing count
    if (bx_running) begin
      bx_phase++;
      if (bx_phase == CYCLES_PER_CROSSING) begin
        bx_phase = 0;
        bx_count = 12'(wrap_crossing(int'(bx_count) + 1));
      end
    end

    scrub_req = scrub_pending;
    scrub_pending = 1'b0;

    // pair
    if (presenting && last_transfer_cycle == cycle) begin
      presenting = 1'b0;
      void'(pair_queue.pop_front());
      if (config_on_transfer) begin
        random_config();
      end
    end
    if (presenting && !previous_cand_ready) begin
      presenting = 1'b0;
    end
    if (!presenting && drive_pairs && !rst_core && pair_queue.size() > 0 && previous_cand_ready
        && now - last_transfer_cycle >= PAIR_GAP) begin
      if (pair_queue[0].not_before <= now && hits_sent >= pair_queue[0].hits_before
          && pair_settled(pair_queue[0], now)) begin
        presenting = 1'b1;
        presented = pair_queue[0];
        if (config_on_transfer) begin
          random_config();
        end
      end else begin
        stimulus_waits++;
      end
    end
    if (presenting) begin
      lock_pair(presented, now + READ_CYCLES);
      cand_valid = {presented.has_slot1, 1'b1};
      cand_data = {presented.cand1, presented.cand0};
    end else begin
      cand_valid = 2'b00;
      cand_data = quiet_pins ? '0 : {$urandom, $urandom, $urandom, $urandom};
    end

    // filler hits first, so that their bank runs at the limit
    hit_valid = 2'b00;
    lane = 0;
    while (lane < 1 && drive_hits && previous_hit_ready && !rst_core && filler_due(now)
           && bank_recent(filler_bank, now) < 8) begin
      logic [31:0] word;
      word = filler_hit();
      if (word == '0) begin
        break;
      end
      hit_valid[lane] = 1'b1;
      hit_data[32 * lane +: 32] = word;
      bank_note(filler_bank, now);
      filler_sent++;
      lane++;
    end

    // queued hits, in order
    while (lane < 2 && drive_hits && previous_hit_ready && !rst_core && hit_queue.size() > 0
           && hit_queue[0].not_before <= now && hit_may_go(hit_queue[0].word, now)) begin
      hit_request_t request;
      request = hit_queue.pop_front();
      hit_valid[lane] = 1'b1;
      hit_data[32 * lane +: 32] = request.word;
      if (request.word[28:26] < 3'd6) begin
        bank_note(int'(request.word[28:26]), now);
      end
      hits_sent++;
      lane++;
    end
    for (int i = lane; i < 2; i++) begin
      hit_data[32 * i +: 32] = quiet_pins ? 32'h0 : $urandom;
    end

    // transfers offered during reset must be ignored
    if (rst_core && reset_junk) begin
      hit_valid = 2'b11;
      hit_data = {make_hit(rand_range(0, 5), 0, rand_range(0, 63), 100, int'(bx_count)),
                  make_hit(rand_range(0, 5), 1, rand_range(0, 63), 100, int'(bx_count))};
      cand_valid = 2'b11;
      cand_data = {make_cand(int'(bx_count), 126, rand_range(0, 1023), 0),
                   make_cand(int'(bx_count), 127, rand_range(0, 1023), 0)};
    end
  endfunction

  function automatic void random_config();
    cfg_window = 5'(rand_range(0, 31));
    cfg_radius_max = chance(50) ? 11'd2047 : 11'(rand_range(0, 2047));
    cfg_min_votes = 6'(rand_range(0, 40));
  endfunction

  // ==========================================================================
  // Stimulus generation
  // ==========================================================================

  int next_id = 0;

  function automatic void push_hit(input logic [31:0] word);
    hit_queue.push_back('{word, cycle});
    hits_enqueued++;
  endfunction

  function automatic void push_pair(input logic [63:0] cand0, input logic [63:0] cand1, input bit has_slot1);
    pair_queue.push_back('{cand0, cand1, has_slot1, cycle, hits_enqueued});
  endfunction

  // Hits along a road: radius from the road's distance to the tube centre
  function automatic void road_hits(input logic [63:0] cand, input int crossing, input int efficiency,
                                    input bit avoid_reserved);
    for (int layer = 0; layer < LAYERS; layer++) begin
      int bank;
      int address;
      int radius;
      int age;
      bank = layer / 4;
      address = road_address(cand, layer);
      if (road_outside(cand, layer) || !chance(efficiency)) begin
        continue;
      end
      if (avoid_reserved && word_reserved(bank, address)) begin
        continue;
      end
      radius = road_dx(cand, layer);
      radius = (radius < 0 ? -radius : radius) * 256 + rand_range(0, 255);
      if (radius > 2047 || chance(4)) begin
        radius = rand_range(0, 2047);
      end
      age = chance(8) ? rand_range(16, 40) : rand_range(0, 2);
      push_hit(make_hit(bank, address / 64, address % 64, radius, crossing - age));
    end
  endfunction

  function automatic void noise_hits(input int count, input int crossing);
    for (int i = 0; i < count; i++) begin
      int bank;
      int address;
      bank = chance(6) ? rand_range(6, 7) : rand_range(0, BANKS - 1);
      address = rand_range(0, 255);
      if (bank < BANKS && word_reserved(bank, address)) begin
        continue;
      end
      push_hit(make_hit(bank, address / 64, address % 64, rand_range(0, 2047), crossing - rand_range(0, 40)));
    end
  endfunction

  // One workload pair: lone, close (shared tubes) or apart
  function automatic void make_workload_pair(input int lone_percent);
    int          crossing;
    int          pos0;
    int          slope0;
    int          pos1;
    int          slope1;
    int          kind;
    logic [63:0] cand0;
    logic [63:0] cand1;
    crossing = wrap_crossing(int'(bx_count) - 1);
    pos0 = rand_range(24, 1000);
    slope0 = rand_range(-24, 24);
    if (chance(5)) begin
      slope0 = rand_range(-128, 127);
    end
    kind = rand_range(0, 99);
    if (kind < 50) begin
      pos1 = pos0 + rand_range(-20, 20);
      slope1 = slope0 + rand_range(-2, 2);
    end else begin
      pos1 = rand_range(24, 1000);
      slope1 = rand_range(-24, 24);
    end
    if (pos1 < 0) begin
      pos1 = 0;
    end
    if (pos1 > 1023) begin
      pos1 = 1023;
    end
    if (slope1 > 127) begin
      slope1 = 127;
    end
    if (slope1 < -128) begin
      slope1 = -128;
    end
    cand0 = make_cand(crossing, next_id, pos0, slope0);
    cand1 = make_cand(crossing, next_id + 1, pos1, slope1);
    next_id = (next_id + 2) % 128;
    road_hits(cand0, crossing, 90, 1'b1);
    if (kind >= lone_percent) begin
      road_hits(cand1, crossing, 90, 1'b1);
    end
    noise_hits(rand_range(0, 8), crossing);
    push_pair(cand0, cand1, kind >= lone_percent);
  endfunction

  // ==========================================================================
  // Sequencing tasks (run just after the rising edge)
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk_core);
      #(period_ns * 0.1);
    end
  endtask

  task automatic reset_engine(input int length);
    rst_core = 1'b1;
    wait_cycles(length);
    rst_core = 1'b0;
    wait_cycles(1);
  endtask

  task automatic wait_hit_ready();
    int limit;
    limit = 0;
    while (!hit_ready && limit < SWEEP_CYCLES + 100) begin
      wait_cycles(1);
      limit++;
    end
    if (!hit_ready) begin
      fail("hit_ready never rose");
    end
    wait_cycles(2);
  endtask

  // Until every queued hit and pair has gone and the engine is idle
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((pair_queue.size() > 0 || hit_queue.size() > 0 || presenting || outstanding.size() > 0 || busy)
           && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("engine not idle after %0d cycles: pairs %0d hits %0d outstanding %0d busy %0d",
                     limit, pair_queue.size(), hit_queue.size(), outstanding.size(), busy));
    end
    wait_cycles(4);
  endtask

  task automatic start(input int crossing);
    bx_count = 12'(crossing);
    bx_phase = 0;
    wait_cycles(4);
    reset_engine(8);
    wait_hit_ready();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained pairs as fast as cand_ready allows
  task automatic run_workload(input int pairs, input int lone_percent, input bit print_interval);
    int scrub_timer;
    int generated;
    start(rand_range(0, ORBIT_LENGTH - 1));
    scrub_timer = 0;
    generated = 0;
    while (transfers < pairs) begin
      while (pair_queue.size() < 3 && generated < pairs) begin
        make_workload_pair(lone_percent);
        generated++;
      end
      wait_cycles(1);
      scrub_timer++;
      if (scrub_timer == 1500) begin
        scrub_pending = 1'b1;
        scrub_timer = 0;
      end
    end
    drain(2000);
    if (print_interval) begin
      report_interval(3);
    end
  endtask

  // Mean cycles between transfers, from pair skip + 1 on
  function automatic void report_interval(input int skip);
    int  count;
    real mean;
    int  figure;
    count = transfer_cycles.size() - skip;
    if (count < 2) begin
      fail("too few pairs to measure the interval");
      return;
    end
    mean = real'(transfer_cycles[transfer_cycles.size() - 1] - transfer_cycles[skip]) / real'(count - 1);
    figure = int'($ceil(mean));
    $display("INFO mean pair interval %0.2f cycles over %0d pairs, stimulus waits %0d", mean, count, stimulus_waits);
    $display("FIGURE pair_interval_cycles %0d", figure);
    assert (mean <= INTERVAL_LIMIT)
    else $error("pair interval %0.2f over %0d", mean, INTERVAL_LIMIT);
  endfunction

  // Worst-case read and award patterns, each pair sent three times back to back
  task automatic send_pattern(input logic [63:0] cand0, input logic [63:0] cand1, input bit has_slot1,
                              input int crossing, input int hit_layers);
    for (int slot = 0; slot < (has_slot1 ? 2 : 1); slot++) begin
      logic [63:0] cand;
      cand = slot == 0 ? cand0 : cand1;
      for (int layer = 0; layer < LAYERS; layer++) begin
        int address;
        int radius;
        if (!hit_layers[layer] || road_outside(cand, layer)) begin
          continue;
        end
        address = road_address(cand, layer);
        radius = road_dx(cand, layer);
        radius = (radius < 0 ? -radius : radius) * 256 + 100;
        if (radius > 2047) begin
          radius = 2047;
        end
        push_hit(make_hit(layer / 4, address / 64, address % 64, radius, crossing));
      end
    end
    repeat (3) begin
      push_pair(cand0, cand1, has_slot1);
    end
  endtask

  function automatic int recent_crossing();
    return wrap_crossing(int'(bx_count) - 1);
  endfunction

  task automatic run_worst();
    int crossing;
    start(700);
    cfg_window = 5'd15;

    // banks 1, 3, 5 shared, banks 0, 2, 4 apart
    crossing = recent_crossing();
    send_pattern(make_cand(crossing, 1, 174, 6), make_cand(crossing, 2, 182, 6), 1'b1, crossing, 24'hff_ffff);
    drain(3000);

    // even layers shared, odd layers apart
    crossing = recent_crossing();
    send_pattern(make_cand(crossing, 3, 323, 0), make_cand(crossing, 4, 331, 0), 1'b1, crossing, 24'hff_ffff);
    drain(3000);

    // one road for both slots: 24 shared hits
    crossing = recent_crossing();
    send_pattern(make_cand(crossing, 5, 500, -3), make_cand(crossing, 6, 500, -3), 1'b1, crossing, 24'hff_ffff);
    drain(3000);

    // one road, 13 shared hits
    crossing = recent_crossing();
    send_pattern(make_cand(crossing, 7, 620, 2), make_cand(crossing, 8, 620, 2), 1'b1, crossing, 24'h00_1fff);
    drain(3000);

    // one road, 12 shared hits
    crossing = recent_crossing();
    send_pattern(make_cand(crossing, 9, 88, 1), make_cand(crossing, 10, 88, 1), 1'b1, crossing, 24'h0f_f0f0);
    drain(3000);

    // roads apart
    crossing = recent_crossing();
    send_pattern(make_cand(crossing, 11, 300, 4), make_cand(crossing, 12, 760, -4), 1'b1, crossing, 24'hff_ffff);
    drain(3000);

    // both roads leave the chamber, so their clamped words are shared
    crossing = recent_crossing();
    send_pattern(make_cand(crossing, 13, 1000, 20), make_cand(crossing, 14, 1010, 22), 1'b1, crossing, 24'hff_ffff);
    drain(3000);

    // lone candidate, 24 reads
    crossing = recent_crossing();
    send_pattern(make_cand(crossing, 15, 410, -5), '0, 1'b0, crossing, 24'hff_ffff);
    drain(3000);

    if (overflow_pulses != 6) begin
      fail($sformatf("expected the overflow flag on 6 pairs, seen %0d", overflow_pulses));
    end
  endtask

  // Radius whose upper or lower bin of one hit falls on a chosen row and bin,
  // or -1 when no radius reaches it
  function automatic int aim_radius(input logic [63:0] cand, input int layer, input int row, input int bin,
                                    input bit upper);
    int base;
    base = road_dx(cand, layer) - (((2 * row - (ANGLE_BINS_DEFAULT - 1)) * (2 * layer - 23)) >>> 4);
    for (int r = 0; r < 8; r++) begin
      if ((((upper ? base + r : base - r) + 32) >>> 1) == bin) begin
        return r;
      end
    end
    return -1;
  endfunction

  // A road whose hits put the lone peak on (row, bin) with at least
  // min_votes votes, judged on a copy of the model so that words already
  // stored count too. A level road has a slope of 0, which gives every even
  // layer the same offset and reaches the outer bins. With stale_second the
  // second aimed word is older than the window, so it touches its bins
  // without a vote, and a bin one vote below the peak is enough.
  function automatic bit aim_road(input int row, input int bin, input bit first_upper, input bit alternate,
                                  input bit level_road, input bit stale_second, input int crossing,
                                  input int id, input int min_votes, output logic [63:0] cand,
                                  ref logic [31:0] words[$]);
    for (int attempt = 0; attempt < 60; attempt++) begin
      engine_model trial;
      bit          upper;
      logic [63:0] track0;
      logic [63:0] track1;
      bit          overflow;
      upper = alternate ? first_upper ^ attempt[0] : first_upper;
      cand = make_cand(crossing, id, rand_range(40, 980), level_road ? 0 : rand_range(-6, 6));
      words.delete();
      for (int layer = 0; layer < LAYERS; layer++) begin
        int radius;
        int address;
        int age;
        radius = aim_radius(cand, layer, row, bin, upper);
        if (road_outside(cand, layer) || radius < 0 || !chance(min_votes > 3 ? 100 : 80)) begin
          continue;
        end
        address = road_address(cand, layer);
        age = (stale_second && words.size() == 1) ? 20 : 0;
        words.push_back(make_hit(layer / 4, address / 64, address % 64, 256 * radius + rand_range(0, 255),
                                 crossing - age));
      end
      trial = new model;
      foreach (words[i]) begin
        trial.write_hit(words[i], bx_count);
      end
      trial.fit_pair(cand, '0, 1'b0, bx_count, cfg_window, cfg_radius_max, cfg_min_votes, track0, track1, overflow);
      if (int'(track0[27:24]) == row && int'(track0[23:19]) == bin && int'(track0[33:28]) >= min_votes) begin
        return 1'b1;
      end
      if (stale_second && trial.hist[0][row][bin] >= 2 && trial.hist[0][row][bin] + 1 >= int'(track0[33:28])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit roads_apart(input logic [63:0] cand0, input logic [63:0] cand1);
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (road_address(cand0, layer) == road_address(cand1, layer)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Peaks placed on every reachable bin of every row, in both slots. A lone
  // hit has its peak in row 0, so a peak elsewhere needs hits aimed at it.
  task automatic run_peaks();
    int aimed;
    aimed = 0;
    cfg_window = 5'd15;
    cfg_radius_max = 11'd2047;
    cfg_min_votes = 6'd3;
    for (int row = 0; row < ANGLE_BINS_DEFAULT; row++) begin
      for (int bin = 0; bin < 32; bin++) begin
        logic [31:0] words0[$];
        logic [31:0] words1[$];
        logic [63:0] cand0;
        logic [63:0] cand1;
        int          crossing;
        bit          upper;
        crossing = recent_crossing();
        upper = bin % 2 == 1;
        if (!aim_road(row, bin, upper, 1'b1, 1'b0, 1'b0, crossing, next_id, 3, cand0, words0)) begin
          continue;
        end
        for (int attempt = 0; attempt < 8; attempt++) begin
          if (aim_road(row, bin, !upper, 1'b1, 1'b0, 1'b0, crossing, next_id + 1, 3, cand1, words1) && roads_apart(cand0, cand1)) begin
            foreach (words0[i]) begin
              push_hit(words0[i]);
            end
            foreach (words1[i]) begin
              push_hit(words1[i]);
            end
            push_pair(cand0, cand1, 1'b1);
            drain(3000);
            aimed++;
            break;
          end
        end
        next_id = (next_id + 2) % 128;
      end
    end
    $display("INFO %0d pairs with both peaks placed", aimed);
    if (aimed < 90) begin
      fail("too few placed peaks");
    end

    // One placed road in both slots. Every hit is shared and slot 0 wins
    // every tie, so slot 1 gives back votes at its own peak in each award.
    aimed = 0;
    for (int row = 0; row < ANGLE_BINS_DEFAULT; row++) begin
      for (int bin = 0; bin < 32; bin++) begin
        logic [31:0] words[$];
        logic [63:0] cand;
        logic [63:0] partner;
        if (!aim_road(row, bin, bin % 2 == 0, 1'b1, 1'b0, 1'b0, recent_crossing(), next_id, 3, cand, words)) begin
          continue;
        end
        partner = cand;
        partner[53:47] = 7'(next_id + 1);
        foreach (words[i]) begin
          push_hit(words[i]);
        end
        push_pair(cand, partner, 1'b1);
        drain(3000);
        next_id = (next_id + 2) % 128;
        aimed++;
      end
    end
    $display("INFO %0d shared roads with placed peaks", aimed);
    if (aimed < 90) begin
      fail("too few placed peaks on shared roads");
    end
  endtask

  // Push one placed road in slot 0 or slot 1. Slot 0 of a slot 1 road
  // gets a road apart with no hits, and a shared road puts the same road
  // in both slots.
  task automatic send_placed(input logic [63:0] cand, ref logic [31:0] words[$], input int slot, input bit shared);
    logic [63:0] other;
    foreach (words[w]) begin
      push_hit(words[w]);
    end
    other = cand;
    other[53:47] = 7'(next_id + 1);
    if (slot == 1) begin
      do begin
        other[46:37] = 10'(rand_range(40, 980));
      end while (!roads_apart(cand, other));
      push_pair(other, cand, 1'b1);
    end else begin
      push_pair(cand, other, shared);
    end
    drain(3000);
    next_id = (next_id + 2) % 128;
  endtask

  // Peaks on the outer bins, which only level roads reach, on every bin of
  // the last row through upper bins of slot 1, and on shared roads whose
  // loser steps its row maximum down. A stale word inside a peak touches
  // its bins between two votes.
  task automatic run_edge_peaks();
    int spots [6][3];
    int placed;
    cfg_window = 5'd15;
    cfg_min_votes = 6'd3;
    placed = 0;

    // outer bins with a stale word
    spots = '{'{4, 25, 1}, '{4, 24, 1}, '{4, 10, 0}, '{4, 11, 0}, '{3, 24, 1}, '{5, 9, 0}};
    foreach (spots[i]) begin
      for (int slot = 0; slot < 2; slot++) begin
        logic [31:0] words[$];
        logic [63:0] cand;
        if (aim_road(spots[i][0], spots[i][1], spots[i][2] == 1, 1'b0, 1'b1, 1'b1, recent_crossing(),
                     slot == 0 ? next_id : next_id + 1, 3, cand, words)) begin
          send_placed(cand, words, slot, 1'b0);
          placed++;
        end
      end
    end

    // upper bins of the last row in slot 1
    for (int bin = 0; bin < 64; bin++) begin
      logic [31:0] words[$];
      logic [63:0] cand;
      if (aim_road(ANGLE_BINS_DEFAULT - 1, bin % 32, 1'b1, 1'b0, bin >= 32, 1'b0, recent_crossing(), next_id + 1, 3,
                   cand, words)) begin
        send_placed(cand, words, 1, 1'b0);
        placed++;
      end
    end

    // shared roads, slot 1 losing each award at its own peak
    spots = '{'{3, 17, 0}, '{3, 19, 0}, '{3, 17, 1}, '{3, 19, 1}, '{4, 22, 1}, '{4, 16, 0}};
    for (int i = 0; i < 18; i++) begin
      logic [31:0] words[$];
      logic [63:0] cand;
      if (aim_road(spots[i % 6][0], spots[i % 6][1], spots[i % 6][2] == 1, 1'b1, 1'b0, 1'b0, recent_crossing(), next_id, 8,
                   cand, words)) begin
        send_placed(cand, words, 0, 1'b1);
        placed++;
      end
    end
    $display("INFO %0d placed roads on outer bins and the last row", placed);
    if (placed < 40) begin
      fail("too few placed roads on outer bins");
    end
  endtask

  // Shared hits spread over many bins, so that awards take votes from bins
  // well away from the peak, with slot 1 losing every tie
  task automatic run_award_spread();
    for (int i = 0; i < 48; i++) begin
      int          crossing;
      int          pos;
      int          slope;
      logic [63:0] cand0;
      logic [63:0] cand1;
      crossing = recent_crossing();
      pos = rand_range(60, 960);
      slope = rand_range(-6, 6);
      cand0 = make_cand(crossing, next_id, pos, slope);
      cand1 = make_cand(crossing, next_id + 1, (i % 2 == 0) ? pos : pos + rand_range(1, 12), slope);
      next_id = (next_id + 2) % 128;
      for (int layer = 0; layer < LAYERS; layer++) begin
        int address;
        address = road_address(cand0, layer);
        if (chance(45)) begin
          push_hit(make_hit(layer / 4, address / 64, address % 64, rand_range(0, 2047), crossing));
        end
        if (road_address(cand1, layer) != address && chance(45)) begin
          address = road_address(cand1, layer);
          push_hit(make_hit(layer / 4, address / 64, address % 64, rand_range(0, 2047), crossing));
        end
      end
      push_pair(cand0, cand1, 1'b1);
      drain(3000);
    end
  endtask

  // Slot 1 holds a peak of 17 votes whose lowest hit has radius 0, and slot
  // 0 crosses its road in that layer alone. Slot 0 wins the only award on
  // the tie, so the peak gives back two votes and its row maximum steps down
  // by two with no bin one below, judged on a copy of the model.
  function automatic bit aim_step(input int row, input int crossing, input int id, output logic [63:0] cand0,
                                  output logic [63:0] cand1, ref logic [31:0] words[$]);
    for (int attempt = 0; attempt < 400; attempt++) begin
      engine_model trial;
      logic [63:0] track0;
      logic [63:0] track1;
      bit          overflow;
      bit          one_shared;
      int          bin;
      int          votes;
      int          first;
      int          slope0;
      int          pos0;
      bin = rand_range(6, 24);
      cand1 = make_cand(crossing, id + 1, rand_range(40, 980), rand_range(-6, 6));
      words.delete();
      votes = 0;
      first = -1;
      for (int layer = 0; layer < LAYERS && votes < 17; layer++) begin
        int radius;
        int address;
        radius = aim_radius(cand1, layer, row, bin, chance(50));
        if (road_outside(cand1, layer) || radius < 0 || (first < 0 && radius != 0)
            || (radius == 0 && votes + 2 > 17) || !chance(80)) begin
          continue;
        end
        if (first < 0) begin
          first = layer;
        end
        address = road_address(cand1, layer);
        words.push_back(make_hit(layer / 4, address / 64, address % 64, 256 * radius + rand_range(0, 255), crossing));
        votes += (radius == 0) ? 2 : 1;
      end
      if (votes != 17) begin
        continue;
      end

      slope0 = int'($signed(cand1[36:29])) + (chance(50) ? 24 : -24);
      pos0 = int'(cand1[46:37]) - (slope0 - int'($signed(cand1[36:29]))) * first;
      if (pos0 < 0 || pos0 > 1023) begin
        continue;
      end
      cand0 = make_cand(crossing, id, pos0, slope0);
      one_shared = road_address(cand0, first) == road_address(cand1, first);
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (layer != first && road_address(cand0, layer) == road_address(cand1, layer)) begin
          one_shared = 1'b0;
        end
      end
      if (!one_shared) begin
        continue;
      end

      trial = new model;
      foreach (words[i]) begin
        trial.write_hit(words[i], bx_count);
      end
      trial.fit_pair(cand0, cand1, 1'b1, bx_count, cfg_window, cfg_radius_max, cfg_min_votes, track0, track1, overflow);
      if (trial.awards == 1 && track0[13:10] == 4'd1 && int'(track1[27:24]) == row && track1[33:28] == 6'd15) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic run_step_down();
    int placed;
    cfg_window = 5'd15;
    cfg_radius_max = 11'd2047;
    cfg_min_votes = 6'd3;
    placed = 0;
    for (int i = 0; i < 2 * ANGLE_BINS_DEFAULT; i++) begin
      logic [31:0] words[$];
      logic [63:0] cand0;
      logic [63:0] cand1;
      if (aim_step(i % ANGLE_BINS_DEFAULT, recent_crossing(), next_id, cand0, cand1, words)) begin
        foreach (words[w]) begin
          push_hit(words[w]);
        end
        push_pair(cand0, cand1, 1'b1);
        drain(3000);
        placed++;
      end
      next_id = (next_id + 2) % 128;
    end
    $display("INFO %0d peaks stepped down by two", placed);
    if (placed < ANGLE_BINS_DEFAULT) begin
      fail("too few peaks stepped down by two");
    end
  endtask

  // Idle until the count has passed the orbit end a number of times and
  // reached a crossing, with a scrub request every 1,024 crossings
  task automatic idle_until(input int crossing, input int orbits);
    int wraps;
    wraps = 0;
    while (wraps < orbits || int'(bx_count) != crossing) begin
      wait_cycles(1);
      if (bx_phase == 1) begin
        if (bx_count == 12'd0) begin
          wraps++;
        end
        if (bx_count[9:0] == 10'd0) begin
          scrub_pending = 1'b1;
        end
      end
    end
  endtask

  // R1 stale word after a long idle, then R3 lone candidate as the last traffic
  task automatic run_stale();
    int crossing;
    start(990);
    while (bx_count != 12'd1001) begin
      wait_cycles(1);
    end
    send_pattern(make_cand(1000, 21, 328, 3), '0, 1'b0, 1000, 24'hff_ffff);
    drain(3000);
    if (tracks_seen != 3 || last_track0[18:14] != 5'd24) begin
      fail("first tracks of the stale run missing");
    end

    // the same crossing number one orbit later: the window would alias the old words
    idle_until(1006, 1);
    push_pair(make_cand(1005, 22, 328, 3), '0, 1'b0);
    drain(3000);
    if (last_track0[18:14] != 5'd0) begin
      fail("words older than an orbit voted");
    end

    // again past 4,096 crossings
    idle_until(1006, 1);
    push_pair(make_cand(1005, 23, 328, 3), make_cand(1005, 24, 700, 0), 1'b1);
    drain(3000);
    if (last_track0[18:14] != 5'd0) begin
      fail("words older than two orbits voted");
    end

    // fresh hits still vote, then a lone candidate ends the traffic
    crossing = recent_crossing();
    send_pattern(make_cand(crossing, 25, 328, 3), '0, 1'b0, crossing, 24'h5a_a5a5);
    drain(3000);
    push_pair(make_cand(crossing, 26, 328, 3), '0, 1'b0);
    drain(3000);
    wait_cycles(300);
    if (tracks_seen != transfers || transfers != 9 || sts_pair_done || busy) begin
      fail($sformatf("after the last candidate: tracks %0d transfers %0d busy %0d", tracks_seen, transfers, busy));
    end
  endtask

  // R10 tag extension at several release points and across the orbit end
  // R6 candidates of two crossings on shared tubes
  task automatic tag_case(input int id_base);
    int          crossing;
    logic [63:0] cand;
    int          ages [24];
    ages = '{0, 1, 2, 3, 5, 8, 14, 15, 16, 17, 20, 31, 32, 33, 40, 60, 90, 100, 106, 107, 1, 0, 4, 12};
    while (bx_phase < 4 || bx_phase > 20) begin
      wait_cycles(1);
    end
    crossing = int'(bx_count);
    cand = make_cand(crossing, id_base, rand_range(200, 800), rand_range(-10, 10));
    for (int layer = 0; layer < LAYERS; layer++) begin
      int address;
      if (road_outside(cand, layer)) begin
        continue;
      end
      address = road_address(cand, layer);
      push_hit(make_hit(layer / 4, address / 64, address % 64, 300, crossing - ages[layer]));
    end
    cfg_window = 5'(rand_range(0, 31));
    push_pair(cand, '0, 1'b0);
    drain(3000);
  endtask

  task automatic crossing_pair(input int apart, input int id_base);
    int          crossing0;
    int          crossing1;
    int          pos;
    logic [63:0] cand0;
    logic [63:0] cand1;
    crossing0 = int'(bx_count) - 1;
    crossing1 = crossing0 - apart;
    pos = rand_range(100, 900);
    cand0 = make_cand(crossing0, id_base, pos, 2);
    cand1 = make_cand(crossing1, id_base + 1, pos + rand_range(0, 6), 2);
    for (int layer = 0; layer < LAYERS; layer++) begin
      int address;
      int which;
      address = road_address(cand0, layer);
      which = rand_range(0, 2);
      push_hit(make_hit(layer / 4, address / 64, address % 64, rand_range(0, 2047),
                        (which == 0 ? crossing0 : crossing1) - rand_range(0, 10)));
      address = road_address(cand1, layer);
      if (chance(30)) begin
        push_hit(make_hit(layer / 4, address / 64, address % 64, rand_range(0, 2047), crossing1 - rand_range(0, 4)));
      end
    end
    push_pair(cand0, cand1, 1'b1);
    drain(3000);
  endtask

  task automatic run_crossings();
    int releases [6];
    releases = '{64, 127, 128, 3500, 3563, 2047};
    foreach (releases[i]) begin
      bx_count = 12'(wrap_crossing(releases[i] - 1));
      bx_phase = rand_range(0, 23);
      reset_engine(4 + i);
      wait_hit_ready();
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        tag_case(10 * i + repeat_index);
      end
    end

    // across the orbit end: hits before 3563, candidates after 0
    bx_count = 12'd3540;
    bx_phase = 0;
    reset_engine(4);
    wait_hit_ready();
    while (bx_count != 12'd3563) begin
      wait_cycles(1);
    end
    while (bx_phase < 6) begin
      wait_cycles(1);
    end
    begin
      int          pos;
      int          crossing;
      logic [63:0] cand;
      pos = 440;
      crossing = 3563;
      cand = make_cand(3563, 70, pos, 0);
      for (int layer = 0; layer < LAYERS; layer++) begin
        int address;
        address = road_address(cand, layer);
        push_hit(make_hit(layer / 4, address / 64, address % 64, 256, crossing - layer));
      end
      while (bx_count != 12'd2) begin
        wait_cycles(1);
      end
      cfg_window = 5'd20;
      push_pair(make_cand(3563, 71, pos, 0), make_cand(1, 72, pos + 4, 0), 1'b1);
      push_pair(make_cand(3550, 73, pos, 0), make_cand(3545, 74, pos + 4, 0), 1'b1);
      drain(3000);
    end

    // two crossings sharing tubes
    cfg_window = 5'd15;
    for (int i = 0; i < 12; i++) begin
      crossing_pair((i % 4 == 0) ? 3 : (i % 4 == 1) ? 10 : (i % 4 == 2) ? 20 : 40, 80 + 2 * i);
    end
  endtask

  // R7: one bank at the no-drop rate while pairs run
  task automatic run_bank_rate();
    start(1200);
    filler_pattern = 0;
    filler_bank = 5;
    while (transfers < 20) begin
      while (pair_queue.size() < 3) begin
        make_workload_pair(10);
      end
      wait_cycles(1);
    end
    filler_pattern = 1;
    filler_bank = 0;
    while (transfers < 40) begin
      while (pair_queue.size() < 3) begin
        make_workload_pair(10);
      end
      wait_cycles(1);
    end
    filler_bank = -1;
    drain(3000);
    $display("INFO %0d filler hits; bank 5 took %0d hits, bank 0 %0d, at most %0d and %0d in 16 cycles",
             filler_sent, bank_hits[5], bank_hits[0], bank_peak_window[5], bank_peak_window[0]);
    if (bank_peak_window[5] != 8 || bank_peak_window[0] != 8) begin
      fail("filler bank not held at 8 hits in 16 cycles");
    end
  endtask

  // Scrub against hit writes to the word it is checking. Single hits at a
  // steady spacing drift across the scrub pointer. Bursts of 8 also hold the
  // bank port, so that invalidating writes wait while their word is written.
  task automatic run_scrub_race();
    int old_crossing;
    int new_crossing;
    int spacing [6];
    int burst_step [6];
    spacing = '{2, 3, 4, 16, 16, 16};
    burst_step = '{1, 1, 1, 3, 4, 6};
    start(100);
    cfg_window = 5'd31;
    foreach (spacing[pass]) begin
      longint scrub_cycle;
      int     next_address;
      int     bank;

      // every word of one bank old, banks 3 and 2 in turn
      bank = 3 - pass % 2;
      old_crossing = recent_crossing();
      for (int address = 0; address < 256; address++) begin
        push_hit(make_hit(bank, address / 64, address % 64, 200 + address, old_crossing));
      end
      drain(3000);
      bx_count = 12'(wrap_crossing(int'(bx_count) + 2100));
      wait_cycles(4);

      // new words in address order while the pass runs
      scrub_pending = 1'b1;
      wait_cycles(1);
      scrub_cycle = cycle;
      new_crossing = recent_crossing();
      next_address = 0;
      while (next_address < 256) begin
        if ((cycle - scrub_cycle) % spacing[pass] == 0) begin
          if (burst_step[pass] == 1) begin
            if ((next_address + pass) % 3 != 0) begin
              push_hit(make_hit(bank, next_address / 64, next_address % 64, 100, new_crossing));
            end
          end else begin
            for (int k = -4; k < 4; k++) begin
              int address;
              address = next_address + k;
              if (address >= 0 && address < 256 && (address + pass) % 5 != 0) begin
                push_hit(make_hit(bank, address / 64, address % 64, 100 + k, new_crossing));
              end
            end
          end
          next_address += burst_step[pass];
        end
        wait_cycles(1);
      end
      drain(3000);

      // probe every word of every bank
      for (int tube = 0; tube < 64; tube += 2) begin
        push_pair(make_cand(new_crossing, tube, 16 * tube + 8, 0), make_cand(new_crossing, tube + 1, 16 * tube + 24, 0), 1'b1);
      end
      drain(6000);
    end
    scrub_beside_pairs();
  endtask

  // A pass over old words in every bank while pairs read every bank. The
  // count is then set back by the rest of an orbit, so that an old word the
  // pass failed to invalidate would vote again in the probes.
  task automatic scrub_beside_pairs();
    int old_crossing;
    int probe_crossing;
    old_crossing = recent_crossing();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int address = 0; address < 256; address++) begin
        push_hit(make_hit(bank, address / 64, address % 64, 300 + address, old_crossing));
      end
    end
    drain(6000);
    bx_count = 12'(wrap_crossing(int'(bx_count) + 2100));
    wait_cycles(4);

    scrub_pending = 1'b1;
    wait_cycles(1);
    for (int i = 0; i < 12; i++) begin
      push_pair(make_cand(recent_crossing(), 2 * i, rand_range(0, 1023), rand_range(-20, 20)),
                make_cand(recent_crossing(), 2 * i + 1, rand_range(0, 1023), rand_range(-20, 20)), 1'b1);
    end
    drain(6000);

    bx_count = 12'(wrap_crossing(old_crossing + 4));
    bx_phase = 0;
    wait_cycles(4);
    probe_crossing = recent_crossing();
    for (int tube = 0; tube < 64; tube += 2) begin
      push_pair(make_cand(probe_crossing, tube, 16 * tube + 8, 0), make_cand(probe_crossing, tube + 1, 16 * tube + 24, 0), 1'b1);
    end
    drain(6000);
  endtask

  // Write queue overflow on one bank, survivors found by probes
  task automatic run_queue_full();
    int crossing;
    int burst_cycles [4];
    burst_cycles = '{16, 24, 9, 24};
    start(2500);
    cfg_window = 5'd15;
    cfg_min_votes = 6'd1;
    foreach (burst_cycles[burst]) begin
      int drops_before [2];
      int lost_before [2];
      int lost [2];
      crossing = recent_crossing();
      drops_before = drop_pulses;
      lost_before = probe_lost;

      // The last burst runs beside a pair that reads tubes clear of it. Its
      // bank 2 reads stop the queue, so that a full queue drops lane 0 too.
      if (burst == 3) begin
        push_pair(make_cand(crossing, 124, 16 * 56 + 8, 0), make_cand(crossing, 125, 16 * 60 + 8, 0), 1'b1);
      end

      // two hits a cycle into bank 2, one word per tube, one layer per burst
      rate_limit = 1'b0;
      count_drops_only = 1'b1;
      for (int i = 0; i < 2 * burst_cycles[burst]; i++) begin
        logic [31:0] word;
        word = make_hit(2, burst, i, 256 * (i % 8) + 17 * burst, crossing);
        push_hit(word);
        probe_word.push_back(word);
        probe_lane.push_back(i % 2);
      end
      drain(3000);
      count_drops_only = 1'b0;
      rate_limit = 1'b1;

      // each slot's road crosses one burst word
      defer_expectation = 1'b1;
      for (int i = 0; i < 2 * burst_cycles[burst]; i += 2) begin
        push_pair(make_cand(crossing, i, 16 * i + 8, 0), make_cand(crossing, i + 1, 16 * (i + 1) + 8, 0), 1'b1);
      end
      drain(6000);
      defer_expectation = 1'b0;

      for (int lane = 0; lane < 2; lane++) begin
        lost[lane] = probe_lost[lane] - lost_before[lane];
        if (drop_pulses[lane] - drops_before[lane] != lost[lane]) begin
          fail($sformatf("burst %0d lane %0d: %0d drop pulses, %0d hits missing", burst, lane,
                         drop_pulses[lane] - drops_before[lane], lost[lane]));
        end
      end
      $display("INFO burst of %0d cycles: dropped lane 0 %0d, lane 1 %0d", burst_cycles[burst], lost[0], lost[1]);
      if (lost[0] + lost[1] < burst_cycles[burst] - 8) begin
        fail("fewer drops than a queue of 8 allows");
      end
      if (lost[0] > lost[1]) begin
        fail("lane 0 dropped more hits than lane 1");
      end
      if (burst == 3 && lost[0] == 0) begin
        fail("no lane 0 drop while pair reads held the queue");
      end
    end
  endtask

  // rst_core alone in mid-traffic, at its minimum of 4 cycles and at the top's,
  // then a hit and a pair in the first cycle that each is allowed
  task automatic run_reset();
    int lengths [3];
    int sweep_rise;
    int ready_rise;
    lengths = '{4, 97, 4};
    start(300);
    sweep_rise = int'(first_hit_ready_cycle - last_reset_cycle);
    ready_rise = int'(first_ready_cycle - last_reset_cycle);
    $display("INFO hit_ready %0d and cand_ready %0d cycles after the last reset cycle", sweep_rise, ready_rise);
    reset_junk = 1'b1;
    foreach (lengths[i]) begin
      int          crossing;
      int          target;
      logic [63:0] probe0;
      logic [63:0] probe1;
      longint      release_cycle;

      // words on the probe roads that the sweep must clear
      crossing = recent_crossing();
      probe0 = make_cand(crossing, 100 + i, 600, -2);
      probe1 = make_cand(crossing, 110 + i, 200, 1);
      road_hits(probe0, crossing, 100, 1'b1);
      road_hits(probe1, crossing, 100, 1'b1);

      // traffic with a scrub running
      target = transfers + 3;
      repeat (4) begin
        make_workload_pair(10);
      end
      scrub_pending = 1'b1;
      while (transfers < target || outstanding.size() == 0) begin
        wait_cycles(1);
      end
      wait_cycles(rand_range(0, 20));

      rst_core = 1'b1;
      wait_cycles(lengths[i]);
      rst_core = 1'b0;
      pair_queue.delete();
      hit_queue.delete();
      presenting = 1'b0;
      release_cycle = cycle;
      drive_pairs = 1'b0;
      drive_hits = 1'b0;

      // hit in the first cycle of hit_ready, pair in the first cycle of cand_ready
      while (cycle < release_cycle + (sweep_rise > ready_rise ? sweep_rise : ready_rise)) begin
        @(negedge clk_core);
        #(period_ns * 0.1);
        if (cycle + 1 == release_cycle + sweep_rise) begin
          hit_valid = 2'b01;
          hit_data[31:0] = make_hit(0, 1, 50, 300, crossing);
        end
        if (cycle + 1 == release_cycle + ready_rise) begin
          cand_valid = 2'b11;
          cand_data = {probe1, probe0};
        end
        wait_cycles(1);
      end
      if (first_hit_ready_cycle != release_cycle + sweep_rise || last_hit_cycle[0][64 + 50] != first_hit_ready_cycle) begin
        fail($sformatf("hit in the first cycle of hit_ready not placed: hit_ready from %0d", first_hit_ready_cycle));
      end
      if (first_ready_cycle != release_cycle + ready_rise || last_transfer_cycle != first_ready_cycle) begin
        fail($sformatf("pair in the first cycle of cand_ready not taken: cand_ready from %0d", first_ready_cycle));
      end
      drive_pairs = 1'b1;
      drive_hits = 1'b1;

      // the first-cycle hit must be in its bank
      push_pair(make_cand(crossing, 120 + i, 16 * 50 + 8, 0), '0, 1'b0);
      drain(3000);
    end
    reset_junk = 1'b0;

    // reset again during the sweep
    rst_core = 1'b1;
    wait_cycles(4);
    rst_core = 1'b0;
    wait_cycles(100);
    reset_engine(3);
    wait_hit_ready();
    repeat (6) begin
      make_workload_pair(20);
    end
    drain(3000);
  endtask

  // Configuration changes at every transfer under load
  task automatic run_config();
    start(3000);
    config_on_transfer = 1'b1;
    while (transfers < 40) begin
      while (pair_queue.size() < 3) begin
        make_workload_pair(20);
      end
      wait_cycles(1);
    end
    drain(3000);
    config_on_transfer = 1'b0;
  endtask

  // Idle between fills, over one scrub period from a scrub tick to the next.
  // clk_core stops and starts by the rule of the top's sector gate while the
  // count runs on, and the data pins stay at 0, as the top holds them at idle.
  localparam int IDLE_CROSSINGS = 1024;
  localparam int TRANSFER_HOLD  = 8;
  localparam int CLOSE_DELAY    = 2;

  // A scrub pass reads all 256 words of each bank
  localparam int PASS_CYCLES_MIN = 256;

  task automatic run_idle();
    realtime idle_start;
    int      quiet;
    int      hold;
    bit      pending;
    bit      open_before;
    bit      busy_q;
    bit      send;
    bit      pulse;
    bit      gate_open;
    int      busy_cycles;
    int      edges;

    quiet_pins = 1'b1;
    bx_running = 1'b0;
    start(IDLE_CROSSINGS - 1);
    drain(100);

    // Gate closed, in the crossing of the scrub tick
    @(negedge clk_core);
    #(period_ns * 0.1);
    clock_stopped = 1'b1;
    bx_count = 12'(IDLE_CROSSINGS);
    bx_phase = 0;
    quiet = CLOSE_DELAY;
    hold = 0;
    pending = 1'b0;
    open_before = 1'b0;
    busy_q = 1'b0;
    pulse = 1'b0;
    busy_cycles = 0;
    edges = 0;
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start);

    // One step a cycle, in its low phase: the gate passes the next rising
    // edge when it was open in this cycle.
    repeat (IDLE_CROSSINGS * CYCLES_PER_CROSSING) begin
      gate_open = quiet != CLOSE_DELAY;
      clock_stopped = !gate_open;
      edges += gate_open;
      scrub_req = pulse;
      busy_cycles += busy;

      send = pending && gate_open && open_before;
      pulse = send;
      if (!pending && !busy_q && hold == 0) begin
        quiet = (quiet == CLOSE_DELAY) ? quiet : quiet + 1;
      end else begin
        quiet = 0;
      end
      hold = send ? TRANSFER_HOLD : (hold > 0 ? hold - 1 : 0);
      pending = (bx_phase == 0 && bx_count[9:0] == 10'd0) || (pending && !send);
      open_before = gate_open;
      busy_q = busy;

      #(period_ns);
      bx_phase++;
      if (bx_phase == CYCLES_PER_CROSSING) begin
        bx_phase = 0;
        bx_count = 12'(wrap_crossing(int'(bx_count) + 1));
      end
    end
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    $display("INFO idle: clock ran %0d of %0d cycles, busy in %0d", edges, IDLE_CROSSINGS * CYCLES_PER_CROSSING,
             busy_cycles);

    if (busy_cycles < PASS_CYCLES_MIN) begin
      fail($sformatf("busy in %0d cycles of the idle window, too few for a scrub pass", busy_cycles));
    end
    if (!clock_stopped || busy) begin
      fail("engine still awake at the end of the idle window");
    end
    if (!hit_ready || !cand_ready) begin
      fail($sformatf("hit_ready %0d cand_ready %0d after the idle window", hit_ready, cand_ready));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;
    int watchdog_cycles;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      rng_state = rng_state ^ (unsigned'(seed) * 32'h9e37_79b9);
    end
    model = new();
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 0; a < 256; a++) begin
        last_hit_cycle[b][a] = -1000;
        read_lock_until[b][a] = -1000;
        driver_lock_until[b][a] = -1000;
      end
      for (int i = 0; i < 16; i++) begin
        bank_window_cycle[b][i] = -1000;
        bank_window_count[b][i] = 0;
        bank_recent_hits[b][i] = 0;
      end
      bank_hits[b] = 0;
      bank_peak_window[b] = 0;
    end

    // A stopped clock is held low, as a clock gate holds it
    fork
      forever begin
        #(period_ns / 2.0);
        if (clk_core || !clock_stopped) begin
          clk_core = ~clk_core;
        end
      end
    join_none

    watchdog_cycles = (test_name == "stale") ? 200000 : 40000;
    fork
      begin
        #(period_ns * watchdog_cycles);
        fail("watchdog");
        $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, watchdog_cycles);
        $finish;
      end
    join_none

    case (test_name)
      "workload":   run_workload(80, 12, 1'b1);
      "mixed":      run_workload(60, 40, 1'b0);
      "worst":      begin
        run_worst();
        run_peaks();
        run_edge_peaks();
        run_award_spread();
        run_step_down();
      end
      "stale":      run_stale();
      "crossings":  run_crossings();
      "bank_rate":  run_bank_rate();
      "scrub_race": run_scrub_race();
      "queue_full": run_queue_full();
      "reset":      run_reset();
      "config":     run_config();
      "idle":       run_idle();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (outstanding.size() != 0) begin
      fail($sformatf("%0d pairs without a track", outstanding.size()));
    end
    if (expected_drop[0].size() != 0 || expected_drop[1].size() != 0) begin
      fail("drop pulses missing at the end");
    end
    $display("INFO %s: %0d pairs, %0d tracks, %0d hits, %0d drop pulses (%0d expected for banks 6 and 7), %0d overflow pulses",
             test_name, transfers, tracks_seen, hits_at_pins, drop_pulses[0] + drop_pulses[1],
             drops_expected_total, overflow_pulses);
    if (transfers > 0) begin
      $display("FIGURE segment_latency_cycles %0d", worst_latency);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
