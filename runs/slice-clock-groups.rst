Slice clock tree: restitched chains and grouped read-path leaves
================================================================

The first routed slice failed sign-off's 60 ps clock slew limit at TT on
137 flop clock pins, all behind the read-path entry gates, and the macros'
clock pins behind ``ICGx1`` read about 180 ps. Its tree stage also needed
5,861 hold buffers, most of them on scan hops from a flop late on the tree
to one early on it.

Changes
-------

The tree stage was split in two with a restitch between them. Once the
tree stands, each chain keeps its band of the core but visits the flops of
one leaf net in a row, so that a hop changes leaf only once per group.
The 18 gates that drive macro clock pins (25 fF each) became ``ICGx5``.

For the slew we first buffered every clock wire over 30 um again
(``repair_clock_nets -max_wire_length 30``). That met the slew at
placement, but global route then read -178.8 ps at SS on a write-data net
that fans out to the four streams' chunk registers and had detoured
through the logic region around the crowded macro channel (89 fF, 528 ps
of slew). Three trials from the same placed database, at 4 threads, sorted
out the causes.

.. list-table::
   :header-rows: 1

   * - trial
     - clock repair
     - chains
     - hold buffers at the tree stage
     - SS setup after global route (ps)
     - clock pins over 60 ps (TT, route estimate)
   * - first route
     - in the tree builder
     - by place
     - 5,861
     - +5.4
     - 137 after routing
   * - B
     - every wire over 30 um
     - by place
     - stopped at the buffer cap (RSZ-0060)
     - not reached
     - not measured
   * - 1
     - every wire over 30 um
     - by leaf
     - 4,668
     - -178.8
     - not measured
   * - A
     - default wire length
     - by leaf
     - 3,399
     - +6.2
     - 351
   * - C
     - read-path leaves in groups of 20 um
     - by leaf
     - 3,473
     - -74.4 (one endpoint)
     - not measured
   * - kept
     - read-path and rescaler leaves in groups of 20 um
     - by leaf
     - 3,164
     - -12.7 (one endpoint)
     - 0 (worst 50.4 ps)

The leaf nets behind the read-path gates have their flops close together,
but the builder put their BUFx12 far away (one at 70 um from its ten
flops), so the fix is local. The tree step now splits each such net into
groups of at most 20 um and puts a BUFx4 at each group's centre, which
added 281 buffers.

What is open
------------

The remaining setup misses at global route are single endpoints, left to
the repair on the routed database's parasitics. The measurement of clock
slew here uses the global-route estimate; sign-off's figure on the routed
slice is in the route record.
