================================================
route 11: hold buffers trimmed, routing explored
================================================

Route 11 is route 10 with a new stage between the two ECO passes that
takes out the hold buffers that no mode or corner needs. Placement, the
tree and the routes before the ECO are route 10's. The same work tried
eleven ways to end global routing with no edge over capacity, and none was
taken.

The trim
========

Hold repair runs at three points (after the tree, at global route and on
the routed wires), each on the wires and slacks of its moment. Later
repairs and routing move those slacks, so that many early hold buffers end
up padding paths that no longer need them. A probe on route 8 had found
that about the first 195 could each go on their own.

The trim stage (``flow/trim.tcl``) reads the first ECO pass's database,
extracts it, and times ``func_a``, ``func_b`` and ``scan_shift`` at SS, TT
and FF in one session. Each of the nine scenes read the same worst setup
and hold slack, to 0.001 ps, as a session of its mode alone. The stage then
estimates for each hold buffer the hold slack left without it (the slack
at its output less its own delay), and removes the buffers with the most
in hand first, in batches of 32 while the estimate clears the aim below by
6 ps and in batches of 4 down to 2 ps. A batch that breaks a check is taken
back with its wiring and halved. A removal is kept only if every scene
keeps 20 ps of setup and 8 ps of hold (or what it had, if less), every pin
that the removed buffer drove keeps 13 ps of hold, and no slew, load or
fanout limit is broken. The changed nets are then routed and extracted,
and the whole trim is taken back if the routed result misses a target.

Three versions of the stage ran on route 10's database:

.. list-table:: Trim runs
   :header-rows: 1

   * - Version
     - Hold buffers removed
     - What went wrong
   * - scene targets only, trials stopped at 480 s
     - 302
     - routed timing read ``func_a`` hold at FF at 1.5 ps
   * - with 13 ps at the driven pins, all hold buffers open
     - 1,446 in 453 s
     - the views, timed with no driver at the ports, read ``func_a`` hold
       at FF at -5.7 ps (route 10: 4.7 ps)
   * - input paths' hold buffers kept (route 11)
     - 947 of the 1,417 tried
     - none

In the first run the failing path ran from ``u_bridge.access_data[7]`` on
``ctl_clk`` into a slice's scan input on ``clk_a``, and five of its seven
hold buffers had gone. The routed timing put the ``clk_a`` capture edge at
FF 4.3 ps later than the router, and the 13 ps at the driven pins covers
that. The second run was built through ``make signoff`` and its flow checks
passed, but the hand-off views of every functional mode then missed hold
by 1.0 to 5.7 ps, on the paths from the input ports: the trim had counted
the constraints' driving cell, which the views leave out, as hold in hand.
That build was stopped before its sign-off run. The stage now keeps the
1,349 hold buffers that lie between an input port (the resets aside, whose
hold paths are false) and the first register, and with them the views read
the same hold as route 10's in the functional modes.

.. code-block:: text

   trim: 2766 hold buffers
   trim: 1349 hold buffers behind the input ports kept, 1417 to try
   trim: removed 947 hold buffers
   trim: 52 trials taken back for hold at a load
   trim: routed, func_a_ss          setup   23.3 ps, hold  19.5 ps
   trim: routed, func_a_ff          setup  171.6 ps, hold   6.2 ps
   trim: routed, max slew, capacitance and fanout violations 0 0 0
   trim: 947 cells removed, all hold buffers, in 276 s

Of the 470 tried and kept, a trial refused 52 batches and the rest are
estimated to leave under 15 ps.

.. list-table:: Views timed with no driver at the ports, worst hold (ps)
   :header-rows: 1

   * - Mode
     - route 10 SS / TT / FF
     - all hold buffers open
     - route 11
   * - func_a
     - 18.8 / 9.1 / 4.7
     - -2.0 / -3.2 / -5.7
     - 18.8 / 9.0 / 4.7
   * - func_b
     - 19.3 / 9.7 / 5.0
     - -1.0 / -3.2 / -5.4
     - 19.4 / 9.6 / 5.0
   * - scan_shift
     - 1.1 / -3.2 / -1.2
     - 0.4 / -2.0 / -1.3
     - 0.4 / -1.9 / -0.9

What the trim leaves out
------------------------

Only hold buffers are tried, and the 1,349 on input paths are kept whole,
though some of them may be more than the views need. Setup repair added 15,626 cells, of which
5,397 are buffers and 8,118 inverters named by the repair, and slew repair
1,199 buffers. These were not tried in the signed-off flow; see the probe
below.

Global routing
==============

Route 10 ends global routing with 3 edges one track over, at the foot of
the middle double column (slice 1's east column and slice 2's west column).
The nets through those edges join cells at the foot of slice 1's channel
(x 144 to 150 um) to cells at the foot of slice 2's channel (x 187 to
196 um) and beyond, under the columns. A third of them are the composer's
own nets, and others are slice 0's and slice 3's queue cells that
placement drew into slice 1's channel beside the composer's cells. The
composer's cells lie in every channel, with clusters of 170 to 200 in the
lowest 20 um of slices 1, 2 and 3.

