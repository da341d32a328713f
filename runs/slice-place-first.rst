First placement of the slice
============================

The first run of the whole slice flow on the slice RTL, at full size: 8
streams, 17 macros, 853 ps. Every spine port had a provisional 400 ps and
the MAC edge 360 ps, and the ``tb_ns`` pins sat between 50% and 68% of the
west edge's height, just after the 132 ``in_*`` pins.

Result
------

Placed timing at SS met by 4 ps, but the worst paths were all from
``rst_n``::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: g_stream[3].u_fifo.read_pointer[7]$_DFF_P_
                         400.0  400.0 ^ input external delay
        6   14.3   53.1   40.2  441.9 ^ input2193/Y (BUFx4_ASAP7_75t_L)
       10    6.6   40.1   59.8  501.7 ^ _37473_/Y (BUFx2_ASAP7_75t_SL)
       10   22.7  125.3   68.7  570.4 ^ _37552_/Y (BUFx2_ASAP7_75t_SL)
       10   25.1  200.1  139.6  710.0 ^ _50406_/Y (BUFx2_ASAP7_75t_R)
        1    0.9   19.9   83.8  793.8 ^ _50492_/Y (AND2x2_ASAP7_75t_R)
                                 4.0   slack (MET)

Register to register, the slice met by 134 ps.

Diagnosis
---------

``rst_n`` is not registered at the pin. It reaches every synchronous reset
of the slice in the same cycle, through a buffer tree that spans the whole
outline, so it is a fan-out path like ``mac_ready`` and needs most of the
period inside the slice. A flat 400 ps treated it like a registered port.

The ``tb_ns`` zone also sat above mid-height. The time base lies between the
rows, so the near row's pins were about 28 um further from it than the far
row's.

Fix
---

The budget was derived port group by port group, as the Port slice budget
describes under Splitting a port path. ``rst_n`` got the
short top-side share of a reset register beside the pin. Pins are now
placed in three zones, with ``tb_ns``, ``clk`` and ``rst_n`` centred on the
edge.

.. list-table::
   :header-rows: 1

   * - run
     - rst_n delay
     - WNS
     - worst endpoint
   * - this run
     - 400 ps
     - +4.0 ps
     - ``g_stream[3].u_fifo.read_pointer[7]``, from ``rst_n``
   * - next run, zoned pins, provisional 255 ps
     - 255 ps
     - +34.1 ps
     - ``g_stream[4].u_fifo.read_pointer[7]``, from ``rst_n``

The next run also had a newer RTL, whose reset tree came out 115 ps longer,
so the two slacks differ by less than the two delays.

Not checked: hold at FF, the clock tree and routing, none of which this flow
reaches.
