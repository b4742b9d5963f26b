Read side units in the east region
==================================

Left to itself, the placer put the tracker and the descriptor queue in the west beside the links,
and the read path north-east, unlike the floorplan of the plan. The floorplan stage now holds the
registers of ``u_tracker``, ``u_descq`` and ``u_rdpath`` (3,773 instances) in a region east of
the buffer columns and above P0, which other cells may also use. The scan swap keeps each new flop
in its old flop's region. The netlist is the synthesized one at queue depth 16, and the run is at
commit 68dac9f.

=======================================  ==============  ==============
figure                                   placer alone    east region
=======================================  ==============  ==============
utilization after placement              45.6%           46.0%
worst setup slack after placement        +1.24 ns        +0.93 ns
insertion delay, clk (late arrival)      6.74-7.94 ns    5.92-6.70 ns
late arrival spread, clk                 1.19 ns         0.77 ns
macro clock pins                         7.05-8.16 ns    6.07-6.57 ns
insertion delay, pclk                    3.27-3.65 ns    3.17-3.58 ns
worst setup slack after the tree         -1.37 ns        -2.01 ns
total negative slack after the tree      -11.75 ns       -9.85 ns
worst hold slack after the tree          -0.18 ns        -0.12 ns
clock gate copies                        51              40
=======================================  ==============  ==============

The region was kept: it follows the plan and brings the tree 1 ns earlier. Before the tree the worst
paths now run from the A bank's read data (``u_buffer_ram.u_a2/dout1[14]``) across the B column to
the fabric output registers (``u_rdpath.fab_data[78]``, +0.93 ns). After the tree 25 of the 26
misses are recovery checks of ``u_tracker`` registers from ``u_core_reset.second`` (worst
-1.36 ns), whose reset net the placement repair buffered before the tree existed. The worst single
miss is the enable of ``u_policer.u_unit_gate``, also from ``u_core_reset.second`` (-2.01 ns).
The descriptor queue's entry gates and the tracker's end gates no longer miss.

Stage times: floorplan to pin drivers 2 s, scan swap with global placement and stitching 16 s,
detailed placement and repair 12 s, trial tree 10 s. The layout check passed 143 items.
