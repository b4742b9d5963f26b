mmrx specification
==================

The mmrx block is the ingress side of an eight-link ARINC 664 switch. It receives 802.3br
mPackets from eight MACs, reassembles preempted frames, checks every CRC, polices each virtual
link and stores accepted frames in a 16 KB buffer of eight SRAM macros, from which the switch
fabric reads them over one 128-bit valid/ready port. The block is one flat level named ``mmrx``
on sky130_fd_sc_hd, restricted to the approved cell list, at 78 MHz, with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros. What is seen at its ports and registers is given in
the mmrx interface, which this page does not repeat.

Data flow
---------

Frames flow from west to east. Each link has a merge receiver and a staging unit. The receiver
takes one 32-bit word at most every other cycle, decodes the SMD, checks the CRC and passes frame
bytes to the staging context of the frame's class (express or preemptable), which packs them into
128-bit lines. The write path grants one line per bank per cycle and writes it into the segment
that the tracker gave the context. When the last fragment ends with a good FCS, the receiver
reports the end of the frame, the tracker asks the policer for a verdict, and an accepted frame
is committed: its descriptor goes to the descriptor queue, from which the read path takes frames
in order, walks their segments and delivers them to the fabric.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 8 74

   * - module
     - copies
     - function
   * - ``mmrx_rx``
     - 8
     - input register, SMD and fragment count decode, CRC-32 with a saved context for the
       preemptable class, mCRC strip, length count and 1,519-byte cut, VL ID capture, abandon
       timer
   * - ``mmrx_stage``
     - 8
     - per class a fill line, byte offset and slot counter; one line request to the write path
   * - ``mmrx_wrpath``
     - 1
     - grant of one line per bank per cycle, waiting lines first and then the oldest backlog (the
       plan's round robin, changed after freeze, see Write path and staging rate), segment
       allocation, a 128-bit write register per bank
   * - ``mmrx_tracker``
     - 1
     - free list and 128 x 7-bit link table, 16 frame contexts with open, splice and closing
       records, drop and splice, commit, the overflow list, release, reclaim
   * - ``mmrx_policer``
     - 1
     - time base, read-modify-write pipeline with forwarding, scrubber, initialization pass,
       table window
   * - ``mmrx_descq``
     - 1
     - ``DQ_DEPTH`` entries of descriptor and head segment, refill from the overflow list
   * - ``mmrx_rdpath``
     - 1
     - queue pop, chain walk, SRAM read, 3-entry output skid buffer
   * - ``mmrx_regs``
     - 1
     - configuration and status registers, 88 error counters, table window registers
   * - ``mmrx_apb``
     - 1
     - APB3 slave and the toggle handshake between ``pclk`` and ``clk``

Wrappers hold every kit cell and macro: ``mmrx_clock_gate`` (the scan-enabled clock gate),
``mmrx_sync`` (two-flop synchronizer), ``mmrx_reset_sync`` (reset synchronizer with its test
bypass), ``mmrx_buffer_ram`` (the eight buffer macros and their pin drivers) and
``mmrx_policer_ram`` (the two policer macros).

Merge receiver
--------------

The receiver registers the link port at the west edge. The valid flop runs free, and the data
register loads only with valid. The SMD word opens an mPacket, and its code selects the class and
checks the frame number and fragment count against the preemptable frame's state (idle, active
with frame number and next fragment count, or discarding the rest of a dropped frame). Express
frames always start from a fresh CRC. A continuation fragment restores the saved preemptable
context.

The CRC is a one-cycle loop: a 32-bit register updated by 1 to 4 bytes per word, built from
two-input XOR gates, since no three-input XOR is approved. A good frame leaves the register at
the FCS residue 0xDEBB20E3. A fragment that ends in its mCRC leaves a second constant residue,
because the mCRC differs from the FCS by the fixed pattern 0x0000FFFF. Comparing the register with
both constants tells the final fragment from the others without knowing in advance where the
frame ends. The context saved for the next fragment is the register value before the mCRC, which
follows from the received mCRC itself (its complement after undoing the pattern), so no second
CRC is computed.

The last four bytes of each mPacket are held back until the residue shows whether they are an
mCRC, which is stripped, or the FCS, which is kept. The receiver counts the frame's length over
the bytes it passes, cuts the frame at the byte that would make it 1,519 bytes long, and takes
the VL ID from bytes 4 and 5. It reports each start, end and drop of a frame as an event to the
staging unit and the tracker, at most one per cycle. Events raised in one cycle are queued in a fixed
order: those of the SMD word or frame word come first, and an abandon or reclaim drop of the
suspended preemptable frame comes last. An end event therefore always leaves with the frame's FCS
word, and a drop raised in the cycle of an express ``eop`` word follows it a cycle later.

A preemptable frame is suspended while no mPacket of its own is open on the link. The receiver
counts time-base ticks while it is suspended, except in a cycle with an SMD word at its input, drops
it at the ``ABANDON_TICKS``-th tick, and drops it at once while the tracker signals that free
segments are below ``RECLAIM_LEVEL``. Without this, a frame whose end system restarted would hold up
to 12 segments until the next reset, and eight such frames would leave too few segments for express
traffic.

