=========================
duvetyn-spa specification
=========================

duvetyn-spa measures TCP segments as they cross a user-plane gateway of the mobile core.
It watches the radio-side tap (N3) and the core-side tap (N6) and sees each segment once at
each tap. It pairs the two sightings of a segment with the acknowledgment that returns for
it, and from their timestamps it reports the segment's transit through the gateway and the
round-trip time (RTT) seen at each tap. A segment that enters and never leaves, or whose
acknowledgment never returns, is reported as a loss on the radio side or the core side.

Every record that a tap delivers gives exactly one event, so that the exporter can align
the events one to one with its packet store. Loss events from the timeout scanner are
extra events. The block is one flat level in ASAP7, top module ``duvetyn_spa``, with a
1.35 GHz core clock and 16 SRAMs. Its first synthesis gives 94,964 cells (run "synthesis of
2026-12-23"). Its ports, the record and event formats and the registers are specified in
*duvetyn-spa interface*. What the chip must provide, the pins, the modes, scan and the
hand-off views are given in *duvetyn-spa integration*.

What is measured
================

An uplink segment from a handset enters the gateway at N3 and leaves it at N6. Its
sighting at N3 starts an entry in the table. Its sighting at N6 gives the transit, which is
the N6 timestamp minus the N3 timestamp. The server's acknowledgment passes N6 first and
gives the RTT at N6, the round trip from N6 to the server and back. It then passes N3 and
gives the RTT at N3, and the entry is freed. A downlink segment takes the same steps in
the other order, from N6 to N3, and its RTT at N3 is the round trip on the radio side.

A bulk flow has far more segments in flight than a set has ways, so the table samples.
Each flow and direction holds at most one pending entry, which follows one segment per
round trip in the way that TCP's RTT estimate does. The entry is freed when the
acknowledgment has passed both taps or when it times out, and the flow's next segment
then starts a new sample. A segment that is not sampled still gets an event, with no
measurement in it.

Samples start only on segments that enter the gateway. You give the gateway's N3 address
and N6 MAC address in the registers GW_N3_ADDR, GW_N6_MAC_HI and GW_N6_MAC_LO and set
CTRL.dir_check. With dir_check at 0, every data segment can start a sample, including one
that the table sees first at the tap where it leaves. Use that setting only for tests.

Units and data flow
===================

Records flow from west to east. Each tap's record is registered at the port, parsed,
hashed and sent through the crossbar to one slice. The slice reads one set of its table,
compares and updates it, and writes it back. The composer merges the slices' events into
the event stream.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 52

   * - Unit
     - Modules
     - Copies
     - Function
   * - front end
     - ``spa_front``, ``spa_parser``, ``spa_hash``, ``spa_crc32``
     - 2
     - Port registers for both beats, then Ethernet, IP, UDP and (N3 only, parameter
       ``RADIO_SIDE``) GTP-U. The parser extracts the inner TCP 5-tuple, sequence,
       acknowledgment, flags and payload length and decides whether the segment enters the
       gateway. The hash orders the endpoints and takes the CRC-32 that gives the slice, the
       set and the signature. The front end numbers the records of its tap.
   * - crossbar
     - ``spa_crossbar``, ``spa_launch_fifo``, ``spa_slice_queue``
     - 1
     - A launch register for each tap, loaded every cycle, a launch FIFO of six records for
       each tap that holds what the slice queues refuse, and a record queue of two records
       for each slice.
   * - slice
     - ``spa_slice``, ``spa_sram``, ``spa_way_compare``, ``spa_slice_update``,
       ``spa_scanner``, ``spa_event_queue``, ``spa_loss_queue``
     - M
     - A 4-way table of 256 sets in four SRAMs (one way each), the way compares ahead of the
       read register, the read register, update and write, the timeout scanner, the record
       event queue of four events and the loss queue of two groups of four events.
   * - composer
     - ``spa_composer``
     - 1
     - Round-robin over the slices' record event queues, then over their loss queues, event
       format, staging register and event port register.
   * - registers
     - ``spa_regs``, ``spa_axil_bridge``
     - 1
     - AXI4-Lite slave in the ``ctl_clk`` domain, the bridge into the core, the core
       settings and counters.
   * - timebase
     - ``spa_timebase``
     - 1
     - The current time ``now`` used by the scanners.
   * - clocking
     - ``spa_clock_mux``, ``spa_sync``, ``spa_reset_sync``
     - 1, as needed
     - The glitch-free clock switch and test muxes built from kit cells, two-flop
       synchronizers and reset synchronizers.

M is the sizing parameter ``SLICES``, from 2 to 5 with 4 as the default. Each slice has
four SRAMs, and M = 4 gives the 16 SRAMs and 4,096 entries. The slice is chosen from the
hash by a multiply and shift, which lets M be any number in the range.

The hash does not depend on the direction of the segment. A segment and its
acknowledgment reach the same slice and set, and the records of one flow meet in one slice
and keep their order there. Records of one tap keep their order. Records of the two taps
are applied in the order in which they enter the slice's record queue, so a record that
waits in its launch FIFO can be overtaken by a later record of the other tap. A record
whose status is not OK goes to the slices in turn, starting from slice 0 after a core
reset, with its flow fields (set, signature, sequence end, acknowledgment and flags) set to
zero. It takes a slot in its slice's record event queue and passes the slice's pipeline
without reading the SRAMs.

Apart from the two side gates of the clock switch, the block has no clock gates. Wide
registers load by enable, so the clock tree has no gated branches.

Size
----

The first synthesis at SLICES = 4 (run "synthesis of 2026-12-23") gives the figures below.
Of its cells 7.3% are SLVT. Its areas are used in the section Floorplan.

.. list-table:: Cells by unit, SLICES = 4
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells
   * - each slice
     - 12,311 to 12,846
   * - crossbar
     - 14,991
   * - N3 front end (parser 6.8k, hash 2.7k)
     - 9,549
   * - N6 front end
     - 7,434
   * - composer
     - 7,149
   * - top-level glue
     - 2,404
   * - registers
     - 1,524
   * - timebase
     - 892
   * - bridge
     - 507
   * - clock switch
     - 21
   * - whole block, 23,566 of them registers
     - 94,964

The same synthesis at SLICES = 3 gives 79,369 cells and at SLICES = 5 gives 108,823 cells.
M stays at 4. The requirement of 16 SRAMs ties M to 4, because each slice holds four of
them, and the cell count of 95,000 lies only 12% above the estimate of 85,000 from the plan.

Throughput
----------

You can offer at most one record every two core clock cycles on each tap. That is 675 M
records/s per tap in mode A, above the 400GbE minimum-frame rate of 595.2 M frames/s, and
350 M records/s in mode B, above the 200GbE rate of 297.6 M frames/s. A slice takes one record
every two cycles. With both taps at their peak and random flows, each of four slices
receives 0.25 records per cycle on average, half of what it can take. At least 990 of
every 1,000 records offered in this way must be accepted (figure ``sustained_permille``).
The bench's workload run accepts 994 of every 1,000 records offered at peak rate against a
table holding 1,575 stale entries (run "bench 1").

The event port carries one event per cycle. With both taps at their peak it is full of
record events. Loss events then wait, and no record is refused for them. At the 400GbE
minimum-frame rate 12% of the port's cycles are left for loss events (2 x 595.2 / 1350 =
0.88), and at the 200GbE rate in mode B 15% are left.

