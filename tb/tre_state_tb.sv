`timescale 1ns / 1ps

// State bench: the top-level bench with the time base and the counts moved near their wrap

package tre_state_pkg;
  longint read_edges;
  longint write_edges;
  int clock_faults;
endpackage

// Every macro clock may rise only in a cycle that reads or writes that
// macro. The enable is sampled at the gated edge, as the macro samples it.
// The checker is bound to the kit macro rather than to its wrapper, because
// the macro keeps its name and pins in a flattened netlist.
module tre_macro_clock_check (
  input logic read_clk,
  input logic write_clk,
  input logic read_enable,
  input logic write_enable
);

  always @(posedge read_clk) begin
    tre_state_pkg::read_edges++;
    if (read_enable !== 1'b1) begin
      tre_state_pkg::clock_faults++;
      if (tre_state_pkg::clock_faults <= 10) $display("BENCH FAIL t=%0t %m: read clock rose without a read", $time);
    end
  end

  always @(posedge write_clk) begin
    tre_state_pkg::write_edges++;
    if (write_enable !== 1'b1) begin
      tre_state_pkg::clock_faults++;
      if (tre_state_pkg::clock_faults <= 10) $display("BENCH FAIL t=%0t %m: write clock rose without a write", $time);
    end
  end

endmodule

bind fakeregfile_128x64 tre_macro_clock_check u_clock_check (
  .read_clk(rclk),
  .write_clk(wclk),
  .read_enable(ren_in),
  .write_enable(wen_in)
);

module tre_state_tb;

  localparam int PORTS = tre_pkg::PORTS;

  cardoon_tre_tb bench ();

  int sampled_reads;
  int rising_reads;

  initial bench.preset_hook = 1'b1;

  task automatic state_fail(string message);
    bench.errors++;
    $display("BENCH FAIL c=%0d %s", bench.cycle, message);
  endtask

  // Deposits. A force that is released at once leaves the value in the
  // register until its next clock edge, so the counter carries on from it.

  task automatic move_time(logic [47:0] before_wrap);
    logic [47:0] whole;
    logic [47:0] shift;
    logic [47:0] moved;
    whole = {bench.dut.u_time_base.whole_high, bench.dut.u_time_base.whole_low};
    shift = -before_wrap - tre_tb_pkg::time_base(bench.cycle);
    moved = whole + shift;
    force bench.dut.u_time_base.whole_low = moved[23:0];
    force bench.dut.u_time_base.whole_high = moved[47:24];
    force bench.dut.u_time_base.low_full = moved[23:0] == 24'hFF_FFFF;
    release bench.dut.u_time_base.whole_low;
    release bench.dut.u_time_base.whole_high;
    release bench.dut.u_time_base.low_full;
    tre_tb_pkg::time_shift = tre_tb_pkg::time_shift + shift;
  endtask

  // A counter's value stepped by a deposit
`define STEP_COUNT(counter) \
    value = counter + step; \
    force counter = value; \
    release counter;

  task automatic move_counts(logic [31:0] step);
    logic [31:0] value;
    `STEP_COUNT(bench.dut.u_mgmt.u_reg_file.u_dropped.count)
    `STEP_COUNT(bench.dut.u_mgmt.u_reg_file.u_framing.count)
    `STEP_COUNT(bench.dut.u_mgmt.u_reg_file.g_port[0].u_late.count)
    `STEP_COUNT(bench.dut.u_mgmt.u_reg_file.g_port[1].u_late.count)
    `STEP_COUNT(bench.dut.u_mgmt.u_reg_file.g_port[2].u_late.count)
    `STEP_COUNT(bench.dut.u_mgmt.u_reg_file.g_port[3].u_late.count)
    `STEP_COUNT(bench.dut.u_mgmt.u_reg_file.g_port[0].u_discard.count)
    `STEP_COUNT(bench.dut.u_mgmt.u_reg_file.g_port[1].u_discard.count)
    `STEP_COUNT(bench.dut.u_mgmt.u_reg_file.g_port[2].u_discard.count)
    `STEP_COUNT(bench.dut.u_mgmt.u_reg_file.g_port[3].u_discard.count)
  endtask

