Staging rate bound
==================

The specification counted up to 14 cycles of bank wait under the write path's grant order (last
lines and lines asked for right after their link's previous grant first) against a 10-cycle
allowance, and no run had shown whether the link contract allows such a wait. The staging model
(``model/staging.py``) was written to settle it: the receivers' word timing, the staging control
and both bank arbiters, cycle by cycle as in the RTL, over a lock-step family of 71,040 schedules
(see the specification, Write path and staging rate).

Cause
-----

The allowance is not a fixed 10 cycles. At the end of an express frame the FCS word reaches
staging one cycle after the ``eop`` word, so three lines of one link (the last data line, the line
moved by the FCS word and the last line) follow each other within 8 cycles, and a preempted frame
resumed 8 idle cycles later moves its held line with its first word. All three must be granted
within 20 cycles of the first request. Under the frozen order the search found 128 schedules that
lose a line. In the one that the testbench run repeats, the seven other links end 65-byte express frames together, their last
lines take bank 1 ahead of the line of link 7, which waits 9 cycles, and the resumed fragment's
second word overruns::

  grant order last-first: 71040 schedules
  worst wait: bank 0 7 cycles, bank 1 9 cycles
  schedules that lose a line: 128
    [3, 45, 68, "E", 65, 89]: {"cycle": 133, "link": 3, "class": "preemptable", "kind": "overrun"}

The same schedule as a testbench run (``test=staging``) on the frozen RTL loses the frame::

  pending: link 7 preemptable frame 7 of 84 bytes, 0 more behind it
  BENCH FAIL 1 frames not delivered (test staging, step traffic, cycle 2857)

Fix
---

Each stage now tells the write path when another line of its link is ready behind its request (a
parked word, a last line to flush, or a full line of the open class), and such requests go first on
their bank, in place of last and just-granted lines. The flag is built from registers of the stage
and one new flop per link for the class of the open mPacket, and the write path drops its register
of last cycle's grants.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen order
     - lines ready behind first
   * - lock-step schedules that lose a line (of 71,040)
     - 128
     - 0
   * - worst bank wait in those schedules, bank 0 / bank 1
     - 7 / 9 cycles
     - 7 / 7 cycles
   * - ``test=staging``
     - frame lost
     - pass
   * - ``test=saturate``, ``fabric_lines_per_cycle`` (simulator, seed 1)
     - not run here
     - 0.986, pass
   * - ``test=preempt`` with the staging schedule at its end
     - not run here
     - pass
   * - synthesized cells (``make synth``, registers, clock gates)
     - 59,230 (11,739, 624)
     - 59,684 (11,739, 624)
   * - synthesis estimate of setup slack at 12.8 ns
     - 0.16 ns
     - 0.30 ns

Synthesis of the frozen RTL ran on a clean export of commit d2ef01c, and of the fix on the
working tree of the fix's commit.

Unchecked
---------

The search covers the lock-step family only, with words every other cycle and no receiver errors,
drops, kills or empty free list, so the bound of the new order is not proven for every schedule
that the link contract allows, and the pending list keeps the row with that reason. The plain
round-robin order was tried only on a smaller grid during the search and is not part of the
figures. Coverage, mutants, gate-level simulation, equivalence and layout were not run on the
changed RTL.

Property checker
----------------

A run on the RTL was set up to show the bound for every schedule that the link contract allows,
with SymbiYosys and ABC's IC3 engine (``make staging-proof``, files
``tests/cases/staging_rate.sv``, ``staging_rate_rules.sv`` and ``staging_rate.sby``). It holds the
eight receivers, the eight staging units and the write path as written, and checks three
conditions on every link and class: no word overruns a waiting line (the condition behind counter
code 9), no start of a frame meets the last line of the class's previous frame still in its fill
line or parked, and no receiver drop of a class meets that last line still waiting anywhere in
the stage. The third condition is new. An SMD word with ``rxN_err`` right after the gap gives the
next frame a start and a drop event 9 and 10 cycles after the end event of the frame before, and
the tracker counts that frame lost if its last line has not been granted by then.

.. list-table::
   :header-rows: 1

   * - input or unit
     - in the run
     - why it is sound
   * - link ports
     - free, with at most one word in two cycles, 8 idle cycles after ``eop``, words only from
       ``sop`` to ``eop`` and no ``sop`` inside an open mPacket
     - exactly the link contract
   * - data words, SMD and count codes, CRC results, oversize cut, abandon timer
     - free in every cycle (cut points on ``in_data``, ``fcs_good``, ``mcrc_good``,
       ``over_head``, ``over_end``, ``abandon_due``)
     - adds behaviour only; the runt check keeps its length count in the eight-link run, because
       frames under 64 bytes never end as frames
   * - ``core_ready``, ``tick``, ``abandon_ticks``, ``reclaim``
     - free, ``core_ready`` rising once
     - the initialization pass ends once per reset
   * - kills, overflow descriptor line
     - free
     - a kill only discards lines, and the overflow line takes bank 1 only when no link asks
   * - tracker dead flags
     - set by a receiver drop, cleared by a start
     - the tracker's flag for receiver drops; its own drops are left out (below)
   * - free list
     - never empty
     - left out (below)
   * - clock gates
     - a register behind gates loads when all its gate enables are high in that cycle
       (``tests/cases/clock_gate_enable.py`` rewrites the netlist)
     - the cycle model of an integrated clock gate
   * - reset
     - in the first cycle only
     - a later core reset returns these units to the same state

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``burst``: words in consecutive cycles, bounded run
     - FAIL, a staging overrun 13 cycles after reset (as it must)
   * - ``two_links``: links 2 to 7 idle, runt check also free, IC3
     - PASS, proved, 107 s
   * - ``prove``: all eight links, IC3
     - no answer: 43 minutes with the three conditions as separate outputs, and 63 minutes by hand
       on the same model with them as one output and ABC's localization (``orpos; pdr -t``), still
       at frame 13; the same with signal correspondence and CTG handling (``&scorr; pdr -t -c``)
       for 11 minutes and ABC's ``dprove`` also gave none
   * - three links, IC3 with localization
     - no answer after 10 minutes
   * - four links, IC3
     - no answer after 30 minutes
   * - all eight links, bounded run from reset
     - no condition fails within 23 cycles (stopped after 11 minutes, which is too short for a
       frame of 64 bytes to end)

