Antenna repair and the ECO stage
================================

The third routing pass (runs/route-third-pass.rst) left 22 to 24 nets over an antenna ratio at
sign-off, all on met4 side area, while the router's own check after repair found none::

  fail nets: 24 nets break an antenna rule: apb_pwdata[11] on met4 at rebuffer3/A (ratio 4701.28,
  at most 2773.88), apb_pwdata[17] on met4 at rebuffer8/A (ratio 3107.02, at most 2773.88) ...

Cause
-----

Every flagged net already carried one diode from the repair at global routing (for example
``apb_pwdata[11] ( PIN apb_pwdata[11] ) ( rebuffer3 A ) ( ANTENNA_96 DIODE )``). The restricted cell
LEF is written from the kit's LEF, which gives the diode's pin a gate area of 0.4347 um2 as well as
its diffusion area. The router's check then counts the diode as a gate, which cuts the ratio to a
third, and passes the net. The sign-off check reads the platform's LEF, whose diode has the
diffusion area only. OpenROAD's checker on the routed DEF gave 0 pins over a ratio with the
restricted LEF and 25 with the platform's, which matched sign-off.

Fixes
-----

* The cell-list script drops the gate area from the diode's pin in the restricted LEF. Repair at
  global routing then found 420 violations and fixed them with 65 diodes
  and 41 repeaters, since one more diode cannot reach a ratio of 4,700 on met4.
* The repeaters left one vertical gcell edge one track over capacity at the final global route,
  with the met2 cut of 0.15 and with 200 congestion iterations alike. The met2 cut is now 0.1.
* A scripted ECO stage (``make eco``, flow/11_eco.tcl) runs on the routed database. OpenROAD's
  checker lists the pins over a ratio on the routed DEF, a diode goes beside each, only the new
  cells are legalized, their nets are rerouted incrementally and the router checks DRC. The stage
  checks the result again and reports the count.

Trial
-----

From commit 6c48b89 with these changes, in a separate work tree, on four threads:

===========================================  ==================  ==================
figure                                       third pass (so2)    this trial
===========================================  ==================  ==================
global route overflow                        0                   0 (1 with met2 cut 0.15)
antenna pins, OpenROAD's checker, final DEF  25                  0
antenna pins listed for the ECO              not run             0
router DRC after the ECO                                         0
setup, flow extraction, ss                   +0.40 ns            +0.29 ns
hold, flow extraction                        +0.12 ns            +0.14 ns
===========================================  ==================  ==================

The ECO stage had no pin to mend in this trial, so its diode insertion ran on an empty list. Its
lister (flow/antenna_nets.tcl) was seen to find the 25 pins on the third pass's final DEF, read
with the platform's LEF. The insertion itself has not yet run on a real violation.
