=====================
duvetyn-spa interface
=====================

duvetyn-spa takes two-beat records from two 512-bit AXI4-Stream taps, N3 on the radio side
and N6 on the core side, and returns one 256-bit AXI4-Stream event for each record, plus a
loss event for each entry that times out. You program it and read its counters through a
32-bit AXI4-Lite port. The table's behaviour, the clocks and the minimum reset lengths
are given in *duvetyn-spa specification*. The pin order, the port budgets of each mode and
scan are given in *duvetyn-spa integration*.

Ports
=====

The core clock is the output of the block's clock switch. It is ``clk_a`` in mode A,
``clk_b`` in mode B and ``scan_clk`` in scan mode. A transfer on a stream or AXI4-Lite
channel happens at a rising edge of its clock at which valid and ready are both high.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 18 8 8 18 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_a``
     - in
     - 1
     - 
     - main clock, core clock in mode A
   * - ``clk_b``
     - in
     - 1
     - 
     - second clock, core clock in mode B
   * - ``ctl_clk``
     - in
     - 1
     - 
     - register clock, 2:1 with ``clk_a``
   * - ``scan_clk``
     - in
     - 1
     - 
     - scan clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, released in the core clock
   * - ``ctl_rst_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low, released in ``ctl_clk``

.. list-table:: Taps (``n6_`` has the same ports)
   :header-rows: 1
   :widths: 18 8 8 18 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``n3_tvalid``
     - in
     - 1
     - core
     - beat valid
   * - ``n3_tdata``
     - in
     - 512
     - core
     - beat data, see Tap records
   * - ``n3_tlast``
     - in
     - 1
     - core
     - last beat of a record, expected on beat 1
   * - ``n3_tready``
     - out
     - 1
     - core
     - the tap accepts a beat

.. list-table:: Events
   :header-rows: 1
   :widths: 18 8 8 18 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``evt_tvalid``
     - out
     - 1
     - core
     - event valid
   * - ``evt_tdata``
     - out
     - 256
     - core
     - event, see Events
   * - ``evt_tlast``
     - out
     - 1
     - core
     - 1 with every event (one beat each)
   * - ``evt_tready``
     - in
     - 1
     - core
     - the exporter takes the event

.. list-table:: Register port (AXI4-Lite, no AxPROT)
   :header-rows: 1
   :widths: 18 8 8 18 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``axil_awvalid``
     - in
     - 1
     - ``ctl_clk``
     - write address valid
   * - ``axil_awaddr``
     - in
     - 12
     - ``ctl_clk``
     - write byte address
   * - ``axil_awready``
     - out
     - 1
     - ``ctl_clk``
     - write address accepted
   * - ``axil_wvalid``
     - in
     - 1
     - ``ctl_clk``
     - write data valid
   * - ``axil_wdata``
     - in
     - 32
     - ``ctl_clk``
     - write data
   * - ``axil_wstrb``
     - in
     - 4
     - ``ctl_clk``
     - byte enables, bit i for ``wdata[8i+7:8i]``
   * - ``axil_wready``
     - out
     - 1
     - ``ctl_clk``
     - write data accepted
   * - ``axil_bvalid``
     - out
     - 1
     - ``ctl_clk``
     - write response valid
   * - ``axil_bresp``
     - out
     - 2
     - ``ctl_clk``
     - 0b00 OKAY, 0b10 SLVERR
   * - ``axil_bready``
     - in
     - 1
     - ``ctl_clk``
     - write response taken
   * - ``axil_arvalid``
     - in
     - 1
     - ``ctl_clk``
     - read address valid
   * - ``axil_araddr``
     - in
     - 12
     - ``ctl_clk``
     - read byte address
   * - ``axil_arready``
     - out
     - 1
     - ``ctl_clk``
     - read address accepted
   * - ``axil_rvalid``
     - out
     - 1
     - ``ctl_clk``
     - read data valid
   * - ``axil_rdata``
     - out
     - 32
     - ``ctl_clk``
     - read data
   * - ``axil_rresp``
     - out
     - 2
     - ``ctl_clk``
     - 0b00 OKAY, 0b10 SLVERR
   * - ``axil_rready``
     - in
     - 1
     - ``ctl_clk``
     - read data taken

