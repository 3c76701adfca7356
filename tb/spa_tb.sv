// Analyzer top-level testbench

`timescale 1ns/100fs

module spa_tb;

  import spa_pkg::*;
  import spa_frame_pkg::*;
  import spa_ref_model::*;

  // register port responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // clocks other than clk_a
  localparam real PERIOD_B    = 1.428571;
  localparam real PERIOD_SCAN = 4.0;

  // Inputs change this long after an edge, because a change made at the edge itself can reach the design's
  // flops on that same edge in some simulators.
  localparam real DRIVE_DELAY = 0.05;

  // runs and limits
  localparam int RUN_COUNT = 11;
  localparam string RUN_NAMES [RUN_COUNT] = '{"workload", "latency", "switch", "registers", "parser", "table",
                                              "backpressure", "reset_core", "reset_ctl", "reset_both", "scan"};
  localparam int RING = 16384;
  localparam int MAX_ERRORS = 12;
  localparam int LATENCY_LIMIT = 14;
  localparam int WRITE_REQUEST_EDGE = 3;
  localparam int SHARED_STREAM = 400;
  localparam int SHARED_WAIT = 400;
  localparam int SHARED_EVENT_LIMIT = 60;
  localparam int SHARE_RECORDS = 300;
  localparam int SHARE_WINDOW = 400;
  localparam int SHARE_LOW = 400;
  localparam int SHARE_HIGH = 600;

  // one record offered at a tap
  typedef struct packed {
    frame_t      frame;
    logic [63:0] ts;
    logic [1:0]  framing;
    logic [7:0]  gap_before;
    logic [7:0]  gap_between;
    logic [2:0]  intent;
    logic [3:0]  intent_status;
    logic [2:0]  intent_data;
    logic [1:0]  intent_ack;
  } tap_item_t;

  localparam logic [2:0] INTENT_STATUS = 3'b001;
  localparam logic [2:0] INTENT_DATA   = 3'b010;
  localparam logic [2:0] INTENT_ACK    = 3'b100;

  // copy of a segment due at its leaving tap
  typedef struct packed {
    tap_item_t item;
    logic      tap;
    int        due;
  } delayed_item_t;

  // ports
  logic         clk_a;
  logic         clk_b;
  logic         ctl_clk;
  logic         scan_clk;
  logic         core_rst_n;
  logic         ctl_rst_n;
  logic         n3_tvalid;
  logic [511:0] n3_tdata;
  logic         n3_tlast;
  logic         n3_tready;
  logic         n6_tvalid;
  logic [511:0] n6_tdata;
  logic         n6_tlast;
  logic         n6_tready;
  logic         evt_tvalid;
  logic [255:0] evt_tdata;
  logic         evt_tlast;
  logic         evt_tready;
  logic         axil_awvalid;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bready;
  logic         axil_arvalid;
  logic [11:0]  axil_araddr;
  logic         axil_rready;
  logic         axil_awready;
  logic         axil_wready;
  logic         axil_bvalid;
  logic [1:0]   axil_bresp;
  logic         axil_arready;
  logic         axil_rvalid;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  duvetyn_spa dut (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .ctl_clk      (ctl_clk),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .n3_tvalid    (n3_tvalid),
    .n3_tdata     (n3_tdata),
    .n3_tlast     (n3_tlast),
    .n3_tready    (n3_tready),
    .n6_tvalid    (n6_tvalid),
    .n6_tdata     (n6_tdata),
    .n6_tlast     (n6_tlast),
    .n6_tready    (n6_tready),
    .evt_tvalid   (evt_tvalid),
    .evt_tdata    (evt_tdata),
    .evt_tlast    (evt_tlast),
    .evt_tready   (evt_tready),
    .axil_awvalid (axil_awvalid),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bready  (axil_bready),
    .axil_arvalid (axil_arvalid),
    .axil_araddr  (axil_araddr),
    .axil_rready  (axil_rready),
    .axil_awready (axil_awready),
    .axil_wready  (axil_wready),
    .axil_bvalid  (axil_bvalid),
    .axil_bresp   (axil_bresp),
    .axil_arready (axil_arready),
    .axil_rvalid  (axil_rvalid),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string   test_name;
  int      seed;
  real     period_a;
  int      errors = 0;

  // clock and run state
  bit          inputs_driven = 1'b0;
  logic        core_source = 1'b0;
  logic        switching = 1'b0;
  logic        judging = 1'b0;
  logic        port_timing_check = 1'b0;
  int          response_hold = 0;
  int          run_selected = -1;
  longint      core_cycle = 0;
  realtime     last_rise_a = 0.0;
  realtime     last_rise_b = 0.0;
  realtime     last_reset_change = -1.0;
  realtime     last_port_change = -1.0;
  int          port_changes = 0;

  // tap drivers
  logic [1:0]   tap_valid = 2'b00;
  logic [511:0] tap_data [2];
  logic [1:0]   tap_last = 2'b00;
  logic [1:0]   tap_ready;
  logic [1:0]   tap_hold = 2'b00;
  tap_item_t    tap_queue [2][$];
  tap_item_t    tap_current [2];
  logic [1:0]   tap_active = 2'b00;
  logic [1:0]   tap_beat = 2'b00;
  int           tap_wait [2];
  int unsigned  tap_count [2];
  longint       beats_accepted [2];
  longint       records_closed [2];
  longint       tap_events [2];

  // records waiting for their events
  record_info_t expected_record [2][RING];
  logic [1:0]   expected_state [2][RING];
  tap_item_t    expected_item [2][RING];
  longint       close_cycle [2][RING];
  int           pending_events = 0;
  int           optional_events = 0;

  // time bounds and measurements
  logic [79:0]  now_upper = '0;
  logic [63:0]  now_lower = '0;
  longint       record_events_received = 0;
  longint       loss_events_received = 0;
  int           latency_max = 0;
  logic         latency_enable = 1'b0;
  int           outcome_counts [8];
  int           ack_counts [4];
  logic [63:0]  sample_boundary = '0;
  int           samples_across = 0;
  logic         loss_side_known [logic [23:0]];
  logic         loss_side_expected [logic [23:0]];
  logic [7:0]   loss_flags_expected [logic [23:0]];
  int           loss_sides_checked = 0;
  int           loss_cases = 0;

  // event ready pattern
  typedef enum int { READY_HIGH, READY_RANDOM, READY_STRETCHES } ready_mode_t;
  ready_mode_t  ready_mode = READY_HIGH;
  int           ready_left = 0;
  logic         ready_level = 1'b1;

  // tap ports
  assign n3_tvalid = tap_valid[0];
  assign n3_tdata = tap_data[0];
  assign n3_tlast = tap_last[0];
  assign n6_tvalid = tap_valid[1];
  assign n6_tdata = tap_data[1];
  assign n6_tlast = tap_last[1];
  assign tap_ready = {n6_tready, n3_tready};

  // progress and failure reports
  function automatic void note(input string text);
    $display("[%t] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("[%t] %s: error: %s", $realtime, test_name, text);
    if (errors >= MAX_ERRORS) begin
      $display("%s: stopping after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic real core_period();
    if (scan_mode) begin
      return PERIOD_SCAN;
    end
    return core_source ? PERIOD_B : period_a;
  endfunction

  // plusargs
  function automatic real read_period();
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      return text.atoreal();
    end
    return 0.740741;
  endfunction

  function automatic int read_seed();
    int value;
    if ($value$plusargs("seed=%d", value)) begin
      return value;
    end
    return 1;
  endfunction

  // clk_a with ctl_clk at exactly half its rate, rising edges aligned
  initial begin : clock_a
    longint edges;
    real half;
    realtime target;
    clk_a = 1'b0;
    ctl_clk = 1'b0;
    half = read_period() / 2.0;
    edges = 0;
    forever begin
      edges++;
      target = edges * half;
      #(target - $realtime);

      // hold clk_a and ctl_clk low in scan mode
      if (scan_mode) begin
        continue;
      end
      if (edges % 2 == 1) begin
        last_rise_a = $realtime;
        clk_a = 1'b1;
        ctl_clk = ~ctl_clk;
      end else begin
        clk_a = 1'b0;
      end
    end
  end

  // clk_b at a seed-dependent phase
  initial begin : clock_b
    longint edges;
    realtime start;
    clk_b = 1'b0;
    start = 0.05 + (read_seed() % 97) * 0.0131;
    edges = 0;
    forever begin
      #(start + edges * PERIOD_B / 2.0 - $realtime);
      edges++;

      // hold clk_b low in scan mode
      if (scan_mode) begin
        continue;
      end
      if (edges % 2 == 1) begin
        last_rise_b = $realtime;
        clk_b = 1'b1;
      end else begin
        clk_b = 1'b0;
      end
    end
  end

  // scan clock, unused in functional mode
  initial begin : clock_scan
    scan_clk = 1'b0;
    forever begin
      #(PERIOD_SCAN / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // clock edges as the design sees them
  task automatic core_clock_edge();
    if (scan_mode) begin
      @(posedge scan_clk);
    end else if (core_source) begin
      @(posedge clk_b);
    end else begin
      @(posedge clk_a);
    end
  endtask

  task automatic ctl_clock_edge();
    if (scan_mode) begin
      @(posedge scan_clk);
    end else begin
      @(posedge ctl_clk);
    end
  endtask

  // Start once the main process has driven scan_mode, which picks the clock to wait for.
  initial begin : core_side
    wait (inputs_driven);
    forever begin
      core_clock_edge();
      core_edge();
    end
  end

  // ports seen as the core clock
  always @(evt_tvalid or n3_tready or n6_tready) begin
    port_change();
  end

  function automatic void port_change();
    realtime now;
    logic on_a;
    logic on_b;
    now = $realtime;
    if (!port_timing_check || now == last_reset_change || now == last_port_change) begin
      return;
    end
    on_a = now == last_rise_a;
    on_b = now == last_rise_b;
    if (!(switching && (on_a || on_b)) && !(core_source ? on_b : on_a)) begin
      fail($sformatf("port change at %0t is not on a rising edge of %s", now, core_source ? "clk_b" : "clk_a"));
    end
    if (last_port_change >= 0.0 && now - last_port_change < 0.7400) begin
      fail($sformatf("port changes %0.4f ns apart", now - last_port_change));
    end
    last_port_change = now;
    port_changes++;
  endfunction

  // one edge of the core clock
  task automatic core_edge();
    core_cycle++;
    now_upper = now_upper + {56'b0, time_step};

    // judge outputs only after a reset has acted
    if (!core_rst_n && tap_ready !== 2'b00) begin
      fail($sformatf("tap ready %b while core_rst_n is asserted", tap_ready));
    end
    if (judging && core_rst_n && $isunknown({tap_ready, evt_tvalid})) begin
      fail($sformatf("unknown tap ready %b or evt_tvalid %b", tap_ready, evt_tvalid));
    end

    // sample transfers at this edge
    for (int t = 0; t < 2; t++) begin
      if (judging && tap_valid[t] && tap_ready[t] === 1'b1) begin
        tap_transfer(t);
      end
    end
    if (evt_tvalid === 1'b1 && evt_tready && judging) begin
      event_transfer();
    end

    // drive the next cycle a little after the edge
    #(DRIVE_DELAY);
    for (int t = 0; t < 2; t++) begin
      tap_drive(t);
    end
    evt_tready = judging && next_ready();
  endtask

  function automatic logic next_ready();
    case (ready_mode)
      READY_RANDOM: begin
        return random_source::range(0, 3) != 0;
      end
      READY_STRETCHES: begin
        if (ready_left == 0) begin
          ready_level = ~ready_level;
          ready_left = ready_level ? random_source::range(10, 60) : random_source::range(100, 300);
        end
        ready_left--;
        return ready_level;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  // tap beat transferred
  task automatic tap_transfer(input int t);
    beats_accepted[t]++;
    if (!tap_active[t]) begin
      fail($sformatf("tap %0d transferred with no record offered", t));
      return;
    end
    if (tap_beat[t] == 1'b0 && tap_current[t].framing != FRAMING_SHORT) begin
      tap_beat[t] = 1'b1;
      tap_wait[t] = int'(tap_current[t].gap_between);
      return;
    end
    close_record(t, tap_current[t]);
    tap_active[t] = 1'b0;
    tap_beat[t] = 1'b0;
  endtask

  // record complete at the tap
  function automatic void close_record(input int t, input tap_item_t item);
    record_info_t info;
    int index;
    info = reference_model::parse_record(1'(t), item.frame, item.framing, item.ts);
    info.number = tap_count[t];
    if (info.status != STATUS_OK) begin
      info.slice = reference_model::spread_slice(1'(t));
    end
    index = int'(tap_count[t] % RING);
    tap_count[t]++;
    records_closed[t]++;
    count_records[t]++;
    if (item.framing != FRAMING_SHORT && {item.ts, 16'b0} > now_upper) begin
      now_upper = {item.ts, 16'b0};
    end
    if (!judging) begin
      return;
    end
    if (expected_state[t][index] != 2'd0) begin
      fail($sformatf("tap %0d record %0d still waits for its event when record %0d closes", t,
                     expected_record[t][index].number, info.number));
    end
    expected_record[t][index] = info;
    expected_item[t][index] = item;
    expected_state[t][index] = 2'd1;
    close_cycle[t][index] = core_cycle;
    pending_events++;
  endfunction

  // next beat at a tap
  task automatic tap_drive(input int t);
    if (!tap_active[t] && !tap_hold[t] && tap_queue[t].size() > 0) begin
      tap_current[t] = tap_queue[t].pop_front();
      tap_active[t] = 1'b1;
      tap_beat[t] = 1'b0;
      tap_wait[t] = int'(tap_current[t].gap_before);
    end
    if (!tap_active[t]) begin
      tap_valid[t] = 1'b0;
    end else if (tap_wait[t] > 0) begin
      tap_wait[t]--;
      tap_valid[t] = 1'b0;
    end else if (tap_beat[t] == 1'b0) begin
      tap_valid[t] = 1'b1;
      tap_data[t] = tap_current[t].frame[511:0];
      tap_last[t] = tap_current[t].framing == FRAMING_SHORT;
    end else begin
      tap_valid[t] = 1'b1;
      tap_data[t] = {tap_current[t].ts, tap_current[t].frame[959:512]};
      tap_last[t] = tap_current[t].framing == FRAMING_NORMAL;
    end
  endtask

  // event transferred
  task automatic event_transfer();
    logic [255:0] bits;
    string message;
    int t;
    int index;
    longint latency;
    record_info_t info;
    tap_item_t item;
    bits = evt_tdata;
    if ($isunknown(bits) || evt_tlast !== 1'b1) begin
      fail($sformatf("event with unknown bits or without tlast: %h last %b", bits, evt_tlast));
      return;
    end

    // check a loss event
    if (bits[3:0] == KIND_LOSS) begin
      loss_events_received++;
      message = reference_model::loss_event(bits, now_upper[79:16] + 64'd1000);
      if (message != "") begin
        fail(message);
      end
      if (loss_side_known.exists(bits[247:224])) begin
        loss_sides_checked++;
        if (bits[4] != loss_side_expected[bits[247:224]]) begin
          fail($sformatf("loss event of signature %h names side %0d, the case expects %0d", bits[247:224], bits[4],
                         loss_side_expected[bits[247:224]]));
        end
        if (bits[25:18] != loss_flags_expected[bits[247:224]]) begin
          fail($sformatf("loss event of signature %h has flags %h, the case expects %h", bits[247:224], bits[25:18],
                         loss_flags_expected[bits[247:224]]));
        end
      end
      return;
    end
    if (bits[3:0] != KIND_RECORD) begin
      fail($sformatf("event of unknown kind %0d: %h", bits[3:0], bits));
      return;
    end

    // match a record event by tap and number
    record_events_received++;
    t = int'(bits[4]);
    tap_events[t]++;
    index = int'(bits[63:32] % RING);
    if (expected_state[t][index] == 2'd0 || expected_record[t][index].number != bits[63:32]) begin
      fail($sformatf("unexpected record event %s", reference_model::describe_record_event(bits)));
      return;
    end
    info = expected_record[t][index];
    item = expected_item[t][index];
    message = reference_model::record_event(info, bits, now_upper[79:16] + 64'd1000);
    if (message != "") begin
      fail($sformatf("record event mismatch, %s", message));
    end
    check_intent(item, bits);
    if (info.status != STATUS_FRAMING && info.ts > now_lower) begin
      now_lower = info.ts;
    end
    outcome_counts[bits[24:22]]++;
    ack_counts[bits[26:25]]++;
    if (bits[24:22] == DATA_TRANSIT && info.ts[31:0] - bits[159:128] < sample_boundary[31:0]) begin
      samples_across++;
    end else if (bits[26:25] == ACK_RTT && info.ts[31:0] - bits[191:160] < sample_boundary[31:0]) begin
      samples_across++;
    end
    latency = core_cycle - close_cycle[t][index];
    if (latency_enable && int'(latency) > latency_max) begin
      latency_max = int'(latency);
    end
    if (expected_state[t][index] == 2'd1) begin
      pending_events--;
    end else begin
      optional_events--;
    end
    expected_state[t][index] = 2'd0;
  endtask

  // outcomes that a case states outright
  function automatic void check_intent(input tap_item_t item, input logic [255:0] bits);
    if ((item.intent & INTENT_STATUS) != 0 && bits[21:18] != item.intent_status) begin
      fail($sformatf("case expects status %s: %s", reference_model::status_name(item.intent_status), reference_model::describe_record_event(bits)));
    end
    if ((item.intent & INTENT_DATA) != 0 && bits[24:22] != item.intent_data) begin
      fail($sformatf("case expects data outcome %s: %s", reference_model::data_name(item.intent_data), reference_model::describe_record_event(bits)));
    end
    if ((item.intent & INTENT_ACK) != 0 && bits[26:25] != item.intent_ack) begin
      fail($sformatf("case expects ack outcome %s: %s", reference_model::ack_name(item.intent_ack), reference_model::describe_record_event(bits)));
    end
  endfunction

  // clock edge helpers
  task automatic core_cycles(input int count);
    repeat (count) core_clock_edge();
  endtask

  task automatic ctl_cycles(input int count);
    repeat (count) ctl_clock_edge();
  endtask

  // wait until every offered record has its event
  task automatic drain(input int limit, input string what);
    int cycles;
    cycles = 0;
    while ((pending_events != 0 || tap_queue[0].size() != 0 || tap_queue[1].size() != 0 || tap_active != 2'b00)
           && cycles < limit) begin
      core_cycles(1);
      cycles++;
    end
    if (cycles >= limit) begin
      fail($sformatf("%s: %0d events missing after %0d cycles (queued %0d/%0d)", what, pending_events, limit,
                     tap_queue[0].size(), tap_queue[1].size()));
    end
  endtask

  // wait until the scanner has reported every stale way
  task automatic drain_losses(input int limit, input string what);
    int cycles;
    int left;
    cycles = 0;
    left = reference_model::stale_left(now_lower[31:0], 1'b0);
    while (left != 0 && cycles < limit) begin
      core_cycles(16);
      cycles += 16;
      left = reference_model::stale_left(now_lower[31:0], 1'b0);
    end
    if (left != 0) begin
      fail($sformatf("%s: %0d stale ways never reported", what, left));
      left = reference_model::stale_left(now_lower[31:0], 1'b1);
    end
  endtask

  // Items are built out of line, because the simulator otherwise copies the wide item at every call site and
  // the bench takes minutes to compile.
  function automatic tap_item_t make_item(input frame_spec_t spec, input logic [63:0] ts, input int gap);
    /*verilator no_inline_task*/
    tap_item_t item;
    item = '0;
    item.frame = frame_builder::build_frame(spec);
    item.ts = ts;
    item.framing = FRAMING_NORMAL;
    item.gap_before = 8'(gap);
    return item;
  endfunction

  function automatic tap_item_t with_intent(input tap_item_t item, input logic [2:0] data, input logic [1:0] ack);
    /*verilator no_inline_task*/
    tap_item_t result;
    result = item;
    result.intent = INTENT_DATA | INTENT_ACK | INTENT_STATUS;
    result.intent_status = STATUS_OK;
    result.intent_data = data;
    result.intent_ack = ack;
    return result;
  endfunction

  function automatic void offer(input int t, input tap_item_t item);
    tap_queue[t].push_back(item);
  endfunction

  // AXI4-Lite write
  task automatic port_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit aborted);
    int aw_delay;
    int w_delay;
    int cycles;
    int hold_left;
    bit aw_done;
    bit w_done;
    bit held;
    bit done;
    aw_delay = 0;
    w_delay = 0;
    case (random_source::range(0, 2))
      1: w_delay = random_source::range(1, 3);
      2: aw_delay = random_source::range(1, 3);
      default: begin
      end
    endcase
    aw_done = 1'b0;
    w_done = 1'b0;
    held = 1'b0;
    done = 1'b0;
    aborted = 1'b0;
    response = 2'bxx;
    cycles = 0;
    hold_left = response_hold;
    #(DRIVE_DELAY);
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_awvalid = aw_delay == 0;
    axil_wvalid = w_delay == 0;
    axil_bready = hold_left == 0;
    while (!done) begin
      ctl_clock_edge();
      cycles++;

      // sample the handshakes of this edge
      if (!ctl_rst_n) begin
        aborted = 1'b1;
        done = 1'b1;
      end else if (axil_bvalid === 1'b1) begin
        if (!(aw_done && w_done)) begin
          fail($sformatf("write response to 0x%03h before both address and data were taken", address));
        end
        if (held && axil_bresp !== response) begin
          fail($sformatf("write response to 0x%03h changed from %b to %b while held", address, response,
                         axil_bresp));
        end
        if (held && (axil_awready || axil_wready || axil_arready) !== 1'b0) begin
          fail($sformatf("register port accepts a request while the write response to 0x%03h waits", address));
        end
        response = axil_bresp;
        held = 1'b1;
        done = axil_bready;
      end else if (held) begin
        fail($sformatf("write response to 0x%03h dropped before it was taken", address));
        done = 1'b1;
      end
      if (axil_awvalid && axil_awready === 1'b1) begin
        aw_done = 1'b1;
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        w_done = 1'b1;
      end
      if (cycles > 4000) begin
        fail($sformatf("write to 0x%03h never completed", address));
        done = 1'b1;
      end

      // drive the next cycle
      #(DRIVE_DELAY);
      axil_awvalid = !done && !aw_done && cycles >= aw_delay;
      axil_wvalid = !done && !w_done && cycles >= w_delay;
      if (held && hold_left > 0) begin
        hold_left--;
      end
      axil_bready = !done && hold_left == 0;
    end
  endtask

  // AXI4-Lite read
  task automatic port_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit aborted);
    int cycles;
    int hold_left;
    bit ar_done;
    bit held;
    bit done;
    ar_done = 1'b0;
    held = 1'b0;
    done = 1'b0;
    aborted = 1'b0;
    response = 2'bxx;
    data = 'x;
    cycles = 0;
    hold_left = response_hold;
    #(DRIVE_DELAY);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = hold_left == 0;
    while (!done) begin
      ctl_clock_edge();
      cycles++;

      // sample the handshakes of this edge
      if (!ctl_rst_n) begin
        aborted = 1'b1;
        done = 1'b1;
      end else if (axil_rvalid === 1'b1) begin
        if (!ar_done) begin
          fail($sformatf("read data from 0x%03h before its address was taken", address));
        end
        if (held && {axil_rresp, axil_rdata} !== {response, data}) begin
          fail($sformatf("read of 0x%03h changed from %b %h to %b %h while held", address, response, data,
                         axil_rresp, axil_rdata));
        end
        if (held && (axil_awready || axil_wready || axil_arready) !== 1'b0) begin
          fail($sformatf("register port accepts a request while the read data of 0x%03h waits", address));
        end
        data = axil_rdata;
        response = axil_rresp;
        held = 1'b1;
        done = axil_rready;
      end else if (held) begin
        fail($sformatf("read data of 0x%03h dropped before it was taken", address));
        done = 1'b1;
      end
      if (axil_arvalid && axil_arready === 1'b1) begin
        ar_done = 1'b1;
      end
      if (cycles > 4000) begin
        fail($sformatf("read of 0x%03h never completed", address));
        done = 1'b1;
      end

      // drive the next cycle
      #(DRIVE_DELAY);
      axil_arvalid = !done && !ar_done;
      if (held && hold_left > 0) begin
        hold_left--;
      end
      axil_rready = !done && hold_left == 0;
    end
  endtask

  // register port requests, served by one process
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic [31:0] answer_data;
  logic [1:0]  answer_response;
  bit          answer_aborted;
  int          requests_posted = 0;
  int          requests_served = 0;

  initial begin : register_port
    forever begin
      wait (requests_posted != requests_served);
      if (request_write) begin
        port_write(request_address, request_data, request_strobe, answer_response, answer_aborted);
      end else begin
        port_read(request_address, answer_data, answer_response, answer_aborted);
      end
      requests_served++;
    end
  end

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit aborted);
    wait (requests_posted == requests_served);
    request_write = 1'b1;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    requests_posted++;
    wait (requests_posted == requests_served);
    response = answer_response;
    aborted = answer_aborted;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit aborted);
    wait (requests_posted == requests_served);
    request_write = 1'b0;
    request_address = address;
    requests_posted++;
    wait (requests_posted == requests_served);
    data = answer_data;
    response = answer_response;
    aborted = answer_aborted;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit aborted;

    // The block may scan with a lower TIMEOUT before the write response returns, so the model takes the
    // lower value while the write is in flight.
    if (address == REG_TIMEOUT && data[29:0] < timeout) begin
      timeout = data[29:0];
    end
    axil_write(address, data, 4'hF, response, aborted);
    if (aborted || response !== RESP_OKAY) begin
      fail($sformatf("write 0x%08h to 0x%03h: response %b aborted %0d", data, address, response, aborted));
    end
    reference_model::register_write(address, data, 4'hF);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    axil_read(address, data, response, aborted);
    if (aborted || response !== RESP_OKAY || $isunknown(data)) begin
      fail($sformatf("read of 0x%03h: response %b data %h aborted %0d", address, response, data, aborted));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    axil_read(address, data, response, aborted);
    if (aborted || response !== RESP_OKAY || data !== expected) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h with response %b, expected 0x%08h", what, address, data, response,
                     expected));
    end
  endtask

  // take the block's TIMEOUT into the model after an access that may or may not have landed
  task automatic reg_read_timeout();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    axil_read(REG_TIMEOUT, data, response, aborted);
    if (aborted || response !== RESP_OKAY || $isunknown(data)) begin
      fail($sformatf("TIMEOUT read: response %b data %h", response, data));
    end
    timeout = data[29:0];
  endtask

  // core reset edges
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    last_reset_change = $realtime;
    #0.01;
    if (tap_ready !== 2'b00) begin
      fail($sformatf("tap ready %b does not fall at once with core_rst_n", tap_ready));
    end

    // let pending events leave or not
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < RING; i++) begin
        if (expected_state[t][i] == 2'd1) begin
          expected_state[t][i] = 2'd2;
        end
      end
      if (tap_active[t] && tap_beat[t]) begin
        tap_active[t] = 1'b0;
        tap_beat[t] = 1'b0;
      end
    end
    optional_events += pending_events;
    pending_events = 0;
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    last_reset_change = $realtime;
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < RING; i++) begin
        expected_state[t][i] = 2'd0;
      end
      tap_count[t] = 0;
    end
    optional_events = 0;
    reference_model::reset_core();
    now_upper = '0;
    now_lower = '0;
  endtask

  task automatic ctl_reset_assert();
    ctl_rst_n = 1'b0;
    #0.01;
    if ({axil_awready, axil_wready, axil_arready} !== 3'b000) begin
      fail($sformatf("register port ready %b does not fall at once with ctl_rst_n",
                     {axil_awready, axil_wready, axil_arready}));
    end
  endtask

  task automatic ctl_reset_release();
    ctl_rst_n = 1'b1;
  endtask

  // register port ready while its domain is in reset
  initial begin : ctl_watch
    wait (inputs_driven);
    forever begin
      ctl_clock_edge();
      if (!ctl_rst_n && {axil_awready, axil_wready, axil_arready} !== 3'b000) begin
        fail($sformatf("register port ready %b while ctl_rst_n is asserted", {axil_awready, axil_wready, axil_arready}));
      end
      if (judging && ctl_rst_n && $isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid})) begin
        fail("unknown register port handshake");
      end
    end
  end

  // minimum reset lengths
  function automatic real core_reset_ns();
    real core_length;
    core_length = 32.0 * core_period();
    return (core_length > 8.0 * 2.0 * period_a) ? core_length : 8.0 * 2.0 * period_a;
  endfunction

  function automatic real ctl_reset_ns();
    real ctl_length;
    ctl_length = 8.0 * 2.0 * period_a;
    return (ctl_length > 8.0 * core_period()) ? ctl_length : 8.0 * core_period();
  endfunction

  // wait for taps ready after the table clear
  task automatic wait_ready(input string what);
    int cycles;
    cycles = 0;
    while (tap_ready !== 2'b11 && cycles < 2000) begin
      core_cycles(1);
      cycles++;
    end
    if (tap_ready !== 2'b11) begin
      fail($sformatf("%s: taps not ready %0d cycles after reset", what, cycles));
    end
  endtask

  // power-on reset of both domains
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    core_cycles(40);
    #(period_a * 0.3);
    core_reset_release();
    ctl_reset_release();
    core_cycles(2);
    judging = 1'b1;
    wait_ready("power-on reset");
    note($sformatf("out of reset, taps ready at cycle %0d", core_cycle));
  endtask

  // rate switch by the software procedure
  task automatic switch_clock(input logic source);
    logic [31:0] data;
    int polls;
    note($sformatf("switching the core clock to %s", source ? "clk_b" : "clk_a"));
    reg_write(REG_CTRL, ctrl | CTRL_QUIESCE);

    // wait for idle
    polls = 0;
    data = 0;
    while (data[0] !== 1'b1 && polls < 200) begin
      reg_read(REG_STATUS, data);
      polls++;
    end
    if (data[0] !== 1'b1) begin
      fail("STATUS.idle never set under quiesce");
    end

    // change the source and wait until only the new side runs
    switching = 1'b1;
    reg_write(REG_CLK_SEL, {31'b0, source});
    polls = 0;
    data = 0;
    while (data[1:0] !== (source ? 2'b10 : 2'b01) && polls < 200) begin
      reg_read(REG_CLK_STATUS, data);
      polls++;
    end
    if (data[1:0] !== (source ? 2'b10 : 2'b01)) begin
      fail($sformatf("CLK_STATUS 0x%08h never showed only the new side", data));
    end
    core_source = source;
    core_cycles(4);
    switching = 1'b0;

    // confirm and resume
    reg_expect(REG_CLK_SEL, {31'b0, source}, "CLK_SEL after the switch");
    reg_write(REG_CTRL, ctrl & ~CTRL_QUIESCE);
    note($sformatf("core clock on %s after %0d status polls", source ? "clk_b" : "clk_a", polls));
  endtask

  // counters against the model
  task automatic check_counters(input string what);
    reg_expect(REG_N3_RECORDS, count_records[0], {what, " N3_RECORDS"});
    reg_expect(REG_N6_RECORDS, count_records[1], {what, " N6_RECORDS"});
    reg_expect(REG_RECORD_EVENTS, count_record_events, {what, " RECORD_EVENTS"});
    reg_expect(REG_LOSS_EVENTS, count_loss_events, {what, " LOSS_EVENTS"});
    reg_expect(REG_SET_FULL, count_set_full, {what, " SET_FULL"});
    reg_expect(REG_PARSE_ERRORS, count_parse_errors, {what, " PARSE_ERRORS"});
  endtask

  // flows
  function automatic flow_t flow_in_set(input logic [2:0] slice, input logic [7:0] set);
    flow_t flow;
    logic [31:0] crc;
    for (int tries = 0; tries < 200000; tries++) begin
      flow = frame_builder::random_flow(gw_n3_addr, gw_n6_mac);
      crc = reference_model::flow_hash(flow);
      if (crc[7:0] == set && reference_model::slice_of(crc) == slice) begin
        return flow;
      end
    end
    fail($sformatf("no flow found for slice %0d set %0d", slice, set));
    return flow;
  endfunction

  function automatic flow_t flow_in_slice(input logic [2:0] slice);
    flow_t flow;
    for (int tries = 0; tries < 2000; tries++) begin
      flow = frame_builder::random_flow(gw_n3_addr, gw_n6_mac);
      if (reference_model::slice_of(reference_model::flow_hash(flow)) == slice) begin
        return flow;
      end
    end
    fail($sformatf("no flow found for slice %0d", slice));
    return flow;
  endfunction

  function automatic tap_item_t segment_item(input flow_state_t state, input segment_t segment, input logic tap,
                                             input logic [63:0] ts, input int gap);
    /*verilator no_inline_task*/
    return make_item(frame_builder::segment_spec(state.flow, segment, tap), ts, gap);
  endfunction

  // random traffic of a pool of flows, leaving copies delayed
  flow_state_t   pool [$];
  delayed_item_t delayed [$];
  int            traffic_step = 0;
  logic [63:0]   traffic_time = 64'd1_000_000;

  task automatic new_pool(input int flows);
    pool.delete();
    for (int i = 0; i < flows; i++) begin
      pool.push_back(frame_builder::new_flow_state(frame_builder::random_flow(gw_n3_addr, gw_n6_mac)));
    end
  endtask

  function automatic void release_delayed(input bit all);
    for (int i = 0; i < delayed.size(); i++) begin
      if (all || delayed[i].due <= traffic_step) begin
        offer(int'(delayed[i].tap), delayed[i].item);
        delayed.delete(i);
        i--;
      end
    end
  endfunction

  function automatic void traffic_segment(input int gap);
    int f;
    int action;
    logic from_client;
    logic entering_tap;
    segment_t segment;
    tap_item_t item;
    flow_state_t state;
    f = random_source::range(0, pool.size() - 1);
    state = pool[f];
    action = random_source::range(0, 99);
    if (action < 40) begin
      segment = frame_builder::data_segment(state, 1'b1, random_source::range(1, 1448));
    end else if (action < 60) begin
      segment = frame_builder::data_segment(state, 1'b0, random_source::range(1, 1448));
    end else if (action < 78) begin
      segment = frame_builder::ack_segment(state, 1'b0, state.client_seq - 32'(random_source::range(0, 1) * 100));
    end else if (action < 94) begin
      segment = frame_builder::ack_segment(state, 1'b1, state.server_seq);
    end else if (action < 97 && state.client_last_payload != 0) begin
      segment = frame_builder::data_segment(state, 1'b1, int'(state.client_last_payload));
      segment.seq = state.client_last_seq;
      state.client_seq = state.client_last_seq + 32'(state.client_last_payload);
    end else begin
      segment = frame_builder::data_segment(state, 1'b1, 0);
      segment.tcp_flags = TCP_ACK | TCP_FIN;
      state.client_seq += 1;
    end
    pool[f] = state;
    from_client = segment.from_client;
    entering_tap = from_client ? 1'b0 : 1'b1;

    // offer the entering copy now and the leaving copy a few steps later
    item = segment_item(state, segment, entering_tap, traffic_time, gap);
    offer(int'(entering_tap), item);
    item = segment_item(state, segment, ~entering_tap, traffic_time + 64'(random_source::range(40, 400)), gap);
    delayed.push_back('{item: item, tap: ~entering_tap, due: traffic_step + random_source::range(2, 24)});
    traffic_step++;
    traffic_time += 64'd2;
    release_delayed(1'b0);
  endfunction

  // one-off flows that leave an entry each
  task automatic fill_table(input int records, input logic [63:0] ts);
    flow_state_t state;
    segment_t segment;
    for (int i = 0; i < records; i++) begin
      state = frame_builder::new_flow_state(frame_builder::random_flow(gw_n3_addr, gw_n6_mac));
      segment = frame_builder::data_segment(state, i % 2 == 0, random_source::range(1, 1448));
      offer(i % 2, segment_item(state, segment, 1'(i % 2), ts + 64'(i), 0));
    end
  endtask

  task automatic finish_run();
    drain(20000, "end of run");
    if (errors == 0) begin
      note($sformatf("%0d record events, %0d loss events; outcomes started %0d transit %0d retx %0d full %0d, rtt %0d unseen %0d",
                     record_events_received, loss_events_received, outcome_counts[DATA_STARTED],
                     outcome_counts[DATA_TRANSIT], outcome_counts[DATA_RETRANSMISSION], outcome_counts[DATA_SET_FULL],
                     ack_counts[ACK_RTT], ack_counts[ACK_UNSEEN]));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // runs
  task automatic run_workload();
    longint first_cycle;
    longint last_cycle;
    longint beats_start;
    int permille;
    int fill;
    int segments;

    note("filling the table with entries that will be stale");
    reg_write(REG_TIMEOUT, 32'd20000);
    fill = 1600;
    fill_table(fill, 64'd1_000_000);
    drain(20000, "fill");
    note($sformatf("%0d entries valid", reference_model::valid_ways()));

    // jump the timestamps beyond the timeout and run at peak rate
    traffic_time = 64'd1_200_000;
    new_pool(400);
    segments = 2200;
    tap_hold = 2'b11;
    for (int i = 0; i < segments; i++) begin
      traffic_segment(0);
    end
    release_delayed(1'b1);
    note($sformatf("offering %0d and %0d records at peak rate", tap_queue[0].size(), tap_queue[1].size()));
    core_cycles(1);
    beats_start = beats_accepted[0] + beats_accepted[1];
    tap_hold = 2'b00;

    // count from the edge of the first transfer
    while (beats_accepted[0] + beats_accepted[1] == beats_start) begin
      core_cycles(1);
    end
    first_cycle = core_cycle;
    while (tap_queue[0].size() != 0 && tap_queue[1].size() != 0) begin
      core_cycles(1);
    end
    last_cycle = core_cycle;
    permille = int'((beats_accepted[0] + beats_accepted[1] - beats_start) * 1000 / (2 * (last_cycle - first_cycle + 1)));
    note($sformatf("%0d beats in %0d cycles", beats_accepted[0] + beats_accepted[1] - beats_start,
                   last_cycle - first_cycle + 1));
    drain(40000, "workload");
    drain_losses(40000, "stale entries");
    $display("FIGURE sustained_permille %0d", permille);
    if (permille < 990) begin
      fail($sformatf("sustained rate %0d per 1000 is below 990", permille));
    end
    note($sformatf("%0d loss events, %0d records explained by an earlier scan", loss_events_received,
                   count_scan_explained));
    if (count_loss_events < fill / 2) begin
      fail($sformatf("only %0d loss events after %0d stale entries", count_loss_events, fill));
    end
    check_counters("workload");
  endtask

  task automatic run_latency();
    flow_state_t states [$];
    flow_state_t state;
    segment_t segment;
    int mode_latency [2];
    note("one record at a time with the scanner active");
    for (int i = 0; i < 8; i++) begin
      states.push_back(frame_builder::new_flow_state(frame_builder::random_flow(gw_n3_addr, gw_n6_mac)));
    end

    // give two flows the longest N3 header walks
    states[0].flow.outer_v6 = 1'b1;
    states[0].flow.n3_vlan = 1'b1;
    states[0].flow.gtp_layout = 3'd2;
    states[0].flow.inner_v6 = 1'b0;
    states[0].flow.client_addr = ipv4_mapped(32'h0A00_0001);
    states[0].flow.server_addr = ipv4_mapped(32'hC633_6407);
    states[1].flow.outer_v6 = 1'b0;
    states[1].flow.n3_vlan = 1'b1;
    states[1].flow.gtp_layout = 3'd4;
    states[1].flow.inner_v6 = 1'b0;
    states[1].flow.client_addr = ipv4_mapped(32'h0A00_0002);
    states[1].flow.server_addr = ipv4_mapped(32'h5DB8_D822);

    // vary the gap over every phase of the scanner
    latency_enable = 1'b1;
    for (int mode = 0; mode < 2; mode++) begin
      if (mode == 1) begin
        switch_clock(1'b1);
      end
      latency_max = 0;
      for (int gap = 0; gap < 12; gap++) begin
        for (int k = 0; k < 8; k++) begin
          state = states[k];
          segment = frame_builder::data_segment(state, k % 3 != 2, (k % 4 == 3) ? 0 : random_source::range(1, 1448));
          states[k] = state;
          offer(k % 2, segment_item(states[k], segment, 1'(k % 2), traffic_time, gap));
          traffic_time += 64'd3;
          drain(200, "latency record");
        end
      end
      mode_latency[mode] = latency_max;
      note($sformatf("longest latency in mode %s: %0d cycles", mode ? "B" : "A", latency_max));
      if (latency_max > LATENCY_LIMIT) begin
        fail($sformatf("latency %0d cycles in mode %s exceeds %0d", latency_max, mode ? "B" : "A", LATENCY_LIMIT));
      end
    end
    latency_enable = 1'b0;
    $display("FIGURE event_latency_cycles %0d", (mode_latency[0] > mode_latency[1]) ? mode_latency[0] : mode_latency[1]);
    switch_clock(1'b0);
    check_counters("latency");
  endtask

  task automatic run_switch();
    int phase_segments;
    int across_before;
    port_timing_check = 1'b1;
    new_pool(48);
    for (int phase = 0; phase < 3; phase++) begin
      phase_segments = random_source::range(250, 400);
      note($sformatf("phase %0d: %0d segments", phase, phase_segments));
      across_before = samples_across;
      for (int i = 0; i < phase_segments; i++) begin
        traffic_segment(random_source::range(0, 1));
        if (tap_queue[0].size() > 16 || tap_queue[1].size() > 16) begin
          core_cycles(8);
        end
      end
      drain(20000, $sformatf("phase %0d", phase));
      if (phase > 0 && samples_across - across_before < 4) begin
        fail($sformatf("only %0d samples after the switch used entries made before it", samples_across - across_before));
      end
      note($sformatf("%0d samples used entries made before the last switch", samples_across - across_before));
      if (phase < 2) begin
        sample_boundary = traffic_time;
        switch_clock(phase == 0);
      end
    end
    release_delayed(1'b1);
    drain(20000, "switch end");
    note($sformatf("%0d port changes checked against the core clock", port_changes));
    check_counters("switch");
  endtask

  // The simulator splits long generated functions and then loses the join state of a fork held in them. So
  // each fork below stands in a short process of its own, started by a posted request.

  // counter accesses while counting
  int counting_posted = 0;
  int counting_served = 0;
  int writes_while_counting = 0;

  initial begin : counting_fork
    forever begin
      wait (counting_posted != counting_served);
      fork
        counted_traffic();
        counter_accesses();
      join
      counting_served++;
    end
  end

  // traffic under the counter accesses
  task automatic counted_traffic();
    for (int i = 0; i < 1200; i++) begin
      traffic_segment(random_source::range(0, 1));
      if (tap_queue[0].size() > 8) begin
        core_cycles(10);
      end
    end
    release_delayed(1'b1);
  endtask

  // byte writes and reads while counting
  task automatic counter_accesses();
    logic [31:0] data;
    logic [31:0] previous;
    logic [1:0] response;
    bit aborted;
    writes_while_counting = 0;
    previous = 0;
    for (int i = 0; i < 24; i++) begin
      ctl_cycles(random_source::range(1, 20));
      axil_write(REG_N3_RECORDS, 32'h5A00_0000, 4'b1000, response, aborted);
      writes_while_counting++;
      reg_read(REG_N6_RECORDS, data);
      if (data > records_closed[1] || data < previous) begin
        fail($sformatf("N6_RECORDS reads %0d while %0d records have closed", data, records_closed[1]));
      end
      previous = data;
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    logic [11:0] unmapped [8];
    logic [11:0] rw_address [6];
    logic [31:0] rw_mask [6];
    logic [31:0] pattern;

    note("reset values");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CLK_SEL, 32'h0, "CLK_SEL");
    reg_expect(REG_CLK_STATUS, 32'h1, "CLK_STATUS");
    reg_expect(REG_CTRL, CTRL_SCAN_ENABLE, "CTRL");
    reg_expect(REG_STATUS, 32'h2, "STATUS");
    reg_expect(REG_TIMEOUT, 32'd500000000, "TIMEOUT");
    reg_expect(REG_TIME_STEP, 32'd48545, "TIME_STEP");
    reg_expect(REG_GW_N3_ADDR, 32'h0, "GW_N3_ADDR");
    reg_expect(REG_GW_N6_MAC_LO, 32'h0, "GW_N6_MAC_LO");
    reg_expect(REG_GW_N6_MAC_HI, 32'h0, "GW_N6_MAC_HI");
    check_counters("reset");

    // read and write every settings register
    note("settings registers");
    rw_address = '{REG_CTRL, REG_TIMEOUT, REG_TIME_STEP, REG_GW_N3_ADDR, REG_GW_N6_MAC_LO, REG_GW_N6_MAC_HI};
    rw_mask = '{32'h7, 32'h3FFF_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF};
    for (int i = 0; i < 6; i++) begin
      for (int p = 0; p < 3; p++) begin
        pattern = (p == 0) ? 32'hFFFF_FFFF : ((p == 1) ? 32'hA5C3_5A3C : random_source::word());
        reg_write(rw_address[i], pattern);
        reg_expect(rw_address[i], pattern & rw_mask[i], "settings readback");
      end
    end
    for (int i = 0; i < 6; i++) begin
      reg_write(rw_address[i], 32'h0);
    end
    reg_write(REG_CTRL, CTRL_SCAN_ENABLE);
    reg_write(REG_TIME_STEP, 32'd48545);
    reg_write(REG_TIMEOUT, 32'd500000000);

    // write single byte lanes
    note("write strobes");
    reg_write(REG_GW_N3_ADDR, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      axil_write(REG_GW_N3_ADDR, 32'h1122_3344, 4'(1 << lane), response, aborted);
      reference_model::register_write(REG_GW_N3_ADDR, 32'h1122_3344, 4'(1 << lane));
      if (response !== RESP_OKAY) begin
        fail($sformatf("strobe write response %b", response));
      end
      reg_expect(REG_GW_N3_ADDR, gw_n3_addr, "GW_N3_ADDR after a strobed write");
    end
    axil_write(REG_TIMEOUT, 32'hFFFF_FFFF, 4'b0000, response, aborted);
    reg_expect(REG_TIMEOUT, 32'd500000000, "TIMEOUT after a write without strobes");
    axil_write(REG_TIMEOUT, 32'hFF00_0000, 4'b1000, response, aborted);
    reference_model::register_write(REG_TIMEOUT, 32'hFF00_0000, 4'b1000);
    reg_expect(REG_TIMEOUT, {2'b0, timeout}, "TIMEOUT after a strobed write");
    reg_write(REG_TIMEOUT, 32'd500000000);

    // write read-only and unmapped addresses
    note("read-only and unmapped addresses");
    axil_write(REG_ID, 32'h0, 4'hF, response, aborted);
    if (response !== RESP_OKAY) begin
      fail($sformatf("write to ID gives response %b", response));
    end
    axil_write(REG_STATUS, 32'h0, 4'hF, response, aborted);
    axil_write(REG_CLK_STATUS, 32'h0, 4'hF, response, aborted);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_CLK_STATUS, 32'h1, "CLK_STATUS after a write");
    unmapped = '{12'h00C, 12'h02C, 12'h030, 12'h03C, 12'h058, 12'h100, 12'h800, 12'hFFC};
    for (int i = 0; i < 8; i++) begin
      axil_read(unmapped[i], data, response, aborted);
      if (response !== RESP_SLVERR || data !== 32'h0) begin
        fail($sformatf("read of unmapped 0x%03h: response %b data %h", unmapped[i], response, data));
      end
      axil_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response, aborted);
      if (response !== RESP_SLVERR) begin
        fail($sformatf("write to unmapped 0x%03h: response %b", unmapped[i], response));
      end
    end
    reg_expect(REG_GW_N6_MAC_HI, 32'h0, "GW_N6_MAC_HI after writes around it");
    reg_expect(REG_CTRL, CTRL_SCAN_ENABLE, "CTRL after writes around it");

    // hold the response ready low for a few cycles
    note("responses held by the master");
    for (int hold = 1; hold <= 3; hold++) begin
      response_hold = hold;
      pattern = random_source::word();
      reg_write(REG_GW_N6_MAC_LO, pattern);
      reg_expect(REG_GW_N6_MAC_LO, pattern, "GW_N6_MAC_LO with a held response");
      reg_expect(REG_ID, ID_VALUE, "ID with a held response");
      axil_write(REG_ID, 32'h0, 4'hF, response, aborted);
      if (response !== RESP_OKAY) begin
        fail($sformatf("held write to ID gives response %b", response));
      end
      axil_read(unmapped[hold], data, response, aborted);
      if (response !== RESP_SLVERR || data !== 32'h0) begin
        fail($sformatf("held read of unmapped 0x%03h: response %b data %h", unmapped[hold], response, data));
      end
      axil_write(unmapped[hold], 32'hFFFF_FFFF, 4'hF, response, aborted);
      if (response !== RESP_SLVERR) begin
        fail($sformatf("held write to unmapped 0x%03h: response %b", unmapped[hold], response));
      end
    end
    response_hold = 0;
    reg_write(REG_GW_N6_MAC_LO, 32'h0);

    // write each counter while idle
    note("counter writes");
    for (int i = 0; i < 6; i++) begin
      pattern = random_source::word();
      axil_write(REG_N3_RECORDS + 12'(4 * i), pattern, 4'hF, response, aborted);
      reg_expect(REG_N3_RECORDS + 12'(4 * i), pattern, "counter after a write");
      axil_write(REG_N3_RECORDS + 12'(4 * i), 32'h0, 4'hF, response, aborted);
    end

    // write byte 3 of N3_RECORDS while records are counted
    note("counter writes and reads against increments");
    new_pool(16);
    counting_posted++;
    wait (counting_served == counting_posted);
    drain(20000, "counting");
    reg_read(REG_N3_RECORDS, data);
    if (data !== {8'h5A, 24'(count_records[0])}) begin
      fail($sformatf("N3_RECORDS 0x%08h after %0d byte writes, expected 0x%08h", data, writes_while_counting,
                     {8'h5A, 24'(count_records[0])}));
    end
    reg_expect(REG_N6_RECORDS, count_records[1], "N6_RECORDS");
    reg_expect(REG_RECORD_EVENTS, count_record_events, "RECORD_EVENTS");

    // check the scanner status bits
    note("status bits");
    reg_write(REG_CTRL, CTRL_SCAN_ENABLE | CTRL_QUIESCE);
    ctl_cycles(8);
    reg_expect(REG_STATUS, 32'h7, "STATUS under quiesce");
    reg_write(REG_CTRL, 32'h0);
    ctl_cycles(8);
    reg_expect(REG_STATUS, 32'h7, "STATUS with the scanner disabled");
    reg_write(REG_CTRL, CTRL_SCAN_ENABLE);
    ctl_cycles(8);
    reg_expect(REG_STATUS, 32'h2, "STATUS with the scanner running");

    // keep the clock select through a reset of one domain
    note("CLK_SEL through resets");
    switch_clock(1'b1);
    #(core_period() * 0.4);
    core_reset_assert();
    ctl_cycles(2);
    reg_read(REG_CLK_STATUS, data);
    if (data[2] !== 1'b1) begin
      fail($sformatf("CLK_STATUS 0x%08h does not show the core in reset", data));
    end
    reg_expect(REG_ID, ID_VALUE, "ID during core reset");
    #(core_reset_ns());
    core_reset_release();
    wait_ready("core reset in mode B");
    reg_expect(REG_CLK_SEL, 32'h1, "CLK_SEL after core reset alone");
    reg_expect(REG_CLK_STATUS, 32'h2, "CLK_STATUS after core reset alone");
    ctl_cycles(1);
    #(period_a * 0.7);
    ctl_reset_assert();
    #(ctl_reset_ns());
    ctl_reset_release();
    reg_expect(REG_CLK_SEL, 32'h1, "CLK_SEL after ctl reset alone");
    port_timing_check = 1'b1;
    new_pool(8);
    for (int i = 0; i < 40; i++) begin
      traffic_segment(1);
    end
    release_delayed(1'b1);
    drain(4000, "mode B after resets");
    port_timing_check = 1'b0;
    #(core_period() * 0.3);
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    core_reset_assert();
    core_source = 1'b0;
    #(core_reset_ns());
    core_reset_release();
    ctl_reset_release();
    wait_ready("both resets");
    reg_expect(REG_CLK_SEL, 32'h0, "CLK_SEL after both resets");
    reg_expect(REG_CLK_STATUS, 32'h1, "CLK_STATUS after both resets");
    check_counters("registers");
  endtask

  // parser cases, walked one at a time
  typedef struct {
    int          tap;
    frame_spec_t spec;
    logic [1:0]  framing;
    logic [3:0]  status;
    string       name;
  } parser_case_t;

  parser_case_t parser_cases [$];

  function automatic void add_case(input int t, input frame_spec_t spec, input logic [3:0] status, input string what);
    parser_cases.push_back('{tap: t, spec: spec, framing: FRAMING_NORMAL, status: status, name: what});
  endfunction

  function automatic void add_framing(input int t, input frame_spec_t spec, input logic [1:0] framing,
                                      input string what);
    parser_cases.push_back('{tap: t, spec: spec, framing: framing, status: STATUS_FRAMING, name: what});
  endfunction

  task automatic walk_cases();
    tap_item_t item;
    record_info_t info;
    parser_case_t entry;
    while (parser_cases.size() > 0) begin
      entry = parser_cases.pop_front();
      item = make_item(entry.spec, traffic_time, random_source::range(0, 3));
      item.framing = entry.framing;
      item.gap_between = 8'(random_source::range(0, 2));
      item.intent = INTENT_STATUS;
      item.intent_status = entry.status;
      traffic_time += 64'd5;

      // check the model against the case before it judges the block
      info = reference_model::parse_record(1'(entry.tap), item.frame, item.framing, item.ts);
      if (info.status != entry.status) begin
        fail($sformatf("model gives %s for %s, the case states %s", reference_model::status_name(info.status),
                       entry.name, reference_model::status_name(entry.status)));
      end
      if (entry.status == STATUS_OK && (info.src_port != entry.spec.src_port || info.dst_port != entry.spec.dst_port ||
                                        info.seq != entry.spec.seq || info.ack != entry.spec.ack ||
                                        info.src_addr != entry.spec.src || info.dst_addr != entry.spec.dst ||
                                        info.tcp_flags != entry.spec.tcp_flags)) begin
        fail($sformatf("model fields differ from the frame for %s", entry.name));
      end
      offer(entry.tap, item);
      drain(400, entry.name);
    end
  endtask

  task automatic run_parser();
    frame_spec_t spec;
    frame_spec_t plain;
    tap_item_t item;
    flow_t flow;
    int cases;
    note("encapsulation cases");
    flow = frame_builder::random_flow(32'hC0A8_0001, 48'h02_66_00_00_00_01);
    for (int layout = 0; layout < 5; layout++) begin
      for (int variant = 0; variant < 4; variant++) begin
        flow.outer_v6 = variant[0];
        flow.n3_vlan = variant[1];
        flow.inner_v6 = layout % 2 == 1;
        flow.gtp_layout = 3'(layout);
        flow.client_addr = flow.inner_v6 ? {16'h2001, 16'h0db8, 96'(random_source::word())} : ipv4_mapped(random_source::word());
        flow.server_addr = flow.inner_v6 ? {16'h2606, 16'h4700, 96'(random_source::word())} : ipv4_mapped(random_source::word());
        spec = frame_builder::segment_spec(flow, '{from_client: 1'b1, seq: random_source::word(), ack: random_source::word(),
                                    tcp_flags: TCP_ACK | TCP_PSH, payload: 16'(random_source::range(1, 1400)),
                                    data_offset: 4'd5}, 1'b0);
        add_case(0, spec, expected_status(spec), $sformatf("N3 layout %0d outer v%0d vlan %0d", layout,
                 variant[0] ? 6 : 4, variant[1]));
      end
    end

    // send outer IPv6, VLAN, sequence and PDU container, inner IPv4
    flow.outer_v6 = 1'b1;
    flow.n3_vlan = 1'b1;
    flow.gtp_layout = 3'd2;
    flow.inner_v6 = 1'b0;
    flow.client_addr = ipv4_mapped(32'h0A01_0203);
    flow.server_addr = ipv4_mapped(32'h5DB8_D822);
    plain = frame_builder::segment_spec(flow, '{from_client: 1'b1, seq: 32'hFFFF_FF00, ack: 32'h1, tcp_flags: TCP_ACK,
                                 payload: 16'd512, data_offset: 4'd8}, 1'b0);
    plain.gtp_flags = GTP_BASE | GTP_E | GTP_S;
    add_case(0, plain, STATUS_OK, "outer IPv6, VLAN, sequence and container, inner IPv4, options");

    // break the GTP-U and outer headers
    spec = plain;
    spec.extensions = 3;
    spec.extension_length = '{8'd1, 8'd1, 8'd1};
    spec.extension_type = '{8'h40, 8'h40, PDU_SESSION_CONTAINER};
    spec.outer_v6 = 1'b0;
    spec.ethertype = 16'h0800;
    add_case(0, spec, STATUS_UNSUPPORTED, "three extension headers");
    spec = plain;
    spec.extension_length[0] = 8'd3;
    add_case(0, spec, STATUS_UNSUPPORTED, "extension length 3");
    spec = plain;
    spec.extension_length[0] = 8'd0;
    add_case(0, spec, STATUS_UNSUPPORTED, "extension length 0");
    spec = plain;
    spec.udp_port = 16'd2123;
    add_case(0, spec, STATUS_NOT_GTPU, "UDP port 2123");
    spec = plain;
    spec.gtp_type = 8'h01;
    add_case(0, spec, STATUS_NOT_GTPU, "GTP-U echo request");
    spec = plain;
    spec.gtp_flags = 8'h50 | GTP_E;
    add_case(0, spec, STATUS_NOT_GTPU, "GTP version 2");
    spec = plain;
    spec.gtp_flags = 8'h20 | GTP_E;
    add_case(0, spec, STATUS_NOT_GTPU, "GTP protocol type 0");
    spec = plain;
    spec.outer_v6 = 1'b0;
    spec.ethertype = 16'h0800;
    spec.outer_protocol = 8'd6;
    add_case(0, spec, STATUS_NOT_GTPU, "outer IPv4 carrying TCP");
    spec = plain;
    spec.outer_protocol = 8'd0;
    add_case(0, spec, STATUS_UNSUPPORTED, "outer IPv6 hop-by-hop header");
    spec = plain;
    spec.outer_v6 = 1'b0;
    spec.ethertype = 16'h0800;
    spec.outer_ihl = 4'd6;
    add_case(0, spec, STATUS_UNSUPPORTED, "outer IPv4 with options");
    spec = plain;
    spec.outer_v6 = 1'b0;
    spec.ethertype = 16'h0800;
    spec.outer_mf = 1'b1;
    add_case(0, spec, STATUS_UNSUPPORTED, "outer first fragment");
    spec = plain;
    spec.outer_v6 = 1'b0;
    spec.ethertype = 16'h0800;
    spec.outer_fragment = 13'd185;
    add_case(0, spec, STATUS_UNSUPPORTED, "outer later fragment");
    spec = plain;
    spec.inner_mf = 1'b1;
    add_case(0, spec, STATUS_UNSUPPORTED, "inner fragment");
    spec = plain;
    spec.inner_ihl = 4'd7;
    add_case(0, spec, STATUS_UNSUPPORTED, "inner IPv4 with options");
    spec = plain;
    spec.inner_protocol = 8'd17;
    add_case(0, spec, STATUS_NOT_TCP, "inner UDP");
    spec = plain;
    spec.length_override = 1'b1;
    spec.ip_length = 16'd40;
    add_case(0, spec, STATUS_UNSUPPORTED, "inner length shorter than its headers");

    // break the Ethernet header
    spec = plain;
    spec.ethertype = 16'h0806;
    add_case(0, spec, STATUS_NOT_IP, "ARP");
    spec = plain;
    spec.vlan_tags = 2'd2;
    add_case(0, spec, STATUS_NOT_IP, "two VLAN tags");
    spec = plain;
    spec.vlan_tpid = 16'h88A8;
    add_case(0, spec, STATUS_NOT_IP, "service tag");

    // place the TCP header at the edge of the 120 bytes
    spec = plain;
    spec.vlan_tags = 2'd0;
    spec.gtp_flags = GTP_BASE | GTP_E;
    spec.extensions = 2;
    spec.extension_length = '{8'd0, 8'd2, 8'd1};
    spec.extension_type = '{8'h0, 8'h40, PDU_SESSION_CONTAINER};
    add_case(0, spec, STATUS_OK, "TCP header ending at byte 119");
    spec.vlan_tags = 2'd1;
    add_case(0, spec, STATUS_TRUNCATED, "TCP header ending at byte 123");
    spec = plain;
    spec.inner_v6 = 1'b1;
    spec.src = {16'h2001, 16'h0db8, 96'h1};
    spec.dst = {16'h2001, 16'h0db8, 96'h2};
    spec.gtp_flags = GTP_BASE;
    spec.extensions = 0;
    add_case(0, spec, STATUS_TRUNCATED, "outer and inner IPv6 with VLAN");

    // send the N6 encapsulations
    flow.n6_vlan = 1'b0;
    for (int variant = 0; variant < 4; variant++) begin
      flow.inner_v6 = variant[0];
      flow.n6_vlan = variant[1];
      flow.client_addr = flow.inner_v6 ? {16'h2001, 16'h0db8, 96'(random_source::word())} : ipv4_mapped(random_source::word());
      flow.server_addr = flow.inner_v6 ? {16'h2606, 16'h4700, 96'(random_source::word())} : ipv4_mapped(random_source::word());
      spec = frame_builder::segment_spec(flow, '{from_client: 1'b0, seq: random_source::word(), ack: random_source::word(), tcp_flags: TCP_ACK,
                                  payload: 16'(random_source::range(0, 1400)), data_offset: 4'(random_source::range(5, 15))}, 1'b1);
      add_case(1, spec, STATUS_OK, $sformatf("N6 v%0d vlan %0d", variant[0] ? 6 : 4, variant[1]));
    end
    plain = spec;
    plain.inner_v6 = 1'b0;
    plain.src = ipv4_mapped(32'h0A00_0009);
    plain.dst = ipv4_mapped(32'h0A00_000A);
    plain.ethertype = 16'h0800;
    spec = plain;
    spec.inner_protocol = 8'd17;
    add_case(1, spec, STATUS_NOT_TCP, "N6 UDP");
    flow.outer_v6 = 1'b0;
    spec = frame_builder::segment_spec(flow, '{from_client: 1'b1, seq: 32'h10, ack: 32'h20, tcp_flags: TCP_ACK,
                                payload: 16'd100, data_offset: 4'd5}, 1'b0);
    add_case(1, spec, STATUS_NOT_TCP, "tunnelled frame at N6");
    spec = plain;
    spec.inner_ihl = 4'd6;
    add_case(1, spec, STATUS_UNSUPPORTED, "N6 IPv4 options");
    spec = plain;
    spec.ethertype = 16'h88CC;
    add_case(1, spec, STATUS_NOT_IP, "N6 LLDP");

    // vary the flags and the sequence arithmetic
    spec = plain;
    spec.tcp_flags = TCP_SYN;
    spec.payload = 0;
    spec.seq = 32'hFFFF_FFFF;
    add_case(1, spec, STATUS_OK, "SYN at the sequence wrap");
    spec.tcp_flags = TCP_SYN | TCP_FIN | TCP_ACK;
    add_case(1, spec, STATUS_OK, "SYN and FIN");
    spec.tcp_flags = TCP_RST;
    add_case(1, spec, STATUS_OK, "RST without data");
    spec.tcp_flags = TCP_PSH;
    spec.payload = 16'd1;
    add_case(1, spec, STATUS_OK, "data without ACK");

    // break the framing, with a good record after each
    add_framing(1, plain, FRAMING_SHORT, "one-beat record");
    add_case(1, plain, STATUS_OK, "record after a one-beat record");
    add_framing(0, plain, FRAMING_NO_LAST, "record without tlast");
    add_case(0, plain, STATUS_NOT_GTPU, "N6 frame at N3 after a record without tlast");
    add_framing(0, plain, FRAMING_SHORT, "one-beat record");
    add_framing(0, plain, FRAMING_SHORT, "second one-beat record");
    add_case(0, frame_builder::segment_spec(flow, '{from_client: 1'b1, seq: 32'h10, ack: 32'h20, tcp_flags: TCP_ACK,
                                                   payload: 16'd100, data_offset: 4'd5}, 1'b0),
             STATUS_OK, "record after two one-beat records");
    cases = parser_cases.size();
    walk_cases();
    optional_word_cases();

    // stream random cases with gaps between beats
    note("stream of the same cases with gaps");
    for (int i = 0; i < 60; i++) begin
      flow = frame_builder::random_flow(32'hC0A8_0001, 48'h02_66_00_00_00_01);
      spec = frame_builder::segment_spec(flow, '{from_client: 1'(i % 2), seq: random_source::word(), ack: random_source::word(),
                                  tcp_flags: TCP_ACK, payload: 16'(random_source::range(0, 60)),
                                  data_offset: 4'(random_source::range(5, 8))}, 1'(i % 2));
      item = make_item(spec, traffic_time + 64'(i), random_source::range(0, 2));
      item.gap_between = 8'(random_source::range(0, 3));
      offer(i % 2, item);
    end
    drain(4000, "parser stream");
    note($sformatf("%0d directed cases and 60 streamed", cases));
    check_counters("parser");
  endtask

  // N3 frame with the given GTP-U flags and byte 11
  function automatic tap_item_t optional_word_item(input flow_state_t state, input segment_t segment,
                                                   input logic [7:0] flags, input logic [7:0] next_type,
                                                   input logic [63:0] ts);
    /*verilator no_inline_task*/
    frame_spec_t spec;
    tap_item_t item;
    int start;
    spec = frame_builder::segment_spec(state.flow, segment, 1'b0);
    spec.gtp_flags = flags;
    spec.extensions = 0;
    spec.extension_length = '0;
    spec.extension_type = '0;
    if ((flags & GTP_E) != 0) begin
      spec.extensions = 1;
      spec.extension_length[0] = 8'd1;
      spec.extension_type[0] = next_type;
    end
    item = make_item(spec, ts, 0);

    // fill sequence number, N-PDU number and byte 11
    start = 14 + 20 + 8;
    item.frame[8 * (start + 8) +: 8] = 8'hA5;
    item.frame[8 * (start + 9) +: 8] = 8'h3C;
    item.frame[8 * (start + 10) +: 8] = 8'h7E;
    item.frame[8 * (start + 11) +: 8] = next_type;
    return item;
  endfunction

  // one flow at both taps
  task automatic optional_word_flow(input logic [7:0] flags, input logic [7:0] next_type, input logic inner_v6,
                                    input logic [63:0] ts);
    flow_t flow;
    flow_state_t state;
    segment_t segment;
    flow = frame_builder::random_flow(gw_n3_addr, gw_n6_mac);
    flow.outer_v6 = 1'b0;
    flow.ran_addr = ipv4_mapped({8'd172, 8'd16, 16'(random_source::word())});
    flow.gateway_addr = ipv4_mapped(gw_n3_addr);
    flow.n3_vlan = 1'b0;
    flow.gtp_layout = 3'd0;
    flow.inner_v6 = inner_v6;
    flow.client_addr = inner_v6 ? {16'h2001, 16'h0db8, 96'(random_source::word())} : ipv4_mapped(random_source::word());
    flow.server_addr = inner_v6 ? {16'h2606, 16'h4700, 96'(random_source::word())} : ipv4_mapped(random_source::word());
    state = frame_builder::new_flow_state(flow);

    // The N6 copies carry no tunnel, so their outcomes show that N3 found the same flow and sequence end.
    segment = frame_builder::data_segment(state, 1'b1, 600);
    one(0, with_intent(optional_word_item(state, segment, flags, next_type, ts), DATA_STARTED, ACK_NONE));
    one(1, with_intent(segment_item(state, segment, 1'b1, ts + 100, 0), DATA_TRANSIT, ACK_NONE));
    segment = frame_builder::ack_segment(state, 1'b0, state.client_seq);
    one(1, with_intent(segment_item(state, segment, 1'b1, ts + 500, 0), DATA_NONE, ACK_RTT));
    one(0, with_intent(optional_word_item(state, segment, flags, next_type, ts + 600), DATA_NONE, ACK_RTT));
  endtask

  // GTP-U optional word with and without E
  task automatic optional_word_cases();
    logic [7:0] flags [3];
    logic [7:0] next_types [3];
    logic [31:0] parse_errors;
    int flows;
    flags = '{GTP_BASE | GTP_S, GTP_BASE | GTP_PN, GTP_BASE | GTP_S | GTP_PN};
    next_types = '{PDU_SESSION_CONTAINER, 8'h01, 8'hC0};
    reg_read(REG_PARSE_ERRORS, parse_errors);
    flows = 0;

    // send S or PN with E clear and byte 11 nonzero
    note("GTP-U sequence and N-PDU fields with E clear and byte 11 nonzero");
    for (int f = 0; f < 3; f++) begin
      for (int n = 0; n < 3; n++) begin
        for (int v6 = 0; v6 < 2; v6++) begin
          optional_word_flow(flags[f], next_types[n], 1'(v6), traffic_time);
          traffic_time += 64'd1000;
          flows++;
        end
      end
    end

    // send E with one PDU session container
    note("GTP-U E set with a PDU session container");
    for (int low = 0; low < 4; low++) begin
      for (int v6 = 0; v6 < 2; v6++) begin
        optional_word_flow(GTP_BASE | GTP_E | 8'(low), PDU_SESSION_CONTAINER, 1'(v6), traffic_time);
        traffic_time += 64'd1000;
        flows++;
      end
    end
    reg_expect(REG_PARSE_ERRORS, parse_errors, "PARSE_ERRORS after the GTP-U optional word flows");
    note($sformatf("%0d flows with the GTP-U optional word, each seen at N3 and N6", flows));
  endtask

  function automatic logic [3:0] expected_status(input frame_spec_t spec);
    int tcp_offset;
    tcp_offset = 14 + 4 * int'(spec.vlan_tags) + (spec.outer_v6 ? 40 : 20) + 8 + frame_builder::gtp_bytes(spec) +
                 (spec.inner_v6 ? 40 : 20);
    return (tcp_offset + 14 > FRAME_BYTES) ? STATUS_TRUNCATED : STATUS_OK;
  endfunction

  task automatic run_table();
    flow_state_t state;
    flow_state_t set_flows [5];
    segment_t segment;
    segment_t burst [10];
    logic [31:0] end_first;
    logic [31:0] ack;
    logic [63:0] ts;
    logic [2:0] slice;
    logic [7:0] set;

    // cover two ends with one delayed acknowledgment
    note("delayed acknowledgment");
    ts = 64'd2_000_000;
    state = frame_builder::new_flow_state(frame_builder::random_flow(gw_n3_addr, gw_n6_mac));
    state.client_seq = 32'd1000;
    segment = frame_builder::data_segment(state, 1'b1, 1448);
    end_first = state.client_seq;
    one(0, with_intent(segment_item(state, segment, 1'b0, ts, 0), DATA_STARTED, ACK_NONE));
    one(1, with_intent(segment_item(state, segment, 1'b1, ts + 100, 0), DATA_TRANSIT, ACK_NONE));
    segment = frame_builder::data_segment(state, 1'b1, 1448);
    one(0, with_intent(segment_item(state, segment, 1'b0, ts + 200, 0), DATA_NOT_SAMPLED, ACK_NONE));
    one(1, with_intent(segment_item(state, segment, 1'b1, ts + 300, 0), DATA_NOT_SAMPLED, ACK_NONE));
    if (end_first != 32'd2448 || state.client_seq != 32'd3896) begin
      fail("delayed acknowledgment case lost its sequence numbers");
    end
    segment = frame_builder::ack_segment(state, 1'b0, 32'd3896);
    one(1, with_intent(segment_item(state, segment, 1'b1, ts + 5000, 0), DATA_NONE, ACK_RTT));
    one(0, with_intent(segment_item(state, segment, 1'b0, ts + 5100, 0), DATA_NONE, ACK_RTT));
    segment = frame_builder::data_segment(state, 1'b1, 700);
    one(0, with_intent(segment_item(state, segment, 1'b0, ts + 6000, 0), DATA_STARTED, ACK_NONE));

    // send a burst of ten segments in one flow
    note("burst of ten segments");
    ts = 64'd2_100_000;
    state = frame_builder::new_flow_state(frame_builder::random_flow(gw_n3_addr, gw_n6_mac));
    for (int i = 0; i < 10; i++) begin
      burst[i] = frame_builder::data_segment(state, 1'b1, 1000 + i);
      offer(0, with_intent(segment_item(state, burst[i], 1'b0, ts + 64'(i), 0),
                           (i == 0) ? DATA_STARTED : DATA_NOT_SAMPLED, ACK_NONE));
    end
    drain(400, "burst at N3");
    for (int i = 0; i < 10; i++) begin
      offer(1, with_intent(segment_item(state, burst[i], 1'b1, ts + 64'(200 + i), 0),
                           (i == 0) ? DATA_TRANSIT : DATA_NOT_SAMPLED, ACK_NONE));
    end
    drain(400, "burst at N6");
    segment = frame_builder::ack_segment(state, 1'b0, burst[4].seq + 32'(burst[4].payload));
    one(1, with_intent(segment_item(state, segment, 1'b1, ts + 900, 0), DATA_NONE, ACK_RTT));
    one(0, with_intent(segment_item(state, segment, 1'b0, ts + 950, 0), DATA_NONE, ACK_RTT));
    segment = frame_builder::ack_segment(state, 1'b0, state.client_seq);
    one(1, with_intent(segment_item(state, segment, 1'b1, ts + 990, 0), DATA_NONE, ACK_NONE));

    // retransmit after duplicate acknowledgments
    note("fast retransmission");
    ts = 64'd2_200_000;
    state = frame_builder::new_flow_state(frame_builder::random_flow(gw_n3_addr, gw_n6_mac));
    segment = frame_builder::data_segment(state, 1'b1, 1200);
    burst[0] = segment;
    one(0, with_intent(segment_item(state, segment, 1'b0, ts, 0), DATA_STARTED, ACK_NONE));
    one(1, with_intent(segment_item(state, segment, 1'b1, ts + 50, 0), DATA_TRANSIT, ACK_NONE));
    segment = frame_builder::data_segment(state, 1'b1, 1200);
    one(0, with_intent(segment_item(state, segment, 1'b0, ts + 60, 0), DATA_NOT_SAMPLED, ACK_NONE));
    for (int i = 0; i < 3; i++) begin
      segment = frame_builder::ack_segment(state, 1'b0, burst[0].seq);
      one(1, with_intent(segment_item(state, segment, 1'b1, ts + 64'(100 + i), 0), DATA_NONE, ACK_NONE));
      one(0, with_intent(segment_item(state, segment, 1'b0, ts + 64'(110 + i), 0), DATA_NONE, ACK_NONE));
    end
    one(0, with_intent(segment_item(state, burst[0], 1'b0, ts + 200, 0), DATA_RETRANSMISSION, ACK_NONE));
    one(1, with_intent(segment_item(state, burst[0], 1'b1, ts + 250, 0), DATA_RETRANSMISSION, ACK_NONE));
    segment = frame_builder::ack_segment(state, 1'b0, state.client_seq);
    one(1, with_intent(segment_item(state, segment, 1'b1, ts + 400, 0), DATA_NONE, ACK_RTT));
    one(0, with_intent(segment_item(state, segment, 1'b0, ts + 450, 0), DATA_NONE, ACK_RTT));

    // send same-set records back to back
    note("same-set records back to back");
    ts = 64'd2_300_000;
    slice = 3'(random_source::range(0, SLICES - 1));
    set = 8'(random_source::range(0, 255));
    for (int i = 0; i < 5; i++) begin
      set_flows[i] = frame_builder::new_flow_state(flow_in_set(slice, set));
    end
    for (int round = 0; round < 6; round++) begin
      state = set_flows[0];
      segment = frame_builder::data_segment(state, 1'b1, 300);
      set_flows[0] = state;
      offer(0, segment_item(set_flows[0], segment, 1'b0, ts + 64'(10 * round), 0));
      offer(1, segment_item(set_flows[0], segment, 1'b1, ts + 64'(10 * round), 0));
      segment = frame_builder::ack_segment(set_flows[0], 1'b0, set_flows[0].client_seq);
      offer(0, segment_item(set_flows[0], segment, 1'b0, ts + 64'(10 * round + 5), 0));
      offer(1, segment_item(set_flows[0], segment, 1'b1, ts + 64'(10 * round + 5), 0));
    end
    drain(600, "one flow at both taps");
    for (int i = 1; i < 4; i++) begin
      state = set_flows[i];
      segment = frame_builder::data_segment(state, 1'b0, 100);
      set_flows[i] = state;
      offer(i % 2, segment_item(set_flows[i], segment, 1'(i % 2), ts + 64'(100 + i), 0));
    end
    drain(600, "new flows of one set");
    for (int i = 1; i < 4; i++) begin
      segment = frame_builder::ack_segment(set_flows[i], 1'b1, set_flows[i].server_seq);
      offer(0, segment_item(set_flows[i], segment, 1'b0, ts + 64'(200 + i), 0));
      offer(1, segment_item(set_flows[i], segment, 1'b1, ts + 64'(200 + i), 0));
    end
    drain(600, "acknowledgments of one set");

    // fill one set with five flows
    note("five flows in one set");
    ts = 64'd2_400_000;
    set = set + 8'd1;
    for (int i = 0; i < 5; i++) begin
      set_flows[i] = frame_builder::new_flow_state(flow_in_set(slice, set));
    end
    for (int i = 0; i < 5; i++) begin
      state = set_flows[i];
      segment = frame_builder::data_segment(state, 1'b1, 500);
      set_flows[i] = state;
      one(0, with_intent(segment_item(set_flows[i], segment, 1'b0, ts + 64'(i), 0),
                         (i < 4) ? DATA_STARTED : DATA_SET_FULL, ACK_NONE));
    end
    for (int i = 0; i < 5; i++) begin
      segment = '0;
      segment.from_client = 1'b1;
      segment.seq = set_flows[i].client_seq - 500;
      segment.ack = set_flows[i].server_seq;
      segment.payload = 500;
      segment.data_offset = 4'd5;
      segment.tcp_flags = TCP_ACK;
      one(1, with_intent(segment_item(set_flows[i], segment, 1'b1, ts + 64'(50 + i), 0),
                         (i < 4) ? DATA_TRANSIT : DATA_SET_FULL, ACK_NONE));
    end
    for (int i = 0; i < 4; i++) begin
      segment = frame_builder::ack_segment(set_flows[i], 1'b0, set_flows[i].client_seq);
      one(1, with_intent(segment_item(set_flows[i], segment, 1'b1, ts + 64'(100 + i), 0), DATA_NONE, ACK_RTT));
      one(0, with_intent(segment_item(set_flows[i], segment, 1'b0, ts + 64'(110 + i), 0), DATA_NONE, ACK_RTT));
    end
    state = set_flows[4];
    segment = frame_builder::data_segment(state, 1'b1, 10);
    set_flows[4] = state;
    one(0, with_intent(segment_item(set_flows[4], segment, 1'b0, ts + 200, 0), DATA_STARTED, ACK_NONE));

    // start samples only on entering frames
    note("gateway direction");
    reg_write(REG_GW_N3_ADDR, 32'hC0A8_0101);
    reg_write(REG_GW_N6_MAC_LO, 32'h0000_0077);
    reg_write(REG_GW_N6_MAC_HI, 32'h0000_02AA);
    reg_write(REG_CTRL, CTRL_SCAN_ENABLE | CTRL_DIR_CHECK);
    ts = 64'd2_500_000;
    for (int v6 = 0; v6 < 2; v6++) begin
      state = frame_builder::new_flow_state(frame_builder::random_flow(gw_n3_addr, gw_n6_mac));
      state.flow.outer_v6 = 1'(v6);
      state.flow.gateway_addr = v6 ? {16'hFD00, 16'h0002, 64'h0, gw_n3_addr} : ipv4_mapped(gw_n3_addr);
      state.flow.inner_v6 = 1'b0;
      state.flow.client_addr = ipv4_mapped(32'h0A0A_0000 + 32'(v6));
      state.flow.server_addr = ipv4_mapped(32'h8EFA_B00E);
      state.flow.gtp_layout = 3'd1;
      segment = frame_builder::data_segment(state, 1'b1, 800);
      one(1, with_intent(segment_item(state, segment, 1'b1, ts, 0), DATA_NOT_SAMPLED, ACK_NONE));
      one(0, with_intent(segment_item(state, segment, 1'b0, ts + 10, 0), DATA_STARTED, ACK_NONE));
      one(1, with_intent(segment_item(state, segment, 1'b1, ts + 20, 0), DATA_TRANSIT, ACK_NONE));
      state.flow.client_port += 1;
      segment = frame_builder::data_segment(state, 1'b0, 900);
      one(0, with_intent(segment_item(state, segment, 1'b0, ts + 30, 0), DATA_NOT_SAMPLED, ACK_NONE));
      one(1, with_intent(segment_item(state, segment, 1'b1, ts + 40, 0), DATA_STARTED, ACK_NONE));
      one(0, with_intent(segment_item(state, segment, 1'b0, ts + 50, 0), DATA_TRANSIT, ACK_NONE));
      ts += 1000;
    end
    reg_write(REG_CTRL, CTRL_SCAN_ENABLE);

    // share one slice between the taps at their peak rate
    note("one slice shared by both taps");
    slice = 3'(random_source::range(0, SLICES - 1));
    late_tap_case(0, slice, 64'd2_550_000);
    late_tap_case(1, slice, 64'd2_560_000);
    peak_share_case(slice, 64'd2_570_000);

    // leave stale entries at every first missing milestone, in every slice
    note("loss sides and flags");
    reg_write(REG_TIMEOUT, 32'd50000);
    ts = 64'd2_600_000;
    loss_cases = 0;
    for (int i = 0; i < SLICES; i++) begin
      for (int k = 0; k < 12; k++) begin
        stale_case(3'(i), k, ts);
        ts += 64'd20;
      end

      // retransmitted entries in every way of two empty sets
      for (int round = 0; round < 2; round++) begin
        set = empty_set(3'(i));
        for (int w = 0; w < WAYS; w++) begin
          if ((w + round) % 2 == 0) begin
            retransmitted_once(flow_in_set(3'(i), set), ts);
          end else begin
            retransmitted_often(flow_in_set(3'(i), set), ts);
          end
          ts += 64'd10;
        end
      end
      note($sformatf("%0d stale entries left in slice %0d", 12 + 2 * WAYS, i));
    end

    // step time past TIMEOUT and collect the losses
    state = frame_builder::new_flow_state(frame_builder::random_flow(gw_n3_addr, gw_n6_mac));
    segment = frame_builder::ack_segment(state, 1'b1, 32'h0);
    one(0, segment_item(state, segment, 1'b0, ts + 200_000, 0));
    drain_losses(8000, "loss sides");
    if (loss_sides_checked != loss_cases) begin
      fail($sformatf("%0d of the %0d loss cases reported", loss_sides_checked, loss_cases));
    end
    check_counters("table");
  endtask

  // expect one loss event for the flow
  task automatic expect_loss(input flow_t flow, input tap_item_t entering, input logic side, input logic [7:0] flags);
    record_info_t info;
    logic [23:0] signature;
    info = reference_model::parse_record(flags[1], entering.frame, FRAMING_NORMAL, entering.ts);
    signature = 24'(reference_model::flow_hash(flow) >> 8);
    loss_side_known[signature] = 1'b1;
    loss_side_expected[signature] = side;
    loss_flags_expected[signature] = {info.swapped, flags[6:0]};
    loss_cases++;
  endtask

  // Case k: uplink for k < 6, downlink above; seen at the other tap for k % 6 >= 3; acknowledged nowhere,
  // at the entering tap or at the other tap for k % 3 = 0, 1, 2.
  task automatic stale_case(input logic [2:0] slice, input int k, input logic [63:0] ts);
    flow_state_t state;
    segment_t segment;
    tap_item_t entering;
    logic downlink;
    logic other_seen;
    logic ack_tap;
    logic [7:0] flags;
    logic side;
    downlink = k >= 6;
    other_seen = k % 6 >= 3;
    state = frame_builder::new_flow_state(flow_in_slice(slice));

    // data at the entering tap, then maybe at the other
    segment = frame_builder::data_segment(state, ~downlink, 400);
    entering = with_intent(segment_item(state, segment, downlink, ts, 0), DATA_STARTED, ACK_NONE);
    one(int'(downlink), entering);
    flags = 8'b0000_0001 | {6'b0, downlink, 1'b0} | (downlink ? 8'b0000_1000 : 8'b0000_0100);
    if (other_seen) begin
      one(int'(~downlink), with_intent(segment_item(state, segment, ~downlink, ts + 2, 0), DATA_TRANSIT, ACK_NONE));
      flags |= downlink ? 8'b0000_0100 : 8'b0000_1000;
    end

    // acknowledgment at one tap
    if (k % 3 != 0) begin
      ack_tap = (k % 3 == 1) ? downlink : ~downlink;
      segment = frame_builder::ack_segment(state, downlink, downlink ? state.server_seq : state.client_seq);
      one(int'(ack_tap), with_intent(segment_item(state, segment, ack_tap, ts + 5, 0), DATA_NONE,
                                     (ack_tap == downlink || other_seen) ? ACK_RTT : ACK_UNSEEN));
      flags |= ack_tap ? 8'b0010_0000 : 8'b0001_0000;
    end

    // Path order: uplink is lost on the core side until N6 has seen and acknowledged it, downlink on the
    // radio side until N3 has.
    if (downlink) begin
      side = (flags[2] && flags[4]) ? SIDE_CORE : SIDE_RADIO;
    end else begin
      side = (flags[3] && flags[5]) ? SIDE_RADIO : SIDE_CORE;
    end
    expect_loss(state.flow, entering, side, flags);
  endtask

  // set of a slice with no valid way
  function automatic logic [7:0] empty_set(input logic [2:0] slice);
    logic [7:0] set;
    for (int tries = 0; tries < 1000; tries++) begin
      set = 8'(random_source::range(0, 255));
      if (table_sets[slice][set][0].flags.valid == 1'b0 && table_sets[slice][set][1].flags.valid == 1'b0 &&
          table_sets[slice][set][2].flags.valid == 1'b0 && table_sets[slice][set][3].flags.valid == 1'b0) begin
        return set;
      end
    end
    fail($sformatf("no empty set in slice %0d", slice));
    return set;
  endfunction

  // uplink seen at both taps, retransmitted at N3, never acknowledged
  task automatic retransmitted_once(input flow_t flow, input logic [63:0] ts);
    flow_state_t state;
    segment_t segment;
    tap_item_t entering;
    state = frame_builder::new_flow_state(flow);
    segment = frame_builder::data_segment(state, 1'b1, 600);
    entering = with_intent(segment_item(state, segment, 1'b0, ts, 0), DATA_STARTED, ACK_NONE);
    one(0, entering);
    one(1, with_intent(segment_item(state, segment, 1'b1, ts + 2, 0), DATA_TRANSIT, ACK_NONE));
    one(0, with_intent(segment_item(state, segment, 1'b0, ts + 4, 0), DATA_RETRANSMISSION, ACK_NONE));
    expect_loss(state.flow, entering, SIDE_CORE, 8'b0100_1101);
  endtask

  // downlink retransmitted at both taps several times, acknowledged at N3 only
  task automatic retransmitted_often(input flow_t flow, input logic [63:0] ts);
    flow_state_t state;
    segment_t segment;
    tap_item_t entering;
    state = frame_builder::new_flow_state(flow);
    segment = frame_builder::data_segment(state, 1'b0, 700);
    entering = with_intent(segment_item(state, segment, 1'b1, ts, 0), DATA_STARTED, ACK_NONE);
    one(1, entering);
    one(1, with_intent(segment_item(state, segment, 1'b1, ts + 1, 0), DATA_RETRANSMISSION, ACK_NONE));
    one(0, with_intent(segment_item(state, segment, 1'b0, ts + 2, 0), DATA_TRANSIT, ACK_NONE));
    one(0, with_intent(segment_item(state, segment, 1'b0, ts + 3, 0), DATA_RETRANSMISSION, ACK_NONE));
    one(1, with_intent(segment_item(state, segment, 1'b1, ts + 4, 0), DATA_RETRANSMISSION, ACK_NONE));
    one(1, with_intent(segment_item(state, segment, 1'b1, ts + 5, 0), DATA_RETRANSMISSION, ACK_NONE));
    segment = frame_builder::ack_segment(state, 1'b1, state.server_seq);
    one(0, with_intent(segment_item(state, segment, 1'b0, ts + 8, 0), DATA_NONE, ACK_RTT));
    expect_loss(state.flow, entering, SIDE_CORE, 8'b0101_1111);
  endtask

  // One tap sends a record every two cycles into one slice, and from cycle 300 the other sends three records
  // for that slice. Each of the three must have its event within SHARED_EVENT_LIMIT cycles of the offer while
  // the busy tap goes on sending.
  task automatic late_tap_case(input int busy, input logic [2:0] slice, input logic [63:0] ts);
    flow_state_t busy_flows [8];
    flow_state_t state;
    segment_t segment;
    longint offer_cycle;
    longint events_before;
    longint beats_before;
    longint event_cycles [3];
    int late;
    int got;
    int waited;
    int busy_left;
    late = 1 - busy;
    note($sformatf("%s sends a record every two cycles into slice %0d, %s three records from cycle 300",
                   busy ? "N6" : "N3", slice, late ? "N6" : "N3"));

    // queue the busy tap's stream
    for (int i = 0; i < 8; i++) begin
      busy_flows[i] = frame_builder::new_flow_state(flow_in_slice(slice));
    end
    for (int i = 0; i < SHARED_STREAM; i++) begin
      state = busy_flows[i % 8];
      segment = frame_builder::data_segment(state, busy == 0, 200);
      busy_flows[i % 8] = state;
      offer(busy, segment_item(state, segment, 1'(busy), ts + 64'(i), 0));
    end
    core_cycles(300);

    // offer three records of new flows at the other tap
    events_before = tap_events[late];
    for (int i = 0; i < 3; i++) begin
      state = frame_builder::new_flow_state(flow_in_slice(slice));
      segment = frame_builder::data_segment(state, late == 0, 300);
      offer(late, with_intent(segment_item(state, segment, 1'(late), ts + 64'(1000 + i), 0), DATA_STARTED,
                              ACK_NONE));
    end
    offer_cycle = core_cycle;
    beats_before = beats_accepted[busy];

    // wait for their events
    got = 0;
    waited = 0;
    while (got < 3 && waited < SHARED_WAIT) begin
      core_cycles(1);
      waited++;
      while (got < 3 && tap_events[late] - events_before > longint'(got)) begin
        event_cycles[got] = core_cycle - offer_cycle;
        got++;
      end
    end
    busy_left = tap_queue[busy].size();
    note($sformatf("%s events after %0d, %0d and %0d cycles; %s moved %0d beats meanwhile, %0d records still queued",
                   late ? "N6" : "N3", (got > 0) ? event_cycles[0] : -1, (got > 1) ? event_cycles[1] : -1,
                   (got > 2) ? event_cycles[2] : -1, busy ? "N6" : "N3", beats_accepted[busy] - beats_before,
                   busy_left));

    // judge each record against the bound
    for (int i = 0; i < 3; i++) begin
      if (i >= got) begin
        fail($sformatf("%s record %0d for slice %0d has no event %0d cycles after its offer, while %s sent %0d beats",
                       late ? "N6" : "N3", i, slice, waited, busy ? "N6" : "N3", beats_accepted[busy] - beats_before));
      end else if (event_cycles[i] > SHARED_EVENT_LIMIT) begin
        fail($sformatf("%s record %0d for slice %0d has its event %0d cycles after its offer, over %0d",
                       late ? "N6" : "N3", i, slice, event_cycles[i], SHARED_EVENT_LIMIT));
      end
    end
    if (busy_left == 0) begin
      fail($sformatf("%s stopped sending before the last event of the other tap", busy ? "N6" : "N3"));
    end
    drain(8 * SHARED_STREAM, "one slice shared by both taps");
  endtask

  // Both taps send a record every two cycles into one slice, which takes one record every two cycles. Over a
  // window each tap must have between SHARE_LOW and SHARE_HIGH per 1000 of its beats accepted.
  task automatic peak_share_case(input logic [2:0] slice, input logic [63:0] ts);
    flow_state_t flows [2][8];
    flow_state_t state;
    segment_t segment;
    longint beats_before [2];
    int permille [2];
    note($sformatf("both taps at their peak into slice %0d", slice));
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 8; i++) begin
        flows[t][i] = frame_builder::new_flow_state(flow_in_slice(slice));
      end
    end
    tap_hold = 2'b11;
    for (int i = 0; i < SHARE_RECORDS; i++) begin
      for (int t = 0; t < 2; t++) begin
        state = flows[t][i % 8];
        segment = frame_builder::data_segment(state, t == 0, 100);
        flows[t][i % 8] = state;
        offer(t, segment_item(state, segment, 1'(t), ts + 64'(i), 0));
      end
    end
    core_cycles(1);
    tap_hold = 2'b00;

    // measure after the queues have filled
    core_cycles(100);
    beats_before[0] = beats_accepted[0];
    beats_before[1] = beats_accepted[1];
    core_cycles(SHARE_WINDOW);
    for (int t = 0; t < 2; t++) begin
      permille[t] = int'((beats_accepted[t] - beats_before[t]) * 1000 / SHARE_WINDOW);
    end
    note($sformatf("over %0d cycles N3 had %0d and N6 %0d per 1000 of their beats accepted", SHARE_WINDOW,
                   permille[0], permille[1]));
    for (int t = 0; t < 2; t++) begin
      if (tap_queue[t].size() == 0) begin
        fail($sformatf("%s ran out of records inside the window", t ? "N6" : "N3"));
      end
      if (permille[t] < SHARE_LOW || permille[t] > SHARE_HIGH) begin
        fail($sformatf("%s had %0d per 1000 of its beats accepted with both taps at peak into slice %0d, expected %0d to %0d",
                       t ? "N6" : "N3", permille[t], slice, SHARE_LOW, SHARE_HIGH));
      end
    end
    drain(8 * SHARE_RECORDS, "both taps at peak into one slice");
  endtask

  // offer one record and wait for its event
  task automatic one(input int t, input tap_item_t item);
    offer(t, item);
    drain(400, "table case");
  endtask

  task automatic run_backpressure();
    int segments;
    note("stale sets and traffic with event backpressure");
    reg_write(REG_TIMEOUT, 32'd20000);
    fill_table(800, 64'd1_000_000);
    drain(20000, "fill");
    traffic_time = 64'd1_200_000;
    new_pool(200);
    ready_mode = READY_STRETCHES;
    segments = 1500;
    for (int i = 0; i < segments; i++) begin
      traffic_segment(0);
      while (tap_queue[0].size() > 32 || tap_queue[1].size() > 32) begin
        core_cycles(4);
      end
    end
    release_delayed(1'b1);
    drain(80000, "backpressure");
    note($sformatf("%0d loss events while events were held", loss_events_received));
    ready_mode = READY_RANDOM;
    drain_losses(40000, "stale entries");
    ready_mode = READY_HIGH;
    if (loss_events_received < 400) begin
      fail($sformatf("only %0d loss events from 800 stale entries", loss_events_received));
    end
    check_counters("backpressure");
  endtask

  // TIMEOUT write with a reset at an offset
  int          sweep_posted = 0;
  int          sweep_served = 0;
  int          sweep_offset;
  real         sweep_fraction;
  bit          sweep_core_side;
  logic [31:0] sweep_value;
  logic [1:0]  sweep_response;
  bit          sweep_aborted;

  initial begin : sweep_fork
    forever begin
      wait (sweep_posted != sweep_served);
      fork
        axil_write(REG_TIMEOUT, sweep_value, 4'hF, sweep_response, sweep_aborted);
        reset_at_offset();
      join
      sweep_served++;
    end
  end

  task automatic reset_at_offset();
    ctl_cycles(sweep_offset);
    #(2.0 * period_a * sweep_fraction);
    if (sweep_core_side) begin
      core_reset_assert();
      #(core_reset_ns());
      core_reset_release();
    end else begin
      ctl_reset_assert();
      #(ctl_reset_ns());
      ctl_reset_release();
    end
  endtask

  // register write and read that may meet a reset
  task automatic swept_access(input int offset, input real fraction, input bit core_side_reset, input logic [31:0] value);
    logic [1:0] response;
    bit aborted;
    logic [31:0] data;
    logic [29:0] timeout_before;
    timeout_before = timeout;
    sweep_offset = offset;
    sweep_fraction = fraction;
    sweep_core_side = core_side_reset;
    sweep_value = value;
    sweep_posted++;
    wait (sweep_served == sweep_posted);
    response = sweep_response;
    aborted = sweep_aborted;

    // read in the first cycle after the reset ends
    reg_read(REG_TIMEOUT, data);
    if (core_side_reset && data !== {2'b0, TIMEOUT_RESET} && data !== value) begin
      fail($sformatf("TIMEOUT 0x%08h after a core reset at offset %0d", data, offset));
    end
    if (!core_side_reset && data !== {2'b0, timeout_before} && data !== value) begin
      fail($sformatf("TIMEOUT 0x%08h after a ctl reset at offset %0d, neither old nor new", data, offset));
    end
    if (!aborted && response === RESP_OKAY && !core_side_reset && data !== value) begin
      fail($sformatf("write answered OKAY before ctl reset at offset %0d but TIMEOUT is 0x%08h", offset, data));
    end
    timeout = data[29:0];
  endtask

  // TIMEOUT write with a ctl reset a given number of ctl_clk edges after the write is taken
  int          counted_posted = 0;
  int          counted_served = 0;
  int          counted_edges;
  real         counted_fraction;
  logic [31:0] counted_value;
  logic [1:0]  counted_response;
  bit          counted_aborted;
  int          counted_landed;

  initial begin : counted_fork
    forever begin
      wait (counted_posted != counted_served);
      fork
        axil_write(REG_TIMEOUT, counted_value, 4'hF, counted_response, counted_aborted);
        reset_after_write_taken();
      join
      counted_served++;
    end
  end

  // count from the edge that takes the later of address and data
  task automatic reset_after_write_taken();
    bit address_taken;
    bit data_taken;
    address_taken = 1'b0;
    data_taken = 1'b0;
    while (!(address_taken && data_taken)) begin
      ctl_clock_edge();
      address_taken |= axil_awvalid && axil_awready === 1'b1;
      data_taken |= axil_wvalid && axil_wready === 1'b1;
    end
    ctl_cycles(counted_edges);
    #(2.0 * period_a * counted_fraction);
    ctl_reset_assert();
    #(ctl_reset_ns());
    ctl_reset_release();
  endtask

  // The bridge raises its core request on the third ctl_clk edge after the one that takes the write, and a
  // request held for a whole ctl_clk cycle meets a clk_b edge. The pin falls after the given edge and the
  // reset acts on the next, so from WRITE_REQUEST_EDGE on the core has taken the write.
  task automatic counted_access(input int edges, input real fraction);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] data;
    previous = {2'b0, timeout};
    value = {2'b0, ~timeout};
    counted_edges = edges;
    counted_fraction = fraction;
    counted_value = value;
    counted_posted++;
    wait (counted_served == counted_posted);

    // read in the first cycle after the reset ends
    reg_read(REG_TIMEOUT, data);
    expected = (edges >= WRITE_REQUEST_EDGE) ? value : previous;
    if (data !== expected) begin
      fail($sformatf("TIMEOUT 0x%08h after a ctl reset that fell %0d edges after the write was taken, expected the %s value 0x%08h (old 0x%08h, new 0x%08h)",
                     data, edges, (edges >= WRITE_REQUEST_EDGE) ? "new" : "old", expected, previous, value));
    end
    counted_landed += int'(data === value);
    timeout = data[29:0];
  endtask

  // register read while the records drain
  int          draining_posted = 0;
  int          draining_served = 0;
  logic [11:0] draining_address;
  logic [31:0] draining_expected;
  string       draining_read_label;
  int          draining_limit;
  string       draining_label;

  initial begin : draining_fork
    forever begin
      wait (draining_posted != draining_served);
      fork
        reg_expect(draining_address, draining_expected, draining_read_label);
        drain(draining_limit, draining_label);
      join
      draining_served++;
    end
  end

  task automatic expect_while_draining(input logic [11:0] address, input logic [31:0] expected, input string what,
                                       input int limit, input string drain_what);
    draining_address = address;
    draining_expected = expected;
    draining_read_label = what;
    draining_limit = limit;
    draining_label = drain_what;
    draining_posted++;
    wait (draining_served == draining_posted);
  endtask

  // Rejected records at both taps. The model gives each the slice that its tap's pointer names, so their
  // events check that the pointers go round from slice 0.
  task automatic rejected_records();
    frame_spec_t spec;
    tap_item_t item;
    spec = frame_builder::base_spec();
    spec.ethertype = 16'h0806;
    for (int i = 0; i < 2 * SLICES + 1; i++) begin
      item = make_item(spec, traffic_time + 64'(i), random_source::range(0, 2));
      item.framing = (i % 3 == 2) ? FRAMING_SHORT : FRAMING_NORMAL;
      item.intent = INTENT_STATUS;
      item.intent_status = (i % 3 == 2) ? STATUS_FRAMING : STATUS_NOT_IP;
      offer(0, item);
      if (i <= SLICES) begin
        offer(1, item);
      end
    end
    traffic_time += 64'd100;
    drain(2000, "rejected records");
  endtask

  task automatic run_reset_core();
    flow_state_t state;
    segment_t segment;
    logic [31:0] data;
    real fraction;

    // reset the core alone in mid-traffic
    note("core reset in mid-traffic");
    reg_write(REG_TIMEOUT, 32'd123456);
    new_pool(64);
    for (int i = 0; i < 300; i++) begin
      traffic_segment(random_source::range(0, 1));
    end
    release_delayed(1'b1);
    core_cycles(random_source::range(100, 200));
    #(period_a * 0.37);
    core_reset_assert();
    #(core_reset_ns() + period_a * random_source::range(0, 20));
    core_reset_release();
    expect_while_draining(REG_TIMEOUT, {2'b0, TIMEOUT_RESET}, "TIMEOUT read in the first cycle after core reset",
                          20000, "after mid-traffic core reset");
    reg_expect(REG_CTRL, CTRL_SCAN_ENABLE, "CTRL after core reset");
    check_counters("after core reset");

    // reset the core at each cycle of a record
    note("core reset at each cycle of a record");
    state = frame_builder::new_flow_state(frame_builder::random_flow(gw_n3_addr, gw_n6_mac));
    for (int offset = 0; offset < 16; offset++) begin
      fraction = 0.15 + 0.7 * (offset % 4) / 3.0;
      segment = frame_builder::data_segment(state, 1'b1, 100);
      offer(0, segment_item(state, segment, 1'b0, traffic_time, 0));
      offer(1, segment_item(state, segment, 1'b1, traffic_time + 1, 0));
      wait (beats_accepted[0] > 0 && tap_active[0] && tap_beat[0]);
      core_cycles(offset);
      #(core_period() * fraction);
      core_reset_assert();
      segment = frame_builder::data_segment(state, 1'b1, 200);
      offer(0, segment_item(state, segment, 1'b0, traffic_time + 2, 0));
      offer(1, segment_item(state, segment, 1'b1, traffic_time + 3, 0));
      traffic_time += 10;
      #(core_reset_ns());
      core_reset_release();
      expect_while_draining(REG_CTRL, CTRL_SCAN_ENABLE, "CTRL read in the first cycle after core reset", 2000,
                            $sformatf("record after core reset at offset %0d", offset));
      if (count_records[0] == 0) begin
        fail($sformatf("no record accepted after core reset at offset %0d", offset));
      end
    end

    // reset the core at each cycle of a register write
    note("core reset at each cycle of a register write");
    for (int offset = 0; offset < 14; offset++) begin
      swept_access(offset, 0.1 + 0.8 * (offset % 5) / 4.0, 1'b1, 32'd1000 + 32'(offset));
      wait_ready("register sweep");
    end

    // spread rejected records from slice 0 after a core reset
    note("rejected records after core reset");
    #(period_a * 0.37);
    core_reset_assert();
    #(core_reset_ns());
    core_reset_release();
    wait_ready("rejected records");
    rejected_records();
    note($sformatf("%0d rejected records spread over the slices", count_parse_errors));
    reg_read_timeout();
    check_counters("reset_core");
  endtask

  // ctl resets under traffic
  int ctl_resets_posted = 0;
  int ctl_resets_served = 0;
  bit ctl_resets_done = 1'b0;

  initial begin : ctl_resets_fork
    forever begin
      wait (ctl_resets_posted != ctl_resets_served);
      ctl_resets_done = 1'b0;
      fork
        traffic_until_resets_done();
        ctl_reset_sequence();
      join
      ctl_resets_served++;
    end
  end

  // send traffic until every reset is done
  task automatic traffic_until_resets_done();
    while (!ctl_resets_done) begin
      traffic_segment(random_source::range(0, 2));
      while (tap_queue[0].size() > 12 || tap_queue[1].size() > 12) begin
        core_cycles(4);
      end
    end
    release_delayed(1'b1);
  endtask

  // reset the ctl domain alone, then at each cycle of a register write
  task automatic ctl_reset_sequence();
    longint closed_before;
    core_cycles(150);
    for (int k = 0; k < 3; k++) begin
      note($sformatf("ctl reset %0d alone in mid-traffic", k));
      closed_before = records_closed[0] + records_closed[1];
      #(period_a * (0.2 + 0.5 * k));
      ctl_reset_assert();
      #(ctl_reset_ns());
      ctl_reset_release();
      reg_expect(REG_CLK_SEL, 32'h1, "CLK_SEL read in the first cycle after ctl reset");
      reg_expect(REG_CLK_STATUS, 32'h2, "CLK_STATUS after ctl reset");
      core_cycles(120);
      if (records_closed[0] + records_closed[1] <= closed_before) begin
        fail("no records accepted across a ctl reset");
      end
    end
    note("ctl reset at each cycle of a register write");
    for (int offset = 0; offset < 12; offset++) begin
      swept_access(offset, 0.1 + 0.8 * (offset % 4) / 3.0, 1'b0, 32'd900000 + 32'(offset));
    end
    note("ctl reset at each ctl_clk edge of a core write, counted from the edge that takes it");
    reg_write(REG_TIMEOUT, 32'h2AAA_AAAA);
    counted_landed = 0;
    for (int edges = 0; edges < 16; edges++) begin
      for (int part = 0; part < 3; part++) begin
        counted_access(edges, 0.15 + 0.35 * part);
      end
    end
    note($sformatf("%0d of %0d core writes cut by a ctl reset landed", counted_landed, 16 * 3));
    ctl_resets_done = 1'b1;
  endtask

  task automatic run_reset_ctl();
    note("ctl reset alone in mode B with traffic");
    switch_clock(1'b1);
    port_timing_check = 1'b1;
    new_pool(64);
    ctl_resets_posted++;
    wait (ctl_resets_served == ctl_resets_posted);
    drain(20000, "ctl resets");
    note("events continued through every ctl reset");
    port_timing_check = 1'b0;
    switch_clock(1'b0);
    reg_read_timeout();
    check_counters("reset_ctl");
  endtask

  // ID read while the taps come ready
  int first_read_posted = 0;
  int first_read_served = 0;

  initial begin : first_read_fork
    forever begin
      wait (first_read_posted != first_read_served);
      fork
        reg_expect(REG_ID, ID_VALUE, "ID read in the first cycle after both resets");
        wait_ready("both resets");
      join
      first_read_served++;
    end
  end

  // both resets together at their minimum length, beats offered throughout
  task automatic both_resets(input bit at_start);
    flow_state_t state;
    if (!at_start) begin
      #(core_period() * (0.1 + 0.8 * random_source::range(0, 99) / 99.0));
    end
    ctl_rst_n = 1'b0;
    core_reset_assert();
    core_source = 1'b0;
    for (int t = 0; t < 2; t++) begin
      state = frame_builder::new_flow_state(frame_builder::random_flow(gw_n3_addr, gw_n6_mac));
      offer(t, with_intent(segment_item(state, frame_builder::ack_segment(state, 1'(t), 32'h0), 1'(t), traffic_time, 0),
                           DATA_NONE, ACK_NONE));
    end
    #(core_reset_ns());

    // release with a beat and a register read waiting
    core_reset_release();
    ctl_reset_release();
    judging = 1'b1;
    first_read_posted++;
    wait (first_read_served == first_read_posted);
  endtask

  // GW_N3_ADDR write with both resets a few cycles in
  int          late_resets_posted = 0;
  int          late_resets_served = 0;
  logic [1:0]  late_resets_response;
  bit          late_resets_aborted;

  initial begin : late_resets_fork
    forever begin
      wait (late_resets_posted != late_resets_served);
      fork
        axil_write(REG_GW_N3_ADDR, 32'hFFFF_FFFF, 4'hF, late_resets_response, late_resets_aborted);
        late_both_resets();
      join
      late_resets_served++;
    end
  end

  task automatic late_both_resets();
    ctl_cycles(random_source::range(0, 6));
    both_resets(1'b0);
  endtask

  task automatic run_reset_both();
    flow_state_t state;
    segment_t segment;
    int bucket [SLICES][SETS];
    int flows;
    logic [31:0] crc;
    flow_t flow;

    note("both resets from the start state, at their minimum length");
    both_resets(1'b1);
    reg_expect(REG_CLK_SEL, 32'h0, "CLK_SEL");
    reg_expect(REG_CTRL, CTRL_SCAN_ENABLE, "CTRL");
    reg_expect(REG_TIMEOUT, {2'b0, TIMEOUT_RESET}, "TIMEOUT");
    reg_expect(REG_STATUS, 32'h2, "STATUS");

    // start four flows in every set of every slice, then one more in some
    note("table clear: four flows in every set");
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < SETS; i++) begin
        bucket[s][i] = 0;
      end
    end
    flows = 0;
    while (flows < SLICES * SETS * WAYS) begin
      flow = frame_builder::random_flow(gw_n3_addr, gw_n6_mac);
      crc = reference_model::flow_hash(flow);
      if (bucket[reference_model::slice_of(crc)][crc[7:0]] < WAYS) begin
        bucket[reference_model::slice_of(crc)][crc[7:0]]++;
        state = frame_builder::new_flow_state(flow);
        segment = frame_builder::data_segment(state, flows % 2 == 0, 64);
        offer(flows % 2, with_intent(segment_item(state, segment, 1'(flows % 2), traffic_time, 0),
                                     DATA_STARTED, ACK_NONE));
        flows++;
        traffic_time += 1;
      end
      if (tap_queue[0].size() > 64) begin
        core_cycles(32);
      end
    end
    drain(20000, "table clear");
    for (int i = 0; i < 32; i++) begin
      state = frame_builder::new_flow_state(frame_builder::random_flow(gw_n3_addr, gw_n6_mac));
      segment = frame_builder::data_segment(state, 1'b1, 64);
      offer(0, with_intent(segment_item(state, segment, 1'b0, traffic_time, 0), DATA_SET_FULL, ACK_NONE));
    end
    drain(2000, "full sets");
    check_counters("table clear");

    // reset both again in mid-traffic with a register write in flight
    note("both resets in mid-traffic");
    new_pool(32);
    for (int i = 0; i < 200; i++) begin
      traffic_segment(0);
    end
    release_delayed(1'b1);
    core_cycles(random_source::range(50, 300));
    late_resets_posted++;
    wait (late_resets_served == late_resets_posted);
    reg_expect(REG_GW_N3_ADDR, 32'h0, "GW_N3_ADDR after both resets");
    drain(2000, "records offered during both resets");
    check_counters("after both resets");
    for (int i = 0; i < 200; i++) begin
      traffic_segment(random_source::range(0, 1));
    end
    release_delayed(1'b1);
    drain(20000, "after both resets");
    check_counters("reset_both");
  endtask

  // Scan capture with scan_en low: both test muxes pass scan_clk, the functional clocks stay stopped, and the
  // control registers and the core must work as they do on their own clocks.
  task automatic run_scan();
    logic [31:0] pattern;

    // control domain alone
    note("register port on scan_clk");
    reg_expect(REG_ID, ID_VALUE, "ID in scan mode");
    reg_expect(REG_CLK_SEL, 32'h0, "CLK_SEL in scan mode");

    // core registers through the bridge
    note("core registers on scan_clk");
    for (int i = 0; i < 3; i++) begin
      pattern = random_source::word();
      reg_write(REG_GW_N6_MAC_LO, pattern);
      reg_expect(REG_GW_N6_MAC_LO, pattern, "GW_N6_MAC_LO in scan mode");
    end
    reg_write(REG_GW_N6_MAC_LO, 32'h0);
    reg_expect(REG_TIMEOUT, {2'b0, TIMEOUT_RESET}, "TIMEOUT in scan mode");

    // records at both taps
    note("records on scan_clk");
    new_pool(16);
    for (int i = 0; i < 120; i++) begin
      traffic_segment(random_source::range(0, 1));
    end
    release_delayed(1'b1);
    drain(4000, "scan mode records");
    check_counters("scan");
  endtask

  // watchdog
  initial begin : watchdog
    #(400_000.0);
    fail("watchdog: the run did not finish in 400 us");
    $display("BENCH FAIL");
    $finish;
  end

  // main sequence
  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = read_seed();
    period_a = read_period();
    random_source::seed(32'(seed));
    note($sformatf("seed %0d, clk_a period %0.6f ns", seed, period_a));

    // check the model's CRC
    if (reference_model::crc32_text("123456789") != 32'hCBF4_3926) begin
      fail("CRC-32 check value");
    end

    // drive idle inputs, with scan_mode set before the first clock edge
    scan_mode = test_name == "scan";
    scan_en = 1'b0;
    scan_in = 16'h0;
    evt_tready = 1'b1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    axil_awaddr = 12'h0;
    axil_araddr = 12'h0;
    axil_wdata = 32'h0;
    axil_wstrb = 4'h0;
    tap_data[0] = '0;
    tap_data[1] = '0;
    tap_count[0] = 0;
    tap_count[1] = 0;
    beats_accepted[0] = 0;
    beats_accepted[1] = 0;
    records_closed[0] = 0;
    records_closed[1] = 0;
    tap_events[0] = 0;
    tap_events[1] = 0;
    tap_wait[0] = 0;
    tap_wait[1] = 0;
    for (int i = 0; i < 8; i++) begin
      outcome_counts[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      ack_counts[i] = 0;
    end
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < RING; i++) begin
        expected_state[t][i] = 2'd0;
      end
    end
    reference_model::reset_core();
    count_scan_explained = 0;
    inputs_driven = 1'b1;

    // reset and select the run
    if (test_name != "reset_both") begin
      power_on_reset();
    end
    for (int i = 0; i < RUN_COUNT; i++) begin
      if (test_name == RUN_NAMES[i]) begin
        run_selected = i;
      end
    end
    if (run_selected < 0) begin
      fail($sformatf("unknown test %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // one process per run
  initial begin : workload_run
    wait (run_selected == 0);
    run_workload();
    finish_run();
  end

  initial begin : latency_run
    wait (run_selected == 1);
    run_latency();
    finish_run();
  end

  initial begin : switch_run
    wait (run_selected == 2);
    run_switch();
    finish_run();
  end

  initial begin : registers_run
    wait (run_selected == 3);
    run_registers();
    finish_run();
  end

  initial begin : parser_run
    wait (run_selected == 4);
    run_parser();
    finish_run();
  end

  initial begin : table_run
    wait (run_selected == 5);
    run_table();
    finish_run();
  end

  initial begin : backpressure_run
    wait (run_selected == 6);
    run_backpressure();
    finish_run();
  end

  initial begin : reset_core_run
    wait (run_selected == 7);
    run_reset_core();
    finish_run();
  end

  initial begin : reset_ctl_run
    wait (run_selected == 8);
    run_reset_ctl();
    finish_run();
  end

  initial begin : reset_both_run
    wait (run_selected == 9);
    run_reset_both();
    finish_run();
  end

  initial begin : scan_run
    wait (run_selected == 10);
    run_scan();
    finish_run();
  end

endmodule
