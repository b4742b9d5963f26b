Macro clock branch names and the tree at three corners
======================================================

The last routed run wrote a netlist that no reader could load. The macro clock branches of the
tree stage gave each new buffer and its output net the same name (``macro_clock_N_M_K``), and a
Verilog reader refuses a cell named like a signal::

  ERROR: Cannot add cell `\macro_clock_0_0_1' because a signal with the same name was already created

The same clash left 358 nets without parasitics at sign-off, which blocked gate-level simulation,
power, IR drop and equivalence on that netlist. The branch nets now take the suffix ``_net``
(commit 44948f2). The tree itself is unchanged: gate copies, the tree builder and the macro
branches, with the settings of the clock make include.

Run
---

Placement, tree and post-tree repair of the current netlist (59,240 cells, 11,739 registers, 624
clock gates) in build/s2_cts at four threads, from commit 44948f2. The working tree also held
uncommitted edits outside the clock scripts (constraints, global placement and scan), so the
placement is not exactly that of the commit. Make rebuilt the synthesized netlist from the RTL
before placement. Arrivals were read from 9_cts_repair.odb with one corner loaded at a time
(sky130_fd_sc_hd at ss 100C 1.60 V, tt 25C 1.80 V and ff -40C 1.95 V, placement parasitics,
typical SRAM view at every corner, so the macro pin figures are estimates).

After the fix, the netlist written from 9_cts_repair.odb still fails to load, and a scan of the
database finds 253 instance and net names in common, all
``scan_en_tree_*`` from the scan enable tree built at global placement. None comes from the clock
tree.

Results
-------

====================  ==============  ==============  ==============
sink, clk             ss              tt              ff
====================  ==============  ==============  ==============
registers (11,654)    5.30-6.68 ns    2.96-3.73 ns    2.00-2.52 ns
clock gates (650)     2.98-6.21 ns    1.67-3.46 ns    1.14-2.33 ns
SRAM clk0/clk1 (20)   5.37-6.47 ns    2.99-3.60 ns    2.02-2.43 ns
====================  ==============  ==============  ==============

Each range runs from the earliest early arrival to the latest late arrival. Against the 3.5 ns cap
and 0.6 ns skew, the tree misses the cap at ss by 3.2 ns and at tt by 0.2 ns, and meets it at ff.
The register spread is 1.38 ns at ss, 0.77 at tt and 0.52 at ff. The 85 ``pclk`` registers arrive at
3.38 to 3.90 ns at ss, behind gates at 1.07 to 3.27 ns.

=========================  ==============  ==============
tree stage and repair      8_cts           9_cts_repair
=========================  ==============  ==============
setup WNS (ss)             -1.95 ns        0.70 ns
setup TNS (ss)             -25.88 ns       0.00 ns
hold WNS (ss and ff)       -0.21 ns        0.15 ns
hold repair                                1,181 cells, 5,338 um2
=========================  ==============  ==============

Hold buffers take about 0.7% of the standard cell area (3,582,901 um2 of design area less ten
macros of 284,539 um2 each), well under the 8% limit. The report of the stage gives the clk late
arrival as 5.85 to 6.68 ns, with a spread of 0.82 ns.

Path to the latest register
---------------------------

The latest register at ss (``u_tracker.g_segment[41].entry[0]``, 6.68 ns) is clocked through two
gates. Late arrival at each cell output, with its location in um:

================================  ===============  =======
cell                              location         arrival
================================  ===============  =======
clkbuf_8 (root, at the pin)       1738, 22         0.58 ns
clkbuf_4                          1812, 408        1.37 ns
clkbuf_8, clkbuf_8, clkbuf_8      2023-2284, 1160  2.63 ns
five clkbuf_4 within 10 um        2604-2611, 1320  4.33 ns
clkbuf_8, clkbuf_4                2623-2819, 1230  5.17 ns
unit gate copy (sdlclkp_1)        2667, 1238       5.52 ns
clkbuf_8, clkbuf_8                2675, 1200-1235  6.16 ns
leaf gate (sdlclkp_2)             2680, 1170       6.68 ns
================================  ===============  =======

The root output already arrives at 0.58 ns, because the port's driver sees the root buffer and its
wire. The five clkbuf_4 that sit together add 1.7 ns, and only the first of them moves the
clock (320 um). The tree builder puts
them there to bring the unit gate's clock pin level with the registers of the free branches, as if
the gate were a leaf, and the gated subtree then adds another 1.5 ns below it. The unit gate copy
is also a drive 1 gate, smaller than the wrapper's drive 4. So the tree spends about 3.2 ns on
the stacked buffers and the gated subtree, against 2.6 ns to reach the region from the pin.

Not done
--------

The designed top of the tree (trunk on met4 with the wide rule, an H-tree of clkbuf_8 with few long
stages, unit gates at its taps and the tree builder only below them) was not built in this run, so
the cause recorded for the earlier trials stands: cell delay of many short stages between the
south-edge pin and registers up to 3.2 mm away.

Global routing
--------------

A global route of the same database (make global-route in build/s2_cts, with the same uncommitted
edits in the working tree) routed every net of the tree with the wide rule on its top levels::

  global route overflow 0 (limit 0), worst setup slack 0.050 ns (limit -0.50 ns)

Setup was -0.84 ns (TNS -145.01 ns) on the global routes before their repair and 0.05 ns after it,
and hold 0.14 ns after it. Detailed routing was not run.
