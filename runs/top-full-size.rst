Top at full size (run 30)
=========================

Run 30 is the top on the 8-stream slice: a 317.088 x 336.96 um die with the
new grid and a tree stage that builds the clock tree to the slew and skew
targets before routing. The slice's routed views were not ready, so the
tree and the repairs ran on views written from run 29's tree-stage
database on its placement estimate (mean register arrival 288.5 ps at SS,
171.7 ps at FF). The flow was at cb20370 and the top's scan restitch at
the commit after it. It was built by ``make cardoon_tre-route`` on 6
threads.

Grid
----

The slice's supply pins are single M6 tracks, 32 nm wide, and sign-off
draws a slice's current at one point of each. With M7 every 10.8 um the
path along those pins held most of the drop (Top ECO record, section IR
drop). The grid stage now lays M7 every 1.08 um over the slices and M8 and
M9 every 10.8 um. We judged the grid with OpenROAD's PSM on the placed
database before routing, with sign-off's layer resistances, 45 mW drawn by
each slice (an estimate: the 4-stream slice drew 23.7 mW, 18.7 of it in its
9 macros) and 0.5 uW by each top cell.

.. list-table:: PSM estimate, worst node
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - M7 10.8 um, M8 and M9 21.6 um (4-stream grid)
     - 39.3 mV at a slice
     - 28.6 mV at a slice
   * - M7 2.16 um over the slices
     - 12.6 mV
     - 19.1 mV
   * - M7 2.16 um over the slices, M8 10.8 um
     - 7.1 mV
     - 13.5 mV
   * - M7 1.08 um over the slices, M8 and M9 10.8 um (kept)
     - 8.5 mV
     - 5.3 mV
   * - same, top cells
     - 5.0 mV
     - 3.5 mV

The first placement on the new grid put the cells of the MAC-edge row
strips 458 mV down. Those strips are 2.16 um wide, no M7 strap fell inside
them, and their rails reached the grid only through 80 um of M5. The grid
stage now takes the first M5 and M7 offsets that put a whole strap pair in
every narrow strip, and the old script's connectivity check (PSM-0069) on
the new die passes. Sign-off's ir check has not been run on this grid.

Tree stage
----------

The tree stage now splits every clock net over 45 ps at SS on the placement
estimate, as the ECO used to after routing, and then balances the slices on
the split tree. Two faults showed in the first trials. Splitting the slice
feeds as well put repeaters every 30 um along them, the far slices' pins
were clocked 540 ps after the clock pin, and the register tree had to wait
860 ps for them; the feeds are now left out of the split. With the splits
the register of ``s_axis_credit[3]`` sat at the end of a chain of group
buffers, 107 ps after the mean; the stage now moves a port register that
is over 25 ps from the mean to a leaf of the same clock source within 80
um, if that leaf is within 25 ps and nearer by half of it.

.. list-table:: Tree stage of run 30, SS
   :header-rows: 1

   * - figure
     - value
   * - clock nets split, group buffers, repeaters
     - 182, 142, 206
   * - port registers moved to a nearer leaf
     - 19
   * - top registers' mean arrival
     - 597.7 ps
   * - slice clock pins (target 309.2 ps)
     - 302.6 to 322.5 ps
   * - clock nets over 45 ps after legal placement
     - 61, none over 60
   * - hold buffers of the repair step
     - 6,256

Route
-----

Global route left 201 gcells over by one or two tracks (M3, M5 and M7 in
the spine above the far link slices), and the detailed route cleared them:
18,744, 2,856, 2,214, 98, 5, 5 and 0 violations in 90 minutes.

.. list-table:: Routed top before the ECO, flow extraction
   :header-rows: 1

   * - figure
     - value
   * - setup at SS
     - -64.9 ps (TNS -782.9 ps)
   * - hold at SS, FF
     - -7.0, -13.4 ps
   * - slew or capacitance violations
     - 44
   * - worst port register from the mean
     - +32.4 ps at SS, +20.8 ps at FF (none over 42.65)
   * - clock nets over 60 ps at SS
     - 7, worst 99.2 ps

The port register figure was read with OpenSTA on the routed database and
its extraction, at each port register's clock pin against the mean of the
clock's registers; it is not sign-off's reading. Four of the seven slow
clock nets are leaves that took moved port registers, and their loads now
lie 63 to 95 um from their drivers, so the 80 um reach made them long. The ECO splits nets over the limit after
routing, which can move those registers again; a shorter reach with a
buffer of its own for a far register would avoid it. The ECO, on the
slice's routed views, and the sign-off run have not been run.

ECO structure pass
------------------

The structure pass ran on the slice's tree-stage views. It put a buffer at
each of the 8 inputs that reach only slice pins, split the 5 clock nets
over 60 ps at SS (7 group buffers, 10 repeaters) and 28 nets of slow loads
(27 buffers), and routed 2,557 nets again, 195 of them on new or changed
cells. Its first route reached 576 violations after two iterations and then
stopped on DRT-1231 at a scan enable pin (``u_ingress.u_input.skid_data[506]/SE``);
the retry was routing when this record was written, and it was stopped.
Its first iterations had taken 33 and 31 minutes each, as long as those of
the first route of the whole top.

Run 32 repeated the structure pass with the same edits and routed the whole
top again (``eco_full_route``): all 42,021 routed nets lost their wires, the
global router started afresh, and the detailed router went from its guides
on 8 threads to 19,663, 2,734, 2,260, 119 and 0 violations in five
iterations and 71 minutes. Its extraction followed. On that extraction,
with the slice's tree-stage views, the flow reads setup -85.9 ps at SS (TNS
-1,803.6 ps) and hold -11.4 ps at SS and -40.2 ps at FF, against -64.9,
-782.9, -7.0 and -13.4 ps on run 30's route: the new route is worse on both
sides, with the worst setup paths in the spine's ingress FIFOs (from
``u_ingress.g_port[1].u_fifo.g_select[0].select[0]`` to
``u_ingress.g_port[1].chunk_data[25]``). That route was timing-driven and
destroyed the clock wires as well; the ECO's whole route now keeps the
clock wires that it did not touch and is not timing-driven. The timing
pass, which repairs setup and hold, waits for the slice's final views (the
Read path record, runs 31 to 34).

ECO timing pass on the final slice's views (run 38)
---------------------------------------------------

