Designed clk tree attempts
==========================

The whole run release-second (commit 8a6da78) measured the ``clk`` tree at 6.22 ns of latest
arrival at ss with a spread of 0.69 ns, against the limits of 3.5 ns and 0.6 ns. This record
covers three attempts at the insertion delay, each aimed at a cause seen in the latest path, and
a pass after routing aimed at the spread. Every attempt ran from the placement of 8a6da78 on 4
threads. Arrivals at placement are late arrivals at ss on placement estimates, before any
balancing pass unless the table says otherwise. The review of the revised clock plan (design
review rows K1 to K7) found the same bound by hand: about 4.6 ns at placement for a tree from one
south-edge pin through two gate levels on this floorplan.

The latest path before
----------------------

The tree builder's latest register at placement, ``u_tracker.free_count[5]``, sits fifteen
stages below the pin. Each row gives a cell, the arrival at its clock input and the load of the
net that reaches that input::

   cell                                 master      x, y (um)     arrival   load
   clkbuf_0_clk                         clkbuf_8    1781,   22    0.118
   clkbuf_1_1_0_clk                     clkbuf_8    1811,  941    0.640     136 fF
   clkbuf_2_2_0_clk                     clkbuf_4    1809,  898    1.134      74 fF
   clkbuf_3_3_0_clk                     clkbuf_8    1811,  892    1.435       5 fF
   clkbuf_4_5__f_clk                    clkbuf_8    1891,  650    1.873     117 fF
   clkbuf_leaf_1_clk                    clkbuf_8    2544,  628    2.476     137 fF
   clkbuf_6_10_0_clk to clkbuf_12_6__f  clkbuf_4    2547,  631    2.830 to 4.208, 3 to 10 fF each
   clkbuf_leaf_34_clk                   clkbuf_4    2558,  873    4.546      33 fF
   u_tracker.u_gate.u_gate_copy_9       sdlclkp_1   2524,  998    5.042      64 fF
   clkbuf_leaf_0__000733__copy_9        clkbuf_8    2527,  996    5.455      10 fF
   u_tracker.free_count[5]              sdfrtp_1    2530,  827    5.781      32 fF

Seven of the fifteen stages are single clkbuf_4 cells stacked within 20 um of each other, each
0.21 to 0.25 ns, and the gate copies are sdlclkp_1 cells that each drive one clkbuf_8. Registers
sit 13 to 17 stages below the pin.

Attempt 1: stacked levels taken out
-----------------------------------

After the builder, each clock buffer that is the only load of a clock buffer or gate was taken
out, its loads moved to the driver, and gates that lost their buffer became sdlclkp_4. This took
out 393 buffers. The early branches came 2.4 ns earlier (3.35 ns), but the latest register did
not move: its path has no stacked levels, only distance (2.5 mm from the pin) and two gate
levels. After the balancing pass the tree spanned 5.32 to 5.75 ns, against 5.53 to 5.78 ns
without the change, with 771 balancing buffers in place of 56. It was not kept then.

The builder's result moves far with small changes of placement. Once the SRAM input pins were
held to 0.25 ns (run record SRAM input pin slew limit), the same settings built a tree of 7.36 to 7.62 ns at
placement, path depth 16 to 20, whose latest path ran west from the pin through eight clkbuf_8
cells of one load each, 200 to 550 um apart::

   clkbuf_1_0_0_clk   1940,  574   0.585 ns   108 fF
   clkbuf_2_0_0_clk   1871, 1126   1.122 ns   110 fF
   clkbuf_3_0_0_clk   1695, 1085   1.735 ns    80 fF
   ...
   clkbuf_8_0_0_clk    718,  968   3.515 ns    62 fF

Taking out every single buffer whose driver then reaches its loads within a given wire makes the
tree less sensitive to this. A clkbuf_8 drives 1 mm alone in about 0.5 ns at ss, less than two
stages of such a chain, so the reach is 1,000 um (800 um gave 6.08 to 6.46 ns):

==============================================  =================  =================
placement                                       builder alone      chains taken out
==============================================  =================  =================
8a6da78 (no reach limit)                        5.53 to 5.78 ns    5.32 to 5.75 ns
SRAM inputs held to 0.25 ns, RTL of 8a6da78     7.36 to 7.62 ns    5.86 to 6.23 ns
the same with the write path's new grant order  not built          5.53 to 5.95 ns
==============================================  =================  =================

The tree stage keeps this step. It adds 600 to 750 clkbuf_2 cells in the balancing pass, where
the builder's tree needed 56, because the shortened branches arrive early.

Attempt 2: a tree of the flow's own to the plan
-----------------------------------------------

The flow built the whole ``clk`` tree to the plan in the specification (Clock tree): gates of
sdlclkp_4, leaf gate copies of at most twelve registers within 250 um, unit gate copies of at
most eight loads within 400 um, a clkbuf_4 for each missing gate ahead of free registers and
macro pins, a root buffer at the pin, a trunk to a centre tap and a repeater branch to the
middle of each half of the sinks. Three trials changed the levels below the branches, each in
answer to the latest path of the one before:

