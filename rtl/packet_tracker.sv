// Packet ID rules and resend requests

module packet_tracker
  import gvrx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // rules for one descriptor, with its stream's state
  input  logic                 check,
  input  logic [1:0]           check_type,
  input  logic [STREAM_W-1:0]  check_stream,
  input  logic [BLOCK_W-1:0]   check_block,
  input  logic [ID_W-1:0]      check_id,
  input  logic [BLOCK_W-1:0]   state_block,
  input  logic [ID_W-1:0]      state_expected,
  input  logic [ID_W-1:0]      state_first,
  input  logic [ID_W-1:0]      state_last,
  input  logic                 state_headless,
  input  logic [2:0]           format,
  input  logic [15:0]          width,
  input  logic [PAYLOAD_W-1:0] payload_bytes,
  output logic                 room,

  // end of the payload packet last checked, clean or not
  input  logic                 packet_done,
  input  logic                 packet_good,

  // verdict from the cycle after check until the next check; a payload packet applies it at a good end
  output logic                 verdict_run,
  output logic                 verdict_placed,
  output logic                 verdict_resent,
  output logic                 verdict_leader,
  output logic                 verdict_trailer,
  output logic                 verdict_close,
  output logic [ID_W-1:0]      verdict_expected,
  output logic [ID_W-1:0]      verdict_first,
  output logic [ID_W-1:0]      verdict_last,
  output logic                 verdict_open,
  output logic                 verdict_tail_end,
  output logic                 verdict_complete,

  // position of a packet placed by its ID
  output logic                 place_done,
  output logic [LINE_W-1:0]    place_line,
  output logic [15:0]          place_offset,
  output logic [3:0]           place_residue,
  output logic                 place_overflow,

  // resend request port
  output logic                 resend_valid,
  output logic [127:0]         resend_data,
  input  logic                 resend_ready
);

  localparam int DEPTH = 2;

  typedef struct packed {
    logic [BLOCK_W-1:0]  block;
    logic [STREAM_W-1:0] stream;
    logic [ID_W-1:0]     last;
    logic [ID_W-1:0]     first;
  } request_t;

  logic                frame_open;
  logic                hole_open;
  logic                block_ok;
  logic                is_payload;
  logic                leader;
  logic                trailer;
  logic                trailer_gap;
  logic                resent;
  logic                out_of_order;
  logic                in_order;
  logic                gap;
  logic                opens;
  logic                hole_single;
  logic [ID_W-1:0]     id_before;
  request_t            head;
  request_t            second;
  request_t            request;
  logic [1:0]          count;
  logic [1:0]          count_after_pop;
  logic                pop;
  logic                push;
  logic                hold_request;
  logic                held_valid;
  request_t            held;
  request_t            entering;

  // classify
  assign frame_open = state_expected != '0;
  assign hole_open = state_first != '0;
  assign block_ok = check_block == state_block;
  assign is_payload = check_type == PKT_PAYLOAD;
  assign leader = check_type == PKT_LEADER;
  assign trailer = check_type == PKT_TRAILER & frame_open & block_ok;
  assign trailer_gap = trailer & check_id > state_expected;
  assign resent = is_payload & block_ok & hole_open & check_id == state_first;
  assign out_of_order = is_payload & block_ok & hole_open & check_id > state_first & check_id <= state_last;
  assign in_order = is_payload & block_ok & frame_open & check_id == state_expected;
  assign gap = is_payload & block_ok & frame_open & check_id > state_expected;
  assign opens = (gap | trailer_gap) & !hole_open;
  assign hole_single = state_first == state_last;
  assign id_before = check_id - ID_W'(1);

  // Gate the verdict
  logic verdict_load;
  logic verdict_clk;

  assign verdict_load = check;

  gvrx_clock_gate u_verdict_gate (
    .clk         (clk),
    .enable      (verdict_load),
    .test_enable (scan_en),
    .gated_clk   (verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    verdict_run <= in_order | gap | resent;
    verdict_placed <= gap | resent;
    verdict_resent <= resent;
    verdict_leader <= leader;
    verdict_trailer <= trailer;
    verdict_close <= leader & frame_open | trailer;
    verdict_open <= opens;
    verdict_tail_end <= resent & !hole_single;
    verdict_complete <= resent & hole_single & !state_headless;
    if (leader) begin
      verdict_expected <= ID_W'(1);
    end else if (trailer) begin
      verdict_expected <= '0;
    end else if (in_order) begin
      verdict_expected <= state_expected + ID_W'(1);
    end else if (gap) begin
      verdict_expected <= check_id + ID_W'(1);
    end else begin
      verdict_expected <= state_expected;
    end
    if (leader | resent & hole_single) begin
      verdict_first <= '0;
    end else if (opens) begin
      verdict_first <= state_expected;
    end else if (resent) begin
      verdict_first <= state_first + ID_W'(1);
    end else begin
      verdict_first <= state_first;
    end
    if (opens) begin
      verdict_last <= id_before;
    end else begin
      verdict_last <= state_last;
    end
  end

  // placement of resent packets and packets after a gap
  place_divider u_divider (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (check & (gap | resent)),
    .packet_id     (check_id),
    .payload_bytes (payload_bytes),
    .format        (format),
    .width         (width),
    .done          (place_done),
    .line          (place_line),
    .offset        (place_offset),
    .residue       (place_residue),
    .overflow      (place_overflow)
  );

  // A gap that opens the hole is requested; an out-of-order copy asks again from the start of the hole,
  // because the packets before it in the hole may have been lost a second time. A second gap while a hole
  // is open is not requested, since the record could not take its resent packets.
  assign request.block = check_block;
  assign request.stream = check_stream;
  assign request.first = opens ? state_expected : state_first;
  assign request.last = out_of_order ? check_id : id_before;

  // A payload packet's request waits for its clean end, as its other updates do; a cut or bad packet
  // requests nothing, and the next packet finds the gap again. A trailer's gap is requested at once.
  assign hold_request = check & is_payload & (opens | out_of_order);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (hold_request) begin
      held_valid <= 1'b1;
    end else if (packet_done) begin
      held_valid <= 1'b0;
    end
  end

  // Gate the held request
  logic held_request_load;
  logic held_request_clk;

  assign held_request_load = hold_request;

  gvrx_clock_gate u_held_request_gate (
    .clk         (clk),
    .enable      (held_request_load),
    .test_enable (scan_en),
    .gated_clk   (held_request_clk)
  );

  always_ff @(posedge held_request_clk) begin
    held <= request;
  end

  assign push = check & trailer_gap & opens | held_valid & packet_done & packet_good;
  assign entering = held_valid & packet_done ? held : request;
  assign pop = resend_valid & resend_ready;
  assign count_after_pop = count - 2'(pop);

  // A check needs a free place for itself and for a request still held. A trailer is checked only after
  // the packet before it has ended, so its request never meets a held one.
  assign room = count + 2'(held_valid) < 2'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count_after_pop + 2'(push);
    end
  end

  // Gate the two places, the head drives the port
  logic queue_head_load;
  logic queue_head_clk;
  logic queue_second_load;
  logic queue_second_clk;

  assign queue_head_load = push & count_after_pop == 2'd0 | pop;
  assign queue_second_load = push & count_after_pop == 2'd1;

  gvrx_clock_gate u_queue_head_gate (
    .clk         (clk),
    .enable      (queue_head_load),
    .test_enable (scan_en),
    .gated_clk   (queue_head_clk)
  );

  gvrx_clock_gate u_queue_second_gate (
    .clk         (clk),
    .enable      (queue_second_load),
    .test_enable (scan_en),
    .gated_clk   (queue_second_clk)
  );

  always_ff @(posedge queue_head_clk) begin
    if (push & count_after_pop == 2'd0) begin
      head <= entering;
    end else begin
      head <= second;
    end
  end

  always_ff @(posedge queue_second_clk) begin
    second <= entering;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resend_valid <= 1'b0;
    end else begin
      resend_valid <= count_after_pop + 2'(push) != 2'd0;
    end
  end

  assign resend_data = {48'd0, head.block, 11'd0, head.stream, head.last, head.first};

endmodule
