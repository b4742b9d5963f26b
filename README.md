# mmrx

mmrx is the ingress preemption, reassembly and policing block of an eight-link ARINC 664 switch.
It receives 802.3br mPackets from eight MACs, reassembles preempted frames, checks every CRC,
polices each virtual link by BAG and maximum frame size, stores accepted frames in a 16 KB buffer
of eight SRAM macros and hands them to the switch fabric over one 128-bit valid/ready port, with
APB registers and error counters. It is one flat block on sky130_fd_sc_hd, restricted to the
approved cell list, at 78 MHz, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![routed layout of the block](doc/images/layout.png)

The picture shows the routed design of release 1.1 (commit 925ad76), made by `make routed-picture`:
the link receivers and staging in the west, the two buffer banks as columns in the middle, the read
path, queue and tracker east of them, and the policer macros in the south-east.
[doc/images/placement.png](doc/images/placement.png) shows an earlier placement alone.

## Release 1.1 and its results

Release 1.1 is commit 925ad76. Its whole run, `make signoff SIGNOFF_ARGS=--record` on a clean
checkout followed by `make views-check`, is recorded in
[runs/release-1.1.rst](runs/release-1.1.rst), and every figure below comes from it unless another
source is named. Later commits change the testbench (parked words on every link in the preempt
run, and four directed runs that sign-off does not call), the staging model and proofs, and
documents. The bench, coverage and mutant checks on the testbench of commit 7941785 gave the same
figures as the release (record Mutant survivors, section Parked words on every link); that
testbench has not run at gate level. The tool that signs off is the machine's `signoff` command, and only its verdict
SIGNOFF PASS counts. The command gave SIGNOFF PASS, but the own clk tree check misses its
insertion delay and skew limits, so **the block is not signed off**. The miss stands in
`signoff/pending` with its figures, beside the staging rate bound, which no run has yet shown for
every schedule, and the splice wait run, which loses a frame within the link contract.

| target | limit | measured | source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, 5 not applicable | release-1.1 |
| own checks | all pass | clk tree missed (pending); all others pass | release-1.1 |
| bench runs, RTL and gate level | all pass | 12 of 12; 24 of 24 at gate level | release-1.1; RTL also on 7941785 |
| directed runs outside sign-off | all pass | 4 of 5: `test=splice_wait` loses a frame (pending) | `make sim-directed` on 7941785 |
| latency, last link word to descriptor | at most 11 cycles | 9 cycles | release-1.1, `test=latency` |
| fabric lines per cycle, saturation | at least 0.80 | 0.982 | release-1.1, `test=saturate` |
| line and branch coverage | 90% | 98.85% and 97.71% | release-1.1 |
| mutants, all modules / control logic | 85% / 70% | 28 of 30 / 19 of 20 (survivors 3, 7 and 93, each proved to change no output) | release-1.1; `make mutant-proofs` |
| cells after synthesis, `DQ_DEPTH` 16 | about 37,000 planned | 59,684 (11,739 registers, 624 clock gates) | release-1.1 |
| setup, worst mode and corner | 0 ns | +0.518 ns (into an SRAM pin, an estimate on the typical-only SRAM view) | release-1.1 |
| hold, worst mode and corner | 0 ns | +0.028 ns (shift mode, ff, a scan input) | release-1.1 |
| slew, capacitance, fanout | Liberty and constraints | pass, worst slew 0.218 ns at ss (an SRAM mask pin, an estimate) | release-1.1 |
| SRAM input slew | 0.25 ns, derived in the specification | 0.218 ns at ss, no pin of 590 over, an estimate | own check, release-1.1 |
| DRC, LVS, antennas, IR drop | pass, drop at most 3% | pass (IR drop 0.083%) | release-1.1 |
| power, workload traffic | | 144.3 mW, 60 mW of it the SRAMs as stated | release-1.1 |
| clock insertion delay | at most 3.5 ns | clk 6.94 ns at ss and 3.74 at tt (pending), 2.41 at ff; pclk 2.22, 1.19, 0.77 ns | own check, release-1.1 |
| clock skew | at most 0.6 ns | clk 0.67 ns at ss (pending), 0.36 at tt, 0.23 at ff; pclk 0.17, 0.08, 0.05 ns | own check, release-1.1 |
| idle standard-cell power | at most 15% of workload | 11.99% (4.910 against 40.965 mW) | own check, release-1.1 |
| flops behind a clock gate | at least 90% | 99.33% | own check, release-1.1 |
| hold buffer area | under 8% of cell area | 2.12% | own check, release-1.1 |
| approved cells in the routed netlist | all | 73,135 instances, none outside | own check, release-1.1 |
| outline and utilization | die 7.94 to 8.18 mm2, 46% | 8,048,634 um2, 46.3% | goal and own check, release-1.1 |
| scan shift through nine chains | every bit | pass | own check, release-1.1 |
| four-state reset, control outputs | never unknown | pass on RTL, synthesized and routed netlist | own check, release-1.1 |
| hand-off views read back | match the block | pass at ss, tt and ff | own check, release-1.1 |

## Status

