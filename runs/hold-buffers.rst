Hold buffers on scan hops
=========================

The tree stage's hold repair puts a few thousand buffers into each level,
and we wanted to know how many of them serve only the scan shift. A scan
hop runs from a flop's ``QN`` to the next flop's ``SI``. In the functional
mode ``scan_en`` is 0 and ``SI`` is not selected, but the kit's scan flop
has an unconditional hold check on ``SI``, so the functional repair fixes
those hops too. The shift needs them fixed as well, since the clock tree is
the same in both modes.

Counts
------

``make hold-buffers`` (``scripts/hold_buffers.tcl``) reads a database,
takes every instance named ``hold*``, and follows its fan-out through
combinational cells to the registers, macros and ports that it reaches. A
buffer is counted as shift only when everything it reaches is a scan
flop's ``SI`` pin or a scan port (``scan_out``, or a slice's ``scan_in`` at
the top). It also walks each ``SI`` pin back to the flop that launches the
hop and notes whether the hop carries a hold buffer and whether both flops
hang from one leaf net of the clock tree.

.. list-table::
   :header-rows: 1

   * - database
     - hold buffers
     - shift only
     - flop hops within a leaf (with a buffer)
     - flop hops across leaves (with a buffer)
   * - slice, run 22, final (4 streams)
     - 4,610
     - 718
     - 4,625 (0)
     - 871 (437)
   * - top, run 27, final
     - 4,346
     - 1,290
     - 10,965 (0)
     - 1,933 (919)
   * - slice, 8 streams, tree stage, placement A
     - 5,462
     - 706
     - 6,738 (0)
     - 1,213 (568)
   * - slice, 8 streams, tree stage, placement B
     - 5,137
     - 735
     - 6,795 (0)
     - 1,156 (523)

Placements A and B are two successive builds of the 8-stream slice,
copied at the tree stage. The shift-only buffers are 13 to 16% of the
slice's hold buffers and 30% of the top's. Most of the slice's are
functional: on placement A, 3,839 drive only SRAM write-data pins (about
60 for each ``wdata_in`` bit) and 481 only flop ``D`` pins. That cause is
separate and is not looked at here.

Cause
-----

No hop within a leaf carries a buffer at any level. Every buffered hop
changes leaf. The restitch after the tree keeps each leaf's flops together
but puts the leaves of a band in place order, and two leaves that are
neighbours on the die often hang from branches that split high up in the
tree. The hold check then sees the launch clock early and the capture
clock late over all of their separate path, and pessimism removal gives
back only the shared part.

