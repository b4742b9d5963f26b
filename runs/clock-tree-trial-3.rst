Trial clock tree with the pin drivers fixed
===========================================

The SRAM pin drivers are now fixed in place and kept at their size through repair, and the flow
writes the placed netlist for equivalence. The rest of the flow is as in the second trial.

=======================================  ==============  ==============
figure                                   second trial    this run
=======================================  ==============  ==============
worst setup slack after placement        +1.01 ns        +0.84 ns
insertion delay, clk                     5.94-7.13 ns    5.78-7.17 ns
skew, clk                                1.19 ns         1.39 ns
macro clock pins                         6.62-7.80 ns    6.46-6.88 ns
insertion delay, pclk                    2.27-2.53 ns    2.46-2.73 ns
worst setup slack                        -2.18 ns        -1.30 ns
total negative slack                     -49.44 ns       -27.64 ns
worst hold slack                         -0.06 ns        -0.06 ns
=======================================  ==============  ==============

Stage times on 6 threads: floorplan to pin drivers 3 s together, scan swap with global placement
and stitching 15 s, detailed placement and repair 10 s, trial tree 14 s.

Worst paths
-----------

Before the tree the worst setup paths, at +0.84 ns, run from ``u_regs.tick_increment[0]`` and
``u_policer.fraction[1]`` into the policer time base (``u_policer.fraction[31]``, ``u_policer.tick``).

After the tree the worst misses are clock gating checks at the enables of the descriptor queue
entry gates (``u_descq.g_entry[N].u_entry_gate``), worst -1.30 ns at entry 19. The path starts at
``u_policer.time_now[1]`` (clock at 7.08 ns) and takes 10.96 ns through the policer's credit and
decision, the tracker's commit and the queue's push to the entry enable. The gate's clock pin is
reached at 4.97 ns, 2.1 ns before the start register, and the gate's own setup is 0.78 ns, so the
check fails although the path fits in the period. Registering the
push before the entry enables, or the verdict before the commit, would remove the path from one
cycle, and the RTL owners should weigh it against the latency budget.
