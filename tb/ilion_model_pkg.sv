// ============================================================================
// ilion_model_pkg.sv : sector engine reference model
// ============================================================================

package ilion_model_pkg;

  import ilion_pkg::*;

  // ==========================================================================
  // Tag extension
  // ==========================================================================

  function automatic logic [11:0] extend_tag(input logic [11:0] count, input logic [6:0] tag);
    int c;
    int t;
    int age;
    c = int'(count);
    t = int'(tag);
    age = (c - t) & 127;
    if (age <= c) begin
      return 12'(c - age);
    end
    if (t <= 107) begin
      return 12'(3456 + t);
    end
    return 12'(3328 + t);
  endfunction

  // Crossings from an older crossing to a newer one, across the orbit boundary
  function automatic int crossing_age(input logic [11:0] newer, input logic [11:0] older);
    int age;
    age = int'(newer) - int'(older);
    if (age < 0) begin
      age = age + ORBIT_LENGTH;
    end
    return age;
  endfunction

  // ==========================================================================
  // Road geometry
  // ==========================================================================

  // Road position minus stagger at one layer, in q
  function automatic int road_offset(input logic [63:0] cand, input int layer);
    int pos;
    int slope;
    int stagger;
    pos = int'(cand[46:37]);
    slope = int'($signed(cand[36:29]));
    stagger = (layer % 2 == 1) ? 8 : 0;
    return pos + slope * layer - stagger;
  endfunction

  function automatic bit road_outside(input logic [63:0] cand, input int layer);
    int u;
    u = road_offset(cand, layer);
    return (u < 0) || (u >= 1024);
  endfunction

  function automatic int road_tube(input logic [63:0] cand, input int layer);
    int u;
    u = road_offset(cand, layer);
    if (u < 0) begin
      return 0;
    end
    if (u >= 1024) begin
      return 63;
    end
    return u / 16;
  endfunction

  // SRAM address {layer in bank, tube}; the bank is layer / 4
  function automatic int road_address(input logic [63:0] cand, input int layer);
    return (layer % 4) * 64 + road_tube(cand, layer);
  endfunction

  function automatic int road_dx(input logic [63:0] cand, input int layer);
    if (road_outside(cand, layer)) begin
      return 0;
    end
    return 8 - (road_offset(cand, layer) % 16);
  endfunction

  // ==========================================================================
  // Engine model
  // ==========================================================================

  class engine_model;

    localparam int A = ANGLE_BINS_DEFAULT;
    localparam int BINS = 32;
    localparam int WORDS = 256;

    logic [31:0] bank_word [BANKS][WORDS];

    // Per-pair working state
    int          hist      [2][A][BINS];
    int          bin_plus  [2][LAYERS][A];
    int          bin_minus [2][LAYERS][A];
    bit          accepted  [2][LAYERS];
    bit          owned     [2][LAYERS];
    int          peak_k    [2];
    int          peak_b    [2];
    int          peak_count[2];

    // Awards of the last fitted pair
    int          awards;

    function new();
      sweep();
    endfunction

    function void sweep();
      for (int b = 0; b < BANKS; b++) begin
        for (int a = 0; a < WORDS; a++) begin
          bank_word[b][a] = '0;
        end
      end
    endfunction

    function void write_hit(input logic [31:0] lane_word, input logic [11:0] bx_now);
      int bank;
      int address;
      logic [11:0] crossing;
      bank = int'(lane_word[28:26]);
      if (bank >= BANKS) begin
        return;
      end
      address = int'(lane_word[25:18]);
      crossing = extend_tag(bx_now, lane_word[6:0]);
      bank_word[bank][address] = {1'b1, crossing, lane_word[25:24], lane_word[23:18], lane_word[17:7]};
    endfunction

    function void scrub(input logic [11:0] bx_now);
      for (int b = 0; b < BANKS; b++) begin
        for (int a = 0; a < WORDS; a++) begin
          if (bank_word[b][a][31] && crossing_age(bx_now, bank_word[b][a][30:19]) >= 2048) begin
            bank_word[b][a] = '0;
          end
        end
      end
    endfunction

    function logic [31:0] read_word(input int bank, input int address);
      return bank_word[bank][address];
    endfunction

    // ------------------------------------------------------------------------
    // Histogram functions
    // ------------------------------------------------------------------------

    function void find_peak(input int s);
      peak_k[s] = 0;
      peak_b[s] = 0;
      peak_count[s] = hist[s][0][0];
      for (int k = 0; k < A; k++) begin
        for (int b = 0; b < BINS; b++) begin
          if (hist[s][k][b] > peak_count[s]) begin
            peak_k[s] = k;
            peak_b[s] = b;
            peak_count[s] = hist[s][k][b];
          end
        end
      end
    endfunction

    function void add_votes(input int s, input int layer, input int step);
      for (int k = 0; k < A; k++) begin
        hist[s][k][bin_plus[s][layer][k]] += step;
        hist[s][k][bin_minus[s][layer][k]] += step;
        if (hist[s][k][bin_plus[s][layer][k]] < 0 || hist[s][k][bin_minus[s][layer][k]] < 0) begin
          $error("model: bin decremented below zero, slot %0d layer %0d row %0d", s, layer, k);
          if (hist[s][k][bin_plus[s][layer][k]] < 0) begin
            hist[s][k][bin_plus[s][layer][k]] = 0;
          end
          if (hist[s][k][bin_minus[s][layer][k]] < 0) begin
            hist[s][k][bin_minus[s][layer][k]] = 0;
          end
        end
      end
    endfunction

    function int peak_distance(input int s, input int layer);
      int d_plus;
      int d_minus;
      d_plus = bin_plus[s][layer][peak_k[s]] - peak_b[s];
      d_minus = bin_minus[s][layer][peak_k[s]] - peak_b[s];
      if (d_plus < 0) begin
        d_plus = -d_plus;
      end
      if (d_minus < 0) begin
        d_minus = -d_minus;
      end
      return (d_plus < d_minus) ? d_plus : d_minus;
    endfunction

    function int segment_residual(input int s, input int layer);
      int d_plus;
      int d_minus;
      d_plus = bin_plus[s][layer][peak_k[s]] - peak_b[s];
      d_minus = bin_minus[s][layer][peak_k[s]] - peak_b[s];
      if ((d_plus < 0 ? -d_plus : d_plus) <= (d_minus < 0 ? -d_minus : d_minus)) begin
        return d_plus;
      end
      return d_minus;
    endfunction

    // ------------------------------------------------------------------------
    // Read phase
    // ------------------------------------------------------------------------

    // Bank with most reads left other than skip, ties to the lowest, or -1
    function int choose_bank(input int left [BANKS], input int skip);
      int best;
      best = -1;
      for (int b = 0; b < BANKS; b++) begin
        if (b != skip && left[b] > 0 && (best < 0 || left[b] > left[best])) begin
          best = b;
        end
      end
      return best;
    endfunction

    // Cycles of read issue under the base conflict rule
    function int read_phase(input logic [63:0] cand0, input logic [63:0] cand1, input bit has_slot1);
      int left [2][BANKS];
      int remaining;
      int cycles;
      cycles = 0;
      remaining = 0;
      for (int b = 0; b < BANKS; b++) begin
        left[0][b] = 0;
        left[1][b] = 0;
      end

      // shared words first, one per cycle
      for (int l = 0; l < LAYERS; l++) begin
        if (has_slot1 && road_address(cand0, l) == road_address(cand1, l)) begin
          cycles++;
        end else begin
          left[0][l / 4]++;
          remaining++;
          if (has_slot1) begin
            left[1][l / 4]++;
            remaining++;
          end
        end
      end

      // own words, slot 0 served on a conflict
      while (remaining > 0) begin
        int first [2];
        int second;
        first[0] = choose_bank(left[0], -1);
        first[1] = choose_bank(left[1], -1);
        second = choose_bank(left[1], first[1]);
        if (first[0] >= 0) begin
          left[0][first[0]]--;
          remaining--;
        end
        if (first[1] >= 0 && first[1] != first[0]) begin
          left[1][first[1]]--;
          remaining--;
        end else if (first[1] >= 0 && second >= 0) begin
          left[1][second]--;
          remaining--;
        end
        cycles++;
      end
      return cycles;
    endfunction

    // ------------------------------------------------------------------------
    // One pair
    // ------------------------------------------------------------------------

    function void fit_pair(input logic [63:0] cand0, input logic [63:0] cand1, input bit has_slot1,
                           input logic [11:0] bx_now, input logic [4:0] cfg_window,
                           input logic [10:0] cfg_radius_max, input logic [5:0] cfg_min_votes,
                           output logic [63:0] track0, output logic [63:0] track1, output bit overflow);
      logic [63:0] cand [2];
      logic [11:0] crossing [2];
      int          slots;
      bit          shared_address [LAYERS];
      int          shared_count;
      int          awards_done;
      int          awarded [2];
      int          owned_count [2];
      int          sum [2][3];
      int          count [2][3];
      int          mean [3];
      int          sagitta;
      bit          missing;
      logic [63:0] track [2];
      int          recip [9];

      recip = '{0, 256, 128, 85, 64, 51, 43, 37, 32};
      cand[0] = cand0;
      cand[1] = cand1;
      slots = has_slot1 ? 2 : 1;

      // Filter and tangent offsets
      for (int s = 0; s < 2; s++) begin
        crossing[s] = extend_tag(bx_now, cand[s][60:54]);
        awarded[s] = 0;
        for (int k = 0; k < A; k++) begin
          for (int b = 0; b < BINS; b++) begin
            hist[s][k][b] = 0;
          end
        end
        for (int l = 0; l < LAYERS; l++) begin
          logic [31:0] word;
          int          radius;
          int          dx;
          accepted[s][l] = 1'b0;
          owned[s][l] = 1'b0;
          for (int k = 0; k < A; k++) begin
            bin_plus[s][l][k] = 0;
            bin_minus[s][l][k] = 0;
          end
          if (s < slots) begin
            word = bank_word[l / 4][road_address(cand[s], l)];
            radius = int'(word[10:0]);
            accepted[s][l] = !road_outside(cand[s], l) && word[31]
                             && crossing_age(crossing[s], word[30:19]) <= int'(cfg_window)
                             && radius <= int'(cfg_radius_max);
            dx = road_dx(cand[s], l);
            for (int k = 0; k < A; k++) begin
              int term;
              int offset_plus;
              int offset_minus;
              term = ((2 * k - (A - 1)) * (2 * l - 23)) >>> 4;
              offset_plus = dx - term + radius / 256;
              offset_minus = dx - term - radius / 256;
              bin_plus[s][l][k] = (offset_plus + 32) >>> 1;
              bin_minus[s][l][k] = (offset_minus + 32) >>> 1;
            end
          end
        end
      end

      // Votes and first peaks
      for (int s = 0; s < 2; s++) begin
        for (int l = 0; l < LAYERS; l++) begin
          if (accepted[s][l]) begin
            add_votes(s, l, 1);
            owned[s][l] = 1'b1;
          end
        end
        find_peak(s);
      end

      // Shared hits and awards
      shared_count = 0;
      awards_done = 0;
      for (int l = 0; l < LAYERS; l++) begin
        shared_address[l] = has_slot1 && (road_address(cand[0], l) == road_address(cand[1], l));
        if (shared_address[l] && accepted[0][l] && accepted[1][l]) begin
          shared_count++;
          if (awards_done < SHARED_AWARD_LIMIT) begin
            int winner;
            int loser;
            awards_done++;
            winner = (peak_distance(0, l) <= peak_distance(1, l)) ? 0 : 1;
            loser = 1 - winner;
            add_votes(loser, l, -1);
            owned[loser][l] = 1'b0;
            awarded[winner]++;
            find_peak(loser);
          end
        end
      end
      overflow = shared_count > SHARED_AWARD_LIMIT;
      awards = awards_done;

      // Segment and sagitta
      for (int s = 0; s < 2; s++) begin
        owned_count[s] = 0;
        for (int st = 0; st < 3; st++) begin
          sum[s][st] = 0;
          count[s][st] = 0;
        end
        for (int l = 0; l < LAYERS; l++) begin
          if (owned[s][l]) begin
            owned_count[s]++;
            sum[s][l / 8] += segment_residual(s, l);
            count[s][l / 8]++;
          end
        end
        missing = 1'b0;
        for (int st = 0; st < 3; st++) begin
          mean[st] = (sum[s][st] * recip[count[s][st]]) >>> 4;
          if (count[s][st] == 0) begin
            missing = 1'b1;
          end
        end
        sagitta = mean[1] - ((mean[0] + mean[2]) >>> 1);

        track[s] = '0;
        track[s][60] = 1'(s);
        track[s][59:48] = crossing[s];
        track[s][47:34] = 14'(sagitta);
        track[s][33:28] = 6'(peak_count[s]);
        track[s][27:24] = 4'(peak_k[s]);
        track[s][23:19] = 5'(peak_b[s]);
        track[s][18:14] = 5'(owned_count[s]);
        track[s][13:10] = 4'(awarded[s]);
        track[s][9] = overflow;
        track[s][8] = missing;
        track[s][7] = peak_count[s] >= int'(cfg_min_votes);
        track[s][6:0] = cand[s][53:47];
      end

      track0 = track[0];
      track1 = has_slot1 ? track[1] : 64'h0;
    endfunction

  endclass

endpackage
