// Lowest set bit of a mask, found by a balanced tree of 2:1 choices
module echo_lowest #(
  parameter int N = 96
) (
  input  logic [N-1:0]         mask,
  output logic                 found,
  output logic [$clog2(N)-1:0] index
);

  localparam int Levels = $clog2(N);
  localparam int Width = 1 << Levels;

  for (genvar level = 0; level <= Levels; level++) begin : g_level
    localparam int Nodes = Width >> level;

    logic [Nodes-1:0]  any;
    logic [Levels-1:0] position [Nodes];

    if (level == 0) begin : g_leaf
      assign any = Width'(mask);

      for (genvar node = 0; node < Nodes; node++) begin : g_node
        assign position[node] = '0;
      end
    end else begin : g_join
      for (genvar node = 0; node < Nodes; node++) begin : g_node
        logic low_any;
        logic high_any;

        assign low_any = g_level[level-1].any[2*node];
        assign high_any = g_level[level-1].any[2*node+1];
        assign any[node] = low_any | high_any;
        assign position[node] = low_any ? g_level[level-1].position[2*node]
                                        : g_level[level-1].position[2*node+1] | Levels'(1 << (level - 1));
      end
    end
  end

  assign found = g_level[Levels].any[0];
  assign index = g_level[Levels].position[0];

endmodule
