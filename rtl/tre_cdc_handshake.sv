// Four-phase request/acknowledge crossing with held data in both directions.
// The management side loads the request word and raises the request level;
// the main side sees it through a synchronizer, performs the access in that
// cycle, holds the response and raises the acknowledge until the request
// falls. Neither held word has a reset, and each is loaded only while the
// crossing is idle, so a reset of one side alone cannot tear it.
module tre_cdc_handshake #(
  parameter int REQUEST_BITS = 41,
  parameter int RESPONSE_BITS = 32
) (
  input  logic                     mgmt_clk,
  input  logic                     mgmt_rst_n,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [REQUEST_BITS-1:0]  request,
  output logic                     idle,
  output logic                     done,
  output logic [RESPONSE_BITS-1:0] response,
  input  logic                     clk,
  input  logic                     rst_n,
  output logic                     access,
  output logic [REQUEST_BITS-1:0]  access_request,
  input  logic [RESPONSE_BITS-1:0] access_response
);

  logic launch;
  logic request_level;
  logic [REQUEST_BITS-1:0] request_held;
  logic request_clk;
  logic acknowledge_seen;
  logic request_seen;
  logic acknowledge;
  logic [RESPONSE_BITS-1:0] response_held;
  logic response_clk;

  // Management side. The acknowledge synchronizer has no reset, so after a
  // reset of this side alone we still see an acknowledge that is high and
  // wait for it to fall before the next request.
  tre_sync u_acknowledge_sync (
    .clk(mgmt_clk),
    .rst_n(1'b1),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  assign idle = !request_level && !acknowledge_seen;
  assign done = request_level && acknowledge_seen;
  assign launch = start && idle;

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      request_level <= 1'b0;
    end else if (launch) begin
      request_level <= 1'b1;
    end else if (done) begin
      request_level <= 1'b0;
    end
  end

  tre_clock_gate u_request_gate (
    .clk(mgmt_clk),
    .enable(launch),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_held <= request;
  end

  assign response = response_held;

  // Main side. While in reset it neither acknowledges nor performs.
  tre_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request_level),
    .sync_out(request_seen)
  );

  assign access = request_seen && !acknowledge && rst_n;
  assign access_request = request_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  tre_clock_gate u_response_gate (
    .clk(clk),
    .enable(access),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_held <= access_response;
  end

endmodule
