// ============================================================================
// scan_shift_top_tb.sv : shift test of all 37 top-level scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS       = 37;
  localparam int TOP_CHAINS   = 5;
  localparam int RING_CHAIN   = 4;
  localparam int ENGINES      = 8;
  localparam int MAX_CYCLES   = 65536;
  localparam int RESET_CYCLES = 20;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [36:0]  scan_in = '0;
  wire  [36:0]  scan_out;

  ilion_rm dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .hit_valid      (16'd0),
    .hit_data       (512'd0),
    .hit_bcr        (1'b0),
    .cand_valid     (2'd0),
    .cand_data      (128'd0),
    .trk_valid      (),
    .trk_data       (),
    .ring_in_valid  (1'b0),
    .ring_in_sof    (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_sof   (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the shift period, in phase, so one loop drives every chain
  always #5 clk_core = ~clk_core;
  always #5 clk_ring = ~clk_ring;

  // ==========================================================================
  // Pattern and record
  // ==========================================================================

  bit        applied  [CHAINS][MAX_CYCLES];
  bit        observed [CHAINS][MAX_CYCLES];
  bit        settled  [CHAINS];
  logic [31:0] state  [CHAINS];

  int top_flops;
  int engine_flops;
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
  int  group_total;
  int  group_first;
  int  group_flops;
  string clock_name;

  initial begin
    if (!$value$plusargs("top_flops=%d", top_flops) || !$value$plusargs("engine_flops=%d", engine_flops))
      $fatal(1, "scan-shift: +top_flops=N and +engine_flops=N are required");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // A chain holds at most every scan flop of its level
    bound = ((top_flops > engine_flops) ? top_flops : engine_flops) + 16;
    pattern_cycles = 2 * bound;
    if (pattern_cycles > MAX_CYCLES)
      $fatal(1, "scan-shift: %0d scan flops exceed the bench's record", bound);

    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9E37_79B9 * (chain + 1) ^ seed;

    // Reset, then shift mode
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk_core);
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
      if (errors[chain] != 0)
        passed = 1'b0;
      clock_name = (chain == RING_CHAIN) ? "clk_ring" : "clk_core";
      if (length[chain] == 0)
        $display("scan-shift: chain %2d  %s  length     -  FAIL  (scan_out never followed scan_in)", chain, clock_name);
      else
        $display("scan-shift: chain %2d  %s  length %5d  %s  (%0d mismatches)",
                 chain, clock_name, length[chain], errors[chain] == 0 ? "PASS" : "FAIL", errors[chain]);
    end

    // Every scan flop of each level on exactly one of its chains
    for (int group = 0; group <= ENGINES; group++) begin
      group_first = (group == 0) ? 0 : TOP_CHAINS + 4 * (group - 1);
      group_flops = (group == 0) ? top_flops : engine_flops;
      group_total = 0;
      for (int chain = group_first; chain < group_first + ((group == 0) ? TOP_CHAINS : 4); chain++)
        group_total += length[chain];
      if (group == 0)
        $display("scan-shift: chains 0-4 hold %0d of the top's %0d scan flops", group_total, group_flops);
      else
        $display("scan-shift: chains %0d-%0d hold %0d of engine %0d's %0d scan flops",
                 group_first, group_first + 3, group_total, group - 1, group_flops);
      if (group_total != group_flops)
        passed = 1'b0;
    end
    $display("SCAN-SHIFT %s ilion_rm", passed ? "PASS" : "FAIL");
    $finish;
  end

endmodule
