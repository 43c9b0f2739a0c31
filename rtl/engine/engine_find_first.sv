// Lowest set bit of a vector

module engine_find_first #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         request,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int LEAVES = 1 << LEVELS;

  logic [LEAVES-1:0] leaf_request;

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < WIDTH) begin : g_used
      assign leaf_request[leaf] = request[leaf];
    end else begin : g_pad
      assign leaf_request[leaf] = 1'b0;
    end
  end

  // each level halves the nodes; a node holds the lowest request below it
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = LEAVES >> level;
    logic [NODES-1:0] node_found;
    logic [LEVELS:0]  node_index [NODES];

    if (level == 0) begin : g_bottom
      assign node_found = leaf_request;
      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign node_index[node] = '0;
      end
    end else begin : g_merge
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic low_found;
        assign low_found = g_level[level-1].node_found[2*node];
        assign node_found[node] = low_found | g_level[level-1].node_found[2*node+1];
        assign node_index[node] = low_found ? g_level[level-1].node_index[2*node]
                                            : (g_level[level-1].node_index[2*node+1] | ((LEVELS+1)'(1) << (level-1)));
      end
    end
  end

  assign found = g_level[LEVELS].node_found[0];
  assign index = g_level[LEVELS].node_index[0][LEVELS-1:0];

endmodule
