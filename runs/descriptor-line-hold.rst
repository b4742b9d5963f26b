Descriptor line hold
====================

The tracker retires drop splices, commits and refusals one per cycle in context order. A commit
or refusal that appends to the overflow list leaves a descriptor line for bank 1, which the write
path takes only in a cycle in which no link has a live request for bank 1. The tracker holds the
line, and with it every retire, until then. Design review row T2 has a commit retired one turn of
the retire order late, behind its own context's splice, and the frame after the dropped one is
lost as an overrun (code 9) if it ends before that commit. This run asks how long one held line
can wait (the longest run of cycles in which bank 1 has a live request, called B here) and whether
B and the retire order bound the late commit's turn within that frame's time.

Longest bank 1 run
------------------

The staging model was run over its lock-step family (71,040 schedules) and a hill climb over
random schedules of several frames per link, with and without preemption, counting the longest run of cycles with a bank 1
request. The lock-step family gives 16 cycles, first in schedule ``[7, 48, 68, "E", 65, 70]``
(cycles 100 to 115 of the model), and four climbs of seven minutes each from random and lock-step
starts stopped at 16 as well. The same search with only links 0 to 2, or 0 and 1, active reached 3
and 2 cycles. These searches ran from scripts under ``build/`` that are not kept.

``tests/cases/bank_busy_schedule.py`` writes the receiver outputs of a lock-step schedule as a
module that the run's inputs are held to. The harness (``tests/cases/bank_busy.sv`` and
``bank_busy_rules.sv``) holds the split run of the staging bound as it stands: eight staging units
and the write path, each receiver replaced by its proved rules, kills and the overflow descriptor
line free. It counts the cycles in which ``bank1_live`` is not zero and asserts that a run is at
most ``LIMIT`` cycles long. The bound and the split run's lemmas are asserted in every state whose
past has no lost line, as in the staging proof.

.. list-table::
   :header-rows: 1

   * - run (``bank_busy.sby``)
     - result
     - time
   * - ``trace``, schedule held, ``LIMIT`` 16, 120 steps
     - PASS
     - 28 s
   * - ``trace_short``, schedule held, ``LIMIT`` 15
     - FAIL at step 116 (as it must): the RTL repeats the model's 16-cycle run
     - 37 s
   * - ``prove``, eight links, ``LIMIT`` 16, k-induction of depth 20
     - no answer: base case passes, the induction step ends in a counterexample
     - 1,108 s
   * - ``prove_pdr``, eight links, ``LIMIT`` 16, IC3
     - no answer: frame 21 when stopped
     - 40 min
   * - ``three_links``, ``LIMIT`` 16, k-induction of depth 20
     - no answer: induction step still open when stopped
     - 40 min
   * - ``three_tight``, three links, ``LIMIT`` 3, IC3
     - no answer: frame 14 when stopped
     - 40 min
   * - ``two_tight``, two links, ``LIMIT`` 2, IC3
     - no answer: frame 14 when stopped
     - 40 min
   * - ``two_induct``, two links, ``LIMIT`` 2, k-induction of depth 20
     - no answer: base case passes, the induction step ends in a counterexample
     - 22 s
   * - ``two_reach``, two links, ``LIMIT`` 2, bounded run of 45 steps
     - PASS: no run of 3 cycles within 45 steps of reset
     - 569 s
   * - ``two_short``, two links, ``LIMIT`` 1, bounded run of 45 steps
     - FAIL at step 26 (as it must): bank 1 requests of link 0 and then link 1 in consecutive cycles
     - 131 s

The induction counterexample of ``prove`` starts with bank 1 idle at step 3 and keeps it busy from
step 4 to step 20, with events on most links in most steps and kills on several. Whether that
first state is reachable is not known, and the lemmas do not exclude it. The two-link induction
ends in the same way: link 0 has bank 1 requests in two consecutive cycles and link 1 in the third,
which the bounded run from reset does not reach within 45 steps. One link is known to take two
grants on bank 0 in consecutive cycles (Staging rate bound), and nothing here rules out the same on
bank 1, so runs longer than the model's are not ruled out for any number of links, and 16 is only
the longest run found for eight.

