Port slice budget
=================

The port slice is hardened once and placed four times, so one set of
constraints has to serve every copy. The set was derived from the slice
floorplan and the planned top floorplan before anything was routed,
rebudgeted once from flat timing across both levels, and then frozen. Both
steps were taken while the slice had 4 streams, a sizing that was later
found wrong (run record on sizing STREAMS). The frozen set stands unchanged
at the full size of 8 streams, and the release run must meet it in all four
instances. Figures that rest on the SRAM's typical-only view are estimates.

Outline
-------

The core is sized from the synthesized netlist at 54% utilization. Every
flop is counted as its scan twin (``SDFHx1`` for ``DFFHQNx1``), because the
swap happens right after the floorplan. The height is fixed at 155.52 um,
which is 18 times 8.64 um. That keeps the far row on the reserved M6 track
grid (8.64 um is the least common multiple of the 0.27 um row and the
0.192 um track period). The width follows from the area.

.. list-table:: Outline at 8 streams, slice floorplan at 78ec9de
   :header-rows: 1

   * - item
     - value
   * - synthesized cells (flops)
     - 33,081 (7,955)
   * - cell area with scan twins
     - 5,294.1 um2
   * - 17 SRAM macros, 8.36 x 33.6 um each
     - 4,775.2 um2
   * - core area at 54%
     - (5,294.1 + 4,775.2) / 0.54 = 18,647 um2
   * - core height, die height less 1.08 um a side
     - 155.52 - 2 x 1.08 = 153.36 um
   * - core width
     - 18,647 / 153.36 = 121.59 um
   * - die width, core plus 1.08 um a side, rounded up to 0.432 um
     - 123.984 um (core 121.824 um)
   * - utilization at the floorplan
     - 53.9%

The width step of 0.432 um is the least common multiple of the 0.054 um site
and the 0.048 um M5 pitch, so the mirrored copies keep their vertical tracks
and sites aligned. The width moves in steps of 0.432 um with the synthesized
area, and synthesis is not byte-stable from run to run, so the release run
gives the final outline. At 4 streams, where the budget below was derived,
the slice was 79.488 um wide with 9 macros.

Macros
------

From west to east the slice holds the logic region, the descriptor macro,
two column pairs of stream macros and a strip for the output buffer at the
MAC edge. A pair holds four streams, one to a macro row, so the macro
script places one pair for every four streams and finds the count from the
netlist.

.. list-table:: Macro columns at 8 streams, slice floorplan at 78ec9de (um)
   :header-rows: 1

   * - column
     - x of the lower left corner
     - orientation
     - contents
   * - descriptor
     - 42.984
     - R0, pins west
     - ``u_desc``, at mid-height beside the merge and release logic
   * - west pair, low
     - 53.352
     - MY, pins east
     - low halves of streams 0 to 3
   * - west pair, high
     - 75.762
     - R0, pins west
     - high halves of streams 0 to 3
   * - east pair, low
     - 86.130
     - MY, pins east
     - low halves of streams 4 to 7
   * - east pair, high
     - 108.540
     - R0, pins west
     - high halves of streams 4 to 7

Each pair leaves a 14.05 um channel between its columns, where each stream's
write register, read address and first read multiplexer sit in the macro row
of that stream. The pairs stand 2 um apart, and the west pair's read data
crosses the east pair on M5 and M6 above the macro obstruction. Rows are
33.6 um tall with 4.032 um gaps (a multiple of the 0.048 um M4 pitch, so
every macro pin lands on an M4 track), at y = 4.560, 42.144, 79.728 and
117.312 um, streams 0 and 4 at the bottom. The west logic region is 41.9 um
wide.

A halo of 1 um cuts the rows round every macro, so the 2 um gap west of the
descriptor macro and the gaps between macro rows hold no cells and keep
their M2 to M4 tracks for wires into the channels.

Clock
-----

