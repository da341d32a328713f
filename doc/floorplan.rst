Cardoon-TRE top floorplan
=========================

The top level is a narrow spine of logic with the four port slices on either
side of it. Each row holds a mirrored pair of slices, so that every slice
turns its spine edge (ingress, time base, configuration) towards the spine and
its MAC edge towards the nearer die edge. The DMA enters at the south end, so
the near row takes ports 2 and 3 and the far row ports 0 and 1.

.. list-table:: Slice placement
   :header-rows: 1

   * - instance
     - row
     - side
     - orientation
     - origin (um)
   * - ``u_slice0``
     - far (north)
     - west
     - MY
     - 4.320, 172.800
   * - ``u_slice1``
     - far (north)
     - east
     - R0
     - 188.784, 172.800
   * - ``u_slice2``
     - near (south)
     - west
     - MY
     - 4.320, 8.640
   * - ``u_slice3``
     - near (south)
     - east
     - R0
     - 188.784, 8.640

The flow finds the slices by instance name, sets their orientation and
origin through OpenDB and fixes them before any cell is placed.

Sizes
-----

Every size below follows from the slice outline, which the slice floorplan
sets to 123.984 by 155.52 um at 8 streams (17 macros, two column pairs). The
flow derives the same figures from the slice abstract, so a new slice outline
moves the die without an edit. The 4-stream trial had a 79.488 um slice and
a 228.096 um die.

Row step. Cell rows are 0.27 um high and the reserved M6 tracks repeat every
0.192 um. Their least common multiple is 8.64 um. Every slice origin sits on
a multiple of 8.64 um in y, so that all four slices share the top's row grid
and reserved tracks. Mirroring about the y axis moves no track in y.

Row offset and channel. The far row sits at the smallest multiple of 8.64 um
that leaves at least 6 um between the rows: 164.16 um, which leaves a plain
channel of 8.64 um, below the limit of 12 um.

Spine. The spine is 60.48 um wide (140 steps of the 0.432 um x grid), set
by routing. The ingress gives the lower bound. Its FIFOs, parsers and input
register slice take about 4,600 um2 with their logic, and they belong at the
south end, below the link slices. A 30 um spine offers 4,000 um2 below the
channel region (see Placement), less than the ingress needs, and a 47.52 um
spine offers 6,500 um2, which the ingress fills to about 65%. That spine was
placed and given its clock tree, but it could not be routed. Hold repair
added about 10,500 buffers (nearly one for every scan hop at FF), the
spine's cells then filled 62 to 76% of it in 20 um bins, and global routing
still had overflow after 20 minutes of extra iterations. The wider spine
lowers the fill by a fifth. The spine does not depend on the slice's width.
Over the whole die the top's placed cells fill 27% of the 24,100 um2 of
core that the slices and their halos leave.

.. list-table:: The top's own cells
   :header-rows: 1

   * - stage
     - cells
     - flops
     - area (um2)
   * - synthesis
     - 30,071
     - 12,702
     - 5,385
   * - placed, scan flops, port buffers and repair included
     - 30,718
     - 12,702
     - 6,505

The placed figures leave out the 8,671 tap cells. The requirement's
estimate was 14,000 cells; the per-port input FIFOs of four beats (8,192
flops) account for most of the difference.

Edge margin. The die edge lies 4.32 um outside each MAC edge. After the core
inset and the slice halo of 1.08 um each, that leaves 2.16 um of rows for the
146 port buffers of each MAC link.

Die. The die is 2 x (4.32 + 123.984) + 60.48 = 317.088 um wide and
8.64 + 164.16 + 155.52 + 8.64 = 336.96 um tall. The 8.64 um band at the
south end is the first row step above the die origin. The band at the north
end is kept equal to it and gives the management logic room beside the far
row.

.. list-table:: Top floorplan figures
   :header-rows: 1

   * - figure
     - value
   * - slice outline
     - 123.984 x 155.52 um
   * - die
     - 317.088 x 336.96 um (106,846 um2, limit 112,500)
   * - spine
     - 60.48 um
   * - channel between the rows
     - 8.64 um
   * - far-row offset
     - 164.16 um (19 row steps)
   * - halo around each slice
     - 1.08 um

Pins
----

Pins stand on M4 on the west and east edges and on M5 on the south and
north edges. They are placed by region, and within its region each pin goes
where its net pulls it. The MAC pins line up with their slice's MAC pins,
because those are fixed when the pins are placed.

.. list-table:: Pin regions
   :header-rows: 1

   * - edge
     - span
     - pins
   * - south
     - 56.16 um centred on the spine
     - ``clk``, ``rst_n``, ``s_axis_*``
   * - north
     - 30.24 um centred on the spine
     - ``mgmt_clk``, ``mgmt_rst_n``, ``reg_*``, ``scan_*``
   * - west
     - beside ``u_slice0`` and ``u_slice2``
     - ``mac0_*``, ``mac2_*``
   * - east
     - beside ``u_slice1`` and ``u_slice3``
     - ``mac1_*``, ``mac3_*``

The storage region lies within the spine, inside the slices' halos. Its 523
pins take 45% of the M5 tracks of its span. An 86.4 um region, which the
47.52 um spine needed, put pins below the near row. Their wires then had to
cross the 8.64 um band under the slices, and global routing overflowed
there (about 4,800 of some 7,000 overflowed edges lay in that band).

Reserved tracks
---------------

Every third M6 track of the top's grid (y = 0.016 + 0.192k um) is left free
for chip-level buses that cross the engine from east to west. The top lays a
routing blockage on each of them across the whole die, slices included. The
slice abstract leaves them free too: its M6 obstruction covers only the
strips between reserved tracks, less a spacing on each side, and its supply
pins sit in those strips.

