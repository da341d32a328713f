`timescale 1ns / 1ps

// Four-state check that no control output of cardoon_tre is unknown after reset
module four_state_tb;

  localparam int CLK_RESET_CYCLES = 16;
  localparam int MGMT_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  reg clk = 1'b0;
  reg mgmt_clk = 1'b0;
  reg rst_n = 1'b0;
  reg mgmt_rst_n = 1'b0;
  reg s_axis_tvalid = 1'b0;
  reg [511:0] s_axis_tdata = 512'h0;
  reg [1:0] s_axis_tdest = 2'h0;
  reg s_axis_tlast = 1'b0;
  reg [3:0] mac_tready = 4'hF;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [7:0] reg_addr = 8'h0;
  reg [31:0] reg_wdata = 32'h0;
  reg scan_en = 1'b0;
  reg [19:0] scan_in = 20'h0;

  wire s_axis_tready;
  wire [3:0] s_axis_credit;
  wire [3:0] mac_tvalid;
  wire [3:0] mac_tlast;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [19:0] scan_out;
  wire [127:0] mac_tdata [0:3];
  wire [15:0] mac_tkeep [0:3];

  `include "cardoon_tre_dut.svh"

  always #0.4265 clk = ~clk;

  initial begin
    #1.3;
    forever #2.0 mgmt_clk = ~mgmt_clk;
  end

  integer clk_edges = 0;
  integer mgmt_edges = 0;
  integer unknown = 0;
  reg read_done = 1'b0;

  // Judged from the edge at which each reset has been held for its minimum length
  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (clk_edges >= CLK_RESET_CYCLES) begin
      if ((^{s_axis_tready, s_axis_credit, mac_tvalid, mac_tlast, scan_out}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown at clk edge %0d: tready %b credit %b tvalid %b tlast %b scan_out %b", clk_edges,
                   s_axis_tready, s_axis_credit, mac_tvalid, mac_tlast, scan_out);
      end
    end
  end

  always @(posedge mgmt_clk) begin
    mgmt_edges = mgmt_edges + 1;
    if (mgmt_edges >= MGMT_RESET_CYCLES && ^reg_ack === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 5) $display("unknown at mgmt_clk edge %0d: reg_ack %b", mgmt_edges, reg_ack);
    end
  end

  // Both resets at their minimum lengths, then a register read and idle running
  initial begin
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (MGMT_RESET_CYCLES) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    repeat (20) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    reg_addr = 8'h11;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    read_done = reg_rdata === 32'h0001_0000;
    @(negedge mgmt_clk);
    reg_req = 1'b0;
  end

  initial begin
    repeat (RUN_CYCLES) @(posedge clk);
    if (unknown == 0 && read_done) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL: %0d unknown samples, SPEED read %0s", unknown, read_done ? "done" : "missing");
    $finish;
  end

endmodule
