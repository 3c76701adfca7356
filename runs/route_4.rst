==============================
route 4: clock pins buffered
==============================

Sign-off 2, on route 3, left two misses:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 1122 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: clk_a, clk_b, scan_clk
   FAIL  slack        62 of 63 items passed, 1129 s
           fail setup/func_a/SS: -0.012283 ns (at least 0), evt_tready to u_regs.counter[2][25]$_DFF_P_/D; 38 of 49041 endpoints miss, by 0.2086 ns in all

The port buffering of route 3 leaves clock inputs alone, so placement now
puts an SLVT buffer (BUFx6f) on ``clk_a``, ``clk_b`` and ``scan_clk``.
``ctl_clk`` drives a single gate of the switch and passed.

The setup miss runs from ``evt_tready`` on the east edge through about
220 um of wire to the event counters of the register file in the strip,
then through the counter's carry. The router's extraction read the same
path at +5.9 ps. Sign-off took the port budget from a register that
arrives 6.4 ps later and read the data path 8.9 ps slower. The routed
repair now aims 10 ps and the ECO 20 ps above zero. The ECO inserted 39
buffers and resized 46 cells, but stopped at +5.2 ps on its own reading,
so the miss is expected to stay. It is listed as pending.

Route 4 is the design of sign-off 3 and of the RTL freeze.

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
     - 3.4
     - 82.5
     - 117.5
     - 19.0
     - 10.1
     - 6.4
   * - func_b
     - 62.1
     - 255.6
     - 355.8
     - 19.0
     - 10.1
     - 6.4
   * - scan_shift
     - 173.9
     - 342.3
     - 430.9
     - 19.0
     - 10.1
     - 6.4

.. list-table:: Against route 3
   :header-rows: 1

   * - Figure
     - route 3
     - route 4
   * - Placed setup, flow constraints
     - +13.6 ps
     - +17.2 ps
   * - Setup after the tree
     - -13.9 ps
     - -11.6 ps
   * - Edges over capacity at global route
     - 10
     - 10
   * - Setup after routed repair, router's extraction
     - +0.8 ps
     - -3.0 ps
   * - Setup after the ECO, router's extraction
     - +3.0 ps
     - +5.2 ps
   * - Router violations
     - 0
     - 0
   * - Logic cells
     - 125,017
     - 121,638
   * - SLVT share
     - 15.8%
     - 15.2%
   * - Insertion delay, clk_a and clk_b, SS
     - 352.0 and 349.2 ps
     - 370.5 and 368.0 ps
   * - Skew, SS / TT / FF
     - 36.7 / 29.3 / 26.3 ps
     - 34.8 / 26.7 / 23.4 ps
   * - Shortest switch-output phase, SS / TT / FF
     - 369.47 / 370.21 / 369.81 ps
     - 367.71 / 369.67 / 369.92 ps

The clock pin buffer adds about 18 ps of insertion delay and 1.8 ps of
distortion at SS, so the clock pulse misses by more than on route 3. The
own checks on route 4:

.. code-block:: text

   check_route: pass  router violations: none
   check_route: every violation and negative slack is listed
   check_cells: pass  SLVT share 15.2% (limit 35%)
   clock: func_a ss latency   370.51 ps, limit 380.00 ps, met
   clock: func_a ss skew       34.81 ps, limit 60.00 ps, met
   clock: func_a ss pulse     367.71 ps, limit 370.00 ps, MISSED, listed as pending
   clock: func_a ss switch output rise 126.92 ps, fall 124.26 ps after the falling edge, distortion -2.66 ps
   gds:   18.8 s  1616590 vias placed of 1616590 in the DEF, 5018163 cut shapes
