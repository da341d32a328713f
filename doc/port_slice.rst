Port slice design
=================

The port slice replays one port. Records arrive as 128-bit chunks from the
spine, each kept record gets a release time, its frame is stored in the FIFO
of its stream, and a descriptor goes into that stream's ring once the frame
is whole. A tournament tree picks the earliest stream head, a comparator
launches it when the time base reaches its release time, and a read
sequencer streams the frame out of the macros onto the MAC link. The ports
and their behaviour are those of the "Port slice" section of the Cardoon-TRE
interface. This document explains how the RTL does it.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - job
   * - ``u_ingress``
     - ``slice_ingress``
     - pin registers and chunk buffer on the link, header capture, room
       check, chunk write stage, enable state, discard count
   * - ``u_rescale``
     - ``slice_rescale``
     - gap, 48 x 24 multiplier, saturation and new release time; per-stream
       largest timestamp and previous release time
   * - ``g_stream[s].u_fifo``
     - ``slice_stream_fifo``
     - frame store of stream s: write register, pointers, two macros, read
       address and the first read multiplexer
   * - ``u_desc``
     - ``slice_desc_store``
     - descriptor rings in one macro and the two-entry head prefetch
   * - ``u_merge``
     - ``slice_merge``
     - tournament tree, one registered level a cycle
   * - ``u_release``
     - ``slice_release``
     - time-base register, release comparator, launch and read sequencer
   * - ``u_read_path``
     - ``slice_read_path``
     - final read multiplexer, output buffer, MAC link, late count

Two small modules hold the wide arithmetic. ``slice_adder`` is a
Han-Carlson adder and ``slice_time_compare`` forms only the carry into the
top bit of ``a - b`` with a balanced tree, which gives the modulo-2^48
"earlier" test. Both mark their prefix levels with ``keep``. Without it ABC
rebuilt them into chains of MAJ cells whatever the RTL looked like, and a
tree level with its 48-bit compare took about 1.0 ns at the slow corner
instead of 0.7 ns.

``running`` is the port's enable state, kept in ``u_ingress``. While it is
low every unit stays empty or flushes itself, which is how a disable reaches
the whole slice in one cycle.

Ingress
-------

The chunk link goes straight into pin registers (``pin_valid``,
``pin_data``, ``pin_last``, ``pin_abort``), and ``in_ready`` is a flop, so
the link budget sees a register on each side. The pin registers load in
every cycle in which ``in_ready`` is high and hold otherwise. Behind them sit
the head and one skid entry, and the pin registers serve as the third entry
of the buffer. This saves a 131-bit skid entry, at the price of clocking the
pin registers in every cycle while the link is idle.

A chunk sent in cycle c with ``in_ready`` high is in the pin registers in
c + 1. If ``in_ready`` is high in c + 1 too, they load again at the end of
that cycle, so the chunk must move on into the head or the skid entry at
once. We therefore raise ``in_ready`` for the next cycle only while the head
and skid entries, after this cycle's moves, leave room for what the pin
registers may hold then, counting a chunk there whenever ``in_ready`` is high
now.

With the head taken every cycle, each chunk goes from the pin registers
straight to the head and ``in_ready`` stays high, so the link runs at a
chunk a cycle. If the head stalls in cycle t, the chunk in the pin registers
goes to the skid entry and ``in_ready`` falls for t + 1. The chunk sent in t
arrives in the pin registers in t + 1 and stays there, and nothing more is
sent. When the head moves again, the skid entry and the pin registers move
up one place and ``in_ready`` rises for the next cycle.

The head entry also holds the number of chunks that the chunk would need as
a header, computed as it is loaded: ``ceil(length / 16)`` plus a margin of 3.

A header with a nonzero length on a running port is captured (timestamp,
length, stream) and the record waits for admission. Admission needs:

* room in the stream's FIFO for the whole frame plus the margin, from the
  free count that the FIFO registers;
* a descriptor slot, from a count per stream of slots promised to records
  still on their way to the ring;
* stages 1 to 3 of the rescaler empty.

