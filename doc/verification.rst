Verification
============

The top level is verified by one self-checking testbench, ``cardoon_tre_tb``,
written from the Cardoon-TRE interface specification alone and without
looking inside the RTL. It stands in for the storage DMA, the four MACs and
the management software, and it checks every output of ``cardoon_tre`` in
every cycle in which the interface defines it. The port slice is tested in
place through ``u_slice0`` to ``u_slice3``, so the same bench serves both
sign-off levels. A second top, the state bench, wraps the same bench and
moves the time base and the counts near their wrap, which no port can do,
and checks the clock gating of the SRAM macros, which no port shows (section
State bench). It is the only part that reaches inside the design.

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
       mode, count and timing checks, window reads, throughput
       measurement, and moves of the time base and counts (state bench only)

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
       high cycles, in random bursts, high in one cycle of every ``N`` (a slow
       MAC), or held for a set number of cycles on one beat a set distance
       before the end of every frame. Each MAC is reset with ``rst_n``.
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
in cycle ``k`` and no other frame of the port is being sent or has been
reached before ``k``, its first beat must be on the link in cycle ``k + 6``,
not earlier and not later, whatever ``macN_tready`` does. For the next
winner, when a frame starts in cycle ``a`` and another whole frame has been
reached by then, the next first beat must come by ``max(a + 6, l + 1)``,
where ``l`` is the cycle in which the first frame's last beat is taken. Both
checks run with the link stalled or not, and the bench counts apart those in
which ``macN_tready`` was low at some cycle while they ran. Runs state how
many of each kind they expect, so that a design which never meets the
conditions fails instead of passing vacuously.

One check comes from the port slice document rather than the interface. In
the workload's backlog of 64-byte frames, with every MAC ready, each launch
must come at most log2(STREAMS) + 2 cycles after the one before (5 at 8
streams), which is the merge loop of head shift, tree levels and compare.
The interface allows 6, so a slice whose loop grew by one cycle would still
meet it, and only this check sees that.

Counts are compared modulo 2^32. A read of ``DISCARDED`` made while the port
discards records (the window read) must count every discarded record whose
last beat was accepted 64 cycles before the request and none accepted after
the acknowledge, and the run states how many such reads must fall while the
count rises.

Runs
----

