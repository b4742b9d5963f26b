Routed clk balancing on sign-off's arrivals
===========================================

Release 1.7 (c194f39) missed the clk skew limit of 0.6 ns at ss (0.706 ns) and came 0.74 ns later
at its latest sink than release 1.6 (7.425 against 6.687 ns at ss). This record covers the change
to the pass after routing that removes the skew miss (commit 5536a62) and the runs that looked for
the cause of the later insertion delay. Every trial ran the flow on 4 threads in scratch folders
outside the checkout. Unless a row says otherwise, the clock figures are OpenROAD's extraction of
the finished ``final.def`` with the corner's rules, written to SPEF and read back, and timed with
``constraints/func.sdc`` by a scratch script that is not kept; sign-off also gives each via cut a
resistance, and on release 1.7's layout this read the latest sink 0.013 ns earlier than sign-off
(7.412 against 7.425 ns) and the earliest 0.001 ns earlier.

What the pass judged
--------------------

After detailed routing the flow pads every clk branch whose sinks all arrive at least 0.25 ns
before the latest sink with clkbuf_2 cells and routes only the touched nets again. In release 1.7
it judged the branches on the layout tool's own extraction, which read the finished tree at 7.18
to 7.66 ns, where sign-off read 6.719 to 7.425 ns. It placed 313 buffers. One of them,
``clk_routed_pad_127``, stands on the path to the sink that sign-off reads latest (link 2's staging
byte register ``g_class[1].g_byte[2].byte_stored[2]``, 7.425 ns), and none stands ahead of the read
path's descriptor and refill registers, the earliest sinks at 6.719 ns.

Two faults stopped the first trials that fed the pass OpenROAD's arrivals:

- Loads with no register below them (diodes on clock nets, and cells that drive nothing) had no
  arrival and were given -1e9 ns, so the pass asked for billions of buffers ahead of them and ran
  out of memory.
- OpenROAD's timing does not use the wires that ``extract_parasitics`` extracts until they are
  written to a SPEF file and read back. Without that step the finished tree of release 1.7 read
  3.357 to 4.660 ns. With it, 6.718 to 7.412 ns.

The change
----------

Each round of the pass now writes the routed design to DEF. OpenROAD reads it, extracts it with
the slow corner's rules, writes and reads back the SPEF and writes the arrival at every register
and macro clock pin of clk (``flow/clock_sinks.tcl``). The pass pads on those arrivals. A load
with no sink below it gets no buffer. A routed clkbuf_2 stage adds about 0.17 ns, less than the
0.25 ns step (``clk_balance_200`` and ``_199`` took 0.170 and 0.183 ns in release 1.7), so one
round leaves branches up to about a third of their gap early. A second round judges the tree that
the first one left (``ROUTED_BALANCE_ROUNDS = 2``).

Results on release 1.7's global route, stage 11 onward:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7, the tool's extraction
     - one round on OpenROAD's arrivals
     - two rounds (kept)
   * - buffers placed after routing
     - 313
     - 269
     - 269, then 188
   * - clk at ss, earliest to latest (skew)
     - 6.718 to 7.412 ns (0.694)
     - 6.843 to 7.410 ns (0.566)
     - 7.049 to 7.453 ns (0.404)
   * - clk at tt (skew)
     - 3.650 to 4.013 ns (0.363), sign-off
     - 3.717 to 3.999 ns (0.282)
     - 3.820 to 4.038 ns (0.218)
   * - clk at ff (skew)
     - 2.386 to 2.587 ns (0.201), sign-off
     - 2.406 to 2.577 ns (0.171)
     - 2.449 to 2.617 ns (0.168)
   * - flow slack after the finish stage, setup / hold
     - +0.44 / +0.12 ns
     - not read
     - +0.38 / +0.12 ns

The first round of the kept pass read the routed tree at 6.203 to 7.353 ns and the second at 6.843
to 7.410 ns. The whole run of commit 5536a62 (run record Release 1.8) repeated both rounds to the
picosecond.

Why the tree is later than release 1.6's
----------------------------------------

