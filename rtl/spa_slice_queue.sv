// Record queue of one slice

module spa_slice_queue
  import spa_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic    clk,
  input  logic    rst,

  // offers from the two taps, N3 first when both are accepted
  input  logic    first_offer,
  input  record_t first_record,
  output logic    first_accept,
  input  logic    second_offer,
  input  record_t second_record,
  output logic    second_accept,

  // head to the slice
  output logic    head_valid,
  output record_t head_record,
  input  logic    take
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  record_t                 entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    stored;
  logic                    room_one;
  logic                    room_two;
  logic                    contest;
  logic                    second_turn;
  logic                    pop;
  logic                    bypass;
  logic                    write_first;
  logic                    write_second;

  // step a pointer around the ring
  function automatic logic [POINTER_BITS-1:0] following(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // accept against the stored count only
  // The take of this cycle is not counted, so the slice's late take never
  // reaches the accept logic and the taps' launch path stays short.
  assign stored = count != '0;
  assign room_one = count < COUNT_BITS'(DEPTH);
  assign room_two = count < COUNT_BITS'(DEPTH - 1);
  // Both taps offer and one place is left: the taps take it in turn.
  assign contest = first_offer & second_offer & room_one & !room_two;
  assign first_accept = first_offer & room_one & !(contest & second_turn);
  assign second_accept = second_offer & (first_offer ? (room_two | (contest & second_turn)) : room_one);

  // present the head, bypassing an empty queue
  assign head_valid = stored | first_accept | second_accept;
  assign head_record = stored ? entries[read_pointer] : (first_accept ? first_record : second_record);

  // split the take into pop and bypass
  assign pop = take & stored;
  assign bypass = take & !stored & (first_accept | second_accept);
  assign write_first = first_accept & !bypass;
  assign write_second = second_accept & !(bypass & !first_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      second_turn <= 1'b0;
    end else begin
      if (contest) begin
        second_turn <= !second_turn;
      end
      if (pop) begin
        read_pointer <= following(read_pointer);
      end
      if (write_first & write_second) begin
        write_pointer <= following(following(write_pointer));
      end else if (write_first | write_second) begin
        write_pointer <= following(write_pointer);
      end
      count <= count + COUNT_BITS'(write_first) + COUNT_BITS'(write_second) - COUNT_BITS'(pop);
    end
  end

  // write N3 ahead of N6
  always_ff @(posedge clk) begin
    if (write_first) begin
      entries[write_pointer] <= first_record;
    end
    if (write_second) begin
      entries[write_first ? following(write_pointer) : write_pointer] <= second_record;
    end
  end

endmodule
