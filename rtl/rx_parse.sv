// Receive frame parser

module rx_parse
  import gvrx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // MAC receive stream
  input  logic [255:0]         rx_axis_tdata,
  input  logic [31:0]          rx_axis_tkeep,
  input  logic                 rx_axis_tvalid,
  input  logic                 rx_axis_tlast,
  input  logic                 rx_axis_tuser,

  // beats, three cycles after the MAC
  output logic                 beat_valid,
  output logic                 beat_last,
  output logic                 beat_user,
  output logic [5:0]           beat_count,
  output logic [255:0]         beat_data,

  // GVSP packet, with its header's last beat (payload) or its frame's last beat (leader, trailer)
  output logic                 packet_valid,
  output logic [1:0]           packet_type,
  output logic [15:0]          packet_port,
  output logic [BLOCK_W-1:0]   packet_block,
  output logic [ID_W-1:0]      packet_id,
  output logic                 packet_extended,
  output logic [PAYLOAD_W-1:0] packet_bytes,
  output logic [2:0]           packet_shift,

  // configuration frame, with its last beat
  output logic                 config_valid,
  output logic [7:0]           config_opcode,
  output logic [STREAM_W-1:0]  config_stream,
  output logic [2:0]           config_flags,
  output logic [15:0]          config_field,
  output logic [PAYLOAD_W-1:0] config_bytes
);

  // Fields past the IPv4 header sit at fixed offsets from its end U, and U = 2 mod 4. They are
  // taken as 32-bit words u+1, u+3, u+4, u+6 and u+7 of the frame, where U = 4u + 2.
  localparam int FIELDS = 5;
  localparam int UDP_WORD = 0;
  localparam int GVSP_WORD = 1;
  localparam int GVSP_ID_WORD = 2;
  localparam int EXTENDED_WORD = 3;
  localparam int EXTENDED_ID_WORD = 4;
  localparam int HEAD_BYTES = 10;

  function automatic logic [4:0] field_offset(input int field);
    case (field)
      0: return 5'd1;
      1: return 5'd3;
      2: return 5'd4;
      3: return 5'd6;
      default: return 5'd7;
    endcase
  endfunction

  function automatic logic [7:0] frame_byte(input logic [255:0] data, input int position);
    return data[8*position +: 8];
  endfunction

  // The valid bytes form a thermometer code, so each count bit is an OR of group edges
  function automatic logic [5:0] keep_count(input logic [31:0] keep);
    logic [5:0] count;
    count = '0;
    count[5] = keep[31];
    for (int b = 0; b < 5; b++) begin
      for (int j = 1; j * (1 << b) <= 31; j += 2) begin
        count[b] = count[b] | (keep[j*(1<<b)-1] & ~keep[(j+1)*(1<<b)-1]);
      end
    end
    return count;
  endfunction

  // Stage A: MAC inputs

  logic         in_valid;
  logic         in_last;
  logic         in_user;
  logic [31:0]  in_keep;
  logic [255:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_axis_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    in_last <= rx_axis_tlast;
    in_user <= rx_axis_tuser;
    in_keep <= rx_axis_tkeep;
    in_data <= rx_axis_tdata;
  end

  // Stage B: header fields and checksum

  logic [2:0]  in_index;
  logic        first;
  logic        vlan;
  logic [15:0] ether_type;
  logic [7:0]  head [HEAD_BYTES];
  logic [4:0]  word_base;
  logic [6:0]  header_end;

  logic        frame_vlan;
  logic        frame_ipv4;
  logic        frame_config;
  logic [7:0]  frame_head [HEAD_BYTES];
  logic [6:0]  frame_end;
  logic [4:0]  frame_position [FIELDS];
  logic [FIELDS-1:0][31:0] frame_word;
  logic [20:0] frame_sum;

  logic [15:0] sum_mask;
  logic [16:0] sum_pair [8];
  logic [17:0] sum_quad [4];
  logic [18:0] sum_octet [2];
  logic [19:0] sum_beat;

  logic         parse_valid;
  logic         parse_last;
  logic         parse_user;
  logic [5:0]   parse_count;
  logic [2:0]   parse_index;
  logic [255:0] parse_data;

  // Count beats within the frame, saturating at four
  always_ff @(posedge clk) begin
    if (rst) begin
      in_index <= '0;
    end else if (in_valid) begin
      if (in_last) begin
        in_index <= '0;
      end else if (in_index != 3'd4) begin
        in_index <= in_index + 3'd1;
      end
    end
  end

  assign first = in_index == '0;

  // Decode the Ethernet header and the first IPv4 bytes from beat 0
  assign vlan = frame_byte(in_data, 12) == 8'h81 && frame_byte(in_data, 13) == 8'h00;
  assign ether_type = vlan ? {frame_byte(in_data, 16), frame_byte(in_data, 17)} : {frame_byte(in_data, 12), frame_byte(in_data, 13)};

  always_comb begin
    for (int i = 0; i < HEAD_BYTES; i++) begin
      head[i] = vlan ? frame_byte(in_data, 18 + i) : frame_byte(in_data, 14 + i);
    end
  end

  assign word_base = (vlan ? 5'd4 : 5'd3) + 5'(head[0][3:0]);
  assign header_end = (vlan ? 7'd18 : 7'd14) + {1'b0, head[0][3:0], 2'b00};

  // Gate the header fields
  logic header_load;
  logic header_clk;

  assign header_load = in_valid && first;

  gvrx_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    frame_vlan <= vlan;
    frame_ipv4 <= ether_type == 16'h0800;
    frame_config <= ether_type == CONFIG_ETHERTYPE;
    frame_end <= header_end;
    for (int i = 0; i < HEAD_BYTES; i++) begin
      frame_head[i] <= head[i];
    end
    for (int f = 0; f < FIELDS; f++) begin
      frame_position[f] <= word_base + field_offset(f);
    end
  end

  // Capture each field word from the beat that holds it
  for (genvar f = 0; f < FIELDS; f++) begin : gen_field_word
    logic word_load;
    logic word_clk;

    assign word_load = in_valid && !first && in_index == {1'b0, frame_position[f][4:3]};

    gvrx_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      frame_word[f] <= in_data[32*frame_position[f][2:0] +: 32];
    end
  end

  // Select the 16-bit words inside the IPv4 header. In beat 0 it starts at byte 14 or 18 and
  // runs to the end of the beat, since U is at least 34 once IHL is valid.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (first) begin
        sum_mask[i] = i >= 9 || (i >= 7 && !vlan);
      end else begin
        sum_mask[i] = {in_index, 4'(i)} < {1'b0, frame_end[6:1]};
      end
    end
  end

  // Add the selected words as a tree. The one's complement sum is taken in byte-swapped order,
  // which leaves the all-ones check unchanged.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sum_pair[i] = (sum_mask[2*i] ? 17'(in_data[32*i +: 16]) : 17'd0) + (sum_mask[2*i+1] ? 17'(in_data[32*i+16 +: 16]) : 17'd0);
    end
    for (int i = 0; i < 4; i++) begin
      sum_quad[i] = 18'(sum_pair[2*i]) + 18'(sum_pair[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      sum_octet[i] = 19'(sum_quad[2*i]) + 19'(sum_quad[2*i+1]);
    end
    sum_beat = 20'(sum_octet[0]) + 20'(sum_octet[1]);
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      frame_sum <= (first ? 21'd0 : frame_sum) + 21'(sum_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_valid <= 1'b0;
    end else begin
      parse_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    parse_last <= in_last;
    parse_user <= in_user;
    parse_count <= keep_count(in_keep);
    parse_index <= in_index;
    parse_data <= in_data;
  end

  // Stage C: checks and packet decision

  logic [3:0]   version;
  logic [3:0]   ihl;
  logic         more_fragments;
  logic [12:0]  fragment_offset;
  logic [16:0]  folded_sum;
  logic [15:0]  udp_length;
  logic         extended;
  logic [3:0]   format;
  logic [6:0]   headers;
  logic [6:0]   payload_start;
  logic [5:0]   start_lane;
  logic [2:0]   start_beat;
  logic [16:0]  payload_length;
  logic         ip_ok;
  logic         leader;
  logic         trailer;
  logic         payload;
  logic         header_done;
  logic         header_here;
  logic         payload_event;
  logic         edge_event;
  logic         config_event;
  logic [15:0]  config_width;
  logic [15:0]  config_payload;
  logic         format_bad;
  logic         width_bad;
  logic         payload_bad;
  logic         settings_bad;

  assign version = frame_head[0][7:4];
  assign ihl = frame_head[0][3:0];
  assign more_fragments = frame_head[6][5];
  assign fragment_offset = {frame_head[6][4:0], frame_head[7]};
  assign folded_sum = 17'(frame_sum[15:0]) + 17'(frame_sum[20:16]);

  assign udp_length = {frame_word[UDP_WORD][23:16], frame_word[UDP_WORD][31:24]};
  assign extended = frame_word[GVSP_WORD][23];
  assign format = frame_word[GVSP_WORD][19:16];
  assign headers = extended ? 7'd28 : 7'd16;
  assign payload_start = frame_end + headers;
  assign start_lane = {1'b0, payload_start[4:0]};
  assign start_beat = {1'b0, payload_start[6:5]};
  assign payload_length = 17'(udp_length) - 17'(headers);

  // Check IPv4, UDP and the GVSP length
  assign ip_ok = frame_ipv4
              && version == 4'd4
              && ihl >= 4'd5
              && folded_sum == 17'h0ffff
              && frame_head[9] == 8'd17
              && !more_fragments
              && fragment_offset == '0
              && payload_length[16:PAYLOAD_W] == '0;

  assign leader = format == 4'd1;
  assign trailer = format == 4'd2;
  assign payload = format == 4'd3 && payload_length != '0;

  // Find the beat that ends the header, which the frame must reach
  assign header_here = parse_index == start_beat && (!parse_last || parse_count >= start_lane);
  assign header_done = parse_index > start_beat || header_here;

  assign payload_event = parse_valid && ip_ok && payload && header_here;
  assign edge_event = parse_valid && parse_last && ip_ok && (leader || trailer) && header_done;
  // Drop stream settings outside their ranges, with the payload field checked in full before it is cut to 14 bits
  assign config_width = {frame_head[4], frame_head[5]};
  assign config_payload = {frame_head[6], frame_head[7]};
  assign format_bad = frame_head[2][2:0] > FMT_MONO12PACKED;
  assign width_bad = config_width < WIDTH_MIN;
  assign payload_bad = config_payload < PAYLOAD_MIN || config_payload > PAYLOAD_MAX;
  assign settings_bad = frame_head[0] == OP_STREAM && (format_bad || width_bad || payload_bad);

  assign config_event = parse_valid && parse_last && !parse_user && frame_config && (parse_index != '0 || parse_count >= (frame_vlan ? 6'd26 : 6'd22))
                     && !settings_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      packet_valid <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      beat_valid <= parse_valid;
      packet_valid <= payload_event || edge_event;
      config_valid <= config_event;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= parse_last;
    beat_user <= parse_user;
    beat_count <= parse_count;
    beat_data <= parse_data;
  end

  always_ff @(posedge clk) begin
    packet_type <= payload ? PKT_PAYLOAD : (leader ? PKT_LEADER : PKT_TRAILER);
    packet_port <= {frame_word[UDP_WORD][7:0], frame_word[UDP_WORD][15:8]};
    packet_extended <= extended;
    packet_bytes <= payload_length[PAYLOAD_W-1:0];
    packet_shift <= payload_start[4:2];
    if (extended) begin
      packet_block <= {frame_word[EXTENDED_WORD][7:0], frame_word[EXTENDED_WORD][15:8]};
      packet_id <= {frame_word[EXTENDED_WORD][31:24], frame_word[EXTENDED_ID_WORD][7:0], frame_word[EXTENDED_ID_WORD][15:8]};
    end else begin
      packet_block <= {frame_word[GVSP_WORD][7:0], frame_word[GVSP_WORD][15:8]};
      packet_id <= {frame_word[GVSP_WORD][31:24], frame_word[GVSP_ID_WORD][7:0], frame_word[GVSP_ID_WORD][15:8]};
    end
  end

  always_ff @(posedge clk) begin
    config_opcode <= frame_head[0];
    config_stream <= frame_head[1][STREAM_W-1:0];
    config_flags <= frame_head[2][2:0];
    config_field <= {frame_head[4], frame_head[5]};
    config_bytes <= {frame_head[6][PAYLOAD_W-9:0], frame_head[7]};
  end

endmodule