Run 38 is the timing pass on run 32's structure pass and its extraction,
with the flow at 1a02513 and the timing views of run 36's slice (written
after its second ECO round; the third round moved their arcs by less than
0.01 ps). Before the pass the flow read setup -85.9 ps at SS (TNS
-1,759.1 ps) and hold -11.4 ps at SS and -40.2 ps at FF. The slices'
registers sat +33.9, +10.7, +5.1 and +16.7 ps from the top's mean at SS,
three of them late, which the pass reports and does not mend. It split 4
slow clock nets, put 39 buffers on slew misses and 16 on slow loads,
repaired setup to -0.8 ps on its estimate (60 cells resized, the rest at
``u_slice2/mac_ready``), and put in 323 hold buffers, which left -3.85 ps
at ``u_slice0/mac_ready`` by its estimate.

It routed the whole top again (39,416 nets; 2,725 clock nets kept their
wires). The global route ended with 1,055 gcells over capacity, all in one
band from x = 121.7 to 194.7 um and y = 186.7 to 199.8 um in the spine,
many of them gcells with no horizontal capacity at all; the structure pass's
route had had 195. The detailed router (8 threads) stood at 67,762 and then
37,511 violations after its first two iterations of about 20 minutes each
against run 32's 19,663 and 2,734. It went on to 30,999, 23,828, 15,949,
11,471, 9,785, 9,054, 7,933, 4,792, 2,601, 1,337 and 1,191 and stopped at
its iteration limit, and the stage wrote its final database, extraction
and GDS with those markers: 547 shorts, 361 end-of-line keep-outs and 283
others, 889 of them between y = 190 and 200 um, in the band that the
global route had over capacity, and 486 against a slice's obstruction
(``u_slice0`` at x = 127 um on M2 among them). What takes the band's
horizontal tracks, and why 323 hold buffers put it over where the
structure pass's route was clean, has not been read.

.. figure:: ../doc/images/cardoon_tre_final.png
   :width: 640

   Run 38's top after the timing pass, M2 to M6 (drawn by ``flow/image.py``
   from the final DEF in ``make cardoon_tre-final``).

Sign-off of run 38's top
------------------------

``signoff run signoff/cardoon_tre.toml -j 6`` (signoff 1.6d, not recorded)
on run 38's final database, GDS and extraction, with run 36's slice and its
own sign-off run beside it. At this record's writing its checks had
reported as follows; drc, levels and mutants were still running.

- Passed: lock, size, structure, design, placement, crossings, equiv,
  grid, bench, rtl, coverage, corners, macros, exceptions, constrained,
  sdc, gatesim.
- parasitics, power and ir: every item passed, and sign-off asked for the
  pending rows of run 27 to be removed, which they are. Static IR drop
  1.04% on VDD (7.29 mV) and 0.68% on VSS, against the top's 2%.
- electrical: 185 pins over the slew limit at SS (worst 648.6 ps at
  ``place4480/A``), 21 at TT, 1 at FF.
- slack: setup -133.4 ps at SS (53 endpoints, in the spine's ingress
  FIFOs), hold -63.3 ps at SS, -65.1 at TT and -63.7 at FF (88 endpoints at
  FF, at the ingress FIFO banks' scan inputs).
- clocks: port skew 146.4 ps at SS (9 of 1,047 port registers over, at
  ``u_ingress.g_port[1].u_parser.beat_index[0]``).
- routing: 32 of 36 rule items failed, on the router's markers in the
  spine band; lvs: 11 shorts there, and the wells item counts 4,320 n-wells
  inside the slices as untapped (the tool row of run 27, tried again).

The spine band and the channel region (runs 40 and 41)
-------------------------------------------------------

The band where run 38's route overflowed lies just north of the channel
region (y = 144.5 to 192.5 um at 48 um tall). Counted in 5 um bins across
the spine, run 30's placement had next to no cells from y = 150 to 180 um
(13, 0, 0, 0, 2 and 10), and its 1,054 region members (384 um2) stood at the
region's two edges, 737 of them between y = 180 and 192.5 um. The placers
keep every other cell out of a region, so the spine's logic was packed
against the north edge: 1,676 cells and 58% of the bin at y = 195 um in run
38's final database, most of them the timing pass's hold buffers. A fresh
global route of run 38's final database found the same band without the
route's kept clock wires (569 gcells over after two rounds, none after 44),
and with them 1,243 after two rounds and no result after 41, when its
time-out stopped it.

The region is now 16 um tall (``region_channel_half`` 8), so its members
fill it to about 40%. Run 40 placed the top again from run 30's floorplan
(4 threads). Its cells spread through the old region's middle (30 to 54% of
each bin from y = 145 to 175 um), the placement's setup estimate went from
+49.0 to +103.1 ps, and a global route of the placed database used 9% less
capacity (both routes had no overflow).

Its tree stage (on run 36's slice views) then left the storage input's
registers late. The skid and main-beat clock gates sat behind the tree
stage's splits, six repeaters down one trunk, so their 517 registers each
were clocked +109.4 and +63.1 ps from the mean at SS. A register under a
gate cannot move to another leaf, so the tree stage now moves the gate
instead: it takes its clock from the tree net within reach whose loads see
the arrival that brings its port registers nearest the mean
(``rebalance_clock_gates`` in ``flow/port_clocks.tcl``). Before that step,
the hold repair put 8,539 buffers on the 512 storage inputs and elsewhere,
and legal placement failed on 241 of them at the south pins.

.. list-table:: Tree stage and global route, flow reports
   :header-rows: 1

   * - figure
     - run 30
     - run 40, gates as built
     - run 40, gates moved
     - run 41
   * - skid gate's registers from the mean at SS (ps)
     - +62 at FF
     - +109.4
     - -3.3
     - moved likewise
   * - hold buffers of the tree stage's repair
     - 6,256
     - 8,539
     - 5,529
     - 5,654
   * - legal placement
     - passed
     - 241 cells failed
     - passed
     - passed
   * - gcells over capacity at global route
     - 176
     - not routed
     - 0
     - 0
   * - setup at SS, global route (ps)
     - -31.8
     - not routed
     - -26.8
     - -44.6
   * - hold at FF, global route (ps)
     - -8.2
     - not routed
     - -2.8
     - -19.4

Run 41 repeats run 40 with the flow at 4171faf on 8 threads, from global
placement, with run 39's slice views (mean register arrival 327.8 ps at
SS). The placement came out as run 40's: the same 31 slow clock nets split,
2 gates and 12 port registers moved. Its worst setup path at global route
runs from ``s_axis_tdata[292]`` to ``u_ingress.beat_data[292]`` through
seven hold buffers (-44.6 ps). On the route's estimate that register is
clocked at 617.6 ps at SS and the budgets' reference register at 680.7 ps,
where the tree stage had put its gate at +0.8 ps from a mean of 632.4 ps on
the placement estimate. The tree's routed wires moved the mean and not the
gate's net, and no later stage balances port registers at the top.

