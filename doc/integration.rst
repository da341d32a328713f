Integration notes
=================

Cardoon-TRE is one hard block, ``cardoon_tre``, that replays captured
traffic on four 100GbE ports. It holds four placed copies of the hardened
partition ``port_slice``, one per port, on either side of a spine of
top-level logic, and the chip carries four engines for its sixteen ports.
The ports and registers are specified in the Cardoon-TRE interface
document and the design in the Cardoon-TRE specification. These notes give
what the chip has to provide, what it may use, and what the hand-off
contains.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - used for
   * - main
     - ``clk``, south edge
     - 853 ps
     - every port except ``reg_*``
   * - management
     - ``mgmt_clk``, north edge
     - 4.0 ns
     - ``reg_*``, asynchronous to ``clk``
   * - scan shift
     - ``clk`` and ``mgmt_clk``
     - 10 ns each
     - mode ``shift``, with ``scan_en`` high

``clk`` enters at the south end of the spine, beside the storage pins. One
buffer at the pin drives the tree of the top's own registers and four
buffered lines, one to the ``clk`` pin of each slice. The port budgets of
both levels count from the mean clock arrival at that level's registers, so
the chip should clock its own registers on the engine's ports at the same
time. In the chip's clock tree the engine's ``clk`` pin is therefore a sink
whose insertion delay is the top's mean arrival, and ``mgmt_clk`` likewise.
The hand-off SDC of each mode and corner states the figure, and the table
of release figures below repeats it for ``func``.

Inside the engine the top times each slice's clock as follows. A slice's
own insertion delay is the mean arrival at its registers from its ``clk``
pin, taken from the file beside its slow Liberty view.

.. list-table:: Clock targets at the slice ports
   :header-rows: 1

   * - item
     - target
     - held by
   * - arrival at each slice's ``clk`` pin
     - the top's mean register arrival less the slice's insertion delay
     - the top's clock tree stage at SS, to within 10 ps or one ``BUFx4``
       delay cell above
   * - mean arrival at a slice's registers against the top's
     - within 42.65 ps (5% of the period) at SS
     - ``make flat-timing``
   * - registers on port paths, at either level
     - within 42.65 ps of that level's mean, at every corner
     - sign-off (clocks)
   * - clock slew
     - at most 60 ps at TT
     - sign-off (clocks)

Resets
------

``rst_n`` and ``mgmt_rst_n`` are active low. They are asserted
asynchronously at the pins and released inside the block through two-stage
synchronizers and a short pipeline, so the chip's resets need no phase
relation to either clock. Only the wire to the first synchronizer stage is
bounded, at 853 ps for ``rst_n`` and 4 ns for ``mgmt_rst_n``. Both clocks
must run while their reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - logic in reset
   * - ``rst_n``
     - 16 ``clk`` cycles
     - from the 5th rising edge of ``clk`` after the pin falls to the 5th
       after it rises
   * - ``mgmt_rst_n``
     - 8 ``mgmt_clk`` cycles
     - from the 4th rising edge of ``mgmt_clk`` after the pin falls to the
       4th after it rises

No order is required between the two. Either may be asserted alone in any
cycle, and both may be asserted together and released in either order.
While ``rst_n`` is low the register port still answers ``ID`` and
``PARAMS``, and an access to any other register waits until the ``clk``
side has left reset. The interface document, section Resets alone, gives
what each reset does by itself.

The storage DMA's credit counters and each MAC's transmit path must be
reset together with ``rst_n``. The DMA then holds 4 credits for every port
again, and a MAC drops any frame that the reset cut short, because the link
has no abort marking.

The time base starts from 0 in the first cycle after ``rst_n``. Engines
whose ``rst_n`` is released together can leave reset one ``clk`` cycle
apart, because the first synchronizer stage is not timed against ``clk``,
so their time bases can differ by one cycle. Software reads each engine's
time through ``TIME_LO`` and ``TIME_HI`` and sets its start times to match.

Storage DMA
-----------

