====================================================
route 12: unloaded cells removed at the scan stitch
====================================================

Route 12 is route 11's flow with one change at placement: the scan stitch
now removes the buffers, inverters and tie cells that drive nothing once
the chains are stitched. The trim stage also stops after a number of
trials rather than seconds, and the scan-shift hold ECO aims 5 ps above
sign-off's 5 ps, because its first build read 3.3 ps at FF on sign-off's
reading. Two changes to the M6 straps were tried first for the global route
and not taken.

Cells that drive nothing
========================

A search of route 11's databases for cells whose outputs reach no load, at
each stage, found none after global placement and 1,409 after the scan
stitch:

.. list-table:: Cells with no load on route 10's placement (route 11)
   :header-rows: 1

   * - Database
     - Cells
     - Routed wire of their nets
   * - after global placement
     - 0
     - -
   * - after the scan stitch
     - 1,409
     - -
   * - after placement's repair
     - 760
     - -
   * - routed, after the ECO and the trim
     - 626 (607 ``rebuffer`` buffers and inverters, 16 buffers and 2 tie
       cells from synthesis, 1 ``load_slew`` buffer)
     - 4,066 um on 863 nets

The scan swap hangs every scan flop's ``SE`` on ``scan_en``, and
timing-driven global placement buffers that net for its 23,416 loads. The
stitch then moves each chain's ``SE`` pins onto a branch of its own
(``scan_en_buffer_N``), which leaves the placer's tree with no load.
Synthesis drove each ``scan_out`` port from a tie cell through a buffer,
and the stitch disconnects that buffer when it drives the port from the
chain's end. Later repairs took out about half of the dead cells, and the
rest stayed through routing, where they counted as setup repair and their
wires took routing tracks.

The stitch now removes, round by round, every buffer, inverter and tie cell
whose outputs reach no load, and stops on any other such cell. That guard
stopped the first trial on a clock inverter (``CKINVDCx20``) of the same
tree, which the list of masters then took in. On route 12 the stitch
removes 1,409 cells:

.. code-block:: text

   scan stitch: 1409 buffers, inverters and tie cells with no load removed

The same search finds no cell without a load in route 12's routed design.

Route 12's placement differs from route 10's from the stitch on, so its
repairs differ too. Setup after placement's repair read 7.8 ps where route
10 read 15.2 ps, and setup repair then put in about 1,000 more cells than
route 11 kept alive, so the logic cell count fell by 211 only:

.. list-table:: Cells added since synthesis
   :header-rows: 1

   * - Origin
     - route 11
     - route 12
   * - setup repair
     - 15,626 (607 of them driving nothing)
     - 16,039
   * - hold repair, after the trim and the scan-shift ECO
     - 1,819
     - 1,915
   * - slew and load repair
     - 1,199
     - 1,201
   * - clock tree
     - 1,349
     - 1,209
   * - logic cells, change since synthesis
     - 115,918, +18,793
     - 115,707, +18,582

Trim
====

The trim's limit now counts trials (600) rather than seconds (1,500), so a
run that reaches it stops at the same point on any machine. Route 11's trim
took 146 trials and route 12's 175.

.. code-block:: text

   trim: 2877 hold buffers
   trim: 1445 hold buffers behind the input ports kept, 1432 to try
   trim: removed 989 hold buffers
   trim: 71 trials taken back for hold at a load
   trim: 989 cells removed, all hold buffers, in 393 s

Hold in scan shift
==================

