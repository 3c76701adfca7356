=======================
duvetyn-spa integration
=======================

duvetyn-spa is one flat hard block in ASAP7, top module ``duvetyn_spa``, with 16 SRAMs of
the kit's ``fakeram_256x128``. It pairs the records of two 512-bit taps, N3 and N6, and
sends one 256-bit event for each record on its event port. The chip places four copies of
it, and every copy uses the same views. This document tells you, as the chip team, where
the pins are, what the block needs from the chip's clocks, resets and grid, how software
switches its rate, and how you time it at the top. The block's function is given in
*duvetyn-spa specification* and its ports, formats and registers in *duvetyn-spa
interface*.

Each figure names the run that gave it. Run "route 13" is the layout, and "sign-off 11"
is the whole sign-off on it. Route 13 keeps the floorplan, pins and power grid of run
"route 10", which put the register port west of the clock pins and the SRAMs of a column
2.16 um apart, so the figures of the outline, pins, grid and chains that name route 10
hold for route 13 too. Its synthesis, placement, tree and routes are its own, from the
RTL with the mends to the GTP-U walk, the slice queues' sharing between the taps and the
bridge's control reset. Release 1.0 handed over the earlier layout of run "route 8"
(*duvetyn-spa release 1.0*). Route 13 has been signed off but not released, and its RTL,
pins, views and figures below differ from those of release 1.0.

Outline
=======

The die is 312.34 x 195.21 um, an aspect of 1.600:1, around a core of 308.02 x 190.89 um
with a margin of 2.16 um on each side. The layout settings give this outline as fixed
numbers since RTL freeze, so it no longer moves with synthesis (route 10). The block routes
signals on M1 to M7 and clocks on M4 to M7. M8 and above are free for the chip.

.. figure:: ../runs/floorplan.png
   :width: 600

   The floorplan of run "route 13". The sixteen SRAMs stand in eight columns 2.16 um above
   the south edge. The standard cells are coloured by unit: N3 front end green, N6 front end
   yellow, crossbar orange, the four slices cyan, composer magenta, registers red, bridge
   pink, timebase teal and clock switch lime (21 cells under the clock pins). Port
   buffers, the clock tree, repair cells and the reset synchronizers are blue. The labels
   outside the die name the port group on each edge.

*duvetyn-spa specification*, section Floorplan, derives the outline and the widths of the
bands and channels.

Pins
====

The signal pins stand on M4 on the west and east edges and on M5 on the north edge. The
south edge has none. The table gives each group from south to north on the west and east
edges and from west to east on the north edge (route 10). Buses run least significant bit
first in the direction named in the last column.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 22 9 9 8 20 10 22

   * - Group
     - Edge
     - Layer
     - Pins
     - Position (um)
     - Pitch (um)
     - Order
   * - ``n6_*`` (N6 tap)
     - west
     - M4
     - 515
     - y 11.772 to 85.788
     - 0.144
     - from north to south ``n6_tvalid``, ``n6_tlast``, ``n6_tready``, then ``n6_tdata``
   * - ``n3_*`` (N3 tap)
     - west
     - M4
     - 515
     - y 109.356 to 183.372
     - 0.144
     - from north to south ``n3_tvalid``, ``n3_tlast``, ``n3_tready``, then ``n3_tdata``
   * - ``scan_mode``, ``scan_en``, ``scan_in``
     - north
     - M5
     - 18
     - x 31.260 to 47.580
     - 0.960
     - from west to east in that order
   * - AXI4-Lite outputs
     - north
     - M5
     - 41
     - x 108.732 to 124.092
     - 0.384
     - from west to east in name order, ``axil_arready`` to ``axil_wready``
   * - AXI4-Lite inputs
     - north
     - M5
     - 65
     - x 124.476 to 149.052
     - 0.384
     - from west to east in name order, ``axil_araddr`` to ``axil_wvalid``
   * - clocks and resets
     - north
     - M5
     - 6
     - x 151.356 to 160.956
     - 1.920
     - from west to east ``core_rst_n``, ``ctl_clk``, ``clk_a``, ``clk_b``, ``scan_clk``,
       ``ctl_rst_n``
   * - ``scan_out``
     - north
     - M5
     - 16
     - x 265.740 to 280.140
     - 0.960
     - from west to east
   * - ``evt_*`` (events)
     - east
     - M4
     - 259
     - y 10.908 to 184.284
     - 0.672
     - from north to south ``evt_tvalid``, ``evt_tlast``, ``evt_tready``, then
       ``evt_tdata``