Room and slot are judged one cycle ahead for the header's own stream, so
the admission itself is a plain AND. The slot count may miss an admission of
the cycle before, which is safe because two admissions are always at least
two cycles apart. The margin covers chunks of the previous record that the
free count does not show yet: a chunk taken in cycle c is written in c + 2
and counted from c + 4.

The first data chunk is taken in the admission cycle, so records of 5
chunks or more (64-byte frames) go through at one chunk a cycle. Data chunks
pass a shared write register (``write_data``) to the stream FIFOs. The end
of a record and a cancelled record (``in_abort`` with ``in_last``) are
registered before they reach the rescaler.

Rescaler
--------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S1
     - reference: the stream's largest timestamp, or the base for a new
       stream, or the timestamp itself for the port's first record
   * - S2
     - 64-bit difference and borrow
   * - S3
     - gap limited to 2^48 - 1, or 0 on a borrow; held until the record
       ends, then the stream's largest timestamp, its seen flag and the base
       are written
   * - M1
     - 24 partial products reduced to 4 rows in carry-save form
   * - M2
     - 4 rows to 2, low 36 bits added
   * - M3
     - high 36 bits added: the 72-bit product
   * - SAT
     - product limited to (2^47 - 1) x 2^16; previous release time, or the
       start time x 2^16 for a new stream
   * - QN
     - new release time in Q48.16; written back and sent to the ring with
       the length

Only one record is ever in S1 to S3, because the ingress admits a header
only when they are empty. S2 and S3 therefore read the timestamp, reference
and flags from S1 instead of copying them. A record of 5 chunks leaves S3 in
the cycle after its last chunk, in time for the next header, so the rescaler
never slows the ingress at 64 bytes.

Nothing of a record touches the stream state before S3, and S3 lets the
record go only after its last chunk. A cancelled record is simply dropped
from S1, S2 or S3, which leaves the base, the largest timestamp and the
previous release time as they were. For the example of the interface
(start 1,000,000, speed 1.5, stream 0 at 5,000, 5,100 and 5,100, then
stream 1 at 4,900) the release times are 1,000,000, 1,000,150, 1,000,150 and
1,000,000.

Storage
-------

Each stream FIFO holds 128 chunks. Chunk bits 63:0 go to ``u_sram_low`` and
bits 127:64 to ``u_sram_high`` at the same address, one chunk a cycle from
the stream's write register. The FIFO keeps three 8-bit pointers (7 address
bits and a wrap bit):

.. list-table::
   :header-rows: 1

   * - pointer
     - meaning
   * - write
     - next chunk to write; back to the end pointer on a cancelled record
   * - end
     - just past the last chunk of the last whole record
   * - read
     - next chunk to read; the per-stream read-address register

Reads always follow whole frames in order, so the read pointer is the
frame's address and the sequencer only names the stream. The free count is
128 minus the write pointer plus the read pointer. A write goes only to free
space and a read only to stored chunks, so a macro never sees one address
read and written in a cycle.

The descriptor macro ``u_desc.u_sram`` holds 128 / STREAMS entries per
stream at address ``{stream, index}``. A word holds the release time in bits
47:0 and the length in bytes in bits 58:48; bits 63:59 are written as zero.
A descriptor is written once its frame's last chunk is stored and its
release time is known. The read port refills the head prefetch, one stream
a cycle with the lowest stream first, when the stream has fewer than two
entries held or on their way. A refill decided in cycle r is in the
prefetch flops in r + 4. Every write mask is driven from the write's valid
register.

Release and the read sequencer
------------------------------

``u_release`` registers ``tb_ns`` and compares it with the tree root in its
own stage. The launch needs the root due, no launch shadow and the
sequencer free, or issuing the last read of its frame. The launch pops the
stream's head and loads the sequencer, which issues one read a cycle while
the output buffer has room.

The output buffer holds 6 beats. The sequencer counts the reads that have
not left the buffer, and a read returns its credit one cycle after its beat
leaves, so a credit comes back every 6 cycles, which is what one read a
cycle needs. ``mac_ready`` drives only the output register's load, the
buffer pointers and the credit return.

Because a frame is launched only when the sequencer is free, the launch
decision of a frame is exactly 6 cycles before its first beat whenever
``mac_ready`` is high. Order among streams is decided at that point.

