mmrx integration notes
======================

The chip places three mmrx blocks for its 24 links. Each block is a hard macro of fixed size with
its signal pins on three edges, its supply pins on met5 and its own clock trees for ``clk`` and
``pclk``. The block is built flat from the RTL to GDS as release 1.6's layout with the later RTL
repairs as an ECO on its routed database, and ``make eco-views`` writes the hand-off views from the
ECO's finished database. Its function, ports and registers are given in the mmrx
interface, and its sizes and floorplan in the mmrx specification.

Measured figures below come from the whole sign-off run of release 1.9 on commit 87d7920 (its run
record and ``runs/signoff.csv``). The port timing table was written
by ``make eco-port-timing`` from the views of that run. Each figure stands once, in the tables of this
page.

Views
-----

``make eco-views`` writes every view under ``build/eco/flow/views`` from committed files and the
ECO's routed database, and ``make eco-views-check`` reads them back (see Views check below).
``make views`` and ``make views-check`` do the same for the frozen layout in ``build/flow``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``mmrx.gds``
     - layout with the SRAM layouts merged and the pin shapes on the drawing datatype
   * - ``mmrx.lef``
     - abstract: outline, signal pins, met5 supply pins, obstructions on li1 and met1 to met4
   * - ``mmrx_ss.lib``, ``mmrx_tt.lib``, ``mmrx_ff.lib``
     - timing model of each corner, written in a session with that corner alone
   * - ``mmrx.v``, ``mmrx_supply.v``
     - routed netlist without and with supply connections (the second keeps taps, decaps and
       fill cells)
   * - ``mmrx_ss.spef``, ``mmrx_tt.spef``, ``mmrx_ff.spef``
     - parasitics with the largest, nominal and least wire RC of the kit
   * - ``mmrx_func.sdc``, ``mmrx_shift.sdc``
     - the block's constraints of the functional and scan shift modes
   * - ``mmrx.pins``
     - the pin order
   * - ``cells/``
     - the approved cell list and the cell-list script that checks a netlist against it

The timing models are written from the functional constraints without the port driving cells,
because the chip counts its own drivers, and with ``scan_en`` and ``test_mode`` free, so that the
test ports carry arcs as well. The chip sets the case analysis of each mode on the block's pins.
Clock uncertainty is left to the chip. The models' delay arcs are not derated, and the chip's 5%
cell derate applies to them as to any cell, while the setup and hold arcs already hold the
block's own derates. The two unread address bits (``apb_paddr[1:0]``) have no arc.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - outline (LEF ``SIZE``)
     - 3,573.74 x 2,252.16 um
   * - core inside the outline
     - 20 um margin on every side
   * - signal pins
     - 2 um long at the edge: met3 on the west and east edges, met2 on the south edge
   * - north edge
     - no pins

The views describe the block in R0 (``N``). The chip may flip it, and the pin sides below flip
with it. A rotation by 90 degrees is not possible, because the side pins are on horizontal met3
and the south pins on vertical met2.

Pin sides follow the pin order (``flow/pins.order``):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - ports
   * - west
     - links 0 to 7 in link order, link 0 at the north end (``rxN_valid``, ``rxN_sop``,
       ``rxN_eop``, ``rxN_err``, ``rxN_bytes``, ``rxN_data``)
   * - east
     - the fabric port (``fab_*``), centred on the read path
   * - south
     - resets, scan, ``clk`` at the middle of the edge, ``pclk``, APB

The LEF blocks li1 and met1 to met4 over the whole outline, so the chip routes no signal over the
block and reaches each pin from outside its edge. The chip may route met5 over the block, and only
as its power grid on the block's own straps (see Supply).

Supply
------

``VPWR`` and ``VGND`` are the block's supply pins. Each is a set of horizontal met5 straps across
the full width of the block, which the chip grid extends and feeds. The SRAMs' ``vccd1`` and
``vssd1`` are on the same nets.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - strap width, pitch of each net
     - 1.6 um, 55.2 um
   * - ``VPWR`` strap centres
     - y = 49.36 + 55.2 k um, k = 0 to 39
   * - ``VGND`` strap centres
     - y = 76.96 + 55.2 k um, k = 0 to 39
   * - block's own static drop, each rail
     - 0.083%
   * - left for the chip grid, each rail
     - 2.917% of the 3% limit

