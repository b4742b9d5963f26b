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
