Trial clock tree after the scan enable tree change
==================================================

The flow now keeps the scan enable net out of placement repair and builds its own tree on it after
stitching (528 buf_4 cells, fanout 40). Placement still met setup (+0.97 ns), but the trial tree
came out about 1 ns later than in the third trial, with nothing changed in its own stage.

=======================================  ==============  ==============
figure                                   third trial     this run
=======================================  ==============  ==============
insertion delay, clk                     5.78-7.17 ns    6.70-8.16 ns
skew, clk                                1.39 ns         1.47 ns
macro clock pins                         6.46-6.88 ns    7.48-8.56 ns
worst setup slack                        -1.30 ns        -2.24 ns
total negative slack                     -27.64 ns       -58.11 ns
worst hold slack                         -0.06 ns        -0.35 ns
=======================================  ==============  ==============

The misses are the same clock gating checks at the descriptor queue's entry gates. Trial trees on
placements that differ only a little move by a nanosecond, so one trial does not rank two flow
settings.

Where the latency goes
----------------------

The clock path to the latest register (``u_apb.read_error``) passes 21 buffers. The first eight
cover 2,300 um of the way from the ``clk`` pin in 3.3 ns, about 0.4 to 0.5 ns a stage for 200 to
700 um. The other thirteen move less than 120 um each and only delay this branch to match the
gated ones. Behind a gate a register waits for the gate (about 0.45 ns) and its own tree (0.8 to
1.5 ns). As an estimate from these stage delays, a tree that reaches the farthest register
(3,232 um from the pin) takes at least 3.5 to 4 ns before a gate and 5 ns or so with one. The
3.5 ns cap therefore needs the gated registers nearer the pin, or fewer gates in series, and not
only a better tree.
