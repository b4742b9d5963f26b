Synthesis size against the queue depth
======================================

The whole RTL was synthesized at the slow corner (ss, 1.60 V, 100 C) on the restricted library with
``make synth-sizes``, at ``DQ_DEPTH`` 16, 32 and 48, with the functional constraints. The sources
were those of commit 4ea1c95 with the tracker and the write path as they stood in the working tree
before their commit, so these counts will move as those units settle.

Reset synchronizer
------------------

Synthesis of the committed RTL stops with no netlist::

  ERROR: [OUT-002] no library cell that may be used gives the constant 1

The first stage of ``mmrx_reset_sync`` loads ``rst_in_n``, the same signal that clears it. Wherever
the flop is not held in reset that input is 1, so synthesis reduces the D input to a constant, which
needs a tie cell, and none is approved. Keeping the wrapper's instances (``set_dont_touch``) and
proof-friendly synthesis (``-provable``) both left the constant in place. A copy of the wrapper whose
first stage loads ``rst_in_n`` through an instantiated ``sky130_fd_sc_hd__buf_1`` synthesizes with
no constant anywhere, and all figures below come from that copy. The RTL needs the same change
before ``make synth`` can pass.

=====================================  =================  ===========================
reset synchronizer                     synthesis          constants at cell pins
=====================================  =================  ===========================
first stage loads ``rst_in_n``         stops (OUT-002)    4 (each first stage's D)
first stage loads a buffered copy      76,236 cells       none
=====================================  =================  ===========================

Cell counts
-----------

Counts exclude the ten SRAM macros. Logic cells are all cells other than buffers.

============  ========  ===========  =========  ===========  =======  =========  =============
DQ_DEPTH      cells     logic cells  registers  clock gates  buffers  inverters  area (um2)
============  ========  ===========  =========  ===========  =======  =========  =============
16            73,903    72,725       11,989     142          1,178    7,110      3,436,797
32            76,226    75,054       12,615     158          1,172    8,058      3,458,181
48            77,164    75,829       13,241     174          1,335    8,280      3,475,709
============  ========  ===========  =========  ===========  =======  =========  =============

The area includes the macros (2,845,385 um2). Each 16 queue entries add 1,000 to 2,300 cells, while
the design is twice the planned 37,000 cells at every depth. The depth nearest 37,000 is therefore
16, which still leaves the design 36,900 cells over the plan, so the plan's size has to be corrected
rather than reached by the depth.

A second run at depth 32 kept every unit as a module of its own to count cells by unit
(77,187 cells in all, 1.3% more than the flat run):

===============  ======  =============  ========  ===========  ==============
module           copies  cells (all)    flops     clock gates  plan (all)
===============  ======  =============  ========  ===========  ==============
mmrx_tracker     1       20,277         2,907     1            5,000
mmrx_rx          8       18,437         1,904     8            12,000
mmrx_stage       8       17,825         3,488     8            8,800
mmrx_regs        1       8,914          1,564     90           3,000
mmrx_wrpath      1       3,956          314       1            4,500
mmrx_descq       1       2,702          1,273     33           3,000
mmrx_policer     1       2,129          271       4            2,000
mmrx_rdpath      1       2,021          801       10           1,800
mmrx_apb         1       166            85        3            400
memory wrappers  2       642            0         0            none
top level        1       118            8         0            none
===============  ======  =============  ========  ===========  ==============

The tracker is four times its estimate, and the receivers, the staging and the registers are about
twice theirs. Of the 12,615 register bits, 8,201 load under an enable. No flop with an enable pin is
approved and synthesis infers no clock gate (``tools/README.rst`` gives the reason), so each such
bit gets a hold multiplexer built of gates, unless the RTL puts it behind an instance of the clock
gate wrapper. The staging lines (3,352 enabled bits) and the tracker's link table and contexts
(2,678) hold most of them.

Timing
------

The layout estimate of synthesis meets the 12.8 ns clock at every depth: with 0.04 ns to spare at
16, 0.24 ns at 32 and 0.26 ns at 48. At depth 32 its latest path runs through 36 cells from
``g_link[2].u_rx.queue_count[2]`` to ``u_tracker.cnt_code[0]``, from a receiver's word queue through
the tracker's event decode into its counter code.

The timing report of the same netlist takes ideal clocks and fan-out wires, and times each wide net
as one unbuffered net. It shows a worst slack of -4.50 ns at depth 32 on the queue entries
(``u_descq.g_entry[0].stored[1]``), where one net drives 32 entry flops, and -3.54 and -7.21 ns at
16 and 48. Worst endpoints by unit at depth 32 (``build/synth/reports/units.txt``):

===============  ===============  =================  ====================================================
unit             worst slack (ns) failing endpoints  worst endpoint
===============  ===============  =================  ====================================================
u_descq          -4.496           1,226 of 1,298     ``u_descq.g_entry[0].stored[1]``
u_rx             -2.948           1,272 of 2,352     ``g_link[4].u_rx.queue[19]``
u_policer_ram    -2.802           100 of 228         ``u_policer_ram.u_p1/din0[31]``
u_policer        -2.786           66 of 351          ``u_policer.s2_entry[62]``
u_stage          -2.711           1,198 of 3,776     ``g_link[1].u_stage.full_data[117]``
u_tracker        -1.794           623 of 4,772       ``u_tracker.cnt_code[11]``
u_wrpath         -1.168           103 of 322         ``u_wrpath.ram_wr_row[13]``
u_rdpath         -0.201           2 of 873           ``u_rdpath.last``
u_regs           1.062            0 of 3,095         ``u_regs.g_link[3].g_code[5].count[2]``
u_apb            8.587            0 of 95            ``u_apb.waiting``
===============  ===============  =================  ====================================================

These slacks rest on unbuffered nets and are for ranking only. The placed design decides.

Equivalence
-----------

``make equiv`` proved the depth-32 netlist equal to the RTL (with the buffered reset synchronizer)
in 20 s, with both clocks listed and ``control_rule`` off. ``make equiv-mutant``, with the first
NAND2 of an earlier netlist turned into a NOR2, ended in a difference (exit 1) after 11 minutes and
named the changed gate as the suspect.

Cell check
----------

The cell check passed every synthesized netlist in its synthesis mode (plain flops allowed), and
passed the placed design of the layout flow (``build/flow/7_place.def`` written as Verilog,
147,451 instances with 67,971 taps and every flop at its scan twin) in its strict mode. That placed
design was built from an earlier netlist than the reference of these runs, so ``make equiv-layout``
against this reference found a difference (exit 1, at the registers' clears) and is no result for
the layout.

Not run
-------

Hold is not timed by synthesis. The netlist was not simulated, and the early sign-off run was made
on an earlier trial netlist only (it passed lock, sdc, constrained and exceptions).