Latency
=======

An event must transfer at most 14 core clock cycles after its record's last beat, with
``evt_tready`` high and no contention, in both modes and with the scanner active (figure
``event_latency_cycles``). Edge 0 is the core clock edge at which beat 1 transfers. The
table gives the schedule as built. The cycle counts are the same in both modes, and the
times follow from the periods of 740.741 ps and 1428.571 ps.

.. list-table:: Schedule of a record and its event
   :header-rows: 1
   :widths: 8 56 18 18

   * - Edge
     - Register loaded
     - Mode A (ns)
     - Mode B (ns)
   * - 0
     - beat 1 in the port register
     - 0
     - 0
   * - 1
     - GTP-U walk and inner header position (N3), IP check (N6)
     - 0.741
     - 1.429
   * - 2
     - extracted fields: inner addresses, ports, sequence, acknowledgment, flags, lengths
     - 1.481
     - 2.857
   * - 3
     - endpoint compare and swap in the hash, payload length in the parser
     - 2.222
     - 4.286
   * - 4
     - CRC-32 (slice, set, signature), sequence end and entering flag
     - 2.963
     - 5.714
   * - 5
     - crossbar launch register, record at its slice through the empty slice queue
     - 3.704
     - 7.143
   * - 6
     - SRAM address latched (T)
     - 4.444
     - 8.571
   * - 7
     - read register (T+1)
     - 5.185
     - 10.000
   * - 8
     - SRAM write and result register (T+2)
     - 5.926
     - 11.429
   * - 9
     - record event complete in the event queue, at the slice's output (T+3)
     - 6.667
     - 12.857
   * - 10
     - composer staging register (arbitration and format)
     - 7.407
     - 14.286
   * - 11
     - event port register, ``evt_tvalid`` high
     - 8.148
     - 15.714
   * - 12
     - event transfer
     - 8.889
     - 17.143

The event transfers at edge 12 when the slice can take the record at edge 6. A scan read
issued at edge 4, before the record was visible to the scanner, makes edge 6 a write slot,
so the record's address is latched at edge 7 and its event transfers at edge 13 (9.630 ns
in mode A, 18.571 ns in mode B). One cycle is left to the limit at edge 14 (10.370 ns in
mode A, 20.000 ns in mode B). The parser walks every GTP-U layout in parallel, so the
encapsulation adds no cycle.

The units hold these bounds at their boundaries. The front end puts a record on its slice
after edge 5. A record whose SRAM address is latched at edge T has its event at the slice's
output after edge T+3 when the event queue is empty. An event at the slice's output after
edge E transfers at edge E+3. The bench's latency run, with the scanner active and records
at each of its phases and with the longest N3 encapsulations, measures 13 cycles in modes A
and B (run "bench 1").

Table entry
===========

An entry is one 128-bit SRAM word. Timestamps in the entry are the low 32 bits of the
records' 64-bit timestamps.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - sig
     - flow signature
   * - 55:24
     - seq_end
     - sequence end of the sampled segment
   * - 87:56
     - ts_n3
     - timestamp of the sighting at N3
   * - 119:88
     - ts_n6
     - timestamp of the sighting at N6
   * - 120
     - valid
     - the way holds an entry
   * - 121
     - dir
     - 0 uplink (entered at N3), 1 downlink (entered at N6)
   * - 122
     - seen_n3
     - the segment has passed N3
   * - 123
     - seen_n6
     - the segment has passed N6
   * - 124
     - ack_n3
     - an acknowledgment that covers it has passed N3
   * - 125
     - ack_n6
     - an acknowledgment that covers it has passed N6
   * - 126
     - retx
     - a retransmission of it was seen
   * - 127
     - swapped
     - orientation of the data sender in the canonical 5-tuple

A record with status OK looks up two ways in its set. Its data way D is the valid way
whose signature equals the record's and whose swapped bit equals the record's. Its
acknowledgment way A is the valid way whose signature equals the record's and whose
swapped bit differs. At most one of each exists, and a flow holds at most two ways of a set.
Two flows that share a set and a signature are treated as one flow. The slice looks for D
only when the record carries data and for A only when its ACK flag is set.

