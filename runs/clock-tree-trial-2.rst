Trial clock tree with local gate copies
=======================================

This run repeated the trial clock tree on the same netlist with two changes. Every clock gate whose
registers span more than 1,000 um (half perimeter) got a copy for each local group of them, on the
same clock, enable and scan enable (73 copies). The flow's scan port budgets were set to zero
against the functional clocks, because the 10 ns shift budgets of the first run left the chain
ends under 3 ns of a 12.8 ns period and made them the worst paths.

Results at the slow corner
--------------------------

=======================================  ==============  ==============  ==============
figure                                   first trial     this run        budget
=======================================  ==============  ==============  ==============
worst setup slack after placement        +0.39 ns        +1.01 ns
insertion delay, clk                     6.03-7.57 ns    5.94-7.13 ns    3.0 ns
skew, clk                                1.54 ns         1.19 ns         0.6 ns
macro clock pins                                         6.62-7.80 ns    6.70 ns target
insertion delay, pclk                    2.48-2.77 ns    2.27-2.53 ns    3.0 ns
skew, pclk                               0.29 ns         0.26 ns         0.6 ns
clock buffers, clk                       1,687           1,687
worst setup slack                        -6.39 ns        -2.18 ns
total negative slack                     -117.98 ns      -49.44 ns
worst hold slack                         -0.31 ns        -0.08 ns
=======================================  ==============  ==============  ==============

Of the 37 setup misses left, 36 are clock gating checks. Thirty-two end at the GATE pins of the descriptor
queue's entry gates (``u_descq.g_entry[N].u_entry_gate``), all from ``u_policer.time_now[1]``
(-2.18 ns). That start point feeding the queue's entry enables looks like two registers that
synthesis joined because they are equal from reset, and the RTL owners should confirm it. The
others end at ``u_descq.u_unit_gate``, ``u_policer.u_unit_gate`` and a skid buffer gate of the read
path. The worst hold misses are the link inputs (``rx3_data``), which no hold repair has touched yet.

Limit of the outline
--------------------

Measured on this placement, the median register lies 2,182 um and the farthest 3,232 um (Manhattan)
from the ``clk`` pin at the middle of the south edge. The tree's clkbuf_8 stages take 0.4 to 0.5 ns
each at ss with 0.05 to 0.1 pF of load, and each reaches a few hundred microns. Trying the builder's
cluster sizes, slews, spacing and gate copies of 250, 500 and 1,000 um moved the latency only
between 5.9 and 7.5 ns. The 3.0 ns budget of the plan, and the 3.5 ns cap, are not reached by the
flow's tree builder on this outline at the slow corner. Closing them needs a trunk of the flow's
own, registers packed closer to the pin, or a change of the budget in the plan.

Hold repair, routing and the fast corner were not run.
