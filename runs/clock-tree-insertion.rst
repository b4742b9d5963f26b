Clock tree insertion delay at the root and the macro branches
=============================================================

This run looked for the causes of the ``clk`` insertion delay on the placement of commit 8b4783a
and changed the tree stage where a cause could be removed. Every stage ran on 4 threads in
build/s2_cts2, from the synthesized netlist in build/synth. The figures before the change come
from the tree stage, repair and global route scripts of commit 8b4783a, run one stage at a time on
the same placement into build/s2_cts2/base. Arrivals are late arrivals at ss with placement
estimates, as the tree stage reports them.

Where the time goes
-------------------

The latest register before the change (``u_tracker.g_segment[32].entry[6]``, 6.41 ns) is clocked
through the tracker's unit gate copy and a leaf gate:

==================================  ============  =======
cell                                location, um  arrival
==================================  ============  =======
root clkbuf_8                       1668, 120     0.96 ns
clkbuf_8, clkbuf_4 (trunk rule)     1811, 941     1.77 ns
clkbuf_8, clkbuf_8                  1811-1891     2.88 ns
clkbuf_8, then two more in place    2540, 634     3.78 ns
clkbuf_8, clkbuf_4                  2545-2563     4.73 ns
unit gate copy (sdlclkp_1)          2564, 1121    5.01 ns
clkbuf_8, clkbuf_4, clkbuf_4        2575-2659     5.97 ns
leaf gate (sdlclkp_4)               2619, 1148    6.40 ns
==================================  ============  =======

Two parts of this were fixed here:

- The clock arrived at the root buffer's input at 0.31 ns with a 0.41 ns slew, because the tree
  builder placed the root 240 um from the pin and the port's buf_2 driver drove that wire. The root
  output came at 0.96 ns.
- The macro clock branches hung their first clkbuf_4 up to 200 um from the tree net that they
  tapped, so each branch added that wire and a load to a net that also clocks registers. With
  branches of clkbuf_4 every 200 um (0.3 to 0.5 ns a hop), the SRAM clock pins arrived at 5.92 to
  6.90 ns when the branches were built, against a register mean of 5.96 ns.

The rest is the tree builder's topology. Its stages cost 0.2 to 0.6 ns each at ss, and it keeps
every branch at the same depth, so buffers with a single load stand in stacks. On the latest path
after the change (``u_tracker.g_segment[48].entry[0]``), six clkbuf_4 within 20 um of (2610, 1318)
take 1.4 ns (2.11 to 3.54 ns) on the way to the tracker's unit gate copy, and the copy with its
gated subtree takes 1.9 ns (3.90 to 5.80 ns).

Changes
-------

- The root buffer is moved to the pin's column at the bottom row after the tree is built, and
  placement legalizes it. The root output now arrives at 0.63 ns.
- Every macro clock branch starts with a clkbuf_8 placed at its tap, so the tree net sees one
  input pin and no branch wire. The branch then continues with clkbuf_8 every 400 um (0.45 ns a hop
  as ranked) in place of clkbuf_4 every 200 um. The branches use 102 buffers, where 116 were used
  before.

Results
-------

=====================================  =====================  =====================
figure (ss, placement estimates)       before (8b4783a)       after (b7f2596)
=====================================  =====================  =====================
clk late arrival, registers and SRAMs  5.81 to 6.41 ns        5.29 to 5.80 ns
spread                                 0.60 ns                0.51 ns
clk registers                          5.81 to 6.41 ns        5.48 to 5.80 ns
SRAM clock pins                        5.86 to 6.36 ns        5.29 to 5.68 ns
setup WNS after repair                 0.80 ns                0.63 ns
hold WNS after repair (ss and ff)      0.15 ns                0.15 ns
hold cells                             1,263 (5,808 um2)      1,172 (5,160 um2)
design area at hold repair             3,584,642 um2          3,585,640 um2
setup WNS on global routes             0.32 ns                0.16 ns
global route overflow                  1                      1 (0 in an earlier run)
=====================================  =====================  =====================

The tree stage's report gives the clk latency after the change as::

     4.79         network latency u_buffer_ram.u_b3/clk0
             5.80 network latency u_tracker.g_segment[48].entry[0]$_DFF_PN1_/CLK

The worst setup paths after repair now end at the SRAM pins of ``u_policer_ram.u_p1`` (din0 and
csb1), whose clock no longer arrives later than the registers. Setup stays positive at both steps.

The global route leaves one track of overflow on one vertical edge at (511, 1076) um, on data nets
of the links and the tracker, both before and after the change. An earlier run of the same scripts,
whose repair figures were identical, routed with no overflow. Repair is not repeatable to the last
cell on 4 threads, and the route sits on that edge. The flow's gate fails on it, so the route is
not clean on this placement in either case.

Tried and not kept
------------------

- Tree buffers limited to clkbuf_8, together with every clock gate held at sdlclkp_4 (the database's
  do-not-touch flag). The gates already enter the tree stage at drive 4, since synthesis uses
  sdlclkp_4 alone, yet the tree stage's result has unit gate copies of drive 1 and 2 on its latest
  paths. The hold changed nothing that could be seen, and with one buffer size the builder balanced
  with more stages. Depth went from 12 to 18 levels to 14 to 21, and clk arrived at 6.06 to
  6.84 ns, so both were dropped.
- A pass that took out stacked buffers with a single load wherever every register behind them
  still arrived no earlier than the earliest register. It removed one buffer, because each stack
  feeds registers from 5.5 to 5.8 ns. The latest arrival fell by 0.02 ns, too little for the code.

Not done
--------

The tree still misses the 3.5 ns cap by 2.3 ns at ss on placement estimates. The remaining time is
the builder's depth and its stacked buffers, which a tree built by the flow above the unit gates
would have to replace. The tt and ff corners, routed parasitics and sign-off were not run, so the
SRAM pin arrivals at sign-off are unchecked. The SRAM clock pins now arrive up to 0.19 ns before
the earliest register, because the branch buffers move when placement legalizes them after the
arrival is judged.
