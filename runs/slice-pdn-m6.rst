Slice power grid on single-track M6 straps
==========================================

The slice's top supply layer is M6, and every third M6 track (period
0.192 um) belongs to the top. The widths that M6 allows are 0.032, 0.16 and
0.288 um, and anything wider than 0.032 um needs 0.072 um of spacing, so the
only supply shape that fits between two reserved tracks is a single 0.032 um
wire. We put VSS and VDD on the two free tracks of a period, one pair every
2.88 um.

What failed
-----------

This was found while the floorplan stage was brought up, on an early
netlist, so no timing figures go with it.

pdngen drew the straps but could not join them to the 0.12 um M5 straps, and
then removed them as floating::

   [WARNING PDN-0110] No via inserted between M5 and M6 at (1.3200, 1.2160) - (1.4400, 1.2480) on VSS
   [DEBUG PDN-Via] Violates minimum enclosure rules: M5 (0.0190 0.0110) width 0.1200 - M6 (0.0110 0.0000) width 0.0320
   [WARNING PDN-0200] Removing floating shape: VSS (1.0800, 20.2280) - (92.6640, 20.2600) on M6

pdngen keeps a via's enclosure inside the crossing of the two straps. The V5
cut is 0.032 um tall, the M5 enclosure wants 0.011 um above and below it,
and the crossing is only 0.032 um tall, so no via fits, whatever the M5
width. The router has no such limit, since its M5 runs on past the crossing.

With the straps drawn by the flow, ``check_power_grid`` still failed::

   [WARNING PSM-0038] Unconnected shape on net VDD at (1.080um, 1.341um) - (92.664um, 1.359um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VDD.

Two causes were found in turn. Each strap had been given its own block pin,
and the check starts from one pin only. Then the lowest strap lay below the
M5 straps' lower end, so it crossed none of them, and the check had started
from that one.

Fix
---

``flow/pdn.tcl`` builds M1, M2 and M5 with pdngen and draws M6 itself: one
block pin a net holding every strap, a two-cut via (0.024 um cuts, 0.034 um
apart) at every crossing with an M5 strap of the same net, and no strap
where there is no crossing. The stage then checks that no M6 supply shape
comes within spacing of a reserved track, and runs ``check_power_grid`` on
both nets.

.. list-table::
   :header-rows: 1

   * - grid
     - M5 to M6 vias
     - check_power_grid
   * - pdngen, M6 0.032 um
     - none, straps removed
     - no pin to check from
   * - own M6, a pin a strap
     - 1,802 on VDD
     - failed, PSM-0069
   * - own M6, one pin a net, crossing straps only
     - two cuts at every crossing
     - all shapes connected on VDD and VSS

Not checked here: static IR drop (the sign-off run does it) and DRC of the
vias, which waits for the routed slice.
