===========================
duvetyn-spa release 1.0
===========================

Release 1.0 hands ``duvetyn_spa`` to chip integration from run "route 8",
the layout of route 7 with the port buffer of ``n6_tvalid`` put back by the
routed ECO (``runs/route_8.rst``).

Build
=====

The release was built from a clean clone at commit 9521400, with an empty
build folder, by one ``make signoff`` run with ``SIGNOFF_OPTIONS=--record``:
synthesis, the layout flow to GDS, the hand-off views, every project check,
then the whole sign-off (run "sign-off 7"), which wrote ``runs/signoff.csv``.
While the flow ran, ``views/`` was updated from the same routed database
(commit 1378b59), since the views of route 7 no longer matched, and the
sign-off step read them from that commit. The record was committed as
7b5de49, and ``signoff run signoff/duvetyn_spa.toml --release`` then ran on
the same build at that commit. Neither commit changes an input of the flow.

.. list-table:: Figures of the build (route 8 and sign-off 7)
   :header-rows: 1

   * - Figure
     - Value
   * - ``make signoff``, end to end
     - 7,284 s, exit 0; sign-off 7: SIGNOFF PASS, 29 checks passed, 5 not
       applicable
   * - Setup slack at SS, func_a / func_b / scan_shift
     - 6.5 / 48.2 / 191.6 ps
   * - Worst hold, every mode
     - 6.5 ps at FF
   * - Router violations, DRC violations
     - 0, 0
   * - Insertion delay from clk_a and clk_b at SS, skew
     - 366.4 and 360.2 ps (limit 380), 28.2 ps (limit 60)
   * - Switch output's shorter phase, transistor-level simulation
     - 370.30 ps at SS, 370.15 ps at TT, 370.23 ps at FF (limit 370)
   * - Static IR drop
     - 2.36% on VDD, 2.83% on VSS (limit 3%)
   * - Power at the workload
     - 209.4 mW
   * - Logic cells, SLVT share
     - 116,844, 13.8%
   * - Scan chains, reset, equivalence
     - 93,696 bits out checked; no control output unknown after reset;
       routed netlist equal to the RTL with ``scan_en`` at 0
   * - Views against the routed block
     - within 5.8 ps at inputs and 30.2 ps at outputs

Verdict
=======

``signoff run signoff/duvetyn_spa.toml --release``, at commit 7b5de49 on the
build above, with ``-j 10``, in 4,868 s:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS duvetyn_spa: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, and the record check found the release's figures equal
to those of sign-off 7 in ``runs/signoff.csv``. Release 1.0 is signed off.

Views
=====

``make views`` built, from the routed database under ``build/views``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - Kept in ``views/``
   * - ``duvetyn_spa.lef``, the abstract
     - yes
   * - ``duvetyn_spa_<mode>_<corner>.lib``, nine timing models of
       ``func_a``, ``func_b`` and ``scan_shift`` at SS, TT and FF, each
       written in a session of its own with one corner loaded
     - yes
   * - ``duvetyn_spa_<mode>_<corner>.sdc``, nine sets of integration
       constraints
     - yes
   * - ``duvetyn_spa_pins.csv``, the pin order
     - yes
   * - ``duvetyn_spa.gds``, the merged layout
     - no, delivered with the release
   * - ``duvetyn_spa.v`` and ``duvetyn_spa_pg.v``, the routed netlist
       without and with supply pins
     - no, delivered with the release
   * - ``duvetyn_spa_<corner>.spef``, parasitics at SS, TT and FF
     - no, delivered with the release

Sign-off's rebuilt check proves the 20 kept files equal to what ``make
views`` builds. *duvetyn-spa integration* describes their use.

Open items
==========

- Global routing leaves 4 gcell edges one track over capacity, which
  detailed routing closes; the route stage's allowance is not zero
  (``runs/route_7.rst``).
- The flow adds 19,719 cells to synthesis, most from setup repair, and
  none has been shown to be unneeded.
- The switch output's shorter phase meets 370 ps by only 0.15 ps at TT in
  simulation, which leaves out supply drop, coupling and the clock's jitter
  and duty-cycle error at the pins.
- The VSS drop of 2.83% leaves the chip 0.17% of the supply to each copy's
  VSS pins.
- Setup in func_a at SS meets by 6.5 ps on ``n6_tvalid`` to
  ``u_crossbar.front_ready[1]``; the SRAM paths rest on a typical-only view
  and are estimates.
- The hand-off models differ from the block by up to 30.2 ps at the
  outputs in scan_shift.
- Three mutants survive the bench (scan_mode at the ctl_clk test mux, bit
  25 of the N3 record number, a loss-queue retransmission flag) and have
  no better test yet.
- 64 of 72,853 compare points of sign-off's equivalence check rest on
  random cycles; three crossing entries rest on their written reason.

*duvetyn-spa integration*, section Known limits, and the README's open
points give the causes.
