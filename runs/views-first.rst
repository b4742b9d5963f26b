Hand-off views and their check
==============================

``make views`` and ``make views-check`` ran on the routed design of the current flow (final DEF and
netlist those of 8a6da78, the design of release-second), one layout session of about 16 s for
each corner on four threads. ``make views-check-negative`` ran on the bad case.

The views as first written had three faults, which the new check or a look at the files showed.
The Liberty was written before the extracted wires reached the timer, so the model held no wire
delay (``clk`` clock tree path 2.02 ns at tt, against 3.12 ns with wires). The abstract blocked met5
over the whole block, where the chip grid must run. ``scan_en`` and ``test_mode`` had no arcs,
because the functional constraints hold them by case analysis.

With wires, every output of the model read 5 to 36 ps earlier than the block itself for a chip
load of 10 fF. The model's load axis starts at the capacitance of the block's own port net (2.4 fF
on ``apb_pready``), which the chip does not add to its own net. A lookup at the block's own load
plus the chip's matched the block within 8.5 ps at ss, so every load axis is now moved to start at
zero. The model's delay arcs are not derated, while its setup and hold arcs hold the block's
derates, so the check applies the 5% cell derate to delay arcs as the chip will.

=====================================================  =========================  =========================
item                                                   first views                views of this run
=====================================================  =========================  =========================
``clk`` clock tree path in the Liberty, tt (ss)        2.02 ns                    3.12 ns (5.91 ns)
met5 obstruction in the LEF                            whole block                none
arcs on ``scan_en``, ``test_mode``                     none                       4 each
outputs against the block at 10 fF, ss                 15 to 36 ps early          within the check's bounds
wire rules of the SPEF                                 one set for all corners    max, nom, min calibre
netlist with supply connections                        not written                ``mmrx_supply.v``
=====================================================  =========================  =========================

The check on the views of this run::

  577 signal pins, 3 corners, 3306 port figures compared (5 ps early to 15 ps late)
  ports that reach nothing and carry no arc: apb_paddr[0] apb_paddr[1]
  PASS  views

Model against the block, worst deviations in ps (positive where the model is later or asks more):

======  ===========  ======  ====================  ====================
corner  setup        hold    clock-to-output, max  clock-to-output, min
======  ===========  ======  ====================  ====================
ss      -0.1 to 0.9  0.0     2.1 to 12.8           -2.2 to 0.0
tt      -0.1 to 2.4  0.0     0.6 to 7.4            -0.7 to 0.0
ff      0.0 to 1.7   0.0     0.7 to 3.2            -0.3 to 0.0
======  ===========  ======  ====================  ====================

The late clock-to-output groups of the model are up to 12.8 ps later than the block at ss, which
is on the safe side for the chip, so the check allows 15 ps late and 5 ps early. The ``clk`` clock
tree path of the ss model, 5.91 ns, is the own check's 6.22 ns without the 5% derate.

On ``tests/cases/views_bad`` the check fails for each planted fault (a supply pin on met4, a pin on
the wrong side, a pin against the pin order, met5 blocked, a port without arcs, a setup arc 50 ps
short) and passes its sound parts (an unread port without arcs, clock-to-output and hold arcs that
match).

Not checked: 22 ports have no clocked figure and are only required to carry arcs. The resets and
scan ports are bounded by a maximum delay without clock latency, and ``scan_en`` and ``test_mode``
have no budget in the functional constraints. The model leaves out
exceptions that end at a port, which touch ``scan_out``. The views have not been used in a chip
floorplan or a chip-level timing run, and the LEF has not met DRC or LVS against the GDS at chip
level.
