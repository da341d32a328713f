Runs
====

Every run is of the port slice at full size (8 streams, 17 macros) at
853 ps, timed at SS with 5% OCV, 10% on the SRAMs and 26 ps of setup
uncertainty, with an ideal clock and placement parasitics. No run has a
clock tree or routing yet, so overflow is the global placer's final
overflow and there is no DRC count. Slack and area figures that involve the
SRAMs rest on their typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - core area (um2)
     - placed cells
   * - 1
     - slice-pdn-m6
     - power grid, on an early netlist
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - none
     - none
   * - 2
     - slice-place-first
     - detailed placement
     - +4.0
     - 0
     - +29.3
     - below 0.10
     - not run
     - 18,749
     - 32,614
   * - 3
     - slice-place-first
     - detailed placement
     - +34.1
     - 0
     - +29.1
     - below 0.10
     - not run
     - 18,550
     - 32,356
   * - 4
     - slice-place-budget
     - detailed placement
     - +37.3
     - 0
     - +29.3
     - 0.098
     - not run
     - 18,550
     - 32,275
   * - 5
     - slice-place-budget
     - detailed placement
     - +34.2
     - 0
     - +29.5
     - 0.099
     - not run
     - 18,550
     - 32,527

Run 2 had provisional port delays (400 ps on the spine, 360 ps at the MAC
edge) and a 122.3 um core. Run 3 had the pins in zones and a first split of
the budget. Runs 4 and 5 have the budgets as documented, run 5 on the slice
RTL that the documents describe.