The reset value of ``RECLAIM_LEVEL`` is 10. It must stay below the free segments that traffic at 1
Gb/s on all eight links leaves, so that such traffic never loses a suspended frame. About 110 of 128
segments are in use after eight 1,518-byte frames end together (Descriptor queue and overflow), and
with two links also holding a suspended fragment ``STATUS`` reads as few as 18 free in the testbench
(``test=reclaim_rate``). It must also cover what the links take while a reclaim returns its chains.
Each chain returns within a few tens of cycles, less than the 80 cycles in which a link at 1 Gb/s
fills a segment, so each of the eight links takes at most one new segment meanwhile, and one segment
is held back. Nine is therefore the least level that keeps every express frame, and 10 leaves one
segment for a return that comes late. With every link holding the first 1,420 bytes of a preempted
frame and then sending 1,518-byte express frames at 1 Gb/s, a sweep of the level in the testbench
kept every express frame from 6 up (``test=reclaim_need``), where ``STATUS`` reads as few as 9 free
at level 10.

Staging and the buffer layout
-----------------------------

The buffer has 1,024 lines of 16 bytes in 128 segments of 8 slots. Slot ``k`` of a frame lies in
segment ``k / 8`` of the frame's chain, in bank ``k[0]``, at row ``segment * 4 + k[2:1]``, so
consecutive slots alternate banks. Data line 0 of a frame is in slot 0, and data line ``d`` from 1
on is in slot ``d + 1``. Slot 1 of the head segment is kept for the frame's descriptor, which is
written there only when the descriptor queue is full (see the descriptor queue below). A frame of
1,518 bytes has 95 data lines and so uses 96 slots, which is exactly 12 segments. Every new
segment of a frame starts at a slot that is a multiple of 8, always on bank 0, so the write path
needs at most one new segment per cycle.

Each class of each link has a fill line and a byte offset. Fragments of a preemptable frame are
packed back to back, so a fragment may end and the next begin anywhere in a line, but every frame
starts at byte 0 of a new line. A completed line moves to the link's line request register, which
both classes share, and is written when the write path grants it. The last line of a frame carries
a byte mask and is marked last.

Write path and staging rate
---------------------------

Each bank grants one line per cycle to one of the links whose request is for that bank. A request
goes first while its link has another line ready behind it: a word parked in the side register, a
last line waiting to be flushed, or a full line of the open mPacket's class held in its fill line,
which the next word of that class moves. Among those, and otherwise among all requests, the bank
takes the link whose backlog is oldest. The links are kept in one order, the same for both banks, as
a register for each pair of links. After each cycle a link keeps its place while it asks and is not
served, or is served with another line ready behind it; then come the links that did not ask, then
those served with nothing behind them, each group in the order it had. Reset puts link 0 first. So a
link that has waited on one bank goes ahead of younger requests when its next line asks for the
other bank, and a link served and left idle goes to the back.

The plan named round robin on each bank, and the design had it up to release 1.5. With it, a link
could lose a line: in a schedule with single idle cycles between some words (the link contract asks
only for one word in two cycles or fewer), link 0 was the last of eight in the round robin on bank
0 and, for its next line, again on bank 1, so its preemptable last line was granted 11 cycles after
its end event, and a frame started or dropped at the earliest behind it was lost. The testbench
repeated both schedules that the staging model had found at the block's ports and lost link 0's
frame, with the staging unit's assertion that a start met the waiting last line (``make
staging-replay`` on the design of that release). With the present order both runs deliver every
frame. The order costs 28 registers and the pick logic; synthesis counts are in the run record
Staging rate bound.

The overflow descriptor line (see the descriptor queue
below) takes bank 1 only in a cycle in which no link asks for bank 1, so it never delays a frame's
line.

A completed line stays in its fill line until the next byte of its class or the frame's end
arrives, and only then moves to the request register, which both classes of a link share. If the
register is still busy, the completed line stays where it is and the bytes of the new word wait in
the side register. A further word that needs the register before it is granted overruns, and the
frame is dropped and counted as a staging overrun (counter code 9), so no line is overwritten. The
last line of a frame is flushed when the register is free and must have left the fill line before
the next frame of that class starts.

The time that a line may wait is therefore set by the words behind it, not by a fixed count. In
the middle of a frame a link completes a line at most every 8 cycles, and with the side register a
line may wait 9 cycles after its first cycle of request (10 cycles of request in all). Lines come
closer together at the end of an express frame. The FCS word reaches staging one cycle after the
``eop`` word, so the line that it moves can follow the one before by 7 cycles, the last line
follows straight behind, and a preempted frame resumed 8 idle cycles after the ``eop`` moves its
held line with its first word. The express frame's last data line, the line moved by the FCS word
and its last line must then all be granted before the second word of the resumed fragment, 20
cycles after the first of them is requested. Three waits of 7 cycles do not fit, so the 7-cycle
bound of plain round-robin is not enough, and neither was the earlier order, which served last
lines and lines asked for right after their link's previous grant first.

The last line of a frame has a deadline of its own, set by the next frame of its class. An SMD
word with ``rxN_err`` sent right after the gap gives that frame a start event 9 cycles and a drop
event 10 cycles after the end event of the frame before. A drop while the last line still waits
makes the tracker count the earlier frame lost under the drop's cause, and the dead context then
holds the line. The last line must therefore be granted at most 10 cycles after its frame's last
word. It is not served first, since no line waits behind it. The end event comes with the last
word (the FCS word) and starts the flush, so the receiver queues an abandon drop raised in the cycle
of the express ``eop`` word behind the end event. The drop only discards the suspended frame's own
bytes, so it has no deadline of this kind.

