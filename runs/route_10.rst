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

What remains
============

Global routing ends with edges one or two tracks over on every placement
tried, 3 to 41 of them, each within its physical tracks. The route stage
keeps its allowance of two tracks, and detailed routing closes every edge
with no violation.
