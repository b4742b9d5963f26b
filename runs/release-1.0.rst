Release 1.0
===========

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 FLOW_THREADS=4`` ran on a clean work tree of
commit 0f81290, then ``make views-check``. The run built synthesis (59,684 cells), the layout flow
to GDS on four threads, the whole sign-off run in both modes at ss, tt and ff, the hand-off views
and the own checks, in 59 minutes, DRC being 42 of them. It wrote runs/signoff.csv. The make target
ended with an error, because the own SRAM slew check missed with no pending row at the time. The
row was added after the run.

Verdict::

  SIGNOFF PASS mmrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against release-second, this run has the write path's new grant order (run record Staging rate
bound), the errors run's steps beyond the link contract (run record Surviving mutants), the SRAM
input pins held to 0.25 ns in the flow (run record SRAM input pin slew limit), the builder's single-buffer
chains taken out and the pass after routing (run record Designed clk tree attempts), the met1
capacity cut of 0.15 and the hold margin at the scan chain heads. Global routing left no overflow,
detailed routing no marker, and the antenna ECO stage found no pin to mend.

=====================================  ===================================================================
check or figure                        result
=====================================  ===================================================================
setup, worst mode and corner           +0.514 ns (func, ss, ``u_tracker.police_last[0]`` to ``u_policer_ram.u_p1/csb1``, an estimate)
hold, worst mode and corner            +0.027 ns (shift, ff, ``scan_in[5]`` to ``g_link[6].u_stage...byte_stored[6]/SCD``)
hold, functional mode                  +0.060 ns (ff, ``rx4_eop`` to ``g_link[4].u_rx.in_eop``)
slew, capacitance, fanout              0 pins over; worst slew 0.289 ns at ss (``u_policer_ram.u_p0/addr0[0]``, an estimate)
clock slew at register pins, tt        128.6 ps (at most 150)
clock port skew, ss                    clk 0.127 ns (mean 6.271 ns), pclk 0.112 ns (mean 2.061 ns)
power, workload traffic                144.3 mW (tt), the SRAMs at their stated 6 mW each
IR drop                                0.083% on each rail (1.5 mV)
coverage                               lines 98.85%, branches 97.71%
mutants                                26 of 30 (survivors 2, 3, 7, 21), control 18 of 20 (survivors 93, 100)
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
clk skew, ss / tt / ff             0.6 ns                 0.67 / 0.37 / 0.23 ns (miss at ss)
pclk insertion, ss / tt / ff       3.5 ns                 2.22 / 1.19 / 0.77 ns
pclk skew, ss / tt / ff            0.6 ns                 0.17 / 0.08 / 0.05 ns
SRAM input slew, ss                0.25 ns                0.288 ns at ``u_policer_ram.u_p0/addr0[0]``, 1 of 590
                                                          pins over (miss)
idle standard-cell power           15% of workload        11.99% (4.910 against 40.965 mW)
flops behind a clock gate          at least 90%           99.33% of 11,739
hold buffers                       under 8% of cell area  2.12% (14,603 um2)
approved cells, routed netlist     all                    73,133 instances, none outside the list
routed layout                      as the floorplan       152 of 152
four-state reset check             no unknown control     pass on RTL, synthesized and routed netlist
scan shift, nine chains            every bit              pass (8 chains of 1,456 to 1,457, 1 of 85)
hand-off views                     read back              pass, 3 corners
=================================  =====================  =========================================

Areas of the routed DEF: standard cells 688,794 um2, taps 81,499 um2, macros 2,845,385 um2,
together 3,615,678 um2 in a core of 7,803,700 um2 (46.3%), die 8,048,634 um2.

Excerpt of the own clock check at ss::

  FAIL  clock insertion clk ss_100C_1v60 6.938 ns (at most 3.50), latest u_tracker.splice_pending[4]$_DFF_PN0_/CLK
  FAIL  clock skew clk ss_100C_1v60 0.671 ns (at most 0.60), earliest u_tracker.g_segment[99].entry[5]$_DFF_PN1_/CLK at 6.267 ns
        macro clock pins clk ss_100C_1v60 6.300 to 6.818 ns

Misses and their causes
-----------------------

The ``clk`` tree came out 0.7 ns later at ss than in release-second (6.22 ns), and now misses at tt
as well. The tree stage gave 5.55 to 5.99 ns at placement, and routing added 0.95 ns, twice what
it added before, because the chains taken out leave clkbuf_8 cells driving up to 1,000 um, which
the placement estimate prices low. The pass after routing padded 384 branches towards the latest
sink, which the flow's extraction with the slow corner's rules put at 6.75 ns, 0.19 ns before
sign-off's figure, and the spread it left at ss is 0.67 ns. A whole run of commit 58b8459 (the
frozen RTL, the SRAM inputs held to 0.25 ns, no chains taken out), which was not recorded with
``--record``, gave the builder's tree 8.52 ns at ss, and failed hold in shift mode at ff by
0.004 ns at ``scan_in[4]``, which led to the hold margin at the chain heads.

One SRAM address pin reads 0.288 ns at ss in sign-off. The flow's repair met 0.25 ns on its own
extraction. Sign-off holds that pin to the design limit of 1.5 ns, so the miss shows only in the
own check.

Three mutants of the draw survive that release-second did not have (2, 21 and 100). All three are
in the staging unit's park and unpark logic (``unpark_idle``, ``byte_side``, ``side_valid``),
whose draw moved with the write path's change. Mutants 3, 7 and 93 survive as before, 7 and 93
with their proofs (``make mutant-proofs``).

Not checked
-----------

The SRAMs are black boxes to DRC and LVS, and their timing, power and clock pin figures rest on the
typical-only view. Power leaves out glitch power. The new survivors 2, 21 and 100 have no test or
proof yet. The views have not been used at chip level.