The first build of route 12 read hold in ``scan_shift`` at FF at 3.3 ps on
sign-off's reading (``make final-timing``), where the scan-shift ECO had
read 6.1 ps and stopped, since it aimed at 5 ps. The path runs from the
bridge's ``acknowledge`` flop on the core tree into the scan input of
``response_data[11]`` on the control tree, both on ``scan_clk``. Taken
stage by stage on the same database, the two readings differ at the
control tree's first branch buffer (13 loads, 43 fF): the router gives it
26.75 ps and OpenSTA 29.05 ps, and the capture clock arrives 2.7 ps later
at sign-off in all (213.21 against 210.54 ps). Route 11 had read a ``ctl_clk`` to ``clk_a`` path 4.3 ps apart
in the same way. The scan-shift ECO now aims at 10 ps on the router's
reading. On route 12's database it found 26 endpoints under 10 ps, all at
FF, 25 of them scan inputs, and added 27 hold buffers:

.. code-block:: text

   eco: after the hold ECO, setup worst slack 122.2 ps, hold 10.0 ps
   timing: func_a ff setup 175.6 ps, hold 9.6 ps
   timing: scan_shift ff setup 402.3 ps, hold 6.7 ps

The worst hold in the functional modes at FF rose from 6.4 to 9.6 ps with
it, since their worst hold paths were scan inputs too.

Global routing
==============

Route 10's global route, and so route 11's, ended with 3 edges one track
over, at the foot of the middle double column. Those edges lie where the
M6 straps run: the grid's first VDD strap is at y = 3.16 um, in the
2.16 um rows under the columns, and another at y = 89.56 um, in the gap
between a column's SRAMs, so two of the three passages that cross a
column from west to east lose about six of their M6 tracks to the grid.
Two grids were tried from route 11's floorplan, each through detailed
routing:

.. list-table:: Runs from route 11's floorplan, with the M6 straps moved
   :header-rows: 1

   * - Run
     - Change
     - Edges over at global route / after repair
     - Setup / hold after routed repair (flow constraints)
     - Outcome
   * - route 12a
     - every M6 strap 5.4 um higher (offset 6.4 um): none under the
       columns or in the gap, two in the strip above them at y = 181.36
       and 192.16 um
     - 9 / 9
     - 20.3 / 5.2 ps
     - no edge left at the columns' foot; the others in the strip, not
       taken
   * - route 12b
     - the M6 straps of 12a over the SRAMs, and the strip's two where
       they were (y = 175.96 and 186.76 um)
     - 7 / 7
     - 12.1 / 5.9 ps
     - edges at the pin edges of the middle columns and in the strip,
       not taken
   * - route 12
     - route 11's grid, with the stitch's unloaded cells removed
     - 9 / 8
     - 10.8 / 5.2 ps
     - taken for the cells it removes

Moving the straps changed the global placement, which reads the grid's
blockages in its congestion estimate, and with it every route. Route 12a
cleared the columns' foot but drew new edges into the strip above the
middle double column, at x 141 to 166 um, around the clock switch and the
tree's root; route 12b, with the strip's straps as before, had edges in
both places. Neither grid was taken.

On route 12's own clock tree database the first global route leaves 9
edges: five in the passage under the middle double column at its two pin
edges (x = 151.05 and 184.11 um, y 0 to 3.4 um), one along slice 1's
east column's pin edge at y = 20.5 um, one at that column's top corner, and
two in the strip beside the clock root (x 153 to 164 um, y 183 to 188 um).
Each is one track over the reserve and within the physical tracks, and
detailed routing closes them with no violation.

Probes
------

Global routes of route 10's clock tree database, with one setting changed
and no new placement:

.. list-table:: Probes on route 10's clock tree database
   :header-rows: 1

   * - Probe
     - Edges over at global route
   * - none (route 10)
     - 3
   * - nets routed without their slack weights (critical nets 0%)
     - 5
   * - Steiner trees at the least wire (alpha 0) for every net
     - 6
   * - alpha 0 for the clock nets only
     - 3
   * - the nets of each edge over routed again, with the horizontal
       capacity of that gcell and the next cut by 30%, three rounds
     - 12, 25 and 44 after the rounds

The first three change the wire by 1.1% at most (1.645 m without slack
weights against 1.627 m), and the count follows the order of the routes
rather than the setting. A cut of capacity in one gcell lowers it over a wider
area than the gcell, and each round pushed more nets into new edges. None
of these is taken.

