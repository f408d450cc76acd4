// ============================================================================
// four_state_engine_tb.sv : engine control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_engine_tb;

  localparam real HALF_PERIOD  = 0.52;
  localparam int  RESET_CYCLES = 4;

  logic         clk_core = 1'b0;
  logic         rst_core = 1'b1;
  logic [1:0]   hit_valid = '0;
  logic [63:0]  hit_data = '0;
  logic [1:0]   cand_valid = '0;
  logic [127:0] cand_data = '0;
  logic [11:0]  bx_count = '0;
  logic [4:0]   cfg_window = 5'd15;
  logic [10:0]  cfg_radius_max = 11'd2047;
  logic [5:0]   cfg_min_votes = 6'd8;
  logic         scrub_req = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [3:0]   scan_in = '0;

  wire          cand_ready;
  wire  [1:0]   trk_valid;
  wire  [127:0] trk_data;
  wire  [1:0]   sts_hit_drop;
  wire          sts_pair_done;
  wire          sts_shared_overflow;
  wire          busy;
  wire          hit_ready;
  wire  [3:0]   scan_out;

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

  always #(HALF_PERIOD) clk_core = ~clk_core;

  // ==========================================================================
  // Checks
  // ==========================================================================

  int cycle;
  int run_cycles;
  int unknown_cycles;
  int reported;
  int ready_cycle;
  bit cycle_unknown;

  // Icarus 13 misjudges $isunknown on some concatenations, so the
  // reduction of a variable is tested instead.
  task automatic check(input string name, input logic [7:0] value);
    if ((^value) === 1'bx) begin
      if (reported < 20)
        $display("four-state: cycle %0d: %s is unknown", cycle, name);
      reported++;
      cycle_unknown = 1'b1;
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 400;
    unknown_cycles = 0;
    reported = 0;
    ready_cycle = -1;

    // Reset for the minimum length
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core = 1'b0;

    // Every cycle after the release
    for (cycle = 1; cycle <= run_cycles; cycle++) begin
      @(negedge clk_core);
      cycle_unknown = 1'b0;
      check("cand_ready", {7'd0, cand_ready});
      check("trk_valid", {6'd0, trk_valid});
      check("sts_hit_drop", {6'd0, sts_hit_drop});
      check("sts_pair_done", {7'd0, sts_pair_done});
      check("sts_shared_overflow", {7'd0, sts_shared_overflow});
      check("busy", {7'd0, busy});
      check("hit_ready", {7'd0, hit_ready});
      check("scan_out", {4'd0, scan_out});
      if (cycle_unknown)
        unknown_cycles++;
      if (ready_cycle < 0 && hit_ready === 1'b1 && cand_ready === 1'b1)
        ready_cycle = cycle;
    end

    $display("four-state: sector_engine reset %0d cycles, %0d cycles checked, %0d with an unknown control output",
             RESET_CYCLES, run_cycles, unknown_cycles);
    if (ready_cycle < 0)
      $display("four-state: hit_ready and cand_ready never rose together");
    else
      $display("four-state: hit_ready and cand_ready high from cycle %0d", ready_cycle);
    // The sweep must also have ended, or the run says nothing of a live engine
    if (unknown_cycles == 0 && ready_cycle > 0)
      $display("FOUR-STATE PASS sector_engine");
    else
      $display("FOUR-STATE FAIL sector_engine");
    $finish;
  end

endmodule