The bound was found with the staging model, which runs the receivers' word timing, the staging
control and both bank arbiters cycle by cycle as the RTL does, and ``make model`` runs its search.
The search covers a lock-step family of schedules: one link (7 or 3) sends the first fragment of a
preemptable frame (ending with a full line or 13 to 15 bytes into one), an express frame of 68 or
84 bytes and the rest of the preempted frame at the earliest, and the seven other links each send
one express or preemptable frame of 64 to 100 bytes, all starting in the same cycle, at each of 60
starting cycles. That is 71,040 schedules, with words every other cycle and 8 idle cycles between
mPackets.

.. list-table:: Staging search, lock-step family
   :header-rows: 1

   * - grant order
     - worst wait, bank 0
     - worst wait, bank 1
     - latest last line after its end event
     - schedules that lose a line
   * - last and just-granted lines first
     - 7 cycles
     - 9 cycles
     - 12 cycles
     - 320
   * - lines with another line ready behind them first, then round robin (release 1.5)
     - 7 cycles
     - 7 cycles
     - 10 cycles
     - 0
   * - lines with another line ready behind them first, then the oldest backlog (present)
     - 7 cycles
     - 7 cycles
     - 9 cycles
     - 0

The worst schedule for the earlier order is the testbench's staging run (``test=staging``): link 7
resumes its preempted frame after a 68-byte express frame while the seven other links end 65-byte
express frames together, and a line of link 7 waits behind their last lines on bank 1 until the
resumed fragment's second word overruns. On the current design the run delivers every frame and
the overrun counters stay at zero.

The round robin among waiting lines met the last line's deadline in this family with no cycle to
spare: in its worst case link 7's last express line was granted on bank 1 exactly 10 cycles after
the end event, and the staging drop run (``test=staging_drop``) repeats that schedule with an
erroneous SMD word right after the gap. The present order grants the family's latest last line 9
cycles after its end event. Every frame of the staging drop run arrives and link 7 counts one rx
error.

Outside the family, with single idle cycles between some words, the round robin loses lines (see
the write path above). The wider search (``make model-staging-search``, one million random
schedules of free links and 96 hill climbs towards each loss) found such losses in 7 of its 96
climbs under the round robin and none under the present order, whose least slack is 7 cycles to an
overrun, 0 cycles to a start and 1 cycle to a drop behind a last line. ``make staging-replay`` runs
five of these schedules at the block's ports, four that lost a frame under the round robin and the
tightest start of the present order, and all deliver every frame.

The model leaves out data values and CRCs (words carry only byte counts), receiver errors and
every drop, the tracker (the free list is never empty, no context is dead and nothing is killed),
the overflow descriptor line, the descriptor queue and the policer. Words within an mPacket come
at the contract's limit.

The property checker (``make staging-proof``) takes the RTL of the eight receivers, the eight
staging units and the write path with every link port free within the link contract, receiver errors
and drops included. It checks that no word overruns a waiting line and that no start or drop of a
class meets the last line of the class's previous frame still waiting. For a drop, that line waits
while its flush is pending or while it is in the request register. A parked word without a pending
flush belongs to the frame being dropped, which discards it as intended. Data words, codes, CRC
results, the oversize cut and the abandon timer are free in every cycle, which only adds behaviour.
The tracker is reduced to its dead flags for receiver drops, kills are free, the free list is never
empty, and each clock gate is taken as an enable of the registers behind it. The checker proves the
bound with two links active and the other six idle.

For all eight links the run is split at the receivers' outputs, which do not depend on grants. The
checker proves on one receiver under the link contract that its outputs keep these rules:

* a word carries 1 to 4 bytes, and words come at least 2 cycles apart, except the frame's last four
  bytes one cycle after the ``eop`` word;
* after that pair, after a word of fewer than 4 bytes, and between words of different classes, the
  next word comes at least 11 cycles later;
* a word belongs to an open frame of its class, which a start opens and an end or drop closes, and
  a drop only ends an open frame;
* a start comes with its class closed, at least 9 cycles after the link's last word of either class
  and at least 8 cycles after the link's previous start, and a preemptable frame never starts while
  an express frame is open;
* an end comes in the cycle of its frame's last word, after at least 16 words.

The split run holds the eight staging units and the write path with each receiver replaced by free
outputs that keep these rules, so it has every behaviour of the whole run. The minimum of 16 words
is needed: with the runt check also free, a drop meets a waiting last line 19 cycles after reset. By
k-induction the split run proves the bound with three links active, with lemmas that it proves
first on all eight links and then assumes: the slots and classes of each staging unit agree with
its rules, an urgent request waits at most 7 cycles, because each grant ahead of it moved its
bank's last winner towards it, and a parked word or a flush waits no longer than the urgent waits of
the lines ahead of it allow. That was so under the round robin. Under the present order the lemma
states that an urgent request loses only to older urgent requests and that no link becomes older
than it while it waits, but the 7-cycle bound is not proven, since a link served while waiting
keeps its place and may pass the same request again. The lemma task does not close, and the
three-link proof passes only on its unproven lemmas. Split at the request interface, the write path
with eight free links keeps the 7-cycle bound exactly when each link that keeps its place after an
urgent grant on a bank asks urgently there again no sooner than 8 cycles later, and one staging
unit with free grants does not keep that (run record Staging rate bound, sections Property checker
after the age order and Arbiter bound in two parts).

