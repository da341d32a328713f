Top detailed route
==================

Run 20 (Top clock tree and routing on the 4-stream slice, section Global
route) took the top's global route into the detailed router, which left
27,244, 6,530 and 5,295 markers after its first three iterations, at 32 to
63 minutes an iteration on 11 threads and about 22 GB. It was stopped without a database. This
record is of the diagnosis that followed and of the fixes that went into
the next run.

Markers
-------

The router's first iteration was run again on the same global route with
its marker report written (10 threads, 46 minutes, the same 27,244
markers). By kind and layer::

   4581 Lef58EolKeepOut M2      2134 Short M3
   2771 Metal Spacing   M3      2133 Short M2
   2485 Recheck         M2      1989 Recheck M3
   1667 Lef58EolKeepOut M3      1553 Lef58EolKeepOut M4

4,605 markers have a supply net on one side, and 4,324 of those lie on M3
and M4. The only supply shapes on those layers in the spine are the pads
of the M2-to-M5 via stacks, one at each M5 strap on every second rail, and
the M5 straps stood 2.16 um apart, against the slice's 5.4 um.

Counted in 10 um squares, the markers follow the placement density. Where
the spine's cells filled 60 to 80% of each 5 um bin (the south half, and
the band just north of the channel region), each square held 200 to 400
markers, and up to 966 at the channel region's north edge, where the far
ports' logic meets the region's. Where the cells filled under 50% (north of
y = 230 um) a square held 1 to 130.

The router's region query counted 2,353,367 V1 shapes at the top, against
143,546 in the slice. The top's grid joined each row's M1 and M2 rails with
a cut at every site, which the slice's grid had given up for the same
reason (First routed slice and its sign-off run, section Routing): one cut every 0.54 um.

The global route had a flat layer adjustment of 0.15, so that M2 and M3,
the pin-access layers, were filled to 21% and 36% on average and much more
in the spine, while M4 to M7 carried 2 to 24%::

   M2   790138  166067  21.02%     M5   727693  173531  23.85%
   M3   987662  359857  36.44%     M6   368039    5899   1.60%
   M4   782436  116176  14.85%     M7   516727   52771  10.21%

Fixes for the next run
----------------------

All from the floorplan on, in one run:

- one V1 cut between a row's rails every 0.54 um (rail_cut_pitch);
- M5 straps at 5.4 um, the slice's pitch (m5_pitch);
- global-route adjustments of 0.5 on M2 and 0.4 on M3 as in the slice, 0.2
  on M4 and M5 and 0.15 on M6 and M7 (route_adjustments);
- a placement density of 0.55 in place of 0.60 (place_density).

The constraints are now read after the parasitics in every stage that has
them (Slice port hold and extraction), so the top's repair sees the same
port budgets as sign-off.

Second run: global route
------------------------

With those fixes the placement's 5 um bins held 40 to 55% cells (most
pins in one bin: 511, against 793), and the tree stage ended at +11.4 ps
of setup and +0.8 ps of hold at FF with 4,039 hold buffers. The global
router then spent over an hour in its congestion iterations (1.5 minutes
each) without clearing its overflow. It printed no overflow figure on the
way, but it dropped the tree's double-spacing rule from one clock net at
the end of each round (GRT-0273): of 301 such nets, one a round of 20 to
100 iterations. Two runs beside it, with M2/M3 adjustments of 0.5/0.4 and
of 0.25/0.2, behaved alike. The rule is now taken off every tree net before
the route, and the router stops after 20 iterations and hands what is left
to the detailed router. That route, in 11 minutes, left::

   M2   461429  122931  26.64%   9 /  1 / 1424
   M3   724949  307143  42.37%   1 / 22 / 2990
   M4   727288  163193  22.44%  11 /  1 /  958
   M5   704080  249718  35.47%   1 / 10 / 1137
   M6   368039   14089   3.83%   6 /  1 /  293
   M7   516727   79467  15.38%   0 /  5 /  316
   Total                         28 / 40 / 7118

All of it lies between y = 170 and 200 um, around the far slices' inner
lower corners (x = 71 to 83 um and 144 to 154 um) and along the channel
region's north edge. 5,055 of the 7,009 overflowing tracks are in cells of
no capacity, where nets from the channel region run over a far slice's
corner, whose abstract blocks M1 to M5, on their way to its pins or down
the spine's edge (``cfg_start[163]`` among them).

The repair that followed the route, with incremental routing open, sent
the router through its congestion iterations again for each buffer that it
placed (``grt::updateDirtyRoutes`` under ``repairNetWire``), and had not
finished its first round after 27 minutes. It was stopped; the global-route
stage now only routes while overflow is left (grt_repair), and timing is
repaired on the routed database's extraction by the ECO stage.

