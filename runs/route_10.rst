=============================================================
route 10: the register port beside the bridge, a narrower gap
=============================================================

Route 8 ends global routing with 6 gcell edges one track over the capacity
that the layer adjustments leave (4 after the repairs). Route 10 looked for
the cause on route 8's clock tree database, tried seven placements built
from it, and takes the one that ended global routing with the fewest edges
and the most setup margin. None ended with no edge over, so the route
stage keeps its allowance of two tracks.

Where the demand comes from
===========================

On route 8, five of the six edges lie in the strip above the middle double
column (x 163.6 to 169.9 um, y 179 to 194 um) and one over slice 2's west
column near its lower pin edge. The nets through the strip edges are the
slices' event and loss queues and the composer's staging registers, which
placement spreads along the strip, repair buffers on long nets between the
channels, clock leaves, and the register port's outputs
(``axil_rdata`` and the readies). Those outputs stood east of the clocks, at
x 164.8 to 180.2 um, while the bridge that drives them sits in the strip's
west half (x 60 to 140 um), so each of the 41 nets ran about 60 to 100 um
along the strip to its pin, through the crowded edges.

The route guides across a vertical line at x = 160 um, over slice 1's east
column, show where the horizontal routes go. Guides are wider than the
routes, so the counts below exceed the routes, but they compare the rows:

.. list-table:: Guides across x = 160 um on route 8, per gcell row (0.57 um)
   :header-rows: 1

   * - Rows
     - M2
     - M4
     - M6
   * - strip above the columns (34 rows)
     - 15.6
     - 13.7
     - 10.3
   * - over the upper SRAM (147 rows)
     - 0.0
     - 0.0
     - 3.7
   * - over the lower SRAM (147 rows)
     - 0.0
     - 0.0
     - 3.7

M6 over the columns has 8 tracks per row after the reserve and carries
fewer than half of them, while the strip, which also holds cells, is full
on every horizontal layer. The router ends after 26 rounds in every run,
whether it is allowed 50, 100 or 200, once each edge still over lies within
its physical tracks and eats only into the reserve, and by then it has not
moved the last routes from the strip onto the free M6 tracks below.

Global routes of route 8's tree database, with one thing changed and no new
placement, each judged by the edges over at global route:

.. list-table:: Probes on route 8's clock tree database
   :header-rows: 1

   * - Change
     - Edges over
   * - none
     - 6
   * - the power vias between the M2 rails and the M5 straps taken out
     - 2
   * - the M7 straps taken out
     - 6, the same edges
   * - the clock leaves' double spacing taken off
     - 11
   * - every clock net's double spacing taken off
     - 26
   * - 200 rounds allowed, or the router kept to the routing tracks on the
       upper layers
     - 6, after 26 rounds
   * - nets routed without their slack weights (probe of route 9)
     - 3

The via stacks between the rails and the M5 straps are the largest single
item: every 5.4 um the VDD and VSS straps stand side by side, and their
stacks put an M4 pad on every rail, which takes one or two M4 tracks of
about twelve in each gcell row of that column. The clock nets' double
spacing costs tracks too, but taking it off moved the routes elsewhere and
left more edges over.

Placements tried
================

Each run went from route 8's sources with the change below through
placement, the tree, global routing with repair, detailed routing and the
repair on the routed wires. Setup is under the flow's constraints at SS.

.. list-table:: Runs from route 8, judged at global route
   :header-rows: 1

   * - Run
     - Change
     - Setup placed / after the tree
     - Edges over at global route / after repair
     - Setup / hold after routed repair
     - Outcome
   * - route 8
     - none
     - -14.7 / -65.0 ps
     - 6 / 4
     - +11.2 / +6.6 ps
     - delivered until now
   * - route 10a
     - register port outputs west of its inputs, all west of the clocks
     - +27.3 / +14.0 ps
     - 41 / 32
     - +10.7 / +5.6 ps
     - not taken
   * - route 10b
     - power vias from the rails to M5 aligned to the M3 and M4 tracks
     - -14.2 / -56.6 ps
     - 8 / 9
     - +8.7 / +5.6 ps
     - not taken
   * - route 10c
     - M5 VDD and VSS straps half a pitch apart
     - -14.2 / -59.9 ps
     - 14 / 14
     - +9.1 / +6.8 ps
     - not taken
   * - route 10d
     - 10b and 10c
     - -12.3 / -51.9 ps
     - 5 / 5
     - +14.6 / +6.0 ps
     - not taken
   * - route 10e
     - gap between a column's SRAMs 2.16 um instead of 4.32 um
     - +6.2 / -7.0 ps
     - 41 / 34
     - -4.7 / +5.0 ps
     - not taken
   * - route 10
     - 10a and 10e
     - +15.2 / +13.5 ps
     - 3 / 3
     - +10.5 / +5.6 ps
     - taken
   * - route 10g
     - route 10 with 10b and 10c
     - +23.9 / +17.2 ps
     - 15 / 16
     - +14.8 / +5.2 ps
     - not taken

