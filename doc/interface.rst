Cardoon-TRE interface
=====================

Cardoon-TRE takes captured traffic from a storage DMA on one 512-bit
AXI4-Stream input and launches every frame on one of four 128-bit MAC links
at its captured time, or at a time rescaled by the port's speed factor.
This document gives what is seen at the ports and registers of the top level
``cardoon_tre`` and of the hardened partition ``port_slice``. It is written
to verify from. Every number that a testbench needs is stated here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - main clock, 853 ps (1.171875 GHz). Every port except ``reg_*`` is
       synchronous to its rising edge.
   * - ``rst_n``
     - in
     - main reset, active low, asserted asynchronously, released inside the
       block through a synchronizer on ``clk``
   * - ``mgmt_clk``
     - in
     - management clock, 4.0 ns, asynchronous to ``clk``
   * - ``mgmt_rst_n``
     - in
     - management reset, active low, asserted asynchronously, released
       through a synchronizer on ``mgmt_clk``

Both clocks must run while their reset is asserted. ``rst_n`` must stay low
for at least 16 ``clk`` cycles and ``mgmt_rst_n`` for at least 8 ``mgmt_clk``
cycles. These lengths cover the synchronizers, the reset pipeline to the four
slices, and one full handshake of the register crossing. Either reset may be
asserted alone, in any cycle, or both together.

Each reset pin passes a two-stage synchronizer and a short reset pipeline,
so the logic enters reset on the 5th rising edge of ``clk`` after ``rst_n``
falls (the 4th of ``mgmt_clk`` after ``mgmt_rst_n`` falls) and leaves it the
same number of edges after the pin rises. A beat accepted before the 5th
edge may be lost. The first cycle after a ``clk`` reset in which
``s_axis_tready`` is high is *cycle 0*. No port accepts a transfer while the
logic behind it is in reset: ``s_axis_tready``, ``s_axis_credit`` and every
``macN_tvalid`` are low, and ``reg_ack`` is low while the management side is
in reset.

Storage input
-------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``s_axis_tvalid``
     - 1
     - in
     - beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - beat accepted when high together with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - 512
     - in
     - four 16-byte chunks, chunk 0 in bits 127:0
   * - ``s_axis_tdest``
     - 2
     - in
     - port whose block the beat belongs to
   * - ``s_axis_tlast``
     - 1
     - in
     - high on beat 63 of a block
   * - ``s_axis_credit``
     - 4
     - out
     - bit p is high for one cycle each time one beat of space for port p is
       freed

Beats follow the AXI4-Stream rules: once ``s_axis_tvalid`` is high, the beat
and ``s_axis_tvalid`` stay unchanged until it is accepted.

Software stores each port's capture as 4 KB blocks. A block is 64 beats of
four chunks, 256 chunks in all, and every beat of it carries the block's port
on ``s_axis_tdest``. The DMA interleaves the blocks of different ports beat by
beat, so the beats of one port form their own sequence of blocks.

Flow control by credit
~~~~~~~~~~~~~~~~~~~~~~~

Each port has its own input FIFO of 4 beats. After reset the DMA holds 4
credits for each port, spends one on every beat that it offers for that port,
and gains one in every cycle in which ``s_axis_credit[p]`` is high. The DMA
must offer a beat only for a port for which it holds a credit. A port that is
slow to drain then holds up only its own beats, and the DMA can keep the other
ports at full rate.

A port drains at most one chunk a cycle, that is one beat every 4 cycles.
``s_axis_credit[p]`` rises 2 cycles after the beat's last chunk leaves the FIFO.
If the DMA offers a beat within 8 cycles of the credit pulse, every port can
be kept at one beat every 4 cycles.

``s_axis_tready`` is high in every cycle out of reset in which the input
register can take a beat. A beat offered without credit is still accepted
when its FIFO has room, and otherwise holds ``s_axis_tready`` low until it
has. The DMA resets its credits with ``rst_n``.

Block format
~~~~~~~~~~~~

Chunk 0 of every block is a block header. Chunks 1 to 255 hold records,
packed back to back. A record is a header chunk followed by the frame, padded
to whole chunks, with byte 0 of the frame in bits 7:0 of the first chunk after
the header. A record may continue from one block into the next block of the
same port, skipping that block's header chunk.

.. list-table:: Block header
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - offset, in chunks from the start of this block, of the first record
       header that begins in this block (1 to 255)
   * - 127:8
     - reserved, zero

