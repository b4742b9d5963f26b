# mmrx

mmrx is the ingress preemption, reassembly and policing block of an eight-link ARINC 664 switch.
It receives 802.3br mPackets from eight MACs, reassembles preempted frames, checks every CRC,
polices each virtual link by BAG and maximum frame size, stores accepted frames in a 16 KB buffer
of eight SRAM macros and hands them to the switch fabric over one 128-bit valid/ready port, with
APB registers and error counters. It is one flat block on sky130_fd_sc_hd, restricted to the
approved cell list, at 78 MHz, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![routed layout of the block](doc/images/layout.png)

The picture shows the routed design of the run release-second (commit 8a6da78), made by
`make routed-picture`: the link receivers and staging in the west, the two buffer banks as columns
in the middle, the read path, queue and tracker east of them, and the policer macros in the
south-east. [doc/images/placement.png](doc/images/placement.png) shows the placement alone.

## Targets and results

Figures from the whole sign-off run and the own checks of the run release-second on commit 8a6da78
([runs/release-second.rst](runs/release-second.rst)), unless another source is named. The tool that
signs off is the machine's `signoff` command, and only its verdict SIGNOFF PASS counts.

| target | limit | measured | source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, 5 not applicable | release-second |
| own checks | all pass | clock insertion and skew of clk at ss missed (open) | release-second |
| bench runs, RTL and gate level | all pass | 12 of 12; 24 of 24 at gate level | release-second |
| latency, last link word to descriptor | at most 11 cycles | 9 cycles | release-second, `test=latency` |
| fabric lines per cycle, saturation | at least 0.80 | 0.982 | release-second, `test=saturate` |
| line and branch coverage | 90% | 98.36% and 97.31% | release-second |
| mutants, all modules / control logic | 85% / 70% | 28 of 30 / 19 of 20 | `--only mutants` on 550fe08 ([runs/mutant-survivors.rst](runs/mutant-survivors.rst)) |
| cells after synthesis, `DQ_DEPTH` 16 | about 37,000 planned | 59,230 (11,739 registers, 624 clock gates) | release-second |
| setup, worst mode and corner | 0 ns | +0.386 ns (into an SRAM pin, an estimate on the typical-only SRAM view) | release-second |
| hold, worst mode and corner | 0 ns | +0.100 ns | release-second |
| slew, capacitance, fanout | Liberty and constraints | pass, worst slew 0.254 ns at ss (an SRAM address pin, an estimate) | release-second |
| DRC, LVS, antennas, IR drop | pass | pass (IR drop 0.08%) | release-second |
| power, workload traffic | | 141.7 mW, 60 mW of it the SRAMs as stated | `--only power` on the layout of release-second, with c5b673a |
| clock insertion delay | at most 3.5 ns | clk 6.22 ns at ss (open), 3.39 at tt, 2.19 at ff; pclk 3.14, 1.68, 1.08 ns | own check, release-second |
| clock skew | at most 0.6 ns | clk 0.69 ns at ss (open), 0.35 at tt, 0.21 at ff; pclk 0.55, 0.27, 0.16 ns | own check, release-second |
| idle standard-cell power | at most 15% of workload | 12.4% (4.759 against 38.370 mW) | two `--only power` runs on the layout of release-second, with c5b673a |
| flops behind a clock gate | at least 90% | 99.33% | own check, release-second |
| hold buffer area | under 8% of cell area | 1.91% | own check, release-second |
| approved cells in the routed netlist | all | 71,687 instances, none outside | own check, release-second |
| utilization | 46% | 46.3% | own check, release-second |
| scan shift through nine chains | every bit | pass | own check, release-second |
| four-state reset, control outputs | never unknown | pass on RTL, synthesized and routed netlist | own check, release-second |

