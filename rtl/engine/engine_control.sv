// ============================================================================
// engine_control.sv : pair sequencing, sweep, status and output registers
// ============================================================================

module engine_control (
  input  logic                  clk,
  input  logic                  rst_core,
  output logic                  rst,

  // Candidate and configuration pins
  input  logic [1:0]            cand_valid,
  input  logic [127:0]          cand_data,
  output logic                  cand_ready,
  input  logic [11:0]           bx_count,
  input  logic [4:0]            cfg_window,
  input  logic [10:0]           cfg_radius_max,
  input  logic [5:0]            cfg_min_votes,
  input  logic                  scrub_req,
  output logic [11:0]           bx_now,

  // Road and read issue
  output logic                  road_load,
  output logic [1:0]            load_slots,
  output logic [1:0][9:0]       pos,
  output logic [1:0][7:0]       slope,
  output logic                  issue_enable,
  input  logic                  reads_pending,
  input  logic                  nearly_done,

  // Pair context
  output logic                  pair_start,
  output logic [1:0]            pair_slots,
  output logic [11:0]           pair_bx0,
  output logic [11:0]           pair_bx1,
  output logic [6:0]            pair_id0,
  output logic [6:0]            pair_id1,
  output logic [4:0]            pair_window,
  output logic [10:0]           pair_radius_max,
  output logic [5:0]            pair_min_votes,

  // Fit datapath
  input  logic [6:0]            accept_in,
  input  logic                  fit_busy,
  input  logic [1:0]            track_valid,
  input  logic [127:0]          track_data,
  input  logic                  track_overflow,

  // Banks and hit writer
  output logic                  sweep_active,
  output logic [7:0]            sweep_address,
  output logic                  scrub_start,
  input  logic                  scrub_running,
  input  logic                  writer_active,
  input  logic                  crossbar_active,

  // Status pins
  output logic                  hit_ready,
  output logic                  busy,
  output logic [1:0]            trk_valid,
  output logic [127:0]          trk_data,
  output logic                  sts_pair_done,
  output logic                  sts_shared_overflow
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [1:0]       cand_valid_in;
  logic [1:0][63:0] cand_word;
  logic             cand_ready_seen;
  logic [4:0]       window_in;
  logic [10:0]      radius_max_in;
  logic [5:0]       min_votes_in;
  logic             scrub_req_in;

  always_ff @(posedge clk) begin
    rst <= rst_core;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid_in   <= '0;
      cand_ready_seen <= 1'b0;
      scrub_req_in    <= 1'b0;
      bx_now          <= '0;
    end else begin
      cand_valid_in   <= cand_valid;
      cand_ready_seen <= cand_ready;
      scrub_req_in    <= scrub_req;
      bx_now          <= bx_count;
    end
  end

  always_ff @(posedge clk) begin
    cand_word     <= cand_data;
    window_in     <= cfg_window;
    radius_max_in <= cfg_radius_max;
    min_votes_in  <= cfg_min_votes;
  end

  // ==========================================================================
  // Pair transfer and context
  // ==========================================================================

  // cand_ready as seen at the pins in the cycle the word was sampled
  logic pair_in;

  assign pair_in    = cand_valid_in[0] && cand_ready_seen;
  assign road_load  = pair_in;
  assign load_slots = {cand_valid_in[1], 1'b1};

  for (genvar s = 0; s < 2; s++) begin : g_road_input
    assign pos[s]   = cand_word[s][46:37];
    assign slope[s] = cand_word[s][36:29];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_slots <= '0;
    end else if (pair_in) begin
      pair_slots <= load_slots;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_in) begin
      pair_bx0        <= ilion_pkg::extend_tag(bx_now, cand_word[0][60:54]);
      pair_bx1        <= ilion_pkg::extend_tag(bx_now, cand_word[1][60:54]);
      pair_id0        <= cand_word[0][53:47];
      pair_id1        <= cand_word[1][53:47];
      pair_window     <= window_in;
      pair_radius_max <= radius_max_in;
      pair_min_votes  <= min_votes_in;
    end
  end

  // ==========================================================================
  // Read issue start
  // ==========================================================================

  logic armed;
  logic issuing;

  // A loaded pair starts once fit_array can take its first word four cycles
  // later. cand_ready below makes this wait empty for every legal transfer.
  assign pair_start   = armed && (accept_in <= 7'd3);
  assign issue_enable = pair_start || issuing;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed   <= 1'b0;
      issuing <= 1'b0;
    end else begin
      if (pair_in) begin
        armed <= 1'b1;
      end else if (pair_start) begin
        armed <= 1'b0;
      end

      if (pair_start) begin
        issuing <= 1'b1;
      end else if (!reads_pending) begin
        issuing <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Candidate ready
  // ==========================================================================

  // A pair at the pins in cycle c+1 or later issues its first read in c+3 or
  // later. By then the scheduler has finished (at most one read per slot left
  // now) and accept_in has counted down from 6 or less to 3 or less.
  logic ready_next;

  assign ready_next = !sweep_active
                   && !pair_in
                   && !armed
                   && nearly_done
                   && (accept_in <= 7'd6);

  always_ff @(posedge clk) begin
    if (rst_core || rst) begin
      cand_ready <= 1'b0;
    end else begin
      cand_ready <= ready_next;
    end
  end

  // ==========================================================================
  // Reset sweep
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active  <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core || rst) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= !sweep_active;
    end
  end

  // ==========================================================================
  // Scrub start
  // ==========================================================================

  assign scrub_start = scrub_req_in && !sweep_active && !scrub_running;

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      trk_valid           <= '0;
      trk_data            <= '0;
      sts_pair_done       <= 1'b0;
      sts_shared_overflow <= 1'b0;
    end else begin
      trk_valid           <= track_valid;
      sts_pair_done       <= |track_valid;
      sts_shared_overflow <= (|track_valid) && track_overflow;
      if (|track_valid) begin
        trk_data <= track_data;
      end
    end
  end

  // ==========================================================================
  // Busy
  // ==========================================================================

  logic       work;
  logic [1:0] work_history;

  assign work = (|cand_valid_in)
             || scrub_req_in
             || armed
             || reads_pending
             || crossbar_active
             || fit_busy
             || (|trk_valid)
             || sts_pair_done
             || sts_shared_overflow
             || writer_active
             || sweep_active
             || scrub_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      work_history <= 2'b11;
      busy         <= 1'b1;
    end else begin
      work_history <= {work_history[0], work};
      busy         <= work || (|work_history);
    end
  end

endmodule
