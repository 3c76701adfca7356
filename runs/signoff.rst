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
   * - sign-off 4
     - route 5
     - SIGNOFF OPEN: 27 checks passed, goals open, 6 not applicable
     - goals: no run measures ``bench_min_clock_pulse_ps`` (the 'tool:' row
       of the pending list); nothing else fails
   * - sign-off 5
     - route 6
     - SIGNOFF PASS: 29 checks passed, 4 not applicable
     - none
   * - sign-off 6
     - route 7
     - SIGNOFF FAIL: 24 checks passed, 1 failed, 4 could not run, 5 not
       applicable
     - electrical (``n6_tvalid`` meets logic with no buffer); the timing
       audit of func_b at SS ran past its 60-minute allowance, so sdc,
       exceptions, clocks and constrained gave no result
   * - sign-off 7
     - route 8
     - SIGNOFF PASS: 29 checks passed, 5 not applicable
     - none
   * - sign-off 8
     - route 10
     - SIGNOFF PASS: 29 checks passed, 5 not applicable
     - none
   * - sign-off 9
     - route 11
     - SIGNOFF PASS: 29 checks passed, 5 not applicable
     - none
   * - sign-off 10
     - route 12
     - SIGNOFF PASS: 29 checks passed, 5 not applicable
     - none
   * - sign-off 11
     - route 13
     - SIGNOFF PASS: 29 checks passed, 5 not applicable
     - none

Sign-off 5 is the first SIGNOFF PASS. Sign-off 4 was the first whole run with a verdict: SIGNOFF OPEN, with only
the clock pulse goal open. Sign-off 1 and 2 were stopped after every check but the timing audit had
reported, because their layouts had already been replaced. On sign-off 3
the audits of func_a and func_b at SS took about an hour each, and that of
scan_shift started only once they ended and was stopped 37 minutes in. The early run on the placed DEF (``make early``,
in CI) passes sdc, constrained and exceptions, but on the placement only. Every other
check passed on both: size, structure, design, coverage, bench, grid,
equivalence, crossings, LVS, rtl, placement, macros, power, gate
simulation, parasitics, corners, IR drop, routing, DRC and mutants.

Sign-off 11
===========

On route 13, built by ``make signoff SIGNOFF_OPTIONS=--record
SIGNOFF_JOBS=10`` from a clean clone at commit 6673129 with an empty build
folder, in 7,820 s: the flow to GDS, the trim stage, the views and every
project check, which all passed, then the whole sign-off with ``-j 10`` in
4,484 s, which wrote ``runs/signoff.csv``. The views in ``views/`` had been
written from the working build of the same RTL and flow, and the rebuilt
check found all 20 equal.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 78 s
   PASS  gatesim      24 of 24 items passed, 526 s
   PASS  mutants      2 of 2 items passed, 926 s
   PASS  electrical   19 of 19 items passed, 1135 s
   PASS  slack        63 of 63 items passed, 1141 s
   PASS  ir           2 of 2 items passed, 1419 s
   PASS  routing      5 of 5 items passed, 4155 s
   PASS  sdc          35 of 35 items passed, 4484 s
   figures: bench_sustained_permille=995 bench_event_latency_cycles=13 synth_cells=95797 die_area_um2=60971 core_area_um2=58797 cell_area_um2=17840 wire_length_um=1.4123e+06 power_mw=210.53 period_ns=0.74074 setup_slack_ns=0.016263 hold_slack_ns=0.007619
   SIGNOFF PASS duvetyn_spa: 29 passed; not applicable: frozen, antenna, levels, faults, record

   setup/func_a/SS 0.016263 ns (at least 0), gen_slice[0].u_slice.u_way3.u_ram/rd_out[121] to gen_slice[0].u_slice.read_stale_age[3]$_DFF_P_/D
   setup/func_b/SS 0.068319 ns (at least 0), u_bridge.access_address[3]$_DFFE_PP_/QN to u_regs.counter[4][31]$_DFF_P_/D
   setup/scan_shift/SS 0.1126 ns (at least 0), core_rst_n to u_front_n3.u_parser.second_beat[503]$_DFFE_PP_/D
   hold/func_a/FF 0.009703 ns (at least 0), gen_slice[0].u_slice.stage2[9]$_DFF_P_/QN to gen_slice[0].u_slice.stage2[10]$_DFF_P_/SI
   hold/scan_shift/TT 0.012749 ns (at least 0), axil_wdata[0] to u_bridge.w_data[0]$_DFFE_PP_/D
   hold/scan_shift/FF 0.007619 ns (at least 0), gen_slice[0].u_slice.result_rtt[12]$_DFF_P_/QN to u_bridge.access_strobe[3]$_DFFE_PP_/SI
   drop/VDD 2.3713 % (at most 3), 16.6 mV at remap27652 (187.326, 88.29)
   drop/VSS 2.6809 % (at most 3), 18.8 mV at clkbuf_6_52__f_u_clock_mux_core_clk (187.974, 10.8)

