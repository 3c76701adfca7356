=====================================
route 13: three RTL mends, laid out
=====================================

Route 13 is route 12's flow, floorplan, pins and power grid on the RTL
with three mends: the GTP-U walk reads byte 11 only while E is set, a slice
queue gives its last free place to the two taps in turn, and a control
reset leaves the bridge's held write flag alone. Synthesis, placement, the
tree and the routes are new. Each mend has a test in the project's
testbench that fails on route 12's RTL (commit 65f4221) and passes on
route 13's.

The three defects
=================

GTP-U with S or PN set and E clear
----------------------------------

The walk took byte 11 of the GTP-U header as a next extension type
whenever any of E, S or PN was set. With S or PN set and E clear and a
nonzero byte 11 (0x85, 0x01 or 0xC0), the parser walked an extension chain
into the inner header, took its first byte (0x45 or 0x6x) as an extension
length, and gave the record UNSUPPORTED with no outcome, counted in
PARSE_ERRORS. 3GPP TS 29.281, section 5.1, says the field is not
interpreted while E is clear. The chain and the 12-byte layout now both
depend on E, in the parser and in the reference model.

The parser run now sends 18 flows with first byte 0x32, 0x31 or 0x33, byte
11 at 0x85, 0x01 or 0xC0 and an inner IPv4 or IPv6 header at GTP-U byte
12, and 8 with E set and one extension header. Each N3 record must be OK
and STARTED, its N6 sighting TRANSIT, and PARSE_ERRORS must not move. The
front unit bench checks three such frames field by field.

One slice fed by both taps
--------------------------

The slice frees one place in its record queue every two cycles. With N3
sending a record every two cycles into one slice, N3's launch FIFO offered
in the same cycle each time, and the queue gave N3 the last place whenever
both taps offered. N6's records for that slice waited as long as N3 went
on, N6's launch FIFO filled and ``n6_tready`` stayed low for every slice.
A one-bit turn per slice queue now gives the last place to the taps in
turn, and changes each time both offer with one place left.

The table run keeps one tap at its peak into one slice and, 300 cycles
in, offers three records for the same slice at the other tap, first with
N3 busy and then with N6 busy. Each of the three must have its event
within 60 cycles. Both taps then send at their peak into the slice, and
each must have 400 to 600 of every 1,000 beats accepted.

Control reset during a core write in mode B
-------------------------------------------

The control reset cleared ``access_write`` at the same ``ctl_clk`` edge that
dropped the request. In mode B the core sees the request for up to two more
of its cycles, and ``access_write`` reaches the core's write enables as
``reg_write`` with no register in the core clock, so the flag could fall
within a few ps of the core edge that takes the write, and a register could
keep a mix of old and new bits. The control reset now leaves the whole held
access alone.

The bridge unit bench asserts that ``reg_write``, ``reg_address``,
``reg_write_data`` and ``reg_write_strobe`` hold while the core sees the
request and has not acknowledged it, with a control reset at four points in
each of 8 cycles after the request rises, and checks that TIMEOUT then reads
the whole old or the whole new value. The testbench's reset_ctl run, which
sees only the ports, pulls ``ctl_rst_n`` at three points in each of the 16
``ctl_clk`` cycles after a TIMEOUT write is taken, and expects the new value
whenever the reset acts one edge or more after the request rose. That is
stricter than *duvetyn-spa interface*, section Concurrent requests, which
lets a dropped access take effect or not: the run rests on the bridge
raising its request three edges after it takes the write.

.. list-table:: The tests on route 12's RTL and on route 13's
   :header-rows: 1

   * - Test
     - route 12's RTL (65f4221)
     - route 13's RTL
   * - parser run
     - stops after 12 errors: "case expects status OK: tap 0 #48 ...
       UNSUPPORTED data NONE"
     - passes
   * - front bench, GTP-U frames
     - the three frames differ, and later rejected records follow
     - passes
   * - table run, late records
     - "N6 record 2 for slice 3 has no event 400 cycles after its offer"
     - events 15 to 25 cycles after the offer (bound 60)
   * - table run and front bench, both taps at peak
     - N3 1,000 and N6 0 per 1,000 beats
     - 500 and 500 per 1,000
   * - reset_ctl run
     - 6 errors, 33 of 48 writes land
     - passes, 39 of 48 land
   * - bridge bench
     - 5 errors: "access changed ... while the core serves it"
     - passes, 32 of 32 writes land

The parser, table and reset_ctl runs also pass on seeds 1 to 97.

Synthesis
=========

Synthesis of the mended RTL gives 95,813 cells with 23,446 registers (four
more, the turns), against 97,125 and 23,442 for route 12's RTL. The
two parsers' counts fell by 6 and 7, and units whose RTL did not change
moved by up to 8% either way (``u_event_queue`` of slice 1 by 242 cells), because the
mapping is global. The synthesis estimate misses the clock by 16 ps where
route 12's met it by 1 ps, on a slice's SRAM read into ``read_stale_age``.

Layout
======

.. code-block:: text

   place: worst slack 25.9 ps, total 0.0 ps under the flow constraints
   cts: setup worst slack 5.2 ps, total 0.0 ps
   cts: hold worst slack 5.1 ps, total 0.0 ps
   route: global route has 31 gcell edges over capacity, by at most 2 tracks
   route: after repair, 28 gcell edges over capacity, by at most 1 tracks
   route: after routed repair, setup worst slack 10.7 ps, hold 6.1 ps
   route: 0 violations after detailed routing
   eco: after the ECO, setup worst slack 15.5 ps, hold 6.1 ps
   trim: 2512 hold buffers
   trim: 959 hold buffers behind the input ports kept, 1553 to try
   trim: 917 cells removed, all hold buffers, in 758 s
   eco: after the hold ECO, setup worst slack 111.5 ps, hold 10.1 ps

