Top clock tree and routing on the 4-stream slice
===============================================

These runs took the top from a new floorplan on the 4-stream slice (79.056
by 155.52 um) through its clock tree and into routing. The slices are black
boxes on their floorplan abstract, and no timing view of the slice existed
yet, so the slices' insertion delay was taken as 326 ps, the mean arrival
at the slice's registers on its own clock tree database at SS. Paths into
and out of the slices are not timed here. Figures are at SS (setup) and at
SS and FF (hold), with placement parasitics and propagated clocks.

Clock tree
----------

The tree builder is given only the top's registers and clock gates, and
each slice pin is fed by a buffered line of its own, balanced to the
slice's insertion delay. On the first attempt every line hung directly on
the ``clk`` pin's net, and each delay cell added to one line moved the
others by up to 20 ps, so the balance never settled. A splitter buffer at
the pin and delay cells at the far end of each line fixed that::

   round 7: u_slice0 pin 210.5 ps, target 206.5 ps, 2 delay buffers
   round 7: u_slice1 pin 223.5 ps, target 206.5 ps, 1 delay buffers
   round 7: u_slice2 pin 203.3 ps, target 206.5 ps, 5 delay buffers
   round 7: u_slice3 pin 216.8 ps, target 206.5 ps, 4 delay buffers

The far-row lines are about 250 um long, so the register tree got four
delay cells at its root and its mean arrival is 540 ps at SS (331 ps at
FF).

Hold repair
-----------

The chains had been stitched by position before the tree. After the tree,
neighbouring flops often hang on different branches (a gated bank and a
free register, say), and hold at FF missed by up to 62 ps on about 7,000
endpoints, 5,600 of them scan inputs. The repair stopped at its buffer
limit::

   [INFO RSZ-0032] Inserted 8409 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With a higher limit it took 10,486 buffers. The top's scan script now
stitches the chains a second time once the tree is built, keeping the flops
of one leaf net together, so a chain changes branch only once a group.

Two other attempts were dropped. The kit's delay cells (HB1xp67, HB2xp67)
cut the count to 1,118, but legal placement gave the weak cells long wires
on the storage inputs, and setup fell to -327 ps. Delaying the clock of
the input register slice's two clock gates fixed their enable paths but
made every storage input a hold path; hold repair then put about 7,000
buffers at the storage pins and legal placement failed (DPL-0036).

Spine width and storage pins
----------------------------

With the 47.52 um spine, the tree and 10,486 hold buffers filled the spine
to 62 to 76% in 20 um bins, and global routing was still removing overflow
after 20 minutes of extra iterations. Global routing of the placed database
alone, without tree or hold buffers, also needed extra iterations, so the
spine was widened to 60.48 um.

On the wider spine global routing still overflowed. A congestion report
after two extra iterations put most of it in two places::

   M2 ... 2169   M3 ... 2844   M4 ... 687   M5 ... 622   M6 ... 322   M7 ... 353
   Total overflow 6997

About 4,800 of the overflowed edges lay in the 8.64 um band under the near
row, where the storage pins, spread over 86.4 um, sat below the slices.
Most of the rest lay just above the channel, where the far ports' FIFOs and
the link slices meet. The storage pin region now lies within the spine
(56.16 um).

With the pins moved, all but 56 of 329 overflowed edges on the placed top
came from one net. The placer had put a parser flop in the channel 28 um
east of the spine and its driver in the band under the same slice, and the
net could only cross the slice on M7, in a column that a power strap
filled::

   violation type: Vertical congestion
       srcs: net:net1929
       comment: capacity:0 usage:1 overflow:1

Placement blockages over the slices' columns made the global placer fail
in the channel region (GPL-0305, twice). The grid script now removes the
cell rows in each slice's column, halo included, before the taps go in.

Global route
------------

On that placement the tree stage ended at -1.1 ps of setup and -1.6 ps of
hold at FF with 3,677 hold buffers, and global routing with a layer
adjustment of 0.15 cleared its overflow in 24 extra iterations::

   Total          4154936        875983           21.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 591120 um