The two fixed latencies
-----------------------

Release latency. Let j be the first cycle in which ``tb_ns`` has reached a
frame's release time R. With the frame whole, at the head of its stream,
the winner, the link idle and ``mac_ready`` high:

.. list-table::
   :header-rows: 1

   * - cycle
     - what happens
   * - j
     - ``tb_ns`` has reached R at the slice pin
   * - j + 1
     - ``tb_q`` holds it; the compare with the root runs
   * - j + 2
     - ``due_q`` is set; the launch pops the head and loads the sequencer
   * - j + 3
     - the sequencer issues the first read
   * - j + 4
     - the stream's read enable and address are at the macros
   * - j + 5
     - the macro output is valid, 218 ps after the gated clock
   * - j + 6
     - the stream's read register holds the chunk
   * - j + 7
     - the OR of the stream registers is in the output buffer
   * - j + 8
     - the first beat is on ``mac_data`` with ``mac_valid``

So SLICE_TB_STAGES is 8. The top broadcasts the counter's value
TOP_TB_STAGES + 8 - 6 increments ahead, and the chip-level latency is 6.
``u_release`` puts SLICE_TB_STAGES - 7 time-base registers in front of the
compare (one today), so a change of that package constant changes the
slice's latency with it.

Next winner. A launch in cycle d pops the head at the end of d. The next
head is in the flops in d + 1, the tree levels register it in d + 2, d + 3
and d + 4 (at 8 streams), and the compare sets ``due_q`` in d + 5. The
comparator ignores the tree for log2(STREAMS) + 1 cycles after a launch,
four at 8 streams, because until then the root may still show the popped
head. The next launch can therefore come in d + 5. The refill of the
emptied prefetch entry is decided in d + 1 and is in the flops in d + 5, in
time for the same stream to win again.

For a frame of n beats launched in d, the sequencer issues its last read in
d + n, and the next frame is launched in max(d + 5, d + n) with its first
read in the next cycle. With first beats in a and a', a' - a is 5 for
frames of up to 5 beats and n for longer ones, so frames of 6 beats or more
leave no idle cycle. At 8 streams the loop is 5 cycles and at 16 streams 6.

Late frames
-----------

A frame is late when ``T(f - 6)`` has passed its release time by at least
1 ns, f being the cycle of its first beat (Cardoon-TRE interface, section
Launch). At the launch the frame is due, so the time base is at R or later.
If it is later, the frame is late. If it is exactly at R, the frame is late
only when its first beat comes after the fixed latency and the time base
has moved in between: always for two cycles or more, because the time base
moves 0.853 ns a cycle, and for one cycle when the time base stepped in the
cycle after the compare. The first beat carries these two marks and a wait
count that saturates at 2. The sequencer counts the cycles that the first
read waits for a credit and the buffer counts the cycles that each beat
waits, and ``sts_late`` pulses when a late frame's first beat goes onto the
link. A frame that a disable drops before its first beat is never counted.

Disable, flush and enable
-------------------------

``cfg_enable`` is registered, and when it is low ``running`` falls in the
next cycle. From then on:

* the ingress discards every chunk, including the rest of the record being
  stored, and pulses ``sts_discard`` at the end of each record that ends
  while the port is stopped, unless it is cancelled;
* the rescaler, the rings, the prefetch, the tree levels and the slot counts
  are empty, and each stream's write and end pointers follow its read
  pointer;
* no frame is launched, and the sequencer finishes only the frame it is
  reading;
* the read path completes the frame on the link. If ``mac_valid`` is low or
  the beat on the link is a last beat when the stop reaches it, every later
  beat is dropped. Otherwise beats are passed until the frame's last beat
  and then dropped. Dropped beats still return their credits.

The flush is over when the sequencer, the side pipeline and the output
buffer are empty and ``mac_valid`` is low. An enable takes effect only then,
and only between records. In that cycle ``cfg_speed`` and ``cfg_start`` are
latched, the stream state and the base are forgotten and ``running`` rises.
The spine holds on ``cfg_speed`` and ``cfg_start`` the values of ``SPEED``
and the start time as they stood at the write that set ``ENABLE``, so a
write after it, including one made while the enable still waits, applies
at the next enable.
A header waiting in the chunk buffer is held for that one cycle and is then
taken as the first record of the new run.