.. list-table:: Runs from route 10, judged at global route
   :header-rows: 1

   * - Run
     - Change
     - Edges over at global route
     - Outcome
   * - route 11a
     - columns 2.70 um above the core's edge (0.54 um higher)
     - 30
     - the SRAM pins fell off the M4 tracks, detailed routing stopped
   * - route 11b
     - columns 3.24 um above the core's edge
     - 3, at a gap and at the strip
     - as 11a
   * - route 11c
     - 11a with a gap of 1.62 um
     - 10
     - as 11a
   * - route 11d
     - the composer fenced into the east band
     - thousands, up to 84 tracks over at the band's ends
     - stopped
   * - route 11e
     - the composer kept out of the lowest 20 or 40 um by a region
     - none
     - placement refused, a region closes its area to all other cells
   * - route 11f
     - the lowest 20 um of every channel at half density in global
       placement
     - 29
     - the foot edges gone, new ones at the gaps and the strip
   * - route 11g
     - the lowest 20 um of slices 1 and 2 at 30% density
     - 19, one 3 tracks over
     - stopped
   * - route 11h
     - the 6,397 signal nets that cross a column kept on M5 to M7
     - 0, and 0 after repair
     - detailed routing did not close, 146,856 violations left
   * - route 11i
     - those nets kept on M3 to M7
     - 2
     - stopped
   * - route 11j
     - columns and gaps on the gcell grid (column 2.40 um up, gap 2.64 um)
     - 22
     - not taken
   * - route 11k
     - 11j and 11i
     - 8
     - stopped

The columns can move only in steps that keep the SRAM pins, 0.288 um apart
on M4, on the M4 tracks (0.048 um): 11a to 11c broke that, and detailed
routing found no access point for 4,272 SRAM pins. Their global routes
still count, since they moved the columns by less than a gcell.

The composer's cluster at the channels' feet is the cause of route 10's
edges, but a fence moves the composer's 800 or so event wires with it: in
the east band they met at its ends. The router accepts no region that
other cells may share.

Keeping the nets that cross a column on M5 to M7 is the floorplan's own
plan for the record and event buses, and global routing then ended with no
edge over. Detailed routing read M6 quite differently: its second iteration
had 529,093 violations, 456,283 of them M6 shorts, and it stopped with
146,856. The global router's M6 capacity, 8 tracks a gcell at the 10%
reserve, is more than the detailed router can use once M6 carries the
crossing nets in the channels too. Kept on M3 to M7, the same nets used M6
only 1.3 points more than route 10, and the edges over moved to the foot
corner of the middle column and the strip.

Three probes on route 10's tree database ended the same way. A reserve
lowered to 5% within 2 um of each SRAM left 5,477 edges over, since the
router's region adjustment does not lower the reserve of the layer.
Rerouting the 50 nets through the three edges, three times, left the same
routes. Routing without accepting congestion ended after 26 rounds with
the same 3 edges.

The route stage therefore keeps its allowance of two tracks.

Probe of the setup and slew repair buffers
==========================================

A copy of the stage tried the 6,596 buffers that setup and slew repair had
named (``rebuffer``, ``split`` and ``load_slew`` cells with a buffer
master) on the database of the second trim version above, ranked by setup slack through the
buffer, with a batch taken only where that slack cleared the 20 ps target
by 30 ps. In the same 1,500 s that the stage allows, it removed 167 of
them:

.. code-block:: text

   trim: removed 167 buffers, 871 slack reads skipped
   trim: 152 trials taken back for setup in func_a_ss
   trim: 189 trials taken back for a limit
   trim: routed, func_a_ss          setup   21.2 ps, hold  19.5 ps

Nearly every trial was taken back, for ``func_a`` setup at SS or for a
slew, load or fanout limit, so these buffers mostly serve the need that
they were put in for. The probe covered about 1,100 of the 6,596 before
its time ran out, and it could read no slack through 871 of them, which
lie on nets that no scene times. Neither group has been settled, and the
signed-off flow does not try them.

Route 11's checks
=================

Built from a clean clone at commit 16dd4f5 by ``make signoff``, route 11
gave the same trim, routes and timing as the working build, and every
project check passed. On the flow's reading, which is sign-off's:

.. code-block:: text

   timing: func_a ss setup 21.3 ps, hold 19.6 ps
   timing: func_b ss setup 82.6 ps, hold 19.6 ps
   timing: scan_shift ss setup 140.0 ps, hold 19.6 ps
   timing: func_a ff setup 175.3 ps, hold 6.2 ps
   clock: func_a ss latency   366.18 ps, limit 380.00 ps, met
   clock: func_a ss skew       24.35 ps, limit 60.00 ps, met
   switch sim: ss shortest high 370.385 ps, low 370.321 ps, limit 370 ps, PASS, clock report 370.21 ps
   check_cells: pass  SLVT share 13.4% (limit 35%)
   check_views:    0.0 s  worst difference at output ports 27.19 ps, allowed 35.00 ps
   cell count: hold repair                                      1819
   cell count: change since synthesis                         +18793

.. list-table:: Route 11 against route 10
   :header-rows: 1

   * - Figure
     - route 10
     - route 11
   * - Setup, func_a / func_b / scan_shift at SS
     - 21.3 / 70.3 / 139.9 ps
     - 21.3 / 82.6 / 140.0 ps
   * - Hold at FF / TT / SS, every mode
     - 6.2 / 12.1 / 19.6 ps
     - 6.2 / 12.1 / 19.6 ps
   * - Hold buffers
     - 2,766
     - 1,819
   * - Logic cells, added since synthesis, SLVT share
     - 116,865, +19,740, 13.3%
     - 115,918, +18,793, 13.4%
   * - Shorter switch-output phase, SS / TT / FF
     - 370.32 / 370.17 / 370.24 ps
     - 370.32 / 370.17 / 370.24 ps
   * - Hand-off models against the block, worst at inputs / outputs
     - 6.6 / 28.1 ps
     - 6.6 / 27.2 ps

Global routing is route 10's, with 3 edges one track over at global route
and after the repairs, and the route stage keeps its allowance of two
tracks.

Sign-off 9, the whole sign-off run on this build, ends SIGNOFF PASS with 29
checks passed and 5 not applicable (``runs/signoff.rst``).