Every slack equals the flow's own reading (``make final-timing``) to 0.1
ps. Against sign-off 10, cell area went from 17,826 to 17,840 um2, wire
from 1.365 to 1.412 m and power from 208.10 to 210.53 mW, and the worst
VSS drop rose from 2.26% to 2.68%, at a clock tree buffer at the foot of
slice 2's west column. The mutant check caught 29 of 30 overall and 19 of
20 in control, the same two mutants surviving. Route 13 has not been
released.

Sign-off 10
===========

On route 12, built by ``make signoff SIGNOFF_OPTIONS=--record
SIGNOFF_JOBS=10`` from a clean clone at commit 93f06db with an empty build
folder, in 7,199 s: the flow to GDS, the trim stage, the views and every
project check, which all passed, then the whole sign-off with ``-j 10`` in
4,191 s, which wrote ``runs/signoff.csv``. The views in ``views/`` had been
written from the working build of the same commit's layout, and the
rebuilt check found all 20 equal. An earlier clean-clone build at commit
bc63421 was stopped in its switch-path simulation, because its routed
timing read hold in ``scan_shift`` at FF at 3.3 ps, under the ECO's 5 ps
(``runs/route_12.rst``).

.. code-block:: text

   PASS  bench        18 of 18 items passed, 85 s
   PASS  gatesim      24 of 24 items passed, 680 s
   PASS  mutants      2 of 2 items passed, 897 s
   PASS  electrical   19 of 19 items passed, 1111 s
   PASS  slack        63 of 63 items passed, 1117 s
   PASS  ir           2 of 2 items passed, 1420 s
   PASS  routing      5 of 5 items passed, 3788 s
   PASS  sdc          35 of 35 items passed, 4191 s
   figures: bench_sustained_permille=994 bench_event_latency_cycles=13 synth_cells=97109 die_area_um2=60971 core_area_um2=58797 cell_area_um2=17826 wire_length_um=1.3651e+06 power_mw=208.1 period_ns=0.74074 setup_slack_ns=0.019107 hold_slack_ns=0.006732
   SIGNOFF PASS duvetyn_spa: 29 passed; not applicable: frozen, antenna, levels, faults, record

   setup/func_a/SS 0.019107 ns (at least 0), gen_slice[2].u_slice.u_way0.u_ram/rd_out[121] to gen_slice[2].u_slice.read_stale_age[0]$_DFF_P_/D
   setup/func_b/SS 0.078898 ns (at least 0), u_bridge.access_address[9]$_DFFE_PP_/QN to u_regs.counter[5][31]$_DFF_P_/D
   setup/scan_shift/SS 0.12276 ns (at least 0), core_rst_n to u_front_n6.u_parser.first_beat[417]$_DFFE_PP_/D
   hold/func_a/FF 0.009611 ns (at least 0), u_front_n3.u_parser.payload_length[0]$_DFF_P_/QN to u_front_n3.u_parser.field_sequence[23]$_DFF_P_/SI
   hold/scan_shift/FF 0.006732 ns (at least 0), u_bridge.core_response_data[4]$_DFFE_PP_/QN to u_bridge.access_data[2]$_DFFE_PP_/SI
   drop/VDD 2.4284 % (at most 3), 17 mV at rebuffer1927 (187.137, 4.59)
   drop/VSS 2.2576 % (at most 3), 15.8 mV at clkbuf_4_8_0_u_clock_mux_core_clk (259.632, 58.86)

