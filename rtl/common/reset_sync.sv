// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out
);

  logic meta_n;
  logic sync_n;
  logic hold1;
  logic hold2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Two plain stages after the synchronizer: the asynchronous assertion of
  // sync_n could otherwise reach synchronous-reset flops at any point of the
  // cycle and reset only some of them.
  always_ff @(posedge clk) begin
    hold1 <= ~sync_n;
    hold2 <= hold1;
  end

  assign rst_out = hold2;

endmodule
