mmrx design review
==================

The plan of the block was reviewed before design work by reviewers who had only the statement of
work and the plan, a second set of cases was later found by reading the plan against the statement
of work, and the revised clock tree plan (rows K1 to K7) was reviewed by a reviewer who had only the
statement of work and the specification's clock tree section. Row T1 was found after RTL freeze
by a directed testbench run. Its fix was then reviewed from the statement of work and the
specification and interface sections on the tracker, the write path, the descriptor queue and
the drop causes, with the tracker RTL read only to confirm a case, and row T2 is its finding. Each
finding below gives the failing
case, its severity, the fix now in the design (or the reason for none), and the testbench run or
flow run that covers it. Bench runs are named by their plusargs (``test=NAME``). The status of each
run on the current design is in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Eight links send 68-byte express frames in lock step with the next SMD two cycles after
       ``eop``. The eighth request on a bank waits longer than the time to refill its line, and a
       line is overwritten in a frame that then commits with a good CRC.
     - serious
     - The link contract requires 8 idle cycles between ``eop`` and ``sop``, link 7 included, and
       an overrun drops and counts the frame instead of overwriting a line. The allowance of a line
       is shorter than the 8-cycle refill at the end of an express frame followed by a resumed
       fragment, where the staging model found lines lost under the first grant order. A line
       with another line of its link ready behind it is now served first. With single idle cycles
       between words, the round robin among those lines still lost a frame at the block's ports,
       since one link could be last on both banks in turn, so each bank now takes the link with
       the oldest backlog (release 1.6). The wider staging search finds no loss under that order,
       but it is not exhaustive, so the row stays open in the pending list.
     - ``test=saturate`` (lock step at the contract's limit, overrun counters checked),
       ``test=staging`` and the end of ``test=preempt`` (the staging search's worst schedule and a
       grant order schedule), ``make staging-replay`` (five model schedules at the ports, with the
       old write path as a bad case), the staging model's searches, the bench's assertion on the
       link contract
   * - O2
     - A VL with a BAG of 128 ms and a cap of 257 units gets frames exactly every BAG, with a
       scrubber visit between them. Each visit that sets the stamp to now loses up to 127 ticks
       of credit, and every third conforming frame is refused.
     - serious
     - The stamp advances by exactly the ticks credited and is set to now only at the cap.
     - ``test=policer`` (exact-BAG traffic for every BAG exponent with scrubber visits between
       frames); the policer pipeline model
   * - O3
     - A 12-bit byte address cannot map 4 KB of policer table and the registers, so a counter read
       aliases a table word.
     - minor
     - Indirect table window: index, two data words and a command, each entry read or written
       whole through the policer pipeline.
     - ``test=apb`` (window accesses, also while frames on the same VL are in flight)
   * - E1
     - A preemptable frame loses its last fragment after 62 lines and 8 bytes, and SMD-S starts the
       next frame, which is delivered with 8 or 16 stale bytes and a good verdict.
     - serious
     - A drop discards the context's fill and line request, and every frame starts at byte 0 of a
       new line. A write already granted lands before its segments can be given out again.
     - ``test=errors`` (lost last fragment, wrong fragment count, ``rx_err`` in a fragment, each
       followed by a good frame checked byte for byte); the merge model
   * - E2
     - The fabric holds ``fab_ready`` low while eight links send 64-byte frames, or eight
       suspended 12-segment preemptable frames meet eight express frames that need 96 more
       segments. A rule that waits for space hangs the block or overruns staging.
     - serious
     - No condition waits. An empty free list drops the frame, counted. A full descriptor queue
       drops nothing, because committed frames wait in the buffer (case C1).
     - ``test=backpressure``, ``test=exhaust`` (counters checked and traffic recovering)
   * - E3
     - A core reset during an APB access lets the toggle handshake see the acknowledge equal to
       the request, so ``apb_pready`` rises in reset; a core reset with no access replays the
       last one; a ``pclk`` reset alone makes a phantom access.
     - serious
     - Each reset is synchronized into the other domain and holds both handshake halves in reset.
       The core half answers only after initialization (see also C3).
     - ``test=reset`` (each reset alone, in mid-traffic and mid-access, and an access in the first
       cycle after each reset ends)
   * - E4
     - A link jabbers or sends a 9,000-byte frame. Its context takes all 128 segments and keeps
       them, and conforming frames on the other seven links are lost.
     - serious
     - The receiver cuts the frame at 1,519 bytes and ignores the rest, and the tracker drops the
       frame and returns its chain to the free list, so the open frame of a context never holds
       more than 12 segments.
     - ``test=errors`` (oversize and jabber, with the other links' traffic checked lossless)
   * - E5
     - A core reset restarts the time base while the policer macros keep old stamps, so a
       conforming VL reads a short elapsed time and is refused. At power-up the table holds random
       enables.
     - serious
     - After every core reset the policer writes each entry to zero (VL disabled), and the core
       counts as in reset until the pass ends.
     - ``test=reset`` (the table reads zero after a core reset, and traffic on a reprogrammed table
       passes); gate simulation from random memory contents
   * - B1
     - With leaf gates only, the free-running tree, ungated flops and idle leaf gates cost about
       110 pJ a cycle against 320 to 380 pJ at full load, 28 to 38% of full load when idle.
     - serious
     - Two levels of clock gating, unit gates near the root and leaf gates. Only link valid,
       synchronizer, time base and reset flops run free. The scrubber is rate-limited to one visit
       per tick.
     - own idle-power check on the routed netlist (``test=idle`` over its quiet period against
       ``test=workload`` over its traffic)
   * - B2
     - A sink at the north-west corner is 3.7 mm from a south-edge root, and a clkbuf_8 chain with
       an extra gate level reaches 3.3 to 4.3 ns at ss, over the 3.5 ns limit.
     - serious
     - ``clk`` at the middle of the south edge, unit gates as tree stages, and an insertion budget
       of 3.0 ns. The tree builder's top four levels carry double width and spacing from a root
       beside the pin, since a trunk of the flow's own to the core centre gave a slower tree. The
       built tree misses the budget and the limit at ss, which stays open.
     - trial clock tree on the placed design; own insertion and skew check at every corner
   * - B3
     - The plan's unit estimates sum to 40,500 cells, not 37,000, and the outline left out about
       0.07 mm2 of taps.
     - serious
     - The first synthesis counts the cells and ``DQ_DEPTH`` is set nearest 37,000. The outline
       counts taps and growth.
     - first synthesis count in runs/; own utilization check in CI
   * - B4
     - The macros' address and mask pins have a 0.04 ns transition limit. One register driving
       four macros over 1.9 mm fails on all 220 pins.
     - serious
     - A clkinv_8 within 20 um of every address and mask pin, and a buffer beside every used
       data output, placed by script. Pins that still miss the limit are listed with the
       measured reason, and the layout flow holds every SRAM input pin to 0.25 ns.
     - sign-off electrical check on the macro pins; the flow's slew reports and ``make sram-slews``
       on the sign-off run's parasitics
   * - C1
     - Eight links finish a 1,518-byte frame together, then send 64-byte frames at 1 Gb/s, each on
       its own VL. Long frames read slowly while short ones arrive fast, so 37 descriptors wait
       for 32 entries after 210 cycles, with only about 110 segments in use, and good frames
       are dropped. With 48 entries the queue overflows at cycle 315.
     - serious
     - Frames committed while the queue is full wait in the buffer: the descriptor is written to
       a slot kept in each frame's head segment, and the frames are linked in commit order
       through the link table. The queue refills from that list in order.
     - ``test=queue`` (the case itself), ``test=backpressure``; the merge model's overflow list
   * - C2
     - Each link has a preempted frame of 1,420 bytes (12 segments, 96 in all) when the end
       systems restart and send only express frames. No drop cause applies to the old frames, so
       they hold their segments until reset, and express frames of 1,518 bytes find only 32.
     - serious
     - A suspended preempted frame is dropped after ``ABANDON_TICKS`` ticks without a fragment,
       and at once while free segments are below ``RECLAIM_LEVEL``.
     - ``test=exhaust``; the merge model (timeout and reclaim events)
   * - C3
     - An APB access has sent its request when ``rst_n`` is pulsed while ``pclk`` runs. Both
       handshake halves are reset, so the access is never acknowledged and the bus waits until
       ``presetn``, since APB3 has no abort.
     - serious
     - The APB slave ends an access already sent with ``apb_pready`` and ``apb_pslverr`` when it
       sees the synchronized core reset. An access that starts later waits until initialization
       ends.
     - ``test=reset``
   * - C4
     - Software reads a live entry (account 1.0), a frame spends the credit, and software writes
       the entry back with a new maximum, the old account and the old stamp. The next frame 1 ms
       later is accepted, where it should be refused for 127 ms more.
     - serious
     - A table write changes only the configuration fields. The entry is credited under its old
       settings first, then the account is kept, limited to the new cap, with its stamp. A VL
       newly enabled starts with a full account and the stamp at now.
     - ``test=policer``; the policer pipeline model
   * - C5
     - Eight links end frames in one cycle. The single policer pipeline decides the last of them
       at cycle 12, while the contract allows the next ``sop`` at cycle 9. A next frame of the same
       class opens the same context and overwrites the old frame's length or chain before commit.
     - serious
     - At the last line of a frame, its head, tail, length and VL ID move to a closing record of
       the context. Policing, commit and drop use that record while the context takes the next
       frame.
     - ``test=preempt`` (lock-step frame ends with the next ``sop`` at the earliest); the merge
       model's open and closing records
   * - C6
     - A frame carries a VL ID of 512 or more, such as 512 + n or 0x8000 + n, where entry n is an
       enabled VL. The table has 512 entries, so a lookup by the low 9 bits of the VL ID polices
       the frame against entry n, spends that VL's credit and passes a frame that no entry
       describes.
     - serious
     - Every frame with a VL ID of 512 or more is refused and counted under the policer cause
       (code 7). Its request reads no entry and writes none back, so entry n is not changed.
     - ``test=policer`` (on one link, frames with VL IDs n + 512, 0xFFFF and 0x8000 + n, the last
       one express, each refused and counted, then a frame on VL n, which must be delivered). Entry
       n is not read back, and its cap of about 16 frames would hide credit spent by the refused
       frames, so that entry n is unchanged rests on the RTL as written, not on the test.
   * - K1
     - The revised clock tree plan took each clkbuf_8 stage at an input slew of 80 ps. With the
       slew carried from stage to stage at the plan's own loads, the root takes 0.24 ns (not 0.12),
       the tap 0.36 ns and the two cluster levels 0.89 ns, so the tree takes 3.42 ns at placement
       and about 3.82 ns after routing, over the limit of 3.5 ns.
     - serious
     - The budget in the specification (Clock tree) is recomputed with the slew carried forward.
       Correcting the rows does not meet the limit, which stays in the pending list.
     - own clock check (``make clock-arrivals``) in the whole run; run record Designed clk tree
       attempts
   * - K2
     - The plan's loads are lower than the clusters give. Four quadrant centres of the west
       cluster need at least 1,750 um of wire (243 fF, 0.82 ns), the second level 194 fF
       (0.81 ns), a unit gate copy 84 fF and a leaf gate copy 52 fF, so the tree takes 4.57 ns at
       placement. A tree with one gate level and no stage over 180 fF still needs nine stages to
       cover the 3.4 mm to the farthest register, 4.15 ns at ss.
     - serious
     - None after RTL freeze. A clock pin for each cluster (about 1.3 ns less) and one gate level
       with the unit enable folded into the leaf enables (about 0.5 ns less) change the ports and
       the RTL. The specification states the limit as out of reach on this floorplan, and the
       best measured tree stays in the pending list.
     - run record Designed clk tree attempts (trees built to the plan reached 5.7 ns at placement)
   * - K3
     - A unit gate copy serves at most 8 x 12 = 96 registers, so the west cluster needs at least
       77 unit gate copies and the east cluster 44, while two levels of four give 16 taps a
       cluster. Each second-level buffer then drives at least 20 gate clock pins, or the tree
       needs a third level.
     - serious
     - The specification budgets the second level at its real load. The trees built to the plan
       copied unit gates by load (558 to 727 copies) and needed three to four levels a cluster.
     - run record Designed clk tree attempts
   * - K4
     - At tt an sdlclkp_4 reaches the 150 ps slew limit at clock pins at about 47 fF. The plan's
       leaf rule (twelve registers within 250 um) allows 54 to 64 fF, or 0.165 to 0.20 ns at the
       register pins.
     - serious
     - A leaf stays under 45 fF in the specification. The tree as built aims at 0.2 ns at ss at
       every register pin, and release 1.0 measured 128.6 ps at tt.
     - sign-off clock check (slew at clock pins) in the whole run
   * - K5
     - The macros' two clock pins lie on two edges, about 1,030 um apart, away from every cluster,
       and no budget row covers their wire. A clkbuf_4 in place of a gate takes 0.36 ns against
       0.42 ns at ss, and after balancing at ss it arrives 0.07 ns late at ff. The macro model
       charges 13.8 pJ on every clock edge, selected or not, about 43 mW at idle.
     - minor
     - The macro pins are sinks of the same balancing passes and of the own clock check at every
       corner. A gate for each macro port needs an RTL change after freeze and is not made. The
       macro figures rest on the typical-only view and are estimates, and the macro power falls
       outside the standard-cell idle ratio.
     - own clock check at ss, tt and ff; sign-off power
   * - K6
     - The macros block met1 to met4 over almost all of their area, so the branches must pass
       between stacked macros or detour by up to 420 um. The west branch is 1,250 um, not 1.2 mm.
     - minor
     - The budget uses 1,250 um. The built tree's branches run through the channels between
       macros, and the trunk through the 70 um gap between the columns.
     - global and detailed routing in the whole run (overflow and DRC)
   * - K7
     - With the unit gates off, the trunk, branches, cluster levels and at least 121 unit gate
       clock pins still toggle, 14 to 19 pJ a cycle at tt, and free registers add up to 69 pJ.
       Idle power exceeds 15% of full load if full load is below about 590 pJ a cycle.
     - minor
     - None needed as measured. 79 registers (0.7%) run free, and idle standard-cell power is
       11.99% of full load in release 1.0, over the bench's marked windows.
     - own idle-power script in ``make signoff``
   * - T1
     - With the fabric draining a backlog, all 16 contexts wait to retire, and link 7's express
       frame is dropped on its FCS. The context takes no grant until its splice is retired, which
       takes 31 cycles, so the first line of the next frame, sent within the link contract, waits
       10 cycles and the frame is lost as a staging overrun.
     - serious
     - A drop moves the frame's chain to a splice record of the context, and the context opens at
       its next start while the splice waits. A second chain dropped before the first splice is
       retired stays in the open record, and the context takes no grant until the first splice
       is retired.
     - ``test=splice_wait``, ``test=splice_owed`` (a second drop while the first splice waits), both
       in ``make sim-directed``
   * - T2
     - A context holds a written and accepted closing record when its next frame is dropped with
       one segment, so a commit and a splice of one context wait at once. The specification
       retires splices and commits one per cycle in context order, and the interface gives no
       order for this case. The tracker retires the splice first and then serves every other
       waiting context, so the commit waits one more turn of the retire order, although the
       splice no longer keeps the context closed. The context's following frame, 64 bytes sent at
       the earliest, ends about 63 cycles after the first frame's end and is dropped as an overrun
       (code 9) if the commit has not been made by then. One turn took 31 cycles in the splice
       wait run. No run has shown the loss.
     - minor
     - Not made in the RTL. The specification (Tracker) and the interface (Where requests meet)
       now state the order, and that appends and refusals also wait out releases and held
       descriptor lines. A trial tracker that retires a ready closing record ahead of its
       context's splice while no chain is owed passed the twelve bench runs, the directed runs
       and equivalence (59,591 cells), but its layout missed setup by 1.24 ns at global route
       on the policer's paths to the queue's gate enables, which it does not touch. No run shows
       a loss without it, so the design keeps the order. No bound on a held descriptor line is
       proven. The longest run of bank 1 requests found is 16 cycles, and with up to 15 held
       appends in one turn the retire order then gives no bound within the 39 cycles that the
       late commit has. A context with an event in a cycle also takes no retire in it, so the
       commit can be passed over once more, and ``test=splice_commit`` does so: its commit meets
       the row's case only because its next frame's start event passed it over (run record
       Descriptor line hold, section Pass-over in the splice commit run).
     - ``test=splice_commit`` in ``make sim-directed`` (passes, the next frame ends 25 cycles
       after the commit), which does not bound the wait; ``make descriptor-hold`` (the 16-cycle
       bank 1 run on the RTL, run record Descriptor line hold)