The chip's met5 over the block must lie on these straps with the same nets, because met5 is the
top metal and a strap across them would short the rails. The chip grid meets the strap ends at the
west and east edges. The block's drop and the chip grid's drop add, so the chip grid must keep its
own static drop to the block's strap ends within the remainder above. The block's drop rests on
6 mW for each SRAM macro, as the statement of work assumes, so it is an estimate.

Clocks
------

Each clock has one pin on the south edge and a tree of the block's own. The latest arrival is the
insertion delay from the pin to the latest sink, and the skew is the spread of arrivals over the
registers, SRAM clock pins included, from the own clock check. The mean at the port registers is
the sign-off command's figure for the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - clock
     - pin (x, y) um
     - corner
     - latest arrival
     - skew
     - mean at port registers
   * - ``clk``
     - 1,786.87, 1.0
     - ss
     - 6.687 ns
     - 0.413 ns
     - 6.163 ns
   * -
     -
     - tt
     - 3.644 ns
     - 0.269 ns
     -
   * -
     -
     - ff
     - 2.350 ns
     - 0.176 ns
     -
   * - ``pclk``
     - 1,806.65, 1.0
     - ss
     - 2.190 ns
     - 0.184 ns
     - 1.989 ns
   * -
     -
     - tt
     - 1.174 ns
     - 0.099 ns
     -
   * -
     -
     - ff
     - 0.755 ns
     - 0.063 ns
     -

The ``clk`` tree misses the 3.5 ns insertion limit at ss and tt, which stays open. The three
blocks are identical, so the chip balances them by giving their ``clk`` pins equal arrival.
The MACs and the fabric see the block at its registers, not at its pin, so their clocks must be
balanced to the pin arrival plus the mean arrival at the port registers above. The Liberty views
carry each corner's clock tree delay for that purpose. The arrivals at the SRAM clock pins use the
typical-only SRAM view at every corner, so the ss and ff figures are estimates where the latest or
earliest sink is an SRAM.

Port timing
-----------

The block was closed to the budgets of the statement of work, each counted from the mean clock
arrival at the block's registers. A budget is the share of the cycle that the outside takes: an
input delay is the latest arrival of the data after that clock edge, and an output delay is the
time that the receiver needs before the next edge. Every input has a minimum delay of 0, so the
outside must hold each input until the clock reaches the registers.

.. list-table::
   :header-rows: 1
   :widths: 17 13 25 45

   * - ports
     - budget
     - behind the port
     - what the outside provides
   * - links (``rxN_*``)
     - 5.1 ns in
     - input register of each receiver (``g_link[N].u_rx.in_*``), and the unit clock gate of the
       receiver from ``rxN_valid``
     - the MAC, or the end system on link 7, beside the west edge, with its data valid within
       5.1 ns of the edge
   * - ``fab_ready``
     - 5.8 ns in
     - the read path's output skid buffer and its clock gate (``u_rdpath``)
     - the fabric across the die, with ``fab_ready`` within 5.8 ns
   * - fabric outputs (``fab_*``)
     - 6.4 ns out
     - output registers of the read path (``u_rdpath.fab_*``)
     - a fabric that captures within 6.4 ns before the next edge
   * - APB inputs
     - 10 ns in
     - the APB slave's access registers (``u_apb.reg_*``) and its clock gate
     - the APB master on ``pclk``
   * - APB outputs
     - 10 ns out
     - ``u_apb.apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - the APB master on ``pclk``

Port timing of the views of release 1.9 (``make eco-port-timing``), relative to the clock edge at the
block's pin with ideal slews and no port load. Each cell gives the range over the ports of the
group in ns. Setup and hold are the requirements of the Liberty arcs, and the outputs give the
earliest to the latest clock-to-output delay after the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - corner
     - links setup
     - links hold
     - ``fab_ready`` setup / hold
     - fabric outputs
     - APB inputs setup
     - APB outputs
   * - ss
     - -3.99 to 0.38
     - 4.28 to 5.38
     - -1.67 / 5.17
     - 7.63 to 9.25
     - -0.89 to 1.44
     - 2.79 to 4.04
   * - tt
     - -2.14 to 0.14
     - 2.27 to 2.82
     - -0.90 / 2.74
     - 3.98 to 4.78
     - -0.49 to 0.67
     - 1.43 to 2.02
   * - ff
     - -1.38 to 0.10
     - 1.46 to 1.81
     - -0.60 / 1.76
     - 2.55 to 3.02
     - -0.31 to 0.40
     - 0.90 to 1.23