`undef STEP_COUNT

  initial begin
    sampled_reads = 0;
    rising_reads = 0;
    forever begin
      wait (bench.preset_request);
      if (bench.preset_flags[0]) begin
        $display("state: %0d count reads sampled, %0d in a cycle in which the count rose", sampled_reads,
                 rising_reads);
        if (rising_reads < int'(bench.preset_counts))
          state_fail($sformatf("%0d count reads in a cycle in which the count rose, expected %0d", rising_reads,
                               bench.preset_counts));
      end else begin
        move_time(bench.preset_time);
        move_counts(bench.preset_counts);
      end
      bench.preset_taken = 1'b1;
      wait (!bench.preset_request);
    end
  end

  // Count reads. The value read must be the count before the edge at which
  // the read is made, and an event counted at that edge must not be lost.
  logic [31:0] count_before;
  logic [31:0] count_step;
  logic [31:0] count_after;
  logic count_read;

  function automatic logic [31:0] count_of(logic [7:0] address);
    case (address)
      8'h04: return bench.dut.u_mgmt.u_reg_file.dropped_count;
      8'h05: return bench.dut.u_mgmt.u_reg_file.framing_count;
      8'h14: return bench.dut.u_mgmt.u_reg_file.late_count[0];
      8'h24: return bench.dut.u_mgmt.u_reg_file.late_count[1];
      8'h34: return bench.dut.u_mgmt.u_reg_file.late_count[2];
      8'h44: return bench.dut.u_mgmt.u_reg_file.late_count[3];
      8'h15: return bench.dut.u_mgmt.u_reg_file.discard_count[0];
      8'h25: return bench.dut.u_mgmt.u_reg_file.discard_count[1];
      8'h35: return bench.dut.u_mgmt.u_reg_file.discard_count[2];
      8'h45: return bench.dut.u_mgmt.u_reg_file.discard_count[3];
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] step_of(logic [7:0] address);
    case (address)
      8'h04: return 32'(bench.dut.u_mgmt.u_reg_file.dropped_sum);
      8'h05: return 32'(bench.dut.u_mgmt.u_reg_file.framing_sum);
      8'h14: return 32'(bench.dut.u_mgmt.u_reg_file.late_event[0]);
      8'h24: return 32'(bench.dut.u_mgmt.u_reg_file.late_event[1]);
      8'h34: return 32'(bench.dut.u_mgmt.u_reg_file.late_event[2]);
      8'h44: return 32'(bench.dut.u_mgmt.u_reg_file.late_event[3]);
      8'h15: return 32'(bench.dut.u_mgmt.u_reg_file.discard_event[0]);
      8'h25: return 32'(bench.dut.u_mgmt.u_reg_file.discard_event[1]);
      8'h35: return 32'(bench.dut.u_mgmt.u_reg_file.discard_event[2]);
      8'h45: return 32'(bench.dut.u_mgmt.u_reg_file.discard_event[3]);
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_count(logic [7:0] address);
    return address == 8'h04 || address == 8'h05 || (address >= 8'h10 && address < 8'h50
      && (address[3:0] == 4'h4 || address[3:0] == 4'h5));
  endfunction

  always @(posedge bench.clk) begin
    count_read = bench.dut.u_mgmt.u_crossing.access && !bench.dut.u_mgmt.access_write
      && is_count(bench.dut.u_mgmt.access_address);
    if (count_read) begin
      count_before = count_of(bench.dut.u_mgmt.access_address);
      count_step = step_of(bench.dut.u_mgmt.access_address);
    end
  end

  always @(negedge bench.clk) begin
    if (count_read) begin
      count_after = count_of(bench.dut.u_mgmt.access_address);
      sampled_reads++;
      if (count_step != 0) rising_reads++;
      if (bench.dut.u_mgmt.u_crossing.response_held != count_before)
        state_fail($sformatf("read of %h took %h, the count before its edge was %h", bench.dut.u_mgmt.access_address,
                             bench.dut.u_mgmt.u_crossing.response_held, count_before));
      if (count_after != count_before + count_step)
        state_fail($sformatf("count %h went from %h to %h with a step of %0d at a read", bench.dut.u_mgmt.access_address,
                             count_before, count_after, count_step));
      count_read = 1'b0;
    end
  end

  // Macro clock edges, which a passing run must have seen
  final begin
    $display("state: %0d read and %0d write edges of the macro clocks, %0d without their enable",
             tre_state_pkg::read_edges, tre_state_pkg::write_edges, tre_state_pkg::clock_faults);
    if (tre_state_pkg::read_edges == 0 || tre_state_pkg::write_edges == 0)
      $display("BENCH FAIL no read or no write edge of a macro clock seen");
  end

endmodule