The receiver's event order was set by a counterexample for eight links. In the lock-step schedule in
which link 7 sends the first 48 bytes of a preemptable frame and a 68-byte express frame, and the
seven other links start 64-byte express frames together 85 cycles into the run, link 7's last
express line waits on bank 1 behind one line of each other link. When link 7's preempted frame was
abandoned at its express ``eop`` word and the receiver queued that drop ahead of the end event, the
flush started a cycle late, the line was granted 11 cycles after the FCS word, and a next express
frame started and dropped at the earliest lost the express frame. With the end event a cycle late
in this way, the staging model loses a line in 1,360 of its 71,040 lock-step schedules, against
none with the end event in its usual cycle. With the drop queued behind the end event, the split
run held to that schedule loses no line, and one real receiver no longer reaches an end a cycle
after its last word. The testbench's late end run (``test=late_end``) repeats the schedule at the
block's ports, with a tick every cycle and ``ABANDON_TICKS`` set so that the drop meets the express
``eop`` word. Before the change the express frame was lost there and counted as an rx error, and
now every frame arrives, as with the drop a cycle later (``test=abandon_after_end``). The two-link proof on the changed receivers and the three-link split proof under
the narrowed rule still pass. With all eight links the bound is not proven. Under the round robin it was false when words have
idle cycles between them: a schedule in which six links leave single idle cycles between some words
granted link 0's preemptable last line 11 cycles after its end event
(``tests/cases/staging_word_gaps.json``), and at the block's ports link 0's frame was lost. The
present order delivers it, and no schedule found so far loses a line under it.

The bound also does not split into rules about single links at the write path. A last line waits behind every urgent
line of its bank, and one link can take two grants on one bank in consecutive cycles, so a proof of
the write path against rules of single links must allow such a pair during any last line's wait,
for which the bound leaves no room. The runs leave out the tracker's own drops (a dropped chain
waits in a splice record for its retire, and a frame can end while the previous frame of its
context still holds its closing record) and an empty free list, which stalls bank 0 at each
refused line.

Directed testbench runs take these three cases, each with the fabric draining a backlog on the
overflow list or stopped (``make sim-directed``). In the splice wait run (``test=splice_wait``) the
splice of link 7's dropped express frame waits 31 cycles behind the retires of the 15 other
contexts. The chain waits in the context's splice record (section Tracker), so the first line of
the next frame is granted 12 cycles after its start event and every frame is delivered. The splice
owed run (``test=splice_owed``) drops that next frame by ``rxN_err`` after its first segment while
the first splice still waits, and the frame after it is delivered. The close overrun run
(``test=close_overrun``) holds a closing record for 31 cycles, and the next frame of the context
ends 9 cycles after its commit. The splice commit run (``test=splice_commit``) drops the next
frame with one segment while that closing record still waits, so the splice is retired first and
the commit 8 cycles later, and the 64-byte frame after the drop ends 25 cycles after the commit.
The no-buffer run (``test=nobuf_stall``) refuses 21 frames on
bank 0 around the lines of a frame that holds the last segment, and that frame's lines wait no
longer than in the lock-step schedules. Every directed run passes, and the no-buffer run counts
each refused frame once as no buffer. The schedules and their limits are recorded in the runs folder
(Staging rate bound).

A line whose slot is a multiple of 8 takes the head of the free list as its segment. The tracker
links it behind the frame's previous segment, or makes it the frame's head for slot 0. The write
register of each bank drives its four macros in the next cycle, each macro holding 4 bytes of the
line with its own byte mask.

Tracker
-------

The link table holds, for every segment, the next segment of its chain. The free list is a chain
through the same table with a head, a tail and a count, so a whole frame is returned in one cycle
by linking the free list's tail to the frame's head. The free list never gives out its last
segment. A spliced chain therefore always sits behind at least one other segment, and a write of
the dropped frame that is still in a bank's write register lands before any part of the chain can
be given out again.

There are 16 contexts, one per link and class. Each has an open record (head segment, current
segment, dead flag), a splice record and a closing record. When the receiver reports a good end,
the tracker asks the policer for a verdict. When the last line is granted, the frame moves to the
closing record, and the open record is free for the next frame of the same context, whose start
can come 10 cycles after the ``eop``, before the policer has answered. Commits and refusals work from the
closing record, one per cycle.

A drop from the receiver, a missing segment or an overrun marks the context dead until its next
start, so no later bytes of that frame are stored. If the frame holds segments, their head and tail
move in the same cycle from the open record to the context's splice record, and a splice of that
chain back to the free list is queued. The open record is then empty, and the next frame of the
context takes its first segment as a new chain as soon as it starts. Splices and commits are
retired one per cycle in context order, and a splice also waits out every release and every cycle
in which the overflow descriptor line is held for bank 1. In the splice wait run a splice waits 31
cycles behind the other 15 contexts, during which the context's next frame starts and takes its
first line. The splice record does not change until its splice is retired. When a context's
splice and the commit of its previous frame wait at once, the splice is retired first and the
commit in the context's next turn. In the splice commit run (``test=splice_commit``) the commit
so waits 35 cycles, and the next 64-byte frame ends 25 cycles after it.

