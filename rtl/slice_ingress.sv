// Port slice ingress. Chunks from the parser land in pin registers that
// double as a buffer entry, a record header is captured, and its data chunks
// wait until the stream has room for the whole frame and a descriptor slot.
// From then on one data chunk a cycle goes to the stream FIFOs. We also keep
// the port's enable state here because an enable may only take effect
// between records.
module slice_ingress
  import tre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [CHUNK_BITS-1:0]   in_data,
  input  logic                    in_last,
  input  logic                    in_abort,

  input  logic                    cfg_enable,
  input  logic                    read_idle,
  output logic                    running,
  output logic                    start_run,
  output logic                    sts_discard,

  input  logic                    rescale_busy,
  output logic                    admit,
  output logic [STREAM_BITS-1:0]  admit_stream,
  output logic [63:0]             admit_timestamp,
  output logic [10:0]             admit_length,
  output logic                    record_end,
  output logic                    record_abort,

  input  logic [STREAMS-1:0][7:0] stream_free,
  input  logic [STREAMS-1:0]      slot_freed,

  output logic                    write_valid,
  output logic [STREAM_BITS-1:0]  write_stream,
  output logic [CHUNK_BITS-1:0]   write_data,
  output logic                    write_last,
  output logic                    write_abort
);

  // Chunks of the previous record that the free counts may not show yet
  localparam logic [7:0] FREE_MARGIN = 8'd3;
  localparam int RESERVE_BITS = $clog2(DESC_PER_STREAM) + 1;
  localparam logic [RESERVE_BITS-1:0] RESERVE_FULL = RESERVE_BITS'(DESC_PER_STREAM);

  // Pin registers. They load in every cycle in which in_ready is high and
  // hold otherwise, so the chunk link meets nothing but flops and the pin
  // registers are the third entry of the chunk buffer.
  logic                  pin_valid;
  logic                  pin_moved;
  logic [CHUNK_BITS-1:0] pin_data;
  logic                  pin_last;
  logic                  pin_abort;
  logic                  pin_full;
  logic                  pin_take;
  logic                  pin_clk;

  tre_clock_gate u_pin_gate (
    .clk(clk),
    .enable(in_ready),
    .scan_en(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_valid <= in_valid;
    pin_data <= in_data;
    pin_last <= in_last;
    pin_abort <= in_abort;
  end

  assign pin_full = pin_valid && !pin_moved;

  // Chunk buffer: the head, one skid entry and the pin registers, oldest
  // first. The head also holds the chunk count that the chunk would need if
  // it is a header.
  logic                  head_valid;
  logic [CHUNK_BITS-1:0] head_data;
  logic [7:0]            head_need;
  logic                  head_last;
  logic                  head_abort;
  logic                  skid_valid;
  logic [CHUNK_BITS-1:0] skid_data;
  logic                  skid_last;
  logic                  skid_abort;
  logic [CHUNK_BITS-1:0] fill_data;
  logic [10:0]           fill_length;
  logic                  take;
  logic                  head_open;
  logic                  head_fill;
  logic                  skid_load;
  logic                  head_valid_next;
  logic                  skid_valid_next;
  logic                  pin_held_next;
  logic                  head_clk;
  logic                  skid_clk;

  assign head_open = !head_valid || take;
  assign head_fill = head_open && (skid_valid || pin_full);
  assign pin_take = pin_full && (head_open || !skid_valid);
  assign skid_load = pin_full && (head_open ? skid_valid : !skid_valid);
  assign head_valid_next = head_open ? (skid_valid || pin_full) : 1'b1;
  assign skid_valid_next = head_open ? (skid_valid && pin_full) : (skid_valid || pin_full);
  assign pin_held_next = pin_full && !pin_take;

  // The pin registers load again at the end of any cycle with in_ready high,
  // so whatever they hold in that cycle must move on at once. in_ready rises
  // only while the head and skid entries leave room for it, counting a chunk
  // in the pin registers whenever in_ready is high now.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      pin_moved <= 1'b1;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      pin_moved <= !in_ready && (pin_moved || pin_take);
      in_ready <= (2'(head_valid_next) + 2'(skid_valid_next) + 2'(in_ready || pin_held_next)) <= 2'd2;
    end
  end

  tre_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_fill),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  assign fill_data = skid_valid ? skid_data : pin_data;
  assign fill_length = fill_data[74:64];

  always_ff @(posedge head_clk) begin
    head_data <= fill_data;
    head_last <= skid_valid ? skid_last : pin_last;
    head_abort <= skid_valid ? skid_abort : pin_abort;
    head_need <= {1'b0, fill_length[10:4]} + {7'd0, |fill_length[3:0]} + FREE_MARGIN;
  end

  tre_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= pin_data;
    skid_last <= pin_last;
    skid_abort <= pin_abort;
  end

  // Enable state
  logic cfg_enable_q;
  logic running_q;
  logic in_record_q;
  logic enable_now;

  assign enable_now = !running_q && cfg_enable_q && read_idle && !in_record_q;
  assign running = running_q;
  assign start_run = enable_now;

  always_ff @(posedge clk) begin
    cfg_enable_q <= cfg_enable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else begin
      if (enable_now) begin
        running_q <= 1'b1;
      end else if (!cfg_enable_q) begin
        running_q <= 1'b0;
      end
    end
  end

  // Header fields
  logic [10:0]            header_length;
  logic [STREAM_BITS-1:0] header_stream;
  logic                   header_kept;

  assign header_length = head_data[74:64];
  assign header_stream = head_data[88 +: STREAM_BITS];

  // Record state
  logic                   store_q;
  logic                   pending_q;
  logic                   admitted_q;
  logic [STREAM_BITS-1:0] stream_q;
  logic [7:0]             need_q;
  logic [63:0]            timestamp_q;
  logic [10:0]            length_q;
  logic                   storing;
  logic                   header_take;
  logic                   data_take;
  logic                   admit_ready;
  logic                   write_take;
  logic                   abort_take;
  logic                   header_clk;
  logic                   header_load;
  logic [STREAM_BITS-1:0] stream_next;
  logic [7:0]             need_next;
  logic                   room_q;
  logic                   slot_q;

  logic [STREAMS-1:0][RESERVE_BITS-1:0] reserved_q;

  // Room and a free slot are judged a cycle ahead for the record's stream.
  // The slot count may miss an admission in the cycle before, which is safe
  // because two admissions are always at least two cycles apart.
  assign header_load = header_take && header_kept;
  assign stream_next = header_load ? header_stream : stream_q;
  assign need_next = header_load ? head_need : need_q;

  always_ff @(posedge clk) begin
    room_q <= stream_free[stream_next] >= need_next;
    slot_q <= reserved_q[stream_next] != RESERVE_FULL;
  end

  assign storing = store_q && running_q;
  assign admit_ready = pending_q && running_q && room_q && slot_q && !rescale_busy;

  // A cancelled record must not reach the rescaler in its abort cycle
  assign admit = admit_ready && !(head_valid && in_record_q && head_abort);

  assign header_take = head_valid && !in_record_q && !enable_now;
  assign data_take = head_valid && in_record_q && (!storing || head_abort || admitted_q || admit);
  assign take = header_take || data_take;
  assign header_kept = running_q && !head_abort && !head_last && (header_length != 11'd0);
  assign write_take = data_take && storing && !head_abort;
  assign abort_take = data_take && storing && head_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_record_q <= 1'b0;
      store_q <= 1'b0;
      pending_q <= 1'b0;
      admitted_q <= 1'b0;
    end else begin
      if (header_take && !head_abort && !head_last) begin
        in_record_q <= 1'b1;
        store_q <= header_kept;
        pending_q <= header_kept;
      end else if (data_take && head_last) begin
        in_record_q <= 1'b0;
        store_q <= 1'b0;
        pending_q <= 1'b0;
        admitted_q <= 1'b0;
      end else if (!running_q) begin
        pending_q <= 1'b0;
        admitted_q <= 1'b0;
      end else if (admit) begin
        pending_q <= 1'b0;
        admitted_q <= 1'b1;
      end
    end
  end

  tre_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_load),
    .scan_en(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    timestamp_q <= head_data[63:0];
    length_q <= header_length;
    stream_q <= header_stream;
    need_q <= head_need;
  end

  assign admit_stream = stream_q;
  assign admit_timestamp = timestamp_q;
  assign admit_length = length_q;

  // Descriptor slots promised to records on their way to the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (!running_q) begin
          reserved_q[s] <= '0;
        end else begin
          reserved_q[s] <= reserved_q[s]
            + RESERVE_BITS'(admit && (stream_q == STREAM_BITS'(s)))
            - RESERVE_BITS'(abort_take && admitted_q && (stream_q == STREAM_BITS'(s)))
            - RESERVE_BITS'(slot_freed[s]);
        end
      end
    end
  end

  // Chunk write stage
  logic write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_abort <= 1'b0;
      record_end <= 1'b0;
      record_abort <= 1'b0;
      sts_discard <= 1'b0;
    end else begin
      write_valid <= write_take;
      write_abort <= abort_take;
      record_end <= write_take && head_last;
      record_abort <= abort_take;
      sts_discard <= take && head_last && !head_abort && !running_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take || abort_take) begin
      write_stream <= stream_q;
      write_last <= head_last;
    end
  end

  tre_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_take),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= head_data;
  end

endmodule
