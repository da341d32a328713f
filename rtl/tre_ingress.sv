// Storage input: register slice on s_axis, then per-port FIFOs and parsers
module tre_ingress (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [tre_pkg::PORTS-1:0]       port_rst_n,
  input  logic                            scan_en,
  input  logic                            s_axis_tvalid,
  output logic                            s_axis_tready,
  input  logic [511:0]                    s_axis_tdata,
  input  logic [1:0]                      s_axis_tdest,
  input  logic                            s_axis_tlast,
  output logic [tre_pkg::PORTS-1:0]       s_axis_credit,
  output logic [tre_pkg::PORTS-1:0]       link_valid,
  input  logic [tre_pkg::PORTS-1:0]       link_ready,
  output logic [tre_pkg::PORTS-1:0][127:0] link_data,
  output logic [tre_pkg::PORTS-1:0]       link_last,
  output logic [tre_pkg::PORTS-1:0]       link_abort,
  output logic [tre_pkg::PORTS-1:0]       dropped,
  output logic [tre_pkg::PORTS-1:0]       framing
);

  localparam int PORTS = tre_pkg::PORTS;

  logic beat_valid;
  logic beat_ready;
  logic [511:0] beat_data;
  logic [PORTS-1:0] beat_dest;
  logic beat_last;
  logic [PORTS-1:0] room;
  logic [PORTS-1:0] beat_freed;
  logic [PORTS-1:0] tdest_decoded;

  // Input register slice. The port is decoded on the way in and each FIFO's
  // room is a register, so that the ready of the slice is two gates deep.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      tdest_decoded[port] = s_axis_tdest == 2'(port);
    end
  end

  tre_link_slice #(
    .WIDTH(513 + PORTS)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(s_axis_tvalid),
    .in_ready(s_axis_tready),
    .in_data({s_axis_tlast, tdest_decoded, s_axis_tdata}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data({beat_last, beat_dest, beat_data})
  );

  assign beat_ready = |(beat_dest & room);

  // Per-port FIFO and parser
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic chunk_valid;
    logic chunk_pop;
    logic [127:0] chunk_data;
    logic [1:0] chunk_lane;
    logic chunk_block_last;

    tre_port_fifo u_fifo (
      .clk(clk),
      .rst_n(port_rst_n[port]),
      .scan_en(scan_en),
      .room(room[port]),
      .write(beat_valid && beat_dest[port] && room[port]),
      .write_data(beat_data),
      .write_last(beat_last),
      .chunk_valid(chunk_valid),
      .chunk_pop(chunk_pop),
      .chunk_data(chunk_data),
      .chunk_lane(chunk_lane),
      .chunk_block_last(chunk_block_last),
      .beat_freed(beat_freed[port])
    );

    tre_port_parser #(
      .PORT(port)
    ) u_parser (
      .clk(clk),
      .rst_n(port_rst_n[port]),
      .scan_en(scan_en),
      .chunk_valid(chunk_valid),
      .chunk_pop(chunk_pop),
      .chunk_data(chunk_data),
      .chunk_lane(chunk_lane),
      .chunk_block_last(chunk_block_last),
      .out_valid(link_valid[port]),
      .out_ready(link_ready[port]),
      .out_data(link_data[port]),
      .out_last(link_last[port]),
      .out_abort(link_abort[port]),
      .dropped(dropped[port]),
      .framing(framing[port])
    );
  end

  // Credits, two cycles after the beat's last chunk is popped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_credit <= '0;
    end else begin
      s_axis_credit <= beat_freed;
    end
  end

endmodule
