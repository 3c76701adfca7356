// Table slice testbench

`timescale 1ns/100fs

module slice_tb;
  import spa_pkg::*;

  localparam int SLICE = 2;
  localparam logic [29:0] LONG_TIMEOUT = 30'd500000000;
  localparam int POP_ALWAYS = 0;
  localparam int POP_RANDOM = 1;
  localparam int POP_HELD = 2;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          slice_valid = 1'b0;
  record_t       slice_record = '0;
  logic          slice_take;
  logic          slice_coming = 1'b0;
  logic [63:0]   now = 64'd1000;
  logic [29:0]   timeout = LONG_TIMEOUT;
  logic          scan_enable = 1'b1;
  logic          quiesce = 1'b0;
  logic          event_valid;
  record_event_t event_data;
  logic          event_pop = 1'b1;
  logic          loss_valid;
  loss_event_t   loss_data;
  logic          loss_pop = 1'b1;
  logic          init_done;
  logic          busy;
  logic          scan_active;
  logic          set_full;

  spa_slice #(
    .SLICE (SLICE)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .slice_valid  (slice_valid),
    .slice_record (slice_record),
    .slice_take   (slice_take),
    .slice_coming (slice_coming),
    .now          (now),
    .timeout      (timeout),
    .scan_enable  (scan_enable),
    .quiesce      (quiesce),
    .event_valid  (event_valid),
    .event_data   (event_data),
    .event_pop    (event_pop),
    .loss_valid   (loss_valid),
    .loss_data    (loss_data),
    .loss_pop     (loss_pop),
    .init_done    (init_done),
    .busy         (busy),
    .scan_active  (scan_active),
    .set_full     (set_full)
  );

  always #0.5ns clk = ~clk;

  // model and bookkeeping
  entry_t        model_table [SETS][WAYS];
  record_t       offer [$];
  record_event_t expected_events [$];
  int            expected_issue [$];
  loss_event_t   expected_losses [$];
  record_event_t received_events [$];
  loss_event_t   received_losses [$];

  string case_name = "startup";
  int    errors = 0;
  int    case_errors = 0;
  int    cases_failed = 0;
  int    cycle = 0;
  int    transfers = 0;
  int    pairs = 0;
  int    last_transfer = -10;
  logic [7:0] last_transfer_set = '0;
  int    scan_pairs = 0;
  int    scans = 0;
  int    last_scan = -10;
  int    last_read = -10;
  int    forwards = 0;
  logic  stage2_forwarded = 1'b0;
  int    repeats = 0;
  int    repeats_forwarded = 0;
  int    set_full_pulses = 0;
  int    latency = 0;
  int    offer_gap = 0;
  int    coming_random = 0;
  int    event_pop_mode = POP_ALWAYS;
  int    loss_pop_mode = POP_ALWAYS;
  int    now_jump = 0;
  int    outcome_count [8];
  int    ack_count [4];
  logic        chase_armed = 1'b0;
  record_t     chase_record;
  logic [31:0] number_n3 = '0;
  logic [31:0] number_n6 = '0;

  // report a mismatch
  function automatic void fail(string text);
    $display("FAIL %s: %s", case_name, text);
    errors++;
    case_errors++;
  endfunction

  // first missing milestone in path order
  function automatic logic model_side(entry_flags_t flags);
    logic [3:0] reached;
    logic [3:0] at_n6;
    if (!flags.dir) begin
      reached = {flags.ack_n3, flags.ack_n6, flags.seen_n6, flags.seen_n3};
      at_n6 = 4'b0110;
    end else begin
      reached = {flags.ack_n6, flags.ack_n3, flags.seen_n3, flags.seen_n6};
      at_n6 = 4'b1001;
    end
    for (int i = 0; i < 4; i++) begin
      if (!reached[i]) begin
        return at_n6[i] ? SIDE_CORE : SIDE_RADIO;
      end
    end
    fail("stale entry has every milestone");
    return SIDE_RADIO;
  endfunction

  // apply a record to the model table
  function automatic record_event_t model_record(record_t record);
    record_event_t expect_event;
    entry_t        entry;
    int            data_way;
    int            ack_way;
    int            free_way;
    logic          seen;
    logic          acked;

    expect_event = '0;
    expect_event.tap = record.tap;
    expect_event.slice = 3'(SLICE);
    expect_event.set = record.set;
    expect_event.status = record.status;
    expect_event.entering = record.entering;
    expect_event.number = record.number;
    expect_event.ts = record.ts;
    expect_event.sig = record.sig;
    expect_event.tcp_flags = record.tcp_flags;
    if (record.status != STATUS_OK) begin
      return expect_event;
    end
    expect_event.seq_end = record.seq_end;

    // find data and acknowledgment ways
    data_way = -1;
    ack_way = -1;
    free_way = -1;
    for (int w = 0; w < WAYS; w++) begin
      entry = model_table[record.set][w];
      if (!entry.flags.valid && free_way < 0) begin
        free_way = w;
      end
      if (entry.flags.valid && entry.sig == record.sig) begin
        if (entry.flags.swapped == record.swapped) begin
          data_way = w;
        end else begin
          ack_way = w;
        end
      end
    end

    // data part
    if (record.has_data) begin
      if (data_way >= 0) begin
        entry = model_table[record.set][data_way];
        seen = record.tap ? entry.flags.seen_n6 : entry.flags.seen_n3;
        expect_event.way = 2'(data_way);
        if (!seen && record.seq_end == entry.seq_end) begin
          expect_event.data_outcome = DATA_TRANSIT;
          expect_event.transit = record.ts[31:0] - (record.tap ? entry.ts_n3 : entry.ts_n6);
          if (record.tap) begin
            entry.flags.seen_n6 = 1'b1;
            entry.ts_n6 = record.ts[31:0];
          end else begin
            entry.flags.seen_n3 = 1'b1;
            entry.ts_n3 = record.ts[31:0];
          end
        end else if (seen && $signed(record.seq_end - entry.seq_end) <= 0) begin
          expect_event.data_outcome = DATA_RETRANSMISSION;
          entry.flags.retx = 1'b1;
        end else begin
          expect_event.data_outcome = DATA_NOT_SAMPLED;
        end
        model_table[record.set][data_way] = entry;
      end else if (record.entering && free_way >= 0) begin
        expect_event.data_outcome = DATA_STARTED;
        expect_event.way = 2'(free_way);
        entry = '0;
        entry.sig = record.sig;
        entry.seq_end = record.seq_end;
        entry.flags.valid = 1'b1;
        entry.flags.dir = record.tap;
        entry.flags.swapped = record.swapped;
        if (record.tap) begin
          entry.flags.seen_n6 = 1'b1;
          entry.ts_n6 = record.ts[31:0];
        end else begin
          entry.flags.seen_n3 = 1'b1;
          entry.ts_n3 = record.ts[31:0];
        end
        model_table[record.set][free_way] = entry;
      end else if (record.entering) begin
        expect_event.data_outcome = DATA_SET_FULL;
      end else begin
        expect_event.data_outcome = DATA_NOT_SAMPLED;
      end
    end

    // acknowledgment part
    if (record.has_ack && ack_way >= 0) begin
      entry = model_table[record.set][ack_way];
      seen = record.tap ? entry.flags.seen_n6 : entry.flags.seen_n3;
      acked = record.tap ? entry.flags.ack_n6 : entry.flags.ack_n3;
      if ((record.ack - entry.seq_end) < 32'h8000_0000 && !acked) begin
        if (seen) begin
          expect_event.ack_outcome = ACK_RTT;
          expect_event.rtt = record.ts[31:0] - (record.tap ? entry.ts_n6 : entry.ts_n3);
        end else begin
          expect_event.ack_outcome = ACK_UNSEEN;
        end
        if (record.tap) begin
          entry.flags.ack_n6 = 1'b1;
        end else begin
          entry.flags.ack_n3 = 1'b1;
        end
        if (entry.flags.ack_n3 && entry.flags.ack_n6) begin
          entry.flags.valid = 1'b0;
        end
        model_table[record.set][ack_way] = entry;
      end
    end
    return expect_event;
  endfunction

  // apply a scan to the model table
  function automatic void model_scan(logic [7:0] set, logic [63:0] scan_now);
    entry_t      entry;
    loss_event_t loss;
    logic [31:0] age;
    for (int w = 0; w < WAYS; w++) begin
      entry = model_table[set][w];
      age = scan_now[31:0] - (entry.flags.dir ? entry.ts_n6 : entry.ts_n3);
      if (entry.flags.valid && age >= {2'b00, timeout}) begin
        loss.side = model_side(entry.flags);
        loss.slice = 3'(SLICE);
        loss.set = set;
        loss.way = 2'(w);
        loss.flags = entry.flags;
        loss.now = scan_now;
        loss.ts_n3 = entry.ts_n3;
        loss.ts_n6 = entry.ts_n6;
        loss.seq_end = entry.seq_end;
        loss.sig = entry.sig;
        expected_losses.push_back(loss);
        model_table[set][w].flags.valid = 1'b0;
      end
    end
  endfunction

  // compare a record event
  function automatic void check_event();
    record_event_t expect_event;
    if (expected_events.size() == 0) begin
      fail($sformatf("unexpected record event number %0d", event_data.number));
    end else begin
      expect_event = expected_events.pop_front();
      latency = cycle - expected_issue.pop_front() - 1;
      if (event_data !== expect_event) begin
        fail($sformatf("event tap %0d number %0d: got data %0d ack %0d way %0d transit %0d rtt %0d seq %0h, expected data %0d ack %0d way %0d transit %0d rtt %0d seq %0h",
                       event_data.tap, event_data.number, event_data.data_outcome, event_data.ack_outcome,
                       event_data.way, event_data.transit, event_data.rtt, event_data.seq_end,
                       expect_event.data_outcome, expect_event.ack_outcome, expect_event.way,
                       expect_event.transit, expect_event.rtt, expect_event.seq_end));
      end
    end
    outcome_count[event_data.data_outcome]++;
    ack_count[event_data.ack_outcome]++;
    received_events.push_back(event_data);
  endfunction

  // compare a loss event
  function automatic void check_loss();
    loss_event_t expect_loss;
    if (expected_losses.size() == 0) begin
      fail($sformatf("unexpected loss event set %0d way %0d", loss_data.set, loss_data.way));
    end else begin
      expect_loss = expected_losses.pop_front();
      if (loss_data !== expect_loss) begin
        fail($sformatf("loss set %0d way %0d side %0d now %0d, expected set %0d way %0d side %0d now %0d",
                       loss_data.set, loss_data.way, loss_data.side, loss_data.now,
                       expect_loss.set, expect_loss.way, expect_loss.side, expect_loss.now));
      end
    end
    received_losses.push_back(loss_data);
  endfunction

  // drive and watch the slice
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      slice_valid <= 1'b0;
    end else begin

      // take a transfer
      if (slice_valid && slice_take) begin
        expected_events.push_back(model_record(slice_record));
        expected_issue.push_back(cycle);
        void'(offer.pop_front());
        transfers++;
        if (last_transfer == cycle - 1) begin
          pairs++;
        end
        last_transfer = cycle;
        last_transfer_set = slice_record.set;
      end

      // follow the scanner
      if (dut.scan_issue) begin
        if (slice_valid || slice_coming) begin
          fail("scan issued with a record at the queue head or coming");
        end
        if (last_scan == cycle - 1) begin
          fail("scans in consecutive cycles");
        end
        model_scan(dut.scan_set, now);
        scans++;
        if (last_transfer == cycle - 1 && last_transfer_set == dut.scan_set) begin
          scan_pairs++;
        end
        last_scan = cycle;
        if (chase_armed && dut.scan_set == chase_record.set) begin
          offer.push_front(chase_record);
          chase_armed = 1'b0;
        end
      end

      // watch the read schedule
      if (dut.read_issue) begin
        if (last_read == cycle - 2) begin
          fail("read in a write slot");
        end
        last_read = cycle;
      end
      if (dut.forward) begin
        forwards++;
      end

      // hold the update's ways to the table
      // A retransmission of a flagged way leaves its word unwritten, which is safe only while every valid
      // way that the update reads, forwarded or not, equals the word in the SRAM.
      if (dut.stage2_access) begin
        for (int way = 0; way < WAYS; way++) begin
          if (dut.read_entry[way].flags.valid && dut.read_entry[way] !== table_word(way, int'(dut.stage2.set))) begin
            fail($sformatf("set %0d way %0d reads %h, the table holds %h", dut.stage2.set, way,
                           dut.read_entry[way], table_word(way, int'(dut.stage2.set))));
          end
          if (dut.u_update.retransmit[way] && dut.read_entry[way].flags.retx && !dut.write_enable[way]) begin
            repeats++;
            if (stage2_forwarded) begin
              repeats_forwarded++;
            end
          end
        end
      end
      stage2_forwarded = dut.forward;
      if (set_full) begin
        set_full_pulses++;
      end

      // take events
      if (event_valid && event_pop) begin
        check_event();
      end
      if (loss_valid && loss_pop) begin
        check_loss();
      end

      // present the next record
      if (offer.size() > 0 && (offer_gap == 0 || $urandom_range(99) >= offer_gap)) begin
        slice_valid <= 1'b1;
        slice_record <= offer[0];
      end else begin
        slice_valid <= 1'b0;
      end
      slice_coming <= coming_random != 0 ? 1'($urandom_range(1)) : (offer.size() > 1);

      // pick pops
      event_pop <= event_pop_mode == POP_ALWAYS || (event_pop_mode == POP_RANDOM && $urandom_range(99) < 60);
      loss_pop <= loss_pop_mode == POP_ALWAYS || (loss_pop_mode == POP_RANDOM && $urandom_range(99) < 60);

      // advance time
      now <= now + 64'd1 + 64'(now_jump);
      now_jump = 0;
    end
  end

  // build a record
  function automatic record_t make_record(logic tap, logic [23:0] sig, logic [7:0] set, logic swapped,
                                          logic has_data, logic has_ack, logic [31:0] seq_end,
                                          logic [31:0] ack, logic entering);
    record_t record;
    record = '0;
    record.tap = tap;
    if (tap) begin
      record.number = number_n6;
      number_n6++;
    end else begin
      record.number = number_n3;
      number_n3++;
    end
    record.ts = now - 64'd2;
    record.status = STATUS_OK;
    record.entering = entering;
    record.swapped = swapped;
    record.has_data = has_data;
    record.has_ack = has_ack;
    record.sig = sig;
    record.set = set;
    record.slice = 3'(SLICE);
    record.seq_end = seq_end;
    record.ack = ack;
    record.tcp_flags = {3'b000, has_ack, 4'b1000};
    return record;
  endfunction

  // offer a data segment
  task automatic send_data(logic tap, logic [23:0] sig, logic [7:0] set, logic swapped, logic [31:0] seq_end);
    offer.push_back(make_record(tap, sig, set, swapped, 1'b1, 1'b0, seq_end, 32'd0, 1'b1));
  endtask

  // offer a pure acknowledgment
  task automatic send_ack(logic tap, logic [23:0] sig, logic [7:0] set, logic swapped, logic [31:0] ack);
    offer.push_back(make_record(tap, sig, set, swapped, 1'b0, 1'b1, 32'd0, ack, 1'b0));
  endtask

  // wait until everything has drained
  task automatic drain(int limit = 4000);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while ((offer.size() != 0 || slice_valid || busy || expected_events.size() != 0 ||
                expected_losses.size() != 0) && waited < limit);
    if (waited >= limit) begin
      fail($sformatf("not drained after %0d cycles: %0d offered, %0d events and %0d losses expected",
                     limit, offer.size(), expected_events.size(), expected_losses.size()));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // start and finish a case
  int case_start;
  int loss_start;

  task automatic start_case(string name);
    case_name = name;
    case_errors = 0;
    case_start = received_events.size();
    loss_start = received_losses.size();
    $display("case %s", name);
  endtask

  task automatic finish_case();
    if (case_errors == 0) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s (%0d errors)", case_name, case_errors);
      cases_failed++;
    end
  endtask

  // check one event of the case
  task automatic expect_outcome(int index, logic [2:0] data_outcome, logic [1:0] ack_outcome, logic [1:0] way);
    record_event_t got;
    if (case_start + index >= received_events.size()) begin
      fail($sformatf("event %0d of the case missing", index));
      return;
    end
    got = received_events[case_start + index];
    if (got.data_outcome != data_outcome || got.ack_outcome != ack_outcome || got.way != way) begin
      fail($sformatf("event %0d: data %0d ack %0d way %0d, expected data %0d ack %0d way %0d",
                     index, got.data_outcome, got.ack_outcome, got.way, data_outcome, ack_outcome, way));
    end
  endtask

  // read a table word from the SRAM models
  function automatic entry_t table_word(int way, int set);
    case (way)
      0: return dut.u_way0.u_ram.mem[set];
      1: return dut.u_way1.u_ram.mem[set];
      2: return dut.u_way2.u_ram.mem[set];
      default: return dut.u_way3.u_ram.mem[set];
    endcase
  endfunction

  // check every table word is clear
  task automatic check_table_clear();
    int dirty;
    dirty = 0;
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (table_word(way, set) !== '0) begin
          dirty++;
        end
      end
    end
    if (dirty != 0) begin
      fail($sformatf("%0d table words not clear", dirty));
    end
  endtask

  // reset the slice and the model
  task automatic reset_slice(int cycles);
    int clear_cycles;
    rst = 1'b1;
    wait_cycles(cycles);
    offer.delete();
    expected_events.delete();
    expected_issue.delete();
    expected_losses.delete();
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        model_table[set][way] = '0;
      end
    end
    rst = 1'b0;
    clear_cycles = 0;
    while (!init_done && clear_cycles < 1000) begin
      @(negedge clk);
      clear_cycles++;
      if (slice_take && !init_done) begin
        fail("take during table clear");
      end
    end
    $display("  table clear took %0d cycles", clear_cycles);
    if (clear_cycles != SETS) begin
      fail($sformatf("table clear took %0d cycles, expected %0d", clear_cycles, SETS));
    end
  endtask

  // stimulus
  initial begin
    int      random_start;
    int      taken;
    int      region_losses;
    record_t record;

    // table clear from a random start
    start_case("table clear");
    random_start = 0;
    for (int set = 1; set < SETS; set++) begin
      if (table_word(0, set) !== '0) begin
        random_start++;
      end
    end
    $display("  %0d of 255 words of way 0 hold data before the clear", random_start);
    if (random_start == 0) begin
      fail("SRAM models did not start random");
    end
    reset_slice(40);
    check_table_clear();
    finish_case();

    // insert
    start_case("insert");
    send_data(1'b0, 24'h00A001, 8'd5, 1'b0, 32'd1000);
    drain();
    expect_outcome(0, DATA_STARTED, ACK_NONE, 2'd0);
    $display("  latency from address edge to event valid: %0d cycles", latency);
    if (latency != 3) begin
      fail($sformatf("latency %0d cycles, expected 3", latency));
    end
    if (table_word(0, 5).sig != 24'h00A001 || !table_word(0, 5).flags.seen_n3 || table_word(0, 5).flags.dir) begin
      fail("started entry not in way 0");
    end
    finish_case();

    // transit
    start_case("transit");
    now_jump = 40;
    wait_cycles(2);
    send_data(1'b1, 24'h00A001, 8'd5, 1'b0, 32'd1000);
    drain();
    expect_outcome(0, DATA_TRANSIT, ACK_NONE, 2'd0);
    if (received_events[case_start].transit < 32'd40) begin
      fail($sformatf("transit %0d too short", received_events[case_start].transit));
    end
    finish_case();

    // round trip with cumulative acknowledgment
    start_case("rtt cumulative ack");
    wait_cycles(7);
    send_ack(1'b1, 24'h00A001, 8'd5, 1'b1, 32'd4000);
    send_ack(1'b0, 24'h00A001, 8'd5, 1'b1, 32'd600);
    send_ack(1'b0, 24'h00A001, 8'd5, 1'b1, 32'd4000);
    send_data(1'b0, 24'h00A001, 8'd5, 1'b0, 32'd5000);
    send_data(1'b0, 24'h00A002, 8'd5, 1'b0, 32'd7000);
    send_ack(1'b1, 24'h00A002, 8'd5, 1'b1, 32'd9000);
    drain();
    expect_outcome(0, DATA_NONE, ACK_RTT, 2'd0);
    expect_outcome(1, DATA_NONE, ACK_NONE, 2'd0);
    expect_outcome(2, DATA_NONE, ACK_RTT, 2'd0);
    expect_outcome(3, DATA_STARTED, ACK_NONE, 2'd0);
    expect_outcome(4, DATA_STARTED, ACK_NONE, 2'd1);
    expect_outcome(5, DATA_NONE, ACK_UNSEEN, 2'd0);
    finish_case();

    // retransmission
    start_case("retransmission");
    send_data(1'b0, 24'h00B001, 8'd7, 1'b1, 32'd5000);
    send_data(1'b0, 24'h00B001, 8'd7, 1'b1, 32'd5000);
    send_data(1'b0, 24'h00B001, 8'd7, 1'b1, 32'd4000);
    send_data(1'b0, 24'h00B001, 8'd7, 1'b1, 32'd6000);
    send_data(1'b1, 24'h00B001, 8'd7, 1'b1, 32'd6000);
    send_data(1'b1, 24'h00B001, 8'd7, 1'b1, 32'd5000);
    send_data(1'b1, 24'h00B001, 8'd7, 1'b1, 32'd5000);
    drain();
    expect_outcome(0, DATA_STARTED, ACK_NONE, 2'd0);
    expect_outcome(1, DATA_RETRANSMISSION, ACK_NONE, 2'd0);
    expect_outcome(2, DATA_RETRANSMISSION, ACK_NONE, 2'd0);
    expect_outcome(3, DATA_NOT_SAMPLED, ACK_NONE, 2'd0);
    expect_outcome(4, DATA_NOT_SAMPLED, ACK_NONE, 2'd0);
    expect_outcome(5, DATA_TRANSIT, ACK_NONE, 2'd0);
    expect_outcome(6, DATA_RETRANSMISSION, ACK_NONE, 2'd0);
    if (!table_word(0, 7).flags.retx) begin
      fail("retransmission flag not written");
    end
    finish_case();

    // retransmissions of flagged ways, alone and behind a record of the same set
    start_case("repeated retransmission");
    for (int way = 0; way < WAYS; way++) begin
      send_data(1'b0, 24'h00B100 + 24'(way), 8'd9, 1'b0, 32'd7000 + 32'd1000 * 32'(way));
    end
    drain();
    repeats = 0;
    repeats_forwarded = 0;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < WAYS; i++) begin
        int way;
        way = (i + round) % WAYS;
        send_data(1'b0, 24'h00B100 + 24'(way), 8'd9, 1'b0, 32'd7000 + 32'd1000 * 32'(way));
      end
    end
    drain();
    for (int i = 0; i < 12; i++) begin
      expect_outcome(WAYS + i, DATA_RETRANSMISSION, ACK_NONE, 2'((i + i / WAYS) % WAYS));
    end
    for (int way = 0; way < WAYS; way++) begin
      if (!table_word(way, 9).flags.retx || table_word(way, 9).seq_end != 32'd7000 + 32'd1000 * 32'(way)) begin
        fail($sformatf("way %0d of set 9 holds %h after its retransmissions", way, table_word(way, 9)));
      end
    end
    $display("  %0d retransmissions of flagged ways, %0d of them forwarded", repeats, repeats_forwarded);
    if (repeats != 2 * WAYS || repeats_forwarded == 0 || repeats_forwarded == repeats) begin
      fail("flagged ways were not retransmitted both alone and forwarded");
    end
    finish_case();

    // set full
    start_case("set full");
    set_full_pulses = 0;
    for (int flow = 0; flow < 5; flow++) begin
      send_data(1'(flow % 2), 24'h00C000 + 24'(flow), 8'd40, 1'b0, 32'd100 * 32'(flow + 1));
    end
    offer.push_back(make_record(1'b0, 24'h00C009, 8'd40, 1'b0, 1'b1, 1'b0, 32'd50, 32'd0, 1'b0));
    send_data(1'b1, 24'h00C000, 8'd40, 1'b0, 32'd100);
    drain();
    expect_outcome(0, DATA_STARTED, ACK_NONE, 2'd0);
    expect_outcome(1, DATA_STARTED, ACK_NONE, 2'd1);
    expect_outcome(2, DATA_STARTED, ACK_NONE, 2'd2);
    expect_outcome(3, DATA_STARTED, ACK_NONE, 2'd3);
    expect_outcome(4, DATA_SET_FULL, ACK_NONE, 2'd0);
    expect_outcome(5, DATA_NOT_SAMPLED, ACK_NONE, 2'd0);
    expect_outcome(6, DATA_TRANSIT, ACK_NONE, 2'd0);
    if (set_full_pulses != 1) begin
      fail($sformatf("%0d set full pulses, expected 1", set_full_pulses));
    end
    finish_case();

    // same-set pairs back to back
    start_case("forwarding");
    forwards = 0;
    pairs = 0;
    send_data(1'b0, 24'h00D005, 8'd60, 1'b0, 32'd2000);
    send_data(1'b1, 24'h00D005, 8'd60, 1'b0, 32'd2000);
    send_data(1'b0, 24'h00D006, 8'd60, 1'b0, 32'd3000);
    send_data(1'b1, 24'h00D007, 8'd60, 1'b1, 32'd4000);
    send_ack(1'b1, 24'h00D005, 8'd60, 1'b1, 32'd2500);
    send_ack(1'b0, 24'h00D005, 8'd60, 1'b1, 32'd2500);
    send_data(1'b0, 24'h00D008, 8'd60, 1'b0, 32'd5000);
    send_data(1'b0, 24'h00D006, 8'd60, 1'b0, 32'd3000);
    drain();
    expect_outcome(0, DATA_STARTED, ACK_NONE, 2'd0);
    expect_outcome(1, DATA_TRANSIT, ACK_NONE, 2'd0);
    expect_outcome(2, DATA_STARTED, ACK_NONE, 2'd1);
    expect_outcome(3, DATA_STARTED, ACK_NONE, 2'd2);
    expect_outcome(4, DATA_NONE, ACK_RTT, 2'd0);
    expect_outcome(5, DATA_NONE, ACK_RTT, 2'd0);
    expect_outcome(6, DATA_STARTED, ACK_NONE, 2'd0);
    expect_outcome(7, DATA_RETRANSMISSION, ACK_NONE, 2'd1);
    $display("  %0d back-to-back pairs, %0d forwards", pairs, forwards);
    if (pairs < 3 || forwards < 3) begin
      fail("pairs were not forwarded");
    end
    finish_case();

    // status not OK
    start_case("status not ok");
    send_data(1'b0, 24'h00E001, 8'd80, 1'b0, 32'd900);
    record = make_record(1'b1, 24'h00E001, 8'd80, 1'b0, 1'b1, 1'b1, 32'd900, 32'd900, 1'b1);
    record.status = STATUS_NOT_TCP;
    offer.push_back(record);
    record = make_record(1'b1, 24'h00E001, 8'd80, 1'b0, 1'b1, 1'b0, 32'd900, 32'd0, 1'b1);
    record.status = STATUS_FRAMING;
    offer.push_back(record);
    send_data(1'b1, 24'h00E001, 8'd80, 1'b0, 32'd900);
    drain();
    expect_outcome(0, DATA_STARTED, ACK_NONE, 2'd0);
    expect_outcome(1, DATA_NONE, ACK_NONE, 2'd0);
    expect_outcome(2, DATA_NONE, ACK_NONE, 2'd0);
    expect_outcome(3, DATA_TRANSIT, ACK_NONE, 2'd0);
    if (received_events[case_start + 1].seq_end != 0 || received_events[case_start + 1].status != STATUS_NOT_TCP) begin
      fail("event of a record not OK carries a sequence end or lost its status");
    end
    finish_case();

    // scanner timeout with both loss sides
    start_case("scanner timeout");
    scan_enable = 1'b0;
    wait_cycles(4);
    send_data(1'b0, 24'h00F010, 8'd100, 1'b0, 32'd10);
    send_data(1'b0, 24'h00F011, 8'd101, 1'b0, 32'd20);
    send_data(1'b1, 24'h00F011, 8'd101, 1'b0, 32'd20);
    send_ack(1'b1, 24'h00F011, 8'd101, 1'b1, 32'd20);
    send_data(1'b1, 24'h00F012, 8'd102, 1'b1, 32'd30);
    send_data(1'b1, 24'h00F013, 8'd103, 1'b1, 32'd40);
    send_data(1'b0, 24'h00F013, 8'd103, 1'b1, 32'd40);
    send_ack(1'b0, 24'h00F013, 8'd103, 1'b0, 32'd40);
    drain();
    timeout = 30'd5000;
    now_jump = 6000;
    wait_cycles(2);
    scan_enable = 1'b1;
    wait_cycles(3 * SETS + 20);
    drain();
    scan_enable = 1'b0;
    begin
      int sides [4];
      sides = '{-1, -1, -1, -1};
      for (int i = loss_start; i < received_losses.size(); i++) begin
        if (received_losses[i].set >= 100 && received_losses[i].set <= 103) begin
          sides[received_losses[i].set - 100] = int'(received_losses[i].side);
        end
      end
      $display("  loss sides of sets 100 to 103: %0d %0d %0d %0d (%0d loss events in all)",
               sides[0], sides[1], sides[2], sides[3], received_losses.size() - loss_start);
      if (sides[0] != SIDE_CORE || sides[1] != SIDE_RADIO || sides[2] != SIDE_RADIO || sides[3] != SIDE_CORE) begin
        fail("loss sides differ from 1 0 0 1");
      end
    end
    for (int set = 100; set <= 103; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (table_word(way, set).flags.valid) begin
          fail($sformatf("set %0d way %0d still valid after the scan", set, way));
        end
      end
    end
    finish_case();

    // scan and record back to back on one set
    start_case("scan forwarding");
    scan_enable = 1'b0;
    timeout = 30'd50;
    wait_cycles(4);
    drain();
    begin
      logic [7:0] scan_target;
      int         found;

      // record then scan
      // The started entry is fresh while the SRAM word it replaces is old, so only the
      // forwarded compare keeps the scan from reporting it.
      scan_target = dut.scan_set;
      scan_pairs = 0;
      record = make_record(1'b0, 24'h040001, scan_target, 1'b0, 1'b1, 1'b0, 32'd700, 32'd0, 1'b1);
      offer.push_back(record);
      wait_cycles(1);
      scan_enable = 1'b1;
      wait_cycles(3);
      scan_enable = 1'b0;
      drain();
      found = 0;
      for (int i = loss_start; i < received_losses.size(); i++) begin
        if (received_losses[i].set == scan_target && received_losses[i].sig == 24'h040001) begin
          found++;
        end
      end
      if (scan_pairs != 1) begin
        fail($sformatf("%0d scans right after a record of their set, expected 1", scan_pairs));
      end
      if (found != 0) begin
        fail("scan right after the record reported its fresh entry as lost");
      end

      // scan then record
      scan_target = dut.scan_set + 8'd2;
      for (int flow = 0; flow < 4; flow++) begin
        send_data(1'b0, 24'h041000 + 24'(flow), scan_target, 1'b0, 32'd800);
      end
      drain();
      now_jump = 200;
      wait_cycles(2);
      chase_record = make_record(1'b1, 24'h041009, scan_target, 1'b0, 1'b1, 1'b0, 32'd900, 32'd0, 1'b1);
      chase_armed = 1'b1;
      case_start = received_events.size();
      scan_enable = 1'b1;
      wait_cycles(20);
      scan_enable = 1'b0;
      drain();
      if (chase_armed) begin
        fail("scan of the target set not seen");
        chase_armed = 1'b0;
      end
      expect_outcome(0, DATA_STARTED, ACK_NONE, 2'd0);
      $display("  %0d forwards so far", forwards);
    end
    finish_case();

    // record credits with event_pop held low
    start_case("record credits");
    timeout = LONG_TIMEOUT;
    scan_enable = 1'b1;
    event_pop_mode = POP_HELD;
    wait_cycles(2);
    taken = transfers;
    for (int flow = 0; flow < 10; flow++) begin
      send_data(1'(flow % 2), 24'h010000 + 24'(flow), 8'd150 + 8'(flow % 3), 1'b0, 32'd77);
    end
    wait_cycles(60);
    $display("  %0d records taken with event_pop low", transfers - taken);
    if (transfers - taken != 4) begin
      fail($sformatf("%0d records taken against 4 credits", transfers - taken));
    end
    event_pop_mode = POP_ALWAYS;
    drain();
    if (received_events.size() - case_start != 10) begin
      fail($sformatf("%0d events received, expected 10", received_events.size() - case_start));
    end
    for (int i = 1; i < received_events.size() - case_start; i++) begin
      if (received_events[case_start + i].number <= received_events[case_start + i - 1].number &&
          received_events[case_start + i].tap == received_events[case_start + i - 1].tap) begin
        fail("record events out of order");
      end
    end
    finish_case();

    // loss credits with loss_pop held low
    start_case("loss credits");
    scan_enable = 1'b0;
    wait_cycles(4);
    for (int flow = 0; flow < 16; flow++) begin
      send_data(1'b0, 24'h020000 + 24'(flow), 8'd160 + 8'(flow / 4), 1'b0, 32'd500);
    end
    drain();
    loss_pop_mode = POP_HELD;
    timeout = 30'd100;
    now_jump = 1000;
    wait_cycles(2);
    scan_enable = 1'b1;
    wait_cycles(3 * SETS + 100);
    $display("  %0d loss events queued with loss_pop low, %0d received", expected_losses.size(),
             received_losses.size() - loss_start);
    if (expected_losses.size() > 8 || expected_losses.size() < 2) begin
      fail($sformatf("%0d loss events scanned against 8 credits", expected_losses.size()));
    end
    if (scan_active || dut.scan_issue) begin
      fail("scanner not stopped by loss credits");
    end
    loss_pop_mode = POP_ALWAYS;
    wait_cycles(3 * SETS + 20);
    drain();
    scan_enable = 1'b0;
    region_losses = 0;
    for (int i = loss_start; i < received_losses.size(); i++) begin
      if (received_losses[i].set >= 160 && received_losses[i].set <= 163) begin
        region_losses++;
      end
    end
    $display("  %0d loss events received, %0d of them from sets 160 to 163", received_losses.size() - loss_start,
             region_losses);
    if (region_losses != 16) begin
      fail($sformatf("%0d loss events from sets 160 to 163, expected 16", region_losses));
    end
    finish_case();

    // table clear after reset in mid traffic
    start_case("reset clear");
    timeout = LONG_TIMEOUT;
    scan_enable = 1'b1;
    for (int flow = 0; flow < 12; flow++) begin
      send_data(1'b0, 24'h030000 + 24'(flow), 8'd170 + 8'(flow % 2), 1'b0, 32'd600);
    end
    wait_cycles(9);
    reset_slice(32);
    check_table_clear();
    send_data(1'b1, 24'h030000, 8'd170, 1'b0, 32'd600);
    drain();
    expect_outcome(0, DATA_STARTED, ACK_NONE, 2'd0);
    finish_case();

    // random traffic against the model
    start_case("random");
    begin
      logic [23:0] flow_sig [16];
      logic [7:0]  flow_set [16];
      logic [31:0] flow_seq [16];
      int          flow;
      int          kind;
      logic        tap;
      // pair flows 2n and 2n+1 as the two directions of one connection
      for (int i = 0; i < 16; i += 2) begin
        flow_sig[i] = 24'($urandom);
        flow_sig[i + 1] = flow_sig[i];
        flow_set[i] = 8'd200 + 8'((i / 2) % 3);
        flow_set[i + 1] = flow_set[i];
        flow_seq[i] = $urandom;
        flow_seq[i + 1] = $urandom;
      end
      for (int i = 0; i < 8; i++) begin
        outcome_count[i] = 0;
      end
      for (int i = 0; i < 4; i++) begin
        ack_count[i] = 0;
      end
      forwards = 0;
      pairs = 0;
      scans = 0;
      timeout = 30'd400;
      offer_gap = 30;
      coming_random = 1;
      event_pop_mode = POP_RANDOM;
      loss_pop_mode = POP_RANDOM;
      for (int batch = 0; batch < 40; batch++) begin
        for (int i = 0; i < 100; i++) begin
          flow = $urandom_range(15);
          kind = $urandom_range(9);
          tap = 1'($urandom_range(1));
          if (kind < 3) begin
            flow_seq[flow] = flow_seq[flow] + 32'($urandom_range(1460));
            offer.push_back(make_record(tap, flow_sig[flow], flow_set[flow], flow[0], 1'b1, 1'b0,
                                        flow_seq[flow], 32'd0, 1'($urandom_range(3) != 0)));
          end else if (kind < 6) begin
            offer.push_back(make_record(tap, flow_sig[flow], flow_set[flow], flow[0], 1'b1, 1'b0,
                                        flow_seq[flow] - 32'($urandom_range(2) * 100), 32'd0, 1'b1));
          end else if (kind < 9) begin
            offer.push_back(make_record(tap, flow_sig[flow], flow_set[flow], ~flow[0], 1'b0, 1'b1,
                                        32'd0, flow_seq[flow] + 32'($urandom_range(300)) - 32'd100, 1'b0));
          end else begin
            record = make_record(tap, flow_sig[flow], flow_set[flow], flow[0], 1'b1, 1'b1,
                                 flow_seq[flow] + 32'd1, flow_seq[flow ^ 1], 1'b1);
            record.status = ($urandom_range(3) == 0) ? STATUS_TRUNCATED : STATUS_OK;
            offer.push_back(record);
          end
        end
        while (offer.size() > 20) begin
          @(negedge clk);
        end
        if ($urandom_range(9) < 3) begin
          now_jump = $urandom_range(1000);
        end
        if (batch % 10 == 9) begin
          $display("  %0d records offered, %0d events checked, %0d losses checked", (batch + 1) * 100,
                   received_events.size() - case_start, received_losses.size() - loss_start);
        end
      end
      offer_gap = 0;
      drain(20000);
      event_pop_mode = POP_ALWAYS;
      loss_pop_mode = POP_ALWAYS;
      coming_random = 0;
      drain(20000);
      $display("  data outcomes: started %0d transit %0d retransmission %0d set full %0d not sampled %0d none %0d",
               outcome_count[DATA_STARTED], outcome_count[DATA_TRANSIT], outcome_count[DATA_RETRANSMISSION],
               outcome_count[DATA_SET_FULL], outcome_count[DATA_NOT_SAMPLED], outcome_count[DATA_NONE]);
      $display("  ack outcomes: rtt %0d unseen %0d; %0d scans, %0d losses, %0d pairs, %0d forwards",
               ack_count[ACK_RTT], ack_count[ACK_UNSEEN], scans, received_losses.size() - loss_start, pairs, forwards);
      if (outcome_count[DATA_TRANSIT] == 0 || outcome_count[DATA_RETRANSMISSION] == 0 ||
          outcome_count[DATA_SET_FULL] == 0 || ack_count[ACK_RTT] == 0 || ack_count[ACK_UNSEEN] == 0 ||
          received_losses.size() == loss_start || forwards == 0) begin
        fail("random traffic missed an outcome");
      end
    end
    finish_case();

    // summary
    if (errors == 0 && cases_failed == 0) begin
      $display("PASS slice testbench");
    end else begin
      $display("FAIL slice testbench: %0d cases failed, %0d errors", cases_failed, errors);
      $fatal(1, "slice testbench failed");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #2ms;
    $display("FAIL slice testbench: time limit");
    $fatal(1, "time limit");
  end

endmodule
