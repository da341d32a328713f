Sizing STREAMS
==============

STREAMS is set once, after the first synthesis, to the power of two whose
slice cell count as placed comes nearest 24,000. Both counts below come from
the slice flow's own synthesis script (``flow/synth.tcl``, SS liberty, LVT,
RVT and SLVT allowed) on the same RTL, and include the macros and clock
gates.

.. list-table::
   :header-rows: 1

   * - STREAMS
     - macros a slice
     - synthesized cells
     - placed cells
     - distance from 24,000
   * - 4
     - 9
     - 24,583
     - 24,620 (taps left out, after repair)
     - 620 placed
   * - 8
     - 17
     - 32,842
     - 32,571 (taps left out, after repair)
     - 8,571 placed
   * - 16
     - 33
     - 41,782 (RTL author's trial mapping, not the flow's)
     - not placed
     - over 17,000

At 8 streams the count as placed is already 36% above the target before
hold repair adds its buffers, and 16 streams is further still, so STREAMS is
4. The slice then holds 9 macros and the engine 36, against the 68 that the
plan's figure of 8 streams implied. The next-winner loop gets one cycle
shorter (4 cycles), and the descriptor ring holds 32 entries a stream.

The 8-stream count was taken by ``make port_slice-place`` on the committed
RTL at 8 streams. The 4-stream synthesis was taken by the same flow with the
package's STREAMS set to 4 in a copy of the package, before the change was
committed. Its floorplan stopped at macro placement, because the macro
script still expected two column pairs.

The 4-stream count as placed was taken by ``make port_slice-place`` once the
macro script placed one column pair for every four streams, on the RTL that
registers the chunk link at the pins and has its own reset tree. The flow's
synthesis gave 24,743 cells there (5,500 flops), and placement with the
port buffers and electrical repair gave 24,620, with 3,607 taps besides.
The clock tree stage then adds about 5,900 hold buffers (the worst hold
paths before repair are scan hops at FF), so the slice as routed holds
about 31,000 cells.

What was not checked: the 16-stream count through the flow.
