====================================
route 8: the port buffer put back
====================================

Sign-off 6 on route 7 failed its electrical check on one port:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: n6_tvalid

Placement's setup repair had rebuffered ``n6_tvalid``'s port net and left
a NAND2 on the port beside a BUFx2, and the repairs after the clock tree
and on the routed wires hung an AND3 and another NAND2 there too. Route 6
had kept all its port buffers by chance. Two ways of mending it were run
from a clean clone.

Route 8a: port nets kept from repair from placement on
======================================================

Placement marked the nets between the ports and their buffers
do-not-touch right after buffering, so that no repair could take a port
buffer out. It also had to buffer ``scan_mode`` by hand, since
``buffer_ports`` skips an input held by case analysis and route 7 had its
buffer only from slew repair.

.. code-block:: text

   place: scan_mode had 17 loads and no buffer, now input23612
   place: 1435 port nets kept from repair
   place: worst slack -35.8 ps, total -258.5 ps under the flow constraints
   cts: setup worst slack -75.3 ps, total -2398.1 ps
   route: global route has 20 gcell edges over capacity, by at most 2 tracks
   route: after routed repair, setup worst slack -7.6 ps, hold 5.3 ps
   eco: after the ECO, setup worst slack 1.1 ps, hold 7.3 ps
   eco: after the hold ECO, setup worst slack 181.6 ps, hold 5.2 ps
   timing: func_a ss setup -6.0 ps, hold 21.6 ps

Every port kept its buffer, but ``n6_tvalid`` to ``u_crossbar.front_ready[1]``
missed by 6.0 ps in func_a at SS on sign-off's reading. Route 7 had met that
path by hanging its first gates on the port itself, which saves the port
buffer's 24 ps. Three repairs of the routed database were tried on route
8a, each judged at the ECO:

- The routed ECO with ``-level``, which spends area on the worst paths once
  setup is met: no change (+1.1 ps on its reading), since it found no step
  on that path that it kept.
- The same with the ECO's area weight raised, so that it takes gains that
  cost more area: no change.
- One delay cell on the register's clock pin, as the tree step does for
  port registers: refused by its own guard, because the register's late
  clock arrival is already 374.3 ps at SS and a 20 ps cell would take it
  past the 380 ps insertion limit less 15 ps for routing. The path's 58 ps
  between the launch reference's late arrival and the capture clock's
  early one is the constraints' 5% OCV, not a register clocked early.

None was taken.

Route 8: the port buffer put back by the ECO
=============================================

Placement, the tree and routing are route 7's again, byte for byte. The
first ECO pass looks at every input (``ctl_clk``, a clock pin that drives
one switch gate, aside), gives each whose net holds anything but one
buffer a BUFx6f SLVT of its own, routes it incrementally and extracts
again. It then keeps every port net from the repair that follows, so that
the ECO itself can't take the buffer out.

.. code-block:: text

   eco: n6_tvalid had no port buffer, now input23612
   eco: 1 port buffers put back, setup worst slack 9.5 ps, hold 6.6 ps
   eco: after the ECO, setup worst slack 13.0 ps, hold 6.6 ps
   eco: after the hold ECO, setup worst slack 198.8 ps, hold 6.6 ps
   timing: func_a ss setup 6.5 ps, hold 18.4 ps

The buffer cost at least 12.6 ps on ``n6_tvalid``'s path, which route 7
met by more than its worst slack of 19.1 ps. The ports are checked
again on the final DEF: every input but ``ctl_clk`` drives exactly one
buffer.

Route 8 was then built again from a clean clone at commit 9521400 with an
empty build folder by ``make signoff``, and gave the same figures.

.. list-table:: Routed timing of route 8, read as sign-off reads it (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func_a
     - 6.5
     - 106.2
     - 154.2
     - 18.4
     - 11.5
     - 6.5
   * - func_b
     - 48.2
     - 248.2
     - 353.5
     - 18.4
     - 11.5
     - 6.5
   * - scan_shift
     - 191.6
     - 327.3
     - 397.5
     - 18.4
     - 11.5
     - 6.5

The worst setup path in func_a at SS is now ``n6_tvalid`` to
``u_crossbar.front_ready[1]``, on standard cells only. At TT and FF it is
slice 0's way-0 SRAM read into ``read_stale_age[0]``, an estimate since the
SRAM's view is typical only.

.. list-table:: Against route 7
   :header-rows: 1

   * - Figure
     - route 7
     - route 8
   * - Ports without a buffer (``ctl_clk`` aside)
     - 1 (``n6_tvalid``)
     - 0
   * - Setup in func_a at SS, sign-off reading
     - +19.1 ps
     - +6.5 ps
   * - Setup in func_b at SS
     - +50.4 ps
     - +48.2 ps
   * - Worst hold
     - +6.5 ps (FF)
     - +6.5 ps (FF)
   * - Edges over capacity at global route
     - 4 (1 track)
     - 4 (1 track), the same global route
   * - Logic cells
     - 116,843
     - 116,844
   * - Insertion delay from clk_a and clk_b, SS
     - 366.32 and 360.11 ps
     - 366.37 and 360.16 ps
   * - Shorter switch-output phase, simulated, SS / TT / FF
     - 370.30 / 370.15 / 370.23 ps
     - 370.30 / 370.15 / 370.23 ps
   * - Hand-off models against the block, worst at inputs and outputs
     - 5.77 and 30.29 ps
     - 5.78 and 30.15 ps

The cell count rises by the one port buffer (``make cell-count``: port
buffers 1,377, logic cells 116,844, 19,719 more than synthesis). The
switch path, its wires and its simulation are unchanged, and so are the
clock report's pulse figures (370.20, 370.21 and 370.20 ps). The views in
``views/`` were rebuilt from route 8, because the port buffer moves the
models' arcs.
