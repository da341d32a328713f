// Q48.24 nanosecond counter with its look-ahead and broadcast stages. The
// counter is split at the binary point: the fraction adds TB_INC every cycle
// and its carry is registered before the 48-bit whole part takes it, so the
// whole part trails the fraction by one cycle. Reset loads every register
// with the value that it holds in cycle 0, so that the counter's whole part
// reads T(k + TB_LOOKAHEAD) and each slice pin T(k + TB_LOOKAHEAD - stages).
module tre_time_base (
  input  logic                             clk,
  input  logic                             rst_n,
  output logic [47:0]                      time_ns,
  output logic [tre_pkg::PORTS-1:0][47:0] slice_time_ns
);

  localparam int PORTS = tre_pkg::PORTS;
  localparam int STAGES = tre_pkg::TOP_TB_STAGES;
  localparam int LEAD = tre_pkg::TB_LOOKAHEAD;
  localparam logic [71:0] INCREMENT = tre_pkg::TB_INC;

  // Q48.24 value of the counter after a given number of cycles, negative
  // counts wrapping like the counter itself
  function automatic logic [71:0] value_at(input int cycle);
    logic [71:0] wide_cycle;
    wide_cycle = 72'(signed'(cycle));
    return wide_cycle * INCREMENT;
  endfunction

  localparam logic [71:0] FRACTION_VALUE = value_at(LEAD + 1);
  localparam logic [71:0] WHOLE_VALUE = value_at(LEAD);
  localparam logic [23:0] FRACTION_RESET = FRACTION_VALUE[23:0];
  localparam logic [47:0] WHOLE_RESET = WHOLE_VALUE[71:24];
  localparam logic [47:0] CARRY_VALUE = FRACTION_VALUE[71:24] - WHOLE_VALUE[71:24] - INCREMENT[71:24];
  localparam logic CARRY_RESET = CARRY_VALUE[0];

  logic [23:0] fraction;
  logic [24:0] fraction_sum;
  logic carry;
  logic [47:0] whole;

  assign fraction_sum = {1'b0, fraction} + {1'b0, INCREMENT[23:0]};

  // Counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fraction <= FRACTION_RESET;
      carry <= CARRY_RESET;
      whole <= WHOLE_RESET;
    end else begin
      fraction <= fraction_sum[23:0];
      carry <= fraction_sum[24];
      whole <= whole + INCREMENT[71:24] + {47'd0, carry};
    end
  end

  assign time_ns = whole;

  // Broadcast, the same stages to every slice
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    for (genvar index = 0; index < STAGES; index++) begin : g_stage
      localparam logic [71:0] STAGE_VALUE = value_at(LEAD - index - 1);
      logic [47:0] source;
      logic [47:0] value;

      if (index == 0) begin : g_first
        assign source = whole;
      end else begin : g_next
        assign source = g_stage[index-1].value;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          value <= STAGE_VALUE[71:24];
        end else begin
          value <= source;
        end
      end
    end

    if (STAGES == 0) begin : g_direct
      assign slice_time_ns[port] = whole;
    end else begin : g_staged
      assign slice_time_ns[port] = g_stage[STAGES-1].value;
    end
  end

endmodule