.. list-table::
   :header-rows: 1

   * - item
     - func
     - shift
   * - ``clk`` period
     - 853 ps
     - 10,000 ps
   * - uncertainty, setup and hold
     - 26 ps, 8 ps
     - 26 ps, 8 ps
   * - on-chip variation
     - 5% early and late on cells and nets
     - same
   * - SRAM derate
     - 10% early and late on ``fakeregfile_128x64``
     - same
   * - ``scan_en``
     - 0 by case analysis
     - 1 by case analysis

Port delays count from the mean clock arrival at the slice registers
(``at_mean_arrival clk``), so the clock tree's insertion delay on either
side does not enter the split below.

Splitting a port path
---------------------

Every port but ``rst_n`` and ``mac_ready`` is registered on both sides.
A path runs from a top register, over a top wire, to the slice pin and on to
a slice register, and must fit 853 - 26 = 827 ps. We give the top its own
need ``T``, give the slice its need ``S``, and share the rest equally. The
input or output delay is then ``T + (827 - T - S) / 2``, rounded to 5 ps.

``T`` is estimated from the top floorplan. An input needs the top flop's
clock-to-output (75 ps for ``SDFHx1`` at SS with derate), one port buffer
(20 ps) and the top wire. An output needs the wire, the buffer and the top
flop's setup (35 ps). A buffered M4 or M5 wire costs about 0.5 ps/um at SS:
with the kit's 20 ohm/um and 0.19 fF/um and a ``BUFx4`` every 60 um, a
segment takes about 7 ps of wire, 6 ps of driver and 15 ps of buffer.

``S`` was measured on the placed 4-stream slice at SS (ideal clock,
placement parasitics) as 827 ps less the port's input or output delay and
its worst slack. Every port but ``rst_n`` and ``mac_ready`` is registered
beside its pin, so we expect about the same ``S`` at 8 streams, and the
release run's flat slack below is the check. The top's wire lengths do not
depend on the slice's width, because the pins lie on its spine and MAC
edges.

Wire lengths at the top use this outline, a spine 30 um wide and 8.64 um
between the rows. The spine-side pins are placed in three zones of the west
edge: ``in_*`` in the lower 40%, ``tb_ns``, ``clk`` and ``rst_n`` about
mid-height, and ``cfg_*``, ``sts_*`` and ``scan_*`` in the upper 40%.

* ``in_*``: from the port FIFOs at the south end of the spine to the near row,
  or from the link slices at mid-spine to the far row, at most 65 um up the
  edge and 15 um across half the spine. We take 90 um.
* ``tb_ns``: from the time base between the rows to mid-height of either row,
  77.8 + 4.3 + 15 = 97 um. The zone is centred on the edge so that both rows
  see the same length.
* ``cfg_*``, ``sts_*``, ``scan_*``: from the management logic at the north
  end of the spine to the near row's upper zone, about 62 + 8.6 + 155.5 + 15
  = 241 um.
* ``rst_n``: from the last top reset stage, placed beside the pin, 20 um.
* ``mac_*``: the die pins sit beside the MAC edge, 10 um.

.. list-table:: First port budgets, functional mode (ps)
   :header-rows: 1

   * - ports
     - direction
     - T
     - S
     - margin
     - delay
   * - ``rst_n``
     - in
     - 75 + 20 + 10 = 105
     - 538
     - 184
     - 195
   * - ``in_valid``, ``in_data``, ``in_last``, ``in_abort``
     - in
     - 75 + 20 + 45 = 140
     - 259
     - 428
     - 355
   * - ``tb_ns``
     - in
     - 75 + 20 + 50 = 145
     - 58
     - 624
     - 455
   * - ``cfg_enable``, ``cfg_speed``, ``cfg_start``
     - in
     - 75 + 20 + 120 = 215
     - 127
     - 485
     - 455
   * - ``scan_in``
     - in
     - 215
     - 145
     - 467
     - 450
   * - ``in_ready``
     - out
     - 45 + 20 + 35 = 100
     - 261
     - 466
     - 335
   * - ``sts_late``, ``sts_discard``
     - out
     - 120 + 20 + 35 = 175
     - 186
     - 466
     - 410
   * - ``scan_out``
     - out
     - 175
     - 285
     - 367
     - 360
   * - ``mac_ready``
     - in
     - 340 + 20 + 5 = 365
     - 360
     - 102
     - 370
   * - ``mac_valid``, ``mac_data``, ``mac_last``, ``mac_keep``
     - out
     - 340 + 20 + 5 = 365
     - 202
     - 260
     - 370