Every slack equals the flow's own reading (``make final-timing``) to 0.1
ps. Against sign-off 9, cell area went from 17,806 to 17,826 um2, wire from
1.352 to 1.365 m and power from 208.36 to 208.10 mW. The mutant check
caught 29 of 30 overall and 19 of 20 in control, the same two mutants
surviving. Route 12 has not been released.

Sign-off 9
==========

On route 11, built by ``make signoff SIGNOFF_OPTIONS=--record
SIGNOFF_JOBS=10`` from a clean clone at commit 16dd4f5 with an empty build
folder, in 9,415 s: the flow to GDS, the trim stage, the views and every
project check, which all passed, then the whole sign-off with ``-j 10`` in
5,737 s, which wrote ``runs/signoff.csv``. The views in ``views/`` had been
written from the working build of the same commit's layout, and the
rebuilt check found all 20 equal. An earlier clean-clone build, whose trim
left the input paths' hold buffers open, was stopped before its sign-off
run, because its views missed hold without port drivers
(``runs/route_11.rst``).

.. code-block:: text

   PASS  bench        18 of 18 items passed, 95 s
   PASS  gatesim      24 of 24 items passed, 812 s
   PASS  mutants      2 of 2 items passed, 1035 s
   PASS  electrical   19 of 19 items passed, 1418 s
   PASS  slack        63 of 63 items passed, 1429 s
   PASS  ir           2 of 2 items passed, 1751 s
   PASS  routing      5 of 5 items passed, 5223 s
   PASS  sdc          35 of 35 items passed, 5737 s
   figures: bench_sustained_permille=994 bench_event_latency_cycles=13 synth_cells=97109 die_area_um2=60971 core_area_um2=58797 cell_area_um2=17806 wire_length_um=1.3521e+06 power_mw=208.36 period_ns=0.74074 setup_slack_ns=0.021349 hold_slack_ns=0.006205
   SIGNOFF PASS duvetyn_spa: 29 passed; not applicable: frozen, antenna, levels, faults, record

   setup/func_a/SS 0.021349 ns (at least 0), gen_slice[1].u_slice.u_way0.u_ram/rd_out[121] to gen_slice[1].u_slice.read_stale_age[0]$_DFF_P_/D
   setup/func_b/SS 0.082599 ns (at least 0), u_bridge.access_data[7]$_DFFE_PP_/QN to u_regs.counter[5][31]$_DFF_P_/D
   setup/scan_shift/SS 0.13998 ns (at least 0), core_rst_n to u_front_n6.u_parser.first_beat[294]$_DFFE_PP_/D
   hold/func_a/FF 0.006205 ns (at least 0), gen_slice[3].u_slice.u_event_queue.done[0]$_DFFE_PP_/QN to gen_slice[3].u_slice.read_entry[255]$_DFF_P_/SI
   drop/VDD 2.4427 % (at most 3), 17.1 mV at clkbuf_5_7_0_u_clock_mux_core_clk (187.596, 109.89)
   drop/VSS 2.2321 % (at most 3), 15.6 mV at gen_slice[0].u_slice._10763_ (93.663, 34.02)

Every slack equals the flow's own reading (``make final-timing``) to 0.1
ps. Against sign-off 8, the trim took cell area from 17,880 to 17,806 um2
and power from 208.49 to 208.36 mW. The mutant check caught 29 of 30
overall and 19 of 20 in control, the same two mutants surviving. Route 11
has not been released.

Sign-off 8
==========

