Read path from sixteen data macros (run 29)
===========================================

Run 29 is the first port slice at full size: 8 streams, 17 macros, the
128-bit read path from sixteen data macros to the MAC edge, with every
third M6 track reserved. It was built by ``make port_slice-final`` on 8
threads from the RTL of 78ec9de and the synthesis that sorts its wires
(9d09fe3).

Floorplan
---------

The outline follows from the synthesized area at 54% utilization as before:
123.984 x 155.52 um (19,282 um2, against the limit of 20,300). The macro
script places two column pairs, streams 0 to 3 in the west pair and 4 to 7
in the east pair, with the descriptor macro west of them.

.. list-table:: Macro columns (lower left, um)
   :header-rows: 1

   * - column
     - orientation
     - x
   * - west pair, low halves
     - MY
     - 53.352
   * - west pair, high halves
     - R0
     - 75.762
   * - east pair, low halves
     - MY
     - 86.130
   * - east pair, high halves
     - R0
     - 108.540

The macro rows start at y = 4.560, 42.144, 79.728 and 117.312 um, and the
descriptor macro stands at 42.984, 60.960. Placement gave 32,821 cells at
54.9% with +12.0 ps of setup slack at SS on an ideal clock.

Clock gates between macro rows
------------------------------

The first clock tree failed at global route. Before repair the global
route's estimate read -299.7 ps of hold at FF, at
``u_read_path.entry[289]``. The path showed a branch of the tree arriving
at a leaf buffer with 324 ps of slew::

   clknet_1_0__leaf_clk global route wire length: 303.81um
     M2 25.08  M3 45.60  M4 41.61  M5 125.97  M6 65.55
   clkbuf_leaf_15_clk  A ^ -> Y ^  input_net_transition = 324.31

The leaf buffer and the read-path clock gates that it drives stood in the
4 um gap between two macro rows of the east pair's R0 column, where the
floorplan had left short cell rows. The net from the branch 50 um away
could reach that gap only over the macros, on M5 and on the free two thirds
of M6, so it took 304 um where the placement estimate had counted a direct
wire. The macro script now cuts the cell rows inside every stream column,
so nothing is placed between or beside the macros of a column.

Read-path entry clocks
----------------------

With the columns free of cells, the global route's estimate still read
-157.6 ps of hold before repair (``u_read_path.entry[846]``, at its scan
input), 1,364 endpoints in all. The output buffer's 888 entry registers
spread over x = 98.7 to 121.2 um and the whole height, on both sides of the
east pair's R0 column, and each entry's gated clock tree crosses that column
several times. One group buffer's input net read 138.5 ps of delay at FF.
The repair at global route put in 1,458 hold buffers (457 at 4 streams) in
about 40 minutes. Legal placement then moved cells up to 20.5 um (7% more
wire), and the incremental route that followed had not ended an hour later,
so the stage was stopped. Hold repair now waits for the routed ECO, as at
the top, and run 29 is the route without it.

The clock tree itself was not changed for this in run 29. One remedy was tried on the
tree stage alone and not kept: moving every tree buffer whose loads are all
tree buffers or gates to their centre (73 buffers moved). Its global route,
before the chains were stitched again and before any repair, still read
-168.2 ps of hold at SS on an entry register's scan input, with the entry
trees' stages at 50 to 84 ps each. That figure is not directly comparable
with the one above, which was taken after the tree stage's repair, and the
trial went no further. The remedy that the figures point to is a placement
region for the output buffer's entry registers east of the last macro
column, with the MAC-edge strip widened from 6 um to about 12 um within the
area limit; it has not been tried.

Global route
------------

The global route of run 29 has no overflow.

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - M2
     - 41.4%
   * - M3
     - 52.6%
   * - M4
     - 25.5%
   * - M5
     - 29.9%
   * - M6
     - 14.7%

Detailed route
--------------

