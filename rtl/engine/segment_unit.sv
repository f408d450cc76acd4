// ============================================================================
// segment_unit.sv : station residuals, sagitta and track words
// ============================================================================

module segment_unit #(
  parameter int ANGLE_BINS = ilion_pkg::ANGLE_BINS_DEFAULT
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       go,

  input  logic [5:0]                 peak_value0,
  input  logic [3:0]                 peak_row0,
  input  logic [ANGLE_BINS-1:0]      peak_select0,
  input  logic [4:0]                 peak_bin0,
  input  logic [5:0]                 peak_value1,
  input  logic [3:0]                 peak_row1,
  input  logic [ANGLE_BINS-1:0]      peak_select1,
  input  logic [4:0]                 peak_bin1,
  input  logic [119:0]               stored_dx0,
  input  logic [71:0]                stored_radius0,
  input  logic [119:0]               stored_dx1,
  input  logic [71:0]                stored_radius1,
  input  logic [23:0]                owned0,
  input  logic [23:0]                owned1,
  input  logic [23:0]                won0,
  input  logic [23:0]                won1,
  input  logic                       overflow,

  input  logic [1:0]                 pair_slots,
  input  logic [11:0]                pair_bx0,
  input  logic [11:0]                pair_bx1,
  input  logic [6:0]                 pair_id0,
  input  logic [6:0]                 pair_id1,
  input  logic [5:0]                 min_votes,

  output logic [1:0]                 track_valid,
  output logic [127:0]               track_data,
  output logic                       track_overflow,
  output logic                       active
);

  localparam int LAYERS   = ilion_pkg::LAYERS;
  localparam int STATIONS = 3;

  logic [5:0]            peak_value_in    [2];
  logic [3:0]            peak_row_in      [2];
  logic [ANGLE_BINS-1:0] peak_select_in   [2];
  logic [4:0]            peak_bin_in      [2];
  logic [119:0]          stored_dx_in     [2];
  logic [71:0]           stored_radius_in [2];
  logic [23:0]           owned_in         [2];
  logic [23:0]           won_in           [2];

  assign peak_value_in[0]    = peak_value0;
  assign peak_value_in[1]    = peak_value1;
  assign peak_row_in[0]      = peak_row0;
  assign peak_row_in[1]      = peak_row1;
  assign peak_select_in[0]   = peak_select0;
  assign peak_select_in[1]   = peak_select1;
  assign peak_bin_in[0]      = peak_bin0;
  assign peak_bin_in[1]      = peak_bin1;
  assign stored_dx_in[0]     = stored_dx0;
  assign stored_dx_in[1]     = stored_dx1;
  assign stored_radius_in[0] = stored_radius0;
  assign stored_radius_in[1] = stored_radius1;
  assign owned_in[0]         = owned0;
  assign owned_in[1]         = owned1;
  assign won_in[0]           = won0;
  assign won_in[1]           = won1;

  // The stage registers run without enables under the gated clock. Each
  // stage is read only in the cycle after it was loaded, and the engine
  // output register takes the track word only with track_valid.

  // ==========================================================================
  // Stage 1: residuals at the final peak
  // ==========================================================================

  logic              stage1_valid;
  logic              stage1_overflow;
  logic signed [5:0] residual     [2][LAYERS];
  logic [3:0]        station_hits [2][STATIONS];
  logic [3:0]        stage1_won   [2];
  logic [5:0]        stage1_value [2];
  logic [3:0]        stage1_row   [2];
  logic [4:0]        stage1_bin   [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_stage1
    logic signed [5:0] residual_next [LAYERS];
    logic [3:0]        hits_next     [STATIONS];
    logic [3:0]        won_next;
    logic signed [5:0] peak_offset;

    assign peak_offset = 6'sd16 - 6'(signed'({1'b0, peak_bin_in[slot]}));

    // The nearer bin is picked by the sign of centre = base + 32 - 2 b*,
    // which is bin+ + bin- - 2 b* before the halving, so no absolute values
    // are formed. The residual is half + step with half = centre >>> 1.
    always_comb begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        logic signed [5:0] term;
        logic signed [5:0] base;
        logic signed [5:0] half;
        logic [2:0]        radius;
        logic              odd;
        logic              take_plus;
        logic signed [3:0] step;

        term = '0;
        for (int row = 0; row < ANGLE_BINS; row++) begin
          term = term | (6'(ilion_pkg::tangent_term(ANGLE_BINS, row, layer)) & {6{peak_select_in[slot][row]}});
        end

        base   = 6'(signed'(stored_dx_in[slot][5*layer +: 5])) - term;
        half   = (base >>> 1) + peak_offset;
        odd    = base[0];
        radius = stored_radius_in[slot][3*layer +: 3];

        // centre <= 0, or centre = 1 with an even radius
        take_plus = half[5] || ((half == 6'sd0) && !(odd && radius[0]));
        if (take_plus) begin
          step = 4'(({1'b0, radius} + {3'b0, odd}) >> 1);
        end else begin
          step = 4'sd0 - 4'(({1'b0, radius} - {3'b0, odd} + 4'd1) >> 1);
        end
        residual_next[layer] = owned_in[slot][layer] ? half + 6'(step) : 6'sd0;
      end

      for (int station = 0; station < STATIONS; station++) begin
        hits_next[station] = '0;
        for (int layer = 8 * station; layer < 8 * station + 8; layer++) begin
          hits_next[station] = hits_next[station] + {3'b0, owned_in[slot][layer]};
        end
      end

      won_next = '0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        won_next = won_next + {3'b0, won_in[slot][layer]};
      end
    end

    always_ff @(posedge clk) begin
      residual[slot]     <= residual_next;
      station_hits[slot] <= hits_next;
      stage1_won[slot]   <= won_next;
      stage1_value[slot] <= peak_value_in[slot];
      stage1_row[slot]   <= peak_row_in[slot];
      stage1_bin[slot]   <= peak_bin_in[slot];
    end
  end

  always_ff @(posedge clk) begin
    stage1_overflow <= overflow;
  end

  // ==========================================================================
  // Stage 2: station sums
  // ==========================================================================

  logic              stage2_valid;
  logic              stage2_overflow;
  logic signed [8:0] station_sum    [2][STATIONS];
  logic [3:0]        stage2_hits    [2][STATIONS];
  logic              stage2_missing [2];
  logic [4:0]        stage2_owned   [2];
  logic [3:0]        stage2_won     [2];
  logic [5:0]        stage2_value   [2];
  logic [3:0]        stage2_row     [2];
  logic [4:0]        stage2_bin     [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_stage2
    logic signed [8:0] sum_next [STATIONS];
    logic              missing_next;

    always_comb begin
      missing_next = 1'b0;
      for (int station = 0; station < STATIONS; station++) begin
        logic signed [6:0] pair_sum [4];
        logic signed [7:0] quad_sum [2];

        for (int pair = 0; pair < 4; pair++) begin
          pair_sum[pair] = 7'(residual[slot][8*station + 2*pair]) + 7'(residual[slot][8*station + 2*pair + 1]);
        end
        quad_sum[0] = 8'(pair_sum[0]) + 8'(pair_sum[1]);
        quad_sum[1] = 8'(pair_sum[2]) + 8'(pair_sum[3]);
        sum_next[station] = 9'(quad_sum[0]) + 9'(quad_sum[1]);
        missing_next = missing_next | (station_hits[slot][station] == 4'd0);
      end
    end

    always_ff @(posedge clk) begin
      station_sum[slot]    <= sum_next;
      stage2_hits[slot]    <= station_hits[slot];
      stage2_missing[slot] <= missing_next;
      stage2_owned[slot]   <= 5'(station_hits[slot][0]) + 5'(station_hits[slot][1]) + 5'(station_hits[slot][2]);
      stage2_won[slot]     <= stage1_won[slot];
      stage2_value[slot]   <= stage1_value[slot];
      stage2_row[slot]     <= stage1_row[slot];
      stage2_bin[slot]     <= stage1_bin[slot];
    end
  end

  always_ff @(posedge clk) begin
    stage2_overflow <= stage1_overflow;
  end

  // ==========================================================================
  // Stage 3: sagitta and track words
  // ==========================================================================

  // RECIP = {0, 256, 128, 85, 64, 51, 43, 37, 32} as up to four shifted
  // terms. A station sum is at most 31 n in size, so every product fits in
  // 15 bits and every mean in 11.
  function automatic logic signed [14:0] scaled_sum(input logic signed [8:0] sum, input logic [3:0] hits);
    logic signed [14:0] wide;
    logic signed [14:0] lead;
    logic signed [14:0] second;
    logic signed [14:0] third;
    logic signed [14:0] fourth;

    wide = 15'(sum);
    case (hits)
      4'd1:          lead = wide <<< 8;
      4'd2:          lead = wide <<< 7;
      4'd3, 4'd4:    lead = wide <<< 6;
      4'd5, 4'd6,
      4'd7, 4'd8:    lead = wide <<< 5;
      default:       lead = '0;
    endcase
    case (hits)
      4'd3, 4'd5:    second = wide <<< 4;
      4'd6:          second = wide <<< 3;
      4'd7:          second = wide <<< 2;
      default:       second = '0;
    endcase
    case (hits)
      4'd3:          third = wide <<< 2;
      4'd5, 4'd6:    third = wide <<< 1;
      default:       third = '0;
    endcase
    case (hits)
      4'd3, 4'd5,
      4'd6, 4'd7:    fourth = wide;
      default:       fourth = '0;
    endcase
    return (lead + second) + (third + fourth);
  endfunction

  logic [11:0] bx_in [2];
  logic [6:0]  id_in [2];
  logic [63:0] word  [2];

  assign bx_in[0] = pair_bx0;
  assign bx_in[1] = pair_bx1;
  assign id_in[0] = pair_id0;
  assign id_in[1] = pair_id1;

  for (genvar slot = 0; slot < 2; slot++) begin : g_stage3
    logic signed [10:0] mean [STATIONS];
    logic signed [11:0] outer;
    logic signed [11:0] sagitta;
    logic               fit_valid;

    always_comb begin
      for (int station = 0; station < STATIONS; station++) begin
        logic signed [14:0] scaled;
        scaled = scaled_sum(station_sum[slot][station], stage2_hits[slot][station]);
        mean[station] = scaled[14:4];
      end
    end

    assign outer     = (12'(mean[0]) + 12'(mean[2])) >>> 1;
    assign sagitta   = 12'(mean[1]) - outer;
    assign fit_valid = stage2_value[slot] >= min_votes;

    assign word[slot] = {3'b000,
                         1'(slot),
                         bx_in[slot],
                         14'(sagitta),
                         stage2_value[slot],
                         stage2_row[slot],
                         stage2_bin[slot],
                         stage2_owned[slot],
                         stage2_won[slot],
                         stage2_overflow,
                         stage2_missing[slot],
                         fit_valid,
                         id_in[slot]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid   <= 1'b0;
      stage2_valid   <= 1'b0;
      track_valid    <= '0;
      track_overflow <= 1'b0;
    end else begin
      stage1_valid   <= go;
      stage2_valid   <= stage1_valid;
      track_valid    <= stage2_valid ? pair_slots : 2'b00;
      track_overflow <= stage2_valid & stage2_overflow;
    end
  end

  always_ff @(posedge clk) begin
    track_data <= {word[1], word[0]};
  end

  assign active = stage1_valid | stage2_valid | (|track_valid);

endmodule
