// ============================================================================
// read_scheduler.sv : per-pair bank read issue
// ============================================================================

module read_scheduler (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  load,
  input  logic [1:0]            load_slots,
  input  logic                  issue_enable,
  input  logic [1:0][23:0][7:0] address,
  input  logic [23:0]           shared_mask,
  output logic [5:0]            bank_read,
  output logic [5:0][7:0]       bank_address,
  output logic [1:0]            slot_issue,
  output logic [1:0][2:0]       slot_bank,
  output logic [1:0][4:0]       slot_layer,
  output logic                  issue_shared,
  output logic                  reads_pending,
  output logic                  nearly_done
);

  logic [1:0]       slots;
  logic [1:0][23:0] done;
  logic [1:0][4:0]  reads_left;

  // ==========================================================================
  // Pending reads
  // ==========================================================================

  logic [23:0]      shared_pending;
  logic [1:0][23:0] own_pending;

  assign shared_pending = {24{slots == 2'b11}} & shared_mask & ~done[0];

  for (genvar s = 0; s < 2; s++) begin : g_pending
    assign own_pending[s] = {24{slots[s]}} & ~shared_pending & ~done[s];
  end

  assign reads_pending = (reads_left[0] != 5'd0) || (reads_left[1] != 5'd0);
  assign nearly_done   = (reads_left[0] <= 5'd1) && (reads_left[1] <= 5'd1);

  // ==========================================================================
  // Phase 1: lowest shared layer, both slots
  // ==========================================================================

  logic [23:0] shared_pick;
  logic        shared_phase;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int l = 0; l < 24; l++) begin
      shared_pick[l] = shared_pending[l] && !seen;
      seen = seen || shared_pending[l];
    end
  end

  assign shared_phase = |shared_pending;

  // ==========================================================================
  // Phase 2: first and second choice per slot
  // ==========================================================================

  logic [1:0][5:0][2:0] count;
  logic [1:0][5:0][3:0] lowest;
  logic [1:0][5:0]      first;
  logic [1:0][5:0]      second;

  for (genvar s = 0; s < 2; s++) begin : g_choice
    for (genvar b = 0; b < 6; b++) begin : g_bank
      logic [3:0] bank_pending;

      assign bank_pending = own_pending[s][4*b +: 4];
      assign count[s][b]  = 3'(bank_pending[0]) + 3'(bank_pending[1])
                          + 3'(bank_pending[2]) + 3'(bank_pending[3]);

      assign lowest[s][b][0] = bank_pending[0];
      assign lowest[s][b][1] = bank_pending[1] && !bank_pending[0];
      assign lowest[s][b][2] = bank_pending[2] && !(|bank_pending[1:0]);
      assign lowest[s][b][3] = bank_pending[3] && !(|bank_pending[2:0]);
    end

    // Bank b is preferred over bank c: more reads left, ties to the lower bank
    always_comb begin
      logic [5:0][5:0] beats;
      for (int b = 0; b < 6; b++) begin
        for (int c = 0; c < 6; c++) begin
          if (b == c) begin
            beats[b][c] = 1'b1;
          end else if (b < c) begin
            beats[b][c] = count[s][b] >= count[s][c];
          end else begin
            beats[b][c] = count[s][b] > count[s][c];
          end
        end
      end

      for (int b = 0; b < 6; b++) begin
        first[s][b] = (count[s][b] != 3'd0) && (&beats[b]);
      end

      for (int b = 0; b < 6; b++) begin
        second[s][b] = (count[s][b] != 3'd0) && !first[s][b];
        for (int c = 0; c < 6; c++) begin
          second[s][b] = second[s][b] && (beats[b][c] || first[s][c]);
        end
      end
    end
  end

  // ==========================================================================
  // Bank conflicts
  // ==========================================================================

  logic [5:0][1:0] grant;
  logic [1:0][5:0] served;
  logic [1:0]      lost;
  logic [1:0][5:0] final_bank;

  for (genvar b = 0; b < 6; b++) begin : g_arbiter
    bank_arbiter u_arbiter (
      .want        ({first[1][b], first[0][b]}),
      .reads_left0 (reads_left[0]),
      .reads_left1 (reads_left[1]),
      .grant       (grant[b])
    );

    assign served[0][b] = grant[b][0];
    assign served[1][b] = grant[b][1];
  end

  for (genvar s = 0; s < 2; s++) begin : g_final
    assign lost[s]       = |(first[s] & ~served[s]);
    assign final_bank[s] = lost[s] ? second[s] : first[s];
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [1:0][23:0] picked;
  logic [5:0]       next_read;
  logic [5:0][7:0]  next_address;
  logic [1:0]       next_issue;
  logic [1:0][2:0]  next_bank;
  logic [1:0][4:0]  next_layer;
  logic             next_shared;

  always_comb begin
    next_read    = '0;
    next_address = '0;
    next_issue   = '0;
    next_bank    = '0;
    next_layer   = '0;
    next_shared  = 1'b0;
    picked       = '0;

    if (shared_phase) begin
      picked[0] = shared_pick;
      picked[1] = shared_pick;
      for (int l = 0; l < 24; l++) begin
        if (shared_pick[l]) begin
          next_read[l / 4]    = 1'b1;
          next_address[l / 4] = address[0][l];
          next_bank[0]        = 3'(l / 4);
          next_bank[1]        = 3'(l / 4);
          next_layer[0]       = 5'(l);
          next_layer[1]       = 5'(l);
        end
      end
      next_issue  = 2'b11;
      next_shared = 1'b1;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 6; b++) begin
          if (final_bank[s][b]) begin
            next_issue[s]       = 1'b1;
            next_bank[s]        = 3'(b);
            next_read[b]        = 1'b1;
            picked[s][4*b +: 4] = lowest[s][b];
            for (int j = 0; j < 4; j++) begin
              if (lowest[s][b][j]) begin
                next_address[b] = address[s][4*b + j];
                next_layer[s]   = 5'(4*b + j);
              end
            end
          end
        end
      end
    end

    if (!issue_enable) begin
      next_read   = '0;
      next_issue  = '0;
      next_shared = 1'b0;
      picked      = '0;
    end
  end

  // ==========================================================================
  // Progress
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      slots      <= '0;
      done       <= '0;
      reads_left <= '0;
    end else if (load) begin
      slots         <= load_slots;
      done          <= '0;
      reads_left[0] <= load_slots[0] ? 5'd24 : 5'd0;
      reads_left[1] <= load_slots[1] ? 5'd24 : 5'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        done[s] <= done[s] | picked[s];
        if (next_issue[s]) begin
          reads_left[s] <= reads_left[s] - 5'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Issue register
  // ==========================================================================

  // The decision is registered ahead of the bank ports, so the hit write and
  // scrub grants see a settled read request.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read    <= '0;
      slot_issue   <= '0;
      issue_shared <= 1'b0;
    end else begin
      bank_read    <= next_read;
      slot_issue   <= next_issue;
      issue_shared <= next_shared;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= next_address;
    slot_bank    <= next_bank;
    slot_layer   <= next_layer;
  end

endmodule