The bench is built by Verilator with ``--binary --timing`` and runs once for
each entry below. Times are wall-clock seconds of one run at ``-O2`` on one
thread, measured at commit bf2724c in the state bench's build, which adds
the macro clock check, on a shared machine.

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
       port; launches of the 64-byte backlog at most 5 cycles apart; no
       late frame at line rate
     - R1, C3, m3, R6 activity
     - 0.7 s
   * - ``test=latency``
     - three segments of random traffic per port at speeds 1.0, 1.0, 2.0 and
       0.5: isolated frames of 1 to 1,536 bytes, ties across streams, bursts
       stored out of order, short runs in one stream; each port's base record
       lies a random 2^33 to 2^46 ns before its traffic, so every release sum
       wraps Q with random high bits
     - release latency and next winner, with a minimum count per port;
       order, early launch, ``LATE``
     - both fixed latencies, m7
     - 0.6 s
   * - ``test=stalls``
     - five segments of the latency traffic with the DMA idle 20% of the
       time and ``macN_tready`` random: high 50% and 85% of the time on ports
       0 and 2, and in bursts on ports 1 and 3 (high for 1 to 16 cycles, low
       for 1 to 8); pairs of frames in which the second falls due as the
       first ends, with the first frame's last beat held 1 to 8 cycles; pairs
       in which the second falls due at about the first frame's last read,
       with the link held 1 to 5 cycles six beats before the first frame's
       end, so that the output buffer is full when the second frame is
       launched and its first read waits
     - data held while ``macN_tready`` is low, order, ``LATE``; both fixed
       latencies under back-pressure, at least 15 release latencies and 30
       next winners a port over the random segments, 10 and 20 of them with
       ``macN_tready`` low while they ran
     - m6, both fixed latencies stalled
     - 2.8 s
   * - ``test=rescale``
     - the interface example at speed 1.5 and a run of half nanoseconds; a
       stream first seen 10 s after the base, a 6 s pause and a backward
       step; a saturated scaled gap; the gap limit at speed 2^-16 with
       timestamps near 2^64; speed and start written while enabled; speed 0,
       speed 0x00C001 with fractions that accumulate, and the largest speed;
       six segments of random large anchors and speeds on every stream, so
       that Q wraps through 2^64 and release times lie on both sides of the
       2^48 wrap: each stream's gap is cut into eight pieces whose records
       fall due at once, so every piece adds its own large product to Q, and
       in every other segment the speed is 3 x 2^j and the pieces are about
       2^k / 3, so the multiplier's sum carries through every bit below
       2^(k+j); a frame 2^30 to 2^46 ns in the future behind each stream that
       must never be sent and is flushed by the next disable; two segments of
       products just above 2^63 to 2^71, which saturate; a segment of
       products of 2^70 plus less than 2^63, in which the carry into bit 70
       starts inside the upper half of the multiplier's rows (see Coverage
       and mutants)
     - every release time from the model, exactly; the last frame of every
       stream at the release latency
     - R2, R5, time-base wrap
     - 3.2 s
   * - ``test=format``
     - four segments in which each port takes a different group of cases,
       so that every port's parser sees all of them: records with a wrong
       port or stream, lengths of 1,536 and 1,537 bytes, pads, a length
       corrupted to 60,000 and to 60, early and missing ``s_axis_tlast``
       (one early in the beat where a record ends), block headers with
       offset 0, reserved bits or a wrong offset, a record header with
       reserved bits, the first record after enable cut short; four
       cancelled records in each of two streams and then every stream filled
       deeper than its descriptor ring, twice per port with the other two
       streams
     - ``DROPPED`` and ``FRAMING`` after each segment, realignment, no part
       of a cancelled record launched, release times unchanged by a
       cancelled record
     - m1, C4
     - 2.5 s
   * - ``test=ports``
     - port 2 disabled from reset with its records in the stream; port 0 at
       speed 2.0 beside ports at 1.0; a port disabled while its MAC holds
       ``tready`` low, then enabled again; all four ports held back by their
       release times so that every stream FIFO fills; a disable that flushes
       stored frames; an enable set while a frame is still being sent, once
       with the MAC holding the frame's first beat and once with it holding
       only the last beat, when the output buffer is already empty
     - port 2 drains at full rate and counts ``DISCARDED``; the other ports
       on time with no late frame; flushed frames never appear; records
       before the enable takes effect are discarded
     - R3, C1, C2
     - 2.1 s
   * - ``test=disable``
     - on each port in turn, a disable that lands while a full-size frame is
       being sent with three more stored behind it (started at beats 5 to 78
       of the frame), an enable written right after, and new records in
       three streams 300 cycles later; then the same once more on each port
       with the MAC holding the beat three before the frame's end for 60
       cycles and the disable started one beat before that hold, so that it
       lands while the next frame's first beats already wait in the output
       buffer
     - the frame on the link completes, the stored frames never appear,
       ``DISCARDED`` in range, the new records released from the new start
       with every stream forgotten
     - C2, enable and disable
     - 2.5 s
   * - ``test=shared``
     - credits ignored while MAC 2 holds ``tready`` low, then released
     - ``s_axis`` stops for at least 500 cycles, everything delivered after
       the release, then credit mode again
     - R3 (one shared stream)
     - 0.5 s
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
     - 0.8 s
   * - ``test=crossing``
     - ``mgmt_rst_n`` at each of 12 ``mgmt_clk`` cycles and ``rst_n`` at each
       of 32 ``clk`` cycles of a ``SPEED`` write and of a ``SPEED`` read
     - read-back is the old or the new value, never a torn one; a replay of
       two frames shows that the port uses what reads back
     - R4
     - 2.2 s
   * - ``test=registers``
     - every register and unlisted addresses, writes of all ones to read-only
       and unlisted addresses, a distinct speed and start on each port; then
       port 3 with ``START_HI`` set to 1, disabled and enabled again while
       its MAC holds a frame, ``START_HI`` written 0 while that enable waits
       and ``START_LO`` after it took effect, then one record; and port 2
       enabled with ``SPEED`` 2.0 while its MAC holds a frame, ``SPEED`` 1.0
       written while the enable waits, then four records
     - reset values, field widths, ignored writes, ``TIME_LO`` within the
       read's window, each port using its own speed; port 3's record not
       released, since its start is 2^32 ns ahead, and port 2's records at
       the gaps of 2.0, with read-back showing the values written last
     - register map, Speed factor and start time
     - 1.1 s
   * - ``test=contention``
     - framing errors (early and missing ``s_axis_tlast``, bad block headers,
       a record header with reserved bits) and dropped records on disabled
       ports 1 and 3 beside enabled ports 0 and 2, then 1 and 3 enabled; on
       every port a record whose last beat the DMA holds back while
       ``ENABLE`` is set, and then sends; on every port three stored frames
       and a held-back record when the port is disabled; 16 reads of
       ``DISCARDED``, each followed by a write of all ones or zero to it,
       while port 2 discards 600 records of 16 bytes (one every two cycles)
       beside port 0 replaying; isolated frames and pairs due at once on
       MACs that take a beat every 2, 3, 5 and 8 cycles
     - ``FRAMING``, ``DROPPED`` and ``DISCARDED`` exact; the cancelled
       records not counted; realignment; the held record discarded and
       counted and the records after it released from the new start; the
       stored frames flushed uncounted and the cut record counted once;
       every window read, and at least 8 of them while the count rises; the
       total after the writes; both fixed latencies on the slow MACs, at
       least 8 release latencies and 4 next winners a port, of which 6 and
       4 with ``macN_tready`` low
     - the outcomes of Where requests meet, both fixed latencies stalled
     - 2.1 s

Together the runs take about 20 s here. The new parts of ``test=disable``
and ``test=rescale`` take their simulated time from 23 to 34 us and from 46
to 48 us. Under the sign-off tool with three threads the bench check took
163 s for the slice and 134 s for the top, with its build (section Coverage
and mutants).
``test=contention`` and ``test=stalls`` also passed on the synthesized
netlists of both levels at 8 streams (``1_synth.v`` of the slice and of the
top, linked as in Fixed latencies), from a zero start and from a random one
(``+verilator+rand+reset+2``). From the random start ``test=stalls``
checked 13 to 24 release latencies and 32 to 46 next winners a port with
``macN_tready`` low, against its minimums of 10 and 20.

Figures
-------

The workload run prints three figures for the sign-off goals. The results
are from ``test=workload`` on the RTL at 8 streams.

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
     - 5.00
   * - ``streamed_bits_per_cycle``
     - lowest over the ports of frame bits per cycle between the third and
       the last first beat of the streamed frames
     - at least 84.2
     - 126.00

A backlog of full-size frames sent back to back gives 1,518 x 8 bits in 95
cycles each, which is 127.83, so the first figure has no room for a single
idle cycle. The 64-byte backlog launches every 5 cycles at 8 streams, the
length of the merge loop (head shift, three tree levels and the compare),
where 4 streams gave 4.

Coverage and mutants
--------------------

Coverage and mutants are measured by the sign-off tool on the RTL, with the
function checks that CI runs and three threads::

    signoff run signoff/port_slice.toml -j 3 --only lock,design,bench,coverage,mutants --out build/mutants/slice
    signoff run signoff/cardoon_tre.toml -j 3 --only lock,design,bench,coverage,mutants --out build/mutants/top

The bars are 90% of lines and branches, 26 of 30 mutants over all modules
and 14 of 20 in control logic. The slice's mutants sit in all four
instances at once. At 8 streams, with the twelve runs of section Runs:

.. list-table::
   :header-rows: 1

   * - level
     - programs
     - lines
     - branches
     - mutants, all modules
     - mutants, control
     - bench, coverage, mutants
   * - ``port_slice``
     - as of commit 1a5949c
     - 100% (549 of 549)
     - 100% (155 of 155)
     - 27 of 30
     - 19 of 20
     - 154 s, 152 s, 537 s
   * - ``port_slice``
     - commit bf2724c, with the new segments of ``test=disable`` and
       ``test=rescale``
     - 100% (549 of 549)
     - 100% (155 of 155)
     - 29 of 30
     - 19 of 20
     - 163 s, 172 s, 532 s
   * - ``port_slice``
     - commit 0a0fefb
     - 100% (549 of 549)
     - 100% (155 of 155)
     - 29 of 30
     - 19 of 20
     - 150 s, 155 s, 485 s
   * - ``cardoon_tre``
     - commit bf2724c
     - 99.8% (867 of 869)
     - 99.6% (283 of 284)
     - 27 of 30
     - 19 of 20
     - 134 s, 139 s, 737 s
   * - ``cardoon_tre``
     - commit 0a0fefb, with the launch spacing check of ``test=workload``
     - 99.8% (867 of 869)
     - 99.6% (283 of 284)
     - 27 of 30
     - 20 of 20
     - 154 s, 150 s, 737 s

The draw is the same in every slice run, since the RTL did not change, and
the last run left the same two survivors as the second. Two
mutants of the draw over all modules and one in control logic were proved
equivalent and replaced. The survivors of the first slice run, and what
answers them:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - number
     - mutant
     - answer
   * - 14
     - ``slice_adder.sv:35``, the generate term of bit 33 at the second
       prefix level of ``u_high_sum`` stuck at 0, which loses a carry that
       starts at bit 66 or 67 of the product's two rows and runs through
       bits 68 and 69
     - caught by ``test=rescale`` (``mac2 tag 2714 early: release 47270,
       time 46087``). A product between 2^70 and 2^70 + 2^63 then comes out
       below 2^63 and no longer saturates. The products just above 2^70
       carry into bit 70 from the low half of the sum and never start the
       carry there, so the new segment takes products of 2^70 plus less than
       2^63 instead. The generator holds a copy of the rescaler's carry-save
       tree (``multiplier_rows`` in ``model/make_cases.py``) and picks each
       port's speed and gaps so that the carry into bit 70 starts at bits 56
       to 67 of the rows, 66 on port 3 and 67 on port 2. Random speeds do not
       serve, because 6 of 12 that we tried never start it at 66 or 67.
   * - 28
     - ``slice_read_path.sv:187``, ``mac_last`` stuck at 1 in ``finishing
       <= mac_valid && !mac_last``, so a disable in mid-frame sets neither
       ``finishing`` nor ``dropping``
     - caught by ``test=disable`` on every port (``mac0 unexpected frame``
       at cycle 27,425). The frame on the link ends as it should, but beats
       of the next frame that are already in the output buffer are then
       sent. That buffer holds them only in the last few beats of a frame,
       and the disables of the first part of the run land earlier. The new
       part holds the MAC for 60 cycles three beats before the end, and the
       disable lands in that hold.
   * - 10
     - ``tre_clock_gate.sv:10``, the read enable stuck at 1 at the ICG of
       ``g_stream[4].u_fifo.u_sram_low``
     - left in the sign-off run, and equivalent at every port. The macro's
       read clock then rises in every cycle, but the macro still takes
       ``ren_in`` from the enable, so reads return the same data and only
       the power changes. Only a check of the macro clocks against their
       enables sees it, and the sign-off bench may not hold one (see below),
       so the state bench does (section State bench).
   * - 106
     - ``slice_time_compare.sv:50``, ``in_propagate[37]`` stuck at 1 in the
       due compare
     - left in the sign-off run. The term changes the compare only while
       the time base has bit 36 set and bit 37 clear and the release time
       has bit 36 clear and bit 37 set. The time base leaves reset at zero
       and cannot be written, so no choice of release times reaches it
       before 2^36 ns (69 s) of simulated time. The state bench moves the
       time base to 2^36 and fails on it.

Both new segments pass on the RTL. Each was first run on the mutant build
that the first sign-off run left behind, with and without its mutant, before
the sign-off run was repeated.

At the top the two lines and the branch that no run reaches are the wrap of
the 48-bit time base (``tre_time_base.sv:60`` and 61), which the state bench
covers. Three mutants of the draw over all modules and one in control logic
were proved equivalent. The survivors of the top's first run:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - number
     - mutant
     - answer
   * - 2
     - ``slice_read_path.sv:147``, the set condition of ``held`` stuck at 1
       in ``u_slice0``
     - equivalent, as at 4 streams, but not proved within the tool's time.
       ``held`` only stops the wait count of an empty entry, and the count
       is loaded again when the entry is written. We proved it on the read
       path alone (see below).
   * - 19
     - ``tre_clock_gate.sv:10``, the test pin of the read gate of
       ``u_slice2.g_stream[6].u_fifo.u_sram_high`` inverted, which opens the
       gate in every cycle
     - left in the sign-off run, and equivalent at every port, as mutant 10
       of the slice. The state bench fails on it.
   * - 21
     - ``tre_mgmt.sv:52``, ``reg_addr[0]`` stuck at 1 in ``reg_addr[3:0] >=
       2``
     - equivalent. A 4-bit value is at least 2 exactly when one of its bits
       3 to 1 is set, so bit 0 never enters the compare.
   * - 98
     - ``slice_release.sv:137``, the constant of ``shadow_q == 3'd1`` in
       ``u_slice1`` turned to 0
     - caught by ``test=workload`` in the second run. The launch shadow
       lasts one cycle longer, so in a backlog of short frames the next
       winner launches 6 cycles after a launch instead of 5. Before the new
       check, ``test=workload`` on the mutant build printed
       ``release_interval_cycles 6.00`` instead of 5.00 and passed, because
       the interface's bound is ``max(a + 6, l + 1)`` and the goal is at
       most 6. The launch spacing check (section Checks) holds the backlog
       to the merge loop of the port slice document, and a copy of the RTL
       with this fault in every slice failed it (``port 0 launches at
       cycles 5511 and 5517, more than the merge loop of 5 apart``).