Sequence numbers and timestamps are compared modulo 2^32. The difference diff(a, b) is
(a - b) mod 2^32 read as a signed number. In what follows, k is the tap of the record (N3
or N6), ts_k is the entry's timestamp for that tap and seen_k and ack_k are its flags for
that tap.

Record outcomes
===============

Each record with status OK reads its set once and writes it once. The data part applies
when the segment carries data, which is when its sequence end differs from its sequence
number. The acknowledgment part applies when its ACK flag is set. A segment that does both
goes through both parts in the same read and write. The outcomes and the pipeline that
applies them are checked by the protocol models, which are described in the section
Protocol models.

.. list-table:: Data part
   :header-rows: 1
   :widths: 46 18 36

   * - Condition
     - Data outcome
     - Update
   * - no data, or status not OK
     - NONE
     - none
   * - D found, seen_k = 0, record's sequence end equals D's
     - TRANSIT
     - set seen_k, ts_k = record timestamp, transit = record timestamp minus the other
       tap's timestamp (mod 2^32)
   * - D found, seen_k = 0, sequence end differs
     - NOT_SAMPLED
     - none
   * - D found, seen_k = 1, diff(record's sequence end, D's) <= 0
     - RETRANSMISSION
     - set retx
   * - D found, seen_k = 1, diff(record's sequence end, D's) > 0
     - NOT_SAMPLED
     - none
   * - no D, record entering, an invalid way in the set
     - STARTED
     - new entry in the lowest-numbered invalid way
   * - no D, record entering, all four ways valid
     - SET_FULL
     - none
   * - no D, record not entering
     - NOT_SAMPLED
     - none

A started entry holds the record's signature and sequence end, its timestamp in ts_k and
0 in the other timestamp, with valid, seen_k and the record's swapped bit set and dir = 1
when k is N6. A valid entry is never replaced.

.. list-table:: Acknowledgment part
   :header-rows: 1
   :widths: 46 18 36

   * - Condition
     - Ack outcome
     - Update
   * - A found, covers, ack_k = 0, seen_k = 1
     - RTT
     - set ack_k, rtt = record timestamp minus ts_k (mod 2^32)
   * - A found, covers, ack_k = 0, seen_k = 0
     - ACK_UNSEEN
     - set ack_k
   * - any other case, or ACK not set
     - NONE
     - none

The acknowledgment covers A when (record's acknowledgment number - A's sequence end) mod
2^32 is below 2^31. An entry that has both ack_n3 and ack_n6 set after the update is
written back invalid.

One pending entry per flow and direction
----------------------------------------

While a flow's entry for one direction is pending, the flow's later segments in that
direction find it as D and start nothing. At a tap that has seen the sample they give
RETRANSMISSION when they do not pass it and NOT_SAMPLED otherwise. The flow's segments in
the other direction have a separate entry, found as D by those segments and as A by the
acknowledgments that the first direction's segments carry.

Cumulative acknowledgments
--------------------------

Delayed and cumulative acknowledgments count, because the cover test accepts any
acknowledgment at or beyond the sampled sequence end. With segments ending at 2448 and
3896 and an entry on the first, an acknowledgment of 3896 covers the entry and gives its
RTT. The second segment was not sampled and leaves no entry to time out.

Retransmission
--------------

A data segment at a tap that has already seen the pending segment, whose sequence end does
not pass the entry's, is a retransmission. The entry's retx flag is set and kept, and it
appears in the flags of a later loss event. A retransmission seen at the tap that has not
yet seen the segment gives TRANSIT as an ordinary sighting would.

Set full
--------

A segment that should start a sample but finds all four ways of its set valid is left
unsampled with the outcome SET_FULL, and the SET_FULL counter counts it. Only an
acknowledgment at both taps or the scanner frees a way. At real flow counts, 4,096 entries
against about 24 M new segments/s, replacing live entries would leave each entry about
170 us against a 20 ms RTT, and no RTT would be measured.

A segment that carries an acknowledgment
----------------------------------------

The data part works on D and the acknowledgment part on A, which are different ways, and
both changes are written in the same cycle. The data part chooses its free way before the
acknowledgment part frees one. A way that a record frees is not reused by that record.

Records that do not parse
-------------------------

A record that is not TCP, is truncated, uses an unsupported header or breaks the framing
does not access the table. It gets an event with its status, the outcomes NONE and no
measurement, and the PARSE_ERRORS counter counts it. Its slice and its zero flow fields
are described in the section Units and data flow.

Timeout
-------

A stale entry is written invalid by the scanner and gives one loss event. The side of the
loss is named by the first milestone that is missing, taken in the order in which the
segment and its acknowledgment pass the taps.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Entry
     - Milestones in order
   * - dir 0 (uplink)
     - seen_n3, seen_n6, ack_n6, ack_n3
   * - dir 1 (downlink)
     - seen_n6, seen_n3, ack_n3, ack_n6

A missing milestone at N3 gives the side RADIO (0), and one at N6 gives CORE (1).


Known weaknesses of the measurement
-----------------------------------

The table follows one sample per flow and direction and keeps only the first sighting's
timestamp at each tap. It cannot tell which copy of a segment a sighting belongs to. The
protocol models found three cases in which the rules above report a figure that does not
describe one copy of one segment. They follow from sampling and are accepted as limits of
the measurement. The block does not detect them, so treat the figures of flows with
retransmissions with care.

- A fast retransmission that reaches the second tap before the original (or an original
  lost inside the gateway) gives a transit measured from the original's first sighting.
  The entry's retx flag is set, but the record event does not carry it.
