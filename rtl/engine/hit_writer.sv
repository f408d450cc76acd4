// ============================================================================
// hit_writer.sv : lane input registers, tag extension, bank write queues
// ============================================================================

module hit_writer (
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0]       hit_valid,
  input  logic [63:0]      hit_data,
  input  logic [11:0]      bx_now,
  input  logic [5:0]       write_taken,
  output logic [5:0]       write_request,
  output logic [5:0][30:0] write_word,
  output logic [1:0]       drop,
  output logic             active
);

  localparam int DEPTH = 8;

  // ==========================================================================
  // Lane input registers
  // ==========================================================================

  logic [1:0]       lane_valid;
  logic [1:0][31:0] lane_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_word <= hit_data;
  end

  // ==========================================================================
  // Tag extension and bank word
  // ==========================================================================

  logic [1:0][30:0] lane_entry;
  logic [1:0][2:0]  lane_bank;
  logic [1:0]       lane_usable;

  for (genvar n = 0; n < 2; n++) begin : g_lane
    assign lane_bank[n]   = lane_word[n][28:26];
    assign lane_usable[n] = lane_valid[n] && (lane_bank[n] < 3'd6);
    assign lane_entry[n]  = {ilion_pkg::extend_tag(bx_now, lane_word[n][6:0]), lane_word[n][25:7]};
  end

  // ==========================================================================
  // Write queues
  // ==========================================================================

  logic [5:0][DEPTH-1:0][30:0] entry;
  logic [5:0][2:0]             head;
  logic [5:0][2:0]             tail;
  logic [5:0][3:0]             count;
  logic [5:0][1:0]             accepted;
  logic [1:0]                  lane_dropped;

  // The full test uses the count before this cycle's write, which keeps the
  // port decision out of the drop path.
  always_comb begin
    lane_dropped = '0;
    accepted     = '0;
    for (int b = 0; b < 6; b++) begin
      logic [3:0] room;
      room = 4'(DEPTH) - count[b];
      if (lane_usable[0] && (lane_bank[0] == 3'(b))) begin
        if (room != 4'd0) begin
          accepted[b][0] = 1'b1;
        end
      end
      if (lane_usable[1] && (lane_bank[1] == 3'(b))) begin
        if (room > 4'(accepted[b][0])) begin
          accepted[b][1] = 1'b1;
        end
      end
    end

    for (int n = 0; n < 2; n++) begin
      lane_dropped[n] = lane_valid[n] && !(|{accepted[5][n], accepted[4][n], accepted[3][n],
                                             accepted[2][n], accepted[1][n], accepted[0][n]});
    end
  end

  // The first hit of a cycle goes to the tail and the second to the entry
  // after it, which always has the other parity. Each entry therefore
  // takes its word from one per-parity bus, and only the enables decode
  // the tail.
  for (genvar b = 0; b < 6; b++) begin : g_queue
    logic [30:0]      first_word;
    logic [30:0]      even_word;
    logic [30:0]      odd_word;
    logic [DEPTH-1:0] first_select;
    logic [DEPTH-1:0] second_select;

    assign write_request[b] = count[b] != 4'd0;
    assign write_word[b]    = entry[b][head[b]];

    assign first_word = accepted[b][0] ? lane_entry[0] : lane_entry[1];
    assign even_word  = tail[b][0] ? lane_entry[1] : first_word;
    assign odd_word   = tail[b][0] ? first_word : lane_entry[1];

    assign first_select  = (|accepted[b]) ? DEPTH'(1) << tail[b] : '0;
    assign second_select = (&accepted[b]) ? DEPTH'(1) << 3'(tail[b] + 3'd1) : '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        head[b]  <= '0;
        tail[b]  <= '0;
        count[b] <= '0;
      end else begin
        tail[b]  <= tail[b] + 3'(accepted[b][0]) + 3'(accepted[b][1]);
        count[b] <= count[b] + 4'(accepted[b][0]) + 4'(accepted[b][1]) - 4'(write_taken[b]);
        if (write_taken[b]) begin
          head[b] <= head[b] + 3'd1;
        end
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (first_select[e] || second_select[e]) begin
          entry[b][e] <= (e % 2 == 1) ? odd_word : even_word;
        end
      end
    end
  end

  // ==========================================================================
  // Drop pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      drop <= '0;
    end else begin
      drop <= lane_dropped;
    end
  end

  assign active = (|lane_valid) || (|write_request) || (|drop);

endmodule
