// DMA stream output

module dma_out
  import gvrx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // bursts from core_fetch, in order; an opened burst has 8 words unless an amend follows it
  input  logic                 burst_valid,
  input  burst_t               burst,
  input  logic                 burst_open,
  input  logic                 burst_amend,

  // words known to exist in the group that core_fetch opened last
  input  logic [STREAM_W-1:0]  open_stream,
  input  logic                 open_group,
  input  logic [3:0]           open_words,

  // one burst record place freed, returned to core_fetch
  output logic                 record_free,

  // slot credits to core_fetch
  output logic                 credit_valid,
  output logic [STREAM_W-1:0]  credit_stream,
  output logic [3:0]           credit_count,

  // final writes from line_buffer; the slot is {addr[2:0], bank}
  input  logic [1:0]           written_valid,
  input  logic [1:0][7:0]      written_addr,

  // drain reads to line_buffer
  output logic                 read_en,
  output logic                 read_bank,
  output logic [7:0]           read_addr,
  input  logic                 read_grant,
  input  logic [255:0]         read_data,

  // DMA stream
  output logic [255:0]         dma_axis_tdata,
  output logic [31:0]          dma_axis_tkeep,
  output logic [TUSER_W-1:0]   dma_axis_tuser,
  output logic                 dma_axis_tvalid,
  output logic                 dma_axis_tlast,
  input  logic                 dma_axis_tready
);

  // Bursts waiting to drain. core_fetch counts the free places and reads the FIFO only
  // while the records that its reads in flight can make still fit.
  localparam int RECORDS  = 16;
  localparam int RECORD_W = $clog2(RECORDS);

  // the final-write marks of two streams share a clock gate
  localparam int PAIRS  = STREAMS / 2;
  localparam int PAIR_W = 512 / PAIRS;

  // A beat is counted from its read request to its handshake: one request, three read
  // stages, the output register and one cycle for the count itself, because tready is
  // kept out of the issue decision. The queue holds what arrives while the output waits.
  localparam int QUEUE  = 5;
  localparam int TOKENS = QUEUE + 1;

  // one output beat, without its pixels
  typedef struct packed {
    logic [15:0]         keep;
    logic [STREAM_W-1:0] stream;
    logic [LINE_W-1:0]   line;
    logic [11:0]         offset;
    logic                frame_start;
    logic                line_end;
    logic                frame_end;
    logic                last;
    logic [3:0]          credit;
    logic                visible;
  } beat_t;

  // one queued burst; the offset of a burst is a multiple of 16 and is kept in words
  typedef struct packed {
    logic                open;
    logic                amend;
    logic                frame_end;
    logic [15:0]         width;
    logic [11:0]         offset;
    logic [LINE_W-1:0]   line;
    logic [4:0]          last_pixels;
    logic [3:0]          first_fill;
    logic [3:0]          words;
    logic                group;
    logic [STREAM_W-1:0] stream;
  } record_t;

  // Collect the final writes that land in one group
  function automatic logic [7:0] landed(logic [1:0] valid, logic [8:0] first_id, logic [8:0] second_id,
                                        logic [STREAM_W-1:0] stream, logic group);
    logic [7:0] result;
    result = '0;
    if (valid[0] && first_id[8:3] == {stream, group}) begin
      result[first_id[2:0]] = 1'b1;
    end
    if (valid[1] && second_id[8:3] == {stream, group}) begin
      result[second_id[2:0]] = 1'b1;
    end
    return result;
  endfunction

  record_t             incoming;
  record_t [RECORDS-1:0] records;
  logic [RECORD_W-1:0] record_read;
  logic [RECORD_W-1:0] record_write;
  logic [RECORD_W:0]   record_count;
  logic                record_push;
  logic                record_pop;
  logic                record_pass;

  logic [8:0]          first_id;
  logic [8:0]          second_id;
  logic [8:0]          request_id;
  logic [511:0]        written;
  logic [511:0]        written_set;
  logic [511:0]        written_clear;
  logic [1:0]          mark_valid;
  logic [8:0]          mark_first_id;
  logic [8:0]          mark_second_id;
  logic                mark_clear;
  logic [8:0]          mark_clear_id;
  logic [PAIRS-1:0]    mark_pair;
  logic [7:0]          written_group;

  logic                next_valid;
  logic                next_load;
  record_t             next_record;
  logic                next_take;
  logic                next_amend;
  logic                cur_open;
  logic                known_next;
  logic [3:0]          cur_known;
  logic                later_record;
  logic [7:0]          landed_now;
  logic [3:0]          amend_last_index;

  logic                cur_active;
  logic [STREAM_W-1:0] cur_stream;
  logic                cur_group;
  logic [3:0]          cur_words;
  logic [3:0]          cur_first_fill;
  logic [4:0]          cur_last_pixels;
  logic                cur_frame_end;
  logic [15:0]         cur_width;
  logic [LINE_W-1:0]   cur_line;
  logic [11:0]         cur_offset;
  logic [15:0]         cur_remaining;
  logic [3:0]          cur_index;
  logic [3:0]          cur_last_index;
  logic [3:0]          step_index;
  logic                is_word;
  logic                last_word;
  logic                last_beat;
  logic [LINE_W-1:0]   cur_word_line;
  logic [7:0]          cur_flags;

  logic                line_ends;
  logic [4:0]          keep_low;
  logic [4:0]          keep_high;
  logic [15:0]         keep;
  beat_t               beat;
  logic                issue;
  logic                room;

  logic                request_valid;
  logic                request_read;
  logic                request_bank;
  logic [7:0]          request_addr;
  beat_t               request_beat;
  logic                request_taken;

  logic [2:0]          stage_valid;
  logic [2:0]          stage_moved;
  logic [2:0]          stage_clk;
  beat_t [2:0]         stage_beat;
  logic [191:0]        arrival_data;

  beat_t [QUEUE-1:0]   queue_beat;
  logic [QUEUE-1:0][191:0] queue_data;
  logic [2:0]          queue_head;
  logic [2:0]          queue_tail;
  logic [2:0]          queue_count;
  logic                queue_push;
  logic                queue_pop;

  logic                out_full;
  logic                out_load;
  logic                out_direct;
  logic                out_beat;
  logic                retire;
  beat_t               out_next;
  logic [191:0]        out_next_data;
  logic [191:0]        out_data;
  logic [15:0]         out_keep;
  logic [35:0]         out_user;
  logic [2:0]          tokens;

  // Queue the bursts
  assign incoming.open        = burst_open;
  assign incoming.amend       = burst_amend;
  assign incoming.frame_end   = burst.frame_end;
  assign incoming.width       = burst.width;
  assign incoming.offset      = burst.offset[15:4];
  assign incoming.line        = burst.line;
  assign incoming.last_pixels = burst.last_pixels;
  assign incoming.first_fill  = burst.first_fill;
  assign incoming.words       = burst.words;
  assign incoming.group       = burst.group;
  assign incoming.stream      = burst.stream;

  assign record_push = burst_valid && !record_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_read  <= '0;
      record_write <= '0;
      record_count <= '0;
    end else begin
      if (record_push) begin
        record_write <= record_write + 1'b1;
      end
      if (record_pop) begin
        record_read <= record_read + 1'b1;
      end
      record_count <= record_count + (RECORD_W+1)'(record_push) - (RECORD_W+1)'(record_pop);
    end
  end

  // Gate each record
  for (genvar i = 0; i < RECORDS; i++) begin : gen_record
    logic record_load;
    logic record_clk;

    assign record_load = record_push && record_write == RECORD_W'(i);

    gvrx_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_load),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      records[i] <= incoming;
    end
  end

  // A record that finds the queue full was made without a free place
  queue_room : assert property (@(posedge clk) disable iff (rst)
    !(record_push && record_count == (RECORD_W+1)'(RECORDS)));

  // An amend follows its opened burst directly
  amend_open : assert property (@(posedge clk) disable iff (rst)
    !(next_valid && next_record.amend && !cur_open));

  // Return a place as a record leaves the queue, or passes it
  always_ff @(posedge clk) begin
    if (rst) begin
      record_free <= 1'b0;
    end else begin
      record_free <= record_pop || record_pass;
    end
  end

  // Mark final writes, and clear a slot once its read is requested; a slot is {stream, slot}
  assign first_id   = {written_addr[0], 1'b0};
  assign second_id  = {written_addr[1], 1'b1};
  assign request_id = {request_addr, request_bank};

  // Register each cycle's sets and clears, and the stream pairs that they touch. The marks reach
  // written one cycle late, so that each pair's gate enable comes straight from a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= '0;
      mark_clear <= 1'b0;
      mark_pair  <= '0;
    end else begin
      mark_valid <= written_valid;
      mark_clear <= request_valid && request_read;
      for (int pair = 0; pair < PAIRS; pair++) begin
        mark_pair[pair] <= (written_valid[0] && first_id[8:5] == 4'(pair))
                        || (written_valid[1] && second_id[8:5] == 4'(pair))
                        || (request_valid && request_read && request_id[8:5] == 4'(pair));
      end
    end
  end

  always_ff @(posedge clk) begin
    mark_first_id  <= first_id;
    mark_second_id <= second_id;
    mark_clear_id  <= request_id;
  end

  always_comb begin
    written_set   = '0;
    written_clear = '0;
    if (mark_valid[0]) begin
      written_set[mark_first_id] = 1'b1;
    end
    if (mark_valid[1]) begin
      written_set[mark_second_id] = 1'b1;
    end
    if (mark_clear) begin
      written_clear[mark_clear_id] = 1'b1;
    end
  end

  // Gate each stream pair
  for (genvar i = 0; i < PAIRS; i++) begin : gen_pair
    logic pair_load;
    logic pair_clk;

    assign pair_load = mark_pair[i] || rst;

    gvrx_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_load),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      if (rst) begin
        written[PAIR_W*i +: PAIR_W] <= '0;
      end else begin
        written[PAIR_W*i +: PAIR_W] <= (written[PAIR_W*i +: PAIR_W] & ~written_clear[PAIR_W*i +: PAIR_W])
                                     | written_set[PAIR_W*i +: PAIR_W];
      end
    end
  end

  // Read one group as it stands now, with the marks still on their way applied
  always_comb begin
    written_group = written[{next_record.stream, next_record.group, 3'd0} +: 8];
    if (mark_clear && mark_clear_id[8:3] == {next_record.stream, next_record.group}) begin
      written_group[mark_clear_id[2:0]] = 1'b0;
    end
    written_group = written_group | landed(mark_valid, mark_first_id, mark_second_id, next_record.stream,
                                           next_record.group);
  end

  // Stage the next burst; an empty queue passes a new burst straight through
  assign next_load  = !next_valid || next_take || next_amend;
  assign record_pop = next_load && record_count != '0;
  assign record_pass = !next_valid && record_count == '0 && burst_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= record_pop || record_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (record_pop) begin
      next_record <= records[record_read];
    end else if (record_pass) begin
      next_record <= incoming;
    end
  end

  // Walk the current burst: one word beat a slot, then the frame-end or empty beat
  assign step_index = cur_index + 1'b1;
  assign line_ends = cur_remaining <= 16'd16;
  assign keep_low  = cur_index == 4'd0 ? 5'(cur_first_fill) : 5'd0;

  always_comb begin
    keep_high = line_ends ? cur_remaining[4:0] : 5'd16;
    if (last_word && cur_last_pixels < keep_high) begin
      keep_high = cur_last_pixels;
    end
  end

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      keep[position] = is_word && 5'(position) >= keep_low && 5'(position) < keep_high;
    end
  end

  always_comb begin
    beat.keep        = keep;
    beat.stream      = cur_stream;
    beat.line        = is_word ? cur_line : cur_word_line;
    beat.offset      = is_word ? cur_offset : 12'd0;
    beat.frame_start = is_word && cur_line == '0 && cur_offset == '0;
    beat.line_end    = is_word && line_ends && (!last_word || cur_last_pixels >= cur_remaining[4:0]);
    beat.frame_end   = !is_word && cur_frame_end;
    beat.last        = !is_word || last_word;
    beat.visible     = is_word || cur_frame_end;
    if (is_word) begin
      beat.credit = (last_word && !cur_frame_end) ? 4'd9 - cur_words : 4'd1;
    end else if (cur_words == '0) begin
      beat.credit = 4'd0;
    end else begin
      beat.credit = 4'd8 - cur_words;
    end
  end

  // Issue a beat in the cycle its word is written, or later, when the output side has room
  // for it. A word of an opened burst goes only once core_fetch has planned the next word,
  // or a later record has come, or it is the eighth, because only then is it known not to
  // end a burst that an amend cuts short.
  assign retire        = out_full && (!dma_axis_tvalid || dma_axis_tready);
  assign room          = tokens < 3'(TOKENS);
  assign request_taken = request_valid && (!request_read || read_grant);
  assign landed_now    = landed(written_valid, first_id, second_id, cur_stream, cur_group);
  assign cur_known     = (open_stream == cur_stream && open_group == cur_group) ? open_words : 4'd0;
  assign later_record  = next_valid ? !next_record.amend : burst_valid && !burst_amend;
  assign known_next    = !cur_open || cur_index[2:0] == 3'd7 || cur_known > cur_index + 4'd1 || later_record;
  assign next_amend    = next_valid && next_record.amend && cur_open;
  assign issue         = cur_active && (!is_word || cur_flags[cur_index[2:0]] || landed_now[cur_index[2:0]])
                       && known_next && !next_amend && (!request_valid || request_taken) && room;
  assign next_take     = next_valid && !next_record.amend && (!cur_active || (issue && last_beat));

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_active <= 1'b0;
      cur_open   <= 1'b0;
    end else if (next_take) begin
      cur_active <= 1'b1;
      cur_open   <= next_record.open;
    end else if (issue && last_beat) begin
      cur_active <= 1'b0;
      cur_open   <= 1'b0;
    end else if (next_amend) begin
      cur_open   <= 1'b0;
    end
  end

  // the beat that ends an amended burst
  assign amend_last_index = next_record.frame_end ? next_record.words : next_record.words - 1'b1;

  always_ff @(posedge clk) begin
    if (next_take) begin
      cur_stream      <= next_record.stream;
      cur_group       <= next_record.group;
      cur_words       <= next_record.words;
      cur_first_fill  <= next_record.first_fill;
      cur_last_pixels <= next_record.last_pixels;
      cur_frame_end   <= next_record.frame_end;
      cur_width       <= next_record.width;
      cur_line        <= next_record.line;
      cur_offset      <= next_record.offset;
      cur_remaining   <= next_record.width - {next_record.offset, 4'd0};
      cur_index       <= '0;
      cur_word_line   <= next_record.line;
      cur_flags       <= written_group
                       | landed(written_valid, first_id, second_id, next_record.stream, next_record.group);
      is_word         <= next_record.words != '0;
      last_word       <= next_record.words == 4'd1;
      if (next_record.frame_end || next_record.words == '0) begin
        cur_last_index <= next_record.words;
        last_beat      <= next_record.words == '0;
      end else begin
        cur_last_index <= next_record.words - 1'b1;
        last_beat      <= next_record.words == 4'd1;
      end
    end else begin
      cur_flags <= cur_flags | landed_now;
      if (next_amend) begin
        cur_words       <= next_record.words;
        cur_last_pixels <= next_record.last_pixels;
        cur_frame_end   <= next_record.frame_end;
        cur_last_index  <= amend_last_index;
        is_word         <= cur_index < next_record.words;
        last_word       <= cur_index == next_record.words - 1'b1;
        last_beat       <= cur_index == amend_last_index;
      end
      if (issue) begin
        cur_index <= step_index;
        is_word   <= step_index < cur_words;
        last_word <= step_index == cur_words - 1'b1;
        last_beat <= step_index == cur_last_index;
      end
      if (issue && is_word) begin
        cur_word_line <= cur_line;
        if (line_ends) begin
          cur_line      <= cur_line + 1'b1;
          cur_offset    <= '0;
          cur_remaining <= cur_width;
        end else begin
          cur_offset    <= cur_offset + 1'b1;
          cur_remaining <= cur_remaining - 16'd16;
        end
      end
    end
  end

  // Hold the read request until its bank is free
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (issue) begin
      request_valid <= 1'b1;
    end else if (request_taken) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_read <= is_word;
      request_bank <= cur_index[0];
      request_addr <= {cur_stream, cur_group, cur_index[2:1]};
      request_beat <= beat;
    end
  end

  assign read_en   = request_valid && request_read;
  assign read_bank = request_bank;
  assign read_addr = request_addr;

  // Follow the read to its data
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], request_taken};
    end
  end

  // Mark the edges after which each stage's source has changed. The chain has no reset, so
  // that a beat issued in the first reset cycle still moves through the stages as it did when
  // they loaded on every edge.
  always_ff @(posedge clk) begin
    stage_moved <= {stage_moved[1:0], issue};
  end

  // Gate each stage
  for (genvar i = 0; i < 3; i++) begin : gen_stage
    logic stage_load;

    assign stage_load = stage_moved[i];

    gvrx_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[i])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    stage_beat[0] <= request_beat;
  end

  always_ff @(posedge stage_clk[1]) begin
    stage_beat[1] <= stage_beat[0];
  end

  always_ff @(posedge stage_clk[2]) begin
    stage_beat[2] <= stage_beat[1];
  end

  // Keep the 12 value bits of each pixel; the top four are always zero
  always_comb begin
    for (int position = 0; position < 16; position++) begin
      arrival_data[12*position +: 12] = read_data[16*position +: 12];
    end
  end

  // Queue beats that arrive while the output waits
  assign out_load   = !out_full || retire;
  assign queue_pop  = out_load && queue_count != '0;
  assign out_direct = out_load && queue_count == '0 && stage_valid[2];
  assign queue_push = stage_valid[2] && !out_direct;
  assign out_beat   = queue_pop || out_direct;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= (queue_tail == 3'(QUEUE - 1)) ? 3'd0 : queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 3'(QUEUE - 1)) ? 3'd0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // Write every arrival at the tail, and count it only when it does not go straight to the
  // output, so that tready reaches the queue pointers and not the queue's write enables.
  for (genvar i = 0; i < QUEUE; i++) begin : gen_queue
    logic queue_load;
    logic queue_clk;

    assign queue_load = stage_valid[2] && queue_tail == 3'(i);

    gvrx_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_load),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_beat[i] <= stage_beat[2];
      queue_data[i] <= arrival_data;
    end
  end

  // Load the output register; tvalid and the beat then hold until tready
  assign out_next      = queue_pop ? queue_beat[queue_head] : stage_beat[2];
  assign out_next_data = queue_pop ? queue_data[queue_head] : arrival_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_full        <= 1'b0;
      dma_axis_tvalid <= 1'b0;
      dma_axis_tlast  <= 1'b0;
      out_keep        <= '0;
    end else if (out_load) begin
      out_full        <= out_beat;
      dma_axis_tvalid <= out_beat && out_next.visible;
      dma_axis_tlast  <= out_beat && out_next.last;
      out_keep        <= out_next.keep & {16{out_beat}};
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data   <= out_next_data;
      out_user   <= {out_next.frame_end, out_next.line_end, out_next.frame_start,
                     out_next.offset, out_next.line, out_next.stream};
    end
  end

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      dma_axis_tdata[16*position +: 16] = {4'b0000, out_data[12*position +: 12]};
      dma_axis_tkeep[2*position +: 2]   = {2{out_keep[position]}};
    end
  end

  assign dma_axis_tuser = {out_user[35:21], 4'b0000, out_user[20:0]};

  // Count the beats between issue and output
  always_ff @(posedge clk) begin
    if (rst) begin
      tokens <= '0;
    end else begin
      tokens <= tokens + 3'(issue) - 3'(retire);
    end
  end

  // Return the slot of each beat once its word is read, and the unused slots of its group
  // with the last; a burst without words holds no slots
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= request_taken && request_beat.credit != '0;
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    credit_stream <= request_beat.stream;
    credit_count  <= request_beat.credit;
  end

endmodule