A context has one splice record. If its next frame is also dropped with segments while the first
splice still waits, the second chain stays in the open record, and the context takes no grant,
even after a start, until the first splice is retired. In that cycle the second chain moves to the
splice record, and the context takes grants again unless it is dead. No chain is dropped or
overwritten, so every segment returns to the free list. A frame of the context whose lines wait
for longer than their allowance in that time is lost as a staging overrun (code 9). In the splice
owed run the second chain waits 6 cycles, and the next frame starts 37 cycles after it has moved.

The read path returns a delivered frame's chain by a release, which takes the link table's write
port ahead of any splice.

Descriptor queue and overflow
-----------------------------

Commits enter the descriptor queue (``DQ_DEPTH`` entries, 32 planned and 16 to 48 accepted). The
queue alone cannot hold line rate: after eight 1,518-byte frames end together, eight 64-byte
frames arrive every 52.5 cycles while one long frame takes 95 cycles to read, so about 40
descriptors wait after 210 cycles although only about 110 of 128 segments are in use. A frame
committed while the queue is full, or while earlier frames are waiting, is therefore appended to
an overflow list instead: its descriptor and tail segment are written to slot 1 of its head
segment, and its head is linked behind the tail segment of the frame before it, whose link entry
is otherwise unused. The queue refills from the list in order, reading one descriptor line per
frame on bank 1 while the read path uses bank 0. Since every stored frame is either in the queue
or on the list, the buffer itself, not the queue, limits how many frames wait, and a full queue
never drops a frame.

Read path
---------

The read path pops the queue, walks the frame's chain through the link table one segment ahead
of its reads, and reads one line per cycle. Read data follows the falling edge of the cycle after
the address and is registered at the next rising edge. The lines enter a 3-entry skid buffer, and
``fab_ready`` acts only on the skid buffer, so the fabric's input delay meets only its flops.
A read is issued only while the skid buffer has room for every read in flight. After the last
read of a frame, its chain is returned to the free list.

Policer
-------

Each VL has a 64-bit entry (see the mmrx interface) split over the two policer macros, P0 with
bits 31:0 and P1 with bits 63:32. Frame requests from the tracker, scrubber visits and table
commands enter one pipeline, one per cycle. In cycle 0 the index is presented to both macros'
read port. The data follows the falling edge and is registered at the end of cycle 1. In cycle 2
the credit is computed, the verdict is given and the entry is written back through the write
port. A request whose index matches one in cycle 1 or 2 takes that request's new state instead of
the macro's, so back-to-back frames on one VL see each other's updates.

The credit arithmetic keeps the account in units of 1/256 frame. One unit is earned every 2^k
ticks for a BAG of 2^k ms, because a millisecond is 256 ticks, so ``units = (now - stamp) >> k``
needs only a shift. Advancing the stamp by ``units << k`` rather than setting it to ``now`` keeps
the remainder of the elapsed time for the next visit. Setting it to ``now`` would lose up to
2^k - 1 ticks at every scrubber visit, and with exact-BAG traffic and a cap just above one frame
every third conforming frame would then be refused.

The time base is a 32-bit fractional divider. With the default increment of 14,096,386 it ticks
every 304.7 cycles, which is 256 ticks per millisecond at 78 MHz within 3 ppm. The scrubber
visits one entry per tick, so every enabled entry is credited at least every 2 ms, and an idle VL
can never see a stamp older than the 24-bit wrap of 65.5 s.

After every core reset the policer writes all 512 entries to zero, one per cycle, because the
macros hold random data at power-up and stale stamps after a reset, against a time base that
restarts from zero.

Model checking
--------------

The merge reassembly rules and the policer pipeline were model-checked in Murphi before their RTL,
and ``make model`` runs both models with the reference model's self-test (outside CI, about 2.5
minutes on two threads) and the staging search of the write path section (about 4 minutes for each
grant order on four threads).

The merge model holds one link with both classes, staging, the tracker's open and closing records,
a free list of three segments with one held back, a queue of depth one with its overflow list, and
the read path. It checks that every segment is in exactly one place, that every line read belongs
to its frame, that frames leave in commit order, and that the buffer can always drain. It leaves
out link words, CRC values, counters and cycle timing, so any step may come in any order. It found
four places where the rules first written lose a frame or a line, and the design follows the
decisions taken there:

* A frame moves to its context's closing record at its end event, not at its last line's grant,
  and grants of that class go to the closing record until its last line is written. Otherwise the
  next frame's start, 10 cycles after the ``eop``, clears a frame whose lines still wait for a
  bank.
* A pending last line survives the next frame's start. Otherwise the buffer cannot drain.
* A drop discards only the lines of the open frame, which the line request marks, and never those
  of a frame that has already ended.
* When the last line of an ended frame needs a segment and none is free, the ended frame is
  dropped and its pending line discarded.

The policer model runs the read-modify-write pipeline cycle by cycle for two entries, a 3-bit time
base and both forwarding paths, and checks that every request sees the entry left by all earlier
requests and that every enabled account equals that of an entry credited on every tick. It found
that a table write which kept the stamp credited the ticks spent at the old cap once the cap was
raised, so a write now credits the entry under its old settings first. The first SMD-C of a frame
carries fragment count 0, as 802.3br numbers it. Each counterexample is a case file under
tests/cases/ that the reference model checks.

The models were each seen to fail on broken copies (a segment leak, commits out of order, no
held-back segment, a drop that keeps the fill line, and each forwarding path removed). A merge
model with four segments took 15 minutes and is not part of ``make model``.

Latency budget
--------------

