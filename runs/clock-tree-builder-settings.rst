Clock tree stage with shallower trees
=====================================

The clock tree became a flow stage of its own (``make cts``), followed by repair, global routing,
detailed routing, finishing and the GDS stream. This record covers the tree. The netlist was
synthesized from commit 4180e2d at the default queue depth (59,235 cells, 11,739 registers,
624 clock gates), and every stage ran on 6 threads in ``build/route``.

This netlist has 23 unit gates on the ``clk`` and ``pclk`` ports and 601 leaf gates behind them,
where the earlier trials had 142 to 174 gates in all. The tree builder with the settings of the
earlier trials reached 7.16 to 9.20 ns on it.

Where the time goes
-------------------

With balancing turned off, the latest register (``u_wrpath.g_line[0].data[82]``) was clocked at
8.73 ns along this path at the slow corner:

==============================================  ======  ================  ===========
part of the path                                stages  length            time
==============================================  ======  ================  ===========
pin to the unit gate ``u_wrpath.u_gate``        9       about 1,800 um    4.62 ns
unit gate to the line gate ``g_line[0]``        7       about 300 um      3.06 ns
line gate to the register                       3       about 150 um      1.05 ns
==============================================  ======  ================  ===========

Each clkbuf_8 stage costs 0.3 to 0.6 ns at ss, even where it moves the clock only a few microns.
Behind every gate the builder builds a balanced tree over all the gate's sinks, so the 300 um from
the unit gate to the line gate took six buffer levels. The depth of the trees, not the wire, sets
the insertion delay.

Settings tried
--------------

Every trial started from the same placement. Latency is the late arrival at the ``clk`` registers
and macro clock pins, and slack is taken after the tree, before any repair.

==========================================================  ===========  ======  ======  ========
tree builder settings                                       clk          spread  levels  setup
==========================================================  ===========  ======  ======  ========
leaf slew 143 ps (libraries), 20 sinks a leaf                7.16-9.20    2.05    19-25   -3.19
leaf slew 0.3 ns, 40 sinks, buffers up to 600 um apart       6.45-8.08    1.64    15-22   -1.67
as above, gate copies at 500 um in place of 1,000 um         7.37-10.03   2.66    13-18   -3.16
leaf slew 0.45 ns, 64 sinks, buffers up to 1,000 um apart    6.70-7.76    1.06    11-18   -1.31
leaf slew 0.35 ns, 64 sinks, 1,000 um, trunk rule (kept)     6.28-7.11    0.83    11-18   -2.60
as kept, placement density 0.45 in place of 0.60             5.74-6.90    1.16    10-15   -2.28
==========================================================  ===========  ======  ======  ========

Latency and spread are in ns. Two later changes were measured on the floorplans of the routing
runs, where the macros and the east region had moved (see the record of the first routing pass):

==========================================================  ===========  ======  ======  ========
change                                                      clk          spread  levels  setup
==========================================================  ===========  ======  ======  ========
leaf gates fed from the nearest copy of their parent gate   5.42-6.50    1.08    10-17   -0.68
the same without the east region (the routed design)        7.16-8.09    0.93    12-16   -6.41
==========================================================  ===========  ======  ======  ========

When a wide gate is copied, each copy of a gate behind it used to hang on the net of the original,
so the tree behind the parent still spanned the whole unit. Each gate behind a copied gate now
takes its clock from the nearest copy of that gate. With the wider middle channel of the routing
runs as well, the tree came 0.6 to 0.9 ns earlier than the kept settings on the first floorplan.
The two changes were not measured apart. The east region had to go for routing, and the read side
units then spread over a wider area, which made the tree about 1.6 ns later. On the routed design the worst setup misses after the tree are
the enables of the descriptor queue's entry gates from ``u_policer.s2_entry[29]`` (-6.41 ns) and
of ``u_rdpath.u_unit_gate`` from the core reset (-5.51 ns). Repair after the tree brought them to
-0.08 ns. The twenty macro clock pins came within 7.30 to 7.93 ns against a mean register arrival
of 7.38 ns. ``pclk`` is no longer delayed to match ``clk``, and came out at
2.63 to 2.69 ns against 3.00 to 3.04 ns. The kept settings have the largest register clock slew at
466 ps at ss, which may break the 150 ps limit that sign-off applies at the typical corner. This
was not checked.

The top four levels of the ``clk`` tree get a rule of double width and spacing (7 nets in the first
run, 4 in the routed design). In the first run, whose global route overflowed, the router dropped
that rule on 4 of them (GRT-0273). In the routed design it dropped none.

Result
------

The routed design's tree misses the 3.0 ns budget and the 3.5 ns cap by 3.7 to 4.6 ns at the
placement estimate, and the 0.6 ns skew limit by 0.33 ns. ``pclk`` came out at 3.19 to 3.29 ns, over
its 3.0 ns budget and under the cap. This is the fourth way to miss the budget, after the builder's own settings, gate
copies and an own H-tree. The trace above shows that the tree needs fewer levels behind each gate,
which the builder does not offer. A tree of the flow's own, with one or two buffer levels behind
each unit gate and the leaf gates placed beside their registers, is the next fix to try. Port
budgets and setup after repair are met on estimated wires (see the record of the first routing
pass), so the miss shows mainly in clock gating checks and in skew.