The route without repair, on its own estimate (flow report ``5_1_grt``):
setup -45.6 ps at SS (TNS -475.8 ps), on the far link's ``in_valid`` to
the port FIFO's select registers, launched 110 ps later than captured;
hold -79.6 ps at SS and -68.7 ps at FF. The far slices' scan outputs no
longer lead the list.

Second run: detailed route
--------------------------

The router's first iteration on that global route (12 threads, 21 minutes,
its marker report written) ended at 176,314 markers. In the spine they
fell to 20 to 110 in each 10 um square, from 200 to 400 in the first run,
but 42,409 of the report's 50,498 entries lay in the two corners where the
global route had overflowed (y = 170 to 200 um, x = 70 to 90 and 140 to 160
um), 40,251 of them inside a far slice's outline: mostly M4, M6, V6 and M7,
on short nets of the channel region's registers (a skid register's QN to
the next scan input and an inverter 6 um away, for one) that the guides had
sent over the slice. The route was stopped after that iteration.

Third run: global route
-----------------------

The same tree database, routed globally twice more beside it with the rule
off and 20 congestion iterations at most:

.. list-table::
   :header-rows: 1

   * - adjustment M2 / M3 / M4 to M7
     - extra iterations
     - overflow
     - runtime
     - M2 / M3 usage
   * - 0.5 / 0.4 / 0.2, 0.2, 0.15, 0.15
     - 20, then stopped
     - 7,118
     - 11 min
     - 26.6% / 42.4%
   * - 0.3 / 0.25 / 0.15
     - 12
     - 0
     - 4.8 min
     - 22.2% / 37.1%
   * - 0.15 flat
     - 5
     - 0
     - 1.8 min
     - 19.7% / 34.9%

The slice's adjustments held back too much of the spine's edge columns, so
the router sent the far slices' nets over their corners. The flow now
holds back 0.3 on M2 and 0.25 on M3, which keeps the most room for pin
access that routed without overflow. Its estimate, with no repair at that
stage: setup +6.5 ps at SS, hold +6.8 ps at SS and -12.4 ps at FF. The
detailed route was started on it (run 25).

Third run: detailed route
-------------------------

On that global route the router converged (run 25, 14 threads)::

   iteration   0       1      2     3    4    5    6
   markers     15,110  2,167  1,294  21   2    2    0

The first iteration took 14 minutes and the whole route 39, against 32 to
63 minutes an iteration in run 20. The stage then stopped in fill: the top
offered RVT fill only, and the fill step found none for the LVT cells'
implant (``[ERROR DPL-0050] No fillers found for LVTN``). The database was
not written, since the stage wrote it only after fill. The fill now has
both flavours in use, the stage writes the routed database before it
fills, and the route was started again (run 26).

Fourth run: route, fill and ECO
-------------------------------

Run 26 repeated the route with the fill mended: the same markers
iteration by iteration, down to 0 after seven iterations in 39 minutes on
14 threads (beside a CI run), and 447,673 fill cells. On its own
extraction, with the kit's via resistance, before the ECO (flow report
``6_1_before``)::

   slow setup 1.1
   slow hold 2.1
   fast hold -13.5

The ECO put in 33 buffers for 25 slew violations, resized 3 cells for 4
setup endpoints and put in 317 hold buffers, and routed 693 nets again.
Its router stopped in its third iteration on a pin beside a new cell that
had lost its access point::

   [ERROR DRT-1231] Pin u_ingress.g_port\[3\].u_fifo.bank\[1655\]$_DFF_P_/SI does not have access point

The ECO now also routes again the nets of every cell within 0.5 um of a
new or changed one, and, should the router still stop on such a pin, it
routes that pin's net again and starts the router once more, up to three
times.

The second ECO routed 5,786 nets again, 693 of them on new or changed
cells, and its router went from 15,109 markers after the first iteration
to 856 after the second, then stopped on another scan input beside a new
cell (``g_port[2].u_fifo.g_select[3].select[8]``, DRT-1231). The retry did
not start: the Tcl error carries only the message number, and the pin's
name is in the router's output. The script now keeps that output with tee
and reads the pin from it; this was checked on a stand-in command that
prints the same line and fails, not yet on the router. No ECO'd top
database exists yet.

With no ECO'd database, the ECO stage was run once with its repair off, to
write the routed database as ``6_final`` (setup +1.1 ps at SS, hold -13.5
ps at FF, unmended), and the GDS and the picture were made from it. Both
steps had not run at the top before and needed mending: the KLayout
technology generator now wants a reference folder, and the picture read
every LEF in the DEF's folder as well as those named, so it met the slice's
abstract twice. The picture in the README is that database.