From the cycle in which a frame's last word is at its link port (cycle 0) to the cycle in which
its descriptor is at the fabric port, without contention:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - input register, CRC update over the last word
   * - 2
     - residue compare, end event, last bytes to staging
   * - 3
     - last line granted, policer request issued
   * - 4
     - policer data registered
   * - 5
     - verdict and commit into the descriptor queue
   * - 6
     - queue pop
   * - 7
     - SRAM address
   * - 8
     - SRAM data registered
   * - 9
     - output register, ``fab_valid`` and ``fab_sop``

This is 9 cycles against the limit of 11. The policer request is issued at the end event, and the
last line write overlaps it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 12.8 ns
     - every unit but the APB slave, all ten macros
   * - ``pclk``
     - 25.0 ns
     - the APB slave and its half of the handshake

The clocks are asynchronous. Each reset is asserted asynchronously and released through a
two-flop synchronizer in its own domain, and clears only the flops of that domain. ``rst_n`` is
also synchronized into ``pclk``, where a further two-flop synchronizer gives the APB half its view
of the core (core up). In test mode a 2:1 mux bypasses each reset synchronizer so that the resets
are controllable.

The APB slave captures an access in ``pclk`` and toggles a request flop, which the core half
synchronizes. The core half performs the access once initialization has ended, holds the read
data and error flag, and toggles an acknowledge, which the APB half synchronizes and registers
once more before it ends the access. The held address, data and read data cross as qualified
data, stable while the toggle that qualifies them is synchronized. The crossings are bounded by
one core period.

Neither half is cleared by the other domain's reset, because flops that are out of reset would
read such a clear as data at any point of their cycle: a ``presetn`` seen between the clears of
the request and acknowledge flops would run the last access again, and a ``rst_n`` seen by the
ready flag and not by the error flag would end an access with OKAY. Instead each half holds itself
idle on a synchronized view of the other:

* The core half synchronizes core up as APB up, which is low while the APB half is in reset or
  sees the core in reset, and from the core half's own reset until it sees core up high. While
  APB up is low, the core half issues no request and takes the request toggle as answered, so no
  access runs twice. A request is registered once more behind the toggle's synchronizer and is
  passed on only while APB up is high, so a toggle change made by ``presetn`` itself always meets
  APB up low.
* The APB half synchronizes APB up back, and starts an access only while core up and that view
  are high and the toggles agree.
* When core up falls while an access waits, the access ends with an error. An acknowledge is acted
  on a cycle after it is synchronized, so an acknowledge made by the core's reset itself always
  meets core up low.

After a core reset, core up falls within three ``pclk`` cycles and stays low for at least one
``pclk`` period, and APB up follows it, so a request toggle left from before the reset is taken as
answered during the initialization of 512 core cycles, in which the core half issues no request.
The core half catches that low pulse only while ``pclk`` is slower than ``clk``, as at 40 MHz
against 78 MHz.

Clock gating has two levels. Each link's receiver and staging unit, and each other unit, has a
unit gate near the root of its subtree, enabled only while the unit has work. Within a unit, wide
register groups that load together sit behind leaf gates. Only the link valid flops, the
synchronizers, the time base and the reset logic run free.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - clocks
     - case analysis
   * - ``func``
     - constraints/func.sdc
     - ``clk`` 12.8 ns, ``pclk`` 25 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - constraints/shift.sdc
     - ``clk`` and ``pclk`` 50 ns
     - ``scan_en`` 1, ``test_mode`` 1, ``rst_n`` and ``presetn`` 1

Every flop is a positive-edge scan flop, and every clock gate is the scan-enabled gate with its
test enable on ``scan_en``. Flops are swapped for their scan twins after the floorplan and
stitched by location after the first global placement, in nine chains: eight on ``clk`` and one
on ``pclk``. No chain crosses a domain, because latches, and so lockup latches, are not approved,
and no chain ends on a synchronizer's first stage.

Floorplan
---------

::

   north
   +-------------------+-------+-------+---------------------+
   | rx0 + stage0      |  A0   |  B0   | read path, queue,   |
   | rx1 + stage1      |  A1   |  B1   | tracker             |
   |  ...              |  A2   |  B2   | skid buffer ==> fab_* (east)
   | rx6 + stage6      |  A3   |  B3   |                     |
   | rx7 + stage7      | write |       |  P0  P1  policer    |
   +-------------------+-------+-------+---------------------+
   south: APB, scan, clk (middle), pclk, resets

Each bank is a column of four macros in R0 orientation, bank 0 (A0 to A3) west of bank 1 (B0 to
B3). Write pins face the channels below each macro and read data the channels above, so the
horizontal channels carry writes in from the west and reads out to the east. Every macro keeps
placeable rows on all four sides for its pin drivers. The policer macros sit at the south of the
east region beside the policer. Link pins are on the west edge in link order with link 0 at the
north end, the fabric port on the east edge, and APB, scan, clocks and resets on the south edge
with ``clk`` at the middle. Signal pins are on met2 (south) and met3 (west and east). Signals are
routed on met1 to met4, and the power grid uses met1 followpins, met4 straps and met5 straps, which
are the block's power pins and meet the chip grid.

The macro pins' Liberty sets a transition limit of 0.04 ns on every address and mask pin, which
one register driving a whole column cannot meet. Each such pin therefore has its own clkinv_8
placed within 20 um, and each used data output its own buffer beside the macro, all instantiated
in the memory wrappers and placed by script. Every SRAM input pin is held to 0.25 ns, as derived
under sizes and margins below.

