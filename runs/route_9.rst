==========================================
route 9: three placements for a clean route
==========================================

Route 8 ends global routing with horizontal gcell edges one track over the
capacity that the layer adjustments leave. Route 9 tried three changes at
placement, each from route 8's floorplan and power grid, and judged them at
global route. None was taken, and route 8 stays the delivered design.

Counting the edges
==================

The route stage counted an edge as over only where the congestion report's
usage passed its capacity figure. The report also lists edges whose usage
equals that figure and whose congestion is still one track, and the router's
own summary counts those too: it gave 6 edges on route 8 where the stage
printed

.. code-block:: text

   route: global route has 4 gcell edges over capacity, by at most 1 tracks

The stage now counts every entry by its congestion figure. On route 8 that
gives 6 edges at global route and 4 after the repairs on global routes,
each one track over. The records of route 2 to route 8 keep the earlier
count.

Where the edges lie
===================

Over an SRAM, M6 is the only horizontal layer, and a gcell of 0.57 um has
8 M6 tracks at the 10% reserve. The edges over capacity sit at the pin
edges of the middle double column (slice 1's east column and slice 2's west
column, x 151.1 and 184.1 um) in the lowest 30 um, over the top of slice
2's east column (x 212.6 um), and in the strip above the columns. About
1,500 nets cross the middle double column. At the lower pin edges most of
the crossing nets join cells in slice 1's channel to cells in slice 2's
channel, many of them through repair inverters, and some are slice cells
placed in the other slice's channel.

.. list-table:: Runs from route 8's floorplan, judged at global route
   :header-rows: 1

   * - Run
     - Change
     - Edges over at global route / after repair
     - Setup func_a SS after the ECO
     - Outcome
   * - route 8
     - none
     - 6 / 4
     - +6.5 ps
     - delivered
   * - route 9a
     - chains stitched within each section between the SRAM columns
     - 14 / 13
     - +0.3 ps
     - not taken
   * - route 9b
     - as 9a, with routability-driven global placement
     - 33 / 25
     - -14.9 ps
     - not taken
   * - route 9c
     - as 9a, with each slice's cells fenced to its own columns and channel
     - not reached
     - -852.5 ps at placement
     - stopped

Route 9a stitched the scan chains one section at a time (the west band, each
slice's channel, the east band) and passed from one section to the next in
the strip above the columns. On route 8's global placement, 141 scan links
crossed an SRAM column and none did after the change. The new placement
drew its edges over capacity to the same pin edges, 14 at global route, so
the scan links were not what filled them.

Route 9b let the placer swell cells where the global routes crowd. It moved
the crowding to the top of the middle double column and cost 21 ps of setup.

Route 9c fenced each slice's cells inside its own columns and channel and
left the shared units and repair buffers free. Placement ended 852.5 ps
short. Each slice's event and loss queues sit near the composer, which
spreads along the whole die, and the slices' front pipeline sits near the
crossbar in the west band. The run was stopped after placement.

Two global routes of route 8's clock tree database were also taken without
a layout run. With no reserve on M6, the edges over the columns closed and
17 edges went over in the strip above the columns instead. With nets routed
without their slack weights, 3 edges stayed over. Neither changes the cause.

What remains
============

Global routing is not free of overflow on any placement tried since route
7. The horizontal tracks over the middle double column and in the strip
above the columns are what the crossing buses need, on a die whose outline
was fixed at RTL freeze. The route stage keeps its allowance of two tracks,
and detailed routing closes the edges with no violation on route 8.