Only what the slice holds is flushed. Records that are still on their way
(in the spine or not yet sent by the DMA) are judged as they arrive: every
record that starts while ``running`` is low is discarded, and the first one
to start after the enable has taken effect is kept. For example, take a
full-size frame on the link, a disable at its 5th beat and an enable
written right after it, with three more full-size records queued behind the
frame. The record being stored when the disable lands is discarded, and
so is the next one, which starts before the frame on the link is complete.
The third starts after the enable has taken effect and is kept as the first
record of the new run, so it also sets the new base.

Clock gating, reset and scan
----------------------------

Every register bank of 32 bits or more with a shared enable sits behind a
``tre_clock_gate``, 72 of them at 8 streams besides the two in each SRAM
wrapper. The tree levels and the time-base registers load every cycle and
have no gate. The stream read registers have no reset: they load zeros
during reset through their clock gate, and the output register loads zeros
the same way. ``scan_en`` goes to every clock gate. ``scan_in`` has no load
and ``scan_out`` is tied low in RTL, because the chains are stitched in
layout.

``rst_n`` comes straight from the top's reset synchronizer. The slice
registers it at the pin (``pin_rst_n``) and passes it through one register
per unit, which drives that unit's synchronous resets:

.. list-table::
   :header-rows: 1

   * - register
     - unit
   * - ``ingress_rst_n``
     - ``u_ingress``
   * - ``rescale_rst_n``
     - ``u_rescale``
   * - ``g_stream[s].fifo_rst_n``
     - ``g_stream[s].u_fifo``, one for each stream
   * - ``desc_rst_n``
     - ``u_desc``
   * - ``merge_rst_n``
     - ``u_merge``
   * - ``release_rst_n``
     - ``u_release``
   * - ``read_rst_n``
     - ``u_read_path``

With these two stages the slice enters and leaves reset at the same clock
edge as the spine's own logic (Cardoon-TRE spine design, section Resets).
The unit registers carry ``keep``, because Yosys merges registers with equal
inputs and would otherwise leave one flop driving every reset of the slice
again. Resets go to control flops only.

Floorplan view
--------------

.. list-table::
   :header-rows: 1

   * - instance path
     - placement
   * - ``g_stream[s].u_fifo.u_sram_low.u_macro``
     - stream s, west column of its pair (MY), pins east; streams 0 to 3
       in the west pair and 4 to 7 in the east pair
   * - ``g_stream[s].u_fifo.u_sram_high.u_macro``
     - stream s, east column of its pair (R0), pins west
   * - ``g_stream[s].u_fifo`` (other cells)
     - channel between the two macros of stream s: write register
       ``chunk_data``, pointers, ``read_data``
   * - ``u_desc.u_sram.u_macro``
     - descriptor macro, between the rescaler and the merge tree
   * - ``u_ingress``, ``u_rescale``
     - west, by the spine edge
   * - ``u_merge``, ``u_release``, ``u_desc`` (flops)
     - middle, west of the macro pairs
   * - ``u_read_path``
     - east, by the MAC edge

Trial synthesis
---------------

The counts below come from Yosys with the steps of the project's synthesis
script (generic synthesis, flip-flop mapping, ABC with the kit's speed
script), with STREAMS changed in a copy of the package. They include the
macros and clock gates and are counts before placement, which adds hold
buffers and ties. The slack is from OpenSTA after fan-out repair, at the
slow corner without wires or derating, and rests on the kit's typical-only
SRAM view, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - STREAMS
     - cells
     - flip-flops
     - clock gates
     - macros
     - worst slack before wires
   * - 4
     - 24,752
     - 5,500
     - 66
     - 9
     - 141 ps
   * - 8
     - 33,098
     - 7,955
     - 106
     - 17
     - 121 ps
   * - 16
     - 49,183
     - 12,822
     - 186
     - 33
     - 120 ps

The tightest paths are the multiplier's second stage, the timestamp
difference of the rescaler and the first levels of the tree.
