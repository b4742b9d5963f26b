# mmrx

mmrx is the ingress preemption, reassembly and policing block of an eight-link ARINC 664 switch.
It receives 802.3br mPackets from eight MACs, reassembles preempted frames, checks every CRC,
polices each virtual link by BAG and maximum frame size, stores accepted frames in a 16 KB buffer
of eight SRAM macros and hands them to the switch fabric over one 128-bit valid/ready port, with
APB registers and error counters. It is one flat block on sky130_fd_sc_hd, restricted to the
approved cell list, at 78 MHz, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![routed layout of the block](doc/images/layout.png)

The picture shows the routed design of release 1.9 (commit 87d7920), made by `make
eco-routed-picture`: the link receivers and staging in the west, the two buffer banks as columns in
the middle, the read path, queue and tracker east of them, and the policer macros in the
south-east. [doc/images/placement.png](doc/images/placement.png) shows an earlier placement alone.

## Release 1.9 and its results

Release 1.9 is commit 87d7920. Its whole run, `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8` on
a clean checkout with the sign-off command 1.6d (64 minutes, layout and views check included), is
recorded in [runs/release-1.9.rst](runs/release-1.9.rst), and every figure below comes from it
unless another source is named. The layout is that of release 1.6 (commit d86e0aa,
[runs/release-1.6.rst](runs/release-1.6.rst)), whose RTL and flow stay in `rtl/` and `flow/` as the
frozen design, so that `make` rebuilds its routed database. The RTL repairs of release 1.7 (commit
c194f39, [runs/rtl-repairs-1.7.rst](runs/rtl-repairs-1.7.rst)) go in as an ECO on that database
([runs/eco-apb-handshake.rst](runs/eco-apb-handshake.rst)): the staging unit's assertion on a start
behind a waiting last line leaves out a class killed in the same cycle, `RECLAIM_LEVEL` resets to
10 in place of 24, and each half of the APB handshake is cleared only by its own domain's reset and
sees the other domain's reset through synchronizers. `eco/rtl.patch` turns a copy of `rtl/` into
the delivered RTL in `build/eco/rtl`, which the testbench, the proofs and the ECO's sign-off
configuration `signoff/mmrx-eco.toml` read, and `eco/` holds the ECO's scripts, which `make
signoff` runs. Releases 1.7 and 1.8 (commits c194f39 and 5536a62) laid the same RTL out by whole new
runs, and their placement gave a clk tree 0.7 ns later at ss. Later commits change only documents,
run records and the name of the ECO's make target. The tool that signs off is the machine's
`signoff` command, and only its verdict SIGNOFF PASS counts. The command gave SIGNOFF PASS, but the
own clock tree check misses clk's insertion delay at ss and tt, so **the block is not signed off**.
The miss stands in `signoff/pending` with its figures, beside the staging rate bound, which no run
or proof shows for every schedule.

| target | limit | measured | source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, 4 not applicable | release-1.9 |
| own checks | all pass | clock tree missed on insertion (pending); all others pass | release-1.9 |
| bench runs, RTL and gate level | all pass | 12 of 12; 24 of 24 at gate level | release-1.9 |
| bench runs from random register values | all pass | 36 of 36 (12 tests, seeds 1 to 3, `make sim-random`) | simulator, in CI on 87d7920 |
| directed runs outside sign-off | all pass | 12 of 12 (`make sim-directed`) | simulator, in CI on 87d7920 |
| APB handshake under reset skew | all pass, bad case fails | 66 of 66 runs (`make sim-reset-skew`); the handshake before the repair fails both fault cases | simulator, in CI on 87d7920 |
| staging replays at the block's ports | all pass, bad case fails | 5 of 5 (`make staging-replay`); the old write path loses a frame | simulator, in CI on 87d7920 |
| latency, last link word to descriptor | at most 11 cycles | 9 cycles | release-1.9, `test=latency` |
| fabric lines per cycle, saturation | at least 0.80 | 0.988 | release-1.9, `test=saturate` |
| line and branch coverage | 90% | 98.84% and 97.70% | release-1.9 |
| mutants, all modules / control logic | 85% / 70% | 28 of 30 / 19 of 20 (survivors 4, 7, 93) | release-1.9 |
| cells after synthesis, `DQ_DEPTH` 16 | about 37,000 planned | 60,177 (12,007 registers, 640 clock gates) | release-1.9 |
| setup, worst mode and corner | 0 ns | +0.365 ns (functional, ss) | release-1.9 |
| hold, worst mode and corner | 0 ns | +0.049 ns (functional and shift mode, ff) | release-1.9 |
| slew, capacitance, fanout | Liberty and constraints | pass | release-1.9 |
| SRAM input slew | 0.25 ns, derived in the specification | 0.217 ns at ss, no pin of 590 over, an estimate | own check, release-1.9 |
| DRC, LVS, antennas, IR drop | pass, drop at most 3% | pass (IR drop 0.083%) | release-1.9 |
| power, workload traffic | | 143.6 mW, of which the SRAMs as stated | release-1.9 |
| clock insertion delay | at most 3.5 ns | clk 6.687 ns at ss and 3.644 at tt (pending), 2.350 at ff; pclk 2.190, 1.174, 0.755 ns | own check, release-1.9 |
| clock skew | at most 0.6 ns | clk 0.413 ns at ss, 0.269 at tt, 0.176 at ff; pclk 0.184, 0.099, 0.063 ns | own check, release-1.9 |
| idle standard-cell power | at most 15% of workload | 10.45% (4.210 against 40.279 mW) | own check, release-1.9 |
| flops behind a clock gate | at least 90% | 99.30% | own check, release-1.9 |
| hold buffer area | under 8% of cell area | 2.53% | own check, release-1.9 |
| approved cells in the routed netlist | all | 74,533 instances, none outside | own check, release-1.9 |
| outline | die 7.94 to 8.18 mm2 | 8,068,727 um2 | goal and own check, release-1.9 |
| scan shift through nine chains | every bit | pass | own check, release-1.9 |
| four-state reset, control outputs | never unknown | pass on RTL, synthesized and routed netlist | own check, release-1.9 |
| hand-off views read back | match the block | pass at ss, tt and ff | own check, release-1.9 |

Survivor 4 is the mutant numbered 3 before release 1.6. The frozen check of the ECO's
configuration passes: ports, pins, outline, placement and clock tree are release 1.6's, except the
31 cells that the ECO takes out and the 8 registers that it adds. Release 1.8 (commit 5536a62) is
the same delivered RTL on a new layout, with clk at 7.459 ns at ss, and release 1.6 (commit d86e0aa)
the design before the repairs. Release 1.5 (commit 6d786fb) is the one before the grant order
change.

Release 1.3 (commit 6d9cc02, [runs/release-1.3.rst](runs/release-1.3.rst)) is the design before
the receiver change, and release 1.2 (commit bb61392) the one before the pclk strip, which missed
pclk's limits at ss as well.

## Status

Every open item stands in `signoff/pending` with its figure, or below.

RTL freeze: the RTL was frozen at commit fac723e. Five changes were made after freeze. The write
path serves first a line whose link has another line ready behind it (review finding O1, run record
[Staging rate bound](runs/staging-rate-bound.rst)), which took synthesis from 59,230 to 59,684
cells. The tracker keeps a dropped chain in a splice record of its context, so that the context
takes its next frame while the splice waits (review row T1): before it, `test=splice_wait` lost a
frame within the link contract. That took synthesis to 60,078 cells. The receiver queues an abandon
drop behind an express end event of the same cycle, because the property checker's eight-link
split run and then `test=late_end` lost an express frame within the link contract with the old
order; synthesis gave 59,720 cells. Each bank of the write path grants waiting lines first and then
the link whose backlog is oldest, in place of round robin: with round robin, one link could be last
on bank 0 and then again on bank 1, and two staging model schedules with single idle cycles between
words lost link 0's frame at the block's ports; synthesis gave 60,444 cells. Release 1.7 repairs
four faults in one change: the staging assertion fired within the link contract when a no-buffer
kill met the next start, the reset value 24 of `RECLAIM_LEVEL` dropped suspended frames under
line-rate traffic, and both APB faults came from one domain's reset clearing the other half of the
handshake asynchronously, where a skew of the clears could run the last access again (`presetn`
alone) or end a waiting access with OKAY (`rst_n` alone); synthesis now gives 60,177 cells. A
change for review row T2 was tried and not kept
([runs/retire-order-trial.rst](runs/retire-order-trial.rst)).

Closed since release 1.2: pclk's insertion and skew at ss, now 2.27 and 0.21 ns, with its gates and
registers pulled into a strip beside its pin after global placement
([runs/clock-tree-pclk-strip.rst](runs/clock-tree-pclk-strip.rst)); mutants 95 and 104, caught by
the errors run's owed-splice rounds ([runs/mutant-survivors.rst](runs/mutant-survivors.rst)); a run
for review row T2 (`test=splice_commit`), in which the commit waits 35 cycles behind its context's
splice and the next frame ends 25 cycles after it and is delivered; the late end loss of the
staging bound, removed by the receiver change (release 1.4); the stop of the bench on an assertion
in the first clock cycle when it starts from random register values. The testbench held both
resets low from time zero with no edge, so the reset synchronizers kept their random outputs until
the first clock edge, and the tracker's assertions, guarded by the synchronized reset, judged
random state. The resets now start high and fall at time zero. The receiver's event queue
assertion and the staging assertion on a start behind a waiting last line had no reset guard, and
judged the registers before any reset had acted whenever the synchronizer output started low, so
they are now disabled while the core reset is asserted. No logic changed, and the bench from
random values passes every test for seeds 1 and 2 and the workload for seeds 1 to 5 in a Verilator
build. `make sim-random` now runs every test from random register values in the simulator for
seeds 1 to 3 in CI (36 runs, all pass), and the receiver's event queue assertion without its reset
guard fails it from seed 1, as the bad case that CI runs requires. The shift-mode hold repair's
5,347 buffers are gone in release 1.5: without the repair, sign-off reads the worst shift-mode hold
at +0.050 ns at ff, on the same chain head as the flow, so the stage now aims for the functional
repair's 0.05 ns and inserts nothing, and hold buffers fell from 5.58% to 2.67% of cell area
([runs/shift-hold-margin.rst](runs/shift-hold-margin.rst)).

Closed since release 1.5: the staging losses of the round robin, which the age order removes (both
model schedules and two fragment schedules deliver every frame at the block's ports), and mutant 23
of a first whole run of release 1.6 on commit 45eace9 (the write path's keep rule with the grant
inverted on link 5), which survived it and is now caught by a grant order schedule at the end of
`test=preempt`: link 6's frame must reach the fabric port before link 5's
([runs/release-1.6.rst](runs/release-1.6.rst)).

Closed since release 1.6: the four faults above, each with a test that fails on release 1.6 and
passes on release 1.7 (`test=nobuf_start`, `test=reclaim_rate`, and `make sim-reset-skew` with the
old handshake as its bad case), with `test=reclaim_need` holding the case that the reclaim exists
for ([runs/rtl-repairs-1.7.rst](runs/rtl-repairs-1.7.rst)); twelve rules of the interface that a
reader had to guess, now stated in its tables and text; and mutants 8 and 11 of release 1.7's run,
caught by the test-mode phase of `test=reset` (commit 77d4f96, where the sign-off command's mutant
run catches 28 of 30, and bench and gate-level runs pass).

Closed since release 1.7: clk's skew at ss (0.706 ns in release 1.7) and clk's insertion delay
later than release 1.6's listed figure (7.459 ns at ss and 4.047 ns at tt in release 1.8). The RTL
repairs now go in as an ECO on release 1.6's routed database, which keeps its clk tree: 6.687 ns at
ss and 3.644 ns at tt, with skew 0.413, 0.269 and 0.176 ns at ss, tt and ff
([runs/eco-apb-handshake.rst](runs/eco-apb-handshake.rst)).

Open:

* clk insertion delay at ss (6.687 ns) and tt (3.644 ns) against 3.5 ns. The tree runs from one pin
  at the middle of the south edge to 11,937 sinks up to 3.4 mm away through two gate levels. New
  layouts of the repaired netlist came out later (7.425 and 7.459 ns at ss), since their placement
  spread the descriptor queue and the tree grew two levels
  ([runs/clock-tree-routed-balance.rst](runs/clock-tree-routed-balance.rst)). Three designed clk
  trees at placement ended at 5.7 to 5.8 ns, and the review of the revised clock plan puts a tree
  from one south-edge pin through two gate levels at about 4.6 ns before routing on this floorplan;
  a clock pin for each cluster or one gate level would change the ports or the RTL
  ([runs/clock-tree-designed-attempts.rst](runs/clock-tree-designed-attempts.rst));
* the staging rate bound for eight links is not proven for every schedule. Under the round robin of
  release 1.5 it was false: two schedules of the staging model with single idle cycles between words
  (the link contract asks only for one word in two cycles) lost link 0's frame at the block's ports
  (`make staging-replay` on commit cc05b09). With the age order those schedules, two fragment
  schedules that lost a frame under round robin and the tightest start found deliver every frame
  (`make staging-replay`, in CI, with the old write path as a bad case that loses a frame), and the
  wider staging search (`make model-staging-search`: one million random schedules and 96 hill
  climbs) finds no loss, with least slacks of 7 cycles to an overrun, 0 to a start and 1 to a drop
  behind a last line, against 7 climbs of 96 that lose a line under round robin. The search is not
  exhaustive and the model leaves out receiver errors, drops and the tracker. Two links are proved
  on the real receivers. The split run's arbiter lemma (an urgent request waits at most 7 cycles)
  is not proven for the age order, so `make staging-proof` stops at the lemma task as a listed miss,
  and the three-link proof passes only on those unproven lemmas. Split at the request interface
  (`make staging-arbiter`), the write path proves the 7-cycle bound for eight links given that a
  link which keeps its place after an urgent grant on a bank asks urgently there again no sooner
  than 8 cycles later, and a 7-cycle fact fails; one staging unit with free grants breaks that fact
  at step 23 (a listed miss), and whether it can happen with eight links is not known
  ([runs/staging-rate-bound.rst](runs/staging-rate-bound.rst), sections Testbench replay and the
  age order, and Arbiter bound in two parts);
* review row T2: the splice commit run shows no loss, but no proof bounds how long a held
  descriptor line can stretch a turn of the retire order. The longest run of bank 1 requests
  found is 16 cycles (`make descriptor-hold` holds it on the RTL), which with up to 15 held appends
  in one turn allows a turn far past the 39 cycles that the late commit has, so the loss is neither
  shown nor excluded ([runs/descriptor-line-hold.rst](runs/descriptor-line-hold.rst)). A context
  with an event in a cycle takes no retire in it, so the commit can also be passed over for one
  more turn, and `test=splice_commit` does pass it over: its commit is ready 8 cycles after the
  frame's end, the next frame's start event in the cycle of its turn passes it over, and it is made
  30 cycles later, 25 cycles before the following frame ends (seen with a monitor in a copy of the
  bench that is not kept). A hill climb of about 9,000 runs around that schedule found no loss, the
  closest commit 21 cycles before that end event. A frame that starts while a second dropped chain is owed waits for
  grants with no bound shown. The catch of mutant 104 rests on one schedule that uses such a held
  line;
* mutants 4 (numbered 3 before release 1.6), 7 and 93 survive and are proved to change no output
  (`make mutant-proofs`, where the receiver's case keeps the name mutant 3). Mutant 8 is caught only
  in test mode: in functional mode no input was found under which it changes an output;
* the reset-skew bench runs the clocks at 12.8 and 25 ns and holds each reset for at least 6 cycles
  in functional mode; the handshake's order arguments for short pulses and for any `pclk` slower
  than `clk` stand in the specification (Clocks and resets) and were not simulated;
* the synthesized design is 60,177 cells against the planned 37,000 at the smallest accepted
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
| rtl/ | the RTL of the frozen design (release 1.6), one module per file |
| eco/ | the RTL patch that gives the delivered RTL, its design description, and the ECO's logic patch, layout script and make include |
| tb/ | the self-checking testbench and the SRAM simulation model |
| model/ | the Python reference model and the Murphi models |
| tests/cases/ | test inputs that the project writes itself |
| constraints/ | SDC for the functional and scan shift modes |
| cells/, scripts/ | the approved cell list, the cell-list script and the layout checks |
| flow/ | the frozen design's layout stages, their settings and the pin order |
| tools/ | everything that names the installed synthesis, layout, simulation and equivalence tools |
| signoff/ | the sign-off configurations of the ECO (`mmrx-eco.toml`) and the frozen design (`mmrx.toml`), the locked limits, the open items and the make include of the sign-off run and own checks |

## Tools

The project needs the machine's sign-off command `signoff` (only its verdict SIGNOFF PASS counts as
signed off), Verilator, OpenROAD (pictures, the antenna pin list and the clock arrivals of
the own clock check), Python 3, GNU make, and the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with the sky130A
PDK under `$PDK_ROOT`. The Murphi models need the Debian package rumur (`make model`, outside CI), and
`make mutant-proofs`, `make staging-proof`, `make staging-arbiter` and `make descriptor-hold` need SymbiYosys and Yosys with its slang front end.

## Test

```
make ci
```

This runs the testbench, its coverage and its mutants on the delivered RTL through the sign-off
command (`signoff/mmrx-eco.toml`), every bench
test in the simulator from random register values in the block for seeds 1 to 3 (`make sim-random`)
with a bad case that must fail, the staging replays at the block's ports (`make staging-replay`)
with a bad case on the old write path that must lose a frame, the directed runs (`make
sim-directed`), the APB handshake under reset skew (`make sim-reset-skew`) with the handshake before
its repair as a bad case that must fail, the cell check's negative test, synthesis of the frozen
RTL, the frozen layout flow through placement, equivalence of the stitched netlist with the frozen
RTL, the floorplan and scan checks with their negative tests, the early sign-off
of the placed design, the bad inputs of every own check, the four-state reset check and the scan
shift of the placed netlist. CI runs the same command on a clean checkout (`.ci/run`).

`make mutant-proofs` runs the proofs that the surviving mutants 3 (4 in release 1.6's numbering), 7 and 93 change no output
(equivalence of units and the property checker SymbiYosys, 74 s on commit 6476c17).

`make staging-proof` runs the property checker on the staging rate bound: the burst case that must
fail, the two-link proof, a cover run on one link, the receiver rules with seven bad cases that must
fail, a cover of an end event followed by a drop raised in the same cycle and one of the late end
event, which must stay unreached, the frame length rule and its bad case, the split run's lemmas,
burst case and three-link proof, and the split trace of the schedule that lost a line before the
receiver change, which must pass (24 minutes on commit 8012082's files, each entry limited to an
hour by `STAGING_TIMEOUT`). Under the write path's age order the lemma task ends UNKNOWN, a listed
miss, since the 7-cycle bound on an urgent wait is stated but not proven, so the target stops at
the lemma entry. Run one by one on the RTL of commit f5b39f3 with the split run's present lemmas, the three-link
proof passes (129 s) only on those unproven lemmas, and the trace, burst and descriptor hold entries
end as listed (run record Staging rate bound, sections Property checker after the age order and
Arbiter bound in two parts). On the files of commit c194f39, whose harnesses leave out a class
killed in the same cycle from the loss at a start, the target again ended every entry as listed up
to the lemma task, and the split run's burst, three-link and trace entries, run by themselves,
ended FAIL, PASS and PASS; `make staging-arbiter` was not run there.
`make staging-arbiter` runs the bound in two parts: the write path with eight free links, which
proves the 7-cycle bound given the 8-cycle link fact, with a 6-cycle bound and a 7-cycle fact that
must fail (about a minute), and then the link fact on one staging unit, which fails at step 23, a
listed miss, so the target ends there.
`make descriptor-hold` holds the longest run of bank 1 requests found (16 cycles) on the split run,
and a limit of 15 cycles must fail (about 1.5 minutes).

`make staging-replay` runs five schedules of the staging model at the block's ports from reset
(`test=staging_replay`, steps written by `tests/cases/staging_replay.py`), each of which must
deliver every frame, and `make staging-replay-negative` the same on the old write path
(`tests/cases/wrpath_round_robin.patch`), which must lose a frame (seconds each). `make model`
(about 17 minutes on three threads) runs the reference model's self-test, the Murphi models, the
staging model's lock-step family for three grant orders and its replays of the same schedules.
`make model-staging-search` compiles and runs the wider staging search (`model/staging_search.c`,
about 25 minutes on four threads), which must find no loss under the RTL's order and find one under
round robin.

`make sim-directed` runs the directed testbench runs outside the sign-off list in the simulator
(`test=staging`, `staging_drop`, `splice_wait`, `splice_owed`, `close_overrun`, `nobuf_stall`,
`splice_commit`, `abandon_after_end`, `late_end`, `nobuf_start`, `reclaim_rate` and `reclaim_need`,
a few seconds each). `make sim-reset-skew` runs the APB bench `tb/apb` on copies of the APB unit
with one asynchronous clear or one read of a reset-driven signal late
(`tests/cases/reset_skew.py`, 66 runs of about 25 s), and `make sim-reset-skew-negative` runs it on
the handshake before its repair (`tests/cases/apb_handshake_old.patch`), whose two fault cases must
fail.

`make signoff` builds the frozen layout, the ECO's synthesis and the ECO on the frozen routed
database (`make eco-layout`, then its GDS), and runs the whole sign-off of `signoff/mmrx-eco.toml`
and the own checks on the ECO's results (about an hour). `make eco-views` writes the hand-off views
of the ECO's routed design (GDS, LEF, Liberty for ss, tt and ff, netlists, SPEF, SDC of both modes,
pin order and cell list), and `make eco-views-check` reads them back; `make views` and `make
views-check` do the same for the frozen layout.