We timed every ``SI`` pin of placement A before the repair, in the repair
step's own session (SS and FF, placement parasitics, propagated clock).
The worst was ``u_rescale.s3_gap[4]``, whose clock comes through a
different gated branch from its launching flop's::

   156.0 ^ u_rescale.m1_row[2][41]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   194.2 v u_rescale.s3_gap[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   240.0 ^ u_rescale.s3_gap[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.0  248.0   clock uncertainty
    -5.0  243.0   clock reconvergence pessimism
     5.3  248.3   library hold time
                  -54.1   slack (VIOLATED)

The typical hop is much closer. Medians at FF, in ps, with the capture
clock taken late and the launch clock early:

.. list-table::
   :header-rows: 1

   * - hops
     - count
     - capture minus launch clock
     - pessimism removed
     - ``SI`` hold time
     - clock to ``QN`` and wire
     - slack
   * - within a leaf
     - 6,738
     - 25.8
     - 25.7
     - 5.0
     - 32.3
     - 18.8
   * - across leaves, slack under 10
     - 565
     - 29.3
     - 10.7
     - 4.9
     - 34.1
     - 1.4
   * - across leaves, slack 10 or more
     - 648
     - 24.6
     - 16.2
     - 4.7
     - 36.9
     - 17.1

With the 8 ps uncertainty, the ``SI`` hold time and the repair's 10 ps
margin, a hop needs about 23 ps of clock-to-output beyond its net skew,
and ``QN`` gives 32 to 37 ps. Within a leaf the net skew is near zero and
the smallest slack was 14.2 ps, so the order of flops within a leaf cannot
matter. Across leaves about 20 ps of net skew remains. Roughly 15 ps of it
is derate: the whole clock path carries about 26 ps of it, as the hops
within a leaf show, and only 10.7 ps comes back. The split point decides
it:

.. list-table::
   :header-rows: 1

   * - stages from the flops up to the split
     - hops across leaves
     - slack under 10 ps
   * - 1 to 3
     - 362
     - 26
   * - 4 to 10
     - 851
     - 539

``SDFHx1`` has ``QN`` only, so there is no slower pin to take a hop from.

Changes tried
-------------

Each order was tried by restitching a copy of placement A's
``4_1_tree.odb`` with a copy of the restitch, and the margin on the flow's
own ``4_1_scan.odb``. The repair then ran as the tree stage's repair step
does, on one thread. The flow's own order, run again this way, gave
the same 5,462 hold buffers as the flow had. Timing is the repair step's
session: functional mode with the ``SI`` checks, then the shift mode, in
which the timer carries no clock through the kit's clock gates with
``scan_en`` high and so times only ungated flops.

* Leaf order by arrival: where the next leaf in place order arrives later
  than the current one, take the first of the next eight that does not.
* ``SI`` margin 5: the functional repair at 10 ps with the ``SI`` pins set
  false for hold, then a second repair at 5 ps on them alone.
* Tree order: the band's leaves in a depth-first walk of the clock tree,
  branches and leaves west to east, so that consecutive leaves share as
  much of their clock path as they can. Its chains ended on the east side
  and their last hops needed 19 repair buffers.
* Tree order, returning: the same walk below the tree's first fork, with
  the lower branches run east and the upper ones back west as before.

.. list-table::
   :header-rows: 1

   * - placement, chains
     - hold buffers
     - shift only
     - hops with a buffer
     - SS setup (ps)
     - SS hold
     - FF hold
     - FF hold at ``SI``
     - shift FF hold
     - HPWL after repair (mm)
   * - A, flow's order
     - 5,462
     - 706
     - 569
     - +5.0
     - +15.1
     - +4.3
     - +7.8
     - +12.6
     - 252.7
   * - A, leaf order by arrival
     - 5,399
     - 684
     - 543
     - +5.0
     - +15.1
     - +8.2
     - +8.2
     - +12.6
     - 254.4
   * - A, ``SI`` margin 5
     - 5,249
     - 546
     - 397
     - +5.4
     - +14.1
     - +1.7
     - +1.7
     - +12.6
     - 252.4
   * - A, tree order
     - 4,798
     - 84
     - 80
     - +6.2
     - +12.4
     - +9.0
     - +9.8
     - +13.5
     - 259.3
   * - A, tree order, returning
     - 4,774
     - 86
     - 76
     - +7.6
     - +12.4
     - +8.9
     - +9.0
     - +12.1
     - 259.7
   * - B, flow's order
     - 5,137
     - 735
     - 524
     - +8.7
     - +8.1
     - +7.3
     - +7.3
     - +7.3
     - 248.5
   * - B, tree order, returning
     - 4,413
     - 80
     - 79
     - +8.7
     - +11.0
     - +8.4
     - +8.4
     - +10.4
     - 255.5

Ordering by arrival alone barely helps, since the pessimism on the
unshared path stays whatever the sign of the skew. The lower margin saves only
the buffers of hops that were within 5 ps of the old one, and leaves
+1.7 ps at FF. The tree order removes the
cause. On placement A the hops that split four or more stages up fell
from 851 to 108, and the shift-only buffers fell by 88% on A and 89% on
B, for about 2.8% more wire. With the returning walk, repair_design put
four buffers on two nets where the flow's order had two on one. Placement
B's first row is the flow's own run on eight threads.

The top
-------

The same trials on the 4-stream top's tree stage (run 27's
``4_1_tree.odb``, the 4-stream slice's current timing views) used the
top's repair step on one thread. Its session times ``SI`` and the
functional paths together, and its own report gives the slack. The
flow's order gave 4,039 hold buffers, as in run 24.

.. list-table::
   :header-rows: 1

   * - chains
     - hold buffers
     - shift only
     - hops with a buffer
     - repair_design buffers
     - SS setup (ps)
     - SS hold
     - FF hold
     - HPWL after repair (mm)
   * - flow's order
     - 4,039
     - 1,122
     - 820
     - 29
     - +11.4
     - +7.1
     - +0.8
     - 462.2
   * - tree order, returning
     - 2,962
     - 38
     - 25
     - 414
     - +11.5
     - +21.6
     - +2.1
     - 489.9
   * - leaves grouped under the net three stages up
     - 2,961
     - 47
     - 29
     - 420
     - +11.5
     - +22.3
     - +2.9
     - 489.4
   * - leaves grouped under their parent
     - 3,267
     - 347
     - 250
     - 35
     - +11.5
     - +7.1
     - +0.8
     - 467.4

A top strip runs the height of the die, and one branch of the top's tree
can reach across much of it, so the full tree order left 160 hops over
100 um (one in the flow's order), and repair_design buffered 138 nets
where it had buffered 14. Grouping only the leaves of one parent kept the
hops short (four over 100 um) and saved 766 cells against the flow's
order, where the full tree order saved 692, though it leaves 347
shift-only buffers against 38.

What was not checked
--------------------

The flow's restitch is unchanged, and these orders ran only from copies
of it. The floorplan and scan check (``scripts/check_floorplan.py``)
passed on the slice's two restitched databases and on the top's grouped
one. Nothing here was routed or extracted, and sign-off was not run on
a restitched database. Global routing repairs hold again with the same margin,
and so does the routed ECO. On placement B the global-route stage found
1,364 hold endpoints, the worst at a scan input
(``u_read_path.entry[846]``, -157.6 ps), and added 1,458 hold buffers.
Its database was not finished in time to be counted, so how many of
those serve the shift is still to be seen. The scan shift
simulation was not run on the new chain order. The slice's shift-mode
figures cover only the flops without a clock gate, and the top's shift
mode was not timed on its own. The top's trials used the slice views at
hand, not the ones that run 27 was built with, so only their differences
count. The functional hold buffers on the SRAM write data were not
looked into.