The DMA sends 4 KB blocks of one port's records on ``s_axis``, a 512-bit
AXI4-Stream on ``clk``, and names the port on every beat with
``s_axis_tdest``. The block format is given in the interface document,
section Block format. Each port has an input FIFO of 4 beats, and the DMA
must keep to this credit protocol:

.. list-table::
   :header-rows: 1

   * - event
     - DMA's credits for port p
   * - ``rst_n``
     - set to 4
   * - a beat offered for port p
     - one fewer; a beat is offered only while the count is above 0
   * - ``s_axis_credit[p]`` high in a cycle
     - one more

``s_axis_credit[p]`` pulses 2 cycles after a beat's last chunk leaves port
p's FIFO. A port drains one chunk a cycle, so it needs a beat every 4
cycles, and it keeps that rate if the DMA offers the next beat for it within
8 cycles of each credit pulse. For example, if beat n for an idle port is
offered in cycle 100, its credit pulse comes in cycle 107, and beat n + 4
keeps the port at full rate if it is offered by cycle 115. With all four
ports busy the bus is full, one beat a cycle.

The credits keep a slow port from holding up the others. A DMA that offers
beats without credit still works, but ``s_axis_tready`` then falls while
the addressed FIFO is full, so a port that stops draining stops all four.
Software should disable a port whose MAC has lost its link.

MAC links
---------

Each ``macN`` link is a 128-bit AXI4-Stream on ``clk`` with a 340 ps
budget at the die pin both ways. ``macN_tready`` is not registered at the
top. It passes one buffer and advances the slice's output stage in the
same cycle, so its hold check sees the top's minimum input delay of 0 ps
directly. On the release run (run 44) the top misses hold there by up to
17.7 ps at FF, worst at ``mac1_tready`` (run 43: 4.0 to 18.0 ps at three of the four
links; run 41: 6.4 to 18.2 ps at all four; ``signoff/pending``), so a MAC must drive ``macN_tready`` from a register
on the chip's ``clk`` whose clock-to-output at FF, less the skew between
its clock and the engine's pin, is at least 18.2 ps.

Software
--------

The register map is in the interface document, section Registers. The
block answers on 8-bit word addresses in two kinds of group:

.. list-table::
   :header-rows: 1

   * - addresses
     - group
     - registers
   * - 0x00 to 0x05
     - global
     - ``ID``, ``PARAMS``, ``TIME_LO``, ``TIME_HI``, ``DROPPED``,
       ``FRAMING``
   * - 0x10 x (p + 1) to 0x10 x (p + 1) + 5
     - port p, 0 to 3
     - ``ENABLE``, ``SPEED``, ``START_LO``, ``START_HI``, ``LATE``,
       ``DISCARDED``

A port takes its speed factor and start time as they stand at the write
that sets ``ENABLE``, so a value written after that write, also while the
enable still waits, applies at the next enable.

Software applies one calibration constant, the release latency of 6
``clk`` cycles. If the time base first reaches a frame's release time R in
cycle k, the frame's first beat is on ``macN_tdata`` in cycle k + 6, in
every port of every engine, under the conditions that the interface
document gives in its section Launch. On the time base that is
6 x 0.85333335 = 5.12 ns, and since the base counts whole nanoseconds in
steps of one cycle, the first beat leaves the engine between 5.12 ns and
5.97 ns of time-base time after R. Software therefore sets the start time
5.12 ns before the time at which the first frame is to leave, and that
frame then leaves within one cycle after it. The MAC's own latency is the
chip's to add. Note that the time base runs 24 ns a second fast against
the nominal clock.

Physical
--------