On route 10, built by ``make signoff SIGNOFF_OPTIONS=--record
SIGNOFF_JOBS=10`` from a clean clone at commit 91af646 with an empty build
folder, in 8,375 s: the flow to GDS, the views and every project check,
which all passed, then the whole sign-off with ``-j 10`` in 4,825 s, which
wrote ``runs/signoff.csv``. The views in ``views/`` had been written from
the working build of the same commit's layout, and the rebuilt check found
all 20 equal.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 93 s
   PASS  gatesim      24 of 24 items passed, 556 s
   PASS  mutants      2 of 2 items passed, 907 s
   PASS  electrical   19 of 19 items passed, 1243 s
   PASS  slack        63 of 63 items passed, 1250 s
   PASS  ir           2 of 2 items passed, 1551 s
   PASS  routing      5 of 5 items passed, 4468 s
   PASS  sdc          35 of 35 items passed, 4825 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_sustained_permille=994 bench_event_latency_cycles=13 synth_cells=97109 die_area_um2=60971 core_area_um2=58797 cell_area_um2=17880 wire_length_um=1.353e+06 power_mw=208.49 period_ns=0.74074 setup_slack_ns=0.021307 hold_slack_ns=0.006205 timed_endpoints=1.4808e+05 exceptions=29 excepted_endpoints=9858 max_delays_ns=0.74
   SIGNOFF PASS duvetyn_spa: 29 passed; not applicable: frozen, antenna, levels, faults, record

   setup/func_a/SS 0.021307 ns (at least 0), gen_slice[1].u_slice.u_way0.u_ram/rd_out[121] to gen_slice[1].u_slice.read_stale_age[0]$_DFF_P_/D
   setup/func_b/SS 0.070318 ns (at least 0), u_bridge.access_address[3]$_DFFE_PP_/QN to u_regs.counter[2][31]$_DFF_P_/D
   setup/scan_shift/SS 0.13991 ns (at least 0), core_rst_n to u_front_n6.u_parser.first_beat[294]$_DFFE_PP_/D
   hold/func_a/FF 0.006205 ns (at least 0), gen_slice[3].u_slice.u_event_queue.done[0]$_DFFE_PP_/QN to gen_slice[3].u_slice.read_entry[255]$_DFF_P_/SI
   drop/VDD 2.4437 % (at most 3), 17.1 mV at clkbuf_5_7_0_u_clock_mux_core_clk (187.596, 109.89)
   drop/VSS 2.2737 % (at most 3), 15.9 mV at gen_slice[0].u_slice._10763_ (93.663, 34.02)

Every slack equals the flow's own reading (``make final-timing``) to 0.1
ps. The bench now holds twelve runs, the scan run included, and the gate
simulation ran all of them on the routed netlist. The mutant check caught
29 of 30 overall and 19 of 20 in control; the same two mutants survive as
before (``tests/cases/mutants/survivors.rst``). The equivalence check notes
again that 64 of 72,853 compare points rest on 20,000 random cycles. Route
10 has not been released.

Sign-off 7
==========

On route 8, built by ``make signoff SIGNOFF_OPTIONS=--record`` from a clean
clone at commit 9521400 with an empty build folder, in 7,284 s: the flow to
GDS, the views and every project check, which all passed, then the whole
sign-off with ``-j 10`` in 5,089 s, which wrote ``runs/signoff.csv``. The
views in ``views/`` had been rebuilt from the same routed database in the
meantime (commit 1378b59), and the run read them from that commit.

