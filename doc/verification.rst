Verification
============

The top level is verified by one self-checking testbench, ``cardoon_tre_tb``,
written from the Cardoon-TRE interface specification alone and without
looking inside the RTL. It stands in for the storage DMA, the four MACs and
the management software, and it checks every output of ``cardoon_tre`` in
every cycle in which the interface defines it. The port slice is tested in
place through ``u_slice0`` to ``u_slice3``, so the same bench serves both
sign-off levels.

The stimulus and the expected results come from a reference model in
Python. For each run a generator writes a program into ``tests/cases``, and
the bench plays it. We keep the bench free of any knowledge of particular
tests: everything that a run does is in its program.

Reference model
---------------

``model/tre_model.py`` follows the interface specification and nothing else.
It covers:

* block building: records packed back to back across 4 KB blocks, block
  headers with the offset of the first record header, pads;
* the parser of each port: dropped records, the framing errors, cancelled
  records and realignment at the next block header;
* the rescaler: gap from the largest timestamp, the gap and scaled-gap
  limits, Q48.16 accumulation, the base record and the start time;
* the time base, modular compares and the launch order of a stored backlog.

Frame payloads are made from a hash of a tag and the chunk index, so the
bench can rebuild every byte of every beat, the padding of the last chunk
included. Word 3 of every payload chunk has bit 31 set. A payload chunk that
a misaligned parser takes for a record header therefore always has nonzero
reserved bits, which makes every corruption case deterministic.

``model/test_tre_model.py`` holds unit checks of the model. They include the
rescaling example of the section Release times (start 1,000,000, speed 1.5,
releases 1,000,000, 1,000,150, 1,000,150 and 1,000,000), the offset of a
block that follows three full-size records, the time base at one second and
each framing error.

Programs
--------

``model/make_cases.py`` runs the model over each scenario and writes
``tests/cases/NAME.hex``, one 192-bit word a line, readable with
``$readmemh``. A word is one of:

.. list-table::
   :header-rows: 1

   * - word
     - meaning
   * - payload chunk, raw chunk
     - the next chunk of a beat
   * - beat
     - the last four chunks form a beat for port ``p``, with or without
       ``s_axis_tlast``
   * - frame
     - a record kept by the parser: port, stream, tag, length and its release
       offset from the start time, or a mark that the port discards it, and
       whether timing and order checks may rest on it
   * - command
     - enable or disable a port, register access, wait, reset, MAC or DMA
       mode, count and timing checks, throughput measurement

After every enable the generator counts the port's timestamps from a random
64-bit origin, so that every bit of the stored timestamps takes both values
across the runs. A frame word follows the beat that ends its record. Release offsets are
relative to the start time because the bench chooses the start at run time,
as the time base value plus a lead minus an anchor. Since the start enters Q
with a zero fraction, the release time is exactly the start plus the offset,
modulo 2^48. The generated files are committed together with the generator.
To regenerate them, run ``python3 model/make_cases.py``.

Testbench
---------

The bench applies inputs half a cycle after each rising edge and samples
outputs at the edge, in the RTL and in netlists alike.

.. list-table::
   :header-rows: 1

   * - part
     - behaviour
   * - DMA
     - one queue of beats per port, offered in rotation. It starts with 4
       credits a port after ``rst_n``, spends one on every beat it offers and
       gains one on each ``s_axis_credit`` pulse. It holds a beat unchanged
       until it is taken and drives random data while ``s_axis_tvalid`` is
       low. One command switches credits off, another inserts idle cycles.
   * - MACs
     - ``macN_tready`` always high, held low, random with a given share of
       high cycles, or in random bursts. Each MAC is reset with ``rst_n``.
   * - register master
     - one request at a time, the next one in the cycle after ``reg_ack``
       when the program has one, random ``reg_addr`` and ``reg_wdata`` while
       ``reg_req`` is low. It is reset with ``mgmt_rst_n``.
   * - clocks
     - ``clk`` from ``+period_ns``, ``mgmt_clk`` at 4.0 ns with a phase set by
       ``+seed``

