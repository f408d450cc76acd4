// ============================================================================
// candidate_dispatcher.sv : sector candidate queues and pair dispatch
// ============================================================================

module candidate_dispatcher (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_mode,

  input  logic [1:0]    cand_valid,
  // Reserved bits 28:0 of each word are not kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]  cand_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [7:0]    sector_ready,
  input  logic [7:0]    sector_awake,
  output logic [7:0]    sector_holds,
  output logic [7:0]    sector_transfer,

  output logic [15:0]   engine_cand_valid,
  output logic [1023:0] engine_cand_data,

  output logic [1:0]    cand_drop
);

  localparam int DEPTH      = 4;
  localparam int LONE_WAIT  = 24;
  localparam int HOLD_OFF   = 4;

  // Candidate word bits 60:29 are kept: tag, id, pos, slope
  logic [1:0]   in_valid;
  logic [2:0]   in_sector [2];
  logic [31:0]  in_word   [2];

  logic [1:0]   accept    [8];

  // Input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
    end else begin
      in_valid <= cand_valid;
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_input
    logic        input_clk;
    logic [34:0] word;

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (cand_valid[n]),
      .test_enable (scan_mode),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      word <= cand_data[64*n+29 +: 35];
    end

    assign in_sector[n] = word[34:32];
    assign in_word[n]   = word[31:0];
  end

  // Sector queues
  for (genvar s = 0; s < 8; s++) begin : g_sector
    logic [31:0]      entry [DEPTH];
    logic [2:0]       count;
    logic [4:0]       head_age;
    logic [1:0]       hold_off;

    logic [DEPTH-1:0] match;
    logic [DEPTH-1:0] partner;
    logic             has_partner;
    logic [31:0]      partner_word;
    logic             send;
    logic [2:0]       remaining;
    logic [1:0]       arrive;
    logic [1:0]       taken;
    logic [2:0]       write_position [2];
    logic [DEPTH-1:0] write_first;
    logic [DEPTH-1:0] write_second;
    logic [DEPTH-1:0] load;
    logic [DEPTH-1:0] skip_two;

    // Partner search
    always_comb begin
      match   = '0;
      partner = '0;
      for (int k = 1; k < DEPTH; k++) begin
        match[k] = (k < int'(count)) && (entry[k][31:25] == entry[0][31:25]);
      end
      partner[1] = match[1];
      partner[2] = match[2] && !match[1];
      partner[3] = match[3] && !match[2] && !match[1];
      has_partner = (match != '0);

      partner_word = '0;
      for (int k = 1; k < DEPTH; k++) begin
        partner_word = partner_word | ({32{partner[k]}} & entry[k]);
      end
    end

    // Dispatch decision
    always_comb begin
      send = (count != 3'd0)
          && sector_awake[s]
          && sector_ready[s]
          && (hold_off == 2'd0)
          && (has_partner || (head_age >= 5'(LONE_WAIT)));

      if (!send) begin
        remaining = count;
      end else if (has_partner) begin
        remaining = count - 3'd2;
      end else begin
        remaining = count - 3'd1;
      end
    end

    // Arrivals, lane 0 first
    always_comb begin
      arrive[0] = in_valid[0] && (in_sector[0] == 3'(s));
      arrive[1] = in_valid[1] && (in_sector[1] == 3'(s));
      taken[0] = arrive[0] && (remaining != 3'(DEPTH));
      write_position[0] = remaining;
      write_position[1] = remaining + {2'b00, taken[0]};
      taken[1] = arrive[1] && (write_position[1] != 3'(DEPTH));

      for (int k = 0; k < DEPTH; k++) begin
        write_first[k]  = taken[0] && (write_position[0] == 3'(k));
        write_second[k] = taken[1] && (write_position[1] == 3'(k));
        load[k]         = (send && (3'(k) < remaining)) || write_first[k] || write_second[k];
      end

      // Entries at or past the partner close up by two
      for (int k = 0; k < DEPTH; k++) begin
        skip_two[k] = 1'b0;
        for (int p = 1; p <= k + 1 && p < DEPTH; p++) begin
          skip_two[k] = skip_two[k] || partner[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count    <= '0;
        head_age <= '0;
        hold_off <= '0;
      end else begin
        count <= remaining + {2'b00, taken[0]} + {2'b00, taken[1]};

        if (send || (count == 3'd0)) begin
          head_age <= '0;
        end else if (head_age != 5'(LONE_WAIT)) begin
          head_age <= head_age + 5'd1;
        end

        if (send) begin
          hold_off <= 2'(HOLD_OFF - 1);
        end else if (hold_off != 2'd0) begin
          hold_off <= hold_off - 2'd1;
        end
      end
    end

    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
      logic        entry_clk;
      logic [31:0] word;

      assign entry[k] = word;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (load[k]),
        .test_enable (scan_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (write_first[k]) begin
          word <= in_word[0];
        end else if (write_second[k]) begin
          word <= in_word[1];
        end else if (skip_two[k] && (k + 2 < DEPTH)) begin
          word <= entry[(k + 2) % DEPTH];
        end else if (k + 1 < DEPTH) begin
          word <= entry[(k + 1) % DEPTH];
        end
      end
    end

    // Engine pin registers
    logic [1:0]  pin_valid;
    logic [31:0] pin_word [2];
    logic        pin_clk;

    clock_gate u_pin_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_mode),
      .gated_clk   (pin_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        pin_valid <= '0;
      end else begin
        pin_valid <= {send && has_partner, send};
      end
    end

    always_ff @(posedge pin_clk) begin
      pin_word[0] <= entry[0];
      pin_word[1] <= partner_word;
    end

    assign engine_cand_valid[2*s +: 2]   = pin_valid;
    assign engine_cand_data[128*s +: 64] = {3'(s), pin_word[0], 29'd0};
    assign engine_cand_data[128*s+64 +: 64] = {3'(s), pin_word[1], 29'd0};

    assign accept[s]          = taken;
    assign sector_holds[s]    = (count != 3'd0);
    assign sector_transfer[s] = send;
  end

  // Drops across sectors
  always_comb begin
    cand_drop = '0;
    for (int n = 0; n < 2; n++) begin
      cand_drop[n] = in_valid[n] && !accept[in_sector[n]][n];
    end
  end

endmodule