That is 1,030 pins on the west edge, 146 on the north edge and 259 on the east edge. The
taps enter next to the front ends in the west band, the event port leaves next to the
composer in the east band, and the clock pins stand above the clock switch in the strip
north of the SRAMs. The supply pins are described under Power.

``duvetyn_spa_pins.csv`` lists every signal pin with its direction, edge, layer, the
position of its centre in um and its rank along the edge. West and east ranks count from
the south, north ranks from the west. The LEF abstract gives the exact shapes.

Clocks
======

The block needs four clocks. Their sources and periods are given in *duvetyn-spa
specification*, section Clocks.

.. list-table:: Clocks at the block's pins
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period (ps)
     - What the chip must deliver
   * - ``clk_a``
     - 740.741
     - the main clock, with a duty cycle of 50%
   * - ``ctl_clk``
     - 1481.482
     - exactly half of ``clk_a`` from the same PLL, with every rising edge aligned to a
       rising edge of ``clk_a`` at the pins
   * - ``clk_b``
     - 1428.571
     - any phase to ``clk_a`` and ``ctl_clk``
   * - ``scan_clk``
     - 4000
     - from the tester, in scan mode only

In mode A the register bridge is timed inside the block as a synchronous path between
``ctl_clk`` and ``clk_a``. Your timer cannot see these paths through the timing model, so
the alignment of the two pins is a requirement that only you can check. On route 13 the
paths between the two clocks keep 35.5 ps of setup slack at SS (``ctl_clk`` to
``u_regs.counter[4][31]``) and 11.4 ps of hold slack at FF (``ctl_clk`` to the first
stage of the bridge's request synchronizer) beyond the uncertainty below.

``clk_a`` and ``clk_b`` must both run whenever the clock switch may move, which is during
a rate switch, during a reset of both domains in mode B and during the power-on reset in
either mode. A side of the switch lets go only on its own clock edges. ``ctl_clk`` must
run whenever software accesses the registers and during either reset.

The block's constraints assume the clock uncertainty below at its pins. The jitter and
the skew between pins that the chip delivers must fit in it.

.. list-table:: Uncertainty assumed at the clock pins
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Setup (ps)
     - Hold (ps)
   * - ``clk_a``
     - 25
     - 8
   * - ``clk_b``
     - 45
     - 8
   * - ``ctl_clk``
     - 40
     - 8
   * - ``scan_clk``
     - 50
     - 8

The block's own tree takes 377.0 ps at SS, 290.3 ps at TT and 245.2 ps at FF from the
``clk_a`` pin to its latest sink, and 370.9 ps, 286.3 ps and 242.5 ps from ``clk_b``. The
skew over its sinks is 48.0 ps at SS (route 13). The timing models carry this tree on
their clock pins, so a chip tree can balance the block's pins against its own sinks.

The shortest high or low time at the switch output must be at least 370 ps, which leaves
0.37 ps to the block. It assumes a duty cycle of exactly 50% at the ``clk_a`` pin, and any
duty-cycle error of ``clk_a`` at the pin adds to the switch's own (see Known limits).

Port budgets
============

The window of each port group is the time after the rising edge of its clock at the
block's clock pin in which the port may change. An input must change only within its
window, and an output changes only within its own. An input's window holds at the input
of the driver that the constraints assume, a ``BUFx4_ASAP7_75t_R`` driving the pin, so the
pin itself sees the change later by that driver's delay. The windows below are those of
the integration constraints of run "route 13", tabulated from ``views/`` by
``flow/port_windows.py``.

.. include:: port_windows.rst

For an input the integration constraints give the two ends of the window as its minimum
and maximum input delay. For an output they give the maximum output delay as the period
less the late end and the minimum output delay as the early end, negated. The clock
uncertainty comes on top, from the same file. In the functional modes the scan inputs
are held at 0 and ``scan_out`` is 0.

The windows lie late in the cycle because they count from the pin and the block's port
registers sit behind its tree. The block's own constraints count each budget from the
mean clock arrival at its port registers, and the views add that register's early and
late arrival at each corner, so the windows move with the block's tree.

.. list-table:: Budgets in the block's constraints, from the mean arrival at the port registers
   :header-rows: 1
   :widths: 24 18 18 20 20

   * - Ports
     - Modes
     - Clock
     - Input delay max / min
     - Output delay max / min
   * - taps and events
     - ``func_a``
     - ``clk_a``
     - 300 / 20 ps
     - 330 / 0 ps
   * - taps and events
     - ``func_b``
     - ``clk_b``
     - 40% / 1.4% (571.4 / 20.0 ps)
     - 45% / 0 (642.9 / 0 ps)
   * - ``axil_*``
     - ``func_a``, ``func_b``
     - ``ctl_clk``
     - 740 / 20 ps
     - 740 / 0 ps
   * - ``scan_*``
     - all
     - ``scan_clk``
     - 40% / 0.5% (1600 / 20 ps)
     - 40% / 0 (1600 / 0 ps)
   * - every other port
     - ``scan_shift``
     - ``scan_clk``
     - 40% / 0.5% (1600 / 20 ps)
     - 40% / 0 (1600 / 0 ps)

The block was signed off with every data input driven by ``BUFx4_ASAP7_75t_R`` and every
port loaded with 10 fF. The integration constraints repeat these conditions, except that
the clock pins have no driver because your tree drives them. The models take the slew
and load that your netlist gives.

The reset pins have no window. Inside the block every path from them into a register is
bounded at 740 ps with no hold check, and the ready outputs fall from them through one
gate with no clock on either side. Treat both pins as asynchronous at the neighbours as
well.

Resets
======

``core_rst_n`` and ``ctl_rst_n`` are active low and may assert at any time, with no
relation to any clock. Each is released through a two-flop synchronizer in its own
domain's clock, which lets the domain go on the second clock edge after the pin rises, so
you need not align the release. The registers reset synchronously from the synchronizer,
so the domain's clock must run while its reset is low.

Hold each reset low for at least the cycles below of its domain's clock. The core reset
also needs 8 ``ctl_clk`` cycles, so that the core-in-reset flag passes into ``ctl_clk``,
and the register reset 8 core cycles, so that the core sees the bridge's request fall.
The counts below cover these in both modes.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 24 24 16 16

   * - Reset
     - Domain clock
     - Held low for at least
     - Mode A
     - Mode B
   * - ``core_rst_n``
     - core clock (``clk_a`` or ``clk_b``)
     - 32 core clock cycles
     - 23.7 ns
     - 45.7 ns
   * - ``ctl_rst_n``
     - ``ctl_clk``
     - 8 ``ctl_clk`` cycles
     - 11.9 ns
     - 11.9 ns
   * - both together
     - core clock
     - 32 core clock cycles, counted on ``clk_b`` in mode B
     - 23.7 ns
     - 45.7 ns
   * - both at power-on
     - ``clk_b``
     - 32 ``clk_b`` cycles
     - 45.7 ns
     - 45.7 ns

At power-on, assert both resets together with ``clk_b`` running, and hold them for 32
``clk_b`` cycles. A reset of both domains returns CLK_SEL to ``clk_a``, and in mode B the
core clock switches during the reset.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - What it does
     - What it keeps
   * - ``core_rst_n``
     - Clears the core pipeline, the core settings, the counters, the record numbers and
       the timebase, then clears the tables. ``n3_tready`` and ``n6_tready`` fall at once
       and stay low until every slice has cleared its table, about 260 core clock cycles
       after the pin rises. ``evt_tvalid`` falls at the first core clock edge. Core
       register accesses wait, and one already under way may end with SLVERR.
     - CLK_SEL, the other ``ctl_clk`` registers and the core clock's source. Accesses to
       ID, CLK_SEL and CLK_STATUS go on.
   * - ``ctl_rst_n``
     - Returns the bridge to idle and clears the ``ctl_clk`` registers other than CLK_SEL.
       ``axil_awready``, ``axil_wready`` and ``axil_arready`` fall at once and rise again
       at the second ``ctl_clk`` edge after the pin rises. ``axil_bvalid`` and
       ``axil_rvalid`` fall at the first ``ctl_clk`` edge, and an outstanding access is
       dropped and may or may not have taken effect.
     - CLK_SEL, so the core clock does not move under traffic, and the whole core, which
       runs on.

The ports' behaviour at each reset is given in *duvetyn-spa interface*, section Resets at
the ports.

Rate switch
===========

Software moves the core clock between ``clk_a`` (mode A) and ``clk_b`` (mode B) without a
reset, and the tables keep their contents. The chip takes part in the first and the
seventh step. Registers are at the byte addresses given.

.. list-table:: Rate switch
   :header-rows: 1
   :widths: 6 30 64

   * - Step
     - Register
     - Action
   * - 1
     - none
     - Stop the records at both taps after a whole record. A first beat that waits for its
       second counts as a record in flight.
   * - 2
     - CTRL (0x010), bit 1 quiesce
     - Set quiesce and keep bit 0 (scan_enable) and bit 2 (dir_check) as they are. The
       scanners stop. Keep taking events.
   * - 3
     - STATUS (0x014), bit 0 idle
     - Poll until idle reads 1. No record, event or scan is then left in the block.
   * - 4
     - CLK_SEL (0x004), bit 0
     - Write 0 for ``clk_a`` or 1 for ``clk_b``.
   * - 5
     - CLK_STATUS (0x008), bits 2 to 0
     - Poll until only the new side runs, 0x1 for ``clk_a`` or 0x2 for ``clk_b``.
   * - 6
     - TIME_STEP (0x01C), bits 23 to 0
     - Write the step of the new core clock. With 1 ns timestamps that is 48545 in mode A
       and 93622 in mode B. When you switch to ``clk_a``, write TIME_STEP before CLK_SEL
       (step 4).
   * - 7
     - none
     - Move the taps' front end and the exporter to the new clock and confirm that they
       run on it.
   * - 8
     - CTRL (0x010), bit 1 quiesce
     - Clear quiesce and let the taps send again.

The core clock pauses for a few cycles of each clock while the switch changes sides. A
core register access made in that time waits until the core clock runs again, and an
access to ID, CLK_SEL or CLK_STATUS is served at once. *duvetyn-spa specification*,
section Timebase and timeout scanner, derives TIME_STEP for other timestamp units.

Power
=====

The block has one supply, VDD and VSS. Its supply pins are the M7 straps, 28 of VDD and
29 of VSS, which run from the south to the north edge (route 10). You connect the chip's
grid to them from M8.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 16 28 56

   * - Layer
     - Width and pitch (um)
     - Use
   * - M1, M2
     - 0.018, on the rows
     - rails of the standard cells
   * - M5
     - 0.12 at 5.4
     - straps over the core, also dropped onto the SRAMs' M4 supply pins
   * - M6
     - 0.288 at 21.6
     - sparse straps, because M6 alone carries the signals across the SRAM columns
   * - M7
     - 0.544 at 10.8
     - straps that carry the block's supply pins

One copy draws 210.5 mW on the simulated workload at the mode A period (sign-off 11), so
the four copies draw 842 mW, about 0.30 A per copy at the nominal 0.70 V.

The static IR drop may take 3% of the supply on each rail, from the chip's supply to the
cells. Fed ideally at its M7 pins, the block drops 2.37% on VDD and 2.68% on VSS (sign-off
11, read against 0.70 V as 16.6 mV and 18.8 mV). The worst VDD drop lies at a cell beside
slice 2's west column, at the gap between its SRAMs (x 187.3, y 88.3 um), and the worst VSS
drop at a clock tree buffer at the foot of the same column (x 188.0, y 10.8 um). The chip's
grid must therefore hold its own drop to each copy's M7 pins within 0.63% of the supply on
VDD and 0.32% on VSS: 4.4 mV and 2.2 mV at 0.70 V, and 4.0 mV and 2.0 mV at the slow corner's
0.63 V, where these shares are smallest. Release 1.0 (route 8) left only 0.17% on VSS.

Modes
=====

The block is signed off in three modes, each with its own constraints, and each mode
holds some inputs and pins constant by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Mode
     - Core clock
     - Held by case analysis
   * - ``func_a``
     - ``clk_a``
     - ``scan_mode``, ``scan_en`` and ``scan_in`` at 0, and the enable of the ``clk_b``
       side gate (``u_clock_mux.u_gate_b/ENA``) at 0
   * - ``func_b``
     - ``clk_b``
     - ``scan_mode``, ``scan_en`` and ``scan_in`` at 0, and the enable of the ``clk_a``
       side gate (``u_clock_mux.u_gate_a/ENA``) at 0
   * - ``scan_shift``
     - ``scan_clk``
     - ``scan_mode`` and ``scan_en`` at 1

The integration constraints keep the case analysis on the ports. The case analysis on
the switch's gates and the bounds on its synchronizers are inside the models.

With ``scan_en`` low, ``scan_in`` reaches only the scan inputs of the chains' first flops,
which the flops then ignore. The timer checks setup at those pins whatever ``scan_en``
holds, so ``scan_in`` is held constant in the functional modes in place of a false path.

Every mode bounds the paths into the clock switch's synchronizers and out of its side
enables at 740 ps instead of timing them, and leaves their hold to the synchronizers. In
``func_b`` the paths between ``ctl_clk`` and ``clk_b`` are bounded at 740 ps in both
directions in the same way, because only the bridge's request and acknowledge cross
through synchronizers while the address, data and response stay still. The integration
constraints of ``func_b`` carry these two bounds between the clocks.

Scan
====

Scan is added by the layout flow. The floorplan step swaps the flops for scan flops, and
placement stitches them by location after global placement. The core is cut into sixteen
strips of equal flop count from west to east, and each chain runs south through the west
half of its strip and back north through the east half, in bands of four rows.

- The sixteen chains hold 1,463 or 1,464 flops each, 23,416 in all (route 10). All run on
  ``scan_clk`` in one domain, so no lockup latches are needed. A full load takes 1,464
  cycles of 4 ns, or 5.9 us.
- ``scan_out[i]`` is driven by an AND of ``scan_mode`` and the end of chain i, placed next
  to its pin. It is 0 outside scan mode.
- ``scan_en`` reaches each chain through a buffer of its own at the chain's middle.
- The synchronizer stages, the reset synchronizers and the flops of the clock switch stay
  out of the chains, and no chain ends on one of them. They are 26 flops (route 10).
- The SRAMs have no test access of their own.

The tester changes ``scan_mode`` only while every clock is stopped. In scan mode both test
muxes pass ``scan_clk``, so the ``ctl_clk`` registers shift with the core. The reset
synchronizers are not in the chains, so keep both reset pins high during test, or the
registers behind them are held in reset during capture.

Hand-off views
==============

``make views`` writes the views below from the routed design into ``build/views``, and
``make views-update`` copies those kept in the repository into ``views/``. Netlists, GDS
and parasitics are never kept in the repository, and you receive them with the release.

.. list-table:: Views
   :header-rows: 1
   :widths: 34 48 18

   * - File
     - Content
     - In the repository
   * - ``duvetyn_spa.lef``
     - abstract with the outline, the signal pins on M4 and M5, the supply pins on M7,
       and obstructions over the whole die on M1 to M7 and the implant layers, with each
       pin opened by one track pitch all round
     - yes
   * - ``duvetyn_spa_<mode>_<corner>.lib``
     - timing model of the ports in one mode at one corner, nine in all for ``func_a``,
       ``func_b`` and ``scan_shift`` at SS, TT and FF
     - yes
   * - ``duvetyn_spa_<mode>_<corner>.sdc``
     - integration constraints of the same mode and corner, with the clocks at the
       block's pins, their uncertainty, the exceptions between clocks, the case analysis
       on ports, the port budgets, loads and drivers
     - yes
   * - ``duvetyn_spa_pins.csv``
     - every signal pin with its direction, edge, layer, position and rank
     - yes
   * - ``duvetyn_spa.gds``
     - the layout merged with the kit's cells. The SRAMs stand as empty cells named
       ``fakeram_256x128``, to be filled with their own layout at the chip
     - no
   * - ``duvetyn_spa.v``, ``duvetyn_spa_pg.v``
     - the routed netlist without fillers, and with supply pins and every cell for layout
       versus schematic
     - no
   * - ``duvetyn_spa_<corner>.spef``
     - parasitics at SS, TT and FF. The kit has one set of extraction rules, so the three
       are one extraction
     - no

Each model is written in a session of its own that reads only its corner's cell
libraries and the SRAM's view, under its mode's constraints with the parasitics of the
routed block. The
constraints' ``set_driving_cell`` lines are taken out first, because a driver on the
clock pins would be counted into every arc and your own driver would then come on top of
it. The arcs therefore start at the pins, and the integration constraints hand the
drivers on for the data inputs only. The timing groups with an ``sdf_cond`` hold the
early delays and the others the late ones. The clock pins carry the block's tree as
clock tree paths, and the reset pins get plain setup arcs, which a top without a budget
on them leaves untimed. The views kept in the repository were written from route 13, and
sign-off's rebuilt check proves them equal to what ``make views`` builds (sign-off 11).

To time the block at the top, you link the model of the mode and corner that you time,
one corner per session, and time with propagated clocks. The models hold the block's own
tree, and with ideal clocks the timer would shift every arc by it. For example, for
``func_a`` at SS, after the kit's SS libraries:

.. code-block:: tcl

   read_liberty duvetyn_spa_func_a_ss.lib
   read_verilog chip_top.v
   link_design chip_top
   read_spef chip_top.spef
   read_sdc chip_top_func_a.sdc
   set_propagated_clock [all_clocks]

Your timer then checks every path into and out of the four copies against the model's
arcs, and the windows under Port budgets tell you beforehand what those arcs will ask
for. The integration constraints apply as they are to a top that wraps one copy with the
block's ports as its own, which is how the project checks the views (``make
check-views``). At the chip they give the budgets of the paths to each copy in your own
constraints. Paths inside the block are not in the model, so the alignment of ``ctl_clk``
to ``clk_a`` (see Clocks) is not checked at the top.

