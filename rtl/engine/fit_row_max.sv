// ============================================================================
// fit_row_max.sv : row maxima of the award loser after a decrement
// ============================================================================

module fit_row_max #(
  parameter int                       ANGLE_BINS = ilion_pkg::ANGLE_BINS_DEFAULT,
  parameter logic [ANGLE_BINS*32-1:0] REACHABLE  = '1
) (
  input  logic [ANGLE_BINS*32*6-1:0] counts,
  input  logic [ANGLE_BINS*6-1:0]    old_value,
  input  logic [ANGLE_BINS*5-1:0]    touch_plus,
  input  logic [ANGLE_BINS*5-1:0]    touch_minus,
  input  logic [ANGLE_BINS*3-1:0]    plus_level,
  input  logic [ANGLE_BINS*3-1:0]    minus_level,
  output logic [ANGLE_BINS*6-1:0]    row_value,
  output logic [ANGLE_BINS*5-1:0]    row_bin
);

  localparam int BINS = 32;
  localparam int SPAN = 5;

  // A decrement lowers only the two touched bins, by 2 at most, so the new
  // maximum is the old one, one less or two less. Each bin is matched
  // against these three levels, and the lowest bin of the highest level
  // present is taken. The touched bins enter through their levels after the
  // decrement, which the slot finds in the cycle before. Each level has its
  // own lowest-bin tree, so the level choice comes last.
  for (genvar row = 0; row < ANGLE_BINS; row++) begin : g_row
    logic [5:0]      value;
    logic [5:0]      value_less1;
    logic [5:0]      value_less2;
    logic [BINS-1:0] hit_plus;
    logic [BINS-1:0] hit_minus;
    logic [BINS-1:0] at_level    [3];
    logic [2:0]      level_found;
    logic [4:0]      level_bin   [3];

    assign value       = old_value[6*row +: 6];
    assign value_less1 = value - 6'd1;
    assign value_less2 = value - 6'd2;
    assign hit_plus    = BINS'(1) << touch_plus[5*row +: 5];
    assign hit_minus   = BINS'(1) << touch_minus[5*row +: 5];

    // Bin levels
    for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
      logic [5:0] count;
      logic       untouched;

      assign count     = REACHABLE[row*BINS+bin] ? counts[(row*BINS+bin)*6 +: 6] : 6'd0;
      assign untouched = !(hit_plus[bin] || hit_minus[bin]);

      assign at_level[0][bin] = (untouched && count == value)
                             || (hit_plus[bin] && plus_level[3*row])
                             || (hit_minus[bin] && minus_level[3*row]);
      assign at_level[1][bin] = (untouched && count == value_less1)
                             || (hit_plus[bin] && plus_level[3*row+1])
                             || (hit_minus[bin] && minus_level[3*row+1]);
      assign at_level[2][bin] = (untouched && count == value_less2)
                             || (hit_plus[bin] && plus_level[3*row+2])
                             || (hit_minus[bin] && minus_level[3*row+2]);
    end

    // Lowest bin of each level, as trees of halves
    for (genvar level = 0; level < 3; level++) begin : g_level
      for (genvar depth = 0; depth <= SPAN; depth++) begin : g_depth
        localparam int NODES = BINS >> depth;

        logic       found [NODES];
        logic [4:0] index [NODES];

        for (genvar node = 0; node < NODES; node++) begin : g_node
          if (depth == 0) begin : g_leaf
            assign found[node] = at_level[level][node];
            assign index[node] = '0;
          end else begin : g_pair
            logic       left_found;
            logic       right_found;
            logic [4:0] left_index;
            logic [4:0] right_index;

            assign left_found  = g_depth[depth-1].found[2*node];
            assign right_found = g_depth[depth-1].found[2*node+1];
            assign left_index  = g_depth[depth-1].index[2*node];
            assign right_index = g_depth[depth-1].index[2*node+1];
            assign found[node] = left_found || right_found;
            assign index[node] = left_found ? left_index : (right_index | (5'd1 << (depth - 1)));
          end
        end
      end

      assign level_found[level] = g_depth[SPAN].found[0];
      assign level_bin[level]   = g_depth[SPAN].index[0];
    end

    // Highest level present
    always_comb begin
      if (level_found[0]) begin
        row_value[6*row +: 6] = value;
        row_bin[5*row +: 5]   = level_bin[0];
      end else if (level_found[1]) begin
        row_value[6*row +: 6] = value_less1;
        row_bin[5*row +: 5]   = level_bin[1];
      end else begin
        row_value[6*row +: 6] = value_less2;
        row_bin[5*row +: 5]   = level_bin[2];
      end
    end
  end

endmodule
