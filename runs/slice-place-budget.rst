Slice placed on the floorplan budget
====================================

The slice flow from synthesis through detailed placement, with the port
budgets of the Port slice budget in both constraint files, on the slice RTL
at full size. This is the run behind the layout picture in the documents
and the figures in the runs table.

Result
------

Placed timing at SS (5% OCV, 10% on the SRAMs, 26 ps setup uncertainty,
ideal clock, placement parasitics) meets 853 ps by 35.7 ps with no failing
endpoint. Hold at SS meets by 29.8 ps, at an SRAM data pin whose library
hold is 50 ps. The SRAM figures rest on its typical-only view and are
estimates. ::

   == Setup at SS
   worst slack max 35.7
   tns max 0.0
   == Hold at SS
   worst slack min 29.8

The worst path comes in on ``in_data``::

   Startpoint: in_data[66] (input port clocked by clk)
   Endpoint: u_ingress.head_need[5]$_DFF_P_
                  355.0  355.0 v input external delay
        3    2.0   33.3  390.0 v input2357/Y (BUFx4_ASAP7_75t_L)
        1    0.8   48.6  438.5 v _26194_/Y (OR3x1_ASAP7_75t_R)
        1    0.7   29.6  468.1 v _26195_/Y (OA21x2_ASAP7_75t_R)
        2    8.8   92.6  560.7 v _26196_/Y (OR3x1_ASAP7_75t_R)
        3    2.9   58.9  619.6 v _26197_/Y (OR3x1_ASAP7_75t_SL)
        4    3.3   46.7  666.3 v _26201_/Y (AND3x1_ASAP7_75t_R)
        1    1.3   42.7  709.0 v _26204_/Y (AND2x2_ASAP7_75t_R)
        1    0.9   53.2  762.2 ^ _26205_/Y (XOR2x2_ASAP7_75t_R)
                          35.7   slack (MET)

.. list-table:: Worst slack by port group (ps)
   :header-rows: 1

   * - group
     - delay
     - slack
     - worst endpoint
   * - ``rst_n``
     - 195
     - 120.4
     - ``g_stream[3].u_fifo.chunk_valid``
   * - ``in_*``
     - 355
     - 35.7
     - ``u_ingress.head_need[5]``
   * - ``tb_ns``
     - 455
     - 314.5
     - ``u_release.tb_q[28]``
   * - ``cfg_*``
     - 455
     - 236.9
     - ``u_ingress.cfg_enable_q``
   * - ``scan_in``
     - 450
     - 229.9
     - ``u_ingress.skid_abort``, at SI
   * - ``mac_ready``
     - 370
     - 76.0
     - ``output_idle``
   * - ``in_ready``
     - 335
     - 252.6
     - the port
   * - ``sts_late``, ``sts_discard``
     - 410
     - 182.4
     - ``sts_late``
   * - ``scan_out``
     - 360
     - 261.0
     - ``scan_out[0]``
   * - ``mac_valid``, ``mac_data``, ``mac_last``, ``mac_keep``
     - 370
     - 239.3
     - ``mac_data[127]``

Register to register the worst slack is 121.2 ps, from
``u_rescale.speed_q[14]`` to ``u_rescale.m1_row[0][47]``.

Paths for the RTL
-----------------

These meet here, but they are where the slice will lose its margin once the
clock tree and wires are real.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - levels
     - delay in the slice
     - note
   * - ``in_data[66]``
     - ``u_ingress.head_need[5]``
     - port buffer and 7
     - 406 ps
     - the chunk is decoded before it is registered, so this port is not
       registered at the pin as the interface states
   * - ``mac_ready``
     - ``output_idle``
     - port buffer and 8
     - 342 ps
     - the fan-out path that the budget allows for
   * - ``u_rescale.speed_q[14]``
     - ``u_rescale.m1_row[0][47]``
     - 2 buffers and 11
     - 675 ps
     - the speed register reaches the multiplier rows through two buffers
       of fan-out 19 and 16, which take 182 ps before the first gate.
       Copies of the register would save most of it.

The run before this one (run 5 in the runs table) had the same RTL and
constraints but set the signal wire RC of M3 in place of the kit's
correlated value. It met by 34.2 ps on the same path.

Run
---

``make port_slice-place`` with 4 threads. The CI target
``make port_slice-ci`` (through global placement and the scan stitch, then
the checks) took 464 s from an empty build folder.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 80 s
   * - floorplan, macros, pins, scan swap
     - 20 s
   * - taps and power grid
     - 62 s
   * - global placement
     - 227 s
   * - scan stitch
     - 2 s
   * - port buffers and repair
     - 35 s
   * - detailed placement
     - 19 s
   * - report and picture
     - 31 s

.. list-table:: Cells
   :header-rows: 1

   * - item
     - synthesized
     - placed
   * - cells, taps left out
     - 32,842
     - 32,571
   * - flops (scan flops once placed)
     - 7,808
     - 7,808
   * - clock gates
     - 105
     - 105
   * - LVT, RVT, SLVT
     - 10,313, 15,891, 6,638
     - 11,623, 15,580, 5,368
   * - SLVT share
     - 20.2%
     - 16.5%
   * - cell area
     - 5,239.3 um2 (with scan twins)
     - 5,275.2 um2, and 142.8 um2 of taps

The four chains hold 1,952 flops each. No chain ends on
a synchronizer's first stage, and the slice has none.

The picture of the placed slice (cells in grey, SRAM macros in red, from
the DEF through KLayout) was made by ``flow/image.py`` in the report stage
and copied to ``doc/images/port_slice_placed.png``.

Not checked
-----------

This flow stops at detailed placement. The clock tree, hold at FF, routing,
DRC, IR drop and the scan shift simulation are not run, and the clock is
ideal. The early sign-off run on the stitched global placement passes all
it judges (lock, placement, exceptions, constrained and sdc) and ends
SIGNOFF PARTIAL.