.. list-table:: Scan
   :header-rows: 1
   :widths: 18 8 8 18 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` for every register, changed only with all clocks stopped
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable of every scan flop
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - chain inputs, bit i feeds chain i
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - chain outputs, the AND of ``scan_mode`` and the chain's end (0 outside scan mode).
       The chains and these gates are added by the layout flow, and the RTL drives 0.

The timing budget of every port in each mode and the order of the pins on the block's
edges are given in *duvetyn-spa integration*, sections Port budgets and Pins.

Tap records
===========

A record is two beats on one tap. It holds the first 120 bytes of a frame and a 64-bit
timestamp. Byte 0 is the first byte of the destination MAC address.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Beat
     - Bits of ``tdata``
     - Contents
   * - 0
     - ``[8i+7:8i]``
     - frame byte i, for i = 0 to 63
   * - 1
     - ``[8i+7:8i]``
     - frame byte 64 + i, for i = 0 to 55 (bits 447:0)
   * - 1
     - ``[511:448]``
     - timestamp, unsigned, bit 448 least significant

The timestamp unit is 1 ns by convention, and any unit works if TIME_STEP and TIMEOUT use
it. Both taps must take their timestamps from one clock. A frame shorter than 120 bytes is
padded by the front end, and the parser relies only on the headers' length fields.

The parser counts beats, and every record gives exactly one event:

- A beat 0 with ``tlast`` high closes a one-beat record with status FRAMING and timestamp
  0.
- A beat 1 with ``tlast`` low still closes the record, with status FRAMING and the beat's
  timestamp. The next beat is beat 0 of the next record.

Only records with status OK reach the table.

Each tap may send one beat per cycle, which is one record every two cycles. ``tready``
is low while ``core_rst_n`` is low, until the table clear after the reset is done, and
while six records of that tap are held between its front end and the slice queues. The
crossbar's launch FIFO holds these six records for each tap, and it fills only while a
slice's record queue stays full. A tap sees backpressure only for that reason, and
``tready`` can fall between the two beats of a record.

Parsing
=======

The parser checks the headers in the order in which they appear, and the first check that
fails gives the record's status. Offsets below are in bytes from the start of the frame or
of the named header. Multi-byte fields are in network order.

Ethernet
   The EtherType is at byte 12. One VLAN tag (EtherType 0x8100) is allowed, and the
   EtherType then follows at byte 16. The IP header starts at byte 14, or 18 after a tag.
   An EtherType other than 0x0800 (IPv4) or 0x86DD (IPv6) gives NOT_IP, and so does a
   second tag.

IPv4
   The version must be 4, the header length (IHL) 5, and the MF flag and the fragment
   offset 0, or the status is UNSUPPORTED. The version, IHL, MF and offset checks come
   before the protocol check. The header is 20 bytes, with the total length at 2, the
   protocol at 9, the source address at 12 and the destination address at 16.

IPv6
   The version field is not checked. The header is 40 bytes, with the payload length at
   4, the next header at 6, the source address at 8 and the destination address at 24.
   The next header is taken as the upper protocol. Extension headers are
   not walked, and a next header other than the one expected (17 for the outer header on
   N3, 6 for the inner header) gives UNSUPPORTED.

Outer headers on N3
   The outer IP header must carry UDP (an IPv4 protocol other than 17 gives NOT_GTPU). The
   UDP destination port (UDP byte 2) must be 2152, and GTP-U starts 8 bytes after the UDP
   header. GTP-U byte 0 must hold version 1 (bits 7:5) and PT 1 (bit 4), and byte 1 the
   message type 0xFF (G-PDU), or the status is NOT_GTPU.

GTP-U length on N3
   The GTP-U header is 8 bytes, and 12 when any of E (bit 2), S (bit 1) or PN (bit 0) of
   byte 0 is set. Only with E set does byte 11 hold the next extension type, and while
   that type is nonzero an extension header follows. Its byte 0 gives its length in 4-byte
   units, which must be 1 or 2, and its last byte gives the next type. More than two
   extension headers, or a length other than 1 or 2, gives UNSUPPORTED. The GTP-U length is
   therefore 8, 12, 16, 20, 24 or 28 bytes, and the inner IP header follows it.

Inner header
   On N3 the inner header's version is given by its first nibble, 4 for IPv4 and 6 for
   IPv6. Any other value gives NOT_TCP. On N6 the IP header after Ethernet is the inner
   header, and a frame tunnelled over IPv4 on N6 therefore gives NOT_TCP. The inner header
   must carry TCP (an IPv4 protocol other than 6 gives NOT_TCP).

TCP
   TCP starts after the inner IP header. Its bytes 0 to 13 must lie within the 120 bytes,
   or the status is TRUNCATED. The fields are the source port at 0, the destination port at
   2, the sequence number at 4, the acknowledgment number at 8, the data offset (doff, in
   32-bit words) in the high nibble of byte 12 and the flags in byte 13.

Payload and sequence end
   The payload length is the inner header's IPv4 total length - 20 - 4 x doff, or its
   IPv6 payload length - 4 x doff. A negative payload length gives UNSUPPORTED. The
   sequence end is (sequence number + payload length + SYN + FIN) mod 2^32. The segment
   carries data when its sequence end differs from its sequence number, and an
   acknowledgment when ACK is set. The data offset is not checked against its minimum of
   5, and the IP length fields are not checked against the frame.

.. list-table:: Status codes (4 bits)
   :header-rows: 1
   :widths: 10 22 68

   * - Code
     - Status
     - Meaning
   * - 0
     - OK
     - a TCP segment, looked up in the table
   * - 1
     - NOT_IP
     - EtherType not IPv4 or IPv6, or more than one VLAN tag
   * - 2
     - NOT_GTPU
     - on N3, an outer IPv4 header that does not carry UDP, a UDP destination port other
       than 2152, or not a GTP-U G-PDU
   * - 3
     - NOT_TCP
     - the inner IPv4 header carries another protocol, or the inner header on N3 is
       neither IPv4 nor IPv6
   * - 4
     - TRUNCATED
     - TCP bytes 0 to 13 lie beyond byte 119
   * - 5
     - UNSUPPORTED
     - an IPv4 header with options, another version or a fragment, an IPv6 next header
       other than the expected one, a GTP-U extension that breaks the rules, or a negative
       payload length
   * - 6
     - FRAMING
     - a one-beat record, or beat 1 without ``tlast``

The TCP flags byte has FIN in bit 0, SYN in bit 1, RST in bit 2, PSH in bit 3, ACK in
bit 4, URG in bit 5, ECE in bit 6 and CWR in bit 7.

Flow key and hash
-----------------

Each endpoint of the inner 5-tuple is a 144-bit value {address[127:0], port[15:0]}. An
IPv4 address is mapped to ::ffff:a.b.c.d (80 zero bits, 16 one bits and the 32-bit
address). The lower endpoint comes first in the canonical order, and the record's swapped
bit is 1 when the source endpoint is the higher one.

The hash is the CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF, as zlib computes it) over 37 bytes: the low address (16
bytes), the high address (16 bytes), the low port (2 bytes), the high port (2 bytes) and
the protocol (1 byte, 6), each in network order. The CRC-32 of the ASCII string
"123456789" is 0xCBF43926. From the CRC:

- set = crc[7:0],
- signature = crc[31:8],
- slice = (crc[31:16] x SLICES) >> 16.

A record whose status is not OK is sent to the slices in turn instead. Each tap has a
pointer that is 0 after a core reset and steps to the next slice, modulo SLICES, after
each such record.

Gateway direction
-----------------

A record with status OK is entering when it enters the gateway at its tap:

- at N3, when the last 32 bits of the outer IP destination address equal GW_N3_ADDR (the
  IPv4 address, or bytes 12 to 15 of the IPv6 address),
- at N6, when the destination MAC address equals the one in GW_N6_MAC_HI and
  GW_N6_MAC_LO.

When CTRL.dir_check is 0, every record with status OK is entering. A record whose status
is not OK is never entering.

Events
======

Every event is one beat of 256 bits with ``evt_tlast`` high. Bits 3:0 give its kind.

.. list-table:: Record event (kind 0)
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Value
   * - 3:0
     - kind
     - 0
   * - 4
     - tap
     - 0 N3, 1 N6
   * - 7:5
     - slice
     - slice that handled the record
   * - 15:8
     - set
     - set of the flow (0 unless status OK)
   * - 17:16
     - way
     - the data way D, or the way that STARTED took. It is 0 when there is none and when
       the record carries no data.
   * - 21:18
     - status
     - status code
   * - 24:22
     - data outcome
     - data outcome code
   * - 26:25
     - ack outcome
     - acknowledgment outcome code
   * - 27
     - entering
     - the record is entering
   * - 31:28
     - 
     - 0
   * - 63:32
     - number
     - the record's number at its tap, 0 for the first record after a core reset, one more
       for each record (FRAMING included), wrapping at 2^32
   * - 127:64
     - timestamp
     - the record's 64-bit timestamp (0 for a one-beat FRAMING record)
   * - 159:128
     - transit
     - transit when the data outcome is TRANSIT, else 0
   * - 191:160
     - rtt
     - RTT when the ack outcome is RTT, else 0
   * - 223:192
     - sequence end
     - the segment's sequence end (0 unless status OK)
   * - 247:224
     - signature
     - signature of the flow (0 unless status OK)
   * - 255:248
     - TCP flags
     - TCP byte 13 (0 unless status OK)

.. list-table:: Loss event (kind 1)
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Value
   * - 3:0
     - kind
     - 1
   * - 4
     - side
     - 0 RADIO, 1 CORE
   * - 7:5
     - slice
     - slice of the entry
   * - 15:8
     - set
     - set of the entry
   * - 17:16
     - way
     - way of the entry
   * - 25:18
     - flags
     - the entry's flags as read: valid (18, always 1), dir (19), seen_n3 (20), seen_n6
       (21), ack_n3 (22), ack_n6 (23), retx (24), swapped (25)
   * - 31:26
     - 
     - 0
   * - 63:32
     - 
     - 0
   * - 127:64
     - now
     - integer part of the current time when the set was scanned
   * - 159:128
     - ts_n3
     - the entry's N3 timestamp
   * - 191:160
     - ts_n6
     - the entry's N6 timestamp
   * - 223:192
     - sequence end
     - the entry's sequence end
   * - 247:224
     - signature
     - the entry's signature
   * - 255:248
     - 
     - 0

.. list-table:: Outcome codes
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Code
     - Outcome
   * - data (3 bits)
     - 0
     - NONE (no data, or status not OK)
   * -
     - 1
     - STARTED
   * -
     - 2
     - TRANSIT
   * -
     - 3
     - RETRANSMISSION
   * -
     - 4
     - SET_FULL
   * -
     - 5
     - NOT_SAMPLED
   * - ack (2 bits)
     - 0
     - NONE
   * -
     - 1
     - RTT
   * -
     - 2
     - ACK_UNSEEN

The conditions for each outcome and the side of a loss are given in *duvetyn-spa
specification*, sections Record outcomes and Timeout. Transit and RTT are differences of
the low 32 bits of the timestamps, modulo 2^32.

Within a slice, record events leave in the order in which their records reached the
table. Events of different slices may leave out of record order, so you match each record
event to its record by tap and number. The composer takes the slices with a record event
ready in round-robin order, and it sends a loss event only in a cycle in which no slice
has a record event ready. It takes the slices' loss queues in a second round-robin order.
The loss events of one scan leave lowest way first, and loss events of other slices may
come between them. No event is dropped while ``evt_tready`` is low.

Registers
=========

You reach the registers as 32-bit words at 12-bit byte addresses. Address bits 1:0 are ignored.
Reserved bits read 0 and ignore writes. A write changes only the bytes whose ``wstrb`` bit
is set. ID, CLK_SEL and CLK_STATUS are in the ``ctl_clk`` domain, and every other register
is in the core and is reached through the bridge.

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 7 17 44

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x53504131
     - block identifier
   * - 0x004
     - CLK_SEL
     - 0
     - RW
     - 0
     - core clock source, 0 ``clk_a``, 1 ``clk_b``. It is reset only when ``core_rst_n``
       and ``ctl_rst_n`` are low together.
   * - 0x008
     - CLK_STATUS
     - 0
     - RO
     - 1
     - the ``clk_a`` side of the switch runs (its enable, synchronized into ``ctl_clk``)
   * -
     -
     - 1
     - RO
     - 0
     - the ``clk_b`` side of the switch runs
   * -
     -
     - 2
     - RO
     - 0
     - the core is in reset (synchronized into ``ctl_clk``)
   * - 0x010
     - CTRL
     - 0
     - RW
     - 1
     - scan_enable, the scanners may run
   * -
     -
     - 1
     - RW
     - 0
     - quiesce, the scanners stop
   * -
     -
     - 2
     - RW
     - 0
     - dir_check, only entering records start samples
   * - 0x014
     - STATUS
     - 0
     - RO
     - 0
     - idle, see below
   * -
     -
     - 1
     - RO
     - 0
     - table clear done in every slice
   * -
     -
     - 2
     - RO
     - 0
     - scanner stopped (quiesce = 1 or scan_enable = 0, and no scan in flight)
   * - 0x018
     - TIMEOUT
     - 29:0
     - RW
     - 500000000 (0x1DCD6500)
     - age at which an entry is stale, in timestamp units
   * - 0x01C
     - TIME_STEP
     - 23:0
     - RW
     - 48545 (0xBDA1)
     - advance of the current time per core cycle, in 2^-16 timestamp units
   * - 0x020
     - GW_N3_ADDR
     - 31:0
     - RW
     - 0
     - gateway address at N3, the four bytes in network order with the first in bits
       31:24 (192.0.2.1 is 0xC0000201)
   * - 0x024
     - GW_N6_MAC_LO
     - 31:0
     - RW
     - 0
     - gateway MAC bytes 2 to 5, byte 2 in bits 31:24 and byte 5 in bits 7:0
   * - 0x028
     - GW_N6_MAC_HI
     - 15:0
     - RW
     - 0
     - gateway MAC bytes 0 and 1, byte 0 in bits 15:8
   * - 0x040
     - N3_RECORDS
     - 31:0
     - RW
     - 0
     - records delivered by the N3 parser
   * - 0x044
     - N6_RECORDS
     - 31:0
     - RW
     - 0
     - records delivered by the N6 parser
   * - 0x048
     - RECORD_EVENTS
     - 31:0
     - RW
     - 0
     - record events sent
   * - 0x04C
     - LOSS_EVENTS
     - 31:0
     - RW
     - 0
     - loss events sent
   * - 0x050
     - SET_FULL
     - 31:0
     - RW
     - 0
     - records with the data outcome SET_FULL
   * - 0x054
     - PARSE_ERRORS
     - 31:0
     - RW
     - 0
     - records of either tap with status not OK

The reset values of CLK_STATUS hold once the switch runs ``clk_a`` after both resets and
the core has left reset. Bit 2 follows the core's reset state through a two-flop
synchronizer and lags it by two to three ``ctl_clk`` cycles. STATUS reads 0x2
once the table clear is done with CTRL at its reset value.

STATUS.idle is 1 when no record or event is anywhere in the block, no scan is in flight,
``evt_tvalid`` is low, and quiesce is 1 or scan_enable is 0. A first beat that waits for
its second counts as a record. No event can appear while it
reads 1 until a record arrives or the scanners are allowed to run again.

The counters are 32 bits and wrap. A write loads the written bytes. An increment in the
same core cycle is added to the written value. A read returns the value at the core cycle
in which the bridge serves the request. RECORD_EVENTS and LOSS_EVENTS count an event one
core cycle after its transfer on the event port, and STATUS.idle stays 0 until they have.
After a core reset, with no counter written since, N3_RECORDS plus N6_RECORDS equals
RECORD_EVENTS whenever STATUS.idle is 1.

Register bridge
===============

The bridge serves one access at a time. A write's address and data are accepted in either
order and held until both are there. A read address is accepted only while no part of a
write is held. A read address and a write offered in the same cycle with nothing held are
all accepted, and the read is served first. Nothing more is accepted until the response
has been taken, and ``axil_bvalid`` and ``axil_rvalid`` stay high until their ready.

An access to the ``ctl_clk`` registers is served in the ``ctl_clk`` domain. An access to a
core register goes through a four-phase request and acknowledge with two-flop synchronizers
in both directions and the address and data held for the whole access. In mode A this path
is timed as synchronous, and in mode B it is bounded by a maximum delay.

An access to an address outside the map returns SLVERR, read data 0 and no effect. A write
to a read-only register is ignored and returns OKAY.

While the core-in-reset flag is set, core accesses wait, and accesses to the ``ctl_clk``
registers go on. If the flag rises while a core access is outstanding, that access ends
with SLVERR and may or may not have taken effect. The bridge then waits for the
acknowledge to fall before it starts another core access.

Resets at the ports
===================

Each ready output is ANDed with its domain's reset pin and falls in the cycle in which the
reset asserts. No port accepts a transfer while the logic behind it is in reset. Each
reset is released through a synchronizer in its own clock on the second clock edge after
the pin rises, and the readies rise only after that.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Ports
     - ``core_rst_n`` low
     - ``ctl_rst_n`` low
   * - ``n3_tready``, ``n6_tready``
     - low at once. After the release they stay low until every slice has cleared its
       table, about 260 core clock cycles after the pin rises.
     - no change
   * - ``evt_tvalid``
     - low from the first core clock edge, at which an event already on the port may
       still transfer
     - no change
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``
     - no change (core accesses wait)
     - low at once. After the release they stay low until the reset synchronizer has let
       the bridge go, which is the second ``ctl_clk`` edge after the pin rises.
   * - ``axil_bvalid``, ``axil_rvalid``
     - an outstanding core access may end with SLVERR
     - low from the first ``ctl_clk`` edge, and the access is dropped

A beat or an access offered in the first cycle after a reset ends waits until the ready
rises, and it is then accepted and answered. The register port's readies wait for the
synchronizer because an access accepted while the bridge was still held in reset would
never be answered. The minimum reset lengths are given in *duvetyn-spa specification*,
section Resets.

Rate switch
===========

You move the core clock between ``clk_a`` and ``clk_b`` without a reset, and the tables
keep their contents. To switch, you:

#. stop the records at both taps,
#. set CTRL.quiesce, which stops the scanners, and keep taking events,
#. poll STATUS until idle reads 1,
#. write CLK_SEL with the new source,
#. poll CLK_STATUS until only the new side runs (0x1 for ``clk_a``, 0x2 for ``clk_b``),
#. write TIME_STEP for the new core clock, with the value that *duvetyn-spa
   specification*, section Timebase and timeout scanner, derives for your timestamp unit.
   When you switch to ``clk_a``, write it before CLK_SEL (step 4) instead,
#. confirm that the taps' front end and the exporter run on the new clock,
#. clear CTRL.quiesce and let the taps send again.

The core clock pauses for a few cycles while the switch changes sides. A core register
access made in that time waits until the core clock runs again.

Concurrent requests
===================

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - records of both taps for one slice in one cycle
     - With two free places in the slice's record queue, both are queued, N3's first.
       With one, the place goes to the two taps in turn, N3 first after a core reset, and
       the other tap's record waits in its launch FIFO. The slice applies the records in
       the order in which they are queued, and their events leave in that order.
   * - two records on one set back to back
     - The second record sees the first one's update through forwarding. The result is
       that of applying them one after the other.
   * - a record and a scan on one set
     - They are applied one after the other, each seeing the other's update. The order is
       free, so a record whose entry is stale at that time may find it present or already
       retired.
   * - a scan against a record arriving at its slice
     - The record waits at most one cycle.
   * - records of both taps with later timestamps in one cycle
     - The current time takes the later of the two.
   * - events of different slices
     - The order is free. Match record events by tap and number.
   * - a record event and a loss event ready in one cycle
     - The record event goes first. The order of a loss event against later record events
       is free.
   * - a register write and a counter increment in one core cycle
     - The written bytes are loaded and the increment is added to them.
   * - a counter read while the counter counts
     - The value at the core cycle in which the bridge serves the request.
   * - a settings write while records or scans are in the pipeline
     - The write takes effect in the core cycle in which it is served. Records and scans
       already in the pipeline may use the old or the new value.
   * - a read and a write offered in one cycle
     - The read is served first and returns the old value. The write follows.
   * - an access during a rate switch
     - A ``ctl_clk`` register access is served at once. A core access waits until the
       core clock runs again and then completes with OKAY.
   * - an access during ``core_rst_n``
     - A core access waits, or ends with SLVERR as described under Register bridge. A
       ``ctl_clk`` register access is served.
   * - an access during ``ctl_rst_n``
     - Not accepted. An outstanding access is dropped and may or may not take effect. A
       dropped write takes effect whole or not at all.
   * - a tap beat or an event while ``core_rst_n`` asserts
     - As in Resets at the ports.
