ECO of the RTL repairs on release 1.6's layout
==============================================

Release 1.7 (commit c194f39) laid the RTL repairs out by a whole new run, and on that netlist the
placer spread the descriptor queue over 1.9 mm. The tree builder then built a tree two levels
deeper, and clk's latest sink moved from release 1.6's 6.687 ns at ss and 3.644 ns at tt to 7.425
and 4.013 ns (7.459 and 4.047 ns in release 1.8), see the run record Routed clk balancing on
sign-off's arrivals. The repairs are small: eight registers added and four cells taken out in the
APB handshake, two reset values of the reclaim level, and an assertion. This record covers the
change that puts them in as an ECO on release 1.6's routed database instead, so that the clk tree
of that layout stays as it was.

Frozen design and delivered RTL
-------------------------------

``rtl/`` and ``flow/`` are release 1.6's again (commit d86e0aa), and the frozen flow rebuilt from
them gives a placed DEF byte for byte equal to that of the rebuild of release 1.6 in the run record
Routed clk balancing on sign-off's arrivals.
``eco/rtl.patch`` holds the RTL repairs (d86e0aa to c194f39) and ``make eco-rtl`` applies it to a
copy, which equals c194f39's ``rtl/`` file for file. The testbench, the proofs and the simulations
read that copy. ``make eco-synth`` synthesizes it with the frozen synthesis (60,177 cells, 12,007
registers).

The patch
---------

``eco/logic_patch.py`` compares the delivered netlist with the frozen routed netlist and lists the
edits. On release 1.6's database it gave::

  scan chain from u_apb_reset_clk.second$_DFF_PN0_: 241 flops, now 242
  scan chain from u_core_reset_pclk.second$_DFF_PN0_: 85 flops, now 90
  new cells 29, new registers 8, removed registers 2, type swaps 2, redrives 4, connections 190

The four redrives are the register file's request (the frozen net into ``u_regs.req_done``) and
the enables of the APB slave's three clock gates (``u_pclk_gate``, ``u_hold_gate`` and
``u_read_gate``, with their copies). A first version redrove only the request and the pclk gate's
enable, and the equivalence check then failed on 75 registers, the 32 read data registers and the
43 address, data and write registers, whose next state also depends on the enables of the read
and hold gates. A version before that rewired every register's data pin to a new cone, which left
the frozen hold buffers on the write data behind, so the repair found 38 hold misses and inserted
716 hold buffers and resized 99 frozen cells. The kept version reuses a frozen driver of the same
cell type in place, with inputs of symmetric gates matched in any order, and holds the repair to
the cells and nets that the patch touched.

``eco/logic.tcl`` then gave::

  eco: 37 cells added, 2 registers removed, 29 cells swept
  eco: 86 nets to route again
  [INFO RCX-0910] Routed: setup slack 0.277, total 0.000, hold slack 0.058, pins at or over limits 22.
  [INFO RSZ-0038] Inserted 10 buffers in 8 nets.
  [INFO RCX-0911] Round 1 kept: setup slack 0.292, total 0.000, hold slack 0.058, pins at or over limits 0.

Two new cells were placed 141 um and less from their mean place, since nothing nearer was free.
The frozen flow's shift-mode hold stage inserted nothing (hold at +0.056 ns on its extraction), and
its antenna stage added no diode.

Checks on the ECO's layout
--------------------------

``signoff run signoff/mmrx-eco.toml --only equiv,rtl,frozen,structure,crossings`` on commit
87d7920's files passed all five. The frozen check reads 47 cells added (37 of the patch, 10 of the
repair), 31 removed, 2 resized, none moved and 132 nets routed again, all within the except list.

clk and pclk arrivals on OpenROAD's extraction of the finished DEF, timed with
``constraints/func.sdc`` by a scratch script that is not kept:

=======================  ==========================  ==========================
clock, corner            release 1.6 rebuilt         ECO
=======================  ==========================  ==========================
clk, ss                  6.257 to 6.680 ns           6.257 to 6.680 ns
clk, tt                  3.360 to 3.632 ns           3.360 to 3.632 ns
clk, ff                  2.158 to 2.342 ns           2.158 to 2.343 ns
pclk, ss                 1.948 to 2.158 ns           2.005 to 2.190 ns
=======================  ==========================  ==========================

The same flow on release 1.6's RTL with release 1.8's pass after routing gave clk 6.439 to
6.823 ns at ss and 3.460 to 3.694 ns at tt, so a new layout with that pass would not have reached
release 1.6's figure even from its placement. The register file and the queue of release 1.7's
netlist held in boxes where release 1.6's placement had them (the channel between the B column and
the policer macros, the register file below the top of P0 and the queue above it) gave a tree stage
of 6.52 to 8.16 ns, against 5.66 to 6.66 ns without them, and global routing overflowed by 124,016,
so the flow held it back.

Whole run
---------

``make signoff`` on a clean checkout of 87d7920 rebuilt the frozen layout, whose final DEF equals
the earlier rebuild of release 1.6 byte for byte, and the ECO, whose final DEF equals that of the
checks above. The sign-off command gave SIGNOFF PASS with the frozen check passing (run record
Release 1.9). The own clock check reads clk as sign-off's parasitics give it:

==============================  ===========================  ===========================
figure                          release 1.8 (5536a62)        release 1.9 (87d7920)
==============================  ===========================  ===========================
clk latest arrival ss / tt      7.459 / 4.047 ns             6.687 / 3.644 ns
clk skew ss / tt / ff           0.409 / 0.226 / 0.167 ns     0.413 / 0.269 / 0.176 ns
setup at ss, hold at ff         +0.331 / +0.107 ns           +0.365 / +0.049 ns
hold buffer area                3.61%                        2.53%
idle power of the workload      11.95%                       10.45%
==============================  ===========================  ===========================

clk's insertion delay is back at release 1.6's figure and still misses the 3.5 ns limit, so it
stays in the pending list with that figure. The frozen design's own configuration
(``signoff/mmrx.toml``) was not run.
