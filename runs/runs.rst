Runs
====

Runs 1 to 5 are of the port slice at full size (8 streams, 17 macros) at
853 ps, timed at SS with 5% OCV, 10% on the SRAMs and 26 ps of setup
uncertainty, with an ideal clock and placement parasitics. No run has a
clock tree or routing yet, so overflow is the global placer's final
overflow and there is no DRC count. Slack and area figures that involve the
SRAMs rest on their typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - core area (um2)
     - placed cells
   * - 1
     - slice-pdn-m6
     - power grid, on an early netlist
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - none
     - none
   * - 2
     - slice-place-first
     - detailed placement
     - +4.0
     - 0
     - +29.3
     - below 0.10
     - not run
     - 18,749
     - 32,614
   * - 3
     - slice-place-first
     - detailed placement
     - +34.1
     - 0
     - +29.1
     - below 0.10
     - not run
     - 18,550
     - 32,356
   * - 4
     - slice-place-budget
     - detailed placement
     - +37.3
     - 0
     - +29.3
     - 0.098
     - not run
     - 18,550
     - 32,275
   * - 5
     - slice-place-budget
     - detailed placement
     - +34.2
     - 0
     - +29.5
     - 0.099
     - not run
     - 18,550
     - 32,527
   * - 6
     - slice-place-budget
     - detailed placement
     - +35.7
     - 0
     - +29.8
     - 0.099
     - not run
     - 18,550
     - 32,571
   * - 6
     - top-reset-merge
     - detailed placement, provisional slice outline
     - -16.6
     - -754.4
     - +18.6
     - below 0.10
     - not run
     - 81,718
     - 29,178
   * - 7
     - top-reset-merge
     - detailed placement, provisional slice outline
     - -0.1
     - -0.1
     - +18.6
     - below 0.10
     - not run
     - 81,718
     - 29,629
   * - 8
     - top-spine-width
     - detailed placement
     - -50.1
     - -691.3
     - +18.5
     - below 0.10
     - not run
     - 95,603
     - not kept
   * - 9
     - top-spine-width
     - global placement, diverged
     - not timed
     - not timed
     - not timed
     - 0.245 at the snapshot
     - not run
     - 101,388
     - none
   * - 10
     - top-spine-width
     - detailed placement
     - -54.2
     - -87.3
     - +18.4
     - below 0.10
     - not run
     - 101,388
     - 29,431
   * - 11
     - top-spine-width
     - detailed placement
     - +10.0
     - 0
     - +18.4
     - below 0.10
     - not run
     - 101,388
     - 29,431
   * - 12
     - top-spine-width
     - detailed placement
     - +2.9
     - 0
     - +18.8
     - below 0.10
     - not run
     - 101,388
     - 30,593
   * - 13
     - top-clock-route
     - clock tree and repair, 47.52 um spine
     - -55.0
     - -142.6
     - -4.4
     - not cleared after 20 min
     - not run
     - 71,015
     - not kept
   * - 14
     - top-clock-route
     - clock tree and repair, 60.48 um spine
     - -58.1
     - -148.0
     - -3.8
     - 6,997 edges
     - not run
     - 75,354
     - 37,404
   * - 15
     - top-clock-route
     - global route
     - +8.2
     - 0
     - -1.1
     - 0
     - not run
     - 75,354
     - 38,564
   * - 16
     - slice-route-first
     - sign-off run 1 on the routed slice
     - +19.8
     - 0
     - -0.3
     - 0
     - 12 router markers; sign-off drc and lvs failed
     - 11,859
     - 32,205
   * - 17
     - slice-clock-groups
     - global route, grouped read-path leaves
     - -12.7
     - -12.7
     - +7.9
     - 0
     - not run
     - 11,859
     - 30,679
   * - 18
     - slice-clock-groups
     - sign-off run 2 after the ECO
     - +24.6
     - 0
     - -5.0
     - 0
     - 0 router markers; sign-off drc and lvs passed
     - 11,859
     - 30,814
   * - 19
     - top-clock-route
     - global route on the 79.488 um slice
     - -174.8
     - -758.4
     - +3.3
     - 0
     - not run
     - 75,643
     - 37,868
   * - 20
     - top-clock-route
     - detailed route, three iterations, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 5,295 router markers
     - 75,643
     - 37,868
   * - 21
     - slice-port-hold
     - ECO with via resistance and constraints after the SPEF
     - +24.5
     - 0
     - +6.5
     - 0
     - 0 router markers; 50 pins over the slew limit
     - 11,859
     - not kept
   * - 22
     - slice-port-hold
     - sign-off runs 5 and 6 after the ECO that splits slow nets
     - +25.7
     - 0
     - +7.1
     - 0
     - 0 router markers; sign-off drc and lvs passed
     - 11,859
     - 31,099
   * - 23
     - top-detail-route
     - detailed route, first iteration again with its report
     - not timed
     - not timed
     - not timed
     - 0
     - 27,244 router markers
     - 75,643
     - 37,868
   * - 24
     - top-detail-route
     - detailed route, first iteration, stopped
     - -45.6
     - -475.8
     - -79.6
     - 7,118
     - 176,314 router markers
     - 75,643
     - 39,165
   * - 25
     - top-detail-route
     - detailed route, converged; fill failed, no database
     - +6.5
     - 0
     - -12.4
     - 0
     - 0 router markers
     - 75,643
     - 39,165
   * - 26
     - top-detail-route
     - detailed route, fill, GDS; ECO stopped in its router
     - +1.1
     - 0
     - -13.5
     - 0
     - 0 router markers
     - 75,643
     - 39,165
   * - 27
     - top-eco
     - one-pass ECO of run 26, GDS, full sign-off run
     - -31.8
     - -271.3
     - -38.9
     - 0
     - 44 router markers, one net
     - 75,643
     - 39,627
   * - 28
     - top-eco
     - ECO structure pass of run 26 only
     - not timed
     - not timed
     - not timed
     - 0
     - 75 router markers, two nets
     - 75,643
     - not counted
   * - 29
     - slice-read-path
     - slice at 8 streams, global route (hold left to the ECO)
     - +7.0
     - 0
     - -157.6
     - 0
     - not run
     - 18,683
     - 32,821 placed
   * - 30
     - top-full-size
     - top at 8 streams, global route on the slice's tree-stage views
     - -31.8
     - -77.6
     - -8.2
     - 201 gcells
     - not run
     - 106,846 (die)
     - not counted
   * - 30
     - top-full-size
     - detailed route of the same, before the ECO
     - -64.9
     - -782.9
     - -13.4
     - 0
     - 0 router markers
     - 106,846 (die)
     - 40,538 (taps aside)
   * - 31
     - slice-read-path
     - slice with a 12 um MAC-edge strip, global route before repair (stopped there)
     - -240.4
     - -5,677.4
     - -118.5
     - 0
     - not run
     - 19,282 (die)
     - not counted
   * - 32
     - top-full-size
     - ECO structure pass on run 30's route, the whole top routed again
     - -85.9
     - -1,803.6
     - -40.2
     - not read
     - 0 router markers
     - 106,846 (die)
     - not counted
   * - 33
     - slice-read-path
     - ECO on run 29's route, the whole slice routed again (20 congestion rounds), discarded
     - -908.6
     - -37,259.4
     - -31.4
     - 1,313 gcells
     - 329 router violations
     - 18,682.9
     - 43,605 (taps and fill aside)
   * - 35
     - slice-read-path
     - trial: run 31's placement, repeaters on the tree's upper nets, one global route before repair
     - -162.1
     - -16,650.6
     - -64.4
     - not read
     - not run
     - 19,282 (die)
     - not counted
   * - 35
     - slice-read-path
     - the same trial through the global-route stage and detailed route, discarded
     - -167.7
     - -267.9
     - -420.0
     - 0 (first route, after 21 rounds)
     - 0 router violations
     - 18,682.9
     - 40,728 (taps and fill aside)
   * - 36
     - slice-read-path
     - ECO round 1 on run 29's route, delay cells for hold, the whole slice routed again
     - -278.2
     - -3,578.6
     - -16.1
     - none reported
     - 0 router violations
     - 18,682.9
     - 42,037 (taps and fill aside)
   * - 36
     - slice-read-path
     - ECO round 2, touched nets routed again
     - -121.8
     - -435.9
     - +6.6
     - none reported
     - 0 router violations
     - 18,682.9
     - 42,243 (taps and fill aside)
   * - 36
     - slice-read-path
     - ECO round 3, final database, views and GDS
     - +6.8
     - 0
     - +9.9
     - none reported
     - 0 router violations
     - 18,682.9
     - 42,258 (taps and fill aside)
   * - 37
     - slice-read-path
     - committed flow with the tree-order restitch from run 29's tree, detailed route (stopped in its first ECO round)
     - -36.0
     - -36.0
     - -173.7
     - none reported
     - 0 router violations
     - 18,682.9
     - not counted
   * - 38
     - top-full-size
     - ECO timing pass on run 32 with run 36's slice views, the whole top routed again, final database
     - -0.8
     - -0.8
     - -3.85
     - 1,055 gcells
     - 1,191 router markers at the iteration limit
     - 106,846 (die)
     - not counted
   * - 39
     - slice-read-path
     - tree stage with clock buffers relocated and placed first, global-route stage
     - +6.4
     - 0
     - -139.0
     - none reported
     - not run
     - 18,682.9
     - not counted
   * - 39
     - slice-read-path
     - the same, detailed route (no ECO)
     - +6.1
     - 0
     - -151.2
     - none reported
     - 0 router violations
     - 18,682.9
     - not counted
   * - 39
     - slice-read-path
     - ECO round 1, the whole slice routed again
     - -101.0
     - -586.6
     - -1.0
     - none reported
     - 0 router violations
     - 18,682.9
     - 41,235
   * - 39
     - slice-read-path
     - ECO round 2
     - -49.7
     - -96.7
     - +9.3
     - none reported
     - 29 router violations
     - 18,682.9
     - not counted
   * - 39
     - slice-read-path
     - ECO round 3, final database; sign-off SIGNOFF OPEN, clocks open
     - +0.3
     - 0
     - +10.1
     - none reported
     - 0 router violations
     - 18,682.9
     - not counted
   * - 40
     - top-full-size
     - channel region 16 um tall, placement to global route on run 36's slice views
     - -26.8
     - -137.7
     - -2.8
     - 0
     - not routed
     - 106,846 (die)
     - not counted
   * - 41
     - top-full-size
     - the same on 8 threads with run 39's slice views, global-route stage
     - -44.6
     - -498.6
     - -19.4
     - 0
     - detailed route running at this writing
     - 106,846 (die)
     - not counted
   * - 41
     - top-full-size
     - detailed route, before the ECO
     - -80.2
     - -1,353.6
     - -17.0
     - 0
     - 0 router markers
     - 106,846 (die)
     - not counted
   * - 41
     - top-full-size
     - ECO structure pass, the whole top routed again
     - -77.3
     - -1,484.2
     - -198.8
     - not read
     - 0 router markers
     - 106,846 (die)
     - not counted
   * - 41
     - top-full-size
     - ECO timing pass, the whole top routed again, final database
     - -16.7
     - -139.3
     - -18.2
     - not read
     - 0 router markers
     - 106,846 (die)
     - 40,361
   * - 43
     - top-full-size
     - the top from its floorplan at 113367c (grid vias off their straps removed, port register reach from the driver) on run 42's slice, global-route stage
     - -40.9
     - -576.6
     - -19.1
     - 0
     - 16,524 router markers after the detailed route's first iteration, where a stop ended the run; routed again from the global route's database
     - 106,846 (die)
     - not counted
   * - 43
     - top-full-size
     - detailed route from the global route's database, before the ECO
     - -86.5
     - -1,407.2
     - -28.1
     - 0
     - 0 router markers after 12 iterations
     - 106,846 (die)
     - not counted
   * - 43
     - top-full-size
     - ECO structure pass (a6056d3's ECO script), the whole top routed again
     - -76.5
     - -1,247.7
     - -85.4
     - not read
     - 0 router markers after 7 iterations
     - 106,846 (die)
     - not counted
   * - 43
     - top-full-size
     - ECO timing pass, the whole top routed again, final database; sign-off SIGNOFF FAIL, 25 checks passed
     - -9.9
     - -37.4
     - -18.0
     - not read
     - 0 router markers after 7 iterations
     - 106,846 (die)
     - 40,428
   * - 44
     - top-full-size
     - the release run (``make signoff THREADS=12`` on a clean checkout of 672f3a1), slice: final database, sign-off SIGNOFF PASS, 28 checks passed
     - +0.3
     - 0
     - +9.7
     - none reported
     - 0 router violations
     - 18,682.9
     - 41,417
   * - 44
     - top-full-size
     - the release run, top: detailed route, before the ECO
     - -84.0
     - -1,341.6
     - -28.7
     - not read
     - 0 router markers after 7 iterations
     - 106,846 (die)
     - not counted
   * - 44
     - top-full-size
     - ECO structure pass, the whole top routed again
     - -69.8
     - -1,223.3
     - -56.9
     - not read
     - 0 router markers after 8 iterations
     - 106,846 (die)
     - not counted
   * - 44
     - top-full-size
     - ECO timing pass, the whole top routed again
     - -43.0
     - -109.2
     - -11.7
     - not read
     - 0 router markers after 8 iterations
     - 106,846 (die)
     - not counted
   * - 44
     - top-full-size
     - ECO fix pass (152 cells changed, over 100, so the whole top routed again), final database; sign-off SIGNOFF OPEN, 26 checks passed
     - -3.2
     - -4.5
     - -30.9
     - not read
     - 0 router markers after 7 iterations
     - 106,846 (die)
     - 40,222
   * - 48
     - top-full-size
     - RTL at d505340 from an empty build, flow at 152748d: leaf-only clock splits, sharpened slice inputs; sign-off SIGNOFF FAIL (record), 26 checks passed, slack and clocks open
     - -83.4
     - -1,082
     - -24.9
     - none
     - 0 router markers
     - 106,846 (die)
     - not counted
   * - 49
     - top-full-size
     - run 48's build through the three ECO passes again at a495abc and dd83f1e: port register moves kept near their new leaf, slow leaves mended by their driver; sign-off SIGNOFF FAIL (record, its pending row empty), 26 checks passed, slack (mac_ready hold) and clocks (slew) open
     - +5.6
     - 0
     - -26.5
     - none
     - 0 router markers
     - 106,846 (die)
     - 41,128
   * - 50
     - top-full-size
     - run 49's timing-pass database through the fix pass again at 9570cf8: far clock sinks of the slow net behind two buffers; sign-off SIGNOFF FAIL (record, its pending row empty), 26 checks passed, slack (mac_ready hold) and clocks (port skew 54.9 ps) open
     - +0.9
     - 0
     - -26.7
     - none
     - 0 router markers
     - 106,846 (die)
     - 41,130
   * - 51
     - top-full-size
     - run 49's timing-pass database through the fix pass again at 611df9a: far clock sinks on a sibling of the slow net's driver; sign-off SIGNOFF FAIL (clocks, its pending row empty), 27 checks passed, slack open (mac_ready and one scan hop in hold)
     - +0.3
     - 0
     - -26.4
     - none
     - 0 router markers
     - 106,846 (die)
     - 41,130
   * - 52
     - top-full-size
     - run 51's fix-pass database through the final ECO pass at e7f7c4f; sign-off SIGNOFF OPEN, 28 checks passed, slack (hold at mac_ready only) and lvs (wells tool row) open
     - +2.2
     - 0
     - -26.5
     - none
     - 0 router markers
     - 106,846 (die)
     - 41,137
   * - 47
     - top-full-size
     - make signoff at 9ab38ff on a copy of run 44's build: the three ECO passes again with sharpened slice input edges, whole top routed in each (fix pass 198 cells); sign-off SIGNOFF OPEN, 26 checks passed
     - +0.6
     - 0
     - -23.0
     - not read
     - 0 router markers after 7 iterations
     - 106,846 (die)
     - not counted
   * - 42
     - slice-read-path
     - run 39's ECO round 3 again with the port register balance, final database
     - +0.3
     - 0
     - +10.1
     - none reported
     - 0 router violations
     - 18,682.9
     - 41,417

Run 2 had provisional port delays (400 ps on the spine, 360 ps at the MAC
edge) and a 122.3 um core. Run 3 had the pins in zones and a first split of
the budget. Runs 4 to 6 have the budgets as documented, runs 5 and 6 on the
slice RTL that the documents describe. Run 5 set the signal wire RC of M3,
and run 6 keeps the kit's correlated value.

Runs 6 to 12 are of the top level, with the slices as black boxes on their
abstract, so they time only the top's own paths, at SS with the same
derates and uncertainty. Their core area is the top's whole core, slices
included, and the cells are the top's own, taps aside. Runs 6 and 7 used a
provisional slice outline of 103.68 by 155.52 um and a 30.24 um spine, run
8 the slice floorplan's outline with that spine, and runs 9 to 12 a
47.52 um spine. Run 12 is on the current RTL.

Runs 13 to 15 are of the top on the 4-stream slice (79.056 um), with the
slices as black boxes on their floorplan abstract and their insertion delay
taken as 326 ps. They have propagated clocks, setup at SS and hold at SS and
FF, and the worse hold of the two corners is given. Their overflow is the
global router's. Runs 14 and 15 have their chains stitched again by leaf
clock net after the tree, and run 15 has the storage pins within the spine
and no cell rows beside the slices.

Runs 16 to 18 are of the slice taken through detailed routing on 4 threads
(run 16) and 8 threads (runs 17 and 18). Their WNS, TNS and hold are
sign-off's where a sign-off run is named (the worst corner and mode), and
the flow's own report otherwise. Cells include hold and repair buffers,
taps and fill aside.

Runs 19 and 20 are of the top on the routed slice's first views (the
228.096 um die), with the flow's own timing at SS and FF.

