// Register port on mgmt_clk and the register file behind the crossing. ID,
// PARAMS and unlisted addresses are answered here in one cycle; every other
// access goes through the handshake to the clk domain, where the register
// file performs it in one cycle and returns a held response.
module tre_mgmt (
  input  logic                             mgmt_clk,
  input  logic                             mgmt_rst_n,
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             reg_req,
  input  logic                             reg_write,
  input  logic [7:0]                       reg_addr,
  input  logic [31:0]                      reg_wdata,
  output logic                             reg_ack,
  output logic [31:0]                      reg_rdata,
  input  logic [47:0]                      time_ns,
  input  logic [tre_pkg::PORTS-1:0]        late,
  input  logic [tre_pkg::PORTS-1:0]        discard,
  input  logic [tre_pkg::PORTS-1:0]        dropped,
  input  logic [tre_pkg::PORTS-1:0]        framing,
  output logic [tre_pkg::PORTS-1:0]        cfg_enable,
  output logic [tre_pkg::PORTS-1:0][23:0] cfg_speed,
  output logic [tre_pkg::PORTS-1:0][47:0] cfg_start
);

  import tre_pkg::*;

  localparam logic [31:0] PARAMS_VALUE = {16'd0, 8'(PORTS), 8'(STREAMS)};

  logic remote;
  logic accept;
  logic local_answer;
  logic start;
  logic waiting;
  logic cross_idle;
  logic cross_done;
  logic [31:0] cross_response;
  logic [31:0] local_value;
  logic [31:0] rdata_next;
  logic rdata_load;
  logic rdata_clk;
  logic access;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] read_value;

  // Address decode: global counts and time, and the port groups
  always_comb begin
    if (reg_addr[7:4] == 4'd0) begin
      remote = reg_addr[3:0] >= REG_TIME_LO[3:0] && reg_addr[3:0] <= REG_FRAMING[3:0];
    end else begin
      remote = reg_addr[7:4] <= 4'(PORTS) && reg_addr[3:0] <= REG_PORT_DISCARDED;
    end
  end

  always_comb begin
    case (reg_addr)
      REG_ID: local_value = ID_VALUE;
      REG_PARAMS: local_value = PARAMS_VALUE;
      default: local_value = '0;
    endcase
  end

  // The request is still held in its acknowledge cycle, so it is not taken again
  assign accept = reg_req && !reg_ack && !waiting;
  assign local_answer = accept && !remote;
  assign start = accept && remote && cross_idle;

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      waiting <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        waiting <= 1'b1;
      end else if (cross_done) begin
        waiting <= 1'b0;
      end
      reg_ack <= local_answer || cross_done;
    end
  end

  // Read data, zero outside the acknowledge cycle
  always_comb begin
    if (local_answer && !reg_write) begin
      rdata_next = local_value;
    end else if (cross_done && !access_write) begin
      rdata_next = cross_response;
    end else begin
      rdata_next = '0;
    end
  end

  assign rdata_load = local_answer || cross_done || reg_ack || !mgmt_rst_n;

  tre_clock_gate u_rdata_gate (
    .clk(mgmt_clk),
    .enable(rdata_load),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!mgmt_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= rdata_next;
    end
  end

  // Crossing
  tre_cdc_handshake #(
    .REQUEST_BITS(41),
    .RESPONSE_BITS(32)
  ) u_crossing (
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .scan_en(scan_en),
    .start(start),
    .request({reg_write, reg_addr, reg_wdata}),
    .idle(cross_idle),
    .done(cross_done),
    .response(cross_response),
    .clk(clk),
    .rst_n(rst_n),
    .access(access),
    .access_request({access_write, access_address, access_wdata}),
    .access_response(read_value)
  );

  // Registers of the clk domain
  tre_reg_file u_reg_file (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .read_value(read_value),
    .time_ns(time_ns),
    .late(late),
    .discard(discard),
    .dropped(dropped),
    .framing(framing),
    .cfg_enable(cfg_enable),
    .cfg_speed(cfg_speed),
    .cfg_start(cfg_start)
  );

endmodule