The MAC edge is the exception to the even split. Its outside share is fixed
by the specification's 340 ps at the die pin, and the top adds only a buffer
and a short wire, so the slice keeps the whole margin. ``mac_ready`` needs
it, because it advances the output stage in the same cycle through about ten
levels of logic.

``rst_n`` is also a fan-out path. The top registers it beside the pin, so its
top share is small and the slice gets 632 ps to reach every synchronous reset.

The minimum delays are 20 ps on inputs, the top flop's clock-to-output at FF,
and 0 ps on outputs, which leaves the top's own hold to the top.

Note that ``mac_ready`` has no top flop. It comes from the die pin, whose
minimum is 0 ps, through one buffer of about 10 ps at FF, so its 20 ps
minimum is more than the top can give while it also keeps the setup window
of 340 to 370 ps at SS. The top's sign-off misses hold at the four
``mac_ready`` pins by 6 to 18 ps at FF, and the miss stands in
``signoff/pending`` because the budgets are frozen (Top full-size record,
section Hold at mac_ready).

Drive and load
--------------

Every input, the clock included, is driven by ``BUFx4_ASAP7_75t_R``, and
every output sees 5 fF. The top reaches every slice pin through a port buffer
of its own, and 5 fF covers that buffer's input (about 0.5 fF) and 20 um of
wire (3.8 fF), which is the longest unbuffered stretch the top leaves at a
slice pin.

Shift mode
----------

In shift mode the chains run from ``scan_in`` through four chains of about
2,000 flops each at 8 streams to ``scan_out``. Every port gets 4,000 ps in
each direction, 40% of the 10 ns shift period, so a top chain segment of
any length in the die and the slice's own first and last stages both fit
with room to spare. The functional ports keep the same 4,000 ps so that no
register path is left untimed.

The 4-stream rebudget that froze the set
----------------------------------------

The one rebudget comes from the first flat timing across both levels
(``scripts/flat_timing.tcl``), run on the routed 4-stream slice with its
extracted parasitics and on the top after global route, whose parasitics are the
router's estimate because the top's detailed route had not finished. The
misses at the slice pins of every instance were these (SS setup, SS and FF
hold, ps):

.. list-table:: Flat slack at the slice ports that drove the change (4 streams)
   :header-rows: 1

   * - instance
     - ``cfg_*`` setup
     - ``scan_*`` setup
     - ``in_*`` hold SS / FF
   * - ``u_slice0``
     - +430.4
     - +90.8
     - +51.2 / +13.8
   * - ``u_slice1``
     - +393.8
     - +110.3
     - +112.2 / +41.0
   * - ``u_slice2``
     - -255.2
     - -230.4
     - -9.5 / -10.4
   * - ``u_slice3``
     - -168.2
     - -222.4
     - +16.5 / +1.6

The setup misses sit on the configuration inputs and the scan ports of the
two outer slices, whose nets are the spine's longest. The slice itself had
161.8 ps of setup slack on ``cfg_*``, 101.1 ps on ``scan_in`` and 294.4 ps on
``scan_out`` against the first budget (flow report on the final slice), so
part of that moves to the top side. The hold misses on ``in_*`` of
``u_slice2`` are the top's to mend, because the slice already meets its
20 ps hold budget by only a few ps at those pins.