Runs 21 and 22 are of the slice's ECO on its routed database of run 18,
with the kit's via resistance in the flow's extraction and the constraints
read after the parasitics. Run 21's figures are the flow's own report, run
22's are sign-off's (run 6, SIGNOFF PASS). Run 23 repeated run 20's first
router iteration to write its marker report.

Run 24 is of the top with the grid, density and layer adjustments of the
Top detailed route record, and the tree's spacing rule taken off before
global routing. Its WNS, TNS and hold are the flow's own on the global
route's estimate with no repair at that stage, and its cells include the
tree's 4,039 hold buffers. Run 25 has M2 and M3 adjustments of 0.3 and
0.25; its WNS and hold are the global route's estimate, before the ECO.
Run 26 repeats run 25 with the fill mended; its WNS and hold are the flow's
own report on its extraction before the ECO. Run 27 is the ECO of run 26
with the slices' clock balance, clock-net splits, port buffers and slew
splits of the Top ECO record; its WNS, TNS and hold are sign-off's
(``signoff run signoff/cardoon_tre.toml --record``, the worst corner and
mode), and its cells are the final netlist's, taps and fill aside.
Run 28 is the structure pass of the two-pass ECO on run 26's route; its
timing pass was not run.

Runs 29 and 30 are at full size, 8 streams and 68 macros. Run 29 is the
slice built by ``make port_slice-final`` on 8 threads (flow at 7daec52), its
WNS and hold the global route's estimate before any hold repair, its core
area the core's and its cells those placed, taps aside. Run 30 is the top
on its new grid and tree stage (flow at cb20370), with the slice's views
written from run 29's tree-stage database on its placement estimate (mean
register arrival 288.5 ps at SS), since the routed slice was not ready. Its
WNS, TNS and hold are the flow's own on the global route's estimate and
then on its extraction after detailed routing, before the ECO, and its area
is the die's.

