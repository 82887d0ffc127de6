// GVRX top-level testbench

`timescale 1ns/1ps

// Case folder, moved by a copy of the bench that runs from another tree
`ifndef GVRX_CASES
`define GVRX_CASES "tests/cases/"
`endif

module gvrx_tb;

  // case file sizes
  localparam int STIM_MAX = 65536;
  localparam int SEQUENCE_MAX = 16384;
  localparam int SLOT_MAX = 1024;
  localparam int PIXEL_WORDS = 131072;
  localparam int PIXEL_MAX = 16 * PIXEL_WORDS;
  localparam int RESEND_MAX = 4096;
  localparam int LOOSE_MAX = 4096;
  localparam int COLLECT_MAX = 256;
  localparam int PARAM_COUNT = 48;
  localparam int ERROR_LIMIT = 20;
  localparam int STREAMS = 32;

  // stimulus records
  localparam int REC_BEAT = 0;
  localparam int REC_WAIT = 1;
  localparam int REC_TREADY = 2;
  localparam int REC_RREADY = 3;
  localparam int REC_RESET = 4;
  localparam int REC_MARK = 5;
  localparam int REC_END = 6;
  localparam int REC_CAPTURE = 7;

  // expected sequence entries
  localparam int SEQ_PIX = 1;
  localparam int SEQ_OPT = 2;
  localparam int SEQ_FEND = 3;
  localparam int SEQ_LOOSE = 4;
  localparam int SEQ_CHECK = 5;
  localparam int SEQ_MARK = 6;

  // expected resend entries
  localparam int RES_REQ = 1;
  localparam int RES_LOOSE = 2;
  localparam int RES_CHECK = 3;

  // ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  localparam logic [31:0] NO_RECORD = 32'hFFFF_FFFF;

  // ports
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  logic [255:0] rx_axis_tdata = '0;
  logic [31:0] rx_axis_tkeep = '0;
  logic rx_axis_tvalid = 1'b0;
  logic rx_axis_tlast = 1'b0;
  logic rx_axis_tuser = 1'b0;
  wire [255:0] dma_axis_tdata;
  wire [31:0] dma_axis_tkeep;
  wire [39:0] dma_axis_tuser;
  wire dma_axis_tvalid;
  wire dma_axis_tlast;
  logic dma_axis_tready = 1'b0;
  wire [127:0] resend_data;
  wire resend_valid;
  logic resend_ready = 1'b0;

  // Delay the driven inputs
  // Every input reaches the design 50 ps after the bench drives it. Driven in the time step of a clock edge, an input
  // races the clock through a gate-level netlist's controller and tree, which have no delay in simulation.
  localparam realtime INPUT_DELAY = 0.05;
  wire core_rst_n_pin;
  wire rx_rst_n_pin;
  wire scan_mode_pin;
  wire scan_en_pin;
  wire [31:0] scan_in_pin;
  wire [255:0] rx_axis_tdata_pin;
  wire [31:0] rx_axis_tkeep_pin;
  wire rx_axis_tvalid_pin;
  wire rx_axis_tlast_pin;
  wire rx_axis_tuser_pin;
  wire dma_axis_tready_pin;
  wire resend_ready_pin;
  assign #(INPUT_DELAY) core_rst_n_pin = core_rst_n;
  assign #(INPUT_DELAY) rx_rst_n_pin = rx_rst_n;
  assign #(INPUT_DELAY) scan_mode_pin = scan_mode;
  assign #(INPUT_DELAY) scan_en_pin = scan_en;
  assign #(INPUT_DELAY) scan_in_pin = scan_in;
  assign #(INPUT_DELAY) rx_axis_tdata_pin = rx_axis_tdata;
  assign #(INPUT_DELAY) rx_axis_tkeep_pin = rx_axis_tkeep;
  assign #(INPUT_DELAY) rx_axis_tvalid_pin = rx_axis_tvalid;
  assign #(INPUT_DELAY) rx_axis_tlast_pin = rx_axis_tlast;
  assign #(INPUT_DELAY) rx_axis_tuser_pin = rx_axis_tuser;
  assign #(INPUT_DELAY) dma_axis_tready_pin = dma_axis_tready;
  assign #(INPUT_DELAY) resend_ready_pin = resend_ready;

  gvrx dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_pin),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n_pin),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode_pin),
    .scan_en(scan_en_pin),
    .scan_in(scan_in_pin),
    .scan_out(scan_out),
    .rx_axis_tdata(rx_axis_tdata_pin),
    .rx_axis_tkeep(rx_axis_tkeep_pin),
    .rx_axis_tvalid(rx_axis_tvalid_pin),
    .rx_axis_tlast(rx_axis_tlast_pin),
    .rx_axis_tuser(rx_axis_tuser_pin),
    .dma_axis_tdata(dma_axis_tdata),
    .dma_axis_tkeep(dma_axis_tkeep),
    .dma_axis_tuser(dma_axis_tuser),
    .dma_axis_tvalid(dma_axis_tvalid),
    .dma_axis_tlast(dma_axis_tlast),
    .dma_axis_tready(dma_axis_tready_pin),
    .resend_data(resend_data),
    .resend_valid(resend_valid),
    .resend_ready(resend_ready_pin)
  );

  // case files
  logic [31:0] params [0:PARAM_COUNT-1];
  logic [311:0] stim [0:STIM_MAX-1];
  logic [159:0] sequence_table [0:SEQUENCE_MAX-1];
  logic [191:0] frames [0:SLOT_MAX-1];
  logic [255:0] pixels [0:PIXEL_WORDS-1];
  logic [167:0] resends [0:RESEND_MAX-1];
  logic [63:0] loose_rows [0:LOOSE_MAX-1];

  string test_name = "";
  string case_dir = "";
  real core_period = 0.88889;
  real rx_period = 2.48244;
  real scan_period = 10.0;

  // checking state
  int errors = 0;
  longint core_cycle = 0;
  longint watchdog = 0;
  int latency_limit = 0;
  int stim_count = 0;
  int sequence_count = 0;
  int resend_count = 0;
  int seq_ptr [STREAMS];
  int seq_pos [STREAMS];
  int seq_end [STREAMS];
  int loose_frame_ends [STREAMS];
  int resend_ptr = 0;
  longint stim_cycle [0:STIM_MAX-1];
  bit loose_seen [0:PIXEL_MAX-1];
  int loose_count [0:LOOSE_MAX-1];
  logic [127:0] collected [0:COLLECT_MAX-1];
  int collected_count = 0;
  bit burst_open = 1'b0;
  int burst_stream = 0;
  int burst_beats = 0;
  longint last_activity = 0;
  longint pixels_delivered = 0;
  longint beats_delivered = 0;
  longint frame_ends_delivered = 0;
  longint requests_taken = 0;
  int frame_end_latency_max = 0;
  int resend_latency_max = 0;

  // ready generation and reset tracking
  int tready_mode = READY_LOW;
  int tready_percent = 100;
  int tready_longest = 1;
  int tready_low_left = 0;
  int rready_mode = READY_HIGH;
  int rready_percent = 100;
  int rready_longest = 1;
  int rready_low_left = 0;
  bit quiet_active = 1'b1;
  longint quiet_from = 8;
  bit core_reset_seen = 1'b0;
  int core_release_edges = 3;
  bit checking = 1'b0;
  bit trace = 1'b0;

  // scan sessions: scan_clk parked low, ready held by the session, DMA beats taken by capture pulses
  bit scan_park = 1'b0;
  bit capture_hold = 1'b0;
  bit capture_watch = 1'b0;
  bit capture_prev_valid = 1'b0;
  int capture_taken = 0;

  // Peak measurement at the DMA port. A mark opens at the first receive beat of a sustained burst, and the first
  // burst of pixel beats that follows on its stream closes at first_end. The window then runs to the beat that holds
  // the burst's last pixel, so that the latency to the first output burst is not counted.
  bit mark_open [0:15];
  int mark_stream [0:15];
  longint mark_base [0:15];
  longint mark_first_end [0:15];
  longint mark_first_pixels [0:15];
  longint mark_end [0:15];
  longint mark_pixels [0:15];
  longint stream_pixels [STREAMS];
  bit mark_pending = 1'b0;
  int mark_id = 0;
  int mark_next_stream = 0;

  // previous DMA and resend outputs for the stability check
  bit prev_dma_wait = 1'b0;
  logic [255:0] prev_dma_data = '0;
  logic [31:0] prev_dma_keep = '0;
  logic [39:0] prev_dma_user = '0;
  logic prev_dma_last = 1'b0;
  bit prev_resend_wait = 1'b0;
  logic [127:0] prev_resend_data = '0;

  // first transfers after a reset: after a core reset they must come from frames sent after it, and after a
  // receive reset alone the beat and the request offered at the reset must be the first ones taken
  int release_record = -1;
  bit dma_first_pending = 1'b0;
  bit resend_first_pending = 1'b0;
  bit held_capture = 1'b0;
  bit held_dma_pending = 1'b0;
  logic [255:0] held_dma_data = '0;
  logic [31:0] held_dma_keep = '0;
  logic [39:0] held_dma_user = '0;
  logic held_dma_last = 1'b0;
  bit held_resend_pending = 1'b0;
  logic [127:0] held_resend_data = '0;

  // clocks
  always begin
    #(core_period / 2.0);
    core_clk = ~core_clk;
  end

  always begin
    #(rx_period / 2.0);
    rx_clk = ~rx_clk;
  end

  always begin
    #(scan_period / 2.0);
    scan_clk = scan_park ? 1'b0 : ~scan_clk;
  end

  // Report a mismatch; stop after too many.
  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, message, core_cycle, $time);
    errors = errors + 1;
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
      $error("gvrx_tb: %0d mismatches in %s", errors, test_name);
    end
    $finish;
  endfunction

  // sequence and frame fields
  function automatic int entry_kind(int index);
    return int'(sequence_table[index][159:152]);
  endfunction

  function automatic int entry_slot(int index);
    return int'(sequence_table[index][143:128]);
  endfunction

  function automatic int entry_word(int index, int word);
    return int'(sequence_table[index][127 - 32 * word -: 32]);
  endfunction

  function automatic int slot_stream(int slot);
    return int'(frames[slot][159:152]);
  endfunction

  function automatic int slot_format(int slot);
    return int'(frames[slot][151:144]);
  endfunction

  function automatic int slot_width(int slot);
    return int'(frames[slot][143:128]);
  endfunction

  function automatic int slot_payload(int slot);
    return int'(frames[slot][95:80]);
  endfunction

  function automatic int slot_block(int slot);
    return int'(frames[slot][79:64]);
  endfunction

  function automatic int slot_base(int slot);
    return int'(frames[slot][63:32]);
  endfunction

  function automatic int slot_pixels(int slot);
    return int'(frames[slot][31:0]);
  endfunction

  // stimulus record of the last beat of the slot's leader
  function automatic int slot_record(int slot);
    return int'(frames[slot][191:160]);
  endfunction

  function automatic int format_bits(int format);
    case (format)
      1: return 10;
      2, 3, 4: return 12;
      default: return 8;
    endcase
  endfunction

  function automatic logic [15:0] expected_pixel(int address);
    logic [255:0] word;
    word = pixels[address >> 4];
    return word[16 * (address & 15) +: 16];
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      SEQ_PIX: return "pixels";
      SEQ_OPT: return "optional pixels";
      SEQ_FEND: return "frame end";
      SEQ_LOOSE: return "loose frame";
      SEQ_CHECK: return "checkpoint";
      SEQ_MARK: return "mark";
      default: return "unknown";
    endcase
  endfunction

  // Describe what a stream waits for next.
  function automatic string pending_text(int stream);
    int index;
    int slot;
    int pixel;
    index = seq_ptr[stream];
    if (index >= seq_end[stream]) begin
      return "end of its sequence";
    end
    slot = entry_slot(index);
    if (entry_kind(index) == SEQ_PIX || entry_kind(index) == SEQ_OPT) begin
      pixel = entry_word(index, 0) + seq_pos[stream];
      return $sformatf("%s of frame slot %0d (block %0d): line %0d offset %0d next, %0d of %0d left",
                       kind_name(entry_kind(index)), slot, slot_block(slot), pixel / slot_width(slot),
                       pixel % slot_width(slot), entry_word(index, 1) - seq_pos[stream], entry_word(index, 1));
    end
    if (entry_kind(index) == SEQ_FEND) begin
      return $sformatf("frame end of slot %0d (block %0d), line %0d", slot, slot_block(slot), entry_word(index, 0));
    end
    if (entry_kind(index) == SEQ_CHECK) begin
      return $sformatf("checkpoint %0d", entry_word(index, 0));
    end
    return kind_name(entry_kind(index));
  endfunction

  // Move a stream to its next entry, passing marks and preparing loose frames.
  function automatic void advance(int stream);
    seq_ptr[stream] = seq_ptr[stream] + 1;
    seq_pos[stream] = 0;
    enter_entry(stream);
  endfunction

  function automatic void enter_entry(int stream);
    int index;
    int slot;
    while (seq_ptr[stream] < seq_end[stream] && entry_kind(seq_ptr[stream]) == SEQ_MARK) begin
      index = seq_ptr[stream];
      mark_end[entry_word(index, 0) & 15] = core_cycle;
      mark_pixels[entry_word(index, 0) & 15] = longint'(entry_word(index, 1));
      mark_open[entry_word(index, 0) & 15] = 1'b0;
      seq_ptr[stream] = index + 1;
    end
    index = seq_ptr[stream];
    if (index >= seq_end[stream]) begin
      return;
    end
    if (entry_kind(index) == SEQ_LOOSE) begin
      slot = entry_slot(index);
      for (int pixel = 0; pixel < slot_pixels(slot); pixel++) begin
        loose_seen[slot_base(slot) + pixel] = 1'b0;
      end
      for (int row = 0; row < entry_word(index, 1); row++) begin
        loose_count[entry_word(index, 0) + row] = 0;
      end
      loose_frame_ends[stream] = 0;
    end
  endfunction

  // After a pixel out of order, report what was skipped and continue from the pixel if it is expected later.
  function automatic bit resync_pixel(int stream, int slot, int line, int offset);
    int index;
    int kind;
    int width;
    int pixel;
    int first;
    int count;
    int skipped;
    int expected;
    width = slot_width(slot);
    pixel = line * width + offset;
    expected = entry_word(seq_ptr[stream], 0) + seq_pos[stream];
    skipped = 0;
    index = seq_ptr[stream];
    while (index < seq_end[stream] && entry_kind(index) != SEQ_CHECK) begin
      kind = entry_kind(index);
      first = entry_word(index, 0) + (index == seq_ptr[stream] ? seq_pos[stream] : 0);
      count = entry_word(index, 1) - (index == seq_ptr[stream] ? seq_pos[stream] : 0);
      if ((kind == SEQ_PIX || kind == SEQ_OPT) && entry_slot(index) == slot && offset < width &&
          pixel >= first && pixel < first + count) begin
        skipped += pixel - first;
        fail($sformatf("stream %0d frame slot %0d (block %0d): %0d expected pixels from line %0d offset %0d missing, delivery went on at line %0d offset %0d",
                       stream, slot, slot_block(slot), skipped, expected / width, expected % width, line, offset));
        seq_ptr[stream] = index;
        seq_pos[stream] = pixel - entry_word(index, 0);
        return 1'b1;
      end
      if (kind == SEQ_PIX) begin
        skipped += count;
      end
      if (kind == SEQ_FEND && skipped != 0) begin
        break;
      end
      index += 1;
    end
    fail($sformatf("stream %0d frame slot %0d (block %0d): line %0d offset %0d delivered out of order or twice, expected line %0d offset %0d next",
                   stream, slot, slot_block(slot), line, offset, expected / width, expected % width));
    return 1'b0;
  endfunction

  // Check one delivered pixel against the stream's sequence; returns the slot or -1.
  function automatic int match_pixel(int stream, int line, int offset, logic [15:0] value);
    int index;
    int kind;
    int slot;
    int pixel;
    int width;
    int address;
    int bits;
    int packet_bits;
    int first_packet;
    int last_packet;
    forever begin
      index = seq_ptr[stream];
      if (index >= seq_end[stream]) begin
        fail($sformatf("stream %0d line %0d offset %0d: pixel %04h after the end of its expected sequence",
                       stream, line, offset, value));
        return -1;
      end
      kind = entry_kind(index);
      slot = entry_slot(index);
      width = slot_width(slot);
      if (kind == SEQ_PIX || kind == SEQ_OPT) begin
        pixel = entry_word(index, 0) + seq_pos[stream];
        if (kind == SEQ_OPT && (line != pixel / width || offset != pixel % width)) begin
          advance(stream);
          continue;
        end
        if (line != pixel / width || offset != pixel % width) begin
          if (!resync_pixel(stream, slot, line, offset)) begin
            return -1;
          end
          continue;
        end
        address = slot_base(slot) + pixel;
        if (value !== expected_pixel(address)) begin
          fail($sformatf("stream %0d frame slot %0d (block %0d) line %0d offset %0d: expected %04h, got %04h",
                         stream, slot, slot_block(slot), line, offset, expected_pixel(address), value));
        end
        seq_pos[stream] = seq_pos[stream] + 1;
        if (seq_pos[stream] >= entry_word(index, 1)) begin
          advance(stream);
        end
        return slot;
      end
      if (kind == SEQ_LOOSE) begin
        pixel = line * width + offset;
        if (offset >= width || pixel >= slot_pixels(slot)) begin
          fail($sformatf("stream %0d frame slot %0d: line %0d offset %0d lies outside the frame",
                         stream, slot, line, offset));
          return -1;
        end
        address = slot_base(slot) + pixel;
        if (value !== expected_pixel(address)) begin
          fail($sformatf("stream %0d frame slot %0d (block %0d) line %0d offset %0d: expected %04h, got %04h",
                         stream, slot, slot_block(slot), line, offset, expected_pixel(address), value));
        end
        if (loose_seen[address]) begin
          fail($sformatf("stream %0d frame slot %0d line %0d offset %0d: delivered twice", stream, slot, line, offset));
        end
        loose_seen[address] = 1'b1;
        if (entry_word(index, 2) != 0) begin
          bits = format_bits(slot_format(slot));
          packet_bits = 8 * slot_payload(slot);
          first_packet = (pixel * bits) / packet_bits;
          last_packet = (pixel * bits + bits - 1) / packet_bits;
          if (first_packet == last_packet && first_packet < entry_word(index, 1)) begin
            loose_count[entry_word(index, 0) + first_packet] += 1;
          end
        end
        return slot;
      end
      fail($sformatf("stream %0d line %0d offset %0d: pixel %04h where the %s is expected (%s)",
                     stream, line, offset, value, kind_name(kind), pending_text(stream)));
      return -1;
    end
  endfunction

  // Check a frame-end beat against the stream's sequence; returns the slot or -1.
  function automatic int match_frame_end(int stream, int line);
    int index;
    int kind;
    int latency;
    forever begin
      index = seq_ptr[stream];
      if (index >= seq_end[stream]) begin
        fail($sformatf("stream %0d: frame end (line %0d) after the end of its expected sequence", stream, line));
        return -1;
      end
      kind = entry_kind(index);
      if (kind == SEQ_OPT) begin
        advance(stream);
        continue;
      end
      if (kind == SEQ_FEND) begin
        if (line != entry_word(index, 0) && line != entry_word(index, 1) && line != entry_word(index, 2)) begin
          fail($sformatf("stream %0d frame slot %0d: frame end on line %0d, expected line %0d",
                         stream, entry_slot(index), line, entry_word(index, 1)));
        end
        if (entry_word(index, 3) != NO_RECORD) begin
          latency = int'(core_cycle - stim_cycle[entry_word(index, 3)]);
          if (latency > frame_end_latency_max) begin
            frame_end_latency_max = latency;
          end
          if (latency_limit != 0 && latency > latency_limit) begin
            fail($sformatf("stream %0d frame slot %0d: frame end %0d cycles after the trailer, limit %0d",
                           stream, entry_slot(index), latency, latency_limit));
          end
        end
        advance(stream);
        return entry_slot(index);
      end
      if (kind == SEQ_LOOSE) begin
        loose_frame_ends[stream] += 1;
        if (loose_frame_ends[stream] > 1 || line >= (slot_pixels(entry_slot(index)) + slot_width(entry_slot(index)) - 1) /
            slot_width(entry_slot(index))) begin
          fail($sformatf("stream %0d frame slot %0d: unexpected frame end on line %0d", stream, entry_slot(index), line));
        end
        return entry_slot(index);
      end
      fail($sformatf("stream %0d: frame end on line %0d where the %s is expected (%s)",
                     stream, line, kind_name(kind), pending_text(stream)));
      while (seq_ptr[stream] < seq_end[stream] && entry_kind(seq_ptr[stream]) != SEQ_FEND &&
             entry_kind(seq_ptr[stream]) != SEQ_CHECK) begin
        advance(stream);
      end
      if (seq_ptr[stream] < seq_end[stream] && entry_kind(seq_ptr[stream]) == SEQ_FEND) begin
        advance(stream);
      end
      return -1;
    end
  endfunction

  // Check that the first beat after a core reset belongs to a frame sent after it.
  function automatic void check_first_beat(int stream, int slot);
    if (!dma_first_pending) begin
      return;
    end
    dma_first_pending = 1'b0;
    if (slot < 0) begin
      fail($sformatf("stream %0d: the first DMA beat after the core reset matches no frame sent after the reset", stream));
    end else if (slot_record(slot) <= release_record) begin
      fail($sformatf("stream %0d: the first DMA beat after the core reset belongs to frame slot %0d (block %0d), sent before the reset",
                     stream, slot, slot_block(slot)));
    end
  endfunction

  // Check that the first request after a core reset is for a block whose leader came after it.
  function automatic void check_first_request(logic [127:0] data);
    int found;
    if (!resend_first_pending) begin
      return;
    end
    resend_first_pending = 1'b0;
    found = -1;
    for (int slot = 0; slot < int'(params[3]); slot++) begin
      if (slot_stream(slot) == int'(data[52:48]) && slot_block(slot) == int'(data[79:64])) begin
        found = slot;
      end
    end
    if (found < 0 || slot_record(found) <= release_record) begin
      fail($sformatf("the first resend request after the core reset (stream %0d block %0d packets %0d..%0d) is for no frame sent after the reset",
                     data[52:48], data[79:64], data[23:0], data[47:24]));
    end
  endfunction

  // Check the fields of an offered beat that do not depend on the expected pixels.
  function automatic void check_shape(logic [255:0] data, logic [31:0] keep, logic [39:0] user, logic last);
    int first;
    int final_slot;
    bit gap;
    if (user[24:21] != 4'd0) begin
      fail($sformatf("offered beat: offset %0d is not a multiple of 16", user[36:21]));
    end
    if (user[39]) begin
      if (keep != 0 || !last || user[36:21] != 0 || user[38:37] != 0) begin
        fail($sformatf("offered frame-end beat: tkeep %08h tlast %0d offset %0d flags %0b", keep, last, user[36:21],
                       user[38:37]));
      end
      return;
    end
    first = -1;
    final_slot = -1;
    gap = keep == 0;
    for (int i = 0; i < 16; i++) begin
      if (keep[2 * i] != keep[2 * i + 1] || keep[2 * i] && first >= 0 && final_slot != i - 1) begin
        gap = 1'b1;
      end
      if (keep[2 * i]) begin
        if (first < 0) begin
          first = i;
        end
        final_slot = i;
        if (data[16 * i + 12 +: 4] != 4'd0) begin
          fail($sformatf("offered beat: slot %0d holds %04h, upper bits not zero", i, data[16 * i +: 16]));
        end
      end
    end
    if (gap) begin
      fail($sformatf("offered beat: tkeep %08h is not one contiguous range of pixels", keep));
    end
  endfunction

  // Check one DMA beat.
  function automatic void check_beat(logic [255:0] data, logic [31:0] keep, logic [39:0] user, logic last);
    int stream;
    int line;
    int offset;
    int first;
    int final_slot;
    int slot;
    int matched;
    bit gap;
    stream = int'(user[4:0]);
    line = int'(user[20:5]);
    offset = int'(user[36:21]);
    beats_delivered += 1;

    // burst structure
    if (burst_open && stream != burst_stream) begin
      fail($sformatf("burst of stream %0d continued by a beat of stream %0d", burst_stream, stream));
    end
    if (!burst_open) begin
      burst_beats = 0;
    end
    burst_beats += 1;
    if (burst_beats > 8) begin
      fail($sformatf("stream %0d: burst longer than 8 beats", stream));
    end
    burst_open = !last;
    burst_stream = stream;

    // frame end beat
    if (user[39]) begin
      frame_ends_delivered += 1;
      if (keep != 0 || !last || burst_beats != 1 || offset != 0 || user[38:37] != 0) begin
        fail($sformatf("stream %0d: malformed frame-end beat (tkeep %08h tlast %0d burst beat %0d offset %0d flags %0b)",
                       stream, keep, last, burst_beats, offset, user[38:37]));
      end
      check_first_beat(stream, match_frame_end(stream, line));
      return;
    end

    // slot range
    if (keep == 0) begin
      fail($sformatf("stream %0d line %0d offset %0d: beat without pixels and without frame end", stream, line, offset));
      return;
    end
    if (offset % 16 != 0) begin
      fail($sformatf("stream %0d line %0d: offset %0d is not a multiple of 16", stream, line, offset));
    end
    first = -1;
    final_slot = -1;
    gap = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (keep[2 * i] != keep[2 * i + 1]) begin
        gap = 1'b1;
      end
      if (keep[2 * i]) begin
        if (first < 0) begin
          first = i;
        end else if (final_slot != i - 1) begin
          gap = 1'b1;
        end
        final_slot = i;
      end
    end
    if (gap) begin
      fail($sformatf("stream %0d line %0d offset %0d: tkeep %08h is not one contiguous range of pixels",
                     stream, line, offset, keep));
      return;
    end

    // pixels in order
    matched = -1;
    for (int i = first; i <= final_slot; i++) begin
      slot = match_pixel(stream, line, offset + i, data[16 * i +: 16]);
      pixels_delivered += 1;
      stream_pixels[stream] += 1;
      if (slot >= 0) begin
        matched = slot;
      end
    end

    check_first_beat(stream, matched);

    // close the first output burst of an open mark
    if (last) begin
      for (int id = 0; id < 16; id++) begin
        if (mark_open[id] && mark_stream[id] == stream && mark_first_end[id] < 0) begin
          mark_first_end[id] = core_cycle;
          mark_first_pixels[id] = stream_pixels[stream] - mark_base[id];
        end
      end
    end

    // flags
    if (matched >= 0) begin
      if (user[37] != (line == 0 && offset == 0 && first == 0)) begin
        fail($sformatf("stream %0d line %0d offset %0d: frame start flag %0d", stream, line, offset, user[37]));
      end
      if (user[38] != (offset + final_slot == slot_width(matched) - 1)) begin
        fail($sformatf("stream %0d line %0d offset %0d: line end flag %0d with the last pixel at offset %0d, width %0d",
                       stream, line, offset, user[38], offset + final_slot, slot_width(matched)));
      end
    end
  endfunction

  // Check one resend request.
  function automatic void check_request(logic [127:0] data);
    int index;
    int kind;
    int latency;
    int ahead;
    logic [127:0] expected;
    requests_taken += 1;
    check_first_request(data);
    index = resend_ptr;
    if (index >= resend_count) begin
      fail($sformatf("unexpected resend request: stream %0d block %0d packets %0d..%0d",
                     data[52:48], data[79:64], data[23:0], data[47:24]));
      return;
    end
    kind = int'(resends[index][167:160]);
    if (kind == RES_LOOSE) begin
      if (collected_count < COLLECT_MAX) begin
        collected[collected_count] = data;
        collected_count += 1;
      end
      return;
    end
    if (kind != RES_REQ) begin
      fail($sformatf("unexpected resend request: stream %0d block %0d packets %0d..%0d",
                     data[52:48], data[79:64], data[23:0], data[47:24]));
      return;
    end
    expected = resends[index][127:0];

    // On a mismatch, continue from the request if it is expected later, else keep waiting for the expected one.
    if (data !== expected) begin
      ahead = -1;
      for (int i = index + 1; i < resend_count && int'(resends[i][167:160]) == RES_REQ; i++) begin
        if (ahead < 0 && resends[i][127:0] === data) begin
          ahead = i;
        end
      end
      if (ahead < 0) begin
        fail($sformatf("unexpected resend request: stream %0d block %0d packets %0d..%0d, expected stream %0d block %0d packets %0d..%0d next",
                       data[52:48], data[79:64], data[23:0], data[47:24],
                       expected[52:48], expected[79:64], expected[23:0], expected[47:24]));
        return;
      end
      fail($sformatf("resend request stream %0d block %0d packets %0d..%0d not made, and %0d more skipped before stream %0d block %0d packets %0d..%0d",
                     expected[52:48], expected[79:64], expected[23:0], expected[47:24], ahead - index - 1,
                     data[52:48], data[79:64], data[23:0], data[47:24]));
      index = ahead;
      resend_ptr = ahead;
    end
    if (resends[index][159:128] != NO_RECORD && rready_mode == READY_HIGH) begin
      latency = int'(core_cycle - stim_cycle[resends[index][159:128]]);
      if (latency > resend_latency_max) begin
        resend_latency_max = latency;
      end
      if (latency_limit != 0 && latency > latency_limit) begin
        fail($sformatf("resend request for stream %0d packets %0d..%0d taken %0d cycles after its packet, limit %0d",
                       data[52:48], data[23:0], data[47:24], latency, latency_limit));
      end
    end
    resend_ptr += 1;
  endfunction

  // The first cut or lost packet that a later packet, delivered whole, shows as a gap must have been requested.
  // Only the first: a cut or bad packet commits nothing, and later gaps while its hole is open are not requested.
  function automatic void close_loose(int stream, int index);
    int slot;
    int base;
    int count;
    bit later;
    bit found;
    slot = entry_slot(index);
    base = entry_word(index, 0);
    count = entry_word(index, 1);
    if (entry_word(index, 2) == 0) begin
      return;
    end
    for (int packet = 0; packet < count; packet++) begin
      if (loose_count[base + packet] < int'(loose_rows[base + packet][23:0])) begin
        later = 1'b0;
        for (int next = packet + 1; next < count; next++) begin
          if (loose_count[base + next] == int'(loose_rows[base + next][23:0]) && loose_count[base + next] != 0) begin
            later = 1'b1;
          end
        end
        found = 1'b0;
        for (int i = 0; i < collected_count; i++) begin
          if (int'(collected[i][52:48]) == stream && int'(collected[i][79:64]) == slot_block(slot) &&
              int'(collected[i][23:0]) <= packet + 1 && int'(collected[i][47:24]) >= packet + 1) begin
            found = 1'b1;
          end
        end
        if (later && !found) begin
          fail($sformatf("stream %0d block %0d: packet %0d was cut (%0d of %0d whole pixels) and a later packet was delivered whole, but no resend was requested",
                         stream, slot_block(slot), packet + 1, loose_count[base + packet], loose_rows[base + packet][23:0]));
        end
        if (later) begin
          break;
        end
      end
    end
  endfunction

  // True when every stream and the resend list have reached the checkpoint.
  function automatic bit checkpoint_reached(int identifier);
    int index;
    int kind;
    for (int stream = 0; stream < STREAMS; stream++) begin
      index = seq_ptr[stream];
      forever begin
        if (index >= seq_end[stream]) begin
          return 1'b0;
        end
        kind = entry_kind(index);
        if (kind == SEQ_OPT || kind == SEQ_LOOSE || kind == SEQ_MARK) begin
          index += 1;
          continue;
        end
        if (kind != SEQ_CHECK || entry_word(index, 0) != identifier) begin
          return 1'b0;
        end
        break;
      end
    end
    index = resend_ptr;
    while (index < resend_count && int'(resends[index][167:160]) == RES_LOOSE) begin
      index += 1;
    end
    return index < resend_count && int'(resends[index][167:160]) == RES_CHECK && int'(resends[index][31:0]) == identifier;
  endfunction

  // Pass the checkpoint, closing loose frames.
  function automatic void pass_checkpoint(int identifier);
    int kind;
    for (int stream = 0; stream < STREAMS; stream++) begin
      forever begin
        kind = entry_kind(seq_ptr[stream]);
        if (kind == SEQ_LOOSE) begin
          close_loose(stream, seq_ptr[stream]);
        end
        if (kind == SEQ_CHECK && entry_word(seq_ptr[stream], 0) != identifier) begin
          fail($sformatf("stream %0d: checkpoint %0d found while passing checkpoint %0d", stream,
                         entry_word(seq_ptr[stream], 0), identifier));
        end
        advance(stream);
        if (kind == SEQ_CHECK) begin
          break;
        end
      end
    end
    while (int'(resends[resend_ptr][167:160]) != RES_CHECK) begin
      resend_ptr += 1;
    end
    resend_ptr += 1;
    collected_count = 0;
  endfunction

  function automatic void report_pending();
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (seq_ptr[stream] < seq_end[stream] && entry_kind(seq_ptr[stream]) != SEQ_CHECK) begin
        $display("  stream %0d waits for %s", stream, pending_text(stream));
      end
    end
    if (resend_ptr < resend_count && int'(resends[resend_ptr][167:160]) == RES_REQ) begin
      $display("  resend request stream %0d block %0d packets %0d..%0d not seen",
               resends[resend_ptr][52:48], resends[resend_ptr][79:64], resends[resend_ptr][23:0],
               resends[resend_ptr][47:24]);
    end
  endfunction

  // core clock side: ready generation and output checks
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (watchdog != 0 && core_cycle > watchdog) begin
      fail("watchdog expired");
      report_pending();
      finish_run();
    end

    // ready generation, held by a scan session
    if (!capture_hold) begin
      // DMA ready
      case (tready_mode)
        READY_HIGH: dma_axis_tready <= 1'b1;
        READY_LOW: dma_axis_tready <= 1'b0;
        READY_RANDOM: begin
          if (tready_low_left > 0) begin
            tready_low_left = tready_low_left - 1;
            dma_axis_tready <= 1'b0;
          end else if ($urandom_range(99) >= tready_percent) begin
            tready_low_left = $urandom_range(tready_longest - 1);
            dma_axis_tready <= 1'b0;
          end else begin
            dma_axis_tready <= 1'b1;
          end
        end
      endcase

      // resend ready
      case (rready_mode)
        READY_HIGH: resend_ready <= 1'b1;
        READY_LOW: resend_ready <= 1'b0;
        READY_RANDOM: begin
          if (rready_low_left > 0) begin
            rready_low_left = rready_low_left - 1;
            resend_ready <= 1'b0;
          end else if ($urandom_range(99) >= rready_percent) begin
            rready_low_left = $urandom_range(rready_longest - 1);
            resend_ready <= 1'b0;
          end else begin
            resend_ready <= 1'b1;
          end
        end
      endcase
    end

    // Both valids stay low up to the second core_clk edge after the core reset pin rises
    if (!core_rst_n_pin) begin
      core_release_edges = 0;
    end else if (core_release_edges < 3) begin
      core_release_edges += 1;
    end
    if (checking && core_cycle >= 8 && core_release_edges <= 2 &&
        (dma_axis_tvalid !== 1'b0 || resend_valid !== 1'b0)) begin
      fail($sformatf("output valid in core reset or %0d core_clk edges after its release (tvalid %b, resend_valid %b)",
                     core_release_edges, dma_axis_tvalid, resend_valid));
    end

    // In a capture the DMA port is open and the core domain gets exactly two clock pulses, which the bench
    // cannot see. A beat counts as taken when the beat offered changes or tvalid falls.
    if (checking && capture_watch) begin
      if (capture_prev_valid && (dma_axis_tvalid !== 1'b1 || dma_axis_tdata !== prev_dma_data ||
                                 dma_axis_tkeep !== prev_dma_keep || dma_axis_tuser !== prev_dma_user ||
                                 dma_axis_tlast !== prev_dma_last)) begin
        capture_taken += 1;
        last_activity = core_cycle;
        if (trace) begin
          $display("dma %0d (capture): stream %0d line %0d offset %0d tkeep %08h tlast %0d", core_cycle,
                   prev_dma_user[4:0], prev_dma_user[20:5], prev_dma_user[36:21], prev_dma_keep, prev_dma_last);
        end
        check_beat(prev_dma_data, prev_dma_keep, prev_dma_user, prev_dma_last);
      end
      capture_prev_valid = dma_axis_tvalid === 1'b1;
    end

    if (checking && !capture_watch) begin
      // outputs held until taken
      if (prev_dma_wait && !core_reset_seen) begin
        if (!dma_axis_tvalid) begin
          fail("dma_axis_tvalid fell before the beat was taken");
        end else if (dma_axis_tdata !== prev_dma_data || dma_axis_tkeep !== prev_dma_keep ||
                     dma_axis_tuser !== prev_dma_user || dma_axis_tlast !== prev_dma_last) begin
          fail("DMA beat changed before it was taken");
        end
      end
      if (prev_resend_wait && !core_reset_seen) begin
        if (!resend_valid) begin
          fail("resend_valid fell before the request was taken");
        end else if (resend_data !== prev_resend_data) begin
          fail("resend_data changed before the request was taken");
        end
      end

      // nothing offered while the core is in reset or has nothing to send
      if (quiet_active && core_cycle >= quiet_from && (dma_axis_tvalid !== 1'b0 || resend_valid !== 1'b0)) begin
        fail($sformatf("output offered during or after a core reset with no traffic (tvalid %b, resend_valid %b)",
                       dma_axis_tvalid, resend_valid));
      end

      // fields fixed while a beat or a request is offered
      if (dma_axis_tvalid === 1'b1 && !dma_axis_tready && !prev_dma_wait) begin
        check_shape(dma_axis_tdata, dma_axis_tkeep, dma_axis_tuser, dma_axis_tlast);
      end
      if (resend_valid === 1'b1 && (resend_data[63:53] !== '0 || resend_data[127:80] !== '0)) begin
        fail($sformatf("resend request %032h has reserved bits set", resend_data));
      end

      // Capture the beat and request offered at a receive reset
      if (held_capture) begin
        held_capture = 1'b0;
        held_dma_pending = dma_axis_tvalid === 1'b1;
        held_dma_data = dma_axis_tdata;
        held_dma_keep = dma_axis_tkeep;
        held_dma_user = dma_axis_tuser;
        held_dma_last = dma_axis_tlast;
        held_resend_pending = resend_valid === 1'b1;
        held_resend_data = resend_data;
      end

      // transfers
      if (dma_axis_tvalid === 1'b1 || resend_valid === 1'b1) begin
        last_activity = core_cycle;
      end
      if (dma_axis_tvalid === 1'b1 && dma_axis_tready) begin
        if (held_dma_pending && (dma_axis_tdata !== held_dma_data || dma_axis_tkeep !== held_dma_keep ||
                                 dma_axis_tuser !== held_dma_user || dma_axis_tlast !== held_dma_last)) begin
          fail($sformatf("the first DMA beat taken after the receive reset (stream %0d line %0d offset %0d) is not the one offered at the reset (stream %0d line %0d offset %0d)",
                         dma_axis_tuser[4:0], dma_axis_tuser[20:5], dma_axis_tuser[36:21], held_dma_user[4:0],
                         held_dma_user[20:5], held_dma_user[36:21]));
        end
        held_dma_pending = 1'b0;
        if (trace) begin
          $display("dma %0d: stream %0d line %0d offset %0d tkeep %08h tlast %0d start %0d line end %0d frame end %0d",
                   core_cycle, dma_axis_tuser[4:0], dma_axis_tuser[20:5], dma_axis_tuser[36:21], dma_axis_tkeep,
                   dma_axis_tlast, dma_axis_tuser[37], dma_axis_tuser[38], dma_axis_tuser[39]);
        end
        check_beat(dma_axis_tdata, dma_axis_tkeep, dma_axis_tuser, dma_axis_tlast);
      end
      if (resend_valid === 1'b1 && resend_ready) begin
        if (held_resend_pending && resend_data !== held_resend_data) begin
          fail($sformatf("the first resend request taken after the receive reset (stream %0d packets %0d..%0d) is not the one offered at the reset (stream %0d packets %0d..%0d)",
                         resend_data[52:48], resend_data[23:0], resend_data[47:24], held_resend_data[52:48],
                         held_resend_data[23:0], held_resend_data[47:24]));
        end
        held_resend_pending = 1'b0;
        if (trace) begin
          $display("resend %0d: stream %0d block %0d packets %0d..%0d", core_cycle, resend_data[52:48],
                   resend_data[79:64], resend_data[23:0], resend_data[47:24]);
        end
        check_request(resend_data);
      end
    end

    prev_dma_wait = checking && core_rst_n && dma_axis_tvalid === 1'b1 && !dma_axis_tready;
    prev_dma_data = dma_axis_tdata;
    prev_dma_keep = dma_axis_tkeep;
    prev_dma_user = dma_axis_tuser;
    prev_dma_last = dma_axis_tlast;
    prev_resend_wait = checking && core_rst_n && resend_valid === 1'b1 && !resend_ready;
    prev_resend_data = resend_data;
    core_reset_seen = 1'b0;
  end

  // A core reset at the pin may drop an offered beat and cuts the burst in progress. Nothing is offered from then
  // until the next checkpoint, and both valids are checked at once, with no clock edge between.
  always @(negedge core_rst_n_pin) begin
    core_reset_seen = 1'b1;
    burst_open = 1'b0;
    quiet_active = 1'b1;
    quiet_from = core_cycle < 8 ? 8 : core_cycle;
    #0.001;
    if (checking && core_cycle >= 8 && (dma_axis_tvalid !== 1'b0 || resend_valid !== 1'b0)) begin
      fail($sformatf("output valid as the core reset falls (tvalid %b, resend_valid %b)", dma_axis_tvalid,
                     resend_valid));
    end
  end

  // Wait at a checkpoint until every expected transfer is seen and the outputs are idle.
  task automatic wait_checkpoint(int identifier, int quiet, int timeout);
    longint start;
    start = core_cycle;
    forever begin
      @(posedge core_clk);
      if (checkpoint_reached(identifier) && core_cycle - last_activity >= longint'(quiet)) begin
        break;
      end
      if (core_cycle - start > longint'(timeout)) begin
        fail($sformatf("checkpoint %0d not reached after %0d cycles", identifier, timeout));
        report_pending();
        finish_run();
      end
    end
    pass_checkpoint(identifier);
    $display("%s: checkpoint %0d passed at core cycle %0d", test_name, identifier, core_cycle);
    quiet_active = 1'b0;
  endtask

  // receive side: drive the stimulus records
  task automatic drive_beat(int index);
    logic [311:0] record;
    int nbytes;
    record = stim[index];
    nbytes = int'(record[263:256]);
    rx_axis_tdata <= record[255:0];
    rx_axis_tkeep <= (nbytes >= 32) ? 32'hFFFF_FFFF : ((32'h1 << nbytes) - 32'h1);
    rx_axis_tlast <= record[264];
    rx_axis_tuser <= record[265];
    rx_axis_tvalid <= 1'b1;
    stim_cycle[index] = core_cycle;
    if (mark_pending) begin
      mark_open[mark_id] = 1'b1;
      mark_stream[mark_id] = mark_next_stream;
      mark_base[mark_id] = stream_pixels[mark_next_stream];
      mark_first_end[mark_id] = -1;
      mark_pending = 1'b0;
    end
    @(posedge rx_clk);
  endtask

  task automatic drive_idle();
    rx_axis_tvalid <= 1'b0;
    rx_axis_tlast <= 1'b0;
    rx_axis_tuser <= 1'b0;
  endtask

  // Drive the chosen reset pins after a delay, without holding up the stimulus.
  task automatic set_resets(int which, logic level, realtime delay);
    fork
      begin
        automatic int pins = which;
        automatic logic value = level;
        automatic realtime wait_time = delay;
        #(wait_time);
        if ((pins & 1) != 0) begin
          rx_rst_n = value;
        end
        if ((pins & 2) != 0) begin
          core_rst_n = value;
        end
      end
    join_none
  endtask

  task automatic run_stimulus();
    int index;
    int op;
    logic [31:0] arg;
    logic [255:0] data;
    int tail;
    int which;
    realtime assert_delay;
    realtime release_delay;
    index = 0;
    while (index < stim_count) begin
      op = int'(stim[index][311:304]);
      arg = stim[index][303:272];
      data = stim[index][255:0];
      case (op)
        REC_BEAT: begin
          for (int i = 0; i < int'(arg); i++) begin
            drive_idle();
            @(posedge rx_clk);
          end
          drive_beat(index);
        end
        REC_TREADY: begin
          tready_mode = int'(arg);
          tready_percent = int'(data[7:0]);
          tready_longest = int'(data[15:8]);
          tready_low_left = 0;
        end
        REC_RREADY: begin
          for (int i = 0; i < int'(data[31:16]); i++) begin
            drive_idle();
            @(posedge rx_clk);
          end
          rready_mode = int'(arg);
          rready_percent = int'(data[7:0]);
          rready_longest = int'(data[15:8]);
          rready_low_left = 0;
        end
        REC_MARK: begin
          mark_pending = 1'b1;
          mark_id = int'(arg) & 15;
          mark_next_stream = int'(data[4:0]);
        end
        REC_WAIT, REC_END: begin
          drive_idle();
          wait_checkpoint(int'(arg), int'(data[31:0]), int'(data[63:32]));
          @(posedge rx_clk);
          if (op == REC_END) begin
            return;
          end
        end
        REC_RESET: begin
          // Pause the receive side if asked and stall the DMA port unless it is to keep running, or toggle both
          // ready inputs at random through a core reset, which must ignore them. The reset pins fall and rise the
          // given delays after an rx_clk edge, while the frame's tail is driven at the usual rx_clk times.
          which = int'(arg);
          tail = int'(data[15:8]);
          assert_delay = real'(data[47:32]) / 1000.0;
          release_delay = real'(data[63:48]) / 1000.0;
          for (int i = 0; i < int'(data[23:16]); i++) begin
            drive_idle();
            @(posedge rx_clk);
          end
          if (!data[24]) begin
            tready_mode = READY_LOW;
          end
          if (data[25] && (which & 2) != 0) begin
            tready_mode = READY_RANDOM;
            tready_percent = 50;
            tready_longest = 3;
            rready_mode = READY_RANDOM;
            rready_percent = 50;
            rready_longest = 3;
          end
          held_capture = which == 1;
          set_resets(which, 1'b0, assert_delay);
          for (int i = 0; i < int'(data[7:0]); i++) begin
            if (i < tail) begin
              index += 1;
              drive_beat(index);
            end else begin
              drive_idle();
              @(posedge rx_clk);
            end
          end

          // Release, with the next record in the first cycle after. Both ready inputs rise at the next core_clk
          // edge: driven from here, a change can fall in the time step of a core_clk edge and be seen there by
          // the checks but not by the design.
          if ((which & 2) != 0) begin
            release_record = index;
            dma_first_pending = 1'b1;
            resend_first_pending = 1'b1;
          end
          drive_idle();
          set_resets(3, 1'b1, release_delay);
          tready_mode = READY_HIGH;
          rready_mode = READY_HIGH;
        end
        REC_CAPTURE: begin
          capture(index, int'(arg));
        end
        default: begin
          fail($sformatf("unknown stimulus record %0d at %0d", op, index));
        end
      endcase
      index += 1;
    end
  endtask

  // One capture with scan_clk parked low. Both ports stall and scan_mode rises with scan_en low, which stops
  // both domains after their synchronizers without a shift edge. The record's beat is then offered on the MAC
  // port and tready is held high. scan_en rises and falls, and each controller passes exactly two pulses of its
  // fast clock: the receive side takes the beat twice and the DMA port gives up exactly `transfers` beats.
  // scan_mode then falls. scan_clk stays low from 20 ns before to 40 ns after every change.
  task automatic capture(int index, int transfers);
    logic [311:0] record;
    int nbytes;
    int saved_tready;
    int saved_rready;
    if (!scan_park) begin
      fail("capture without scan_clk parked low");
      return;
    end
    record = stim[index];
    nbytes = int'(record[263:256]);
    saved_tready = tready_mode;
    saved_rready = rready_mode;

    // stall both ports, then stop both domains
    drive_idle();
    capture_hold = 1'b1;
    dma_axis_tready <= 1'b0;
    resend_ready <= 1'b0;
    repeat (4) @(posedge core_clk);
    scan_mode <= 1'b1;
    #40;

    // watch the DMA port, then offer the beat and open the port while nothing is clocked
    capture_taken = 0;
    capture_prev_valid = dma_axis_tvalid === 1'b1;
    capture_watch = 1'b1;
    $display("%s: capture at core cycle %0d, DMA beat offered %0d", test_name, core_cycle, capture_prev_valid);
    rx_axis_tdata <= record[255:0];
    rx_axis_tkeep <= (nbytes >= 32) ? 32'hFFFF_FFFF : ((32'h1 << nbytes) - 32'h1);
    rx_axis_tlast <= record[264];
    rx_axis_tuser <= record[265];
    rx_axis_tvalid <= 1'b1;
    stim_cycle[index] = core_cycle;
    dma_axis_tready <= 1'b1;

    // load the pulse counters, then capture
    scan_en <= 1'b1;
    #40;
    scan_en <= 1'b0;
    #40;
    drive_idle();
    dma_axis_tready <= 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    capture_watch = 1'b0;
    if (capture_taken != transfers) begin
      fail($sformatf("%0d DMA beats taken in a capture, expected %0d (one a capture pulse)", capture_taken, transfers));
    end

    // back to the functional clocks and the ready modes of before
    scan_mode <= 1'b0;
    #40;
    tready_mode = saved_tready;
    rready_mode = saved_rready;
    capture_hold = 1'b0;
    @(posedge rx_clk);
  endtask

  initial begin
    int words;
    int rx_hundredths;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core_clk period %0.5f ns", core_period);
    end
    trace = $test$plusargs("trace");
    case_dir = {`GVRX_CASES, test_name, "/"};
    $readmemh({case_dir, "params.hex"}, params);
    if (params[1] === 'x || params[1] == 0) begin
      $display("BENCH FAIL %s: no case files in %s", test_name, case_dir);
      $error("gvrx_tb: missing case %s", test_name);
      $finish;
    end
    stim_count = int'(params[1]);
    sequence_count = int'(params[2]);
    resend_count = int'(params[4]);
    watchdog = longint'(params[6]);
    latency_limit = int'(params[7]);
    words = int'(params[8]);
    rx_hundredths = int'(params[0]);
    rx_period = real'(rx_hundredths) / 100000.0;
    $readmemh({case_dir, "stim.hex"}, stim, 0, stim_count - 1);
    $readmemh({case_dir, "sequence.hex"}, sequence_table, 0, sequence_count - 1);
    if (params[3] != 0) begin
      $readmemh({case_dir, "frames.hex"}, frames, 0, int'(params[3]) - 1);
    end
    if (words != 0) begin
      $readmemh({case_dir, "pixels.hex"}, pixels, 0, words - 1);
    end
    $readmemh({case_dir, "resend.hex"}, resends, 0, resend_count - 1);
    if (params[5] != 0) begin
      $readmemh({case_dir, "loose.hex"}, loose_rows, 0, int'(params[5]) - 1);
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      seq_ptr[stream] = int'(params[9 + stream]);
      seq_end[stream] = int'(params[10 + stream]);
      seq_pos[stream] = 0;
      loose_frame_ends[stream] = 0;
      enter_entry(stream);
    end
    for (int i = 0; i < 16; i++) begin
      mark_open[i] = 1'b0;
      mark_stream[i] = 0;
      mark_base[i] = 0;
      mark_first_end[i] = -1;
      mark_first_pixels[i] = 0;
      mark_end[i] = 0;
      mark_pixels[i] = 0;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_pixels[stream] = 0;
    end
    $display("%s: %0d records, %0d expected entries, %0d frame slots, %0d resend entries, rx_clk %0.5f ns",
             test_name, stim_count, sequence_count, params[3], resend_count, rx_period);

    // reset both domains longer than the minimum, then start
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;

    // A scan run first shifts a few scan_clk edges in reset and then parks scan_clk low for good. Both domains
    // must then run on their fast clocks, which a scan gate that held its last shift level would stop.
    if (params[42] != 0) begin
      scan_mode = 1'b1;
      scan_en = 1'b1;
      repeat (int'(params[42])) @(posedge scan_clk);
      @(negedge scan_clk);
      scan_park = 1'b1;
      #20;
      scan_en = 1'b0;
      #40;
      scan_mode = 1'b0;
      #40;
      $display("%s: %0d shift edges in reset, scan_clk parked low", test_name, params[42]);
    end
    checking = 1'b1;
    repeat (20) @(posedge rx_clk);
    rx_rst_n <= 1'b1;
    core_rst_n <= 1'b1;
    tready_mode = READY_HIGH;
    repeat (8) @(posedge rx_clk);
    quiet_active = 1'b0;
    run_stimulus();
    report();
  end

  task automatic report();
    longint window;
    longint delivered;
    window = 0;
    delivered = 0;
    for (int i = 0; i < 16; i++) begin
      if (mark_pixels[i] != 0 && mark_first_end[i] >= 0 && mark_end[i] > mark_first_end[i]) begin
        window += mark_end[i] - mark_first_end[i];
        delivered += mark_pixels[i] - mark_first_pixels[i];
        $display("burst %0d: %0d of %0d pixels in %0d core cycles, from the last beat of its first output burst (cycle %0d) to the beat with its last pixel (cycle %0d)",
                 i, mark_pixels[i] - mark_first_pixels[i], mark_pixels[i], mark_end[i] - mark_first_end[i],
                 mark_first_end[i], mark_end[i]);
      end else if (mark_pixels[i] != 0) begin
        fail($sformatf("burst %0d: no output burst closed before its last pixel", i));
      end
    end
    $display("%0d beats, %0d pixels, %0d frame ends, %0d resend requests; latency after trailer max %0d, after gap max %0d cycles",
             beats_delivered, pixels_delivered, frame_ends_delivered, requests_taken, frame_end_latency_max,
             resend_latency_max);
    $display("FIGURE cycles %0d", core_cycle);
    if (window != 0) begin
      $display("FIGURE pixels_per_cycle %0.2f", real'(delivered) / real'(window));
    end
    finish_run();
  endtask

endmodule
