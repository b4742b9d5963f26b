Third routing pass
==================

The third pass reworked scan stitching, the SRAM pin slew limit, antenna repair and the global
routing cuts, and routed the synthesized netlist of the second pass (59,235 cells) from the
floorplan to the GDS at commit 74af9bf, on 4 threads in ``build/s2_flow``. The clock tree stages
were those of commit 7feaaf2. The hand-off views were then written from the same database
(``make views``, commit 9546bf2).

Scan chains
-----------

Chains 5 and 8 of the second pass started on the first stage of a reset synchronizer
(``u_apb_reset_clk.first`` and ``u_core_reset_pclk.first``). The flow rotated such a flop off the
chain's end onto its start, and sign-off then read shift hold from ``scan_in[5]`` into its
``SCD`` pin (-0.068 ns at ff). First stages at either end of a chain now move just inside its first
and last ordinary flops, and the layout check fails a chain that starts or ends on one. Run on the
second pass's placement, the check reports::

  FAIL  chains: chain 5 starts on u_apb_reset_clk.first$_DFF_PN0_, no synchronizer's first stage
  FAIL  chains: chain 8 starts on u_core_reset_pclk.first$_DFF_PN0_, no synchronizer's first stage

On this pass it reports 152 passed, 0 failed.

SRAM pin slew and antennas
--------------------------

The flow already read a copy of the SRAM Liberty without the 0.04 ns limit on the address and mask
pins. Both mode constraints now set a design slew limit of 1.5 ns, which the 220 pins listed as
macro pins are held to. Antenna repair at global routing takes five iterations, and after the
repair on extracted wires the router's stage repairs antennas again and reroutes (16 violations
were found and cleared there).

Global routing
--------------

The capacity cuts of 0.45, 0.35, 0.1 and 0.1 on met1 to met4 left 775 overflows, each one or two
tracks over, around the macro pin drivers, with 18 to 23% of every layer in use. Each setting was
judged at global routing on the same clock tree:

========================================  ========  =======================
cuts on met1, met2, met3, met4            overflow  setup on global routes
========================================  ========  =======================
0.45, 0.35, 0.1, 0.1                      775       -0.290 ns
0.30, 0.25, 0.1, 0.1                      28        +0.040 ns
0.25, 0.20, 0.05, 0.05                    3         +0.100 ns
0.20, 0.15, 0, 0                          0         +0.050 ns
========================================  ========  =======================

The last setting is now the flow's, so detailed routing starts with no overflow and the gate's
limit stays at 0.

Results
-------

The sign-off command's slack, electrical, antenna and routing checks ran on the GDS
(``--only slack,electrical,antenna,routing``, out ``build/s2_flow/so``):

============================================  ====================  ====================
figure                                        second routed run     this run
============================================  ====================  ====================
global route overflow                         598 (limit raised)    0
setup on global routes (flow)                 -0.41 ns              +0.05 ns
setup, extracted (flow)                                             +0.24 ns
setup, func, ss (sign-off)                    +0.164 ns             +0.428 ns
hold, shift, ff (sign-off)                    -0.068 ns, 1 end      +0.124 ns
hold, func, ff (sign-off)                     met                   +0.190 ns
SRAM address and mask pins over their limit   220                   0 (220 listed pins)
antenna nets (flow's check)                   0                     0
antenna nets (sign-off)                       29                    22
router violations                             0                     0
routing check (sign-off)                      passed                passed
wire length (sign-off)                        5,003,600 um          4,927,900 um
design area with macros                       3,598,257 um2         3,604,717 um2 (46%)
hold buffers from the tree repair                                   1,181 cells, 5,338 um2
============================================  ====================  ====================

The routing check passed. The slack and electrical checks fail only on their pending rows (shift hold and SRAM pin slew),
under which nothing fails any more.

Rerun on the new clock tree
---------------------------

The flow was run again from the clock tree stage after the clock tree of commit 44948f2 landed, with
that commit's clock tree files as edited but not yet committed at the time of the run
(same netlist and settings, ``build/s2_flow``, then ``make views``). Global routing left no
overflow, setup on the global routes was +0.30 ns and on extracted wires +0.40 ns, the router left
no violation, and the design area was 3,609,022 um2. Sign-off (``build/s2_flow/so2``) read hold
+0.123 ns in shift mode and +0.177 ns in functional mode at ff. Its electrical check now fails on
33 pins over the 1.5 ns slew limit at ss::

  fail slew/func/ss_100C_1v60: 33 pins over; worst load_slew15349/A 1.871 ns (at most 1.5),
  u_tracker.u_gate.u_gate_copy_10/SCE 1.826 ns (at most 1.5)

These are the scan enable loads of the new gate copies and a repair buffer, which the first run of
this pass did not have. They were not repaired, and 24 antenna nets are open on this run.

Not met or not checked
----------------------

Sign-off still finds 22 nets over an antenna ratio (``apb_pwdata[11]`` on met4 at ``rebuffer3/A``,
4708 against 2774), where the flow's own check after routing finds none. Most are long input nets
on met4 ending at a single repair buffer or gate. Why the two checks differ was not found, and no
ECO stage was written to mend them on the routed database. The SPEF of every corner in the views
is extracted with the platform's one set of RC rules, so only their Liberty differs by corner. The
routed design was not simulated, and DRC, LVS, IR and equivalence were not run on it.
