Release 1.7
===========

Release 1.7 is commit c194f39. It differs from release 1.6 (d86e0aa) in four RTL repairs (run record
RTL repairs of release 1.7): the staging assertion leaves out a class killed in the same cycle,
``RECLAIM_LEVEL`` resets to 10, and each half of the APB handshake is cleared only by its own
domain's reset and sees the other domain's reset through synchronizers. The testbench gained
``test=nobuf_start``, ``reclaim_rate`` and ``reclaim_need`` (outside the sign-off list, in ``make
sim-directed``) and the reset-skew bench. The layout was made anew from these files with the same
flow and settings. The whole run, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` (the flow at
its default of 4 threads) on a clean checkout with the sign-off command 1.6d, took 62 minutes on
this machine and ended in SIGNOFF PASS with 29 checks passing and 5 not applicable. ``make
views-check`` ran inside it and passed, ``make routed-picture`` drew ``doc/images/layout.png`` from
its DEF, and ``make port-timing`` wrote the port timing table of the integration notes from its
views.

Excerpt of the run::

  PASS  bench        16 of 16 items passed, 82 s
  PASS  crossings    9 of 9 items passed, 210 s
  PASS  gatesim      24 of 24 items passed, 534 s
  PASS  mutants      2 of 2 items passed, 1102 s
  PASS  lvs          10 of 10 items passed, 1411 s
  PASS  drc          3 of 3 items passed, 2691 s
  figures: ... bench_latency_cycles=9 bench_fabric_lines_per_cycle=0.988 synth_cells=60177
           die_area_um2=8.0667e+06 cell_area_um2=7.0562e+05 power_mw=144.39 period_ns=12.8
           setup_slack_ns=0.44394 hold_slack_ns=0.047411 ...
  SIGNOFF PASS mmrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (d86e0aa)
     - release 1.7 (c194f39)
   * - cells after synthesis, registers, clock gates
     - 60,444, 12,001, 640
     - 60,177, 12,007, 640
   * - instances in the final netlist, all approved
     - 74,517
     - 76,180
   * - setup, functional ss / tt / ff
     - +0.365 / +3.750 / +4.473 ns
     - +0.444 / +3.808 / +4.511 ns
   * - hold, functional ss / tt / ff
     - +0.356 / +0.114 / +0.049 ns
     - +0.497 / +0.231 / +0.120 ns
   * - hold, shift mode ss / tt / ff
     - +0.356 / +0.114 / +0.049 ns
     - +0.133 / +0.086 / +0.047 ns
   * - worst SRAM input slew at ss (limit 0.25 ns)
     - 0.217 ns
     - 0.229 ns (u_buffer_ram.u_b0/addr0[6]), none of 590 pins over
   * - power, workload / IR drop
     - 143.6 mW / 0.083%
     - 144.4 mW / 0.083%
   * - line and branch coverage
     - 98.84% / 97.70%
     - 98.84% / 97.70%
   * - mutants, all / control
     - 28 of 30 / 19 of 20, survivors 4, 7, 93
     - 26 of 30 / 19 of 20, survivors 4, 7, 8, 11, 93
   * - cell area, die
     - 700,377 um2, 8,068,727 um2
     - 705,624 um2, 8,066,653 um2
   * - clk latest arrival ss / tt / ff, skew at ss
     - 6.687 / 3.644 / 2.350 ns, 0.413 ns
     - 7.425 / 4.013 / 2.587 ns, 0.706 ns
   * - pclk latest arrival ss / tt / ff, skew at ss
     - 2.158 / 1.154 / 0.743 ns, 0.210 ns
     - 2.367 / 1.255 / 0.796 ns, 0.257 ns
   * - idle standard-cell power against the workload
     - 10.41% (4.192 against 40.260 mW)
     - 12.12% (4.971 against 41.021 mW)
   * - flops behind a clock gate, hold buffer area
     - 99.34%, 2.53% (17,712 of 700,071 um2)
     - 99.30%, 3.44% (24,251 of 705,339 um2)
   * - wire length
     - 5,121,540 um
     - 5,132,000 um

The worst setup path at ss runs from a receiver's event queue to the descriptor queue's unit gate,
as in release 1.6. The worst hold is in shift mode at ff, ``scan_in[5]`` into link 7's staging
unit, +0.047 ns; the functional worst is the tracker's ``alloc_address[5]`` at ff, +0.120 ns.

Mutants 8 (the toggle agreement in the APB start held at 1) and 11 (``rst_n`` inverted at the
bypass input of the pclk reset synchronizer, which only test mode selects) are new with the APB
repair. Commit 77d4f96 adds a test-mode phase to ``test=reset`` that fails on both mutants in the
simulator and in Verilator and passes on the RTL. The sign-off command run with ``--only
lock,design,bench,coverage,mutants,gatesim`` on 77d4f96, with release 1.7's netlists, passed each
check and caught 28 of 30 mutants (19 of 20 control), survivors 4, 7 and 93. In functional mode no input was found under
which mutant 8 changes an output: the term keeps the acknowledge synchronizer ahead of the core
half's view, which the reset synchronizer's two-edge hold and the initialization already order, and
a run of the reset-skew bench with both views given an extra synchronizer stage showed the same
outcomes on the RTL and the mutant. Mutants 4, 7 and 93 are those of release 1.6, proved to change
no output by ``make mutant-proofs``, which ended every entry as listed on this RTL.

Own checks
----------

The clock tree misses clk's insertion limit of 3.5 ns at ss (7.425 ns) and tt (4.013 ns), as in
earlier releases, and now also its skew limit of 0.6 ns at ss (0.706 ns), against 0.413 ns in
release 1.6. The earliest sinks are the read path's descriptor and refill registers (6.719 ns), the
latest a staging byte register of link 2. The pass after routing pads branches that are more than
0.25 ns early on the layout tool's own extraction. Extracted by that tool with sign-off's slow
rules, the finished tree reads 7.18 to 7.66 ns (0.48 ns, the read path's descriptor register at
7.20 ns), while OpenROAD's extraction with the same rules reads 6.72 to 7.41 ns (0.69 ns, the same
register at 6.72 ns), close to sign-off's figures, so the pass left that branch alone. These are
the arrivals of ``scripts/clock_arrivals.tcl`` on the two SPEF files of ``final.def``. A scratch
trial that feeds the pass OpenROAD's arrivals stopped in the pad pass, where a load that holds no
sink was given an arrival of -1e9 and asked for unbounded padding, and was not run again, so no
repair has landed. Both misses stand in the pending list. Every other own check passed: the scan shift flushed all nine
chains with no bit wrong or unknown, the four-state reset check passed on the RTL and on both
netlists, the SRAM input slew check found none of 590 pins over 0.25 ns, the idle power was 12.12%
of the workload, and the views check passed.

Outside the whole run, on this RTL: ``make sim-directed`` (12 of 12), ``make sim-reset-skew`` (66 of
66 runs) with its bad case, ``make staging-replay`` (5 of 5) with its bad case, ``make
descriptor-hold`` and ``make mutant-proofs`` ended as listed, and CI (``.ci/run``) passed on a clean
checkout of this commit. ``make model`` and ``make model-staging-search`` were not run; the model's
self-test passed with the new default.

Unchecked
---------

The eight-link staging bound has no proof (run record Staging rate bound), and review row T2 keeps
no bound (run record Descriptor line hold). The reset-skew bench runs the clocks at 12.8 and 25 ns
and holds each reset for at least 6 cycles in functional mode, so a shorter reset pulse is
exercised only in the test-mode phase of ``test=reset``.
