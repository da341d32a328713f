Top placement: merged reset and time-base registers
===================================================

This was the first placement of the top, on a provisional slice abstract of
103.68 by 155.52 um (the plan's outline) with a 30.24 um spine. Its figures
are at SS with placement parasitics and ideal clocks.

What failed
-----------

Setup missed by 16.6 ps, and every failing path started at one register::

   Startpoint: g_link[0].g_far.u_link.rst_n$_DFF_P_
   Endpoint: u_mgmt.u_reg_file.g_port[1].u_late.count[12]$_SDFF_PN0_
     42   47.7  136.6   47.4  386.2 ^ place3425/Y (BUFx6f_ASAP7_75t_R)
     45   33.8  123.7  125.8  601.9 ^ place3415/Y (BUFx5_ASAP7_75t_R)
     38   27.4  144.8  115.7  744.4 ^ place3414/Y (BUFx3_ASAP7_75t_R)
                             -16.6   slack (VIOLATED)

The reset tree gives the ingress, the link slices, the register file and each
slice a register of its own, all loaded from the same stage. Yosys found them
equal and kept one, so a single flop drove every synchronous reset of the
top through a 750 ps buffer tree. The time base had lost its copies the same
way: one 48-bit register fed the ``tb_ns`` pins of all four slices instead of
one register a port.

Fix
---

Top synthesis splits the registers of ``u_reset`` and ``u_time_base`` into
single bits and marks them kept before the generic passes. The bits must be
split first, because Yosys also merges equal bits inside one kept register
(``slice_rst_n`` came out as one flop for four ports).

.. list-table::
   :header-rows: 1

   * - synthesis
     - reset registers
     - time-base registers
     - WNS (ps)
     - TNS (ps)
   * - as before
     - 8
     - 120
     - -16.6
     - -754.4
   * - copies kept
     - 15
     - 264
     - -0.1
     - -0.1

The same merge can happen in the slice, whose flow shares the synthesis
steps. Not checked here: hold, which needs the clock tree.