None of the five survivors of the latest runs (10 and 106 of the slice, 2, 19
and 21 of the top) can be caught by the sign-off bench. Mutants 2 and 21
are equivalent, mutants 10 and 19 change only how often a macro's
read clock runs, and mutant 106 needs a time base that a short run never
reaches. The clock check would see 10 and 19 in the sign-off bench as well,
since a checker bound to the kit macro (``fakeregfile_128x64``) keeps its
pins in the mutant check's flattened netlist. It passed all twelve runs on
the RTL, and on the top's mutated netlist ``test=registers`` failed with
mutant 19 and passed with none selected. Sign-off's design check rejects
the bind, however::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/cardoon_tre_tb.sv:43 bind fakeregfile_128x64

The check therefore stays in the state bench, whose bind was moved from
``tre_sram_128x64`` to the macro for the same reason. The sign-off bench did
not change, so its run time did not either: 80 s and 91 s in two ``bench``
checks of the top with its build at ``-j 4`` on a shared machine, of which
the twelve runs take 21.7 s.

The copies with a fault were made by hand in ``build/``, each with the one
gate or term of its mutant changed and nothing else, and never committed.
``tb/state_bench.py --rtl COPY`` ran the state bench on each. To run the
mutants themselves, we also compiled the state bench against the slice's
mutated netlist from sign-off's mutant check (``mutated.v``, with the top's
RTL around it) and chose each mutant with ``+signoff_mutant=N``.

.. list-table::
   :header-rows: 1
   :widths: 10 35 30 25

   * - mutant
     - run
     - with the fault
     - without
   * - 10
     - state bench, RTL copy with ENA of the read gate of every slice's
       ``g_stream[4].u_fifo.u_sram_low`` tied high
     - fail, ``read clock rose without a read`` in
       ``u_slice0.g_stream[4].u_fifo.u_sram_low.u_macro`` and its three
       copies at the first edge
     - pass on the committed RTL (78 s build, 1.9 s run)
   * - 10
     - state bench on the slice's mutated netlist, ``+signoff_mutant=10``
     - fail, the same four macros
     - pass with no mutant selected
   * - 19
     - state bench, RTL copy with SE of that one read gate in ``u_slice2``
       inverted
     - fail, ``read clock rose without a read`` in
       ``u_slice2.g_stream[6].u_fifo.u_sram_high.u_macro`` at the first
       edge
     - pass on the committed RTL
   * - 106
     - state bench, RTL copy with that term of ``u_release.u_due`` alone
       changed
     - fail, ``mac1 tag 666 early: release 137438953529, time
       68719477024`` at cycle 20,560
     - pass on the committed RTL
   * - 106
     - state bench on the slice's mutated netlist, ``+signoff_mutant=106``
     - fail, the same frames early at cycle 20,560
     - pass with no mutant selected

For mutant 2 we built a miter of ``slice_read_path`` and a copy with the set
condition of ``held`` stuck at 1 for every entry, with the clock gates
written as enables on ``clk`` in both. ``held`` and ``waited`` reach only
``sts_late``, so that is the output compared, in every cycle after a reset.
SymbiYosys with ``abc pdr`` proved it in 22 s, assuming that no beat
arrives while the buffer holds 6 and none leaves. The sequencer's credit
keeps to that, and an assertion of it in a copy of the RTL held in all
twelve runs, while one that the buffer never fills failed in
``test=stalls``. Without the assumption the proof fails at frame 20, so
only a beat written into a full buffer can tell the two apart. With
``held`` never set it fails at frame 8.

At 4 streams the top caught 27 of 30 and 19 of 20 with 99.8% of lines (854
of 856) and 99.6% of branches (280 of 281), and the slice 28 of 30 and 18 of
20 with 100% of both, while ``test=disable`` was still left out. Before the
stimulus in the table below was added, both levels caught exactly 26 of 30,
with 18 and 17 of 20 in control logic.

The survivors at 4 streams were answered in the same way where a test can
see them. The others change no output that the interface defines, or only
one that no short run reaches.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - level
     - mutant
     - answer
   * - top
     - ``slice_adder.sv:35``, a group propagate of the rescaler's product
       adder stuck at 1 (bits 48 to 55 of the product)
     - caught by ``test=rescale``: each stream's gap is now cut into pieces
       whose records all fall due, so that every piece adds its own large
       product to Q, about 300 products a port in the run
   * - top
     - ``slice_release.sv:170``, bit 1 of the first beat's wait count
       inverted
     - caught by ``test=stalls``: with the link held six beats before a
       frame's end, the next frame's first read waits 1 to 4 cycles after
       its launch, and ``LATE`` then differs from the bench's count
   * - slice
     - ``slice_adder.sv:36``, a group propagate stuck at 0 (bits 54 to 61
       of the product)
     - caught by ``test=rescale``: products of about 2^k / 3 and 3 x 2^j
       carry from the bottom through every bit up to 2^62, and the last frame
       of every stream must now be sent at the release latency
   * - slice
     - ``slice_ingress.sv:294``, the stream compare of a cancelled record's
       slot return pointed at another stream
     - caught by ``test=format``: four cancels in each of two streams, then
       every ring filled, so that the wrong stream takes more descriptors
       than the head prefetch hides
   * - slice
     - ``slice_read_path.sv:220``, the output register left out of
       ``output_idle``
     - caught by ``test=ports``: an enable set while the MAC holds only the
       last beat of a frame must wait for that beat
   * - top
     - ``slice_release.sv:137``, the launch shadow ending on 0 instead of 1
     - left at 4 streams, where the next winner then came 5 cycles after a
       launch instead of 4, within the interface's bound. At 8 streams the
       launch spacing check of ``test=workload`` catches it (mutant 98
       above).
   * - top
     - ``tre_clock_gate.sv:10``, the clock of an SRAM write gate inverted
     - left. The write lands half a cycle early, which no read can see
       because the design never reads an address in the cycle in which it
       writes it. An earlier draw inverted the test pin of an SRAM read gate
       instead, which only keeps the gate open. Sign-off allows for both,
       as clock gates and power-saving enables.
   * - top
     - ``slice_read_path.sv:147``, the set condition of ``held`` stuck at 1
     - equivalent. ``held`` only stops the wait count of an empty entry,
       and the count is loaded again when the entry is written, so the
       register is redundant and can be removed.
   * - top
     - ``tre_mgmt.sv:52``, ``reg_addr[0]`` stuck at 1 in ``reg_addr[3:0] >=
       2``
     - equivalent. It only turns 0 into 1, and both are below 2.
   * - slice
     - ``slice_stream_fifo.sv:90``, the read pointer without its reset
     - equivalent. Both pointers restart from the read pointer while the
       port is stopped, so their start value does not matter.

