# mmrx

mmrx is the ingress preemption, reassembly and policing block of an eight-link ARINC 664 switch.
It receives 802.3br mPackets from eight MACs, reassembles preempted frames, checks every CRC,
polices each virtual link by BAG and maximum frame size, stores accepted frames in a 16 KB buffer
of eight SRAM macros and hands them to the switch fabric over one 128-bit valid/ready port, with
APB registers and error counters. It is one flat block on sky130_fd_sc_hd, restricted to the
approved cell list, at 78 MHz, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![routed layout of the block](doc/images/layout.png)

The picture shows the routed design of the run release-first (commit fac723e), made by
`make routed-picture`: the link receivers and staging in the west, the two buffer banks as columns
in the middle, the read path, queue and tracker east of them, and the policer macros in the
south-east. [doc/images/placement.png](doc/images/placement.png) shows the placement alone.

## Targets and results

Figures from the whole sign-off run and the own checks of the run release-first on commit fac723e
([runs/release-first.rst](runs/release-first.rst)), unless another source is named. The tool that
signs off is the machine's `signoff` command, and only its verdict SIGNOFF PASS counts.

| target | limit | measured | source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | FAIL: 26 checks pass; structure, crossings, electrical fail | release-first |
| structure, crossings | pass | pass after the configuration fix of the next commit | `--only structure,crossings` on the same layout |
| bench runs, RTL and gate level | all pass | 12 of 12; 24 of 24 at gate level | release-first |
| latency, last link word to descriptor | at most 11 cycles | 9 cycles | release-first, `test=latency` |
| fabric lines per cycle, saturation | at least 0.80 | 0.982 | release-first, `test=saturate` |
| line and branch coverage | 90% | pass | release-first |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | 26 of 30 / pass | release-first |
| cells after synthesis, `DQ_DEPTH` 16 | about 37,000 planned | 59,230 (11,739 registers, 624 clock gates) | release-first |
| setup, worst mode and corner | 0 ns | +0.422 ns | release-first |
| hold, worst mode and corner | 0 ns | +0.087 ns | release-first |
| slew, capacitance, fanout | Liberty and constraints | 32 scan_en pins at ss over 1.5 ns (1.908 ns) (open) | release-first |
| DRC, LVS, antennas, IR drop | pass | pass | release-first |
| power, workload | | 135.9 mW, 60 mW of it the SRAMs as stated | release-first |
| clock insertion delay | at most 3.5 ns | clk 6.27 ns at ss (open), 3.42 at tt, 2.21 at ff; pclk 3.70 ns at ss (open) | own check, release-first |
| clock skew | at most 0.6 ns | clk 0.90 ns at ss (open), 0.45 at tt, 0.27 at ff | own check, release-first |
| idle standard-cell power | at most 15% of workload | 18.0% (open) | own check, release-first |
| flops behind a clock gate | at least 90% | 99.3% | own check, release-first |
| hold buffer area | under 8% of cell area | 2.0% | own check, release-first |
| approved cells in the routed netlist | all | 71,655 instances, none outside | own check, release-first |
| utilization | 46% | 46.3% | own check, release-first |
| scan shift through nine chains | every bit | pass | own check, release-first |
| four-state reset, control outputs | never unknown | pass on RTL, synthesized and routed netlist | own check, release-first |

## Status

The design is not signed off. Every open item stands in `signoff/pending` with its figure.

RTL freeze: the RTL is frozen at commit fac723e, whose RTL last changed in 2769a03. Later RTL
changes need a reason from a report, a review or a failing test. The routed design of that commit
has standard cells of 681,509 um2, taps of 81,419 um2 and ten macros of 2,845,385 um2, together
3,608,313 um2, which at the 46% utilization of the floorplan gives the core of 3,530 x 2,209 um and,
with the 20 um margin, the die of 3,571 x 2,252 um (8,042,418 um2).

Open:

* clock insertion delay and skew at ss: the tree builder stacks balancing buffers and the gated
  subtrees add about 1.9 ns below the unit gates; a tree built by the flow above the unit gates,
  as the specification plans, is not yet written (runs/clock-tree-insertion.rst);
* 32 scan_en pins over the slew limit at ss in the whole run; the commit after fac723e splits the
  stretched scan_en branches, which left 12 pins at 1.621 ns in a partial run, and no whole run has
  been made on it;
* idle standard-cell power at 18.0% of the workload's, against 15%;
* the staging rate argument: the write path's grant order allows a count of 14 cycles of bank wait
  against a 10-cycle allowance, which no run has shown and no proof excludes;
* the synthesized design is 59,230 cells against the planned 37,000 at the smallest accepted
  queue depth; the tracker and the 88 error counters are most of the difference;
* four mutants survive (3, 7, 18 and 26 of the whole-design draw), which the bench reaches with no
  traffic inside the link contract by its own reasoning, not by proof;
* the antenna ECO stage had no pin to mend in this run, so its insertion has not yet run on a real
  violation.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | units, buffer layout, pipeline, derived sizes and margins, clocks, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, link and fabric formats, drop causes, registers, policer table, resets |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the runs that cover them |
| [tools/README.rst](tools/README.rst) | the installed tools, their versions and which one runs each step |
| [runs/](runs/) | the run table and a record of each run that decided something |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking testbench and the SRAM simulation model |
| model/ | the Python reference model and the Murphi models |
| tests/cases/ | test inputs that the project writes itself |
| constraints/ | SDC for the functional and scan shift modes |
| cells/, scripts/ | the approved cell list, the cell-list script and the layout checks |
| flow/ | the layout stages, their settings and the pin order |
| tools/ | everything that names the installed synthesis, layout, simulation and equivalence tools |
| signoff/ | the sign-off configuration, the locked limits, the open items and the make include of the sign-off run and own checks |

## Tools

The project needs the machine's sign-off command `signoff` (only its verdict SIGNOFF PASS counts as
signed off), Verilator, OpenROAD (pictures), Python 3, GNU make, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the sky130A
PDK under `$PDK_ROOT`. The Murphi models need the Debian package rumur (`make model`, outside CI).

## Test

```
make ci
```

This runs the testbench, its coverage and its mutants through the sign-off command, the cell
check's negative test, synthesis, the layout flow through placement, equivalence of the stitched
netlist with the RTL, the floorplan and scan checks with their negative tests, the early sign-off
of the placed design, the bad inputs of every own check, the four-state reset check and the scan
shift of the placed netlist. CI runs the same command on a clean checkout (`.ci/run`).

`make signoff` builds the GDS and runs the whole sign-off and the own checks (about an hour).
`make views` writes the hand-off views of the routed design (LEF, Liberty for ss, tt and ff,
netlist, SPEF and SDC).
