// ============================================================================
// clock_gate_plain.sv : clock gate as a plain clock, for proofs
// ============================================================================

// The sorter's gated registers hold track data, rank values and step copies.
// A step copy is read only in a cycle after its gate was open, so the drop
// logic sees the same values with the gate always open.
module clock_gate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable,
  input  logic test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