Run 41's detailed route (8 threads) went from 16,630 markers to 2,667,
2,081, 86, 18, 7 and 0 in seven iterations and 74 minutes (run 30: 18,744
to 0 in seven, 90 minutes). On its extraction, with run 42's slice views,
the flow read setup -80.2 ps at SS (TNS -1,353.6 ps), hold +4.8 ps at SS
and -17.0 ps at FF, and 13 slew violations. The slices' registers sat
+8.1, -16.2, -6.1 and +10.0 ps from the top's mean at SS (run 38: +33.9,
+10.7, +5.1 and +16.7).

The worst setup paths are the storage inputs again, from
``s_axis_tdata[407]`` through six hold buffers of the tree stage's repair
to ``u_ingress.beat_data[407]``. That register is clocked at 610.7 ps at SS,
and the register from which the budgets count, picked nearest the mean at
both corners, at 679.4 ps. The hold buffers were sized against FF on the
placement estimate, so the path now has about 300 ps of buffers, where the
385 ps input budget leaves 468 ps less the setup time for the whole path.
On the same extraction these inputs keep 56 to 95 ps of hold slack at FF
(``s_axis_tdata[407]`` to ``beat_data[407]``: +94.9 ps, six BUFx2 at about
22 ps each), so two to four of the buffers on each are more than hold
needs. Whether the timing pass's setup repair takes them out has not been
seen.

The ECO's structure pass (running at this writing) read the port registers
on the routed tree and moved one clock gate (``u_ingress.g_port[0].u_fifo.u_out_gate``,
-49.1 to 0.0 ps) and one register (``cfg_speed[45]``, -61.8 to -7.0 ps); the
others lie within +30.1 ps of the mean. It split 2 slow clock nets and 7
nets of slow loads, buffered 6 inputs that reach only slice pins, and
routed the whole top again (37,965 nets, 2,075 clock nets kept their
wires): 19,627 markers after the first iteration, then 1,646, 845, 62, 9,
7, 7 and 0, in 82 minutes on 8 threads beside other runs. On its
extraction the timing pass read setup -77.3 ps at SS (TNS -1,484.2 ps) and
hold -198.8 ps, worst at the scan input of the register that the pass had
moved (``cfg_speed[45]``, now 55 ps later than its chain neighbour), with
the slices at +7.2, -17.1, -7.0 and +9.1 ps from the top's mean.

.. figure:: ../doc/images/cardoon_tre_routed41.png
   :width: 640

   Run 41's top after the ECO structure pass, M2 to M6 (``flow/image.py`` on
   a DEF written from ``6_1_eco.odb``). The spine is filled evenly, without
   the empty middle and crowded band of run 38.

The timing pass then split 2 more slow clock nets and 3 nets of slow
loads, repaired setup to +4.1 ps on its estimate by resizing 74 cells (64
of them to a faster flavour) and put in 475 hold buffers, leaving -15.8 ps
at ``u_slice0/mac_ready``.

Timing pass route and sign-off (run 41)
---------------------------------------

The timing pass's route of the whole top (37,995 nets, 2,084 clock nets
kept) went from 19,372 markers to 1,577, 878, 35 and 0 in five iterations,
about an hour on 8 threads. On its extraction the flow read setup -16.7 ps
at SS (TNS -139.3 ps), at the enables of ``u_ingress.g_port[1].u_fifo``'s
lane gates, and hold -18.2 ps at FF at ``u_slice0/mac_ready``, with the
storage inputs' ``beat_data`` registers next at -11.6 ps. The repair had
ended at setup +4.1 ps and hold -15.8 ps (TNS -43.0 ps) on its estimate,
so the route moved these paths by up to about 20 ps.

``signoff run signoff/cardoon_tre.toml -j 6 --record`` on this database
(signoff 1.6d) gave:

.. list-table::
   :header-rows: 1

   * - check
     - run 38
     - run 41, timing pass
   * - slack
     - setup -133.4 ps, hold -63.7 ps at FF
     - setup -16.7 ps at SS (13 endpoints), hold -18.3 ps at FF (390 endpoints) and -9.4 ps at TT, worst at ``mac0_tready`` to ``u_slice0/mac_ready``
   * - electrical
     - 185 slew misses at SS
     - pass
   * - routing
     - 1,191 router markers
     - pass
   * - lvs shorts
     - 11
     - pass
   * - lvs wells
     - 4,320 n-wells (tool row)
     - 4,332 n-wells, the first at x = 215.487 um inside a slice (tool row); ``scripts/check_wells.py`` finds 0 of 6,404 untapped
   * - clocks
     - port skew 146.4 ps, 9 of 1,047 port registers over
     - port skew 154.8 ps at SS, 519 of 1,047 over
   * - ir, power, grid, parasitics, bench, equiv, gatesim
     - pass
     - pass

The electrical, routing and lvs shorts rows of ``signoff/pending`` were
removed, since sign-off asked for it.

Two ECO moves made the port skew. The timing pass split the slow clock net
``clknet_leaf_43_clk_regs`` (60.4 ps of slew at SS) with a repeater and a
group buffer, and that net feeds the storage input's main-beat gate:
``beat_data[124]`` went from +19.8 ps after the mean on the structure
pass's extraction to +63.3 ps after the mean of 645.4 ps at SS, and
sign-off puts the 512 ``beat_data`` registers at +60.3 ps on average. The split came after the structure pass's balance and
nothing balanced the gate again. The structure pass's move of
``cfg_speed[45]`` was read at -7.0 ps on a net with no parasitics for the
new branch; it joined the group net of ``clknet_leaf_10_clk_regs`` 82 um
from its driver, and the routed branch put the register at +154.8 ps.
``rebalance_port_registers`` measures its reach from a sample load of the
candidate net, not from its driver, and reads the arrival at that load.

