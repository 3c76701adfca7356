=======================
duvetyn-spa integration
=======================

duvetyn-spa is one flat hard block in ASAP7, top module ``duvetyn_spa``, with 16 SRAMs of
the kit's ``fakeram_256x128``. It pairs the records of two 512-bit taps, N3 and N6, and
sends one 256-bit event for each record on its event port. This document tells you, as the
chip team, what the block needs from the chip, where its pins are, how it is timed in each
mode, how it is tested and which views you will receive. The block's function is given in
*duvetyn-spa specification* and its ports, formats and registers in *duvetyn-spa
interface*.

The figures below come from the routed design of run "route 5".

Outline
=======

The die is 312.34 x 195.21 um, an aspect of 1.600:1, around a core of 308.02 x 190.89 um
with a margin of 2.16 um on each side. This outline is frozen with the RTL. *duvetyn-spa specification*,
section Floorplan, derives the outline and shows how the SRAMs stand inside it. The block
routes signals on M1 to M7 and clocks on M4 to M7. M8 and above are free for the chip.

Clocks
======

The block needs four clocks. Their sources and periods are given in *duvetyn-spa
specification*, section Clocks. The chip must meet these conditions:

- ``ctl_clk`` comes from the same PLL as ``clk_a``, at half its rate with rising edges
  aligned. In mode A the register bridge is timed as a synchronous path between the two.
- ``clk_b`` may have any phase to ``clk_a`` and ``ctl_clk``.
- ``clk_a`` and ``clk_b`` both run whenever the clock switch may move, which is during a
  rate switch and during a reset of both domains in mode B. A side of the switch lets go
  only on its own clock edges.
- ``ctl_clk`` runs whenever you access the registers or reset the control domain.
- ``scan_clk`` comes from the tester and is used only in scan mode.

The block's constraints assume the clock uncertainty below at its pins. The jitter and
skew that the chip delivers to the pins must fit in it.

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

The limit on the shortest phase at the switch output, given in *duvetyn-spa
specification*, section Clocks, leaves well under 1 ps to the block. It assumes a duty
cycle of 50% at the ``clk_a`` pin, and any duty-cycle error of ``clk_a`` at the pin adds to
the path's own.

Resets
======

``core_rst_n`` and ``ctl_rst_n`` are active low and may assert at any time, with no
relation to any clock. The block releases each one through a synchronizer in its own
clock, so you need not align the release. Hold each reset low for at least the lengths in
*duvetyn-spa specification*, section Resets. At power-on, assert both together. CLK_SEL
then returns to ``clk_a``.

The block's ready outputs fall from the reset pins through one gate with no clock on
either side. These paths are not timed. Treat the assertion of a reset as asynchronous at
the neighbours as well.

Rate switch
===========

The block moves its core clock between ``clk_a`` (mode A) and ``clk_b`` (mode B) under
software control, without a reset. The register steps are listed in *duvetyn-spa
interface*, section Rate switch. The chip takes part in two of them. Before the switch it
stops the records at both taps, and after it the taps' front end and the exporter must run
on the new clock before software lets the taps send again. The block's core clock pauses
for a few cycles of each clock while the switch changes sides.

Power
=====

The block has one supply, VDD and VSS. Its grid has the rails and straps below. The
block's supply pins are the M7 straps, which run north to south and reach the die's edge.
You connect the chip's grid to them from M8.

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

The block's static IR drop must stay within 3% on each rail, with 4 mW in each SRAM. In a
hierarchy the drops of the levels add, so the limit is shared between the block and the
chip's grid above it. Fed ideally over its M7 pins, the block drops 2.40% on VDD and 2.48%
on VSS (run "sign-off 4"), so its own share must be agreed with you before the chip's grid
is planned.

Pins
====

The pins stand on M4 on the west and east edges and on M5 on the north edge. The south
edge has none. The pin script (``flow/pins.tcl``) spaces each group on whole tracks of the
kit, and the spacings below follow from it. The exact positions come with the LEF
abstract.

.. list-table:: Pins on each edge
   :header-rows: 1
   :widths: 12 16 72

   * - Edge
     - Pins
     - Order
   * - west
     - 1,030 on M4
     - The N3 tap in the north half and the N6 tap in the south half, each centred in its
       half. Each tap runs from north to south as ``tvalid``, ``tlast``, ``tready`` and
       then ``tdata`` least significant bit first, 0.144 um (three tracks) apart.
   * - east
     - 259 on M4
     - ``evt_tvalid``, ``evt_tlast``, ``evt_tready`` and then ``evt_tdata`` least
       significant bit first, from north to south, centred on the edge, 0.672 um apart.
   * - north
     - 146 on M5
     - From west to east:

       - ``scan_mode``, ``scan_en`` and ``scan_in[0]`` to ``scan_in[15]``, starting at a
         tenth of the width, 0.96 um apart,
       - the AXI4-Lite inputs in name order, 0.384 um apart,
       - the clocks and resets at the middle of the edge, 1.92 um apart, in the order
         ``core_rst_n``, ``ctl_clk``, ``clk_a``, ``clk_b``, ``scan_clk``, ``ctl_rst_n``,
       - the AXI4-Lite outputs in name order, 0.384 um apart,
       - ``scan_out[0]`` to ``scan_out[15]``, ending at nine tenths of the width, 0.96 um
         apart.

Buses in name order run least significant bit first. The taps enter next to the front
ends in the west band, the event port leaves next to the composer in the east band, and
the clock pins stand above the clock switch in the strip north of the SRAMs.

Port budgets
============

