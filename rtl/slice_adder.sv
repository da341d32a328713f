// Han-Carlson adder, so that wide sums keep a logarithmic depth whatever
// adder the synthesis script would pick
module slice_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int STEPS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH:0]   carry;

  // Group generate and propagate after each prefix level. Keeping the levels
  // stops logic optimization from folding the tree back into a carry chain.
  (* keep *) logic [WIDTH-1:0] group_generate [STEPS+2];
  (* keep *) logic [WIDTH-1:0] group_propagate [STEPS+2];

  assign propagate = a ^ b;
  assign group_generate[0] = a & b;
  assign group_propagate[0] = propagate;

  // Odd bits pair with their neighbour, then form full prefixes among
  // themselves at distances 2, 4 and up, and even bits take the odd bit below
  for (genvar level = 0; level <= STEPS; level++) begin : g_level
    localparam int DISTANCE = (level == 0 || level == STEPS) ? 1 : (1 << level);
    localparam int PARITY = (level == STEPS) ? 0 : 1;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if ((i % 2 == PARITY) && (i >= DISTANCE)) begin : g_combine
        assign group_generate[level+1][i] = group_generate[level][i]
          | (group_propagate[level][i] & group_generate[level][i - DISTANCE]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i - DISTANCE];
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  assign carry[0] = carry_in;
  assign carry[WIDTH:1] = group_generate[STEPS+1] | (group_propagate[STEPS+1] & {WIDTH{carry_in}});
  assign sum = propagate ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
