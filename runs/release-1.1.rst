Release 1.1
===========

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 FLOW_THREADS=4`` ran on a clean work tree of
commit 925ad76, then ``make views-check``, ``make port-timing`` and ``make routed-picture``. The
run built synthesis (59,684 cells), the layout flow to GDS on four threads, the whole sign-off run
in both modes at ss, tt and ff, the hand-off views and the own checks, in about an hour, DRC being
47 minutes of it. It wrote runs/signoff.csv. A whole run of commit 990771d, which has the same
RTL, constraints and flow, had given the same 101 sign-off figures an hour before.

Verdict::

  SIGNOFF PASS mmrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against release 1.0, the repair after routing makes a first round on wires extracted with the slow
corner's rules and holds every net there to 75% of the design slew limit (run record SRAM input
pin slew limit), and the bench has the preempt run's parked-word schedules (run record Surviving
mutants). The clock tree stage and everything before routing are unchanged, and so is the clk
tree. Global routing left no overflow, detailed routing no marker, and the antenna ECO stage found
no pin to mend.

=====================================  ===================================================================
check or figure                        result
=====================================  ===================================================================
setup, worst mode and corner           +0.518 ns (func, ss, ``u_tracker.police_last[0]`` to ``u_policer_ram.u_p1/csb1``, an estimate)
hold, worst mode and corner            +0.028 ns (shift, ff, ``scan_in[5]`` to ``g_link[6].u_stage...byte_stored[6]/SCD``)
hold, functional mode                  +0.061 ns (ff, ``rx4_eop`` to ``g_link[4].u_rx.in_eop``)
slew, capacitance, fanout              0 pins over; worst slew 0.218 ns at ss (``u_policer_ram.u_p0/wmask0[0]``, an estimate)
clock slew at register pins, tt        128.6 ps (at most 150)
clock port skew, ss                    clk 0.125 ns (mean 6.270 ns), pclk 0.112 ns (mean 2.061 ns)
power, workload traffic                144.3 mW (tt), the SRAMs at their stated 6 mW each
IR drop                                0.083% on each rail (1.5 mV)
coverage                               lines 98.85%, branches 97.71%
mutants                                28 of 30 (survivors 3, 7), control 19 of 20 (survivor 93)
gate-level bench                       24 of 24 runs on the synthesized and the final netlist
goals                                  latency 9 cycles, 0.982 lines a cycle, die 8,048,634 um2
DRC, LVS, antennas                     pass (SRAMs as black boxes)
=====================================  ===================================================================

Own checks
----------

=================================  =====================  =========================================
check                              limit                  result
=================================  =====================  =========================================
clk insertion, ss / tt / ff        3.5 ns                 6.94 / 3.74 / 2.41 ns (miss at ss and tt)
clk skew, ss / tt / ff             0.6 ns                 0.67 / 0.36 / 0.23 ns (miss at ss)
pclk insertion, ss / tt / ff       3.5 ns                 2.22 / 1.19 / 0.77 ns
pclk skew, ss / tt / ff            0.6 ns                 0.17 / 0.08 / 0.05 ns
SRAM input slew, ss / tt / ff      0.25 ns                0.218 / 0.135 / 0.096 ns, no pin of 590 over
idle standard-cell power           15% of workload        11.99% (4.910 against 40.965 mW)
flops behind a clock gate          at least 90%           99.33% of 11,739
hold buffers                       under 8% of cell area  2.12% (14,603 um2)
approved cells, routed netlist     all                    73,135 instances, none outside the list
routed layout                      as the floorplan       152 of 152
four-state reset check             no unknown control     pass on RTL, synthesized and routed netlist
scan shift, nine chains            every bit              pass (8 chains of 1,456 to 1,457, 1 of 85)
hand-off views                     read back              pass, 3 corners, 3,306 port figures
=================================  =====================  =========================================

Areas of the routed DEF: standard cells 688,794 um2, taps 81,499 um2, macros 2,845,385 um2,
together 3,615,679 um2 in a core of 7,803,700 um2 (46.3%), die 8,048,634 um2.

Excerpts of the own checks::

  FAIL  clock insertion clk ss_100C_1v60 6.936 ns (at most 3.50), latest u_tracker.splice_pending[4]$_DFF_PN0_/CLK, 11674 sinks, 20 macro clock pins
  FAIL  clock skew clk ss_100C_1v60 0.670 ns (at most 0.60), earliest u_tracker.g_segment[99].entry[5]$_DFF_PN1_/CLK at 6.267 ns
  FAIL  clock insertion clk tt_025C_1v80 3.736 ns (at most 3.50), latest u_tracker.splice_pending[4]$_DFF_PN0_/CLK, 11674 sinks, 20 macro clock pins
  clock_tree: pending
  sram input pins read: 590, over 0.25 ns: 0

Misses
------

Only the clk tree misses, with the figures of release 1.0, since the tree is built before the
changed stage. Its pending row gives the cause and the three designed attempts. The latest sink
at ss is a tracker register 14 stages from the pin, where stages of 0.7 to 0.97 ns drive 800 um
of clock wire each.

The balancing pass after routing put the latest sink at 6.75 ns on the flow's own timing. The
finished design, extracted again with the flow's slow-corner rules and timed in OpenROAD, reads
every clk sink 0.09 to 0.33 ns later than sign-off (0.23 ns on average), and its spread is 0.57 ns
where sign-off reads 0.67 ns. The two extractions differ between sinks by more than the 0.07 ns
that the skew misses by, so the pass cannot settle the skew at ss on the flow's wires. This
comparison was made by hand on the routed design of 4102bf1, whose DEF is byte for byte that of
this run, and is not part of the flow.

The staging rate bound stays in the pending list. It is proved by the property checker for two
links only (run record Staging rate bound).

After the run
-------------

Later commits change the testbench (a new directed run, ``test=staging_drop``, which the sign-off
run does not call), the staging model and proofs, and documents. ``signoff run signoff/mmrx.toml
--only lock,design,bench,coverage,mutants`` on commit 0d09081 gave the same bench figures,
coverage (98.85% and 97.71%) and mutant results (28 of 30 and 19 of 20, the same survivors).

Not checked
-----------

The SRAMs are black boxes to DRC and LVS, and their timing, power and clock pin figures rest on the
typical-only view. Power leaves out glitch power. The views have not been used at chip level.
