// One port's input FIFO: whole beats in, one chunk a cycle out of a register
module tre_port_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         room,
  input  logic         write,
  input  logic [511:0] write_data,
  input  logic         write_last,
  output logic         chunk_valid,
  input  logic         chunk_pop,
  output logic [127:0] chunk_data,
  output logic [1:0]   chunk_lane,
  output logic         chunk_block_last,
  output logic         beat_freed
);

  localparam int ENTRIES = tre_pkg::INGRESS_FIFO_BEATS;
  localparam int LANES = tre_pkg::BEAT_CHUNKS;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int SELECT_COPIES = 4;
  localparam int COPY_BITS = 128 / SELECT_COPIES;

  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [1:0] read_lane;
  logic [ENTRY_BITS:0] count;
  logic [ENTRY_BITS:0] count_next;
  logic stored;
  logic [ENTRIES-1:0] block_last;
  logic free;
  logic [SELECT_COPIES-1:0][ENTRIES*LANES-1:0] read_select;
  logic [127:0] bank [LANES][ENTRIES];

  // The oldest chunk is read into the output register a cycle ahead of the
  // pop, so that the parser decodes a flop and not the sixteen-word select.
  logic read;
  logic out_clk;

  assign read = stored && (!chunk_valid || chunk_pop);
  assign free = read && read_lane == 2'd3;
  assign count_next = count + {{ENTRY_BITS{1'b0}}, write} - {{ENTRY_BITS{1'b0}}, free};

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= '0;
      read_entry <= '0;
      read_lane <= '0;
      count <= '0;
      room <= 1'b1;
      stored <= 1'b0;
      chunk_valid <= 1'b0;
      beat_freed <= 1'b0;
    end else begin
      if (write) begin
        write_entry <= write_entry + 1'b1;
      end
      if (read) begin
        read_lane <= read_lane + 1'b1;
      end
      if (free) begin
        read_entry <= read_entry + 1'b1;
      end
      count <= count_next;
      room <= count_next != ENTRIES[ENTRY_BITS:0];
      stored <= count_next != '0;
      beat_freed <= free;
      if (read || chunk_pop) begin
        chunk_valid <= read;
      end
    end
  end

  // Lane banks, one clock gate per lane and entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_write;

    assign entry_write = write && write_entry == entry;

    always_ff @(posedge clk) begin
      if (entry_write) begin
        block_last[entry] <= write_last;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic bank_clk;
      logic [127:0] word;

      tre_clock_gate u_gate (
        .clk(clk),
        .enable(entry_write),
        .scan_en(scan_en),
        .gated_clk(bank_clk)
      );

      always_ff @(posedge bank_clk) begin
        word <= write_data[lane*128 +: 128];
      end

      assign bank[lane][entry] = word;
    end
  end

  // Read select. The one-hot select reaches every bit of the 16 words, so it
  // is kept in four copies, each for a quarter of the chunk, to keep its
  // fan-out tree shallow. keep stops synthesis from merging them.
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
    logic [ENTRIES*LANES-1:0] select;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select <= 1;
      end else if (read) begin
        select <= {select[ENTRIES*LANES-2:0], select[ENTRIES*LANES-1]};
      end
    end

    assign read_select[copy] = select;
  end

  // Chunk read, an AND-OR over the sixteen words
  logic [127:0] selected;

  always_comb begin
    selected = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int copy = 0; copy < SELECT_COPIES; copy++) begin
          selected[copy*COPY_BITS +: COPY_BITS] = selected[copy*COPY_BITS +: COPY_BITS]
            | (bank[lane][entry][copy*COPY_BITS +: COPY_BITS] & {COPY_BITS{read_select[copy][entry*LANES+lane]}});
        end
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (read) begin
      chunk_lane <= read_lane;
      chunk_block_last <= block_last[read_entry];
    end
  end

  tre_clock_gate u_out_gate (
    .clk(clk),
    .enable(read),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    chunk_data <= selected;
  end

endmodule
