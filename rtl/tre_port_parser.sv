// One port's record parser. It takes a chunk a cycle from the port's FIFO into
// a holding register, decoding the header fields on the way in, follows the
// block and record framing from there, and passes the records that belong to
// the port on to the slice link. Every
// block header is checked against the place where we expect the next record
// header, and on a framing error we cancel a partly sent record with an abort
// chunk and realign on the next block header's offset.
module tre_port_parser #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         chunk_valid,
  output logic         chunk_pop,
  input  logic [127:0] chunk_data,
  input  logic [1:0]   chunk_lane,
  input  logic         chunk_block_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic         out_abort,
  output logic         dropped,
  output logic         framing
);

  typedef enum logic [1:0] {
    SEEK,
    HEADER,
    BODY
  } mode_t;

  localparam int LAST_BEAT = tre_pkg::BLOCK_BEATS - 1;

  logic held_valid;
  logic [127:0] held_data;
  logic [1:0] held_lane;
  logic held_block_last;
  logic held_clk;
  logic out_clk;
  logic out_open;
  logic held_open;
  logic step;

  mode_t mode;
  mode_t mode_next;
  logic forwarding;
  logic forwarding_next;
  logic [12:0] remaining;
  logic [12:0] remaining_next;
  logic [5:0] beat_index;

  logic [15:0] length;
  logic [7:0] offset_less_one;
  logic offset_is_one;
  logic block_header_ok;
  logic record_reserved_ok;
  logic length_zero;
  logic record_wanted;
  logic [12:0] length_chunks;

  logic block_start;
  logic beat_error;
  logic offset_match;
  logic emit;
  logic emit_last;
  logic abort;
  logic drop_event;
  logic framing_event;

  assign out_open = !out_valid || out_ready;
  assign held_open = !held_valid || out_open;
  assign step = held_valid && out_open;
  assign chunk_pop = chunk_valid && held_open;

  // Holding register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (held_open) begin
      held_valid <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_pop) begin
      held_lane <= chunk_lane;
      held_block_last <= chunk_block_last;
    end
  end

  tre_clock_gate u_held_gate (
    .clk(clk),
    .enable(chunk_pop),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  // Header fields, decoded from the chunk as it is popped
  assign length = chunk_data[79:64];

  always_ff @(posedge held_clk) begin
    held_data <= chunk_data;
    offset_less_one <= chunk_data[7:0] - 8'd1;
    offset_is_one <= chunk_data[7:0] == 8'd1;
    block_header_ok <= chunk_data[7:0] != 8'd0 && chunk_data[127:8] == '0;
    record_reserved_ok <= chunk_data[127:96] == '0;
    length_zero <= length == 16'd0;
    record_wanted <= chunk_data[87:80] == 8'(PORT)
                  && chunk_data[95:88] < 8'(tre_pkg::STREAMS)
                  && length <= 16'(tre_pkg::MAX_FRAME_BYTES);
    length_chunks <= 13'(({1'b0, length} + 17'd15) >> 4);
  end

  assign block_start = beat_index == 6'd0 && held_lane == 2'd0;
  assign beat_error = held_lane == 2'd0 && held_block_last != (beat_index == LAST_BEAT[5:0]);

  // The next record header is due at offset 1 after a record boundary, or
  // right after the chunks that the current record still owes
  always_comb begin
    if (mode == HEADER) begin
      offset_match = offset_is_one;
    end else begin
      offset_match = {5'd0, offset_less_one} == remaining;
    end
  end

  // Next state for the chunk in the holding register
  always_comb begin
    mode_next = mode;
    forwarding_next = forwarding;
    remaining_next = remaining;
    emit = 1'b0;
    emit_last = 1'b0;
    abort = 1'b0;
    drop_event = 1'b0;
    framing_event = 1'b0;

    if (beat_error) begin
      framing_event = 1'b1;
      abort = mode == BODY && forwarding;
      mode_next = SEEK;
    end else if (block_start) begin
      if (mode == SEEK || !block_header_ok || !offset_match) begin
        framing_event = mode != SEEK || !block_header_ok;
        abort = mode == BODY && forwarding;
        if (!block_header_ok) begin
          mode_next = SEEK;
        end else if (offset_is_one) begin
          mode_next = HEADER;
        end else begin
          mode_next = BODY;
          forwarding_next = 1'b0;
          remaining_next = {5'd0, offset_less_one};
        end
      end
    end else begin
      case (mode)
        HEADER: begin
          if (!record_reserved_ok) begin
            framing_event = 1'b1;
            mode_next = SEEK;
          end else if (!length_zero) begin
            emit = record_wanted;
            drop_event = !record_wanted;
            mode_next = BODY;
            forwarding_next = record_wanted;
            remaining_next = length_chunks;
          end
        end
        BODY: begin
          emit = forwarding;
          emit_last = remaining == 13'd1;
          remaining_next = remaining - 13'd1;
          if (remaining == 13'd1) begin
            mode_next = HEADER;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Parser state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= SEEK;
      forwarding <= 1'b0;
      remaining <= '0;
      beat_index <= '0;
      dropped <= 1'b0;
      framing <= 1'b0;
    end else begin
      if (step) begin
        mode <= mode_next;
        forwarding <= forwarding_next;
        remaining <= remaining_next;
      end
      if (step && held_lane == 2'd3) begin
        if (held_block_last || beat_index == LAST_BEAT[5:0]) begin
          beat_index <= '0;
        end else begin
          beat_index <= beat_index + 6'd1;
        end
      end
      dropped <= step && drop_event;
      framing <= step && framing_event;
    end
  end

  // Link register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_abort <= 1'b0;
    end else begin
      if (out_open) begin
        out_valid <= step && (emit || abort);
      end
      if (step) begin
        out_last <= emit_last || abort;
        out_abort <= abort;
      end
    end
  end

  tre_clock_gate u_out_gate (
    .clk(clk),
    .enable(step),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= held_data;
  end

endmodule