Every open item stands in `signoff/pending` with its figure, or below.

RTL freeze: the RTL was frozen at commit fac723e. One change was made after freeze, with the review
finding O1 and the staging model as its reason: the write path serves first a line whose link has
another line ready behind it (run record [Staging rate bound](runs/staging-rate-bound.rst)), which
took synthesis from 59,230 to 59,684 cells. The routed design of release 1.1 has standard cells of
688,794 um2, taps of 81,499 um2 and ten macros of 2,845,385 um2, together 3,615,679 um2, 46.3% of a
core of 7,803,700 um2; the die with its 20 um margin is 8,048,634 um2, within the outline goal.

Closed since release 1.0: the SRAM input pin over its 0.25 ns limit (after routing, nets are held
to 75% of the design slew limit on slow-corner wires, run record
[SRAM input pin slew limit](runs/sram-input-slew.rst)), mutant 3 proved to change no output,
mutants 2, 21 and 100 caught by the preempt run's parked-word schedules in the whole run, and the
outcomes outside the link contract stated in the interface.

Open:

* clk insertion delay at ss (6.94 ns) and tt (3.74 ns), and skew at ss (0.67 ns): three designed
  trees at placement ended at 5.7 to 5.8 ns, and the review of the revised clock plan puts a tree
  from one south-edge pin through two gate levels at about 4.6 ns before routing on this
  floorplan; a clock pin for each cluster or one gate level would change the ports or the RTL
  ([runs/clock-tree-designed-attempts.rst](runs/clock-tree-designed-attempts.rst)). The tree
  builder's result moves by more than a nanosecond with small changes of placement. The best
  routed figure was 6.22 ns at ss with 0.69 ns of skew (release-second);
* the staging rate bound: the property checker proves it for every schedule of the link contract
  with two links active and gave no answer with eight (`make staging-proof`); the staging model
  loses no line in 71,040 lock-step schedules, and a frame's last line meets its 10-cycle limit
  after the frame's end with no cycle to spare. Directed runs take the cases that the proof
  leaves out: a frame that ends while its context's closing record is held and an empty free list
  both pass ([runs/staging-rate-bound.rst](runs/staging-rate-bound.rst));
* the splice wait run (`test=splice_wait`, `make sim-directed`) loses a frame within the link
  contract. A context that the tracker drops takes no grant until its splice is retired, and with
  all sixteen contexts queued behind a fabric backlog the splice of link 7's express frame waited
  31 cycles, so the first line of its next frame overran 10 cycles after its request (code 9). The
  fix, a record of its own for the dropped chain so that the context opens at its next start, is
  an RTL change in the tracker and was not made (specification, Tracker);
* three mutants survive, and all three are proved to change no output (`make mutant-proofs`): 7
  and 93, and 3 (the receiver's `in_eop` without reset), for which miters of the receiver and of
  staging show by unbounded induction that the register's value after a reset reaches no output
  ([runs/mutant-survivors.rst](runs/mutant-survivors.rst)). The preempt run now parks words on
  every link, and copies of mutants 2 and 21 fail it on each of the eight links;
* the hold margin in shift mode is +0.028 ns at ff, at a scan chain head;
* the synthesized design is 59,684 cells against the planned 37,000 at the smallest accepted
  queue depth; the tracker and the 88 error counters are most of the difference;
* the SRAM clock branches are clkbuf_8 chains padded towards the registers' arrival; a macro clock
  gate for each port needs an RTL change and was not made.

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
`make mutant-proofs` and `make staging-proof` need SymbiYosys and Yosys with its slang front end.

## Test

```
make ci
```

This runs the testbench, its coverage and its mutants through the sign-off command, the cell
check's negative test, synthesis, the layout flow through placement, equivalence of the stitched
netlist with the RTL, the floorplan and scan checks with their negative tests, the early sign-off
of the placed design, the bad inputs of every own check, the four-state reset check and the scan
shift of the placed netlist. CI runs the same command on a clean checkout (`.ci/run`).

`make mutant-proofs` runs the proofs that the surviving mutants 3, 7 and 93 change no output
(equivalence of units and the property checker SymbiYosys, 74 s on commit 6476c17).

`make staging-proof` runs the property checker on the staging rate bound: the burst case that must
fail (half a minute), the two-link proof (1 minute), a cover run on one link with free grants that
reaches two grants on one bank in consecutive cycles (20 s), and the eight-link proof, which has
not finished and fails at its time limit of an hour (`STAGING_TIMEOUT`).

`make sim-directed` runs the directed testbench runs outside the sign-off list in the simulator
(`test=staging`, `staging_drop`, `splice_wait`, `close_overrun` and `nobuf_stall`, about a second
each). `splice_wait` fails, as listed above, so the target fails until the tracker is changed; run
it with `make -k` to see every result.

`make signoff` builds the GDS and runs the whole sign-off and the own checks (about an hour).
`make views` writes the hand-off views of the routed design (GDS, LEF, Liberty for ss, tt and ff,
netlists, SPEF, SDC of both modes, pin order and cell list), and `make views-check` reads them back.
