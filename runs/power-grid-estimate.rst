Static drop of the placed grid
==============================

The grid of the floorplan stage has met1 rails, met4 and met5 straps of 1.6 um on a 55.2 um pitch,
and its met5 straps are the block's supply pins (244 pin shapes). Over macro ``u_a0`` it has 16 via
stacks on VPWR and 14 on VGND down to the macro's met4 ring, and both nets pass the connectivity
check of the grid stage.

The placed design of commit f83edff was analysed at the typical corner with an input activity of
0.1, 6 mW on each macro, and the default feed at every met5 pin:

======  ===========  ===============  =====
net     total power  worst drop       limit
======  ===========  ===============  =====
VPWR    149 mW       3.05 mV (0.17%)  3%
VGND    149 mW       3.12 mV (0.17%)  3%
======  ===========  ===============  =====

This is an estimate. Feeding every strap end shows little, the chip's real feed points are not
known here, and the activity is not the workload's. Sign-off's own drop analysis was not run.