.. list-table:: Record header
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - capture timestamp, ns
   * - 79:64
     - capture length in bytes; 0 marks a one-chunk pad
   * - 87:80
     - port, 0 to 3
   * - 95:88
     - stream, 0 to STREAMS-1
   * - 127:96
     - reserved, zero

A record takes ``1 + ceil(length / 16)`` chunks. STREAMS is 8. The tail of a
capture is filled with pads.

Records that are dropped
~~~~~~~~~~~~~~~~~~~~~~~~~

A record whose port differs from the beat's ``s_axis_tdest``, whose stream is
STREAMS or more, or whose length is above 1,536 bytes is dropped: its chunks
are skipped and the global ``DROPPED`` count rises by one. Pads are skipped
and not counted. A pad is a record header of length 0. Its reserved bits are
checked as in any record header, and its port and stream fields are
ignored.

Framing errors
~~~~~~~~~~~~~~

Each of the following is a framing error. It adds one to ``FRAMING``. A
record of that port that has only partly been passed on is cancelled, so no
part of it is ever launched, and the port realigns at the next block header
using its offset.

* ``s_axis_tlast`` on a beat other than beat 63 of the port's block, or
  beat 63 without ``s_axis_tlast``. Either beat ends the block, none of its
  chunks is passed on or checked, so the beat counts one framing error
  whatever it holds, and the port's next beat starts a new block.
* A block header whose offset is 0, whose reserved bits are not zero, or
  whose offset differs from the chunk at which the port expected its next
  record header to begin.
* A record header with nonzero reserved bits.

Because every block header is checked, a corrupted length can misplace at
most the records up to the next block header of that port.

The parser works the same whether its port is enabled or not. On a disabled
port every framing error counts in ``FRAMING`` and every dropped record in
``DROPPED``, and the port realigns as above. A record that a framing error
cancels is never counted in ``DISCARDED``, on an enabled or a disabled port,
because it does not end. The records after it are discarded and counted as
usual.

MAC links
---------

Port ``N`` (0 to 3) has its own link. ``macN_*`` is driven from ``u_sliceN``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``macN_tvalid``
     - 1
     - out
     - beat valid
   * - ``macN_tready``
     - 1
     - in
     - beat taken when high together with ``macN_tvalid``
   * - ``macN_tdata``
     - 128
     - out
     - frame bytes, byte 0 of the beat in bits 7:0
   * - ``macN_tlast``
     - 1
     - out
     - last beat of the frame
   * - ``macN_tkeep``
     - 16
     - out
     - byte enables; all ones except on the last beat, where bit b is set for
       each byte b below the frame's remaining length

A frame of ``n`` bytes takes ``ceil(n / 16)`` beats. Within a frame
``macN_tvalid`` stays high until the last beat is taken. While
``macN_tvalid`` is low, ``macN_tdata``, ``macN_tlast`` and ``macN_tkeep``
are zero. The bytes of the last beat whose ``macN_tkeep`` bit is clear carry
the record's padding as stored. The MAC's transmit path must be reset with
``rst_n``, because the link has no abort marking and a reset ends a frame
after whatever beat was last taken.

Registers
---------

The register port runs on ``mgmt_clk``. A request is made by holding
``reg_req`` high with ``reg_write``, ``reg_addr`` and ``reg_wdata`` unchanged
until the cycle in which ``reg_ack`` is high. ``reg_ack`` is high for exactly
one cycle for each request, and for a read ``reg_rdata`` is valid in that
cycle. ``reg_req`` high in the cycle after ``reg_ack`` starts the next
request. Outside the ``reg_ack`` cycle ``reg_rdata`` is zero.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``reg_req``
     - 1
     - in
     - request
   * - ``reg_write``
     - 1
     - in
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 8
     - in
     - word address
   * - ``reg_wdata``
     - 32
     - in
     - write data
   * - ``reg_ack``
     - 1
     - out
     - request done
   * - ``reg_rdata``
     - 32
     - out
     - read data

Registers are 32 bits at word addresses. Bits not listed read as zero and
ignore writes. A read of an unlisted address returns zero and a write there
is ignored. Both are acknowledged.

.. list-table:: Global registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - RO
     - 0x43545245
     - identification
   * - 0x01
     - ``PARAMS``
     - RO
     - 0x00000408
     - bits 7:0 STREAMS, bits 15:8 number of ports
   * - 0x02
     - ``TIME_LO``
     - RO
     - 0
     - a read takes a snapshot of the time base's whole nanoseconds (48
       bits) and returns bits 31:0
   * - 0x03
     - ``TIME_HI``
     - RO
     - 0
     - bits 47:32 of the last snapshot, in bits 15:0
   * - 0x04
     - ``DROPPED``
     - RO
     - 0
     - records dropped by the parser
   * - 0x05
     - ``FRAMING``
     - RO
     - 0
     - framing errors