.. list-table:: Budgets before and after (outside share, ps)
   :header-rows: 1

   * - port group
     - before
     - after
   * - ``cfg_enable``, ``cfg_speed``, ``cfg_start``, input
     - 455
     - 600
   * - ``scan_in``, input
     - 450
     - 520
   * - ``scan_out``, output
     - 360
     - 560
   * - every other port
     - unchanged
     - unchanged

``rst_n`` was checked again now that the top drives it from its reset
synchronizer rather than from a register beside the pin. The flat setup
slack at ``rst_n`` was +345.1 ps or more at every instance, so its 195 ps
stays. The set was then frozen, and all four instances must meet it at
every size. The flat run after the rebudget and its misses are in the
verification plan and the README.

Frozen set
----------

The frozen constraint set, ``constraints/port_slice.func.sdc`` and
``constraints/port_slice.shift.sdc``, gives these outside shares. Each
counts from the mean clock arrival at the slice's registers. The hand-off
copies write that arrival in as a number at each corner (Integration notes,
section Hand-off constraints).

.. list-table:: Frozen port delays (ps)
   :header-rows: 1

   * - ports
     - direction
     - func, max
     - func, min
     - shift, max and min
   * - ``rst_n``
     - in
     - 195
     - 20
     - 4,000 and 20
   * - ``in_valid``, ``in_data``, ``in_last``, ``in_abort``
     - in
     - 355
     - 20
     - 4,000 and 20
   * - ``tb_ns``
     - in
     - 455
     - 20
     - 4,000 and 20
   * - ``cfg_enable``, ``cfg_speed``, ``cfg_start``
     - in
     - 600
     - 20
     - 4,000 and 20
   * - ``scan_in``
     - in
     - 520
     - 20
     - 4,000 and 20
   * - ``mac_ready``
     - in
     - 370
     - 20
     - 4,000 and 20
   * - ``in_ready``
     - out
     - 335
     - 0
     - 4,000 and 0
   * - ``sts_late``, ``sts_discard``
     - out
     - 410
     - 0
     - 4,000 and 0
   * - ``scan_out``
     - out
     - 560
     - 0
     - 4,000 and 0
   * - ``mac_valid``, ``mac_data``, ``mac_last``, ``mac_keep``
     - out
     - 370
     - 0
     - 4,000 and 0

Flat slack on run 43
--------------------

``make flat-timing``'s script was run on run 43's final top and run 42's
slice, as on run 41 below; it is not the release run. Each cell gives setup
at SS, hold at SS and hold at FF in ``func``.

.. list-table:: Flat slack per instance and port group on run 43, func (ps)
   :header-rows: 1

   * - ports
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - ``rst_n``
     - +295.9 / +290.2 / +133.0
     - +301.8 / +284.7 / +114.3
     - +335.1 / +256.4 / +103.7
     - +469.8 / +127.4 / +47.0
   * - ``in_*``
     - +195.5 / +103.2 / +21.1
     - +239.2 / +62.2 / -11.1
     - +6.3 / +104.3 / +28.9
     - +10.6 / +112.5 / +39.9
   * - ``tb_ns``
     - +377.7 / +73.1 / +6.3
     - +386.5 / +85.8 / +3.2
     - +357.1 / +110.2 / +39.0
     - +357.6 / +97.0 / +29.5
   * - ``cfg_*``
     - +216.8 / +77.8 / +32.0
     - +425.3 / +36.3 / -5.8
     - +167.6 / +72.8 / +33.3
     - +326.7 / +34.0 / +6.8
   * - ``sts_*``
     - +494.2 / +67.7 / +8.5
     - +409.2 / +113.2 / +68.0
     - +493.1 / +96.9 / +24.6
     - +294.2 / +166.1 / +81.6
   * - ``mac_*``
     - -8.4 / -2.0 / -19.6
     - -6.0 / -3.9 / -34.6
     - -11.9 / +2.5 / -10.1
     - -8.9 / -1.7 / -14.5
   * - ``scan_*``
     - +98.7 / +49.7 / +6.2
     - +99.4 / +43.3 / -6.5
     - -1.0 / +107.6 / +74.1
     - -5.9 / +114.2 / +62.1