The detailed route (6 threads) ended with no violation after four
iterations (8,312, 4,171, 639, 18, 0) in 41 minutes. On the flow's own
extraction, before the ECO, the read path has room at SS: the worst path
from a data macro to its read register has +440.9 ps, the worst through the
read path +4.0 ps (at the output gate's enable, from ``mac_ready``) and
+42.5 ps at a register, and the worst ``mac_data`` output +93.8 ps.

.. list-table:: Routed slice, flow report before the ECO
   :header-rows: 1

   * - figure
     - value
   * - cells (taps and fill aside)
     - 40,542, of them 10,377 buffers
   * - utilization
     - 59.3%
   * - setup at SS
     - -0.1 ps (one endpoint, ``mac_ready`` to the output gate)
   * - hold at SS, TT, FF
     - -124.7, -132.8, -136.7 ps
   * - register clock latency at SS
     - 139.3 to 557.8 ps
   * - SLVT share
     - 12.6%

The spread of the clock latency is the read path's gated trees again: the
``mac_*`` registers are clocked up to 557.8 ps after the clock pin and the
rescaler's as early as 139.3 ps, where the 4-stream slice stayed within its
38.4 ps of port-register skew. That is the next work on the slice, ahead of
its sign-off run.

One remedy was tried and not kept. Each clock gate was moved to the centre
of the registers that it clocks before the tree was built (54 gates moved
more than 15 um). Its global route read -158.8 ps of hold at SS and -159.8
ps at FF before repair, against -128.6 and -157.6 ps without the move, so
the gates' places are not the cause.

.. figure:: ../doc/images/port_slice_routed.png

   The routed slice of run 29, drawn by ``flow/image.py`` from its DEF: M5
   in blue and M6 in green over the cell outlines, the four stream columns
   and the descriptor macro by their M4 obstruction. The read data crosses
   the east pair on M5 and M6 to the MAC edge on the right.

ECO
---

The ECO on run 29's route read setup -0.1 ps at SS, hold -136.7 ps at FF
and 106 slew or capacitance misses on the flow's extraction. Its hold
repair put in 3,000 buffers (hold +10.0 ps on its estimate), and 5,133 nets
were routed again. The first route stopped on DRT-1231 at two scan inputs
beside new buffers (``u_desc.entry1[334]/SI``, ``u_read_path.entry[434]/SI``).
The ECO now routes those nets again and retries. The second attempt
converged slowly around the new buffers: 15,100, 4,086, 3,572, 3,168 and
3,126 violations in its first five iterations, and it was still routing
when this record was written, so the slice's final database, views and
sign-off run are not yet there. Three thousand hold buffers in the read
path's channels are more than the route absorbs; the entry clocks above are
their cause, and mending those comes before another ECO.

Wider MAC-edge strip (run 31)
-----------------------------

Run 31 took the remedy above: the strip between the east pair's R0 column
and the MAC edge went from 6 to 12 um, the macros 6 um west, the outline
unchanged. It also stitched the scan chains again in the tree's order
(flow/scan.py, the hold-buffer record's cause). Placement, tree stage and
repair ran from run 29's synthesis in a build folder of their own on 6
threads.

At the tree stage the output registers' gated tree stayed in the strip:
all 32 of its buffers stood at x = 116.6 to 122.1 um, where run 29's route
had four of them at x = 71.8 to 95.7 um. Before the tree stage's repair,
hold read -37.9 ps at SS and -39.8 ps at FF on the placement estimate (run
29: -71.5 and -46.0 ps), and the repair put in 4,919 hold buffers (5,137).

The global route then read far worse than the placement estimate: setup
-240.4 ps at SS (TNS -5,677.4) and hold -114.2 ps at SS and -118.5 ps at FF
before any repair, against -53.4 and -156.8 ps on run 29's tree-stage
database routed the same way. The worst path starts at an ingress register
whose clock reaches its gate through ``clknet_1_0__leaf_clk``: a net of the
tree above the clock gates with 8 loads over 149 um (x = 21.6 to 118.0 um),
75.1 fF at SS and 271.8 ps from its driver to the next buffer's output. On
M4 and M5 at about 20 ohm a micron, a clock net of that length costs that
much whatever the route, and the tree builder made it so on run 31's
placement and not on run 29's. A trial of the builder's
``-distance_between_buffers`` (50 and 100 um) barely changed the tree (127
and 123 buffers in the first four nets' trees, against 131) and was stopped
before its route. The strip went back to 6 um, and run 31
ended at global route.

Two findings of run 31 stay in the flow. The repair at global route is
slow because the global router was timing-driven: with parasitics loaded,
its slack estimate ran the timing engine in every maze round
(``FastRouteCore::CalculatePartialSlack`` under ``mazeRouteMSMD``, read
from the running process). The incremental route of 613 slew buffers had
not ended after 35 minutes, and run 29's global-route stage took 58
minutes. The stage's incremental routes are no longer timing-driven
(``-critical_nets_percentage 0``), while its first route still is. Run
again on run 29's tree-stage database, the stage then took 713 seconds and
ended on the same figures as run 29 (setup +7.0 ps at SS, hold -128.6 ps at
SS and -157.6 ps at FF). With the first route not timing-driven either, the
stage took 682 seconds but ended at -264.8 ps of hold at SS, so that route
keeps the default. The ECO's route is not timing-driven: with the
extraction loaded, its route of the whole slice was still in the router's
slack estimate after 17 minutes. And the slice's chains now follow the
tree.

ECO with the whole slice routed again (runs 33 and 34)
------------------------------------------------------

Run 33 is the ECO on run 29's route with ``eco_full_route``, on 6 threads.
As before, it read setup -0.1 ps at SS, hold -136.7 ps at FF and 106 slew
or capacitance misses on the flow's extraction, repaired slew with 38
buffers and 25 split buffers, and put in 3,000 hold buffers. It then
destroyed the wires of 37,571 nets and kept those of 1,490 clock nets, and
routed globally with 20 congestion rounds, the top's number. That left
1,313 gcells over capacity, all at x = 50 to 124 um and most across the
east macro pair (x = 80 to 120 um), horizontal congestion where only M6 runs
horizontally over the macros. Of the nets named there, 4,775 are repair
and hold buffers' nets and 5,090 unnamed logic nets; of the named ones,
stream 5's macro data (``high_data``, ``chunk_data``, ``low_data``: 765)
lead. The detailed router ran its
10 iterations after the first: 13,312, 1,547, 1,003, 747, 730, 722, 717,
711, 701, 647 and 329 violations (141 of the last M6 shorts), in 97
minutes for the whole ECO.

The flow's report on run 33's final database read setup -908.6 ps at SS
(TNS -37,259.4) and hold -31.4 ps at SS, and slews up to 2,153.5 ps. The
router had sent nets round the overflow: ``g_stream[5].u_fifo.chunk_data[90]``
runs 17 um between its two pins and carries 79.2 fF of wire, about 400 um.
Run 33 was discarded, and the ECO's global route has 100 congestion rounds
again (the stage's own number). Run 34 repeats run 33 with them; it was
routing when this record was written.

The cause under both is the number of hold buffers. The tree stage's
repair puts about 5,000 into the slice, most of them on SRAM write data
(Hold buffers record), and the ECO 3,000 more where the read path's clock
arrives up to 558 ps late. Until the read path's gated trees are built
short, on the 6 um strip, those buffers crowd the channel between the east
pair's columns.

Repeaters above the clock gates (run 35, a trial)
-------------------------------------------------

Run 35 went back to run 31's placement (12 um strip) and added one step to
the tree stage, in a build folder of its own: every clock net whose loads
are all tree buffers or clock gates got repeaters (BUFx8) towards each load
more than 40 um from its driver, so that no stretch is longer than 40 um.
That put 34 repeaters on the 504 such nets. The tree stage's repair then
put in 4,895 hold buffers (run 31: 4,919).

Routed globally the same way as run 31's tree-stage database (one route,
no repair), it read:

.. list-table:: Global route on the tree-stage database, before repair
   :header-rows: 1

   * - run
     - setup at SS (ps)
     - TNS (ps)
     - hold at SS, FF (ps)
   * - 29 (6 um strip)
     - -53.4
     - -151.3
     - -156.8, -169.6
   * - 31 (12 um strip)
     - -340.0
     - -14,927.7
     - -304.9, -282.5
   * - 35 (12 um strip, repeaters)
     - -162.1
     - -16,650.6
     - -70.8, -64.4

With the repeaters, hold before repair is less than half of run 29's, and
the worst hold is at stream 0's chunk registers (-64.4 ps at FF) rather than
in the read path. The step is in ``flow/clock_tree.tcl`` behind the
settings ``cts_hop_um`` (40) and ``cts_hop_buffer`` (BUFx8), which the
slice's settings do not set, with the strip at 12 um. Setup is worse than run 29's: the worst paths end at
the descriptor's clock gates (``u_desc.g_head[4].u_entry1_gate.u_icg/ENA``),
whose clock pin sees the edge at 263 ps while the launching register's
comes at 441 ps behind the register tree's five delay buffers, and the
descriptor's ``head_release`` registers carry most of the TNS.

The trial then went on through the global-route stage and detailed route
(4 threads for the tree stage, 6 for the routing stages). The first route needed 21
congestion rounds to clear its overflow (8 minutes), and repair_design put
742 buffers on 290 nets (run 29: 516 on 213). After that repair's
incremental route, setup repair began at -927.9 ps at SS
(``u_ingress.room_q``) and ended at -269.5 ps; the stage closed at setup
-293.6 ps at SS (TNS -869.2), hold -532.4 ps at SS and -513.7 ps at FF, and
320 slew violations, in 1,814 s. The detailed route ended with no violation
(2,969 s). The flow's report on its extraction read:

- setup -167.7 ps at SS (TNS -267.9), hold -420.0 ps at SS and -389.3 ps
  at FF;
- clock latency from 157.4 to 815.9 ps: stream 1's chunk tree root
  (``clkbuf_0_g_stream[1].u_fifo.chunk_clk``) drives 77.7 fF of routed
  wire, and its net to one branch takes 400.7 ps at SS;
- slews up to 1,548.7 ps (stream 4's ``chunk_data[120]``).

The 12 um strip leaves the logic too little room: the router detours even
clock nets, and the tree that the repeaters built at the tree stage is lost
at routing. Run 35 was discarded; the strip stays at 6 um and the
repeaters off.


ECO with delay cells, in three rounds (run 36)
----------------------------------------------

Run 36 is the slice's ECO on run 29's route (flow at 7daec52, so with the
scan restitch by location, before the tree-order restitch of a88e9ca),
in a build folder of its own. Its hold repair may use the kit's delay
cells HB1xp67 to HB4xp67 (``eco_hold_cells``), which the platform's
``*xp*`` pattern bars everywhere else, and the ECO runs in rounds, each on
its input's own extraction.

Round 1 (flow at 41d39af, 8 threads, 3,553 s) started from setup -0.1 ps
at SS, hold -124.7 ps at SS and -136.7 ps at FF, and 106 slew or
capacitance violations. Hold repair put in 1,432 buffers and delay cells
(+1.3% area) where buffers alone had taken 3,000 (+2.0%, run 33). The whole
slice was routed again (37,571 nets; 1,490 clock nets kept their wires):
the global route wrote no congestion report, and the detailed router went
from 9,298 violations to 672, 326, 20 and 0. The flow's report on its
extraction read setup -278.2 ps at SS (TNS -3,578.6), hold +11.3 ps at SS,
+2.6 at TT and -16.1 at FF: the route had again sent a few nets round the
east pair, the worst stream 7's ``read_data[56]`` output, 58.8 fF and
777.9 ps of slew.

Round 2 (the two-round flow of f16d218, 8 threads, 1,339 s) put 52 repair
buffers and 65 split buffers on the slow nets, resized 43 cells for setup,
added 88 hold cells, and routed again only the 454 nets that it had
touched (3,221, 92, 36 and 0 violations). Setup was then -121.8 ps at SS
(TNS -435.9) at six read-path entry registers, all behind stream 0's
``read_data[103]``: the path ran through three HB4xp67 cells from round 1
and through repair buffers whose new nets the incremental route had
detoured. Hold +10.2, +17.1 and +6.6 ps.

Round 3 (flow at 1a02513, 6 threads, 1,533 s) changed two cells' flavour
for setup, added 15 hold cells and routed 34 nets again (128, 1, 1 and 0
violations). The flow's report on the final database and its extraction:

.. list-table:: Run 36, final slice (flow report, extraction of 6_final)
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - SS
     - +6.8
     - +10.2
   * - TT
     - +104.3
     - +17.1
   * - FF
     - +131.2
     - +9.9

No slew or capacitance violation is left; the slice has 42,258 cells (taps
and fill aside), 5,229 of them SLVT (12.4%), at 60.2% utilization.

.. figure:: ../doc/images/port_slice_final.png
   :width: 480

   Run 36's final slice, M5 and M6 (drawn by ``flow/image.py`` from the
   final DEF in ``make port_slice-final``).

Run 37 took the committed flow with the tree-order restitch from run 29's
tree (6 threads). Its tree stage put in 4,413 hold buffers (run 29: 5,137),
but its route read hold -173.7 ps at SS and -153.1 at FF (run 29: -124.7
and -136.7) and setup -36.0 ps, and its first ECO round put in 2,330 hold
cells (run 36: 1,432). It was stopped during that round's route, to leave
memory to the top's ECO and run 36, so it has no final figure; run 36's
slice, whose scan chains are stitched by location, is the one that the top
uses.

Sign-off of run 36's slice
--------------------------

``signoff run signoff/port_slice.toml -j 6 --record`` (signoff 1.6d) on run
36's final database, GDS and views, with the flow at 1a02513: SIGNOFF FAIL,
27 checks passed and one failed, clocks. Setup +6.8 ps and hold +8.2 ps,
37,222 timed endpoints, power 38.7 mW, drc passed (42 of the die's 208
windows), lvs, equiv, gatesim and mutants passed. The figures are in
``runs/signoff.csv``. The clocks check failed on two items:

- port skew: ``mac_data[112]`` at 469.1 ps against the port registers'
  mean of 335.2 ps at SS (134 ps, at most 42.65), 128 of 421 port registers
  over; at TT and FF 60 of 421 over;
- clock slew: one pin over 60 ps at TT, 129.1 ps at stream 5's
  ``chunk_data[34]``.

The late port registers are the MAC outputs in the slice's north half. A
read of the final database at SS (OpenSTA on the final extraction): the
output registers' clock gate sends its edge out at 204.0 ps and its tree's
first buffer at 243.5 ps; the two south branches' buffers stand beside the
MAC edge (x = 118.5 um) and give their registers 319 to 356 ps, while the two
north branches' buffers were legalized 45 um west (x = 73.7 um), reach 332
to 334 ps, and lead through further buffers that stand 15 to 57 um from
their loads to registers at 421 to 501 ps. Moving those registers' clock
alone to the mean would cost the paths from the read path's entry
registers (445 to 455 ps) about as much setup as it gave: the read path's
own trees are late together with it. The repair is at the tree stage (the
read path's gated trees built short beside the MAC edge), not in the ECO,
and run 36 does not have it (run 39 below).

The output registers' tree at the tree stage (run 39)
-----------------------------------------------------

The north branches' buffers were not moved by legalization: with every
clock buffer held in place while the logic was legalized around it, the
tree builder's own result still had the gated tree's second level at x =
66.9 and 67.8 um, beside two of the builder's dummy loads, 45 um west of
all their loads. Run 39 (the committed flow with the tree-order restitch,
from run 29's placement, 4 threads, in a build folder of its own) adds two
steps to the tree stage, in ``flow/clock_place.tcl``: bottom-up, each clock
buffer more than 20 um from its loads' centre moves to that centre (67 of
1,385), and every clock buffer is then placed on the nearest free legal
site and held FIRM while the logic is legalized (48 ended more than ten
rows from where they stood). The second level now stands at (121.5, 112.0)
and (106.4, 124.2) um.

The tree stage's repair put in 4,711 hold buffers (run 29: 5,137; run 37,
the restitch alone: 4,413). The global-route stage ended at setup +6.4 ps
at SS, hold -139.0 ps at SS and -83.1 ps at FF, with 187 slew violations
(run 29: +7.0, -128.6 and -157.6). On a fresh global route of each stage's
database (OpenSTA at SS on the router's estimate), the output registers'
leaf buffers gave:

.. list-table:: Output registers' tree at global route, SS
   :header-rows: 1

   * - run
     - clock gate's input (ps)
     - leaves, earliest to latest (ps)
     - spread (ps)
   * - 29
     - 235.3
     - 384.9 to 583.2
     - 198.3
   * - 39
     - 255.9
     - 407.0 to 454.2
     - 47.2

The whole tree arrives about 20 ps later in run 39. The slice's settings
turn both steps on (``cts_place_first``, ``cts_relocate_um``).

Run 39 then went through detailed route (6 threads, 0 violations). The
flow's report on its extraction read setup +6.1 ps at SS, hold -151.2 ps at
SS, -108.4 at TT and -89.5 at FF (run 29's route: -0.1, -124.7, -132.8 and
-136.7), with clock latencies from 157.1 to 563.7 ps (the latest at stream
4's ``chunk_data[121]``). On that extraction at SS the output registers'
leaf buffers gave 349.8 to 395.0 ps (45.2 ps of spread), where run 36's
final slice gave 319 to 501. Its first ECO round (8 threads) put in 1,031
hold cells (run 36: 1,432) and routed the whole slice again to no
violation; the flow's report on that round read setup -101.0 ps at SS (TNS
-586.6, 18 endpoints) and hold +22.9, +12.8 and -1.0 ps at SS, TT and FF
(run 36's first round: -278.2 ps, and hold -16.1 ps at FF).

The worst setup path after round 1 ran from ``g_stream[0].u_fifo.write_data[116]``
to the chunk registers of streams 3 and 6, through two HB4xp67 delay cells
on the shared trunk (138 and 157 ps) and a BUFx2 driving 46.3 fF at 306.8 ps
of slew. Round 2 (8 threads, 2,865 s) mended the slew (38 buffers, 56 split
buffers), brought setup to +2.5 ps on its estimate by resizing 13 cells, and
put in 83 hold cells. Its incremental route ended at 29 violations, and its
report read setup -49.7 ps at SS: a new HB4xp67 on the same trunk. Round 3
(1,393 s) resized 3 cells, added 3 hold cells and routed to no violation.

.. list-table:: Run 39's ECO rounds, flow report on each round's extraction
   :header-rows: 1

   * - round
     - hold cells
     - setup at SS (ps)
     - hold at SS, TT, FF (ps)
     - router violations
   * - 1
     - 1,031
     - -101.0
     - +22.9, +12.8, -1.0
     - 0
   * - 2
     - 83
     - -49.7
     - +23.5, +16.5, +9.3
     - 29
   * - 3 (final)
     - 3
     - +0.3
     - +23.5, +16.5, +10.1
     - 0

Sign-off of run 39's slice
--------------------------

``signoff run signoff/port_slice.toml -j 6 --record`` (signoff 1.6d, flow at
cc7b90f, which is run 39's flow for the slice) gave SIGNOFF OPEN: 27 checks
passed and clocks is open on its pending row. Setup +0.3 ps and hold +9.7 ps
over SS, TT and FF (37,222 endpoints), power 38.7 mW, drc, lvs, routing,
electrical, equiv, gatesim and mutants pass. The clocks check now fails on
one register, where run 36 had 128::

    fail port_skew/func/SS/clk: 0.051154 ns (at most 0.04265), u_rescale.m1_row[0][36]$_DFF_P_/CLK at 0.3097, mean 0.3608; 1 of 425 port registers over

The clock slew item passes. The north MAC output registers are within the
limit, and the only miss is a register that is early, not late.

Port register balance in the last ECO round (run 42)
----------------------------------------------------

The top's tree stage already moves a port register that is far from the
mean to a nearby leaf of the same clock source. That step now lives in
``flow/port_clocks.tcl`` for both levels, and the slice's third ECO round
runs it before its repair, with a tolerance of 35 ps and a reach of 40 um
(``eco_port_register_rounds``), routing the two clock nets again with the
nets it touches. Run 42 is run 39's first two rounds with round 3 made
again by the committed flow. It moved ``u_rescale.m1_row[0][36]`` from
-51.1 to -16.5 ps from the mean on the round's estimate. The 72 start and
speed registers of ``u_rescale`` sit at -40.3 to -41.5 ps, just inside the
limit, and no leaf within reach is nearer the mean, so they stay.

Round 3 of run 42 (8 threads, 1,527 s) also resized 3 cells and added 3
hold cells, and routed to no violation. The flow's report on its final
database reads setup +0.3 ps at SS and hold +23.5, +16.5 and +10.1 ps at SS,
TT and FF, with 41,417 cells.

Sign-off of run 42's slice
--------------------------

The first sign-off run on run 42 (signoff 1.6d, flow at 4171faf) passed
every item of the clocks check and failed only on the pending row, which
asked to be removed. With the row removed, ``signoff run
signoff/port_slice.toml -j 6 --record`` gave::

    SIGNOFF PASS port_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Slice sign-off at full size
   :header-rows: 1

   * - figure
     - run 36
     - run 39
     - run 42
   * - verdict
     - FAIL (clocks)
     - OPEN (clocks)
     - PASS
   * - port skew at SS (ps, at most 42.65)
     - 134
     - 51.2
     - 41.7
   * - port registers over
     - 128 of 421
     - 1 of 425
     - 0 of 425
   * - worst clock slew at TT (ps, at most 60)
     - 129.1
     - passed, figure not read
     - 46.3
   * - setup, hold over SS, TT, FF (ps)
     - +6.8, +8.2
     - +0.3, +9.7
     - +0.3, +9.7
   * - static IR drop (at most 1%)
     - 0.77%
     - passed, figure not read
     - 0.99% (VDD)
   * - power at TT (mW)
     - 38.7
     - 38.7
     - 38.7

Two margins are thin. The port skew passes by 0.95 ps, set by the 72
start and speed registers of ``u_rescale`` (``start_q[5]`` at 319.1 ps
against a mean of 360.9 ps at SS), which the ECO left where they were since
no leaf within reach is nearer the mean. The IR drop passes by 0.01% of the
supply, at the clock root buffer ``clkbuf_0_clk`` at (63.4, 83.4) um,
where run 36's tree, built without the clock placement steps, read 0.77%.
Both are limits of the specification that the slice meets, with no room
for a later change to the tree. The two mutants that survive are the ones
of run 36 (the Verification document gives why the bench cannot catch
them and what does).