Moving the register port west took the 41 output nets out of the strip over
the middle columns, and placement ended 42 ps and the tree 79 ps better
than on route 8. On its own it crowded the strip at x 152.8, 212.6 and
223.4 um instead. Narrowing the gap moves
2.16 um from the gap to the strip, which grows from 16.41 to 18.57 um; the
gap's horizontal tracks across the columns go with it. On its own it drew
the crowding to the tops of slice 2's and slice 3's columns. Together they ended with
3 edges, each one track over, all at the pin edges of the middle double
column near its foot: at x 151.1 um (slice 1's east column) in the rows
under the column and 11.6 um above its foot, and at x 184.1 um (slice 2's
west column) in the rows under it. None is left in the strip.

The power via changes did not help on their own or with route 10: any
change of the grid moves the placement, and the edges moved with it. Two
edges that recur at x 212.6 um and near 164 um on most placements stand
beside an M5 strap pair.

Route 10's checks
=================

Built from a clean clone at commit 91af646 by ``make signoff``, route 10
gave the same placement, tree, routes and timing as the working build, and
every project check passed. On the flow's reading, which is sign-off's:

.. code-block:: text

   route: global route has 3 gcell edges over capacity, by at most 1 tracks
   route: after repair, 3 gcell edges over capacity, by at most 1 tracks
   eco: after the ECO, setup worst slack 21.8 ps, hold 6.2 ps
   timing: func_a ss setup 21.3 ps, hold 19.6 ps
   timing: func_b ss setup 70.3 ps, hold 19.6 ps
   timing: scan_shift ss setup 139.9 ps, hold 19.6 ps
   timing: func_a ff setup 175.3 ps, hold 6.2 ps
   clock: func_a ss latency   366.18 ps, limit 380.00 ps, met
   clock: func_a ss skew       24.29 ps, limit 60.00 ps, met
   switch sim: ss shortest high 370.385 ps, low 370.321 ps, limit 370 ps, PASS, clock report 370.21 ps
   switch sim: tt shortest high 370.498 ps, low 370.166 ps, limit 370 ps, PASS, clock report 370.21 ps
   switch sim: ff shortest high 370.421 ps, low 370.244 ps, limit 370 ps, PASS, clock report 370.20 ps
   check_cells: pass  SLVT share 13.3% (limit 35%)
   cell count: change since synthesis                         +19740

.. list-table:: Route 10 against route 8
   :header-rows: 1

   * - Figure
     - route 8
     - route 10
   * - Edges over at global route / after repair
     - 6 / 4
     - 3 / 3
   * - Setup, func_a / func_b / scan_shift at SS
     - 6.5 / 48.2 / 191.6 ps
     - 21.3 / 70.3 / 139.9 ps
   * - Hold at FF / TT / SS, every mode
     - 6.5 / 11.5 / 18.4 ps
     - 6.2 / 12.1 / 19.6 ps
   * - Insertion from clk_a / clk_b at SS, skew at SS
     - 366.4 / 360.2 ps, 28.2 ps
     - 366.2 / 359.8 ps, 24.3 ps
   * - Shorter switch-output phase, SS / TT / FF
     - 370.30 / 370.15 / 370.23 ps
     - 370.32 / 370.17 / 370.24 ps
   * - Logic cells, added since synthesis, SLVT share
     - 116,844, +19,719, 13.8%
     - 116,865, +19,740, 13.3%
   * - Hand-off models against the block, worst at inputs / outputs
     - 5.8 / 30.2 ps
     - 6.6 / 28.1 ps

The worst setup path in ``func_a`` at SS is now an SRAM read, from slice
1's way-0 SRAM to the slice's age compare, and rests on the SRAM's typical
view derated by 10%, so it is an estimate. Route 8's worst path, from
``n6_tvalid`` through its port buffer, is no longer the worst.

The switch-path simulation first ran past its 2,400 s allowance on route
10: at FF it had reached 3.6 ns of the 20.1 ns run. Two causes were found
and mended in the simulation's own scripts. The deck writer took a
coupling from the clock select net to the ``axil_rdata[25]`` port, whose
wire now runs beside it, as a node of the deck, and the node floated; a
port outside the deck now goes to ground like any other net outside it.
With that mended, the KLU solver still took 10 Newton iterations per time
point against route 8's 2.8, so the decks are now solved with Sparse 1.3,
which took the first 650 ps of route 10's SS deck from 8,052 iterations
and 44 s to 2,102 iterations and 12 s. On route 8's decks Sparse
1.3 gives 370.302, 370.150 and 370.230 ps, against 370.302, 370.150 and
370.229 ps with KLU (``runs/route_7.rst``). Route 10's corners took 934 to
1,595 s in the clean-clone build, so the allowance is now an hour. ``make switch-sim-bad`` still refuses the weak test-mux
output at every corner on route 10.

What remains
============

Global routing ends with edges one or two tracks over on every placement
tried, 3 to 41 of them, each within its physical tracks. The route stage
keeps its allowance of two tracks, and detailed routing closes every edge
with no violation.
