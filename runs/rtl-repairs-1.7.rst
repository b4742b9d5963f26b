RTL repairs of release 1.7
==========================

Release 1.7 mends four faults of release 1.6 in one RTL change (commit c194f39), laid out once by a
new whole run (run record Release 1.7). Each fault has a test that fails on the RTL of release 1.6
(commit d86e0aa, the same RTL as commit 81f67a0) and passes on the repaired RTL. The tests are in
commit 8fae906 and were run in the simulator on both RTLs.

Staging assertion after a no-buffer drop
----------------------------------------

With the buffer filled to eight segments that can still be given out and the fabric stopped, eight
129-byte express frames start together and a 64-byte frame follows on each link 8 idle cycles after
its end. The slot-8 line of each link needs a new segment after its end event, and bank 0 refuses
one link a cycle for no buffer. The refusal of the last link in the grant order comes 8 cycles after
the end event, while that link's last-line flush still waits behind the refused line, so the
tracker's kill reaches the staging unit in the same cycle as the next frame's start. The design
handles it (the start clears the flush and the kill discards the line), but the assertion "start
while the last line of the previous frame waits" did not leave out a class killed in that cycle and
stopped the run.

The assertion now reads ``start_now & ~kill_now & (flush | parked)``. The same condition in the
property checker's staging harnesses (``staging_link.sv``, ``staging_rate.sv``, ``staging_split.sv``)
was mended alike. The tracker's and write path's assertions judge granted lines, which a dead
context never gets, and were read and left as they are.

``test=nobuf_start`` runs that schedule and then all eight links in lock step with mixed express,
whole preemptable and fragmented frames until the free list runs out behind 129-byte frames. On the
old RTL the assertion fires in both steps (``g_link[3]`` at 57,747,200 ps, ``g_link[1]`` at
122,848,000 ps). On the repaired RTL it passes: 11 frames are refused with the fabric stopped and 9
in the lock-step step, each counted once as no buffer, and every other frame arrives intact. Three
of the eight 129-byte frames are stored, because a splice of a refused frame returns segments a few
cycles later, so the test accepts either outcome per frame and requires at least one refusal. With
9 or 10 idle cycles after every frame, about 1,350 lock-step schedules in a scratch search did not
fire the assertion on the old RTL; the kill then comes before the start.

Reset value of RECLAIM_LEVEL
----------------------------

At 1 Gb/s on all links with the reset values, two links that suspend a preempted frame behind four
express frames had it dropped as abandoned about 13 ticks into its suspension, because the free
segments fell below 24 while line-rate traffic alone leaves fewer free. ``test=reclaim_rate`` runs
that schedule (cut at 150 bytes, the cut of 100 to 400 bytes in steps of 10 that left the fewest
segments free) and fails on the old RTL at cycle 6271 (link 0 counted one suspended frame as
abandoned). ``test=reclaim_need`` holds the case that the reclaim exists for, 96 segments of
suspended frames with express frames behind them, and passes on both RTLs.

A sweep of the level on the old RTL in a scratch copy of the bench gave:

.. list-table::
   :header-rows: 1

   * - level
     - 0
     - 4
     - 6
     - 8
     - 10
     - 12
     - 14
     - 16
     - 20
     - 24
   * - ``reclaim_rate``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - fail
     - fail
   * - ``reclaim_need``
     - fail
     - fail
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - least free in ``reclaim_need`` (probe)
     - 1
     - 1
     - 1
     - 3
     - 8
     - 8
     - 9
     - 11
     - 16
     - 18

The least free count in ``reclaim_rate`` was 16 by a probe of the tracker's count at every level up
to 16 (17 fails too). The specification (Merge receiver) derives 10 from the segments the eight links
can take while a reclaim returns its chains, one each plus the one held back, and from the free
count that line rate leaves. On the repaired RTL both tests pass, ``STATUS`` reading 18 and 9 free
at their lowest. The tests ``apb`` and ``reset`` check the reset value and now fail on the old RTL
(register 010 reads 0x18, expected 0xA). The model's default follows, and its reclaim case now
suspends 1,300 bytes so that the free list still falls below the level.

APB handshake under reset skew
------------------------------

Both halves of the handshake were cleared asynchronously by either reset, while the logic that
reads them was not in reset. Under ``presetn`` alone, a clear of ``ack_toggle`` that comes 0.3 ns
after that of the request synchronizer's output made ``reg_req`` pulse, and the register unit ran
the last access again (a held ``COUNTER_CLEAR`` cleared link 0's CRC count of 5). Under ``rst_n``
alone, ``busy``, ``apb_pready`` and ``apb_pslverr`` read the asynchronous core reset as data, and a
read of it by the error flag 0.1 ns late ended a waiting access with ``apb_pready`` 1 and
``apb_pslverr`` 0.

Each half is now cleared only by its own domain's reset. The APB half sees the core reset through a
two-flop synchronizer (core up) and acts on an acknowledge a cycle after it is synchronized. The
core half synchronizes core up (APB up), issues no request while it is low and takes the request
toggle as answered, and registers its request once more behind the toggle's synchronizer. The APB
half starts an access only while core up and its view of APB up are high and the toggles agree. The
presetn synchronizer in ``clk`` is gone. The specification (Clocks and resets) gives the reasoning.

The bench ``tb/apb`` sweeps each reset every 0.05 ns across the clock edges, with an access idle,
in flight, waiting and answered, and ``make sim-reset-skew`` runs it on copies of the APB unit with
each asynchronous clear late by 0.3 ns and each read of a reset-driven signal late by 0.1 ns, one
at a time.

.. list-table::
   :header-rows: 1

   * - RTL
     - cases, runs
     - result
   * - old, without skew
     - 1, 2
     - pass (4,096 presetn and 2,500 rst_n trials)
   * - old, every case
     - 34, 68
     - 3 runs fail: ``ack_toggle`` clear late and request synchronizer clear late under presetn,
       ``apb_pslverr`` reading the core reset late under rst_n
   * - old, the two fault cases (``make sim-reset-skew-negative``)
     - 2, 2
     - both fail as they must: 54 of 4,096 presetn trials, 4 of 2,500 rst_n trials
   * - repaired (``make sim-reset-skew``)
     - 33, 66
     - all pass

Synthesis of the repaired RTL gives 59,838 cells and 12,007 registers, against 60,444 and 12,001.
The sign-off command's crossing check passes with the two new synchronizers listed. A flow of the
repaired RTL before the reclaim change, in a scratch build, met setup by +0.40 ns and hold by
+0.08 ns at the flow's own report, and the sign-off command's rtl, structure, equiv, electrical,
slack, drc and lvs checks passed on it.

Proofs and what was not run
---------------------------

On the repaired RTL and harnesses, ``make staging-proof`` ended every run as listed up to the
split run's lemma task, which ends UNKNOWN as before (a listed miss), and the split run's burst,
three_links and trace tasks, run by themselves, ended FAIL, PASS and PASS as listed. The skew bench
holds each reset for 6 cycles, so a reset pulse shorter than the synchronizers' two stages is not
exercised, and it runs the clocks at 12.8 and 25 ns only; the argument for short pulses and for
``pclk`` slower than ``clk`` is in the specification and was not simulated.
