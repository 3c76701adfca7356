// Analyzer reference model

package spa_ref_model;

  import spa_pkg::*;
  import spa_frame_pkg::*;

  localparam int SLICES = 4;

  // record framing at the tap
  localparam logic [1:0] FRAMING_NORMAL  = 2'd0;
  localparam logic [1:0] FRAMING_SHORT   = 2'd1;
  localparam logic [1:0] FRAMING_NO_LAST = 2'd2;

  // register reset values
  localparam logic [29:0] TIMEOUT_RESET   = 30'd500000000;
  localparam logic [23:0] TIME_STEP_RESET = 24'd48545;

  // parsed, hashed and numbered record
  typedef struct packed {
    logic         tap;
    logic [31:0]  number;
    logic [63:0]  ts;
    logic [3:0]   status;
    logic [127:0] src_addr;
    logic [127:0] dst_addr;
    logic [15:0]  src_port;
    logic [15:0]  dst_port;
    logic [31:0]  seq;
    logic [31:0]  ack;
    logic [31:0]  seq_end;
    logic [7:0]   tcp_flags;
    logic         has_data;
    logic         has_ack;
    logic         entering;
    logic         swapped;
    logic [31:0]  crc;
    logic [23:0]  sig;
    logic [7:0]   set;
    logic [2:0]   slice;
  } record_info_t;

  // outcome of one table access
  typedef struct packed {
    logic [2:0]   data_outcome;
    logic [1:0]   ack_outcome;
    logic [1:0]   way;
    logic [31:0]  transit;
    logic [31:0]  rtt;
    entry_t [3:0] ways;
  } access_result_t;

  // way scanned by the block whose loss event is still to come
  typedef struct packed {
    logic [2:0] slice;
    logic [7:0] set;
    logic [1:0] way;
    entry_t     entry;
  } scanned_way_t;

  // fields of one IP header
  typedef struct packed {
    logic [3:0]   status;
    logic [7:0]   protocol;
    logic [127:0] src;
    logic [127:0] dst;
    logic [15:0]  length_field;
    logic         is_v6;
    logic [7:0]   header_bytes;
  } ip_header_t;

  // register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CLK_SEL      = 12'h004;
  localparam logic [11:0] REG_CLK_STATUS   = 12'h008;
  localparam logic [11:0] REG_CTRL         = 12'h010;
  localparam logic [11:0] REG_STATUS       = 12'h014;
  localparam logic [11:0] REG_TIMEOUT      = 12'h018;
  localparam logic [11:0] REG_TIME_STEP    = 12'h01C;
  localparam logic [11:0] REG_GW_N3_ADDR   = 12'h020;
  localparam logic [11:0] REG_GW_N6_MAC_LO = 12'h024;
  localparam logic [11:0] REG_GW_N6_MAC_HI = 12'h028;
  localparam logic [11:0] REG_N3_RECORDS   = 12'h040;
  localparam logic [11:0] REG_N6_RECORDS   = 12'h044;
  localparam logic [11:0] REG_RECORD_EVENTS = 12'h048;
  localparam logic [11:0] REG_LOSS_EVENTS  = 12'h04C;
  localparam logic [11:0] REG_SET_FULL     = 12'h050;
  localparam logic [11:0] REG_PARSE_ERRORS = 12'h054;

  localparam logic [31:0] ID_VALUE = 32'h5350_4131;

  localparam logic [31:0] CTRL_SCAN_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_QUIESCE     = 32'h2;
  localparam logic [31:0] CTRL_DIR_CHECK   = 32'h4;

  // register copies
  logic [31:0] ctrl = CTRL_SCAN_ENABLE;
  logic [29:0] timeout = TIMEOUT_RESET;
  logic [23:0] time_step = TIME_STEP_RESET;
  logic        dir_check = 1'b0;
  logic [31:0] gw_n3_addr = 32'h0;
  logic [47:0] gw_n6_mac = 48'h0;

  // table and bookkeeping
  entry_t [3:0]  table_sets [SLICES][SETS];
  scanned_way_t  scanned_ways [$];
  int unsigned   count_records [2];
  int unsigned   count_record_events;
  int unsigned   count_loss_events;
  int unsigned   count_set_full;
  int unsigned   count_parse_errors;
  int unsigned   count_scan_explained;

  // slice pointer for rejected records, per tap
  logic [2:0]    spread [2] = '{3'd0, 3'd0};

  // The model lives in a class, so that the simulator calls it rather than copying it into every call site.
  class reference_model;

    // CRC-32 as in zlib
    static function logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
      logic [31:0] value;
      value = crc ^ {24'b0, data};
      for (int i = 0; i < 8; i++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
      end
      return value;
    endfunction

    static function logic [31:0] crc32_text(input string text);
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < text.len(); i++) begin
        crc = crc32_byte(crc, text[i]);
      end
      return ~crc;
    endfunction

    // flow hash over the canonical 37 bytes
    static function logic [31:0] flow_crc(input logic [127:0] low_addr, input logic [15:0] low_port,
                                             input logic [127:0] high_addr, input logic [15:0] high_port);
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int i = 15; i >= 0; i--) begin
        crc = crc32_byte(crc, low_addr[8*i +: 8]);
      end
      for (int i = 15; i >= 0; i--) begin
        crc = crc32_byte(crc, high_addr[8*i +: 8]);
      end
      crc = crc32_byte(crc, low_port[15:8]);
      crc = crc32_byte(crc, low_port[7:0]);
      crc = crc32_byte(crc, high_port[15:8]);
      crc = crc32_byte(crc, high_port[7:0]);
      crc = crc32_byte(crc, 8'd6);
      return ~crc;
    endfunction

    static function logic [2:0] slice_of(input logic [31:0] crc);
      logic [31:0] product;
      product = {16'b0, crc[31:16]} * SLICES;
      return 3'(product >> 16);
    endfunction

    // fill hash fields from the endpoints
    static function record_info_t hash_record(input record_info_t info);
      record_info_t result;
      logic [143:0] source;
      logic [143:0] destination;
      result = info;
      source = {info.src_addr, info.src_port};
      destination = {info.dst_addr, info.dst_port};
      result.swapped = source > destination;
      if (result.swapped) begin
        result.crc = flow_crc(info.dst_addr, info.dst_port, info.src_addr, info.src_port);
      end else begin
        result.crc = flow_crc(info.src_addr, info.src_port, info.dst_addr, info.dst_port);
      end
      result.set = result.crc[7:0];
      result.sig = result.crc[31:8];
      result.slice = slice_of(result.crc);
      return result;
    endfunction

    // hash of a flow seen from its client
    static function logic [31:0] flow_hash(input flow_t flow);
      record_info_t info;
      info = '0;
      info.src_addr = flow.client_addr;
      info.dst_addr = flow.server_addr;
      info.src_port = flow.client_port;
      info.dst_port = flow.server_port;
      info = hash_record(info);
      return info.crc;
    endfunction

    static function logic [7:0] frame_byte(input frame_t frame, input int index);
      return frame[8*index +: 8];
    endfunction

    static function logic [15:0] frame_half(input frame_t frame, input int index);
      return {frame[8*index +: 8], frame[8*(index + 1) +: 8]};
    endfunction

    static function logic [31:0] frame_word(input frame_t frame, input int index);
      return {frame_half(frame, index), frame_half(frame, index + 2)};
    endfunction

    static function logic [127:0] frame_address(input frame_t frame, input int index);
      logic [127:0] value;
      for (int i = 0; i < 16; i++) begin
        value[127 - 8*i -: 8] = frame[8*(index + i) +: 8];
      end
      return value;
    endfunction

    static function logic ipv6_extension(input logic [7:0] next);
      case (next)
        8'd0, 8'd43, 8'd44, 8'd50, 8'd51, 8'd60, 8'd135, 8'd139, 8'd140, 8'd253, 8'd254: return 1'b1;
        default: return 1'b0;
      endcase
    endfunction

    // one IP header at offset
    static function ip_header_t parse_ip(input frame_t frame, input int offset, input logic is_v6);
      ip_header_t header;
      logic [7:0] first;
      header = '0;
      header.is_v6 = is_v6;
      header.status = STATUS_OK;
      if (is_v6) begin
        if (offset + 40 > FRAME_BYTES) begin
          header.status = STATUS_TRUNCATED;
          return header;
        end
        header.length_field = frame_half(frame, offset + 4);
        header.protocol = frame_byte(frame, offset + 6);
        header.src = frame_address(frame, offset + 8);
        header.dst = frame_address(frame, offset + 24);
        header.header_bytes = 8'd40;
        if (ipv6_extension(header.protocol)) begin
          header.status = STATUS_UNSUPPORTED;
        end
        return header;
      end
      if (offset + 20 > FRAME_BYTES) begin
        header.status = STATUS_TRUNCATED;
        return header;
      end
      first = frame_byte(frame, offset);
      header.length_field = frame_half(frame, offset + 2);
      header.protocol = frame_byte(frame, offset + 9);
      header.src = ipv4_mapped(frame_word(frame, offset + 12));
      header.dst = ipv4_mapped(frame_word(frame, offset + 16));
      header.header_bytes = 8'd20;
      if (first != 8'h45) begin
        header.status = STATUS_UNSUPPORTED;
      end
      if ((frame_half(frame, offset + 6) & 16'h3FFF) != 16'h0) begin
        header.status = STATUS_UNSUPPORTED;
      end
      return header;
    endfunction

    // parser, hash and direction of one record
    static function record_info_t parse_record(input logic tap, input frame_t frame, input logic [1:0] framing,
                                                  input logic [63:0] ts);
      record_info_t info;
      ip_header_t outer;
      ip_header_t inner;
      logic [15:0] ethertype;
      logic [7:0] gtp_flags;
      logic [7:0] next;
      logic [7:0] length;
      int offset;
      int gtp;
      int gtp_length;
      int extensions;
      int tcp;
      int payload;
      logic [3:0] data_offset;

      info = '0;
      info.tap = tap;
      info.ts = (framing == FRAMING_SHORT) ? 64'h0 : ts;

      // close bad framing at once
      if (framing != FRAMING_NORMAL) begin
        info.status = STATUS_FRAMING;
        return info;
      end

      // skip Ethernet and one VLAN tag
      ethertype = frame_half(frame, 12);
      offset = 14;
      if (ethertype == 16'h8100) begin
        ethertype = frame_half(frame, 16);
        offset = 18;
        if (ethertype == 16'h8100) begin
          info.status = STATUS_NOT_IP;
          return info;
        end
      end
      if (ethertype != 16'h0800 && ethertype != 16'h86DD) begin
        info.status = STATUS_NOT_IP;
        return info;
      end

      // read the first IP header
      outer = parse_ip(frame, offset, ethertype == 16'h86DD);
      if (outer.status != STATUS_OK) begin
        info.status = outer.status;
        return info;
      end
      offset += int'(outer.header_bytes);
      inner = outer;

      // walk the radio side tunnel
      if (tap == 1'b0) begin
        if (outer.protocol != 8'd17) begin
          info.status = STATUS_NOT_GTPU;
          return info;
        end
        if (frame_half(frame, offset + 2) != 16'd2152) begin
          info.status = STATUS_NOT_GTPU;
          return info;
        end
        gtp = offset + 8;
        gtp_flags = frame_byte(frame, gtp);
        if (gtp_flags[7:5] != 3'd1 || gtp_flags[4] != 1'b1 || frame_byte(frame, gtp + 1) != 8'hFF) begin
          info.status = STATUS_NOT_GTPU;
          return info;
        end
        gtp_length = 8;
        if (gtp_flags[2:0] != 3'b0) begin
          // byte 11 is the next extension type only with E set
          next = gtp_flags[2] ? frame_byte(frame, gtp + 11) : 8'h0;
          gtp_length = 12;
          extensions = 0;
          while (next != 8'h0) begin
            if (extensions == 2) begin
              info.status = STATUS_UNSUPPORTED;
              return info;
            end
            length = frame_byte(frame, gtp + gtp_length);
            if (length != 8'd1 && length != 8'd2) begin
              info.status = STATUS_UNSUPPORTED;
              return info;
            end
            next = frame_byte(frame, gtp + gtp_length + 4 * int'(length) - 1);
            gtp_length += 4 * int'(length);
            extensions++;
          end
        end
        offset = gtp + gtp_length;
        inner = parse_ip(frame, offset, frame_byte(frame, offset) >> 4 == 8'd6);
        if (inner.status != STATUS_OK) begin
          info.status = inner.status;
          return info;
        end
        offset += int'(inner.header_bytes);
        info.entering = outer.dst[31:0] == gw_n3_addr;
      end else begin
        info.entering = {frame_half(frame, 0), frame_word(frame, 2)} == gw_n6_mac;
      end
      if (inner.protocol != 8'd6) begin
        info.status = STATUS_NOT_TCP;
        return info;
      end

      // read the TCP header
      tcp = offset;
      if (tcp + 14 > FRAME_BYTES) begin
        info.status = STATUS_TRUNCATED;
        return info;
      end
      info.src_addr = inner.src;
      info.dst_addr = inner.dst;
      info.src_port = frame_half(frame, tcp);
      info.dst_port = frame_half(frame, tcp + 2);
      info.seq = frame_word(frame, tcp + 4);
      info.ack = frame_word(frame, tcp + 8);
      data_offset = frame_byte(frame, tcp + 12) >> 4;
      info.tcp_flags = frame_byte(frame, tcp + 13);
      if (inner.is_v6) begin
        payload = int'(inner.length_field) - 4 * int'(data_offset);
      end else begin
        payload = int'(inner.length_field) - 20 - 4 * int'(data_offset);
      end
      if (payload < 0) begin
        info.status = STATUS_UNSUPPORTED;
        return info;
      end
      info.seq_end = info.seq + 32'(payload) + {31'b0, info.tcp_flags[1]} + {31'b0, info.tcp_flags[0]};
      info.has_data = info.seq_end != info.seq;
      info.has_ack = info.tcp_flags[4];
      if (!dir_check) begin
        info.entering = 1'b1;
      end
      info.status = STATUS_OK;
      return hash_record(info);
    endfunction

    // one read and one write of a set
    static function access_result_t table_access(input entry_t [3:0] ways, input record_info_t r);
      access_result_t result;
      int data_way;
      int ack_way;
      int free_way;
      logic seen;
      logic acked;
      logic [31:0] ts;
      logic [31:0] distance;

      result = '0;
      result.ways = ways;
      ts = r.ts[31:0];
      data_way = -1;
      ack_way = -1;
      free_way = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (ways[w].flags.valid && ways[w].sig == r.sig) begin
          if (ways[w].flags.swapped == r.swapped) begin
            if (data_way < 0) begin
              data_way = w;
            end
          end else if (ack_way < 0) begin
            ack_way = w;
          end
        end
        if (!ways[w].flags.valid && free_way < 0) begin
          free_way = w;
        end
      end

      // apply the data part
      if (r.has_data) begin
        if (data_way >= 0) begin
          result.way = 2'(data_way);
          seen = r.tap ? ways[data_way].flags.seen_n6 : ways[data_way].flags.seen_n3;
          if (!seen) begin
            if (r.seq_end == ways[data_way].seq_end) begin
              result.data_outcome = DATA_TRANSIT;
              if (r.tap) begin
                result.ways[data_way].flags.seen_n6 = 1'b1;
                result.ways[data_way].ts_n6 = ts;
                result.transit = ts - ways[data_way].ts_n3;
              end else begin
                result.ways[data_way].flags.seen_n3 = 1'b1;
                result.ways[data_way].ts_n3 = ts;
                result.transit = ts - ways[data_way].ts_n6;
              end
            end else begin
              result.data_outcome = DATA_NOT_SAMPLED;
            end
          end else begin
            distance = r.seq_end - ways[data_way].seq_end;
            if ($signed(distance) <= 0) begin
              result.data_outcome = DATA_RETRANSMISSION;
              result.ways[data_way].flags.retx = 1'b1;
            end else begin
              result.data_outcome = DATA_NOT_SAMPLED;
            end
          end
        end else if (r.entering) begin
          if (free_way >= 0) begin
            result.data_outcome = DATA_STARTED;
            result.way = 2'(free_way);
            result.ways[free_way] = '0;
            result.ways[free_way].sig = r.sig;
            result.ways[free_way].seq_end = r.seq_end;
            result.ways[free_way].flags.valid = 1'b1;
            result.ways[free_way].flags.dir = r.tap;
            result.ways[free_way].flags.swapped = r.swapped;
            if (r.tap) begin
              result.ways[free_way].ts_n6 = ts;
              result.ways[free_way].flags.seen_n6 = 1'b1;
            end else begin
              result.ways[free_way].ts_n3 = ts;
              result.ways[free_way].flags.seen_n3 = 1'b1;
            end
          end else begin
            result.data_outcome = DATA_SET_FULL;
          end
        end else begin
          result.data_outcome = DATA_NOT_SAMPLED;
        end
      end

      // apply the acknowledgment part
      if (r.has_ack && ack_way >= 0) begin
        distance = r.ack - ways[ack_way].seq_end;
        seen = r.tap ? ways[ack_way].flags.seen_n6 : ways[ack_way].flags.seen_n3;
        acked = r.tap ? ways[ack_way].flags.ack_n6 : ways[ack_way].flags.ack_n3;
        if (!distance[31] && !acked) begin
          if (seen) begin
            result.ack_outcome = ACK_RTT;
            result.rtt = ts - (r.tap ? ways[ack_way].ts_n6 : ways[ack_way].ts_n3);
          end else begin
            result.ack_outcome = ACK_UNSEEN;
          end
          if (r.tap) begin
            result.ways[ack_way].flags.ack_n6 = 1'b1;
          end else begin
            result.ways[ack_way].flags.ack_n3 = 1'b1;
          end
          if (result.ways[ack_way].flags.ack_n3 && result.ways[ack_way].flags.ack_n6) begin
            result.ways[ack_way].flags.valid = 1'b0;
          end
        end
      end
      return result;
    endfunction

    // record event fields
    static function logic [255:0] record_event_bits(input record_info_t r, input access_result_t a);
      logic [255:0] bits;
      bits = '0;
      bits[3:0] = KIND_RECORD;
      bits[4] = r.tap;
      bits[7:5] = r.slice;
      bits[15:8] = r.set;
      bits[17:16] = a.way;
      bits[21:18] = r.status;
      bits[24:22] = a.data_outcome;
      bits[26:25] = a.ack_outcome;
      bits[27] = r.entering;
      bits[63:32] = r.number;
      bits[127:64] = r.ts;
      bits[159:128] = a.transit;
      bits[191:160] = a.rtt;
      bits[223:192] = (r.status == STATUS_OK) ? r.seq_end : 32'h0;
      bits[247:224] = r.sig;
      bits[255:248] = r.tcp_flags;
      return bits;
    endfunction

    // bits that the specification fixes for this record
    static function logic [255:0] record_event_mask(input record_info_t r);
      logic [255:0] mask;
      mask = '1;
      if (r.status != STATUS_OK) begin
        mask[15:8] = '0;
        mask[27] = 1'b0;
        mask[247:224] = '0;
        mask[255:248] = '0;
      end else if (!r.has_data && !dir_check) begin
        mask[27] = 1'b0;
      end
      return mask;
    endfunction

    static function string status_name(input logic [3:0] status);
      case (status)
        STATUS_OK:          return "OK";
        STATUS_NOT_IP:      return "NOT_IP";
        STATUS_NOT_GTPU:    return "NOT_GTPU";
        STATUS_NOT_TCP:     return "NOT_TCP";
        STATUS_TRUNCATED:   return "TRUNCATED";
        STATUS_UNSUPPORTED: return "UNSUPPORTED";
        STATUS_FRAMING:     return "FRAMING";
        default:            return $sformatf("status%0d", status);
      endcase
    endfunction

    static function string data_name(input logic [2:0] outcome);
      case (outcome)
        DATA_NONE:           return "NONE";
        DATA_STARTED:        return "STARTED";
        DATA_TRANSIT:        return "TRANSIT";
        DATA_RETRANSMISSION: return "RETRANSMISSION";
        DATA_SET_FULL:       return "SET_FULL";
        DATA_NOT_SAMPLED:    return "NOT_SAMPLED";
        default:             return $sformatf("data%0d", outcome);
      endcase
    endfunction

    static function string ack_name(input logic [1:0] outcome);
      case (outcome)
        ACK_NONE:   return "NONE";
        ACK_RTT:    return "RTT";
        ACK_UNSEEN: return "ACK_UNSEEN";
        default:    return $sformatf("ack%0d", outcome);
      endcase
    endfunction

    // readable record event
    static function string describe_record_event(input logic [255:0] bits);
      return $sformatf("tap %0d #%0d slice %0d set %0d way %0d %s data %s ack %s entering %0d ts %0d transit %0d rtt %0d end %0d sig %h flags %h",
                       bits[4], bits[63:32], bits[7:5], bits[15:8], bits[17:16], status_name(bits[21:18]),
                       data_name(bits[24:22]), ack_name(bits[26:25]), bits[27], bits[127:64], bits[159:128],
                       bits[191:160], bits[223:192], bits[247:224], bits[255:248]);
    endfunction

    static function string describe_entry(input entry_t entry);
      return $sformatf("valid %0d dir %0d seen %0d%0d ack %0d%0d retx %0d swapped %0d end %0d ts_n3 %0d ts_n6 %0d sig %h",
                       entry.flags.valid, entry.flags.dir, entry.flags.seen_n3, entry.flags.seen_n6,
                       entry.flags.ack_n3, entry.flags.ack_n6, entry.flags.retx, entry.flags.swapped,
                       entry.seq_end, entry.ts_n3, entry.ts_n6, entry.sig);
    endfunction

    static function logic entry_stale(input entry_t entry, input logic [31:0] now);
      logic [31:0] age;
      age = now - (entry.flags.dir ? entry.ts_n6 : entry.ts_n3);
      return entry.flags.valid && age >= {2'b0, timeout};
    endfunction

    // side named by the first missing milestone
    static function logic loss_side(input entry_flags_t flags);
      if (!flags.dir) begin
        if (!flags.seen_n3) return SIDE_RADIO;
        if (!flags.seen_n6) return SIDE_CORE;
        if (!flags.ack_n6) return SIDE_CORE;
        return SIDE_RADIO;
      end
      if (!flags.seen_n6) return SIDE_CORE;
      if (!flags.seen_n3) return SIDE_RADIO;
      if (!flags.ack_n3) return SIDE_RADIO;
      return SIDE_CORE;
    endfunction

    // slice of a rejected record, in turn from slice 0 after a core reset
    static function logic [2:0] spread_slice(input logic tap);
      logic [2:0] slice;
      slice = spread[tap];
      spread[tap] = (slice == 3'(SLICES - 1)) ? 3'd0 : slice + 3'd1;
      return slice;
    endfunction

    static function int ones(input logic [3:0] mask);
      return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
    endfunction

    // keep the model's copies of the settings
    static function void register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
      logic [31:0] mask;
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      case (address)
        REG_CTRL: begin
          ctrl = (ctrl & ~mask) | (data & mask & 32'h7);
          dir_check = ctrl[2];
        end
        REG_TIMEOUT: begin
          timeout = 30'(({2'b0, timeout} & ~mask) | (data & mask));
        end
        REG_TIME_STEP: begin
          time_step = 24'(({8'b0, time_step} & ~mask) | (data & mask));
        end
        REG_GW_N3_ADDR: begin
          gw_n3_addr = (gw_n3_addr & ~mask) | (data & mask);
        end
        REG_GW_N6_MAC_LO: begin
          gw_n6_mac[31:0] = (gw_n6_mac[31:0] & ~mask) | (data & mask);
        end
        REG_GW_N6_MAC_HI: begin
          gw_n6_mac[47:32] = 16'((gw_n6_mac[47:32] & ~mask[15:0]) | (data[15:0] & mask[15:0]));
        end
        default: begin
        end
      endcase
    endfunction

    // start of a core reset
    static function void reset_core();
      timeout = TIMEOUT_RESET;
      time_step = TIME_STEP_RESET;
      ctrl = CTRL_SCAN_ENABLE;
      dir_check = 1'b0;
      gw_n3_addr = 32'h0;
      gw_n6_mac = 48'h0;
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < SETS; i++) begin
          table_sets[s][i] = '0;
        end
      end
      scanned_ways.delete();
      spread[0] = 3'd0;
      spread[1] = 3'd0;
      count_records[0] = 0;
      count_records[1] = 0;
      count_record_events = 0;
      count_loss_events = 0;
      count_set_full = 0;
      count_parse_errors = 0;
    endfunction

    // check a record event and update the table; empty string when it matches
    static function string record_event(input record_info_t r, input logic [255:0] bits, input logic [63:0] now_upper);
      access_result_t result;
      access_result_t first_result;
      logic [255:0] expected;
      logic [255:0] mask;
      entry_t [3:0] ways;
      entry_t [3:0] trial;
      logic [3:0] candidates;
      logic [3:0] choice;
      logic matched;

      count_record_events++;
      mask = record_event_mask(r);
      if (r.status != STATUS_OK) begin
        count_parse_errors++;
        result = '0;
        expected = record_event_bits(r, result);
        if (((expected ^ bits) & mask) != 0) begin
          return $sformatf("expected %s\n    got      %s", describe_record_event(expected), describe_record_event(bits));
        end
        return "";
      end

      // check the hash fields before the table is consulted
      result = '0;
      expected = record_event_bits(r, result);
      if (bits[7:5] != r.slice || bits[15:8] != r.set || bits[247:224] != r.sig) begin
        return $sformatf("wrong slice, set or signature\n    expected %s\n    got      %s",
                         describe_record_event(expected), describe_record_event(bits));
      end

      // try the ways that a scan may already have retired, fewest first
      ways = table_sets[r.slice][r.set];
      candidates = '0;
      for (int w = 0; w < WAYS; w++) begin
        candidates[w] = entry_stale(ways[w], now_upper[31:0]);
      end
      matched = 1'b0;
      choice = '0;
      first_result = table_access(ways, r);
      for (int count = 0; count <= WAYS && !matched; count++) begin
        for (int m = 0; m < 16 && !matched; m++) begin
          if (ones(4'(m)) == count && (4'(m) & ~candidates) == 4'b0) begin
            trial = ways;
            for (int w = 0; w < WAYS; w++) begin
              if (m[w]) begin
                trial[w].flags.valid = 1'b0;
              end
            end
            result = table_access(trial, r);
            expected = record_event_bits(r, result);
            if (((expected ^ bits) & mask) == 0) begin
              matched = 1'b1;
              choice = 4'(m);
            end
          end
        end
      end
      if (!matched) begin
        expected = record_event_bits(r, first_result);
        return $sformatf("expected %s\n    got      %s\n    set before: %s | %s | %s | %s",
                         describe_record_event(expected), describe_record_event(bits),
                         describe_entry(ways[0]), describe_entry(ways[1]), describe_entry(ways[2]), describe_entry(ways[3]));
      end

      // keep retired ways until their loss events arrive
      for (int w = 0; w < WAYS; w++) begin
        if (choice[w]) begin
          scanned_ways.push_back('{slice: r.slice, set: r.set, way: 2'(w), entry: ways[w]});
          count_scan_explained++;
        end
      end
      table_sets[r.slice][r.set] = result.ways;
      if (result.data_outcome == DATA_SET_FULL) begin
        count_set_full++;
      end
      return "";
    endfunction

    // check a loss event against the table and retire the way
    static function string loss_event(input logic [255:0] bits, input logic [63:0] now_upper);
      entry_t entry;
      logic [2:0] slice;
      logic [7:0] set;
      logic [1:0] way;
      logic [63:0] now;
      logic found;

      count_loss_events++;
      slice = bits[7:5];
      set = bits[15:8];
      way = bits[17:16];
      now = bits[127:64];
      entry.flags = bits[25:18];
      entry.ts_n3 = bits[159:128];
      entry.ts_n6 = bits[191:160];
      entry.seq_end = bits[223:192];
      entry.sig = bits[247:224];
      if (bits[31:26] != 0 || bits[63:32] != 0 || bits[255:248] != 0) begin
        return $sformatf("loss event has nonzero reserved bits: %h", bits);
      end
      if (int'(slice) >= SLICES) begin
        return $sformatf("loss event names slice %0d", slice);
      end

      // find the way among retired ways, then in the table
      found = 1'b0;
      for (int i = 0; i < scanned_ways.size() && !found; i++) begin
        if (scanned_ways[i].slice == slice && scanned_ways[i].set == set && scanned_ways[i].way == way &&
            scanned_ways[i].entry == entry) begin
          scanned_ways.delete(i);
          found = 1'b1;
        end
      end
      if (!found) begin
        if (table_sets[slice][set][way] != entry) begin
          return $sformatf("loss event for slice %0d set %0d way %0d\n    got   %s\n    table %s",
                           slice, set, way, describe_entry(entry), describe_entry(table_sets[slice][set][way]));
        end
        table_sets[slice][set][way].flags.valid = 1'b0;
      end

      // check staleness, side and time
      if (!entry_stale(entry, now[31:0])) begin
        return $sformatf("loss event for an entry that is not stale at now %0d (timeout %0d): %s",
                         now, timeout, describe_entry(entry));
      end
      if (bits[4] != loss_side(entry.flags)) begin
        return $sformatf("loss event side %0d, expected %0d: %s", bits[4], loss_side(entry.flags), describe_entry(entry));
      end
      if (now > now_upper) begin
        return $sformatf("loss event time %0d is later than any possible now (%0d)", now, now_upper);
      end
      return "";
    endfunction

    // ways that should have been reported by now
    static function int stale_left(input logic [31:0] now_lower, input bit verbose);
      int count;
      count = scanned_ways.size();
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < SETS; i++) begin
          for (int w = 0; w < WAYS; w++) begin
            if (entry_stale(table_sets[s][i][w], now_lower)) begin
              if (verbose && count < 4) begin
                $display("  unreported stale way: slice %0d set %0d way %0d %s", s, i, w,
                         describe_entry(table_sets[s][i][w]));
              end
              count++;
            end
          end
        end
      end
      return count;
    endfunction

    static function int valid_ways();
      int count;
      count = 0;
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < SETS; i++) begin
          for (int w = 0; w < WAYS; w++) begin
            count += int'(table_sets[s][i][w].flags.valid);
          end
        end
      end
      return count;
    endfunction

  endclass

endpackage
