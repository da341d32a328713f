Cardoon-TRE specification
=========================

Cardoon-TRE replays captured network traffic on four 100GbE ports. Software
stores the captures as 4 KB blocks of records, a DMA streams them in on a
512-bit AXI4-Stream bus, and the engine launches every frame on its port's
MAC link at its captured time, or at a time rescaled by a per-port speed
factor. It is built in ASAP7 for a main clock of 1.171875 GHz (853 ps), 1.5
times the 781.25 MHz that 100 Gb/s needs on 128 bits, so a port moves 150
Gb/s at one beat a cycle.

The ports, the record format and the registers are given in the
Cardoon-TRE interface document, which is the reference for verification.
This document gives the design: levels, clocks, data flow, the two fixed
latencies, memories, floorplans, power and test.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
   * - top (the spine)
     - ``cardoon_tre``
     - 1
   * - partition (the port slice)
     - ``port_slice``
     - ``u_slice0`` to ``u_slice3``, serving ports 0 to 3

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - used by
   * - main
     - ``clk``
     - 853 ps
     - every slice register and most of the top
   * - management
     - ``mgmt_clk``
     - 4.0 ns
     - register port and the management side of the crossing
   * - scan shift
     - ``clk``, ``mgmt_clk``
     - 10 ns each
     - mode ``shift``, ``scan_en`` high

The modes are ``func`` and ``shift``. Clock uncertainty is 26 ps for setup
and 8 ps for hold in both. Setup is signed off at SS (0.63 V, 100 C) and hold
at SS and FF, with 5% OCV on cells and nets and 10% on the SRAM macros,
which have only a typical view. ``mgmt_clk`` is asynchronous to ``clk``.
Every path between them goes through the register crossing and is bounded
by a maximum delay, never cut by a false path alone.

Data flow
---------

``tre_ingress`` takes a beat from ``s_axis`` into a register slice and writes
it whole into the FIFO of the port that ``s_axis_tdest`` names. Each port's
FIFO holds 4 beats in four lane banks, one chunk wide each, so a whole beat
is written in one cycle and one chunk is read a cycle. The port's parser
reads that chunk, checks the block header, splits records, drops the ones
that belong elsewhere and passes each record to its slice on a 128-bit
valid/ready link, with ``in_last`` on its last chunk. The far row's links
pass a ``tre_link_slice`` at mid-spine. Each chunk that leaves a FIFO frees
space that is returned to the DMA as a credit.

Inside a slice, ``slice_ingress`` takes the header, and the rescaler
(``slice_rescale``) computes the release time from the stream's previous
record. The frame's chunks go to the stream's FIFO, two macros side by side
at one address (low and high 64 bits). When the last chunk is stored, a
descriptor (release time and length) is written into the stream's ring in
the descriptor macro. Each stream keeps its two oldest descriptors in flops.
``slice_merge`` runs a tournament tree over the stream heads, one level a
cycle, and ``slice_release`` launches the winner when the time base reaches
its release time. ``slice_read_path`` reads the frame one chunk a cycle
through the column and final multiplexers into an output buffer, which
drives the MAC link.

The time base (``tre_time_base``) sits in the spine between the rows and
broadcasts its value to all four slices. The management unit
(``tre_mgmt``) holds the register file in the ``clk`` domain and talks to the
register port through ``tre_cdc_handshake``. The two units' own documents,
Port slice design and Spine design, give the pipelines stage by stage.

Sizing
------

STREAMS is the number of streams a port keeps. It is a power of two, so that
the descriptor ring of 128 / STREAMS entries divides evenly. STREAMS is 8.
The engine is specified as 68 SRAMs as placed, and the SRAM count is
4 x (2 x STREAMS + 1), so only 8 streams gives it. Each slice then holds 17
macros, sixteen of them data macros whose 128-bit read path must reach the
MAC edge under the reserved M6 tracks, and the descriptor ring holds 16
entries a stream.

