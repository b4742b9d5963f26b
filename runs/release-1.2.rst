Release 1.2
===========

Release 1.2 is commit bb61392. It holds two changes since release 1.1: the tracker keeps a
dropped chain in a splice record of its context (review row T1, run record Staging rate bound,
section Splice record), and a routed stage repairs hold under the shift-mode constraints. The
whole run, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 FLOW_THREADS=4`` on a clean
checkout, took 47 minutes and ended in SIGNOFF PASS with 29 checks passing and 5 not applicable.
``make views-check`` ran inside it and passed, and ``make routed-picture`` drew
``doc/images/layout.png`` from its DEF.

Shift-mode hold
---------------

The first whole run of the tracker change (commit 3c05b40) failed one sign-off item::

  FAIL  slack        41 of 42 items passed
        fail hold/shift/tt_025C_1v80: -0.009914 ns (at least 0), scan_in[1] to
        g_link[7].u_rx.saved_crc[24]$_DFF_P_/SCD

The functional constraints hold ``scan_en`` low and make the scan inputs' hold a false path, so the
layout stages never timed a chain head. The head of chain 1 sits late in the tree (its clock pin
0.4 ns after the register that sign-off's port budget counts from, at tt), and its port path is
0.25 ns long. A stage after detailed routing (``flow/11_shift_hold.tcl``) now loads sign-off's
shift constraints and repairs hold with a margin of 0.15 ns, and the stages after the tree time the
typical corner as well. With the typical corner alone the miss grew to 0.033 ns, because the
repair still did not see these paths.

.. list-table::
   :header-rows: 1

   * - figure
     - 3c05b40 (no shift stage)
     - bb61392 (release 1.2)
   * - worst hold, shift mode, ss / tt / ff
     - pass / -0.010 / pass ns
     - +0.586 / +0.256 / +0.130 ns
   * - worst hold, any mode
     - -0.010 ns
     - +0.080 ns (functional, ff)
   * - worst setup (functional, ss)
     - not recorded
     - +0.444 ns
   * - hold buffers, share of cell area
     - 2.07%
     - 4.97% (35,753 of 718,938 um2)
   * - idle standard-cell power against the workload
     - 13.55%
     - 13.47%

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
   * - cells after synthesis, registers, clock gates
     - 60,078, 11,979, 640
   * - instances in the final netlist, all approved
     - 78,940
   * - setup / hold, worst mode and corner
     - +0.444 ns / +0.080 ns
   * - worst SRAM input slew at ss (limit 0.25 ns)
     - 0.213 ns (u_policer_ram.u_p1/addr0[1]), no pin of 590 over
   * - power, workload / IR drop
     - 146.1 mW / 0.083%
   * - line and branch coverage
     - 98.85% / 97.71%
   * - mutants, all / control
     - 28 of 30 / 17 of 20, survivors 3, 7, 93, 95 and 104
   * - cell area, macros, die
     - 719,276 um2, 2,845,385 um2, die 8,066,653 um2 (3,577 x 2,255 um)
   * - clk latest arrival ss / tt / ff, skew at ss
     - 6.94 / 3.81 / 2.46 ns, 0.52 ns
   * - pclk latest arrival ss, skew at ss
     - 3.52 ns, 0.71 ns

Every own check passed except the clock tree (clk insertion at ss and tt, and now pclk at ss), which
stands in the pending list. The testbench of later commits adds two owed-splice steps to
``test=errors``. Its partial run (lock, design, bench, coverage and mutants, on the content of
commit 8d565b6) gave 12 of 12 bench runs, the same coverage, and 28 of 30 and 18 of 20 mutants,
with mutant 95 caught and 3, 7, 93 and 104 surviving (run record Mutant survivors). Gate-level
runs of that testbench and a whole run on it were not made.

Unchecked
---------

The hold repair in shift mode inserted 5,133 buffers for 242 endpoints in one round, more than
the endpoints' misses suggest; the count was not reduced. The pclk tree was not looked at after it
missed by 0.02 ns and 0.11 ns of skew.