Against run 41, the scan inputs no longer miss setup: ``u_slice2``'s
``scan_*`` group, at -48.8 ps there, is at -1.0 ps, and ``u_slice3``'s at
-5.9 ps. The worst setup, -11.9 ps, is now at ``u_slice2``'s ``mac_*``,
and the worst hold, -34.6 ps at FF, at ``u_slice1``'s ``mac_*``, the
``mac_ready`` path that the top's own sign-off also finds (Top full-size
record, section Hold at mac_ready). Beside those, ``u_slice1`` misses hold
at FF at ``in_*`` (-11.1 ps), ``scan_*`` (-6.5 ps) and ``cfg_*`` (-5.8 ps),
which the top's sign-off on the slice's timing model passes. In ``shift``
the worst slack is +645.2 ps for setup and -17.7 ps at SS and -39.2 ps at
FF for hold, at ``mac_*``, with ``u_slice1``'s ``scan_*`` at -11.1 ps and
``cfg_*`` at -5.1 ps at FF. The slices' registers sit 0.2 to 7.4 ps after
the top's mean at SS (run 41: 10.9 to 19.3 ps).

Flat slack on run 41
--------------------

``make flat-timing``'s script was run on run 41's top after its ECO timing
pass and run 42's slice, the first flat timing at 8 streams. It is not the
release run, and its groups join inputs and outputs (``mac_*`` holds
``mac_ready`` and the MAC outputs, ``in_*`` holds ``in_ready``). Each cell
gives setup at SS, hold at SS and hold at FF in ``func``.

.. list-table:: Flat slack per instance and port group on run 41, func (ps)
   :header-rows: 1

   * - ports
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - ``rst_n``
     - +301.7 / +283.2 / +126.2
     - +303.0 / +282.4 / +124.5
     - +346.1 / +243.0 / +97.1
     - +458.7 / +134.0 / +50.7
   * - ``in_*``
     - +184.4 / +88.9 / +9.7
     - +236.8 / +58.5 / -2.5
     - +1.9 / +104.3 / +30.8
     - +6.0 / +103.9 / +37.2
   * - ``tb_ns``
     - +415.6 / +66.1 / +3.2
     - +398.6 / +77.2 / +10.4
     - +373.4 / +88.1 / +27.0
     - +365.8 / +103.1 / +32.7
   * - ``cfg_*``
     - +193.1 / +55.7 / +16.9
     - +338.5 / +23.1 / -1.9
     - +175.9 / +24.4 / +5.6
     - +321.0 / +45.5 / +11.9
   * - ``sts_*``
     - +522.5 / +66.7 / +5.4
     - +399.0 / +123.3 / +62.8
     - +479.2 / +103.8 / +27.1
     - +306.1 / +175.1 / +88.5
   * - ``mac_*``
     - -12.0 / -10.8 / -28.2
     - -12.3 / -10.4 / -27.3
     - -17.1 / -6.6 / -16.7
     - -18.5 / -3.6 / -16.5
   * - ``scan_*``
     - +99.9 / +34.8 / -3.5
     - +92.7 / +36.6 / -1.8
     - -48.8 / +107.1 / +77.6
     - +32.9 / +92.2 / +59.4

The worst setup, -48.8 ps at ``u_slice2``'s ``scan_*``, runs from the die
pin ``scan_in[8]`` through one top buffer and the slice's 250.9 ps hold
cell on its scan input to ``u_ingress.pin_data[64]``. The ``mac_*`` groups
miss both ways at every slice, as the top's own sign-off finds at
``mac_ready`` (Top full-size record, section Hold at mac_ready). In
``shift`` the worst slack is +656.4 ps for setup and -17.1 ps at SS and
-32.8 ps at FF for hold, again at ``mac_*``. The slices' registers sit
10.9 to 19.3 ps after the top's mean at SS.