A third ECO pass was tried on a working copy of the flow and is not
committed. It repaired setup and hold again on the timing pass's
extraction and routed only the nets that it touched, so that the rest kept
the wires that the repair had read. Its repair reached setup +5.9 ps at SS
by resizing 11 cells, and hold -18.2 ps at FF at ``u_slice0/mac_ready``
alone (TNS -48.5 ps) with 939 hold buffers. The incremental route of its
4,770 nets did not converge: 15,146 markers after the first iteration, then
4,907, 4,439, 3,748 and 3,635, about 85 minutes on 8 threads, where the
timing pass's route of the whole top had reached 0 in five iterations. The
run was stopped there. The whole-top route that converges moves the
untouched paths by up to 20 ps, so the next attempt needs a hold margin
that covers the move, or fewer buffers in the crowded spine.

Sign-off's drc found one marker of V7.AUX.1 (V7 must be inside M7 and
M8) at (218.06, 7.47) um, on the 218 of 1,088 windows that its deck ran.
In the GDS an M7 strap of the south margin ends at y = 7.5 um, 20 nm into
the lowest M8 strap (7.48 to 9.08 um), and pdngen put two vias on that
overlap whose cuts start at 7.468 um. Run 41's floorplan holds 44 VDD vias
from M7 to M8 that are not inside both straps, and none on VSS. The grid
stage now removes them, and ``check_power_grid`` still finds both nets
whole; the pdn stage alone was run again on run 41's ``2_2_scan.odb`` to
see this, and no routed top has been built with it.

Both port skew causes are mended in the flow, and each mend was seen by
running its step alone on run 41's databases, without placement or route.
``rebalance_port_registers`` now also counts its reach from the candidate
net's driver: on run 41's route it moves ``cfg_speed[45]`` to
``clknet_leaf_12_clk_regs``, whose driver is 27 um away, and on run 42's
slice it makes the same choices as that run's round 3. Both ECO passes now
balance the port registers' gates again after they split clock nets: on
the structure pass's extraction the timing pass's split puts
``beat_data[124]`` at +44.8 ps after the mean, and the balance then moves
the main-beat gate to ``clknet_leaf_44_clk_regs`` at +5.4 ps.

Run 43 starts the top again from its floorplan at 113367c, with the grid
change and the port register reach, on run 42's slice and 8 threads. Its
grid stage removed the 44 VDD vias, and its global route has no overflow,
with setup -40.9 ps at SS (TNS -576.6 ps) and hold -19.1 ps at FF on the
estimate (run 41: -44.6, -498.6 and -19.4 ps). Its tree stage still moved
``cfg_start[35]`` and ``cfg_start[42]`` onto the group net ``net5014``, as
run 41's did. In run 41's database that net's driver lies 68.5 um from
``cfg_start[35]``, inside the top's reach of 80 um, so the reach itself may
need to shrink. Its detailed
route had 16,524 markers after its first iteration (run 41: 16,630) when
the run ended there, so it has no routed database, ECO or sign-off.

Run 43 routed and signed off
----------------------------

Run 43's detailed route was started again from its global route's
database, at the same 113367c flow and 8 threads, with a6056d3's ECO script
(the port registers balanced again after the splits) copied in before its
ECO stages. The route took 80 minutes to 0 markers in 12 iterations, the
structure pass 86 minutes (0 markers in 7 iterations of its route of the
whole top) and the timing pass 78 minutes (0 in 7).

On the route's extraction before the ECO, the flow read setup -86.5 ps at
SS and hold -28.1 ps at FF (run 41: -80.2 and -17.0 ps). The structure
pass moved ``cfg_speed[45]`` to ``clknet_leaf_12_clk_regs`` (-60.4 ps to
+7.7 ps) and the output gate of ``g_port[0]``'s FIFO (-48.7 ps to -0.3
ps), split three
slow clock nets and, after the splits, moved ``cfg_start[35]`` (+110.9 ps)
and five registers at +27.4 ps to nets nearer the mean. On its extraction
the flow read ``cfg_start[35]`` at -8.1 ps, ``cfg_speed[45]`` at -6.2 ps,
``s_axis_credit[0]`` at +7.2 ps and the main-beat registers at +21.7 ps.
The split of ``net5032`` at 61.3 ps, though, stood two group buffers and
three repeaters ahead of leaf 10, and ``cfg_start[42]`` below it read
+147.7 ps; it is no port register, and the hold that this cost (-103.3 ps
at SS) went to the timing pass's repair. The timing pass split three nets
again, moved the skid gate's 517 registers from +47.9 ps to -3.8 ps on its
reading without the new wires, and
the four ``s_axis_credit`` registers and ``u_main_sync`` back to the near
part of ``clknet_leaf_40_clk_regs``, which it had just split, and put in
545 hold buffers.

``signoff run signoff/cardoon_tre.toml -j 6 --record`` on run 43's final
database and run 42's slice views (signoff 1.6d, flow at 8022489) gave
SIGNOFF FAIL with 25 checks passed; drc failed only on its pending row, which is removed, and lvs, slack and clocks are open. Against run 41:

- slack: setup -9.9 ps at SS (11 endpoints: the storage inputs from
  ``s_axis_tdata`` to ``beat_data`` and ``skid_data``, one lane gate
  enable at -3.0 ps and ``u_slice2/mac_ready`` at -0.0 ps), hold -18.0 ps
  at FF (14 endpoints) and -4.4 ps at TT (2). At FF three ``mac_ready``
  pins miss (-18.0, -8.9 and -4.0 ps), and the rest are registers of the
  ingress parsers and FIFOs, worst
  ``g_port[3].u_fifo.g_select[2].select[11]`` at -14.0 ps.
- clocks: port skew passes (28.6 ps at SS, 25.9 at TT and 24.4 at FF, at most 42.65; run 41: 154.8 ps at SS). The clock slew at TT is 67.7 ps
  at the four ``s_axis_credit`` registers (at most 60), the net that the
  timing pass had split and then loaded.
- drc: no marker on the 218 of 1,088 windows that the deck ran, so the
  grid stage's removal of M7-to-M8 vias off their straps cleared
  V7.AUX.1.
- routing, electrical, grid, placement, macros, bench, gatesim, equiv and
  the rest pass; IR is 1.043% on VDD and 0.652% on VSS, and power
  169.4 mW at TT.
