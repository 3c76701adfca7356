=========================================================
route 7: lifted SRAM columns, switch sized on simulation
=========================================================

Route 7 lifts the SRAM columns off the core's south edge, sizes the clock
switch from stage delays read in the transistor-level simulation, gives the
SRAMs' clock taps strong buffers, and buffers ``scan_mode`` at the switch.
Its first two forms, with a weaker SRAM clock tap, are called route 7a and
7b below. Route 7 is the design of sign-off 6, which failed because
placement's setup repair had taken ``n6_tvalid``'s port buffer out (see
``runs/signoff.rst`` and ``runs/route_8.rst``). Its figures below are those
of the clean-clone build at commit 800ff68, which gave the same DEF, byte
for byte, as the working build.

Global route
============

Route 6 let 50 gcell edges over capacity through to detailed routing. They
lay in the margin under the SRAM columns and at the pin edges in the gap
between a column's SRAMs, where the pins have no room to escape. The
columns stood flush with the core's south edge, so the pins at the bottom
SRAM's lower end had only the rows beside them. Three ways of giving them
room were taken to global route:

.. list-table:: Attempts at a clean global route, on the fixed outline
   :header-rows: 1

   * - Run
     - Change
     - Edges over at global route
     - Outcome
   * - g1
     - columns 1.08 um (one row) above the south edge
     - not reached
     - SRAM pins off the routing tracks, detailed-router pin access
       failed; not taken
   * - g2
     - columns 2.16 um (two rows) above the south edge
     - 8
     - routed, +13.0 ps after routed repair
   * - g3
     - columns 2.16 um up, gap between a column's SRAMs 2.16 um wider
     - 25
     - routed, -13.0 ps after routed repair; not taken
   * - route 7
     - as g2, with the clock changes below
     - 4, each by one track
     - routed, +11.2 ps after routed repair, 0 violations

The lift puts two rows between the core's south edge and the lower SRAMs,
which now start at y = 4.32 um (layout check "SRAMs in columns above the
south edge"), so that the router leaves the lower pins downwards as well as
sideways. The strip above the columns shrinks from 18.57 to 16.41 um. A lift
of one row put the SRAM pins off the routing tracks. Widening the gap drew
more logic into it and made the overflow worse.

.. code-block:: text

   route: global route has 4 gcell edges over capacity, by at most 1 tracks
   route: after repair, 4 gcell edges over capacity, by at most 1 tracks
   route: after routed repair, setup worst slack 11.2 ps, hold 6.6 ps
   route: 0 violations after detailed routing

The four edges that remain are horizontal, each one track over, and lie
along SRAM columns (route congestion report): at the pin edges of slice 1's
east column (x 151.1, y 11.4 um) and slice 2's west column (x 184.1, y 27.4
um), near the lower ends of their SRAMs, over the top of slice 2's east
column (x 212.6, y 171.0 um), where M6 alone crosses, and just above the
top of slice 3's west column by its pin edge (x 240.0, y 178.4 um). Global
route is therefore not free of overflow, and the route stage still lets edges of one
or two tracks through to detailed routing, which closed them with no
violation. The congestion picture is ``runs/congestion.png``.

Clock switch
============

Route 6 read the switch output's shorter phase at 368.92 ps at SS and
369.69 ps at TT in the transistor-level simulation, although the Liberty
tables put it at 370.24 and 370.26 ps. The tables err by more than the
0.37 ps margin in both directions, so the switch was sized from the stage
delays that the simulation reads (``make switch-sim`` prints each stage's
rise and fall). On route 6's decks, the clk_a pin buffer (BUFx6f SL) fell
1.21 ps later than it rose at SS, and the side gate added 0.3 to 0.7 ps
more. Each candidate was simulated on route 6's extracted switch path with
one or two cells swapped (shortest phase in ps, SS / TT / FF):