Port ``p`` has its group at ``0x10 * (p + 1)``, so port 0 at 0x10 and port 3
at 0x40.

.. list-table:: Port registers, offset from the group
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x0
     - ``ENABLE``
     - RW
     - 0
     - bit 0 enables replay on the port
   * - 0x1
     - ``SPEED``
     - RW
     - 0x010000
     - bits 23:0, speed factor in unsigned Q8.16; 0x010000 is 1.0 and
       0x020000 doubles every gap
   * - 0x2
     - ``START_LO``
     - RW
     - 0
     - bits 31:0 of the start time, ns
   * - 0x3
     - ``START_HI``
     - RW
     - 0
     - bits 47:32 of the start time, in bits 15:0
   * - 0x4
     - ``LATE``
     - RO
     - 0
     - frames launched late
   * - 0x5
     - ``DISCARDED``
     - RO
     - 0
     - records discarded while the port was disabled

Counts are 32 bits and wrap from 0xFFFFFFFF to 0. They are cleared only by
``rst_n``. A write to a count is acknowledged and ignored, and the count
loses no event through it.

Every register except ``ID``, ``PARAMS`` and the unlisted addresses lives in
the ``clk`` domain, and an access to it is completed through a handshake
between the clocks. It takes about 4 ``mgmt_clk`` cycles and 4 ``clk``
cycles. Read-back always returns what the hardware holds.

A read of a count returns the count as it stood at one ``clk`` edge, the
read's sample edge, which falls after ``reg_req`` rises and before
``reg_ack``. An event that the count takes at the sample edge itself is not
in the value read. It is in the next read. The value is never torn, and
successive reads never go back except across the wrap. A discarded record is
in ``DISCARDED`` at most 64 ``clk`` cycles after its last beat is accepted on
``s_axis``, while the DMA keeps to its credits. For example, a read whose
``reg_req`` rises in cycle 1,000 and whose ``reg_ack`` comes in cycle 1,025
counts every discarded record whose last beat was accepted by cycle 936, and
none accepted after cycle 1,025. A dropped record is in ``DROPPED``, and a
framing error in ``FRAMING``, at most 23 ``clk`` cycles after the beat that
holds its header or error is accepted on ``s_axis``, while the DMA keeps to
its credits and the port's slice takes a chunk in every cycle (a full
stream, records of fewer than 5 chunks in a row, or an enable taking effect
can hold it back).

Replay
------

Time base
~~~~~~~~~

The time base counts nanoseconds in Q48.24. It holds 0 in cycle 0 and adds
14,316,558 / 2^24 ns (0.85333335 ns) in every cycle, so in cycle ``k`` its
whole nanoseconds are ``T(k) = floor(k * 14316558 / 2^24) mod 2^48``. It
wraps at 2^48 ns. All times below are whole nanoseconds modulo 2^48. A time
``R`` has been reached in cycle ``k`` when ``(T(k) - R) mod 2^48`` is below
2^47.

Release times
~~~~~~~~~~~~~

Every record that a port keeps gets a release time. The port keeps, for each
stream, the largest timestamp seen so far (``M``) and the previous release
time in Q48.16 (``Q``). For a record with timestamp ``t`` and the port's speed
factor ``S`` (Q8.16):

#. The gap is ``t - M`` when ``t > M``, limited to 2^48 - 1, and 0 otherwise.
#. The scaled gap is ``gap * S`` in units of 2^-16 ns, limited to
   ``(2^47 - 1) * 2^16``.
#. ``Q`` becomes ``(Q + scaled gap) mod 2^64`` and ``M`` becomes
   ``max(M, t)``.
#. The release time is ``Q`` with its 16 fraction bits dropped, modulo 2^48.

The port takes ``SPEED`` and the start time as they stand at the write that
sets ``ENABLE``, and uses them from the moment that the enable takes effect,
when it forgets every stream. Its first record then sets the base ``B`` to
its timestamp. The first record of each stream starts from ``M = B`` and
``Q = start * 2^16``, so the port's first record is released at the start
time. For example, with start 1,000,000, speed 0x018000 (1.5) and stream 0
records at 5,000, 5,100 and 5,100, the release times are 1,000,000,
1,000,150 and 1,000,150. A stream 1 record at 4,900 then gets gap 0 and
release 1,000,000.