- lvs: the wells tool row, tried again, counts 4,332 n-wells inside the
  slices, as on run 41; ``make check-wells`` finds 0 of 6,404 untapped on
  run 43's GDS and 0 of 1,136 on the slice's.

Run 43's final picture is replaced by run 44's (section Run 44: the
release run), which looks the same at this scale.

Two flow changes follow from this run, and neither is in a routed top yet.
The ECO now splits clock nets over 64 ps at SS (4792ccd), the SS reading of
sign-off's 60 ps at TT, since on run 41's final the worst register clock
pin read 50.8 ps at SS in the flow and 46.3 ps at TT in sign-off; and its
balance after the splits passes over the nets that it has just split
(8022489). Run alone up to that balance on run 43's structure-pass
database, the timing pass then splits only ``clknet_leaf_40_clk_regs``
(68.4 ps) and moves the five registers to ``clknet_leaf_41_clk_regs`` at
-11.5 ps.

Hold at ``mac_ready``
---------------------

``mac_ready`` passes from the die pin through one buffer to the slice, so
the path is timed between the top's input budget (0 to 340 ps after the
mean) and the slice's (20 to 370 ps). On the sign-off run at FF,
``mac0_tready`` arrives at the slice pin at 369.6 ps (reference register
358.8 ps, buffer 10.1 ps), and the slice's clock pin sees the clock at
205.7 ps with the late derate, to which the model adds 174.2 ps of hold
time and 8 ps of uncertainty: 387.9 ps. At SS the flow's STA on the same
database reads 12.4 ps of setup slack, with 20.9 ps in the buffer. Hold needs the top's delay to grow
by 18.2 ps at FF, which is about 40 ps at SS, so no buffer or delay cell
meets both. The flow reads the four slices at (setup at SS, hold at FF)
+12.4/-18.2, +11.3/-17.2, +7.9/-6.7 and +5.9/-6.4 ps.

The window closes for two reasons. The slice's minimum budget of 20 ps is
the top flop's clock-to-output at FF (Port slice budget), while
``mac_ready`` has no top flop and the die pin's minimum is 0 ps. And the
budgets count from a reference register, whose clock path shares only the
``clk`` pin with the slice's feed, so the derates on both paths stay in
the check: at FF the reference's early arrival is 358.8 ps against a mean
of 383.6 ps, and the slice pin's late arrival 205.7 ps against about 196
ps without derate, together about 35 ps. The slices' registers are also
13.7 ps after the top's mean at FF (196 ps at the pin and 201.4 ps of
insertion in the slice's FF view). The budget stays as frozen, so the four
pins are a listed miss. Sharing more of the tree between the slice feeds
and the top's registers would only help if the timer removed the common
path's pessimism for a reference-pin delay, and it does not: in a probe
with the timer of this machine (OpenSTA 3.1.0, the kit's FF cells, the
same derates), an input delay referenced to a register behind four clock
buffers, three of them shared with the capturing register's clock, gave a
hold check with 0.00 ps of clock reconvergence pessimism removed and the
same slack (-4.30 ps) with that removal turned off, while a path launched
by that register into the same capture clock had 4.60 ps removed. A shared
trunk would
leave the derates on both sides of the ``mac_ready`` check as they are.


Run 44: the release run
-----------------------

Run 44 is ``make signoff THREADS=12`` on a clean checkout of 672f3a1, on a
new machine whose build folder started empty (the databases of runs 41 to
43 did not carry over). It is the release run, and the first top built
with the three ECO changes after run 43: the 64 ps split threshold
(4792ccd), the balance after the splits that passes over the split nets
(8022489), and the fix pass.

The fix pass (d7c6c17, 672f3a1) runs after the timing pass, on its
extraction, and writes the final database; the timing pass now writes
``6_2_eco``. It repairs setup and hold with margins of 2 ps
(``fix_setup_margin``, ``fix_hold_margin``) and routes again only the nets
of the cells that it adds or changes and of their neighbours, so that every
other wire stays as the repair read it. Run 43's timing pass had ended its
repair at setup -0.8 ps and hold -17.5 ps, both at ``mac_ready``, and its
route of the whole top then left eleven storage inputs at -9.9 ps of setup
and eleven ingress registers at -14.0 ps of hold. Two guards keep the pass
from ending on a route that does not converge, as the trial third pass on
run 41 did (939 hold buffers, 4,770 nets, 3,635 markers after five
iterations): above 100 new or changed cells (``fix_incremental_cells``) it
routes the whole top again, as the passes before it do, and so it does when
markers are left after five iterations of its incremental route
(``fix_route_iterations``).

The slice part of the run gave SIGNOFF PASS with 28 checks passed and the
figures of run 42 to the last digit: setup +0.3 ps, hold +9.7 ps, 37,222
endpoints, 41,417 cells, 325,795 um of wire, 38.713 mW and 0.990% IR drop.
Its ECO rounds read the same slack as run 39's and 42's (setup -101.0, -49.7
and +0.3 ps at SS, 29 markers after round 2). Run 42 was built in stages on
8, 4, 6 and 8 threads and this run on 12 throughout, so at least for the
slice the flow's result does not depend on the thread count. The slice took
73 minutes from synthesis to its views (detailed route 611 s, the three ECO
rounds 1,222, 913 and 545 s) and its sign-off 8 minutes more.

The top's stages to the end of its ECO, on 12 threads, with the flow's own
STA on each stage's extraction as the next pass reads it (the
``*_before_timing.txt`` reports and the passes' logs):

