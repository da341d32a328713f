Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan. Each finding below was worked as a concrete case.
The plan and the specification carry the fixes. A second reading of the plan
added cases C1 to C4, which changed the interface (credits, block headers,
``in_abort`` and an immediate disable).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Four ports replay 1,518-byte records in turn. A parser that takes a
       record only when all of it fits one port's FIFO holds the bus for about
       90 cycles, so each port gets 34 to 44 Gb/s against 98.7 needed.
     - serious
     - Every block carries one port's records, ``s_axis_tdest`` names the
       port, and the DMA interleaves blocks beat by beat. One parser state per
       port, whole beats written into lane-banked per-port FIFOs.
     - bench ``test=workload``, streamed phase
       (``streamed_bits_per_cycle`` at least 84.2)
   * - R2
     - A 32-bit gap saturates after 4.3 s: a stream first seen 10 s after the
       base is released 5.7 s early for good, and a timestamp that steps back
       (1,000, 990, 1,010 ns) adds 10 ns for good.
     - serious
     - 48-bit gap, 48 x 24 multiplier, scaled gap saturated at 2^47 - 1 ns,
       and the stream's previous timestamp is its running maximum.
     - bench rescale run against the reference model
   * - R3
     - A port disabled from power-up, or a MAC holding ready low, fills its
       slice and stops ``s_axis`` for all four ports.
     - serious
     - A disabled port takes its records at full rate and discards them.
       Credits (C1) keep a stalled enabled port from stopping the others.
     - bench runs with one port disabled from reset and with one MAC holding
       ready low
   * - R4
     - ``mgmt_rst_n`` during a speed write lets the ``clk`` side take a torn
       value, and ``rst_n`` alone leaves read-back unlike the hardware.
     - serious
     - Configuration only in the ``clk`` domain. Four-phase crossing with
       held data that has no reset and loads only while idle. No acknowledge
       while the ``clk`` side is in reset.
     - bench runs ``test=resets`` and ``test=crossing``, each reset alone at
       every cycle of a write and a read crossing
   * - R5
     - A speed write while enabled skews streams by seconds, and a 48-bit
       start written as two words can be taken half-written.
     - serious
     - The spine copies ``SPEED`` and ``START`` at the write that sets
       ``ENABLE``, and the slice latches that copy when the enable takes
       effect.
     - bench ``test=registers``, with writes while enabled and while an
       enable waits
   * - R6
     - Free-running SRAM clocks draw 6.3 mW a macro, 109 mW a slice against
       25.5 planned, and take the top grid from 2% to about 6% of drop.
     - serious
     - Every macro's read and write clocks are gated by their enables, with
       ``scan_en`` on the gate's test pin.
     - sign-off power and IR at both levels (not yet run)
   * - m1
     - A length corrupted from 100 to 60,000 skips 14 blocks and then parses
       frame data as headers.
     - minor
     - Framing errors (reserved bits, misplaced ``s_axis_tlast``, a block
       header offset that disagrees with the parser) realign the port at the
       next block header.
     - bench format run (corrupt length, early ``s_axis_tlast``)
   * - m2
     - A reset in mid-frame leaves the MAC frame open.
     - minor
     - The integration notes require each MAC transmit path to share
       ``rst_n``.
     - bench reset run, ``rst_n`` at several beats of a frame
   * - m3
     - The throughput figure depends on the frame length (1,522 bytes gives
       126.8).
     - minor
     - Full size is 1,518 bytes on a stored backlog, and the streamed rate is
       its own figure.
     - bench ``test=workload``
   * - m4
     - Hold repair and ties add 2,000 to 8,000 cells after synthesis, and 12
       streams give a ring of 10.67 descriptors.
     - minor
     - STREAMS is sized on the count as placed, powers of two only, and the
       write masks come from logic.
     - slice placement run record
   * - m5
     - A 155 um slice with a 10 um channel puts the far row 8 nm off the
       reserved M6 tracks.
     - minor
     - The far row's offset is a multiple of 8.64 um (155.52 + 8.64).
     - floorplan check script
   * - m6
     - A registered ``mac_ready`` makes the MAC take a beat twice.
     - minor
     - ``mac_ready`` advances the output stage in the same cycle and is
       budgeted as a fan-out path.
     - bench ``test=stalls`` (random and bursty ready), slice budget
   * - m7
     - The tree still shows the launched stream for about four cycles.
     - minor
     - The comparator ignores the tree until the pop has passed through it.
     - bench next-winner assertion
   * - C1
     - Port 0 at speed 2.0 drains at about 50 Gb/s, its FIFOs fill, and its
       next beat waits on ``s_axis`` with ready low, so ports 1 to 3 fall to
       about 50 Gb/s and drift ever later.
     - serious
     - Per-port credits on ``s_axis_credit[3:0]``, 4 beats a port. The DMA
       offers only beats that hold a credit.
     - bench run with port 0 at 2.0 and the others at 1.0
   * - C2
     - Port 0's link is down with its stream FIFO full in mid-record. The
       disable waits for a record boundary that never comes, so all four
       ports hang.
     - serious
     - A disable acts at once: the record being stored is dropped with the
       rest of its chunks, unlaunched frames are flushed, and only a frame
       already on the link is completed. A new enable waits for both.
     - bench ``test=ports`` (disable with ``macN_tready`` held low) and
       ``test=disable`` (disable in mid-frame, then an enable)
   * - C3
     - Alternating 1,518- and 1,024-byte frames leave 95 chunks of padding in
       every block, so ingress supplies 94.6% of line rate and frames drift
       later on all four ports.
     - serious
     - Records continue into the same port's next block. Each block starts
       with a header chunk giving the offset of its first record header, so
       the parser can still realign after an error.
     - bench workload with the mixed frame sizes
   * - C4
     - An early ``s_axis_tlast`` leaves a partial record in the slice, and
       the slice then takes the next block's data as the rest of it.
     - serious
     - ``in_abort`` with ``in_last`` cancels the record in the slice, which
       keeps every per-stream and per-port value as it was before the record
       began and writes no descriptor.
     - bench format run, early ``s_axis_tlast`` in mid-record
   * - F1
     - The first sizing set STREAMS to 4 on the slice cell count alone. The
       engine then placed 36 macros against the 68 that its size states, 8
       data macros a slice, so the read path from sixteen data macros to the
       MAC edge, a known risk, was never built, and a third of the SRAM area
       was missing.
     - serious
     - STREAMS is 8 again. The macro count is the exact part of the size,
       and the planned cell counts are corrected to synthesis (about 32,800
       a slice, 31,000 at the top).
     - run record on sizing STREAMS; the slice flow at 8 streams and its
       sign-off run
   * - F2
     - The top's clock tree met the 60 ps clock slew only after routing, by
       splitting 24 clock nets in the ECO. Those splits put the
       ``s_axis_tready`` register 61.6 ps after the mean at SS (limit 42.65)
       and ``u_slice1`` 48.5 ps after the top's registers.
     - serious
     - The tree stage splits every clock net over 45 ps at SS on the
       placement estimate, with slice feeds buffered every 60 um, and then
       balances the slices on the finished tree. The ECO splits only what
       routing still leaves over the limit.
     - top tree stage report, the top sign-off run's clocks check
   * - F3
     - Sign-off draws a slice's current at one point of each of its 32 nm M6
       supply pins (about 12 ohm/um), and the top's M7 straps lay 10.8 um
       apart, so 18 of the 23.7 mV of drop at a slice lay in its own pins
       (3.38% against the top's 2%).
     - serious
     - The top grid puts M7 straps 1.08 um apart over every slice and M8
       and M9 straps 10.8 um apart. A PSM estimate on the placed 8-stream
       top, with 45 mW a slice, gave 8.5 mV at a slice.
     - the top sign-off run's ir check
   * - F4
     - ``mac_ready`` runs from the die pin through one top buffer to the
       slice, between the top's input budget (0 to 340 ps after the mean)
       and the slice's (20 to 370 ps). The slice's minimum of 20 ps assumes
       a top flop's clock-to-output, which this path does not have, and the
       derates on the reference register's clock path and the slice's feed,
       which share only the ``clk`` pin, take about 35 ps of the window at
       FF. At FF the top must add about 18 ps more than one buffer, about
       40 ps at SS, where 12 ps of setup are left, so no top delay meets
       both.
     - serious
     - None at the top while the budgets stay frozen: the four
       ``mac_ready`` pins are a listed miss.
     - the top sign-off run's slack check (hold at FF and TT)
