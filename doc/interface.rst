mmrx interface
==============

The mmrx block receives 802.3br mPackets from eight MACs, reassembles preempted frames, polices
every virtual link and delivers accepted frames to the switch fabric over one 128-bit valid/ready
port. This page gives what is seen at the ports and registers, fully enough to verify the block
from. Sizes, pipeline and floorplan are in the mmrx specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 78 MHz (12.8 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - APB clock, 40 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``rxN_valid``
     - in
     - 1
     - link N (0 to 7) word valid
   * - ``rxN_sop``, ``rxN_eop``
     - in
     - 1 each
     - first and last word of an mPacket, with ``rxN_valid``
   * - ``rxN_err``
     - in
     - 1
     - the MAC marks the mPacket bad, on any valid word
   * - ``rxN_bytes``
     - in
     - 2
     - valid bytes minus one in the ``eop`` word, ignored on other words
   * - ``rxN_data``
     - in
     - 32
     - byte 0 in bits 7:0, first on the wire
   * - ``fab_valid``
     - out
     - 1
     - a beat is offered
   * - ``fab_ready``
     - in
     - 1
     - the fabric takes the beat in this cycle
   * - ``fab_sop``, ``fab_eop``
     - out
     - 1 each
     - first and last beat of a frame
   * - ``fab_data``
     - out
     - 128
     - 16 frame bytes, byte 0 in bits 7:0
   * - ``fab_bytes``
     - out
     - 4
     - valid bytes minus one (15 on every beat but the last)
   * - ``fab_desc``
     - out
     - 32
     - the frame descriptor, on every beat of the frame
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 on ``pclk``
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - end of an access and its error flag
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode (both low in functional mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - chains 0 to 7 on ``clk``, chain 8 on ``pclk``

Link port
---------

Each link carries one mPacket at a time, from a word with ``sop`` to a word with ``eop``. The MAC
must keep this contract, and the end system's internal port (link 7) keeps it too:

* at most one valid word in any two consecutive cycles;
* at least 8 cycles without ``valid`` between an ``eop`` word and the next ``sop`` word.

A MAC at 1 Gb/s gives one word every 2.5 cycles on average and 12.5 idle cycles of gap, well
inside the contract.

The block does not check the contract. Two outcomes outside it are defined: a ``sop`` inside an
open mPacket drops the open frame as an rx error (code 3) even when its words come in
consecutive cycles, and a line that cannot be written in time drops its frame as an overrun
(code 9). Any other break of the contract leaves the content of that link's frames undefined. For
example, an SMD-S followed by a word in the next cycle can store the frame without its first
word.

The ``sop`` word carries the SMD in byte 0 and, after an SMD-C, the fragment count code in
byte 1. Its other bytes are ignored. Frame bytes start with the next word. The frame bytes of an
mPacket end with a 4-byte check field: the FCS on an express frame and on the last fragment of a
preemptable frame, and the mCRC on every other fragment.

.. list-table:: SMD and fragment count codes
   :header-rows: 1

   * - code
     - values
   * - SMD-E (express frame)
     - 0xD5
   * - SMD-S0 to SMD-S3 (start of a preemptable frame, frame number 0 to 3)
     - 0xE6, 0x4C, 0x7F, 0xB3
   * - SMD-C0 to SMD-C3 (continuation of frame 0 to 3)
     - 0x61, 0x52, 0x9E, 0x2A
   * - fragment count 0 to 3
     - 0xE6, 0x4C, 0x7F, 0xB3
   * - SMD-V, SMD-R (verify and respond)
     - 0x07, 0x19

The FCS is the Ethernet CRC-32 of the frame, sent least significant byte first. The mCRC of a
fragment is the FCS value that the frame's bytes up to the end of that fragment would have,
XORed with 0x0000FFFF and sent in the same byte order. The first SMD-C after an SMD-S carries
fragment count 0, and each later SMD-C of the frame carries the next count, modulo 4.

The frame length counts the frame's bytes from the destination address to the FCS, without SMD
words and mCRCs. The FCS is stored and delivered. The VL ID is bytes 4 and 5 of the frame (the
last two bytes of the destination address), with byte 4 as the high byte. Express frames can
arrive between two fragments of a preemptable frame.

Reception and drop causes
-------------------------

A frame is accepted when its last fragment ends in a good FCS, its length is 64 to 1,518 bytes,
it could be stored, and the policer accepts it. Every other frame is dropped and counted against
its link under exactly one cause, the first that applies in time, with an ``rxN_err`` on the
``eop`` word coming before its check field:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - code
     - counter
     - when
   * - 0
     - accepted
     - the frame was committed to the fabric queue
   * - 1
     - CRC
     - the check field of the last mPacket is neither a good FCS nor, on a preemptable fragment, a
       good mCRC; also an mPacket with fewer than 4 frame bytes
   * - 2
     - SMD
     - an SMD-S while a preemptable frame is open (the old frame is dropped, the new one starts),
       an SMD-C with the wrong frame number or fragment count (the open frame is dropped), an
       SMD-C with no frame open, or an unknown SMD (nothing is dropped in the last two cases)
   * - 3
     - rx error
     - ``rxN_err`` on a word of the mPacket, or a ``sop`` inside an open mPacket
   * - 4
     - runt
     - a good FCS on a frame shorter than 64 bytes
   * - 5
     - oversize
     - the frame reaches 1,519 bytes: it is dropped at that byte and the rest of it is ignored.
       The last four bytes of an mPacket count only once they prove a good check field, so a frame
       of 1,519 to 1,522 bytes with a bad one counts as CRC
   * - 6
     - no buffer
     - no free buffer segment when the frame needs one
   * - 7
     - policer
     - the policer refuses the frame (VL ID 512 or more, VL disabled, longer than the VL's maximum,
       or no credit)
   * - 8
     - abandoned
     - a preempted frame is dropped at the ``ABANDON_TICKS``-th tick after its last mPacket
       ended, a tick in a cycle with an SMD word at the link's input not counting, or when the
       free segments fall below ``RECLAIM_LEVEL`` while it is suspended
   * - 9
     - overrun
     - a staging line could not be written in time, or a frame ended while the closing record of
       its context's previous frame was still held. A context whose frame is dropped takes line
       writes again at its next start. Only when two frames of one context are dropped with
       segments before the first splice is retired do the lines of that context wait for the
       retire, and they are lost as an overrun if the wait exceeds their allowance (specification,
       Tracker)
   * - 10
     - verify
     - an SMD-V or SMD-R mPacket (counted and ignored, not a frame). Such an mPacket, like one with
       an unknown SMD, counts only under its own code, whatever ``rxN_err`` says

After the receiver drops a preemptable frame (codes 1, 2, 3, 5 and 8), its later SMD-C fragments
are ignored without being counted, until the next SMD-S. An SMD-C after a runt, or after a frame
whose last fragment ended in a good FCS within 1,518 bytes, counts as SMD, even when that frame was
then dropped. No condition waits for space: a full descriptor queue never drops a frame,
because committed frames then wait in the buffer.

Fabric port
-----------

Accepted frames leave in the order in which they were committed. Frames of one class of one
link keep their arrival order, and an express frame can overtake a preemptable frame of its own
link. A beat is transferred in a cycle with ``fab_valid`` and ``fab_ready`` high. While
``fab_valid`` is high and ``fab_ready`` low, the beat and all its outputs are held unchanged.
Bytes of the last beat beyond ``fab_bytes`` are undefined.

.. list-table:: Descriptor ``fab_desc``
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - frame length in bytes, FCS included (64 to 1,518)
   * - 11
     - express (1) or preemptable (0)
   * - 14:12
     - link
   * - 15
     - preempted: the frame arrived in two or more fragments
   * - 31:16
     - VL ID

From the cycle in which a frame's last word is at its link port to the cycle in which
``fab_valid`` and ``fab_sop`` carry its descriptor, at most 11 cycles pass when nothing else is in
the block and ``fab_ready`` is high.

Registers
---------

The registers are reached over APB3 on ``pclk``. Every access crosses to the core clock and back,
so ``apb_pready`` stays low for several ``pclk`` cycles. An access to an address that is not
listed, or a write to a read-only register, completes with ``apb_pslverr`` high and has no
effect, and such a read returns 0. Bits outside the listed fields read 0 and ignore writes,
``TABLE_COMMAND`` reads only its busy bit and ignores a write that is not one of its two commands.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 58

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 0x6D6D7278
   * - 0x004
     - ``STATUS``
     - RO
     - bit 0 initialization done; 15:8 free segments, the one held back included (128 when idle);
       23:16 frames waiting in the buffer for queue room; 29:24 descriptor queue level
   * - 0x008
     - ``TICK_INCREMENT``
     - RW
     - 31:0 time-base increment per core cycle, in 2^-32 ticks (14,096,386)
   * - 0x00C
     - ``ABANDON_TICKS``
     - RW
     - 7:0 ticks a preempted frame may wait for its next fragment, 0 for no limit (64)
   * - 0x010
     - ``RECLAIM_LEVEL``
     - RW
     - 6:0 free segments, as counted in ``STATUS``, below which suspended preempted frames are
       dropped (10)
   * - 0x014
     - ``COUNTER_CLEAR``
     - WO
     - any write clears every counter, and reads return 0
   * - 0x018
     - ``TIME``
     - RO
     - 23:0 time base in ticks
   * - 0x020
     - ``TABLE_INDEX``
     - RW
     - 8:0 policer table entry for the next command (0)
   * - 0x024
     - ``TABLE_DATA0``
     - RW
     - entry bits 31:0: write data, and read data after a read command (0)
   * - 0x028
     - ``TABLE_DATA1``
     - RW
     - entry bits 63:32 (0)
   * - 0x02C
     - ``TABLE_COMMAND``
     - RW
     - write 1 to read the entry into ``TABLE_DATA0`` and ``TABLE_DATA1``, 2 to write it from them;
       bit 0 reads 1 while a command is in progress
   * - 0x100 + 0x40 N + 4 C
     - counter C of link N
     - RO
     - 15:0 count of code C (table above), saturating at 0xFFFF (0)

A table command written while one is in progress is ignored, and the access still completes
without error.

Policer table
-------------

The table holds one 64-bit entry for each VL ID from 0 to 511. A frame with a larger VL ID is
refused.

.. list-table:: Entry
   :header-rows: 1

   * - bits
     - field
   * - 0
     - enable
   * - 3:1
     - BAG exponent k: the BAG is 2^k ms (1 to 128 ms)
   * - 15:4
     - maximum frame length in bytes
   * - 27:16
     - account cap, in 1/256 frame (the jitter allowance)
   * - 39:28
     - account, in 1/256 frame
   * - 63:40
     - time stamp, in ticks

The time base adds ``TICK_INCREMENT`` to a 32-bit fraction every core cycle and counts a tick at
each carry, so the default gives 256 ticks per millisecond at 78 MHz. The account earns one unit
(1/256 frame) every 2^k ticks, which is one frame per BAG, up to the cap. At each visit the stamp
advances by exactly the ticks that were credited, and is set to the current time only when the
account reaches the cap. A frame is accepted when its VL is enabled, it is no longer than the
maximum and the account holds at least one frame (256 units), and the account then loses one
frame. The policer judges a frame when its last fragment ends, so a frame whose lines then find
no free segment is counted as no buffer, whatever the policer decided, and may have spent its
credit, and a frame dropped before its end spends none.
Besides frames, a scrubber visits one entry on every tick, so each enabled entry is credited at
least every 512 ticks (2 ms), far inside the stamp's wrap of 2^24 ticks, and a disabled entry is
left unchanged.

A read command returns the entry as it stands after every earlier frame. A write command changes
only the enable, BAG exponent, maximum and cap. An enabled entry is first credited under its old
settings, and its account is then kept, limited to the new cap, with its stamp, so writing back a
stale copy can never return credit that was spent, and a raised cap does not earn the time spent
at the old one. When the write turns the enable from 0 to 1, the account is set to the cap and
the stamp to the current time, and a write that keeps an entry disabled limits its account to the
new cap as well and keeps its stamp.

Resets and initialization
-------------------------

Each reset acts on its own domain and on the handshake between the domains.

* ``rst_n`` clears all frame state, the buffer's free list, the descriptor queue, every counter and
  every register of the core. After ``rst_n`` is released, the core writes all 512 policer table
  entries to zero (every VL disabled), which takes 512 core cycles. Until that pass ends
  (``STATUS`` bit 0 is 0), link words are ignored, ``fab_valid`` is low, and the core does not
  answer APB accesses. An mPacket in progress when initialization ends is ignored up to its
  ``eop``.
* ``presetn`` resets the APB slave, and the core's half of the handshake sees it through a
  synchronizer. An access in flight ends without being replayed: it takes effect only if its
  request had reached the core.
* ``rst_n`` reaches the APB slave through synchronizers, two or three ``pclk`` cycles after it is
  asserted. An access still waiting for the core's answer then ends at the next ``pclk`` edge with
  ``apb_pready`` and ``apb_pslverr`` high, and one that the core has answered, or whose
  ``apb_pready`` is already high, ends normally. An access that starts later waits with
  ``apb_pready`` low and completes normally once initialization has ended.
* No port accepts a transfer while the logic behind it is in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - frames of two links on the same VL end in the same cycle
     - the policer takes them one per cycle in link round-robin order, and the second sees the
       first's update; which link goes first is free
   * - a table command and frames on the same VL
     - the command goes through the same pipeline as the frames, in the order in which they
       reach it; a read returns the state after every frame ahead of it
   * - scrubber visit and frames on the same VL
     - the visit only credits the account; its order against the frames is free and changes no
       verdict
   * - a drop and a segment allocation in one cycle
     - both take effect; the new segment joins the dropped chain, which goes to the end of the free
       list when its splice is retired, and one segment is always held back, so none of the chain
       is given out again in the cycle after the splice
   * - a context's next frame starts before its previous frame is committed
     - the previous frame is closed in a record of its own, so both proceed
   * - a context's next frame starts before the splice of its dropped frame is retired
     - the dropped chain waits in a splice record of its own, so the next frame proceeds and the
       splice is retired in its turn
   * - a context's next frame is dropped with segments before the splice of the frame before it
       is retired
     - the second chain is kept until the first splice is retired and then spliced in turn, and
       the context takes no line writes until then
   * - a context's splice and the commit of its previous frame wait at once
     - the splice is retired first and the commit one turn of the retire order later; splices,
       refusals and appended commits also wait out releases and held descriptor lines
   * - a context's next frame ends while its previous frame still holds the closing record
     - the next frame is dropped as an overrun (code 9)
   * - commits while the descriptor queue is full
     - the frames wait in the buffer, linked in commit order, and move into the queue as it
       drains; delivery order stays the commit order
   * - line writes of several links to one bank
     - one line per bank per cycle, lines whose link has another line ready behind them first,
       then the link with the oldest backlog; a word that arrives while its class's line and side register both still wait
       drops the frame as a staging overrun (counter code 9), and no line is overwritten