What remains
============

Global routing still ends with edges one track over the reserve on every
placement tried. The route stage keeps its allowance of two tracks, and
detailed routing closes the edges with no violation. The repair on the
routed wires reroutes globally once more before its own detailed route;
that route is not checked against the allowance, and it read 5 edges on
route 11 and 19 on route 12. The ECO and trim stages route their changed
nets globally under the layout rules' common reserve of 25% rather than
the route stage's 15% (10% on M6), and the router reports edges over that
reserve there (40,758 in the first ECO pass and 12 in the trim on route
12); those counts are not checked either, and detailed routing closes
every net with no violation.


Route 12's checks
=================

Built from a clean clone at commit 93f06db by ``make signoff``, route 12
gave the same stitch, trim, ECO, routes and timing as the working build,
and every project check passed. On the flow's reading, which is sign-off's:

.. code-block:: text

   route: global route has 9 gcell edges over capacity, by at most 1 tracks
   route: after repair, 8 gcell edges over capacity, by at most 1 tracks
   timing: func_a ss setup 19.1 ps, hold 23.5 ps
   timing: func_b ss setup 78.9 ps, hold 23.5 ps
   timing: scan_shift ss setup 122.8 ps, hold 23.5 ps
   timing: func_a ff setup 175.6 ps, hold 9.6 ps
   timing: scan_shift ff setup 402.3 ps, hold 6.7 ps
   clock: func_a ss latency   359.64 ps, limit 380.00 ps, met
   clock: func_a ss skew       27.45 ps, limit 60.00 ps, met
   switch sim: ss shortest high 370.382 ps, low 370.327 ps, limit 370 ps, PASS, clock report 370.21 ps
   check_cells: pass  SLVT share 13.9% (limit 35%)
   check_views:    0.0 s  worst difference at output ports 29.57 ps, allowed 35.00 ps
   cell count: hold repair                                      1915
   cell count: change since synthesis                         +18582

.. list-table:: Route 12 against route 11
   :header-rows: 1

   * - Figure
     - route 11
     - route 12
   * - Setup, func_a / func_b / scan_shift at SS
     - 21.3 / 82.6 / 140.0 ps
     - 19.1 / 78.9 / 122.8 ps
   * - Hold at FF, functional modes / scan_shift
     - 6.2 / 6.2 ps
     - 9.6 / 6.7 ps
   * - Hold at TT / SS, every mode
     - 12.1 / 19.6 ps
     - 16.0 / 23.5 ps
   * - Hold without port drivers in scan_shift, SS / TT / FF
     - 0.4 / -1.9 / -0.9 ps
     - 17.0 / 6.0 / 2.1 ps
   * - Logic cells, added since synthesis, SLVT share
     - 115,918, +18,793, 13.4%
     - 115,707, +18,582, 13.9%
   * - Insertion from clk_a at SS, skew at SS
     - 366.2, 24.4 ps
     - 359.6, 27.5 ps
   * - Shorter switch-output phase, SS / TT / FF
     - 370.32 / 370.17 / 370.24 ps
     - 370.33 / 370.16 / 370.24 ps
   * - Hand-off models against the block, worst at inputs / outputs
     - 6.6 / 27.2 ps
     - 6.3 / 29.6 ps
   * - Edges over at global route / after the repairs
     - 3 / 3
     - 9 / 8

Sign-off 10, the whole sign-off run on this build, ends SIGNOFF PASS with
29 checks passed and 5 not applicable (``runs/signoff.rst``). Its slacks
equal the flow's to 0.1 ps: setup 19.1, 78.9 and 122.8 ps in ``func_a``,
``func_b`` and ``scan_shift`` at SS, and hold 6.7 ps at FF in
``scan_shift``. The static IR drop is 2.43% on VDD and 2.26% on VSS.
