Whole sign-off run on the first clean routed design
===================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran on a clean work tree of commit fac723e:
synthesis, the layout flow to GDS on four threads, the whole sign-off run in both modes at ss, tt
and ff, and then the own checks. The flow reached detailed routing with no global overflow, and the
antenna ECO stage found no pin to mend. The sign-off run took 38 minutes, DRC being 24 of them, and
wrote runs/signoff.csv. The make target then stopped on a folder that did not yet exist, so the own
checks ran afterwards with ``make signoff-own`` on the same outputs.

Verdict::

  SIGNOFF FAIL mmrx (not signed off): 26 passed; failed: structure, crossings, electrical;
  not applicable: frozen, rebuilt, levels, faults, record

Against the first whole run (runs/signoff-first-whole.rst) gatesim, equiv, rtl, power, ir,
parasitics, antenna, slack, clocks, drc, lvs and mutants now pass.

=====================================  ==================================================================
check or figure                        result
=====================================  ==================================================================
setup, worst mode and corner           +0.422 ns (ss, ``u_tracker.police_last[3]`` to ``u_policer_ram.u_p1/csb1``)
hold, worst mode and corner            +0.087 ns
power, workload                        135.9 mW with the SRAMs' stated 6 mW each, IR drop within 3%
coverage                               lines and branches over 90%
mutants                                26 of 30, control draw passes (survivors 3, 7, 18, 26 and control 93)
gate-level bench                       24 of 24 runs on the synthesized and the final netlist
DRC, LVS                               pass (SRAMs as black boxes, density not checked)
structure                              failed: ``apb_paddr[0]``, ``apb_paddr[1]`` unread
crossings                              failed: the test-mode reset entry matched nothing
electrical                             failed: 32 scan_en pins at ss over 1.5 ns (1.908 ns worst)
=====================================  ==================================================================

The configuration then allowed the two byte-address bits as unread inputs (registers are
words) and dropped the test-mode reset entry, since shift mode has a single clock and no reset
crossing. ``signoff run --only structure,crossings`` on the same layout then passed both.

Own checks
----------

=================================  =====================  =========================================
check                              limit                  result
=================================  =====================  =========================================
clk insertion, ss / tt / ff        3.5 ns                 6.27 / 3.42 / 2.21 ns (miss at ss)
clk skew, ss / tt / ff             0.6 ns                 0.90 / 0.45 / 0.27 ns (miss at ss)
pclk insertion, ss                 3.5 ns                 3.70 ns (miss)
idle standard-cell power           15% of workload        18.0% (5.87 against 32.58 mW, miss)
flops behind a clock gate          at least 90%           99.3% of 11,739
hold buffers                       under 8% of cell area  2.0% (13,559 um2)
approved cells, routed netlist     all                    71,655 instances, none outside the list
routed layout (outline, pins,      as the floorplan       152 of 152
utilization, chains, layers)
four-state reset check             no unknown control     pass on RTL, synthesized and routed netlist
scan shift, nine chains            every bit              pass (8 chains of 1,455 to 1,457, 1 of 85)
=================================  =====================  =========================================

Areas of the routed DEF: standard cells 681,509 um2 (71,645 instances), taps 81,419 um2, macros
2,845,385 um2, together 3,608,313 um2 in a core of 7,797,600 um2 (46.3%), die 8,042,418 um2.

After this run
--------------

The scan_en branches that the clock gate copies stretch are split in post-tree repair (groups of 8
where a branch is wider than 600 um), and the met2 routing cut is 0.05 since a cut of 0.1 then left
one track over on one gcell edge. On the same netlist, ``signoff run --only electrical,slack`` gave
12 scan_en pins over the limit (1.621 ns worst), setup +0.183 ns and hold +0.073 ns. No whole run
has been made on that commit.
