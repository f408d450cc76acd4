// ============================================================================
// read_crossbar.sv : bank words to the two fit slots
// ============================================================================

module read_crossbar (
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0]       slot_issue,
  input  logic [1:0][2:0]  slot_bank,
  input  logic [1:0][4:0]  slot_layer,
  input  logic             issue_shared,
  input  logic [5:0][31:0] bank_word,
  output logic [1:0]       word_valid,
  output logic [1:0][4:0]  word_layer,
  output logic [1:0][31:0] word_data,
  output logic             word_shared,
  output logic             active
);

  // ==========================================================================
  // Read tags: port register, SRAM output
  // ==========================================================================

  logic [2:1][1:0]      tag_valid;
  logic [2:1][1:0][2:0] tag_bank;
  logic [2:1][1:0][4:0] tag_layer;
  logic [2:1]           tag_shared;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid[1] <= slot_issue;
      tag_valid[2] <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_bank[1]   <= slot_bank;
    tag_layer[1]  <= slot_layer;
    tag_shared[1] <= issue_shared;
    tag_bank[2]   <= tag_bank[1];
    tag_layer[2]  <= tag_layer[1];
    tag_shared[2] <= tag_shared[1];
  end

  // ==========================================================================
  // Crossbar register
  // ==========================================================================

  // The SRAM outputs feed this register directly, so the issue register
  // ahead of the bank ports adds no cycle to the read path.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid  <= '0;
      word_shared <= 1'b0;
    end else begin
      word_valid  <= tag_valid[2];
      word_shared <= tag_shared[2] && (tag_valid[2] == 2'b11);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (tag_valid[2][s]) begin
        word_layer[s] <= tag_layer[2][s];
        word_data[s]  <= bank_word[tag_bank[2][s]];
      end
    end
  end

  assign active = (|slot_issue) || (|tag_valid) || (|word_valid);

endmodule
