// Descriptor rings of all streams in one macro, with a two-entry head
// prefetch per stream in flops. A descriptor (release time and length) is
// written once its frame is whole. The read port refills the prefetch of one
// stream a cycle, lowest stream first, so the head that the merge tree sees is
// always a register.
module slice_desc_store
  import tre_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          running,

  input  logic                          write_valid,
  input  logic [STREAM_BITS-1:0]        write_stream,
  input  logic [47:0]                   write_release,
  input  logic [10:0]                   write_length,

  input  logic                          pop_valid,
  input  logic [STREAM_BITS-1:0]        pop_stream,

  output logic [STREAMS-1:0]            head_valid,
  output logic [STREAMS-1:0][47:0]      head_release,
  output logic [STREAMS-1:0][10:0]      head_length,
  output logic [STREAMS-1:0]            slot_freed
);

  localparam int INDEX_BITS = $clog2(DESC_PER_STREAM);

  // Ring write
  logic                   store_valid;
  logic [STREAM_BITS-1:0] store_stream;
  logic [6:0]             store_address;
  logic [63:0]            store_data;
  logic                   store_clk;

  logic [STREAMS-1:0][INDEX_BITS-1:0] write_index;
  logic [STREAMS-1:0][INDEX_BITS-1:0] read_index;
  logic [STREAMS-1:0][INDEX_BITS:0]   count;
  logic [STREAMS-1:0][1:0]            pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= write_valid && running;
    end
  end

  tre_clock_gate u_store_gate (
    .clk(clk),
    .enable(write_valid),
    .scan_en(scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_stream <= write_stream;
    store_address <= {write_stream, write_index[write_stream]};
    store_data <= {5'd0, write_length, write_release};
  end

  // Refill choice
  logic [STREAMS-1:0]     need;
  logic                   fetch;
  logic [STREAM_BITS-1:0] fetch_stream;
  logic [STREAMS-1:0]     fetch_here;

  logic [STREAMS-1:0] valid0;
  logic [STREAMS-1:0] valid1;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      need[s] = (count[s] != '0) && ({1'b0, valid0[s]} + {1'b0, valid1[s]} + pending[s] < 2'd2);
    end
  end

  always_comb begin
    fetch_stream = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (need[s]) begin
        fetch_stream = STREAM_BITS'(s);
      end
    end
  end

  assign fetch = (|need) && running;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      fetch_here[s] = fetch && (fetch_stream == STREAM_BITS'(s));
    end
  end

  // Read pipeline: address, macro output, fill register
  logic                   load_valid;
  logic [STREAM_BITS-1:0] load_stream;
  logic [6:0]             load_address;
  logic                   data_valid;
  logic [STREAM_BITS-1:0] data_stream;
  // Bits 63:59 of a descriptor are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            macro_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   fill_valid;
  logic [STREAM_BITS-1:0] fill_stream;
  logic [58:0]            fill_data;
  logic                   fill_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      data_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      load_valid <= fetch;
      data_valid <= load_valid && running;
      fill_valid <= data_valid && running;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      load_stream <= fetch_stream;
      load_address <= {fetch_stream, read_index[fetch_stream]};
    end
    data_stream <= load_stream;
    fill_stream <= data_stream;
  end

  tre_clock_gate u_fill_gate (
    .clk(clk),
    .enable(data_valid),
    .scan_en(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= macro_data[58:0];
  end

  // Ring pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      pending <= '0;
      slot_freed <= '0;
    end else if (!running) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      pending <= '0;
      slot_freed <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (write_valid && (write_stream == STREAM_BITS'(s))) begin
          write_index[s] <= write_index[s] + 1'b1;
        end
        if (fetch_here[s]) begin
          read_index[s] <= read_index[s] + 1'b1;
        end
        count[s] <= count[s]
          + (INDEX_BITS+1)'(store_valid && (store_stream == STREAM_BITS'(s)))
          - (INDEX_BITS+1)'(fetch_here[s]);
        pending[s] <= pending[s]
          + 2'(fetch_here[s])
          - 2'(fill_valid && (fill_stream == STREAM_BITS'(s)));
        slot_freed[s] <= fetch_here[s];
      end
    end
  end

  tre_sram_128x64 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(load_valid),
    .read_address(load_address),
    .read_data(macro_data),
    .write_enable(store_valid),
    .write_address(store_address),
    .write_data(store_data),
    .write_mask({64{store_valid}})
  );

  // Head prefetch
  logic [STREAMS-1:0] fill_here;
  logic [STREAMS-1:0] pop_here;
  logic [STREAMS-1:0] load0;
  logic [STREAMS-1:0] load1;
  logic [58:0]        entry0 [STREAMS];
  logic [58:0]        entry1 [STREAMS];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      fill_here[s] = fill_valid && (fill_stream == STREAM_BITS'(s)) && running;
      pop_here[s] = pop_valid && (pop_stream == STREAM_BITS'(s));
      load0[s] = (pop_here[s] && valid1[s]) || (fill_here[s] && (!valid0[s] || (pop_here[s] && !valid1[s])));
      load1[s] = fill_here[s] && (pop_here[s] ? valid1[s] : (valid0[s] && !valid1[s]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      valid0 <= '0;
      valid1 <= '0;
    end else begin
      valid0 <= load0 | (valid0 & ~pop_here);
      valid1 <= load1 | (valid1 & ~pop_here);
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_head
    logic        clk0;
    logic        clk1;
    logic [58:0] value0;
    logic [58:0] value1;

    tre_clock_gate u_entry0_gate (
      .clk(clk),
      .enable(load0[s]),
      .scan_en(scan_en),
      .gated_clk(clk0)
    );

    always_ff @(posedge clk0) begin
      value0 <= (pop_here[s] && valid1[s]) ? entry1[s] : fill_data;
    end

    assign entry0[s] = value0;

    tre_clock_gate u_entry1_gate (
      .clk(clk),
      .enable(load1[s]),
      .scan_en(scan_en),
      .gated_clk(clk1)
    );

    always_ff @(posedge clk1) begin
      value1 <= fill_data;
    end

    assign entry1[s] = value1;
  end

  assign head_valid = valid0;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      head_release[s] = entry0[s][47:0];
      head_length[s] = entry0[s][58:48];
    end
  end

endmodule
