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

At 8 streams the count as placed was 36% above the target before hold
repair added its buffers, and 16 streams further still, so STREAMS was first
set to 4. The slice then held 9 macros and the engine 36, against the 68
that the plan's figure of 8 streams implied.

That choice read the size wrongly. The engine is specified at about 110,000
cells and 68 SRAMs as placed, and of those figures only the macro count is
exact: 4 x (2 x STREAMS + 1) is 68 at 8 streams alone. The cell counts were
estimates. At 4 streams the known risk of the read path from sixteen data
macros to the MAC edge was never met, and a third of the SRAM area was
missing. STREAMS is therefore 8, and the planned cell counts are corrected
to what synthesis gives at 8 streams (about 32,800 a slice and 31,000 at
the top) rather than the design being cut to them. The 4-stream figures
above stay as the trial that they were.

Back at 8 streams (commit 78ec9de) the slice synthesized to the cell count
given in the run table and placed its 17 macros in two column pairs, the
outline being 123.984 x 155.52 um (19,282 um2, under the limit of 20,300).
The slice testbench passes all 14 items at 8 streams, with
``mac_bits_per_cycle`` 127.83, ``release_interval_cycles`` 5 and
``streamed_bits_per_cycle`` 126 (``signoff run signoff/port_slice.toml
--only lock,design,bench``). The only change that the programs needed was
in the rescale run, whose check after its carry segments waited 3,600
cycles, enough for the last release at 4 streams (2,700 ns after the
enable) but not at 8 (4,300 ns); it now waits for the last stream's
release.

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
