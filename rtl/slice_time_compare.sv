// Modulo time compare. earlier is set when (a - b) mod 2^WIDTH has its top bit
// set. Only the carry into the top bit is formed, by a balanced tree.
module slice_time_compare #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             earlier
);

  localparam int LEVELS = $clog2(WIDTH - 1);

  function automatic int nodes_at(input int level);
    int count;
    count = WIDTH - 1;
    for (int k = 0; k < level; k++) begin
      count = (count + 1) / 2;
    end
    return count;
  endfunction

  // a - b is a + ~b + 1, so the leaves see ~b and the carry in is one
  logic [WIDTH-2:0] leaf_generate;
  logic [WIDTH-2:0] leaf_propagate;

  assign leaf_generate = a[WIDTH-2:0] & ~b[WIDTH-2:0];
  assign leaf_propagate = a[WIDTH-2:0] ^ ~b[WIDTH-2:0];

  // Each level is kept so that logic optimization cannot fold the tree back
  // into a carry chain. An odd node passes to the next level unchanged.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = nodes_at(level);
    localparam int NODES = nodes_at(level + 1);

    logic [INPUTS-1:0] in_generate;
    logic [INPUTS-1:0] in_propagate;
    (* keep *) logic [NODES-1:0] node_generate;
    (* keep *) logic [NODES-1:0] node_propagate;

    if (level == 0) begin : g_first
      assign in_generate = leaf_generate;
      assign in_propagate = leaf_propagate;
    end else begin : g_next
      assign in_generate = g_level[level-1].node_generate;
      assign in_propagate = g_level[level-1].node_propagate;
    end

    for (genvar i = 0; i < NODES; i++) begin : g_node
      if (2 * i + 1 < INPUTS) begin : g_pair
        assign node_generate[i] = in_generate[2*i+1] | (in_propagate[2*i+1] & in_generate[2*i]);
        assign node_propagate[i] = in_propagate[2*i+1] & in_propagate[2*i];
      end else begin : g_single
        assign node_generate[i] = in_generate[2*i];
        assign node_propagate[i] = in_propagate[2*i];
      end
    end
  end

  logic carry;

  assign carry = g_level[LEVELS-1].node_generate[0] | g_level[LEVELS-1].node_propagate[0];
  assign earlier = a[WIDTH-1] ^ !b[WIDTH-1] ^ carry;

endmodule
