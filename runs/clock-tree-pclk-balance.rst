Own pclk tree and a balancing pass
==================================

The sign-off run release-first (commit fac723e) measured the ``clk`` tree at 6.27 ns of latest
arrival at ss with a spread of 0.90 ns, and ``pclk`` at 3.70 ns. This record covers three changes
to the tree stage: a tree of the flow's own for ``pclk``, a balancing pass for both clocks, and a
trial of a tree of the flow's own for ``clk``, which was not kept. Every trial ran from the
placement of commit bcf8ec7 (the netlist of the RTL freeze), on 4 threads. Arrivals at placement
are late arrivals at ss with placement estimates, as the tree stage reports them. Arrivals after
routing come from the own clock check (``make clock-arrivals``) on the parasitics that the
sign-off command extracted in partial runs (``--only parasitics,slack,clocks``).

pclk
----

``pclk`` clocks 85 registers in the south-east, 500 to 900 um from its pin, behind a unit gate
and two leaf gates. The tree builder gave them 3.74 to 3.80 ns at placement. The latest path
had nine stages, three of them clkbuf_8 cells behind the leaf gate copy ``u_hold_gate_copy_2``
that moved the clock 300 um and balanced it against the other branches::

   clkbuf_0_pclk                   clkbuf_8    0.307
   clkbuf_leaf_0_pclk              clkbuf_8    0.960
   u_apb.u_pclk_gate.u_gate        sdlclkp_1   1.527
   ...
   clkbuf_leaf_0__000731__copy_2   clkbuf_8    3.523
   u_apb.reg_wdata[2]              sdfxtp_1    3.800

The stage now takes out the builder's buffers on ``pclk`` and builds a tree of its own: every gate
becomes sdlclkp_4 and gets a copy for each group of at most 12 loads within a star wire of
250 um, registers behind fewer gates than the most get a clkbuf_4 for each missing gate, and the
tree is split from the top down, with a root buffer at the pin whose trunk drives the top level.
A star wire of 500 um for the leaf gates met the insertion limit but left 27 register clock pins
at 183 ps at tt, over the 150 ps that the sign-off clocks check allows.

The balancing pass
------------------

After the trees are built, each branch whose registers all arrive earlier than the clock's latest
register gets clkbuf_2 buffers ahead of it, as many as fit in 0.25 ns steps, counted from the
top of the tree down, so that padding at a branch is not repeated below it. Two rounds ran: on
``clk`` the first placed 56 buffers and the second none.

===========================================  ==========================  ===========================
figure                                       before                      after
===========================================  ==========================  ===========================
clk at placement, registers and SRAMs        5.29 to 5.80 ns (bcf8ec7)   5.53 to 5.78 ns
pclk at placement                            3.74 to 3.80 ns (bcf8ec7)   2.51 to 3.11 ns
clk latest at ss, routed                     6.27 ns (release-first)     6.22 ns (release-second)
clk spread at ss, routed                     0.90 ns (release-first)     0.69 ns (release-second)
pclk latest at ss, routed                    3.70 ns (release-first)     3.14 ns (release-second)
pclk spread at ss, routed                    not recorded                0.55 ns (release-second)
setup and hold at sign-off                   +0.422 / +0.087 ns          +0.386 / +0.100 ns
===========================================  ==========================  ===========================

The after column comes from the whole run of commit 8a6da78 (release-second) and from the tree
stage of the same commit. Two partial runs on the way gave ``clk`` 6.16 and 6.23 ns with spreads
of 0.69 and 0.75 ns, from layouts that differed only in the ``pclk`` tree, so about 0.07 ns of
the spread is the flow's own scatter. With a leaf star wire of 500 um, ``pclk`` reached 3.31 ns
and failed the clock slew check; with 250 um, before the trunk drove the top level, 3.58 ns.
After routing, the earliest ``clk`` sinks are SRAM clock pins (5.53 ns at ss) and the read path's
head registers, which were within 0.25 ns of the latest at placement.

A tree of the flow's own for clk, not kept
------------------------------------------

A trial script built the whole ``clk`` tree in the same way: gate copies on a bounded wire,
buffer stages in place of missing gates, a trunk from the pin to the core centre with double
width and spacing, and the tree from the top down or from the bottom up. None came near the
builder:

===================================================================  =======================
variant, at placement                                                clk registers, late
===================================================================  =======================
tree builder (bcf8ec7)                                               5.29 to 5.80 ns
bottom-up levels by fan-out and wire, pairs with repeaters above     4.75 to 7.20 ns
top-down halves, gate wire 1,000 um, two balancing rounds            6.12 to 6.72 ns
top-down halves, gate wire 500 um (leaf) and 600 um (unit)           6.04 to 6.68 ns
the same without balancing                                           3.55 to 6.31 ns
own trunk to the centre, builder below it on the listed gate nets    5.05 to 9.60 ns
own trunk to the centre, builder on the whole clock                  6.97 to 7.44 ns
===================================================================  =======================

Without balancing, the latest register of the own tree sat ten stages below the pin: root,
trunk, four levels of the tree in the dense register file of ``u_regs``, a tap, the unit gate
copy, the leaf gate and its net. Each stage costs 0.45 to 0.7 ns at ss, whether it carries the
clock across the die or fans it out. The 9,900 registers behind leaf gates are spread so far
apart by placement that a leaf gate needs three to sixteen copies to keep its wire short, and the
copies then need levels of their own above them. The plan's budget of 3.0 ns assumes about six
stages. With the builder given a trunk of the flow's own, it either left the gated branches
unbalanced (listed nets) or buffered the trunk again.

Gate copies bounded by count as well as span (600 um and 32 loads, 500 and 24, 800 and 48,
1,000 and 64) moved the builder's latest register between 5.61 and 7.25 ns at placement, with
no order in the settings, so none was kept.

Not done
--------

The ``clk`` insertion delay stays about 2.7 ns over the 3.5 ns limit at ss, and its spread over
0.6 ns. tt and ff pass both. The causes above point at the placement of the gated registers and
at the number of stages; neither was changed here.