.. list-table:: Sizing cases on route 6's switch path
   :header-rows: 1

   * - Case
     - Shortest phase
     - Outcome
   * - pin buffers BUFx6f RVT
     - 370.19 / 370.26 / 369.999
     - FF missed
   * - pin buffers BUFx6f LVT
     - 369.60 / 370.01 / 370.24
     - SS missed
   * - pin buffers BUFx12f RVT
     - 370.05 / 370.28 / 369.97
     - FF missed
   * - pin buffers BUFx4f RVT
     - 370.26 / 370.25 / 370.02
     - met, 0.02 ps at FF
   * - pin buffers BUFx6f RVT, clk_a side gate ICGx4DC LVT
     - 370.31 / 370.17 / 370.25
     - met, taken
   * - the same, side gate ICGx2p67DC SLVT
     - 370.17 / 370.02 / 370.13
     - met, less margin
   * - clk_a pin buffer BUFx6f LVT, clk_b RVT, side gate ICGx5p33DC RVT
     - TT 369.995
     - TT missed
   * - pin buffers BUFx6f LVT, both side gates ICGx2 LVT
     - 370.02 / 370.29 / 370.05
     - met, less margin
   * - other mixes of LVT pin buffers with ICGx2 RVT or a NAND2x1 RVT in
       the test mux
     - under 370 at two or three corners
     - missed

The layout script now places BUFx6f RVT cells on ``clk_a`` and ``clk_b``
(``scan_clk`` keeps its SLVT buffer), and an ICGx4DC LVT as the clk_a side
gate, moved to the switch group's second row. The RVT pin buffers cost
about 17 ps of insertion delay at SS against the SLVT ones (37 against
20 ps), which the insertion limit of 380 ps leaves room for. The simulated
stages of route 7 at SS cancel to +0.05 ps on the clk_a side and +0.10 ps
on the clk_b side:

.. code-block:: text

   switch sim: ss clk_a stage clk_a_buffer1 (BUFx6f_ASAP7_75t_R) A to Y: rise 40.318 ps, fall 40.021 ps, high time -0.297 ps
   switch sim: ss clk_a stage u_clock_mux.u_gate_a (ICGx4DC_ASAP7_75t_L) CLK to GCLK: rise 18.237 ps, fall 17.966 ps, high time -0.271 ps
   switch sim: ss clk_a stage u_clock_mux.u_combine (NOR2x1p5_ASAP7_75t_SL) A to Y: rise 8.028 ps, fall 7.489 ps, high time +0.539 ps
   switch sim: ss clk_a stage u_clock_mux.u_combine_inv (INVx1_ASAP7_75t_SL) A to Y: rise 7.930 ps, fall 7.314 ps, high time -0.616 ps
   switch sim: ss clk_a stage u_clock_mux.u_core_function (NAND2x1_ASAP7_75t_SL) A to Y: rise 13.829 ps, fall 9.604 ps, high time +4.225 ps
   switch sim: ss clk_a stage u_clock_mux.u_core_out (NAND2x1p5_ASAP7_75t_SL) A to Y: rise 14.131 ps, fall 10.585 ps, high time -3.546 ps
   switch sim: ss clk_a pin to tree input in all: high time +0.052 ps
   switch sim: ss shortest high 370.405 ps, low 370.302 ps, limit 370 ps, PASS, clock report 370.20 ps
   switch sim: tt shortest high 370.512 ps, low 370.150 ps, limit 370 ps, PASS, clock report 370.21 ps
   switch sim: ff shortest high 370.432 ps, low 370.229 ps, limit 370 ps, PASS, clock report 370.20 ps

Route 7a, with the same switch on its own first tree, simulated 370.35,
370.16 and 370.22 ps, so the sizing held across two placements. The
clock report's tables read 370.20, 370.21 and 370.20 ps; it no longer
judges the pulse, and measures its distortion from the pin buffer's input,
since the driving cell of the constraints splits rise and fall by 2.15 ps
at SS by itself (0.67 at TT, 0.40 at FF), which an integrator's own clock
driver replaces.

.. list-table:: The tables against the simulation, route 6 (distortion in ps, SS / TT / FF)
   :header-rows: 1

   * - Path
     - Tables
     - Simulation
   * - clk_a pin to switch output
     - +2.01 / +0.77 / +0.19
     - +1.43 / +0.65 / +0.05
   * - clk_b pin to switch output
     - +3.11 / +1.79 / +1.18
     - +1.30 / +0.77 / +0.30
   * - clk_b pin buffer BUFx6f SLVT alone, SS
     - +2.37
     - +1.21