Final flat slack
----------------

Run 52 (run 48's build at the RTL of d505340, its top through the ECO
passes again, the last at e7f7c4f) gives the flat slack at the slice ports
of every instance, from ``make flat-timing`` on the final netlists and
extracted parasitics of both levels. The script groups the ports by name, so
each group joins the inputs and outputs of its kind (``mac_*`` holds
``mac_ready`` and the MAC outputs, ``in_*`` holds ``in_ready``, ``scan_*``
the scan inputs and outputs). Each cell gives setup at SS, hold at SS and
hold at FF in ``func``.

.. list-table:: Final flat slack per instance and port group, func, run 52 (ps)
   :header-rows: 1

   * - ports
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - ``rst_n``
     - +156.6 / +394.7 / +215.5
     - +210.9 / +348.3 / +189.8
     - +383.6 / +205.6 / +112.1
     - +344.1 / +240.8 / +121.5
   * - ``in_*``
     - +255.9 / +49.6 / -0.8
     - +229.1 / +114.3 / +25.7
     - +9.5 / +86.6 / +13.9
     - +11.7 / +58.8 / -6.1
   * - ``tb_ns*``
     - +287.4 / +183.7 / +80.3
     - +298.4 / +188.1 / +82.9
     - +174.9 / +201.7 / +110.5
     - +155.2 / +198.0 / +106.7
   * - ``cfg_*``
     - +408.7 / +65.8 / +25.9
     - +425.7 / +57.5 / +18.1
     - +270.3 / +138.8 / +67.3
     - +208.6 / +221.6 / +114.9
   * - ``sts_*``
     - +473.9 / +41.7 / +4.7
     - +485.9 / +66.9 / +12.3
     - +414.1 / +113.1 / +27.9
     - +467.8 / +56.7 / +11.5
   * - ``mac_*``
     - -18.6 / -3.3 / -24.2
     - -10.9 / -11.9 / -32.1
     - -17.8 / -4.0 / -14.8
     - -21.3 / -0.1 / -16.3
   * - ``scan_*``
     - +100.0 / +63.3 / +11.0
     - +106.4 / +52.8 / +0.3
     - -33.3 / +187.3 / +105.6
     - -21.6 / +90.4 / +43.0

Flat timing fails in ``func``: setup -33.3 ps at SS at ``u_slice2``'s
``scan_*`` (release run, run 44: -48.4 ps), with ``u_slice3``'s ``scan_*``
at -21.6 ps, and hold -11.9 ps at SS and -32.1 ps at FF. Every ``mac_*``
group misses setup (-10.9 to -21.3 ps) and hold at FF (-14.8 to -32.1 ps),
as the top's own sign-off finds at ``mac_ready`` (Top full-size record,
section Hold at mac_ready). ``u_slice3``'s ``in_*`` misses hold at FF by
6.1 ps and ``u_slice0``'s by 0.8 ps. The slices' registers sit 19.8 to
31.4 ps after the top's mean at SS. In ``shift`` the worst slack is
+634.8 ps for setup and -2.4 ps at SS and -17.9 ps at FF for hold, at
``mac_*``, with the same two ``in_*`` groups under at FF.


What is not covered
-------------------

``S`` was measured before the clock tree and routing, with an ideal clock,
on the 4-stream slice. The top's ``T`` rested on the planned top floorplan.
The rebudget rests on the top's global-route estimate, not on its extracted
parasitics, and on the 4-stream slice. At 8 streams the flat timing above is
that of run 41 and the final flat slack of run 52.

In ``shift`` the timer carries no clock through the kit's ICG cells once
``scan_en`` is 1 by case analysis. On the 4-stream slice of run 22 only 656
of its 5,500 registers have a clock arrival in ``shift``, so the shift
budgets above are timed only at the registers without a clock gate.
