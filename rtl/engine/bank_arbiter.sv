// ============================================================================
// bank_arbiter.sv : bank conflict rule between the two slots
// ============================================================================

module bank_arbiter (
  input  logic [1:0] want,
  /* verilator lint_off UNUSEDSIGNAL */
  // Reads left in each slot's whole road, unused by the base rule
  input  logic [4:0] reads_left0,
  input  logic [4:0] reads_left1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] grant
);

  // Base rule: slot 0 is served
  assign grant[0] = want[0];
  assign grant[1] = want[1] && !want[0];

endmodule