The disable run
---------------

``test=disable`` first failed with one frame sent after a disable that should
have flushed it, and with the next records released early. The trace showed
that the program enabled each port only 100 ns ahead, so the first frame
launched while the other three were still on their way from the DMA. Those
that arrived during the disable were discarded, and the one that began after
the enable had taken effect was kept and set the new base timestamp, exactly
as the section Enable and disable gives. The bench had assumed all three were
stored. The program now enables 900 ns ahead, so the four frames are stored
before the first launches, which is what the run means to test, and the run
passes on the same RTL.

Checks on faulty copies
-----------------------

On the committed RTL every new check passes, so none of them has found a
fault in the design. Each was also run on a copy of the RTL with one planted
fault, built with the bench in Verilator, and failed there. The copies lived
in the build folder and were never committed.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first failures
   * - the output register moves only with ``mac_ready``, so a first beat
       waits for ``macN_tready``
     - ``test=contention``, ``test=stalls``
     - ``mac1 tag 1407 not sent 6 cycles after its release`` at cycle
       25,802 (slow MACs), and at cycle 2,137 in ``test=stalls``
   * - a write to ``DISCARDED`` clears it
     - ``test=contention``
     - ``port 2 DISCARDED 13 read while counting, expected 2 plus 28 to
       74`` at cycle 20,182
   * - an enable takes effect inside a record
     - ``test=contention``
     - ``port 0 DISCARDED 0, expected 1 to 1``: the held-back record was not
       counted
   * - a record cancelled by a framing error counts as discarded
     - ``test=contention``
     - ``port 1 DISCARDED 235, expected 223 to 223`` on the disabled ports
       with framing errors
   * - the next frame's first beat held back one cycle when the link was
       stalled in the cycle before the last beat was taken
     - ``test=contention``, ``test=stalls``
     - ``mac3 next winner later than cycle 26671 (launch 26622)``, and at
       cycle 2,147 in ``test=stalls``. ``test=latency``, ``test=workload``
       and ``test=ports`` pass on this copy.

Fewer reads ahead in the sequencer (5, 4 or 3 instead of 6) drops
``macN_tvalid`` inside a frame under back-pressure, which the data checks
catch first in both runs.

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

State bench
-----------

The sign-off bench may not reach inside the design, and the time base and
the counts only leave reset at zero. A run covers about 100 us, so the time
base never sets a bit above bit 17 and no count comes near 2^32. The state
bench, ``tb/tre_state_tb.sv``, wraps ``cardoon_tre_tb`` unchanged and moves
that state when its program asks. It adds a number of nanoseconds to the
whole part of the time base counter (``whole_low``, ``whole_high`` and
``low_full`` of ``u_time_base``) and a number to every event count, each by
a force that is released at once, so the register keeps the value until its
next edge. The bench's time model and its expected counts move with them.
The slices' time-base stages refill within a few cycles, and every port is
disabled and idle while the state moves.

It runs one program, ``test=wrap``, which the sign-off bench does not list
because only the state bench can play it. ``tb/state_bench.py`` builds the
RTL with both benches in Verilator and runs it (``--rtl`` selects a copy of
the RTL, ``--out`` the build folder), and ends with ``STATE PASS`` or
``STATE FAIL``. A failed build or run, or a program command that the plain
bench cannot serve, fails it.

The program starts every count 5 below 2^32 and the time base 3,500 ns
before its wrap at 2^48 ns. Ports 0 and 1 then replay 50 frames each, some
in pairs due at once, whose release times run from 2^48 - 2,915 ns through
the wrap to 1,985 ns. Port 0 also gets 8 records that the parser drops,
port 1 8 records cut by an early ``s_axis_tlast``, port 2 12 frames that are
late on arrival, and port 3 300 records that it discards while 12 window
reads of ``DISCARDED`` are made. ``DROPPED``, ``FRAMING``, port 3's
``DISCARDED`` and, by the end of the run, every ``LATE`` wrap through 0, and
``TIME_HI`` reads 0xFFFF before the wrap and 0 after it.

Then, for every bit ``j`` from 17 to 47, the time base is moved to 40 ns
before 2^j and each port gets two frames released just before 2^j, which
reach the slice after the time base has passed it. They are due only
through the compare's carry out of bit ``j`` (for ``j`` = 47, through its
sign), and each must be launched at once and counted in ``LATE``. Once they
are sent, each port gets one more frame released at about 2^(j+1) + 57 ns.
Its bit ``j`` is clear and bit ``j + 1`` set, so only the kill of the carry
at bit ``j + 1`` keeps it from going out early. It is never due in the run
and the next disable flushes it.

The state bench also checks the clock gates of the SRAM macros, which no
port shows. It binds a small checker into every ``fakeregfile_128x64`` (68 at
the top), which fails the run when the gated read or write clock rises while
the macro's read or write enable is low. The enable is sampled at that
edge, as the macro samples it. The checker sits on the kit macro's pins
rather than on the wrapper, so it also works on a flattened netlist. At the
end the bench prints how many edges it saw, and it fails if it saw no read
edge or no write edge. The wrap run
gives::

    state: 4738 read and 5778 write edges of the macro clocks, 0 without their enable

