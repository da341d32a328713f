// One port's input FIFO: whole beats in, one chunk a cycle out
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

  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [1:0] read_lane;
  logic [ENTRY_BITS:0] count;
  logic [ENTRIES-1:0] block_last;
  logic free;
  logic [ENTRIES*LANES-1:0] read_select;
  logic [127:0] bank [LANES][ENTRIES];

  assign room = count != ENTRIES[ENTRY_BITS:0];
  assign chunk_valid = count != '0;
  assign free = chunk_pop && read_lane == 2'd3;

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= '0;
      read_entry <= '0;
      read_lane <= '0;
      read_select <= 1;
      count <= '0;
      beat_freed <= 1'b0;
    end else begin
      if (write) begin
        write_entry <= write_entry + 1'b1;
      end
      if (chunk_pop) begin
        read_lane <= read_lane + 1'b1;
        read_select <= {read_select[ENTRIES*LANES-2:0], read_select[ENTRIES*LANES-1]};
      end
      if (free) begin
        read_entry <= read_entry + 1'b1;
      end
      count <= count + {{ENTRY_BITS{1'b0}}, write} - {{ENTRY_BITS{1'b0}}, free};
      beat_freed <= free;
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

  // Chunk read, an AND-OR over the sixteen words
  always_comb begin
    chunk_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        chunk_data = chunk_data | (bank[lane][entry] & {128{read_select[entry*LANES+lane]}});
      end
    end
  end
  assign chunk_lane = read_lane;
  assign chunk_block_last = block_last[read_entry];

endmodule