The flow of release 1.6 (d86e0aa), run again from a clean build, gave the same layout as its whole
run: clk at 6.257 to 6.680 ns at ss (0.423), 3.360 to 3.632 ns at tt and 2.158 to 2.342 ns at ff.
The two netlists differ in the APB handshake's registers and two reset values, yet the placer put
the read side elsewhere:

=================================  =================================  =================================
unit (its registers)               release 1.6                        release 1.7
=================================  =================================  =================================
descriptor queue ``u_descq``       x 2,512 to 2,648 um                x 605 to 2,543 um, centre 777
register file ``u_regs``           x 2,512 to 2,820, y 62 to 1,014    x 1,208 to 2,823, y 21 to 663
read path ``u_rdpath``             x 1,756 to 3,030, centre 2,783     x 728 to 2,821, centre 2,555
=================================  =================================  =================================

Gates whose registers spread over more than 1,000 um get a copy for each local group, and there
were 49 copies in release 1.7 against 37 (new: three on the queue's unit gate, five on the read
path's descriptor gate, three on the register file's unit gate). The tree builder's tree was two
levels deeper (21 against 19), and the tree stage read it at 5.66 to 6.66 ns against 5.03 to
5.89 ns.

On the arrivals of the pass's first round, the latest sink, ``g_link[0].u_stage.full_data[81]`` at
7.353 ns, has no balancing buffer on its path: eight clkbuf_8 stages take it to link 0's staging
unit gate (3.93 ns), and two gate levels with five buffers take it the rest of the way. Taking the
delay of every balancing buffer off each sink's arrival leaves 2,598 of the 11,937 sinks later than
6.687 ns, all on the links' receivers and staging units and the tracker. Neither removing
balancing buffers nor padding can therefore bring this tree to release 1.6's figure.

Attempts at the insertion delay
-------------------------------

Tree stage figures are the clk latency that the tree stage reports at ss on placement estimates,
after its balancing.

==========================================================  ===========================================
attempt, from release 1.7's netlist                         result
==========================================================  ===========================================
the queue and read path in the east region above the        tree stage 6.65 to 8.14 ns with 66 gate
policer macros (``EAST_UNITS = u_descq u_rdpath``), to      copies and 23 levels; global routing
keep them together as in release 1.6                        overflowed by 3,985 with setup at -1.27 ns,
                                                            and the flow held it back
the queue alone in that region (``EAST_UNITS = u_descq``)   tree stage 5.34 to 6.41 ns with 92 gate
                                                            copies and 23 levels; global routing
                                                            overflowed by 27 with setup at -0.41 ns,
                                                            and the flow held it back
the clk gates back to sdlclkp_4 after the tree builder,     tree stage 5.68 to 6.65 ns (5.66 to 6.66
which leaves 207 of them as sdlclkp_1 and 65 as sdlclkp_2,  without); the routed tree's first round
to shorten the two gate levels on the latest paths          read 6.283 to 7.463 ns (7.353 without); the
                                                            finished tree 7.180 to 7.581 ns at ss and
                                                            3.875 to 4.093 ns at tt, 0.13 and 0.06 ns
                                                            later than without, setup +0.30 ns in the
                                                            flow
==========================================================  ===========================================

The release 1.6 database is not a base for an ECO of these repairs. The repairs add eight
registers and take out four cells in the APB handshake, change two reset values of the reclaim
level, and need the new registers in the scan chains. Synthesis also numbers about 800 cells
differently between the two netlists. Release 1.6's routed database comes only from release 1.6's
RTL, so ``make`` could not rebuild such a layout from the files of this release.

Result
------

The skew limit is met at every corner on the layout of release 1.8. The insertion delay stays
listed with its figure and with the cause above: this netlist's placement gives the tree builder a
deeper tree. The present figure, 7.459 ns at ss in sign-off, is 0.034 ns later than release 1.7's,
since the branches padded in the two rounds are routed again and the latest sink moved from 7.353
to 7.410 and then 7.453 ns on the flow's reading.
