First routed slice and its sign-off run
=======================================

The port slice at 4 streams taken from synthesis to GDS and its hand-off
views, then through its first full sign-off run. The RTL is the one that
registers the chunk link at the pins and has a reset tree inside the slice.
Timing is at SS (setup) and SS and FF (hold) with 5% OCV, 10% on the SRAMs
and the SDC's uncertainty. Every figure that involves the SRAMs rests on
their typical-only view and is an estimate.

Floorplan
---------

With STREAMS at 4 the slice holds 9 macros. The macro script now reads the
stream count from the netlist and places one column pair for every four
streams, so the slice has one pair (MY and R0 facing across a 14.05 um
channel, stream s in row s) and the descriptor macro west of it at
mid-height. The outline follows the synthesized area at 54%, 79.488 by
155.52 um. ::

   cells 24743
   macros 9
   flops 5500
   die_um 79.488 x 155.52
   utilization_pct 53.9

Placement meets 853 ps at SS by 59.9 ps with an ideal clock, and holds
24,620 cells besides 3,607 taps.

Clock tree
----------

The tree is built from ``BUFx4`` to ``BUFx12`` in LVT with the clock wire
estimated on M5. The SDC is read again once the tree stands, so that the
port delays count from the registers' mean arrival, and then setup is
repaired at SS and hold at SS and FF together with a 10 ps margin. ::

   Found 4004 endpoints with hold violations.
       0 |  0 |    0 | 0 | +0.0% | -44.358 | -21878.756 | u_read_path.entry[149]$_DFF_P_/SI
   final |  0 | 5861 | 0 | +6.3% |  10.001 |      0.000 | u_release.tb_q[34]$_DFF_P_/D
   SS setup 10.3 tns 0.0 hold 13.6
   FF setup 227.4 tns 0.0 hold 5.4

Hold repair is the bulk of the stage. The chains are stitched by place,
not by clock branch, so a scan hop often runs from a flop late on the tree
to one early on it, and at FF nearly every such hop needs a buffer. The
5,861 buffers add 6.3% of cell area.

Routing
-------

The first attempt placed fill (decap included) before the router, routed
signals on M2 to M6 with a flat 0.25 layer adjustment, and connected the M1
and M2 rails with a V1 cut at every site. The router's first iteration
took 36 minutes on 4 threads, and after nine iterations 28 markers were
left, 22 of them M6 spacing, which no later iteration moved. ::

   [INFO DRT-0199]   Number of violations = 28.
   Viol/Layer          M4     M5     M6
   Metal Spacing        0      2     22
   Short                4      0      0

The route was stopped there. The second attempt cut the rail vias to one
every 0.54 um (the region query of V1 fell from 962,524 shapes), raised the
global-route adjustment on M2 and M3 to 0.5 and 0.4, put fill in after
routing without decap cells, and caps the router at ten iterations, so
that what is left is reported rather than chased for hours.

A third attempt kept signals off M6 to avoid its markers. Global route
then overflowed for many extra iterations, because M6 is the only
horizontal layer over the macro columns, so M6 was kept.

Second attempt
--------------

The second attempt routed in 6,571 s on 4 threads. The violations fell from
5,812 after the first iteration to 466, 234 and 26, and the router stopped at
its cap with 12 markers, all M6 spacing between clock wires and the reserved
tracks' obstruction. From the routed database (flow report on its own
extraction, SS and FF): ::

   cells        32205
   slvt_pct     12.0
   SS setup 21.4 tns 0.0 hold 6.7
   FF setup 231.1 tns 0.0 hold -0.3

First sign-off run
------------------

The full ``signoff run`` on that slice failed in drc, lvs, slack, clocks,
electrical and record, and passed the other 22 checks, among them equiv,
rtl, gatesim, bench, crossings, ir (0.50% against 1%) and power.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lvs, drc
     - 31,053 database shapes missing from the GDS; 9,362 V1 enclosure and
       359 M2/M3 corner spacing markers
     - the DEF for the GDS was written after extraction, which had dropped
       the router's patches from the database in memory
   * - clocks
     - 137 of 5,500 clock pins over 60 ps at TT, worst 115.6 ps
     - leaf branches behind the read-path clock gates drove a dozen flops
       over about 90 um without a buffer
   * - electrical
     - 50 pins over the 320 ps slew limit at SS, worst 512 ps
     - long nets left by repair on global-route estimates
   * - slack
     - FF hold -0.3 ps on one scan input
     - no repair on extracted parasitics yet
   * - record
     - no row in ``runs/signoff.csv``
     - the first run had no ``--record``

The fixes went into the next run. Extraction now runs in a session of its
own, and a DEF written after it was shown to hold 1,229 RECT lines instead
of 44,313. Long clock wires are buffered again after the tree, the macros'
clock gates are ICGx5, and the ECO repairs slew, setup and hold on the
routed database's SPEF and routes only the nets that it touches.