Sizes and margins
-----------------

Outline. The core area is the area of standard cells, taps and macros divided by the utilization
of 46%, at a width-to-height ratio of 1.6. The ten macros are 683.1 x 416.54 um each, 2.845 mm2
in all. With the plan's 0.55 mm2 of cells and 0.07 mm2 of taps, 3.47 mm2 are placed, and the core
is 7.53 mm2, or about 3,470 x 2,170 um. The outline used is derived from the first placement's cell area, with the
clock tree and repair growth allowed for, and the die adds a margin of 20 um. The figures are
recorded with the run that made them.

Cell count. Synthesis gives 59,230 cells (11,739 registers and 624 clock gates) at a queue depth
of 16, the accepted depth nearest the planned 37,000 cells, so the planned size is corrected to the
synthesized count. The tracker's link table with its three read ports and the 88 error counters
are most of the difference. At RTL freeze the routed design holds 681,509 um2 of standard cells,
81,419 um2 of taps and 2,845,385 um2 of macros, 46.3% of a core of 3,530 x 2,209 um, and the die
is 3,571 x 2,252 um. The write path's later grant order change
raises the synthesized count to 59,684 cells with the same registers and clock gates, and the
tracker's splice records raise it to 60,078 cells with 11,979 registers and 640 clock gates. With
the receiver's event order of release 1.4, synthesis maps the design to 59,720 cells with the same
registers and clock gates. The
layout figures above and the clock tree below are those of the routed design before the splice
records.

Segments. A frame holds at most 12 segments (1,518 bytes in 96 slots), and the 1,519-byte cut
keeps a jabbering link to that. The free list holds one segment back, so 127 segments can hold
frames.

SRAM timing. The SRAM view is characterized at the typical corner only, with input slews up to
0.04 ns, so every SRAM setup, hold and output delay figure at ss and ff is an estimate on that
view, and the constraints give the macros twice the derate of the cells for it. No approved cell
reaches 0.04 ns at a pin. At ss a clkinv_8 that drives the pin's 6.9 fF and 20 um of met1 (3.4 fF)
gives 0.03 ns from a sharp input, and at most 0.234 ns rising and 0.214 ns falling from an input at
the design limit of 1.5 ns (Liberty tables). Every SRAM input pin is therefore held to 0.25 ns,
which leaves 0.016 ns for the wire and covers the clock pins as well. The data, chip select and
write enable pins have no placed driver, and repair meets the same limit with buffers. On extracted
wires the timer reads the pin about a third slower than the inverter's output: in release 1.0 an
inverter input of 1.45 ns gave 0.216 ns at the output and 0.288 ns at the pin, and one of 1.10 ns
gave 0.218 ns at the pin. The 0.25 ns limit thus needs an inverter input under about 1.25 ns, so
after routing every net is held to 75% of the design limit (1.125 ns) on wires extracted with the
slow corner's rules, while the SRAM pins keep their own limit. A slew
limit in the constraints can name only the design, ports and clocks, so the layout flow reads a
copy of the SRAM view with this limit on every input pin. Sign-off reads the kit's view and holds
the address and mask pins, which are listed as macro pins, to the design limit of 1.5 ns. The
measured slews are therefore estimates too, and are recorded with the run that made them.

Power. Static drop is at most 3% per rail with 6 mW per SRAM macro. Full-load power is the
average over the workload test's traffic, between the bench's marks ``traffic_start_ns`` and
``traffic_end_ns``, and idle power the average over the idle test's quiet period, between
``idle_start_ns`` and ``idle_end_ns``. Reset and programming fall outside both.

Clock tree
----------

The ``clk`` tree carries the clock from the pin at the middle of the south edge to 11,739
registers and the twenty macro clock pins. The registers lie in two clusters: the receivers,
staging and write path west of the macro columns (about 7,300 registers within 1,100 x 1,300 um,
centred near x = 550 um, y = 950 um), and the tracker, queue, read path, registers and policer
east of them (about 4,200 registers within 600 x 1,600 um, centred near x = 2,650 um,
y = 800 um). The pin is 2.2 mm (Manhattan) from the west centre and 1.7 mm from the east centre,
and the farthest register is 3.4 mm from it, so distance, and not fan-out alone, sets the
insertion delay.

The planned tree has one root buffer at the pin, a trunk north to a centre tap, one buffer at the
tap for each cluster, a branch to each cluster's centre, two levels of four within the cluster, a
unit gate copy at each tap of the cluster tree and leaf gate copies beside their registers. A unit
gate copy drives at most eight leaf gate copies within 400 um of wire, and a leaf gate copy at
most twelve registers. Registers behind fewer gates take a clkbuf_4 for each missing gate, and the
macro clock pins are treated in the same way, so that every sink sits as many stages below the
pin. The table gives each stage at ss from the Liberty of the slow corner, with the input slew
carried from the stage before, at the loads of the plan.

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - load
     - delay at ss
   * - root buffer at the pin
     - clkbuf_8
     - 20 fF
     - 0.24 ns
   * - trunk to the centre tap, 950 um on met4
     - clkbuf_8
     - 130 fF
     - 0.46 ns
   * - one buffer at the tap for each branch
     - clkbuf_8
     - 20 fF
     - 0.36 ns
   * - branch to the cluster centre, up to 1,250 um
     - clkbuf_8
     - 160 fF
     - 0.52 ns
   * - two levels of the cluster tree
     - clkbuf_8
     - 60 to 80 fF
     - 0.89 ns
   * - unit gate copy
     - sdlclkp_4
     - 40 fF
     - 0.47 ns
   * - leaf gate copy
     - sdlclkp_4
     - 25 fF
     - 0.43 ns
   * - register clock pin
     -
     -
     - 0.05 ns
   * - total at placement
     -
     -
     - 3.42 ns