The cell counts of the plan were estimates. Synthesis at 8 streams gives
about 32,800 cells a slice and 31,000 at the top, and those are the planned
counts now. The design is neither padded nor cut to meet an estimate. An
earlier sizing chose STREAMS on the slice cell count alone and gave 4
streams and 36 macros, which left the data-macro read path untried and a
third of the SRAM area out. The run record on sizing STREAMS gives both
trials.

Time base and the two fixed latencies
-------------------------------------

The counter adds 14,316,558 x 2^-24 ns (0.85333335 ns) every cycle in
Q48.24. The true period is 0.85333333 ns, so the counter runs 24 ns a second
(24 ppb) fast against the clock, well inside a crystal's tolerance.

Release latency. The counter feeds each slice's ``tb_ns`` through D register
stages, the same for all four slices, and the slice takes P cycles from the
cycle in which its ``tb_ns`` reaches a release time to the cycle in which
the frame's first beat is on ``mac_data``. The value broadcast is the
counter's value L = D + P - 6 increments ahead, computed in whole
increments of the Q48.24 counter. Adding the look-ahead in nanoseconds
instead would move the latency by one cycle with the counter's phase. With
the package's TOP_TB_STAGES and SLICE_TB_STAGES the latency from the
counter reaching a release time to the first beat on ``macN_tdata`` is 6
cycles in every instance.

Next-winner latency. After a launch, the stream's next descriptor moves to
the head (1 cycle), the tree settles (log2 STREAMS cycles, 3 at 8 streams)
and the comparator decides (1 cycle), 5 cycles in all. While the pop moves
through the tree the comparator ignores it, so the launched frame is never
taken twice. In a backlog the read sequencer issues the next frame's first
read right after the last read of the current one, so frames of 6 beats or
more leave no idle cycle, and 64-byte frames leave one launch every 5
cycles, within the bound of 6.

Resets
------

``rst_n`` and ``mgmt_rst_n`` are active low, asserted asynchronously at the
pins and synchronized in their own domains by ``tre_reset_sync``. Every
register behind them uses a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. The ``clk`` reset reaches the four slices through
the same number of pipeline stages, so all four leave reset in the same
cycle. Each reset's minimum length and its effect alone are given in the
interface document.

Memories
--------

All macros are ``fakeregfile_128x64``: one read and one write port, 128
words of 64 bits, 8.36 x 33.6 um, every pin on the west edge in M4,
obstruction on M1 to M4. The kit ships only a typical timing view and a
behavioural model whose ports differ from the LEF, so the project models the
macro itself (read data registered on ``rclk``; the view gives 218 ps after
the edge), derates its instances by 10%, and marks every figure that rests
on its timing or power as an estimate. The macro sits behind
``tre_sram_128x64``, which gates ``rclk`` and ``wclk`` with the read and
write enables through ``tre_clock_gate``. The view charges 1.345 pJ on each
edge of each clock pin, 6.3 mW a macro if both clocks ran freely, against
about 0.6 mW when gated by the traffic of one port. The design never reads
and writes one address of a macro in the same cycle.

Partition floorplan
-------------------

The slice master has its spine-facing edge to the west and its MAC edge to
the east. ``u_slice1`` and ``u_slice3`` are placed R0 east of the spine,
``u_slice0`` and ``u_slice2`` MY west of it, and ``u_slice0`` and
``u_slice1`` form the far row, away from the DMA end.

From west to east the slice holds the ingress, the rescaler, the descriptor
macro, the merge tree and the release logic, then the stream macros in
column pairs, then the output buffer. In each pair the west column is MY
(pins east) and the east column R0 (pins west), with a logic channel of
about 14 um between them. Stream s keeps its low and high macros face to
face in one row of a pair, and the channel at that row holds its write
register, read-address register and first read multiplexer. A pair holds
four streams in its four rows, so the 8 streams take two pairs, streams 0 to
3 the west pair and 4 to 7 the east pair. Read data from the west pair
crosses the east pair on M5 and M6 above the macro obstruction.

