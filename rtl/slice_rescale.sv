// Release-time rescaler. For each kept record we take the gap from its
// stream's largest timestamp so far, scale it by the latched speed factor in a
// three-stage carry-save multiplier and add it to the stream's previous release
// time in Q48.16. Stream state is only written once the record has ended
// without an abort, so a cancelled record leaves no trace. The third stage
// holds a record until its last chunk has arrived.
module slice_rescale
  import tre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   running,
  input  logic                   start_run,
  input  logic [23:0]            cfg_speed,
  input  logic [47:0]            cfg_start,

  input  logic                   admit,
  input  logic [STREAM_BITS-1:0] admit_stream,
  input  logic [63:0]            admit_timestamp,
  input  logic [10:0]            admit_length,
  input  logic                   record_end,
  input  logic                   record_abort,
  output logic                   busy,

  output logic                   desc_valid,
  output logic [STREAM_BITS-1:0] desc_stream,
  output logic [47:0]            desc_release,
  output logic [10:0]            desc_length
);

  localparam int PRODUCT_BITS = 72;
  localparam int HALF_BITS = PRODUCT_BITS / 2;
  localparam logic [63:0] SCALED_LIMIT = 64'h7FFF_FFFF_FFFF_0000;

  function automatic logic [PRODUCT_BITS-1:0] csa_sum(
    input logic [PRODUCT_BITS-1:0] a,
    input logic [PRODUCT_BITS-1:0] b,
    input logic [PRODUCT_BITS-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  // The carry out of bit 71 is dropped, as the product never reaches 2^72
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [PRODUCT_BITS-1:0] csa_carry(
    input logic [PRODUCT_BITS-1:0] a,
    input logic [PRODUCT_BITS-1:0] b,
    input logic [PRODUCT_BITS-1:0] c
  );
    logic [PRODUCT_BITS-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[PRODUCT_BITS-2:0], 1'b0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Configuration latched at enable
  logic [23:0] speed_q;
  logic [47:0] start_q;
  logic        start_clk;

  tre_clock_gate u_start_gate (
    .clk(clk),
    .enable(start_run),
    .scan_en(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    speed_q <= cfg_speed;
    start_q <= cfg_start;
  end

  // Port and stream state
  logic                    base_valid_q;
  logic [63:0]             base_q;
  logic [STREAMS-1:0]      seen_q;
  logic [63:0]             max_time_q [STREAMS];
  logic [63:0]             prev_q [STREAMS];

  // Stage 1: reference timestamp
  logic                   s1_valid;
  logic                   s1_ended;
  logic                   s1_first_stream;
  logic                   s1_first_port;
  logic [STREAM_BITS-1:0] s1_stream;
  logic [10:0]            s1_length;
  logic [63:0]            s1_timestamp;
  logic [63:0]            s1_negated;
  logic [63:0]            reference;
  logic                   s1_clk;

  always_comb begin
    if (seen_q[admit_stream]) begin
      reference = max_time_q[admit_stream];
    end else if (base_valid_q) begin
      reference = base_q;
    end else begin
      reference = admit_timestamp;
    end
  end

  tre_clock_gate u_s1_gate (
    .clk(clk),
    .enable(admit),
    .scan_en(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_first_stream <= !seen_q[admit_stream];
    s1_first_port <= !base_valid_q;
    s1_stream <= admit_stream;
    s1_length <= admit_length;
    s1_timestamp <= admit_timestamp;
    s1_negated <= ~reference;
  end

  // Stage 2: timestamp minus reference. Stages 2 and 3 read the timestamp,
  // reference, stream and flags from stage 1, which cannot change while a
  // record is in them because the ingress admits only when busy is low.
  logic        s2_valid;
  logic        s2_ended;
  logic [63:0] s2_difference;
  logic        s2_borrow;
  logic        s2_clk;
  logic [63:0] difference;
  logic        no_borrow;

  slice_adder #(
    .WIDTH(64)
  ) u_difference (
    .a(s1_timestamp),
    .b(s1_negated),
    .carry_in(1'b1),
    .sum(difference),
    .carry_out(no_borrow)
  );

  tre_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_difference <= difference;
    s2_borrow <= !no_borrow;
  end

  // Stage 3: limited gap, held until the record ends
  logic        s3_valid;
  logic        s3_ended;
  logic        s3_borrow;
  logic [47:0] s3_gap;
  logic [63:0] s3_max;
  logic        s3_leave;
  logic        s3_clk;

  tre_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .scan_en(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_borrow <= s2_borrow;
    if (s2_borrow) begin
      s3_gap <= '0;
    end else begin
      s3_gap <= (|s2_difference[63:48]) ? '1 : s2_difference[47:0];
    end
  end

  assign s3_max = s3_borrow ? ~s1_negated : s1_timestamp;
  assign s3_leave = s3_valid && (s3_ended || record_end) && running;
  assign busy = s1_valid || s2_valid || s3_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s1_ended <= 1'b0;
      s2_ended <= 1'b0;
      s3_ended <= 1'b0;
    end else begin
      s1_valid <= admit && running;
      s1_ended <= record_end;
      s2_valid <= s1_valid && running && !(record_abort && !s1_ended);
      s2_ended <= s1_ended || record_end;
      if (!running) begin
        s3_valid <= 1'b0;
      end else if (s2_valid) begin
        s3_valid <= !(record_abort && !s2_ended);
        s3_ended <= s2_ended || record_end;
      end else if (s3_leave || (record_abort && !s3_ended)) begin
        s3_valid <= 1'b0;
      end else begin
        s3_ended <= s3_ended || record_end;
      end
    end
  end

  // Stream and base update when the record leaves stage 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q <= '0;
      base_valid_q <= 1'b0;
    end else if (start_run) begin
      seen_q <= '0;
      base_valid_q <= 1'b0;
    end else if (s3_leave) begin
      seen_q[s1_stream] <= 1'b1;
      if (s1_first_port) begin
        base_valid_q <= 1'b1;
      end
    end
  end

  // The port's first record is its own reference, so the base is its timestamp
  logic base_clk;

  tre_clock_gate u_base_gate (
    .clk(clk),
    .enable(s3_leave && s1_first_port),
    .scan_en(scan_en),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_q <= s1_timestamp;
  end

  // Multiplier stage 1: partial products reduced from 24 rows to 4
  logic [PRODUCT_BITS-1:0] partial [24];
  logic [PRODUCT_BITS-1:0] layer1 [16];
  logic [PRODUCT_BITS-1:0] layer2 [11];
  logic [PRODUCT_BITS-1:0] layer3 [8];
  logic [PRODUCT_BITS-1:0] layer4 [6];
  logic [PRODUCT_BITS-1:0] layer5 [4];

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      partial[i] = speed_q[i] ? ({{(PRODUCT_BITS-48){1'b0}}, s3_gap} << i) : '0;
    end
    for (int i = 0; i < 8; i++) begin
      layer1[2*i] = csa_sum(partial[3*i], partial[3*i+1], partial[3*i+2]);
      layer1[2*i+1] = csa_carry(partial[3*i], partial[3*i+1], partial[3*i+2]);
    end
    for (int i = 0; i < 5; i++) begin
      layer2[2*i] = csa_sum(layer1[3*i], layer1[3*i+1], layer1[3*i+2]);
      layer2[2*i+1] = csa_carry(layer1[3*i], layer1[3*i+1], layer1[3*i+2]);
    end
    layer2[10] = layer1[15];
    for (int i = 0; i < 3; i++) begin
      layer3[2*i] = csa_sum(layer2[3*i], layer2[3*i+1], layer2[3*i+2]);
      layer3[2*i+1] = csa_carry(layer2[3*i], layer2[3*i+1], layer2[3*i+2]);
    end
    layer3[6] = layer2[9];
    layer3[7] = layer2[10];
    for (int i = 0; i < 2; i++) begin
      layer4[2*i] = csa_sum(layer3[3*i], layer3[3*i+1], layer3[3*i+2]);
      layer4[2*i+1] = csa_carry(layer3[3*i], layer3[3*i+1], layer3[3*i+2]);
    end
    layer4[4] = layer3[6];
    layer4[5] = layer3[7];
    for (int i = 0; i < 2; i++) begin
      layer5[2*i] = csa_sum(layer4[3*i], layer4[3*i+1], layer4[3*i+2]);
      layer5[2*i+1] = csa_carry(layer4[3*i], layer4[3*i+1], layer4[3*i+2]);
    end
  end

  logic                    m1_valid;
  logic                    m1_first_stream;
  logic [STREAM_BITS-1:0]  m1_stream;
  logic [10:0]             m1_length;
  logic [PRODUCT_BITS-1:0] m1_row [4];
  logic                    m1_clk;

  tre_clock_gate u_m1_gate (
    .clk(clk),
    .enable(s3_leave),
    .scan_en(scan_en),
    .gated_clk(m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_first_stream <= s1_first_stream;
    m1_stream <= s1_stream;
    m1_length <= s1_length;
    for (int i = 0; i < 4; i++) begin
      m1_row[i] <= layer5[i];
    end
  end

  // Multiplier stage 2: down to 2 rows and the low half of the sum
  logic [PRODUCT_BITS-1:0] layer6 [3];
  logic [PRODUCT_BITS-1:0] row_a;
  logic [PRODUCT_BITS-1:0] row_b;

  always_comb begin
    layer6[0] = csa_sum(m1_row[0], m1_row[1], m1_row[2]);
    layer6[1] = csa_carry(m1_row[0], m1_row[1], m1_row[2]);
    layer6[2] = m1_row[3];
    row_a = csa_sum(layer6[0], layer6[1], layer6[2]);
    row_b = csa_carry(layer6[0], layer6[1], layer6[2]);
  end

  logic                   m2_valid;
  logic                   m2_first_stream;
  logic [STREAM_BITS-1:0] m2_stream;
  logic [10:0]            m2_length;
  logic [HALF_BITS-1:0]   m2_low;
  logic                   m2_carry;
  logic [HALF_BITS-1:0]   m2_high_a;
  logic [HALF_BITS-1:0]   m2_high_b;
  logic                   m2_clk;
  logic [HALF_BITS-1:0]   low_sum;
  logic                   low_carry;

  slice_adder #(
    .WIDTH(HALF_BITS)
  ) u_low_sum (
    .a(row_a[HALF_BITS-1:0]),
    .b(row_b[HALF_BITS-1:0]),
    .carry_in(1'b0),
    .sum(low_sum),
    .carry_out(low_carry)
  );

  tre_clock_gate u_m2_gate (
    .clk(clk),
    .enable(m1_valid),
    .scan_en(scan_en),
    .gated_clk(m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_first_stream <= m1_first_stream;
    m2_stream <= m1_stream;
    m2_length <= m1_length;
    m2_low <= low_sum;
    m2_carry <= low_carry;
    m2_high_a <= row_a[PRODUCT_BITS-1:HALF_BITS];
    m2_high_b <= row_b[PRODUCT_BITS-1:HALF_BITS];
  end

  // Multiplier stage 3: high half
  logic                    m3_valid;
  logic                    m3_first_stream;
  logic [STREAM_BITS-1:0]  m3_stream;
  logic [10:0]             m3_length;
  logic [PRODUCT_BITS-1:0] m3_product;
  logic                    m3_clk;
  logic [HALF_BITS-1:0]    high_sum;

  // The product is below 2^72, so the carry out of the top half is zero
  /* verilator lint_off PINCONNECTEMPTY */
  slice_adder #(
    .WIDTH(HALF_BITS)
  ) u_high_sum (
    .a(m2_high_a),
    .b(m2_high_b),
    .carry_in(m2_carry),
    .sum(high_sum),
    .carry_out()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  tre_clock_gate u_m3_gate (
    .clk(clk),
    .enable(m2_valid),
    .scan_en(scan_en),
    .gated_clk(m3_clk)
  );

  always_ff @(posedge m3_clk) begin
    m3_first_stream <= m2_first_stream;
    m3_stream <= m2_stream;
    m3_length <= m2_length;
    m3_product <= {high_sum, m2_low};
  end

  // Saturation and the previous release time
  logic                   sat_valid;
  logic [STREAM_BITS-1:0] sat_stream;
  logic [10:0]            sat_length;
  logic [63:0]            sat_scaled;
  logic [63:0]            sat_base;
  logic                   saturated;
  logic                   sat_clk;

  assign saturated = (|m3_product[71:63]) || ((&m3_product[62:16]) && (|m3_product[15:0]));

  tre_clock_gate u_sat_gate (
    .clk(clk),
    .enable(m3_valid),
    .scan_en(scan_en),
    .gated_clk(sat_clk)
  );

  always_ff @(posedge sat_clk) begin
    sat_stream <= m3_stream;
    sat_length <= m3_length;
    sat_scaled <= saturated ? SCALED_LIMIT : m3_product[63:0];
    sat_base <= m3_first_stream ? {start_q, 16'd0} : prev_q[m3_stream];
  end

  // New release time
  logic                   qn_valid;
  logic [STREAM_BITS-1:0] qn_stream;
  logic [10:0]            qn_length;
  logic [63:0]            qn_value;
  logic                   qn_clk;
  logic [63:0]            release_sum;

  // Q wraps modulo 2^64
  /* verilator lint_off PINCONNECTEMPTY */
  slice_adder #(
    .WIDTH(64)
  ) u_release_sum (
    .a(sat_base),
    .b(sat_scaled),
    .carry_in(1'b0),
    .sum(release_sum),
    .carry_out()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  tre_clock_gate u_qn_gate (
    .clk(clk),
    .enable(sat_valid),
    .scan_en(scan_en),
    .gated_clk(qn_clk)
  );

  always_ff @(posedge qn_clk) begin
    qn_stream <= sat_stream;
    qn_length <= sat_length;
    qn_value <= release_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      sat_valid <= 1'b0;
      qn_valid <= 1'b0;
    end else begin
      m1_valid <= s3_leave;
      m2_valid <= m1_valid && running;
      m3_valid <= m2_valid && running;
      sat_valid <= m3_valid && running;
      qn_valid <= sat_valid && running;
    end
  end

  assign desc_valid = qn_valid && running;
  assign desc_stream = qn_stream;
  assign desc_release = qn_value[63:16];
  assign desc_length = qn_length;

  // Per-stream registers
  for (genvar s = 0; s < STREAMS; s++) begin : g_state
    logic        max_clk;
    logic        prev_clk;
    logic [63:0] max_time;
    logic [63:0] prev_time;

    tre_clock_gate u_max_gate (
      .clk(clk),
      .enable(s3_leave && (s1_stream == STREAM_BITS'(s))),
      .scan_en(scan_en),
      .gated_clk(max_clk)
    );

    always_ff @(posedge max_clk) begin
      max_time <= s3_max;
    end

    assign max_time_q[s] = max_time;

    tre_clock_gate u_prev_gate (
      .clk(clk),
      .enable(desc_valid && (qn_stream == STREAM_BITS'(s))),
      .scan_en(scan_en),
      .gated_clk(prev_clk)
    );

    always_ff @(posedge prev_clk) begin
      prev_time <= qn_value;
    end

    assign prev_q[s] = prev_time;
  end

endmodule
