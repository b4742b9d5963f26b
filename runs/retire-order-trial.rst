Retire order trial
==================

Design review row T2 found that a context can hold a ready closing record and a splice at once,
when the frame after a good frame is dropped with one segment before the commit. The tracker
retires the splice first and moves its round-robin pointer past the context, so the commit waits
one more turn of the retire order. A trial tracker retired the closing record first unless a
second chain is owed, which keeps one retire per context and turn, so no other context's record
moves in the order::

   assign close_first = close_ready & ~splice_owed;
   assign splice_next = splice_pending & ~close_first;
   assign link_write_op = splice_next | (close_ready & (~close_accept | {CONTEXTS{!push_ok}}));
   assign retire_open = retire_any & splice_next[retire_context];
   assign retire_close = retire_any & !splice_next[retire_context];

It was not kept. The directed run ``test=splice_commit`` (Staging rate bound record) shows no loss
on the design as it is, with the commit 25 cycles ahead of the next frame's end, and the trial's
layout missed setup at global route on paths that the change does not touch.

===================================  ==========================  ==========================
figure                               design (6312457)            trial
===================================  ==========================  ==========================
cells after synthesis                60,078                      59,591
registers, clock gates               11,979, 640                 11,979, 640
equivalence, netlist and RTL         equivalent                  equivalent
sign-off bench runs                  12 of 12                    12 of 12
coverage, lines and branches         98.85%, 97.71%              98.85%, 97.71%
mutants caught, all and control      28 of 30, 18 of 20          28 of 30, 18 of 20
``make sim-directed``                6 of 6                      6 of 6
setup after placement, ideal clocks  +1.16 ns                    +0.83 ns
setup at global route                +0.42 ns (35ba61e)          -1.24 ns, overflow 1
===================================  ==========================  ==========================

The trial's figures come from ``make synth equiv``, ``make place``, ``signoff run
signoff/mmrx.toml --only lock,design,bench,coverage,mutants -j 4`` and ``make -k sim-directed`` on
the trial, and from ``make gds`` on the trial with the pclk strip of 35ba61e, which stopped at the
route gate. Its worst paths at global route run from the policer's stage 2 entry registers
(``u_policer.s2_entry``) to the descriptor queue's entry gate enables, -1.24 ns, after -0.28 ns
once the tree was repaired. The design's bench figures are those of the partial run on 8d565b6,
whose RTL and testbench match 6312457, and its global route figure comes from the flow run of the
pclk strip. A copy of the bench that ran the close overrun schedule with splices of other contexts
waiting retired link 7's commit at cycle 35 in the design and at cycle 27 in the trial, counted from
the closing record being ready.

Unchecked
~~~~~~~~~

The trial was neither routed nor run at gate level. Whether a held descriptor line can stretch a
turn of the retire order far enough to lose the frame after a drop is not bounded by any run.
