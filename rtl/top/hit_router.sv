// ============================================================================
// hit_router.sv : stream queues and round-robin sector lanes
// ============================================================================

module hit_router (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_mode,

  input  logic [15:0]   stream_valid,
  input  logic [511:0]  stream_data,

  input  logic [7:0]    sector_ready,
  input  logic [7:0]    sector_awake,
  output logic [7:0]    sector_holds,
  output logic [7:0]    sector_transfer,

  output logic [15:0]   lane_valid,
  output logic [511:0]  lane_data,

  output logic [15:0]   stream_drop,
  output logic [15:0]   sweep_drop
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][31:0] queue_data [16];
  logic [2:0]             queue_count [16];

  logic [15:0]            head_valid;
  logic [2:0]             head_sector [16];
  logic [15:0]            head_request;
  logic [15:0]            pop;

  logic [7:0]             lane_grant [8][2];
  logic [15:0]            stream_granted;

  // Head decode
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      head_valid[i]   = (queue_count[i] != 3'd0);
      head_sector[i]  = queue_data[i][0][31:29];
      head_request[i] = head_valid[i] && sector_ready[head_sector[i]] && sector_awake[head_sector[i]];
      sweep_drop[i]   = head_valid[i] && !sector_ready[head_sector[i]];
    end
  end

  // Lane arbiters
  for (genvar s = 0; s < 8; s++) begin : g_sector
    for (genvar h = 0; h < 2; h++) begin : g_lane
      logic [7:0]  request;
      logic [7:0]  above_last;
      logic [7:0]  masked;
      logic [7:0]  grant;
      logic [2:0]  last;
      logic [2:0]  grant_index;
      logic [28:0] grant_word;
      logic        lane_clk;
      logic        lane_valid_q;
      logic [28:0] lane_word;

      always_comb begin
        for (int j = 0; j < 8; j++) begin
          request[j] = head_request[8*h+j] && (head_sector[8*h+j] == 3'(s));
        end
        above_last = 8'hFE << last;
        masked     = request & above_last;
        if (masked != 8'd0) begin
          grant = masked & (~masked + 8'd1);
        end else begin
          grant = request & (~request + 8'd1);
        end

        grant_index = '0;
        grant_word  = '0;
        for (int j = 0; j < 8; j++) begin
          if (grant[j]) begin
            grant_index = 3'(j);
          end
          grant_word = grant_word | ({29{grant[j]}} & queue_data[8*h+j][0][28:0]);
        end
      end

      assign lane_grant[s][h] = grant;

      always_ff @(posedge clk) begin
        if (rst) begin
          last         <= 3'd7;
          lane_valid_q <= 1'b0;
        end else begin
          lane_valid_q <= (grant != 8'd0);
          if (grant != 8'd0) begin
            last       <= grant_index;
          end
        end
      end

      clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (grant != 8'd0),
        .test_enable (scan_mode),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_word <= grant_word;
      end

      assign lane_valid[2*s+h]          = lane_valid_q;
      assign lane_data[64*s+32*h +: 32] = {3'b000, lane_word};
    end

    assign sector_transfer[s] = (lane_grant[s][0] != 8'd0) || (lane_grant[s][1] != 8'd0);
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      stream_granted[i] = 1'b0;
      for (int s = 0; s < 8; s++) begin
        stream_granted[i] = stream_granted[i] || lane_grant[s][i / 8][i % 8];
      end
      pop[i] = stream_granted[i] || sweep_drop[i];
    end
  end

  // Stream queues
  for (genvar i = 0; i < 16; i++) begin : g_stream
    logic [2:0]       count;
    logic [2:0]       count_after_pop;
    logic             push;
    logic [DEPTH-1:0] load;

    assign queue_count[i] = count;

    always_comb begin
      count_after_pop = count - {2'b00, pop[i]};
      push            = stream_valid[i] && (count_after_pop != 3'(DEPTH));
      stream_drop[i]  = stream_valid[i] && !push;
      for (int k = 0; k < DEPTH; k++) begin
        load[k] = (pop[i] && (k + 1 < int'(count)))
               || (push && (3'(k) == count_after_pop));
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count_after_pop + {2'b00, push};
      end
    end

    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
      logic        entry_clk;
      logic [31:0] word;

      assign queue_data[i][k] = word;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (load[k]),
        .test_enable (scan_mode),
        .gated_clk   (entry_clk)
      );

      if (k < DEPTH - 1) begin : g_shift
        always_ff @(posedge entry_clk) begin
          if (pop[i] && (k + 1 < int'(count))) begin
            word <= queue_data[i][k+1];
          end else begin
            word <= stream_data[32*i +: 32];
          end
        end
      end else begin : g_tail
        always_ff @(posedge entry_clk) begin
          word <= stream_data[32*i +: 32];
        end
      end
    end
  end

  // Sectors with hits waiting
  always_comb begin
    sector_holds = '0;
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (k < int'(queue_count[i])) begin
          sector_holds[queue_data[i][k][31:29]] = 1'b1;
        end
      end
    end
  end

endmodule
