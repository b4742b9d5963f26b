SRAM input pin slew limit
=========================

Both mode constraints held every SRAM input pin to the design limit of 1.5 ns, far outside the
0.04 ns to which the SRAM view is characterized, so the SRAM setup and hold figures rested on
slews well beyond the view's tables. On the routed design of release-second, with that run's
parasitics at ss, the pins without a placed driver were the worst::

  corner        pins    worst_slew_ns  pin
  ss_100C_1v60  din0    1.154          u_buffer_ram.u_a2/din0[9]
  ss_100C_1v60  csb0    0.911          u_policer_ram.u_p1/csb0
  ss_100C_1v60  addr1   0.254          u_buffer_ram.u_a1/addr1[7]

The data pin was driven by an inv_1 that setup repair had placed, and ``u_a1/addr1[7]`` by two
buf_1 hold buffers that hold repair had put between its clkinv_8 and the pin.

Cause and fix
-------------

A pin list cannot carry the limit in the constraints. ``set_max_transition`` takes only the
design, ports and clocks, in OpenROAD's timer and in the router's alike. Given the macros' input
pins, OpenROAD stops with ``[ERROR STA-0100] unsupported object type Pin``, and sign-off reads
the constraints with OpenROAD.

The layout flow therefore reads its own copy of the SRAM view (flow/flow.mk), in which every pin
group whose direction is input gets ``max_transition : 0.25``: 9 groups and 590 pins over the ten
macros, the clock pins included. The 0.25 ns limit is derived in the specification (sizes and
margins, SRAM timing) from the clkinv_8 beside each address and mask pin. Synthesis still reads
the kit copy, and its netlist was byte for byte the one of the main build. The constraints keep
the design limit of 1.5 ns, and their comment says why. The [[timing.macro_pin]] reason in the
sign-off configuration now names the 0.25 ns limit. Sign-off reads the kit's view, so it still
holds the listed address and mask pins to 1.5 ns and cannot see the new limit. ``make sram-slews``
measures it instead on the sign-off run's parasitics, and is now one of the own checks of
``make signoff``.

The new check fails on the routed design and parasitics of release-second, with 343 of 590 pins
over 0.25 ns at ss (311 data, 10 of each chip select and write enable, 2 address)::

  sram input pins read: 590, over 0.25 ns: 343
  make: *** [signoff/signoff.mk:54: sram-slews] Error 1

Run
---

``make gds FLOW_THREADS=4`` rebuilt the design from synthesis to GDS, from commit d2ef01c with
these changes. Global routing left no overflow (setup -0.240 ns on global routes), the router's
DRC was empty, and the antenna ECO stage found no pin to mend. The flow's limit reports after the
tree, after global routing and on the final design (9_cts_repair_limits.txt,
10_global_route_limits.txt, 12_final_limits.txt) list no pin over a limit. Then::

  signoff run signoff/mmrx.toml --only parasitics,slack,electrical --out build/signoff/sram -j 4
  PASS  parasitics   3 of 3 items passed, 256 s
  PASS  electrical   19 of 19 items passed, 256 s
          note: 220 listed macro pins are held to the SDC's limits in place of their own
  PASS  slack        42 of 42 items passed, 257 s
          note: paths that touch sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
  SIGNOFF PARTIAL mmrx (not signed off): 3 passed

``make sram-slews SIGNOFF_OUT=build/signoff/sram`` read that run's parasitics at each corner and
found no SRAM input pin over 0.25 ns.

Worst slew on each SRAM input pin group at ss, from sign-off parasitics. Every figure rests on the
typical-only SRAM view (pin capacitance) and is an estimate.

========  ===================  ==========
pins      release-second (ns)  this run
========  ===================  ==========
din0      1.154                0.166
csb0      0.911                0.129
web0      0.794                0.129
csb1      0.730                0.151
addr1     0.254                0.209
addr0     0.230                0.229
wmask0    0.209                0.219
clk1      0.083                0.083
clk0      0.078                0.078
========  ===================  ==========

At tt the worst pin is 0.136 ns and at ff 0.094 ns (both ``u_buffer_ram.u_a3/addr0[1]``).

Other figures of the two layouts:

====================================  ==============================  ==========================
figure                                release-second                  this run
====================================  ==============================  ==========================
setup, sign-off, worst                +0.386 ns (into ``u_p1/csb1``)  +0.072 ns (link port path)
setup into an SRAM pin, sign-off, ss  +0.386 ns                       +0.215 ns (``u_p0/csb1``)
hold, sign-off, worst                 +0.100 ns (func, ff)            +0.00008 ns (shift, ff)
setup / hold, flow extraction         +0.36 / +0.10 ns                +0.08 / +0.14 ns
instances in the routed netlist       71,687                          73,898
hold buffers, share of cell area      1.91%                           3.20%
design area                           3,610,047 um2                   3,618,898 um2
====================================  ==============================  ==========================

Not checked, and open
---------------------

The whole sign-off run was not made on this layout, so routing, antennas, DRC, LVS, clocks,
power, IR drop, equivalence and the gate-level bench are unchecked, and only the layout check and
the netlist figures of the own checks were run. The margins shrank although both pass. The worst
setup path is now ``rx0_bytes[1]`` to ``g_link[0].u_rx.in_data[30]``, a link port path with seven
hold buffers on it (+2.38 ns in release-second), and the worst hold is ``scan_in[4]`` to
``g_link[7].u_stage.side_data[19]`` in shift mode at ff. Hold repair added about 1,600 more
buffers after the tree and at global routing than in release-second (4,514 against 2,934).
Why the layout moved this far has not been analysed.

Miss in release 1.0 and a slew margin after routing
---------------------------------------------------

Release 1.0 (commit 0f81290) left one pin over the limit::

  ss_100C_1v60  addr0  0.288  u_policer_ram.u_p0/addr0[0]
  sram input pins read: 590, over 0.25 ns: 1

Its clkinv_8 sits 8 um from the pin, but the inverter's own input comes over 1.86 mm of wire from
the address logic, at 1.451 ns on sign-off parasitics, just under the 1.5 ns design limit. The
flow saw 0.95 ns on that net at global routing and 1.16 ns on its own extraction after routing,
so nothing was repaired. The timer reads the SRAM pin about a third slower than the inverter's
output (0.216 ns there), so the derivation in the specification, which took the output slew at
1.5 ns, did not hold. Across the ten macros, inputs of 1.10 ns gave 0.218 ns at the pin.

The repair after routing now makes a first round on wires extracted with the slow corner's
rules, which are those of sign-off at ss, and holds every net there to 75% of the design limit
(1.125 ns) while the SRAM pins keep their own 0.25 ns. The round found and mended the one net
over its limit (two buffers and one resized cell), and the round on the flow's own extraction
followed as before.

``make gds FLOW_THREADS=4`` on commit 4102bf1, then ``signoff run signoff/mmrx.toml --only
parasitics,slack,electrical --out build/signoff/s5a -j 4`` and ``make sram-slews``:

=============================  ===============  =====================
figure                         release 1.0      commit 4102bf1
=============================  ===============  =====================
u_p0/addr0[0] at ss            0.288 ns         0.208 ns
worst SRAM input pin at ss     0.288 ns         0.218 ns (wmask0[0])
pins over 0.25 ns              1 of 590         0 of 590
setup, worst                   +0.514 ns        +0.518 ns
hold, worst                    +0.027 ns        +0.028 ns
=============================  ===============  =====================

The clock tree was unchanged by this repair (clk 6.936 ns at ss in both runs).
