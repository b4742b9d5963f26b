Placement of the first whole netlist
====================================

The first synthesized netlist of the whole block (73,821 cells, 12,615 registers, all units from the
RTL) ran through every layout stage up to placement and timing repair, with the committed
functional constraints and the flow's scan port budgets, at the slow corner (ss, 1.60 V, 100 C)
with ideal clocks.

Floorplan
---------

The floorplan stage counted 682,755 um2 of cells with every flop at its scan twin's size, grew it
by 10% to 751,030 um2, and added 2,845,385 um2 of macros and a tap share of 1.6% of the rows. At
46% this gives a core of 3,579.26 x 2,235.84 um (aspect 1.601) and a die of 3,619.74 x 2,279.36 um.

The macro columns sit in the middle of the outline with channels of 94.06 um and a column gap of
70 um. Every macro top edge lies 0.8 um above a multiple of 6.9 um. All 540 SRAM pin drivers were
placed within 12.03 um of their pins.

Results
-------

========================================  ==================
figure                                    value
========================================  ==================
scan flops (8 chains on clk, 1 on pclk)   12,615 (1,566 per clk chain, 87 on pclk)
global placement overflow                 0.0994
utilization after placement               45.5% (layout check)
worst setup slack                         +0.39 ns
total negative slack                      0.00 ns
worst hold slack (ideal clocks)           +0.23 ns
design area with macros                   3,644,301 um2
layout check                              141 passed, 0 failed
========================================  ==================

The worst setup path starts at ``u_tracker.head_index[99][2]`` and ends at ``scan_out[7]`` under the
flow's 10 ns scan budget. The worst functional paths run from ``u_regs.tick_increment[0]`` into the
policer time base (``u_policer.tick``, +0.47 ns).

Stage times on 6 threads were 1 s or less for each of the floorplan, macro, pin, grid and driver
stages, 13 s for scan swap, global placement and stitching, and 9 s for detailed placement and
repair.

Findings
--------

The first pass of this run stopped at stitching on four unconstrained endpoints, the D pins of the
reset synchronizers' first stages. They are timed by the set_max_delay bound on ``rst_n`` and
``presetn``, which the constraint check does not count, so the flow now accepts an endpoint that has
a finite setup slack. A later pass stopped on the scan ports, which the functional constraints no
longer time; the flow now reads its own scan port budgets (the shift mode's 10 ns each way).

Routing, parasitics and the fast corner were not run.
