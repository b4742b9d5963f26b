Surviving mutants
=================

The sign-off command's mutant check draws 30 mutants over the whole design and 20 in control
logic. On commit d2ef01c, ``signoff run signoff/mmrx.toml --only mutants --out
build/signoff/mutants-before -j 4`` left mutants 3, 7, 18 and 26 of the whole-design draw and 93
of the control draw alive, the same five as the run release-second. The command's own proof of
each had given no answer. Two of them are now caught by the bench, and three are proved to change
no output.

=======  ===========================================================  =====================================
mutant   change                                                       result
=======  ===========================================================  =====================================
3        ``g_link[2].u_rx.in_eop`` is never reset                     survives, proved to change no output
7        ``u_regs.cnt_valid[1]`` stuck at 1 in the express hit of     survives, proved to change no output
         link 0, code 8
18       start offset 4 in place of 0 in ``g_link[2].u_stage``        caught by ``test=errors``
26       overrun class inverted in ``u_tracker.g_context[6]``         caught by ``test=errors``
93       express hit inverted in the counter load of link 7, code 8   survives, proved to change no output
=======  ===========================================================  =====================================

Tests beyond the link contract
------------------------------

Mutants 18 and 26 need words in consecutive cycles, which the link contract excludes but whose
outcome the interface still defines. The errors run now ends with two such steps.

In the first, every link and class sends an mPacket that stays open and then, in the next cycle, a
new mPacket of the same class with its words in consecutive cycles. The drop of the open frame is
queued ahead of the new frame's start event, so the start reaches staging in the same cycle as the
new frame's first word, which under mutant 18 lands at byte 4 of the line. The open frame must be
counted as an rx error and the new one delivered intact. Within the contract the first word comes
two cycles after the start at the earliest, so the bench reached this mutant with no traffic
inside the contract.

In the second, all eight links send bursts in lock step for 16 rounds, so that lines wait for a
bank and the next line finds the side register full. The burst frames may be lost, but only as
staging overruns (code 9), and each is followed by a frame of the same class at the contract's
pace that must pass. Under mutant 26 the overrun of link 3's preemptable frame never reaches its
context, the frame waits in its closing record for a last line that staging has dropped, and the
next frame of that context is dropped as an overrun. The step fails unless every context lost at
least one frame::

  frames lost to staging overruns, by context: '{'h3, 'h4, 'h2, 'h2, 'h5, 'h2, 'h2, 'h6, 'h5, 'h4, 'h6, 'h6, 'h3, 'h6, 'h6, 'h2}

On the mutated design of the sign-off draw, built with the new bench, the run gave::

  mutant 18: BENCH FAIL unknown frame delivered (descriptor 01ee286d) (test errors, step sop inside an open mPacket, words in consecutive cycles, ...)
  mutant 26: BENCH FAIL frame 1249 (link 3, preemptable, 84 bytes, ...) lost or overtaken by frame 1280 (test errors, step staging overruns, ...)

The errors run takes 2.6 s in the bench check (2.5 s before). The losses per context were the
same for Verilator seeds 2 to 9, all with at least two.

Proofs for mutants 7 and 93
---------------------------

Both mutants act only on code 8 (abandoned) of an express context. Only a suspended preemptable
frame is abandoned, so no input gives an express context that code. ``make mutant-proofs`` shows
this in three steps, each of which is also run on a bad case that must fail:

=====================================================  ==============================  ===========
claim                                                  run                             result
=====================================================  ==============================  ===========
no receiver event with the express flag carries        property checker, IC3, task     PASS
code 8, for any link input and reset                   ``rx_express``                  (6 min)
the same claim for code 3, which is false              task ``rx_express_bad``         FAIL
given that, no express context of the tracker ever     task ``tracker_express``        PASS (7 s)
reports code 8 to the counters
the same without the input rule                        task ``tracker_free``           FAIL
the counter unit with mutant 7, and with mutant 93,    equivalence, job                EQUIVALENT
equals the unit as written when express code 8 is      ``build/proofs/mutant_7``,      (exit 0)
taken out of its inputs                                ``mutant_93``
the same for mutant 7 with the limit off               ``mutant_7_free``               NOT-EQUIVALENT
                                                                                       (exit 1)
=====================================================  ==============================  ===========

The property runs use SymbiYosys with ABC's IC3 engine, since the equivalence checker does not
prove properties, with a latch model of the clock gate (``tests/cases/formal_clock_gate.sv``), a
clock that toggles at every step and the reset applied at the start. The proofs are unbounded.
The design's own assertions are not read in these runs. The equivalence runs hold ``scan_en`` at
0, as the mutant check does. Mutants 7 and 93 stay listed as survivors with these proofs.

