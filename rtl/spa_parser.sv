// Tap parser

module spa_parser
  import spa_pkg::*;
#(
  parameter bit RADIO_SIDE = 1'b1
) (
  input  logic         clk,
  input  logic         rst,

  // tap beats, tvalid qualified by tready
  input  logic         tvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         tlast,
  output logic         closing,

  // each side compares against its own gateway setting
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  gw_n3_addr,
  input  logic [47:0]  gw_n6_mac,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         dir_check,

  // endpoints to the hash
  output logic         endpoint_valid,
  output logic [127:0] source_address,
  output logic [15:0]  source_port,
  output logic [127:0] destination_address,
  output logic [15:0]  destination_port,

  // parsed record
  output logic         parsed_valid,
  output logic [3:0]   parsed_status,
  output logic         parsed_has_ts,
  output logic [63:0]  parsed_ts,
  output logic         parsed_entering,
  output logic         parsed_has_data,
  output logic         parsed_has_ack,
  output logic [31:0]  parsed_seq_end,
  output logic [31:0]  parsed_ack,
  output logic [7:0]   parsed_flags
);

  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_IPV6 = 16'h86DD;
  localparam logic [7:0]  PROTOCOL_TCP   = 8'd6;
  localparam logic [7:0]  PROTOCOL_UDP   = 8'd17;
  localparam logic [15:0] GTPU_PORT      = 16'd2152;
  localparam logic [7:0]  GTPU_G_PDU     = 8'hFF;
  localparam logic [7:0]  IPV4_PLAIN     = 8'h45;

  // last start of a TCP header whose bytes 0..13 fit in 120 bytes
  localparam int TCP_LAST_START = 106;

  // inner header candidates, 4 bytes apart
  localparam int CANDIDATES   = RADIO_SIDE ? 12 : 2;
  localparam int FIRST_INNER  = RADIO_SIDE ? 50 : 14;
  localparam int WINDOW_FIRST = FIRST_INNER;
  localparam int WINDOW_LAST  = RADIO_SIDE ? 119 : 71;
  localparam int WINDOW_BYTES = WINDOW_LAST - WINDOW_FIRST + 1;

  // byte and word of the frame, network order
  function automatic logic [7:0] byte_at(input logic [959:0] bytes, input int index);
    return bytes[8*index +: 8];
  endfunction

  function automatic logic [15:0] word_at(input logic [959:0] bytes, input int index);
    return {bytes[8*index +: 8], bytes[8*index + 8 +: 8]};
  endfunction

  // byte of the stored window, zero past the frame
  function automatic logic [7:0] window_at(input logic [8*WINDOW_BYTES-1:0] window, input int index);
    if (index > WINDOW_LAST) begin
      return 8'h00;
    end
    return window[8*(index - WINDOW_FIRST) +: 8];
  endfunction

  function automatic logic [31:0] window_long(input logic [8*WINDOW_BYTES-1:0] window, input int index);
    return {window_at(window, index), window_at(window, index + 1),
            window_at(window, index + 2), window_at(window, index + 3)};
  endfunction

  function automatic logic [15:0] window_word(input logic [8*WINDOW_BYTES-1:0] window, input int index);
    return {window_at(window, index), window_at(window, index + 1)};
  endfunction

  // port registers
  logic         expect_second;
  logic         first_fresh;
  logic         closed;
  logic         closed_one_beat;
  logic         closed_framing;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0] first_beat;
  logic [511:0] second_beat;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [959:0] frame;

  // walk stage
  logic                    walk_valid;
  logic [3:0]              walk_status;
  logic                    walk_gateway;
  logic                    walk_has_ts;
  logic [63:0]             walk_ts;
  logic [CANDIDATES-1:0]   walk_v4;
  logic [CANDIDATES-1:0]   walk_v6;
  logic [8*WINDOW_BYTES-1:0] walk_window;

  // field stage
  logic         field_valid;
  logic [3:0]   field_status;
  logic         field_gateway;
  logic         field_has_ts;
  logic [63:0]  field_ts;
  logic         field_v6;
  logic [15:0]  field_length;
  logic [31:0]  field_sequence;
  logic [31:0]  field_ack;
  logic [3:0]   field_offset;
  logic [7:0]   field_flags;

  // payload stage
  logic         payload_valid;
  logic [3:0]   payload_status;
  logic         payload_gateway;
  logic         payload_has_ts;
  logic [63:0]  payload_ts;
  logic [15:0]  payload_length;
  logic         payload_control;
  logic [31:0]  payload_sequence;
  logic [31:0]  payload_ack;
  logic [7:0]   payload_flags;

  // count beats
  assign closing = tvalid & (expect_second | tlast);

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_second <= 1'b0;
      first_fresh <= 1'b0;
      closed <= 1'b0;
    end else begin
      if (tvalid) begin
        expect_second <= !expect_second & !tlast;
      end
      first_fresh <= tvalid & !expect_second;
      closed <= closing;
    end
  end

  // load the port registers
  always_ff @(posedge clk) begin
    if (tvalid & !expect_second) begin
      first_beat <= tdata;
    end
    if (tvalid & expect_second) begin
      second_beat <= tdata;
    end
    if (closing) begin
      closed_one_beat <= !expect_second;
      closed_framing <= !expect_second | !tlast;
    end
  end

  assign frame = {second_beat[447:0], first_beat};

  if (RADIO_SIDE) begin : gen_radio

    logic        vlan_tagged;
    logic [15:0] ethertype;
    logic        outer_v4;
    logic        outer_v6;
    logic        outer_plain;
    logic [7:0]  outer_protocol;
    logic [15:0] udp_destination;
    logic [31:0] outer_destination;
    logic [3:0]  decode_status_next;

    logic [3:0]  decode_status;
    logic        decode_gateway;
    logic [3:0]  decode_tunnel;

    logic [3:0]       tunnel_header_ok;
    logic [3:0]       tunnel_bad_extension;
    logic [3:0][5:0]  tunnel_length;
    logic             header_ok;
    logic             bad_extension;
    logic [11:0]      inner;
    logic [11:0]      inner_v4;
    logic [11:0]      inner_v6;
    logic [3:0]       walk_status_next;

    // GTP-U header start for each outer layout
    function automatic int tunnel_start(input int layout);
      return 42 + 4 * (layout % 2) + 20 * (layout / 2);
    endfunction

    // decode Ethernet, outer IP and UDP from the first beat
    always_comb begin
      vlan_tagged = word_at(frame, 12) == ETHERTYPE_VLAN;
      ethertype = vlan_tagged ? word_at(frame, 16) : word_at(frame, 12);
      outer_v4 = ethertype == ETHERTYPE_IPV4;
      outer_v6 = ethertype == ETHERTYPE_IPV6;

      if (vlan_tagged) begin
        outer_plain = byte_at(frame, 18) == IPV4_PLAIN
                      && byte_at(frame, 24)[5:0] == 6'd0
                      && byte_at(frame, 25) == 8'd0;
        outer_protocol = outer_v4 ? byte_at(frame, 27) : byte_at(frame, 24);
        udp_destination = outer_v4 ? word_at(frame, 40) : word_at(frame, 60);
        outer_destination = outer_v4 ? {word_at(frame, 34), word_at(frame, 36)}
                                     : {word_at(frame, 54), word_at(frame, 56)};
      end else begin
        outer_plain = byte_at(frame, 14) == IPV4_PLAIN
                      && byte_at(frame, 20)[5:0] == 6'd0
                      && byte_at(frame, 21) == 8'd0;
        outer_protocol = outer_v4 ? byte_at(frame, 23) : byte_at(frame, 20);
        udp_destination = outer_v4 ? word_at(frame, 36) : word_at(frame, 56);
        outer_destination = outer_v4 ? {word_at(frame, 30), word_at(frame, 32)}
                                     : {word_at(frame, 50), word_at(frame, 52)};
      end

      if (!outer_v4 && !outer_v6) begin
        decode_status_next = STATUS_NOT_IP;
      end else if (outer_v4 && !outer_plain) begin
        decode_status_next = STATUS_UNSUPPORTED;
      end else if (outer_v4 && outer_protocol != PROTOCOL_UDP) begin
        decode_status_next = STATUS_NOT_GTPU;
      end else if (outer_v6 && outer_protocol != PROTOCOL_UDP) begin
        decode_status_next = STATUS_UNSUPPORTED;
      end else if (udp_destination != GTPU_PORT) begin
        decode_status_next = STATUS_NOT_GTPU;
      end else begin
        decode_status_next = STATUS_OK;
      end
    end

    always_ff @(posedge clk) begin
      if (first_fresh) begin
        decode_status <= decode_status_next;
        decode_gateway <= outer_destination == gw_n3_addr;
        decode_tunnel <= {outer_v6 & vlan_tagged, outer_v6 & !vlan_tagged,
                          outer_v4 & vlan_tagged, outer_v4 & !vlan_tagged};
      end
    end

    // walk GTP-U at every start in parallel
    // Each layout of optional fields and extension headers is one product of
    // byte tests, so the walk is flat instead of a chain of length lookups.
    always_comb begin
      for (int layout = 0; layout < 4; layout++) begin
        logic       optional;
        logic       extension;
        logic       chain;
        logic       first_short;
        logic       first_long;
        logic       second_at_short;
        logic       second_at_long;
        int         start;

        start = tunnel_start(layout);
        optional = |byte_at(frame, start)[2:0];
        extension = byte_at(frame, start)[2];
        tunnel_header_ok[layout] = byte_at(frame, start)[7:4] == 4'b0011
                                   && byte_at(frame, start + 1) == GTPU_G_PDU;

        // Any of E, S and PN brings the optional fields, but byte 11 names
        // a next extension only while E is set.
        chain = extension && byte_at(frame, start + 11) != 8'd0;
        first_short = byte_at(frame, start + 12) == 8'd1;
        first_long = byte_at(frame, start + 12) == 8'd2;
        second_at_short = chain && first_short && byte_at(frame, start + 15) != 8'd0;
        second_at_long = chain && first_long && byte_at(frame, start + 19) != 8'd0;

        tunnel_length[layout][0] = !optional;
        tunnel_length[layout][1] = optional && !chain;
        tunnel_length[layout][2] = chain && first_short && byte_at(frame, start + 15) == 8'd0;
        tunnel_length[layout][3] = (chain && first_long && byte_at(frame, start + 19) == 8'd0)
                                   || (second_at_short && byte_at(frame, start + 16) == 8'd1
                                       && byte_at(frame, start + 19) == 8'd0);
        tunnel_length[layout][4] = (second_at_short && byte_at(frame, start + 16) == 8'd2
                                    && byte_at(frame, start + 23) == 8'd0)
                                   || (second_at_long && byte_at(frame, start + 20) == 8'd1
                                       && byte_at(frame, start + 23) == 8'd0);
        tunnel_length[layout][5] = second_at_long && byte_at(frame, start + 20) == 8'd2
                                   && byte_at(frame, start + 27) == 8'd0;

        tunnel_bad_extension[layout] = chain && !(|tunnel_length[layout][5:2]);
      end
    end

    // locate the inner header
    always_comb begin
      header_ok = |(decode_tunnel & tunnel_header_ok);
      bad_extension = |(decode_tunnel & tunnel_bad_extension);

      inner = '0;
      for (int layout = 0; layout < 4; layout++) begin
        for (int length = 0; length < 6; length++) begin
          logic [3:0] position;
          position = 4'((tunnel_start(layout) - 42) / 4 + length);
          inner[position] = inner[position] | (decode_tunnel[layout] & tunnel_length[layout][length]);
        end
      end

      for (int index = 0; index < 12; index++) begin
        inner_v4[index] = inner[index] && byte_at(frame, FIRST_INNER + 4 * index)[7:4] == 4'd4;
        inner_v6[index] = inner[index] && byte_at(frame, FIRST_INNER + 4 * index)[7:4] == 4'd6;
      end

      if (closed_framing) begin
        walk_status_next = STATUS_FRAMING;
      end else if (decode_status != STATUS_OK) begin
        walk_status_next = decode_status;
      end else if (!header_ok) begin
        walk_status_next = STATUS_NOT_GTPU;
      end else if (bad_extension) begin
        walk_status_next = STATUS_UNSUPPORTED;
      end else if (!(|inner_v4) && !(|inner_v6)) begin
        walk_status_next = STATUS_NOT_TCP;
      end else begin
        walk_status_next = STATUS_OK;
      end
    end

    always_ff @(posedge clk) begin
      walk_status <= walk_status_next;
      walk_gateway <= decode_gateway;
      walk_v4 <= inner_v4;
      walk_v6 <= inner_v6;
    end

  end else begin : gen_core

    logic        vlan_tagged;
    logic [15:0] ethertype;
    logic        outer_v4;
    logic        outer_v6;

    logic        decode_ip;
    logic        decode_gateway;
    logic [1:0]  decode_v4;
    logic [1:0]  decode_v6;

    // decode Ethernet from the first beat
    always_comb begin
      vlan_tagged = word_at(frame, 12) == ETHERTYPE_VLAN;
      ethertype = vlan_tagged ? word_at(frame, 16) : word_at(frame, 12);
      outer_v4 = ethertype == ETHERTYPE_IPV4;
      outer_v6 = ethertype == ETHERTYPE_IPV6;
    end

    always_ff @(posedge clk) begin
      if (first_fresh) begin
        decode_ip <= outer_v4 | outer_v6;
        decode_gateway <= frame[47:0] == {gw_n6_mac[7:0], gw_n6_mac[15:8], gw_n6_mac[23:16],
                                          gw_n6_mac[31:24], gw_n6_mac[39:32], gw_n6_mac[47:40]};
        decode_v4 <= {outer_v4 & vlan_tagged, outer_v4 & !vlan_tagged};
        decode_v6 <= {outer_v6 & vlan_tagged, outer_v6 & !vlan_tagged};
      end
    end

    // pass the plain IP header on
    always_ff @(posedge clk) begin
      if (closed_framing) begin
        walk_status <= STATUS_FRAMING;
      end else if (!decode_ip) begin
        walk_status <= STATUS_NOT_IP;
      end else begin
        walk_status <= STATUS_OK;
      end
      walk_gateway <= decode_gateway;
      walk_v4 <= decode_v4;
      walk_v6 <= decode_v6;
    end

  end

  // carry the window and timestamp
  // Stage registers past the port load every cycle. A record moves one stage
  // per cycle and never stalls, so only the valid bits need a reset or an enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= closed;
    end
  end

  always_ff @(posedge clk) begin
    walk_window <= frame[8*WINDOW_LAST + 7 : 8*WINDOW_FIRST];
    walk_has_ts <= !closed_one_beat;
    walk_ts <= closed_one_beat ? 64'd0 : second_beat[511:448];
  end

  // extract the inner fields
  logic [127:0] source_address_next;
  logic [127:0] destination_address_next;
  logic [15:0]  source_port_next;
  logic [15:0]  destination_port_next;
  logic [31:0]  sequence_next;
  logic [31:0]  ack_next;
  logic [3:0]   offset_next;
  logic [7:0]   flags_next;
  logic [15:0]  length_next;
  logic         header_bad;
  logic         protocol_bad;
  logic         next_header_bad;
  logic         truncated;
  logic [3:0]   field_status_next;

  always_comb begin
    source_address_next = '0;
    destination_address_next = '0;
    source_port_next = '0;
    destination_port_next = '0;
    sequence_next = '0;
    ack_next = '0;
    offset_next = '0;
    flags_next = '0;
    length_next = '0;
    header_bad = 1'b0;
    protocol_bad = 1'b0;
    next_header_bad = 1'b0;
    truncated = 1'b0;

    for (int index = 0; index < CANDIDATES; index++) begin
      int inner;
      int tcp;
      inner = FIRST_INNER + 4 * index;

      // inner IPv4
      tcp = inner + 20;
      header_bad |= walk_v4[index]
                    && (window_at(walk_window, inner) != IPV4_PLAIN
                        || window_at(walk_window, inner + 6)[5:0] != 6'd0
                        || window_at(walk_window, inner + 7) != 8'd0);
      protocol_bad |= walk_v4[index] && window_at(walk_window, inner + 9) != PROTOCOL_TCP;
      if (tcp > TCP_LAST_START) begin
        truncated |= walk_v4[index];
      end else begin
        source_address_next |= {128{walk_v4[index]}} & {80'd0, 16'hFFFF, window_long(walk_window, inner + 12)};
        destination_address_next |= {128{walk_v4[index]}} & {80'd0, 16'hFFFF, window_long(walk_window, inner + 16)};
        length_next |= {16{walk_v4[index]}} & window_word(walk_window, inner + 2);
        source_port_next |= {16{walk_v4[index]}} & window_word(walk_window, tcp);
        destination_port_next |= {16{walk_v4[index]}} & window_word(walk_window, tcp + 2);
        sequence_next |= {32{walk_v4[index]}} & window_long(walk_window, tcp + 4);
        ack_next |= {32{walk_v4[index]}} & window_long(walk_window, tcp + 8);
        offset_next |= {4{walk_v4[index]}} & window_at(walk_window, tcp + 12)[7:4];
        flags_next |= {8{walk_v4[index]}} & window_at(walk_window, tcp + 13);
      end

      // inner IPv6
      tcp = inner + 40;
      next_header_bad |= walk_v6[index] && window_at(walk_window, inner + 6) != PROTOCOL_TCP;
      if (tcp > TCP_LAST_START) begin
        truncated |= walk_v6[index];
      end else begin
        for (int part = 0; part < 4; part++) begin
          source_address_next[127 - 32*part -: 32] |= {32{walk_v6[index]}} & window_long(walk_window, inner + 8 + 4*part);
          destination_address_next[127 - 32*part -: 32] |= {32{walk_v6[index]}} & window_long(walk_window, inner + 24 + 4*part);
        end
        length_next |= {16{walk_v6[index]}} & window_word(walk_window, inner + 4);
        source_port_next |= {16{walk_v6[index]}} & window_word(walk_window, tcp);
        destination_port_next |= {16{walk_v6[index]}} & window_word(walk_window, tcp + 2);
        sequence_next |= {32{walk_v6[index]}} & window_long(walk_window, tcp + 4);
        ack_next |= {32{walk_v6[index]}} & window_long(walk_window, tcp + 8);
        offset_next |= {4{walk_v6[index]}} & window_at(walk_window, tcp + 12)[7:4];
        flags_next |= {8{walk_v6[index]}} & window_at(walk_window, tcp + 13);
      end
    end

    // check the inner header in walk order
    if (walk_status != STATUS_OK) begin
      field_status_next = walk_status;
    end else if (header_bad) begin
      field_status_next = STATUS_UNSUPPORTED;
    end else if (protocol_bad) begin
      field_status_next = STATUS_NOT_TCP;
    end else if (next_header_bad) begin
      field_status_next = STATUS_UNSUPPORTED;
    end else if (truncated) begin
      field_status_next = STATUS_TRUNCATED;
    end else begin
      field_status_next = STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= walk_valid;
    end
  end

  always_ff @(posedge clk) begin
    field_status <= field_status_next;
    field_gateway <= walk_gateway;
    field_has_ts <= walk_has_ts;
    field_ts <= walk_ts;
    field_v6 <= |walk_v6;
    field_length <= length_next;
    field_sequence <= sequence_next;
    field_ack <= ack_next;
    field_offset <= offset_next;
    field_flags <= flags_next;
    source_address <= source_address_next;
    destination_address <= destination_address_next;
    source_port <= source_port_next;
    destination_port <= destination_port_next;
  end

  assign endpoint_valid = field_valid;

  // subtract the headers from the IP length
  // SYN and FIN are added to the sequence number here, beside the subtraction,
  // so the next stage is a plain two-operand add.
  logic [16:0] payload_next;

  assign payload_next = {1'b0, field_length} - (field_v6 ? 17'd0 : 17'd20) - {11'd0, field_offset, 2'b00};

  always_ff @(posedge clk) begin
    if (rst) begin
      payload_valid <= 1'b0;
    end else begin
      payload_valid <= field_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (field_status == STATUS_OK && payload_next[16]) begin
      payload_status <= STATUS_UNSUPPORTED;
    end else begin
      payload_status <= field_status;
    end
    payload_gateway <= field_gateway;
    payload_has_ts <= field_has_ts;
    payload_ts <= field_ts;
    payload_length <= payload_next[15:0];
    payload_control <= field_flags[1] | field_flags[0];
    payload_sequence <= field_sequence + {31'd0, field_flags[1]} + {31'd0, field_flags[0]};
    payload_ack <= field_ack;
    payload_flags <= field_flags;
  end

  // finish the record, TCP fields only for status OK
  logic        accepted;
  logic [31:0] seq_end_next;

  assign accepted = payload_status == STATUS_OK;
  assign seq_end_next = payload_sequence + {16'd0, payload_length};

  always_ff @(posedge clk) begin
    if (rst) begin
      parsed_valid <= 1'b0;
    end else begin
      parsed_valid <= payload_valid;
    end
  end

  always_ff @(posedge clk) begin
    parsed_status <= payload_status;
    parsed_has_ts <= payload_has_ts;
    parsed_ts <= payload_ts;
    parsed_entering <= accepted & (payload_gateway | !dir_check);
    parsed_has_data <= accepted & (payload_length != 16'd0 || payload_control);
    parsed_has_ack <= accepted & payload_flags[4];
    parsed_seq_end <= accepted ? seq_end_next : 32'd0;
    parsed_ack <= accepted ? payload_ack : 32'd0;
    parsed_flags <= accepted ? payload_flags : 8'd0;
  end

endmodule
