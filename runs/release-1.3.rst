Release 1.3
===========

Release 1.3 is commit 6d9cc02. It holds three changes since release 1.2: the placement stage pulls
pclk's gates and registers into a strip beside the pclk pin (run record pclk registers in a strip
beside the pin), the errors run of the testbench has three owed-splice rounds, the last of which
catches mutant 104 (run record Mutant survivors), and the directed run ``test=splice_commit``
covers review row T2 outside sign-off. The RTL is that of release 1.2. The whole run, ``make
signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 FLOW_THREADS=4`` on a clean checkout, took 51
minutes and ended in SIGNOFF PASS with 29 checks passing and 5 not applicable. ``make
views-check`` ran inside it and passed, and ``make routed-picture`` drew ``doc/images/layout.png``
from its DEF. The slack, clock and electrical figures equal those of the partial run pclk-strip,
since the flow repeats exactly at 4 threads.

Excerpt of the run::

  PASS  bench        16 of 16 items passed, 47 s
  PASS  gatesim      24 of 24 items passed, 354 s
  PASS  slack        42 of 42 items passed, 408 s
  PASS  mutants      2 of 2 items passed, 708 s
  PASS  drc          3 of 3 items passed, 2188 s
  figures: ... synth_cells=60078 die_area_um2=8.0667e+06 cell_area_um2=7.1779e+05 power_mw=144.84
           period_ns=12.8 setup_slack_ns=0.52094 hold_slack_ns=0.096113 ...
  SIGNOFF PASS mmrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (bb61392)
     - release 1.3 (6d9cc02)
   * - cells after synthesis, registers, clock gates
     - 60,078, 11,979, 640
     - 60,078, 11,979, 640
   * - instances in the final netlist, all approved
     - 78,940
     - 78,441
   * - setup, functional ss / tt / ff
     - +0.444 ns at ss
     - +0.521 / +3.647 / +4.389 ns
   * - hold, functional ss / tt / ff
     - +0.080 ns at ff
     - +0.405 / +0.207 / +0.096 ns
   * - hold, shift mode ss / tt / ff
     - +0.586 / +0.256 / +0.130 ns
     - +0.691 / +0.315 / +0.174 ns
   * - worst SRAM input slew at ss (limit 0.25 ns)
     - 0.213 ns
     - 0.222 ns (u_buffer_ram.u_b0/addr0[3]), no pin of 590 over
   * - power, workload / IR drop
     - 146.1 mW / 0.083%
     - 144.8 mW / 0.083%
   * - line and branch coverage
     - 98.85% / 97.71%
     - 98.85% / 97.71%
   * - mutants, all / control
     - 28 of 30 / 17 of 20, survivors 3, 7, 93, 95, 104
     - 28 of 30 / 19 of 20, survivors 3, 7, 93
   * - cell area, die
     - 719,276 um2, 8,066,653 um2
     - 717,788 um2, 8,066,653 um2 (3,577 x 2,255 um)
   * - clk latest arrival ss / tt / ff, skew at ss
     - 6.94 / 3.81 / 2.46 ns, 0.52 ns
     - 6.385 / 3.514 / 2.278 ns, 0.447 ns
   * - pclk latest arrival ss / tt / ff, skew at ss
     - 3.52 / 1.88 / 1.20 ns, 0.71 ns
     - 2.268 / 1.218 / 0.787 ns, 0.212 ns
   * - idle standard-cell power against the workload
     - 13.47%
     - 12.69% (5.261 against 41.473 mW)
   * - flops behind a clock gate, hold buffer area
     - 99.34%, 4.97%
     - 99.34%, 4.83% (34,687 of 717,528 um2)

Every own check passed except the clock tree, which misses clk's insertion limit of 3.5 ns at ss
(6.385 ns) and at tt (3.514 ns) and stands in the pending list. pclk passes at every corner. The
scan shift check flushed all nine chains (1,486 or 1,487 flops on each clk chain, 85 on the pclk
chain) with no bit wrong or unknown, and the four-state reset check passed on the RTL and on both
netlists.

Unchecked
---------

The directed runs (``make sim-directed``, seven of seven in the simulator) are not part of the
sign-off run. The shift-mode hold repair, which inserted 4,691 hold buffers for 282 endpoints, was
not reduced. The staging rate bound for eight links stays without a proof.