We also played the twelve sign-off programs on the state bench's build. All
passed, and none of their macro clock edges came without its enable. The
fewest were in ``test=registers`` (360 read and 360 write edges) and the
most in ``test=ports`` (46,690 and 48,172). That is not part of CI.

The state bench also checks every read of a count at its sample edge. The
value that the crossing takes must be the count before that edge, and the
count after it must be the count before plus that edge's step, so that an
event in the cycle of a read is neither lost nor returned early. The run
fails unless at least 2 reads fall in a cycle in which their count rises.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - as committed
     - pass in 1.8 s after a 57 s build on three threads, with the macro
       clock check. By the end of the wrap segment 22 count reads were
       sampled, 7 of them as the count rose.
   * - the carry into ``whole_high`` removed
     - fail: the frames after the wrap are never sent, first ``mac0 tag 30
       not sent 6 cycles after its release`` at cycle 4,224
   * - the term that carries a generate at bit 36 through bit 37 cut from
       the compare's first tree level
     - fail: at the crossing of 2^36 the frames released at 2^36 - 43 ns are
       never sent (``not idle in time`` at cycle 50,414)
   * - ``in_propagate[37]`` stuck at 1 in that term, the mutant that
       survives sign-off's mutant run
     - fail: ``mac1 tag 666 early: release 137438953529, time
       68719477024`` at cycle 20,560, the frame at 2^37 + 57 ns sent at the
       crossing of 2^36
   * - the read gates' enable tied high in ``tre_sram_128x64``, which
       includes mutant 10 of the slice's mutant run
     - fail: ``read clock rose without a read`` in
       ``u_slice0.u_desc.u_sram`` and every other macro at the first edge
   * - the write gates' enable tied high in ``tre_sram_128x64``
     - fail: ``write clock rose without a write`` in every macro at the
       first edge

Fixed latencies
---------------

``scripts/check_latency.py`` is the scripted check that both fixed
latencies hold in every instance (``make check-latency``). It runs
``test=latency`` once on the RTL and once on the gate-level netlists of the
slice and the top, linked together with the slice as a black box in the
top's netlist. The run asserts the first beat exactly 6 cycles after the
release time and the next winner by max(a + 6, l + 1) on all four ports,
and it fails when a port gives fewer checked frames than its program states.
``test=latency`` keeps every MAC ready, and the same checks under
back-pressure run in ``test=stalls`` and ``test=contention``, on the RTL.

Both builds use Verilator. The kit's combinational cell models are used as
they are, renamed for the L and SL libraries. Its flop and clock-gate models
are UDP tables, which Verilator does not read, so the script writes
equivalent always blocks under the same names, with the clock gate's latch
open while ``CLK`` is low. The SRAM takes the project's model. A missing
netlist, a failed build or a failed run fails the check. By default it takes
the flow's final netlists, ``build/port_slice/views/port_slice.v`` and
``build/cardoon_tre/6_final.v``, and ``--slice`` and ``--top`` (or
``LATENCY_SLICE`` and ``LATENCY_TOP`` for make) select others.

.. list-table::
   :header-rows: 1

   * - design
     - result
     - build
     - run
   * - RTL
     - pass
     - 35 s
     - 0.4 s
   * - synthesized netlists (``1_synth.v`` of both levels)
     - pass
     - 224 s
     - 1.3 s
   * - netlists after the clock tree, with scan and hold buffers
       (``4_cts.odb`` of both levels, written out)
     - pass
     - 425 s
     - 18.3 s
   * - final slice netlist (``views/port_slice.v``) with the top's routed
       netlist (written from its global-route database, see below)
     - pass
     - 752 s
     - 21.3 s

To show that it fails, we copied the RTL into ``build/`` and gave the slice
one more time-base input stage (``TB_INPUT_STAGES`` one higher). The check
failed on all four ports::

    latency: rtl: latency run failed
      BENCH FAIL c=2132 mac0 tag 2 not sent 6 cycles after its release
      BENCH FAIL c=2132 mac3 tag 55 not sent 6 cycles after its release
      BENCH FAIL c=2133 mac2 tag 37 not sent 6 cycles after its release
      BENCH FAIL c=2138 mac1 tag 19 not sent 6 cycles after its release
    LATENCY FAIL

Scan shift
----------

``scripts/scan_shift.py`` shifts through every chain of the slice and the
top (``make scan-shift``). It takes netlists or OpenROAD databases, which it
writes out with ``write_verilog`` first.

The script first traces each chain in the netlist, from ``scan_in[i]``
through buffers and inverters to the SI pin of a scan flop, from that flop's
QN to the next SI, and so on to ``scan_out[i]``. Every step must reach
exactly one next element, so an open, a fork, a loop or a chain that comes
out at another ``scan_out`` fails here. At the top a chain that enters
``u_sliceN.scan_in[k]`` continues with the trace of that slice chain. SDFH
has only QN, so every flop inverts, and the trace gives each chain's length
and whether it inverts as a whole. The simulation then holds ``scan_en``
high, runs every clock at the 100 MHz shift rate, sends a random bit stream
into each ``scan_in`` and compares each ``scan_out`` with the bit sent one
chain length earlier, for 256 bits a chain. It uses the cell models of the
latency check.

