Integration notes
=================

Cardoon-TRE is delivered as one hard block, ``cardoon_tre``, that holds four
instances of the hardened partition ``port_slice``. The chip instantiates it
four times for sixteen 100GbE ports. These notes list what the chip must
provide and what it must not do. The ports and registers themselves are in
the Cardoon-TRE interface document.

Clocks and resets
-----------------

``clk`` runs at 853 ps and ``mgmt_clk`` at 4.0 ns, with no phase relation
between them. Scan shift runs both at 10 ns with ``scan_en`` high. Both
clocks must run while their resets are asserted. ``rst_n`` must be low for
at least 16 ``clk`` cycles and ``mgmt_rst_n`` for at least 8 ``mgmt_clk``
cycles. Either may be asserted alone.

The storage DMA and each MAC's transmit path must be reset with ``rst_n``.
The DMA must then return to 4 credits a port. A MAC must drop a frame that a
reset cut short, because the link has no abort marking.

Storage DMA
-----------

The DMA offers a beat for port p only while it holds a credit for p. With an
offer within 8 cycles of each credit pulse, every port keeps one beat every
4 cycles. A DMA that ignores the credits falls back to one shared stream, in
which a port that stops draining stops all four once its FIFO fills.

Blocks are 4 KB, one port's records each, and every block starts with a
block header chunk that gives the offset of its first record header. A
record may continue into the same port's next block. The DMA interleaves
the four ports' blocks beat by beat and sets ``s_axis_tdest`` on every
beat.

Software
--------

The time from the time base reaching a frame's release time to the frame's
first beat on the MAC link is exactly 6 cycles in every port, so software
calibrates one constant offset for all ports. The time base advances
0.85333335 ns a cycle, 24 ns a second fast against the nominal clock.

A port latches its speed factor and start time when its enable takes
effect. To change either, clear ``ENABLE``, write the new values and set
``ENABLE`` again. Clearing ``ENABLE`` acts at once and also frees a port
whose link is down, so software should disable a port whose MAC has lost
its link.

A register access that needs the ``clk`` side takes about 4 ``mgmt_clk``
cycles, and is held while the ``clk`` side is in reset.

Physical
--------

Routing inside the block uses M1 to M7. M8 and M9 carry power, and the chip
grid feeds the block's M9 supply straps. Every third M6 track of the block's
track grid (period 0.192 um) is left free across the whole block for
chip-level buses that cross it. The ``s_axis_*`` pins are at the south end of
the spine, the ``reg_*``, ``mgmt_*`` and ``scan_*`` pins at its north end,
``mac0_*`` and ``mac2_*`` on the west edge and ``mac1_*`` and ``mac3_*`` on
the east edge.

Hand-off views
--------------

``make`` builds the GDS, LEF abstract, Liberty timing views (one per corner),
netlist, SPEF and SDC of both levels under ``build/``. The Liberty views rest
on the SRAM macro's typical-only timing view and its 10% derate, so every
figure that involves the SRAMs is an estimate.
