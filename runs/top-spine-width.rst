Top placement on the real slice outline: spine width and the channel region
===========================================================================

The slice floorplan came out at 124.416 by 155.52 um, 20.7 um wider than the
provisional abstract, and the top was placed again on its abstract. Figures
are at SS with placement parasitics and ideal clocks.

What failed
-----------

With the 30.24 um spine and no placement constraint, setup missed by 50 ps
(TNS -691 ps). The picture showed why: the placer drew the FIFOs and
parsers of ports 0 and 1 up the spine beside their slices, so the 512-bit
beat bus ran about 200 um north in one cycle and the far-row link slices
sat idle next to their parsers. The worst paths stayed inside parser 1,
slowed by registers that also drive the long wires::

   Startpoint: u_ingress.g_port[1].u_parser.held_data[32]$_DFF_P_
   Endpoint: u_ingress.g_port[1].u_parser.remaining[3]$_SDFFE_PN0P_
     3   23.2  297.5  168.3  168.3 ^ u_ingress.g_port[1].u_parser.held_data[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                             -50.1   slack (VIOLATED)

The plan puts the FIFOs and parsers at the south end and the link slices at
mid-spine. The ingress takes about 4,600 um2 with its logic, and the part of
a 30 um spine below the channel holds 4,000 um2, so it cannot stay south at
any density.

Attempts
--------

Regions for the registers of every unit (ingress south, links and time base
about the channel, management north) stopped global placement twice with
``[ERROR GPL-0307] RePlAce divergence detected``, also with
``-max_phi_coef 1.02``. Without timing-driven placement it reverted to a
snapshot at overflow 0.245. The placer keeps every other cell out of a
region, so the ingress logic, which the name patterns cannot catch, was
pushed outside its own registers' region.

Fix
---

The spine is widened to 47.52 um, enough for the ingress below the channel
at about 60% density with the storage band. Only the registers of the
far-row link slices and the time base are held, in a region of the spine's
width 48 um tall about the channel. Held there, the link slices draw the far
ports' FIFOs and parsers south with the near ones. A setup repair after the
first legal placement then buffers the few registers left midway between a
unit and a distant reader, such as the parsers' drop pulses that the
counters at the north end read.

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - die (um)
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - no region
     - 30.24
     - 287.712 x 336.96
     - -50.1
     - -691.3
     - 19
   * - regions for every unit
     - 47.52
     - 304.992 x 336.96
     - placement diverged
     -
     -
   * - channel region
     - 47.52
     - 304.992 x 336.96
     - -54.2
     - -87.3
     - 2
   * - channel region, setup repair
     - 47.52
     - 304.992 x 336.96
     - +10.0
     - 0
     - 0
   * - the same on the current RTL, scan enable buffered
     - 47.52
     - 304.992 x 336.96
     - +2.9
     - 0
     - 0

The last run is on the RTL whose time base counts in two halves and whose
parsers decode the header as the chunk is popped. It also frees
``scan_en`` from its case analysis during repair: held low, its net had
been left unbuffered, 12,000 scan enables on one wire (a slew of 48 ns at
the port), which neither ``buffer_ports`` nor ``repair_design`` touched.
That run has no slew, capacitance or fanout violation left.

About a third of the far ports' FIFO cells still sit north of the channel
region, so their chunks go down to the link slices and back up. Timing is
met, but a smaller region, or one for the ingress once its logic can be
named, would keep them south.
Not checked here: hold, clock skew and routing, which wait for the clock
tree, and paths into and out of the slices, which wait for the slice's
timing view.
