Whole sign-off run with the own pclk tree
========================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 FLOW_THREADS=4`` ran on a clean work tree of
commit 8a6da78: synthesis, the layout flow to GDS on four threads, the whole sign-off run in both
modes at ss, tt and ff, and the own checks, in 51 minutes. Global routing left no overflow (setup
+0.190 ns on global routes), detailed routing left no marker, and the antenna ECO stage found no
pin to mend. The sign-off run took 39 minutes, DRC being 38 of them, and wrote runs/signoff.csv.

Verdict::

  SIGNOFF PASS mmrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against the run release-first, structure and crossings pass with the configuration of 68722bd,
and electrical passes since repair after the tree runs with ``scan_en`` free (9304780).

=====================================  ===================================================================
check or figure                        result
=====================================  ===================================================================
setup, worst mode and corner           +0.386 ns (func, ss, ``u_tracker.police_last[3]`` to ``u_policer_ram.u_p1/csb1``)
hold, worst mode and corner            +0.100 ns (func, ff, ``rx6_data[2]`` to ``g_link[6].u_rx.in_data[2]``)
slew, capacitance, fanout              0 pins over; worst slew 0.254 ns at ss (``u_buffer_ram.u_a1/addr1[7]``)
clock port skew, ss                    clk 0.208 ns (at most 0.5), pclk 0.236 ns (at most 0.75)
power, workload                        136.0 mW over the whole run (tt), the SRAMs at their stated 6 mW each
IR drop                                0.083% on each rail
coverage                               lines 98.36%, branches 97.31%
mutants                                26 of 30 (survivors 3, 7, 18, 26), control 19 of 20 (survivor 93)
gate-level bench                       24 of 24 runs on the synthesized and the final netlist
DRC, LVS, antennas                     pass (SRAMs as black boxes, density not checked)
=====================================  ===================================================================

Excerpt of report.json (slack and clocks)::

  setup/func/ss_100C_1v60  pass  0.38637 ns (at least 0), u_tracker.police_last[3]$_DFFE_PN0P_/Q to u_policer_ram.u_p1/csb1
  hold/func/ff_n40C_1v95   pass  0.09962 ns (at least 0), rx6_data[2] to g_link[6].u_rx.in_data[2]$_DFF_P_/D
  port_skew/func/ss_100C_1v60/clk   pass  0.20811 ns (at most 0.5), u_rdpath.fab_valid$_DFF_PN0_/CLK at 5.417, mean 5.625
  port_skew/func/ss_100C_1v60/pclk  pass  0.23554 ns (at most 0.75), u_apb.request_toggle$_DFFE_PN0P_/CLK at 2.529, mean 2.765

Own checks
----------

=================================  =====================  =========================================
check                              limit                  result
=================================  =====================  =========================================
clk insertion, ss / tt / ff        3.5 ns                 6.22 / 3.39 / 2.19 ns (miss at ss)
clk skew, ss / tt / ff             0.6 ns                 0.69 / 0.35 / 0.21 ns (miss at ss)
pclk insertion, ss / tt / ff       3.5 ns                 3.14 / 1.68 / 1.08 ns
pclk skew, ss / tt / ff            0.6 ns                 0.55 / 0.27 / 0.16 ns
idle standard-cell power           15% of workload        18.2% over the whole runs (5.938 against
                                                          32.666 mW, miss); 12.4% over the marked
                                                          windows (4.759 against 38.370 mW)
flops behind a clock gate          at least 90%           99.33% of 11,739
hold buffers                       under 8% of cell area  1.91% (13,060 um2)
approved cells, routed netlist     all                    71,687 instances, none outside the list
routed layout (outline, pins,      as the floorplan       152 of 152
utilization, chains, layers)
four-state reset check             no unknown control     pass on RTL, synthesized and routed netlist
scan shift, nine chains            every bit              pass (8 chains of 1,456 to 1,457, 1 of 85)
=================================  =====================  =========================================

The idle figure of the make target was the whole-run average, since the commit measured here had
no power window. The windowed figures come from two ``signoff run --only power`` runs on the same
layout with the configuration of the next commit (c5b673a), one with
``-D power_test=idle -D power_from=idle_start_ns -D power_to=idle_end_ns``; the run record
Idle power over the marked windows gives the cause.

Areas of the routed DEF: standard cells 683,243 um2 (71,677 instances), taps 81,419 um2, macros
2,845,385 um2, together 3,610,047 um2 in a core of 7,797,600 um2 (46.3%), die 8,042,418 um2.

Not checked
-----------

The SRAMs are black boxes to DRC and LVS, and DRC did not check density. Power takes the SRAMs
at their stated figure and leaves out glitch power, since its activity comes from a run without
cell delays.