The hold requirements are large because they are counted from the pin, ahead of the clock tree.
A chip that balances the MACs' clock to the block's registers, as above, meets them with the
budget's minimum delay of 0. The scan ports and the resets have no clocked budget in the
functional mode. They are bounded by a maximum delay of one core period without clock latency.

Resets
------

The resets are described in the mmrx interface (Resets and initialization). Each acts on its own
domain and on the APB handshake, and either can be asserted alone. ``rst_n`` alone clears all
frame state and starts the policer table's initialization, and ``presetn`` alone ends the access
in flight without replaying it. No port accepts a transfer while the logic behind it is in reset.
The handshake sees each reset in the other domain through synchronizers, which requires ``pclk`` to
run slower than ``clk``.

At power-up the chip asserts both and keeps both clocks running while it releases them, because
each release passes synchronizers in both domains. The release order is free. Software waits for
``STATUS`` bit 0 (initialization done, 512 core cycles after the release of ``rst_n``) and only
then programs the policer table, since initialization writes every entry to zero. An APB access during
initialization waits and then completes. ``test_mode`` must be held at 0 in functional operation,
because at 1 it bypasses the reset synchronizers.

Scan
----

Every flop is a scan flop in one of nine chains, and no chain crosses a clock domain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - clock
     - length
     - ports
   * - 0 to 7
     - ``clk``
     - 1,486 to 1,487
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 8
     - ``pclk``
     - 85
     - ``scan_in[8]``, ``scan_out[8]``

In shift mode (``mmrx_shift.sdc``) both clocks run at 20 MHz (50 ns), ``scan_en`` and
``test_mode`` are 1, and ``rst_n`` and ``presetn`` are held at 1. The scan ports have 10 ns each
way against their chain's clock. Every clock gate is enabled by ``scan_en``, so the whole tree
runs during shift. ``scan_en`` has a buffer tree of its own and must reach every chain within the
shift cycle.

Link 7 and the end system
-------------------------

Link 7 of each block is the end system's internal port. It is an ordinary link to the block, so the
end system must keep the link contract of the mmrx interface (Link port): at most one valid word in
any two cycles, at least 8 idle cycles between ``eop`` and the next ``sop``, an SMD word at the
start of each mPacket, and an FCS at the end of every frame. Its port logic should be placed
beside the south end of the west edge, where the link 7 pins are, because it must meet the same
5.1 ns budget as an adjacent MAC. Link 7 has its own counters and policing like every other
link.

Estimates and what was not checked
----------------------------------

The SRAMs have a typical Liberty view only. Their delays at ss and ff are the typical ones with a
10% derate, their power is the stated 6 mW each, and their clock pin load is the typical one.
Every figure above that involves an SRAM path, the IR drop and the SRAM clock arrivals is
therefore an estimate. None of the port paths passes through an SRAM.

The views check compares 3,306 port figures of the three Liberty views with the block's own
timing. The models' late clock-to-output groups read later than the block, by up to 13 ps at ss,
7 ps at tt and 3 ps at ff in the first views run and by up to 16 ps at ss in release 1.0, and all
other figures agree within 2.4 ps in the first views run. The views of release 1.4, 1.5, 1.7, 1.8 and 1.9 passed the same
check, with the models from 5 ps early to 15 ps (0.2%) late. The view writer leaves out path exceptions that end at a
port, which touches only ``scan_out``. No chip-level run has used these views, the abstract has
not been placed in a chip floorplan, and the LEF was not checked against the GDS by DRC or LVS at
chip level.

Views check
-----------

``make eco-views-check`` runs ``scripts/check_views.py`` on the views and fails on a mismatch. It holds
every LEF pin to the side, layer and shape that the routed DEF gives it and to the side of the pin
order, the supply pins to the DEF's met5 straps, and the obstructions to met1 to met4 with met5
free. It requires a Liberty arc on every port but the clocks and the ports that reach no logic,
and compares the setup, hold and clock-to-output figures of each corner's model with the block's
own figures of the same session, within 5 ps where the model is earlier and 15 ps where it is
later. ``make signoff`` runs it among the own checks, and ``make views-check-negative`` shows it
failing on the bad views in ``tests/cases/views_bad``.