Each port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF, clocks and resets
included. The delays are counted from the mean clock arrival at the block's port
registers, so the chip's budget must count the block's clock insertion delay, which the
block's Liberty view will give.

.. list-table:: Port budgets by mode
   :header-rows: 1
   :widths: 24 18 18 20 20

   * - Ports
     - Modes
     - Clock
     - Input delay max / min
     - Output delay max / min
   * - ``n3_*``, ``n6_*``, ``evt_*``
     - ``func_a``
     - ``clk_a``
     - 300 / 20 ps
     - 330 / 0 ps
   * - ``n3_*``, ``n6_*``, ``evt_*``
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

The reset pins are not timed against a clock. Every path from them into a register is
bounded at 740 ps, clock latency not counted, with no hold check, in every mode.

Modes
=====

The block is signed off in three modes, each with its own constraints in
``constraints/``. Each mode holds some inputs and pins constant by case analysis.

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

With ``scan_en`` low, ``scan_in`` reaches only the scan inputs of the chains' first flops,
which the flops then ignore. The timer checks setup at those pins whatever ``scan_en``
holds, so ``scan_in`` is held constant in the functional modes in place of a false path.

Every mode bounds the paths into the clock switch's synchronizers and out of its side
enables at 740 ps instead of timing them, and leaves their hold to the synchronizers. In
``func_b`` the paths between ``ctl_clk`` and ``clk_b`` are bounded at 740 ps in both
directions in the same way, because only the bridge's request and acknowledge cross
through synchronizers while the address, data and response stay still. The constraints
name the switch's cells by instance, so these names are fixed in the RTL and kept by
synthesis.

Layout uses a fourth set, ``constraints/flow.sdc``. It times mode A with ``scan_mode`` and
``scan_en`` left free, so that placement, the clock tree and repair see the shift paths,
and it keeps ``scan_clk`` logically apart from the functional clocks.

Scan
====

Scan is added by the layout flow. The floorplan step swaps the flops for scan flops, and
placement stitches them by location after global placement. The core is cut into sixteen
strips of equal flop count from west to east, and each chain runs south through the west
half of its strip and back north through the east half, in bands of four rows.

- The sixteen chains hold 1,463 to 1,464 flops each (run "route 5"). All run on
  ``scan_clk`` in one domain, so no lockup latches are needed. A full load takes 1,464
  cycles of 4 ns, or 5.9 us.
- ``scan_out[i]`` is driven by an AND of ``scan_mode`` and the end of chain i, placed next
  to its pin. It is 0 outside scan mode.
- ``scan_en`` reaches each chain through a buffer of its own at the chain's middle.
- The synchronizer stages, the reset synchronizers and the flops of the clock switch stay
  out of the chains, and no chain ends on one of them. They are 26 of the 23,566 registers
  of the synthesis.
- The SRAMs have no test access of their own.

The tester changes ``scan_mode`` only while every clock is stopped. In scan mode both test
muxes pass ``scan_clk``, so the ``ctl_clk`` registers shift with the core. The reset
synchronizers are not in the chains, so keep both reset pins high during test, or the
registers behind them are held in reset during capture.

The layout check (``make check-layout``) holds every placement to these rules. It checks
the chain count, the spread of the chain lengths, that each chain ends through its gate on
its ``scan_out`` pin, that no synchronizer is in a chain and that every scan enable hangs
on buffers without inversion.

Hand-off views
==============

You will receive the views below. The routed design of run "route 5" gives the GDS, the
netlist and the parasitics. The abstract and the timing models are not written yet.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - View
     - Content
     - State
   * - GDS
     - the block's layout, merged with the kit's cells (``make gds``). The SRAMs stand as
       empty cells named ``fakeram_256x128``, to be filled with their own layout at the chip
     - built
   * - LEF abstract
     - outline, pins, supply pins on M7 and blockages of M1 to M7
     - not built
   * - Liberty per corner
     - timing model of the ports in each mode at each sign-off corner
     - not built
   * - netlist
     - the routed netlist with scan, clock tree, port buffers and repair cells
       (``build/pnr/final.v``)
     - built
   * - SPEF
     - parasitics of the routed block (``make extract``), one file for every corner
     - built
   * - SDC per mode
     - constraints of ``func_a``, ``func_b`` and ``scan_shift`` for use at the chip level
     - not built

The mode constraints in ``constraints/`` are the block's own sign-off constraints. They
count port delays with a procedure of the sign-off setup, so the hand-off SDC will be written
out from them with the delays resolved. The synthesized netlist exists, but it has no scan
chains, clock tree or repair cells and is not a hand-off view. The SRAM's Liberty is a
typical view only, so the block's Liberty at the slow and fast corners will carry
estimates for every path through an SRAM.

Known limits
============

- Every figure that rests on the SRAM's timing is an estimate, because the kit gives a
  typical view only.
- The shortest phase at the clock switch output is 370.29 ps at SS, 370.23 ps at TT and
  369.78 ps at FF on the routed design (run "route 5"). At FF it is 0.22 ps under the
  370 ps that ``clk_a`` needs, because the switch output falls 0.59 ps early there. The
  figure moves with the placement by about 2 ps. *duvetyn-spa specification*, section
  Clocks, gives the figures.
- Insertion delay is 346 ps at SS from ``clk_a`` and 344 ps from ``clk_b``, and skew
  over the core's sinks is 32 ps (run "route 5").
- Only SLICES = 4 is laid out.
- The block samples one segment per round trip of each flow and direction. Some
  retransmission cases give a transit or RTT that does not describe one copy of one
  segment. They are listed in *duvetyn-spa specification*, section Known weaknesses of the
  measurement.
