Synthesis from run to run
=========================

Two syntheses of one commit must give the same netlist, or a clean rebuild
places differently from the recorded runs. We synthesized each level twice
from commit 78ec9de into separate folders and compared the netlists::

   make BUILD=build/synth_repro/a port_slice-synth
   make BUILD=build/synth_repro/b port_slice-synth
   make BUILD=build/synth_repro/a cardoon_tre-synth
   make BUILD=build/synth_repro/b cardoon_tre-synth
   sha256sum build/synth_repro/{a,b}/*/1_synth.v

After the fix the same commands were run again, the ``b`` runs with
``HOME=/nonexistent``, and once more for each level into
``build/synth_repro/tidy_check``.

What differed
-------------

The top gave the same netlist twice. The two slice netlists had the same
33,098 cells and the same statistics, but differed from line 153,692 on::

   a:  BUFx2_ASAP7_75t_L _49195_ (
         .A(\u_rescale.u_high_sum.group_propagate[120] ),
         .Y(\u_rescale.u_high_sum.group_propagate[192] )
   b:  BUFx2_ASAP7_75t_L _49195_ (
         .A(\u_rescale.u_high_sum.group_propagate[111] ),
         .Y(\u_rescale.u_high_sum.group_propagate[147] )

These are the 1,710 buffers that ``insbuf`` puts on nets joined by a plain
assignment. The logs of both runs matched up to the ``insbuf`` step, whose
``Add`` lines came in another order. The same set of buffers was made, and
with instance numbers masked the two netlists held the same instances and
connections.

To find the step, we ran a copy of the script that wrote the design after
ABC, ``splitnets``, ``opt_clean``, ``hilomap`` and ``insbuf``. Both runs had
the same design after ABC. After ``splitnets`` they had the same lines, but
18,596 of the 81,144 wire lines stood in another place. ``splitnets`` adds
the bit wires of each bus in the order of the bus wires' addresses in
memory, and these addresses change from run to run. ``opt_clean`` then
rebuilds the connections in wire order, ``insbuf`` adds one buffer a
connection in that order, and ``write_verilog`` numbers the buffers by the
order in which they were made. The top has only four such buffers, so its
two runs happened to agree.

Fix
---

Both levels now run ``sort``, which orders the design's wires and cells by
name, between ``splitnets`` and ``opt_clean``. The cells, the connections
and the options are unchanged. In the slice only the numbering and order of
the ``insbuf`` buffers differ from the earlier netlists, which were
themselves random in this respect. The top's netlist came out byte for byte
as before. The steps from ABC to the final checks now sit in
``flow/synth_map.tcl``, which both levels source, and that move left both
hashes as they were.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - commit
     - SHA-256 of 1_synth.v
   * - slice
     - before, a
     - 78ec9de
     - 59ef9d2c696963aac5142a8c44e9823f9c4bcc4d2f104bdc4bf29320c21052bc
   * - slice
     - before, b
     - 78ec9de
     - 4af39f84d3d556b12ae2adfb6003935e48da6a5583984804c00be8e174ca2067
   * - slice
     - after, a
     - 9d09fe3
     - cb2e28d60ba45a0ae1cbcded0b580ff0ae1a421cb9933c75b381fa01540aed97
   * - slice
     - after, b
     - 9d09fe3
     - cb2e28d60ba45a0ae1cbcded0b580ff0ae1a421cb9933c75b381fa01540aed97
   * - slice
     - tidy_check
     - 64ac1df
     - cb2e28d60ba45a0ae1cbcded0b580ff0ae1a421cb9933c75b381fa01540aed97
   * - top
     - before, a and b
     - 78ec9de
     - 33b04c6b9d0cdb9dccf222f756a7adda21c33d4ad0cb615ebb87ac3357bf75f8
   * - top
     - after, a and b
     - 9d09fe3
     - 33b04c6b9d0cdb9dccf222f756a7adda21c33d4ad0cb615ebb87ac3357bf75f8
   * - top
     - tidy_check
     - 64ac1df
     - 33b04c6b9d0cdb9dccf222f756a7adda21c33d4ad0cb615ebb87ac3357bf75f8

The netlist does not depend on the build folder or on ``HOME``. The runs in
``a`` and ``b`` differ in both, and the third run was in a folder of another
name length. The folder reaches ABC only as the path of its constraint file,
which shows in the log and not in the netlist. The slice synthesis takes
about 105 s and the top about 60 s, with or without ``sort``.

Not checked
-----------

Each level was run three times after the fix, all on this machine with
Yosys 0.69. Other Yosys builds and other machines were not tried, and ABC's
own output was compared only between these runs. The stages after
synthesis (OpenROAD) were not checked for repeatability here.