Every run starts with both resets asserted together from time zero and
released after their minimum lengths, 16 ``clk`` cycles and 8 ``mgmt_clk``
cycles. The bench counts cycles from cycle 0, the first edge after ``rst_n``
with ``s_axis_tready`` high, and computes the time base of every cycle from
that.

Checks
------

.. list-table::
   :header-rows: 1

   * - output
     - rule
   * - ``s_axis_tready``
     - high in every cycle after cycle 0 while the DMA honours credits;
       without credits, low only while some port has 5 or more beats taken
       and not returned
   * - ``s_axis_credit``
     - a pulse only for a beat taken and not yet returned; every credit back
       when the engine is idle
   * - ``macN_tdata``, ``macN_tlast``, ``macN_tkeep``
     - zero while ``macN_tvalid`` is low; on every beat, all 16 bytes, the
       last flag and the byte enables of the expected frame, and unchanged
       while ``macN_tready`` is low
   * - ``macN_tvalid``
     - stays high until the last beat of a frame is taken; a first beat only
       for an expected frame that heads its stream, so a dropped, cancelled,
       discarded or flushed record never appears
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_ack`` for one cycle, only for a pending request, within 400
       ``mgmt_clk`` cycles while the ``clk`` side runs; ``reg_rdata`` zero
       outside ``reg_ack``; read values against the bench's copy of the
       registers and the model's counts
   * - all of the above in reset
     - ``s_axis_tready``, ``s_axis_credit`` and ``macN_tvalid`` low, with
       zero MAC beats, from the 6th edge after ``rst_n`` falls until cycle 0;
       ``reg_ack`` and ``reg_rdata`` low from the 5th edge after
       ``mgmt_rst_n`` falls

The logic enters reset on the 5th ``clk`` edge after ``rst_n`` falls and on
the 4th ``mgmt_clk`` edge after ``mgmt_rst_n`` falls, so outputs are judged
from the edge after that. Nothing is judged before the first reset has acted,
because gate-level runs start from a random state.

Release times are checked at the first beat ``f`` of every frame:

* the release time must have been reached in cycle ``f - 6``;
* no other stream head that is whole and reached by ``f - 6`` may have an
  earlier release time, or an equal one in a lower stream;
* the frame counts as late when ``T(f - 6)`` has passed its release time by
  at least 1 ns, and the bench compares its own count with ``LATE``.

The bench takes a frame as whole 100 cycles after the credit for its
record's last beat came back. This is a little later than the interface's
condition (the record taken on ``s_axis`` at least 100 cycles before), so a
record that waits in its input FIFO never trips a check. The interface gives
no storage depth, so a program marks the frames that follow a deliberate
overfill of a stream as untimed, and no timing or order check rests on them.

The release latency is checked exactly. When a whole frame is first reached
in cycle ``k``, no other frame of the port is being sent or has been reached
before ``k``, and ``macN_tready`` stays high, its first beat must be on the
link in cycle ``k + 6``, not earlier and not later. For the next winner,
when a frame starts in cycle ``a`` with ``n`` beats and another whole frame
has been reached by then, the next first beat must come by ``a + max(6,
n)``. Runs state how many of each check they expect, so that a design which
never meets the conditions fails instead of passing vacuously.

Runs
----

The bench is built by Verilator with ``--binary --timing`` and runs once for
each entry below. Times are wall-clock seconds of one run at ``-O2`` on one
thread.

