Release 1.9
===========

Release 1.9 is commit 87d7920. Its delivered RTL, testbench and constraints are those of release
1.8 (the RTL of release 1.7, c194f39). Its layout is release 1.6's (d86e0aa), rebuilt from the
frozen RTL and flow in ``rtl/`` and ``flow/``, with the RTL repairs put in as an ECO on the routed
database (run record ECO of the RTL repairs on release 1.6's layout). The whole run, ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` (the flow at its default of 4 threads) on a clean checkout
with the sign-off command 1.6d, took 64 minutes on this machine and ended in SIGNOFF PASS for the
ECO's configuration ``mmrx-eco``, with 30 checks passing and 4 not applicable. ``make
eco-views-check`` ran inside it and passed, ``make eco-routed-picture`` drew
``doc/images/layout.png`` from its DEF, and ``make eco-port-timing`` wrote the port timing table of
the integration notes from its views.

Excerpt of the run::

  PASS  bench        16 of 16 items passed, 80 s
  PASS  gatesim      24 of 24 items passed, 365 s
  PASS  slack        42 of 42 items passed, 389 s
  PASS  frozen       7 of 7 items passed, 455 s
  PASS  mutants      2 of 2 items passed, 819 s
  PASS  lvs          10 of 10 items passed, 1464 s
  PASS  drc          3 of 3 items passed, 2634 s
  figures: ... bench_latency_cycles=9 bench_fabric_lines_per_cycle=0.988 synth_cells=60177
           die_area_um2=8.0687e+06 core_area_um2=7.8235e+06 cell_area_um2=7.0065e+05
           wire_length_um=5.1268e+06 power_mw=143.65
  SIGNOFF PASS mmrx-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO logged::

  new cells 29, new registers 8, removed registers 2, type swaps 2, redrives 4, connections 190
  eco: 37 cells added, 2 registers removed, 29 cells swept
  eco: 86 nets to route again

The frozen check read 47 cells added, 31 removed, 2 resized, none moved and 132 nets routed again,
each within the configuration's except list.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8 (5536a62), new layout
     - release 1.9 (87d7920), ECO on release 1.6
   * - cells after synthesis, registers, clock gates
     - 60,177, 12,007, 640
     - the same netlist
   * - instances in the final netlist, all approved
     - 76,623
     - 74,533
   * - setup, functional ss / tt / ff
     - +0.331 / +3.869 / +4.511 ns
     - +0.365 / +3.750 / +4.473 ns
   * - hold, functional ss / tt / ff
     - +0.495 / +0.225 / +0.107 ns
     - +0.356 / +0.114 / +0.049 ns
   * - hold, shift mode ss / tt / ff
     - +0.562 / +0.225 / +0.107 ns
     - +0.356 / +0.114 / +0.049 ns
   * - worst SRAM input slew at ss (limit 0.25 ns)
     - 0.226 ns
     - 0.217 ns (u_buffer_ram.u_a2/din0[18]), none of 590 pins over
   * - power, workload / IR drop
     - 144.5 mW / 0.083%
     - 143.6 mW / 0.083%
   * - line and branch coverage
     - 98.84% / 97.70%
     - 98.84% / 97.70%
   * - mutants, all / control
     - 28 of 30 / 19 of 20, survivors 4, 7, 93
     - 28 of 30 / 19 of 20, survivors 4, 7, 93
   * - cell area, die
     - 707,635 um2, 8,066,653 um2
     - 700,648 um2, 8,068,727 um2
   * - clk latest arrival ss / tt / ff, skew ss / tt / ff
     - 7.459 / 4.047 / 2.624 ns, 0.409 / 0.226 / 0.167 ns
     - 6.687 / 3.644 / 2.350 ns, 0.413 / 0.269 / 0.176 ns
   * - pclk latest arrival ss / tt / ff, skew at ss
     - 2.369 / 1.255 / 0.796 ns, 0.258 ns
     - 2.190 / 1.174 / 0.755 ns, 0.184 ns
   * - idle standard-cell power against the workload
     - 11.95% (4.916 against 41.131 mW)
     - 10.45% (4.210 against 40.279 mW)
   * - flops behind a clock gate, hold buffer area
     - 99.30%, 3.61%
     - 99.30%, 2.53% (17,712 of 700,343 um2)
   * - wire length
     - 5,135,096 um
     - 5,126,849 um

The worst setup path at ss runs from link 4's receiver queue register to the enable of the
descriptor queue's unit gate, +0.365 ns. The worst hold, +0.049 ns at ff in both modes, is the scan
data input of the tracker's ``splice_tail[15]``, fed by a context's ``chain_tail[6]``, which is
release 1.6's worst hold and lies outside the ECO. The clock slew check reads its worst pin,
144 ps at tt against 150 ps, at the new ``u_apb.u_core_sync.q`` register on a pclk leaf. The
mutant run is the same RTL's as in release 1.8.

Own checks
----------

The clock tree meets the skew limit of 0.6 ns at every corner, for clk (0.413 ns at ss, earliest
sink link 1's ``saved_crc[20]`` at 6.274 ns) and pclk. It misses clk's insertion limit of 3.5 ns
at ss (6.687 ns, ``u_descq.g_entry[4].stored[38]``) and tt (3.644 ns, ``u_buffer_ram.u_b2/clk1``),
which are release 1.6's figures, and the miss stands in the pending list. Every other own check
passed: the scan shift flushed all nine chains with no bit wrong or unknown, the four-state reset
check passed on the delivered RTL and on both netlists, the SRAM input slew check found none of
590 pins over 0.25 ns at any corner, the idle power was 10.45% of the workload, the routed layout
check passed 152 items, the cell check found none of 74,533 instances outside the approved list,
and the views check compared 3,306 port figures (5 ps early to 15 ps late).

CI (``.ci/run`` with an empty home, on five cores) passed on a clean checkout of 87d7920 in 17
minutes. ``make sim-random``, ``make sim-directed``, ``make sim-reset-skew`` and ``make
staging-replay`` ran in it and passed, with their bad cases where they have one. ``make
mutant-proofs`` ran on the files of commit 195356d, which read the delivered RTL copy, and every
job ended as listed. ``make
model``, ``make model-staging-search``, ``make staging-proof``, ``make staging-arbiter`` and
``make descriptor-hold`` were not run again, since the delivered RTL did not change.

Unchecked
---------

As in release 1.8: the eight-link staging bound has no proof (run record Staging rate bound),
review row T2 keeps no bound (run record Descriptor line hold), and the reset-skew bench runs the
clocks at 12.8 and 25 ns with resets held for at least 6 cycles in functional mode. The frozen
design's own configuration (``signoff/mmrx.toml``) was not run in this release.
