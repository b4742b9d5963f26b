Shift-mode hold margin
======================

The routed stage of shift-mode hold (``flow/11_shift_hold.tcl``) loads sign-off's shift
constraints and repairs hold to ``SHIFT_HOLD_MARGIN``. The margin was 0.15 ns, set after an earlier
layout on which a chain head missed hold by 0.033 ns at tt with no repair. In release 1.4 the stage
found 266 endpoints under that margin and inserted 5,347 hold buffers, which took the hold buffer
area from about 2.1% to 5.58% of cell area. This run asks how much of that sign-off needs.

Cause
-----

The flow's log of the stage on commit fb984e9 (release 1.4's layout) reads, before any repair,
the worst shift-mode hold at +0.050 ns (``Routed: ... hold slack 0.050``), on the chain head from
``scan_in[2]`` to ``g_link[7].u_stage.side_data[5]``. Every one of the 266 endpoints was therefore
already positive in the flow's extraction, and the buffers only lifted them from between 0.05 and
0.15 ns to the margin.

Without the repair
------------------

A copy of commit fb984e9 with ``SHIFT_HOLD_MARGIN = 0`` was laid out by the whole flow at four
threads (8 minutes), and its design was given to the sign-off command's slack check alone
(``signoff run signoff/mmrx.toml --only slack``, 4.8 minutes), which times both modes at ss, tt
and ff on its own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (margin 0.15 ns)
     - no shift repair
   * - shift-mode hold, ss / tt / ff
     - +0.655 / +0.313 / +0.169 ns
     - +0.178 / +0.078 / +0.050 ns
   * - functional hold, ss / tt / ff
     - +0.416 / +0.191 / +0.105 ns
     - +0.367 / +0.134 / +0.071 ns
   * - setup, worst mode and corner
     - +0.512 ns
     - +0.526 ns
   * - slack check
     - 42 of 42 items pass
     - 42 of 42 items pass

Sign-off's worst shift-mode path at ff is the same chain head, ``scan_in[2]`` to
``g_link[7].u_stage.side_data[5]``, at +0.0499 ns, within 0.1 ps of the flow's figure. With the
margin at 0.05 ns, the functional repair's own margin (``ROUTED_HOLD_MARGIN``), the stage finds no
endpoint under it and inserts nothing, and the whole flow wrote a final DEF byte for byte equal to
the one without the repair. Commit 6d786fb sets that margin.

Whole run
---------

The whole run on a clean checkout of 6d786fb is release 1.5 (run record Release 1.5): SIGNOFF PASS
with 29 checks, and the own checks as in release 1.4 with the clock tree still pending.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (63c936a)
     - release 1.5 (6d786fb)
   * - hold buffers inserted by the shift-mode stage
     - 5,347 for 266 endpoints
     - none
   * - instances in the final netlist
     - 80,491
     - 75,144
   * - hold buffer area (own check)
     - 5.58% of cell area
     - 2.67% of cell area
   * - cell area
     - 728,332 um2
     - 706,618 um2
   * - hold, shift mode ss / tt / ff
     - +0.655 / +0.313 / +0.169 ns
     - +0.178 / +0.078 / +0.050 ns
   * - hold, functional ss / tt / ff
     - +0.416 / +0.191 / +0.105 ns
     - +0.367 / +0.134 / +0.071 ns
   * - setup, worst
     - +0.512 ns
     - +0.526 ns
   * - power, workload
     - 145.4 mW
     - 145.0 mW
   * - clk latest arrival ss / tt
     - 6.697 / 3.633 ns
     - 6.670 / 3.620 ns

Unchecked
---------

The margin rests on the flow's extraction agreeing with sign-off's on this layout, as it did on
the worst head here. An earlier record of the setting notes single clk sinks read up to 0.33 ns
later in sign-off than in the flow on an earlier layout; that was not measured again here beyond
the worst path. A later layout whose flow figure falls under 0.05 ns is repaired to 0.05 ns only,
and sign-off is the judge of it.
