Antenna ECO stage on real violations
====================================

The antenna ECO stage (flow/11_eco.tcl with flow/antenna_nets.tcl) had found no pin to mend in
any whole run, because the router cures antenna violations itself. This trial turned that cure off
so that the stage met real violations, and found that one diode a pin does not mend them.

Trial
-----

The trial ran in build/antenna_trial from the global route of the layout in runs/sram-input-slew.rst
(commit c5d5b39), on four threads, with the router's own cure off for this build only::

  ROUTE_ANTENNA_REPAIR=0 make FLOW_OUT=build/antenna_trial -o build/antenna_trial/10_global_route.odb \
    build/antenna_trial/12_finish.odb

The setting is 1 in flow/config.mk. At 0, detailed routing and the repair after it skip their
cure, and the stage's own repair loop after detailed routing does not run. The diodes placed at
global routing stay.

First pass, one diode a pin
---------------------------

The open checker listed 1,138 pins on 999 nets over a ratio after detailed routing, nearly all on
the side-area rule of met1 to met4 at the flat limit of 400 for a net without diffusion. The stage
put one diode beside each pin and routed the touched nets again, and the checker then found
141 pins on 138 nets, all but 2 on met3 and met4::

  apb_pwdata[15] at rebuffer6/A, met4: side-area ratio 4276.93, required 2773.88 (VIOLATED)

One diode_2 (0.4347 um2 of diffusion) raises the allowed side-area ratio from 400 to 2,773.88, and
the technology LEF lets it grow by 400 for each further um2. A ratio of 4,277 thus needs about ten
diodes, and the worst pin (8,832) about 36. 18 of the violations left were still held to 400, so
the diode did not join the wire that broke the rule.

Fix
---

The stage now works in rounds (``ECO_ROUNDS`` = 3). The first round puts one diode beside every
listed pin. Each later round checks the routed design again and adds, beside each pin still over a
ratio, as many diodes as the excess over the required ratio asks for, with the margin
``ANTENNA_MARGIN`` (30%) and 173.9 of ratio for each diode (``DIODE_RATIO_STEP``). The check and
its report format are shared with the lister in flow/antenna_pins.tcl, and the list now carries
each pin's ratio and required ratio.

==============================================  =============  ================  ===========
figure (trial layout)                           after routing  one diode a pin   rounds
==============================================  =============  ================  ===========
nets over a ratio, open checker                 999            138               0
pins over a ratio, open checker                 1,138          141               0
diodes added by the stage                                      1,138             2,957
router DRC after the stage                                     0                 0
sign-off antenna check                          999 nets fail  not run           pass
==============================================  =============  ================  ===========

The rounds went 1,138 pins, then 141 (1,793 more diodes), then 2 (26 more), then none::

  antenna round 1: 1138 pins, 1138 diodes in all
  antenna round 2: 141 pins, 2931 diodes in all
  antenna round 3: 2 pins, 2957 diodes in all
  antenna diodes added: 2957, pins left over a ratio: 0

The sign-off command's antenna check ran alone on the trial's final DEF and on its DEF before the
stage. It reads build/flow/final.def, so each DEF was copied there for its run and the layout of
runs/sram-input-slew.rst was put back afterwards::

  signoff run signoff/mmrx.toml --only antenna --out build/signoff/antenna -j 4
  PASS  antenna      1 of 1 items passed, 121 s

  signoff run signoff/mmrx.toml --only antenna --out build/signoff/antenna-before -j 4
  FAIL  antenna      0 of 1 items passed, 104 s
        fail nets: 999 nets break an antenna rule: apb_pwdata[10] on met4 at rebuffer13645/A
        (ratio 2723.92, at most 400.00), ...

With the cure on (``ROUTE_ANTENNA_REPAIR`` = 1, build/eco_check) the changed stages ran from the same
global route: the checker found no pin before or after the stage, and the stage added no diode.

Not checked
-----------

The trial layout is not a candidate for hand-off. Its setup slack on the flow's extraction is
-0.11 ns (TNS -0.23 ns) against +0.08 ns with the cure on, and its timing, DRC, LVS and the other
sign-off checks were not run. The 2,957 diodes stand in clusters beside single pins (the worst pin's
ratio of 8,832 asked for 49 in round 2), which the placement legalized and the router connected
without a marker. Whether jumpers or
repeaters would mend the long met3 and met4 wires with less area was not tried, since the stage
keeps to diodes.
