// Cardoon-TRE top level: the spine logic around four port slices
module cardoon_tre (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tdest,
  input  logic         s_axis_tlast,
  output logic [3:0]   s_axis_credit,

  output logic         mac0_tvalid,
  input  logic         mac0_tready,
  output logic [127:0] mac0_tdata,
  output logic         mac0_tlast,
  output logic [15:0]  mac0_tkeep,

  output logic         mac1_tvalid,
  input  logic         mac1_tready,
  output logic [127:0] mac1_tdata,
  output logic         mac1_tlast,
  output logic [15:0]  mac1_tkeep,

  output logic         mac2_tvalid,
  input  logic         mac2_tready,
  output logic [127:0] mac2_tdata,
  output logic         mac2_tlast,
  output logic [15:0]  mac2_tkeep,

  output logic         mac3_tvalid,
  input  logic         mac3_tready,
  output logic [127:0] mac3_tdata,
  output logic         mac3_tlast,
  output logic [15:0]  mac3_tkeep,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  // The top's own chains 16 to 19 are stitched in layout, so their inputs
  // have no load here and their outputs are tied low
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  localparam int PORTS = tre_pkg::PORTS;

  logic ingress_rst_n;
  logic [PORTS-1:0] port_rst_n;
  logic link_rst_n;
  logic regs_rst_n;
  logic time_rst_n;
  logic [PORTS-1:0] slice_rst_n;
  logic mgmt_side_rst_n;

  logic [PORTS-1:0] parser_valid;
  logic [PORTS-1:0] parser_ready;
  logic [PORTS-1:0][127:0] parser_data;
  logic [PORTS-1:0] parser_last;
  logic [PORTS-1:0] parser_abort;
  logic [PORTS-1:0] dropped;
  logic [PORTS-1:0] framing;

  logic [PORTS-1:0] in_valid;
  logic [PORTS-1:0] in_ready;
  logic [PORTS-1:0][127:0] in_data;
  logic [PORTS-1:0] in_last;
  logic [PORTS-1:0] in_abort;

  logic [47:0] time_ns;
  logic [PORTS-1:0][47:0] tb_ns;
  logic [PORTS-1:0] cfg_enable;
  logic [PORTS-1:0][23:0] cfg_speed;
  logic [PORTS-1:0][47:0] cfg_start;
  logic [PORTS-1:0] sts_late;
  logic [PORTS-1:0] sts_discard;

  // Resets
  tre_reset_tree u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .ingress_rst_n(ingress_rst_n),
    .port_rst_n(port_rst_n),
    .link_rst_n(link_rst_n),
    .regs_rst_n(regs_rst_n),
    .time_rst_n(time_rst_n),
    .slice_rst_n(slice_rst_n),
    .mgmt_side_rst_n(mgmt_side_rst_n)
  );

  // Storage input and parsers
  tre_ingress u_ingress (
    .clk(clk),
    .rst_n(ingress_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_credit(s_axis_credit),
    .link_valid(parser_valid),
    .link_ready(parser_ready),
    .link_data(parser_data),
    .link_last(parser_last),
    .link_abort(parser_abort),
    .dropped(dropped),
    .framing(framing)
  );

  // Far row: slices 0 and 1 take their links through a register slice
  for (genvar port = 0; port < PORTS; port++) begin : g_link
    if (port < 2) begin : g_far
      tre_link_slice #(
        .WIDTH(130)
      ) u_link (
        .clk(clk),
        .rst_n(link_rst_n),
        .scan_en(scan_en),
        .in_valid(parser_valid[port]),
        .in_ready(parser_ready[port]),
        .in_data({parser_abort[port], parser_last[port], parser_data[port]}),
        .out_valid(in_valid[port]),
        .out_ready(in_ready[port]),
        .out_data({in_abort[port], in_last[port], in_data[port]})
      );
    end else begin : g_near
      assign in_valid[port] = parser_valid[port];
      assign parser_ready[port] = in_ready[port];
      assign in_data[port] = parser_data[port];
      assign in_last[port] = parser_last[port];
      assign in_abort[port] = parser_abort[port];
    end
  end

  // Time base
  tre_time_base u_time_base (
    .clk(clk),
    .rst_n(time_rst_n),
    .time_ns(time_ns),
    .slice_time_ns(tb_ns)
  );

  // Registers
  tre_mgmt u_mgmt (
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_side_rst_n),
    .clk(clk),
    .rst_n(regs_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .time_ns(time_ns),
    .late(sts_late),
    .discard(sts_discard),
    .dropped(dropped),
    .framing(framing),
    .cfg_enable(cfg_enable),
    .cfg_speed(cfg_speed),
    .cfg_start(cfg_start)
  );

  // Port slices
  port_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .in_valid(in_valid[0]),
    .in_ready(in_ready[0]),
    .in_data(in_data[0]),
    .in_last(in_last[0]),
    .in_abort(in_abort[0]),
    .tb_ns(tb_ns[0]),
    .cfg_enable(cfg_enable[0]),
    .cfg_speed(cfg_speed[0]),
    .cfg_start(cfg_start[0]),
    .sts_late(sts_late[0]),
    .sts_discard(sts_discard[0]),
    .mac_valid(mac0_tvalid),
    .mac_ready(mac0_tready),
    .mac_data(mac0_tdata),
    .mac_last(mac0_tlast),
    .mac_keep(mac0_tkeep),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  port_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .in_valid(in_valid[1]),
    .in_ready(in_ready[1]),
    .in_data(in_data[1]),
    .in_last(in_last[1]),
    .in_abort(in_abort[1]),
    .tb_ns(tb_ns[1]),
    .cfg_enable(cfg_enable[1]),
    .cfg_speed(cfg_speed[1]),
    .cfg_start(cfg_start[1]),
    .sts_late(sts_late[1]),
    .sts_discard(sts_discard[1]),
    .mac_valid(mac1_tvalid),
    .mac_ready(mac1_tready),
    .mac_data(mac1_tdata),
    .mac_last(mac1_tlast),
    .mac_keep(mac1_tkeep),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  port_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .in_valid(in_valid[2]),
    .in_ready(in_ready[2]),
    .in_data(in_data[2]),
    .in_last(in_last[2]),
    .in_abort(in_abort[2]),
    .tb_ns(tb_ns[2]),
    .cfg_enable(cfg_enable[2]),
    .cfg_speed(cfg_speed[2]),
    .cfg_start(cfg_start[2]),
    .sts_late(sts_late[2]),
    .sts_discard(sts_discard[2]),
    .mac_valid(mac2_tvalid),
    .mac_ready(mac2_tready),
    .mac_data(mac2_tdata),
    .mac_last(mac2_tlast),
    .mac_keep(mac2_tkeep),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  port_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .in_valid(in_valid[3]),
    .in_ready(in_ready[3]),
    .in_data(in_data[3]),
    .in_last(in_last[3]),
    .in_abort(in_abort[3]),
    .tb_ns(tb_ns[3]),
    .cfg_enable(cfg_enable[3]),
    .cfg_speed(cfg_speed[3]),
    .cfg_start(cfg_start[3]),
    .sts_late(sts_late[3]),
    .sts_discard(sts_discard[3]),
    .mac_valid(mac3_tvalid),
    .mac_ready(mac3_tready),
    .mac_data(mac3_tdata),
    .mac_last(mac3_tlast),
    .mac_keep(mac3_tkeep),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  assign scan_out[19:16] = '0;

endmodule
