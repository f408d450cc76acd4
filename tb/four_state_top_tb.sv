// ============================================================================
// four_state_top_tb.sv : top control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_top_tb;

  localparam real CORE_HALF  = 0.52;
  localparam real RING_HALF  = 10.0;
  localparam real RING_DELAY = 3.0;
  localparam real RESET_NS   = 100.0;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [15:0]  hit_valid = '0;
  logic [511:0] hit_data = '0;
  logic         hit_bcr = 1'b0;
  logic [1:0]   cand_valid = '0;
  logic [127:0] cand_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sof = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [36:0]  scan_in = '0;

  wire  [3:0]   trk_valid;
  wire  [255:0] trk_data;
  wire          ring_out_valid;
  wire          ring_out_sof;
  wire  [7:0]   ring_out_data;
  wire  [36:0]  scan_out;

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

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(RING_DELAY);
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  // ==========================================================================
  // Checks on every core cycle after the release
  // ==========================================================================

  bit    released = 1'b0;
  bit    stop = 1'b0;
  int    cycle = 0;
  int    unknown_cycles = 0;
  int    reported = 0;
  bit    cycle_unknown;

  // Icarus 13 misjudges $isunknown on some concatenations, so the
  // reduction of a variable is tested instead.
  task automatic check(input string name, input logic [63:0] value);
    if ((^value) === 1'bx) begin
      if (reported < 20)
        $display("four-state: cycle %0d: %s is unknown", cycle, name);
      reported++;
      cycle_unknown = 1'b1;
    end
  endtask

  always @(negedge clk_core) begin
    if (released && !stop) begin
      cycle++;
      cycle_unknown = 1'b0;
      check("trk_valid", {60'd0, trk_valid});
      check("ring_out_valid", {63'd0, ring_out_valid});
      check("ring_out_sof", {63'd0, ring_out_sof});
      check("scan_out", {27'd0, scan_out});
      if (cycle_unknown)
        unknown_cycles++;
    end
  end

  // ==========================================================================
  // Ring reads after the idle run
  // ==========================================================================

  logic [7:0] response [0:5];
  int         response_bytes = -1;
  bit         response_error;

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_out_sof === 1'b1)
        response_bytes = 0;
      if (response_bytes >= 0 && response_bytes < 6)
        response[response_bytes] = ring_out_data;
      if (response_bytes >= 0)
        response_bytes++;
    end
  end

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data, output bit answered);
    logic [7:0] frame [0:5];
    frame[0] = 8'h10;
    frame[1] = address;
    frame[2] = 8'h00;
    frame[3] = 8'h00;
    frame[4] = 8'h00;
    frame[5] = 8'h00;
    response_bytes = -1;
    for (int position = 0; position < 6; position++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_sof = (position == 0);
      ring_in_data = frame[position];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = '0;
    answered = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 64 && !answered; wait_cycles++) begin
      @(negedge clk_ring);
      answered = (response_bytes >= 6);
    end
    data = {response[5], response[4], response[3], response[2]};
    if (answered && (response[0] !== 8'h90 || response[1] !== address))
      answered = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int          run_cycles;
  logic [31:0] id_value;
  logic [31:0] window_value;
  bit          id_answered;
  bit          window_answered;

  initial begin
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 600;

    // Both resets for the minimum length
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    released = 1'b1;

    // Idle run, then one read in each domain
    wait (cycle >= run_cycles);
    ring_read(8'h00, id_value, id_answered);
    ring_read(8'h10, window_value, window_answered);
    stop = 1'b1;

    $display("four-state: ilion_rm reset %0.0f ns, %0d core cycles checked, %0d with an unknown control output",
             RESET_NS, cycle, unknown_cycles);
    if (id_answered)
      $display("four-state: ring read of ID answered with %h", id_value);
    else
      $display("four-state: ring read of ID unanswered");
    if (window_answered)
      $display("four-state: ring read of CFG_WINDOW answered with %h", window_value);
    else
      $display("four-state: ring read of CFG_WINDOW unanswered");
    if (unknown_cycles == 0 && id_answered && id_value === 32'h494C524D
        && window_answered && window_value === 32'd15)
      $display("FOUR-STATE PASS ilion_rm");
    else
      $display("FOUR-STATE FAIL ilion_rm");
    $finish;
  end

endmodule
