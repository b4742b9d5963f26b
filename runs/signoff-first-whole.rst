First whole sign-off run
========================

The whole sign-off command ran once, in both modes at all three corners, on the routed design of
the run route-second-pass (netlist and layout from 5c1f1a5 with 0cc87e8, routed with the overflow
limit raised) and on the testbench and RTL of ae14d63. It took 31 minutes, 30 of them in DRC.
Fourteen checks passed and the verdict was::

  SIGNOFF FAIL mmrx (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, crossings,
  antenna, power, ir, drc, lvs, parasitics, slack, clocks, electrical, record; open: mutants

Passed: lock, design, bench, coverage (lines 98.4%, branches 97.3%), size (59,169 cells), grid,
macros, placement, routing, corners, exceptions, constrained, sdc and goals (latency 9 cycles,
0.982 lines a cycle).

Failures and their causes
-------------------------

==============  ==================================================================  ===============================================
check           report line                                                         cause
==============  ==================================================================  ===============================================
rtl, structure, ``Cannot add cell `\macro_clock_0_0_1' because a signal with the       the SRAM clock branches give a buffer and its
crossings,      same name was already created``                                     output net one name, so the netlist can't be
equiv, power,                                                                       read
ir, gatesim
parasitics      ``358 of 71717 loaded nets have no or partial parasitics``          the same name clash
                (``macro_clock_0_0_1`` ...)
gatesim         ``synth/test=preempt: ... frame 980 (link 4 ...) lost or            the staging overrun that the bench also shows
                overtaken by frame 1008``                                           at other simulator seeds
electrical      ``220 pins over; worst u_buffer_ram.u_b3/addr1[8] 0.2044 ns (at     the SRAM view's 0.04 ns input limit
                most 0.04)``
slack           ``hold/shift/ff_n40C_1v95: -0.067907 ns ... scan_in[5] to           chain 5 starts on a reset synchronizer's
                u_apb_reset_clk.first$_DFF_PN0_/SCD``                               first stage, with no hold repair on it
clocks          ``slew/func/tt_025C_1v80: 236.92 ps (at most 150) ... 6367 of       the tree was built to 0.35 ns of slew
                11739 pins over``
clocks          ``port_skew/func/ss_100C_1v60/clk: 0.64729 ns (at most 0.5),        port registers spread over the tree's arrivals
                u_rdpath.read_pointer[0]``
antenna         ``29 nets break an antenna rule: apb_pwdata[14] on met4 at           long port nets on met4 to their first buffer
                rebuffer6/A (ratio 3558.64, at most 2773.88)``
drc, lvs        ``5 shapes of the database are missing from the GDS: met1 fill,     the GDS stream drops the DEF's metal fill
                which belongs on layer 36/28`` ...
record          ``runs/signoff.csv has no row for mmrx``                            no run with ``--record`` yet
mutants (open)  ``24 of 30 caught (0 others proved equivalent)``                    six survivors listed in the bench's pending
                                                                                    list
==============  ==================================================================  ===============================================

Not judged in this run: the SRAM inputs' antenna ratios (the macro entry named no LEF with gate
areas), metal density (the DRC check notes that it was not checked), and the inside of the SRAM
macros, which LVS and DRC take as black boxes.