.. list-table::
   :header-rows: 1
   :widths: 12 38 30 12 8

   * - run
     - stimulus
     - checks
     - covers
     - time
   * - ``test=workload``
     - one full-size frame per stream of each port, stored and due at one
       instant; 64
       64-byte frames per port due at one instant; 16 full-size frames per
       port streamed through ``s_axis`` in rotation, all due; alternating
       1,518- and 1,024-byte frames at line rate, continuing across blocks
     - the three figures below; release latency and next winner on every
       port; no late frame at line rate
     - R1, C3, m3, R6 activity
     - 0.5 s
   * - ``test=latency``
     - three segments of random traffic per port at speeds 1.0, 1.0, 2.0 and
       0.5: isolated frames of 1 to 1,536 bytes, ties across streams, bursts
       stored out of order, short runs in one stream; each port's base record
       lies a random 2^33 to 2^46 ns before its traffic, so every release sum
       wraps Q with random high bits
     - release latency and next winner, with a minimum count per port;
       order, early launch, ``LATE``
     - both fixed latencies, m7
     - 0.4 s
   * - ``test=stalls``
     - five segments of the latency traffic with the DMA idle 20% of the
       time and ``macN_tready`` random: high 50% and 85% of the time on ports
       0 and 2, and in bursts on ports 1 and 3 (high for 1 to 16 cycles, low
       for 1 to 8)
     - data held while ``macN_tready`` is low, order, ``LATE``
     - m6
     - 0.9 s
   * - ``test=rescale``
     - the interface example at speed 1.5 and a run of half nanoseconds; a
       stream first seen 10 s after the base, a 6 s pause and a backward
       step; a saturated scaled gap; the gap limit at speed 2^-16 with
       timestamps near 2^64; speed and start written while enabled; speed 0,
       speed 0x00C001 with fractions that accumulate, and the largest speed;
       random large anchors and speeds on every stream, so that Q wraps
       through 2^64 and release times lie on both sides of the 2^48 wrap,
       with a frame 2^30 to 2^46 ns in the future behind each one that must
       never be sent and is flushed by the next disable
     - every release time from the model, exactly
     - R2, R5, time-base wrap
     - 0.9 s
   * - ``test=format``
     - four segments in which each port takes a different group of cases,
       so that every port's parser sees all of them: records with a wrong
       port or stream, lengths of 1,536 and 1,537 bytes, pads, a length
       corrupted to 60,000 and to 60, early and missing ``s_axis_tlast``
       (one early in the beat where a record ends), block headers with
       offset 0, reserved bits or a wrong offset, a record header with
       reserved bits, the first record after enable cut short
     - ``DROPPED`` and ``FRAMING`` after each segment, realignment, no part
       of a cancelled record launched, release times unchanged by a
       cancelled record
     - m1, C4
     - 1.6 s
   * - ``test=ports``
     - port 2 disabled from reset with its records in the stream; port 0 at
       speed 2.0 beside ports at 1.0; a port disabled while its MAC holds
       ``tready`` low, then enabled again; all four ports held back by their
       release times so that every stream FIFO fills; a disable that flushes
       stored frames; an enable set while a frame is still being sent
     - port 2 drains at full rate and counts ``DISCARDED``; the other ports
       on time with no late frame; flushed frames never appear; records
       before the enable takes effect are discarded
     - R3, C1, C2
     - 0.7 s
   * - ``test=disable``
     - on each port in turn, a disable that lands while a full-size frame is
       being sent with three more stored behind it (started at beats 5 to 78
       of the frame), an enable written right after, and new records in
       three streams 300 cycles later
     - the frame on the link completes, the stored frames never appear,
       ``DISCARDED`` in range, the new records released from the new start
       with every stream forgotten
     - C2, enable and disable
     - 0.2 s
   * - ``test=shared``
     - credits ignored while MAC 2 holds ``tready`` low, then released
     - ``s_axis`` stops for at least 500 cycles, everything delivered after
       the release, then credit mode again
     - R3 (one shared stream)
     - 0.3 s
   * - ``test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5``
     - random start state; ``rst_n`` alone at beats 0, 1, 47, 93 and 94 of a
       frame, with a beat offered and a register write in the first cycle
       after; ``mgmt_rst_n`` alone during replay with a read in flight and a
       read in the first cycle after; both together in mid-traffic; ``ID``
       and ``PARAMS`` during a long ``rst_n``
     - outputs low in reset, the MAC frame cut, counts and registers at
       reset values, later frames correct, replay undisturbed by
       ``mgmt_rst_n``
     - m2, each reset alone and together
     - 0.5 s
   * - ``test=crossing``
     - ``mgmt_rst_n`` at each of 12 ``mgmt_clk`` cycles and ``rst_n`` at each
       of 32 ``clk`` cycles of a ``SPEED`` write and of a ``SPEED`` read
     - read-back is the old or the new value, never a torn one; a replay of
       two frames shows that the port uses what reads back
     - R4
     - 1.1 s
   * - ``test=registers``
     - every register and unlisted addresses, writes of all ones to read-only
       and unlisted addresses, a distinct speed and start on each port
     - reset values, field widths, ignored writes, ``TIME_LO`` within the
       read's window, each port using its own speed
     - register map
     - 0.2 s

