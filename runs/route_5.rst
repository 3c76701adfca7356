================================================
route 5: registered sent pulses, scan shift ECO
================================================

Sign-off 3, on route 4, read setup in ``func_a`` at SS short:

.. code-block:: text

   OPEN  slack        62 of 63 items passed, 1357 s
           fail setup/func_a/SS: -0.010671 ns (at least 0), evt_tready to u_regs.counter[3][31]$_DFF_P_/D; 15 of 49041 endpoints miss, by 0.06147 ns in all

Every failing path ran from ``evt_tready`` on the east edge through about
220 um of wire to the RECORD_EVENTS and LOSS_EVENTS counters of the register
file in the strip, and then through the counters' carry. The router's
extraction read them met, so the ECO stopped short. Two ways out were
weighed:

- Letting the router foretell sign-off's delays in the ECO. On route 4's
  routed database, that reading put func_a at -62.5 ps at SS, against the
  -10.7 ps that sign-off read, and the ECO's first round set out to repair
  17,828 endpoints and to insert over 5,000 hold buffers. It was stopped
  and not taken.
- Registering the composer's sent pulses, so that ``evt_tready`` ends at the
  composer's own registers. The counters then count an event one core cycle
  after its transfer, and the composer stays busy until they have, so that
  STATUS.idle still means that every event is counted. This was taken, as
  an RTL change after freeze with the report line above as its reason. The
  unit benches, the testbench, coverage (100% of lines and branches) and
  mutants (28 of 30, and 19 of 20 in control) pass on it.

Placement moved with the two new registers. Global routing left 20 gcell
edges over capacity, against 10 on route 4, all one or two tracks over in
the south margin under the SRAM columns, where the composer's nets cross
from west to east. The route stage's limit went from 16 to 24, and
detailed routing closed them with no violation.

Sign-off's slack and electrical checks on the first form of route 5 gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1012 s
   OPEN  slack        62 of 63 items passed, 1015 s
           fail hold/scan_shift/TT: -6.4e-05 ns (at least 0), axil_awaddr[11] to u_bridge.aw_address[11]$_DFFE_PP_/D; 1 of 49056 endpoints miss, by 6.4e-05 ns in all
   figures: period_ns=0.74074 setup_slack_ns=0.003862 hold_slack_ns=-6.4e-05

Setup in func_a now meets at SS, at +3.9 ps. The new miss is hold in
``scan_shift`` at TT, at a register-port input whose budget counts from the
mean arrival of ``scan_clk``, which the flow's constraints don't time. The
router's extraction read it at -0.5 ps. The ECO now has a second pass, which
repairs hold under ``scan_shift``'s constraints before the fill and the final
views. Route 5 below is the layout with that pass.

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
     - 2.9
     - 110.5
     - 152.2
     - 21.5
     - 12.7
     - 6.8
   * - func_b
     - 70.8
     - 262.6
     - 365.4
     - 21.5
     - 12.7
     - 6.8
   * - scan_shift
     - 174.0
     - 330.0
     - 418.2
     - 9.8
     - 2.5
     - 1.8

.. list-table:: Against route 4
   :header-rows: 1

   * - Figure
     - route 4
     - route 5
   * - Cells after synthesis
     - 98,476
     - 97,125
   * - Placed setup, flow constraints
     - +17.2 ps
     - +16.6 ps
   * - Setup after the tree
     - -11.6 ps
     - -11.7 ps
   * - Edges over capacity at global route
     - 10
     - 20
   * - Setup after routed repair, router's extraction
     - -3.0 ps
     - +2.9 ps
   * - Setup after the ECO, router's extraction
     - +5.2 ps
     - +2.9 ps
   * - Setup in func_a at SS, sign-off
     - -10.7 ps
     - +3.9 ps (slack check, before the scan shift pass)
   * - Router violations
     - 0
     - 0
   * - Logic cells
     - 121,638
     - 117,475
   * - SLVT share
     - 15.2%
     - 15.0%
   * - Insertion delay, clk_a and clk_b, SS
     - 370.5 and 368.0 ps
     - 345.9 and 344.2 ps
   * - Skew, SS / TT / FF
     - 34.8 / 26.7 / 23.4 ps
     - 32.5 / 23.5 / 20.9 ps
   * - Shortest switch-output phase, SS / TT / FF
     - 367.71 / 369.67 / 369.92 ps
     - 370.29 / 370.23 / 369.78 ps

On route 5 the switch output's rise and fall arrivals lie within 0.08 ps of
each other at SS, against 2.66 ps on route 4, and the clock pulse meets
370 ps at SS and TT. At FF it is 369.78 ps, a miss of 0.22 ps that stays
listed as pending. The own checks on route 5:

.. code-block:: text

   check_route: every violation and negative slack is listed
   check_cells: pass  SLVT share 15.0% (limit 35%)
   clock: func_a ss latency   345.88 ps, limit 380.00 ps, met
   clock: func_a ss skew       32.48 ps, limit 60.00 ps, met
   clock: func_a ss pulse     370.29 ps, limit 370.00 ps, met
   clock: func_a ss switch output rise 102.52 ps, fall 102.44 ps after the falling edge, distortion -0.08 ps
   clock: func_a ff pulse     369.78 ps, limit 370.00 ps, MISSED, listed as pending
   eco: after the hold ECO, setup worst slack 174.0 ps, hold 5.1 ps
   eco: 0 violations after the ECO

Route 5 is the design of sign-off 4.
