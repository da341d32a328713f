// Constants and functions of the Cardoon-TRE testbench
package tre_tb_pkg;

  localparam int PORTS = tre_pkg::PORTS;
  localparam int STREAMS = tre_pkg::STREAMS;
  localparam int RELEASE_LATENCY = 6;
  localparam int MERGE_LOOP = $clog2(STREAMS) + 2;
  localparam int WHOLE_AFTER = 100;
  localparam int CLK_RESET_MIN = 16;
  localparam int MGMT_RESET_MIN = 8;
  localparam int CLK_RESET_ACTS = 5;
  localparam int MGMT_RESET_ACTS = 4;
  localparam int CREDITS = 4;
  localparam longint unsigned TB_INC = 64'd14316558;
  localparam logic [47:0] HALF48 = 48'h8000_0000_0000;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int DISCARD_LAG = 64;

  // Program words
  localparam int WORD_BITS = 192;
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_PAYLOAD = 8'h01;
  localparam logic [7:0] OP_RAW = 8'h02;
  localparam logic [7:0] OP_BEAT = 8'h03;
  localparam logic [7:0] OP_FRAME = 8'h04;
  localparam logic [7:0] OP_COMMAND = 8'h05;
  localparam logic [7:0] OP_HEADER = 8'h7E;
  localparam logic [31:0] PROGRAM_MAGIC = 32'h54524531;

  localparam logic [7:0] CMD_ENABLE = 8'd1;
  localparam logic [7:0] CMD_DISABLE = 8'd2;
  localparam logic [7:0] CMD_WRITE = 8'd3;
  localparam logic [7:0] CMD_READ = 8'd4;
  localparam logic [7:0] CMD_WRITE_START = 8'd5;
  localparam logic [7:0] CMD_WAIT_SENT = 8'd6;
  localparam logic [7:0] CMD_WAIT_IDLE = 8'd7;
  localparam logic [7:0] CMD_WAIT = 8'd8;
  localparam logic [7:0] CMD_CHECK_COUNTS = 8'd9;
  localparam logic [7:0] CMD_MAC_MODE = 8'd10;
  localparam logic [7:0] CMD_DMA_MODE = 8'd11;
  localparam logic [7:0] CMD_RESET_MAIN = 8'd12;
  localparam logic [7:0] CMD_RESET_MGMT = 8'd13;
  localparam logic [7:0] CMD_RESET_BOTH = 8'd14;
  localparam logic [7:0] CMD_RESET_CROSSING = 8'd15;
  localparam logic [7:0] CMD_CHECK_TIMED = 8'd16;
  localparam logic [7:0] CMD_MEASURE = 8'd17;
  localparam logic [7:0] CMD_EXPECT_STALL = 8'd18;
  localparam logic [7:0] CMD_READ_TIME = 8'd19;
  localparam logic [7:0] CMD_NOTE = 8'd20;
  localparam logic [7:0] CMD_EPOCH = 8'd21;
  localparam logic [7:0] CMD_READ_WINDOW = 8'd22;
  localparam logic [7:0] CMD_PRESET = 8'd23;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_PARAMS = 8'h01;
  localparam logic [7:0] REG_TIME_LO = 8'h02;
  localparam logic [7:0] REG_TIME_HI = 8'h03;
  localparam logic [7:0] REG_DROPPED = 8'h04;
  localparam logic [7:0] REG_FRAMING = 8'h05;
  localparam logic [3:0] REG_ENABLE = 4'h0;
  localparam logic [3:0] REG_SPEED = 4'h1;
  localparam logic [3:0] REG_START_LO = 4'h2;
  localparam logic [3:0] REG_START_HI = 4'h3;
  localparam logic [3:0] REG_LATE = 4'h4;
  localparam logic [3:0] REG_DISCARDED = 4'h5;
  localparam logic [31:0] ID_VALUE = 32'h43545245;
  localparam logic [31:0] PARAMS_VALUE = {16'h0, 8'(PORTS), 8'(STREAMS)};
  localparam logic [23:0] SPEED_RESET = 24'h010000;

  function automatic logic [7:0] port_reg(int port, logic [3:0] offset);
    return 8'((port + 1) * 16) | {4'h0, offset};
  endfunction

  // Whole nanoseconds that the state bench has added to the time base
  logic [47:0] time_shift = '0;

  // Time base: whole nanoseconds in cycle k
  function automatic logic [47:0] raw_time(longint cycle);
    longint unsigned scaled;
    scaled = longint'(cycle) * TB_INC;
    return 48'(scaled >> 24);
  endfunction

  function automatic logic [47:0] time_base(longint cycle);
    return raw_time(cycle) + time_shift;
  endfunction

  function automatic logic earlier(logic [47:0] a, logic [47:0] b);
    logic [47:0] difference;
    difference = a - b;
    return difference[47];
  endfunction

  // First cycle in which the time base has reached release, seen from cycle now
  function automatic longint reach_cycle(logic [47:0] release_time, longint now);
    logic [47:0] current;
    logic [47:0] ahead;
    logic [47:0] behind;
    longint target;
    current = raw_time(now);
    ahead = release_time - time_shift - current;
    if (!ahead[47]) begin
      if (ahead > 48'h10_0000_0000) return NEVER;
      target = longint'(current) + longint'(ahead);
    end else begin
      behind = current - (release_time - time_shift);
      target = longint'(current) - longint'(behind);
      if (target <= 0) return -1;
    end
    return ((target << 24) + longint'(TB_INC) - 1) / longint'(TB_INC);
  endfunction

  // Frame payload, identical to the reference model
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] payload_word(int unsigned tag, int unsigned index, int unsigned lane);
    logic [31:0] seed;
    seed = tag * 32'h9E3779B1 + index * 32'h85EBCA77 + lane * 32'hC2B2AE3D;
    return mix32(seed);
  endfunction

  function automatic logic [127:0] payload_chunk(int unsigned tag, int unsigned index);
    logic [31:0] word0;
    word0 = (tag << 8) | (index & 32'hFF);
    return {payload_word(tag, index, 3) | 32'h8000_0000,
            payload_word(tag, index, 2),
            payload_word(tag, index, 1),
            word0};
  endfunction

  function automatic int beats_of(int length);
    return (length + 15) / 16;
  endfunction

  function automatic logic [15:0] last_keep(int length);
    int remainder;
    remainder = length - 16 * (beats_of(length) - 1);
    return 16'((32'd1 << remainder) - 1);
  endfunction

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
