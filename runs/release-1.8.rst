Release 1.8
===========

Release 1.8 is commit 5536a62. Its RTL, testbench and constraints are those of release 1.7
(c194f39, with the test-mode phase of ``test=reset`` from 77d4f96). Only the pass after detailed
routing changed: it now judges the clk tree on OpenROAD's extraction of the routed wires with the
slow corner's rules, in two rounds, and gives no buffer to a load with no sink below it (run record
Routed clk balancing on sign-off's arrivals). The whole run, ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8`` (the flow at its default of 4 threads) on a clean checkout with the sign-off
command 1.6d, took 56 minutes on this machine and ended in SIGNOFF PASS with 29 checks passing and
5 not applicable. ``make views-check`` ran inside it and passed, ``make routed-picture`` drew
``doc/images/layout.png`` from its DEF, and ``make port-timing`` wrote the port timing table of the
integration notes from its views.

Excerpt of the run::

  PASS  bench        16 of 16 items passed, 66 s
  PASS  slack        42 of 42 items passed, 345 s
  PASS  gatesim      24 of 24 items passed, 398 s
  PASS  mutants      2 of 2 items passed, 970 s
  PASS  lvs          10 of 10 items passed, 1313 s
  PASS  drc          3 of 3 items passed, 2372 s
  figures: ... bench_latency_cycles=9 bench_fabric_lines_per_cycle=0.988 synth_cells=60177
           die_area_um2=8.0667e+06 core_area_um2=7.8214e+06 cell_area_um2=7.0763e+05
           wire_length_um=5.1351e+06
  SIGNOFF PASS mmrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The pass after routing logged::

  routed clk tree, round 1: registers at 6.203 to 7.353 ns, 269 buffers ahead of early branches
  routed clk tree, round 2: registers at 6.843 to 7.410 ns, 188 buffers ahead of early branches

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7 (c194f39)
     - release 1.8 (5536a62)
   * - cells after synthesis, registers, clock gates
     - 60,177, 12,007, 640
     - the same netlist
   * - instances in the final netlist, all approved
     - 76,180
     - 76,623
   * - setup, functional ss / tt / ff
     - +0.444 / +3.808 / +4.511 ns
     - +0.331 / +3.869 / +4.511 ns
   * - hold, functional ss / tt / ff
     - +0.497 / +0.231 / +0.120 ns
     - +0.495 / +0.225 / +0.107 ns
   * - hold, shift mode ss / tt / ff
     - +0.133 / +0.086 / +0.047 ns
     - +0.562 / +0.225 / +0.107 ns
   * - worst SRAM input slew at ss (limit 0.25 ns)
     - 0.229 ns
     - 0.226 ns (u_buffer_ram.u_b0/addr0[6]), none of 590 pins over
   * - power, workload / IR drop
     - 144.4 mW / 0.083%
     - 144.5 mW / 0.083%
   * - line and branch coverage
     - 98.84% / 97.70%
     - 98.84% / 97.70%
   * - mutants, all / control
     - 26 of 30 / 19 of 20, survivors 4, 7, 8, 11, 93
     - 28 of 30 / 19 of 20, survivors 4, 7, 93
   * - cell area, die
     - 705,624 um2, 8,066,653 um2
     - 707,635 um2, 8,066,653 um2
   * - clk latest arrival ss / tt / ff, skew ss / tt / ff
     - 7.425 / 4.013 / 2.587 ns, 0.706 / 0.363 / 0.201 ns
     - 7.459 / 4.047 / 2.624 ns, 0.409 / 0.226 / 0.167 ns
   * - pclk latest arrival ss / tt / ff, skew at ss
     - 2.367 / 1.255 / 0.796 ns, 0.257 ns
     - 2.369 / 1.255 / 0.796 ns, 0.258 ns
   * - idle standard-cell power against the workload
     - 12.12% (4.971 against 41.021 mW)
     - 11.95% (4.916 against 41.131 mW)
   * - flops behind a clock gate, hold buffer area
     - 99.30%, 3.44% (24,251 of 705,339 um2)
     - 99.30%, 3.61% (25,550 of 707,350 um2)
   * - wire length
     - 5,132,000 um
     - 5,135,096 um

The worst setup path at ss runs from the tracker's ``release_valid`` to the enable of a copy of
the descriptor queue's unit gate, +0.331 ns. The worst hold, +0.107 ns at ff in both modes, is the
scan data input of link 2's staging register ``side_data[26]``, fed by a staging byte register.
The shift-mode hold at ff of release 1.7 (+0.047 ns, ``scan_in[5]``) is no longer the worst. The
mutant run is that of release 1.7's RTL with the test-mode phase of ``test=reset`` (77d4f96): it
catches mutants 8 and 11, and survivors 4, 7 and 93 are those that ``make mutant-proofs`` proves to
change no output.

Own checks
----------

The clock tree meets the skew limit of 0.6 ns at every corner, for clk (0.409 ns at ss, earliest
sink the read path's ``refill_line[31]`` at 7.050 ns) and pclk. It misses clk's insertion limit of
3.5 ns at ss (7.459 ns, ``u_wrpath.g_line[1].data[56]``) and tt (4.047 ns), 0.034 ns later than
release 1.7 and 0.77 ns and 0.40 ns later than release 1.6. The cause, a deeper tree on this
netlist's placement, and the three attempts at it are in the run record Routed clk balancing on
sign-off's arrivals. The miss stands in the pending list. Every other own check passed: the scan
shift flushed all nine chains with no bit wrong or unknown, the four-state reset check passed on
the RTL and on both netlists, the SRAM input slew check found none of 590 pins over 0.25 ns at any
corner, the idle power was 11.95% of the workload, the routed layout check passed 152 items, and
the views check compared 3,306 port figures (5 ps early to 15 ps late).

CI (``.ci/run`` with an empty home) passed on a clean checkout of 5536a62. ``make sim-random``,
``make sim-directed``, ``make sim-reset-skew`` and ``make staging-replay`` ran in it and passed,
with their bad cases where they have one.
``make model``, ``make model-staging-search``, ``make staging-proof``, ``make staging-arbiter``,
``make descriptor-hold`` and ``make mutant-proofs`` were not run again, since the RTL did not
change.

Unchecked
---------

As in release 1.7: the eight-link staging bound has no proof (run record Staging rate bound),
review row T2 keeps no bound (run record Descriptor line hold), and the reset-skew bench runs the
clocks at 12.8 and 25 ns with resets held for at least 6 cycles in functional mode.