The sign-off command's verdict is SIGNOFF PASS. The clock insertion and skew targets, which the
own check measures, are still missed for clk at ss. The idle power of the make target in
release-second was still the whole-run average (18.2%). Commit c5b673a measures both tests over
the windows that the bench marks, and the figure above comes from that configuration on the same
layout ([runs/idle-power-window.rst](runs/idle-power-window.rst)).

## Status

Every open item stands in `signoff/pending` with its figure.

RTL freeze: the RTL is frozen at commit fac723e, whose RTL last changed in 2769a03. Later RTL
changes need a reason from a report, a review or a failing test; none has been made. The routed
design of release-second has standard cells of 683,243 um2, taps of 81,419 um2 and ten macros of
2,845,385 um2, together 3,610,047 um2, which at the 46% utilization of the floorplan gives the
core of 3,530 x 2,209 um and, with the 20 um margin, the die of 3,571 x 2,252 um (8,042,418 um2).

Closed since the run release-first: structure and crossings (configuration), the scan_en slew at
ss (repair after the tree with `scan_en` free), the pclk insertion delay (a tree of the flow's
own), and idle power (measured over the marked windows).

Open:

* clk insertion delay (6.22 ns) and skew (0.69 ns) at ss: the latest register sits fourteen
  stages from the pin, and a tree of the flow's own with the planned trunk to the core centre was
  slower than the tree builder's
  ([runs/clock-tree-pclk-balance.rst](runs/clock-tree-pclk-balance.rst));
* the planned trunk on met4 to the core centre is not built; the tree builder's top four levels
  carry the double-width rule from a root beside the pin instead;
* the staging rate bound: with lines that have another line ready behind them served first, the
  staging model loses no line in 71,040 lock-step schedules (the frozen order lost one in 128),
  but that search is not a proof for every schedule of the link contract
  ([runs/staging-rate-bound.rst](runs/staging-rate-bound.rst));
* the synthesized design is 59,230 cells (59,684 after the write path change, not yet laid out)
  against the planned 37,000 at the smallest accepted
  queue depth; the tracker and the 88 error counters are most of the difference;
* three mutants survive: 7 and 93 are proved to change no output (`make mutant-proofs`), and 3
  (the receiver's `in_eop` without reset) is unproved, because the equivalence and property runs
  gave no answer ([runs/mutant-survivors.rst](runs/mutant-survivors.rst));
* the antenna ECO stage has nothing to mend in a whole run, because the router cures antennas
  itself; on a trial layout with that cure off it mended 1,138 pins with 2,957 diodes in three
  rounds, and the sign-off antenna check passed
  ([runs/antenna-eco-trial.rst](runs/antenna-eco-trial.rst));
* the SRAM clock branches cost 2.2 mW in 122 clkbuf_8 cells, mostly padding; smaller padding cells
  have not been tried.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | units, buffer layout, pipeline, derived sizes and margins, clocks, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, link and fabric formats, drop causes, registers, policer table, resets |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | hand-off views, outline, supply, clocks, port timing, resets and scan for the chip |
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
PDK under `$PDK_ROOT`. The Murphi models need the Debian package rumur (`make model`, outside CI), and
`make mutant-proofs` needs SymbiYosys and Yosys with its slang front end.

## Test

```
make ci
```

This runs the testbench, its coverage and its mutants through the sign-off command, the cell
check's negative test, synthesis, the layout flow through placement, equivalence of the stitched
netlist with the RTL, the floorplan and scan checks with their negative tests, the early sign-off
of the placed design, the bad inputs of every own check, the four-state reset check and the scan
shift of the placed netlist. CI runs the same command on a clean checkout (`.ci/run`).

`make mutant-proofs` runs the proofs that the surviving mutants 7 and 93 change no output
(equivalence of units and the property checker SymbiYosys, about 7 minutes).

`make signoff` builds the GDS and runs the whole sign-off and the own checks (about an hour).
`make views` writes the hand-off views of the routed design (GDS, LEF, Liberty for ss, tt and ff,
netlists, SPEF, SDC of both modes, pin order and cell list), and `make views-check` reads them back.
