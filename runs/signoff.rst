========
Sign-off
========

Each row is one whole ``signoff run signoff/duvetyn_spa.toml`` on the routed
database of its run, in ``func_a``, ``func_b`` and ``scan_shift`` at SS, TT
and FF. Sign-off writes its own final netlist and extracts its own
parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Failing items
   * - sign-off 1
     - route 2, before its ECO
     - stopped in the timing audit
     - electrical (608 ports with no buffer), slack (func_a SS -9.7 ps), and
       the pending rows of checks that had passed
   * - sign-off 2
     - route 3
     - stopped in the timing audit
     - electrical (clk_a, clk_b and scan_clk with no buffer), slack (func_a SS
       -12.3 ps over 38 endpoints)
   * - sign-off 3
     - route 4
     - no verdict: the timing audit of scan_shift at SS ran past the session's
       end and was stopped
     - slack (func_a SS -10.7 ps over 15 endpoints, listed as pending); the
       sdc, constrained, exceptions and clocks checks and the goals and
       record were not reported

Sign-off 1 and 2 were stopped after every check but the timing audit had
reported, because their layouts had already been replaced. On sign-off 3
the audits of func_a and func_b at SS took about an hour each, and that of
scan_shift started only once they ended and was stopped 37 minutes in. The early run on the placed DEF (``make early``,
in CI) passes sdc, constrained and exceptions, but on the placement only. Every other
check passed on both: size, structure, design, coverage, bench, grid,
equivalence, crossings, LVS, rtl, placement, macros, power, gate
simulation, parasitics, corners, IR drop, routing, DRC and mutants.

Sign-off 3
==========

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 78 s
   PASS  placement    4 of 4 items passed, 84 s
   PASS  coverage     5 of 5 items passed, 86 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  bench        17 of 17 items passed, 124 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  crossings    17 of 17 items passed, 537 s
   PASS  lvs          7 of 7 items passed, 604 s
   PASS  rtl          7 of 7 items passed, 912 s
   PASS  macros       7 of 7 items passed, 928 s
   PASS  parasitics   3 of 3 items passed, 1348 s
   PASS  gatesim      22 of 22 items passed, 1348 s
   PASS  electrical   19 of 19 items passed, 1349 s
   OPEN  slack        62 of 63 items passed, 1357 s
           fail setup/func_a/SS: -0.010671 ns (at least 0), evt_tready to u_regs.counter[3][31]$_DFF_P_/D; 15 of 49041 endpoints miss, by 0.06147 ns in all [open: setup in func_a at SS from evt_tready to ...
   PASS  corners      14 of 14 items passed, 1358 s
   PASS  power        6 of 6 items passed, 1777 s
   PASS  ir           2 of 2 items passed, 2820 s
   PASS  routing      5 of 5 items passed, 2887 s
   PASS  drc          3 of 3 items passed, 2980 s
   PASS  mutants      2 of 2 items passed, 3044 s

Notes
=====

- The kit has no antenna rules, so the antenna check is N/A.
- The SRAMs have no layout in the kit. DRC and LVS take them as their LEF
  pins, and the GDS holds them as empty cells.
- ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
- DRC runs on 128 of the die's 640 windows. It leaves out 14 rules that the
  kit's own cells break too.
- Every path through an SRAM is an estimate, because its timing view is
  typical only.
- Three crossing entries of the reset pins rest on their written reason and
  are not verified.
