Idle power over the marked windows
==================================

The run release-first measured idle standard-cell power at 18.0% of the workload's, against the
15% of the statement of work. This record gives where the idle power goes and why the figure was
too high. The breakdown comes from ``signoff run --only power`` on a routed design of commit
bcf8ec7, built with ``make gds`` on four threads, split into groups by a script that traced the
routed netlist from ``clk`` and ``pclk`` and summed the power of each instance
(``power/instances.tsv``). That script is not part of the repository. The windowed columns came
from the same runs with the power window of the configuration set to the bench's marks.

Where the power goes
--------------------

==========================================  ===============  ============  ===============  ==============
group (mW of standard-cell power)           idle, whole run  idle, window  workload, whole  workload, window
==========================================  ===============  ============  ===============  ==============
SRAM clock branches (122 clkbuf_8)          2.217            2.217         2.217            2.217
tree ahead of the unit gates                1.883            1.883         1.883            1.883
pclk tree                                   0.068            0.068         0.068            0.068
unit gates and their copies                 0.089            0.078         0.255            0.290
tree behind the unit gates                  0.277            0.006         5.206            6.236
leaf gates                                  0.042            0.001         0.782            0.936
free-running flops                          0.320            0.319         0.343            0.347
gated flops                                 0.351            0.004         7.987            9.621
logic                                       0.340            0.067         7.357            8.868
repair and hold buffers                     0.268            0.031         6.448            7.771
total                                       5.856            4.675         32.546           38.240
==========================================  ===============  ============  ===============  ==============

Over the idle test's quiet period every unit gate and leaf gate is closed, except the policer's
unit gate and its table gates, which open on the time-base tick and the scrubber's visits (1.6%
of cycles). No enable stays on while the links are idle. The clock tree ahead of the gates is
4.17 mW, 89% of what is left, and runs in both tests alike.

Cause
-----

The power check averaged each run from reset to its end. The idle test spends 31% of its run on
reset, initialization, programming, an eight-link burst and the final counter reads, which added
about 1.18 mW to the idle figure. The workload run's reset and drain lowered the full-load figure
from 38.24 to 32.55 mW. The bench already prints the marks ``traffic_start_ns``,
``traffic_end_ns``, ``idle_start_ns`` and ``idle_end_ns``.

Fix
---

The sign-off configuration now averages power between two marks that ``[vars]`` names, by
default the workload's traffic, and ``make signoff-idle-power`` runs the idle test between
``idle_start_ns`` and ``idle_end_ns``. This also changes the sign-off power figure, which is now
that of the links' traffic.

==========================================  ===================  ===================
figure, routed design of 8a6da78            whole runs           marked windows
==========================================  ===================  ===================
idle standard-cell power                    5.938 mW             4.759 mW
workload standard-cell power                32.666 mW            38.370 mW
share                                       18.2% (miss)         12.4%
total power, workload (SRAMs as stated)     136.0 mW             141.7 mW
==========================================  ===================  ===================

The whole-run column comes from the run release-second, the window column from two
``--only power`` runs on the same layout.

Tried and not kept
------------------

Two RTL changes took registers off the free-running clock: the policer's 24-bit time count
behind a gate of its own, enabled by the tick, and the eight link valid registers on their
receiver's unit clock. They passed the bench, with unchanged coverage, and saved 0.118 mW of idle
power. On the rebuilt layout the tree builder made a deeper tree (23 levels against 18, 6.66 ns
at placement) and setup failed by 0.032 ns at sign-off, so they did not land and the RTL freeze
stands.

Left open
---------

The SRAM clock branches cost 2.2 mW in 122 clkbuf_8 cells, most of them padding at the pins to
reach the registers' arrival. Smaller cells for that padding would save power in both tests, and
have not been tried.