Repair on the global-route parasitics left setup at +8.2 ps, hold at SS at
+14.5 ps and hold at FF at -1.1 ps, on one scan input that the repair could
not mend (``g_link[0].g_far.u_link.in_data[42]$_DFF_P_/SI``).

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - hold buffers
     - setup SS (ps)
     - hold SS / FF (ps)
     - global route
   * - tree, chains by position
     - 47.52
     - 10,486
     - -55.0
     - -8.1 / -4.4
     - overflow not removed in 20 min
   * - chains by leaf, delay cells allowed
     - 60.48
     - 1,118
     - -327.1
     - +10.0 / +0.2
     - not run
   * - chains by leaf, clock gates delayed
     - 60.48
     - 6,990
     - not reached
     - not reached
     - legal placement failed
   * - chains by leaf
     - 60.48
     - 3,741
     - -58.1
     - +10.0 / -3.8
     - 6,997 overflowed edges after 2 extra iterations
   * - storage pins in the spine, no rows beside the slices
     - 60.48
     - 3,677
     - -1.1
     - +13.9 / -1.6
     - no overflow after 24 extra iterations; +8.2 setup, -1.1 hold at FF

Detailed route
--------------

The first detailed route stopped while reading the design::

   [INFO DRT-0150] Reading design.
   Signal 11 received
    2# drt::io::TopLayerBTermHandler::processBTermsAboveTopLayer(bool)

The second stitch of the chains had taken every ``scan_out`` port off its
net, the slices' sixteen included, and joined only the top's four again.
The router does not survive a port without a net. The stitch now keeps
every port and its buffer and joins a chain to the buffer's pin.

The next attempt found no access to the slices' pins::

   [ERROR DRT-0073] No access point for u_slice0/cfg_enable (port_slice).
   [ERROR DRT-0073] No access point for u_slice1/cfg_enable (port_slice).

The router reports only the first pin of each class of instance, so every
pin of the slice was affected. Pin access alone (``pin_access``) on copies
of the master settled the cause in a few minutes a try. It passed with no
obstruction, with M6 alone, with M4 and M6, and with everything but M4,
and it failed only with the full obstruction on M1 to M5. The hole around
each M4 pin was the plain 0.024 um spacing, but the obstruction counts as
wide metal, which needs 0.072 um, and with M5 closed above the pin there
was no other way in. The abstract's signal pin holes are now 0.072 um wide
of the pin, and pin access completes for all 1,275 pins of the floorplan.


Capped detailed route
---------------------

With the pin holes fixed, the top was placed again on the 79.488 um slice
(228.096 um die), given its tree against the slice's first routed views,
and globally routed with no overflow. Global route read -174.8 ps at SS
(TNS -758.4 ps) on the scan outputs of the far slices, whose nets run the
length of the spine on M2 and M3 (one wire stage of 160.9 ps), and hold
+3.3 ps at FF.

The first detailed route, on 6 threads, took 71 minutes for its first
iteration and left 27,244 markers, and was stopped. The second, on 11
threads and capped at three iterations, gave the same first iteration (the
router repeats exactly at a fixed thread count) and then: ::

   iteration   markers   minutes
   0            27,244     32
   1             6,530     50
   2             5,295     48

The router's cap counts from zero, so a fourth iteration began, and the
run was stopped there to leave time for the records. The markers sit
mostly on M3 (1,206 spacing, 601 shorts) and M2 (615 end-of-line
keep-out), and fall by only a fifth from the second to the third
iteration, so this route would not converge in a few more iterations.

What failed or went unchecked
-----------------------------

No routed top database was written, so the top has no GDS, no full
``signoff run``, no extracted parasitics for flat timing and no ECO. The
cause of the markers has not been read from the router's report yet; the
likely candidates are the spine's density and the long scan and
configuration nets, which a denser spine or M4 to M7 for the long nets
would relieve.
