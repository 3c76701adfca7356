// Event composer

module spa_composer
  import spa_pkg::*;
#(
  parameter int SLICES = 4
) (
  input  logic                           clk,
  input  logic                           rst,

  input  logic          [SLICES-1:0]     event_valid,
  input  record_event_t [SLICES-1:0]     event_data,
  output logic          [SLICES-1:0]     event_pop,
  input  logic          [SLICES-1:0]     loss_valid,
  input  loss_event_t   [SLICES-1:0]     loss_data,
  output logic          [SLICES-1:0]     loss_pop,

  output logic                           evt_tvalid,
  input  logic                           evt_tready,
  output logic          [255:0]          evt_tdata,
  output logic                           evt_tlast,

  output logic                           sent_record,
  output logic                           sent_loss,
  output logic                           busy
);

  localparam int INDEX_BITS = SLICES > 1 ? $clog2(SLICES) : 1;

  logic [INDEX_BITS-1:0] record_last;
  logic [INDEX_BITS-1:0] record_choice;
  logic                  record_found;
  logic [INDEX_BITS-1:0] loss_last;
  logic [INDEX_BITS-1:0] loss_choice;
  logic                  loss_found;
  logic                  take;
  logic                  record_take;
  logic                  loss_take;
  logic [255:0]          chosen_word;

  logic                  staged_valid;
  logic [255:0]          staged_data;
  logic                  spare_valid;
  logic [255:0]          spare_data;
  logic                  push;
  logic                  transfer;

  // pack a record event
  function automatic logic [255:0] format_record(input record_event_t record_event);
    logic [255:0] word;
    word = 256'd0;
    word[3:0] = KIND_RECORD;
    word[4] = record_event.tap;
    word[7:5] = record_event.slice;
    word[15:8] = record_event.set;
    word[17:16] = record_event.way;
    word[21:18] = record_event.status;
    word[24:22] = record_event.data_outcome;
    word[26:25] = record_event.ack_outcome;
    word[27] = record_event.entering;
    word[63:32] = record_event.number;
    word[127:64] = record_event.ts;
    word[159:128] = record_event.transit;
    word[191:160] = record_event.rtt;
    word[223:192] = record_event.seq_end;
    word[247:224] = record_event.sig;
    word[255:248] = record_event.tcp_flags;
    return word;
  endfunction

  // pack a loss event
  function automatic logic [255:0] format_loss(input loss_event_t loss_event);
    logic [255:0] word;
    word = 256'd0;
    word[3:0] = KIND_LOSS;
    word[4] = loss_event.side;
    word[7:5] = loss_event.slice;
    word[15:8] = loss_event.set;
    word[17:16] = loss_event.way;
    word[25:18] = loss_event.flags;
    word[127:64] = loss_event.now;
    word[159:128] = loss_event.ts_n3;
    word[191:160] = loss_event.ts_n6;
    word[223:192] = loss_event.seq_end;
    word[247:224] = loss_event.sig;
    return word;
  endfunction

  // pick the next record queue after the last one served
  always_comb begin
    record_found = 1'b0;
    record_choice = record_last;
    for (int offset = 1; offset <= SLICES; offset++) begin
      int index;
      index = int'(record_last) + offset;
      if (index >= SLICES) begin
        index = index - SLICES;
      end
      if (!record_found && event_valid[index]) begin
        record_found = 1'b1;
        record_choice = INDEX_BITS'(index);
      end
    end
  end

  // pick the next loss queue the same way
  always_comb begin
    loss_found = 1'b0;
    loss_choice = loss_last;
    for (int offset = 1; offset <= SLICES; offset++) begin
      int index;
      index = int'(loss_last) + offset;
      if (index >= SLICES) begin
        index = index - SLICES;
      end
      if (!loss_found && loss_valid[index]) begin
        loss_found = 1'b1;
        loss_choice = INDEX_BITS'(index);
      end
    end
  end

  // Pop only when the staging register is free or moves on, and judge that
  // from registers alone so evt_tready does not reach the slice queues.
  assign take = !staged_valid || !spare_valid;
  assign record_take = take && record_found;
  assign loss_take = take && !record_found && loss_found;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      event_pop[s] = record_take && record_choice == INDEX_BITS'(s);
      loss_pop[s] = loss_take && loss_choice == INDEX_BITS'(s);
    end
  end

  assign chosen_word = record_take ? format_record(event_data[record_choice])
                                   : format_loss(loss_data[loss_choice]);

  // advance the round-robin pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      record_last <= INDEX_BITS'(SLICES - 1);
      loss_last <= INDEX_BITS'(SLICES - 1);
    end else begin
      if (record_take) begin
        record_last <= record_choice;
      end
      if (loss_take) begin
        loss_last <= loss_choice;
      end
    end
  end

  // load the staging register
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else if (take) begin
      staged_valid <= record_take || loss_take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      staged_data <= chosen_word;
    end
  end

  // feed the port register, spilling into the spare entry
  assign push = staged_valid && !spare_valid;
  assign transfer = evt_tvalid && evt_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!evt_tvalid || transfer) begin
      evt_tvalid <= spare_valid || push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!evt_tvalid || transfer) begin
      if (spare_valid) begin
        evt_tdata <= spare_data;
      end else if (push) begin
        evt_tdata <= staged_data;
      end
    end else if (push) begin
      spare_data <= staged_data;
    end
  end

  assign evt_tlast = 1'b1;

  // report what left, one cycle after the transfer
  // The pulses are registered so that evt_tready, which arrives late at the
  // east edge, goes no further than this unit's own registers: unregistered,
  // it reached the register file's event counters in the strip, and those
  // paths missed setup in mode A by 10.7 ps at SS. A pulse still to be
  // counted keeps the composer busy, so that the counters have counted every
  // event by the time STATUS.idle reads 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_record <= 1'b0;
      sent_loss <= 1'b0;
    end else begin
      sent_record <= transfer && evt_tdata[3:0] == KIND_RECORD;
      sent_loss <= transfer && evt_tdata[3:0] == KIND_LOSS;
    end
  end

  assign busy = evt_tvalid || staged_valid || spare_valid || sent_record || sent_loss;

endmodule
