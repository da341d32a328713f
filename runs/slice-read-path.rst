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