A second harness (``tests/cases/bank_link.sv``, ``bank_link_rules.sv`` and ``bank_link.sby``) was
set up to bound B for eight links by a sum over single links. It holds one receiver's rules and one
staging unit with the grant free for a live request, and fills a bucket by 16 for each bank 1 grant
and drains it by one a cycle. If no link's bucket passes ``LIMIT``, each link takes at most
``(W + LIMIT) / 16`` bank 1 grants in any ``W`` cycles, and since a busy bank 1 grants a line every
cycle, B is at most ``LIMIT``. With ``LIMIT`` 32 IC3 fails the run at step 161 (633 s): one link takes
bank 1 grants in steps 151, 158 and 160, because free grants let a preemptable line wait 7 cycles
and the next but one follow 9 cycles later, with an express line between them. With ``LIMIT`` 48
IC3 gave no answer in 40 minutes (frame 28). Such a bound would in any case be loose, since the
write path's grants cannot bunch one link's lines as free grants do.

Retire turn
-----------

Read from the tracker RTL, a held descriptor line stops every retire. While ``apply_append`` is
set, ``push_ok`` is low, so every waiting commit is an append, and splices, refusals and appends
all wait out ``append_hold``. Round-robin retires each other context at most once before the
waiting context, unless the waiting context is itself passed over, so a turn holds at most 15
retires of other contexts and at most 15 held lines. Each held line waits at most B cycles, plus
the cycle after each release (``release_valid`` withholds the line), and each release also stops
splices and appends in its own cycle. Without releases a turn after a splice therefore lasts at
most ``16 + 15 B`` cycles, 256 with B at 16.

The late commit has less time than the row's 63 cycles from the first frame's end suggest. In the
splice commit run's timing the frame after the dropped one starts 9 cycles after the drop and its
end event comes 32 cycles after that, so the commit must be retired within 40 cycles of the drop,
and within 39 cycles of the splice when the splice is retired at once. Two held lines at B already
pass that: ``16 + 2 x 16 = 48`` cycles. In the staging model, with every retire an append and no
release, 15 held lines drain in at most 33 cycles in the schedule of the 16-cycle run, and in up to
48 cycles in a random schedule of five frames on each link, in which bank 1 is busy for up to 40
cycles of 63, again past 39. Whether 15 other contexts can hold appends that wait in that window, with that traffic on bank 1,
was not checked. The loss is therefore neither shown nor excluded, and no bound on the turn can be
given from B and the retire order.

The figures assume:

* that the overflow list holds frames throughout the turn, so that every commit is an append. Once
  the list is empty and the queue has room, commits go to the queue and are not held;
* that the policer has already answered the waiting commit, as in row T2. The other contexts'
  commits need their own verdicts, one per cycle through the policer's 3-cycle pipeline, which
  only spreads them out;
* no release. A release comes at most once per frame read, at most every 4 cycles for 64-byte
  frames, and can cost the retire pipeline 2 cycles each.

Reading the RTL also shows that a context with an event in a cycle (``event_any``) takes no retire
in it. If the pointer reaches the waiting context in the cycle of its next frame's start event
while another context after it waits, the commit is passed over and waits one more full turn.

Pass-over in the splice commit run
----------------------------------

The splice commit run does pass the commit over. A monitor of the tracker's retire request,
pointer, append hold, release and bank 1 request signals, printed each cycle from a copy of the
bench that is not kept (the RTL of commit fb984e9 in the simulator), gives for link 7's express
context (context 15), counting cycles from the start of the simulation:

=======  ==================================================================
cycle    event
=======  ==================================================================
1921     end event of the first frame (80 bytes)
1929     its commit is ready; the pointer takes context 14
1930     the next frame's start event on context 15: the context takes no retire in that cycle,
         and the pointer moves on to context 0, then serves the waiting contexts up to 13 in
         turn