The engine is a rectangle whose height is fixed by the slices and whose
width follows from theirs: 317.088 x 336.96 um at 8 streams, nearly
square. Each slice is 123.984 x 155.52 um, 1.25 tall to 1 wide, not the
about 1.5 to 1 that the requirements set for a partition.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - slice height
     - 155.52 um (18 x 8.64 um)
   * - die height
     - 8.64 + 164.16 + 155.52 + 8.64 = 336.96 um
   * - die width
     - 2 x (4.32 + slice width) + 60.48 um
   * - slice placement
     - ``u_slice0`` MY and ``u_slice1`` R0 in the north row, ``u_slice2``
       MY and ``u_slice3`` R0 in the south row
   * - SRAM macros
     - 68 ``fakeregfile_128x64``, 17 in each slice
   * - layers
     - signals on M1 to M7, power on M8 and M9; inside a slice M1 to M6

.. list-table:: Pins
   :header-rows: 1

   * - level
     - edge
     - layer
     - pins
   * - top
     - south, 56.16 um centred on the spine
     - M5
     - ``clk``, ``rst_n``, ``s_axis_*``
   * - top
     - north, 30.24 um centred on the spine
     - M5
     - ``mgmt_clk``, ``mgmt_rst_n``, ``reg_*``, ``scan_*``
   * - top
     - west, beside ``u_slice0`` and ``u_slice2``
     - M4
     - ``mac0_*``, ``mac2_*``
   * - top
     - east, beside ``u_slice1`` and ``u_slice3``
     - M4
     - ``mac1_*``, ``mac3_*``
   * - top
     - over the whole die
     - M9
     - ``VDD``, ``VSS``
   * - slice
     - west (spine), lower 40%
     - M4
     - ``in_valid``, ``in_ready``, ``in_last``, ``in_abort``, ``in_data``
   * - slice
     - west (spine), mid-height
     - M4
     - ``tb_ns``, ``clk``, ``rst_n``
   * - slice
     - west (spine), upper 40%
     - M4
     - ``cfg_*``, ``sts_*``, ``scan_en``, ``scan_in``, ``scan_out``
   * - slice
     - east (MAC)
     - M4
     - ``mac_*``
   * - slice
     - over the whole slice
     - M6
     - ``VDD``, ``VSS``

Reserved M6 tracks
~~~~~~~~~~~~~~~~~~

Every third M6 track is reserved for chip-level buses that cross the
engine from east to west. The top's M6 tracks lie at y = 0.016 + 0.064n um
from its origin, and the reserved ones at y = 0.016 + 0.192k um, k = 0 to
1,754. The slice and top settings give the same period and offset, and
every slice origin lies on a multiple of 8.64 um (45 periods) with
mirroring only about the y axis, so a slice keeps the same tracks in its own
coordinates.

No shape of either level lies on a reserved track, power included, and the
top keeps a routing blockage of the wire's width on each of them across the
whole die. In both abstracts the M6 obstruction covers only the strips
between reserved tracks. It leaves 0.048 um free on either side of a
track's centre line (half the 0.032 um width plus the 0.032 um spacing), so
a wire of minimum width fits.

A chip bus takes one bit per reserved track, at the minimum M6 width, and
runs straight across on M6 from one die edge to the other. M5 and M7 are
obstructed over the whole die, so the bus cannot change layer or be
repeated inside the engine. Its drivers and repeaters stand outside on both
sides and must carry the whole die width unbuffered. The tracks on either
side of a reserved one hold the engine's own M6 signals and supply straps,
which the abstract does not show, so the chip's timing of such a bus should
allow for coupling to them. Up to 1,755 bits can cross one engine.

Power
~~~~~

The chip's grid connects to the engine's M9 supply pins, ``VDD`` and
``VSS`` straps that run the height of the die. Inside the engine the top's
grid carries power down to the spine's cell rails and onto each slice's M6
supply pins wherever an M7 strap crosses them.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - role
   * - M9
     - vertical
     - block pins, ``VDD`` and ``VSS`` alternating
   * - M8
     - horizontal
     - top grid
   * - M7
     - vertical
     - top grid, dropped onto the slices' M6 pins
   * - M5, M6
     - vertical, horizontal
     - top grid over the spine and the margins only
   * - M6, slice pins
     - horizontal
     - ``VDD`` and ``VSS``, 0.032 um wide on the two free tracks between
       reserved ones, repeated every 2.88 um