- The original finds its set full at its first tap. A way then frees, and a
  retransmission starts the sample while the original is still inside the gateway. The
  original's second sighting gives a transit against the retransmission's timestamp. That
  transit can be negative, and nothing flags it.
- When the scanner has retired an entry and a retransmission starts a new sample for the
  same segment, an acknowledgment of the original that is still on its way gives an RTT
  that is too short. Nothing flags it.

*duvetyn-spa design review* lists them as M2 to M4.

Timebase and timeout scanner
============================

The scanners compare entries against the current time ``now`` in ``spa_timebase``. It has
64 integer bits and 16 fraction bits, in timestamp units. Each core cycle it advances by
TIME_STEP, given in 2^-16 timestamp units per core cycle. When a tap delivers a record with
a timestamp (a record of two beats, whatever its status) that is later than the integer
part of ``now``, ``now`` is set to that timestamp with a zero fraction two cycles after the
front end delivers the record. When both taps do so in one cycle the later timestamp is
taken. ``now`` thus follows the taps
while they send and keeps running while they are idle.

You must not set TIME_STEP above the true number of timestamp units per core cycle, or
``now`` runs ahead of the taps and entries age too fast. Round it down. With 1 ns
timestamps you write 48545 in mode A (0.740741 x 65536 = 48545.4, the reset value) and
93622 in mode B (1.428571 x 65536 = 93622.9). The rate switch in *duvetyn-spa interface*
includes this write.

Each slice scans its sets 0 to 255 in turn. A way is stale when it is valid and
(now[31:0] - ts_entering) mod 2^32 >= TIMEOUT, where ts_entering is ts_n3 for dir 0 and
ts_n6 for dir 1, and ``now`` is taken when the scan read issues. The slice tests this as a
window. It forms the first fresh time now[31:0] - TIMEOUT + 1 from registers while the SRAM
read is under way, and a way is fresh when its entering time lies in the window from that
time up to now[31:0], modulo 2^32. Only two compares then follow the read data. A TIMEOUT
of 0 makes every valid way stale.

TIMEOUT has 30 bits. An entry is therefore stale before its age reaches 2^30, and the
scanner has 2^32 - 2^30 units (3.2 s at 1 ns) left to reach it before its 32-bit age
wraps. A sweep of the sets takes at least 768 cycles (one scan read every three cycles),
0.57 us in mode A. The scanner is held back by records at its slice and by a full loss
queue, which drains only in cycles that record events leave free. An age can wrap only if
a slice or the event port stays saturated for more than 3.2 s.

Slice pipeline
==============

A slice runs its single-port SRAMs in pairs of operations. An operation's set is read at
edge t (address and chip enable latched), all four ways at once. The way compares run on
the SRAM outputs ahead of the read register, which captures the four ways and their
compare results at t+1. Update takes one cycle, and the write at t+2 goes only to the ways
that change, with a write enable for each SRAM. A second read may issue at t+1, so the
SRAMs see read, read, write, write. No read issues two cycles after a read, because that
cycle is a write.

The second operation of a pair reads before the first one writes. When both use the same
set, the read register takes the first operation's write data for each way, which is the
word that goes to the SRAM's write pins, in place of the SRAM's output. The compare results
of a way that the first operation starts come from a second compare against the new entry.
This forwarding is the only bypass. The loop from the read register through update to the
SRAM write pins and the forward mux is one cycle.

The slice takes a record from its queue only when the cycle is not a write slot and its
record event queue has a free slot. The slot is the record's credit. It is taken when the
record issues, whatever the record's status, and it is freed when the event leaves for the
composer.

Scan operations take the same pipeline. The scanner may issue a read only under all of
these conditions:

- no record is at the slice's queue head (bypass included), in the crossbar launch
  register for that slice or at the output of the front end for that slice,
- it did not issue a read in the cycle before,
- the cycle is not a write slot,
- CTRL.scan_enable is 1 and CTRL.quiesce is 0,
- the loss queue has a free group.

A record therefore waits at most one cycle for a scan.

The loss queue holds two groups. A scan that finds stale ways writes them invalid and
pushes one group at its write, holding up to four loss events, one for each stale way, and
they leave lowest way first. A scan that finds nothing stale takes no group. A group is
freed when its last event leaves. The scanner thus stops when two scans' losses wait, and
no loss event is dropped while ``evt_tready`` is low. The composer serves the loss queues
only in cycles in which no record event is ready. An earlier form of this credit, four
credits charged for each scan and returned only as events left, stopped the scanner for
good after scans that found fewer than four stale ways (finding M1 in *duvetyn-spa design
review*).

The SRAMs have no reset. After a core reset each slice writes every way of all 256 sets
invalid, one set per cycle in all four SRAMs at once, and then reports that its clear is
done. The taps' ``tready`` stays low until every slice is done, which takes about 260 core
cycles (0.19 us in mode A, 0.37 us in mode B). The kit's simulation model of
``fakeram_256x128`` ORs each write into the old word. Every simulation therefore uses the
project's model, which overwrites the word, returns the old word during a write and
gives X when the chip enable is low.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Clock
     - Source
     - Period (ps)
     - Use
   * - ``clk_a``
     - main PLL, 1.35 GHz
     - 740.741
     - core clock in mode A
   * - ``clk_b``
     - second PLL, 700 MHz, asynchronous to ``clk_a``
     - 1428.571
     - core clock in mode B (200GbE cards)
   * - ``ctl_clk``
     - main PLL, 675 MHz, exactly 2:1 with ``clk_a``, rising edges aligned
     - 1481.482
     - AXI4-Lite, the bridge, CLK_SEL
   * - ``scan_clk``
     - tester, 250 MHz
     - 4000
     - every register in scan mode

