Own H-tree for the top of the clk tree
======================================

This run tried a third way to the insertion budget, on the placement of the synthesized netlist at
queue depth 16 (commit 7f68cbe plus a trial script that was not kept). After the gate copies, the
flow built the top of the ``clk`` tree itself: a trunk of clkbuf_8 cells from the pin to the middle
of the tree's sinks (clock gates and ungated registers), then halves split along their longer side,
with buffers at a fixed spacing and extra buffers at the shallower taps so that every tap sat as
many stages from the pin as the deepest. The tree builder then built only the trees below the taps
and the gates.

=======================================  ======  ==============  ==========================
H-tree                                   taps    latest tap      clk registers, late arrival
=======================================  ======  ==============  ==========================
4 levels, a buffer every 350 um          16      5.59 ns         4.45-12.27 ns
3 levels, a buffer every 600 um          8       5.07 ns         3.88-12.17 ns
3 levels, a buffer every 900 um          8       4.97 ns         3.58-12.16 ns
the tree builder alone (for reference)                           6.74-7.94 ns
=======================================  ======  ==============  ==========================

The taps alone arrive about 5 ns after the pin, whatever the spacing, which is about 1.5 ns for each
millimetre of trunk at ss. With the trees below the taps not balanced against each other, the
registers then spread over more than 8 ns. The trial was dropped, and the flow keeps the tree
builder with gate copies.

Three ways have now missed the 3.0 ns budget and the 3.5 ns cap: the builder's own settings, gate
copies of 250 to 1,000 um, and this trunk. The best figure on this netlist stays the builder's, with
late arrivals of 6.74 to 7.94 ns. The cause is the distance from the south-edge pin to the registers
(median 2,266 um, at most 3,253 um on this placement) at about 1.5 ns a millimetre at the slow
corner, before any gate or leaf tree.
