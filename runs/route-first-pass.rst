First routing pass
==================

The layout flow now runs past placement: clock tree (``make cts``), repair with the constraints read
again after the tree (``make cts-repair``), global routing (``make global-route``), detailed routing
(``make route``), fill and the final DEF (``make finish``) and the GDS stream (``make gds``). The
netlist was synthesized from commit 4180e2d (59,235 cells, 11,739 registers, 624 clock gates), and
every stage ran on 6 threads in ``build/route``.

Global routing overflowed
-------------------------

The first pass, on the floorplan of the earlier placement runs, reached global routing and stopped
there. The router reported::

  [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill, up to 2435% near (3339.6, 952.2) um.
  Total          3145992       1193508           37.94%            53 / 110 / 225359

The congestion map showed three crowded areas: the middle channel between the second and third
rows of buffer macros over its whole width, an arc along the west and south edges of the east
region that held the registers of the tracker, the descriptor queue and the read path, and the
strip between the B column and P0. The region's interior was nearly empty. Its registers were
pulled to its edges, towards the links, the B column's read data and the policer, and their logic
crowded there. The worst single spot was the ``clk1`` pin of P0, which lies in a gcell that the
macro covers almost entirely. Setup on the global routes was -6.17 ns.

Each fix was judged at global routing, from the same synthesized netlist:

=============================================================  ==============  ==========================
floorplan and routing settings                                 total overflow  die over capacity
=============================================================  ==============  ==========================
first pass (east region, capacity cuts 0.6, 0.45, 0.2, 0.15)   225,359         12.2%
same placement, the platform's cut of 0.2 on every layer       152,584         13%
placement density 0.45 in place of 0.60                        275,496         15.9%
cuts 0.45, 0.35, 0.1, 0.1, macro pitch 79 rows of 6.9 um        186,303         13.8%
cuts as above, middle channel 110.4 um wider                   176,774         12.6%
as above, no east region                                       3,604           1.1%
as above, P0 and P1 40 um from the east edge, repair on routes 66              0.0%
as above with the plan's 94 um middle channel                  710             0.0%
=============================================================  ==============  ==========================

The east region was the main cause. Without it the placer spreads the read side units between the
B column and the policer macros, and their wires no longer meet at the region's edges. The wider
middle channel broke the floorplan's channel target of about 90 um and was not needed once the
region was gone, so it was dropped again. The policer macros moved east, which doubles the channel between
them and the B column. The rows east of them keep the drivers of their east address pins, which
found no place when the macros sat flush with the core edge. The cuts of 0.45, 0.35, 0.1 and 0.1
leave room for detailed routing. Setup and hold are now repaired on the global routes as well,
before the design is routed again.

Without the region the ``clk`` tree is about 1 ns later (7.16 to 8.09 ns against 6.28 to 7.11 ns
at the placement estimate), which the record of the clock tree stage describes.

Routed design
-------------

The final global route left 66 overflows in 64 gcells, each one or two tracks over capacity, with
the capacity cuts above in force. The flow stops there when any overflow is left, and this run was
started with ``ROUTE_OVERFLOW_LIMIT=100`` to go on, because the overflow is under 0.1% of the die
and the cuts keep 10 to 45% of each layer for detailed routing. Setup on the global routes was
-0.41 ns, within the flow's limit of -0.5 ns.

==========================================  ====================  ====================
figure                                      global routes         routed, extracted
==========================================  ====================  ====================
worst setup slack (ss)                      -0.41 ns              -0.27 ns
total negative slack (ss)                   -3.43 ns              -0.50 ns
worst hold slack (ss and ff)                +0.14 ns              +0.09 ns
overflow                                    66
router violations                                                 0
antenna violations                          1 net, 1 pin          0
wire length                                                       5,163,539 um
vias                                                              630,732
design area with macros                                           3,606,910 um2 (46%)
hold buffers                                                      5,192 cells, 23,865 um2 (3.5%)
==========================================  ====================  ====================

Detailed routing took 9 s on 6 threads and ended with no violation. Repair on the global routes
found 457 antenna violations and added 88 diodes, 42 repeaters and 38 load gates, and the router
cured the rest. Fill added 400,494 filler and decap cells and metal fill on met1 to met5. The cell
check found no unapproved instance among the 72,481 instances of the routed netlist.

The remaining setup misses are clock gating checks at the enables of the descriptor queue's entry
gates, from ``u_policer.s2_entry`` (worst -0.41 ns on the global routes), and recovery checks from
``u_core_reset.second``. Both are late because the gates are clocked about 4 ns before the
registers, which the clock tree record explains. Hold buffers are 3.5% of the cell area (the
instances named ``hold*`` in the routed netlist, against the slow Liberty), under the 8% limit.

Second routed run
-----------------

The second run added a buffer on every switching port (``buffer_ports``, 291 inputs and 210
outputs), hold repair of the shift paths with ``scan_en`` free, and repair on extracted wires after
detailed routing (setup margin 0.25 ns, hold margin 0.05 ns). Its final global route left 598
overflows (0.0% of the die over capacity) and was again routed with a raised limit
(``ROUTE_OVERFLOW_LIMIT=1000``). The sign-off command's slack and electrical checks ran on both
routed designs (``--only slack,electrical``):

============================================  ====================  ====================
figure                                        first routed run      second routed run
============================================  ====================  ====================
setup, func, ss (sign-off)                    -0.437 ns, 14 ends    +0.164 ns
hold, func, ss / tt / ff (sign-off)           +0.31 / +0.11 / +0.05 met
hold, shift (sign-off)                        -0.215 ns, 1 end      -0.068 ns, 1 end
ports without a buffer                        121                   0
SRAM address and mask pins over 0.04 ns       220                   220
clk insertion at placement estimate           7.16-8.09 ns          6.48-7.60 ns
router violations after routing               0                     0
hold buffers (share of cell area)             3.5%                  2.7%
design area with macros                       3,606,910 um2         3,598,257 um2
============================================  ====================  ====================

The one hold miss left in shift mode is ``scan_in[5]`` into the first stage of
``u_apb_reset_clk``, where chain 5 begins on a synchronizer. The 220 SRAM pins cannot meet the
0.04 ns limit with any approved cell (0.20 ns at ss behind their own clkinv_8 within 12 um) and
must be listed as macro pins with that reason.

Not run or not checked
----------------------

The routed design was not simulated, and equivalence was not run on the routed netlist. The
sign-off command's routing, DRC, LVS, antenna and IR checks were not run. The 0.04 ns slew limit of
the SRAM address and mask pins was not looked at here.
