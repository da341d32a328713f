module tre_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // No ASAP7 scan flop has an asynchronous reset, so the pin is sampled like
  // any other asynchronous input. Assertion as well as release takes two
  // edges, which the minimum reset length covers.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2;

endmodule
