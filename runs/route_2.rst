=====================================
route 2: routed database, ECO and GDS
=====================================

Route 2 takes the netlist of place 5 (98,476 cells) from the floorplan to a
routed, filled database and a merged GDS, on the committed flow with eight
threads for the tree, routing and the ECO.

Cause and fix
=============

Route 1 left 8 M4 spacing violations where the two SRAMs of a column abut,
and 68 overflowing gcell edges. The upper SRAM of each column now stands
4.32 um above the lower one. The gap gives the router room at the end pins
and carries horizontal tracks across the columns.

Four other ideas were judged at global route and dropped. A density cap
of 55% on the strip above the columns pushed its cells into the foot of the
channels, and global routing reported 17,424 of overflow. Routability-driven
placement left 24 edges over, against 34 without it, but setup after the
tree was -12.4 ps against -7.7 ps. Fencing the composer into the east band,
alone or with each slice fenced into its channel, heaped the cells: the
estimate at placement was over capacity on more than half of the die, and
with both fences placed setup was -1,710 ps. A margin of 4.32 um below the
core, in place of 2.16 um, only moved the overflow into it (36 edges).

The edges that stay over capacity all lie at an SRAM pin edge, in the gap or
in the margin below the columns, where no cell pins need the router's
reserve, and each is over by one track. With the reserve on M2 to M5 cut
from 25% to 15%, global routing ends with 12 such edges and the stage goes
on to detailed routing, which stops only above 16. Detailed routing then
left no violation.

After extraction, func_a missed setup at SS by 14.7 ps, from slice 0's read
register to its transit result. The ECO stage repairs under func_a's own
constraints on the routed database. It resized 77 cells and meets setup.

Results
=======

.. list-table:: Setup and hold, extracted, 5% OCV (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func_a, before the ECO
     - -14.7 (TNS -90.0)
     - 102.8
     - 139.6
     - 19.4
     - 12.0
     - 6.3
   * - func_a
     - 1.8
     - 102.8
     - 139.6
     - 19.4
     - 11.2
     - 6.0
   * - func_b
     - 51.4
     - 242.9
     - 345.7
     - 19.4
     - 11.2
     - 6.0
   * - scan_shift
     - 195.9
     - 349.3
     - 435.7
     - 19.2
     - 11.2
     - 6.0

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - func_a +20.7 ps on placed wires, 1,220 congested gcells in the estimate
   * - Clock tree
     - setup -7.7 ps (TNS -58.0), hold +5.2 ps at SS and FF
   * - Global route
     - 12 edges one track over, setup -38.5 ps after repair
   * - Detailed route and routed repair
     - 0 violations, setup -10.2 ps on the router's own extraction
   * - ECO
     - 0 violations, setup +1.8 ps, hold +6.0 ps
   * - Cells
     - 122,221 logic cells, 14.5% SLVT, 17.3% LVT, 68.2% RVT
   * - GDS
     - 1,621,746 vias of the DEF placed, SRAM kept as an empty cell, 243 MB

The clock report on the routed database, at the switch output and every
core sink:

.. code-block:: text

   clock: func_a ss latency   370.49 ps, limit 380.00 ps, met
   clock: func_a ss skew       39.24 ps, limit 60.00 ps, met
   clock: func_a ss pulse     367.16 ps, limit 370.00 ps, MISSED, listed as pending
   clock: func_a tt pulse     369.85 ps, limit 370.00 ps, MISSED, listed as pending
   clock: func_a ff pulse     370.07 ps, limit 370.00 ps, met
   clock: func_a ss switch output rise 116.31 ps, fall 113.10 ps after the falling edge, distortion -3.21 ps
   clock: func_b ss latency   367.35 ps, limit 380.00 ps, met
   clock: func_b ss skew       39.24 ps, limit 60.00 ps, met

The switch output falls 3.2 ps early at SS, so the shorter phase of clk_a is
367.16 ps, under the 370 ps that the specification asks. The design review
expected this miss (R10).

Open
====

- Global routing still ends with 12 edges over capacity, which the stage
  allows and detailed routing closes.
- The clock pulse misses 370 ps at SS and TT.
- func_a meets setup at SS by 1.8 ps on the router's extraction. Sign-off's
  own figure is in the sign-off record.
