// ============================================================================
// hit_ingest.sv : hit stream input registers and crossing counter
// ============================================================================

module hit_ingest (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_mode,

  input  logic [15:0]   hit_valid,
  input  logic [511:0]  hit_data,
  input  logic          hit_bcr,

  output logic [15:0]   stream_valid,
  output logic [511:0]  stream_data,
  output logic [4:0]    phase,
  output logic [11:0]   bx_count,
  output logic          restart
);

  logic bcr_q;

  // Input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid <= '0;
      bcr_q        <= 1'b0;
    end else begin
      stream_valid <= hit_valid;
      bcr_q        <= hit_bcr;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_stream
    logic        data_clk;
    logic [31:0] word;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (hit_valid[i]),
      .test_enable (scan_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      word <= hit_data[32*i +: 32];
    end

    assign stream_data[32*i +: 32] = word;
  end

  // Phase and crossing count
  assign restart = bcr_q;

  always_ff @(posedge clk) begin
    if (rst || bcr_q) begin
      phase    <= '0;
      bx_count <= '0;
    end else if (phase == 5'd23) begin
      phase    <= '0;
      bx_count <= (bx_count == 12'd3563) ? 12'd0 : bx_count + 12'd1;
    end else begin
      phase    <= phase + 5'd1;
    end
  end

endmodule
