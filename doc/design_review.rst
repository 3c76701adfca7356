=========================
duvetyn-spa design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and read
only the requirements and the plan. They worked concrete cases through it and reported
only faults that they could show, each with its failing case. The plan was then fixed as
the first table shows. A second review of the revised design found the five cases of the
second table, and the design now handles them as *duvetyn-spa specification* states. The
protocol models found the four cases of the third table. Later changes to the architecture
are reviewed in the same way.

Each row names the test or run that covers it. The bench runs are those of the sign-off
testbench (``tb/spa_tb.sv``): workload, latency, switch, registers, parser, table,
backpressure, reset_core, reset_ctl, reset_both with two seeds, and scan, twelve in all.
Run "bench 1" passed the eleven runs that came before the scan run. The unit benches
stand under ``tests/cases/slice``, ``tests/cases/front`` and
``tests/cases/control`` (``make units``), the clock switch test under
``tests/cases/clock_switch``, and the protocol models run with ``make model``. The early
sign-off run (``make early``) holds the placed design's constraints and taps to the
limits, and the layout check (``make check-layout``) holds the placement to the floorplan
and scan targets. Run "route 13" is the routed design, with its extracted timing
(``make final-timing``, read as sign-off reads it), its clock report (``make
clock-report``) and the transistor-level simulation of its switch path (``make
switch-sim``), and "sign-off 11" is the whole sign-off run on it. Route 13 keeps the
floorplan, pins, power grid and flow of run "route 12" on the RTL with three mends (GTP-U
walk, slice queue sharing, the bridge's control reset). Earlier runs are named where a
figure comes from one.

.. list-table:: Review of the plan
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Acknowledgments matched only on equality, with every segment of a flow in one 4-way
       set. A delayed ACK of 3896 for ends 2448 and 3896 closed one entry and left the other
       to time out as a false loss, and a 50 Mb/s flow with a 40 ms RTT (about 170 segments
       in flight) evicted each entry about 0.9 ms after insertion, so no RTT was measured.
     - serious
     - One pending entry per flow and direction, sampling one segment per round trip.
       Cumulative cover test, (ack - sequence end) mod 2^32 below 2^31. Sequence
       differences computed ahead of the read register.
     - ``make model`` (entry model with delayed, cumulative and duplicate
       acknowledgments, a burst larger than the set and a fast retransmission). Table run
       (a delayed acknowledgment of two ends, a burst of ten segments, a fast
       retransmission).
   * - R2
     - The scanner read at edges 5 and 6 while a record sat in the launch register, so the
       record read at 9 instead of 7 and its event left at 15 (limit 14). Four loss events
       ahead of it in a shared queue pushed it to 16.
     - serious
     - The scanner reads only when no record is at its slice's queue head or launch
       register, and never twice in a row. Loss events have a queue of their own. An empty
       event queue is bypassed. The latency table counts the scan cycle.
     - Latency run with the scanner active and records at each of its phases, in modes A
       and B (run "bench 1"). ``make model`` (slice pipeline model, scan delay
       property).
   * - R3
     - Record events alone fill the event port at peak. After a pause longer than the
       timeout up to 4,096 entries go stale at once, and loss events taking port cycles
       refused about 4,000 records (795 per 1,000 over 20,000, limit 990).
     - serious
     - The composer serves the loss queues only in cycles with no record event ready.
     - Workload run at peak rate against a table full of stale entries (run "bench
       1").
   * - R4
     - The scanner checked room for four events when it issued, but a record's event
       issued a cycle earlier arrived after it. With ``evt_tready`` low the fifth event
       had no slot and was dropped, since the loop cannot stall.
     - serious
     - Credits for each event queue, taken at read issue. A record takes a slot of the
       record event queue, and a scan that finds stale ways takes a group of the loss
       queue (see M1). Both come back when the events leave.
     - Backpressure run with stale sets, every event checked. ``make model`` (slice
       pipeline model, events property). Slice unit bench, cases "record credits" and
       "loss credits".
   * - R5
     - CLK_SEL is in the ``ctl_clk`` domain, and a pulse on ``ctl_rst_n`` alone in mode B
       returned it to ``clk_a``, switching the core clock in mid-traffic and losing beats.
     - serious
     - CLK_SEL keeps its value through a reset of either domain alone and returns to
       ``clk_a`` only when both resets are asserted.
     - reset_ctl run (``ctl_rst_n`` alone in mode B during traffic). Registers run
       (CLK_SEL through a reset of each domain alone and of both).
   * - R6
     - Resets assert asynchronously but registers reset synchronously, so ``n3_tready``
       stayed high until the next edge and a beat transferred into a register under reset.
       With ``core_rst_n`` alone the register port accepted a write to a core register
       held in reset.
     - serious
     - Ready outputs forced low by the reset pin at once. A core-in-reset flag in
       ``ctl_clk`` holds off core register accesses. The register port's readies stay low
       until the control reset synchronizer releases the bridge, after the reset_ctl run
       found a read accepted in the first cycle after ``ctl_rst_n`` that was never
       answered.
     - reset_core, reset_ctl and reset_both runs, with each reset asserted at each cycle
       offset of a record and of a register write, and an access in the first cycle after
       each reset ends. Control unit bench (``bridge_tb``).
   * - R7
     - ``ctl_clk`` at 1481.5 ps against ``clk_a`` at 740.7 ps put a ``clk_a`` edge 0.1 ps
       before a ``ctl_clk`` edge, and every core to ``ctl_clk`` path in ``func_a`` was
       timed against 0.1 ps.
     - serious
     - Exactly 2:1, 740.741 ps and 1481.482 ps with rising edges aligned, in the plan, the
       limits and the constraints.
     - Early sign-off run on the placed design. Routed timing of ``func_a`` at SS, TT and
       FF (run "route 13") and sign-off's slack check (run "sign-off 11"). Sign-off 3 read
       ``evt_tready`` to the event counters 10.7 ps short; the composer now registers its
       sent pulses, and route 13 meets at SS by 16.3 ps.
   * - R8
     - With ``scan_en`` held at 1 in the shift constraints, the timer passes no edge
       through the ICGs. Gated registers had no clock in the flow and shift hold was never
       repaired, while sign-off times them. A switch side chosen by forcing its enable to
       1 fails in the same way.
     - serious
     - The flow times with ``scan_en`` and ``scan_mode`` free, and the sign-off modes hold
       them. A switch side is chosen by holding the other side's enable at 0. The block
       has since dropped its clock gates, so only the two side gates of the switch remain.
     - Routed timing in ``func_a``, ``func_b`` and ``scan_shift`` at SS, TT and FF, hold
       at FF +7.6 ps in ``scan_shift`` and +9.7 ps in the functional modes, after a hold
       ECO under the shift constraints (run "route 13"), and sign-off's slack check (run
       "sign-off 11").
   * - R9
     - The clock path from the north pins through the port buffer, switch and test mux to
       sinks 331 um away took about 475 ps at SS in RVT (limit 380), and LVT missed on
       gated branches.
     - serious
     - SLVT for the switch, the test muxes and the clock buffers, no clock gates in the
       tree, clock wires on M4 to M7.
     - Clock report on the routed design: insertion delay 377.0 ps from ``clk_a`` and
       370.9 ps from ``clk_b`` at SS, skew 48.0 ps (run "route 13"; run "route 12" read
       359.6 ps, 353.0 ps and 27.5 ps).
   * - R10
     - ``clk_a``'s phases are 370.37 ps. The planned switch's stages fell slower than they
       rose, so one phase came out short of 370 ps. The transistor-level simulation of the
       routed switch path (``make switch-sim``) gives its shorter phase as 369.79 ps at SS,
       370.13 ps at TT and 369.67 ps at FF on run "route 5". The 370 ps figure held only in
       zero-delay simulation, and there only by rounding at 1 ps.
     - serious
     - Switch output from matched inverting stages with equal loads. Judged in simulation
       of the RTL and the routed netlist at 100 fs, with the path's duty-cycle distortion
       per corner reported beside it, and listed as a miss where it takes a phase under
       370 ps.
     - ``tests/cases/clock_switch`` on the RTL (A, B, A under traffic, three seeds in both
       simulators). Control unit bench (``clock_mux_tb``). The transistor-level simulation
       of the routed switch path in an A, B, A switch (``make switch-sim``), with the
       stages sized on their simulated delays, gives a shorter phase of 370.30 ps at SS,
       370.16 ps at TT and 370.25 ps at FF (run "route 13"; run "route 12" read 370.33,
       370.16 and 370.24 ps, runs "route 10" and "route 11" 370.32, 370.17 and 370.24 ps,
       and runs "route 7" and "route 8" 370.30, 370.15
       and 370.23 ps); run "route 6" read 368.92,
       369.69 and 370.29 ps and run "route 5" 369.79, 370.13 and 369.67 ps. No phase in a
       switch-over is shorter than the running clock's. The clock report reads route 13's
       path from the Liberty tables at 370.18, 370.20 and 370.20 ps. ``make
       switch-sim-bad`` sees the simulation refuse a much weaker test-mux output.
   * - R11
     - The kit's ``fakeram_256x128`` model ORs each write into the old word, so the table
       clear after reset left stale or unknown bits.
     - minor
     - The project's model, which overwrites, used in every simulation.
     - reset_both run (seeds 1 and 7) and the slice unit bench (cases "table clear" from
       a random start and "reset clear"), both with the project's model. Sign-off's
       gate simulation runs the bench on the routed netlist with the same model (runs
       "sign-off 1" to "sign-off 11").
   * - R12
     - With an outer IPv6 header on N3, GTP-U starts at byte 62 or 66 in beat 1. Its walk
       ran after the last beat and was not in the latency budget.
     - minor
     - The parser walks every GTP-U layout in parallel, so the encapsulation adds no
       cycle. Latency table revised.
     - Parser run with outer IPv6, VLAN, GTP-U options, a PDU session container and
       inner IPv4. Latency run with the longest N3 encapsulations.
   * - R13
     - Hold cells at the SRAM pins sit at the loop's endpoints, and five RVT delay cells
       (190 ps at SS) would take the loop past the period.
     - minor
     - Hold delay on the short paths ahead of the final write mux, an SLVT read register,
       and a line for hold cells in the loop budget.
     - Hold is repaired after the tree with the nets at the SRAM pins held, then at the
       SRAM pins. Routed setup meets in ``func_a`` at SS (+16.3 ps) with hold +7.6 ps at
       FF (run "route 13").

.. list-table:: Review of the revised design
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Evicting live entries destroyed RTT samples at real flow counts. With 4,096
       entries and about 24 M new segments/s the mean entry life was 170 us against a
       20 ms RTT.
     - serious
     - A valid entry is never replaced. A segment that finds all four ways valid is left
       unsampled (SET_FULL), and only an acknowledgment at both taps or the timeout frees
       a way.
     - Table run with five flows in one set (the fifth gets SET_FULL and no entry is
       replaced). ``make model`` (ownership property, and ``entry_bad.m`` caught).
   * - S2
     - A sample could start at the segment's second tap. In a downlink bulk flow with a
       25 us transit, segment S went unsampled at N6 while the old entry was pending, the
       entry was freed, and S then started an entry at N3.
     - serious
     - Samples start only on records entering the gateway, decided by GW_N3_ADDR on the
       outer destination at N3 and by GW_N6_MAC_HI and GW_N6_MAC_LO on the destination MAC
       at N6, under CTRL.dir_check.
     - Table run (gateway direction), with a segment first seen at its leaving tap,
       which starts no sample.
   * - S3
     - A pause of a few seconds wrapped the 32-bit time. With 1 ns stamps and a 0.5 s
       timeout a 3 s pause gave false losses, and a 4.30 s pause made an old entry look
       5 ms old.
     - serious
     - The current time has 64 bits and advances by TIME_STEP every core cycle, pulled
       forward by later timestamps. TIMEOUT has 30 bits, and an entry is retired well
       before its 32-bit age can wrap.
     - ``tests/cases/pause``: entries retired while both taps stay idle, and a record
       3,000,000,000 ns after the last one, which retires the old entries and keeps its
       own. Table run (loss sides and flags). Registers run for the widths of TIMEOUT
       and TIME_STEP.
   * - S4
     - A loss event could leave during a rate switch while the exporter ran on another
       clock.
     - serious
     - CTRL.quiesce stops the scanners, and STATUS.idle reads 1 only when no event can
       appear. Software clears quiesce after the neighbours run on the new clock.
     - ``tests/cases/pause``: no event leaves while quiesced with stale entries in the
       table, and the losses leave once quiesce is cleared. Switch run (A, B, A at idle
       points of a sustained stream, no event lost). ``tests/cases/clock_switch``.
   * - S5
     - The N6 frame format was open, and a literal reading rejected plain TCP over IP on
       N6.
     - serious
     - N6 takes Ethernet, an optional VLAN tag and IPv4 or IPv6 followed directly by TCP,
       which is the inner header. Removing IP, UDP and GTP-U is N3's task alone.
     - Parser run with plain IPv4 and IPv6 TCP on N6 and a tunnelled frame on N6.

.. list-table:: Findings of the protocol models
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Loss credits returned only on pop. A scan that found fewer than four stale ways
       never got its unused credits back, and after one such scan the scanner could no
       longer issue.
     - serious
     - The loss queue holds two groups of four events. A scan that finds nothing stale
       takes no group, and a group comes back when its last event leaves.
     - Slice unit bench, case "loss credits". ``make model`` (slice pipeline model,
       progress property). Workload and backpressure runs.
   * - M2
     - A fast retransmission reached the second tap before the original, or the original
       was lost inside the gateway. The copy's transit was measured from the original's
       first sighting.
     - minor
     - No fix. Documented in *duvetyn-spa specification*, section Known weaknesses of the
       measurement.
     - ``make model`` (entry model, which accepts the case under its data property).
   * - M3
     - The original found its set full, a way freed and a retransmission started the
       sample while the original was inside the gateway. The original's transit was taken
       against the retransmission and could be negative, with no flag.
     - minor
     - No fix. Documented in *duvetyn-spa specification*, section Known weaknesses of the
       measurement.
     - ``make model`` (entry model, which accepts the case under its data property).
   * - M4
     - The scanner retired an entry and a retransmission started a new sample. An
       acknowledgment of the original gave an RTT that was too short, with no flag.
     - minor
     - No fix. Documented in *duvetyn-spa specification*, section Known weaknesses of the
       measurement.
     - ``make model`` (entry model, which accepts the case under its data property).