Mutant 3
--------

The register ``in_eop`` loads on the same edge as ``in_valid`` whenever a word is accepted, and
every reader of it is gated by ``in_valid``, except ``word_count``, which staging uses only while
``word_valid`` is high. Its value after a reset is therefore never used. ``make mutant-proofs``
now proves this with two miters in ``tests/cases/mutant_3.sby``, one for the receiver and one for
staging. Together they cover the block, because ``word_count`` goes nowhere but to the staging
unit of its own link.

The receiver miter holds the receiver as written and a copy with mutant 3, made by
``tests/cases/mutant_3.patch``, in which ``in_eop`` has no reset and loads ``rx_eop`` at every edge
of the input gate, during reset too. Task ``rx_lost_reset_hold`` takes the other reading of a lost
reset, in which the register holds its value while the reset is low. Both copies get the same
inputs, all of them free, with ``scan_en`` at 0, and the reset is free in every step. They start
from one state, except that ``in_eop`` may differ while ``in_valid`` is low. The clock gates are
the latch model used for mutants 7 and 93. The checker asserts in every step:

=============================================================  ===========================
claim                                                          assertion
=============================================================  ===========================
every register of the two copies equal, except ``in_eop``      35 pairs, 259 register bits
                                                               with the seven gate latches
``in_eop`` equal while ``in_valid`` is high                    one
every output equal, except ``word_count``                      ten outputs
``word_count`` equal while ``word_valid`` is high              one
=============================================================  ===========================

The mutant copy takes the CRC update (``crc_update``) of the copy as written. That value depends
only on ``crc``, ``in_size`` and ``in_data``, which the first assertion holds equal, so up to the
first failing step the two updates are equal, and the substitution cannot hide a failure. It
removes the second copy of the 32 by 32 XOR matrix, on which the solver had stalled.

The staging miter holds staging as written and a copy whose ``word_count`` input is cleared while
``word_valid`` is low, with the same inputs, ``scan_en`` at 0, the reset free and one start state.
It asserts that all 84 register pairs (510 bits) and all nine outputs stay equal. This replaces the
equivalence job ``build/proofs/stage_word`` as the staging half, because that job leaves the
output ``req_waiting`` unconnected and does not hold both sides to one start state. The job still
runs in ``make equiv-survivors``.

The register pairs of both miters are listed by ``make mutant-3-inputs``, which reads each unit
with Yosys and writes ``build/proofs/mutant_3/mutant_3_rx_registers.svh`` and
``mutant_3_stage_registers.svh``, so the lists follow the RTL. It fails on a memory, on a register
without a name, and if ``in_eop`` is not among the receiver's registers.

============================================================  ========================  ==========
run                                                           task                      result
============================================================  ========================  ==========
receiver miter, induction depth 2                             ``rx_lost_reset``         PASS, 20 s
the same, ``in_eop`` held while the reset is low              ``rx_lost_reset_hold``    PASS, 1 s
copy that loads ``in_eop`` one edge after ``in_valid``, with  ``rx_lost_reset_late``    FAIL, 1 s
only the output assertions
``word_count`` compared in every cycle                        ``rx_lost_reset_count``   FAIL, 1 s
staging miter, induction depth 2                              ``stage_count``           PASS, 5 s
``word_count`` cleared while ``word_valid`` is high           ``stage_count_high``      FAIL, 1 s
============================================================  ========================  ==========

All runs use SymbiYosys with the smtbmc engine. The proofs are unbounded, since the base case and
the induction step both passed at depth 2. In the late copy, a data word is accepted after
``in_eop`` was last loaded by an eop word, so ``word_count`` is 4 in the receiver as written and 3
in the copy while ``word_valid`` is high (step 1 of the counterexample). In the ``word_count`` case
the reset is low, ``word_valid`` is low and the counts are 4 and 1, so that comparison must stay
gated. In the staging bad case a register pair differs one step after the clear. The whole ``make
mutant-proofs`` took 74 s on commit 6476c17, all fifteen runs ending as listed. In that run task
``rx_express`` proved in 1 s, where the table above gives 6 minutes.

Runs that did not finish, none of them kept in the repository:

==========================================================  =====================================
run                                                         result
==========================================================  =====================================
equivalence checker, receiver and staging of one link,      exit 2 after 400 s (budget exhausted,
original against mutant, ``scan_en`` at 0                   2,639 compare points not decided)
IC3 on a miter of the two links                             no answer after 20 minutes
ABC signal correspondence and ``dprove`` on that miter      undecided after 110 s
bounded run of the receiver miter                           3 clock cycles in 25 minutes
the receiver miter above without the CRC substitution,      induction step undecided after 4
smtbmc at depth 2 and 3                                     minutes, stopped
the same at the default depth 20                            no answer after 15 minutes, stopped
without the substitution, ABC's IC3                         no answer after 4 minutes, stopped
with the substitution and the reset low at the start,       no answer after 5 minutes (frame 18),
ABC's IC3                                                   stopped
==========================================================  =====================================

What stays unchecked: the proof is made on the two units, with their inputs free, and not on the
mutated design that the sign-off command builds, whose netlist was not read. The copies follow the
check's own description (a lost reset) in both readings. The design's own assertions are not
read, and no sign-off mutant run was made. Mutant 3 stays listed as a survivor with this proof, as
7 and 93 are.

Mutants 2, 21 and 100
---------------------

The whole sign-off run of release 1.0 (commit 0f81290) drew three new survivors, all in the side
register of the staging unit, whose logic moved with the write path's grant order:

=======  =============================================================  ==========================
mutant   change                                                         result
=======  =============================================================  ==========================
2        ``alive[side_class]`` inverted in the idle unpark of           caught by ``test=preempt``
         ``g_link[5].u_stage``
21       ``side_mask[0]`` stuck at 0 where byte 0 of the preemptable    caught by ``test=preempt``
         fill line of ``g_link[5].u_stage`` loads from the side
         register
100      ``|unpark`` inverted in the next value of ``side_valid`` in    caught by ``test=preempt``
         ``g_link[3].u_stage`` (control draw)
=======  =============================================================  ==========================

The specification (Write path and staging rate) gives the outcome that a parked word must have. A
word that finds the line request register busy waits in the side register, and only a further
word that needs the register before it is granted drops the frame. A parked word that is the last
of its frame is therefore delivered with it, at the start of the frame's last line. The bench
parked words before, but which links and classes parked followed the arbiters' state after the
random traffic of earlier steps. Run by hand in the simulator, the bench of 0f81290 caught mutants
2 and 21 through frames 767 and 768 of link 5, where the sign-off run, which simulates in
Verilator with other random values, did not.

The preempt run now starts, straight after reset, with 24 lock-step schedules at the contract's
pace. In each, the seven other links end express frames of 65 or 80 bytes in one cycle, and the
target link ends a frame of 65, 68 or 84 bytes 0 to 3 cycles later. The target's last word starts
a new line, and where the line before it is still waiting for its bank, the word parks and the
frame ends while it is parked. Link 5 sends preemptable frames and link 3 frames of both classes.
Every frame must arrive intact, and the run's own end checks apply as before. The bench keeps its
twelve runs, and the preempt run's VL pool grows from 120 to 150 for the 192 extra frames.

The mutated designs were first built by hand in the simulator, each with its change applied to
the one link of the draw, and run with ``+test=preempt``::

  mutant 2:   BENCH FAIL frame 21 (link 5, preemptable, 65 bytes, last word in cycle 6556) lost or overtaken by frame 61 (test preempt, step traffic, cycle 6836)
  mutant 21:  BENCH FAIL frame 21 byte 64 is e0, expected 2d (test preempt, step traffic, cycle 6596)
  mutant 100: BENCH FAIL STATUS 00007c01 at the end: 124 free segments, 0 overflow frames, 0 queued (test preempt, step traffic, cycle 25965)

Under mutant 2 the parked word of link 5 never leaves the side register, because the idle unpark
then needs a dead class, so the frame never completes. Under mutant 21 the first byte of the last
line keeps the value of an earlier line. Under mutant 100 the side register stays valid for one
cycle after each unpark on link 3. Every frame was still delivered, but the run ended with 124
free segments, which the end check fails.

The sign-off command's mutant check (``signoff run signoff/mmrx.toml --only mutants --out
build/signoff/mutants -j 4``, 298 s) on the bench of 5ef8f2c, with the same draw, lists all three
as caught by ``test=preempt``, so the schedules reach them in Verilator too. With ``--only
lock,design,bench`` (folder ``build/signoff/bench``) all twelve runs pass, the preempt run in 2.2 s
of simulation.

A monitor of the stage's ``park_now`` (a file under ``build/`` only, not part of the bench)
counted the words that parked in the whole preempt run on the design as written, in the simulator:
one preemptable word on link 5, in the 65-byte schedule with lag 0, and 3 preemptable and 9
express words on link 3. The reach of mutants 2 and 21 thus rests on one schedule, which stays
fixed because the step starts from reset and its timing does not depend on random data, but a
change of the grant order can move it. The parks were not counted in Verilator. Coverage and
gate-level runs of the new step were not made.

