pclk registers in a strip beside the pin
========================================

The whole run release-1.2 (commit bb61392) measured ``pclk`` at 3.52 ns of latest arrival at ss
with 0.71 ns of skew, against the limits of 3.5 ns and 0.6 ns, where release-1.1 had passed. The
tracker change of that release changed no ``pclk`` register in the RTL, but the placer put 24 of
the 32 write data registers (``u_apb.reg_wdata``) about 700 um north of the south edge, beside the
``clk`` registers that read them across the crossing, and one address register 300 um north,
while the other 60 ``pclk`` registers stayed near the south edge. The flow's own ``pclk`` tree then had a branch of four clkbuf_8 stages
to that group.

Latest path before and after
----------------------------

Both paths are rising arrivals at ss on the parasitics that the sign-off command extracted,
reported by ``report_checks -format full_clock_expanded`` on the routed DEF. Before, in release-1.2::

   cell                              master      out load   delay   arrival
   pclk_root                         clkbuf_8    100 fF     0.436   0.546
   pclk_tree_1_drive                 clkbuf_8    126 fF     0.548   1.106
   pclk_tree_1                       clkbuf_8    188 fF     0.695   1.817
   pclk_tree_1_1                     clkbuf_8     82 fF     0.566   2.390
   u_apb.u_pclk_gate.u_gate_local_3  sdlclkp_4    84 fF     0.653   3.046
   u_apb.u_hold_gate.u_gate_local_3  sdlclkp_4    14 fF     0.466   3.521
   u_apb.reg_wdata[0]                sdfxtp_1                        3.521

After, in the partial run pclk-strip::

   cell                              master      out load   delay   arrival
   pclk_root                         clkbuf_8    151 fF     0.528   0.637
   pclk_tree_0                       clkbuf_8     71 fF     0.501   1.149
   u_apb.u_pclk_gate.u_gate_local_1  sdlclkp_4    70 fF     0.598   1.761
   u_apb.u_hold_gate.u_gate          sdlclkp_4    27 fF     0.499   2.266
   u_apb.reg_addr[4]                 sdfxtp_1                        2.268

The two gate levels stay, and the branch to the north group with its three buffer stages is gone.

Change
------

The placement stage now pulls every gate and register that ``pclk`` reaches into a strip along
the south edge, from 20 um west of the pin to 1,200 um east of it and up to 10 um below the buffer
macros' halo (``PCLK_STRIP_WIDTH``, ``PCLK_STRIP_CLEARANCE``), ahead of the legalisation. Cells
already inside stay where they are. In the run 25 of the 88 moved. The crossing paths from the
write data registers to their ``clk`` readers grew by the same distance, and the slack check
still passes on them.

A first trial put the same cells in an inclusive region from the floorplan on, so that global
placement placed everything around it. It also met the ``pclk`` limits (1.77 ns, 0.24 ns skew at
ss), but ``clk``'s tree came out at 7.29 ns and setup at +0.322 ns. It was not kept, because the
pull after global placement leaves the placement of all other cells as it was.

Results
-------

===============================  ======================  =====================  ======================
figure                           release-1.2 (bb61392)   region trial           pclk-strip (35ba61e)
===============================  ======================  =====================  ======================
pclk latest at ss                3.521 ns                1.765 ns               2.268 ns
pclk skew at ss                  0.707 ns                0.240 ns               0.212 ns
pclk latest at tt, ff            1.883, 1.203 ns         0.945, 0.605 ns        1.218, 0.787 ns
clk latest at ss, tt             6.940, 3.810 ns         7.292, 3.960 ns        6.385, 3.514 ns
clk skew at ss                   0.522 ns                0.524 ns               0.447 ns
setup, hold at sign-off          +0.444, +0.080 ns       +0.322, +0.095 ns      +0.521, +0.096 ns
===============================  ======================  =====================  ======================

The pclk-strip column comes from ``make gds`` on 4 threads, ``signoff run signoff/mmrx.toml
--only parasitics,slack,electrical`` (all three pass) and ``make clock-arrivals`` with
``scripts/check_clock_tree.py`` on that run's parasitics. A trial of the pull with a fixed strip
height of 135 um in place of the macro-derived one gave ``clk`` 6.73 ns at ss and setup
+0.997 ns, so ``clk``'s latest arrival moves by about 0.4 ns between layouts that differ only in
where 25 ``pclk`` registers sit. The ``clk`` figures are the tree builder's scatter and not an
effect of the strip.

Unchecked
~~~~~~~~~

The partial runs did not run drc, lvs, antenna or power. The whole run of the release that
carries this change gives those.
