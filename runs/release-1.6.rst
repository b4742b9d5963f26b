Release 1.6
===========

Release 1.6 is commit d86e0aa. It differs from release 1.5 (6d786fb) in the write path's grant
order, which now serves waiting lines first and then the link with the oldest backlog in place of
round robin (run record Staging rate bound, section Testbench replay and the age order), in the
global routing's met1 capacity cut (0.1 in place of 0.15, same record), and in the testbench: the
replay test, and a grant order schedule at the end of ``test=preempt``. The whole run, ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 FLOW_THREADS=4`` on a clean checkout with the sign-off command
1.6d, took 63 minutes on this machine and ended in SIGNOFF PASS with 29 checks passing and 5 not
applicable. ``make views-check`` ran inside it and passed, and ``make routed-picture`` drew
``doc/images/layout.png`` from its DEF.

Excerpt of the run::

  PASS  bench        16 of 16 items passed, 87 s
  PASS  gatesim      24 of 24 items passed, 483 s
  PASS  mutants      2 of 2 items passed, 1082 s
  PASS  lvs          10 of 10 items passed, 1494 s
  PASS  drc          3 of 3 items passed
  figures: ... bench_latency_cycles=9 bench_fabric_lines_per_cycle=0.982 synth_cells=60444
           die_area_um2=8.0687e+06 cell_area_um2=7.0038e+05 power_mw=143.63 period_ns=12.8
           setup_slack_ns=0.36548 hold_slack_ns=0.048893 ...
  SIGNOFF PASS mmrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

An earlier whole run on commit 45eace9, the same RTL and layout without the testbench change, gave
the same layout figures to the last digit and SIGNOFF PASS, with 27 of 30 mutants caught: mutant 23
(the write path's keep rule with the grant inverted, on link 5) survived. The grant order schedule
of ``test=preempt`` was written for it, seen to fail on the mutant (link 5's frame reached the fabric
port before link 6's) and to pass on the RTL, and in this run the mutant is caught.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (6d786fb)
     - release 1.6 (d86e0aa)
   * - cells after synthesis, registers, clock gates
     - 59,720, 11,979, 640
     - 60,444, 12,001, 640
   * - instances in the final netlist, all approved
     - 75,144
     - 74,517
   * - setup, functional ss / tt / ff
     - +0.526 / +3.583 / +4.394 ns
     - +0.365 / +3.750 / +4.473 ns
   * - hold, functional ss / tt / ff
     - +0.367 / +0.134 / +0.071 ns
     - +0.356 / +0.114 / +0.049 ns
   * - hold, shift mode ss / tt / ff
     - +0.178 / +0.078 / +0.050 ns
     - +0.356 / +0.114 / +0.049 ns
   * - worst SRAM input slew at ss (limit 0.25 ns)
     - 0.229 ns
     - 0.217 ns (u_buffer_ram.u_a2/din0[18])
   * - power, workload / IR drop
     - 145.0 mW / 0.083%
     - 143.6 mW / 0.083%
   * - line and branch coverage
     - 98.85% / 97.71%
     - 98.84% / 97.70%
   * - mutants, all / control
     - 28 of 30 / 19 of 20, survivors 3, 7, 93
     - 28 of 30 / 19 of 20, survivors 4, 7, 93
   * - cell area, die
     - 706,618 um2, 8,061,467 um2
     - 700,377 um2, 8,068,727 um2
   * - clk latest arrival ss / tt / ff, skew at ss
     - 6.670 / 3.620 / 2.334 ns, 0.524 ns
     - 6.687 / 3.644 / 2.350 ns, 0.413 ns
   * - pclk latest arrival ss / tt / ff, skew at ss
     - 2.265 / 1.205 / 0.772 ns, 0.266 ns
     - 2.158 / 1.154 / 0.743 ns, 0.210 ns
   * - idle standard-cell power against the workload
     - 11.23% (4.677 against 41.643 mW)
     - 10.41% (4.192 against 40.260 mW)
   * - flops behind a clock gate, hold buffer area
     - 99.34%, 2.67% (18,838 of 706,312 um2)
     - 99.34%, 2.53% (17,712 of 700,071 um2)
   * - wire length
     - 5,158,877 um
     - 5,121,540 um

The mutant list is drawn from the RTL, and the write path's new lines moved its numbers: survivor 4
of this run is the receiver's ``in_eop`` without reset, survivor 3 of release 1.5, which ``make
mutant-proofs`` proves changes no output. The order adds 28 registers and drops the 6 of the two
last winners (12,001 against 11,979 registers); synthesis gives 724 cells more than release 1.5.
The worst setup path at ss now runs from a receiver's event queue to the descriptor queue's unit
gate. The worst hold, functional and shift mode alike, is the tracker's
``chain_tail[6]`` to ``splice_tail[15]`` path at ff, +0.049 ns.

Every own check passed except the clock tree, which misses clk's insertion limit of 3.5 ns at ss
(6.687 ns) and at tt (3.644 ns) and stays in the pending list. The scan shift check flushed all nine
chains with no bit wrong or unknown, the four-state reset check passed on the RTL and on both
netlists, the SRAM input slew check found none of 590 pins over 0.25 ns, and the views check passed.

Outside the whole run, on this RTL: ``make sim-directed`` (9 of 9), ``make staging-replay`` (5 of 5)
with its bad case, and ``make model`` (17 minutes) passed; ``make model-staging-search`` passed on
the working tree that became commit f8ef69a, whose model files are those of this commit.

Unchecked
---------

The eight-link staging bound has no proof: the search and five replays show no loss under the new
order, but they are not exhaustive (run record Staging rate bound). Review row T2 keeps no bound
(run record Descriptor line hold). The shift-mode hold at ff is now the same tracker path as the
functional one, +0.049 ns, on sign-off's own extraction, and was not looked at under any further
derating.