The first form of the run kept the latch model of the clock gate and a clock that toggles at every
checker step, as the mutant proofs do. That doubles the steps and the registers, and even two
links were not proved in 15 minutes. With the gates rewritten as enables the design has about 800
registers after the checker's own reductions, and two links are proved in under two minutes. Why
eight links do not converge is not known for certain. The bound rests on how many requests of all
links can go ahead of a waiting line, and IC3's clauses over single registers express such a
count poorly. A cover run with the runt check also free reached a last line's grant 6 cycles and a
parked word 22 cycles after reset, so the assumptions leave those cases open. It was not repeated
with the runt check kept, because frames of 64 bytes made it too slow.

Last line after the next frame's drop
-------------------------------------

The staging model now counts a last line granted more than 10 cycles after its frame's end event as
lost, as the property run does. Over the lock-step family (``make model-staging``, 17.5 minutes
with two threads):

.. list-table::
   :header-rows: 1

   * - figure
     - frozen order
     - lines ready behind first
   * - schedules that lose a line (of 71,040)
     - 320 (128 overruns, the rest last lines)
     - 0
   * - latest last line after its end event (limit 10 cycles)
     - 12 cycles
     - 10 cycles

The current order meets the limit with no cycle to spare: in schedule ``[7, 48, 68, "E", 64,
84]`` link 7's last express line is granted on bank 1 exactly 10 cycles after the end event,
behind the bank 1 lines of the seven other links, two of them urgent. ``test=staging_drop`` runs that schedule
with an express mPacket whose SMD word carries ``rxN_err`` straight after the gap, and the bench
passes: every frame arrives and link 7 counts one rx error. A random search and a hill climb over
other schedules (per-link offsets, lengths, frame kinds, preemption and single idle cycles between
words) found none past the limit. Those searches ran from scripts under ``build/`` that are not
kept.

Unchecked
~~~~~~~~~

The row stays in the pending list: the bound is proved for two active links only. The run leaves
out, and these stay weaknesses found by reading the RTL, not shown by any run:

* the tracker's own drops. While a dropped chain waits to be spliced, its context stays dead, and
  the splice waits out a release and a held overflow descriptor line, so under fabric
  backpressure the first line of the context's next frame may wait past its allowance;
* a frame that ends while the previous frame of its context still holds its closing record, which
  the tracker counts as an overrun (code 9) and which depends on the policer and the commit path;
* an empty free list, which stalls bank 0 for a cycle at each refused line and can delay lines of
  other links.

Per-link guarantees
-------------------

The eight-link run was to be split by assume-guarantee. Each link (receiver and staging unit) would
be proved on its own, with its grant free, to keep a few rules at its request interface (when a
request rises, its bank, the flag of a line ready behind it, and how soon the link needs the request
register again). The write path would then be proved with eight small machines that obey only those
rules, and shown to grant every request in time. That is sound when each rule is proved as an
assertion on the RTL of a link under every grant that the write path can give and is only assumed in
the second step, because every run of the whole design then projects onto a run of each small
machine. The split does not close, because the bound is not a property of single links.

A frame's last line has no line ready behind it, so it waits behind every urgent line on its bank.
In the staging model's worst lock-step schedule it is requested 3 cycles after the end event and
granted 7 cycles later, after exactly one line of each other link. A miss needs eight grants to
other links in those eight cycles, so one link must take two. One link alone does take two grants on
one bank in consecutive cycles, on the RTL with free grants and in the staging model under the real
grant order (table below). The second step must therefore allow such a pair from any of the seven
other links during any last line's wait, and the rules of one link cannot forbid it, since whether a
link is in that phase depends on what the other links sent before. The same holds for overruns. A
line requested for 9 cycles overruns 3 cycles after it becomes urgent, while up to seven urgent
lines of other links can go ahead of it, so its deadline depends on how long it waited before, and
that wait is bounded only by the traffic of the other links. No rule about one link's requests,
counters or spacing expresses that, so no set of rules was found that the second step could prove.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``reach`` (``tests/cases/staging_link.sby``): one receiver and staging unit under the link
       contract, grant free for live requests, cover
     - both covers reached, 17 s. At step 23 two grants on bank 0 in consecutive cycles, the
       first after 7 cycles of wait, with no line lost. At step 24 an overrun of a line requested
       9 cycles before, which had a line ready behind it for the last 3
   * - staging model, lock-step family for link 7 with the 48-byte fragment (8,880 schedules, 28 s
       with four threads)
     - link 7 is granted on bank 0 in cycles 96 and 97 of schedule ``[7, 48, 68, "E", 65, 52]``,
       after its first line waited 7 cycles behind the urgent lines of the seven other links
   * - staging model, 76,734 random schedules of one to three frames per link (seven minutes with
       four threads)
     - latest last line 9 cycles after its end event, no line lost
   * - one real link, seven links reduced to the rules above plus spacing limits, and the write
       path, bounded run of 72 steps
     - no answer: 24 steps in 28 minutes, the last one taking 12 minutes

