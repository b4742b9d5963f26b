GATE_SPAN = 1000
CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_8
# leaves of up to 64 registers and buffers up to 1,000 um apart cut the tree from 19-25 levels
# to 11-18 on this outline. sign-off holds clock pins to 150 ps at tt, about 0.6 of the ss slew,
# so the tree aims at 0.2 ns at ss (0.35 ns left 6,367 pins over at tt).
CTS_SINK_CLUSTER = 64
CTS_MAX_SLEW = 0.2
CTS_BUFFER_DISTANCE = 1000
CTS_MAX_SKEW = 0.4
MACRO_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_8
MACRO_CLOCK_SPACING = 400
MACRO_CLOCK_TRIALS = 6
MACRO_CLOCK_HOP_DELAY = 0.45
MACRO_CLOCK_LEAD = 0.4
MACRO_CLOCK_TOLERANCE = 0.1
MACRO_CLOCK_STAGES = 12
TRUNK_NDR_LEVELS = 4
INSERTION_BUDGET = 3.0
SKEW_BUDGET = 0.6

# pclk's own tree: gate copies, buffer stages for registers behind fewer gates, tree levels.
# leaf gates driving a star wire of up to 500 um left 27 pclk clock pins at 183 ps at tt, over
# the 150 ps that sign-off allows.
GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
LEAF_GATE_WIRE = 250
LEAF_GATE_FANOUT = 12
UNIT_GATE_WIRE = 600
UNIT_GATE_FANOUT = 12
PAD_WIRE = 250
PAD_FANOUT = 24
PAD_BUFFER = sky130_fd_sc_hd__clkbuf_4
TREE_BUFFER = sky130_fd_sc_hd__clkbuf_8
TREE_WIRE = 1000
TREE_FANOUT = 16

# balancing of both trees. a clkbuf_2 with one near load takes about 0.2 ns at ss, and the step
# is a little longer, so that no branch is padded past the latest.
BALANCE_ROUNDS = 2
BALANCE_STEP = 0.25
BALANCE_BUFFER = sky130_fd_sc_hd__clkbuf_2

# single buffers that the tree builder leaves in chains are taken out where the driver then
# reaches their loads within this wire. a clkbuf_8 drives 1 mm alone in about 0.5 ns at ss, less
# than two stages of the chain.
COLLAPSE_REACH = 1000
