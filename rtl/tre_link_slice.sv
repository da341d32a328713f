// Valid/ready register slice at full throughput with a registered ready
module tre_link_slice #(
  parameter int WIDTH = 130
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic main_valid;
  logic skid_valid;
  logic skid_valid_next;
  logic in_fire;
  logic main_open;
  logic main_load;
  logic skid_load;
  logic main_clk;
  logic skid_clk;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;

  assign in_fire = in_valid && in_ready;
  assign main_open = !main_valid || out_ready;
  assign main_load = main_open && (skid_valid || in_fire);
  assign skid_load = in_fire && !main_open;
  assign skid_valid_next = main_open ? 1'b0 : skid_valid || in_fire;

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_open) begin
        main_valid <= skid_valid || in_fire;
      end
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // Data registers
  tre_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .scan_en(scan_en),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  tre_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