The bounded run of the last row was only meant to show the second step failing, and its files were
not kept. The searches in the staging model ran from scripts under ``build/`` that are not kept.

Drop condition
~~~~~~~~~~~~~~

The first run of the single-link covers reached a loss that is not one. A receiver drop of a frame
whose own word waits in the side register was counted as a drop meeting the last line of the frame
before, and the eight-link run has the same condition. The cover reached it at step 23, with a drop
one cycle after the frame's word was parked behind a line whose grant was 7 cycles late. The real
grant order does park words: in the lock-step family 1,084 of 17,760 schedules with the 48-byte
fragment park one, for example link 0 in ``[7, 48, 68, "E", 65, 69]``, which parks its FCS word in
the cycle of its end event. No run showed whether the eight-link run reaches a drop while a word is
parked, so with the old condition that run could have ended in a failure where no line is lost. A
parked word of an ended frame always has its flush pending, so a drop now counts only against a
pending flush or a last line in the request register, in both the eight-link and the single-link
harness. The start condition is unchanged.

.. list-table::
   :header-rows: 1

   * - run, drop condition corrected
     - result
   * - ``burst``
     - FAIL, a staging overrun at step 13 (as it must), 23 s
   * - ``two_links``
     - PASS, proved, 54 s
   * - ``prove``
     - no answer: IC3 at frame 14 when stopped after 40 minutes

Unchecked
~~~~~~~~~

The row stays in the pending list for the reasons above. The bound for eight links rests on the
lock-step family, the random searches and the testbench runs. The eight-link run was not tried with
k-induction or with invariants taken from the clauses of the IC3 runs.

Tracker drops, closing records and an empty free list
-----------------------------------------------------

The three cases that no run covered are now directed testbench runs, run in the simulator by
``make sim-directed`` (about a second each, outside CI). Their schedules follow the tracker's rules
as the specification gives them: one drop splice or commit is retired a cycle, a splice or an
append to the overflow list waits out every release and every cycle in which the overflow
descriptor line is held for bank 1, and the free list never gives out its last segment. The worst
schedules were found with a monitor of the tracker's registers and a hill climb over the other
links' offsets and frame lengths, both run from scripts under ``build/`` that are not kept.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - run
     - schedule
     - result
   * - ``test=splice_wait``
     - With the fabric stopped, 48 frames of 64 bytes fill the descriptor queue and the overflow
       list. The time base ticks every cycle and ``ABANDON_TICKS`` is 51. A lone express frame on
       link 7 makes its context the last in the tracker's order. Every link then sends the first
       48 bytes of a 100-byte preemptable frame and an express frame, link 7 one of 80 bytes with a
       bad FCS and a 64-byte one at the earliest after it, the others 68 to 100 bytes (two with a
       bad FCS), while the fabric drains a 64-byte frame every 4 cycles. All eight preemptable
       frames are abandoned as the express frames end.
     - FAIL, listed miss: link 7's 64-byte express frame is lost to a staging overrun
   * - ``test=close_overrun``
     - the same, with link 7's first express frame good
     - PASS: the closing record is held 31 cycles, and the next frame ends 9 cycles after its commit
   * - ``test=nobuf_stall``
     - With the fabric stopped, the buffer is filled to one segment that can still be given out,
       which a 112-byte express frame on link 7 takes. The seven other links start three 64-byte
       frames each, in lock step 8 cycles later and then at the earliest.
     - PASS: 21 frames refused and counted once each as no buffer (code 6), link 7's frame intact,
       its lines granted at most 7 cycles after their request