Global routing ends with 31 edges over capacity, two of them by two
tracks, and 28 after the repair, where route 12 left 9 and 8. The
congestion report of the route stage lists 39 gcells. Thirty of them lie
in the strip above the columns (y 169 to 190 um), from x = 142 um east of
the clock root to x = 229 um over slice 3, six in the passage under the
middle double column at its pin edges (x = 128.82, 151.05 and 184.11 um,
y 0 to 4.6 um), and three at the pin edges of slice 2's columns, two of
them beside the gap between a column's SRAMs. Route 12 had two in the
strip. The route stage's allowance of two tracks holds, and detailed
routing closes every edge with no violation. The trim took 288 trials of
its 600.

Route 13's checks
=================

Built from a clean clone at commit 6673129 by ``make signoff``, route 13
gave the same synthesis, stitch, trim, ECO, routes and timing as the
working build, and every project check passed. On the flow's reading,
which is sign-off's:

.. code-block:: text

   timing: func_a ss setup 16.3 ps, hold 22.6 ps
   timing: func_b ss setup 68.3 ps, hold 22.6 ps
   timing: scan_shift ss setup 112.6 ps, hold 22.6 ps
   timing: func_a ff setup 172.8 ps, hold 9.7 ps
   timing: scan_shift tt setup 290.9 ps, hold 12.7 ps
   timing: scan_shift ff setup 387.3 ps, hold 7.6 ps
   clock: func_a ss latency   377.04 ps, limit 380.00 ps, met
   clock: func_a ss skew       47.99 ps, limit 60.00 ps, met
   switch sim: ss shortest high 370.404 ps, low 370.304 ps, limit 370 ps, PASS, clock report 370.18 ps
   check_cells: pass  SLVT share 15.1% (limit 35%)
   check_views:    0.0 s  worst difference at output ports 29.17 ps, allowed 35.00 ps
   cell count: hold repair                                      1639
   cell count: change since synthesis                         +18506

.. list-table:: Route 13 against route 12
   :header-rows: 1

   * - Figure
     - route 12
     - route 13
   * - Setup, func_a / func_b / scan_shift at SS
     - 19.1 / 78.9 / 122.8 ps
     - 16.3 / 68.3 / 112.6 ps
   * - Hold at FF, functional modes / scan_shift
     - 9.6 / 6.7 ps
     - 9.7 / 7.6 ps
   * - Hold at TT / SS, every mode
     - 16.0 / 23.5 ps
     - 12.7 / 22.6 ps
   * - Hold without port drivers in scan_shift, SS / TT / FF
     - 17.0 / 6.0 / 2.1 ps
     - -4.4 / -6.9 / -4.7 ps
   * - Logic cells, added since synthesis, SLVT share
     - 115,707, +18,582, 13.9%
     - 114,319, +18,506, 15.1%
   * - Insertion from clk_a at SS, skew at SS
     - 359.6, 27.5 ps
     - 377.0, 48.0 ps
   * - Shorter switch-output phase, SS / TT / FF
     - 370.33 / 370.16 / 370.24 ps
     - 370.30 / 370.16 / 370.25 ps
   * - Hand-off models against the block, worst at inputs / outputs
     - 6.3 / 29.6 ps
     - 5.6 / 29.2 ps
   * - Edges over at global route / after the repairs
     - 9 / 8
     - 31 / 28
   * - Static IR drop, VDD / VSS
     - 2.43 / 2.26%
     - 2.37 / 2.68%
   * - Power at the workload
     - 208.1 mW
     - 210.5 mW

Sign-off 11, the whole sign-off run on this build, ends SIGNOFF PASS with
29 checks passed and 5 not applicable (``runs/signoff.rst``). Its slacks
equal the flow's to 0.1 ps. The bench's 18 runs, the gate simulation's 24
and the coverage check pass with the new cases, and the mutant check
catches the same 29 of 30 and 19 of 20 as on route 12.

The same build also passed the CI steps that ``make signoff`` leaves out,
run on the working build of the same RTL and flow: layout-timing, picture,
check-layout-bad, check-route-bad, check-cells-bad, clock-report-bad,
gds-bad, equiv-bad, check-views-bad and switch-sim-bad. Each bad case was
refused as it should. The unit benches (``make units``) passed on the
mended RTL with the new cases, and fail on route 12's RTL as listed above.

What remains
============

- Global routing leaves 31 edges over at global route, against 9 on route
  12, and the allowance stays at two tracks. The routed repair's global
  route left 40 edges over the route stage's reserve, and the ECO and trim
  routes 44,874 and 109 over the layout rules' 25% reserve; none of these
  is checked, and detailed routing closes every net with no violation.
- Timed without port drivers, as the views are written, hold in
  ``scan_shift`` misses by up to 6.9 ps at TT, on the register port's data
  inputs into the bridge's ``w_data`` and ``aw_address`` registers. With the
  constraints' driver the same paths meet by 12.7 ps. The functional modes
  meet by 3.9 ps at TT without a driver.
- The tree's insertion delay at SS is 3 ps inside its 380 ps limit and its
  skew 48.0 ps, up from 359.6 and 27.5 ps on route 12. Nothing in the flow
  aims below the limits.
- The worst VSS drop rose to 2.68%, which leaves the chip's grid 0.32% of
  the supply.
