// ============================================================================
// scan_shift_engine_tb.sv : shift test of the engine scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_engine_tb;

  localparam int CHAINS      = 4;
  localparam int MAX_CYCLES  = 65536;
  localparam int RESET_CYCLES = 8;

  logic         clk_core = 1'b0;
  logic         rst_core = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  wire  [3:0]   scan_out;

  sector_engine dut (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .hit_valid           (2'd0),
    .hit_data            (64'd0),
    .cand_valid          (2'd0),
    .cand_data           (128'd0),
    .cand_ready          (),
    .trk_valid           (),
    .trk_data            (),
    .bx_count            (12'd0),
    .cfg_window          (5'd15),
    .cfg_radius_max      (11'd2047),
    .cfg_min_votes       (6'd8),
    .scrub_req           (1'b0),
    .sts_hit_drop        (),
    .sts_pair_done       (),
    .sts_shared_overflow (),
    .busy                (),
    .hit_ready           (),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  always #5 clk_core = ~clk_core;

  // ==========================================================================
  // Pattern and record
  // ==========================================================================

  bit        applied  [CHAINS][MAX_CYCLES];
  bit        observed [CHAINS][MAX_CYCLES];
  bit        settled  [CHAINS];
  logic [31:0] state  [CHAINS];

  int flops;
  int bound;
  int pattern_cycles;
  int seed;

  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int  length   [CHAINS];
  int  errors   [CHAINS];
  bit  passed;
  int  total;

  initial begin
    if (!$value$plusargs("flops=%d", flops))
      $fatal(1, "scan-shift: +flops=N (scan flops in the engine) is required");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // A chain holds at most every scan flop of the level
    bound = flops + 16;
    pattern_cycles = 2 * bound;
    if (pattern_cycles > MAX_CYCLES)
      $fatal(1, "scan-shift: %0d scan flops exceed the bench's record", flops);

    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9E37_79B9 * (chain + 1) ^ seed;

    // Reset, then shift mode
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core = 1'b0;
    repeat (4) @(negedge clk_core);
    scan_mode = 1'b1;
    scan_en = 1'b1;

    // Flush with zeros
    scan_in = '0;
    repeat (bound) @(negedge clk_core);

    // Marker, then the pattern. Each negedge records the value after the
    // last rising edge, then drives the next bit.
    for (int cycle = 0; cycle <= pattern_cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == 0)
          settled[chain] = scan_out[chain];
        else
          observed[chain][cycle - 1] = scan_out[chain];
        if (cycle < pattern_cycles) begin
          state[chain] = next_state(state[chain]);
          applied[chain][cycle] = (cycle == 0) ? 1'b1 : state[chain][0];
          scan_in[chain] = applied[chain][cycle];
        end
      end
    end

    // Length from the first change after the flush, then the whole pattern
    passed = 1'b1;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      errors[chain] = 0;
      for (int cycle = 0; cycle < pattern_cycles && length[chain] == 0; cycle++)
        if (observed[chain][cycle] != settled[chain])
          length[chain] = cycle + 1;
      if (length[chain] == 0 || length[chain] > bound) begin
        errors[chain] = 1;
      end else begin
        if (settled[chain] != length[chain][0])
          errors[chain]++;
        for (int cycle = length[chain] - 1; cycle < pattern_cycles; cycle++)
          if (observed[chain][cycle] != (applied[chain][cycle - length[chain] + 1] ^ length[chain][0]))
            errors[chain]++;
      end
      total += length[chain];
      if (errors[chain] != 0)
        passed = 1'b0;
      if (length[chain] == 0)
        $display("scan-shift: chain %2d  clk_core  length     -  FAIL  (scan_out never followed scan_in)", chain);
      else
        $display("scan-shift: chain %2d  clk_core  length %5d  %s  (%0d mismatches)",
                 chain, length[chain], errors[chain] == 0 ? "PASS" : "FAIL", errors[chain]);
    end

    // Every scan flop of the engine on exactly one chain
    $display("scan-shift: chains 0-3 hold %0d of %0d scan flops", total, flops);
    if (total != flops)
      passed = 1'b0;
    $display("SCAN-SHIFT %s sector_engine", passed ? "PASS" : "FAIL");
    $finish;
  end

endmodule
