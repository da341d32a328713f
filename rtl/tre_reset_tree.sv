// Reset synchronizers and the pipelined fan-out of both domains. Every branch
// of the clk reset has the same depth, so the ingress, the register file and
// all four slices leave reset in one cycle. The slices take the synchronizer's
// output because they hold their two stages inside. The time base gets one
// stage more because it must hold its cycle-0 value in the first cycle of
// s_axis_tready.
module tre_reset_tree (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      mgmt_clk,
  input  logic                      mgmt_rst_n,
  output logic                      ingress_rst_n,
  output logic [tre_pkg::PORTS-1:0] port_rst_n,
  output logic                      link_rst_n,
  output logic                      regs_rst_n,
  output logic                      time_rst_n,
  output logic [tre_pkg::PORTS-1:0] slice_rst_n,
  output logic                      mgmt_side_rst_n
);

  logic main_synced;
  logic main_stage;
  logic time_stage;
  logic mgmt_synced;

  // Main clock
  tre_reset_sync u_main_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(main_synced)
  );

  assign slice_rst_n = {tre_pkg::PORTS{main_synced}};

  always_ff @(posedge clk) begin
    main_stage <= main_synced;
    ingress_rst_n <= main_stage;
    port_rst_n <= {tre_pkg::PORTS{main_stage}};
    link_rst_n <= main_stage;
    regs_rst_n <= main_stage;
    time_stage <= main_stage;
    time_rst_n <= time_stage;
  end

  // Management clock
  tre_reset_sync u_mgmt_sync (
    .clk(mgmt_clk),
    .async_rst_n(mgmt_rst_n),
    .sync_rst_n(mgmt_synced)
  );

  always_ff @(posedge mgmt_clk) begin
    mgmt_side_rst_n <= mgmt_synced;
  end

endmodule