Estimates from the SRAM's view
==============================

The kit gives the SRAM one Liberty view, at the typical corner. The routed timing and the
models read that view at SS, TT and FF, and the constraints derate its delays by 10%
early and late at every corner, twice the 5% of the standard cells. Every figure that
rests on the SRAM's timing is therefore an estimate.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Why it is an estimate
   * - setup slack of mode A at TT and FF, +129.6 ps and +172.8 ps (route 13)
     - the worst paths there start at an SRAM read, whose clock to output is the
       typical view's figure derated by 10%
   * - hold at the SRAMs' inputs
     - the SRAMs need an estimated 50 ps of hold at every corner
   * - the static IR drop
     - it assumes 4 mW in each SRAM

The port windows and the models' port arcs start or end at registers and rest on the
standard cells' views only.

Known limits
============

- The shortest phase at the clock switch output is 370.30 ps at SS, 370.16 ps at TT and
  370.25 ps at FF in the transistor-level simulation of the routed switch path (route 13),
  against the 370 ps that ``clk_a`` needs, so the switch leaves 0.16 to 0.30 ps to the
  chip's clock. The simulation takes ``clk_a`` and ``clk_b`` at the pins as ideal square
  waves of exactly 50% duty cycle with the slews that the constraints' driver gives (50.4
  ps rising and 41.6 ps falling for ``clk_a`` at SS). Any duty-cycle error of your clock at
  the pin, the unequal rise and fall delays of your last clock driver included, adds to
  the switch's own, as do supply drop and coupling, which the simulation leaves out. The
  clock report reads the same path from the Liberty tables at 370.18, 370.20 and 370.20
  ps. *duvetyn-spa specification*, section Clocks, explains the figure.
- In ``scan_shift`` hold meets by 22.6 ps at SS and 7.6 ps at FF with the
  ``BUFx4_ASAP7_75t_R`` driver of the constraints (route 13). Timed with no driver at the
  pins, as the views are written, hold in ``scan_shift`` misses by 4.4 ps at SS, 6.9 ps
  at TT and 4.7 ps at FF, on the register port's data inputs into the bridge's
  ``w_data`` and ``aw_address`` registers (route 13, ``make views``), and the functional
  modes meet by 3.9 ps at TT and 4.2 ps at FF. Route 12 met by 2.1 ps at FF and route 11
  missed by up to 1.9 ps there, so the margin follows the placement. The trim stage keeps every hold buffer on the input paths for this reason
  (*duvetyn-spa specification*, section Floorplan). On route 6 the register-port inputs
  missed by 10.1 ps at SS that way. Time ``scan_shift`` with your real drivers.
- Only SLICES = 4 is laid out.
- The block samples one segment per round trip of each flow and direction. Some
  retransmission cases give a transit or RTT that does not describe one copy of one
  segment. They are listed in *duvetyn-spa specification*, section Known weaknesses of the
  measurement.