A record that is cancelled by a framing error leaves every one of these
values as it was before the record began.

Launch
~~~~~~

Each stream launches its frames in the order in which they were stored.
Among the streams whose oldest stored frame has been reached, the port
launches the frame with the earliest release time first, and of equal
release times the lower stream first. A frame is launched only when all of
it is stored.

The order is fixed when the port launches a frame, which is 6 cycles before
its first beat while ``macN_tready`` is high. While ``macN_tready`` holds the
link, the port can go on launching frames into its 6-beat output buffer and
its read sequencer, and a frame reached after a launch goes after the
launched frame.

Release latency. Let ``k`` be the first cycle in which a frame's release
time ``R`` has been reached. If the frame's record was accepted on
``s_axis`` at least 100 cycles before ``k``, and no other frame of the port
is being sent, or waiting ahead of it in the launch order (reached before
``k``, or reached in ``k`` with an earlier place in that order), then the
frame's first beat is on ``macN_tdata`` with ``macN_tvalid`` high in cycle
``k + 6`` exactly. This is the same in all four ports, and it does not depend
on ``macN_tready``: with ``macN_tready`` low the first beat still appears in
cycle ``k + 6`` and stays on the link until it is taken. Software calibrates
this one offset.

Next winner. When a frame is launched with its first beat in cycle ``a``
and another frame of the same port has been reached and is whole, the second
frame's first beat comes no later than cycle ``max(a + 6, l + 1)``, where
``l`` is the cycle in which the last beat of the first frame is taken. With
``macN_tready`` high throughout, ``l`` is ``a + n - 1`` for a frame of ``n``
beats and the bound is ``a + max(6, n)``, so frames of 6 beats or more leave
no idle cycle on the link. Every cycle in which ``macN_tready`` holds a beat
of the first frame moves ``l``, and the bound, one cycle later. For example,
a 10-beat frame that starts in cycle 100 and is held for 3 cycles has its
last beat taken in cycle 112, and the next frame must start by cycle 113.

Late frames. A launched frame counts in ``LATE`` when ``T(f - 6)`` has passed
its release time by at least 1 ns, where ``f`` is the first cycle in which
its first beat is on the link, taken or not.

Speed factor and start time
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``SPEED``, ``START_LO`` or ``START_HI`` reads back at once. The
port takes ``SPEED`` and the start time as they stand at the write that sets
``ENABLE``. A write after that, including one made while the enable still
waits, applies at the next enable, so the two halves of the start time are
never taken half-written.

Enable and disable
~~~~~~~~~~~~~~~~~~

Clearing ``ENABLE`` acts at once. The record that the port is storing is
dropped along with the rest of its chunks, every stored frame that has not
been launched is flushed, and a frame whose first beat has been sent is
completed beat by beat as ``macN_tready`` allows.

The disable takes effect at one ``clk`` edge between the rise of ``reg_req``
for the write and its ``reg_ack``. A record that the slice had stored whole
before that edge is flushed and not counted. Every record that ends after
it, one cut short included, is discarded and counted, even when its last
chunk was waiting in the slice for room in its stream. Seen from the ports,
a record whose last beat is accepted after ``reg_ack`` is always counted,
and a record that is whole (accepted at least 100 cycles before ``reg_req``
rises, as under Launch, and not held back by a full stream) is always
flushed. A record between the two is either flushed or counted, never both,
and which one is free.

While a port is disabled it accepts its records at full rate and discards
them. Each record that ends while the port is disabled, including one cut
short by the disable, adds one to ``DISCARDED``. Flushed frames are not
counted. A record that the parser drops counts only in ``DROPPED``, never in
``DISCARDED``.

Setting ``ENABLE`` takes effect at the next record boundary of the port, and
not before a frame still being sent has been completed and the flush has
ended. A write of 1 while ``ENABLE`` holds 1 changes nothing. The record
being discarded when the bit is set is still discarded and counted, however
long its last beats take to arrive, and the first record after it is the
port's first record, which sets the base. Seen from the ports, a record
whose last beat is accepted at least 100 cycles before ``reg_req`` of the
write rises is discarded. A record whose first beat is accepted at least
110 cycles after both ``reg_ack`` and the last beat of the frame on the link
is kept. A record between is one or the other, and which one is free.

One shared stream
~~~~~~~~~~~~~~~~~

