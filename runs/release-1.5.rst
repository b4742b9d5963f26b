Release 1.5
===========

Release 1.5 is commit 6d786fb. It differs from release 1.4 (63c936a) in the layout's shift-mode
hold margin, 0.05 ns in place of 0.15 ns (run record Shift-mode hold margin), and since release
1.4 in two assertion guards of the receiver and the staging unit that change no gate, the
testbench's resets, the proof files and CI. The whole run, ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8 FLOW_THREADS=4`` on a clean checkout with the sign-off command 1.6d, took 70
minutes on this machine, with proof runs beside it, and ended in SIGNOFF PASS with 29 checks
passing and 5 not applicable. ``make views-check`` ran inside it and passed, and ``make
routed-picture`` drew ``doc/images/layout.png`` from its DEF.

Excerpt of the run::

  PASS  gatesim      24 of 24 items passed, 523 s
  PASS  mutants      2 of 2 items passed, 1195 s
  PASS  lvs          10 of 10 items passed, 1576 s
  PASS  drc          3 of 3 items passed, 2834 s
  figures: ... synth_cells=59720 die_area_um2=8.0615e+06 cell_area_um2=7.0662e+05 power_mw=145.01
           period_ns=12.8 setup_slack_ns=0.52641 hold_slack_ns=0.049867 ...
  SIGNOFF PASS mmrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (63c936a)
     - release 1.5 (6d786fb)
   * - cells after synthesis, registers, clock gates
     - 59,720, 11,979, 640
     - 59,720, 11,979, 640
   * - instances in the final netlist, all approved
     - 80,491
     - 75,144
   * - setup, functional ss / tt / ff
     - +0.512 / +3.538 / +4.344 ns
     - +0.526 / +3.583 / +4.394 ns
   * - hold, functional ss / tt / ff
     - +0.416 / +0.191 / +0.105 ns
     - +0.367 / +0.134 / +0.071 ns
   * - hold, shift mode ss / tt / ff
     - +0.655 / +0.313 / +0.169 ns
     - +0.178 / +0.078 / +0.050 ns
   * - worst SRAM input slew at ss (limit 0.25 ns)
     - 0.229 ns
     - 0.229 ns (u_buffer_ram.u_a1/addr1[8])
   * - power, workload / IR drop
     - 145.4 mW / 0.083%
     - 145.0 mW / 0.083%
   * - line and branch coverage
     - 98.85% / 97.71%
     - 98.85% / 97.71%
   * - mutants, all / control
     - 28 of 30 / 19 of 20, survivors 3, 7, 93
     - 28 of 30 / 19 of 20, survivors 3, 7, 93
   * - cell area, die
     - 728,332 um2, 8,061,467 um2
     - 706,618 um2, 8,061,467 um2 (3,575 x 2,255 um)
   * - clk latest arrival ss / tt / ff, skew at ss
     - 6.697 / 3.633 / 2.335 ns, 0.544 ns
     - 6.670 / 3.620 / 2.334 ns, 0.524 ns
   * - pclk latest arrival ss / tt / ff, skew at ss
     - 2.266 / 1.205 / 0.772 ns, 0.266 ns
     - 2.265 / 1.205 / 0.772 ns, 0.266 ns
   * - idle standard-cell power against the workload
     - 11.15% (4.684 against 42.003 mW)
     - 11.23% (4.677 against 41.643 mW)
   * - flops behind a clock gate, hold buffer area
     - 99.34%, 5.58% (40,630 of 728,027 um2)
     - 99.34%, 2.67% (18,838 of 706,312 um2)
   * - wire length
     - 5,188,820 um
     - 5,158,877 um

The worst hold of the block is now the shift-mode chain head from ``scan_in[2]`` to
``g_link[7].u_stage.side_data[5]`` at ff, +0.050 ns. Every own check passed except the clock
tree, which misses clk's insertion limit of 3.5 ns at ss (6.670 ns) and at tt (3.620 ns) and stays
in the pending list; the clock tree itself is built as in release 1.4, and the arrivals moved by up
to 27 ps with the routing around the removed buffers. The scan shift check flushed all nine chains
with no bit wrong or unknown, the four-state reset check passed on the RTL and on both netlists,
and the views check passed.

The RTL is that of the repeated whole run of release 1.4 on fb984e9 (run record Release 1.4), for
which ``make -k sim-directed``, ``make mutant-proofs``, ``make descriptor-hold``, ``make
staging-proof`` and ``make model`` passed every entry; they were not run again on 6d786fb, whose
change is in the layout only.

Unchecked
---------

The eight-link staging bound stays without a proof, and review row T2 without a bound (run records
Staging rate bound and Descriptor line hold). The functional hold at ff fell from +0.105 to +0.071
ns with the removed buffers, and the shift-mode hold at ff is +0.050 ns; both are sign-off's own
figures on its extraction and were not looked at under any further derating.
