// Release comparator and read sequencer. The tree's winner is compared with
// the time base in its own stage, and a due winner is launched as soon as the
// sequencer is free or is issuing the last read of its frame, so the next
// frame's first read follows that last read directly. The sequencer issues one
// chunk read a cycle while the output buffer has room for it.
module slice_release
  import tre_pkg::*;
#(
  parameter int OUTPUT_DEPTH = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     running,

  input  logic [47:0]              tb_ns,

  input  logic                     root_valid,
  input  logic [STREAM_BITS-1:0]   root_stream,
  input  logic [47:0]              root_release,
  input  logic [STREAMS-1:0][10:0] head_length,
  output logic                     pop_valid,
  output logic [STREAM_BITS-1:0]   pop_stream,

  output logic                     issue_valid,
  output logic [STREAM_BITS-1:0]   issue_stream,
  output logic                     beat_valid,
  output logic                     beat_first,
  output logic                     beat_last,
  output logic                     beat_late,
  output logic                     beat_step,
  output logic [1:0]               beat_wait,
  output logic [15:0]              beat_keep,
  input  logic                     beat_taken,
  output logic                     sequencer_idle
);

  localparam int CREDIT_BITS = $clog2(OUTPUT_DEPTH + 1);

  // The tree shows a popped head until the pop has passed through every level
  localparam logic [2:0] SHADOW_CYCLES = 3'(STREAM_BITS + 1);

  // Time base and compare
  logic [47:0]            tb_q;
  logic                   not_reached;
  logic                   due_q;
  logic                   late_q;
  logic [STREAM_BITS-1:0] winner_q;

  slice_time_compare u_due (
    .a(tb_q),
    .b(root_release),
    .earlier(not_reached)
  );

  logic                   tb_previous;
  logic                   stepped;

  // Time-base input stages. The slice takes 7 cycles from the compare
  // register to the first beat, so the package's SLICE_TB_STAGES sets how
  // many registers sit in front of it.
  localparam int TB_INPUT_STAGES = SLICE_TB_STAGES - 7;

  logic [47:0] tb_stage [TB_INPUT_STAGES];

  always_ff @(posedge clk) begin
    tb_stage[0] <= tb_ns;
    for (int i = 1; i < TB_INPUT_STAGES; i++) begin
      tb_stage[i] <= tb_stage[i-1];
    end
  end

  assign tb_q = tb_stage[TB_INPUT_STAGES-1];

  always_ff @(posedge clk) begin
    tb_previous <= tb_q[0];
    late_q <= tb_q != root_release;
    winner_q <= root_stream;
  end

  // The time base moves by 0 or 1 ns a cycle, so its lowest bit shows a step
  assign stepped = tb_q[0] ^ tb_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_q <= 1'b0;
    end else begin
      due_q <= root_valid && !not_reached && running;
    end
  end

  // Sequencer state
  logic                   current_valid;
  logic [STREAM_BITS-1:0] current_stream;
  logic [6:0]             current_beats;
  logic                   current_last;
  logic [3:0]             current_tail;
  logic                   current_first;
  logic                   current_late;
  logic                   current_step;
  logic [1:0]             current_wait;
  logic [CREDIT_BITS-1:0] outstanding;
  logic [CREDIT_BITS-1:0] outstanding_next;
  logic                   credit_q;
  logic                   issue;
  logic                   issue_last;
  logic                   current_free;

  assign issue = current_valid && credit_q;
  assign outstanding_next = outstanding + CREDIT_BITS'(issue) - CREDIT_BITS'(beat_taken);
  assign issue_last = current_last;
  assign current_free = !current_valid || (issue && issue_last);
  assign issue_valid = issue;
  assign issue_stream = current_stream;

  // Launch
  logic [2:0]  shadow_q;
  logic        shadow_clear;
  logic        launch;
  logic [10:0] length;
  logic [6:0]  launch_beats;

  assign launch = due_q && shadow_clear && current_free && running;
  assign pop_valid = launch;
  assign pop_stream = winner_q;
  assign length = head_length[winner_q];
  assign launch_beats = length[10:4] + {6'd0, |length[3:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_q <= '0;
      shadow_clear <= 1'b1;
    end else if (launch) begin
      shadow_q <= SHADOW_CYCLES;
      shadow_clear <= 1'b0;
    end else if (!shadow_clear) begin
      shadow_q <= shadow_q - 3'd1;
      shadow_clear <= shadow_q == 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      outstanding <= '0;
      credit_q <= 1'b1;
      sequencer_idle <= 1'b1;
    end else begin
      current_valid <= launch || !current_free;
      outstanding <= outstanding_next;
      credit_q <= outstanding_next != CREDIT_BITS'(OUTPUT_DEPTH);
      sequencer_idle <= !launch && current_free && !issue;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      current_stream <= winner_q;
      current_beats <= launch_beats;
      current_last <= launch_beats == 7'd1;
      current_tail <= length[3:0];
      current_first <= 1'b1;
      current_late <= late_q;
      current_step <= stepped;
      current_wait <= 2'd0;
    end else if (issue) begin
      current_beats <= current_beats - 7'd1;
      current_last <= current_beats == 7'd2;
      current_first <= 1'b0;
    end else if (current_first && (current_wait != 2'd2)) begin
      current_wait <= current_wait + 2'd1;
    end
  end

  // Beat information travelling beside the reads. The first beat carries what
  // the read path needs to judge lateness when the beat reaches the link: the
  // frame was due with the time base at its release time or later, and if it
  // was exactly at it, the frame is late once its first beat comes two cycles
  // after the fixed latency, or one cycle after it when the time base stepped
  // in the cycle after the compare. The wait so far saturates at 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      beat_first <= current_first;
      beat_last <= issue_last;
      beat_late <= current_late;
      beat_step <= current_step;
      beat_wait <= current_wait;
      if (issue_last && (current_tail != 4'd0)) begin
        beat_keep <= (16'd1 << current_tail) - 16'd1;
      end else begin
        beat_keep <= '1;
      end
    end
  end

endmodule
