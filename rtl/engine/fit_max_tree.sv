// ============================================================================
// fit_max_tree.sv : balanced maximum tree, ties to lowest leaf
// ============================================================================

module fit_max_tree #(
  parameter int LEAVES        = 32,
  parameter int VALUE_WIDTH   = 6,
  parameter int PAYLOAD_WIDTH = 5
) (
  input  logic [LEAVES*VALUE_WIDTH-1:0]   leaf_value,
  input  logic [LEAVES*PAYLOAD_WIDTH-1:0] leaf_payload,
  output logic [VALUE_WIDTH-1:0]          max_value,
  output logic [PAYLOAD_WIDTH-1:0]        max_payload
);

  function automatic int depth_for(input int needed);
    int depth;
    depth = 0;
    while ((1 << depth) < needed) begin
      depth++;
    end
    return depth;
  endfunction

  localparam int DEPTH = depth_for(LEAVES);
  localparam int SPAN  = 1 << DEPTH;

  // Leaves are padded on the right with zero values, so a pad never wins
  // against a real leaf on its left.
  logic [VALUE_WIDTH-1:0]   base_value   [SPAN];
  logic [PAYLOAD_WIDTH-1:0] base_payload [SPAN];

  for (genvar leaf = 0; leaf < SPAN; leaf++) begin : g_leaf
    if (leaf < LEAVES) begin : g_real
      assign base_value[leaf]   = leaf_value[leaf*VALUE_WIDTH +: VALUE_WIDTH];
      assign base_payload[leaf] = leaf_payload[leaf*PAYLOAD_WIDTH +: PAYLOAD_WIDTH];
    end else begin : g_pad
      assign base_value[leaf]   = '0;
      assign base_payload[leaf] = '0;
    end
  end

  if (DEPTH == 0) begin : g_single
    assign max_value   = base_value[0];
    assign max_payload = base_payload[0];
  end else begin : g_tree
    for (genvar level = 0; level < DEPTH; level++) begin : g_level
      localparam int NODES = SPAN >> (level + 1);

      logic [VALUE_WIDTH-1:0]   node_value   [NODES];
      logic [PAYLOAD_WIDTH-1:0] node_payload [NODES];

      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic [VALUE_WIDTH-1:0]   left_value;
        logic [VALUE_WIDTH-1:0]   right_value;
        logic [PAYLOAD_WIDTH-1:0] left_payload;
        logic [PAYLOAD_WIDTH-1:0] right_payload;
        logic                     take_left;

        if (level == 0) begin : g_from_leaves
          assign left_value    = base_value[2*node];
          assign right_value   = base_value[2*node+1];
          assign left_payload  = base_payload[2*node];
          assign right_payload = base_payload[2*node+1];
        end else begin : g_from_level
          assign left_value    = g_level[level-1].node_value[2*node];
          assign right_value   = g_level[level-1].node_value[2*node+1];
          assign left_payload  = g_level[level-1].node_payload[2*node];
          assign right_payload = g_level[level-1].node_payload[2*node+1];
        end

        assign take_left          = left_value >= right_value;
        assign node_value[node]   = take_left ? left_value : right_value;
        assign node_payload[node] = take_left ? left_payload : right_payload;
      end
    end

    assign max_value   = g_level[DEPTH-1].node_value[0];
    assign max_payload = g_level[DEPTH-1].node_payload[0];
  end

endmodule
