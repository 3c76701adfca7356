===========================
route 3: ports buffered
===========================

The first whole sign-off, on route 2, found 608 ports that meet logic with no
buffer between:

.. code-block:: text

   OPEN  electrical   18 of 19 items passed, 1477 s
           fail port_buffers: 608 ports meet logic with no buffer or pad between: axil_araddr[10], ...

Placement now buffers every input and output after the chains are stitched.
Route 3 is the flow of route 2 with that change, from the same netlist, and
is the design that the RTL freeze and sign-off 2 stand on.

.. list-table:: Extracted timing, 5% OCV (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func_a
     - 3.0
     - 103.7
     - 147.4
     - 16.0
     - 8.8
     - 5.6
   * - func_b
     - 90.0
     - 269.9
     - 366.2
     - 16.0
     - 8.8
     - 5.6
   * - scan_shift
     - 126.9
     - 317.8
     - 415.2
     - 16.0
     - 8.8
     - 5.6

.. list-table:: Against route 2
   :header-rows: 1

   * - Figure
     - route 2
     - route 3
   * - Placed setup, flow constraints
     - +20.7 ps
     - +13.6 ps
   * - Setup after the tree
     - -7.7 ps
     - -13.9 ps
   * - Edges over capacity at global route
     - 12
     - 10
   * - Setup after routed repair, router's extraction
     - -10.2 ps
     - +0.8 ps
   * - func_a setup at SS after the ECO
     - +1.8 ps
     - +3.0 ps
   * - Router violations
     - 0
     - 0
   * - Logic cells
     - 122,221
     - 125,017
   * - SLVT share
     - 14.5%
     - 15.8%
   * - Insertion delay, clk_a, SS
     - 370.5 ps
     - 352.0 ps
   * - Skew, SS
     - 39.2 ps
     - 36.7 ps
   * - Shortest switch-output phase, SS / TT / FF
     - 367.16 / 369.85 / 370.07 ps
     - 369.47 / 370.21 / 369.81 ps

The own checks on route 3:

.. code-block:: text

   check_route: pass  router violations: none
   check_route: every violation and negative slack is listed
   check_cells: pass  SLVT share 15.8% (limit 35%)
   clock: func_a ss pulse     369.47 ps, limit 370.00 ps, MISSED, listed as pending
   clock: func_a ff pulse     369.81 ps, limit 370.00 ps, MISSED, listed as pending
   clock: func_b meets every limit but those listed as pending
   gds:   29.4 s  1649993 vias placed of 1649993 in the DEF, 5051566 cut shapes
   gds: PASS

The clock pulse stays under 370 ps at SS and FF, by 0.53 ps and 0.19 ps.
