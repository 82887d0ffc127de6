// Payload alignment and FIFO writer

module rx_align
  import gvrx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 fifo_rst,

  // beats from the parser
  input  logic                 beat_valid,
  input  logic                 beat_last,
  input  logic                 beat_user,
  input  logic [5:0]           beat_count,
  input  logic [255:0]         beat_data,

  // GVSP packet from the parser
  input  logic                 packet_valid,
  input  logic [1:0]           packet_type,
  input  logic [BLOCK_W-1:0]   packet_block,
  input  logic [ID_W-1:0]      packet_id,
  input  logic                 packet_extended,
  input  logic [PAYLOAD_W-1:0] packet_bytes,
  input  logic [2:0]           packet_shift,

  // stream map lookup of the packet's port
  input  logic                 map_hit,
  input  logic [STREAM_W-1:0]  map_stream,

  // configuration queue
  input  logic                 config_busy,
  input  logic                 command_valid,
  input  cmd_t                 command,
  output logic                 command_taken,

  // FIFO write
  output logic                 wr_en,
  output entry_t               wr_entry,
  input  logic [5:0]           wr_free
);

  typedef enum logic [1:0] {
    IDLE,
    PAYLOAD,
    HOLD,
    FLUSH
  } state_t;

  function automatic side_t entry_side(input logic [1:0] kind, input logic sop, input logic eop, input logic bad, input logic [4:0] count);
    side_t side;
    side.kind = kind;
    side.sop = sop;
    side.eop = eop;
    side.bad = bad;
    side.count = count;
    return side;
  endfunction

  // A payload entry holds count bytes. The end of the packet is marked on the half that holds
  // its last byte and always on the high half.
  function automatic entry_t payload_entry(input logic [255:0] data, input logic [5:0] count, input logic sop, input logic eop, input logic bad);
    entry_t entry;
    logic   low_end;
    low_end = eop && count <= 6'd16;
    entry.low.data = data[127:0];
    entry.high.data = data[255:128];
    entry.low.side = entry_side(KIND_PAYLOAD, sop, low_end, bad && low_end, (count > 6'd16) ? 5'd16 : count[4:0]);
    entry.high.side = entry_side(KIND_PAYLOAD, 1'b0, eop, bad && eop, (count > 6'd16) ? 5'(count - 6'd16) : 5'd0);
    return entry;
  endfunction

  state_t               state;
  state_t               state_next;
  logic [PAYLOAD_W-1:0] remaining;
  logic [2:0]           shift;
  logic                 first;
  logic [255:0]         previous;
  logic [5:0]           flush_bytes;
  logic                 flush_bad;

  logic                 room_two;
  logic                 accept;
  logic [5:0]           lanes;
  logic [511:0]         window;
  logic [255:0]         aligned;
  logic [5:0]           available;
  logic                 fits;
  logic [5:0]           count;

  logic                 load;
  logic                 release_held;
  logic                 write_next;
  entry_t               entry_next;
  logic                 take_packet;
  logic                 set_flush;
  logic                 advance;
  desc_t                descriptor;

  // Count the write in flight against the free entries. Every write but a marker leaves one
  // entry free, so a marker always finds room.
  assign room_two = !fifo_rst && wr_free >= (wr_en ? 6'd3 : 6'd2);

  // A packet is written only when its stream is mapped, no command is held and two entries are free
  assign accept = map_hit && !config_busy && room_two;

  // Shift so that byte 4 x shift + 2 of the previous beat starts the entry
  assign lanes = {1'b0, shift, 2'b10};
  assign window = {beat_data, previous};

  always_comb begin
    aligned = '0;
    for (int k = 0; k < 8; k++) begin
      if (shift == 3'(k)) begin
        aligned = window[32*k+16 +: 256];
      end
    end
  end

  // Count the payload bytes present: a whole entry, or what the last beat or the flush holds
  always_comb begin
    if (state == FLUSH) begin
      available = flush_bytes;
    end else if (beat_last && beat_count < lanes) begin
      available = 6'd32 - lanes + beat_count;
    end else begin
      available = 6'd32;
    end
  end

  assign fits = remaining <= PAYLOAD_W'(available);
  assign count = fits ? remaining[5:0] : available;

  always_comb begin
    descriptor = '0;
    descriptor.stream = map_stream;
    descriptor.packet_type = packet_type;
    descriptor.extended = packet_extended;
    descriptor.block_id = packet_block;
    descriptor.packet_id = 32'(packet_id);
    descriptor.payload_bytes = packet_bytes;
  end

  // Choose this cycle's entry
  always_comb begin
    state_next = state;
    load = 1'b0;
    release_held = 1'b0;
    write_next = 1'b0;
    entry_next = '0;
    take_packet = 1'b0;
    set_flush = 1'b0;
    advance = 1'b0;
    command_taken = 1'b0;

    if (fifo_rst) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (packet_valid && accept) begin
            load = 1'b1;
            write_next = 1'b1;
            entry_next.low.data = descriptor;
            entry_next.low.side = entry_side(KIND_DESC, 1'b1, packet_type != PKT_PAYLOAD, packet_type != PKT_PAYLOAD && beat_user, 5'd0);
            entry_next.high.side = entry_next.low.side;
            if (packet_type == PKT_PAYLOAD) begin
              take_packet = 1'b1;
              if (beat_last) begin
                set_flush = 1'b1;
                state_next = FLUSH;
              end else begin
                state_next = PAYLOAD;
              end
            end
          end else if (command_valid && room_two) begin
            load = 1'b1;
            write_next = 1'b1;
            command_taken = 1'b1;
            entry_next.low.data = command;
            entry_next.low.side = entry_side(KIND_CMD, 1'b1, 1'b1, 1'b0, 5'd0);
            entry_next.high.side = entry_next.low.side;
          end
        end

        PAYLOAD: begin
          if (beat_valid) begin
            load = 1'b1;
            advance = 1'b1;
            state_next = IDLE;
            if (!room_two) begin
              write_next = 1'b1;
              entry_next = payload_entry(aligned, 6'd0, first, 1'b1, 1'b1);
            end else if (fits) begin
              write_next = beat_last;
              entry_next = payload_entry(aligned, count, first, 1'b1, beat_last && beat_user);
              if (!beat_last) begin
                state_next = HOLD;
              end
            end else if (!beat_last) begin
              write_next = 1'b1;
              entry_next = payload_entry(aligned, count, first, 1'b0, 1'b0);
              state_next = PAYLOAD;
            end else if (beat_count > lanes) begin
              write_next = 1'b1;
              entry_next = payload_entry(aligned, count, first, 1'b0, 1'b0);
              set_flush = 1'b1;
              state_next = FLUSH;
            end else begin
              write_next = 1'b1;
              entry_next = payload_entry(aligned, count, first, 1'b1, 1'b1);
            end
          end
        end

        HOLD: begin
          if (beat_valid && beat_last) begin
            release_held = 1'b1;
            state_next = IDLE;
          end
        end

        FLUSH: begin
          load = 1'b1;
          write_next = 1'b1;
          state_next = IDLE;
          if (!room_two) begin
            entry_next = payload_entry(aligned, 6'd0, first, 1'b1, 1'b1);
          end else begin
            entry_next = payload_entry(aligned, count, first, 1'b1, flush_bad || !fits);
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      wr_en <= 1'b0;
    end else begin
      state <= state_next;
      wr_en <= write_next || release_held;
    end
  end

  // Load the entry, or mark a held last entry bad when its frame turns out bad
  always_ff @(posedge clk) begin
    if (load) begin
      wr_entry <= entry_next;
    end else if (release_held) begin
      wr_entry.low.side.bad <= wr_entry.low.side.eop && beat_user;
      wr_entry.high.side.bad <= beat_user;
    end
  end

  // Track the payload of the packet being written
  always_ff @(posedge clk) begin
    if (take_packet) begin
      remaining <= packet_bytes;
      shift <= packet_shift;
      first <= 1'b1;
    end else if (advance) begin
      remaining <= remaining - PAYLOAD_W'(count);
      first <= 1'b0;
    end
  end

  // Keep the bytes that the last beat holds past its entry
  always_ff @(posedge clk) begin
    if (set_flush) begin
      flush_bytes <= beat_count - (take_packet ? {1'b0, packet_shift, 2'b10} : lanes);
      flush_bad <= beat_user;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      previous <= beat_data;
    end
  end

endmodule
