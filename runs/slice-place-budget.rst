Slice placed on the floorplan budget
====================================

The slice flow from synthesis through detailed placement, with the port
budgets of the Port slice budget in both constraint files, on the slice RTL
at full size. This is the run behind the layout picture in the documents
and the figures in the runs table.

Result
------

Placed timing at SS (5% OCV, 10% on the SRAMs, 26 ps setup uncertainty,
ideal clock, placement parasitics) meets 853 ps by 34.2 ps with no failing
endpoint. Hold at SS meets by 29.5 ps, at an SRAM data pin whose library
hold is 50 ps. The SRAM figures rest on its typical-only view and are
estimates. ::

   == Setup at SS
   worst slack max 34.2
   tns max 0.0
   == Hold at SS
   worst slack min 29.5

The worst path comes in on ``in_data``::

   Startpoint: in_data[66] (input port clocked by clk)
   Endpoint: u_ingress.head_need[5]$_DFF_P_
                         355.0  355.0 v input external delay
        3    2.0   15.3   33.3  389.9 v input2151/Y (BUFx4_ASAP7_75t_L)
        1    0.8   19.2   48.2  438.1 v _26194_/Y (OR3x1_ASAP7_75t_R)
        1    0.7   16.1   29.3  467.4 v _26195_/Y (OA21x2_ASAP7_75t_R)
        3    9.4  113.5   94.0  561.4 v _26196_/Y (OR3x1_ASAP7_75t_R)
        3    2.7   32.3   62.1  623.5 v _26197_/Y (OR3x1_ASAP7_75t_SL)
        4    3.3   40.8   46.2  669.7 v _26201_/Y (AND3x1_ASAP7_75t_R)
        1    1.0   17.6   42.1  711.8 v _26204_/Y (AND2x2_ASAP7_75t_R)
        1    0.7   18.1   52.1  763.9 ^ _26205_/Y (XOR2x2_ASAP7_75t_R)
                                34.2   slack (MET)

.. list-table:: Worst slack by port group (ps)
   :header-rows: 1

   * - group
     - delay
     - slack
     - worst endpoint
   * - ``rst_n``
     - 195
     - 112.1
     - ``sequencer_idle``
   * - ``in_*``
     - 355
     - 34.2
     - ``u_ingress.head_need[5]``
   * - ``tb_ns``
     - 455
     - 315.4
     - ``u_release.tb_q[1]``
   * - ``cfg_*``
     - 455
     - 234.8
     - ``u_ingress.cfg_enable_q``
   * - ``mac_ready``
     - 370
     - 47.7
     - ``output_idle``
   * - ``in_ready``, ``sts_*``, ``scan_out``, ``mac_*``
     - 335 to 410
     - 215.6 or more
     - the port

Register to register the worst slack is 159.9 ps, from
``u_read_path.head[1]`` to ``mac_data[38]``.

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
     - 407 ps
     - the chunk is decoded before it is registered, so this port is not
       registered at the pin as the interface states
   * - ``mac_ready``
     - ``output_idle``
     - port buffer and 8
     - 371 ps
     - the fan-out path that the budget allows for
   * - ``u_read_path.head[1]``
     - ``mac_data[38]``
     - 3 buffers and 4
     - 644 ps
     - one select register drives the 128-bit output multiplexer through a
       tree of fan-out 16, 28, 55 and 64, which takes 443 ps before the
       multiplexer. Copies of the select register would remove the tree.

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
     - 91 s
   * - floorplan, macros, pins, scan swap
     - 21 s
   * - taps and power grid
     - 54 s
   * - global placement
     - 251 s
   * - scan stitch
     - 2 s
   * - port buffers and repair
     - 35 s
   * - detailed placement
     - 19 s
   * - report and picture
     - 29 s

.. list-table:: Cells
   :header-rows: 1

   * - item
     - synthesized
     - placed
   * - cells, taps left out
     - 32,842
     - 32,527
   * - flops (scan flops once placed)
     - 7,808
     - 7,808
   * - clock gates
     - 105
     - 105
   * - LVT, RVT, SLVT
     - 10,313, 15,891, 6,638
     - 11,574, 15,585, 5,368
   * - SLVT share
     - 20.2%
     - 16.5%
   * - cell area
     - 5,239.3 um2 (with scan twins)
     - 5,270.5 um2, and 142.8 um2 of taps

The four chains hold 1,952 flops each. No chain ends on
a synchronizer's first stage, and the slice has none.

The picture of the placed slice (cells in grey, SRAM macros in red, from
the DEF through KLayout) was made by ``flow/image.py`` in the report stage
and copied to ``doc/images/port_slice_placed.png``.

Not checked
-----------

This flow stops at detailed placement. The clock tree, hold at FF, routing,
DRC, IR drop and the scan shift simulation are not run, and the clock is
ideal. The early sign-off run passes its lock, placement, exceptions and
constrained checks but fails ``sdc`` until the slice's sign-off
configuration lists these port budgets under ``[[timing.port]]``.
