// Tap to slice crossbar

module spa_crossbar
  import spa_pkg::*;
#(
  parameter int SLICES = 4,
  // one place for each record the parser and launch register can hold
  parameter int LAUNCH_DEPTH = 6,
  parameter int QUEUE_DEPTH = 2
) (
  input  logic                     clk,
  input  logic                     rst,

  // taps, index 0 N3 and 1 N6
  input  logic [1:0]               closing,
  input  logic [1:0]               record_valid,
  input  record_t [1:0]            record,
  output logic [1:0]               front_ready,

  // slices
  output logic [SLICES-1:0]        slice_valid,
  output record_t [SLICES-1:0]     slice_record,
  input  logic [SLICES-1:0]        slice_take,
  output logic [SLICES-1:0]        slice_coming
);

  localparam int CREDIT_BITS = $clog2(LAUNCH_DEPTH + 1);

  typedef struct packed {
    logic [SLICES-1:0] target;
    record_t           record;
  } launch_t;

  logic [1:0]              launch_valid;
  launch_t [1:0]           launch;
  logic [1:0]              held_valid;
  launch_t [1:0]           held;
  logic [1:0]              head_valid;
  launch_t [1:0]           head;
  logic [1:0]              head_accepted;
  logic [1:0]              push;
  logic [1:0][SLICES-1:0]  offer;
  logic [1:0][SLICES-1:0]  accept;
  logic [1:0][SLICES-1:0]  arriving;
  logic [1:0][CREDIT_BITS-1:0] credits;
  logic [1:0][CREDIT_BITS-1:0] credits_next;

  // decode a slice number
  function automatic logic [SLICES-1:0] slice_target(input logic [2:0] slice);
    logic [SLICES-1:0] target;
    for (int index = 0; index < SLICES; index++) begin
      target[index] = slice == 3'(index);
    end
    return target;
  endfunction

  for (genvar tap = 0; tap < 2; tap++) begin : gen_tap

    // load the launch register every cycle
    assign arriving[tap] = {SLICES{record_valid[tap]}} & slice_target(record[tap].slice);

    always_ff @(posedge clk) begin
      if (rst) begin
        launch_valid[tap] <= 1'b0;
      end else begin
        launch_valid[tap] <= record_valid[tap];
      end
    end

    always_ff @(posedge clk) begin
      launch[tap].target <= arriving[tap];
      launch[tap].record <= record[tap];
    end

    // hold what the slice queues refuse, in tap order
    // The launch register never stalls. Its record goes to the FIFO whenever
    // an older record of the tap is held or its own slice queue is full.
    assign head_valid[tap] = held_valid[tap] | launch_valid[tap];
    assign head[tap] = held_valid[tap] ? held[tap] : launch[tap];
    assign offer[tap] = {SLICES{head_valid[tap]}} & head[tap].target;
    assign head_accepted[tap] = |accept[tap];
    assign push[tap] = launch_valid[tap] & (held_valid[tap] | !head_accepted[tap]);

    spa_launch_fifo #(
      .WIDTH ($bits(launch_t)),
      .DEPTH (LAUNCH_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst        (rst),
      .push       (push[tap]),
      .push_data  (launch[tap]),
      .head_valid (held_valid[tap]),
      .head_data  (held[tap]),
      .pop        (held_valid[tap] & head_accepted[tap])
    );

    // count free FIFO places against records in flight
    // A credit is taken when a record's last beat transfers and returned when
    // the record enters a slice queue, so a held record always finds a place.
    always_comb begin
      credits_next[tap] = credits[tap];
      if (closing[tap] && !head_accepted[tap]) begin
        credits_next[tap] = credits[tap] - 1'b1;
      end else if (!closing[tap] && head_accepted[tap]) begin
        credits_next[tap] = credits[tap] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        credits[tap] <= CREDIT_BITS'(LAUNCH_DEPTH);
        front_ready[tap] <= 1'b0;
      end else begin
        credits[tap] <= credits_next[tap];
        front_ready[tap] <= credits_next[tap] != '0;
      end
    end

    // a closing beat needs a credit
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(closing[tap] && !front_ready[tap]));
      end
    end

  end

  // queue each slice's records
  // Both taps may offer to one slice in one cycle. The queue then takes both,
  // N3 ahead of N6, or gives one place left to the taps in turn.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice

    spa_slice_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk           (clk),
      .rst           (rst),
      .first_offer   (offer[0][slice]),
      .first_record  (head[0].record),
      .first_accept  (accept[0][slice]),
      .second_offer  (offer[1][slice]),
      .second_record (head[1].record),
      .second_accept (accept[1][slice]),
      .head_valid    (slice_valid[slice]),
      .head_record   (slice_record[slice]),
      .take          (slice_take[slice])
    );

    // warn the scanner a cycle ahead
    assign slice_coming[slice] = launch_valid[0] & launch[0].target[slice]
                               | launch_valid[1] & launch[1].target[slice]
                               | arriving[0][slice]
                               | arriving[1][slice];

  end

endmodule
