// Frame store of one stream, 128 chunks in a low and a high macro at one address
module slice_stream_fifo
  import tre_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   running,

  input  logic                   write_valid,
  input  logic [STREAM_BITS-1:0] write_stream,
  input  logic [CHUNK_BITS-1:0]  write_data,
  input  logic                   write_last,
  input  logic                   write_abort,

  input  logic                   issue_valid,
  input  logic [STREAM_BITS-1:0] issue_stream,

  output logic [7:0]             free_chunks,
  output logic [CHUNK_BITS-1:0]  read_data
);

  localparam logic [STREAM_BITS-1:0] SELF = STREAM_BITS'(INDEX);

  // Write register
  logic                  write_here;
  logic                  chunk_valid;
  logic                  chunk_last;
  logic [CHUNK_BITS-1:0] chunk_data;
  logic                  chunk_clk;

  assign write_here = write_valid && (write_stream == SELF) && running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= write_here;
    end
  end

  always_ff @(posedge clk) begin
    if (write_here) begin
      chunk_last <= write_last;
    end
  end

  tre_clock_gate u_chunk_gate (
    .clk(clk),
    .enable(write_here),
    .scan_en(scan_en),
    .gated_clk(chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_data <= write_data;
  end

  // Pointers, 7 address bits and a wrap bit
  logic [7:0] write_pointer;
  logic [7:0] end_pointer;
  logic [7:0] read_pointer;
  logic       read_enable;
  logic       abort_here;

  assign abort_here = write_abort && (write_stream == SELF);

  // While the port is stopped the stream empties behind the read side, which
  // may still be completing a frame that had started on the link.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      end_pointer <= '0;
    end else if (!running) begin
      write_pointer <= read_pointer;
      end_pointer <= read_pointer;
    end else if (abort_here) begin
      write_pointer <= end_pointer;
    end else if (chunk_valid) begin
      write_pointer <= write_pointer + 8'd1;
      if (chunk_last) begin
        end_pointer <= write_pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_pointer <= '0;
      free_chunks <= 8'd0;
    end else begin
      read_enable <= issue_valid && (issue_stream == SELF);
      read_pointer <= read_pointer + 8'(read_enable);
      free_chunks <= 8'(FIFO_CHUNKS) - (write_pointer - read_pointer);
    end
  end

  // Macros
  logic [63:0] low_data;
  logic [63:0] high_data;

  tre_sram_128x64 u_sram_low (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_address(read_pointer[6:0]),
    .read_data(low_data),
    .write_enable(chunk_valid),
    .write_address(write_pointer[6:0]),
    .write_data(chunk_data[63:0]),
    .write_mask({64{chunk_valid}})
  );

  tre_sram_128x64 u_sram_high (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_address(read_pointer[6:0]),
    .read_data(high_data),
    .write_enable(chunk_valid),
    .write_address(write_pointer[6:0]),
    .write_data(chunk_data[127:64]),
    .write_mask({64{chunk_valid}})
  );

  // First read multiplexer: this stream's beat or zero, so that the final
  // multiplexer is an OR across streams
  logic data_valid;
  logic data_held;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_held <= 1'b1;
    end else begin
      data_valid <= read_enable;
      data_held <= data_valid;
    end
  end

  tre_clock_gate u_read_gate (
    .clk(clk),
    .enable(data_valid || data_held),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= data_valid ? {high_data, low_data} : '0;
  end

endmodule