The routed tree of the first full pass came out 0.4 ns later than its placement estimate, so the
planned tree reaches 3.8 ns after routing. The loads of the table are also lower than the clusters
give. Four quadrant centres of the west cluster need at least 1,750 um of wire (243 fF), the
second level at least 875 um and twenty gate clock pins (194 fF), since a unit gate copy serves at
most 96 registers and the west cluster needs at least 77 of them, a unit gate copy 84 fF and a
leaf gate copy 52 fF. At those loads the tree takes 4.6 ns at placement. The limit of 3.5 ns at
ss is therefore out of reach for a tree from one south-edge pin through two gate levels on this
floorplan. It would take a clock pin for each cluster (about 1.3 ns less) and one gate level with
each unit enable folded into its leaf enables (about 0.5 ns less), which change the ports and the
RTL after freeze. At tt the same tree takes 2.4 to 2.6 ns. Trees built to this plan are recorded
in the runs folder (Designed clk tree attempts), and the limit is listed as pending.

Skew follows the stage delays across corners. With a common trunk and little wire delay, a spread
of 0.4 ns at ss falls to about 0.16 ns at ff. Routing spreads the arrivals that the tree stage
balanced on placement estimates, so after detailed routing the flow extracts the wires and pads
each branch whose sinks all arrive at least 0.25 ns before the latest sink with clkbuf_2 cells,
and routes only the nets that this touches.

At tt a leaf gate copy reaches the 150 ps slew limit at clock pins at about 47 fF, so a leaf
stays under 45 fF. The macros' clock pins sit on two edges of each macro, about 1,030 um apart,
away from every cluster, and their wire has no row in the budget. Their figures rest on the
typical-only macro view and are estimates.

Clock trees as built. The ``clk`` tree is built by the tree builder through the unit and leaf
gates, after every gate whose registers span more than 1,000 um gets a copy for each local group.
The builder leaves chains of single buffers where a branch has one sink cluster, and each buffer
of such a chain is taken out where its driver then reaches the buffer's loads within 1,000 um
(leaf buffers and buffers behind gates stay). Its root buffer stands beside the pin, its top four levels carry double width and spacing, and
each macro clock pin hangs on a branch of clkbuf_8 cells padded towards the registers' mean
arrival. The ``pclk`` tree is the flow's own: sdlclkp_4 gates, each copied so that it drives at
most 12 loads within 250 um, buffer stages for registers behind fewer gates, and levels split
from the top down with a root buffer at the pin. Its 88 gates and registers are pulled after global
placement into a strip along the south edge, from the pin to 1,200 um east of it and below the
buffer macros, because the placer otherwise moves the write data registers towards their ``clk``
readers, 700 um north, and the branch to them took 3.5 ns at ss. A last pass at placement pads early branches of
both trees with clkbuf_2 cells in steps of 0.25 ns, and the pass after routing does the same for
``clk`` on wires extracted with the slow corner's rules. The builder's result moves by more than a
nanosecond with small changes of placement, and the trees that it builds here miss the budget
above at ss by about 3.5 ns.

Frozen layout and ECO
---------------------

The layout of release 1.6 is the frozen design. ``rtl/`` and ``flow/`` hold its RTL and flow, and
``make`` rebuilds its routed database in ``build/flow``. The repairs made since then (the APB
handshake, the reset value of ``RECLAIM_LEVEL`` and the staging assertion) go in as an ECO on that
database. ``eco/rtl.patch`` turns a copy of ``rtl/`` into the delivered RTL (``build/eco/rtl``),
which the testbench, the proofs and the ECO's sign-off configuration read.

The ECO synthesizes the delivered RTL with the frozen design's synthesis and compares that netlist
with the frozen routed netlist (``eco/logic_patch.py``). Every register and clock gate enable of
the APB slave takes its cone from the delivered netlist. A cell of the cone that the frozen
netlist already holds with the same inputs, seen through buffers, is reused, and a frozen driver
of the same cell type that feeds only its register is rewired in place, so that its buffers stay.
The register file reads the request through a frozen net that also feeds ``req_done``, and that
net is redriven with the request's new function. A new register takes the clock net and scan
enable of a frozen register of the same clock and joins its scan chain right behind it, and a
removed register leaves its chain. A synchronizer's first stage is never left at the head of a
chain. The two reclaim level registers whose reset value changed take the scan twin of the other
flop type in place.

``eco/logic.tcl`` applies these edits to the routed database ahead of its fill, removes the cells
that they leave without a load, places only the new cells, routes only the touched nets, and lets
the timing repair change only what the patch touched. The frozen flow's stages for hold in shift
mode, antenna diodes and the finish follow. The ECO's sign-off configuration
(``signoff/mmrx-eco.toml``) has the same limits and a frozen table that holds the ports, pins,
outline, placement and clock tree of release 1.6, except the cells that the patch adds or removes.
