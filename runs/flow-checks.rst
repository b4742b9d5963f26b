Checks of the layout flow
=========================

These runs show each stop of the layout flow and its own checks failing once on a bad input, and
the placed design passing the sign-off command's early checks and equivalence. All ran on the first
whole netlist (73,821 cells) at commit fcdb0e7 or just before it.

Stops of the flow
-----------------

===============================  =============================================  ======================================================
check                            bad input                                      result
===============================  =============================================  ======================================================
constraint that matches nothing  ``tests/cases/unmatched.sdc`` (``rx9_valid``)  floorplan stage stopped (``make flow-check-negative``)
unconstrained endpoint           committed constraints without scan budgets     stitching stopped on 18 endpoints (scan ports)
illegal macro placement          ``MACRO_COLUMN_GAP=-200``                      macro stage stopped: ``u_b0`` and ``u_a0`` overlap
unconnected supply               supply rules without ``vccd1``                 grid stage stopped: 10 supply pins unconnected
layout check                     ``tests/cases/layout_bad.def``                 35 failures (``make layout-check-negative``)
===============================  =============================================  ======================================================

The constraint check at first also stopped on the four reset synchronizer inputs, which only a
set_max_delay bound times. The flow now looks each listed endpoint up for a finite setup slack, so
these pass while the scan ports without a delay still stop it.

Placed design
-------------

The layout check passed 141 items and failed none on the placed DEF, with a utilization of 45.5%.
The sign-off command's early run on the same DEF (its own output folder) ended in SIGNOFF PARTIAL
with lock, placement (taps of all 79,568 cells), exceptions, constrained and sdc passing. An earlier
early run, before the scan port budgets left the functional constraints, failed sdc on those ports.

Equivalence proved the netlist after global placement and scan stitching equal to the RTL, with
``scan_en`` held at 0 and the scan outputs removed (verdict EQUIVALENT, exit 0).

The same stages under OpenROAD's own binary reached the SRAM pin drivers. Its timing-driven global
placement had repaired a tenth of the nets after 25 minutes and was stopped, so the flow is not yet
shown to run end to end without the installed layout tool.
