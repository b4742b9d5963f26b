Placement and trial tree of the synthesized netlist at queue depth 16
=====================================================================

Synthesis at ``DQ_DEPTH`` 16 gave 69,042 cells with 11,731 registers. Its netlist was built with a
stand-in for the reset synchronizer, because the committed one stopped synthesis, so this run does
not yet place the committed RTL exactly. The layout stages ran from the floorplan to the trial clock
tree at commit f83edff with their committed settings, on 6 threads.

Floorplan
---------

The scan netlist holds 641,897 um2 of cells, grown by 10% to 706,087 um2, beside 2,845,385 um2 of
macros. At 46% with the tap share this gives a core of 3,555.34 x 2,222.24 um (aspect 1.600) and a
die of 3,595.82 x 2,265.76 um. The 540 SRAM pin drivers lie within 11.97 um of their pins. The nine
chains hold 1,455 or 1,456 flops each on ``clk`` and 85 on ``pclk``.

Results
-------

=======================================  ==============
figure                                   value
=======================================  ==============
global placement overflow                0.0989
utilization after placement              45.6%
layout check                             141 passed, 0 failed
worst setup slack after placement        +1.24 ns
worst hold slack after placement         +0.24 ns
insertion delay, clk                     6.10-7.94 ns
skew, clk                                1.83 ns
macro clock pins                         7.05-8.16 ns
insertion delay, pclk                    3.27-3.65 ns
skew, pclk                               0.37 ns
worst setup slack after the tree         -1.37 ns
total negative slack after the tree      -11.75 ns
worst hold slack after the tree          -0.18 ns
design area with macros                  3,603,608 um2
=======================================  ==============

Stage times: floorplan to pin drivers 2 s together, scan swap with global placement and stitching
13 s, detailed placement and repair 8 s, trial tree 11 s.

Before the tree the worst setup path runs inside the link 5 receiver, from
``g_link[5].u_rx.in_size[2]`` to ``g_link[5].u_rx.queue[4]`` (+1.24 ns). After the tree all 27
misses are clock gating checks. The worst start at ``g_link[5].u_rx.queue_valid`` and end at the
enables of the tracker's per-context end gates (``u_tracker.g_context[N].u_end_gate``, -1.37 ns).
The hold misses are link inputs (``rx4_data``) before any hold repair.

The sign-off command's early run on the placed DEF ended in SIGNOFF PARTIAL, with lock, placement
(taps of all 74,876 cells), exceptions, constrained and sdc passing. The ``pclk`` tree now also
misses the 3.0 ns budget, at 3.65 ns.