.. list-table:: Slice pins
   :header-rows: 1

   * - edge
     - pins
   * - west (spine)
     - ``clk``, ``rst_n``, ``in_*``, ``tb_ns``, ``cfg_*``, ``sts_*``,
       ``scan_en``, ``scan_in``, ``scan_out``
   * - east (MAC)
     - ``mac_*``

Height. Rows are 0.27 um and M6 tracks 0.064 um, so every third M6 track
repeats every 0.192 um. The least common multiple of 0.27 and 0.192 um is
8.64 um. When the far row's origin sits a multiple of 8.64 um above the near
row's, both rows keep the same reserved tracks and the same row grid. Four
macro rows of 33.6 um with three gaps of 4 um take 146.4 um. The slice is
155.52 um tall (18 x 8.64), and the plain channel between the rows is 8.64
um, below the 12 um limit.

Width. The macros take 17 x 280.9 = 4,775 um2. The cell area
from synthesis and the 54% starting utilization give the core area, and the
width follows from the fixed height. The figures are in the run records and
the Port budget document.

Outline. At 8 streams the slice is 123.984 by 155.52 um, 1.25 tall to 1
wide. That misses the requirement of about 1.5 tall to 1 wide: the height
is fixed by the four macro rows and the width by the area. An outline of
about 1.5 to 1 at the same area (about 172.8 by 111.6 um, 20 row steps) has
not been built. The engine outline that follows is 317.088 by 336.96 um.

Routing inside a slice is M1 to M6. Every third M6 track, counted on the
top's track grid, is left free for chip-level buses. No slice shape, power
included, lies on one, and the slice blocks them for its own signal routing.

Top floorplan
-------------

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - south end of the spine
     - ``s_axis_*`` pins, ``clk``, ``rst_n``, input register slice, parsers
       and per-port FIFOs
   * - spine, between the rows
     - time base, equidistant from the four ``tb_ns`` pin groups
   * - spine, mid-height
     - far-row link slices
   * - north end of the spine
     - ``reg_*``, ``mgmt_clk``, ``mgmt_rst_n``, ``scan_*``, management and
       crossings
   * - west and east die edges
     - ``mac0_*``, ``mac2_*`` (west) and ``mac1_*``, ``mac3_*`` (east),
       beside their slices' MAC edges

The spine is 60.48 um wide (Cardoon-TRE top floorplan, section Sizes). The
top routes up to M7, keeps the reserved M6 tracks free across the spine too,
and carries power on M8 and M9. The top grid reaches each slice's M6 supply
pins through M7.

Budgets
-------

One set of slice constraints (clock, input and output delay per port,
drive and load) applies unchanged to all four instances. It is derived from
the floorplan: the top's launch or capture register, the wire to the slice
pin and the slice's own register. Every slice port is registered inside the
slice except ``mac_ready``, which advances the output stage in the same
cycle and is budgeted as a fan-out path. The set is rebudgeted once from flat
timing with extracted parasitics across both levels and then frozen. The
derivation and the budget table are in the Port budget document.

Power and IR drop
-----------------

Static IR drop is at most 3% per rail over both levels together: 1% inside a
slice and 2% at the top, because the drops add. Sign-off charges each SRAM
macro 1.5 mW on top of its view's clock-pin energy. SLVT cells stay at or
below 32% of the cells at each level.

Test
----

Scan is full and muxed-D. The kit's scan flop SDFH replaces each DFFHQN on
the placed database. Each slice has four chains, and each slice chain has its
own top-level port pair. The top adds three chains on ``clk`` and one on
``mgmt_clk``. Chains never mix clocks and never end on a synchronizer's
first stage. Clock gates sit on register banks of 32 bits or more that share
an enable and on every macro clock, with ``scan_en`` on the gate's test pin,
so every flop shifts in ``shift`` mode.
