// Port slice, the hardened partition that replays one port
module port_slice
  import tre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [CHUNK_BITS-1:0] in_data,
  input  logic                  in_last,
  input  logic                  in_abort,

  input  logic [47:0]           tb_ns,

  input  logic                  cfg_enable,
  input  logic [23:0]           cfg_speed,
  input  logic [47:0]           cfg_start,
  output logic                  sts_late,
  output logic                  sts_discard,

  output logic                  mac_valid,
  input  logic                  mac_ready,
  output logic [CHUNK_BITS-1:0] mac_data,
  output logic                  mac_last,
  output logic [15:0]           mac_keep,

  input  logic                  scan_en,
  // Scan chains are stitched in layout, so the inputs have no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out
);

  // Beats that the output buffer holds, enough for the credit loop at one
  // read a cycle
  localparam int OUTPUT_DEPTH = 6;

  assign scan_out = '0;

  // Reset tree: the pin register and one register per unit, kept apart in
  // synthesis so that no flop drives every reset of the slice. The top feeds
  // the pin from its synchronizer, so the units leave reset in the same cycle
  // as the spine.
  logic pin_rst_n;
  logic ingress_rst_n;
  logic rescale_rst_n;
  logic desc_rst_n;
  logic merge_rst_n;
  logic release_rst_n;
  logic read_rst_n;

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ingress_rst_n <= pin_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rescale_rst_n <= pin_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    desc_rst_n <= pin_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    merge_rst_n <= pin_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    release_rst_n <= pin_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    read_rst_n <= pin_rst_n;
  end

  // Control
  logic running;
  logic start_run;
  logic sequencer_idle;
  logic output_idle;

  // Ingress to rescaler
  logic                   rescale_busy;
  logic                   admit;
  logic [STREAM_BITS-1:0] admit_stream;
  logic [63:0]            admit_timestamp;
  logic [10:0]            admit_length;
  logic                   record_end;
  logic                   record_abort;

  // Chunk writes
  logic                   write_valid;
  logic [STREAM_BITS-1:0] write_stream;
  logic [CHUNK_BITS-1:0]  write_data;
  logic                   write_last;
  logic                   write_abort;
  logic [STREAMS-1:0][7:0] stream_free;

  // Descriptors
  logic                     desc_valid;
  logic [STREAM_BITS-1:0]   desc_stream;
  logic [47:0]              desc_release;
  logic [10:0]              desc_length;
  logic [STREAMS-1:0]       slot_freed;
  logic [STREAMS-1:0]       head_valid;
  logic [STREAMS-1:0][47:0] head_release;
  logic [STREAMS-1:0][10:0] head_length;
  logic                     pop_valid;
  logic [STREAM_BITS-1:0]   pop_stream;

  // Tree root
  logic                   root_valid;
  logic [STREAM_BITS-1:0] root_stream;
  logic [47:0]            root_release;

  // Reads
  logic                                issue_valid;
  logic [STREAM_BITS-1:0]              issue_stream;
  logic                                beat_valid;
  logic                                beat_first;
  logic                                beat_last;
  logic                                beat_late;
  logic                                beat_step;
  logic [1:0]                          beat_wait;
  logic [15:0]                         beat_keep;
  logic                                beat_taken;
  logic [STREAMS-1:0][CHUNK_BITS-1:0]  stream_data;

  slice_ingress u_ingress (
    .clk(clk),
    .rst_n(ingress_rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .in_abort(in_abort),
    .cfg_enable(cfg_enable),
    .read_idle(sequencer_idle && output_idle),
    .running(running),
    .start_run(start_run),
    .sts_discard(sts_discard),
    .rescale_busy(rescale_busy),
    .admit(admit),
    .admit_stream(admit_stream),
    .admit_timestamp(admit_timestamp),
    .admit_length(admit_length),
    .record_end(record_end),
    .record_abort(record_abort),
    .stream_free(stream_free),
    .slot_freed(slot_freed),
    .write_valid(write_valid),
    .write_stream(write_stream),
    .write_data(write_data),
    .write_last(write_last),
    .write_abort(write_abort)
  );

  slice_rescale u_rescale (
    .clk(clk),
    .rst_n(rescale_rst_n),
    .scan_en(scan_en),
    .running(running),
    .start_run(start_run),
    .cfg_speed(cfg_speed),
    .cfg_start(cfg_start),
    .admit(admit),
    .admit_stream(admit_stream),
    .admit_timestamp(admit_timestamp),
    .admit_length(admit_length),
    .record_end(record_end),
    .record_abort(record_abort),
    .busy(rescale_busy),
    .desc_valid(desc_valid),
    .desc_stream(desc_stream),
    .desc_release(desc_release),
    .desc_length(desc_length)
  );

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic fifo_rst_n;

    (* keep *)
    always_ff @(posedge clk) begin
      fifo_rst_n <= pin_rst_n;
    end

    slice_stream_fifo #(
      .INDEX(s)
    ) u_fifo (
      .clk(clk),
      .rst_n(fifo_rst_n),
      .scan_en(scan_en),
      .running(running),
      .write_valid(write_valid),
      .write_stream(write_stream),
      .write_data(write_data),
      .write_last(write_last),
      .write_abort(write_abort),
      .issue_valid(issue_valid),
      .issue_stream(issue_stream),
      .free_chunks(stream_free[s]),
      .read_data(stream_data[s])
    );
  end

  slice_desc_store u_desc (
    .clk(clk),
    .rst_n(desc_rst_n),
    .scan_en(scan_en),
    .running(running),
    .write_valid(desc_valid),
    .write_stream(desc_stream),
    .write_release(desc_release),
    .write_length(desc_length),
    .pop_valid(pop_valid),
    .pop_stream(pop_stream),
    .head_valid(head_valid),
    .head_release(head_release),
    .head_length(head_length),
    .slot_freed(slot_freed)
  );

  slice_merge u_merge (
    .clk(clk),
    .rst_n(merge_rst_n),
    .running(running),
    .head_valid(head_valid),
    .head_release(head_release),
    .root_valid(root_valid),
    .root_stream(root_stream),
    .root_release(root_release)
  );

  slice_release #(
    .OUTPUT_DEPTH(OUTPUT_DEPTH)
  ) u_release (
    .clk(clk),
    .rst_n(release_rst_n),
    .running(running),
    .tb_ns(tb_ns),
    .root_valid(root_valid),
    .root_stream(root_stream),
    .root_release(root_release),
    .head_length(head_length),
    .pop_valid(pop_valid),
    .pop_stream(pop_stream),
    .issue_valid(issue_valid),
    .issue_stream(issue_stream),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_late(beat_late),
    .beat_step(beat_step),
    .beat_wait(beat_wait),
    .beat_keep(beat_keep),
    .beat_taken(beat_taken),
    .sequencer_idle(sequencer_idle)
  );

  slice_read_path #(
    .OUTPUT_DEPTH(OUTPUT_DEPTH)
  ) u_read_path (
    .clk(clk),
    .rst_n(read_rst_n),
    .scan_en(scan_en),
    .running(running),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_late(beat_late),
    .beat_step(beat_step),
    .beat_wait(beat_wait),
    .beat_keep(beat_keep),
    .stream_data(stream_data),
    .beat_taken(beat_taken),
    .output_idle(output_idle),
    .sts_late(sts_late),
    .mac_valid(mac_valid),
    .mac_ready(mac_ready),
    .mac_data(mac_data),
    .mac_last(mac_last),
    .mac_keep(mac_keep)
  );

endmodule