==========================================================  ================
levels below the branches                                   clk sinks
==========================================================  ================
bottom up, eight loads within 600 um a buffer               6.00 to 8.73 ns
top down, halves or quarters of the bounding box            4.64 to 7.06 ns
top down, quarters by count, one buffer a branch at the tap 4.37 to 6.01 ns
==========================================================  ================

Levels built from the bottom up wandered: a group's centre lay far from its members, so each
level crossed the cluster again, and the latest path took eight levels of 0.4 to 0.9 ns. Splits
of the bounding box left most sinks in one part where the sinks were dense (around x = 1,000 um,
y = 1,300 um), five levels deep within 60 um. Splits by count and a buffer at the tap for each
branch gave the best of the three, but its top levels drove 228 to 251 fF (0.7 to 0.96 ns a
stage), because four quadrant centres of the west cluster and the macro pins' buffers among them
lie far apart.

Attempt 3: the macro pins on a branch of their own, lighter unit gate copies
----------------------------------------------------------------------------

The macro pins' buffers were taken out of the register halves into a third branch from the centre
tap with one buffer for each pin, and the unit gate copies were limited to six loads within
250 um, which gave 727 of them. The registers spanned 4.38 to 5.73 ns and the macro pins 4.89 to
5.84 ns. The latest register path::

   cell                                 master      x, y (um)     arrival   load
   clk_root                             clkbuf_8    1781,   22    0.122
   clk_trunk_0                          clkbuf_8    1784,  993    0.646     134 fF
   clk_side_0                           clkbuf_8    1784,  987    1.015      15 fF
   clk_tree_0                           clkbuf_8     675, 1031    1.701     237 fF
   clk_tree_0_0                         clkbuf_8     435,  767    2.632     240 fF
   clk_tree_0_0_2                       clkbuf_8     569,  642    3.397     152 fF
   clk_tree_0_0_2_3                     clkbuf_8     662,  721    3.967     102 fF
   clk_tree_0_0_2_3_3                   clkbuf_8     690,  783    4.411      66 fF
   g_link[5].u_stage.u_gate copy 5      sdlclkp_4    698,  748    4.758      37 fF
   g_link[5].u_stage.u_full_gate copy 5 sdlclkp_4    684,  748    5.240      45 fF
   g_link[5].u_stage.full_mask[7]       sdfxtp_1     673,  778    5.725      34 fF

Twelve stages remain: four to reach the west cluster's centre (1.7 ns for 2.2 mm) and five to
spread over it (2.7 ns), then the two gates. The cluster levels are where the plan's budget
gives 0.89 ns, and they cost three times that at the loads that the cluster's size implies.
After balancing, the tree would end near the macro branch's 5.84 ns, no earlier than the
builder's, so it was not kept either.

The pass after routing
----------------------

In release-second the tree was balanced at placement to 0.25 ns, but after routing the earliest
sinks (SRAM clock pins at 5.53 ns, the read path's head registers at 5.57 ns) sat 0.69 ns before
the latest. The detailed routing stage now extracts the routed wires, pads each ``clk`` branch
whose sinks all arrive at least 0.25 ns before the latest sink with clkbuf_2 cells, and routes
again only the nets that this touches, before timing repair. On the routed layout of 8a6da78 it
placed 236 buffers:

===============================================  ===================  ====================
figure                                           release-second       with the pass
===============================================  ===================  ====================
clk spread at ss, flow extraction                0.77 ns              0.45 ns
clk latest / spread at ss, own clock check       6.22 / 0.69 ns       6.25 / 0.49 ns
clk latest / spread at tt, own clock check       3.39 / 0.35 ns       3.47 / 0.36 ns
clk latest / spread at ff, own clock check       2.19 / 0.21 ns       2.26 / 0.23 ns
setup / hold, partial sign-off run               +0.386 / +0.100 ns   +0.285 / +0.074 ns
router DRC after the pass                        0                    0
===============================================  ===================  ====================

The own clock check figures with the pass come from a partial sign-off run (``--only
parasitics,slack,clocks``) of that layout, where the skew limit was met at every corner. On the
layouts that followed, the nominal rules read the latest sink up to 0.5 ns earlier than sign-off,
so the pass now extracts with the slow corner's rules, which still read it 0.19 ns early. In
release 1.0 it placed 384 buffers and left a spread of 0.67 ns at ss, over the limit.

What limits the tree
--------------------

All three attempts end between 5.7 and 5.8 ns at placement, against 5.78 ns for the builder.
The path from the pin to a west register crosses 2.2 to 3.4 mm and then fans out over a cluster
of 1.1 x 1.3 mm through two gate levels, and at ss no split of that into stages costs less than
about 4.6 ns before routing. The builder is kept, with its chains taken out, and the limit stays
in the pending list with the figure of the whole run. In release 1.0 the tree spans 5.55 to
5.99 ns at placement and routing adds 0.95 ns, twice what it added in release-second, since the
chains taken out leave clkbuf_8 cells that drive up to 1,000 um, which the placement estimate
prices low. Sign-off measured 6.94 ns at ss and 3.74 ns at tt (run record Release 1.0).
