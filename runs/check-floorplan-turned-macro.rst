Floorplan check on a turned macro
=================================

The floorplan check must fail on a database that breaks the floorplan, not
only pass on a good one. We copied two placed databases, turned one macro in
each through OpenDB at the same lower-left corner, and ran
``scripts/check_floorplan.py`` on the copies.

In the slice's placed database, the low macro of stream 0 (the west column
of the west pair, MY) was turned to R0, so that its pins face away from the
channel::

   checked  slice slice_turned.odb: 4 macro columns in MY/R0 pairs
   FAIL  slice slice_turned.odb: macro g_stream\[0\].u_fifo.u_sram_low.u_macro is not MY in column 0
   check_floorplan: 1 failures

In the top's placed database, ``u_slice1`` (east of the spine, R0) was turned
to MY, so that its MAC edge faced the spine::

   checked  top top_turned.odb: slices MY west, R0 east, on the row step
   FAIL  top top_turned.odb: u_slice1 is MY on the east side, not R0
   check_floorplan: 1 failures

Both runs exited with status 1. The untouched databases gave no failure and
status 0.

.. list-table::
   :header-rows: 1

   * - database
     - change
     - failures
     - exit status
   * - slice, placed
     - none
     - 0
     - 0
   * - slice, placed
     - stream 0 low macro MY to R0
     - 1
     - 1
   * - top, placed
     - none
     - 0
     - 0
   * - top, placed
     - ``u_slice1`` R0 to MY
     - 1
     - 1

Only orientation was broken here. The other rules (halos, pin edges and
regions, the row step, chains, layers and reserved tracks) were seen to pass
on good databases, and a reserved-track failure was seen once during
bring-up, when the check counted a strap at exactly the spacing distance as
covering the track. That was a fault of the check and was corrected.
