Spine design
============

The spine is everything in ``cardoon_tre`` outside the four port slices. It
takes the DMA's 512-bit stream, keeps one 4-beat FIFO and one record parser
per port, and hands each port's records to its slice as 128-bit chunks. It
also holds the time base that all four slices compare against and the
register file with its crossing to the management clock. The ports and the
register map are those of the Cardoon-TRE interface. This document explains
how the RTL implements them, cycle by cycle where it matters.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - job
     - placed
   * - ``u_ingress.u_input``
     - ``tre_link_slice``
     - register slice on ``s_axis``, 517 bits
     - south end
   * - ``u_ingress.g_port[p].u_fifo``
     - ``tre_port_fifo``
     - port p's FIFO, 4 beats in four lane banks and a chunk output
       register
     - south end
   * - ``u_ingress.g_port[p].u_parser``
     - ``tre_port_parser``
     - port p's block and record parser, link register to the slice
     - south end
   * - ``g_link[0..1].g_far.u_link``
     - ``tre_link_slice``
     - register slice on the far row's ``in_*`` links, 130 bits
     - mid-spine
   * - ``u_time_base``
     - ``tre_time_base``
     - Q48.24 counter and one register stage per slice
     - between the rows
   * - ``u_mgmt``
     - ``tre_mgmt``
     - register port, local answers, crossing and register file
     - north end
   * - ``u_mgmt.u_crossing``
     - ``tre_cdc_handshake``
     - four-phase crossing with held data both ways
     - north end
   * - ``u_mgmt.u_reg_file``
     - ``tre_reg_file``
     - configuration, counts and time snapshot in the ``clk`` domain
     - north end
   * - ``u_reset``
     - ``tre_reset_tree``
     - reset synchronizers and pipelined fan-out of both domains
     - beside each reset pin

The spine has about 12,000 flip-flops, and 8,192 of them are the FIFO
storage. Every bank of 32 bits or more that loads under one enable has its
own ``tre_clock_gate``: each lane bank entry and the output register of
the FIFOs, both registers of every link slice, the parser's holding and link
registers, the ten counts, ``START_LO`` and the run copy of ``SPEED`` and
``START`` of each port, and the held words of the crossing and
``reg_rdata``. The gate's test input is ``scan_en``.

Storage input
-------------

A beat is taken into the register slice on ``s_axis`` and leaves it in the
next cycle for the FIFO of the port that ``s_axis_tdest`` names, if that FIFO
has room. The register slice is a main and a skid register with a registered
ready. ``s_axis_tready`` is high whenever the skid register is empty, so a
beat for a full FIFO is still taken, and the next one too, before the ready
falls. With credits in use the FIFO always has room and the slice never
fills. The register slice holds ``s_axis_tdest`` decoded to one bit per port,
and each FIFO keeps its room as a register, computed from its next fill
level, so the slice's ready is an AND-OR of two registered words.

Each port's FIFO holds 4 beats. Lane l of every beat goes to lane bank l, so
a beat is written in one cycle through the clock gates of one entry and the
512-bit word fans out only to registers. The read side takes one chunk a
cycle, lane 0 to lane 3 of the oldest beat, through an AND-OR selected by a
one-hot pointer of 16 bits, into an output register from which the parser
pops it. The pointer is kept in four copies, one for each quarter of the
chunk, so that each of its flops drives 32 gates of the AND-OR instead of
128. The output register is loaded whenever it is empty or being
popped, so it reads a cycle ahead of the parser and the parser's header
decode starts from a flop instead of the 16-word select. A beat's entry is
freed when its lane 3 is read into the output register, and that read
becomes the port's credit.

Credits and throughput
~~~~~~~~~~~~~~~~~~~~~~

``s_axis_credit[p]`` is high in cycle c + 2 for a read of lane 3 into port
p's output register in cycle c. The read is registered once inside the FIFO
and once at the output, so the credit is a clean register output at the DMA
end. The table follows a beat offered in cycle a to an empty FIFO and a
ready slice.

