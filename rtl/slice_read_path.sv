// Final read multiplexer, output buffer and MAC link. Beats land in a small
// buffer whose room the sequencer tracks by credit, and mac_ready moves the
// output register directly. When the port stops, the frame on the link is
// completed and every later beat is dropped. A late frame is counted when its
// first beat goes onto the link, from the marks it carries and the cycles it
// waited beyond the fixed latency.
module slice_read_path
  import tre_pkg::*;
#(
  parameter int OUTPUT_DEPTH = 6
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               running,

  input  logic                               beat_valid,
  input  logic                               beat_first,
  input  logic                               beat_last,
  input  logic                               beat_late,
  input  logic                               beat_step,
  input  logic [1:0]                         beat_wait,
  input  logic [15:0]                        beat_keep,
  input  logic [STREAMS-1:0][CHUNK_BITS-1:0] stream_data,
  output logic                               beat_taken,
  output logic                               output_idle,
  output logic                               sts_late,

  output logic                               mac_valid,
  input  logic                               mac_ready,
  output logic [CHUNK_BITS-1:0]              mac_data,
  output logic                               mac_last,
  output logic [15:0]                        mac_keep
);

  localparam int ENTRY_BITS = CHUNK_BITS + 20;
  localparam int POINTER_BITS = $clog2(OUTPUT_DEPTH);
  localparam int COUNT_BITS = $clog2(OUTPUT_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(OUTPUT_DEPTH - 1);

  // Beat information aligned with the macro output and the stream registers
  logic        side2_valid;
  logic        side2_first;
  logic        side2_last;
  logic        side2_late;
  logic        side2_step;
  logic [1:0]  side2_wait;
  logic [15:0] side2_keep;
  logic        side3_valid;
  logic        side3_first;
  logic        side3_last;
  logic        side3_late;
  logic        side3_step;
  logic [1:0]  side3_wait;
  logic [15:0] side3_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side2_valid <= 1'b0;
      side3_valid <= 1'b0;
    end else begin
      side2_valid <= beat_valid;
      side3_valid <= side2_valid;
    end
  end

  always_ff @(posedge clk) begin
    side2_first <= beat_first;
    side2_last <= beat_last;
    side2_late <= beat_late;
    side2_step <= beat_step;
    side2_wait <= beat_wait;
    side2_keep <= beat_keep;
    side3_first <= side2_first;
    side3_last <= side2_last;
    side3_late <= side2_late;
    side3_step <= side2_step;
    side3_wait <= side2_wait;
    side3_keep <= side2_keep;
  end

  // Final read multiplexer
  logic [CHUNK_BITS-1:0] merged;

  always_comb begin
    merged = '0;
    for (int s = 0; s < STREAMS; s++) begin
      merged = merged | stream_data[s];
    end
  end

  // Output buffer
  logic [ENTRY_BITS-1:0]   entry [OUTPUT_DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   count;
  logic [ENTRY_BITS-1:0]   head_entry;
  logic                    buffer_empty;
  logic                    running_q;
  logic                    finishing;
  logic                    dropping;
  logic                    stop_now;
  logic                    drop;
  logic                    offer;
  logic                    advance;
  logic                    present;
  logic                    pop;
  logic                    out_load;

  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    tre_clock_gate u_entry_gate (
      .clk(clk),
      .enable(side3_valid && (tail == POINTER_BITS'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {side3_first, side3_late, side3_step, side3_last, side3_keep, merged};
    end

    assign entry[i] = value;
  end

  assign head_entry = entry[head];
  assign buffer_empty = count == '0;

  // Cycles that each held beat has waited, saturating at 2
  logic [OUTPUT_DEPTH-1:0] held;
  logic [1:0]              waited [OUTPUT_DEPTH];
  logic [1:0]              head_wait;
  logic                    head_late;

  assign head_wait = waited[head];
  assign head_late = head_entry[ENTRY_BITS-2]
    || (head_wait == 2'd2)
    || ((head_wait == 2'd1) && head_entry[ENTRY_BITS-3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int i = 0; i < OUTPUT_DEPTH; i++) begin
        if (side3_valid && (tail == POINTER_BITS'(i))) begin
          held[i] <= 1'b1;
        end else if (pop && (head == POINTER_BITS'(i))) begin
          held[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      if (side3_valid && (tail == POINTER_BITS'(i))) begin
        waited[i] <= side3_wait;
      end else if (held[i] && (waited[i] != 2'd2)) begin
        waited[i] <= waited[i] + 2'd1;
      end
    end
  end

  // Stop handling

  assign stop_now = running_q && !running;
  assign drop = dropping || (stop_now && (!mac_valid || mac_last));
  assign offer = !buffer_empty && !drop;
  assign advance = !mac_valid || mac_ready;
  assign present = advance && offer;
  assign pop = present || (drop && !buffer_empty);
  assign out_load = !rst_n || (advance && (offer || mac_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      finishing <= 1'b0;
      dropping <= 1'b0;
    end else begin
      running_q <= running;
      if (running) begin
        finishing <= 1'b0;
        dropping <= 1'b0;
      end else if (stop_now) begin
        finishing <= mac_valid && !mac_last;
        dropping <= !mac_valid || mac_last;
      end else if (finishing && present && head_entry[ENTRY_BITS-4]) begin
        finishing <= 1'b0;
        dropping <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      beat_taken <= 1'b0;
      sts_late <= 1'b0;
      mac_valid <= 1'b0;
      output_idle <= 1'b1;
    end else begin
      if (side3_valid) begin
        tail <= (tail == LAST_ENTRY) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == LAST_ENTRY) ? '0 : head + 1'b1;
      end
      count <= count + COUNT_BITS'(side3_valid) - COUNT_BITS'(pop);
      beat_taken <= pop;
      sts_late <= present && head_entry[ENTRY_BITS-1] && head_late;
      if (advance) begin
        mac_valid <= offer;
      end
      output_idle <= (count + COUNT_BITS'(side3_valid) - COUNT_BITS'(pop) == '0)
        && !beat_valid && !side2_valid
        && !(advance ? offer : mac_valid);
    end
  end

  // Output register, loaded with zeros when no beat is offered
  logic out_clk;

  tre_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (offer && rst_n) begin
      {mac_last, mac_keep, mac_data} <= head_entry[ENTRY_BITS-4:0];
    end else begin
      {mac_last, mac_keep, mac_data} <= '0;
    end
  end

endmodule