1944     drop event of the 28-byte frame, so a splice of context 15 now waits as well
1952     the pointer reaches context 15 and retires the splice first
1960     the commit, after contexts 1, 5, 7, 9 and 11
1985     end event of the 64-byte frame, 25 cycles after the commit
=======  ==================================================================

Without the pass-over at cycle 1930 the commit would have been made before the drop, and the run
would not have met the case of row T2 at all. So the run reaches row T2 only through the
pass-over, which delayed the commit by 30 cycles (1930 to 1960).

Search for a longer turn
------------------------

The same copy of the bench took the schedule of ``test=splice_commit`` with its parameters free:
the offsets and express lengths of links 0 to 6, which of their frames end with a bad FCS, the
word of the other links' dropped frames, link 7's idle cycles and first frame length, the
preemptable fragment's cut, the fabric held ready or random, and an added express frame on each
of links 0 to 6 with free length and idle cycles before it. A hill climb scored each run by the
cycles from the 64-byte frame's end event back to the commit, and counted as a find any run in
which a frame of link 7 was lost or counter 9 moved. About 9,000 runs (five climbs of 90 to 360
rounds, 6 to 10 runs a round, 0.8 s a run) found no loss. The closest commit came 21 cycles before
that end event, against 25 in ``test=splice_commit``. Three more climbs also let the added frames be
preempted; their failures were all frames that the bench itself had set up wrongly (an added
preemptable frame cut by the abandon timer of 51 ticks, or an SMD error counted on a link other
than 7), not losses at link 7, and they are not counted. The search, its monitor and its logs ran
from a scratch folder and are not kept.

With the turn's contexts in that family, few contexts wait when the splice is retired (three
besides context 15 in the splice commit run, and two more join before the commit), and the fabric drains the overflow list meanwhile, so no held descriptor
line met a long run of bank 1 requests. Whether another family of schedules fills the turn with
held appends is still neither shown nor excluded.

Commands
--------

``make descriptor-hold`` writes the schedule and runs ``trace`` and ``trace_short``, which must end
in PASS and FAIL. After the split run gained receiver rules 8 and 9 and its counter lemmas (run record
Staging rate bound, section Express frames, frame bytes and counter lemmas), the two runs gave the same results in
35 s and 53 s. The proof attempts in the table were made before that change. Four of them were
run again on the files of commit fb984e9, four solver processes at once, each limited to 40
minutes:

.. list-table::
   :header-rows: 1

   * - run
     - before the change
     - after it
   * - ``two_induct`` (``bank_busy.sby``)
     - counterexample to the induction step, 22 s
     - the same, 69 s
   * - ``two_tight`` (``bank_busy.sby``), IC3
     - no answer, frame 14
     - no answer, frame 42
   * - ``three_tight`` (``bank_busy.sby``), IC3
     - no answer, frame 14
     - no answer, frame 54
   * - ``short`` (``bank_link.sby``), ``LIMIT`` 32, IC3
     - FAIL at step 161, 633 s
     - no answer, frame 30

The widened rules let IC3 reach further frames, but none of the four runs ends in a proof. The
bucket run no longer fails within 40 minutes; whether the new rules exclude the failing run of
step 161 or only slow its search was not checked. The other tasks run as::

   cd tests/cases
   timeout 2400 sby -f -d ../../build/proofs/bank_busy_prove bank_busy.sby prove
   timeout 2400 sby -f -d ../../build/proofs/bank_link_short bank_link.sby short

Each proof attempt was given at most 40 minutes on a machine shared with other runs, and at most
four solver processes ran at once.

Unchecked
---------

B is not proven for eight links, nor for two or three. The value 16 rests on the staging model's
searches and one RTL trace. The harness leaves out what the split run leaves out: the tracker's own
drops and ``splice_owed``, which hold a context's requests back and release them later, and an
empty free list, which stalls bank 0 only. States after a lost line are not checked. The retire
turn figures come from the staging model's bank 1 pattern with a retire pipeline worked out from
the RTL and written into the search scripts, not from a run of the tracker. No testbench run holds
a descriptor line, and the model's 48-cycle schedule was not run on the RTL.
