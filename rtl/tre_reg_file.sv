// Registers of the clk domain: port configuration, counts and the time snapshot
module tre_reg_file (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             access,
  input  logic                             access_write,
  input  logic [7:0]                       access_address,
  input  logic [31:0]                      access_wdata,
  output logic [31:0]                      read_value,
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

  logic [3:0] group;
  logic [3:0] offset;
  logic write_strobe;
  logic snapshot_load;
  logic [15:0] snapshot_high;
  logic [PORTS-1:0] late_event;
  logic [PORTS-1:0] discard_event;
  logic [PORTS-1:0] dropped_event;
  logic [PORTS-1:0] framing_event;
  logic [2:0] dropped_sum;
  logic [2:0] framing_sum;
  logic [31:0] dropped_count;
  logic [31:0] framing_count;
  logic [PORTS-1:0][31:0] late_count;
  logic [PORTS-1:0][31:0] discard_count;
  logic [PORTS-1:0][23:0] written_speed;
  logic [PORTS-1:0][47:0] written_start;

  assign group = access_address[7:4];
  assign offset = access_address[3:0];
  assign write_strobe = access && access_write;

  // A read of TIME_LO returns the low half at once and keeps the high half
  assign snapshot_load = access && !access_write && access_address == REG_TIME_LO;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_high <= '0;
    end else if (snapshot_load) begin
      snapshot_high <= time_ns[47:32];
    end
  end

  // Events into counts. The parsers sit at the far end of the spine, so
  // their pulses are registered here before they are summed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_event <= '0;
      discard_event <= '0;
      dropped_event <= '0;
      framing_event <= '0;
      dropped_sum <= '0;
      framing_sum <= '0;
    end else begin
      late_event <= late;
      discard_event <= discard;
      dropped_event <= dropped;
      framing_event <= framing;
      dropped_sum <= 3'(dropped_event[0]) + 3'(dropped_event[1]) + 3'(dropped_event[2]) + 3'(dropped_event[3]);
      framing_sum <= 3'(framing_event[0]) + 3'(framing_event[1]) + 3'(framing_event[2]) + 3'(framing_event[3]);
    end
  end

  tre_event_counter #(
    .STEP_BITS(3)
  ) u_dropped (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step(dropped_sum),
    .count(dropped_count)
  );

  tre_event_counter #(
    .STEP_BITS(3)
  ) u_framing (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step(framing_sum),
    .count(framing_count)
  );

  // Port groups
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic group_write;
    logic start_low_clk;
    logic enable;
    logic [23:0] speed;
    logic [15:0] start_high;
    logic [31:0] start_low;

    assign group_write = write_strobe && group == 4'(port + 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
        speed <= SPEED_RESET;
        start_high <= '0;
      end else if (group_write) begin
        if (offset == REG_PORT_ENABLE) begin
          enable <= access_wdata[0];
        end
        if (offset == REG_PORT_SPEED) begin
          speed <= access_wdata[23:0];
        end
        if (offset == REG_PORT_START_HI) begin
          start_high <= access_wdata[15:0];
        end
      end
    end

    tre_clock_gate u_start_low_gate (
      .clk(clk),
      .enable((group_write && offset == REG_PORT_START_LO) || !rst_n),
      .scan_en(scan_en),
      .gated_clk(start_low_clk)
    );

    always_ff @(posedge start_low_clk) begin
      if (!rst_n) begin
        start_low <= '0;
      end else begin
        start_low <= access_wdata;
      end
    end

    // The run's speed and start: taken as they stand at the write that sets
    // ENABLE from 0 to 1, and held for the slice until the next such write.
    // A later write to SPEED or the start time, even one made while the
    // enable waits for the link and the flush, is for the next enable. The
    // registers above keep the written values for read-back.
    logic run_clk;
    logic [23:0] run_speed;
    logic [47:0] run_start;

    tre_clock_gate u_run_gate (
      .clk(clk),
      .enable((group_write && offset == REG_PORT_ENABLE && access_wdata[0] && !enable) || !rst_n),
      .scan_en(scan_en),
      .gated_clk(run_clk)
    );

    always_ff @(posedge run_clk) begin
      if (!rst_n) begin
        run_speed <= SPEED_RESET;
        run_start <= '0;
      end else begin
        run_speed <= written_speed[port];
        run_start <= written_start[port];
      end
    end

    assign written_speed[port] = speed;
    assign written_start[port] = {start_high, start_low};
    assign cfg_enable[port] = enable;
    assign cfg_speed[port] = run_speed;
    assign cfg_start[port] = run_start;

    tre_event_counter u_late (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .step(late_event[port]),
      .count(late_count[port])
    );

    tre_event_counter u_discard (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .step(discard_event[port]),
      .count(discard_count[port])
    );
  end

  // Read selection
  always_comb begin
    read_value = '0;
    if (group == 4'd0) begin
      case (access_address)
        REG_TIME_LO: read_value = time_ns[31:0];
        REG_TIME_HI: read_value = {16'd0, snapshot_high};
        REG_DROPPED: read_value = dropped_count;
        REG_FRAMING: read_value = framing_count;
        default: read_value = '0;
      endcase
    end
    for (int port = 0; port < PORTS; port++) begin
      if (group == 4'(port + 1)) begin
        case (offset)
          REG_PORT_ENABLE: read_value = {31'd0, cfg_enable[port]};
          REG_PORT_SPEED: read_value = {8'd0, written_speed[port]};
          REG_PORT_START_LO: read_value = written_start[port][31:0];
          REG_PORT_START_HI: read_value = {16'd0, written_start[port][47:32]};
          REG_PORT_LATE: read_value = late_count[port];
          REG_PORT_DISCARDED: read_value = discard_count[port];
          default: read_value = '0;
        endcase
      end
    end
  end

endmodule
