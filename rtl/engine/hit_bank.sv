// ============================================================================
// hit_bank.sv : one hit bank SRAM with port mux and scrub
// ============================================================================

module hit_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] bx_now,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_address,
  input  logic        write_request,
  input  logic [30:0] write_word,
  output logic        write_taken,
  input  logic        scrub_start,
  output logic        scrub_active,
  output logic [31:0] bank_word
);

  localparam int SCRUB_DEPTH = 4;

  // ==========================================================================
  // Scrub state
  // ==========================================================================

  logic       scrub_running;
  logic [8:0] scrub_next;

  logic [3:1]      stage_valid;
  logic [3:1][7:0] stage_address;
  logic [3:1]      stage_cancel;

  logic [SCRUB_DEPTH-1:0][7:0] pending_address;
  logic [SCRUB_DEPTH-1:0]      pending_cancel;
  logic [1:0]                  pending_head;
  logic [1:0]                  pending_tail;
  logic [2:0]                  pending_count;

  logic       scrub_write_request;
  logic       scrub_read_request;
  logic       scrub_write_taken;
  logic       scrub_read_taken;
  logic       head_cancelled;
  logic [2:0] scrub_load;

  assign head_cancelled      = (pending_count != 3'd0) && pending_cancel[pending_head];
  assign scrub_write_request = (pending_count != 3'd0) && !pending_cancel[pending_head];

  assign scrub_load = pending_count
                    + 3'(stage_valid[1]) + 3'(stage_valid[2]) + 3'(stage_valid[3]);

  assign scrub_read_request = scrub_running && !scrub_next[8] && (scrub_load < 3'(SCRUB_DEPTH));

  // ==========================================================================
  // Port mux: pair read, sweep, hit write, scrub
  // ==========================================================================

  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_data;

  logic        next_enable;
  logic        next_write;
  logic [7:0]  next_address;
  logic [31:0] next_data;

  always_comb begin
    next_enable       = 1'b1;
    next_write        = 1'b0;
    next_address      = read_address;
    next_data         = '0;
    write_taken       = 1'b0;
    scrub_write_taken = 1'b0;
    scrub_read_taken  = 1'b0;

    if (read_request) begin
      next_write = 1'b0;
    end else if (sweep_active) begin
      next_write   = 1'b1;
      next_address = sweep_address;
    end else if (write_request) begin
      next_write   = 1'b1;
      next_address = write_word[18:11];
      next_data    = {1'b1, write_word};
      write_taken  = 1'b1;
    end else if (scrub_write_request) begin
      next_write        = 1'b1;
      next_address      = pending_address[pending_head];
      scrub_write_taken = 1'b1;
    end else if (scrub_read_request) begin
      next_address     = scrub_next[7:0];
      scrub_read_taken = 1'b1;
    end else begin
      next_enable = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
    end else begin
      port_enable <= next_enable;
      port_write  <= next_write;
    end
  end

  always_ff @(posedge clk) begin
    port_address <= next_address;
    port_data    <= next_data;
  end

  // ==========================================================================
  // SRAM and scrub stamp register
  // ==========================================================================

  logic [12:0] scrub_stamp;

  fakeram7_256x32 u_ram (
    .rd_out  (bank_word),
    .addr_in (port_address),
    .we_in   (port_write),
    .wd_in   (port_data),
    .clk     (clk),
    .ce_in   (port_enable)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      scrub_stamp <= bank_word[31:19];
    end
  end

  // ==========================================================================
  // Scrub age check
  // ==========================================================================

  logic signed [12:0] age_difference;
  logic               stale;

  // Age is C - Xh modulo 3564, so a negative difference is old when it is at
  // least 2048 - 3564 = -1516.
  assign age_difference = $signed({1'b0, bx_now}) - $signed({1'b0, scrub_stamp[11:0]});
  assign stale = scrub_stamp[12]
              && (age_difference[12] ? (age_difference >= -13'sd1516)
                                     : (age_difference >= 13'sd2048));

  // ==========================================================================
  // Scrub pipeline and cancel rule
  // ==========================================================================

  // A hit write granted after the scrub read of the same word cancels the
  // invalidating write, to avoid erasing the new hit.
  logic [3:1] stage_hit;
  logic [SCRUB_DEPTH-1:0] pending_hit;
  logic       push;

  for (genvar k = 1; k <= 3; k++) begin : g_stage_hit
    assign stage_hit[k] = write_taken && (write_word[18:11] == stage_address[k]);
  end

  for (genvar k = 0; k < SCRUB_DEPTH; k++) begin : g_pending_hit
    assign pending_hit[k] = write_taken && (write_word[18:11] == pending_address[k]);
  end

  assign push = stage_valid[3] && stale && !stage_cancel[3] && !stage_hit[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= scrub_read_taken;
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    stage_address[1] <= scrub_next[7:0];
    stage_cancel[1]  <= 1'b0;
    stage_address[2] <= stage_address[1];
    stage_cancel[2]  <= stage_cancel[1] || stage_hit[1];
    stage_address[3] <= stage_address[2];
    stage_cancel[3]  <= stage_cancel[2] || stage_hit[2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_head  <= '0;
      pending_tail  <= '0;
      pending_count <= '0;
      pending_cancel <= '0;
    end else begin
      for (int k = 0; k < SCRUB_DEPTH; k++) begin
        if (pending_hit[k]) begin
          pending_cancel[k] <= 1'b1;
        end
      end

      if (push) begin
        pending_address[pending_tail] <= stage_address[3];
        pending_cancel[pending_tail]  <= 1'b0;
        pending_tail                  <= pending_tail + 2'd1;
      end

      if (scrub_write_taken || head_cancelled) begin
        pending_head <= pending_head + 2'd1;
      end

      pending_count <= pending_count + 3'(push) - 3'(scrub_write_taken || head_cancelled);
    end
  end

  // ==========================================================================
  // Scrub pass
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_running <= 1'b0;
      scrub_next    <= '0;
    end else if (scrub_start) begin
      scrub_running <= 1'b1;
      scrub_next    <= '0;
    end else if (scrub_running) begin
      if (scrub_read_taken) begin
        scrub_next <= scrub_next + 9'd1;
      end
      if (scrub_next[8] && (scrub_load == 3'd0)) begin
        scrub_running <= 1'b0;
      end
    end
  end

  assign scrub_active = scrub_running;

endmodule
