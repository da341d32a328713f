// Release comparator and read sequencer. The tree's winner is compared with
// the time base in its own stage, and a due winner is launched: its head is
// popped and the frame goes to the sequencer, which holds the frame being read
// and one more. The sequencer issues one chunk read a cycle while the output
// buffer has room and starts the next frame right after the last read of the
// current one.
module slice_release
  import tre_pkg::*;
#(
  parameter int OUTPUT_DEPTH = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     running,

  input  logic [47:0]              tb_ns,
  output logic                     sts_late,

  input  logic                     root_valid,
  input  logic [STREAM_BITS-1:0]   root_stream,
  input  logic [47:0]              root_release,
  input  logic [STREAMS-1:0][10:0] head_length,
  output logic                     pop_valid,
  output logic [STREAM_BITS-1:0]   pop_stream,

  output logic                     issue_valid,
  output logic [STREAM_BITS-1:0]   issue_stream,
  output logic                     beat_valid,
  output logic                     beat_last,
  output logic [15:0]              beat_keep,
  input  logic                     beat_taken,
  output logic                     sequencer_idle
);

  localparam int CREDIT_BITS = $clog2(OUTPUT_DEPTH + 1);

  // The tree shows a popped head until the pop has passed through every level
  localparam logic [2:0] SHADOW_CYCLES = 3'(STREAM_BITS + 1);

  // Time base and compare
  logic [47:0]            tb_q;
  // Only the sign of the difference is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]            difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   due_q;
  logic                   late_q;
  logic [STREAM_BITS-1:0] winner_q;

  assign difference = tb_q - root_release;

  always_ff @(posedge clk) begin
    tb_q <= tb_ns;
    late_q <= tb_q != root_release;
    winner_q <= root_stream;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_q <= 1'b0;
    end else begin
      due_q <= root_valid && !difference[47] && running;
    end
  end

  // Launch
  logic [2:0]  shadow_q;
  logic        next_valid;
  logic        launch;
  logic [10:0] length;
  logic [6:0]  launch_beats;

  assign launch = due_q && (shadow_q == 3'd0) && !next_valid && running;
  assign pop_valid = launch;
  assign pop_stream = winner_q;
  assign length = head_length[winner_q];
  assign launch_beats = length[10:4] + {6'd0, |length[3:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_q <= '0;
      sts_late <= 1'b0;
    end else begin
      if (launch) begin
        shadow_q <= SHADOW_CYCLES;
      end else if (shadow_q != 3'd0) begin
        shadow_q <= shadow_q - 3'd1;
      end
      sts_late <= launch && late_q;
    end
  end

  // Sequencer: the frame being read and the next one
  logic                   current_valid;
  logic [STREAM_BITS-1:0] current_stream;
  logic [6:0]             current_beats;
  logic [3:0]             current_tail;
  logic [STREAM_BITS-1:0] next_stream;
  logic [6:0]             next_beats;
  logic [3:0]             next_tail;
  logic [CREDIT_BITS-1:0] outstanding;
  logic                   issue;
  logic                   issue_last;
  logic                   current_free;
  logic                   current_valid_next;
  logic                   next_valid_next;

  assign issue = current_valid && (outstanding != CREDIT_BITS'(OUTPUT_DEPTH));
  assign issue_last = current_beats == 7'd1;
  assign current_free = !current_valid || (issue && issue_last);
  assign issue_valid = issue;
  assign issue_stream = current_stream;

  always_comb begin
    if (current_free) begin
      current_valid_next = (next_valid && running) || launch;
    end else begin
      current_valid_next = 1'b1;
    end
    next_valid_next = running && ((next_valid && !current_free) || (launch && !current_free));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      outstanding <= '0;
      sequencer_idle <= 1'b1;
    end else begin
      current_valid <= current_valid_next;
      next_valid <= next_valid_next;
      outstanding <= outstanding + CREDIT_BITS'(issue) - CREDIT_BITS'(beat_taken);
      sequencer_idle <= !current_valid_next && !next_valid_next && !issue;
    end
  end

  always_ff @(posedge clk) begin
    if (current_free) begin
      if (next_valid) begin
        current_stream <= next_stream;
        current_beats <= next_beats;
        current_tail <= next_tail;
      end else begin
        current_stream <= winner_q;
        current_beats <= launch_beats;
        current_tail <= length[3:0];
      end
    end else if (issue) begin
      current_beats <= current_beats - 7'd1;
    end
    if (launch && !current_free) begin
      next_stream <= winner_q;
      next_beats <= launch_beats;
      next_tail <= length[3:0];
    end
  end

  // Beat information travelling beside the reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      beat_last <= issue_last;
      if (issue_last && (current_tail != 4'd0)) begin
        beat_keep <= (16'd1 << current_tail) - 16'd1;
      end else begin
        beat_keep <= '1;
      end
    end
  end

endmodule