.. list-table:: Run 44's top, routed stages
   :header-rows: 1

   * - stage
     - time
     - reading on its input (SS setup, FF hold)
     - what it did
     - route
   * - detailed route
     - 28 min
     - (global route, as run 43)
     - 
     - 16,719 markers after the first iteration (run 43: 16,524), 0 after 7
   * - ECO structure pass
     - 27 min
     - -84.0 ps (TNS -1,341.6), -28.7 ps
     - 6 port buffers, 2 slow clock nets split (``clknet_leaf_40_clk_regs``
       at 79.3 ps, a parser's gated clock at 66.4 ps), 2 and then 5 port
       registers moved
     - 19,781 markers, 0 after 8 iterations
   * - ECO timing pass
     - 31 min
     - -69.8 ps (TNS -1,223.3), -51.6 ps
     - 2 slow clock nets split (``clknet_leaf_41_clk_regs`` at 67.1 ps,
       ``net5034`` at 76.5 ps), 1 gate and 5 registers moved; setup repair
       to -1.4 ps (98 cells resized), 212 hold buffers to -20.1 ps, both
       at ``mac_ready``
     - 19,595 markers, 0 after 8 iterations
   * - ECO fix pass
     - 26 min
     - -43.0 ps (TNS -109.2, 15 endpoints), -11.7 ps
     - 2 slow clock nets split (``clknet_leaf_40_clk_regs`` at 78.0 ps,
       ``net5032`` at 65.8 ps), 6 registers moved; setup repair to
       -11.5 ps (22 cells resized), 122 hold buffers to -11.6 ps, both at
       ``mac_ready``; 152 new or changed cells, over 100, so the whole top
       was routed again
     - 20,619 markers, 0 after 7 iterations

The fix pass did not get its incremental route. The clock work that every
pass does before its repair is what kept the count over the limit and the
readings moving. The five registers of ``s_axis_credit`` and the main reset
synchronizer went back and forth between two leaves: the structure pass
split ``clknet_leaf_40_clk_regs`` and moved them to
``clknet_leaf_41_clk_regs`` (read at -10.9 ps from the mean); with them,
that net came out at 67.1 ps of slew, so the timing pass split it and moved
them back to ``clknet_leaf_40_clk_regs`` (read at -9.8 ps), the near part
of the net that the structure pass had split; that net came out at 78.0 ps,
the fix pass split it again, and read the registers there at +89.3 ps from
the mean, with ``cfg_start[35]`` at +110.3 ps. The balance after a split
passes over the nets split in the same pass (8022489), not over those
split in an earlier one, and each reading of a target is taken without the
wire of the branch that the move adds. After its splits and moves, and
before any repair, the fix pass read hold at -63.0 ps at a scan input of
an ingress FIFO, against -11.7 ps on the extraction. The slices' clocks
also moved between the timing pass's reading and the fix pass's (u_slice1
from +0.8 to -15.3 ps from the top's mean at SS), with the clock wires kept
and only the signal wires routed again.

The top's sign-off in the release run (``signoff run
signoff/cardoon_tre.toml -j 12``, signoff 1.6d) gave::

    SIGNOFF OPEN cardoon_tre (not signed off): 26 passed; open: lvs, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults

Each open check failed only on its pending row. ``signoff run
signoff/cardoon_tre.toml --record`` on the same build afterwards gave the
same figures and wrote them to ``runs/signoff.csv``. Against run 43:

.. list-table:: Top sign-off, run 43 and run 44
   :header-rows: 1

   * - figure
     - run 43
     - run 44 (release run)
   * - verdict
     - FAIL, 25 passed
     - OPEN, 26 passed
   * - setup at SS
     - -9.9 ps, 11 endpoints
     - -3.2 ps, 3 endpoints (``mac2_tready`` to ``u_slice2``, then -0.7 and -0.6 ps)
   * - hold at FF
     - -18.0 ps, 14 endpoints
     - -30.9 ps, 16 endpoints (-9.8 ps at SS on 2, -22.5 ps at TT on 6)
   * - port skew at SS, TT, FF
     - 28.6, 25.9, 24.4 ps
     - 29.7, 26.9, 25.2 ps
   * - clock slew at TT
     - 67.7 ps, 4 pins over
     - 69.3 ps, 5 pins over
   * - IR drop, VDD and VSS
     - 1.043%, 0.652%
     - 1.083%, 0.697%
   * - drc
     - pass
     - pass (218 windows)
   * - power at TT
     - 169.4 mW
     - 169.4 mW
   * - lvs wells (tool row)
     - 4,332
     - 4,332

The worst hold misses at FF are not at ``mac_ready`` this time. Four of
the five worst capture on leaves behind ``net5032``, a net above the
leaves that the fix pass split at 65.8 ps with two group buffers and four
repeaters before its repair: ``cfg_start[110]`` to the scan input of
``cfg_speed[20]`` (-30.9 ps), an ingress FIFO bank register to
``cfg_start[37]`` (-28.6 ps), ``time_ns[32]`` to
``u_mgmt.u_reg_file.snapshot_high[0]`` (-20.5 ps) and ``cfg_start[98]`` to
an ingress FIFO count (-15.6 ps); their clock reaches ``clkbuf_leaf_10``
and ``clkbuf_leaf_13`` through six more buffers, at 460 ps at FF against
308 to 358 ps at their sources. The fifth is ``mac1_tready`` to
``u_slice1`` (-17.7 ps). The clock slew miss is at the five registers
that went back and forth between the two leaves, on the near part of
``clknet_leaf_41_clk_regs``. The fix pass now splits no clock net and
moves no register (d26b808); the splits and moves of the two earlier
passes are as they were.

After the top's sign-off the release run ran the own checks and the
hand-off views, and ended after 279 minutes with ``make signoff: failed:
flat-timing``. ``scripts/check_latency.py`` (LATENCY PASS),
``scripts/scan_shift.py`` (SCAN PASS: 20 chains and 44,722 flops at the
top, 4 chains and 7,955 flops in the slice), ``scripts/check_floorplan.py``
(0 failures), ``scripts/check_targets.py`` (TARGETS PASS: SLVT 12.57% and
0.00%, IR over both levels 2.073% on VDD and 1.595% on VSS),
``scripts/check_wells.py`` (0 of 1,136 and 0 of 6,404 n-wells untapped),
the state bench and the four-state check passed, and ``make handoff`` wrote
its 26 views. Flat timing failed (Port slice budget, section Final flat
slack). ``scripts/hold_buffers.tcl`` on the final top counts 5,988 hold
buffers, 336 of them for the shift alone (run 43: 6,199 and 348).

.. figure:: ../doc/images/cardoon_tre_final44.png
   :width: 640

   Run 44's final top after the ECO fix pass, M2 to M6 (``flow/image.py``
   on the final DEF).

Run 45: the last two ECO passes again (trial)
---------------------------------------------

Run 45 takes run 44's structure-pass database and its extraction through
the timing and fix passes of c1a0ec4, which carries the two ECO changes
that run 44 gave reason for: the fix pass splits no clock net and moves no
register (d26b808), and the balance after the splits passes over every
clock net that a split has cut or made in any pass (c1a0ec4). It ran on 8
threads in a working folder of its own, beside the release run's last
steps and a CI run.

