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
  localparam int FRACTION = tre_pkg::TB_FRAC_BITS;

  // Q48.24 value of the counter after a given number of cycles, negative
  // counts wrapping like the counter itself
  function automatic logic [71:0] value_at(input int cycle);
    logic [71:0] wide_cycle;
    wide_cycle = 72'(signed'(cycle));
    return wide_cycle * INCREMENT;
  endfunction

  localparam logic [71:0] FRACTION_VALUE = value_at(LEAD + 1);
  localparam logic [71:0] WHOLE_VALUE = value_at(LEAD);
  localparam logic [FRACTION-1:0] FRACTION_RESET = FRACTION_VALUE[FRACTION-1:0];
  localparam logic [47:0] WHOLE_RESET = WHOLE_VALUE[FRACTION+:48];
  localparam logic [47:0] CARRY_VALUE = FRACTION_VALUE[FRACTION+:48] - WHOLE_VALUE[FRACTION+:48];
  localparam logic CARRY_RESET = CARRY_VALUE[0];
  localparam logic LOW_FULL_RESET = WHOLE_RESET[23:0] == '1;

  logic [FRACTION-1:0] fraction;
  logic [FRACTION:0] fraction_sum;
  logic carry;
  logic [23:0] whole_low;
  logic [23:0] whole_high;
  logic low_full;
  logic [47:0] whole;

  assign fraction_sum = {1'b0, fraction} + {1'b0, INCREMENT[FRACTION-1:0]};

  // Counter. The increment is below 1 ns, so the whole part only counts the
  // fraction's carries. It is kept in two halves, and low_full, updated a
  // cycle ahead, marks a low half of all ones so that no carry runs 48 bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fraction <= FRACTION_RESET;
      carry <= CARRY_RESET;
      whole_low <= WHOLE_RESET[23:0];
      whole_high <= WHOLE_RESET[47:24];
      low_full <= LOW_FULL_RESET;
    end else begin
      fraction <= fraction_sum[FRACTION-1:0];
      carry <= fraction_sum[FRACTION];
      whole_low <= whole_low + {23'd0, carry};
      if (carry && low_full) begin
        whole_high <= whole_high + 24'd1;
      end
      if (carry) begin
        low_full <= whole_low == 24'hfffffe;
      end
    end
  end

  assign whole = {whole_high, whole_low};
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
          value <= STAGE_VALUE[FRACTION+:48];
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
