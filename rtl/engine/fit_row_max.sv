// ============================================================================
// fit_row_max.sv : row maxima of one histogram
// ============================================================================

module fit_row_max #(
  parameter int ANGLE_BINS = ilion_pkg::ANGLE_BINS_DEFAULT
) (
  input  logic [ANGLE_BINS*32*6-1:0] counts,
  output logic [ANGLE_BINS*6-1:0]    row_value,
  output logic [ANGLE_BINS*5-1:0]    row_bin
);

  localparam int BINS = 32;

  logic [BINS*5-1:0] bin_indices;

  for (genvar bin = 0; bin < BINS; bin++) begin : g_index
    assign bin_indices[5*bin +: 5] = 5'(bin);
  end

  for (genvar row = 0; row < ANGLE_BINS; row++) begin : g_row
    fit_max_tree #(
      .LEAVES        (BINS),
      .VALUE_WIDTH   (6),
      .PAYLOAD_WIDTH (5)
    ) u_tree (
      .leaf_value   (counts[row*BINS*6 +: BINS*6]),
      .leaf_payload (bin_indices),
      .max_value    (row_value[6*row +: 6]),
      .max_payload  (row_bin[5*row +: 5])
    );
  end

endmodule