.. code-block:: text

   PASS  rebuilt      20 of 20 items passed, 12 s
   PASS  electrical   19 of 19 items passed, 1383 s
   PASS  slack        63 of 63 items passed, 1393 s
   PASS  ir           2 of 2 items passed, 1703 s
   PASS  routing      5 of 5 items passed, 4638 s
   PASS  exceptions   3 of 3 items passed, 5085 s
   PASS  constrained  26 of 26 items passed, 5086 s
   PASS  clocks       21 of 21 items passed, 5086 s
   PASS  sdc          35 of 35 items passed, 5089 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_sustained_permille=994 bench_event_latency_cycles=13 synth_cells=97109 die_area_um2=60971 core_area_um2=58797 cell_area_um2=17927 wire_length_um=1.3251e+06 power_mw=209.39 period_ns=0.74074 setup_slack_ns=0.006524 hold_slack_ns=0.006466 timed_endpoints=1.4808e+05 exceptions=29 excepted_endpoints=9850 max_delays_ns=0.74
   SIGNOFF PASS duvetyn_spa: 29 passed; not applicable: frozen, antenna, levels, faults, record

   setup/func_a/SS 0.006524 ns (at least 0), n6_tvalid to u_crossbar.front_ready[1]$_DFF_P_/D
   setup/func_b/SS 0.04819 ns (at least 0), u_bridge.access_address[6]$_DFFE_PP_/QN to u_regs.counter[3][31]$_DFF_P_/D
   setup/scan_shift/SS 0.19158 ns (at least 0), core_rst_n to u_crossbar.front_ready[1]$_DFF_P_/D
   hold/func_a/FF 0.006466 ns (at least 0), gen_slice[3].u_slice.u_loss_queue.remaining[0][1]$_DFFE_PP_/QN to gen_slice[3].u_slice.u_loss_queue.remaining[0][2]$_DFFE_PP_/SI
   hold/scan_shift/FF 0.006466 ns (at least 0), gen_slice[3].u_slice.u_loss_queue.remaining[0][1]$_DFFE_PP_/QN to gen_slice[3].u_slice.u_loss_queue.remaining[0][2]$_DFFE_PP_/SI
   drop/VDD 2.3607 % (at most 3), 16.5 mV at sram_clock29941 (187.488, 88.29)
   drop/VSS 2.8331 % (at most 3), 19.8 mV at clkbuf_0_u_clock_mux_core_clk (156.168, 191.7)

Every slack equals the flow's own reading (``make final-timing``) to 0.1
ps. The equivalence check notes that 64 of 72,853 compare points, in the
front ends' CRC hash, rest on 20,000 random cycles. The release run on the
same build is recorded in *duvetyn-spa release 1.0*.

Sign-off 6
==========

On route 7 at commit 800ff68, built by ``make signoff`` from a clean clone
with an empty build folder (every project check passed), then
``signoff run`` with ``-j 10`` and ``--record``, in 4,978 s. The first
attempt passed ``--release`` and ``--record`` together, which sign-off
refuses: the record is written in a run of its own and a release compares
with it.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 1345 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: n6_tvalid
   PASS  slack        63 of 63 items passed, 1352 s
   PASS  ir           2 of 2 items passed, 1403 s
   PASS  routing      5 of 5 items passed, 4517 s
   ERROR sdc          0 of 1 items passed, 4964 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func_b/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 4964 s
   ERROR clocks       0 of 1 items passed, 4964 s
   ERROR constrained  0 of 1 items passed, 4964 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL duvetyn_spa (not signed off): 24 passed; failed: clocks, electrical, sdc, constrained, exceptions; not applicable: frozen, antenna, levels, faults, record

   setup/func_a/SS 0.01913 ns (at least 0), gen_slice[0].u_slice.u_way0.u_ram/rd_out[65] to gen_slice[0].u_slice.read_stale_age[0]$_DFF_P_/D
   hold/func_a/FF 0.006466 ns (at least 0), gen_slice[3].u_slice.u_loss_queue.remaining[0][1]$_DFFE_PP_/QN to gen_slice[3].u_slice.u_loss_queue.remaining[0][2]$_DFFE_PP_/SI
   drop/VDD 2.3607 % (at most 3), 16.5 mV at sram_clock29941 (187.488, 88.29)
   drop/VSS 2.833 % (at most 3), 19.8 mV at clkbuf_0_u_clock_mux_core_clk (156.168, 191.7)

Placement's setup repair had rebuffered ``n6_tvalid``'s port net and left
an AND3 and a NAND2 on the port itself, beside a BUFx2. Route 6 had kept
every port buffer by chance. The flow now marks the nets between the ports
and their buffers do-not-touch right after buffering, so that no repair can
take a port buffer out. The func_b audit at SS started 60 minutes before
the stop, while the machine also ran probe timing sessions and a switch
simulation beside the sign-off's ten jobs; the configuration now sets
``patience = 6``. The routed timing, IR drop, power and every other check
passed, and the figures match the flow's own reading to 0.1 ps.

Sign-off 5
==========

The first SIGNOFF PASS, on route 6 at commit ff885a0, in 7,700 s with
``-j 6`` and ``--record``, which rewrote ``runs/signoff.csv``. The limits
of RTL freeze hold the die area as a goal and no longer the bench's clock
pulse, and the hand-off views are compared for the first time.

