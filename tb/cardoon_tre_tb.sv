`timescale 1ns / 1ps

// Self-checking testbench of cardoon_tre, driven by a program from tests/cases
module cardoon_tre_tb;

  import tre_tb_pkg::*;

  localparam int PROGRAM_WORDS = 1 << 18;
  localparam int FRAME_SLOTS = 1 << 16;
  localparam int QUEUE_SLOTS = 1024;
  localparam int DMA_SLOTS = 1 << 13;
  localparam int BEAT_SLOTS = 1 << 16;
  localparam int MEASURE_SLOTS = 1024;
  localparam int DISCARD_SLOTS = 4096;
  localparam int MAX_ERRORS = 10;
  localparam int WAKE_LIMIT = 400;
  localparam int ACK_LIMIT = 400;
  localparam int IDLE_SETTLE = 64;

  localparam int PHASE_RESET = 0;
  localparam int PHASE_WAKE = 1;
  localparam int PHASE_RUN = 2;

  localparam int REQ_IDLE = 0;
  localparam int REQ_PENDING = 1;
  localparam int REQ_ACTIVE = 2;
  localparam int REQ_DONE = 3;
  localparam int REQ_ABORTED = 4;

  localparam byte FRAME_NONE = 0;
  localparam byte FRAME_QUEUED = 1;
  localparam byte FRAME_SENDING = 2;
  localparam byte FRAME_SENT = 3;
  localparam byte FRAME_REMOVED = 4;

  // Clocks and resets
  real clk_period_ns;
  real clk_high_ns;
  real clk_low_ns;
  real mgmt_phase_ns;
  logic clk;
  logic mgmt_clk;
  logic rst_n;
  logic mgmt_rst_n;

  // Design ports
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [511:0] s_axis_tdata;
  logic [1:0] s_axis_tdest;
  logic s_axis_tlast;
  logic [3:0] s_axis_credit;
  logic mac_tvalid [PORTS];
  logic mac_tready [PORTS];
  logic [127:0] mac_tdata [PORTS];
  logic mac_tlast [PORTS];
  logic [15:0] mac_tkeep [PORTS];
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  `include "cardoon_tre_dut.svh"

  // Program
  logic [WORD_BITS-1:0] program_words [PROGRAM_WORDS];
  int pc;
  string test_name;
  string program_path;
  logic [31:0] random_state;
  logic [31:0] noise_state;
  int errors;
  bit verbose;
  int trace_port;
  longint trace_from;
  longint trace_to;

  // Main clock side
  int clk_phase;
  int reset_edges;
  int wake_edges;
  longint cycle;
  logic [47:0] epoch_time;

  // DMA model
  logic [512:0] dma_queue [PORTS][DMA_SLOTS];
  int dma_head [PORTS];
  int dma_tail [PORTS];
  int pushed [PORTS];
  int accepted [PORTS];
  int returned [PORTS];
  int credits [PORTS];
  longint accept_cycle [PORTS][BEAT_SLOTS];
  longint credit_cycle [PORTS][BEAT_SLOTS];
  logic offer_valid;
  logic [511:0] offer_data;
  int offer_port;
  logic offer_last;
  int last_port;
  bit no_credit;
  int dma_idle_pct;
  int stall_run;
  int stall_longest;
  logic [127:0] chunk_buffer [4];
  int chunk_fill;

  // Expected frames, indexed by tag
  byte frame_state [FRAME_SLOTS];
  byte frame_port [FRAME_SLOTS];
  byte frame_stream [FRAME_SLOTS];
  int frame_length [FRAME_SLOTS];
  logic [47:0] frame_release [FRAME_SLOTS];
  longint frame_reach [FRAME_SLOTS];
  int frame_last [FRAME_SLOTS];
  bit frame_untimed [FRAME_SLOTS];
  int stream_queue [PORTS][STREAMS][QUEUE_SLOTS];
  int queue_head [PORTS][STREAMS];
  int queue_tail [PORTS][STREAMS];

  // Ports
  bit port_enabled [PORTS];
  bit port_quiet [PORTS];
  logic [47:0] port_start [PORTS];
  bit port_alternative [PORTS];
  logic [31:0] shadow_enable [PORTS];
  logic [31:0] shadow_speed [PORTS];
  logic [31:0] shadow_start_lo [PORTS];
  logic [31:0] shadow_start_hi [PORTS];
  int late_count [PORTS];
  logic [31:0] discard_low [PORTS];
  logic [31:0] discard_high [PORTS];
  logic [31:0] discard_base [PORTS];
  int discard_events [PORTS];
  int discard_checked [PORTS];
  int discard_beat [PORTS][DISCARD_SLOTS];

  // MAC model and monitor
  int mac_mode [PORTS];
  int mac_pct [PORTS];
  int mac_burst [PORTS];
  int mac_offset [PORTS];
  logic mac_ready_next [PORTS];
  int monitor_tag [PORTS];
  int monitor_beat [PORTS];
  longint expect_cycle [PORTS];
  int expect_tag [PORTS];
  bit expect_stalled [PORTS];
  bit winner_armed [PORTS];
  longint winner_start [PORTS];
  longint winner_deadline [PORTS];
  bit winner_stalled [PORTS];
  int timed_count [PORTS];
  int winner_count [PORTS];
  int stalled_timed_count [PORTS];
  int stalled_winner_count [PORTS];
  bit trigger_armed;
  int trigger_port;
  int trigger_beat;
  bit trigger_hit;

  // Throughput measurement
  bit measuring;
  int measure_kind;
  int measure_count [PORTS];
  longint measure_launch [PORTS][MEASURE_SLOTS];
  longint measure_end [PORTS][MEASURE_SLOTS];
  int measure_length [PORTS][MEASURE_SLOTS];

  // Register master
  int req_state;
  logic req_write_q;
  logic [7:0] req_addr_q;
  logic [31:0] req_data_q;
  logic [31:0] req_rdata;
  longint req_cycle_start;
  longint req_cycle_ack;
  int req_wait_edges;
  int mgmt_reset_edges;
  bit mgmt_judged;
  bit ack_before;

  // Counts of reads made while DISCARDED rose
  int window_reads;
  int window_inside;

  // State bench hook
  bit preset_hook;
  bit preset_request;
  bit preset_taken;
  logic [7:0] preset_flags;
  logic [31:0] preset_counts;
  logic [47:0] preset_time;

  // Failure reporting

  function automatic string where_now();
    return $sformatf("c=%0d", cycle);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s %s", where_now(), message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // Clocks

  initial begin
    clk = 1'b0;
    wait (clk_high_ns > 0.0);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    mgmt_clk = 1'b0;
    wait (mgmt_phase_ns > 0.0);
    #(mgmt_phase_ns);
    forever begin
      #2.0 mgmt_clk = 1'b1;
      #2.0 mgmt_clk = 1'b0;
    end
  end

  // Bench state after a main reset

  task automatic remove_queued(int port);
    int tag;
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int slot = queue_head[port][stream]; slot != queue_tail[port][stream]; slot++) begin
        tag = stream_queue[port][stream][slot % QUEUE_SLOTS];
        frame_state[tag] = FRAME_REMOVED;
      end
      queue_head[port][stream] = 0;
      queue_tail[port][stream] = 0;
    end
  endtask

  task automatic enter_clk_reset();
    clk_phase = PHASE_RESET;
    reset_edges = 0;
    offer_valid = 1'b0;
    s_axis_tvalid = 1'b0;
    trigger_armed = 1'b0;
    stall_run = 0;
    for (int port = 0; port < PORTS; port++) begin
      dma_head[port] = 0;
      dma_tail[port] = 0;
      pushed[port] = 0;
      accepted[port] = 0;
      returned[port] = 0;
      credits[port] = CREDITS;
      remove_queued(port);
      if (monitor_tag[port] > 0) frame_state[monitor_tag[port]] = FRAME_REMOVED;
      monitor_tag[port] = 0;
      monitor_beat[port] = 0;
      expect_cycle[port] = -1;
      winner_armed[port] = 1'b0;
      winner_deadline[port] = -1;
      port_enabled[port] = 1'b0;
      port_quiet[port] = 1'b1;
      late_count[port] = 0;
      discard_low[port] = 0;
      discard_high[port] = 0;
      discard_base[port] = 0;
      discard_events[port] = 0;
      discard_checked[port] = 0;
      shadow_enable[port] = 32'h0;
      shadow_speed[port] = {8'h0, SPEED_RESET};
      shadow_start_lo[port] = 32'h0;
      shadow_start_hi[port] = 32'h0;
      mac_ready_next[port] = 1'b0;
      mac_tready[port] = 1'b0;
    end
  endtask

  // Main clock edge: sample, check, and choose the next inputs

  function automatic bit eligible(int tag, longint at);
    int port;
    int ordinal;
    // An untimed frame is never taken as whole, so it sets no timing or order check
    if (frame_untimed[tag]) return 1'b0;
    port = frame_port[tag];
    ordinal = frame_last[tag];
    if (returned[port] <= ordinal) return 1'b0;
    return credit_cycle[port][ordinal % BEAT_SLOTS] + WHOLE_AFTER <= at;
  endfunction

  function automatic int head_of(int port, int stream);
    if (queue_head[port][stream] == queue_tail[port][stream]) return 0;
    return stream_queue[port][stream][queue_head[port][stream] % QUEUE_SLOTS];
  endfunction

  task automatic judge_reset_outputs();
    if (s_axis_tready !== 1'b0 && clk_phase == PHASE_RESET) fail("s_axis_tready high in reset");
    if (s_axis_credit !== 4'h0) fail("s_axis_credit high in reset");
    for (int port = 0; port < PORTS; port++) begin
      if (mac_tvalid[port] !== 1'b0) fail($sformatf("mac%0d_tvalid high in reset", port));
      if (mac_tdata[port] !== '0 || mac_tlast[port] !== 1'b0 || mac_tkeep[port] !== '0)
        fail($sformatf("mac%0d beat not zero in reset", port));
    end
  endtask

  task automatic launch(int port);
    int tag;
    int index;
    int stream;
    int other;
    int beats;
    logic [47:0] reference;
    logic [47:0] lag;
    bit waiting;
    tag = int'(mac_tdata[port][31:8]);
    index = int'(mac_tdata[port][7:0]);
    if (index != 0 || tag == 0 || tag >= FRAME_SLOTS || frame_state[tag] != FRAME_QUEUED
        || int'(frame_port[tag]) != port) begin
      fail($sformatf("mac%0d unexpected frame, first chunk %h", port, mac_tdata[port][31:0]));
      monitor_tag[port] = -1;
      return;
    end
    stream = frame_stream[tag];
    if (head_of(port, stream) != tag) begin
      fail($sformatf("mac%0d tag %0d out of order in stream %0d", port, tag, stream));
      return;
    end
    if (cycle < RELEASE_LATENCY) begin
      fail($sformatf("mac%0d tag %0d sent before cycle 6", port, tag));
      return;
    end

    // Release time reached six cycles before the first beat
    reference = time_base(cycle - RELEASE_LATENCY);
    lag = reference - frame_release[tag];
    if (lag[47]) fail($sformatf("mac%0d tag %0d early: release %0d, time %0d", port, tag,
                                frame_release[tag], reference));
    else if (lag != 0) late_count[port]++;

    // Earliest release first, ties to the lower stream
    for (int s = 0; s < STREAMS; s++) begin
      other = head_of(port, s);
      if (s == stream || other == 0) continue;
      if (!eligible(other, cycle) || frame_reach[other] > cycle - RELEASE_LATENCY) continue;
      if (earlier(frame_release[other], frame_release[tag])
          || (frame_release[other] == frame_release[tag] && s < stream))
        fail($sformatf("mac%0d tag %0d (stream %0d, %0d) sent before tag %0d (stream %0d, %0d)",
                       port, tag, stream, frame_release[tag], other, s, frame_release[other]));
    end

    // Release latency and next winner
    if (expect_cycle[port] == cycle) begin
      if (tag == expect_tag[port]) begin
        timed_count[port]++;
        if (expect_stalled[port]) stalled_timed_count[port]++;
      end else begin
        fail($sformatf("mac%0d tag %0d sent where tag %0d was due", port, tag, expect_tag[port]));
      end
      expect_cycle[port] = -1;
    end
    if (winner_armed[port]) begin
      winner_count[port]++;
      if (winner_stalled[port]) stalled_winner_count[port]++;
      winner_armed[port] = 1'b0;
      winner_deadline[port] = -1;
    end

    if (verbose)
      $display("launch c=%0d mac%0d tag %0d stream %0d lag %0d whole %0d reach %0d ready %0d due %0d release %0d beats %0d",
               cycle, port, tag, stream, $signed(lag), eligible(tag, cycle), frame_reach[tag], mac_tready[port],
               expect_cycle[port] == cycle, frame_release[tag], beats_of(frame_length[tag]));
    queue_head[port][stream]++;
    frame_state[tag] = FRAME_SENDING;
    monitor_tag[port] = tag;
    monitor_beat[port] = 0;
    beats = beats_of(frame_length[tag]);

    waiting = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      other = head_of(port, s);
      if (other != 0 && frame_reach[other] <= cycle && eligible(other, cycle)) waiting = 1'b1;
    end
    // The deadline is set when the last beat of this frame is taken
    if (waiting && !port_quiet[port]) begin
      winner_armed[port] = 1'b1;
      winner_start[port] = cycle;
      winner_deadline[port] = -1;
      winner_stalled[port] = 1'b0;
    end

    if (measuring && measure_count[port] < MEASURE_SLOTS) begin
      measure_launch[port][measure_count[port]] = cycle;
      measure_length[port][measure_count[port]] = frame_length[tag];
      measure_end[port][measure_count[port]] = -1;
      measure_count[port]++;
    end
  endtask

  task automatic watch_mac(int port);
    int tag;
    int beats;
    bit last;
    logic [15:0] keep;
    if (!mac_tvalid[port]) begin
      if (mac_tdata[port] != '0 || mac_tlast[port] || mac_tkeep[port] != '0)
        fail($sformatf("mac%0d data, last or keep not zero without tvalid", port));
      if (monitor_tag[port] != 0)
        fail($sformatf("mac%0d tvalid dropped in tag %0d beat %0d", port, monitor_tag[port], monitor_beat[port]));
      monitor_tag[port] = 0;
      return;
    end
    if (monitor_tag[port] == 0) launch(port);
    tag = monitor_tag[port];
    if (tag == 0) return;

    // Follow a frame that was not expected to its end, so that it is reported once
    if (tag < 0) begin
      if (mac_tready[port] && mac_tlast[port]) monitor_tag[port] = 0;
      return;
    end
    beats = beats_of(frame_length[tag]);
    last = monitor_beat[port] == beats - 1;
    keep = last ? last_keep(frame_length[tag]) : 16'hFFFF;
    if (mac_tdata[port] != payload_chunk(tag, monitor_beat[port]))
      fail($sformatf("mac%0d tag %0d beat %0d data %h", port, tag, monitor_beat[port], mac_tdata[port][31:0]));
    if (mac_tlast[port] != last || mac_tkeep[port] != keep)
      fail($sformatf("mac%0d tag %0d beat %0d last %0d keep %h", port, tag, monitor_beat[port],
                     mac_tlast[port], mac_tkeep[port]));
    if (!mac_tready[port]) return;
    if (trigger_armed && port == trigger_port && monitor_beat[port] == trigger_beat) begin
      trigger_armed = 1'b0;
      trigger_hit = 1'b1;
    end
    monitor_beat[port]++;
    if (mac_mode[port] == 4 && monitor_beat[port] == beats - 1 - mac_offset[port]) mac_burst[port] = mac_pct[port];
    if (monitor_beat[port] == beats) begin
      frame_state[tag] = FRAME_SENT;
      monitor_tag[port] = 0;
      if (winner_armed[port]) begin
        winner_deadline[port] = cycle + 1;
        if (winner_deadline[port] < winner_start[port] + RELEASE_LATENCY)
          winner_deadline[port] = winner_start[port] + RELEASE_LATENCY;
      end
      if (measuring) begin
        for (int slot = measure_count[port] - 1; slot >= 0; slot--) begin
          if (measure_end[port][slot] < 0) begin
            measure_end[port][slot] = cycle;
            break;
          end
        end
      end
    end
  endtask

  // A frame first reached in this cycle, on an idle link with nothing else due,
  // must show its first beat exactly six cycles later.
  task automatic plan_release(int port);
    longint earliest;
    int winner;
    int tag;
    if (port_quiet[port] || expect_cycle[port] >= 0 || mac_tvalid[port]) return;
    earliest = NEVER;
    winner = 0;
    for (int s = 0; s < STREAMS; s++) begin
      tag = head_of(port, s);
      if (tag == 0) continue;
      if (frame_reach[tag] < earliest) begin
        earliest = frame_reach[tag];
        winner = tag;
      end
    end
    if (earliest != cycle || !eligible(winner, cycle)) return;
    expect_cycle[port] = cycle + RELEASE_LATENCY;
    expect_tag[port] = winner;
    expect_stalled[port] = 1'b0;
  endtask

  task automatic run_edge();
    int port;
    int backlog;

    // Storage input
    if (offer_valid && s_axis_tready) begin
      accept_cycle[offer_port][accepted[offer_port] % BEAT_SLOTS] = cycle;
      accepted[offer_port]++;
      offer_valid = 1'b0;
      stall_run = 0;
    end else if (offer_valid) begin
      stall_run++;
      if (stall_run > stall_longest) stall_longest = stall_run;
    end
    if (!s_axis_tready) begin
      backlog = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (accepted[p] - returned[p] > backlog) backlog = accepted[p] - returned[p];
      end
      if (!no_credit || backlog <= CREDITS) fail("s_axis_tready low with room in every input FIFO");
    end
    for (int p = 0; p < PORTS; p++) begin
      if (s_axis_credit[p]) begin
        if (returned[p] >= accepted[p]) fail($sformatf("s_axis_credit[%0d] without a beat", p));
        else begin
          credit_cycle[p][returned[p] % BEAT_SLOTS] = cycle;
          returned[p]++;
          credits[p]++;
        end
      end
    end

    // MAC links
    for (port = 0; port < PORTS; port++) begin
      // The fixed latencies hold whatever macN_tready does, and are counted
      // apart when it was low while they ran
      if (expect_cycle[port] >= 0 && !mac_tready[port]) expect_stalled[port] = 1'b1;
      if (winner_armed[port] && !mac_tready[port]) winner_stalled[port] = 1'b1;
      watch_mac(port);
      if (expect_cycle[port] >= 0 && expect_cycle[port] <= cycle) begin
        if (!port_quiet[port])
          fail($sformatf("mac%0d tag %0d not sent 6 cycles after its release", port, expect_tag[port]));
        expect_cycle[port] = -1;
      end
      if (winner_deadline[port] >= 0 && winner_deadline[port] <= cycle) begin
        if (!port_quiet[port])
          fail($sformatf("mac%0d next winner later than cycle %0d (launch %0d)", port, winner_deadline[port],
                         winner_start[port]));
        winner_armed[port] = 1'b0;
        winner_deadline[port] = -1;
      end
      plan_release(port);
    end
  endtask

  task automatic choose_inputs();
    int port;
    logic [512:0] entry;
    if (clk_phase == PHASE_RESET) begin
      offer_valid = 1'b0;
      for (int p = 0; p < PORTS; p++) mac_ready_next[p] = 1'b0;
      return;
    end
    for (int p = 0; p < PORTS; p++) begin
      random_state = next_random(random_state);
      case (mac_mode[p])
        0: mac_ready_next[p] = 1'b1;
        1: mac_ready_next[p] = 1'b0;
        2: mac_ready_next[p] = (random_state % 100) < mac_pct[p];
        5: begin
          // Slow MAC: ready in one cycle of every mac_pct
          mac_burst[p] = mac_burst[p] == 0 ? mac_pct[p] - 1 : mac_burst[p] - 1;
          mac_ready_next[p] = mac_burst[p] == 0;
        end
        4: begin
          // Hold one beat near the end of each frame for a fixed number of cycles
          if (mac_burst[p] > 0) begin
            mac_ready_next[p] = 1'b0;
            mac_burst[p]--;
          end else begin
            mac_ready_next[p] = 1'b1;
          end
        end
        default: begin
          // Bursts: ready for 1 to 16 cycles, then held low for 1 to 8
          if (mac_burst[p] == 0) begin
            mac_ready_next[p] = !mac_ready_next[p];
            mac_burst[p] = mac_ready_next[p] ? 1 + int'(random_state % 16) : 1 + int'(random_state % 8);
          end
          mac_burst[p]--;
        end
      endcase
    end
    if (offer_valid) return;
    random_state = next_random(random_state);
    if (dma_idle_pct != 0 && (random_state % 100) < dma_idle_pct) return;
    for (int step = 1; step <= PORTS; step++) begin
      port = (last_port + step) % PORTS;
      if (dma_head[port] != dma_tail[port] && (no_credit || credits[port] > 0)) begin
        entry = dma_queue[port][dma_head[port] % DMA_SLOTS];
        dma_head[port]++;
        offer_valid = 1'b1;
        offer_data = entry[511:0];
        offer_last = entry[512];
        offer_port = port;
        credits[port]--;
        last_port = port;
        return;
      end
    end
  endtask

  always @(posedge clk) begin
    // The logic enters reset on the 5th edge, so its outputs show it from the 6th
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > CLK_RESET_ACTS) judge_reset_outputs();
    end else begin
      if (clk_phase == PHASE_RESET) begin
        clk_phase = PHASE_WAKE;
        wake_edges = 0;
      end
      if (clk_phase == PHASE_WAKE) begin
        if (s_axis_tready === 1'b1) begin
          clk_phase = PHASE_RUN;
          cycle = 0;
        end else begin
          judge_reset_outputs();
          wake_edges++;
          if (wake_edges == WAKE_LIMIT) fail("s_axis_tready never rose after rst_n");
        end
      end else begin
        cycle++;
      end
      if (clk_phase == PHASE_RUN) run_edge();
      if (verbose && clk_phase == PHASE_RUN && trace_port >= 0 && cycle >= trace_from && cycle <= trace_to)
        $display("trace c=%0d mac%0d valid %0d ready %0d chunk %h last %0d time %0d", cycle, trace_port,
                 mac_tvalid[trace_port], mac_tready[trace_port], mac_tdata[trace_port][31:0],
                 mac_tlast[trace_port], time_base(cycle));
    end
    choose_inputs();
  end

  always @(negedge clk) begin
    if (clk_phase != PHASE_RESET) begin
      s_axis_tvalid = offer_valid;
      noise_state = next_random(noise_state);
      if (offer_valid) begin
        s_axis_tdata = offer_data;
        s_axis_tdest = 2'(offer_port);
        s_axis_tlast = offer_last;
      end else begin
        s_axis_tdata = {16{noise_state}};
        s_axis_tdest = noise_state[1:0];
        s_axis_tlast = noise_state[2];
      end
    end
    for (int p = 0; p < PORTS; p++) mac_tready[p] = mac_ready_next[p];
  end

  // Register master and monitor on mgmt_clk

  always @(negedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      if (req_state == REQ_PENDING || req_state == REQ_ACTIVE) req_state = REQ_ABORTED;
    end else if (req_state == REQ_PENDING) begin
      reg_write = req_write_q;
      reg_addr = req_addr_q;
      reg_wdata = req_data_q;
      reg_req = 1'b1;
      req_state = REQ_ACTIVE;
      req_wait_edges = 0;
      req_cycle_start = cycle;
    end
    if (req_state != REQ_ACTIVE) begin
      noise_state = next_random(noise_state);
      reg_req = 1'b0;
      reg_write = noise_state[0];
      reg_addr = noise_state[15:8];
      reg_wdata = next_random(noise_state);
    end
  end

  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      mgmt_reset_edges++;
      if (mgmt_reset_edges > MGMT_RESET_ACTS) begin
        mgmt_judged = 1'b1;
        if (reg_ack !== 1'b0 || reg_rdata !== 32'h0) fail("reg_ack or reg_rdata active in mgmt reset");
      end
      ack_before = 1'b0;
    end else begin
      mgmt_reset_edges = 0;
      if (mgmt_judged) begin
        if (reg_ack === 1'b1) begin
          if (ack_before) fail("reg_ack longer than one cycle");
          if (req_state == REQ_ACTIVE && reg_req) begin
            req_rdata = reg_rdata;
            req_cycle_ack = cycle;
            req_state = REQ_DONE;
          end else begin
            fail("reg_ack without a request");
          end
        end else begin
          if (reg_rdata !== 32'h0) fail($sformatf("reg_rdata %h outside reg_ack", reg_rdata));
          if (req_state == REQ_ACTIVE && clk_phase == PHASE_RUN) begin
            req_wait_edges++;
            if (req_wait_edges == ACK_LIMIT) fail($sformatf("no reg_ack for address %h", req_addr_q));
          end
        end
        ack_before = reg_ack === 1'b1;
      end
    end
  end

  // Register access

  task automatic start_request(logic write, logic [7:0] address, logic [31:0] data);
    wait (req_state != REQ_PENDING && req_state != REQ_ACTIVE);
    req_write_q = write;
    req_addr_q = address;
    req_data_q = data;
    req_state = REQ_PENDING;
  endtask

  task automatic finish_request(output logic [31:0] data, output bit done);
    wait (req_state == REQ_DONE || req_state == REQ_ABORTED);
    done = req_state == REQ_DONE;
    data = req_rdata;
  endtask

  function automatic logic [31:0] field_mask(logic [7:0] address);
    if (address >= 8'h10 && address < 8'h50) begin
      case (address[3:0])
        REG_ENABLE: return 32'h1;
        REG_SPEED: return 32'h00FF_FFFF;
        REG_START_LO: return 32'hFFFF_FFFF;
        REG_START_HI: return 32'h0000_FFFF;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic bit has_shadow(logic [7:0] address);
    if (address == REG_ID || address == REG_PARAMS) return 1'b1;
    if (address >= 8'h10 && address < 8'h50) return address[3:0] <= REG_START_HI || address[3:0] > REG_DISCARDED;
    return address > REG_FRAMING;
  endfunction

  function automatic logic [31:0] shadow_value(logic [7:0] address);
    int port;
    if (address == REG_ID) return ID_VALUE;
    if (address == REG_PARAMS) return PARAMS_VALUE;
    if (address < 8'h10 || address >= 8'h50) return 32'h0;
    port = address[7:4] - 1;
    case (address[3:0])
      REG_ENABLE: return shadow_enable[port];
      REG_SPEED: return shadow_speed[port];
      REG_START_LO: return shadow_start_lo[port];
      REG_START_HI: return shadow_start_hi[port];
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address);
    if (address == REG_ID) return ID_VALUE;
    if (address == REG_PARAMS) return PARAMS_VALUE;
    if (address >= 8'h10 && address < 8'h50 && address[3:0] == REG_SPEED) return {8'h0, SPEED_RESET};
    return 32'h0;
  endfunction

  task automatic set_shadow(logic [7:0] address, logic [31:0] value);
    int port;
    if (address < 8'h10 || address >= 8'h50) return;
    port = address[7:4] - 1;
    case (address[3:0])
      REG_ENABLE: shadow_enable[port] = value & 32'h1;
      REG_SPEED: shadow_speed[port] = value & 32'h00FF_FFFF;
      REG_START_LO: shadow_start_lo[port] = value;
      REG_START_HI: shadow_start_hi[port] = value & 32'h0000_FFFF;
      default: ;
    endcase
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    start_request(1'b1, address, data);
    finish_request(unused, done);
    if (!done) fail($sformatf("write to %h not acknowledged", address));
    else set_shadow(address, data);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    bit done;
    start_request(1'b0, address, 32'h0);
    finish_request(data, done);
    if (!done) fail($sformatf("read of %h not acknowledged", address));
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // Resets

  task automatic assert_clk_reset();
    @(negedge clk);
    rst_n = 1'b0;
    enter_clk_reset();
  endtask

  task automatic release_clk_reset(int length);
    wait (reset_edges >= length);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_cycle0();
    wait (clk_phase == PHASE_RUN);
    @(negedge clk);
  endtask

  task automatic pulse_mgmt_reset(int length);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    repeat (length) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
  endtask

  // Program interpretation

  function automatic bit is_data(logic [WORD_BITS-1:0] word);
    return word[7:0] == OP_PAYLOAD || word[7:0] == OP_RAW || word[7:0] == OP_BEAT || word[7:0] == OP_FRAME;
  endfunction

  task automatic run_data(logic [WORD_BITS-1:0] word);
    int port;
    int tag;
    int stream;
    logic [47:0] offset;
    case (word[7:0])
      OP_PAYLOAD: begin
        chunk_buffer[chunk_fill] = payload_chunk(int'(word[31:8]), int'(word[39:32]));
        chunk_fill++;
      end
      OP_RAW: begin
        chunk_buffer[chunk_fill] = word[135:8];
        chunk_fill++;
      end
      OP_BEAT: begin
        port = int'(word[9:8]);
        if (chunk_fill != 4) fail("program beat without four chunks");
        if (dma_tail[port] - dma_head[port] >= DMA_SLOTS) fail("program queues too many beats");
        dma_queue[port][dma_tail[port] % DMA_SLOTS] = {word[12], chunk_buffer[3], chunk_buffer[2],
                                                       chunk_buffer[1], chunk_buffer[0]};
        dma_tail[port]++;
        pushed[port]++;
        chunk_fill = 0;
      end
      default: begin
        port = int'(word[9:8]);
        tag = int'(word[47:24]);
        stream = int'(word[19:16]);
        if (word[12]) begin
          discard_low[port]++;
          discard_high[port]++;
          discard_beat[port][discard_events[port] % DISCARD_SLOTS] = pushed[port] - 1;
          discard_events[port]++;
        end else begin
          if (clk_phase != PHASE_RUN) fail("program expects a frame during reset");
          if (tag >= FRAME_SLOTS || frame_state[tag] != FRAME_NONE) fail($sformatf("program reuses tag %0d", tag));
          if (queue_tail[port][stream] - queue_head[port][stream] >= QUEUE_SLOTS) fail("program queues too many frames");
          offset = port_alternative[port] ? word[175:128] : word[127:80];
          frame_port[tag] = byte'(port);
          frame_stream[tag] = byte'(stream);
          frame_length[tag] = int'(word[63:48]);
          frame_release[tag] = port_start[port] + offset;
          frame_last[tag] = pushed[port] - 1;
          frame_untimed[tag] = word[13];
          frame_reach[tag] = reach_cycle(frame_release[tag], cycle);
          frame_state[tag] = FRAME_QUEUED;
          stream_queue[port][stream][queue_tail[port][stream] % QUEUE_SLOTS] = tag;
          queue_tail[port][stream]++;
        end
      end
    endcase
  endtask

  // Data words that follow pc are pushed at once, in one negative clk edge
  task automatic push_following();
    while (is_data(program_words[pc + 1])) begin
      pc++;
      run_data(program_words[pc]);
    end
  endtask

  function automatic bit port_idle(int port);
    if (dma_head[port] != dma_tail[port] || (offer_valid && offer_port == port)) return 1'b0;
    if (returned[port] != accepted[port] || monitor_tag[port] != 0 || mac_tvalid[port]) return 1'b0;
    for (int s = 0; s < STREAMS; s++) if (queue_head[port][s] != queue_tail[port][s]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_outstanding();
    int tag;
    for (int port = 0; port < PORTS; port++) begin
      for (int s = 0; s < STREAMS; s++) begin
        tag = head_of(port, s);
        if (tag != 0)
          fail($sformatf("mac%0d tag %0d stream %0d release %0d never sent, time %0d", port, tag, s,
                         frame_release[tag], time_base(cycle)));
      end
      if (dma_head[port] != dma_tail[port] || returned[port] != accepted[port])
        fail($sformatf("port %0d: %0d beats unsent, %0d credits owed", port, dma_tail[port] - dma_head[port],
                       accepted[port] - returned[port]));
    end
  endtask

  task automatic wait_idle(longint limit);
    longint start;
    int quiet;
    bit idle;
    start = cycle;
    quiet = 0;
    while (quiet < IDLE_SETTLE) begin
      @(negedge clk);
      idle = clk_phase == PHASE_RUN;
      for (int port = 0; port < PORTS; port++) idle = idle && port_idle(port);
      quiet = idle ? quiet + 1 : 0;
      // Nothing after a hang is worth judging, and the runs must stay short
      if (cycle - start > limit) begin
        fail("not idle in time");
        report_outstanding();
        $display("BENCH FAIL stopped at a hang");
        $finish;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (!no_credit && credits[port] != CREDITS) fail($sformatf("port %0d holds %0d credits when idle", port, credits[port]));
      if (port_enabled[port]) port_quiet[port] = 1'b0;
    end
  endtask

  task automatic wait_sent(longint limit);
    longint start;
    start = cycle;
    forever begin
      @(negedge clk);
      if (!offer_valid && dma_head[0] == dma_tail[0] && dma_head[1] == dma_tail[1]
          && dma_head[2] == dma_tail[2] && dma_head[3] == dma_tail[3]) break;
      if (limit > 0 && cycle - start > limit) begin
        fail($sformatf("beats not accepted within %0d cycles", limit));
        break;
      end
    end
  endtask

  task automatic do_enable(int port, logic [7:0] flags, logic [23:0] speed, logic [23:0] alternative,
                           logic [47:0] lead, logic [47:0] anchor);
    logic [47:0] start;
    logic [31:0] value;
    @(negedge clk);
    start = (flags[2] ? epoch_time : time_base(cycle)) + lead - anchor;
    if (!flags[0] && shadow_speed[port] != {8'h0, speed}) write_register(port_reg(port, REG_SPEED), {8'h0, speed});
    if (flags[1]) begin
      start = {shadow_start_hi[port][15:0], shadow_start_lo[port]};
    end else begin
      if (shadow_start_lo[port] != start[31:0]) write_register(port_reg(port, REG_START_LO), start[31:0]);
      if (shadow_start_hi[port] != {16'h0, start[47:32]})
        write_register(port_reg(port, REG_START_HI), {16'h0, start[47:32]});
    end
    port_alternative[port] = 1'b0;
    if (flags[0]) begin
      read_register(port_reg(port, REG_SPEED), value);
      if (value == {8'h0, alternative} && alternative != speed) port_alternative[port] = 1'b1;
      else if (value != {8'h0, speed}) fail($sformatf("port %0d speed reads %h", port, value));
      shadow_speed[port] = value;
    end
    write_register(port_reg(port, REG_ENABLE), 32'h1);
    @(negedge clk);
    port_start[port] = start;
    port_enabled[port] = 1'b1;
    port_quiet[port] = flags[3];
  endtask

  task automatic do_disable(int port, bit exact, bit triggered, int beat);
    int tag;
    longint certain;
    longint most;
    @(negedge clk);
    if (triggered) begin
      trigger_port = port;
      trigger_beat = beat;
      trigger_hit = 1'b0;
      trigger_armed = 1'b1;
      wait (trigger_hit);
      @(negedge clk);
    end
    port_quiet[port] = 1'b1;
    expect_cycle[port] = -1;
    winner_armed[port] = 1'b0;
    winner_deadline[port] = -1;
    write_register(port_reg(port, REG_ENABLE), 32'h0);
    @(negedge clk);
    certain = 0;
    most = 0;
    for (int s = 0; s < STREAMS; s++) begin
      for (int slot = queue_head[port][s]; slot != queue_tail[port][s]; slot++) begin
        tag = stream_queue[port][s][slot % QUEUE_SLOTS];
        most++;
        if (frame_last[tag] >= accepted[port]) certain++;
      end
    end
    remove_queued(port);
    discard_low[port] += certain;
    discard_high[port] += exact ? certain : most;
    port_enabled[port] = 1'b0;
  endtask

  // A read of DISCARDED while the port discards records. It must count every
  // record whose last beat was accepted DISCARD_LAG cycles before the
  // request, and none accepted after the acknowledge.
  task automatic read_window(int port);
    logic [31:0] value;
    longint accepted_at;
    int least;
    int most;
    read_register(port_reg(port, REG_DISCARDED), value);
    least = 0;
    most = 0;
    for (int event_index = discard_checked[port]; event_index < discard_events[port]; event_index++) begin
      if (discard_beat[port][event_index % DISCARD_SLOTS] >= accepted[port]) continue;
      accepted_at = accept_cycle[port][discard_beat[port][event_index % DISCARD_SLOTS] % BEAT_SLOTS];
      if (accepted_at <= req_cycle_ack) most++;
      if (accepted_at + DISCARD_LAG <= req_cycle_start) least++;
    end
    if (value - discard_base[port] < least || value - discard_base[port] > most)
      fail($sformatf("port %0d DISCARDED %0d read while counting, expected %0d plus %0d to %0d", port, value,
                     discard_base[port], least, most));
    if (verbose) $display("window c=%0d port %0d DISCARDED +%0d within %0d to %0d", cycle, port,
                          value - discard_base[port], least, most);
    window_reads++;
    if (most > least) window_inside++;
  endtask

  task automatic check_counts(logic [31:0] dropped, logic [31:0] framing, bit registers);
    logic [31:0] value;
    check_register(REG_DROPPED, dropped, 32'hFFFF_FFFF);
    check_register(REG_FRAMING, framing, 32'hFFFF_FFFF);
    for (int port = 0; port < PORTS; port++) begin
      check_register(port_reg(port, REG_LATE), late_count[port], 32'hFFFF_FFFF);
      read_register(port_reg(port, REG_DISCARDED), value);
      // Counts wrap at 2^32, so the range is taken modulo 2^32
      if (value - discard_low[port] > discard_high[port] - discard_low[port])
        fail($sformatf("port %0d DISCARDED %0d, expected %0d to %0d", port, value, discard_low[port], discard_high[port]));
      discard_low[port] = value;
      discard_high[port] = value;
      discard_base[port] = value;
      discard_checked[port] = discard_events[port];
      if (registers) begin
        for (int offset = 0; offset < 4; offset++)
          check_register(port_reg(port, 4'(offset)), shadow_value(port_reg(port, 4'(offset))), 32'hFFFF_FFFF);
      end
    end
  endtask

  task automatic read_time();
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] earliest;
    logic [47:0] latest;
    read_register(REG_TIME_LO, low);
    earliest = time_base(req_cycle_start - 1);
    latest = time_base(req_cycle_ack + 1);
    if (low - earliest[31:0] > latest[31:0] - earliest[31:0])
      fail($sformatf("TIME_LO %0d outside %0d to %0d", low, earliest[31:0], latest[31:0]));
    read_register(REG_TIME_HI, high);
    if (high != {16'h0, latest[47:32]}) fail($sformatf("TIME_HI %h", high));
  endtask

  task automatic finish_measure();
    real worst;
    real value;
    real bits;
    longint span;
    int count;
    int first;
    worst = measure_kind == 2 ? 0.0 : 1.0e9;
    for (int port = 0; port < PORTS; port++) begin
      count = measure_count[port];
      if (count < 4) begin
        fail($sformatf("port %0d sent %0d frames while measuring", port, count));
        continue;
      end
      bits = 0.0;
      case (measure_kind)
        1: begin
          for (int slot = 0; slot < count; slot++) bits += 8.0 * measure_length[port][slot];
          span = measure_end[port][count - 1] - measure_launch[port][0] + 1;
          value = bits / span;
          if (value < worst) worst = value;
        end
        2: begin
          span = measure_launch[port][count - 1] - measure_launch[port][0];
          value = real'(span) / (count - 1);
          if (value > worst) worst = value;
          // Short frames in a backlog launch once per merge loop, as the
          // port slice document gives, which is tighter than the interface
          for (int slot = 1; slot < count; slot++) begin
            if (measure_launch[port][slot] - measure_launch[port][slot - 1] > MERGE_LOOP)
              fail($sformatf("port %0d launches at cycles %0d and %0d, more than the merge loop of %0d apart", port,
                             measure_launch[port][slot - 1], measure_launch[port][slot], MERGE_LOOP));
          end
        end
        default: begin
          first = 2;
          for (int slot = first; slot < count - 1; slot++) bits += 8.0 * measure_length[port][slot];
          span = measure_launch[port][count - 1] - measure_launch[port][first];
          value = bits / span;
          if (value < worst) worst = value;
        end
      endcase
    end
    case (measure_kind)
      1: $display("FIGURE mac_bits_per_cycle %0.2f", worst);
      2: $display("FIGURE release_interval_cycles %0.2f", worst);
      default: $display("FIGURE streamed_bits_per_cycle %0.2f", worst);
    endcase
    measuring = 1'b0;
  endtask

  // One sweep point of a reset during a register crossing
  task automatic reset_crossing(logic [7:0] flags, int offset, logic [31:0] data, logic [7:0] address);
    logic [31:0] before_value;
    logic [31:0] after_reset;
    logic [31:0] value;
    logic [31:0] written;
    bit done;
    bit main_reset;
    bit is_read;
    main_reset = flags[0];
    is_read = flags[1];
    before_value = shadow_value(address);
    after_reset = reset_value(address);
    written = data & field_mask(address);
    start_request(!is_read, address, data);
    wait (req_state == REQ_ACTIVE);
    if (main_reset) begin
      repeat (offset) @(posedge clk);
      assert_clk_reset();
      release_clk_reset(CLK_RESET_MIN);
      wait_cycle0();
      finish_request(value, done);
      if (!done) fail("request lost in rst_n");
      else if (is_read && value != before_value && value != after_reset)
        fail($sformatf("read of %h across rst_n gave %h", address, value));
    end else begin
      repeat (offset) @(posedge mgmt_clk);
      pulse_mgmt_reset(MGMT_RESET_MIN);
      if (req_state == REQ_DONE && is_read && req_rdata != before_value)
        fail($sformatf("read of %h before mgmt reset gave %h", address, req_rdata));
    end
    read_register(address, value);
    if (is_read) begin
      if (value != (main_reset ? after_reset : before_value))
        fail($sformatf("%h reads %h after the reset", address, value));
    end else begin
      if (value != written && value != (main_reset ? after_reset : before_value))
        fail($sformatf("write of %h to %h torn: reads %h", data, address, value));
      set_shadow(address, value);
    end
  endtask

  task automatic run_command(logic [WORD_BITS-1:0] word);
    int port;
    logic [7:0] flags;
    logic [31:0] a;
    logic [31:0] b;
    logic [47:0] c;
    logic [47:0] d;
    logic [31:0] value;
    port = int'(word[17:16]);
    flags = word[31:24];
    a = word[63:32];
    b = word[95:64];
    c = word[143:96];
    d = word[191:144];
    case (word[15:8])
      CMD_ENABLE: do_enable(port, flags, a[23:0], b[23:0], c, d);
      CMD_DISABLE: do_disable(port, flags[0], flags[1], int'(a));
      CMD_WRITE: write_register(a[7:0], b);
      CMD_READ: begin
        if (flags[0]) check_register(a[7:0], shadow_value(a[7:0]), 32'hFFFF_FFFF);
        else check_register(a[7:0], b, c[31:0]);
      end
      CMD_WRITE_START: begin
        @(negedge clk);
        c = time_base(cycle) + c - d;
        write_register(port_reg(port, REG_START_LO), c[31:0]);
        write_register(port_reg(port, REG_START_HI), {16'h0, c[47:32]});
      end
      CMD_WAIT_SENT: wait_sent(a);
      CMD_WAIT_IDLE: wait_idle(a != 0 ? longint'(a) : 30000);
      CMD_WAIT: repeat (a) @(posedge clk);
      CMD_CHECK_COUNTS: check_counts(a, b, flags[0]);
      CMD_MAC_MODE: begin
        @(negedge clk);
        mac_mode[port] = int'(flags);
        mac_pct[port] = int'(a);
        mac_offset[port] = int'(b);
        if (flags != 0) port_quiet[port] = 1'b1;
      end
      CMD_DMA_MODE: begin
        @(negedge clk);
        no_credit = flags[0];
        dma_idle_pct = int'(a);
      end
      CMD_RESET_MAIN: begin
        if (flags[0]) begin
          @(negedge clk);
          trigger_port = port;
          trigger_beat = int'(b);
          trigger_hit = 1'b0;
          trigger_armed = 1'b1;
          wait (trigger_hit);
        end
        assert_clk_reset();
        push_following();
        if (flags[2]) begin
          check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
          check_register(REG_PARAMS, PARAMS_VALUE, 32'hFFFF_FFFF);
          if (rst_n) fail("ID and PARAMS not answered during rst_n");
        end
        release_clk_reset(int'(a));
        if (flags[1]) write_register(c[7:0], d[31:0]);
        wait_cycle0();
      end
      CMD_RESET_MGMT: begin
        if (flags[0]) begin
          start_request(1'b0, c[7:0], 32'h0);
          wait (req_state == REQ_ACTIVE);
          @(posedge mgmt_clk);
        end
        pulse_mgmt_reset(int'(a));
        if (flags[1]) check_register(c[7:0], shadow_value(c[7:0]), 32'hFFFF_FFFF);
      end
      CMD_RESET_BOTH: begin
        fork
          begin
            assert_clk_reset();
            release_clk_reset(int'(a));
          end
          pulse_mgmt_reset(int'(b));
        join
        wait_cycle0();
      end
      CMD_RESET_CROSSING: reset_crossing(flags, int'(a), b, c[7:0]);
      CMD_CHECK_TIMED: begin
        if (timed_count[port] < int'(a))
          fail($sformatf("mac%0d: %0d frames checked at the release latency, expected %0d", port, timed_count[port], a));
        if (winner_count[port] < int'(b))
          fail($sformatf("mac%0d: %0d next winners checked, expected %0d", port, winner_count[port], b));
        if (stalled_timed_count[port] < int'(c))
          fail($sformatf("mac%0d: %0d releases checked with tready low, expected %0d", port,
                         stalled_timed_count[port], c));
        if (stalled_winner_count[port] < int'(d))
          fail($sformatf("mac%0d: %0d next winners checked with tready low, expected %0d", port,
                         stalled_winner_count[port], d));
        $display("checked mac%0d: %0d releases, %0d with tready low; %0d next winners, %0d with tready low", port,
                 timed_count[port], stalled_timed_count[port], winner_count[port], stalled_winner_count[port]);
        timed_count[port] = 0;
        winner_count[port] = 0;
        stalled_timed_count[port] = 0;
        stalled_winner_count[port] = 0;
      end
      CMD_MEASURE: begin
        @(negedge clk);
        if (flags[0]) begin
          measuring = 1'b1;
          measure_kind = int'(a);
          for (int p = 0; p < PORTS; p++) measure_count[p] = 0;
        end else begin
          finish_measure();
        end
      end
      CMD_EXPECT_STALL: begin
        if (stall_longest < int'(a)) fail($sformatf("s_axis stalled %0d cycles, expected %0d", stall_longest, a));
        stall_longest = 0;
      end
      CMD_READ_TIME: read_time();
      CMD_NOTE: $display("phase %0d", a);
      CMD_READ_WINDOW: begin
        for (int count = 0; count < int'(a); count++) begin
          read_window(port);
          if (flags[0]) write_register(port_reg(port, REG_DISCARDED), count[0] ? 32'hFFFF_FFFF : 32'h0);
        end
        if (window_inside < int'(b))
          fail($sformatf("%0d of %0d reads of DISCARDED fell while it counted, expected %0d", window_inside,
                         window_reads, b));
        window_reads = 0;
        window_inside = 0;
      end
      CMD_PRESET: begin
        // Only the state bench, which wraps this one, can move the design's state
        if (!preset_hook) begin
          fail("this run needs the state bench");
          $finish;
        end
        @(negedge clk);
        preset_flags = flags;
        preset_counts = a;
        preset_time = c;
        preset_taken = 1'b0;
        preset_request = 1'b1;
        wait (preset_taken);
        preset_request = 1'b0;
        if (!flags[0]) begin
          for (int p = 0; p < PORTS; p++) begin
            late_count[p] = late_count[p] + int'(a);
            discard_low[p] = discard_low[p] + a;
            discard_high[p] = discard_high[p] + a;
            discard_base[p] = discard_base[p] + a;
          end
        end
      end
      CMD_EPOCH: begin
        @(negedge clk);
        epoch_time = time_base(cycle);
      end
      default: fail($sformatf("program command %0d unknown", word[15:8]));
    endcase
  endtask

  // Start-up and main loop

  task automatic initialise();
    errors = 0;
    pc = 0;
    chunk_fill = 0;
    cycle = 0;
    clk_phase = PHASE_RESET;
    reset_edges = 0;
    wake_edges = 0;
    epoch_time = '0;
    last_port = PORTS - 1;
    no_credit = 1'b0;
    dma_idle_pct = 0;
    stall_run = 0;
    stall_longest = 0;
    offer_valid = 1'b0;
    offer_data = '0;
    offer_port = 0;
    offer_last = 1'b0;
    trigger_armed = 1'b0;
    trigger_hit = 1'b0;
    trigger_port = 0;
    trigger_beat = 0;
    measuring = 1'b0;
    measure_kind = 0;
    window_reads = 0;
    window_inside = 0;
    preset_request = 1'b0;
    preset_taken = 1'b0;
    req_state = REQ_IDLE;
    req_write_q = 1'b0;
    req_addr_q = '0;
    req_data_q = '0;
    req_rdata = '0;
    req_cycle_start = 0;
    req_cycle_ack = 0;
    req_wait_edges = 0;
    mgmt_reset_edges = 0;
    mgmt_judged = 1'b0;
    ack_before = 1'b0;
    for (int tag = 0; tag < FRAME_SLOTS; tag++) frame_state[tag] = FRAME_NONE;
    for (int port = 0; port < PORTS; port++) begin
      for (int s = 0; s < STREAMS; s++) begin
        queue_head[port][s] = 0;
        queue_tail[port][s] = 0;
      end
      monitor_tag[port] = 0;
      monitor_beat[port] = 0;
      mac_mode[port] = 0;
      mac_pct[port] = 100;
      mac_burst[port] = 0;
      mac_offset[port] = 0;
      timed_count[port] = 0;
      winner_count[port] = 0;
      stalled_timed_count[port] = 0;
      stalled_winner_count[port] = 0;
      port_start[port] = '0;
      port_alternative[port] = 1'b0;
      measure_count[port] = 0;
    end
    enter_clk_reset();
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tdest = '0;
    s_axis_tlast = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  initial begin
    int handle;
    logic [31:0] seed;
    initialise();
    for (int word = 0; word < PROGRAM_WORDS; word++) program_words[word] = '0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.853;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("trace_port=%d", trace_port)) trace_port = -1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = 0;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = 0;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    noise_state = random_state ^ 32'h5851_F42D;
    if (noise_state == 0) noise_state = 1;
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    mgmt_phase_ns = 0.1 + 0.001 * (seed % 1000);
    program_path = {"tests/cases/", test_name, ".hex"};
    handle = $fopen(program_path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot read %s", program_path);
      $finish;
    end
    $fclose(handle);
    $readmemh(program_path, program_words);
    if (program_words[0][7:0] != OP_HEADER || program_words[0][39:8] != PROGRAM_MAGIC) begin
      $display("BENCH FAIL %s is not a bench program", program_path);
      $finish;
    end
    $display("BENCH test %s", test_name);
    fork
      begin
        #(real'(program_words[0][71:40]) * 1000.0);
        fail("watchdog");
        $finish;
      end
    join_none

    // Both resets together at their minimum lengths, from the start state
    fork
      release_clk_reset(CLK_RESET_MIN);
      begin
        repeat (MGMT_RESET_MIN) @(posedge mgmt_clk);
        @(negedge mgmt_clk);
        mgmt_rst_n = 1'b1;
      end
    join
    wait_cycle0();

    forever begin
      pc++;
      if (program_words[pc][7:0] == OP_END) break;
      if (is_data(program_words[pc])) begin
        @(negedge clk);
        run_data(program_words[pc]);
        push_following();
      end else if (program_words[pc][7:0] == OP_COMMAND) begin
        run_command(program_words[pc]);
      end else begin
        fail($sformatf("program word %0d has op %h", pc, program_words[pc][7:0]));
        break;
      end
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