The timing pass split the same two nets as in run 44
(``clknet_leaf_41_clk_regs`` at 67.1 ps and ``net5034`` at 76.5 ps), found
57 clock nets made or cut by splits (52 of them by earlier splits), moved
one clock gate and no port register: the five registers that run 44 moved
back to ``clknet_leaf_40_clk_regs`` stay where the split left them, read
at +40.4 ps from the mean at SS without the new wires (sign-off allows
42.65 ps). Its repair matched run 44's (98 cells resized, 213 hold
buffers, -1.4 ps of setup and -20.1 ps of hold left at ``mac_ready``), and
its route of the whole top took 2,625 s to no marker on 8 threads beside
the other runs.

On that route's extraction the fix pass read setup -36.1 ps at SS (TNS
-69.0 ps, 19 endpoints; run 44: -43.0 ps) and hold +13.3 ps at SS and
-17.2 ps at FF, the worst at ``u_slice1/mac_ready`` (run 44: -11.7 ps, with
-63.0 ps once its own splits were in). It split no clock net, though
``net5032`` read 64.9 ps, just over the 64 ps threshold, so sign-off may
find that net's clock slew over 60 ps at TT. Its repair resized 22 cells
(setup to -3.4 ps at ``u_slice2/mac_ready``) and put in 159 hold buffers
for 75 endpoints under its 2 ps margin (hold TNS from -331.7 to -31.7 ps,
``mac_ready`` left at -17.3 ps): 179 changed cells, over the limit of 100,
so it too routed the whole top again. Without clock work the count is
still over the limit, because the hold repair's 2 ps margin takes in 75
endpoints. An incremental fix pass needs fewer cells: a margin of 0 at
hold, or a limit that admits this count, whose route has not been tried.

The fix pass's route of the whole top stood at 19,664 markers after its
first iteration when the session's end stopped the run, so run 45 has no
final database and no sign-off.

Run 46: the fix pass with an incremental route (trial)
------------------------------------------------------

Run 46 takes run 45's timing-pass database and extraction through the fix
pass of 42df4f5 with one setting changed in a copy of the configuration:
``fix_incremental_cells`` at 400 in place of 100, so that its 179 changed
cells (22 resized, 159 hold buffers, section Run 45) are routed
incrementally, with the nets of the cells within 0.5 um of them. It ran on
8 threads in a working folder of its own.

The repair gave the same figures as run 45's. The route took 2,849 nets
(361 on new or changed cells). Its first iteration walks the whole top
and took about 11 minutes: 5,832 markers after it, 332 after the second.
In the third, the router stopped on a pin without an access point
(DRT-1231) at the scan enable of ``u_ingress.g_port[1].u_fifo.bank[1440]``,
a net that the pass had not touched; the route's second attempt, with that
net's wires taken up as well, started again from the first iteration
(6,036 markers, then 514), and stopped in the same way at another scan
enable pin, ``u_ingress.g_port[0].u_fifo.bank[399]``. The run was stopped
there, 44 minutes after its repair, so it has no final database.

An incremental route of the top is therefore no faster than the whole
top's (26 minutes on 12 threads in run 44, to no marker) and has not
converged in two attempts, so the fix pass keeps its limit of 100 changed
cells and routes the whole top above it.

Run 47: sharpened slice input edges
-----------------------------------

Flat timing on run 44 missed setup by 48.4 ps at u_slice2's ``scan_in``
where the top's sign-off passed. ``scan_in[8]`` reached the slice pin with a
209 ps edge at SS after 194 um of wire from its port buffer, and the slice's
first delay cell took 171 ps, against 104 ps in the slice's own sign-off.
The slice's timing views hold scalar setup and hold values taken at a sharp
edge, so the top cannot see that cost. On run 44's final database, 548 slice
inputs were over 60 ps at SS, up to 331 ps, most of them driven by an INVx1
or a BUFx2 across 70 to 170 um of the spine. 9ab38ff gives every ECO pass a
step for this after its repair (``flow/cardoon_tre/slice_inputs.tcl``).
Each input over 60 ps at SS first gets its driver sized up, read on the
routed wire. Where the largest size is not enough, the driver keeps its
size, and the pin gets a BUFx8 beside it with repeaters every 60 um back to
the driver.

Run 47 is ``make signoff THREADS=12`` at 9ab38ff in a copy of run 44's
folder and build. The restamp left every stage up to the top's detailed
route as run 44 built it, because their inputs had not changed. The ECO
passes, the GDS, sign-off of both levels, the own checks and the hand-off
views ran again. It started at 08:20 and ended with ``make signoff:
failed: flat-timing``.

- **Structure pass**: 562 inputs over the limit. It sized 342 drivers and
  added 220 buffers and 299 repeaters, with none left over, and routed in
  7 iterations to 0 markers (29 minutes). On that route's extraction the
  timing pass read setup -89.6 ps at SS, worst at ``u_slice2/scan_in[0]``,
  whose port path now passes four buffers (run 44: -69.8 ps). It read hold
  -54.6 ps at SS and -50.3 ps at FF.
- **Timing pass**: it split 4 clock nets, among them ``delaynet_7_clk``
  above the leaves. Its repair resized 150 cells (setup to -5.9 ps at
  ``u_slice2/scan_in[0]``) and put in 211 hold buffers (``mac_ready`` left
  at -14.7 ps). It sharpened 83 more inputs: 51 drivers sized, 32 buffers
  and 27 repeaters. It routed 437 changed cells over the whole top in 36
  minutes.
- **Fix pass**: it read setup -12.6 ps at SS, hold +9.2 ps at SS and -18.7
  ps at FF. Its repair resized 9 cells (-4.5 ps left at
  ``u_slice2/scan_in[0]``) and put in 152 hold buffers. It sharpened 32
  inputs. With 198 changed cells it routed the whole top again (0 markers
  after 7 iterations).

Sign-off on run 47:

- **Slice**: SIGNOFF PASS, 28 checks, with the figures of runs 42 and 44.
- **Top**: SIGNOFF OPEN, 26 checks passed, with lvs (wells tool row),
  slack and clocks open.
  - Setup passes at SS in both modes (+0.6 ps; run 44: -3.2 ps).
  - Hold misses by 23.0 ps at FF on 22 endpoints, 15.5 ps at TT (3) and
    4.4 ps at SS (1). The misses are the ``mac_ready`` pins of three slices
    and one gated counter in ``u_mgmt``, behind the ``delaynet_7_clk``
    split.
  - Clock slew passes at every corner (run 44: 69.3 ps).
  - Port skew is 53.1 ps at SS at ``s_axis_credit[3]`` and three more
    registers at the die's lower edge. They sit behind the split chains on
    ``clknet_2_0_0_clk_regs`` and ``clknet_leaf_41_clk_regs``.
  - Power is 169.4 mW and wire 514,960 um.