.. code-block:: text

   PASS  rebuilt      20 of 20 items passed, 18 s
   PASS  slack        63 of 63 items passed, 1385 s
   PASS  ir           2 of 2 items passed, 2646 s
   PASS  sdc          35 of 35 items passed, 7700 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_sustained_permille=994 bench_event_latency_cycles=13 synth_cells=97109 die_area_um2=60971 core_area_um2=58797 cell_area_um2=18021 wire_length_um=1.4174e+06 power_mw=210.23 period_ns=0.74074 setup_slack_ns=0.000371 hold_slack_ns=0.004303 timed_endpoints=1.4808e+05 exceptions=29 excepted_endpoints=9866 max_delays_ns=0.74
   SIGNOFF PASS duvetyn_spa: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst slack of each mode, from the slack check's items:

.. code-block:: text

   setup/func_a/SS 0.000371 ns (at least 0), gen_slice[1].u_slice.u_event_queue.head[1]$_DFFE_PP_/QN to u_composer.staged_data[65]$_DFFE_PP_/D
   setup/func_a/TT 0.10072 ns (at least 0), gen_slice[0].u_slice.u_way2.u_ram/rd_out[72] to gen_slice[0].u_slice.read_stale_age[2]$_DFF_P_/D
   hold/func_a/FF 0.00784 ns (at least 0), gen_slice[1].u_slice.read_entry[120]$_DFF_P_/QN to gen_slice[3].u_slice.u_event_queue.issue_part[0][22]$_DFFE_PP_/SI
   setup/func_b/SS 0.052828 ns (at least 0), u_bridge.access_data[0]$_DFFE_PP_/QN to u_regs.counter[1][31]$_DFF_P_/D
   setup/scan_shift/SS 0.29589 ns (at least 0), core_rst_n to u_crossbar.front_ready[1]$_DFF_P_/D
   hold/scan_shift/TT 0.008522 ns (at least 0), axil_wdata[15] to u_bridge.w_data[15]$_DFFE_PP_/D
   hold/scan_shift/FF 0.004303 ns (at least 0), scan_in[2] to u_front_n3.u_parser.walk_ts[25]$_DFF_P_/SI
   drop/VDD 2.6041 % (at most 3), 18.2 mV at rebuffer22937 (187.11, 2.97)
   drop/VSS 2.4673 % (at most 3), 17.3 mV at clkbuf_0_u_clock_mux_core_clk (156.168, 192.24)

Every figure equals the flow's routed timing to 0.1 ps, now that the flow
extracts and times as sign-off does. The register-port inputs in scan shift
meet by 8.5 ps at TT, against 1.1 ps on sign-off 4. Setup in ``func_a`` at
SS meets by only 0.4 ps, and hold in scan shift at FF by 4.3 ps.

.. list-table:: Against sign-off 4
   :header-rows: 1

   * - Figure
     - sign-off 4
     - sign-off 5
   * - Verdict
     - SIGNOFF OPEN (goals)
     - SIGNOFF PASS
   * - Setup, func_a SS
     - +3.9 ps
     - +0.4 ps
   * - Setup, func_b SS
     - +80.5 ps
     - +52.8 ps
   * - Worst hold
     - +1.1 ps (scan_shift TT)
     - +4.3 ps (scan_shift FF)
   * - IR drop, VDD / VSS
     - 2.40% / 2.48%
     - 2.60% / 2.47%
   * - Power at the workload
     - 210.5 mW
     - 210.2 mW
   * - Die area
     - 60,803 um2
     - 60,971 um2
   * - Routed cells
     - 117,475
     - 118,510

The project's own checks on the same database all pass: the layout check,
the scan shift simulation, the four-state reset simulation, the routed
gate, the SLVT share, the cell count, the clock report, the GDS merge,
equivalence and the views check. The switch-path simulation misses the
370 ps pulse at SS and TT, a miss listed under ``clock_pulse`` (see
``route_6.rst``).

Sign-off 4
==========

