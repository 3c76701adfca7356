// Front end testbench

`timescale 1ns/100fs

module front_tb;
  import spa_pkg::*;

  localparam int SLICES = 4;
  localparam int LAUNCH_EDGE = 5;
  localparam realtime HALF = 0.3703705ns;

  localparam logic [47:0]  GATEWAY_MAC = 48'h02_00_5E_10_00_01;
  localparam logic [47:0]  OTHER_MAC   = 48'h02_00_5E_10_00_99;
  localparam logic [31:0]  GATEWAY_N3  = 32'h0A_00_00_01;

  // beat for a tap driver
  typedef struct {
    logic [511:0] data;
    logic         last;
    logic         closes;
    int           idle;
  } beat_t;

  // expected record and its arrival
  typedef struct {
    string   name;
    record_t record;
    int      closed;
    int      taken;
    int      slice;
    bit      seen;
  } expect_t;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle;
  int   errors;
  int   checks;

  logic [31:0] gw_n3_addr = GATEWAY_N3;
  logic [47:0] gw_n6_mac = GATEWAY_MAC;
  logic        dir_check = 1'b1;

  logic [1:0]          tap_valid;
  logic [1:0][511:0]   tap_data;
  logic [1:0]          tap_last;
  logic [1:0]          closing;
  logic [1:0]          record_valid;
  record_t [1:0]       record;
  logic [1:0]          front_ready;
  logic [1:0]          delivered;
  logic [1:0]          delivered_has_ts;
  logic [1:0][63:0]    delivered_ts;
  logic [1:0]          delivered_error;

  logic [SLICES-1:0]          slice_valid;
  record_t [SLICES-1:0]       slice_record;
  logic [SLICES-1:0]          slice_take;
  logic [SLICES-1:0]          slice_coming;
  logic [SLICES-1:0]          took_before;
  logic [SLICES-1:0]          took_last;
  logic [SLICES-1:0]          scanner_busy;
  logic [SLICES-1:0]          slice_held;
  int                         scan_permille = 0;
  int                         hold_permille = 0;

  beat_t   beats [2][$];
  expect_t expected [2][int];
  int      numbers [2];
  int      spread [2];
  int      last_number [2][SLICES];
  int      stalls [2];
  int      transfers [2];

  logic [31:0] crc_check;

  // clock
  always #HALF clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design under test
  spa_front #(
    .RADIO_SIDE (1'b1),
    .SLICES     (SLICES)
  ) u_n3 (
    .clk              (clk),
    .rst              (rst),
    .tvalid           (tap_valid[0] & front_ready[0]),
    .tdata            (tap_data[0]),
    .tlast            (tap_last[0]),
    .closing          (closing[0]),
    .gw_n3_addr       (gw_n3_addr),
    .gw_n6_mac        (gw_n6_mac),
    .dir_check        (dir_check),
    .record_valid     (record_valid[0]),
    .record           (record[0]),
    .delivered        (delivered[0]),
    .delivered_has_ts (delivered_has_ts[0]),
    .delivered_ts     (delivered_ts[0]),
    .delivered_error  (delivered_error[0])
  );

  spa_front #(
    .RADIO_SIDE (1'b0),
    .SLICES     (SLICES)
  ) u_n6 (
    .clk              (clk),
    .rst              (rst),
    .tvalid           (tap_valid[1] & front_ready[1]),
    .tdata            (tap_data[1]),
    .tlast            (tap_last[1]),
    .closing          (closing[1]),
    .gw_n3_addr       (gw_n3_addr),
    .gw_n6_mac        (gw_n6_mac),
    .dir_check        (dir_check),
    .record_valid     (record_valid[1]),
    .record           (record[1]),
    .delivered        (delivered[1]),
    .delivered_has_ts (delivered_has_ts[1]),
    .delivered_ts     (delivered_ts[1]),
    .delivered_error  (delivered_error[1])
  );

  spa_crossbar #(
    .SLICES (SLICES)
  ) u_crossbar (
    .clk          (clk),
    .rst          (rst),
    .closing      (closing),
    .record_valid (record_valid),
    .record       (record),
    .front_ready  (front_ready),
    .slice_valid  (slice_valid),
    .slice_record (slice_record),
    .slice_take   (slice_take),
    .slice_coming (slice_coming)
  );

  spa_crc32 #(
    .BYTES (9)
  ) u_check (
    .message ({"9", "8", "7", "6", "5", "4", "3", "2", "1"}),
    .crc     (crc_check)
  );

  // report one check
  task automatic check(input string name, input bit ok, input string detail);
    checks++;
    if (ok) begin
      $display("PASS %s", name);
    end else begin
      errors++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // reference CRC-32, bit by bit
  function automatic logic [31:0] reference_crc(input logic [7:0] message [37]);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int index = 0; index < 37; index++) begin
      state ^= {24'd0, message[index]};
      for (int step = 0; step < 8; step++) begin
        state = state[0] ? ({1'b0, state[31:1]} ^ 32'hEDB88320) : {1'b0, state[31:1]};
      end
    end
    return ~state;
  endfunction

  // frame under construction
  logic [7:0] frame [120];
  int         length;

  task automatic start_frame();
    for (int index = 0; index < 120; index++) begin
      frame[index] = 8'h00;
    end
    length = 0;
  endtask

  task automatic put8(input logic [7:0] value);
    if (length < 120) begin
      frame[length] = value;
    end
    length++;
  endtask

  task automatic put16(input logic [15:0] value);
    put8(value[15:8]);
    put8(value[7:0]);
  endtask

  task automatic put32(input logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endtask

  task automatic put128(input logic [127:0] value);
    for (int part = 3; part >= 0; part--) begin
      put32(value[32*part +: 32]);
    end
  endtask

  task automatic ethernet(input logic [47:0] destination, input int tags, input logic [15:0] ethertype);
    for (int part = 5; part >= 0; part--) begin
      put8(destination[8*part +: 8]);
    end
    put32(32'h02_00_5E_AA);
    put16(16'hBB_CC);
    for (int tag = 0; tag < tags; tag++) begin
      put16(16'h8100);
      put16(16'h0064);
    end
    put16(ethertype);
  endtask

  task automatic ipv4(input logic [31:0] source, input logic [31:0] destination, input logic [7:0] protocol,
                      input int total, input int words, input logic [15:0] fragment);
    put8(8'h40 | 8'(words));
    put8(8'h00);
    put16(16'(total));
    put16(16'h1234);
    put16(fragment);
    put8(8'd64);
    put8(protocol);
    put16(16'h0000);
    put32(source);
    put32(destination);
    for (int index = 0; index < 4 * (words - 5); index++) begin
      put8(8'h01);
    end
  endtask

  task automatic ipv6(input logic [127:0] source, input logic [127:0] destination, input logic [7:0] next_header,
                      input int payload);
    put32(32'h6000_0000);
    put16(16'(payload));
    put8(next_header);
    put8(8'd64);
    put128(source);
    put128(destination);
  endtask

  task automatic udp(input logic [15:0] destination_port);
    put16(16'd40000);
    put16(destination_port);
    put16(16'd100);
    put16(16'h0000);
  endtask

  // GTP-U header, with the optional word when any of E, S, PN is set
  task automatic gtpu(input logic [7:0] flags, input logic [7:0] kind, input logic [7:0] next_type);
    put8(flags);
    put8(kind);
    put16(16'd80);
    put32(32'h0000_1001);
    if (flags[2:0] != 3'd0) begin
      put16(16'h0007);
      put8(8'h00);
      put8(next_type);
    end
  endtask

  // extension header of a given length in words
  task automatic extension(input int words, input logic [7:0] next_type);
    put8(8'(words));
    for (int index = 1; index < 4 * words - 1; index++) begin
      put8(8'h10 + 8'(index));
    end
    put8(next_type);
  endtask

  task automatic tcp(input logic [15:0] source_port, input logic [15:0] destination_port,
                     input logic [31:0] sequence_number, input logic [31:0] ack, input int words,
                     input logic [7:0] flags);
    put16(source_port);
    put16(destination_port);
    put32(sequence_number);
    put32(ack);
    put8(8'(words << 4));
    put8(flags);
    put16(16'hFFFF);
    put16(16'h0000);
    put16(16'h0000);
  endtask

  // queue the frame on a tap
  task automatic send(input int tap, input logic [63:0] ts, input int idle, input bit one_beat, input bit last);
    beat_t first;
    beat_t second;
    for (int index = 0; index < 64; index++) begin
      first.data[8*index +: 8] = frame[index];
    end
    first.last = one_beat;
    first.closes = one_beat;
    first.idle = idle;
    beats[tap].push_back(first);
    if (!one_beat) begin
      second.data = '0;
      for (int index = 0; index < 56; index++) begin
        second.data[8*index +: 8] = frame[64 + index];
      end
      second.data[511:448] = ts;
      second.last = last;
      second.closes = 1'b1;
      second.idle = 0;
      beats[tap].push_back(second);
    end
  endtask

  // expected record of a rejected frame
  task automatic expect_status(input string name, input int tap, input logic [3:0] status, input logic [63:0] ts);
    expect_t entry;
    entry.name = name;
    entry.record = '0;
    entry.record.tap = 1'(tap);
    entry.record.number = 32'(numbers[tap]);
    entry.record.ts = ts;
    entry.record.status = status;
    entry.record.slice = 3'(spread[tap]);
    entry.slice = spread[tap];
    entry.seen = 1'b0;
    spread[tap] = (spread[tap] + 1) % SLICES;
    expected[tap][numbers[tap]] = entry;
    numbers[tap]++;
  endtask

  // CRC-32 of a flow's ordered addresses, ports and protocol
  function automatic logic [31:0] flow_crc(input logic [127:0] source, input logic [15:0] source_port,
                                           input logic [127:0] destination, input logic [15:0] destination_port);
    logic [143:0] low;
    logic [143:0] high;
    logic [7:0]   message [37];
    bit           swapped;
    swapped = {source, source_port} > {destination, destination_port};
    low = swapped ? {destination, destination_port} : {source, source_port};
    high = swapped ? {source, source_port} : {destination, destination_port};
    for (int index = 0; index < 16; index++) begin
      message[index] = low[143 - 8*index -: 8];
      message[16 + index] = high[143 - 8*index -: 8];
    end
    message[32] = low[15:8];
    message[33] = low[7:0];
    message[34] = high[15:8];
    message[35] = high[7:0];
    message[36] = 8'd6;
    return reference_crc(message);
  endfunction

  function automatic int slice_of(input logic [31:0] crc);
    return (int'(crc[31:16]) * SLICES) >> 16;
  endfunction

  // expected record of a TCP segment
  task automatic expect_segment(input string name, input int tap, input logic [127:0] source, input logic [15:0] source_port,
                                input logic [127:0] destination, input logic [15:0] destination_port,
                                input logic [31:0] sequence_number, input logic [31:0] ack, input int payload,
                                input logic [7:0] flags, input bit entering, input logic [63:0] ts);
    expect_t     entry;
    logic [31:0] crc;
    logic [31:0] seq_end;
    bit          swapped;

    swapped = {source, source_port} > {destination, destination_port};
    crc = flow_crc(source, source_port, destination, destination_port);
    seq_end = sequence_number + 32'(payload) + 32'(flags[1]) + 32'(flags[0]);

    entry.name = name;
    entry.record.tap = 1'(tap);
    entry.record.number = 32'(numbers[tap]);
    entry.record.ts = ts;
    entry.record.status = STATUS_OK;
    entry.record.entering = entering;
    entry.record.swapped = swapped;
    entry.record.has_data = seq_end != sequence_number;
    entry.record.has_ack = flags[4];
    entry.record.sig = crc[31:8];
    entry.record.set = crc[7:0];
    entry.record.slice = 3'(slice_of(crc));
    entry.record.seq_end = seq_end;
    entry.record.ack = ack;
    entry.record.tcp_flags = flags;
    entry.slice = int'(entry.record.slice);
    entry.seen = 1'b0;
    expected[tap][numbers[tap]] = entry;
    numbers[tap]++;
  endtask

  // drive the taps, qualified by front_ready as the top does
  for (genvar tap = 0; tap < 2; tap++) begin : gen_driver
    int idle_left;

    always @(posedge clk) begin
      if (rst) begin
        tap_valid[tap] <= 1'b0;
        idle_left = 0;
      end else begin
        if (tap_valid[tap] && front_ready[tap]) begin
          transfers[tap]++;
          if (beats[tap][0].closes) begin
            expected[tap][numbers_closed(tap)].closed = cycle;
          end
          void'(beats[tap].pop_front());
          if (beats[tap].size() != 0) begin
            idle_left = beats[tap][0].idle;
          end
        end else if (tap_valid[tap]) begin
          stalls[tap]++;
        end

        if (beats[tap].size() != 0 && idle_left == 0) begin
          tap_valid[tap] <= 1'b1;
          tap_data[tap] <= beats[tap][0].data;
          tap_last[tap] <= beats[tap][0].last;
        end else begin
          tap_valid[tap] <= 1'b0;
          if (idle_left > 0) begin
            idle_left--;
          end
        end
      end
    end
  end

  // records closed so far at a tap
  int closed_count [2];

  function automatic int numbers_closed(input int tap);
    closed_count[tap]++;
    return closed_count[tap] - 1;
  endfunction

  // model the slices' take rule, a scanner that takes some cycles,
  // and event credits that run out at random
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    assign slice_take[slice] = !took_before[slice] && !scanner_busy[slice] && !slice_held[slice];

    always @(posedge clk) begin
      if (rst) begin
        took_last[slice] <= 1'b0;
        took_before[slice] <= 1'b0;
        scanner_busy[slice] <= 1'b0;
        slice_held[slice] <= 1'b0;
      end else begin
        took_last[slice] <= (slice_valid[slice] & slice_take[slice]) | scanner_busy[slice];
        took_before[slice] <= took_last[slice];
        scanner_busy[slice] <= !slice_valid[slice] && !slice_coming[slice] && !took_last[slice]
                               && ($urandom_range(999) < scan_permille);
        slice_held[slice] <= $urandom_range(999) < hold_permille;
      end
    end
  end

  // collect records at the slices
  always @(posedge clk) begin
    if (!rst) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (slice_valid[slice] && slice_take[slice]) begin
          record_t got;
          int tap;
          int number;
          got = slice_record[slice];
          tap = int'(got.tap);
          number = int'(got.number);
          if (!expected[tap].exists(number)) begin
            errors++;
            $display("FAIL unexpected record tap %0d number %0d at slice %0d", tap, number, slice);
          end else if (expected[tap][number].seen) begin
            errors++;
            $display("FAIL record tap %0d number %0d taken twice", tap, number);
          end else begin
            expected[tap][number].seen = 1'b1;
            expected[tap][number].taken = cycle;
            if (got != expected[tap][number].record || slice != expected[tap][number].slice) begin
              errors++;
              $display("FAIL %s: record differs at slice %0d (expected slice %0d)", expected[tap][number].name,
                       slice, expected[tap][number].slice);
              $display("  got      %p", got);
              $display("  expected %p", expected[tap][number].record);
            end
            if (number <= last_number[tap][slice]) begin
              errors++;
              $display("FAIL record tap %0d number %0d after %0d at slice %0d", tap, number,
                       last_number[tap][slice], slice);
            end
            last_number[tap][slice] = number;
          end
        end
      end
    end
  end

  // wait until every queued beat has gone and every record arrived
  task automatic drain();
    int guard;
    guard = 0;
    while ((beats[0].size() != 0 || beats[1].size() != 0 || !all_seen()) && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    repeat (4) @(posedge clk);
  endtask

  function automatic bit all_seen();
    for (int tap = 0; tap < 2; tap++) begin
      for (int number = 0; number < numbers[tap]; number++) begin
        if (!expected[tap][number].seen) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // check one directed record and its latency
  task automatic verify(input int tap, input int number);
    expect_t entry;
    string detail;
    entry = expected[tap][number];
    if (!entry.seen) begin
      check(entry.name, 1'b0, "record never reached a slice");
      return;
    end
    detail = $sformatf("taken %0d cycles after the last beat, expected %0d", entry.taken - entry.closed, LAUNCH_EDGE + 1);
    check(entry.name, entry.taken - entry.closed == LAUNCH_EDGE + 1, detail);
  endtask

  // send one directed frame and check it
  task automatic directed(input int tap, input logic [63:0] ts, input bit one_beat, input bit last);
    int number;
    number = numbers[tap] - 1;
    send(tap, ts, 0, one_beat, last);
    drain();
    verify(tap, number);
  endtask

  // address helpers
  function automatic logic [127:0] mapped(input logic [31:0] address);
    return {80'd0, 16'hFFFF, address};
  endfunction

  localparam logic [127:0] HOST_A = 128'h2001_0db8_0001_0000_0000_0000_0000_0010;
  localparam logic [127:0] HOST_B = 128'h2001_0db8_0002_0000_0000_0000_0000_0020;
  localparam logic [127:0] CORE_A = 128'h2001_0db8_00ff_0000_0000_0000_0000_0001;
  localparam logic [127:0] CORE_B = 128'h2001_0db8_00ff_0000_0000_0000_0000_0002;

  // N3 frame with outer IPv4 or IPv6, inner IPv4
  task automatic radio_v4(input bit outer_v6, input int tags, input logic [7:0] flags, input int first_words,
                          input int second_words, input logic [31:0] source, input logic [31:0] destination,
                          input logic [7:0] protocol, input logic [31:0] sequence_number, input int payload);
    start_frame();
    ethernet(OTHER_MAC, tags, outer_v6 ? 16'h86DD : 16'h0800);
    if (outer_v6) begin
      ipv6(CORE_A, {96'd0, GATEWAY_N3}, 8'd17, 200);
    end else begin
      ipv4(32'hC0A8_0101, GATEWAY_N3, 8'd17, 200, 5, 16'h4000);
    end
    udp(16'd2152);
    gtpu(flags, 8'hFF, first_words != 0 ? 8'h85 : 8'h00);
    if (first_words != 0) begin
      extension(first_words, second_words != 0 ? 8'h85 : 8'h00);
    end
    if (second_words != 0) begin
      extension(second_words, 8'h00);
    end
    ipv4(source, destination, protocol, 20 + 20 + payload, 5, 16'h0000);
    tcp(16'd5001, 16'd443, sequence_number, 32'h0000_1000, 5, 8'h18);
  endtask

  task automatic radio_v6(input bit outer_v6, input int tags, input logic [7:0] flags, input int first_words,
                          input logic [127:0] source, input logic [127:0] destination, input int payload);
    start_frame();
    ethernet(OTHER_MAC, tags, outer_v6 ? 16'h86DD : 16'h0800);
    if (outer_v6) begin
      ipv6(CORE_A, {96'd0, GATEWAY_N3}, 8'd17, 200);
    end else begin
      ipv4(32'hC0A8_0101, GATEWAY_N3, 8'd17, 200, 5, 16'h4000);
    end
    udp(16'd2152);
    gtpu(flags, 8'hFF, first_words != 0 ? 8'h85 : 8'h00);
    if (first_words != 0) begin
      extension(first_words, 8'h00);
    end
    ipv6(source, destination, 8'd6, 32 + payload);
    tcp(16'd5002, 16'd8080, 32'h1111_0000, 32'h2222_0000, 8, 8'h10);
  endtask

  // random stream of good segments on both taps
  task automatic stream(input int records, input int scans, input int holds);
    scan_permille = scans;
    hold_permille = holds;
    for (int index = 0; index < records; index++) begin
      for (int tap = 0; tap < 2; tap++) begin
        logic [31:0] source;
        logic [31:0] destination;
        logic [15:0] source_port;
        logic [31:0] sequence_number;
        int payload;
        source = $urandom();
        destination = $urandom();
        source_port = 16'($urandom());
        sequence_number = $urandom();
        payload = $urandom_range(1400);
        start_frame();
        if (tap == 0) begin
          ethernet(OTHER_MAC, 0, 16'h0800);
          ipv4(32'hC0A8_0101, 32'hC0A8_0202, 8'd17, 200, 5, 16'h0000);
          udp(16'd2152);
          gtpu(8'h34, 8'hFF, 8'h85);
          extension(1, 8'h00);
        end else begin
          ethernet(OTHER_MAC, 0, 16'h0800);
        end
        ipv4(source, destination, 8'd6, 40 + payload, 5, 16'h0000);
        tcp(source_port, 16'd80, sequence_number, 32'h5555_0000, 5, 8'h18);
        expect_segment($sformatf("stream tap %0d record %0d", tap, index), tap, mapped(source), source_port,
                       mapped(destination), 16'd80, sequence_number, 32'h5555_0000, payload, 8'h18,
                       1'b0, 64'(index));
        send(tap, 64'(index), 0, 1'b0, 1'b1);
      end
    end
    drain();
    scan_permille = 0;
    hold_permille = 0;
  endtask

  // Both taps at full rate into one slice, which takes at most two records in four cycles. The slice
  // queue must give its last place to the taps in turn, so while both send each has about half its beats
  // accepted.
  task automatic shared_slice(input int records, input int slice);
    int offered [2];
    int accepted [2];
    int permille [2];
    for (int tap = 0; tap < 2; tap++) begin
      offered[tap] = 0;
      accepted[tap] = 0;
    end
    for (int index = 0; index < records; index++) begin
      for (int tap = 0; tap < 2; tap++) begin
        logic [31:0] source;
        logic [31:0] destination;
        logic [15:0] source_port;
        logic [31:0] sequence_number;

        // draw flows until one falls in the slice
        destination = 32'h5DB8_D822;
        do begin
          source = $urandom();
          source_port = 16'($urandom());
        end while (slice_of(flow_crc(mapped(source), source_port, mapped(destination), 16'd80)) != slice);
        sequence_number = $urandom();
        start_frame();
        if (tap == 0) begin
          ethernet(OTHER_MAC, 0, 16'h0800);
          ipv4(32'hC0A8_0101, 32'hC0A8_0202, 8'd17, 200, 5, 16'h0000);
          udp(16'd2152);
          gtpu(8'h30, 8'hFF, 8'h00);
        end else begin
          ethernet(OTHER_MAC, 0, 16'h0800);
        end
        ipv4(source, destination, 8'd6, 40 + 100, 5, 16'h0000);
        tcp(source_port, 16'd80, sequence_number, 32'h5555_0000, 5, 8'h18);
        expect_segment($sformatf("shared slice tap %0d record %0d", tap, index), tap, mapped(source), source_port,
                       mapped(destination), 16'd80, sequence_number, 32'h5555_0000, 100, 8'h18, 1'b0,
                       64'(index));
        send(tap, 64'(index), 0, 1'b0, 1'b1);
      end
    end

    // count offers and transfers while both taps still send
    repeat (20) @(posedge clk);
    while (beats[0].size() != 0 && beats[1].size() != 0) begin
      @(posedge clk);
      for (int tap = 0; tap < 2; tap++) begin
        offered[tap] += int'(tap_valid[tap]);
        accepted[tap] += int'(tap_valid[tap] && front_ready[tap]);
      end
    end
    drain();
    for (int tap = 0; tap < 2; tap++) begin
      permille[tap] = (offered[tap] == 0) ? 0 : 1000 * accepted[tap] / offered[tap];
      $display("tap %0d into slice %0d: %0d of %0d beats accepted while both sent, %0d per 1000", tap, slice,
               accepted[tap], offered[tap], permille[tap]);
      check($sformatf("shared slice tap %0d share", tap), permille[tap] >= 400 && permille[tap] <= 600,
            $sformatf("%0d per 1000, expected 400 to 600", permille[tap]));
    end
    check("shared slice every record once, in tap order", all_seen(), "records missing");
  endtask

  int before_stream [2];

  initial begin
    errors = 0;
    checks = 0;
    for (int tap = 0; tap < 2; tap++) begin
      numbers[tap] = 0;
      spread[tap] = 0;
      stalls[tap] = 0;
      transfers[tap] = 0;
      closed_count[tap] = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        last_number[tap][slice] = -1;
      end
    end

    $display("reset");
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);

    $display("hash check value");
    check("crc32 check value", crc_check == 32'hCBF43926, $sformatf("got %08h", crc_check));

    $display("N6 cases");
    start_frame();
    ethernet(GATEWAY_MAC, 0, 16'h0800);
    ipv4(32'h0A01_0203, 32'h5DB8_D822, 8'd6, 20 + 20 + 1000, 5, 16'h4000);
    tcp(16'd443, 16'd51000, 32'hFFFF_FF00, 32'h0000_0001, 5, 8'h19);
    expect_segment("n6 ipv4 tcp", 1, mapped(32'h0A01_0203), 16'd443, mapped(32'h5DB8_D822), 16'd51000,
                   32'hFFFF_FF00, 32'h0000_0001, 1000, 8'h19, 1'b1, 64'h0000_0001_0000_0100);
    directed(1, 64'h0000_0001_0000_0100, 1'b0, 1'b1);

    start_frame();
    ethernet(OTHER_MAC, 1, 16'h86DD);
    ipv6(HOST_B, HOST_A, 8'd6, 32 + 0);
    tcp(16'd8080, 16'd5002, 32'h2222_0000, 32'h1111_0100, 8, 8'h12);
    expect_segment("n6 ipv6 tcp with vlan", 1, HOST_B, 16'd8080, HOST_A, 16'd5002,
                   32'h2222_0000, 32'h1111_0100, 0, 8'h12, 1'b0, 64'h0000_0001_0000_0200);
    directed(1, 64'h0000_0001_0000_0200, 1'b0, 1'b1);

    start_frame();
    ethernet(GATEWAY_MAC, 0, 16'h0800);
    ipv4(32'h0A01_0203, 32'h5DB8_D822, 8'd17, 60, 5, 16'h0000);
    udp(16'd53);
    expect_status("n6 ipv4 udp not tcp", 1, STATUS_NOT_TCP, 64'h300);
    directed(1, 64'h300, 1'b0, 1'b1);

    start_frame();
    ethernet(GATEWAY_MAC, 0, 16'h86DD);
    ipv6(HOST_B, HOST_A, 8'd17, 8);
    udp(16'd53);
    expect_status("n6 ipv6 next header udp", 1, STATUS_UNSUPPORTED, 64'h310);
    directed(1, 64'h310, 1'b0, 1'b1);

    start_frame();
    ethernet(GATEWAY_MAC, 0, 16'h0800);
    ipv4(32'h0A01_0203, 32'h5DB8_D822, 8'd6, 24 + 20 + 10, 6, 16'h0000);
    tcp(16'd443, 16'd51000, 32'h10, 32'h20, 5, 8'h10);
    expect_status("n6 ipv4 options unsupported", 1, STATUS_UNSUPPORTED, 64'h400);
    directed(1, 64'h400, 1'b0, 1'b1);

    start_frame();
    ethernet(GATEWAY_MAC, 0, 16'h0800);
    ipv4(32'h0A01_0203, 32'h5DB8_D822, 8'd6, 20 + 20 + 10, 5, 16'h2000);
    tcp(16'd443, 16'd51000, 32'h10, 32'h20, 5, 8'h10);
    expect_status("n6 ipv4 fragment unsupported", 1, STATUS_UNSUPPORTED, 64'h410);
    directed(1, 64'h410, 1'b0, 1'b1);

    start_frame();
    ethernet(GATEWAY_MAC, 0, 16'h0800);
    ipv4(32'h0A01_0203, 32'h5DB8_D822, 8'd6, 20 + 20 - 4, 5, 16'h0000);
    tcp(16'd443, 16'd51000, 32'h10, 32'h20, 5, 8'h10);
    expect_status("n6 negative payload unsupported", 1, STATUS_UNSUPPORTED, 64'h420);
    directed(1, 64'h420, 1'b0, 1'b1);

    start_frame();
    ethernet(GATEWAY_MAC, 0, 16'h0806);
    expect_status("n6 arp not ip", 1, STATUS_NOT_IP, 64'h500);
    directed(1, 64'h500, 1'b0, 1'b1);

    start_frame();
    ethernet(GATEWAY_MAC, 2, 16'h0800);
    ipv4(32'h0A01_0203, 32'h5DB8_D822, 8'd6, 20 + 20 + 10, 5, 16'h0000);
    expect_status("n6 two vlan tags not ip", 1, STATUS_NOT_IP, 64'h510);
    directed(1, 64'h510, 1'b0, 1'b1);

    start_frame();
    ethernet(GATEWAY_MAC, 0, 16'h0800);
    ipv4(32'h0A01_0203, 32'h5DB8_D822, 8'd6, 20 + 20 + 10, 5, 16'h0000);
    tcp(16'd443, 16'd51000, 32'h10, 32'h20, 5, 8'h10);
    expect_status("n6 one-beat framing", 1, STATUS_FRAMING, 64'h0);
    directed(1, 64'h600, 1'b1, 1'b1);

    expect_status("n6 second beat without tlast", 1, STATUS_FRAMING, 64'h610);
    directed(1, 64'h610, 1'b0, 1'b0);

    start_frame();
    ethernet(OTHER_MAC, 0, 16'h0800);
    ipv4(32'h0A01_0203, 32'h5DB8_D822, 8'd6, 20 + 20 + 10, 5, 16'h0000);
    tcp(16'd443, 16'd51000, 32'h10, 32'h20, 5, 8'h10);
    expect_segment("n6 after framing, not entering", 1, mapped(32'h0A01_0203), 16'd443, mapped(32'h5DB8_D822),
                   16'd51000, 32'h10, 32'h20, 10, 8'h10, 1'b0, 64'h620);
    directed(1, 64'h620, 1'b0, 1'b1);

    $display("N3 cases");
    radio_v4(1'b0, 0, 8'h30, 0, 0, 32'h5DB8_D822, 32'h0A01_0203, 8'd6, 32'h0000_1000, 1000);
    expect_segment("n3 outer ipv4, inner ipv4", 0, mapped(32'h5DB8_D822), 16'd5001, mapped(32'h0A01_0203),
                   16'd443, 32'h0000_1000, 32'h0000_1000, 1000, 8'h18, 1'b1, 64'h700);
    directed(0, 64'h700, 1'b0, 1'b1);

    radio_v4(1'b1, 1, 8'h34, 1, 0, 32'h5DB8_D822, 32'h0A01_0203, 8'd6, 32'h0000_2000, 500);
    expect_segment("n3 outer ipv6 vlan, pdu session container, inner ipv4", 0, mapped(32'h5DB8_D822), 16'd5001,
                   mapped(32'h0A01_0203), 16'd443, 32'h0000_2000, 32'h0000_1000, 500, 8'h18, 1'b1, 64'h710);
    directed(0, 64'h710, 1'b0, 1'b1);

    radio_v4(1'b1, 1, 8'h36, 1, 1, 32'h5DB8_D822, 32'h0A01_0203, 8'd6, 32'h0000_3000, 0);
    expect_segment("n3 outer ipv6 vlan, two extensions, inner ipv4 at 86", 0, mapped(32'h5DB8_D822), 16'd5001,
                   mapped(32'h0A01_0203), 16'd443, 32'h0000_3000, 32'h0000_1000, 0, 8'h18, 1'b1, 64'h720);
    directed(0, 64'h720, 1'b0, 1'b1);

    radio_v4(1'b0, 0, 8'h34, 2, 2, 32'h5DB8_D822, 32'h0A01_0203, 8'd6, 32'h0000_4000, 20);
    expect_segment("n3 outer ipv4, two long extensions, inner ipv4 at 70", 0, mapped(32'h5DB8_D822), 16'd5001,
                   mapped(32'h0A01_0203), 16'd443, 32'h0000_4000, 32'h0000_1000, 20, 8'h18, 1'b1, 64'h730);
    directed(0, 64'h730, 1'b0, 1'b1);

    radio_v6(1'b0, 0, 8'h30, 0, HOST_A, HOST_B, 1200);
    expect_segment("n3 outer ipv4, inner ipv6", 0, HOST_A, 16'd5002, HOST_B, 16'd8080, 32'h1111_0000,
                   32'h2222_0000, 1200, 8'h10, 1'b1, 64'h740);
    directed(0, 64'h740, 1'b0, 1'b1);

    // S or PN without E: byte 11 holds no next type, so the inner header is at GTP-U byte 12
    radio_v4(1'b0, 0, 8'h32, 0, 0, 32'h5DB8_D822, 32'h0A01_0203, 8'd6, 32'h0000_5000, 300);
    frame[42 + 11] = 8'h85;
    expect_segment("n3 sequence number, E clear, byte 11 0x85, inner ipv4 at 54", 0, mapped(32'h5DB8_D822), 16'd5001,
                   mapped(32'h0A01_0203), 16'd443, 32'h0000_5000, 32'h0000_1000, 300, 8'h18, 1'b1, 64'h741);
    directed(0, 64'h741, 1'b0, 1'b1);

    radio_v6(1'b0, 0, 8'h31, 0, HOST_A, HOST_B, 200);
    frame[42 + 11] = 8'h01;
    expect_segment("n3 N-PDU number, E clear, byte 11 0x01, inner ipv6 at 54", 0, HOST_A, 16'd5002, HOST_B, 16'd8080,
                   32'h1111_0000, 32'h2222_0000, 200, 8'h10, 1'b1, 64'h742);
    directed(0, 64'h742, 1'b0, 1'b1);

    radio_v4(1'b0, 1, 8'h33, 0, 0, 32'h5DB8_D822, 32'h0A01_0203, 8'd6, 32'h0000_6000, 40);
    frame[46 + 11] = 8'hC0;
    expect_segment("n3 vlan, S and PN, E clear, byte 11 0xC0, inner ipv4 at 58", 0, mapped(32'h5DB8_D822), 16'd5001,
                   mapped(32'h0A01_0203), 16'd443, 32'h0000_6000, 32'h0000_1000, 40, 8'h18, 1'b1, 64'h743);
    directed(0, 64'h743, 1'b0, 1'b1);

    radio_v6(1'b0, 1, 8'h34, 1, HOST_A, HOST_B, 100);
    expect_segment("n3 vlan, pdu session container, inner ipv6 at 66", 0, HOST_A, 16'd5002, HOST_B, 16'd8080,
                   32'h1111_0000, 32'h2222_0000, 100, 8'h10, 1'b1, 64'h745);
    directed(0, 64'h745, 1'b0, 1'b1);

    radio_v6(1'b1, 1, 8'h34, 1, HOST_A, HOST_B, 100);
    expect_status("n3 inner ipv6 tcp beyond 120 bytes truncated", 0, STATUS_TRUNCATED, 64'h750);
    directed(0, 64'h750, 1'b0, 1'b1);

    radio_v4(1'b1, 1, 8'h34, 2, 2, 32'h5DB8_D822, 32'h0A01_0203, 8'd6, 32'h0000_4000, 20);
    expect_status("n3 inner ipv4 at 94 truncated", 0, STATUS_TRUNCATED, 64'h755);
    directed(0, 64'h755, 1'b0, 1'b1);

    radio_v4(1'b1, 1, 8'h34, 2, 1, 32'h5DB8_D822, 32'h0A01_0203, 8'd6, 32'h0000_4000, 20);
    expect_status("n3 inner ipv4 at 90, tcp at 110 truncated", 0, STATUS_TRUNCATED, 64'h756);
    directed(0, 64'h756, 1'b0, 1'b1);

    start_frame();
    ethernet(OTHER_MAC, 0, 16'h0800);
    ipv4(32'hC0A8_0101, GATEWAY_N3, 8'd17, 200, 5, 16'h0000);
    udp(16'd2152);
    gtpu(8'h34, 8'hFF, 8'h85);
    extension(2, 8'h85);
    extension(2, 8'h00);
    ipv6(HOST_A, HOST_B, 8'd6, 40);
    tcp(16'd5002, 16'd8080, 32'h1111_0000, 32'h2222_0000, 5, 8'h10);
    expect_status("n3 inner ipv6 at 70, tcp at 110 truncated", 0, STATUS_TRUNCATED, 64'h757);
    directed(0, 64'h757, 1'b0, 1'b1);

    radio_v4(1'b0, 0, 8'h30, 0, 0, 32'h5DB8_D822, 32'h0A01_0203, 8'd17, 32'h0000_1000, 10);
    expect_status("n3 inner udp not tcp", 0, STATUS_NOT_TCP, 64'h760);
    directed(0, 64'h760, 1'b0, 1'b1);

    start_frame();
    ethernet(OTHER_MAC, 0, 16'h0800);
    ipv4(32'hC0A8_0101, GATEWAY_N3, 8'd17, 200, 5, 16'h0000);
    udp(16'd53);
    expect_status("n3 udp port 53 not gtpu", 0, STATUS_NOT_GTPU, 64'h770);
    directed(0, 64'h770, 1'b0, 1'b1);

    start_frame();
    ethernet(OTHER_MAC, 0, 16'h0800);
    ipv4(32'hC0A8_0101, GATEWAY_N3, 8'd17, 200, 5, 16'h0000);
    udp(16'd2152);
    gtpu(8'h32, 8'h01, 8'h00);
    expect_status("n3 gtpu echo request not gtpu", 0, STATUS_NOT_GTPU, 64'h780);
    directed(0, 64'h780, 1'b0, 1'b1);

    start_frame();
    ethernet(OTHER_MAC, 0, 16'h0800);
    ipv4(32'hC0A8_0101, GATEWAY_N3, 8'd6, 200, 5, 16'h0000);
    expect_status("n3 outer tcp not gtpu", 0, STATUS_NOT_GTPU, 64'h785);
    directed(0, 64'h785, 1'b0, 1'b1);

    start_frame();
    ethernet(OTHER_MAC, 0, 16'h0800);
    ipv4(32'hC0A8_0101, GATEWAY_N3, 8'd17, 200, 5, 16'h0000);
    udp(16'd2152);
    gtpu(8'h34, 8'hFF, 8'h85);
    extension(1, 8'h85);
    extension(1, 8'h85);
    extension(1, 8'h00);
    expect_status("n3 three extensions unsupported", 0, STATUS_UNSUPPORTED, 64'h790);
    directed(0, 64'h790, 1'b0, 1'b1);

    start_frame();
    ethernet(OTHER_MAC, 0, 16'h0800);
    ipv4(32'hC0A8_0101, GATEWAY_N3, 8'd17, 200, 5, 16'h0000);
    udp(16'd2152);
    gtpu(8'h34, 8'hFF, 8'h85);
    extension(3, 8'h00);
    expect_status("n3 extension of 12 bytes unsupported", 0, STATUS_UNSUPPORTED, 64'h795);
    directed(0, 64'h795, 1'b0, 1'b1);

    start_frame();
    ethernet(OTHER_MAC, 0, 16'h0800);
    ipv4(32'hC0A8_0101, GATEWAY_N3, 8'd17, 200, 7, 16'h0000);
    udp(16'd2152);
    gtpu(8'h30, 8'hFF, 8'h00);
    expect_status("n3 outer ipv4 options unsupported", 0, STATUS_UNSUPPORTED, 64'h7A0);
    directed(0, 64'h7A0, 1'b0, 1'b1);

    start_frame();
    ethernet(OTHER_MAC, 0, 16'h0800);
    ipv4(32'hC0A8_0101, GATEWAY_N3, 8'd17, 200, 5, 16'h0000);
    udp(16'd2152);
    gtpu(8'h30, 8'hFF, 8'h00);
    ipv4(32'h5DB8_D822, 32'h0A01_0203, 8'd6, 200, 6, 16'h0000);
    expect_status("n3 inner ipv4 options unsupported", 0, STATUS_UNSUPPORTED, 64'h7A5);
    directed(0, 64'h7A5, 1'b0, 1'b1);

    start_frame();
    ethernet(OTHER_MAC, 0, 16'h0800);
    ipv4(32'hC0A8_0101, GATEWAY_N3, 8'd17, 200, 5, 16'h0000);
    udp(16'd2152);
    gtpu(8'h30, 8'hFF, 8'h00);
    put8(8'h20);
    expect_status("n3 inner version 2 not tcp", 0, STATUS_NOT_TCP, 64'h7A8);
    directed(0, 64'h7A8, 1'b0, 1'b1);

    radio_v4(1'b0, 0, 8'h30, 0, 0, 32'h5DB8_D822, 32'h0A01_0203, 8'd6, 32'h0000_1000, 1000);
    expect_status("n3 one-beat framing", 0, STATUS_FRAMING, 64'h0);
    directed(0, 64'h7B0, 1'b1, 1'b1);

    $display("both directions of one flow");
    radio_v4(1'b0, 0, 8'h30, 0, 0, 32'h0A3C_0005, 32'h5DB8_D822, 8'd6, 32'h7000_0000, 1400);
    expect_segment("flow uplink data at n3", 0, mapped(32'h0A3C_0005), 16'd5001, mapped(32'h5DB8_D822), 16'd443,
                   32'h7000_0000, 32'h0000_1000, 1400, 8'h18, 1'b1, 64'h800);
    directed(0, 64'h800, 1'b0, 1'b1);

    start_frame();
    ethernet(OTHER_MAC, 0, 16'h0800);
    ipv4(32'h5DB8_D822, 32'h0A3C_0005, 8'd6, 40, 5, 16'h0000);
    tcp(16'd443, 16'd5001, 32'h0000_1000, 32'h7000_0578, 5, 8'h10);
    expect_segment("flow downlink ack at n6", 1, mapped(32'h5DB8_D822), 16'd443, mapped(32'h0A3C_0005), 16'd5001,
                   32'h0000_1000, 32'h7000_0578, 0, 8'h10, 1'b0, 64'h810);
    directed(1, 64'h810, 1'b0, 1'b1);

    begin
      record_t up;
      record_t down;
      up = expected[0][numbers[0] - 1].record;
      down = expected[1][numbers[1] - 1].record;
      check("flow directions meet in one slice and set",
            expected[0][numbers[0] - 1].seen && expected[1][numbers[1] - 1].seen
            && up.slice == down.slice && up.set == down.set && up.sig == down.sig && up.swapped != down.swapped,
            $sformatf("uplink %0d/%02h/%06h/%0d downlink %0d/%02h/%06h/%0d", up.slice, up.set, up.sig, up.swapped,
                      down.slice, down.set, down.sig, down.swapped));
    end

    $display("rejected records spread over the slices");
    begin
      int first_number;
      bit spread_ok;
      first_number = numbers[1];
      for (int index = 0; index < 2 * SLICES; index++) begin
        start_frame();
        ethernet(GATEWAY_MAC, 0, 16'h0806);
        expect_status($sformatf("spread record %0d", index), 1, STATUS_NOT_IP, 64'(index));
        send(1, 64'(index), 0, 1'b0, 1'b1);
      end
      drain();
      spread_ok = 1'b1;
      for (int index = 0; index < 2 * SLICES; index++) begin
        spread_ok &= expected[1][first_number + index].seen;
      end
      check("rejected records in turn over every slice", spread_ok, "a rejected record went missing");
    end

    $display("one slice shared by both taps at full rate");
    shared_slice(400, 2);

    $display("random stream, both taps at full rate, scanner active");
    before_stream[0] = transfers[0];
    before_stream[1] = transfers[1];
    stalls[0] = 0;
    stalls[1] = 0;
    stream(4000, 100, 0);
    for (int tap = 0; tap < 2; tap++) begin
      int moved;
      int permille;
      moved = transfers[tap] - before_stream[tap];
      permille = 1000 * moved / (moved + stalls[tap]);
      $display("tap %0d: %0d beats, %0d stalled cycles, %0d per 1000 accepted", tap, moved, stalls[tap], permille);
      check($sformatf("stream tap %0d sustained", tap), permille >= 990, $sformatf("%0d per 1000", permille));
    end
    check("stream every record once, in tap order per slice", all_seen(), "records missing");

    $display("random stream with slices held, backpressure on both taps");
    stalls[0] = 0;
    stalls[1] = 0;
    stream(2000, 100, 700);
    $display("tap 0: %0d stalled cycles, tap 1: %0d stalled cycles", stalls[0], stalls[1]);
    check("backpressure reached the taps", stalls[0] > 0 && stalls[1] > 0, "no tap was ever held");
    check("backpressure lost no record and kept tap order", all_seen(), "records missing");

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $display("FAIL front");
      $fatal(1, "front end testbench failed");
    end
    $display("PASS front");
    $finish;
  end

endmodule
