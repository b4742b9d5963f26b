Trial clock tree on the first placement
=======================================

The trial clock tree stage ran on the placement of the first whole netlist. The macros' twenty
clock pins were taken off the clock net for the tree builder and then joined the register tree
through branches of clkbuf_4 cells, each chosen to come nearest the registers' mean arrival. Port
budgets were read again from the mean arrival of the built tree.

Results at the slow corner
--------------------------

=======================================  ============  ===================
figure                                   measured      budget
=======================================  ============  ===================
insertion delay, clk (registers)         6.03-7.57 ns  3.0 ns (cap 3.5 ns)
skew, clk                                1.54 ns       0.6 ns
insertion delay, pclk                    2.48-2.77 ns  3.0 ns
skew, pclk                               0.29 ns       0.6 ns
tree levels, clk                         20
clock buffers, clk                       1,687
worst setup slack                        -6.39 ns
total negative slack                     -117.98 ns
worst hold slack                         -0.31 ns
=======================================  ============  ===================

The setup misses are clock gating checks. The enable of ``u_policer.u_unit_gate`` is launched at a
register with 7 ns of latency and checked at the gate's clock pin, which the tree reaches 5 ns
earlier. The enables of ``u_tracker.u_gate`` and of the descriptor queue's entry gates miss in the
same way by 2 to 4 ns. These paths meet once the insertion delay is near its budget.

Cause
-----

The tree builder reaches each clock gate and then builds a tree of its own behind it. Most gates
clock registers that the placer spread over a large part of the core:

==================================  =====  ==================
gate                                sinks  span of its sinks
==================================  =====  ==================
``u_tracker.u_gate``                2,907  2,850 x 1,156 um
``u_rdpath.u_output_gate``          166    1,792 x 832 um
``u_policer.u_s2_gate``             91     2,214 x 838 um
``u_rdpath.u_desc_gate``            32     1,903 x 163 um
each ``g_link[N].u_stage.u_gate``   436    400-710 x 540-840 um
==================================  =====  ==================

Each such tree takes 6 to 8 levels of clkbuf_8 and clkbuf_4, at about 0.4 ns a level at ss. The
read path's second gate level (``u_rdpath.u_unit_gate`` then ``u_refill_gate``) puts two of these
trees in series, and the builder then delays every other branch to match. Changing the tree
builder's leaf cluster size (20 to 64), leaf slew (0.14 to 0.6 ns), buffer spacing, non-default
rules, gate copies and a move of each gate to the centre of its registers left the latency between
5.9 and 6.5 ns.

What follows
------------

The budget of the plan needs the gated registers close together, or copies of the wide gates, one
for each cluster of their registers, so that each gate's own tree stays local. Hold was not
repaired in this stage, and no fast-corner figures were taken.