Result
------

==========================  ======================  ======================
run                         whole design            control logic
==========================  ======================  ======================
before, d2ef01c             26 of 30 (86.7%)        19 of 20 (95%)
after, 550fe08              28 of 30 (93.3%)        19 of 20 (95%)
release 1.0, 0f81290        26 of 30 (86.7%)        18 of 20 (90%)
after, 5ef8f2c              28 of 30 (93.3%)        19 of 20 (95%)
parked words on every link  28 of 30 (93.3%)        19 of 20 (95%)
==========================  ======================  ======================

The last two rows are the draw of release 1.0, whose survivors after the preempt run's new
schedules are again 3, 7 and 93. The figures of 550fe08 come from ``signoff run
signoff/mmrx.toml --only mutants --out build/signoff/mutants -j 4`` on the bench of 550fe08, which still lists mutants 3, 7 and 93. With
``--only lock,design,bench`` (folder ``build/signoff/bench``) all twelve runs pass in 24 s, and
``--only coverage`` (folder ``build/signoff/coverage``) gives 98.84% of lines and 97.70% of
branches, against 98.36% and 97.31% in release-second. Gate-level runs of the new steps were not
made.

A weakness found by reasoning and not tested: if an express mPacket is open while a preemptable
frame is suspended, a new SMD-S queues two drops ahead of its start event, and with words in
consecutive cycles the new frame's first word reaches staging before the start and is discarded.
By this reasoning the frame would then be stored without its first four bytes. This is outside the link contract,
and the interface gives no outcome for it.

Parked words on every link
--------------------------

The catch of mutants 2 and 21 rested on one parked preemptable word of link 5. The preempt run now
follows its 24 schedules with 192 more, in which every link in turn is the target, with frames of
both classes (84, 68 and 65 bytes against 80, 65 and 65) at four lags. The VL pool grows to 300 for
the extra frames. The monitor under ``build/`` counted, in the simulator, at least one word that
parks with spilled bytes and leaves the side register without a following word on every link and
class (the case that both mutants change), where the run before had none on links 0, 1 and 6.

Each mutant was then built by hand into one link's staging unit at a time and run with
``+test=preempt`` in the simulator:

=========  ======================================  ==========================
mutant     previous bench                          bench with the new steps
=========  ======================================  ==========================
2          fails on links 2, 3, 4, 5 and 7         fails on all eight links
21         fails on links 3, 5 and 7               fails on all eight links
=========  ======================================  ==========================

``signoff run signoff/mmrx.toml --only lock,design,bench,coverage,mutants --out
build/signoff/s6bench -j 4`` on the bench of 7941785 (4.6 minutes) passes all twelve runs (the
preempt run in 2.5 s of Verilator, 40,277 cycles in the simulator), gives 98.85% of lines and 97.71%
of branches as in release 1.1, and leaves the same survivors 3, 7 and 93. Mutants 2, 21 and 100 are
caught by ``test=preempt`` as before. Gate-level runs of the new steps were not made.


Owed splice in the errors run
-----------------------------

The sign-off draw on b6427ab left mutants 95 and 104 alive in the tracker's owed flag (line 553 of
the tracker). The mutant netlist applies each of them to one context only, mutant 95 to context 8
(link 4, preemptable) and mutant 104 to context 2 (link 1, preemptable). The copies that failed
``test=splice_owed`` before had the change in all sixteen contexts, so they did not stand for the
sign-off mutants, and no sign-off run reached a second drop on either context.

The errors run now ends with two further steps after its existing ones. The first is the splice
owed schedule of link 7's express context. The second loads the retire queue in the same way with
link 4's preemptable context last in the order. Its held fragment is abandoned together with those
of the other links, and its next preemptable frame takes a segment and is dropped by ``rxN_err`` on
word 8 while the abandoned chain still waits for its splice. The frames that must arrive are
checked byte for byte, the drops are checked under their causes in the counters, and every segment
must be free at the end.

=================================  =========================  ==============================
figure                             b6427ab                    8d565b6
=================================  =========================  ==============================
sign-off bench runs                12 of 12                   12 of 12
lines covered                      98.85% (1,034 of 1,046)    98.85% (1,034 of 1,046)
branches covered                   97.71% (512 of 524)        97.71% (512 of 524)
mutants caught, all                28 of 30                   28 of 30
mutants caught, control            17 of 20                   18 of 20
survivors                          3, 7, 93, 95, 104          3, 7, 93, 104
errors run in Verilator            538 us, 2.6 s              1 ms, 4.4 s
=================================  =========================  ==============================

