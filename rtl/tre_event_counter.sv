// 32-bit wrapping event count, cleared by reset
module tre_event_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  logic count_clk;

  tre_clock_gate u_gate (
    .clk(clk),
    .enable(step != '0 || !rst_n),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'(step);
    end
  end

endmodule