- **Own checks**: LATENCY, SCAN, TARGETS, WELLS and STATE pass, and the
  hand-off wrote 26 views.
- **Flat timing**: func setup is -25.9 ps at u_slice2's ``scan_*`` (run 44:
  -48.4 ps). Hold is -20.6 ps at SS and -34.9 ps at FF in func mode, and
  -31.0 and -37.3 ps in shift mode, mostly at ``mac_*``. The sharper edges
  took some of the hold margin that slow edges had given u_slice0's and
  u_slice1's ``in_*``, ``cfg_*`` and ``scan_*`` (-3.7 to -12.4 ps at FF).

Run 47 also confirms that the lvs wells row is the tool's. ``signoff run
--only lvs`` on run 44's GDS (signoff 1.6d) again counted 4,332 n-wells
inside the slices as untapped.

The two remaining misses that are not ``mac_ready`` both follow ECO clock
splits above the leaves: the gated counter's hold and the port skew at
``s_axis_credit``. The next step is to split only nets that drive
registers. It has not been run.

Run 48: the RTL at d505340 from an empty build
----------------------------------------------

Run 48 builds both levels from an empty build folder on a new machine, at
152748d: the spine's run copy of ``SPEED`` and ``START`` (d505340) and the
ECO that splits only leaf clock nets and sizes up the drivers of slow nets
above the leaves (fea3882). Its make targets ran in parts:
``make port_slice-final THREADS=8`` and, beside it, ``make cardoon_tre-place
THREADS=6``; then ``make cardoon_tre-final THREADS=12`` beside ``make
signoff-port_slice THREADS=3``; then ``make signoff-cardoon_tre
THREADS=10`` beside the own checks on 4 threads.

- **Slice**: 110 minutes from synthesis to its views on 8 threads (detailed
  route 1,422 s, ECO rounds 1,636, 1,373 and 616 s). It has the cell counts
  of runs 42 and 44 (41,417 in the final database), and sign-off gives
  SIGNOFF PASS with 29 checks (the lock comparison now counts), setup
  +0.3 ps and hold +9.7 ps over 37,222 endpoints and 38.713 mW: the figures
  of runs 42 and 44.
- **Top, to the route**: placement read +131.9 ps of setup on its estimate.
  The global route had no overflow and read setup -117.8 ps at SS, at
  ``s_axis_tdata[296]`` to ``u_ingress.beat_data[296]``, behind seven hold
  buffers that the tree stage's repair put on the port (the capture
  register's clock 64 ps before the reference register's); the next worst
  was -37.9 ps. The detailed route ended with no marker (22:07 to 22:34).
- **Structure pass** (23 minutes): 3 clock nets over 64 ps at SS. It split
  the one leaf net (``clknet_leaf_45_clk_regs``) and sized up the drivers
  of the two above the leaves: ``clknet_leaf_43_clk_regs`` from BUFx12 to
  BUFx24, still 81.0 ps at SS, and ``net4930`` from BUFx12 to BUFx16f,
  63.0 ps. It moved 7 clock gates and port registers, and sharpened 344
  slice inputs (245 drivers sized, 93 buffers, 102 repeaters).
- **Timing pass** (26 minutes): it split two leaf nets
  (``clknet_leaf_39_clk_regs`` at 70.5 ps and ``clknet_leaf_44_clk_regs``
  at 77.0 ps), none above the leaves; its repair resized 215 cells and
  ended at setup +5.0 ps; it sharpened 75 inputs and routed the whole top
  again.
- **Fix pass** (15 minutes): on the timing pass's route it read setup
  -91.6 ps at SS at a clock gate's enable in ``u_ingress.g_port[1]``'s FIFO
  and hold -26.0 ps at FF. Its repair resized 32 cells and left setup at
  -12.4 ps there (5 endpoints), and put in 14 hold buffers, leaving
  ``u_slice1/mac_ready`` at -26.0 ps. It changed few enough cells to route
  only 1,392 nets, which ended with no marker.

Sign-off on run 48 (``make signoff-cardoon_tre THREADS=10``): SIGNOFF FAIL
with 26 checks passed; lvs (wells tool row), slack and clocks open, and
record failed, since ``runs/signoff.csv`` holds run 44's figures from before
the RTL change (31,563 synthesized cells against 30,779).

- **Setup** misses by 83.4 ps at SS on 32 endpoints, from
  ``u_ingress.beat_valid`` to the port FIFOs' clock gates. The timing pass
  split ``clknet_leaf_44_clk_regs``, a leaf, and ``beat_valid``'s register
  sits on its far group behind two group buffers and four repeaters, so it
  launches at 873 ps at SS where the leaf's driver gives 675 ps. Splitting
  only leaves took away the misses behind splits above the leaves (the
  gated counter of run 47 meets hold), but a leaf split with a long hop
  chain does the same to its far registers.
- **Hold** misses only at ``mac_ready``: -24.9 ps at FF and -14.1 ps at TT
  on 4 endpoints, the listed miss of the frozen budgets.
- **Port skew** is 180.8 ps at SS at ``s_axis_tready`` and five more port
  registers on the far group of the same split (at most 42.65 ps); clock
  slew passes.
- drc, routing, electrical, IR, power (169.47 mW), bench, coverage, mutants
  and the rest pass; wire length is 513,560 um.

The own checks on run 48 (4 threads): LATENCY PASS, SCAN PASS, WELLS PASS
at both levels, STATE PASS, FOUR-STATE PASS and the floorplan check passed.
Flat timing failed: func setup -83.4 ps, hold -31.8 ps at FF (the mac_*
groups), u_slice2's scan_* setup -27.8 ps. ``scripts/check_targets.py`` and
``make handoff`` were not run on run 48.

The next step for the ECO is a leaf split whose far groups are no later
than its near group, or a balance after the split that reads the new
wires; neither has been run.

.. figure:: ../doc/images/cardoon_tre_final48.png
   :width: 640

   Run 48's final top, M2 to M6 (``flow/image.py`` on the final DEF).