The core clock is the output of ``spa_clock_mux``. CLK_SEL, which lives in the
``ctl_clk`` domain, is synchronized into each side of the switch. Each side's enable waits
until the other side's enable has fallen, as seen through a two-flop synchronizer in its
own clock, and gates its clock through an SLVT ICG (``ICGx2_ASAP7_75t_SL``, test enable
tied low). The two gated clocks are joined by a NOR2 and an inverter, and a test mux of
three NAND2 cells after the join selects ``scan_clk`` while ``scan_mode`` is high. A
second test mux of the same form does the same for ``ctl_clk``. In scan mode all registers
run on ``scan_clk``. The tester changes ``scan_mode`` only with all clocks stopped. The
instance names of these cells are fixed, because the mode constraints name them.

No high or low time at the switch output may be shorter than 370 ps in an A, B, A switch
(figure ``min_clock_pulse_ps``). ``clk_a``'s phases are 370.37 ps long, which leaves 0.37 ps
for any difference between the rise and fall delays of the path. Every edge passes one
NOR2, one inverter and two NAND2 cells, so a rising and a falling edge take the same cells.
The kit's Liberty tables leave about 1 to 2 ps of distortion on this path, and differ from
the transistor-level behaviour by more than the 0.37 ps margin, so the figure is judged by
simulating the routed switch path in ngspice (``make switch-sim``). The deck holds the kit's
cell netlists and models at SS, TT and FF, the switch's own flops and the path's wires from
the extracted routed design, from the ``clk_a``, ``clk_b`` and ``scan_clk`` pins to the
tree's root buffer, and runs an A, B, A switch. It leaves out the supply drop, coupling and
the jitter of the clock at the pins, which are ideal square waves with the slew that the
pins' driver gives. The switch's cells stand as a fixed group under the clock pins, and
the layout sizes them on the stage delays that the simulation reads: BUFx6f RVT clock pin
buffers on ``clk_a`` and ``clk_b``, an ICGx4DC LVT as the ``clk_a`` side gate, a NOR2x1p5
in the join and a BUFx4f SLVT on ``scan_mode`` at the test mux. On run "route 13" the
simulation gives the shorter phase as 370.30 ps at SS, 370.16 ps at TT and 370.25 ps at FF,
so the figure is met at every corner (run "route 12" read 370.33, 370.16 and 370.24 ps,
runs "route 10" and "route 11" 370.32, 370.17 and 370.24 ps, runs "route 7" and "route 8" 370.30, 370.15 and 370.23 ps, and run "route
6", sized on the Liberty tables, 368.92, 369.69 and 370.29 ps).
The clock report reads route 13's path from the Liberty tables at 370.18, 370.20 and
370.20 ps, and the clock switch test gives 370.30 ps on three seeds in
both simulators on the RTL. The sign-off bench may not look inside the design, so this
figure comes from the switch-path simulation, with the clock report beside it.

In mode A ``ctl_clk`` and ``clk_a`` come from one PLL, and the bridge is timed as a
synchronous path. In mode B ``ctl_clk`` and ``clk_b`` are asynchronous, and the same
handshake is a crossing with two-flop synchronizers and held data, bounded by a maximum
delay.

Rate switch
===========

Rates switch without a reset, with the taps idle, and the tables keep their contents.
Software sets CTRL.quiesce, which stops the scanners, waits for STATUS.idle, writes CLK_SEL
and TIME_STEP for the new core clock and clears CTRL.quiesce once the neighbours run on the
new clock. The steps are listed in *duvetyn-spa interface*, section Rate switch.

STATUS.idle reads 1 only when no record or event is left in the block, no scan is in
flight, ``evt_tvalid`` is low and the scanners are stopped. No event can then appear during
the switch. The exporter must keep taking events until then. The core clock pauses
for a few cycles of each clock while the switch changes sides, and no register is reset.
Entries made before the switch give their transit and RTT after it.

Resets
======

There are two resets, ``core_rst_n`` and ``ctl_rst_n``, both active low. Each is asserted
asynchronously and released through ``spa_reset_sync`` in its own clock, on the second
clock edge after the pin rises. Functional registers use synchronous reset from the
synchronizer's output, because no ASAP7 scan flop has an asynchronous reset. Every ready
output falls with its domain's reset pin, and no port accepts a transfer while the logic
behind it is in reset.

You must hold each reset low for at least the time in the table below.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 22 42 18 18

   * - Reset
     - Held low for at least
     - Mode A
     - Mode B
   * - ``core_rst_n``
     - 32 core clock cycles and 8 ``ctl_clk`` cycles
     - 23.7 ns
     - 45.7 ns
   * - ``ctl_rst_n``
     - 8 ``ctl_clk`` cycles and 8 core clock cycles
     - 11.9 ns
     - 11.9 ns
   * - both together
     - the longer of the two
     - 23.7 ns
     - 45.7 ns
   * - both at power-on
     - 32 ``clk_b`` cycles, with ``clk_b`` running
     - 45.7 ns
     - 45.7 ns

The ``ctl_clk`` cycles of ``core_rst_n`` let the core-in-reset flag pass its synchronizer
into ``ctl_clk``, so that the bridge holds off core accesses. The core cycles of
``ctl_rst_n`` let the core see the bridge's request fall. When both resets are asserted in
mode B, CLK_SEL returns to ``clk_a`` and the core clock switches during the reset. Count
the length on ``clk_b`` in that case.

.. list-table:: A reset of one domain
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Cleared
     - Kept
   * - ``core_rst_n`` alone
     - the core pipeline, the tables (cleared afterwards), the core settings to their
       reset values, the counters to 0, the record numbers, ``now``
     - CLK_SEL and the other ``ctl_clk`` registers, the core clock's source
   * - ``ctl_rst_n`` alone
     - the bridge's state, which returns to idle and drops an outstanding access, and the
       ``ctl_clk`` registers other than CLK_SEL
     - CLK_SEL (the core clock does not move under traffic) and the whole core, which
       runs on
   * - both together
     - everything, and CLK_SEL returns to ``clk_a``
     - nothing

During ``core_rst_n`` alone, core register accesses wait, and the taps stay not ready
until the table clear is done. An access that is outstanding when either reset asserts
may or may not take effect. The ports' behaviour at each reset and the outcome of each
access are given in *duvetyn-spa interface*, sections Resets at the ports and Concurrent
requests.

Modes
=====

One layout is signed off in three modes, ``func_a`` (the main mode), ``func_b`` and
``scan_shift``, each with its own constraints in ps. The constraints name only the four
port clocks, and each propagates through the switch. The case analysis of each mode and
the port budgets are given in *duvetyn-spa integration*, sections Modes and Port budgets.

A side of the switch is chosen by holding the other side's enable at 0, never by holding a
gate's enable at 1, because the timer passes no rising edge through an ICG whose enable or
test enable is held at 1. For the same reason placement, clock tree and repair are timed
with ``scan_en`` and ``scan_mode`` left free, so that shift paths get their hold repair,
while the sign-off modes hold them.

Floorplan
=========

The outline follows from the synthesis of place 5. The standard cells take 14,561 um2 and
the 16 SRAMs of 16.72 x 84 um take 22,472 um2, 37,033 um2 in all. At 63% utilization the
core needs 37,033 / 0.63 = 58,783 um2. With a die of 1.6:1 and a margin of 2.16 um around
the core, the core comes to 707 rows of 0.27 um by 5,704 sites, 308.02 x 190.89 um, and the
die to 312.34 x 195.21 um (60,973 um2). The utilization at the start was 63.0% (run
"place 5"). These figures were fixed at RTL freeze, and the layout settings give the die and
the core as numbers, so that a later synthesis or ECO leaves the outline where it is. The
utilization at the start then follows the synthesized area, within 3 points of 63%.

The SRAMs stand in eight columns of two, 2.16 um (two rows) above the south edge of the
core, so that the pins at their lower ends can leave downwards. Each slice
owns two columns that face each other across a channel, the west column mirrored (MY) so
that its pins face east and the east column in R0. The pins of all four ways then face the
slice's channel, which holds its compare, update and write logic. Neighbouring slices'
columns stand back to back. No macro is rotated, because the pins are on M4 along one long
edge. Each SRAM has a halo of 2 um, and the upper SRAM of a column stands 2.16 um above the
lower one. Abutted, the router broke M4 spacing between their end pins (run "route 1"), and
the gap carries horizontal wires across the columns. A gap of 4.32 um left the strip above
the columns short of horizontal tracks (run "route 10"). A column is 2 x 84 + 2.16 =
170.16 um tall, and its top stands 2.16 + 170.16 = 172.32 um above the core's south edge.

The space beside the SRAM columns is shared 46 to 26 between the west and the east band.

.. list-table:: Widths across the core
   :header-rows: 1
   :widths: 36 16 48

   * - Region
     - Width (um)
     - Holds
   * - west band
     - 55.13
     - N3 front end (north half), N6 front end (south half), crossbar launch
   * - four slices, each 16.72 + 22 + 16.72
     - 221.76
     - SRAM columns and the slices' channels
   * - east band
     - 31.12
     - composer and event port registers
   * - total
     - 308.02
     -

The channel of 22 um stays above the 14 um below which the rows get no taps. The strip
above the SRAM columns is 190.89 - 172.32 = 18.57 um high. It holds the clock switch below
the clock pins, the bridge and the registers, and carries horizontal wires on M2, M4 and M6.
The register port's pins stand west of the clock pins, above the bridge.
The area left for standard cells is 58,798 - 22,472 = 36,326 um2, and the synthesized
cells fill 40% of it, which leaves room for scan flops, port buffers, hold cells and the
wide buses. Placement runs at a density of 0.75, which packs each slice into its own
channel.

Only M6 crosses the SRAMs from west to east (they block M1 to M4, and M5 and M7 run
vertically). Over the columns M6 has 168 / 0.064 = 2,625 tracks, which the crossbar's
record buses and the slices' event buses share with the M6 straps. The wires that run at
the foot of the channels also take the margin below the core. Global routing keeps a
reserve of 15% on M2 to M5. With the columns flush with the south edge it ended with 10 to
50 gcell edges one or two tracks over capacity, at the SRAM columns' pin edges, in the gap,
in the margin below the columns and in the strip above them (runs "route 2" to "route 6").
With the columns lifted by two rows it ended with 6 edges one track over, 4 after the
repairs, at the pin edges and tops of the middle slices' columns and in the strip above
them (runs "route 8" and "route 9"). With the register port west of the clocks and the
gap narrowed to 2.16 um it ended with 3 edges one track over, at the pin edges of the
middle double column near its foot (runs "route 10" and "route 11"). On route 12's
placement it ended with 9, there and in the strip beside the clock root (run "route 12"),
and on route 13's with 31, most of them in the strip above the columns (run "route 13").
Detailed routing closes them with no violation. Keeping the nets that cross a
column on M5 to M7 ended global routing with none, but detailed routing could not then
close M6 (run "route 11h"). Thinning the cells in front
of the pins removed most of them but cost 40 to 50 ps of setup, because each slice's
compare logic sits against the pins that it reads.

The placed design takes 40,114 um2 (68% of the core) after scan, port buffers and repair.
The scan stitch removes the 1,443 buffers, inverters and tie cells that drive nothing once
the chains take their own scan enable branches and scan out drivers. The routed design
has 114,319 logic cells, 15.1% of them SLVT, after the trim stage has taken out 917 hold
buffers that no mode or corner needs (run "route 13"). The trim keeps the 959 hold
buffers between the input ports and the first registers, because the hand-off views are
timed with no driver at the ports, where those paths lose the hold that the constraints'
driving cell gives them. The pins are
listed in *duvetyn-spa integration*, section Pins, and the power grid in section Power.

Timing plan
===========

The critical loop runs from the read register through update to the SRAM write pins. The
sequence differences and the age window are computed ahead of the read register, forwarded
ways included, so that the loop sees only their results. The budget at SS in mode A is:

.. list-table:: Loop budget
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - read register clock to output (SLVT)
     - 50
   * - compare, update, forwarding and fanout
     - 340
   * - hold cells
     - 40
   * - SRAM setup (estimate)
     - 50
   * - setup uncertainty
     - 25
   * - derate and skew
     - 40
   * - total
     - 545
   * - period
     - 740.7
   * - left for the wires across the channel and errors of the estimate
     - 196

In mode B the same loop has 1428.6 ps with 45 ps of uncertainty, so it is met when mode A
is met.

The SRAM has a typical view only. The constraints derate its delays by 10% at every corner,
twice the derate of the standard cells, and every figure that rests on the SRAM's timing
is an estimate. This holds for the SRAM setup above, for the read path below, for the SRAM
hold and for the slack of every path that starts or ends at an SRAM, the placed slacks
below included. The read path into the read register starts with an estimated 240 ps of
clock to output, the typical view's 218 ps derated by 10%. After 25 ps of uncertainty and
40 ps of derate and skew, about 435 ps remain for the wires from the SRAM pins, the way
compares and the read register's setup.

The SRAMs need an estimated 50 ps of hold at every corner. Their clock pins hang on the
register tree, not on a separate macro tree. Hold is repaired with delay cells on the short
paths ahead of the final write mux, not after it, so that they stay off the loop. Setup is
judged at SS with 5% OCV, and hold at SS and FF, in all three modes. At most 35% of the
cells are SLVT.

The first placement, timed at SS on placed wires before the clock tree, gives the setup
slacks below (run "place 1").

.. list-table:: Placed setup at SS
   :header-rows: 1
   :widths: 50 50

   * - Constraints
     - Worst slack (ps)
   * - ``func_a``
     - -16.1 (total negative slack -180.6)
   * - ``func_b``
     - +64.5
   * - ``scan_shift``
     - +134.0
   * - flow constraints
     - -16.1

Mode A misses by 16.1 ps after setup repair on the placement. The clock tree, routing and
hold repair are still to come.

Clock tree
==========

One tree behind the switch clocks every register and SRAM of the core in both modes. It has
no gated branches. The insertion delay must be at most 380 ps from ``clk_a`` and from
``clk_b`` through the switch to every sink, and the skew at most 60 ps, in both modes. The
two sides of the switch differ only ahead of the point where they join. The skew is
therefore set by the tree alone and is the same in both modes.

The clock pins sit at the middle of the north edge, about 154 um from either side of the
core, so the farthest sinks in the south corners are about 154 + 191 = 345 um away. The
budget below uses the kit's SLVT cells at SS, where a stage takes about 15 to 25 ps
(BUFx12f at 23 fF about 22 ps, against 34 ps in RVT). The switch, the test muxes and the
clock buffers are SLVT.

.. list-table:: Insertion-delay budget
   :header-rows: 1
   :widths: 70 30

   * - Segment
     - ps
   * - clock pin and wire to the switch
     - 20
   * - side gate (ICG)
     - 25
   * - NOR2 and inverter of the join
     - 40
   * - test mux
     - 30
   * - tree to the farthest sinks (about 345 um, about eight buffer stages)
     - 215
   * - total
     - 330
   * - margin to the limit of 380
     - 50

The same path in RVT takes about 475 ps at SS, and the SLVT cells cut its cell delay by
about a third. Wires on M5 to M7 do not speed up with the cells, so the tree's share is the
one to watch. The tree is built with a skew bound of 40 ps, leaving the rest of the
limit to routing and to the SRAMs, whose clock pins join after the tree is built, each
beside the nearest leaf. The clock report measures both figures from the routed database
in both modes at every corner:

.. list-table:: Clock tree of run "route 13" (ps)
   :header-rows: 1

   * - Corner
     - Insertion from clk_a
     - Insertion from clk_b
     - Skew
   * - SS
     - 377.0
     - 370.9
     - 48.0
   * - TT
     - 290.3
     - 286.3
     - 45.7
   * - FF
     - 245.2
     - 242.5
     - 45.9

Scan
====

Scan is added by the layout flow, not by the RTL. The floorplan step swaps the flops for
scan flops, and placement stitches them into sixteen chains by location after global
placement. The chains, the flops kept out of them and what the tester must do are given in
*duvetyn-spa integration*, section Scan.

Protocol models
===============

Pairing segments, acknowledgments and retransmissions in a table that a pipeline reads and
later writes is the main job of the block. Two Murphi models, checked with rumur, were
written before the slice RTL to check it. ``make model`` runs both and then runs a faulty
copy of each from ``tests/cases/models``, and it passes only when both models pass and
both faulty copies fail. Each verifier runs on four threads with a limit of five minutes.
Progress is checked by liveness properties, so the verifier's deadlock check only looks for
states with no successor.

Entry model
-----------

``models/entry.m`` holds one set of two ways and three streams: both directions of flow 0
and one direction of flow 1, so that three pending entries compete for two ways. Stream 0
sends a burst of three segments, may lose a segment before the first tap and has one fast
retransmission. The receiver takes segments in order only. Acknowledgments at each tap
repeat or advance the last value seen there, which gives delayed, cumulative and duplicate
acknowledgments, and any of them may be lost. Data segments of flow 0 can carry the reverse
stream's acknowledgment, so one record can change two ways. Every record runs the outcome
rules of this specification with one read and one write.

.. list-table:: Properties of the entry model
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - ownership
     - At most one valid way per flow and direction, and no write replaces a valid entry
       with another flow's or sample's entry.
   * - data
     - A transit is reported only for the sampled segment (its true position, not only its
       number modulo 8), an RTT only for an acknowledgment that truly covers the sample, and
       new data is never taken as a retransmission.
   * - order
     - An entry's second sighting never comes before its first.
   * - progress
     - From every state the table can drain (liveness).

The model explores 189,751 states in about 11 s (``make model``). Its writer had to
decide these points:

- Sequence numbers are taken modulo 8 and every stream starts close to the wrap, so the
  cover and retransmission compares are done modulo 8 as the hardware does them modulo
  2^32. Ghost fields record each segment's true position and sightings.
- A record that meets an entry with no sighting, or two data or two acknowledgment ways
  for one flow, is an error.
- The scanner may retire any valid way at any time, because staleness depends on the
  timeout setting, but not while a copy of the sampled segment is still between the taps.
  A timeout shorter than the transit through the gateway is taken as a setting error.
- Streams 1 and 2 carry one segment each, and only stream 0 retransmits or loses a segment
  before the first tap, to keep the run short.

It leaves out signature aliasing between flows, more sets and four ways, ``dir_check`` = 0
(only the first tap of a stream is entering), reordering between the taps, loss between
the second tap and the receiver, segments of other sizes, timestamp values (only which
sighting set a field) and a flow that advances by more than half the sequence space while
its entry is pending.

Slice pipeline model
--------------------

``models/slice_pipeline.m`` steps one slice cycle by cycle with one set of two ways and two
flows. A record passes the crossbar launch register and the slice's input queue (depth 1
in the model, an empty queue is bypassed), reads at edge t, is captured in the read
register at t+1 and writes the ways it changes at t+2. No read issues two cycles after a
read. When the operation in the read register is the first of a pair, the second
operation's read register takes the first one's result for the ways it writes. The scanner
issues only when no record is at the queue head or in the launch register, never in two
cycles in a row, never in a write slot and only with four free loss credits. The record
event queue and the loss queue are four deep, a record is charged one credit and a scan
four. Record credits come back on pop. A scan's unused loss credits (four minus its stale
ways) come back at its write and the others on pop. The RTL reaches the same bound with
loss groups, as the section Slice pipeline describes. Any pop may stall in any cycle, and
the loss queue is popped only when no record event is waiting. A record's flow, tap and
kind are chosen when it issues, and a scan's stale ways when it compares. The compare and
update rule is a reduced form of the outcome rules (seen and acknowledged flags per tap,
start in the lowest invalid way, free after both acknowledgments).