.. list-table::
   :header-rows: 1

   * - cycle
     - where the beat is
   * - a
     - on ``s_axis``, taken at the end of the cycle
   * - a + 1
     - register slice, written into the port's FIFO at the end of the cycle
   * - a + 2
     - lane 0 is read into the FIFO's output register
   * - a + 3
     - lane 0 is popped into the parser's holding register
   * - a + 5
     - lane 0 is on ``in_data`` of a near-row slice (a + 6 on the far row),
       and lane 3 is read, which frees the entry
   * - a + 7
     - ``s_axis_credit[p]`` is high

A port drains a chunk a cycle, so with four ports busy each one needs a beat
every 4 cycles and the bus is full. Take beat n, offered in cycle a and
first read in a + 2. Its credit is high in a + 7, and if the DMA offers
beat n + 4 d cycles after that credit, its lane 0 can be read in
a + 9 + d. Beats n to n + 3 cover 16 cycles of reads from a + 2, so beat
n + 4 is needed by a + 18, and d may be up to 9. Our unit bench keeps all
four ports at a beat every 4 cycles for d from 0 to 9 and drops to 0.94 of
full rate at d = 10. The output register leaves these figures as they were,
because the reads from storage keep their schedule. The interface promises
full rate for offers within 8 cycles, which leaves a cycle in hand.

Parser
------

The parser works on the chunk stream of its own port. It pops a chunk into a
holding register and decodes the header fields as it does, so the decision
stage only compares and selects. The decision stage then either drops the
chunk or passes it on into the link register, which drives ``in_valid`` and
``in_data``. Both stages move when the link register is empty or taken,
which gives a chunk a cycle while the slice keeps ``in_ready`` high.

The parser keeps its position in the block (beat 0 to 63 and the lane), a
mode and the number of chunks that the current record still owes.

.. list-table::
   :header-rows: 1

   * - mode
     - meaning
   * - ``SEEK``
     - skip every chunk up to the next block header and realign on its offset
   * - ``HEADER``
     - the next record chunk is a record header
   * - ``BODY``
     - inside a record; its chunks are passed on for a kept record and
       skipped for a dropped one or for the gap up to a realign offset

Chunk 0 of every block is its header and is never passed on. When the mode
is ``HEADER`` the next record header is due at offset 1. In ``BODY`` it is
due right after the owed chunks, at offset 1 + owed, so a mismatch is
certain when 255 or more chunks are still owed. For example, a record of 100
bytes takes 8 chunks. Starting at chunk 250 it has its header and five data
chunks in 250 to 255 and owes 2 at the next block header, which must then
carry offset 3.

A record header with length 0 is a pad and is skipped. A record whose port
is not this port, whose stream is STREAMS or more, or whose length is above
1,536 bytes is counted as dropped at its header and its chunks are skipped.
Any other record is passed on, with ``in_last`` on its last chunk.

Framing errors
~~~~~~~~~~~~~~

The parser checks ``s_axis_tlast`` at lane 0 of every beat. Both the early
``tlast`` and the missing one at beat 63 are taken there, so no chunk of
that beat is passed on. The beat counter returns to 0 after any beat with
``tlast`` or after beat 63, so the next beat starts a block either way.

.. list-table::
   :header-rows: 1

   * - error, found at
     - the parser then
   * - ``tlast`` on a beat other than 63, or beat 63 without it, at the
       beat's lane 0
     - goes to ``SEEK``
   * - block header with offset 0 or reserved bits set
     - goes to ``SEEK``, realigns on the following block's header
   * - block header whose offset differs from the one expected
     - realigns on this header's offset at once
   * - record header with reserved bits set
     - goes to ``SEEK``

Each error adds one to ``FRAMING``. When a kept record has been partly
passed on, the chunk that showed the error is replaced on the link by an
abort chunk (``in_last`` and ``in_abort``, data unused), so the slice drops
the record. After ``rst_n`` the parser starts in ``SEEK`` and takes the
first block header's offset as given.

Far-row links
~~~~~~~~~~~~~

Slices 0 and 1 sit about 240 um from the FIFOs, so their links pass a
``tre_link_slice`` at mid-spine. It is the same two-register slice as on
``s_axis``, with a registered ``in_ready`` towards the parser. The far row
gets its chunks one cycle later than the near row. That costs nothing,
because a record must be in the slice 100 cycles before its release. The
time base, the configuration and the slice resets take the same number of
stages to all four slices.

Time base
---------