Run 31 is the slice with its MAC-edge strip at 12 um, taken from run 29's
synthesis to global route, whose estimate before any repair it shows. Run
32 is the top's ECO structure pass on run 30's route with the whole design
routed again; its WNS, TNS and hold are the flow's own on its extraction
with the slice's tree-stage views, as the timing pass reads them. Run 33 is
the slice's ECO on run 29's route with the whole slice routed again; its
WNS, TNS and hold are the flow's own report on its final database (SS), its
overflow the ECO's global route's, and its core area the core's. Run 34,
the same ECO with 100 congestion rounds, was still in its global route when
the session that ran it ended, and has no figure. Run 35 is a trial at the
tree stage (Read path record); its first row gives the global route's
estimate before any repair, its second the flow's report (SS) on its
extraction after the global-route stage and detailed route. Run 36's rows
are the flow's report on each ECO round's database and extraction: WNS and
TNS at SS, hold the worst over SS, TT and FF. Run 37's row is the flow's
report on its route (hold at SS). Run 38's slack figures are the timing
pass's own estimate after its repairs, before its route (hold the worst over SS and FF), and
its overflow the route's global stage's. Run 39's first row is the flow's
summary at the end of its global-route stage (hold at SS; -83.1 ps at FF),
its second the flow's report on its route's extraction (hold at SS).
Run 39's ECO rows are the flow's report on each round's database and
extraction (hold the worst over SS, TT and FF), and its cells in round 1
the report's count with taps and fill aside. Runs 40 and 41 give the top's
global-route stage summary (hold at FF); run 41's second row is the ECO's
reading of its route's extraction with run 42's slice views (hold at FF),
its third the timing pass's reading of the structure pass's extraction
(hold the worst over SS and FF), and its fourth the flow's STA on the final
database and its extraction (hold at FF), with the cells that
``scripts/check_targets.py`` counts (taps and fill aside); its sign-off
figures are in ``runs/signoff.csv``. Run 43's first row is the global-route stage's summary (hold at FF). Its later rows are the flow's own STA at SS and FF on each stage's extraction, as the next ECO pass reads it (the ``*_before_timing.txt`` reports); the ECO stages ran 113367c's flow with a6056d3's ECO script, and the final row is sign-off's.
Runs 47 to 52's rows are sign-off's on their final databases (TNS
from its slack items). Runs 45 and 46 are trials without a final database (Top full-size
record).
Run 44 is the release run. Its slice row is sign-off's (the same figures
as run 42's); its top rows before the last are the flow's own STA at SS and
FF on each stage's extraction as the next ECO pass reads it (hold the worst
over SS and FF), and its last row is sign-off's, with the placed cells that
sign-off counts.
Run 42's row is the flow's report
on its final database; its sign-off figures are in the Read path record and
``runs/signoff.csv``.

