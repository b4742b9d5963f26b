# mmrx

mmrx is the ingress preemption, reassembly and policing block of an eight-link ARINC 664 switch.
It receives 802.3br mPackets from eight MACs, reassembles preempted frames, checks every CRC,
polices each virtual link by BAG and maximum frame size, stores accepted frames in a 16 KB buffer
of eight SRAM macros and hands them to the switch fabric over one 128-bit valid/ready port, with
APB registers and error counters. It is one flat block on sky130_fd_sc_hd, restricted to the
approved cell list, at 78 MHz, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![placement of the block](doc/images/placement.png)

The picture shows the placed design of the run named in the table below: the link receivers and
staging in the west, the two buffer banks as columns in the middle, the read path, queue and
tracker in the east, and the policer macros in the south-east.

## Targets and results

Figures from the clean-checkout CI run of commit 32b8f1b (`make ci`), unless a run record is named.

| target | limit | measured | source |
|---|---|---|---|
| bench runs | all pass | 12 of 12 pass (simulator seed 1) | CI, commit 32b8f1b |
| latency, last link word to descriptor | at most 11 cycles | 9 cycles | CI, `test=latency` |
| fabric lines per cycle, saturation | at least 0.80 | 0.98 | CI, `test=saturate` |
| mutants caught, all modules | 26 of 30 | 24 of 30 (open) | CI, commit 32b8f1b |
| mutants caught, control logic | 14 of 20 | passes | CI, commit 32b8f1b |
| cells after synthesis, `DQ_DEPTH` 16 | about 37,000 planned | 59,230 (11,739 registers, 624 clock gates) | CI synthesis |
| setup slack after placement, ss 1.60 V 100 C | within 0.64 ns of 12.8 ns | +1.17 ns, TNS 0 | CI placement |
| utilization | 46% | 46% | CI placement and layout check (143 of 143) |
| equivalence, stitched netlist against RTL | equivalent | equivalent | CI |
| early sign-off on the placed DEF | pass | lock, placement, sdc, constrained, exceptions pass | CI |
| clock insertion delay, ss | 3.0 ns budget, 3.5 ns cap | 6.5 to 7.6 ns (miss) | runs/clock-tree-builder-settings.rst |
| setup after routing, ss (sign-off slack) | 0 ns | +0.164 ns | runs/route-second-pass in runs/runs.csv |
| SRAM address and mask pin transition | 0.04 ns | 0.20 ns at ss on 220 pins (miss) | runs/route-first-pass.rst |

## Status

The design is not signed off. No whole `signoff run` has been made yet.

Done: the specification, interface and review table; the Python reference model and both Murphi
models (`make model`); the full RTL of all nine units; the testbench with twelve runs; the cell
list and its check; both modes' constraints; synthesis; the layout flow through placement on the
designed floorplan, with setup met at the slow corner; CI as above. A first routed design and GDS
exist from the layout stages after placement (runs/route-first-pass.rst), outside CI.

Open, each with its figure in `tb/pending` or in the run records:

* mutants: 24 of 30 caught against 26;
* the preempt run loses frames as staging overruns at other simulator seeds than the one the
  sign-off bench uses (`bench_seeds` in `tb/pending`), so the staging and write path still have a
  fault under lock-step traffic at the contract's limit;
* the synthesized design is 59,230 cells against the planned 37,000 at the smallest accepted queue
  depth, so the planned size must be corrected; the tracker (link table with three read ports)
  and the 88 error counters are most of the difference;
* clock insertion delay of 6.5 to 7.6 ns at ss against the 3.5 ns cap, with two levels of clock
  gates and the clock pin up to 3.2 mm from the farthest register;
* the SRAM address and mask pins' 0.04 ns transition limit, which no approved cell meets;
* the whole sign-off run in both modes, scan shift simulation, the four-state reset simulation and
  the project's own power, gating, insertion and utilization scripts.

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
| signoff/ | the sign-off configuration, the locked limits and the open items |

## Tools

The project needs the machine's sign-off command `signoff` (only its verdict SIGNOFF PASS counts as
signed off), Verilator, OpenROAD (pictures), Python 3, GNU make, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the sky130A
PDK under `$PDK_ROOT`. The Murphi models need the Debian package rumur (`make model`, outside CI).

## Test

```
make ci
```

This runs the testbench and its mutants through the sign-off command, the cell check's negative
test, synthesis, the layout flow through placement, equivalence of the stitched netlist with the
RTL, the floorplan and scan checks with their negative tests, and the early sign-off of the placed
design. CI runs the same command on a clean checkout (`.ci/run`).