The counter holds nanoseconds in Q48.24 and adds TB_INC (14,316,558, or
0.85333335 ns) every cycle, so that in cycle k it stands for
``T(k) = floor(k * TB_INC / 2^24) mod 2^48``. A 72-bit add does not fit in
a cycle, so the counter is kept in three parts.

* The 24-bit fraction adds TB_INC and registers its carry.
* The whole nanoseconds add that registered carry a cycle later. Because
  TB_INC is below 1 ns the carry is all they ever add.
* The whole part is two halves of 24 bits. A flag, updated a cycle ahead,
  marks a low half of all ones, so the high half steps without a 48-bit
  carry chain.

Look-ahead
~~~~~~~~~~

A slice takes SLICE_TB_STAGES (P) cycles from the cycle in which its
``tb_ns`` pin reaches a release time to the frame's first beat on
``mac_data``, and the top puts TOP_TB_STAGES (D) registers between the
counter and each pin. For the first beat to come RELEASE_LATENCY (6) cycles
after the counter reaches the release time, the pin must carry
``T(k + P - 6)`` in cycle k and the counter ``T(k + L)`` with
``L = D + P - 6``. That is TB_LOOKAHEAD in the package. Today D is 1 and P is
8, so L is 3 and the pins carry ``T(k + 2)``.

We never add the look-ahead as nanoseconds. 3 cycles are 2.56 ns, and
adding 2 or 3 ns would put the pin a cycle early or late depending on the
counter's fraction. Instead, reset loads every register with the value that
it must hold in cycle 0, all computed from whole increments of TB_INC by
the same constant function. With L = 3:

.. list-table::
   :header-rows: 1

   * - register
     - holds in cycle k
     - reset value
   * - fraction
     - ``(k + L + 1) * TB_INC mod 2^24``
     - 6,934,584
   * - carry
     - ``T(k + L + 1) - T(k + L)``
     - 1
   * - whole part
     - ``T(k + L)``
     - 2
   * - stage to each slice
     - ``T(k + L - 1)``
     - 1

For a frame with release time 100, T first reaches 100 in cycle 118
(``T(117)`` is 99). The pins show 100 from cycle 116, the slice takes 8
cycles, and the first beat is on ``macN_tdata`` in cycle 124, which is
118 + 6. If SLICE_TB_STAGES or TOP_TB_STAGES change, the reset values and
the stages follow from the package.

A read of ``TIME_LO`` returns the whole part's bits 31:0 at the clk edge at
which the crossing performs the read, and keeps bits 47:32 for
``TIME_HI``. That value is ``T(k + 3)`` for the read's cycle k, a cycle that
still lies inside the crossing, since the acknowledge needs at least two
``mgmt_clk`` edges to come back.

Registers and the crossing
--------------------------

``tre_mgmt`` answers ``ID``, ``PARAMS`` and every unlisted address itself, in
the cycle after ``reg_req``, so these work while ``rst_n`` is held. Every
other access goes through ``tre_cdc_handshake`` to the register file, which
lives only in the ``clk`` domain.

The crossing is a four-phase handshake. The management side loads a held
request word (write flag, address, data) and raises ``request``. The clk
side sees it through a two-flop ``tre_sync``, performs the access in that
cycle, loads the read value into a held response word and raises
``acknowledge``. The management side sees the acknowledge through its own
``tre_sync``, drops the request and returns ``reg_ack`` with the response,
and the clk side drops the acknowledge when it sees the request fall. With
the crossing idle, ``reg_ack`` comes 4 ``mgmt_clk`` cycles after ``reg_req``
rises. A remote access that follows another one at once waits about two
cycles more, until the acknowledge has fallen.

Neither held word has a reset. The request word loads only while the
request and the acknowledge are both low, and the response word only in the
cycle that performs the access. Each count and each configuration register
is read or written at one clk edge, so a read is never torn.

.. list-table::
   :header-rows: 1

   * - event
     - what the crossing does
   * - ``rst_n`` alone
     - the clk side drops the acknowledge and performs nothing while in
       reset. A request still high afterwards is performed again on the
       reset register file. A request that the management side already saw
       answered has fallen before a reset of minimum length ends, so it is
       not performed again.
   * - ``mgmt_rst_n`` alone
     - the request falls. A request that was high for even one
       ``mgmt_clk`` cycle has been seen by the faster clk side, so the write
       is applied whole. The acknowledge synchronizer has no reset, and
       after the reset the management side waits for the acknowledge to
       fall before it loads a new request.
   * - both
     - both sides come out idle

