// Composer testbench

`timescale 1ns/100fs

module composer_tb;
  import spa_pkg::*;

  localparam int SLICES = 4;
  localparam realtime HALF = 0.3703705ns;
  localparam realtime SETTLE = 0.1ns;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic          [SLICES-1:0] event_valid;
  record_event_t [SLICES-1:0] event_data;
  logic          [SLICES-1:0] event_pop;
  logic          [SLICES-1:0] loss_valid;
  loss_event_t   [SLICES-1:0] loss_data;
  logic          [SLICES-1:0] loss_pop;
  logic                       evt_tvalid;
  logic                       evt_tready = 1'b0;
  logic          [255:0]      evt_tdata;
  logic                       evt_tlast;
  logic                       sent_record;
  logic                       sent_loss;
  logic                       busy;

  record_event_t record_queue [SLICES][$];
  loss_event_t   loss_queue [SLICES][$];
  logic [255:0]  expected_stream [$];
  logic [255:0]  expected_word;

  int errors;
  int records_sent;
  int losses_sent;
  int transfers;
  int record_transfers;
  int loss_transfers;
  int record_pushes;
  int loss_pushes;
  int model_last;
  int loss_model_last;
  int cycle;
  int last_transfer_cycle;
  int last_transfer_slice;
  int order_errors;
  logic check_order;

  spa_composer #(.SLICES(SLICES)) dut (
    .clk         (clk),
    .rst         (rst),
    .event_valid (event_valid),
    .event_data  (event_data),
    .event_pop   (event_pop),
    .loss_valid  (loss_valid),
    .loss_data   (loss_data),
    .loss_pop    (loss_pop),
    .evt_tvalid  (evt_tvalid),
    .evt_tready  (evt_tready),
    .evt_tdata   (evt_tdata),
    .evt_tlast   (evt_tlast),
    .sent_record (sent_record),
    .sent_loss   (sent_loss),
    .busy        (busy)
  );

  always #(HALF) clk = !clk;

  // expected record word, field by field
  function automatic logic [255:0] record_word(input record_event_t e);
    return {e.tcp_flags, e.sig, e.seq_end, e.rtt, e.transit, e.ts, e.number, 4'd0, e.entering,
            e.ack_outcome, e.data_outcome, e.status, e.way, e.set, e.slice, e.tap, 4'd0};
  endfunction

  // expected loss word
  function automatic logic [255:0] loss_word(input loss_event_t e);
    return {8'd0, e.sig, e.seq_end, e.ts_n6, e.ts_n3, e.now, 32'd0, 6'd0, e.flags, e.way, e.set,
            e.slice, e.side, 4'd1};
  endfunction

  function automatic record_event_t random_record(input int slice);
    record_event_t e;
    e.tap = 1'($urandom);
    e.slice = 3'(slice);
    e.set = 8'($urandom);
    e.way = 2'($urandom);
    e.status = 4'($urandom_range(0, 6));
    e.data_outcome = 3'($urandom_range(0, 5));
    e.ack_outcome = 2'($urandom_range(0, 2));
    e.entering = 1'($urandom);
    e.number = $urandom;
    e.ts = {$urandom, $urandom};
    e.transit = $urandom;
    e.rtt = $urandom;
    e.seq_end = $urandom;
    e.sig = 24'($urandom);
    e.tcp_flags = 8'($urandom);
    return e;
  endfunction

  function automatic loss_event_t random_loss(input int slice);
    loss_event_t e;
    e.side = 1'($urandom);
    e.slice = 3'(slice);
    e.set = 8'($urandom);
    e.way = 2'($urandom);
    e.flags = entry_flags_t'(8'($urandom) | 8'h01);
    e.now = {$urandom, $urandom};
    e.ts_n3 = $urandom;
    e.ts_n6 = $urandom;
    e.seq_end = $urandom;
    e.sig = 24'($urandom);
    return e;
  endfunction

  // present each queue head
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      event_valid[s] = record_queue[s].size() != 0;
      event_data[s] = event_valid[s] ? record_queue[s][0] : record_event_t'(0);
      loss_valid[s] = loss_queue[s].size() != 0;
      loss_data[s] = loss_valid[s] ? loss_queue[s][0] : loss_event_t'(0);
    end
  end

  // check each pop against the arbitration rules and note its word
  always @(posedge clk) begin
    int expected_choice;
    int pops;
    if (!rst) begin
      pops = 0;
      expected_choice = -1;
      for (int offset = 1; offset <= SLICES; offset++) begin
        if (expected_choice < 0 && event_valid[(model_last + offset) % SLICES]) begin
          expected_choice = (model_last + offset) % SLICES;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (event_pop[s]) begin
          pops++;
          if (!event_valid[s]) begin
            $display("FAIL pop of empty record queue %0d", s);
            errors++;
          end else begin
            if (s != expected_choice) begin
              $display("FAIL round robin chose %0d, expected %0d", s, expected_choice);
              errors++;
            end
            model_last = s;
            expected_stream.push_back(record_word(record_queue[s][0]));
            record_queue[s].pop_front();
          end
        end
      end
      expected_choice = -1;
      for (int offset = 1; offset <= SLICES; offset++) begin
        if (expected_choice < 0 && loss_valid[(loss_model_last + offset) % SLICES]) begin
          expected_choice = (loss_model_last + offset) % SLICES;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (loss_pop[s]) begin
          pops++;
          if (event_valid != '0) begin
            $display("FAIL loss pop while a record event was ready");
            errors++;
          end
          if (!loss_valid[s]) begin
            $display("FAIL pop of empty loss queue %0d", s);
            errors++;
          end else begin
            if (s != expected_choice) begin
              $display("FAIL loss round robin chose %0d, expected %0d", s, expected_choice);
              errors++;
            end
            loss_model_last = s;
            expected_stream.push_back(loss_word(loss_queue[s][0]));
            loss_queue[s].pop_front();
          end
        end
      end
      if (pops > 1) begin
        $display("FAIL %0d pops in one cycle", pops);
        errors++;
      end
    end
  end

  // check every word that leaves
  // While busy is low, every event that has left must already have given its
  // sent pulse, so that the counters agree with STATUS.idle.
  always @(posedge clk) begin
    cycle++;
    if (!rst && !busy && (records_sent != record_transfers || losses_sent != loss_transfers)) begin
      $display("FAIL idle with %0d records and %0d losses sent but %0d and %0d counted",
               record_transfers, loss_transfers, records_sent, losses_sent);
      errors++;
    end
    if (!rst && evt_tvalid && evt_tready) begin
      transfers++;
      record_transfers += int'(evt_tdata[3:0] == KIND_RECORD);
      loss_transfers += int'(evt_tdata[3:0] == KIND_LOSS);
      last_transfer_cycle = cycle;
      if (expected_stream.size() == 0) begin
        $display("FAIL event with nothing expected");
        errors++;
      end else begin
        expected_word = expected_stream.pop_front();
        if (evt_tdata !== expected_word || evt_tlast !== 1'b1) begin
          $display("FAIL event word mismatch:\n  got      %064x\n  expected %064x", evt_tdata, expected_word);
          errors++;
        end
      end
      if (check_order && last_transfer_slice >= 0
          && int'(evt_tdata[7:5]) != (last_transfer_slice + 1) % SLICES) begin
        order_errors++;
      end
      last_transfer_slice = int'(evt_tdata[7:5]);
    end
    if (!rst) begin
      records_sent += int'(sent_record);
      losses_sent += int'(sent_loss);
    end
  end

  // hold data steady while stalled
  logic [255:0] held_word;
  logic         held;
  always @(posedge clk) begin
    if (held && evt_tdata !== held_word) begin
      $display("FAIL evt_tdata changed while stalled");
      errors++;
    end
    if (held && !evt_tvalid) begin
      $display("FAIL evt_tvalid dropped while stalled");
      errors++;
    end
    held = evt_tvalid && !evt_tready;
    held_word = evt_tdata;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #SETTLE;
  endtask

  task automatic push_record(input int slice);
    record_queue[slice].push_back(random_record(slice));
    record_pushes++;
  endtask

  task automatic push_loss(input int slice);
    loss_queue[slice].push_back(random_loss(slice));
    loss_pushes++;
  endtask

  task automatic drain();
    int guard;
    evt_tready = 1'b1;
    guard = 0;
    while ((busy || event_valid != '0 || loss_valid != '0) && guard < 10000) begin
      cycles(1);
      guard++;
    end
  endtask

  initial begin
    int first_errors;
    int start_cycle;
    errors = 0;
    cycle = 0;
    model_last = SLICES - 1;
    loss_model_last = SLICES - 1;
    last_transfer_slice = -1;
    check_order = 1'b0;
    held = 1'b0;

    cycles(5);
    rst = 1'b0;
    cycles(2);

    // latency from a queue head to the port
    first_errors = errors;
    evt_tready = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      @(posedge clk);
      #SETTLE;
      start_cycle = cycle;
      push_record(s);
      cycles(6);
      if (last_transfer_cycle - start_cycle != 3) begin
        $display("FAIL latency %0d cycles from slice %0d, expected 3", last_transfer_cycle - start_cycle, s);
        errors++;
      end
    end
    @(posedge clk);
    #SETTLE;
    start_cycle = cycle;
    push_loss(1);
    cycles(6);
    if (last_transfer_cycle - start_cycle != 3) begin
      $display("FAIL loss latency %0d cycles, expected 3", last_transfer_cycle - start_cycle);
      errors++;
    end
    if (errors == first_errors) begin
      $display("PASS composer latency 3 cycles");
    end

    // full record queues are served in turn at one event per cycle
    first_errors = errors;
    evt_tready = 1'b0;
    for (int i = 0; i < 16; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        push_record(s);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      push_loss(s);
    end
    cycles(4);
    evt_tready = 1'b1;
    check_order = 1'b1;
    order_errors = 0;
    last_transfer_slice = -1;
    start_cycle = transfers;
    cycles(64);
    check_order = 1'b0;
    if (transfers - start_cycle != 64 || order_errors != 0) begin
      $display("FAIL full queues gave %0d events in 64 cycles, %0d out of turn",
               transfers - start_cycle, order_errors);
      errors++;
    end
    drain();
    if (errors == first_errors) begin
      $display("PASS composer round robin at full rate, losses after records");
    end

    // random traffic and backpressure
    first_errors = errors;
    for (int i = 0; i < 20000; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        if ($urandom_range(0, 99) < 12 && record_queue[s].size() < 6) begin
          push_record(s);
        end
        if ($urandom_range(0, 99) < 5 && loss_queue[s].size() < 8) begin
          push_loss(s);
        end
      end
      evt_tready = (i / 500) % 4 == 3 ? 1'b0 : ($urandom_range(0, 99) < 75);
      cycles(1);
    end
    drain();
    cycles(4);
    if (expected_stream.size() != 0 || transfers != record_pushes + loss_pushes) begin
      $display("FAIL %0d events pushed, %0d left, %0d still expected",
               record_pushes + loss_pushes, transfers, expected_stream.size());
      errors++;
    end
    if (records_sent != record_pushes || losses_sent != loss_pushes) begin
      $display("FAIL counted %0d records and %0d losses, pushed %0d and %0d",
               records_sent, losses_sent, record_pushes, loss_pushes);
      errors++;
    end
    if (errors == first_errors) begin
      $display("PASS composer random traffic, %0d records and %0d losses", record_pushes, loss_pushes);
    end

    if (errors == 0) begin
      $display("PASS composer");
    end else begin
      $display("FAIL composer with %0d errors", errors);
    end
    $finish;
  end

endmodule
