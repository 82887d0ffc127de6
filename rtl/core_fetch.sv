// Core-side fetch and beat planning

module core_fetch
  import gvrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // payload FIFO read port, and its clear by a receive-side reset
  output logic                rd_en,
  output logic                rd_high,
  input  half_t               rd_data,
  input  logic [2:0]          rd_avail,
  input  logic                fifo_clear,

  // unpack
  output beat_cmd_t           beat_cmd,
  input  tail_t               tail,

  // dma_out
  output logic                burst_valid,
  output burst_t              burst,
  output logic                burst_open,
  output logic                burst_amend,
  output logic [STREAM_W-1:0] open_stream,
  output logic                open_group,
  output logic [3:0]          open_words,
  input  logic                record_free,
  input  logic                credit_valid,
  input  logic [STREAM_W-1:0] credit_stream,
  input  logic [3:0]          credit_count,

  // resend requests
  output logic                resend_valid,
  output logic [127:0]        resend_data,
  input  logic                resend_ready
);

  // Context entry, 184 bits. A residue at a packet boundary is a whole number of bytes modulo the pixel
  // size, so it never exceeds 8 bits; the marker bit above it gives its length.
  typedef struct packed {
    logic [15:0]          width;
    logic [PAYLOAD_W-1:0] payload_bytes;
    logic [BLOCK_W-1:0]   block_id;
    logic [ID_W-1:0]      expected;
    logic [LINE_W-1:0]    line;
    logic [15:0]          offset;
    logic [8:0]           residue;
    logic [ID_W-1:0]      hole_first;
    logic [ID_W-1:0]      hole_last;
    logic [7:0]           hole_tail;
    logic [7:0]           hole_head;
    logic                 hole_headless;
    logic                 word_open;
    logic [2:0]           group_lines;
    logic [3:0]           group_fill;
  } context_t;

  // position after one beat
  typedef struct packed {
    logic              eol;
    logic [1:0]        words;
    logic [LINE_W-1:0] line;
    logic [15:0]       offset;
    logic [15:0]       remaining;
  } step_t;

  // sequencer phases, lowest pending first
  localparam int DO_HEAD       = 0;
  localparam int DO_SETTLE     = 1;
  localparam int DO_POST_CLOSE = 2;
  localparam int DO_PARK       = 3;
  localparam int DO_LOAD       = 4;
  localparam int DO_CHECK      = 5;
  localparam int DO_VERDICT    = 6;
  localparam int DO_RESTORE    = 7;
  localparam int DO_WAIT       = 8;
  localparam int DO_CLOSE      = 9;
  localparam int DO_FRAME_END  = 10;
  localparam int DO_PLACE      = 11;
  localparam int DO_APPLY      = 12;
  localparam int DO_SETUP      = 13;
  localparam int PHASES        = 14;

  // captured entry classes
  localparam logic [2:0] ENTRY_NONE    = 3'd0;
  localparam logic [2:0] ENTRY_PAYLOAD = 3'd1;
  localparam logic [2:0] ENTRY_LEADER  = 3'd2;
  localparam logic [2:0] ENTRY_TRAILER = 3'd3;
  localparam logic [2:0] ENTRY_COMMAND = 3'd4;

  // destinations of the residue that unpack reports at a packet end
  localparam logic [1:0] TAIL_NONE    = 2'd0;
  localparam logic [1:0] TAIL_RESIDUE = 2'd1;
  localparam logic [1:0] TAIL_HOLE    = 2'd2;

  // Places in dma_out's burst queue. A group makes one record from its halves, when it is opened or else
  // when it is full, and spans at least four halves. The seven halves from a new entry back to the one
  // that can still open a group therefore touch at most three groups; one more place covers the head
  // pixel that a resent packet adds after its end.
  localparam int RECORDS        = 16;
  localparam int RECORD_RESERVE = 4;

  // pixel size in bits
  function automatic logic [3:0] pixel_bits(input logic [2:0] code);
    case (code)
      FMT_MONO10P: pixel_bits = 4'd10;
      FMT_MONO12P: pixel_bits = 4'd12;
      FMT_MONO10PACKED: pixel_bits = 4'd12;
      FMT_MONO12PACKED: pixel_bits = 4'd12;
      default: pixel_bits = 4'd8;
    endcase
  endfunction

  // 8 x count bits as whole pixels and remaining bits; the pixels come as {pixels + 1, pixels} for the two
  // carries of the residue loop, less one on the first beat after a gap, which drops its leading part pixel
  function automatic logic [13:0] split_bits(input logic [4:0] count, input logic ten_bit, input logic twelve_bit,
                                             input logic skip);
    logic [8:0] ten;
    logic [8:0] twelve;
    logic [4:0] pixels;
    logic [3:0] bits;
    case (count)
      5'd1: ten = {5'd0, 4'd8};
      5'd2: ten = {5'd1, 4'd6};
      5'd3: ten = {5'd2, 4'd4};
      5'd4: ten = {5'd3, 4'd2};
      5'd5: ten = {5'd4, 4'd0};
      5'd6: ten = {5'd4, 4'd8};
      5'd7: ten = {5'd5, 4'd6};
      5'd8: ten = {5'd6, 4'd4};
      5'd9: ten = {5'd7, 4'd2};
      5'd10: ten = {5'd8, 4'd0};
      5'd11: ten = {5'd8, 4'd8};
      5'd12: ten = {5'd9, 4'd6};
      5'd13: ten = {5'd10, 4'd4};
      5'd14: ten = {5'd11, 4'd2};
      5'd15: ten = {5'd12, 4'd0};
      5'd16: ten = {5'd12, 4'd8};
      default: ten = '0;
    endcase
    case (count)
      5'd1: twelve = {5'd0, 4'd8};
      5'd2: twelve = {5'd1, 4'd4};
      5'd3: twelve = {5'd2, 4'd0};
      5'd4: twelve = {5'd2, 4'd8};
      5'd5: twelve = {5'd3, 4'd4};
      5'd6: twelve = {5'd4, 4'd0};
      5'd7: twelve = {5'd4, 4'd8};
      5'd8: twelve = {5'd5, 4'd4};
      5'd9: twelve = {5'd6, 4'd0};
      5'd10: twelve = {5'd6, 4'd8};
      5'd11: twelve = {5'd7, 4'd4};
      5'd12: twelve = {5'd8, 4'd0};
      5'd13: twelve = {5'd8, 4'd8};
      5'd14: twelve = {5'd9, 4'd4};
      5'd15: twelve = {5'd10, 4'd0};
      5'd16: twelve = {5'd10, 4'd8};
      default: twelve = '0;
    endcase
    if (ten_bit) begin
      {pixels, bits} = ten;
    end else if (twelve_bit) begin
      {pixels, bits} = twelve;
    end else begin
      pixels = count;
      bits = 4'd0;
    end
    split_bits = {pixels + 5'(!skip), pixels - 5'(skip), bits};
  endfunction

  function automatic logic [5:0] bit_length(input logic [31:0] value);
    bit_length = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  function automatic logic [3:0] residue_length(input logic [8:0] marker);
    residue_length = 4'd0;
    for (int i = 1; i < 9; i++) begin
      if (marker[i]) begin
        residue_length = 4'(i);
      end
    end
  endfunction

  function automatic logic [7:0] residue_bits(input logic [8:0] marker);
    residue_bits = marker[7:0] & ~(8'(1) << residue_length(marker));
  endfunction

  function automatic logic [8:0] residue_marker(input logic [3:0] length, input logic [7:0] bits);
    logic [8:0] mask;
    mask = (9'(1) << length) - 9'd1;
    residue_marker = (9'(bits) & mask) | (9'(1) << length);
  endfunction

  // Advance the position by the pixels of one beat. A beat moves the position by at most 17 pixels, so the
  // upper bits only step by one; their stepped values, and the word counts, come in precomputed.
  function automatic step_t advance(input logic [4:0] pixels, input logic [LINE_W-1:0] line,
                                    input logic [LINE_W-1:0] line_up, input logic [15:0] offset,
                                    input logic [10:0] offset_up, input logic [15:0] remaining,
                                    input logic [10:0] remaining_down, input logic remaining_small,
                                    input logic [15:0] width, input logic [11:0] width_down,
                                    input logic [4:0] word_room, input logic eol_two);
    logic [5:0] beyond;
    logic [5:0] offset_low;
    logic [5:0] remaining_low;
    logic [4:0] width_low;
    advance.eol = remaining_small & remaining[4:0] <= pixels;
    beyond = 6'(pixels) - 6'(remaining[4:0]);
    offset_low = 6'(offset[4:0]) + 6'(pixels);
    remaining_low = 6'(remaining[4:0]) - 6'(pixels);
    width_low = 5'(width[3:0]) - 5'(beyond);
    if (advance.eol) begin
      advance.line = line_up;
      advance.offset = 16'(beyond);
      advance.remaining = {width_low[4] ? width_down : width[15:4], width_low[3:0]};
      advance.words = eol_two ? 2'd2 : 2'd1;
    end else begin
      advance.line = line;
      advance.offset = {offset_low[5] ? offset_up : offset[15:5], offset_low[4:0]};
      advance.remaining = {remaining_low[5] ? remaining_down : remaining[15:5], remaining_low[4:0]};
      advance.words = pixels >= word_room ? 2'd1 : 2'd0;
    end
  endfunction

  // read issue and halves in flight
  logic                high_next;
  logic                tag1_valid;
  logic                tag1_high;
  logic                tag2_valid;
  logic                tag2_high;
  logic                tag3_valid;
  logic                tag3_high;
  logic                pop_q1;
  logic                half_live;
  logic                clear_seen;
  logic                issue_low;
  logic                running;
  logic                avail_ok;
  logic                credit_ok;
  logic [4:0]          reserve_idle;
  logic signed [6:0]   deficit_next;
  logic signed [6:0]   deficit_idle;
  logic signed [6:0]   deficit_read;
  logic [4:0]          idle_low;
  logic [4:0]          read_low;
  logic signed [6:0]   idle_after;
  logic signed [6:0]   read_after;
  logic [8:0]          covered;
  logic signed [6:0]   deficit;
  logic signed [5:0]   free_next;
  logic                near_eol;
  logic [2:0]          eol_budget [2:6];
  logic [2:0]          window_halves;
  logic                pkt_lazy;
  logic                lazy_next;

  // entry decode
  logic                is_payload;
  logic                is_desc;
  logic                is_cmd;
  logic [STREAM_W-1:0] desc_stream;
  logic [1:0]          desc_type;
  logic [BLOCK_W-1:0]  desc_block;
  logic [ID_W-1:0]     desc_id;
  logic [PAYLOAD_W-1:0] desc_bytes;
  logic [2:0]          cmd_opcode;
  logic [STREAM_W-1:0] cmd_stream;
  logic                entry_start;
  logic [STREAM_W-1:0] entry_stream;
  logic                entry_on;
  logic [2:0]          entry_class;
  logic                entry_skip;
  logic                packet_cut;
  logic                truncate_now;
  logic                post_needed;
  logic                fast;
  logic                skip_now;
  logic                slow_trigger;
  logic                idle_trigger;
  logic                hold;
  logic                payload_half;
  logic                packet_end;
  logic                end_good;
  logic                good_end;
  logic                plan_run;

  // captured entry
  logic [2:0]          cap_class;
  logic                cap_skip;
  logic                cap_switch;
  logic [STREAM_W-1:0] cap_stream;
  logic                cap_enabled;
  logic [55:0]         cap_data;
  logic [BLOCK_W-1:0]  cap_block;
  logic [ID_W-1:0]     cap_id;
  logic [1:0]          cap_type;
  logic [2:0]          cap_format;
  logic [15:0]         cap_width;
  logic [PAYLOAD_W-1:0] cap_payload;

  // sequencer
  logic [PHASES-1:0]   todo;
  logic [PHASES-1:0]   current;
  logic [PHASES-1:0]   finished;
  logic [PHASES-1:0]   todo_set;
  logic [1:0]          wait_count;
  logic                do_head;
  logic                do_post_close;
  logic                do_park;
  logic                leaving;
  logic                do_load;
  logic                do_check;
  logic                loading;
  logic                check;
  logic                do_restore;
  logic                do_close;
  logic                do_frame_end;
  logic                do_apply;
  logic                do_setup;
  logic                setup_run;
  logic                setup_now;
  logic                setup_restore;
  logic                close_now;
  logic                close_frame;
  logic                verdict_drop;
  logic                verdict_jump;

  // active stream
  logic [STREAM_W-1:0] active_stream;
  logic                active_valid;
  logic                cur_ok;
  logic                resid_ok;
  logic                in_acc;
  context_t            image;
  logic [15:0]         image_width;
  logic [PAYLOAD_W-1:0] image_payload_bytes;
  logic [BLOCK_W-1:0]  image_block_id;
  logic [ID_W-1:0]     image_expected;
  logic [LINE_W-1:0]   image_line;
  logic [15:0]         image_offset;
  logic [8:0]          image_residue;
  logic [ID_W-1:0]     image_hole_first;
  logic [ID_W-1:0]     image_hole_last;
  logic [7:0]          image_hole_tail;
  logic [7:0]          image_hole_head;
  logic                image_hole_headless;
  logic                image_word_open;
  logic [2:0]          image_group_lines;
  logic [3:0]          image_group_fill;
  logic                apply_command;
  logic                apply_leader;
  logic                apply_trailer;
  context_t            store_image;
  logic [2:0]          image_format;
  logic [3:0]          image_size;
  logic [3:0]          image_r;
  logic [7:0]          image_bits;

  // planning position and slots of the active stream
  logic [3:0]          cur_r;
  logic [LINE_W-1:0]   cur_line;
  logic [15:0]         cur_offset;
  logic [15:0]         cur_rem;
  logic                cur_parity;
  logic [SLOT_W-1:0]   slot;
  logic signed [5:0]   free_w;
  logic                wopen;
  logic [3:0]          slow_take;

  // burst start of the open group
  logic [LINE_W-1:0]   group_line;
  logic [11:0]         group_word;
  logic [3:0]          group_fill;
  logic [1:0]          rebuild;
  logic [2:0]          rebuild_lines;
  logic [11:0]         rebuild_words;
  logic [11:0]         rebuild_product;
  logic [11:0]         rebuild_index;
  logic [3:0]          rebuild_fill;

  // packet in flight
  logic                pkt_open;
  logic                pkt_skip;
  logic                pkt_first;
  logic                pkt_fast;
  logic                pkt_load;
  logic [7:0]          pkt_load_bits;
  logic                pkt_skip_head;
  logic [3:0]          pkt_head;
  logic [7:0]          captured_head;
  logic [7:0]          head_now;
  logic [7:0]          head_mask;
  logic                keeps_position;
  logic                end_apply;
  logic                post_head;
  logic                post_close;
  logic                tail_wait;
  logic                tail_merge;
  logic [1:0]          tail_dest;
  logic [3:0]          tail_length;
  logic                store_req;

  // placement
  logic                placed_ready;
  logic [LINE_W-1:0]   placed_line;
  logic [15:0]         placed_offset;
  logic [3:0]          placed_r;
  logic                placed_overflow;
  logic                setup_moves;
  logic                pkt_overflow;
  logic                place_pending;
  logic                place_safe;
  logic                close_dropped;
  logic                placed_step;

  // planner
  logic                plan_fire;
  logic                plan_head;
  logic                plan_skip;
  logic [127:0]        plan_data;
  logic [7:0]          plan_nbits;
  logic                head_held;
  logic                plan_empty;
  logic [3:0]          plan_nmod;
  logic [4:0]          plan_k0;
  logic [4:0]          plan_k1;
  logic [13:0]         split;
  logic [3:0]          residue_room;
  logic                carry;
  logic [3:0]          r_next;
  logic [4:0]          k0;
  logic [4:0]          k1;
  logic [4:0]          k;
  step_t               step0;
  step_t               step1;
  step_t               step;
  logic [4:0]          k_step;
  logic [1:0]          words_next;
  logic                eol_next;
  logic                cur_over;
  logic                image_over;
  logic                last_line;
  logic                line_full;
  logic                line_full_seen;
  logic [3:0]          fill;
  logic [3:0]          fill_next;
  logic                wopen_next;
  logic                wopen0;
  logic                wopen1;
  logic [3:0]          head_length;
  logic [LINE_W-1:0]   line_up;
  logic [10:0]         offset_up;
  logic [10:0]         remaining_down;
  logic                remaining_small;
  logic [11:0]         width_down;
  logic [4:0]          word_room;
  logic                eol_two;
  logic [SLOT_W-1:0]   slot_up;
  logic [SLOT_W-1:0]   slot_up2;

  // group tracking, one stage after planning
  logic                f3_valid;
  logic [SLOT_W-1:0]   f3_slot;
  logic [3:0]          f3_fill;
  logic [4:0]          f3_k;
  logic                f3_eol;
  logic [4:0]          f3_rem;
  logic [1:0]          f3_words;
  logic [LINE_W-1:0]   f3_line;
  logic [11:0]         f3_word;
  logic                f3_wopen;
  logic [3:0]          f3_fill_next;
  logic [3:0]          f3_take;
  logic [SLOT_W-1:0]   f3_slot1;
  logic [2:0]          f3_slot2;
  logic                f3_eol_first;
  logic [4:0]          f3_w1_pixels;
  logic                f3_w0_start;
  logic                f3_w1_start;
  logic                f3_w2_start;
  logic                f3_done0;
  logic                f3_done1;
  logic                f3_run;
  logic                f3_done_group;
  logic                f3_done_record;
  logic                done_opened;

  // bursts opened ahead of their last word, and the places left in dma_out's queue
  logic [PAYLOAD_W-1:0] pkt_left;
  logic [PAYLOAD_W-1:0] fill_bytes;
  logic                group_started;
  logic                open_now;
  logic                open_due;
  logic                due_group;
  logic [1:0]          group_opened;
  logic [4:0]          record_places;
  logic                record_ok;
  logic                record_room;

  // close of the open group
  logic                close_cur;
  logic [3:0]          close_fill;
  logic [15:0]         close_offset;
  logic [3:0]          close_words;
  logic [4:0]          close_last;
  logic [LINE_W-1:0]   frame_last_line;

  // context table
  logic                entry_ready;
  logic [183:0]        ctx_raw;
  context_t            ctx_entry;
  logic [2:0]          ctx_format;
  logic                store_ready;
  logic                configure;
  logic [STREAMS-1:0]  enabled;

  // slot table
  logic [3:0]          active_credit;
  logic signed [5:0]   load_free;
  logic [SLOT_W-1:0]   load_slot;

  // tracker
  logic                tracker_room;
  logic                verdict_run;
  logic                verdict_placed;
  logic                verdict_resent;
  logic                verdict_leader;
  logic                verdict_trailer;
  logic                verdict_close;
  logic [ID_W-1:0]     verdict_expected;
  logic [ID_W-1:0]     verdict_first;
  logic [ID_W-1:0]     verdict_last;
  logic                verdict_open;
  logic                verdict_tail_end;
  logic                verdict_complete;
  logic                place_done;
  logic [LINE_W-1:0]   place_line;
  logic [15:0]         place_offset;
  logic [3:0]          place_residue;
  logic                place_overflow;

  // pixel size of the active stream, registered for the planner
  always_ff @(posedge clk) begin
    image_size <= pixel_bits(image_format);
  end
  assign image_r = residue_length(image.residue);
  assign image_bits = residue_bits(image.residue);

  // Read issue

  // A read reaches planning three cycles after its issue: the FIFO registers the request (tag1), the macro
  // reads (tag2), and the half is registered (tag3, planned in F2). A half starts at most one word, plus one
  // at a line end and one for the first word of a packet that starts inside a word. Slots are reserved for
  // the halves in tag1 to tag3 and both halves of the next entry, and line ends for those, for F3 and for a
  // read issued in the cycle before: at most six halves of 16 pixels. The line ends are counted for the
  // halves actually in that window, so that with nothing in flight the reservation (at most 6 slots) stays
  // within the group that a stream gets back without a read. The position is taken a cycle back, which
  // widens the near_eol window to 112 pixels.
  always_ff @(posedge clk) begin
    near_eol <= cur_rem <= 16'd112;
  end
  assign window_halves = 3'd3 + 3'(tag1_valid) + 3'(tag2_valid) + 3'(tag3_valid) + 3'(f3_valid) > 3'd6 ? 3'd6
                       : 3'd3 + 3'(tag1_valid) + 3'(tag2_valid) + 3'(tag3_valid) + 3'(f3_valid);
  assign lazy_next = pkt_lazy | !running;
  assign reserve_idle = 5'd2 + 5'(tag1_valid) + 5'(tag2_valid) + 5'(tag3_valid)
                      + (near_eol ? 5'(eol_budget[window_halves]) : 5'd0) + 5'(lazy_next);
  assign free_next = loading ? load_free
                   : free_w + $signed({2'b00, active_credit}) - $signed({2'b00, f3_take}) - $signed({2'b00, slow_take});

  // The shortfall is formed from registers, without and with a read in this cycle; the credit of this cycle
  // and the read are applied last. A stream loaded in this cycle counts as having no free slots for one
  // cycle, when nothing is read anyway.
  assign deficit_idle = $signed({2'b00, reserve_idle}) + $signed({3'b000, f3_take}) + $signed({3'b000, slow_take})
                      - 7'(free_w);
  assign deficit_read = deficit_idle + 7'sd1;
  assign idle_low = {1'b0, deficit_idle[3:0]} - {1'b0, active_credit};
  assign read_low = {1'b0, deficit_read[3:0]} - {1'b0, active_credit};
  assign idle_after = {idle_low[4] ? deficit_idle[6:4] - 3'd1 : deficit_idle[6:4], idle_low[3:0]};
  assign read_after = {read_low[4] ? deficit_read[6:4] - 3'd1 : deficit_read[6:4], read_low[3:0]};
  assign deficit_next = loading ? $signed({2'b00, reserve_idle}) : (rd_en ? read_after : idle_after);
  assign credit_ok = !active_valid | covered[active_credit[3] ? 4'd8 : active_credit];

  always_ff @(posedge clk) begin
    deficit <= deficit_next;
  end

  // covered[c]: a credit of c slots in this cycle covers the shortfall
  always_comb begin
    for (int c = 0; c < 9; c++) begin
      covered[c] = deficit <= 7'(c);
    end
  end

  // line ends that 16 x h pixels can hold, ceil(16 h / width) for h halves
  always_ff @(posedge clk) begin
    for (int h = 2; h <= 6; h++) begin
      eol_budget[h] <= 3'd1;
      for (int j = 2; j <= h; j++) begin
        if (image.width < 16'((16 * h + j - 2) / (j - 1))) begin
          eol_budget[h] <= 3'(j);
        end
      end
    end
  end

  // rd_avail counts the pops of high halves issued up to two cycles back
  assign avail_ok = 3'(rd_avail) > 3'(pop_q1);

  // The high half always follows its low half. A hold in F2 drops the low half in tag1 and stops its high
  // half, so that the entry stays in the FIFO; a receive-side reset drops every half in flight.
  assign issue_low = running & !high_next & avail_ok & credit_ok & record_ok & !fifo_clear;
  assign rd_en = high_next & !slow_trigger & !fifo_clear | issue_low;
  assign rd_high = high_next;

  always_ff @(posedge clk) begin
    if (rst | fifo_clear) begin
      high_next <= 1'b0;
      tag1_valid <= 1'b0;
      tag1_high <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_high <= 1'b0;
      tag3_valid <= 1'b0;
      tag3_high <= 1'b0;
      pop_q1 <= 1'b0;
    end else begin
      high_next <= issue_low & !slow_trigger;
      tag1_valid <= rd_en & !(slow_trigger & !rd_high);
      tag1_high <= rd_high;
      tag2_valid <= tag1_valid & !(slow_trigger & !tag1_high);
      tag2_high <= tag1_high;
      tag3_valid <= tag2_valid;
      tag3_high <= tag2_high;
      pop_q1 <= rd_en & rd_high;
    end
  end

  assign half_live = tag3_valid & !fifo_clear;

  // Entry decode

  assign is_payload = rd_data.side.kind == KIND_PAYLOAD;
  assign is_desc = rd_data.side.kind == KIND_DESC;
  assign is_cmd = rd_data.side.kind == KIND_CMD;

  always_comb begin
    // verilator lint_off UNUSEDSIGNAL
    desc_t descriptor;
    cmd_t command;
    // verilator lint_on UNUSEDSIGNAL
    descriptor = desc_t'(rd_data.data);
    command = cmd_t'(rd_data.data);
    desc_stream = descriptor.stream;
    desc_type = descriptor.packet_type;
    desc_block = descriptor.block_id;
    desc_id = descriptor.packet_id[ID_W-1:0];
    desc_bytes = descriptor.payload_bytes;
    cmd_opcode = command.opcode;
    cmd_stream = command.stream;
  end

  assign entry_start = half_live & !tag3_high & (is_desc | is_cmd);
  assign entry_stream = is_cmd ? cmd_stream : desc_stream;
  assign entry_on = enabled[entry_stream];

  // classify descriptors and commands
  always_comb begin
    entry_class = ENTRY_NONE;
    entry_skip = 1'b0;
    if (is_cmd) begin
      if (cmd_opcode == OP_STREAM[2:0]) begin
        entry_class = ENTRY_COMMAND;
      end
    end else if (desc_type == PKT_PAYLOAD) begin
      if (!rd_data.side.eop & entry_on) begin
        entry_class = ENTRY_PAYLOAD;
      end
      entry_skip = !rd_data.side.eop & !entry_on;
    end else if (!rd_data.side.bad & entry_on) begin
      if (desc_type == PKT_LEADER) begin
        entry_class = ENTRY_LEADER;
      end
      if (desc_type == PKT_TRAILER) begin
        entry_class = ENTRY_TRAILER;
      end
    end
  end

  // A descriptor that finds a packet still open ends that packet as cut.
  assign packet_cut = entry_start & pkt_open;
  assign truncate_now = packet_cut & !pkt_skip;
  assign post_needed = post_head | post_close | truncate_now;

  // same stream, next packet ID, nothing pending: no hold
  assign fast = entry_start & entry_class == ENTRY_PAYLOAD & !post_needed & active_valid & entry_stream == active_stream
              & cur_ok & image.expected != '0 & desc_id == image.expected & desc_block == image.block_id;
  assign skip_now = entry_start & entry_skip & !post_needed;
  assign slow_trigger = entry_start & !fast & (post_needed | entry_class != ENTRY_NONE);

  // Close the group of a resent or cut packet as soon as nothing is in flight, rather than at the next entry,
  // so that its last words do not wait for more traffic.
  assign idle_trigger = (post_head | post_close) & running & !rd_en & !tag1_valid & !tag2_valid & !tag3_valid;
  assign hold = slow_trigger | idle_trigger;

  assign payload_half = half_live & is_payload & pkt_open;
  assign packet_end = payload_half & rd_data.side.eop;
  assign end_good = !rd_data.side.bad & rd_data.side.count != 5'd0;
  assign good_end = packet_end & !pkt_skip & end_good;
  assign plan_run = payload_half & !pkt_skip;

  // Gate the captured entry
  logic capture_load;
  logic capture_clk;

  assign capture_load = hold;

  gvrx_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cap_class <= slow_trigger ? entry_class : ENTRY_NONE;
    cap_skip <= slow_trigger & entry_skip;
    cap_switch <= slow_trigger & entry_class != ENTRY_NONE & (!active_valid | entry_stream != active_stream);
    cap_stream <= entry_stream;
    cap_enabled <= entry_on;
    cap_data <= rd_data.data[55:0];
  end

  always_comb begin
    // verilator lint_off UNUSEDSIGNAL
    desc_t descriptor;
    cmd_t command;
    // verilator lint_on UNUSEDSIGNAL
    descriptor = desc_t'({72'd0, cap_data});
    command = cmd_t'({72'd0, cap_data});
    cap_block = descriptor.block_id;
    cap_id = descriptor.packet_id[ID_W-1:0];
    cap_type = descriptor.packet_type;
    cap_format = command.format;
    cap_width = command.width;
    cap_payload = command.payload_bytes;
  end

  // Context table, looked up on every descriptor and command

  always_comb begin
    store_image = image;
    store_image.word_open = wopen;
    store_image.group_lines = 3'(image.line[2:0] - group_line[2:0]);
    store_image.group_fill = group_fill;
  end

  stream_context u_context (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .lookup           (entry_start),
    .lookup_stream    (entry_stream),
    .entry_ready      (entry_ready),
    .entry            (ctx_raw),
    .entry_format     (ctx_format),
    .store            (store_req),
    .store_stream     (active_stream),
    .store_entry      (store_image),
    .store_ready      (store_ready),
    .configure        (configure),
    .configure_stream (active_stream),
    .configure_format (cap_format),
    .enabled          (enabled)
  );

  assign ctx_entry = context_t'(ctx_raw);

  // Sequencer

  assign current = todo & (~todo + PHASES'(1));
  assign do_head = current[DO_HEAD] & (cur_r == 4'd0 | wopen | free_w > 6'sd0);
  assign do_post_close = current[DO_POST_CLOSE] & record_room;
  assign do_park = current[DO_PARK] & !f3_valid & !tail_wait;
  assign leaving = do_park & cap_switch & active_valid;
  assign do_load = current[DO_LOAD] & (!cap_switch | entry_ready & !tail_wait & !store_req);
  assign loading = do_load & cap_switch;
  assign do_check = current[DO_CHECK] & tracker_room;
  assign check = do_check & (cap_class == ENTRY_PAYLOAD | cap_class == ENTRY_LEADER | cap_class == ENTRY_TRAILER);
  assign do_restore = current[DO_RESTORE];
  // The close ahead of a placement waits for the divider, and closes nothing when the packet is dropped. It
  // waits only where the packet could start at line 65,536: its start pixel is below ID x payload bytes,
  // which is below 65,536 x width when the three bit lengths allow.
  assign place_pending = todo[DO_PLACE] & !placed_ready & !place_safe;
  assign close_dropped = current[DO_CLOSE] & todo[DO_PLACE] & placed_ready & placed_overflow;
  assign do_close = current[DO_CLOSE] & !place_pending & !close_dropped & rebuild == 2'd0 & record_room;
  assign do_frame_end = current[DO_FRAME_END] & record_room;
  assign do_apply = current[DO_APPLY] & !tail_wait;
  // a packet that continues in order sets up in the verdict cycle
  assign setup_now = current[DO_VERDICT] & verdict_run & !verdict_jump & !tail_wait;
  assign do_setup = current[DO_SETUP] & !tail_wait & (!verdict_placed | placed_ready) | setup_now;
  assign setup_run = do_setup & !(verdict_placed & placed_overflow) & !clear_seen & !fifo_clear;
  assign setup_restore = setup_run & !verdict_placed & wopen & !in_acc;
  assign close_now = do_close | do_post_close;

  // the frame-end beat rides on the closing burst when that has words
  assign close_frame = do_close & todo[DO_FRAME_END] & close_words != 4'd0;
  assign verdict_drop = current[DO_VERDICT] & cap_class == ENTRY_PAYLOAD & !verdict_run;
  assign verdict_jump = verdict_placed | verdict_close;

  always_comb begin
    finished = '0;
    finished[DO_HEAD] = do_head;
    finished[DO_SETTLE] = current[DO_SETTLE];
    finished[DO_POST_CLOSE] = do_post_close;
    finished[DO_PARK] = do_park;
    finished[DO_LOAD] = do_load;
    finished[DO_CHECK] = do_check;
    finished[DO_VERDICT] = current[DO_VERDICT];
    finished[DO_RESTORE] = do_restore;
    finished[DO_WAIT] = current[DO_WAIT] & wait_count == 2'd1;
    finished[DO_CLOSE] = do_close | close_dropped;
    finished[DO_FRAME_END] = do_frame_end | close_frame;
    finished[DO_PLACE] = current[DO_PLACE] & placed_ready;
    finished[DO_APPLY] = do_apply;
    finished[DO_SETUP] = do_setup;
  end

  // phases that the entry, the check and the verdict add
  always_comb begin
    todo_set = '0;
    if (hold) begin
      todo_set[DO_HEAD] = post_head;
      todo_set[DO_SETTLE] = post_head;
      todo_set[DO_POST_CLOSE] = post_close | truncate_now;
      todo_set[DO_PARK] = 1'b1;
      todo_set[DO_LOAD] = 1'b1;
      todo_set[DO_CHECK] = 1'b1;
    end
    if (do_check) begin
      todo_set[DO_VERDICT] = check;
      if (cap_class == ENTRY_COMMAND) begin
        todo_set[DO_RESTORE] = wopen & !in_acc;
        todo_set[DO_WAIT] = wopen & !in_acc;
        todo_set[DO_CLOSE] = 1'b1;
        todo_set[DO_APPLY] = 1'b1;
      end
    end
    if (current[DO_VERDICT]) begin
      todo_set[DO_RESTORE] = verdict_jump & wopen & !in_acc;
      todo_set[DO_WAIT] = verdict_jump & wopen & !in_acc;
      todo_set[DO_CLOSE] = verdict_jump;
      todo_set[DO_FRAME_END] = verdict_close;
      todo_set[DO_PLACE] = verdict_placed;
      todo_set[DO_APPLY] = verdict_leader | verdict_trailer;
      todo_set[DO_SETUP] = verdict_run & !setup_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      todo <= '0;
      running <= 1'b1;
    end else begin
      todo <= (todo & ~finished) | todo_set;
      running <= ((todo & ~finished) | todo_set) == '0;
    end
  end

  // After a restore the accumulator takes the stream's word three cycles later at the earliest.
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 2'd0;
    end else if (current[DO_WAIT]) begin
      wait_count <= wait_count + 2'd1;
    end else begin
      wait_count <= 2'd0;
    end
  end

  // Beat planning: residue loop and position

  assign plan_head = do_head & cur_r != 4'd0;
  assign plan_fire = plan_run | plan_head;
  // The head bits are skipped only in a half that holds them all. A half with fewer bits (the marker of a
  // cut packet, count 0, or a one-byte packet) is planned as empty, so that neither its bit count nor its
  // pixel count wraps.
  assign head_held = {rd_data.side.count, 3'b000} >= 8'(pkt_head);
  assign plan_skip = pkt_first & pkt_skip_head & head_held & !plan_head;
  assign plan_empty = pkt_first & pkt_skip_head & !head_held & !plan_head;
  assign split = split_bits(rd_data.side.count, image_size == 4'd10, image_size == 4'd12, pkt_first & pkt_skip_head);
  assign head_length = image_size - cur_r;

  always_comb begin
    if (plan_head) begin
      plan_data = 128'(image.hole_head);
      plan_nbits = 8'(head_length);
      plan_nmod = head_length;
      plan_k0 = 5'd0;
      plan_k1 = 5'd1;
    end else if (plan_skip) begin
      plan_data = rd_data.data >> {pkt_head[3:1], 1'b0};
      plan_nbits = {rd_data.side.count, 3'b000} - 8'(pkt_head);
      plan_nmod = split[3:0];
      plan_k0 = split[8:4];
      plan_k1 = split[13:9];
    end else if (plan_empty) begin
      plan_data = rd_data.data;
      plan_nbits = 8'd0;
      plan_nmod = 4'd0;
      plan_k0 = 5'd0;
      plan_k1 = 5'd0;
    end else begin
      plan_data = rd_data.data;
      plan_nbits = {rd_data.side.count, 3'b000};
      plan_nmod = split[3:0];
      plan_k0 = split[8:4];
      plan_k1 = split[13:9];
    end
  end

  // The residue loop is a 4-bit add, compare and subtract; the compare is against p - r, which comes from
  // registers, and every position result is computed for both carries.
  assign residue_room = image_size - cur_r;
  assign carry = plan_nmod >= residue_room;
  assign r_next = carry ? plan_nmod - residue_room : cur_r + plan_nmod;
  assign k0 = plan_k0;
  assign k1 = plan_k1;
  assign fill = cur_offset[3:0];
  assign line_up = cur_line + LINE_W'(1);
  assign offset_up = cur_offset[15:5] + 11'd1;
  assign remaining_down = cur_rem[15:5] - 11'd1;
  assign remaining_small = cur_rem[15:5] == 11'd0;
  assign width_down = image.width[15:4] - 12'd1;
  assign word_room = 5'd16 - 5'(fill);
  assign slot_up = slot + SLOT_W'(1);
  assign slot_up2 = slot + SLOT_W'(2);
  assign eol_two = 6'(fill) + 6'(cur_rem[4:0]) > 6'd16;
  assign step0 = advance(k0, cur_line, line_up, cur_offset, offset_up, cur_rem, remaining_down, remaining_small,
                         image.width, width_down, word_room, eol_two);
  assign step1 = advance(k1, cur_line, line_up, cur_offset, offset_up, cur_rem, remaining_down, remaining_small,
                         image.width, width_down, word_room, eol_two);
  assign step = carry ? step1 : step0;
  assign k_step = carry ? k1 : k0;
  assign wopen0 = k0 == 5'd0 ? wopen : step0.offset[3:0] != 4'd0;
  assign wopen1 = k1 == 5'd0 ? wopen : step1.offset[3:0] != 4'd0;

  // The line field ends at line 65,535. A half that reaches the end of that line keeps only the pixels up to it,
  // and from then on (cur_over) every later pixel of the frame is dropped. The position registers run on
  // unchanged, off the residue loop's path, and the committed position stands at offset = width instead.
  assign last_line = cur_line == '1 & !cur_over;
  assign line_full = last_line & step.eol;
  assign k = cur_over ? 5'd0 : (line_full ? cur_rem[4:0] : k_step);
  assign words_next = cur_over ? 2'd0 : step.words;
  assign eol_next = step.eol & !cur_over;
  assign fill_next = cur_over | line_full ? 4'd0 : step.offset[3:0];
  assign wopen_next = cur_over ? wopen : (carry ? wopen1 & !(last_line & step1.eol) : wopen0 & !(last_line & step0.eol));

  // leading bits of a packet after a gap, kept for the pixel that the hole splits
  assign head_mask = ~(8'hff << pkt_head);
  assign head_now = rd_data.data[7:0] & head_mask;

  // Beat commands

  assign close_cur = current[DO_POST_CLOSE];
  assign close_fill = close_cur ? cur_offset[3:0] : image.offset[3:0];
  assign close_offset = close_cur ? (cur_over ? image.width : cur_offset) : image.offset;
  assign close_words = 4'(slot[2:0]) + 4'(wopen);

  always_comb begin
    if (wopen) begin
      close_last = 5'(close_fill);
    end else if ((close_offset == 16'd0 | close_offset == image.width) & image.width[3:0] != 4'd0) begin
      close_last = 5'(image.width[3:0]);
    end else begin
      close_last = 5'd16;
    end
  end

  always_comb begin
    if (image.offset != 16'd0 | image.line == '0) begin
      frame_last_line = image.line;
    end else begin
      frame_last_line = image.line - LINE_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_cmd.valid <= 1'b0;
    end else begin
      beat_cmd.valid <= plan_fire | leaving & wopen & in_acc | do_restore | close_now & wopen | setup_restore;
    end
  end

  // Keep these fields on the free clock. Synthesis merges them with f3_k, f3_rem, f3_slot, due_group
  // and burst.stream, which load on every edge, so gating them would add flip-flops.
  always_ff @(posedge clk) begin
    beat_cmd.pixels <= k;
    beat_cmd.stream <= active_stream;
    beat_cmd.eol_at <= cur_rem[4:0];
    beat_cmd.slot <= slot;
  end

  // Gate the command fields. Every command comes from a half in the read pipeline (tag3_valid) or
  // from a pending sequencer phase (running low), so the enable is taken from those two registers
  // rather than from the valid's own cone. unpack uses the fields only in cycles with beat_cmd.valid.
  logic command_load;
  logic command_clk;

  assign command_load = tag3_valid | !running;

  gvrx_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    beat_cmd.beat <= plan_fire;
    beat_cmd.data <= plan_data;
    beat_cmd.nbits <= plan_nbits;
    beat_cmd.format <= image_format;
    beat_cmd.shift <= plan_skip ? 4'd0 : cur_r;
    beat_cmd.load <= plan_run & pkt_first & pkt_load;
    beat_cmd.load_bits <= 11'(pkt_load_bits);
    beat_cmd.parity <= cur_parity;
    beat_cmd.tail <= good_end;
    beat_cmd.fill <= plan_fire ? fill : close_fill;
    beat_cmd.eol <= plan_fire & eol_next;
    beat_cmd.restore <= do_restore | setup_restore;
    beat_cmd.flush <= !plan_fire & (do_park | close_now);
    beat_cmd.flush_final <= !plan_fire & close_now;
  end

  // Active stream state

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
      cur_ok <= 1'b0;
      resid_ok <= 1'b0;
      in_acc <= 1'b0;
    end else begin
      if (leaving) begin
        active_valid <= 1'b0;
      end
      if (loading) begin
        active_valid <= 1'b1;
      end
      if (plan_fire & k_step != 5'd0 | do_restore | setup_restore) begin
        in_acc <= 1'b1;
      end
      if (leaving | loading) begin
        in_acc <= 1'b0;
      end
      if (packet_end & !pkt_skip) begin
        cur_ok <= end_good & keeps_position;
        resid_ok <= end_good & keeps_position;
      end
      if (truncate_now | loading | fifo_clear) begin
        cur_ok <= 1'b0;
        resid_ok <= 1'b0;
      end
      if (setup_run) begin
        cur_ok <= !verdict_placed;
        resid_ok <= 1'b0;
      end
      if (do_apply) begin
        cur_ok <= cap_class == ENTRY_LEADER;
        resid_ok <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      active_stream <= cap_stream;
    end
  end

  assign configure = do_apply & cap_class == ENTRY_COMMAND;

  // The image holds the stream's committed state: a packet changes it only at a good end. Its fields load
  // under different enables, so each group of fields has its own register and gate.
  always_comb begin
    image.width = image_width;
    image.payload_bytes = image_payload_bytes;
    image.block_id = image_block_id;
    image.expected = image_expected;
    image.line = image_line;
    image.offset = image_offset;
    image.residue = image_residue;
    image.hole_first = image_hole_first;
    image.hole_last = image_hole_last;
    image.hole_tail = image_hole_tail;
    image.hole_head = image_hole_head;
    image.hole_headless = image_hole_headless;
    image.word_open = image_word_open;
    image.group_lines = image_group_lines;
    image.group_fill = image_group_fill;
  end

  assign apply_leader = do_apply & cap_class == ENTRY_LEADER;
  assign apply_trailer = do_apply & cap_class == ENTRY_TRAILER;
  assign apply_command = do_apply & !apply_leader & !apply_trailer;

  // Gate the stream settings
  logic image_settings_load;
  logic image_settings_clk;

  assign image_settings_load = loading | apply_command;

  gvrx_clock_gate u_image_settings_gate (
    .clk         (clk),
    .enable      (image_settings_load),
    .test_enable (scan_en),
    .gated_clk   (image_settings_clk)
  );

  always_ff @(posedge image_settings_clk) begin
    if (loading & cap_enabled) begin
      image_width <= ctx_entry.width;
      image_payload_bytes <= ctx_entry.payload_bytes;
      image_word_open <= ctx_entry.word_open;
      image_group_lines <= ctx_entry.group_lines;
      image_group_fill <= ctx_entry.group_fill;
      image_format <= ctx_format;
    end else if (loading) begin
      image_width <= '0;
      image_payload_bytes <= '0;
      image_word_open <= 1'b0;
      image_group_lines <= '0;
      image_group_fill <= '0;
      image_format <= FMT_MONO8;
    end else begin
      image_width <= cap_width;
      image_payload_bytes <= cap_payload;
      image_word_open <= 1'b0;
      image_group_lines <= '0;
      image_group_fill <= '0;
      image_format <= cap_format;
    end
  end

  // Gate the block ID
  logic image_block_load;
  logic image_block_clk;

  assign image_block_load = loading | do_apply & !apply_trailer;

  gvrx_clock_gate u_image_block_gate (
    .clk         (clk),
    .enable      (image_block_load),
    .test_enable (scan_en),
    .gated_clk   (image_block_clk)
  );

  always_ff @(posedge image_block_clk) begin
    if (loading & cap_enabled) begin
      image_block_id <= ctx_entry.block_id;
    end else if (!loading & apply_leader) begin
      image_block_id <= cap_block;
    end else begin
      image_block_id <= '0;
    end
  end

  // Gate the expected packet ID
  logic image_expected_load;
  logic image_expected_clk;

  assign image_expected_load = loading | do_apply | good_end;

  gvrx_clock_gate u_image_expected_gate (
    .clk         (clk),
    .enable      (image_expected_load),
    .test_enable (scan_en),
    .gated_clk   (image_expected_clk)
  );

  always_ff @(posedge image_expected_clk) begin
    if (loading & cap_enabled) begin
      image_expected <= ctx_entry.expected;
    end else if (loading) begin
      image_expected <= '0;
    end else if (apply_leader) begin
      image_expected <= verdict_expected;
    end else if (do_apply) begin
      image_expected <= '0;
    end else if (pkt_fast) begin
      image_expected <= image_expected + ID_W'(1);
    end else begin
      image_expected <= verdict_expected;
    end
  end

  // Gate the committed position
  logic image_position_load;
  logic image_position_clk;

  assign image_position_load = loading | do_apply & !apply_trailer | !do_apply & end_apply;

  gvrx_clock_gate u_image_position_gate (
    .clk         (clk),
    .enable      (image_position_load),
    .test_enable (scan_en),
    .gated_clk   (image_position_clk)
  );

  always_ff @(posedge image_position_clk) begin
    if (loading & cap_enabled) begin
      image_line <= ctx_entry.line;
      image_offset <= ctx_entry.offset;
    end else if (loading | do_apply) begin
      image_line <= '0;
      image_offset <= '0;
    end else if (cur_over) begin
      image_line <= '1;
      image_offset <= image.width;
    end else begin
      image_line <= cur_line;
      image_offset <= cur_offset;
    end
  end

  // Gate the residue
  logic image_residue_load;
  logic image_residue_clk;

  assign image_residue_load = loading | do_apply & !apply_trailer
                            | !do_apply & tail_merge & tail_dest == TAIL_RESIDUE;

  gvrx_clock_gate u_image_residue_gate (
    .clk         (clk),
    .enable      (image_residue_load),
    .test_enable (scan_en),
    .gated_clk   (image_residue_clk)
  );

  always_ff @(posedge image_residue_clk) begin
    if (loading & cap_enabled) begin
      image_residue <= ctx_entry.residue;
    end else if (loading) begin
      image_residue <= '0;
    end else if (do_apply) begin
      image_residue <= 9'd1;
    end else begin
      image_residue <= residue_marker(tail_length, tail.bits[7:0]);
    end
  end

  // Gate the hole start
  logic image_hole_first_load;
  logic image_hole_first_clk;

  assign image_hole_first_load = loading | do_apply & (!apply_trailer | verdict_open)
                               | !do_apply & good_end & !pkt_fast;

  gvrx_clock_gate u_image_hole_first_gate (
    .clk         (clk),
    .enable      (image_hole_first_load),
    .test_enable (scan_en),
    .gated_clk   (image_hole_first_clk)
  );

  always_ff @(posedge image_hole_first_clk) begin
    if (loading & cap_enabled) begin
      image_hole_first <= ctx_entry.hole_first;
    end else if (loading | do_apply & !apply_trailer) begin
      image_hole_first <= '0;
    end else begin
      image_hole_first <= verdict_first;
    end
  end

  // Gate the hole end
  logic image_hole_last_load;
  logic image_hole_last_clk;

  assign image_hole_last_load = loading | apply_trailer & verdict_open | apply_command
                              | !do_apply & good_end & !pkt_fast;

  gvrx_clock_gate u_image_hole_last_gate (
    .clk         (clk),
    .enable      (image_hole_last_load),
    .test_enable (scan_en),
    .gated_clk   (image_hole_last_clk)
  );

  always_ff @(posedge image_hole_last_clk) begin
    if (loading & cap_enabled) begin
      image_hole_last <= ctx_entry.hole_last;
    end else if (loading | apply_command) begin
      image_hole_last <= '0;
    end else begin
      image_hole_last <= verdict_last;
    end
  end

  // Gate the tail bits before the hole
  logic image_hole_tail_load;
  logic image_hole_tail_clk;

  assign image_hole_tail_load = loading | apply_trailer & verdict_open | apply_command
                              | !do_apply & (good_end & !pkt_fast & verdict_open | tail_merge & tail_dest == TAIL_HOLE);

  gvrx_clock_gate u_image_hole_tail_gate (
    .clk         (clk),
    .enable      (image_hole_tail_load),
    .test_enable (scan_en),
    .gated_clk   (image_hole_tail_clk)
  );

  always_ff @(posedge image_hole_tail_clk) begin
    if (loading & cap_enabled) begin
      image_hole_tail <= ctx_entry.hole_tail;
    end else if (loading | apply_command) begin
      image_hole_tail <= '0;
    end else if (do_apply) begin
      image_hole_tail <= image_bits;
    end else if (tail_merge & tail_dest == TAIL_HOLE) begin
      image_hole_tail <= tail.bits[7:0];
    end else begin
      image_hole_tail <= image_bits;
    end
  end

  // Gate the head bits after the hole
  logic image_hole_head_load;
  logic image_hole_head_clk;

  assign image_hole_head_load = loading | apply_command | !do_apply & good_end & !pkt_fast & verdict_open;

  gvrx_clock_gate u_image_hole_head_gate (
    .clk         (clk),
    .enable      (image_hole_head_load),
    .test_enable (scan_en),
    .gated_clk   (image_hole_head_clk)
  );

  always_ff @(posedge image_hole_head_clk) begin
    if (loading & cap_enabled) begin
      image_hole_head <= ctx_entry.hole_head;
    end else if (loading | apply_command) begin
      image_hole_head <= '0;
    end else begin
      image_hole_head <= pkt_first ? head_now : captured_head;
    end
  end

  // hole flag, too small to gate
  always_ff @(posedge clk) begin
    if (loading & cap_enabled) begin
      image_hole_headless <= ctx_entry.hole_headless;
    end else if (loading | apply_command) begin
      image_hole_headless <= 1'b0;
    end else if (apply_trailer) begin
      if (verdict_open) begin
        image_hole_headless <= 1'b1;
      end
    end else if (!do_apply & good_end & !pkt_fast & verdict_open) begin
      image_hole_headless <= 1'b0;
    end
  end

  // write-back waits for the residue from unpack
  assign tail_merge = tail_wait & tail.valid & tail.stream == active_stream;
  assign keeps_position = pkt_fast | !verdict_resent;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_apply <= 1'b0;
      tail_wait <= 1'b0;
      store_req <= 1'b0;
    end else begin
      end_apply <= good_end & keeps_position;
      if (good_end) begin
        tail_wait <= 1'b1;
      end else if (tail_merge) begin
        tail_wait <= 1'b0;
      end
      if (tail_merge | do_apply | leaving) begin
        store_req <= 1'b1;
      end else if (store_ready) begin
        store_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_end) begin
      tail_length <= r_next;
      if (keeps_position) begin
        tail_dest <= TAIL_RESIDUE;
      end else if (verdict_tail_end) begin
        tail_dest <= TAIL_HOLE;
      end else begin
        tail_dest <= TAIL_NONE;
      end
    end
  end

  // Packet start and end

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_open <= 1'b0;
      pkt_skip <= 1'b0;
      pkt_first <= 1'b0;
      pkt_fast <= 1'b0;
      pkt_lazy <= 1'b0;
      post_head <= 1'b0;
      post_close <= 1'b0;
    end else begin
      pkt_lazy <= setup_run | pkt_lazy & !(plan_run & pkt_first);
      if (packet_end | entry_start) begin
        pkt_open <= 1'b0;
      end
      if (fast | skip_now) begin
        pkt_open <= 1'b1;
        pkt_skip <= skip_now;
        pkt_first <= fast;
        pkt_fast <= fast;
      end
      if (do_check & cap_skip | verdict_drop | do_setup & !setup_run) begin
        pkt_open <= 1'b1;
        pkt_skip <= 1'b1;
        pkt_first <= 1'b0;
      end
      if (setup_run) begin
        pkt_open <= 1'b1;
        pkt_skip <= 1'b0;
        pkt_first <= 1'b1;
        pkt_fast <= 1'b0;
      end
      if (plan_run) begin
        pkt_first <= 1'b0;
      end
      if (packet_end & !pkt_skip) begin
        post_close <= !end_good | !keeps_position | line_full_seen | plan_fire & line_full;
        post_head <= end_good & !pkt_fast & verdict_complete;
      end
      if (do_head | current[DO_HEAD] & cur_r == 4'd0) begin
        post_head <= 1'b0;
      end
      if (do_post_close) begin
        post_close <= 1'b0;
      end

      // end the packet in flight as cut when the FIFO is cleared under it
      if (fifo_clear & pkt_open & !pkt_skip) begin
        pkt_open <= 1'b0;
        post_close <= 1'b1;
      end
    end
  end

  // A packet placed at line 65,536 or beyond is dropped, and so its end pushes no request that the tracker holds
  always_ff @(posedge clk) begin
    if (rst | entry_start) begin
      pkt_overflow <= 1'b0;
    end else if (do_setup & verdict_placed & placed_overflow) begin
      pkt_overflow <= 1'b1;
    end
  end

  // A packet that fills line 65,535 closes its group at its end, since a group that it opened gets no more words
  always_ff @(posedge clk) begin
    if (rst | entry_start) begin
      line_full_seen <= 1'b0;
    end else if (plan_fire & line_full) begin
      line_full_seen <= 1'b1;
    end
  end

  // A packet whose descriptor is still being handled when the FIFO is cleared has lost its payload, so it
  // is set up as skipped.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_seen <= 1'b0;
    end else if (fifo_clear & !running) begin
      clear_seen <= 1'b1;
    end else if (running | do_setup) begin
      clear_seen <= 1'b0;
    end
  end

  // Gate the first beat of the packet
  logic first_beat_load;
  logic first_beat_clk;

  assign first_beat_load = fast | do_setup;

  gvrx_clock_gate u_first_beat_gate (
    .clk         (clk),
    .enable      (first_beat_load),
    .test_enable (scan_en),
    .gated_clk   (first_beat_clk)
  );

  always_ff @(posedge first_beat_clk) begin
    if (do_setup) begin
      pkt_load <= verdict_placed | !resid_ok;
      pkt_load_bits <= !verdict_placed ? image_bits : (verdict_resent ? image.hole_tail : 8'd0);
      pkt_skip_head <= verdict_placed & !verdict_resent & placed_r != 4'd0;
    end else begin
      pkt_load <= !resid_ok;
      pkt_load_bits <= image_bits;
      pkt_skip_head <= 1'b0;
    end
  end

  // head bits to skip after a gap
  always_ff @(posedge clk) begin
    if (do_setup) begin
      pkt_head <= image_size - placed_r;
    end
  end

  // Gate the head bits of the first half
  logic captured_head_load;
  logic captured_head_clk;

  assign captured_head_load = plan_run & pkt_first;

  gvrx_clock_gate u_captured_head_gate (
    .clk         (clk),
    .enable      (captured_head_load),
    .test_enable (scan_en),
    .gated_clk   (captured_head_clk)
  );

  always_ff @(posedge captured_head_clk) begin
    captured_head <= head_now;
  end

  // placement from the divider
  always_ff @(posedge clk) begin
    if (current[DO_VERDICT]) begin
      place_safe <= 6'(bit_length(32'(cap_id))) + 6'(bit_length(32'(image.payload_bytes)))
                 <= 6'd15 + 6'(bit_length(32'(image.width)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      placed_ready <= 1'b0;
    end else if (current[DO_VERDICT]) begin
      placed_ready <= 1'b0;
    end else if (place_done) begin
      placed_ready <= 1'b1;
    end
  end

  // Gate the placement
  logic placed_load;
  logic placed_clk;

  assign placed_load = place_done;

  gvrx_clock_gate u_placed_gate (
    .clk         (clk),
    .enable      (placed_load),
    .test_enable (scan_en),
    .gated_clk   (placed_clk)
  );

  always_ff @(posedge placed_clk) begin
    placed_line <= place_line;
    placed_offset <= place_offset;
    placed_r <= place_residue;
    placed_overflow <= place_overflow;
  end

  // A packet after a gap starts at the next whole pixel.
  assign placed_step = !verdict_resent & placed_r != 4'd0;

  // Planning position

  // Gate the position
  logic position_load;
  logic position_clk;

  assign setup_moves = do_setup & (setup_run | !verdict_placed);
  assign position_load = plan_fire | setup_moves | do_apply & cap_class == ENTRY_LEADER;

  gvrx_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (plan_fire) begin
      cur_r <= r_next;
      cur_line <= step.line;
      cur_offset <= step.offset;
      cur_parity <= cur_parity ^ k_step[0];
    end else if (do_setup & !verdict_placed) begin
      cur_r <= image_r;
      cur_line <= image.line;
      cur_offset <= image.offset;
      cur_parity <= (image.line[0] & image.width[0]) ^ image.offset[0];
    end else if (do_setup) begin
      cur_r <= placed_r;
      cur_parity <= (placed_line[0] & image.width[0]) ^ placed_offset[0] ^ placed_step;
      if (placed_step & placed_offset + 16'd1 == image.width) begin
        cur_line <= placed_line + LINE_W'(1);
        cur_offset <= '0;
      end else begin
        cur_line <= placed_line;
        cur_offset <= placed_offset + 16'(placed_step);
      end
    end else begin
      cur_r <= 4'd0;
      cur_line <= '0;
      cur_offset <= '0;
      cur_parity <= 1'b0;
    end
  end

  // The committed position at offset = width marks a frame past line 65,535
  assign image_over = image.offset == image.width;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_over <= 1'b0;
    end else if (plan_fire) begin
      cur_over <= cur_over | line_full;
    end else if (do_setup & !verdict_placed) begin
      cur_over <= image_over;
    end else if (setup_run) begin
      cur_over <= placed_step & placed_offset + 16'd1 == image.width & placed_line == '1;
    end else if (do_apply & cap_class == ENTRY_LEADER) begin
      cur_over <= 1'b0;
    end
  end

  // Gate the pixels left in the line, reset because the slot reservation reads it before the first packet
  logic remaining_load;
  logic remaining_clk;

  assign remaining_load = rst | plan_fire | setup_moves | do_apply & cap_class == ENTRY_LEADER;

  gvrx_clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (remaining_load),
    .test_enable (scan_en),
    .gated_clk   (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    if (rst) begin
      cur_rem <= '0;
    end else if (plan_fire) begin
      cur_rem <= step.remaining;
    end else if (do_setup & !verdict_placed) begin
      cur_rem <= image.width - image.offset;
    end else if (do_setup & placed_step & placed_offset + 16'd1 == image.width) begin
      cur_rem <= image.width;
    end else if (do_setup) begin
      cur_rem <= image.width - placed_offset - 16'(placed_step);
    end else begin
      cur_rem <= image.width;
    end
  end

  // Slots and credits of the active stream

  // closing a group early gives up its unused slots
  assign slow_take = close_now & close_words != 4'd0 ? 4'd8 - close_words : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      wopen <= 1'b0;
      free_w <= 6'(SLOTS);
    end else begin
      free_w <= free_next;
      if (plan_fire) begin
        slot <= words_next == 2'd2 ? slot_up2 : words_next == 2'd1 ? slot_up : slot;
        wopen <= wopen_next;
      end else if (close_now & close_words != 4'd0) begin
        slot <= {~slot[3], 3'b000};
        wopen <= 1'b0;
      end else if (loading) begin
        slot <= load_slot;
        wopen <= cap_enabled & ctx_entry.word_open;
      end
    end
  end

  slot_table u_slots (
    .clk           (clk),
    .rst           (rst),
    .credit_valid  (credit_valid),
    .credit_stream (credit_stream),
    .credit_count  (credit_count),
    .active_valid  (active_valid),
    .active_stream (active_stream),
    .active_credit (active_credit),
    .save          (leaving),
    .save_free     (free_w),
    .save_slot     (slot),
    .load          (loading),
    .load_stream   (cap_stream),
    .load_free     (load_free),
    .load_slot     (load_slot)
  );

  // Burst start of a loaded stream: lines back times words a line, plus words into the line, less words planned

  always_ff @(posedge clk) begin
    if (rst) begin
      rebuild <= 2'd0;
    end else if (loading) begin
      rebuild <= 2'd1;
    end else if (rebuild != 2'd0) begin
      rebuild <= rebuild + 2'd1;
    end
  end

  // Gate the loaded group start
  logic rebuild_source_load;
  logic rebuild_source_clk;

  assign rebuild_source_load = loading;

  gvrx_clock_gate u_rebuild_source_gate (
    .clk         (clk),
    .enable      (rebuild_source_load),
    .test_enable (scan_en),
    .gated_clk   (rebuild_source_clk)
  );

  always_ff @(posedge rebuild_source_clk) begin
    rebuild_lines <= ctx_entry.group_lines;
    rebuild_words <= 12'(({1'b0, ctx_entry.width} + 17'd15) >> 4);
    rebuild_index <= ctx_entry.offset[15:4] - 12'(load_slot[2:0]);
    rebuild_fill <= ctx_entry.group_fill;
  end

  // Gate the lines-back product
  logic rebuild_product_load;
  logic rebuild_product_clk;

  assign rebuild_product_load = rebuild == 2'd1;

  gvrx_clock_gate u_rebuild_product_gate (
    .clk         (clk),
    .enable      (rebuild_product_load),
    .test_enable (scan_en),
    .gated_clk   (rebuild_product_clk)
  );

  always_ff @(posedge rebuild_product_clk) begin
    rebuild_product <= (rebuild_lines[0] ? rebuild_words : 12'd0)
                     + (rebuild_lines[1] ? rebuild_words << 1 : 12'd0)
                     + (rebuild_lines[2] ? rebuild_words << 2 : 12'd0);
  end

  // Group tracking and bursts

  always_ff @(posedge clk) begin
    if (rst) begin
      f3_valid <= 1'b0;
      f3_run <= 1'b0;
    end else begin
      f3_valid <= plan_fire;
      f3_run <= plan_run;
    end
  end

  always_ff @(posedge clk) begin
    f3_slot <= slot;
    f3_fill <= fill;
    f3_k <= k;
    f3_eol <= eol_next;
    f3_rem <= cur_rem[4:0];
    f3_words <= words_next;
    f3_line <= cur_line;
    f3_word <= cur_offset[15:4];
    f3_wopen <= wopen;
    f3_fill_next <= fill_next;
  end

  // slots taken: words touched, less the word already open
  always_comb begin
    if (!f3_valid | f3_k == 5'd0) begin
      f3_take = 4'd0;
    end else begin
      f3_take = 4'(f3_words) + 4'(f3_fill_next != 4'd0) - 4'(f3_wopen);
    end
  end

  assign f3_slot1 = f3_slot + SLOT_W'(1);
  assign f3_slot2 = f3_slot[2:0] + 3'd2;
  assign f3_eol_first = f3_eol & f3_words == 2'd1;
  assign f3_w0_start = f3_k != 5'd0 & !f3_wopen;

  // pixels in the second word of the beat
  always_comb begin
    if (f3_eol_first) begin
      f3_w1_pixels = f3_k - f3_rem;
    end else if (f3_eol) begin
      f3_w1_pixels = 5'(6'(f3_fill) + 6'(f3_rem) - 6'd16);
    end else begin
      f3_w1_pixels = 5'(6'(f3_fill) + 6'(f3_k) - 6'd16);
    end
  end

  assign f3_w1_start = f3_words != 2'd0 & f3_w1_pixels != 5'd0;
  assign f3_w2_start = f3_words == 2'd2 & f3_k > f3_rem;
  assign f3_done0 = f3_valid & f3_words != 2'd0 & f3_slot[2:0] == 3'd7;
  assign f3_done1 = f3_valid & f3_words == 2'd2 & f3_slot1[2:0] == 3'd7;

  // Gate the start of a group's first word
  logic group_start_load;
  logic group_start_clk;

  assign group_start_load = f3_valid & f3_w0_start & f3_slot[2:0] == 3'd0
                          | f3_valid & f3_w1_start & f3_slot1[2:0] == 3'd0
                          | f3_valid & f3_w2_start & f3_slot2 == 3'd0
                          | rebuild == 2'd2;

  gvrx_clock_gate u_group_start_gate (
    .clk         (clk),
    .enable      (group_start_load),
    .test_enable (scan_en),
    .gated_clk   (group_start_clk)
  );

  always_ff @(posedge group_start_clk) begin
    if (f3_valid & f3_w0_start & f3_slot[2:0] == 3'd0) begin
      group_line <= f3_line;
      group_word <= f3_word;
      group_fill <= f3_fill;
    end else if (f3_valid & f3_w1_start & f3_slot1[2:0] == 3'd0) begin
      group_line <= f3_eol_first ? f3_line + LINE_W'(1) : f3_line;
      group_word <= f3_eol_first ? 12'd0 : f3_word + 12'd1;
      group_fill <= 4'd0;
    end else if (f3_valid & f3_w2_start & f3_slot2 == 3'd0) begin
      group_line <= f3_line + LINE_W'(1);
      group_word <= 12'd0;
      group_fill <= 4'd0;
    end else begin
      group_line <= image.line - LINE_W'(rebuild_lines);
      group_word <= rebuild_product + rebuild_index;
      group_fill <= rebuild_fill;
    end
  end

  // Open the burst of the group being planned once the rest of the packet is sure to fill it, so that
  // dma_out drains its words as they are written rather than after the eighth is planned. The check is
  // made after each planned half, and on the descriptor of a packet that continues the stream without a
  // hold, so that a group begun by the packet before opens before its next words. A group that is opened
  // never waits for another packet, so dma_out never waits on a stream that has left. A cut packet can
  // still end it early, and its close then goes out as an amend.
  assign f3_done_group = f3_done0 ? f3_slot[3] : f3_slot1[3];
  assign f3_done_record = (f3_done0 | f3_done1) & !group_opened[f3_done_group]
                        & !(open_due & due_group == f3_done_group);

  // Gate the payload bytes of the packet not yet planned
  logic packet_left_load;
  logic packet_left_clk;

  assign packet_left_load = entry_start | plan_run;

  gvrx_clock_gate u_packet_left_gate (
    .clk         (clk),
    .enable      (packet_left_load),
    .test_enable (scan_en),
    .gated_clk   (packet_left_clk)
  );

  always_ff @(posedge packet_left_clk) begin
    if (entry_start) begin
      pkt_left <= desc_bytes;
    end else begin
      pkt_left <= pkt_left - PAYLOAD_W'(rd_data.side.count);
    end
  end

  // 128 more pixels complete any group
  assign fill_bytes = PAYLOAD_W'({image_size, 4'b0000});
  assign group_started = slot[2:0] != 3'd0 | wopen;
  assign open_now = (f3_run & pkt_left >= fill_bytes | fast & desc_bytes >= fill_bytes) & group_started
                  & !group_opened[slot[3]] & !(open_due & due_group == slot[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_due <= 1'b0;
    end else begin
      open_due <= open_now;
    end
  end

  always_ff @(posedge clk) begin
    due_group <= slot[3];
  end

  always_ff @(posedge clk) begin
    if (rst | loading) begin
      group_opened <= '0;
    end else begin
      if (open_due) begin
        group_opened[due_group] <= 1'b1;
      end
      if (f3_done0 | f3_done1) begin
        group_opened[f3_done_group] <= 1'b0;
      end
      if (close_now) begin
        group_opened[slot[3]] <= 1'b0;
      end
    end
  end

  // Tell dma_out how many words of the last opened group exist, so that it knows a word is not the last
  // of its burst while the next is still on its way. The count holds once the group is full or closed.
  always_ff @(posedge clk) begin
    if (open_due) begin
      open_stream <= active_stream;
      open_group <= due_group;
    end
  end

  assign done_opened = (f3_done0 | f3_done1) & (open_due ? due_group == f3_done_group : group_opened[f3_done_group]);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_words <= '0;
    end else if (done_opened) begin
      open_words <= 4'd8;
    end else if (open_due) begin
      open_words <= '0;
    end else if (active_stream == open_stream & slot[3] == open_group & group_opened[open_group]) begin
      open_words <= 4'(slot[2:0]) + 4'(wopen);
    end
  end

  // A stream leaves only between packets, when no group of it is open.
  opened_on_leave : assert property (@(posedge clk) disable iff (rst) !(leaving & |group_opened));

  // Count the free places in dma_out's queue. A read needs places for the records that the halves in
  // flight can make, and a close or a frame end waits for one place.
  always_ff @(posedge clk) begin
    if (rst) begin
      record_places <= 5'(RECORDS);
    end else begin
      record_places <= record_places - 5'(burst_valid) + 5'(record_free);
    end
  end

  assign record_ok = record_places >= 5'(burst_valid) + 5'(RECORD_RESERVE);
  assign record_room = record_places > 5'(burst_valid) + 5'(open_due) + 5'(f3_done_record);

  // At most one record leaves in a cycle, and never without a place.
  record_single : assert property (@(posedge clk) disable iff (rst)
    3'(f3_done_record) + 3'(close_now & close_words != 4'd0) + 3'(do_frame_end) + 3'(open_due) <= 3'd1);
  record_place : assert property (@(posedge clk) disable iff (rst) !(burst_valid & record_places == '0));

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_valid <= 1'b0;
    end else begin
      burst_valid <= f3_done_record | close_now & close_words != 4'd0 | do_frame_end | open_due;
    end
  end

  always_ff @(posedge clk) begin
    burst_open <= open_due;
    burst_amend <= close_now & group_opened[slot[3]];
  end

  always_ff @(posedge clk) begin
    burst.stream <= active_stream;
    burst.width <= image.width;
    burst.line <= do_frame_end ? frame_last_line : group_line;
    burst.offset <= do_frame_end ? 16'd0 : {group_word, 4'b0000};
    burst.first_fill <= do_frame_end ? 4'd0 : group_fill;
    burst.frame_end <= do_frame_end | close_frame;
    if (f3_done0) begin
      burst.words <= 4'd8;
      burst.group <= f3_slot[3];
      burst.last_pixels <= f3_eol_first ? 5'(6'(f3_fill) + 6'(f3_rem)) : 5'd16;
    end else if (f3_done1) begin
      burst.words <= 4'd8;
      burst.group <= f3_slot1[3];
      burst.last_pixels <= 5'(6'(f3_fill) + 6'(f3_rem) - 6'd16);
    end else if (do_frame_end) begin
      burst.words <= 4'd0;
      burst.group <= slot[3];
      burst.last_pixels <= 5'd0;
    end else if (open_due) begin
      burst.words <= 4'd8;
      burst.group <= due_group;
      burst.last_pixels <= 5'd16;
    end else begin
      burst.words <= close_words;
      burst.group <= slot[3];
      burst.last_pixels <= close_last;
    end
  end

  // Packet rules

  packet_tracker u_tracker (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .check            (check),
    .check_type       (cap_type),
    .check_stream     (cap_stream),
    .check_block      (cap_block),
    .check_id         (cap_id),
    .state_block      (image.block_id),
    .state_expected   (image.expected),
    .state_first      (image.hole_first),
    .state_last       (image.hole_last),
    .state_headless   (image.hole_headless),
    .format           (image_format),
    .width            (image.width),
    .payload_bytes    (image.payload_bytes),
    .room             (tracker_room),
    .packet_done      (packet_end | packet_cut | fifo_clear & pkt_open),
    .packet_good      (packet_end & end_good & !pkt_overflow),
    .verdict_run      (verdict_run),
    .verdict_placed   (verdict_placed),
    .verdict_resent   (verdict_resent),
    .verdict_leader   (verdict_leader),
    .verdict_trailer  (verdict_trailer),
    .verdict_close    (verdict_close),
    .verdict_expected (verdict_expected),
    .verdict_first    (verdict_first),
    .verdict_last     (verdict_last),
    .verdict_open     (verdict_open),
    .verdict_tail_end (verdict_tail_end),
    .verdict_complete (verdict_complete),
    .place_done       (place_done),
    .place_line       (place_line),
    .place_offset     (place_offset),
    .place_residue    (place_residue),
    .place_overflow   (place_overflow),
    .resend_valid     (resend_valid),
    .resend_data      (resend_data),
    .resend_ready     (resend_ready)
  );

endmodule