On M1 to M5 the abstract is one obstruction less a hole around each pin. A
signal pin's hole reaches 0.072 um beyond it, the kit's spacing next to wide
metal, because the router counts the obstruction as wide. With holes of the
plain 0.024 um spacing it found no legal access to any slice pin
(DRT-0073).

Power grid
----------

The grid runs from the M1 and M2 rails to M9. Over the slices only M7, M8
and M9 are drawn, and each M7 strap drops onto the slice's M6 supply pins
where it crosses them. Those pins are 32 nm wide (about 12 ohm/um), so the
M7 straps over a slice stand 1.08 um apart, and M8 and M9 every 10.8 um
carry the current on to the supply pins. With M7 every 10.8 um, as in the
4-stream trial, 18 of the 23.7 mV of drop at a slice lay in its own pins.
An estimate with OpenROAD's PSM on the placed 8-stream top (45 mW a slice,
sign-off's layer resistances) gave 8.5 mV at a slice with this grid, against
39.3 mV with the old one.

The MAC-edge row strips are 2.16 um wide, narrower than the M5 and M7
pitches, and their rails reach the grid only through straps inside them.
The grid stage therefore takes the first M5 and M7 offsets that put a whole
strap pair inside every such strip. Without M7 there, the estimate put the
strips' cells 460 mV down.

.. list-table:: Top power grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (rails)
     - cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - outside the slices
   * - M6
     - horizontal
     - 0.032
     - 2.688
     - outside the slices
   * - M7
     - vertical
     - 0.288
     - 10.8
     - outside the slices
   * - M7
     - vertical
     - 0.288
     - 1.08
     - over the slices
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - everywhere
   * - M9
     - vertical
     - 1.6
     - 10.8
     - everywhere, block pins

M6 can carry power only on the two free tracks between reserved ones, at
minimum width, so each M6 strap is a VDD and a VSS wire of one track each.
The kit's single-cut vias join them to M5 and M7 at every crossing, because
the grid generator builds no via onto a strap that narrow.

Placement
---------

The registers of the far-row link slices and of the time base are held in a
region of the spine's width, 48 um tall and centred on the channel between
the rows. Everything else is free. Held there, the link slices pull the far
ports' FIFOs and parsers south to join the near ones, and the 512-bit beat
bus stays at the south end. The time base sits between the rows, where its
per-port stages reach the ``tb_ns`` pins of both rows. A wider set of
regions (one for each unit) made global placement diverge, because the
placer keeps every other cell, the units' own logic included, out of a
region.

Each slice's column, halo included, has no cell rows over the whole core
height, so no cell of the top lies in the bands above and below the slices
or in the channel beside the spine. Without that the placer put a parser
flop in the channel 28 um east of the spine and its driver in the band
under the same slice. Their net had to cross the slice, where only M7 is
free, and global routing could not clear its overflow. Placement blockages
over the same areas made the global placer fail in the channel region
(GPL-0305), so the grid script removes the rows instead, before the taps
are placed.

After the first legal placement a setup repair buffers the registers that
the placer leaves midway between a unit and a distant reader, such as the
parsers' drop pulses counted at the north end, and the cells are legalized
again. The functional constraints hold ``scan_en`` low, so for port
buffering and repair the flow frees it, and its tree is built like any
other net's.

Clock tree
----------

The tree builder sees only the top's own registers and clock gates. The
slices' ``clk`` pins are taken off the net while it runs, because it would
otherwise put them on a macro tree of their own, clocked about as late as
the top's registers. Each slice's registers then would see their clock one
insertion delay late, which is a hold miss on every path into the slice.

After the tree is built, one buffer at the ``clk`` pin splits off four
lines, one for each slice. A line is a chain of BUFx12 cells, one every
130 um or less along the spine and then across to the slice's pin. Each
slice pin must see the top registers' mean arrival less the slice's own
insertion delay, so that the registers on both sides of a slice port are
clocked together. The flow times the lines at SS and adds BUFx4 delay
cells at the end of each line that is early. If a bare line is already
late, the whole register tree gets a delay buffer at its root instead.
Both steps repeat until every slice pin lies within 10 ps of its target,
or one delay cell above it.

The insertion delay is read from the slice's slow timing view, midway
between its earliest and latest register (``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``). Until that view exists the flow takes
326 ps, the mean arrival at the slice's registers measured at SS on its
clock tree database. The far-row lines are about 250 um long and take
about 190 ps, which sets the top's mean arrival near 520 ps at SS.

Scan
----

Synthesis maps every flop to DFFHQN, and the flow swaps each for the SDFH of
the same drive before the grid is built. After global placement the top's
flops are stitched into four chains by clock: three on ``clk`` (chains 16 to
18) and one on ``mgmt_clk`` (chain 19). The ``clk`` flops are cut into three
strips of equal count from west to east. Each chain runs south down the west
half of its strip and back north up the east half, so it starts and ends at
its ports on the north edge. A chain never ends on the first stage of a
synchronizer. The slices' chains pass straight through ``scan_in[4p+3:4p]``
and ``scan_out[4p+3:4p]``.

Checks
------

``make check-floorplan`` holds both placed databases and the flow's settings
to this floorplan and to the slice's: utilization near the 54% start in the
slice, the channel between the rows, the halos (no cell row inside one,
and no cell once the placement is legal), pin edges and regions,
macro and slice orientation, the slice origins on the row step, four chains
per level once stitched, the routing layers, and no shape on a reserved M6
track. It prints one line per failure and fails the build if there is any.
