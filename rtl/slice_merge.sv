// Tournament tree over the stream heads, one registered level a cycle.
// Every level is recomputed each cycle. Release times compare by the sign of
// their difference modulo 2^48, and a tie goes to the lower stream, which is
// always the left input of a node.
module slice_merge
  import tre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     running,

  input  logic [STREAMS-1:0]       head_valid,
  input  logic [STREAMS-1:0][47:0] head_release,

  output logic                     root_valid,
  output logic [STREAM_BITS-1:0]   root_stream,
  output logic [47:0]              root_release
);

  localparam int LEVELS = STREAM_BITS;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int NODES = STREAMS >> (level + 1);

    logic [2*NODES-1:0]                  in_valid;
    logic [2*NODES-1:0][47:0]            in_release;
    logic [2*NODES-1:0][STREAM_BITS-1:0] in_stream;
    logic [NODES-1:0]                    valid;
    logic [NODES-1:0][47:0]              release_time;
    logic [NODES-1:0][STREAM_BITS-1:0]   stream;

    if (level == 0) begin : g_leaf
      assign in_valid = head_valid;
      assign in_release = head_release;
      always_comb begin
        for (int s = 0; s < STREAMS; s++) begin
          in_stream[s] = STREAM_BITS'(s);
        end
      end
    end else begin : g_inner
      assign in_valid = g_level[level-1].valid;
      assign in_release = g_level[level-1].release_time;
      assign in_stream = g_level[level-1].stream;
    end

    logic [NODES-1:0] right_before;
    logic [NODES-1:0] right_wins;

    for (genvar node = 0; node < NODES; node++) begin : g_node
      slice_time_compare u_compare (
        .a(in_release[2*node+1]),
        .b(in_release[2*node]),
        .earlier(right_before[node])
      );
    end

    always_comb begin
      for (int node = 0; node < NODES; node++) begin
        right_wins[node] = in_valid[2*node+1] && (!in_valid[2*node] || right_before[node]);
      end
    end

    always_ff @(posedge clk) begin
      for (int node = 0; node < NODES; node++) begin
        if (!rst_n || !running) begin
          valid[node] <= 1'b0;
        end else begin
          valid[node] <= in_valid[2*node] || in_valid[2*node+1];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int node = 0; node < NODES; node++) begin
        release_time[node] <= right_wins[node] ? in_release[2*node+1] : in_release[2*node];
        stream[node] <= right_wins[node] ? in_stream[2*node+1] : in_stream[2*node];
      end
    end
  end

  assign root_valid = g_level[LEVELS-1].valid[0];
  assign root_release = g_level[LEVELS-1].release_time[0];
  assign root_stream = g_level[LEVELS-1].stream[0];

endmodule