The widths and pitches of the top's straps are settings of its grid stage,
and the abstract gives the M9 pins as built.

Static IR drop is at most 3% per rail, measured from the M9 pins to every
cell. The drops of the two levels add, so the top takes 2% (M9 down to the
spine's rails and the slices' M6 pins) and each slice 1%. The chip's own
drop to the M9 pins comes on top of this. Sign-off charges each SRAM macro
1.5 mW, an estimate, because the macros have no power model.

Both GDS files hold the SRAM macros as empty cells named
``fakeregfile_128x64``, because the kit has no layout of them. The top's
GDS contains the slices' GDS, so it is complete apart from those cells.

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``$(BUILD)/handoff/port_slice/`` and ``$(BUILD)/handoff/cardoon_tre/``,
from the final database of each level, and fails if any of them is missing
or empty.

.. list-table::
   :header-rows: 1

   * - view
     - files of each level
     - made by
   * - GDS
     - ``LEVEL.gds``
     - the flow's GDS stage
   * - LEF abstract
     - ``LEVEL.lef``
     - ``flow/cardoon_tre/slice_abstract.tcl`` for the slice (the
       abstract that the top's floorplan reads) and
       ``flow/handoff/top_abstract.tcl`` for the top. Both keep the
       reserved M6 tracks free.
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - ``write_timing_model`` in one session a corner, on the extracted
       parasitics and the functional SDC without its driving cells
       (``flow/views.tcl``, ``flow/handoff/top_views.tcl``). The top's
       model times the slices through their own view of the same corner.
   * - netlist
     - ``LEVEL.v``
     - the final database, without taps and fill
   * - SPEF
     - ``LEVEL.spef``
     - the kit's one extraction rule set, which serves every corner
   * - SDC
     - ``LEVEL.MODE.CORNER.sdc``, modes ``func`` and ``shift``
     - ``flow/handoff/resolve_sdc.tcl``, described below

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C. The Liberty models are of the
functional mode and carry no power data. Every figure that involves the
SRAMs rests on their typical-only view and its 10% derate, so it is an
estimate.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The frozen constraint sets in ``constraints/`` count every port budget from
the mean clock arrival at the level's registers. When the flow or sign-off
reads them, sign-off's SDC procedure picks the register whose clock arrival lies
nearest that mean and names its clock pin as ``-reference_pin`` on each
port delay. The timer then counts a ``-max`` delay from that pin's late
clock arrival and a ``-min`` delay from its early one. An STA tool on
another machine has no such procedure, and a Liberty model has no internal
pins, so the hand-off copies write these arrivals in as numbers. The late
arrival is added to every ``-max`` input delay and taken from every
``-max`` output delay, and the early arrival is used in the same way for
``-min``. An output delay shrinks because the reference moves the edge at
which the data is required to a later time.

``flow/handoff/resolve_sdc.tcl`` does this in one session per mode and
corner, as sign-off times them, so that it finds the same reference
register. It reads the frozen SDC on the final database with its extracted
parasitics, takes the reference register from the constraints as the
timer holds them, and reads that register's clock arrival. The register,
its arrivals and the mean arrival are given in a comment where the frozen
set sourced the procedure. Each file is then read in plain OpenSTA on the
hand-off netlist and must give no warning. The figures differ by corner
and also by mode. On the top of run 27 the mean arrival of ``clk`` at SS
was 598.7 ps in ``func`` and 624.6 ps in ``shift``, because in ``shift``
OpenSTA carries no clock through the kit's ICG cells once ``scan_en`` is 1
by case analysis. The ``shift`` figure is then the mean over the 955
registers without a clock gate, against 12,821 registers in ``func``. Each
file carries the figures of its own mode.

For example, on the 4-stream slice of run 22, in ``func`` at SS, the
reference register was ``head_release[162]$_DFF_P_``, whose ``clk``
arrived 325.5 ps late and 280.2 ps early (the mean over all registers was
302.9 ps). So ``-max 195`` on ``rst_n`` became ``-max 520.5``, ``-max
370`` on the MAC outputs became ``-max 44.5``, and ``-min 0`` on the
outputs became ``-min -280.2``. Timed on that database, the hand-off copy
gave the same setup and hold slack as the frozen set, to within 0.05 ps, at
the seven ports that we compared (``in_ready``, ``mac_valid``,
``sts_late``, ``tb_ns[0]``, ``in_data[5]``, ``cfg_start[3]`` and
``mac_ready``).

These arrivals count the ``BUFx4`` driving cell that the SDC puts on
``clk``, as sign-off does. The slice's insertion delay that the top
balances against is measured without it, and was 278.6 ps at SS on the
same database.

Figures from the release run
----------------------------

These figures are to come from the 8-stream release run, which has not
been made. Until then the right column gives those of the slice's run 42
and the top's run 41 after its ECO timing pass, which are not signed off
at the top.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - runs 42 and 41
   * - slice outline (um)
     - to come
     - 123.984 x 155.52
   * - die outline (um)
     - to come
     - 317.088 x 336.96
   * - M9 supply pins, width, pitch and first ``VSS`` and ``VDD`` positions
       (um)
     - to come
     - 1.6 wide, 29 of each net 10.8 apart (pins from y = 1.071 to 335.889),
       first ``VSS`` at x = 4.28 and ``VDD`` at x = 7.48
   * - top's mean ``clk`` arrival at its registers, SS / TT / FF (ps)
     - to come
     - 645.4 / 478.4 / 383.6 (``func``)
   * - top's mean ``mgmt_clk`` arrival at its registers, SS / TT / FF (ps)
     - to come
     - 168.7 / 122.9 / 98.0 (``func``)
   * - slice's insertion delay from its ``clk`` pin, SS (ps)
     - to come
     - 327.8
   * - mean arrival at each slice's registers against the top's, SS (ps)
     - to come
     - +17.8, +15.1, +19.3 and +10.9 in flat timing
   * - worst register on a port path against its level's mean, top and
       slice (ps)
     - to come
     - top +154.8 (``cfg_speed[45]``, a listed miss), slice -41.7
   * - static IR drop, VDD / VSS, slice and top (%)
     - to come
     - slice 0.990 / 0.898, top 1.041 / 0.654
   * - power of one engine on the sustained workload, TT (mW)
     - to come
     - 169.4, each slice counted at its own 38.71

What was run
------------

``make handoff`` has been run only on the 4-stream final databases (slice
run 22, top run 27). It gave all 26 views, and every hand-off SDC read in
plain OpenSTA without a warning. The hand-off SDC was compared with the
frozen set by timing both on the same database only for the slice, in
``func`` at SS. On run 27 the top's SPEF names 16 nets of its ``scan_in``
port buffers that its netlist does not hold, the fault listed under the
top's parasitics in ``signoff/pending``, so the top's Liberty models and
SDC figures of that run leave those nets without parasitics. No view has
been built at 8 streams for the top. The slice's 13 views were built at 8
streams from run 42's final database (the signed-off slice), with the
slice's targets of ``make handoff`` alone, and each of its six SDC files
read in plain OpenSTA with the netlist and SPEF with no warning of its own
(the only warnings are the kit Liberty's). In ``func`` at SS the resolved
reference register is ``u_merge.g_level[0].release_time[191]`` at a mean
arrival of 360.9 ps. No view has been read by a chip flow.

The abstracts carry no antenna data, and there is no Liberty model of the
shift mode. For the shift mode the chip can time the hand-off netlist with
its SPEF and the ``shift`` SDC. Note that in OpenSTA, as said above, the
registers behind clock gates then have no clock, so their shift paths are
not timed, and ``check_setup -no_clock`` does not report them. A tool that
carries the clock through an ICG whose test enable is 1 will time them.