Together the runs take about 7.5 s here, and about 10 s under the sign-off
tool.

Figures
-------

The workload run prints three figures for the sign-off goals.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - goal
     - result
   * - ``mac_bits_per_cycle``
     - lowest over the ports of frame bits per cycle from the first to the
       last beat of the stored full-size backlog
     - at least 127
     - 127.83
   * - ``release_interval_cycles``
     - highest over the ports of the mean cycles between launches of the
       64-byte backlog
     - at most 6
     - 4.00
   * - ``streamed_bits_per_cycle``
     - lowest over the ports of frame bits per cycle between the third and
       the last first beat of the streamed frames
     - at least 84.2
     - 126.00

A backlog of full-size frames sent back to back gives 1,518 x 8 bits in 95
cycles each, which is 127.83, so the first figure has no room for a single
idle cycle.

Coverage and mutants
--------------------

Measured with the sign-off tool on the RTL at 4 streams, without
``test=disable`` (which fails on the open fault below, and a mutant run needs
every run to pass):

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all modules
     - mutants, control
   * - ``cardoon_tre``
     - 99.8%
     - 99.6%
     - 26 of 30
     - 18 of 20
   * - ``port_slice``
     - 100%
     - 100%
     - 26 of 30
     - 18 of 20

The lines that no run reaches are the wrap of the 48-bit time base. Among the
survivors, a clock gate's inverted clock or test pin and an address compare
that cannot change its result change no output. The others sit in carry terms
of the rescaler's multiplier and of the due compare, in the output buffer's
wait count and in the launch shadow.

Open faults
-----------

``test=disable`` fails on the current RTL. When a disable lands while a
frame is being sent with more frames stored behind it, and the port is
enabled again right after, one stored frame escapes the flush and is sent
later, and the streams that held flushed frames keep their largest timestamp
and release time across the enable, so their next records are released
early. The bench follows the section Enable and disable as written.

Four-state simulation
---------------------

Verilator has two states, so a short Icarus run looks for unknown control
outputs. ``tests/four_state/run.sh`` converts the RTL to plain Verilog with
Yosys ``read_slang``, takes the kit's model of ``ICGx1_ASAP7_75t_R`` and the
project's SRAM model, starts every register and memory at X, applies both
resets for their minimum lengths and runs 400 ``clk`` cycles with one
register read. It fails if ``s_axis_tready``, ``s_axis_credit``,
``macN_tvalid``, ``macN_tlast``, ``scan_out`` or ``reg_ack`` is X or Z in any
cycle after its reset has acted, or if the read gets no answer. With a copy
of the RTL in which one register of the management unit had lost its reset
(``RTL=path`` selects the copy), it failed with ``reg_ack`` unknown from the
first request on.

Not covered
-----------

* Scan: ``scan_out`` is not checked in functional mode, where the interface
  leaves it open. Shift is left to the scan simulation.
* Counts wrapping at 2^32, ``TIME_HI`` above zero and the time base itself
  wrapping at 2^48 ns all need far longer runs. Release times wrap through a
  start time near 2^48 instead.
* The exact ``DISCARDED`` count when a port is disabled with records in
  flight: the interface does not say which stored records are whole, so the
  bench checks a range.
* A framing error on a disabled port, and ``ENABLE`` set while a record is
  being discarded: the interface leaves the outcome open or the case was
  not built.
* The release latency and next winner under MAC back-pressure, where only
  order, data and ``LATE`` are checked.
* Reads of a count in the cycle in which it rises: reads are made when the
  engine is idle.
* Power and IR drop (R6), which the sign-off tool measures on the workload's
  activity.