LATE and DISCARDED count the slices' ``sts_late`` and ``sts_discard``
pulses, which are registered at the top first. DROPPED and FRAMING add the
four parsers' event pulses. The parsers sit at the south end and the
register file at the north end, about 250 um apart, so each pulse is
registered in the parser, registered again beside the counts, and then
summed in a register stage of its own.
Every count adds in its own stage. Each port's ``ENABLE`` register drives
the slice's ``cfg_enable`` pin directly. A write that sets ``ENABLE`` from 0
to 1 also copies that port's ``SPEED`` and ``START`` into a run copy, behind
a clock gate of its own, and the run copy drives ``cfg_speed`` and
``cfg_start``. A later write to ``SPEED`` or ``START`` changes the registers
that read-back returns, and reaches the slice at the next such write.

Resets
------

Each reset is synchronized in its own domain by ``tre_reset_sync`` and then
pipelined. Every register uses a synchronous reset.

.. list-table::
   :header-rows: 1

   * - branch
     - stages after the synchronizer
     - feeds
   * - ``ingress_rst_n``, ``port_rst_n[p]``, ``link_rst_n``, ``regs_rst_n``
     - 2
     - input register slice and credits, port p's FIFO and parser, far-row
       link slices, register file and crossing
   * - ``slice_rst_n[p]``
     - 0 in the top, 2 in the slice
     - the ``rst_n`` pin of each slice, which registers it and drives one
       register per unit
   * - ``time_rst_n``
     - 3
     - time base
   * - ``mgmt_side_rst_n``
     - 1
     - management side

When ``rst_n`` changes between two clk edges, the first edge samples it and
the branches of depth 2 follow at the fourth edge, the unit registers inside
the slices included. So ``s_axis_tready`` and the credits are low from the
fifth edge after ``rst_n`` falls, and beats taken before then are lost with
the reset. After ``rst_n`` rises, the branches rise at the fourth edge,
``s_axis_tready`` rises at the fifth, and the cycle that this edge begins is
cycle 0. The time base, one stage later, holds its cycle-0 values in cycle 0.
On the management side ``reg_ack`` and ``reg_rdata`` are held low from the
fourth ``mgmt_clk`` edge after ``mgmt_rst_n`` falls until the fourth edge
after it rises.

Each slice registers its ``rst_n`` pin and fans it out through one register
per unit (Port slice design, section Clock gating, reset and scan), so the
top feeds the four pins straight from the synchronizer's output. A register
in the top would put the slices a cycle behind the spine. The synchronizer's
second stage therefore drives ``main_stage`` and the four slice pins, and
the wire to the far-row pins is a whole-cycle path from that flop.

The interface asks for ``rst_n`` low for 16 clk cycles and ``mgmt_rst_n``
for 8 ``mgmt_clk`` cycles. Our own logic needs less. Every register sees the
reset for as many cycles as the pin, two cycles suffice for the synchronizer,
and the crossing is safe for a ``mgmt_rst_n`` of a single cycle, which the
unit bench tried from 1 to 8 cycles at every clk cycle of a crossing. The
16 cycles of ``rst_n`` are also more than the crossing needs, since a
request that the clk side sees again after its reset is performed again.

Checks
------

The RTL is clean under ``verilator --lint-only -Wall`` and reads with Yosys
``read_slang``. While writing it we ran a unit bench of the spine with a
behavioural slice, which is not kept in the repository. It checked block
parsing with records across blocks, every framing error and drop, credits
and full rate on four ports, the pin values against ``T(k + P - 6)`` in
every cycle, register accesses, and each reset alone and both together at
every clk cycle of a write and a read crossing, on two-state Verilator from
random start states. At 8 streams the project testbench passes all its 12
runs on the whole design (``signoff run signoff/cardoon_tre.toml --only
lock,design,bench``). The 2^48 ns wrap of the counter (about 3.3 days of
operation) is covered by the state bench, which starts the counter near the
wrap (Verification plan). Neither bench covers X propagation beyond the
four-state reset check, scan or the gate netlist.
