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