The final databases do not exist yet, so we ran it on the stitched and
placed ones (``3_place.odb`` of both levels), and again after the clock tree
(``4_cts.odb``), where the top's hold repair has put a buffer on nearly
every scan hop. Both gave the same chains:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan flops
     - chain lengths
     - inverting
     - build
     - result
   * - ``port_slice``
     - 4
     - 5,357
     - 1,337 to 1,340
     - 1
     - 130 s, 103 s
     - pass, pass
   * - ``cardoon_tre``
     - 20
     - 34,122 (12,694 of the top's own)
     - 81 to 4,205
     - 8
     - 388 s, 337 s
     - pass, pass

At the top, chains 0 to 15 are the slice chains with no flop of the top
between, chains 16 to 18 hold 4,203 to 4,205 flops on ``clk`` and chain 19
holds 81 on ``mgmt_clk``. Two broken copies of the placed slice netlist
failed. With one flop's SI tied low, the trace stopped::

    scan: port_slice chain 0 ends after 974 flops (net _04641_)
    SCAN FAIL

With one flop's SE tied low, the trace passed and the shift did not::

    SCAN FAIL chain 0 cycle 1341: scan_out 1, sent 0
    SCAN FAIL chain 0 cycle 1342: scan_out 0, sent 1
    SCAN FAIL

SLVT share and IR drop
----------------------

``scripts/check_targets.py`` (``make check-targets``) covers the two targets
of the specification's section Power and IR drop that the sign-off command
does not judge as a whole.

The SLVT share is counted in each level's final database. Every instance of
a standard cell counts, and those whose master ends in ``_SL`` are SLVT.
Taps, fillers and decaps are left out, and so are the SRAM macros and, at
the top, the four slices, whose cells count at their own level. The share
must be at most 32% at each level. ``--slvt-limit`` can set a lower limit,
never a higher one.

For IR drop, the script reads the ``ir`` check of both levels' sign-off
reports and takes the drop of each rail from its items. Each level must stay
within its own share of the ``ir_drop_pct`` in its limits file (1% for the
slice, 2% for the top), and for every rail the two drops together must be at
most 3%. A missing database or report, a report of the other level, an
``ir`` check that is absent or did not pass, an item that does not parse,
a rail found at only one level, or an ``ir_drop_pct`` figure that is not the
worst rail fails the check.

The final databases and the top's sign-off report do not exist yet. We ran
the script on the routed slice (``5_2_route.odb``), the top after global
route (``5_1_grt.odb``) and the IR drop of the slice's first full sign-off
run, on the same routed slice. As a stand-in for the top's report we used a
copy of the slice's report, renamed ``cardoon_tre``, with drops of 1.81% on
VDD and 1.79% on VSS. The top figures below are made up in this way and are
not a measurement.

.. list-table::
   :header-rows: 1

   * - target
     - level
     - measured
     - limit
     - result
   * - SLVT share
     - ``port_slice``, routed
     - 3,854 of 32,205 cells, 11.97%
     - 32%
     - pass
   * - SLVT share
     - ``cardoon_tre``, global route
     - 0 of 38,531 cells
     - 32%
     - pass
   * - IR drop
     - ``port_slice``
     - VDD 0.495%, VSS 0.504%
     - 1%
     - pass
   * - IR drop
     - both levels, stand-in top
     - VDD 2.305%, VSS 2.294%
     - 3%
     - pass

The slice count leaves out 3,607 taps, 135,049 fillers and the 9 macros, and
it agrees with the slice flow's own report of the routed slice (12.0%). The
top leaves out 8,682 taps and the 4 slices.

Four bad inputs failed. A stand-in top report with 2.61% on VDD failed both
the top's share and the sum::

    IR drop, cardoon_tre VDD           2.610%                                   at most 2%     FAIL
    IR drop, both levels VDD           0.495% + 2.610% = 3.105%                 at most 3%     FAIL
    TARGETS FAIL

A limit of 10% failed the slice's SLVT share::

    SLVT share, port_slice             3,854 of 32,205 cells, 11.97%            at most 10%    FAIL

A report without its ``ir`` check, and one with an item reading ``0.5 %% of
VDD``, failed without a figure::

    IR drop, cardoon_tre               build/targets_dev/top_no_ir.json has no ir check  FAIL
    IR drop, both levels               needs both reports  FAIL

    IR drop, cardoon_tre               unparsed ir item in build/targets_dev/top_unparsed.json: drop/VSS: '0.5 %% of VDD'  FAIL

Well taps
---------

``scripts/check_wells.py`` (``make check-wells``) reads each level's final
GDS in KLayout, flattened through the slices' own cells, merges the
n-well layer and finds every n-well polygon that holds no tap. A tap is
active area under the n implant inside the n-well, which in this kit only
the tap cells draw. It stands in for sign-off's ``lvs`` item ``wells`` at
the top, which does not look inside the slices and there counted 3,248
n-wells as untapped (run 27) while the slice's own run passed the same item
on the same slice GDS. The slice has 816 n-wells, four of them 3,264.

Run on the final GDS of run 27 (``make check-wells``)::

    n-wells of port_slice: 816, without a tap: 0
    n-wells of cardoon_tre: 5124, without a tap: 0

Two bad inputs made from the slice's GDS in KLayout failed. With the n
implant taken out of the tap cell there was no tap at all::

    n-wells of port_slice: 816, taps: none
    WELLS FAIL

With the 989 tap cells west of x = 40 um deleted, 71 n-wells had no tap::

    n-wells of port_slice: 821, without a tap: 71
      no tap: n-well at 1.188,72.495 to 30.132,72.765 um
    WELLS FAIL

A missing file fails as well.

Flat timing
-----------

``scripts/flat_timing.tcl`` (``make flat-timing``) times the whole engine in
OpenSTA from the final netlists and extracted parasitics of both levels: the
top netlist, whose four instances ``u_slice0`` to ``u_slice3`` take the
slice's own netlist and SPEF. Setup is checked at SS and hold at SS and FF,
in functional and in shift mode. It reports the worst slack, the slack
through each group of slice ports, and in functional mode the mean clock
arrival at each slice's registers against the top's, which must stay within
5% of the period (42.7 ps).

For each corner the top's SPEF and the slice's SPEF, once per instance
path, are read into one named parasitics set, and the corner's scene is
defined on that set. OpenSTA joins a net that crosses a slice port at the
port pin, so the top's part and the slice's part form one RC network. Note
that plain ``read_spef -corner`` reads do not add up in OpenSTA 3.1.0: each
one replaces what the corner had, and the first version of the script timed
the engine with the last slice's parasitics only. A second hazard is that
``report_parasitic_annotation`` does not list a driver that is missing from
one set while a set read after it has the driver, so each set is counted
before the next one is read.

The script counts drivers from ``report_parasitic_annotation`` at each
corner. A driver without parasitics, or one whose network misses some of its
loads, fails the run. Extraction writes no net for a driver that is alone on
its net (clock-tree dummy loads, unused outputs), so such drivers are listed
apart and do not fail. A report that cannot be parsed fails.

We ran it on the top after global route (``build/flat_dev/top_grt.v`` with
the global-route estimate ``top_grt_slow.spef``) and on the routed slice
(``build/flat_dev/v2``). The annotation counts at SS were:

.. list-table::
   :header-rows: 1

   * - parasitics read
     - no parasitics
     - some loads missing
   * - slice alone, ``port_slice`` linked as the top
     - 2,468
     - 0
   * - top alone, flat netlist
     - 125,989, of which 1,041 at the top level
     - 1,649
   * - both levels in one set
     - 10,913
     - 0

The 10,913 are the 1,041 of the top and 2,468 in each slice, all of them
alone on their nets. The first version counted 135,246 drivers without full
parasitics on the same inputs.

A net that crosses a slice port shows the join. With the top's SPEF alone,
the wire delay from ``place3363/Y`` to ``u_slice0/input1430/A`` (the
slice's ``rst_n``) was 0 ps, because the slice's load is not in the top's
network. With both levels it is 45.6 ps at SS, close to the 49.5 ps that
Elmore gives for the joined net.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - hold FF
   * - functional, first version
     - 5.8 ps
     - -62.7 ps
     - -45.0 ps
   * - functional
     - -255.2 ps
     - -9.5 ps
     - -10.4 ps
   * - shift
     - 687.2 ps
     - 18.8 ps
     - 1.6 ps

These slacks rest on the top's global-route estimate and say little about
the final design. The functional setup misses are all on ``cfg_*`` and
``scan_*`` ports of ``u_slice2`` and ``u_slice3``. The worst one runs from
``cfg_start[114]$_DFF_P_`` through ``_28106_`` to ``u_slice2/input1259``,
on a net to which the estimate gives 18.9 kOhm and 76 fF (about 730 ps by
Elmore), and OpenSTA puts 560.8 ps of wire delay on it. The first version
dropped the top's parasitics, so this net had none. The slices' mean clock
arrival was 5.5 to 25.5 ps below the top's.

A slice SPEF from an older slice netlist (``build/flat_dev/slice_views``),
given for SS only, failed the check at SS::

    parasitics   no network   some loads        alone
    slow              1164        55729        10913
    fast                 0            0        10913
    FAIL 56893 drivers without full parasitics at slow

Final netlists
--------------

Both checks ran once more on the slice's final netlist view and on the
top's netlist written from its global-route database without taps and fill.
The top's ECO repair is off in this pass, so detailed routing adds no cell
and that netlist holds the same cells as the top's ``6_final.v``. Both
passed. The slice now has 5,500 scan flops in its four chains, because the
restitch after the tree puts every flop on a chain.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - result
     - build, run
   * - scan shift
     - ``port_slice``: 4 chains of 1,375 flops, all inverting
     - shifted
     - 115 s, 0.1 s
   * - scan shift
     - ``cardoon_tre``: 20 chains, 34,902 flops, 81 to 4,274 long,
       18 inverting
     - shifted
     - 425 s, 1.2 s
   * - fixed latencies
     - both, linked
     - pass
     - 752 s, 21.3 s

Both ran again on run 27's ECO'd top netlist (``make scan-shift
check-latency``), which holds the ECO's clock, port, slew and hold buffers:
the top's 20 chains of 34,902 flops shifted (build 471 s, run 1.4 s), and
the fixed latencies passed on the RTL and on both netlists linked (build
765 s, run 21.1 s).

Before each set was counted on its own, the same input showed no driver
without parasitics at SS and failed on the 55,729 alone.

Not covered
-----------

* Scan: ``scan_out`` is not checked in functional mode, where the interface
  leaves it open. The scan shift simulation checks shift only, not capture.
* The final runs of the scan shift and latency checks took the top's netlist
  from its global-route database, which has the same cells as its final
  netlist only while the top's ECO repair stays off.
* The SLVT and IR-drop check has not run on the final databases, and the top
  has no sign-off report with IR drop yet, so the sum over both levels is
  untested on real figures.
* Counts wrapping at 2^32, ``TIME_HI`` above zero, the time base wrapping at
  2^48 ns and the due compare with the high bits of the time base are
  checked only by the state bench. Sign-off's bench, coverage and mutant
  runs do not include it, so the lines of the time base's wrap stay
  uncovered there and a mutant of the compare's high bits still survives
  there. The state bench runs in CI and in ``make signoff``, on the RTL
  only, not on netlists.
* The clock gating of the SRAM macros is checked only by the state bench,
  and only in its wrap run, so a mutant that keeps a macro's clock running
  survives sign-off's mutant run, because the sign-off bench may not bind a
  checker to the macros. The check looks for clock edges without
  their enable, not for missing edges, which the data checks find instead.
* A record in flight when its port is disabled is either flushed or
  counted, and the interface leaves which one free, so for such records the
  bench checks a range. Records held back in the DMA and records stored
  well before the disable are checked exactly.
* The exact sample edge of a count read is checked only by the state bench.
  The sign-off bench checks the window that the interface gives.
* ``DROPPED``, ``FRAMING`` and ``LATE`` are read while they rise only in the
  state bench's wrap run, and the window read is made for ``DISCARDED``
  alone.
* Power and IR drop (R6), which the sign-off tool measures on the workload's
  activity.
* Flat timing has run on the top's global-route estimate only, not yet on
  the final top SPEF.
