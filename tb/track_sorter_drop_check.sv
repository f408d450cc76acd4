// ============================================================================
// track_sorter_drop_check.sv : sorter drops no track under any restart
// ============================================================================

module track_sorter_drop_check #(
  parameter int PAIR_SPACING = 27
) (
  input  logic        clk,
  input  logic        hit_bcr,
  input  logic [15:0] engine_trk_valid
);

  logic         rst = 1'b1;
  logic         restart;
  logic [4:0]   phase;
  logic [3:0]   trk_valid;
  logic [255:0] trk_data;
  logic [15:0]  track_drop;

  // Count as in the hit ingest
  always_ff @(posedge clk) begin
    rst     <= 1'b0;
    restart <= rst ? 1'b0 : hit_bcr;
    if (rst || restart || (phase == 5'd23)) begin
      phase <= '0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  // Engine track outputs, one pair per engine at most every PAIR_SPACING cycles
  for (genvar s = 0; s < 8; s++) begin : g_engine
    logic [5:0] quiet = '0;

    always_ff @(posedge clk) begin
      if (engine_trk_valid[2*s]) begin
        quiet <= 6'(PAIR_SPACING - 1);
      end else if (quiet != 6'd0) begin
        quiet <= quiet - 6'd1;
      end
    end

    always_comb begin
      assume (!engine_trk_valid[2*s] || (!rst && (quiet == 6'd0)));
      assume (!engine_trk_valid[2*s+1] || engine_trk_valid[2*s]);
    end
  end

  // No drop
  always_comb begin
    assume (phase <= 5'd23);
    if (!rst) begin
      assert (track_drop == 16'd0);
    end
  end

  track_sorter u_track_sorter (
    .clk              (clk),
    .rst              (rst),
    .scan_mode        (1'b0),
    .phase            (phase),
    .restart          (restart),
    .engine_trk_valid (engine_trk_valid),
    .engine_trk_data  ('0),
    .trk_valid        (trk_valid),
    .trk_data         (trk_data),
    .track_drop       (track_drop)
  );

endmodule