The credits keep a slow port from holding up the others. A DMA that offers
beats without credit returns to one shared stream, in which a port that stops
draining stops all four once its FIFOs fill.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two streams reach their release times in one cycle
     - the earlier release time first, and of equal times the lower stream
   * - two frames of one stream
     - in the order stored
   * - a write to ``SPEED`` or the start time while enabled, or while an
       enable waits
     - read back at once, used from the next enable
   * - ``ENABLE`` cleared and set again before the port is idle
     - the set takes effect once the flush and any frame being sent are done,
       at a record boundary
   * - a read of a count in the cycle in which it rises
     - the read returns the value before that event, and the next read
       includes it
   * - a read of ``DISCARDED`` while records of that port are discarded
     - the value at the read's sample edge: every record accepted 64 cycles
       before ``reg_req`` rises, none accepted after ``reg_ack``
   * - a write to a count
     - acknowledged and ignored, and no event is lost
   * - a disable with records of the port in flight
     - a stored record is flushed, a later one counted, and a record between
       the two is one or the other, exactly once
   * - a framing error on a disabled port
     - counted in ``FRAMING`` as on an enabled port, and the port realigns
       the same way. The cancelled record is not counted in ``DISCARDED``.
   * - ``ENABLE`` set while a record is being discarded
     - that record is discarded and counted, and the enable takes effect at
       its end
   * - a release time reached while ``macN_tready`` is low
     - the first beat still appears in cycle ``k + 6`` and waits to be taken
   * - a launch while ``macN_tready`` holds the first frame
     - the next first beat by ``max(a + 6, l + 1)``
   * - a count at 0xFFFFFFFF and an event
     - the count wraps to 0
   * - a release time on the other side of the 2^48 ns wrap
     - compared modulo 2^48 like any other
   * - a read of ``TIME_LO``
     - the snapshot is taken at one ``clk`` edge while the read crosses
   * - records for a disabled port on ``s_axis``
     - accepted at full rate, discarded and counted, without holding up
       other ports
   * - a stored frame and a disable
     - the frame is flushed unless its first beat has been sent

Resets alone
------------

``rst_n`` alone. Everything on the ``clk`` side returns to its reset state:
the time base, every count, every register in the ``clk`` domain, the input
FIFOs and every slice. A frame being sent is cut after the last beat taken.
The management side keeps running. A register access that is waiting on the
``clk`` side stays pending and is completed once the ``clk`` side has left
reset: a write then applies to the reset register file, and a read returns
the value after reset. ``ID`` and ``PARAMS`` are answered during ``rst_n``.

``mgmt_rst_n`` alone. The management side returns to idle and ``reg_ack``
stays low. A write that was crossing is either applied whole or not at all,
and replay is not disturbed. After ``mgmt_rst_n`` ends, the first request is
answered once the crossing has returned to idle, a few cycles later than
usual.

Port slice
----------

``port_slice`` serves one port. The top level instantiates it four times,
``u_slice0`` to ``u_slice3``, and every slice port is registered inside the
slice except ``mac_ready``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``
     - 1
     - in
     - main clock
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, already synchronized by the top
   * - ``in_valid``, ``in_ready``
     - 1, 1
     - in, out
     - chunk link from the parser; ``in_ready`` is registered
   * - ``in_data``
     - 128
     - in
     - one chunk; the first chunk of a record is its header
   * - ``in_last``
     - 1
     - in
     - last chunk of a record
   * - ``in_abort``
     - 1
     - in
     - with ``in_last``: cancel the record; the chunk carries no data
   * - ``tb_ns``
     - 48
     - in
     - time base, ahead by the look-ahead described in the specification
   * - ``cfg_enable``
     - 1
     - in
     - port enable
   * - ``cfg_speed``
     - 24
     - in
     - speed factor, Q8.16
   * - ``cfg_start``
     - 48
     - in
     - start time, ns
   * - ``sts_late``
     - 1
     - out
     - one-cycle pulse for each late frame
   * - ``sts_discard``
     - 1
     - out
     - one-cycle pulse for each discarded record
   * - ``mac_valid``, ``mac_ready``
     - 1, 1
     - out, in
     - MAC link handshake
   * - ``mac_data``, ``mac_last``, ``mac_keep``
     - 128, 1, 16
     - out
     - MAC link beat
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - four scan chains

Test
----

``scan_en`` selects shift. The top has 20 chains: chains 4p to 4p + 3 run
through ``u_slicep``, chains 16 to 18 through the top's ``clk`` registers
and chain 19 through its ``mgmt_clk`` registers. Shift runs at 100 MHz on
both clocks.
