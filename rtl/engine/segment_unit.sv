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
  input  logic [4:0]                 peak_bin0,
  input  logic [5:0]                 peak_value1,
  input  logic [3:0]                 peak_row1,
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

  function automatic int tangent_term(input int row, input int layer);
    int slope_factor;
    int lever;
    slope_factor = 2 * row - (ANGLE_BINS - 1);
    lever = 2 * layer - (LAYERS - 1);
    return (slope_factor * lever) >>> 4;
  endfunction

  logic [5:0]   peak_value_in     [2];
  logic [3:0]   peak_row_in       [2];
  logic [4:0]   peak_bin_in       [2];
  logic [119:0] stored_dx_in      [2];
  logic [71:0]  stored_radius_in  [2];
  logic [23:0]  owned_in          [2];
  logic [23:0]  won_in            [2];

  assign peak_value_in[0]    = peak_value0;
  assign peak_value_in[1]    = peak_value1;
  assign peak_row_in[0]      = peak_row0;
  assign peak_row_in[1]      = peak_row1;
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

  // ==========================================================================
  // Stage 1: offsets at the final peak row, hit counts
  // ==========================================================================

  logic        stage1_valid;
  logic        stage1_overflow;
  logic [4:0]  bin_plus       [2][LAYERS];
  logic [4:0]  bin_minus      [2][LAYERS];
  logic [23:0] stage1_owned   [2];
  logic [3:0]  station_hits   [2][STATIONS];
  logic [4:0]  owned_count    [2];
  logic [3:0]  won_count      [2];
  logic [5:0]  stage1_value   [2];
  logic [3:0]  stage1_row     [2];
  logic [4:0]  stage1_bin     [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_stage1
    logic [4:0] plus_next  [LAYERS];
    logic [4:0] minus_next [LAYERS];
    logic [3:0] hits_next  [STATIONS];
    logic [4:0] owned_next;
    logic [3:0] won_next;

    always_comb begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        logic [5:0] term;
        logic [5:0] base;
        logic [2:0] radius;

        term = '0;
        for (int row = 0; row < ANGLE_BINS; row++) begin
          if (peak_row_in[slot] == 4'(row)) begin
            term = 6'(tangent_term(row, layer));
          end
        end

        base   = {stored_dx_in[slot][5*layer+4], stored_dx_in[slot][5*layer +: 5]} - term;
        radius = stored_radius_in[slot][3*layer +: 3];
        plus_next[layer]  = 5'(({base[5], base} + {4'b0, radius} + 7'd32) >> 1);
        minus_next[layer] = 5'(({base[5], base} - {4'b0, radius} + 7'd32) >> 1);
      end

      for (int station = 0; station < STATIONS; station++) begin
        hits_next[station] = '0;
        for (int layer = 8 * station; layer < 8 * station + 8; layer++) begin
          hits_next[station] = hits_next[station] + {3'b0, owned_in[slot][layer]};
        end
      end

      owned_next = '0;
      won_next   = '0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        owned_next = owned_next + {4'b0, owned_in[slot][layer]};
        won_next   = won_next + {3'b0, won_in[slot][layer]};
      end
    end

    always_ff @(posedge clk) begin
      if (go) begin
        bin_plus[slot]     <= plus_next;
        bin_minus[slot]    <= minus_next;
        stage1_owned[slot] <= owned_in[slot];
        station_hits[slot] <= hits_next;
        owned_count[slot]  <= owned_next;
        won_count[slot]    <= won_next;
        stage1_value[slot] <= peak_value_in[slot];
        stage1_row[slot]   <= peak_row_in[slot];
        stage1_bin[slot]   <= peak_bin_in[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      stage1_overflow <= overflow;
    end
  end

  // ==========================================================================
  // Stage 2: residuals and station sums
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
        sum_next[station] = '0;
        for (int layer = 8 * station; layer < 8 * station + 8; layer++) begin
          logic signed [5:0] plus_offset;
          logic signed [5:0] minus_offset;
          logic [5:0]        plus_size;
          logic [5:0]        minus_size;
          logic signed [5:0] residual;

          plus_offset  = {1'b0, bin_plus[slot][layer]} - {1'b0, stage1_bin[slot]};
          minus_offset = {1'b0, bin_minus[slot][layer]} - {1'b0, stage1_bin[slot]};
          plus_size    = plus_offset[5] ? -plus_offset : plus_offset;
          minus_size   = minus_offset[5] ? -minus_offset : minus_offset;
          residual     = (plus_size <= minus_size) ? plus_offset : minus_offset;
          if (stage1_owned[slot][layer]) begin
            sum_next[station] = sum_next[station] + 9'(residual);
          end
        end
        missing_next = missing_next | (station_hits[slot][station] == 4'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (stage1_valid) begin
        station_sum[slot]    <= sum_next;
        stage2_hits[slot]    <= station_hits[slot];
        stage2_missing[slot] <= missing_next;
        stage2_owned[slot]   <= owned_count[slot];
        stage2_won[slot]     <= won_count[slot];
        stage2_value[slot]   <= stage1_value[slot];
        stage2_row[slot]     <= stage1_row[slot];
        stage2_bin[slot]     <= stage1_bin[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_overflow <= stage1_overflow;
    end
  end

  // ==========================================================================
  // Stage 3: sagitta and track words
  // ==========================================================================

  // Mean of a station: sum times RECIP(hits) = {0, 256, 128, 85, 64, 51, 43, 37, 32}
  function automatic logic signed [17:0] scaled_sum(input logic signed [8:0] sum, input logic [3:0] hits);
    logic signed [17:0] wide;
    wide = 18'(sum);
    case (hits)
      4'd1:    return wide <<< 8;
      4'd2:    return wide <<< 7;
      4'd3:    return (wide <<< 6) + (wide <<< 4) + (wide <<< 2) + wide;
      4'd4:    return wide <<< 6;
      4'd5:    return (wide <<< 5) + (wide <<< 4) + (wide <<< 1) + wide;
      4'd6:    return (wide <<< 5) + (wide <<< 3) + (wide <<< 1) + wide;
      4'd7:    return (wide <<< 5) + (wide <<< 2) + wide;
      4'd8:    return wide <<< 5;
      default: return '0;
    endcase
  endfunction

  logic [11:0] bx_in [2];
  logic [6:0]  id_in [2];
  logic [63:0] word  [2];

  assign bx_in[0] = pair_bx0;
  assign bx_in[1] = pair_bx1;
  assign id_in[0] = pair_id0;
  assign id_in[1] = pair_id1;

  for (genvar slot = 0; slot < 2; slot++) begin : g_stage3
    logic signed [13:0] mean [STATIONS];
    logic signed [13:0] outer;
    logic signed [13:0] sagitta;
    logic               fit_valid;

    always_comb begin
      for (int station = 0; station < STATIONS; station++) begin
        logic signed [17:0] scaled;
        scaled = scaled_sum(station_sum[slot][station], stage2_hits[slot][station]);
        mean[station] = 14'(scaled >>> 4);
      end
    end

    assign outer     = (mean[0] + mean[2]) >>> 1;
    assign sagitta   = mean[1] - outer;
    assign fit_valid = stage2_value[slot] >= min_votes;

    assign word[slot] = {3'b000,
                         1'(slot),
                         bx_in[slot],
                         sagitta,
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
    if (stage2_valid) begin
      track_data <= {word[1], word[0]};
    end
  end

  assign active = stage1_valid | stage2_valid | (|track_valid);

endmodule
