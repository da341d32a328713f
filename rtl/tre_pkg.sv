package tre_pkg;

  // Sizing
  localparam int PORTS = 4;
  localparam int STREAMS = 8;
  localparam int STREAM_BITS = $clog2(STREAMS);
  localparam int CHUNK_BITS = 128;
  localparam int BEAT_CHUNKS = 4;
  localparam int BLOCK_BEATS = 64;
  localparam int FIFO_CHUNKS = 128;
  localparam int DESC_PER_STREAM = 128 / STREAMS;
  localparam int MAX_FRAME_BYTES = 1536;
  localparam int INGRESS_FIFO_BEATS = 4;

  // Time base: Q48.24 nanoseconds, 0.85333335 ns a cycle
  localparam int TB_FRAC_BITS = 24;
  localparam logic [71:0] TB_INC = 72'd14316558;

  // Release latency from the counter to the first MAC beat
  localparam int RELEASE_LATENCY = 6;
  localparam int TOP_TB_STAGES = 1;
  localparam int SLICE_TB_STAGES = 8;
  localparam int TB_LOOKAHEAD = TOP_TB_STAGES + SLICE_TB_STAGES - RELEASE_LATENCY;

  // Register map, word addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_PARAMS = 8'h01;
  localparam logic [7:0] REG_TIME_LO = 8'h02;
  localparam logic [7:0] REG_TIME_HI = 8'h03;
  localparam logic [7:0] REG_DROPPED = 8'h04;
  localparam logic [7:0] REG_FRAMING = 8'h05;
  localparam logic [3:0] REG_PORT_ENABLE = 4'h0;
  localparam logic [3:0] REG_PORT_SPEED = 4'h1;
  localparam logic [3:0] REG_PORT_START_LO = 4'h2;
  localparam logic [3:0] REG_PORT_START_HI = 4'h3;
  localparam logic [3:0] REG_PORT_LATE = 4'h4;
  localparam logic [3:0] REG_PORT_DISCARDED = 4'h5;
  localparam logic [31:0] ID_VALUE = 32'h43545245;
  localparam logic [23:0] SPEED_RESET = 24'h010000;

endpackage