The after figures come from ``signoff run signoff/mmrx.toml --only
lock,design,bench,coverage,mutants --out build/signoff/bench2 -j 4`` on 8d565b6 (6 minutes), in
which ``test=errors`` catches mutant 95. The errors run stays far inside the bench limit of 40 s.
``make sim-directed`` passes all six runs, and the errors run passes in the simulator.

Unchecked
~~~~~~~~~

Mutant 104 still survives. A round with link 1's preemptable context as the target was tried in a
Verilator build of the bench, but the retire pointer reaches context 2 early in the order, so its
abandoned chain was spliced 8 to 12 cycles after the drop, before the next frame had a segment. That
context needs a schedule in which the retire of link 1's express frame comes just before the drop.
Gate-level runs of the new steps were not made.

Owed splice on link 1's preemptable context
-------------------------------------------

Mutant 104 holds the owed flag of context 2 (link 1, preemptable) at 0 (``'!splice_free' stuck at
0`` on line 553 of the tracker), so a second chain dropped while the context's first splice still
waits is never owed. In the round of link 4's preemptable context the pointer reaches context 2
soon after its drop, because only contexts 0 and 1 come after it in the order and the pointer
wraps as soon as no higher context waits.

The errors run now ends with a third round of the same kind, with link 1 as the target. Link 1's
express frame before its next preemptable frame commits as an append, which leaves the retire
pointer on context 3. Its descriptor line then waits for bank 1 while the other links' lines are
written, and no splice or append is retired in that time, so all 15 other contexts wait when the
line is taken and the pointer reaches context 2 last. The idle cycles before the fragments, link
1's lag and the other links' express lengths were chosen by a search in Verilator with the round
alone, as the schedule whose neighbours (one cycle of offset or lag, 4 bytes of length) also make
the chain owed. The frames that must arrive are checked byte for byte, the drops under their
causes, and every segment must be free at the end, as in the other rounds.

A monitor of the tracker's registers, run beside the bench in Verilator and not kept, gave on
3a89c29, counting from link 1's abandon drop:

=======  ==================================================================
cycle    event
=======  ==================================================================
-6       link 1's express frame appended, retire pointer on context 3
0        abandon (code 8), chain moved to the splice record
1 to 6   descriptor line held for bank 1, no splice or append retired
2        start event of link 1's next preemptable frame
7        all 15 other contexts wait to retire
14       first segment of that frame granted
18       rx error drop on word 8, second chain owed in the open record
26       first splice retired, second chain moved to the splice record
61       start event of the 64-byte frame after it, which is delivered
=======  ==================================================================

A copy of the tracker under ``build/``, with line 553 changed for context 2 only, fails the new
round in Verilator. With the design's assertions off (``+verilator+noassert``), as in the mutant
check, which reads the RTL without them, the run ends at the ports::

  BENCH FAIL frame 1669 (link 1) should have been dropped but was delivered (test errors, step retire queue ahead of link 1's preemptable context, cycle 97300)

With the assertions on, it stops at the tracker's assertion that a context's first segment
starts a new chain. The errors run of 8d565b6 passes on that copy, and the tracker as written
passes the new run. The mutated design of the sign-off draw, built with the new bench, fails with
the same line under ``+signoff_mutant=104`` and still fails on mutant 95 (frame 1608 on link 4).

=================================  =========================  ==============================
figure                             8d565b6                    0f5416f
=================================  =========================  ==============================
sign-off bench runs                12 of 12                   12 of 12
lines covered                      98.85% (1,034 of 1,046)    98.85% (1,034 of 1,046)
branches covered                   97.71% (512 of 524)        97.71% (512 of 524)
mutants caught, all                28 of 30                   28 of 30
mutants caught, control            18 of 20                   19 of 20
survivors                          3, 7, 93, 104              3, 7, 93
errors run in Verilator            1 ms, 4.4 s                1 ms, 6.0 s
=================================  =========================  ==============================

The figures of 0f5416f come from ``signoff run signoff/mmrx.toml --only
lock,design,bench,coverage,mutants --out build/signoff/bench -j 4`` (about 8 minutes), in which
``test=errors`` catches mutants 95 and 104. The twelve runs take 22.9 s together, inside the
bench limit of 40 s. ``make sim-directed`` passes all seven runs, and the errors run passes in the
simulator.

The first splice is retired 8 cycles after the second drop. The catch rests on this one schedule
and on the hold of the descriptor line, which follows the other links' bank 1 traffic, so a change
of the write path's grant order can move it. Gate-level runs of the new round were not made.