.. list-table:: Properties of the slice pipeline model
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - data
     - After every write the SRAM equals a reference that applies the same operations one
       at a time in issue order.
   * - port
     - No read issues in a cycle in which the SRAM writes.
   * - events
     - No record or loss event is pushed into a full queue, and the record credits always
       equal the free queue slots.
   * - order
     - Record events leave in the order in which their records arrived.
   * - scan delay
     - A record at the queue head waits at most one cycle for a scan.
   * - progress
     - From every state the pipeline can drain with all credits back (liveness).

The model explores 657,246 states in about 100 s (``make model``). It leaves out a second
set, so a wrong set compare in the forwarding would not be seen, as well as sequence
numbers in the update rule, ``scan_enable`` and ``quiesce``, the table clear after reset
and the other slices.

Findings and the tests they became
----------------------------------

Each finding came from a counterexample of an earlier version of a model.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - ID
     - Counterexample
     - Outcome
   * - M1
     - With the loss credits returned only on pop, a scan that found fewer than four stale
       ways never got its unused credits back, and after one such scan the scanner could no
       longer issue. The progress property failed.
     - Fixed in the model and in the RTL (loss groups). The slice unit bench
       (``tests/cases/slice``, case "loss credits") holds the loss pops low and checks that
       the scanner stops at two groups and resumes.
   * - M2
     - A fast retransmission passed the first tap after the original and reached the second
       tap first (that model version allowed reordering between the taps). The copy's
       second sighting reported a transit against the original's first sighting. The same
       happens when the original is lost inside the gateway.
     - Accepted, section Known weaknesses of the measurement.
   * - M3
     - The original found its set full at the first tap, a way freed and a retransmission
       started the sample while the original was inside the gateway. The original's second
       sighting reported a transit against the retransmission, possibly negative.
     - Accepted, section Known weaknesses of the measurement.
   * - M4
     - The scanner retired an entry, a retransmission started a new sample, and an
       acknowledgment of the original gave an RTT against the retransmission that was too
       short.
     - Accepted, section Known weaknesses of the measurement.

M2 to M4 follow the outcome rules as they stand, so the models accept them and check only
the weaker data property above. The faulty copies show that the properties bite.

.. list-table:: Faulty copies
   :header-rows: 1
   :widths: 30 36 34

   * - Copy
     - Fault
     - Result
   * - ``entry_bad.m``
     - a start takes way 0 in a full set
     - valid entry replaced
   * - ``slice_pipeline_bad.m``
     - no forwarding
     - table differs from the sequential reference
