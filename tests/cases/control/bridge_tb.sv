// Register port and reset testbench

`timescale 1ns/100fs

module bridge_tb;

  localparam realtime HALF_A = 0.3703705ns;
  localparam realtime HALF_B = 0.7142855ns;
  localparam realtime SETTLE = 0.1ns;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic ctl_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [11:0] axil_awaddr = 12'd0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = 32'd0;
  logic [3:0]  axil_wstrb = 4'd0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [11:0] axil_araddr = 12'd0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  logic        core_clk;
  logic        ctl_clock;
  logic        running_a;
  logic        running_b;
  logic        clock_select;
  logic        core_reset_n;
  logic        ctl_reset_n;
  logic        select_reset_n;
  logic        rst;

  logic        reg_access;
  logic        reg_write;
  logic [11:2] reg_address;
  logic [31:0] reg_write_data;
  logic [3:0]  reg_write_strobe;
  logic [31:0] reg_read_data;
  logic        reg_error;

  logic        scan_enable;
  logic        quiesce;
  logic        dir_check;
  logic [29:0] timeout;
  logic [23:0] time_step;
  logic [31:0] gw_n3_addr;
  logic [47:0] gw_n6_mac;
  logic [1:0]  delivered = 2'b00;

  int          errors;
  int          checks;
  logic [31:0] model_n3_records;
  logic [31:0] expected_read;
  logic        expected_valid;
  logic        counting;
  event        start_core_pulse;
  logic        pulse_after_access;
  realtime     released;

  // clocks
  initial begin
    for (longint k = 1; ; k++) begin
      #(k * HALF_A - $realtime);
      clk_a = !clk_a;
    end
  end

  initial begin
    #0.2111ns;
    for (longint k = 1; ; k++) begin
      #(0.2111ns + k * HALF_B - $realtime);
      clk_b = !clk_b;
    end
  end

  always @(posedge clk_a) begin
    ctl_clk <= !ctl_clk;
  end

  always #2ns scan_clk = !scan_clk;

  // control blocks wired as in the top level
  spa_clock_mux u_clock_mux (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .ctl_clk      (ctl_clk),
    .scan_clk     (scan_clk),
    .scan_mode    (1'b0),
    .clock_select (clock_select),
    .core_clk     (core_clk),
    .ctl_clock    (ctl_clock),
    .running_a    (running_a),
    .running_b    (running_b)
  );

  spa_reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .async_reset_n (core_rst_n),
    .sync_reset_n  (core_reset_n)
  );

  spa_reset_sync u_ctl_reset_sync (
    .clk           (ctl_clock),
    .async_reset_n (ctl_rst_n),
    .sync_reset_n  (ctl_reset_n)
  );

  spa_reset_sync u_select_reset_sync (
    .clk           (ctl_clock),
    .async_reset_n (core_rst_n || ctl_rst_n),
    .sync_reset_n  (select_reset_n)
  );

  assign rst = !core_reset_n;

  spa_axil_bridge u_bridge (
    .ctl_clk          (ctl_clock),
    .ctl_reset        (!ctl_reset_n),
    .ctl_reset_pin_n  (ctl_rst_n),
    .select_reset     (!select_reset_n),
    .running_a        (running_a),
    .running_b        (running_b),
    .clock_select     (clock_select),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .clk              (core_clk),
    .rst              (rst),
    .core_reset_n     (core_reset_n),
    .reg_access       (reg_access),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_write_strobe (reg_write_strobe),
    .reg_read_data    (reg_read_data),
    .reg_error        (reg_error)
  );

  spa_regs #(.SLICES(4)) u_regs (
    .clk             (core_clk),
    .rst             (rst),
    .access          (reg_access),
    .write           (reg_write),
    .address         (reg_address),
    .write_data      (reg_write_data),
    .write_strobe    (reg_write_strobe),
    .read_data       (reg_read_data),
    .error           (reg_error),
    .scan_enable     (scan_enable),
    .quiesce         (quiesce),
    .dir_check       (dir_check),
    .timeout         (timeout),
    .time_step       (time_step),
    .gw_n3_addr      (gw_n3_addr),
    .gw_n6_mac       (gw_n6_mac),
    .block_busy      (1'b0),
    .scan_active     (1'b0),
    .clear_done      (1'b1),
    .delivered       (delivered),
    .delivered_error (2'b00),
    .sent_record     (1'b0),
    .sent_loss       (1'b0),
    .set_full        (4'b0000)
  );

  // count N3 records beside the design and note the value each read serves
  always @(posedge core_clk) begin
    if (rst) begin
      model_n3_records = 32'd0;
    end else begin
      if (reg_access && !reg_write && reg_address == 10'h010) begin
        expected_read = model_n3_records;
        expected_valid = 1'b1;
      end
      if (reg_access && reg_write && reg_address == 10'h010) begin
        for (int i = 0; i < 4; i++) begin
          if (reg_write_strobe[i]) begin
            model_n3_records[8*i +: 8] = reg_write_data[8*i +: 8];
          end
        end
      end
      model_n3_records = model_n3_records + {31'd0, delivered[0]};
    end
  end

  // offer records on random core cycles
  always @(posedge core_clk) begin
    #SETTLE;
    delivered[0] = counting && ($urandom_range(0, 2) != 0);
  end

  // pulse the core reset, at once or when the next access is served
  always begin
    @(start_core_pulse);
    if (pulse_after_access) begin
      @(posedge reg_access);
      #0.05ns;
    end
    core_rst_n = 1'b0;
    repeat (40) @(posedge core_clk);
    #0.3ns;
    core_rst_n = 1'b1;
    released = $realtime;
  end

  // check the access holds while the core serves it
  always @(reg_write or reg_address or reg_write_data or reg_write_strobe) begin
    if (u_bridge.request_seen === 1'b1 && u_bridge.acknowledge === 1'b0) begin
      $display("FAIL access changed at %.3f ns while the core serves it: write %b address 0x%03x data 0x%08x strobe %b",
               $realtime, reg_write, {reg_address, 2'b00}, reg_write_data, reg_write_strobe);
      errors++;
    end
  end

  // report one comparison
  task automatic expect_value(input string name, input logic [31:0] actual, input logic [31:0] expected);
    checks++;
    if (actual !== expected) begin
      $display("FAIL %s: got 0x%08x, expected 0x%08x", name, actual, expected);
      errors++;
    end
  endtask

  task automatic control_cycles(input int count);
    repeat (count) @(posedge ctl_clk);
    #SETTLE;
  endtask

  // write, with the address and data phases in the given order
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    int delay;
    logic aw_done;
    logic w_done;
    logic aw_fire;
    logic w_fire;
    #SETTLE;
    aw_done = 1'b0;
    w_done = 1'b0;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = strobe;
    for (int waited = 0; !aw_done || !w_done; waited++) begin
      axil_awvalid = !aw_done && !(order == 2 && waited < 3);
      axil_wvalid = !w_done && !(order == 1 && waited < 3);
      @(negedge ctl_clk);
      aw_fire = axil_awvalid && axil_awready;
      w_fire = axil_wvalid && axil_wready;
      @(posedge ctl_clk);
      #SETTLE;
      aw_done = aw_done || aw_fire;
      w_done = w_done || w_fire;
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;

    // hold off the response, it must stay up
    delay = $urandom_range(0, 3);
    while (!axil_bvalid) @(negedge ctl_clk);
    repeat (delay) begin
      @(negedge ctl_clk);
      if (!axil_bvalid) begin
        $display("FAIL bvalid dropped before bready");
        errors++;
      end
    end
    #SETTLE;
    axil_bready = 1'b1;
    @(negedge ctl_clk);
    response = axil_bresp;
    @(posedge ctl_clk);
    #SETTLE;
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int delay;
    #SETTLE;
    axil_arvalid = 1'b1;
    axil_araddr = address;
    @(negedge ctl_clk);
    while (!axil_arready) @(negedge ctl_clk);
    @(posedge ctl_clk);
    #SETTLE;
    axil_arvalid = 1'b0;

    delay = $urandom_range(0, 3);
    while (!axil_rvalid) @(negedge ctl_clk);
    data = axil_rdata;
    repeat (delay) begin
      @(negedge ctl_clk);
      if (!axil_rvalid || axil_rdata !== data) begin
        $display("FAIL read response changed before rready");
        errors++;
      end
    end
    #SETTLE;
    axil_rready = 1'b1;
    @(negedge ctl_clk);
    response = axil_rresp;
    @(posedge ctl_clk);
    #SETTLE;
    axil_rready = 1'b0;
  endtask

  task automatic check_read(input string name, input logic [11:0] address, input logic [31:0] expected,
                            input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    expect_value({name, " data"}, data, expected);
    expect_value({name, " response"}, {30'd0, response}, {30'd0, expected_response});
  endtask

  task automatic check_write(input string name, input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input int order, input logic [1:0] expected_response);
    logic [1:0] response;
    axi_write(address, data, strobe, order, response);
    expect_value({name, " response"}, {30'd0, response}, {30'd0, expected_response});
  endtask

  // every register against its reset value and a write pattern
  task automatic register_pass(input string mode);
    logic [31:0] data;
    logic [1:0] response;
    int first_errors;
    first_errors = errors;

    check_read("ID", 12'h000, 32'h5350_4131, OKAY);
    check_read("CTRL reset", 12'h010, 32'h0000_0001, OKAY);
    check_read("TIMEOUT reset", 12'h018, 32'd500_000_000, OKAY);
    check_read("TIME_STEP reset", 12'h01C, 32'd48545, OKAY);
    check_read("STATUS", 12'h014, 32'h0000_0002, OKAY);

    // write in each phase order
    check_write("GW_N3_ADDR", 12'h020, 32'hC0A8_0101, 4'hF, 0, OKAY);
    check_write("GW_N6_MAC_LO", 12'h024, 32'h3344_5566, 4'hF, 1, OKAY);
    check_write("GW_N6_MAC_HI", 12'h028, 32'hFFFF_1122, 4'hF, 2, OKAY);
    check_read("GW_N3_ADDR", 12'h020, 32'hC0A8_0101, OKAY);
    check_read("GW_N6_MAC_LO", 12'h024, 32'h3344_5566, OKAY);
    check_read("GW_N6_MAC_HI", 12'h028, 32'h0000_1122, OKAY);
    expect_value("gw_n6_mac high", {16'd0, gw_n6_mac[47:32]}, 32'h0000_1122);
    expect_value("gw_n6_mac low", gw_n6_mac[31:0], 32'h3344_5566);

    // honour the byte strobes
    check_write("GW_N3_ADDR byte 1", 12'h020, 32'h0000_AA00, 4'b0010, 0, OKAY);
    check_read("GW_N3_ADDR strobed", 12'h020, 32'hC0A8_AA01, OKAY);
    check_write("TIMEOUT", 12'h018, 32'hFFFF_FFFF, 4'b1000, 1, OKAY);
    check_read("TIMEOUT strobed", 12'h018, 32'h3FCD_6500, OKAY);
    check_write("TIMEOUT back", 12'h018, 32'd500_000_000, 4'hF, 0, OKAY);
    check_write("CTRL", 12'h010, 32'h0000_0006, 4'h1, 0, OKAY);
    expect_value("ctrl fields", {29'd0, dir_check, quiesce, scan_enable}, 32'h6);
    check_write("CTRL back", 12'h010, 32'h0000_0001, 4'h1, 2, OKAY);

    // read-only and unmapped addresses
    check_write("STATUS write", 12'h014, 32'hFFFF_FFFF, 4'hF, 0, OKAY);
    check_read("STATUS kept", 12'h014, 32'h0000_0002, OKAY);
    check_write("ID write", 12'h000, 32'h0, 4'hF, 0, OKAY);
    check_read("ID kept", 12'h000, 32'h5350_4131, OKAY);
    check_read("unmapped 0x00C", 12'h00C, 32'd0, SLVERR);
    check_read("unmapped 0x030", 12'h030, 32'd0, SLVERR);
    check_read("unmapped 0xFFC", 12'hFFC, 32'd0, SLVERR);
    check_write("unmapped write", 12'h02C, 32'h1234, 4'hF, 1, SLVERR);

    // a counter write adds the increments of its own cycle
    counting = 1'b1;
    check_write("N3_RECORDS", 12'h040, 32'h1000_0000, 4'hF, 0, OKAY);
    for (int i = 0; i < 4; i++) begin
      expected_valid = 1'b0;
      axi_read(12'h040, data, response);
      expect_value("N3_RECORDS served value", data, expected_read);
      if (!expected_valid || data[31:28] != 4'h1) begin
        $display("FAIL N3_RECORDS 0x%08x lost its written value", data);
        errors++;
      end
    end
    check_write("N3_RECORDS byte 3", 12'h040, 32'h2200_0000, 4'b1000, 2, OKAY);
    expected_valid = 1'b0;
    axi_read(12'h040, data, response);
    expect_value("N3_RECORDS strobed", data, expected_read);
    counting = 1'b0;

    if (errors == first_errors) begin
      $display("PASS registers in mode %s", mode);
    end else begin
      $display("FAIL registers in mode %s", mode);
    end
  endtask

  // switch the core clock through the register port
  task automatic select_clock(input logic side);
    logic [31:0] data;
    logic [1:0] response;
    int polls;
    check_write("CLK_SEL", 12'h004, {31'd0, side}, 4'h1, 0, OKAY);
    polls = 0;
    do begin
      axi_read(12'h008, data, response);
      polls++;
    end while (data[1:0] != (side ? 2'b10 : 2'b01) && polls < 50);
    if (polls >= 50) begin
      $display("FAIL clock status stuck at 0x%0x", data);
      errors++;
    end else begin
      $display("ok   core clock on side %0d after %0d polls", side, polls);
    end
    check_read("CLK_SEL", 12'h004, {31'd0, side}, OKAY);
  endtask

  // check that every ready port fell with the pin
  task automatic expect_ready_low(input string name);
    #0.01ns;
    if (axil_awready || axil_wready || axil_arready) begin
      $display("FAIL %s: a ready stayed high after the reset pin fell", name);
      errors++;
    end
  endtask

  // a read in flight across a core reset must finish one way or the other
  task automatic core_reset_during_read();
    logic [31:0] data;
    logic [1:0] response;
    check_write("TIME_STEP", 12'h01C, 32'd1234, 4'hF, 0, OKAY);
    pulse_after_access = 1'b1;
    -> start_core_pulse;
    axi_read(12'h01C, data, response);
    wait (core_reset_n);
    if (!((response == OKAY && data == 32'd1234) || (response == SLVERR && data == 32'd0)
          || (response == OKAY && data == 32'd48545))) begin
      $display("FAIL read across core reset gave 0x%08x resp %0d", data, response);
      errors++;
    end else begin
      $display("ok   read across core reset gave 0x%08x resp %0d", data, response);
    end
  endtask

  // accesses wait while the core is in reset
  task automatic access_during_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    check_write("GW_N3_ADDR", 12'h020, 32'h0A0B_0C0D, 4'hF, 0, OKAY);
    released = 1.0e9;
    #0.13ns;
    pulse_after_access = 1'b0;
    -> start_core_pulse;
    #0.01ns;
    expect_value("core reset at once", {31'd0, rst}, 32'd1);
    control_cycles(3);
    check_read("GW_N3_ADDR after core reset", 12'h020, 32'd0, OKAY);
    if ($realtime < released) begin
      $display("FAIL access finished while the core was in reset");
      errors++;
    end
  endtask

  // a control reset alone keeps the clock select and the core settings
  task automatic control_reset_alone(input logic side);
    check_write("TIME_STEP", 12'h01C, 32'd777, 4'hF, 0, OKAY);
    @(posedge ctl_clk);
    #0.21ns;
    ctl_rst_n = 1'b0;
    expect_ready_low("ctl_rst_n");
    repeat (10) @(posedge ctl_clk);
    #0.33ns;
    ctl_rst_n = 1'b1;

    // access in the first cycle after the reset ends
    wait (ctl_reset_n);
    check_read("CLK_SEL after ctl reset", 12'h004, {31'd0, side}, OKAY);
    check_read("TIME_STEP after ctl reset", 12'h01C, 32'd777, OKAY);
    expect_value("clock side after ctl reset", {30'd0, running_b, running_a}, side ? 32'd2 : 32'd1);
  endtask

  // a core reset alone keeps the clock select and clears the settings
  task automatic core_reset_alone(input logic side);
    check_write("TIME_STEP", 12'h01C, 32'd555, 4'hF, 0, OKAY);
    #0.17ns;
    core_rst_n = 1'b0;
    repeat (40) @(posedge core_clk);
    #0.3ns;
    core_rst_n = 1'b1;
    wait (core_reset_n);
    check_read("TIME_STEP after core reset", 12'h01C, 32'd48545, OKAY);
    check_read("CLK_SEL after core reset", 12'h004, {31'd0, side}, OKAY);
  endtask

  // a reset during a pending write loses nothing but that write
  task automatic control_reset_during_write();
    #SETTLE;
    axil_awvalid = 1'b1;
    axil_awaddr = 12'h020;
    axil_wvalid = 1'b1;
    axil_wdata = 32'h5555_AAAA;
    axil_wstrb = 4'hF;
    @(posedge reg_access);
    #0.05ns;
    ctl_rst_n = 1'b0;
    expect_ready_low("ctl_rst_n during write");
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    repeat (10) @(posedge ctl_clk);
    #0.2ns;
    ctl_rst_n = 1'b1;
    wait (ctl_reset_n);
    check_read("ID after reset in write", 12'h000, 32'h5350_4131, OKAY);
    check_write("GW_N3_ADDR after reset in write", 12'h020, 32'h0102_0304, 4'hF, 0, OKAY);
    check_read("GW_N3_ADDR after reset in write", 12'h020, 32'h0102_0304, OKAY);
  endtask

  // a control reset at each ctl_clk cycle after the request rises
  task automatic control_reset_sweep();
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    int first_errors;
    int landed;
    first_errors = errors;
    landed = 0;
    axi_read(12'h018, previous, response);
    for (int cycles = 0; cycles < 8; cycles++) begin
      for (int part = 0; part < 4; part++) begin

        // offer every bit inverted and wait for the request
        value = {2'b00, ~previous[29:0]};
        #SETTLE;
        axil_awvalid = 1'b1;
        axil_awaddr = 12'h018;
        axil_wvalid = 1'b1;
        axil_wdata = value;
        axil_wstrb = 4'hF;
        @(posedge u_bridge.request);
        #SETTLE;
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;

        // pull the pin early or late in the cycle
        repeat (cycles) @(posedge ctl_clk);
        #(0.2ns + part * 0.3ns);
        ctl_rst_n = 1'b0;
        repeat (10) @(posedge ctl_clk);
        #0.2ns;
        ctl_rst_n = 1'b1;
        wait (ctl_reset_n);

        // the write lands whole or not at all
        axi_read(12'h018, data, response);
        checks++;
        if (data !== previous && data !== value) begin
          $display("FAIL TIMEOUT 0x%08x after a control reset %0d cycles into a write, old 0x%08x, new 0x%08x",
                   data, cycles, previous, value);
          errors++;
        end
        landed += int'(data === value);
        previous = data;
      end
    end
    $display("%s control reset at each cycle of a core write: %0d of 32 writes landed",
             (errors == first_errors) ? "ok  " : "FAIL", landed);
  endtask

  initial begin
    int reset_errors;
    errors = 0;
    checks = 0;
    counting = 1'b0;
    expected_valid = 1'b0;

    // both resets from power up
    #30ns;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait (core_reset_n && ctl_reset_n);
    control_cycles(4);
    $display("ok   out of reset at %.1f ns", $realtime);

    // mode A, synchronous control clock
    check_read("CLK_STATUS", 12'h008, 32'h0000_0001, OKAY);
    register_pass("A");

    // mode B, asynchronous control clock
    select_clock(1'b1);
    register_pass("B");

    // resets one at a time in mode B, then A
    reset_errors = errors;
    control_reset_alone(1'b1);
    core_reset_alone(1'b1);
    access_during_core_reset();
    core_reset_during_read();
    control_reset_during_write();
    control_reset_sweep();
    select_clock(1'b0);
    control_reset_alone(1'b0);
    core_reset_alone(1'b0);
    access_during_core_reset();
    core_reset_during_read();
    control_reset_during_write();

    // both resets together return the select to clk_a
    select_clock(1'b1);
    #0.4ns;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    expect_ready_low("both resets");
    repeat (40) @(posedge core_clk);
    #0.3ns;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait (core_reset_n && ctl_reset_n);
    check_read("CLK_SEL after both resets", 12'h004, 32'd0, OKAY);
    control_cycles(20);
    check_read("CLK_STATUS after both resets", 12'h008, 32'h0000_0001, OKAY);
    if (errors == reset_errors) begin
      $display("PASS resets");
    end else begin
      $display("FAIL resets");
    end

    if (errors == 0) begin
      $display("PASS bridge, %0d checks", checks);
    end else begin
      $display("FAIL bridge, %0d of %0d checks", errors, checks);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #200us;
    $display("FAIL bridge timed out");
    $finish;
  end

endmodule
