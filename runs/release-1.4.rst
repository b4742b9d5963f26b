Release 1.4
===========

Release 1.4 is commit 63c936a. It differs from release 1.3 (6d9cc02) in the receiver: an abandon
or reclaim drop of a suspended preemptable frame now leaves the event queue after an express end
event of the same cycle, because the property checker and the directed run ``test=late_end`` lost
an express frame within the link contract with the old order (run record Staging rate bound,
sections Late end event and eight links, Late end in the testbench and Receiver event order). The
testbench adds the directed runs ``late_end`` and ``abandon_after_end`` outside sign-off. The whole
run, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 FLOW_THREADS=4`` on a clean checkout, took
70 minutes on a machine shared with other runs and ended in SIGNOFF PASS with 29 checks passing
and 5 not applicable. ``make views-check`` ran inside it and passed, and ``make routed-picture``
drew ``doc/images/layout.png`` from its DEF.

Excerpt of the run::

  PASS  gatesim      24 of 24 items passed, 564 s
  PASS  mutants      2 of 2 items passed, 1056 s
  PASS  lvs          10 of 10 items passed, 1628 s
  PASS  drc          3 of 3 items passed, 3107 s
  figures: ... synth_cells=59720 die_area_um2=8.0615e+06 cell_area_um2=7.2833e+05 power_mw=145.37
           period_ns=12.8 setup_slack_ns=0.51201 hold_slack_ns=0.1046 ...
  SIGNOFF PASS mmrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (6d9cc02)
     - release 1.4 (63c936a)
   * - cells after synthesis, registers, clock gates
     - 60,078, 11,979, 640
     - 59,720, 11,979, 640
   * - instances in the final netlist, all approved
     - 78,441
     - 80,491
   * - setup, functional ss / tt / ff
     - +0.521 / +3.647 / +4.389 ns
     - +0.512 / +3.538 / +4.344 ns
   * - hold, functional ss / tt / ff
     - +0.405 / +0.207 / +0.096 ns
     - +0.416 / +0.191 / +0.105 ns
   * - hold, shift mode ss / tt / ff
     - +0.691 / +0.315 / +0.174 ns
     - +0.655 / +0.313 / +0.169 ns
   * - worst SRAM input slew at ss (limit 0.25 ns)
     - 0.222 ns
     - 0.229 ns (u_buffer_ram.u_a1/addr1[8]), no pin of 590 over
   * - power, workload / IR drop
     - 144.8 mW / 0.083%
     - 145.4 mW / 0.083%
   * - line and branch coverage
     - 98.85% / 97.71%
     - 98.85% / 97.71%
   * - mutants, all / control
     - 28 of 30 / 19 of 20, survivors 3, 7, 93
     - 28 of 30 / 19 of 20, survivors 3, 7, 93
   * - cell area, die
     - 717,788 um2, 8,066,653 um2
     - 728,332 um2, 8,061,467 um2 (3,575 x 2,255 um)
   * - clk latest arrival ss / tt / ff, skew at ss
     - 6.385 / 3.514 / 2.278 ns, 0.447 ns
     - 6.697 / 3.633 / 2.335 ns, 0.544 ns
   * - pclk latest arrival ss / tt / ff, skew at ss
     - 2.268 / 1.218 / 0.787 ns, 0.212 ns
     - 2.266 / 1.205 / 0.772 ns, 0.266 ns
   * - idle standard-cell power against the workload
     - 12.69%
     - 11.15% (4.684 against 42.003 mW)
   * - flops behind a clock gate, hold buffer area
     - 99.34%, 4.83%
     - 99.34%, 5.58% (40,630 of 728,027 um2)

Every own check passed except the clock tree, which misses clk's insertion limit of 3.5 ns at ss
(6.697 ns) and at tt (3.633 ns) and stands in the pending list. pclk passes at every corner. The
scan shift check flushed all nine chains with no bit wrong or unknown, and the four-state reset
check passed on the RTL and on both netlists. The clk figures moved by 0.3 ns against release 1.3
with a netlist that synthesis mapped anew, within the scatter that the pclk strip record shows.

Outside the run, ``make -k sim-directed`` passed all nine directed runs and ``make mutant-proofs``
passed every entry on this receiver. ``make staging-proof`` passed every entry in 20.6 minutes on
the proof files of 2796bf3 with the same RTL, and the eight-link induction gave no answer in 23
minutes.

Whole run repeated on commit fb984e9
------------------------------------

Commit fb984e9 has the RTL of release 1.4 with the two assertion guards of the receiver and the
staging unit, the testbench whose resets fall at time zero, and the random-start runs in CI. The
whole run, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 FLOW_THREADS=4`` on a clean
checkout of fb984e9 (sign-off command 1.6d), took 60 minutes on this machine and ended in SIGNOFF
PASS with 29 checks passing and the same 5 not applicable::

  PASS  gatesim      24 of 24 items passed, 426 s
  PASS  mutants      2 of 2 items passed, 908 s
  PASS  lvs          10 of 10 items passed, 1337 s
  PASS  drc          3 of 3 items passed, 2337 s
  figures: ... synth_cells=59720 die_area_um2=8.0615e+06 cell_area_um2=7.2833e+05 power_mw=145.37
           setup_slack_ns=0.51201 hold_slack_ns=0.1046 ...
  SIGNOFF PASS mmrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that ``--record`` writes left ``runs/signoff.csv`` byte for byte as committed, and the
own checks gave the figures of the table above to the last digit: clk 6.697 ns at ss and 3.633 ns
at tt (the only miss, pending), idle power 11.15%, hold buffers 5.58%, SRAM input slew 0.229 ns at
ss, scan shift and the four-state reset check passing, and the views check comparing 3,306 port
figures. The layout flow at four threads therefore gave release 1.4's layout again from the
current files.

On the same checkout, outside the run: ``make -k sim-directed`` passed all nine directed runs,
``make mutant-proofs`` and ``make descriptor-hold`` passed every entry, ``make staging-proof`` ended
every entry as listed in 13 minutes (the eight-link bound is not among them), and ``make model``
passed (both Murphi models with no error found, the staging search with no loss under the current
grant order and 320 losing schedules under the frozen one, as it must).

Unchecked
---------

The shift-mode hold repair inserted 5,347 hold buffers for 266 endpoints and was not reduced. The
eight-link staging bound stays without a proof.