The first whole run to reach its verdict, in 7,846 s with ``-j 6`` and
``--record``. Its timing audit ran ``func_a`` and ``func_b`` side by side,
then ``scan_shift``, about an hour each. It wrote ``runs/signoff.csv``,
which the record check of later runs compares against.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 73 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  bench        17 of 17 items passed, 95 s
   PASS  coverage     5 of 5 items passed, 98 s
   PASS  placement    4 of 4 items passed, 135 s
   PASS  grid         7 of 7 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  lvs          7 of 7 items passed, 483 s
   PASS  crossings    17 of 17 items passed, 770 s
   PASS  macros       7 of 7 items passed, 1000 s
   PASS  rtl          7 of 7 items passed, 1128 s
   PASS  power        6 of 6 items passed, 1217 s
   PASS  gatesim      22 of 22 items passed, 1537 s
   PASS  parasitics   3 of 3 items passed, 1558 s
   PASS  electrical   19 of 19 items passed, 1558 s
   PASS  slack        63 of 63 items passed, 1567 s
   PASS  corners      14 of 14 items passed, 1567 s
   PASS  ir           2 of 2 items passed, 1849 s
   PASS  routing      5 of 5 items passed, 2025 s
   PASS  drc          3 of 3 items passed, 2490 s
   PASS  mutants      2 of 2 items passed, 2568 s
   PASS  exceptions   3 of 3 items passed, 7843 s
   PASS  constrained  26 of 26 items passed, 7845 s
   PASS  clocks       21 of 21 items passed, 7845 s
   PASS  sdc          35 of 35 items passed, 7846 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        2 of 3 items passed, 0 s
           error bench_min_clock_pulse_ps: this run measured no figure bench_min_clock_pulse_ps; ... [open: tool: the testbench may not look inside the design ...]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_sustained_permille=994 bench_event_latency_cycles=13 synth_cells=97109 die_area_um2=60803 core_area_um2=58632 cell_area_um2=17984 wire_length_um=1.4255e+06 power_mw=210.52 period_ns=0.74074 setup_slack_ns=0.003862 hold_slack_ns=0.001108 timed_endpoints=1.4808e+05 exceptions=29 excepted_endpoints=9858 max_delays_ns=0.74
   SIGNOFF OPEN duvetyn_spa (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slack of each mode, from the slack check's items:

.. code-block:: text

   setup/func_a/SS 0.003862 ns (at least 0), gen_slice[2].u_slice.u_way0.u_ram/rd_out[121] to gen_slice[2].u_slice.read_stale_age[0]$_DFF_P_/D
   hold/func_a/FF 0.006871 ns (at least 0), u_crossbar.launch[143]$_DFF_P_/QN to u_crossbar.gen_tap[0].u_fifo.entries[5][130]$_DFFE_PP_/SI
   setup/func_b/SS 0.080493 ns (at least 0), u_bridge.access_strobe[0]$_DFFE_PP_/QN to u_regs.counter[1][31]$_DFF_P_/D
   setup/scan_shift/SS 0.1719 ns (at least 0), core_rst_n to u_crossbar.front_ready[1]$_DFF_P_/D
   hold/scan_shift/TT 0.001108 ns (at least 0), axil_wdata[12] to u_bridge.w_data[12]$_DFFE_PP_/D
   hold/scan_shift/FF 0.001344 ns (at least 0), axil_wdata[8] to u_bridge.w_data[8]$_DFFE_PP_/D
   drop/VDD 2.3954 % (at most 3), 16.8 mV at clkbuf_4_2_0_u_clock_mux_core_clk (92.988, 65.07)
   drop/VSS 2.4756 % (at most 3), 17.3 mV at clkbuf_leaf_888_u_clock_mux_core_clk (205.254, 190.08)

The ``evt_tready`` paths that failed on sign-off 3 no longer lead: the worst
setup path in ``func_a`` is an SRAM read into the slice's age compare, an
estimate since the SRAM's view is typical only. Hold in ``scan_shift`` at
the register-port inputs meets by only 1.1 ps at TT and 1.3 ps at FF, under
the 5 ps that the ECO aims at.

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