Insertion delay
===============

Route 7a read 382.78 ps of insertion from clk_a at SS, over the 380 ps
limit. Its latest sink was a port-delay register of the crossbar
(``u_crossbar.front_ready[1]``), which the tree step had delayed by 20.7 ps
to meet its port budget. Route 7b capped that delay at what the limit
allows (the latency plus 20 ps held 15 ps under the limit), and still read
382.78 ps, now at slice 3's way-2 SRAM, whose clock tap the tree had made a
BUFx4 with 56 ps of delay and a 74 ps slew. Route 7 gives every SRAM's clock
tap a BUFx12f SLVT, and reads 366.32 ps at SS (280.28 at TT, 235.04 at FF),
skew 28.15, 25.91 and 27.66 ps.

Hold in scan shift
==================

Route 6's scan-shift hold at FF was 4.3 ps on sign-off's reading. Its
capture clock passed the test mux, whose ``scan_mode`` input came over a
long net with a 23.55 ps slew where the other corners read 8.10 ps, and
that slew added about 6 ps of pessimism to the port paths. Route 7 drives
the test mux's ``scan_mode`` pins from a BUFx4f SLVT placed in the switch
group. With it, the scan-shift ECO's margin goes back to 5 ps, and the
worst hold in any mode is 6.5 ps at FF.

Timing
======

.. list-table:: Routed timing of route 7, read as sign-off reads it (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func_a
     - 19.1
     - 105.8
     - 153.6
     - 18.4
     - 11.5
     - 6.5
   * - func_b
     - 50.4
     - 249.4
     - 353.5
     - 18.4
     - 11.5
     - 6.5
   * - scan_shift
     - 192.9
     - 328.5
     - 398.9
     - 18.4
     - 11.5
     - 6.5

The worst setup path in func_a at SS runs from slice 0's way-0 SRAM to the
slice's age compare (``read_stale_age[0]``): the SRAM's clock-to-output,
taken from its typical view and derated, then the compare's gates. It is
therefore an estimate. Setup read -14.7 ps after placement and -65.0 ps
after the tree, under the flow's constraints, and the repairs at global
route, on the routed wires and in the ECO took it to +15.5 ps on the flow's
reading.

Cells that the flow adds
========================

.. code-block:: text

   cell count: from synthesis                                  95113
   cell count: tap and end cells                                9266
   cell count: port buffers                                     1376
   cell count: clock switch buffers                                4
   cell count: scan enable tree and scan-out gates                20
   cell count: clock tree                                       1120
   cell count: slew and load repair                              847
   cell count: setup repair                                    16136
   cell count: hold repair                                      2214
   cell count: tie cells                                          13
   cell count: synthesized cells removed by repair             -2012
   cell count: logic cells (fill, taps and SRAMs left out)    116843
   cell count: change since synthesis                         +19718

The clock switch buffers are the three clock pin buffers and the
``scan_mode`` buffer. As in route 6, no added cell was shown to serve no
timing or electrical need, and none was removed: that would take each
added buffer's slack and slew read without it on the routed design, which
was not done.

Against route 6
===============

.. list-table::
   :header-rows: 1

   * - Figure
     - route 6
     - route 7
   * - Placed setup, flow constraints
     - +20.3 ps
     - -14.7 ps
   * - Setup after the tree
     - -1.9 ps
     - -65.0 ps
   * - Edges over capacity at global route
     - 50 (at most 2 tracks)
     - 4 (1 track)
   * - Setup in func_a at SS, sign-off reading
     - +0.4 ps
     - +19.1 ps
   * - Worst hold, sign-off reading
     - +4.3 ps (scan_shift FF)
     - +6.5 ps (FF)
   * - Router violations
     - 0
     - 0
   * - Logic cells
     - 118,510
     - 116,843
   * - Insertion delay from clk_a, SS
     - 331.9 ps
     - 366.3 ps
   * - Skew, SS / TT / FF
     - 28.7 / 23.0 / 21.5 ps
     - 28.2 / 25.9 / 27.7 ps
   * - Shorter switch-output phase, simulated, SS / TT / FF
     - 368.92 / 369.69 / 370.29 ps
     - 370.30 / 370.15 / 370.23 ps
