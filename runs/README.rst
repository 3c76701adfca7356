====
Runs
====

Each row is one run of the flow at full size on the committed sources of its
day, at SS with 5% OCV, with ideal clocks up to placement. Slack is setup
slack in ps under the mode's own constraints. Overflow is the number of
global-route tracks over capacity in the congestion estimate taken at
placement (place 3 and 4 give only the number of crowded gcells), and for
the route runs the gcell edges over capacity at global route. Route 2 to
route 8 and route 10 to route 13 give extracted slack at SS after the ECO,
and hold at FF (from route 5 on: the worst in any mode). The slack of route
6, 7, 8 and 10 to 13 is read as sign-off reads it. Route 10a to 10g and
route 12a and 12b, which were not taken, give setup and hold under the
flow's own constraints after the repair on the routed wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS func_a
     - TNS func_a
     - WNS func_b
     - WNS scan_shift
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth 1
     - 94,964 cells
     - synthesis
     - -35 (estimate)
     -
     -
     -
     -
     -
     -
     - 36,395
     - `synth_1`_
   * - place 1
     - 94,964 cells
     - placement
     - -1,930.1
     - -28,829.0
     - -1,883.7
     - 137.3
     - not run
     - 617
     - not run
     - 40,009
     - `place_1`_
   * - place 2
     - 94,964 cells
     - placement
     - -16.1
     - -180.6
     - 64.5
     - 134.0
     - not run
     - 617
     - not run
     - 40,009
     - `place_1`_
   * - place 3
     - 94,721 cells
     - placement
     - -58.6
     - -1,014.6
     - 38.9
     - 123.4
     - not run
     - 724 gcells
     - not run
     - 39,900
     - `place_3`_
   * - place 4
     - 94,140 cells
     - placement
     - -36.3
     - -175.9
     - 81.8
     - 129.1
     - not run
     - 927 gcells
     - not run
     - 39,758
     - `place_3`_
   * - place 5
     - 98,476 cells
     - placement
     - 0.1
     - 0.0
     - 53.0
     - 165.0
     - not run
     - 3,160 (2,641 gcells)
     - not run
     - 40,428
     - `place_3`_
   * - route 1
     - 94,140 cells
     - clock tree, global route (stopped)
     - -13.2 after the tree, -41.9 at global route
     - -105.7, -1,258
     - 65.8
     - 142.2
     - 5.3 at FF
     - 68 edges
     - 8 (uncounted run)
     - not taken
     - `route_1`_

   * - route 2
     - 98,476 cells
     - routed, ECO, GDS
     - 1.8 (-14.7 before the ECO)
     - 0.0
     - 51.4
     - 195.9
     - 6.0 at FF
     - 12 edges
     - 0
     - 41,065
     - `route_2`_
   * - route 3
     - 98,476 cells
     - routed, ECO, GDS, ports buffered
     - 3.0
     - 0.0
     - 90.0
     - 126.9
     - 5.6 at FF
     - 10 edges
     - 0
     - 41,249
     - `route_3`_

   * - route 4
     - 98,476 cells
     - routed, ECO, GDS, clock pins buffered
     - 3.4
     - 0.0
     - 62.1
     - 173.9
     - 6.4 at FF
     - 10 edges
     - 0
     - 41,024
     - `route_4`_
   * - route 5
     - 97,125 cells
     - routed, ECO in func_a and scan shift, GDS, registered sent pulses
     - 2.9
     - 0.0
     - 70.8
     - 174.0
     - 1.8 at FF
     - 20 edges
     - 0
     - 40,547
     - `route_5`_
   * - route 6
     - 97,125 cells
     - routed, ECO, GDS, fixed outline and switch group, timing read as sign-off reads it
     - 0.4
     - 0.0
     - 52.8
     - 295.9
     - 4.3 at FF
     - 50 edges
     - 0
     - 40,501
     - `route_6`_
   * - route 7
     - 97,125 cells
     - routed, ECO, GDS, SRAM columns lifted two rows, switch sized on simulation
     - 19.1
     - 0.0
     - 50.4
     - 192.9
     - 6.5 at FF
     - 4 edges
     - 0
     - 40,297
     - `route_7`_
   * - route 8a
     - 97,125 cells
     - routed, ECO, port nets kept from repair from placement on
     - -6.0
     - -6.0
     - 85.7
     - not read
     - 7.0 at FF (func_a)
     - 20 edges
     - 0
     - 40,330
     - `route_8`_
   * - route 8
     - 97,125 cells
     - route 7 with the port buffer of n6_tvalid put back by the ECO
     - 6.5
     - 0.0
     - 48.2
     - 191.6
     - 6.5 at FF
     - 4 edges
     - 0
     - 40,297
     - `route_8`_
   * - route 9a
     - 97,125 cells
     - routed, ECO, chains stitched within each section
     - 0.3
     - not read
     - not read
     - not read
     - not read
     - 14 edges
     - 0
     - not read
     - `route_9`_
   * - route 9b
     - 97,125 cells
     - routed, ECO, as 9a with routability-driven placement
     - -14.9
     - not read
     - not read
     - not read
     - not read
     - 33 edges
     - 0
     - not read
     - `route_9`_
   * - route 9c
     - 97,125 cells
     - placement, as 9a with each slice fenced, stopped
     - -852.5 (placement)
     - -2,057,788 (placement)
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
     - `route_9`_
   * - route 10a
     - 97,125 cells
     - routed, register port all west of the clocks
     - 10.7 (flow constraints)
     - not read
     - not read
     - not read
     - 5.6 (flow constraints)
     - 41 edges
     - 0
     - not read
     - `route_10`_
   * - route 10b
     - 97,125 cells
     - routed, rail-to-M5 power vias on the M3 and M4 tracks
     - 8.7 (flow constraints)
     - not read
     - not read
     - not read
     - 5.6 (flow constraints)
     - 8 edges
     - 0
     - not read
     - `route_10`_
   * - route 10c
     - 97,125 cells
     - routed, M5 VDD and VSS straps half a pitch apart
     - 9.1 (flow constraints)
     - not read
     - not read
     - not read
     - 6.8 (flow constraints)
     - 14 edges
     - 0
     - not read
     - `route_10`_
   * - route 10d
     - 97,125 cells
     - routed, 10b and 10c
     - 14.6 (flow constraints)
     - not read
     - not read
     - not read
     - 6.0 (flow constraints)
     - 5 edges
     - 0
     - not read
     - `route_10`_
   * - route 10e
     - 97,125 cells
     - routed, gap between a column's SRAMs 2.16 um
     - -4.7 (flow constraints)
     - not read
     - not read
     - not read
     - 5.0 (flow constraints)
     - 41 edges
     - 0
     - not read
     - `route_10`_
   * - route 10
     - 97,125 cells
     - route 8 with the register port west of the clocks and a 2.16 um gap in each column, signed off
     - 21.3
     - 0.0
     - 70.3
     - 139.9
     - 6.2 at FF
     - 3 edges
     - 0
     - 40,405
     - `route_10`_
   * - route 10g
     - 97,125 cells
     - routed, route 10 with 10b and 10c
     - 14.8 (flow constraints)
     - not read
     - not read
     - not read
     - 5.2 (flow constraints)
     - 15 edges
     - 0
     - not read
     - `route_10`_
   * - route 11
     - 97,125 cells
     - route 10 with the hold buffers that no mode or corner needs trimmed after the first ECO pass, signed off
     - 21.3
     - 0.0
     - 82.6
     - 140.0
     - 6.2 at FF
     - 3 edges
     - 0
     - 40,405
     - `route_11`_
   * - route 11a
     - 97,125 cells
     - detailed routing stopped, columns 2.70 um above the core's edge, SRAM pins off the M4 tracks
     - 3.4 after repair at global route (flow constraints)
     - not read
     - not read
     - not read
     - 7.0 (flow constraints)
     - 30 edges
     - not run
     - not read
     - `route_11`_
   * - route 11b
     - 97,125 cells
     - detailed routing stopped, columns 3.24 um above the core's edge
     - 5.6 after repair at global route (flow constraints)
     - not read
     - not read
     - not read
     - 7.7 (flow constraints)
     - 3 edges
     - not run
     - not read
     - `route_11`_
   * - route 11c
     - 97,125 cells
     - detailed routing stopped, 11a with a 1.62 um gap
     - -6.9 after repair at global route (flow constraints)
     - not read
     - not read
     - not read
     - 7.6 (flow constraints)
     - 10 edges
     - not run
     - not read
     - `route_11`_
   * - route 11d
     - 97,125 cells
     - global route, composer fenced into the east band, stopped
     - 31.1 (placement, flow constraints)
     - not read
     - not read
     - not read
     - not run
     - thousands of edges
     - not run
     - not read
     - `route_11`_
   * - route 11e
     - 97,125 cells
     - placement refused, composer kept off the channels' feet by a region
     - not read
     - not read
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
     - `route_11`_
   * - route 11f
     - 97,125 cells
     - routed, lowest 20 um of each channel at half density in global placement
     - 11.7 (flow constraints)
     - not read
     - not read
     - not read
     - 6.2 (flow constraints)
     - 29 edges
     - 0
     - not read
     - `route_11`_
   * - route 11g
     - 97,125 cells
     - global route, lowest 20 um of slices 1 and 2 at 30% density, stopped
     - 15.3 after the tree (flow constraints)
     - not read
     - not read
     - not read
     - not run
     - 19 edges
     - not run
     - not read
     - `route_11`_
   * - route 11h
     - 97,125 cells
     - routed, nets that cross a column kept on M5 to M7
     - 2.9 after repair at global route (flow constraints)
     - not read
     - not read
     - not read
     - 7.1 (flow constraints)
     - 0 edges
     - 146,844
     - not read
     - `route_11`_
   * - route 11i
     - 97,125 cells
     - global route, nets that cross a column kept on M3 to M7, stopped
     - not read
     - not read
     - not read
     - not read
     - not run
     - 2 edges
     - not run
     - not read
     - `route_11`_
   * - route 11j
     - 97,125 cells
     - routed, columns and gaps on the gcell grid
     - 10.7 (flow constraints)
     - not read
     - not read
     - not read
     - 5.5 (flow constraints)
     - 22 edges
     - 0
     - not read
     - `route_11`_
   * - route 11k
     - 97,125 cells
     - global route, 11j and 11i, stopped
     - not read
     - not read
     - not read
     - not read
     - not run
     - 8 edges
     - not run
     - not read
     - `route_11`_
   * - route 12a
     - 97,125 cells
     - routed, every M6 strap 5.4 um higher, none under the columns or in the gap
     - 20.3 after routed repair (flow constraints)
     - not read
     - not read
     - not read
     - 5.2 (flow constraints)
     - 9 edges
     - 0
     - 40,350
     - `route_12`_
   * - route 12b
     - 97,125 cells
     - routed, M6 straps of 12a over the SRAMs, the strip's two as before
     - 12.1 after routed repair (flow constraints)
     - not read
     - not read
     - not read
     - 5.9 (flow constraints)
     - 7 edges
     - 0
     - 40,336
     - `route_12`_
   * - route 12
     - 97,125 cells
     - route 11 with the stitch's 1,409 unloaded cells removed and the scan-shift hold ECO aimed at 10 ps, signed off
     - 19.1
     - 0.0
     - 78.9
     - 122.8
     - 6.7 at FF
     - 9 edges
     - 0
     - 40,337
     - `route_12`_
   * - route 13
     - 95,813 cells
     - route 12's flow on the RTL with the GTP-U, slice queue and control reset mends, signed off
     - 16.3
     - 0.0
     - 68.3
     - 112.6
     - 7.6 at FF
     - 31 edges
     - 0
     - 40,581
     - `route_13`_

Up to route 8 the overflow counts an edge only where the congestion report's
usage passes its capacity figure. From route 9 on it counts every edge that
the report gives a congestion of one track or more, as the router does,
which gives route 8 6 edges at global route rather than 4.

Sign-off 1 ran on route 2, sign-off 2 on route 3, sign-off 3 on route 4,
sign-off 4 on route 5, sign-off 5 on route 6, sign-off 6 on route 7, and
sign-off 7 and the release run on route 8, sign-off 8 on route 10, sign-off 9 on route 11,
sign-off 10 on route 12, and sign-off 11 on route 13. Their records are in `signoff`_.

.. _route_2: route_2.rst
.. _route_3: route_3.rst
.. _route_4: route_4.rst
.. _route_5: route_5.rst
.. _route_6: route_6.rst
.. _route_7: route_7.rst
.. _route_8: route_8.rst
.. _route_9: route_9.rst
.. _route_10: route_10.rst
.. _route_11: route_11.rst
.. _route_12: route_12.rst
.. _route_13: route_13.rst
.. _signoff: signoff.rst
.. _synth_1: synth_1.rst
.. _place_1: place_1.rst
.. _place_3: place_3.rst
.. _route_1: route_1.rst