The splice wait run ends with::

  pending: link 7 express frame 65 of 64 bytes, 0 more behind it
  BENCH FAIL 1 frames not delivered (test splice_wait, step retire queue ahead of link 7's express context, cycle 3973)

A drop marks the context dead, and the RTL keeps it dead until the splice is retired, not until the
next start. In the failing schedule the splice waits behind the retires of all 15 other contexts
(eight abandoned preemptable frames, two express drops and five commits appended to the overflow
list), and 15 of its 31 cycles are lost to releases and to the held descriptor line while bank 1
carries the other links' last lines. The monitor gave, counting from the drop event of link 7's
first express frame (simulator cycle 1921):

=======  ==================================================================
cycle    event
=======  ==================================================================
0        drop event (CRC) of link 7's first express frame
1        splice waiting, context dead
9        start event of the next express frame
21       its first line requested, not granted while the context is dead
31       staging overrun of the next frame, splice retired in the same cycle
=======  ==================================================================

The specification has the drop splice the chain at once and the context dead until its next start,
and the interface gives the overrun code only for a line that could not be written in time. A
frame within the link contract is therefore lost where neither allows it. The RTL was not changed.
The bench built by the sign-off run (Verilator) gives the same three results, the splice wait run
failing at cycle 4020.

The close overrun run passes with 9 cycles to spare, and a copy of the tracker that retires only
every third cycle fails it (the next frame ends while the closing record is held and is counted as
an overrun), while one that retires every second cycle still passes. The specification says that a
context's next frame and the closing record of the one before proceed side by side, but not what
happens when the next frame ends before the commit, which the tracker counts under code 9.

An empty free list costs bank 0 one cycle at each refused line, as a grant would, and the refused
frame's link has no further line until its next frame, so the refusals did not lengthen any wait
beyond the 7 cycles of the lock-step schedules. The climb over offsets of up to 99 cycles, frame
lengths and up to four frames holding segments found no longer wait. A copy of the tracker that
counts a refusal as an overrun fails the run (``link 0 counter 6 is 0, expected 3``).

Unchecked
~~~~~~~~~

The runs show single schedules and their searched neighbourhood, not a bound. The splice wait miss
stays until the RTL changes. A dead context could end at the next start while its old chain waits
in a record of its own, or splices could be retired ahead of commits, but neither was tried. The
margin of 9 cycles for a held closing record rests on the same family of schedules. Gate-level runs
and coverage of the directed runs were not made.

Splice record
-------------

The splice wait run failed because a dropped context took no grant until its splice was retired.
The retire reads the chain's head and tail, and they stayed in the open record, so the next frame
of the context could not take a segment before then. The tracker now copies the chain's head and
tail into a splice record of the context in the cycle of the drop, behind a leaf clock gate of its
own, and the retire reads that record. The open record is empty after the drop, and the context
takes grants again at its next start. A second chain dropped while the first splice still waits
stays in the open record. The context then takes no grant until the first splice is retired, and
the second chain moves to the splice record in that cycle. New assertions check that a context
owed a splice takes no grant and no segment, that its open record still holds the chain, and that
the splice record does not change while its splice waits. The assertion that a context with a
pending splice takes no segment was replaced by the first of these, because a context with a
pending splice now takes the segments of its next frame.

A monitor of the tracker's registers, run beside the bench and not kept, gave on commit b6427ab,
counting from the drop event of link 7's express frame:

=======  ===============================================================
cycle    event
=======  ===============================================================
0        drop event (CRC), chain moved to the splice record
9        start event of the next express frame
21       its first line granted on bank 0
31       splice retired
41       end event of the next frame, which is delivered
=======  ===============================================================

The sign-off mutant run drew two mutants in the new code that no sign-off run kills (95 and 104,
both of which stop a second chain from being owed), because none of the twelve runs drops a frame
while the splice of the frame before still waits. The directed run ``test=splice_owed`` adds that
case to the splice wait schedule: link 7's next express frame, 100 bytes, takes its first segment
in cycle 21 and is dropped by ``rxN_err`` on its word 8 in cycle 25. Its chain waits in the open
record until the first splice is retired in cycle 31, is spliced in cycle 32, and the 64-byte
frame after it starts in cycle 68 and is delivered. Copies of the tracker with mutant 95 or 104
applied fail the run, on the assertion that a context's first segment starts a new chain and with
``BENCH FAIL frame 65 (link 7) should have been dropped but was delivered``. The run is in ``make
sim-directed`` but not in the sign-off bench list, so the sign-off figures below still count both
mutants as survivors.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (4c9c40f)
     - after (b6427ab, 7e239c9)
   * - ``make sim-directed``
     - 4 of 5 pass, ``test=splice_wait`` fails
     - 6 of 6 pass
   * - sign-off bench runs
     - 12 of 12
     - 12 of 12
   * - line and branch coverage
     - 98.85% and 97.71%
     - 98.85% (1,034 of 1,046) and 97.71% (512 of 524)
   * - mutants caught, all and control
     - 28 of 30 and 19 of 20 (survivors 3, 7 and 93)
     - 28 of 30 and 17 of 20 (survivors 3, 7, 93, 95 and 104)
   * - synthesis: cells, registers, clock gates
     - 59,684, 11,739, 624
     - 60,078, 11,979, 640
   * - equivalence of the synthesized netlist with the RTL
     - not rerun here
     - equivalent (``make equiv``)

The after figures come from ``signoff run`` with the lock, design, bench, coverage and mutants
checks on b6427ab (about 7 minutes with four jobs), ``make synth`` and ``make equiv`` on b6427ab,
and ``make sim-directed`` on 7e239c9. The before figures are those recorded for 4c9c40f and were
not rerun. No uncovered line or branch lies in the changed code.

Unchecked
~~~~~~~~~

The splice wait and splice owed runs also pass on the synthesized netlist of b6427ab, and the
four-state reset check (``make sim-xcheck``) passes on its RTL and synthesized netlist. The whole
sign-off run, layout, the other directed runs on the netlist, the staging proof and the mutant
proofs were not rerun. The splice owed run was not run in the sign-off bench. A frame that starts while its context is owed a splice waits for grants, as every
frame after a drop did before the change, and no run shows such a wait past the line allowance,
nor a bound on it. The retire order is unchanged, so a context whose splice and commit both wait
still retires the splice first and its commit only after the other waiting contexts.

Receiver rules and induction
----------------------------

The eight-link run was split at the interface between the receivers and staging. A receiver does not
see grants, so rules about its outputs (``word_valid``, ``word_express``, ``word_count``,
``ev_valid``, ``ev_express``, ``ev_kind``) hold for one link alone. They were proved on one real
receiver under the link contract, with the same cut points as the eight-link run, and the bound
was then set up on the eight staging units and the write path with each receiver replaced by free
outputs that keep those rules (files ``tests/cases/staging_receiver*.sv``,
``staging_receiver.sby``, ``staging_split.sv``, ``staging_split_rules.sv`` and
``staging_split.sby``). One module, ``mmrx_receiver_rules``, holds the rules, and both runs use it:
the receiver run asserts them and the split run assumes them.

.. list-table::
   :header-rows: 1

   * - rule
     - content
     - why it is needed
   * - 0
     - a word carries 1 to 4 bytes
     - the byte count sets when a line completes
   * - 1
     - words come at least 2 cycles apart, except the frame's last four bytes one cycle after the
       ``eop`` word; after such a pair, after a word of fewer than 4 bytes, and between words of
       different classes, the next word comes at least 11 cycles later
     - the line rate of one link; a fragment of a single data word gives 11 cycles, not 12
   * - 2
     - a word belongs to an open frame of its class (opened by a start, closed by an end or drop)
     - no line of an ended frame grows after its end
   * - 3
     - a start comes with its class closed and at least 9 cycles after that class's last word
     - the deadline of the previous frame's last line
   * - 4
     - a drop ends an open frame
     - as rule 3, for drops
   * - 5
     - an end closes an open frame in the cycle of its last word or the one after
     - the end event can follow the last word by a cycle when an abandon drop is queued with it
   * - 6
     - a frame that ends has at least 16 words
     - the runt check; without it the real harness loses a line at step 19 (below)
   * - 7
     - two starts of one link come at least 8 cycles apart
     - one start per SMD word; without it the split run can send an event in every cycle

Soundness. The receiver run holds the receiver as written, the link contract and the cut points
of the eight-link run, and proves every rule without a bound. In the eight-link harness each
receiver gets inputs within that contract and its outputs do not depend on grants, so every run of
that harness gives outputs that keep the rules, and its staging units and write path see inputs
that the split run allows. The split run therefore has every behaviour of the eight-link harness,
and its loss conditions are the same expressions on the same staging registers. The split run
also proves conditions that are stronger than no loss. Each is met by every state of a run without
loss, for the reason given with it, so they can make the induction close but cannot hide a loss:

* no input that the rules allow in the current cycle would lose a line (a start or drop in place
  of the cycle's event, or a word in place of the cycle's word). Every state of a run without loss
  meets this, since the run could take that input instead;
* a last line of a closed class that is not granted in a cycle in which a start was allowed, with
  no start or drop in that cycle, is granted in the next cycle, since a start and then a drop
  would otherwise lose it;
* the registers of each staging unit agree with its rules and dead flags (a dead class holds no
  line, a parked word follows a complete line, the request register holds no line of a dropped
  frame, and a dropped class has no open frame).

Without them, k-induction of depth 20 on three links ended in counterexamples that start from states
that no run reaches, such as a flush pending while its class is open or a line that waits for an
input that never comes.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - receiver rules (``staging_receiver.sby``, task ``rules``), IC3
     - PASS, 15 s
   * - bad cases: start gap 10, packet gap 12, 17 words, starts 9 cycles apart
     - each FAIL (as it must) at steps 55, 111, 57 and 23, 5 to 14 s
   * - real harness, eight links, runt check also free, bounded run
     - FAIL, a drop meets a waiting last line at step 19, within a minute
   * - split run, two links, IC3, before the stronger conditions
     - PASS, 192 s
   * - split run, three and eight links, IC3, before the stronger conditions
     - no answer: three links at frame 11 and eight at frame 9 with 10,389 clauses, stopped after
       3 and 13 minutes
   * - split run, three links, k-induction of depth 20 (``three_links``)
     - PASS, 406 s
   * - split run, eight links, k-induction of depth 20 (``prove``)
     - no answer: the base case passes and the induction ends in a counterexample, 1,092 s
   * - split run, eight links, k-induction of depth 28
     - no answer: stopped after 67 minutes with the base case through step 26 and the induction
       at step 5 of 28
   * - split run, burst (rule 1 without its spacing), bounded run
     - FAIL, a staging overrun at step 10 (as it must), 7 s

Before the stronger conditions, the split model had 366 registers and 5,405 AND gates after the
checker's reductions, against 801 and 14,187 for the real eight-link harness. It did not make IC3 converge. The eight-link
induction was narrowed in steps, each against the counterexample of the step before: lines
waiting for a start that never comes (first condition), a start allowed while a last line was held
and dodged by an event in every cycle (rule 7 and the second condition), and a request held for 12
cycles from the first state. For the last, a limit of 9 cycles on every wait was tried, but the base
case of depth 28 showed it false: a request of link 0 waits 10 cycles at step 20 and no line is
lost, so the limit was taken out. With the wait limit, the counterexample started from a state in which six links hold last lines on
bank 0, and link 0's last express line, requested 3 cycles after its frame's last word, is not
granted within 10 cycles of that word, after eight bank 0 grants in which links 5 and 6 take two
each. Without it (the committed run), link 6 starts with a preemptable word parked behind an
express line in the request register. When the express frame ends, the preemptable line takes
the register for 7 cycles, the express frame's last line is loaded 8 cycles after its last word,
and a start and a drop follow. Whether either first state is reachable is not known. In the
second, a preemptable line must have waited behind the link's request register from before the
express frame's first line, some 19 cycles. A reachable one would be a loss within the link
contract, and an unreachable one needs a condition about how long lines can wait, which the wait
limit showed is not a fixed count, or a deeper induction. A further condition against the second
state, that a parked word waits only behind a line of its own class, was tried and not kept: the
induction then ended after 1,220 s in a counterexample in which a drop meets link 2's last line.

``make staging-proof`` runs every entry in turn with a limit of one hour each (``STAGING_TIMEOUT``),
with the eight-link split run last. The k-induction runs use two threads each (base case and
induction step).

Unchecked
~~~~~~~~~

The eight-link bound is still not proven, so the pending row, the README and the interface's
overrun row stay as they were. The split run leaves out what the eight-link harness leaves out
(the tracker's own drops, an empty free list and a frame ending while its context still holds a
closing record), which the directed runs above take instead. The stronger conditions were chosen
from counterexamples. The search for a state that
reaches the last counterexample from reset was not made.

Splice and commit of one context
--------------------------------

Review row T2 has a context hold a written and accepted closing record when its next frame is
dropped with one segment, so a splice and a commit of the context wait together. The tracker
retires the splice first, and the commit then waits for the next turn of the retire order. The
frame after the drop, 64 bytes sent at the earliest, is lost as an overrun (code 9) if it ends
before that commit.

The directed run ``test=splice_commit`` takes the splice wait schedule with link 7's first express
frame (80 bytes) accepted. Its next express frame, of 28 bytes, takes its first segment and is
dropped by ``rxN_err`` on its last word, and the 64-byte frame follows at the earliest. To load the
next turn, the other seven links follow their express frames with 32-byte express frames dropped
by ``rxN_err`` on word 8, whose splices arrive after the first turn has passed their contexts. The
run checks at the ports that every other frame arrives byte for byte, that the counters show only
the planned drops, and that every segment is free at the end.

A monitor of the tracker and write path, run beside the bench in Verilator and not kept, gave on
0f5416f, counting from the end event of link 7's first frame:

=======  ========================================================================
cycle    event
=======  ========================================================================
0        end event of the first frame
4        its closing record written and accepted, the commit waits as an append
9        start event of the 28-byte frame
21       its first segment granted
23       rx error drop on word 7, chain moved to the splice record
31       splice retired while the commit still waits
32       start event of the 64-byte frame
39       commit retired, after 35 cycles of waiting and five other retires
44       first line of the 64-byte frame granted in its first cycle of request
64       end event of the 64-byte frame, 25 cycles after the commit
=======  ========================================================================

The first line of the 64-byte frame waits no cycle against its allowance of 9, and the frame is
delivered. The run passes in the simulator (``make sim-directed``, seven of seven) and in
Verilator. A copy of the tracker under ``build/`` that holds link 7's express commit for 40
cycles after its splice fails the run (``BENCH FAIL 1 frames not delivered``), since the 64-byte
frame then ends while the closing record is still held.

The schedule comes from a small search in Verilator over a copy of the bench. Link 7 was moved by
-12 to +12 cycles against the other links (in steps of 2, and of 1 next to the kept offset), the
other links' second frames were dropped on words 6 to 10, and link 7's second frame on words 5 to
8. The splice and the commit wait together only
with link 7 at the offset of the splice wait run. The longest commit wait found was 35 cycles and
the least margin to the next frame's end 25 cycles, both in the schedule kept. A drop on word 6 or
earlier comes before the first segment is granted, so the frame leaves no chain to splice.

Unchecked
~~~~~~~~~

Only five other contexts retire between the splice and the commit, because the second splices of
contexts 3 and 5 arrive after the pointer has passed them, and the preemptable contexts have no
second record in that window. By reasoning, a full turn of 15 retires with a release every 4
cycles would put the commit near cycle 51, still before the end event at 64. A descriptor line
held for bank 1 stalls every splice and append for as long as bank 1 is busy, and no bound on
that hold was found, so the run does not show that the loss cannot happen within the link
contract. The run was not made on a netlist, and it is not in the sign-off bench list.

Late end event and eight links
------------------------------

The eight-link bound is false. When the abandon timer of a preempted frame expires in the cycle of
an express frame's ``eop`` word, the receiver queues the preemptable drop ahead of the express end
event, so the end event leaves one cycle after the FCS word. The flush of the last line starts a cycle
later with it, while the deadline of that line stays 10 cycles after the FCS word, because the next
express frame's start may come 9 cycles after its class's last word and its drop one cycle after
that. In the lock-step schedule ``[7, 48, 68, "E", 64, 85]`` with link 7's preempted frame abandoned
at its express ``eop`` word, the last express line of link 7 is granted 11 cycles after the FCS word.
An SMD word with ``rxN_err`` right after the gap then drops the next frame while that line still
waits, and the tracker counts the express frame lost.

Method
~~~~~~

The induction counterexample of the eight-link run was regenerated (1,127 s, the drop condition of
link 6 at step 20). Its first state breaks simple relations of one staging unit: slot 1 is held,
and a full line that is not the last of its frame is not followed in its class by the next slot. These
relations and an arbiter bound were written as lemmas in ``staging_split.sv`` and proved on the
eight-link split harness by k-induction of depth 4 (task ``lemmas``), in every state whose past has
no loss. The bound runs assume them only in such states and assert that no loss has happened, so a
first loss in any run of the harness still meets every assumption.

.. list-table::
   :header-rows: 1

   * - lemma
     - content
   * - slots
     - no class and no full line holds slot 1, and a full line that is not the last is followed in
       its class by the next slot (2 after 0), with the class alive and open or its flush pending
   * - closed class
     - a class that is closed and has no flush pending holds no bytes, a flush is never pending in a
       dead class, and a parked word belongs to a live class that is open or flushing
   * - rules and staging
     - the class of the open mPacket in staging equals the rules' class of the last word, and the
       cycle counts of the rules agree (the last word's class was seen exactly ``since_word`` ago,
       the other class no sooner)
   * - arbiter
     - an urgent request that has waited ``w`` cycles on a bank is at most ``8 - w`` places after the
       bank's last winner in the round robin, so an urgent request waits at most 7 cycles

With the lemmas assumed, the eight-link induction of depth 20 still ended in a counterexample after
2,026 s. Its first state lets link 4's express frame run past slot 127, so the slot wraps to 0 and 2
and the frame ends with two lines on bank 0, and its end event comes a cycle after the last word.
The wrap is allowed because the oversize cut is free in these runs, and the late end pointed to the
schedule above. The staging model was run over its lock-step family with the victim's preempted
frame abandoned at the express ``eop`` word and no continuation, with scripts under ``build/`` that
are not kept:

.. list-table::
   :header-rows: 1

   * - staging model, 71,040 lock-step schedules, no continuation
     - end event with the FCS word
     - end event a cycle later
   * - latest last line after the FCS word
     - 10 cycles
     - 11 cycles
   * - schedules that lose a line
     - 0
     - 1,360

Trace
~~~~~

``tests/cases/staging_schedule.py`` writes the receiver outputs of the schedule (as the staging
model's receiver gives them, with the drop queued ahead of the end event and the next express frame's
start and drop added 9 and 10 cycles after the FCS word) as a module that the split run's inputs are
held to (task ``trace``, a bounded run of 140 steps). The split harness holds the eight staging units
and the write path as written. The run fails at step 122 on the drop condition of link 7 (31 s),
and every receiver rule holds on the way. Counting steps of that run:

=======  ====================================================================================
step     link 7
=======  ====================================================================================
111      ``eop`` word of the 68-byte express frame
112      FCS word, abandon drop of the preempted frame
113      express end event
115      last data line (slot 4, bank 0) granted, last line (slot 5, bank 1) flushed
116-122  last line requested while bank 1 grants links 0 to 6 in turn, from its last winner 7
121      start of the next express frame
122      drop of that frame while the last line waits (loss)
=======  ====================================================================================

The cover run ``late_end`` on one real receiver under the link contract reaches an express end event
one cycle after the frame's last word, behind a preemptable drop queued in the cycle of that word,
at step 47 (13 s). The trace itself holds the receivers as their rules, not as RTL, and its
inputs come from the staging model's receiver, so the loss is shown for the staging units and the
write path under receiver outputs that the rules allow and that the receiver RTL produces in each
part, not by one run of the whole block.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``staging_receiver`` ``late_end``, cover
     - PASS, reached at step 47, 13 s
   * - ``staging_split`` ``lemmas``, k-induction of depth 4
     - PASS, 4 s; with the arbiter bound cut to 7 it fails at step 1, and with slot 3 in place of
       slot 1 the induction fails
   * - ``staging_split`` ``prove``, eight links, depth 20, lemmas assumed
     - no answer: base case passes, induction counterexample after 2,026 s (depth 10: after 13 s)
   * - ``staging_split`` ``three_links``, lemmas assumed
     - PASS, 333 s (406 s without the lemmas)
   * - ``staging_split`` ``trace``
     - FAIL at step 122, link 7 loses its last express line (listed miss), 31 s
   * - split harness from reset, express frames only and no kills, bounded run checking steps 34
       to 64 (ABC ``bmc3``)
     - no answer, stopped after 75 minutes
   * - split harness from reset, unguided bounded run
     - step 20 after 145 s, each step about twice the one before, stopped

``make staging-proof`` now runs the lemmas, the late end cover, the three-link proof and the trace,
which must fail. On commit a95d26d every entry ended as expected, in 11.6 minutes:

.. list-table::
   :header-rows: 1

   * - entry
     - result
     - time
   * - ``staging_rate`` ``burst`` / ``two_links``
     - FAIL at step 13 / PASS
     - 26 s / 52 s
   * - ``staging_link`` ``reach``
     - PASS, covers reached by step 24
     - 25 s
   * - ``staging_receiver`` ``rules`` and its four bad cases
     - PASS, each bad case FAIL
     - 17 s, bad cases 2 to 25 s
   * - ``staging_receiver`` ``late_end``
     - PASS, reached at step 47
     - 17 s
   * - ``staging_split`` ``lemmas`` / ``burst``
     - PASS / FAIL at step 10
     - 4 s / 10 s
   * - ``staging_split`` ``three_links``
     - PASS
     - 446 s
   * - ``staging_split`` ``trace``
     - FAIL at step 122 (the loss)
     - 37 s

The eight-link ``prove`` task stays in ``staging_split.sby`` and is no longer in the
target, since the bound it asserts is false. The RTL was not changed.

Unchecked
~~~~~~~~~

No whole-block run (testbench or property checker with the real receivers) repeats the schedule,
and the testbench was not changed. The trace's FAIL is checked by the target only as a failure, and
its step and link were read from the trace. Whether the loss needs the abandon coincidence, or
another schedule of the contract loses a line with the end event in its usual cycle, is not known:
the searches above found none. The lemmas do not cover slot wrap, and the oversize cut stays free.

Late end in the testbench
-------------------------

The directed run ``test=late_end`` drives the lock-step schedule ``[7, 48, 68, "E", 64, 85]`` at
the block's ports, inside the link contract. Link 7 sends the first 48 bytes of a preemptable frame
and a 68-byte express frame, the seven other links start 64-byte express frames together, and link
7's next express mPacket has ``rxN_err`` on its SMD word right after the 8-cycle gap. No
continuation follows. The run sets ``TICK_INCREMENT`` to 0xFFFFFFFF, which gives a tick every cycle,
and ``ABANDON_TICKS`` to 41, the cycles from the fragment's ``eop`` word to the express ``eop``
word less the SMD word and less one, so the abandon drop falls in the cycle of the express ``eop``
word. The run checks at the ports that the express frame is delivered byte for byte, that link 7
counts one abandon (code 8) and one rx error (code 3) and nothing else, and that every segment is
free at the end. ``test=abandon_after_end`` is the same run with ``ABANDON_TICKS`` at 42.

On 10fd65b the simulator fails the run, as expected (``make sim-directed``, log
``build/sim/rtl_late_end.log``)::

  late end: ABANDON_TICKS 41, abandon drop 0 cycles after the express eop word
  counter: link 7 code 3 is 2
  counter: link 7 code 8 is 1
  late end: STATUS 00008001, 128 free segments
  pending: link 7 express frame 8 of 68 bytes, 0 more behind it
  BENCH FAIL 1 frames not delivered (test late_end, step traffic, cycle 3536)

The tracker counts the lost express frame under the cause of the drop that met its last line, an rx
error, as the specification states for this case, and not as an overrun. A monitor of link 7's
receiver events and stage requests and of the write path's grants, compiled beside the bench of
b2cf2d5 in the simulator and not kept, gave these cycles, counted from the FCS word of the express
frame (the cycle after its ``eop`` word reaches the receiver):

.. list-table::
   :header-rows: 1

   * - event on link 7
     - ``late_end``
     - ``abandon_after_end``
   * - abandon drop (code 8) leaves the receiver
     - 0
     - +1
   * - express end event
     - +1
     - 0
   * - last data line (slot 4, bank 0) requested
     - +1, not urgent, granted at +3 after links 5 and 6
     - +1, urgent, granted at +1
   * - last line (slot 5, bank 1) requested
     - +4
     - +2
   * - last line granted
     - never, links 0 to 6 take bank 1 from +4 to +10
     - +2
   * - next express frame, start and rx error drop
     - +9 and +10
     - +9 and +10
   * - result
     - express frame lost, counted as rx error
     - PASS

The end event a cycle late costs more than that cycle. The last data line is requested in the
cycle of the late end event, so it is not urgent in its first cycle, and bank 0 goes to links 5 and
6 before it. The last line is then requested at +4 and waits while bank 1 is granted to links 0 to
6 in turn. Link 7 would have been next at +11, which is where the staging model grants it, but the
drop at +10 makes the context dead, and the write path grants the held line no more. In the monitor
run it was still requested 2,300 cycles later, when the bench stopped, and in the run on 10fd65b
``STATUS`` shows every segment free by then. With the drop a cycle after the end event, both last
lines of link 7 go ahead of that round, and the run passes with every frame, counter and segment as
planned.

.. list-table::
   :header-rows: 1

   * - run on 10fd65b, seed 1
     - result
   * - ``test=late_end``, simulator
     - FAIL, 1 frame not delivered (listed miss)
   * - ``test=abandon_after_end``, simulator
     - PASS
   * - ``make sim-directed``, the seven earlier runs
     - PASS
   * - Verilator build of the bench, ``late_end`` / ``abandon_after_end`` / ``staging_drop``
     - the same FAIL at cycle 3536 / PASS / PASS

Unchecked
~~~~~~~~~

``late_end`` stops at the lost frame, so the other links' counters are not read in that run. What
the line left in link 7's request register does when the context's next frame starts was not run.
The tick every cycle serves only to place the abandon drop exactly. No schedule with the default
time base was tried, and no lag other than 0 and 1. The runs were not made on a netlist, and they
are not in the sign-off bench list. The receiver was not changed.
