-- Stream-context and partial-word pipeline, cycle by cycle

const
  STREAMS: 2;
  HALVES: 2;
  PLACED_PACKETS: 1;
  WINDOW: 8;

  -- Offsets in core_clk cycles from the half's cycle in F2
  READ_PORT: 1;
  WRITEBACK: 3;
  RESTORE_PORT: 5;
  ACCUMULATE: 5;
  LB_WRITE: 7;
  DATA_DELAY: 2;
  DIVIDER: 3;

  -- Rule choices: 1 is the specification, 0 is the literal first reading.
  SAME_STREAM_BYPASS: 1;
  RESTORE_AT_LOW: 1;
  RESTORE_GAP: 3;

type
  stream_t: scalarset(STREAMS);
  bank_t: 0..1;
  packet_t: enum { IN_ORDER, PLACED, TRAILER };
  half_kind_t: enum { DESC_LOW, DESC_HIGH, PAYLOAD };
  gen_phase_t: enum { G_LOW, G_HIGH, G_PAYLOAD };
  delay_t: 0..WINDOW;

  half_t: record
    kind: half_kind_t;
    stream: stream_t;
    packet: packet_t;
    first: boolean;
    last: boolean;
    word: boolean;
    partial: boolean;
  end;

  c2_kind_t: enum { C2_BEAT, C2_PARK, C2_FINAL };
  c2_t: record
    kind: c2_kind_t;
    stream: stream_t;
    restored: boolean;
    last: boolean;
    partial: boolean;
  end;

  lb_op_t: record
    stream: stream_t;
    park: boolean;
  end;

  slot_t: record
    ctx_write_valid: boolean;
    ctx_write: stream_t;
    ctx_read_valid: boolean;
    ctx_read: stream_t;
    lb_write_valid: array [bank_t] of boolean;
    lb_write: array [bank_t] of lb_op_t;
    restore_valid: array [bank_t] of boolean;
    restore: array [bank_t] of stream_t;
    c2_valid: boolean;
    c2: c2_t;
  end;

var
  -- FIFO read pipe
  f1_valid: boolean;
  f1: half_t;
  f2_valid: boolean;
  f2: half_t;
  gen_phase: gen_phase_t;
  gen_stream: stream_t;
  gen_packet: packet_t;
  gen_left: 0..2;
  gen_first: boolean;

  -- core_fetch registers
  last_valid: boolean;
  last_stream: stream_t;
  last_clean: boolean;
  ready_in: delay_t;
  final_pending: boolean;
  final_in: delay_t;
  final_stream: stream_t;
  restore_owed: boolean;
  restore_stream: stream_t;
  first_restored: boolean;
  held_valid: boolean;
  held_stream: stream_t;
  parked: array [stream_t] of boolean;
  word_bank: array [stream_t] of bank_t;

  -- scheduled port and stage work, index 0 is this cycle
  window: array [0..WINDOW - 1] of slot_t;

  -- line buffer and the accumulator
  lb_has: array [stream_t] of boolean;
  acc_valid: boolean;
  acc_stream: stream_t;
  restore_valid: boolean;
  restore_reg: stream_t;
  restore_wait: 0..DATA_DELAY;

-- Window helpers

procedure clear_slot(i: 0..WINDOW - 1);
begin
  window[i].ctx_write_valid := false;
  undefine window[i].ctx_write;
  window[i].ctx_read_valid := false;
  undefine window[i].ctx_read;
  for b: bank_t do
    window[i].lb_write_valid[b] := false;
    undefine window[i].lb_write[b];
    window[i].restore_valid[b] := false;
    undefine window[i].restore[b];
  endfor;
  window[i].c2_valid := false;
  undefine window[i].c2;
end;

procedure schedule_lb_write(at: 0..WINDOW - 1; bank: bank_t; s: stream_t; park: boolean);
begin
  assert !window[at].lb_write_valid[bank] "two writes on one bank in one cycle";
  window[at].lb_write_valid[bank] := true;
  window[at].lb_write[bank].park := park;
  if park then
    window[at].lb_write[bank].stream := s;
  endif;
end;

procedure schedule_c2(kind: c2_kind_t; s: stream_t; restored: boolean; last: boolean; partial: boolean);
begin
  assert !window[ACCUMULATE].c2_valid "two commands in one stage";
  window[ACCUMULATE].c2_valid := true;
  window[ACCUMULATE].c2.kind := kind;
  window[ACCUMULATE].c2.stream := s;
  window[ACCUMULATE].c2.restored := restored;
  window[ACCUMULATE].c2.last := last;
  window[ACCUMULATE].c2.partial := partial;
end;

procedure schedule_restore(s: stream_t);
begin
  assert !window[RESTORE_PORT].restore_valid[word_bank[s]] "two restores on one bank";
  window[RESTORE_PORT].restore_valid[word_bank[s]] := true;
  window[RESTORE_PORT].restore[word_bank[s]] := s;
  first_restored := true;
  if ready_in < RESTORE_GAP then
    ready_in := RESTORE_GAP;
  endif;
end;

-- Write the stream's partial word out as complete (trailer or jump).
procedure flush_final(s: stream_t);
begin
  schedule_c2(C2_FINAL, s, first_restored, false, false);
  first_restored := false;
  schedule_lb_write(LB_WRITE, word_bank[s], s, false);
  word_bank[s] := 1 - word_bank[s];
  held_valid := false;
  undefine held_stream;
end;

-- Port and stage work of this cycle

procedure run_ports();
var b: bank_t;
begin
  -- context port: the write wins and a read never meets one
  if window[0].ctx_write_valid then
    assert !window[0].ctx_read_valid "context read and write in one cycle";
  endif;

  -- line-buffer banks: the write wins, the restore read moves to the next cycle
  for b: bank_t do
    if window[0].lb_write_valid[b] then
      if window[0].lb_write[b].park then
        lb_has[window[0].lb_write[b].stream] := true;
      endif;
      if window[0].restore_valid[b] then
        assert !window[1].restore_valid[b] "restore read delayed into another restore";
        window[1].restore_valid[b] := true;
        window[1].restore[b] := window[0].restore[b];
      endif;
    elsif window[0].restore_valid[b] then
      assert lb_has[window[0].restore[b]] "restore read ahead of the park write";
      assert !restore_valid "restore register overwritten";
      restore_valid := true;
      restore_reg := window[0].restore[b];
      restore_wait := DATA_DELAY;
      lb_has[window[0].restore[b]] := false;
    endif;
  endfor;

  -- accumulator at C2
  if window[0].c2_valid then
    if window[0].c2.restored then
      assert restore_valid & restore_wait = 0 "restored word late for the accumulator";
      assert restore_reg = window[0].c2.stream "restored word is not the parked one";
      assert !acc_valid "restore overwrites a word in the accumulator";
      restore_valid := false;
      undefine restore_reg;
      acc_valid := true;
      acc_stream := window[0].c2.stream;
    endif;
    switch window[0].c2.kind
    case C2_BEAT:
      assert !acc_valid | acc_stream = window[0].c2.stream "accumulator holds another stream's word";
      if window[0].c2.last then
        acc_valid := window[0].c2.partial;
        if window[0].c2.partial then
          acc_stream := window[0].c2.stream;
        else
          undefine acc_stream;
        endif;
      endif;
    case C2_PARK, C2_FINAL:
      assert acc_valid & acc_stream = window[0].c2.stream "flush writes the wrong word";
      acc_valid := false;
      undefine acc_stream;
    endswitch;
  endif;

  if restore_valid & restore_wait > 0 then
    restore_wait := restore_wait - 1;
  endif;
end;

-- core_fetch: plan the half in F2

procedure plan_descriptor_low(h: half_t);
var bypass: boolean;
var k: 0..WINDOW;
begin
  bypass := last_valid & last_stream = h.stream
            & (SAME_STREAM_BYPASS = 1 | (h.packet = IN_ORDER & last_clean));

  -- read the context in the first cycle without a write-back
  if !bypass then
    k := READ_PORT;
    while window[k].ctx_write_valid do
      k := k + 1;
    endwhile;
    window[k].ctx_read_valid := true;
    window[k].ctx_read := h.stream;

    -- Every earlier packet's write-back is scheduled by now, so one still to come makes the read stale.
    for i: 0..WINDOW - 1 do
      assert i < k | !window[i].ctx_write_valid | window[i].ctx_write != h.stream
        "context read returned a stale entry";
    endfor;
    if ready_in < k + DATA_DELAY then
      ready_in := k + DATA_DELAY;
    endif;
  endif;

  -- park another stream's partial word
  if held_valid & held_stream != h.stream then
    schedule_c2(C2_PARK, held_stream, false, false, false);
    schedule_lb_write(LB_WRITE, word_bank[held_stream], held_stream, true);
    parked[held_stream] := true;
    held_valid := false;
    undefine held_stream;
  endif;

  -- bring this stream's parked word back
  first_restored := false;
  if parked[h.stream] then
    parked[h.stream] := false;
    held_valid := true;
    held_stream := h.stream;
    if RESTORE_AT_LOW = 1 then
      schedule_restore(h.stream);
    else
      restore_owed := true;
      restore_stream := h.stream;
    endif;
  endif;

  -- close the word at a jump or a frame end
  if h.packet != IN_ORDER & held_valid & held_stream = h.stream then
    if first_restored | restore_owed then
      final_pending := true;
      final_in := RESTORE_GAP;
      final_stream := h.stream;
      if ready_in < RESTORE_GAP + 1 then
        ready_in := RESTORE_GAP + 1;
      endif;
    else
      flush_final(h.stream);
    endif;
  endif;

  if h.packet = PLACED & ready_in < DIVIDER then
    ready_in := DIVIDER;
  endif;

  last_valid := true;
  last_stream := h.stream;
  last_clean := h.packet != TRAILER;
end;

procedure plan_half(h: half_t);
begin
  switch h.kind
  case DESC_LOW:
    plan_descriptor_low(h);
  case DESC_HIGH:
    if restore_owed then
      restore_owed := false;
      schedule_restore(restore_stream);
      undefine restore_stream;
      if final_pending then
        final_in := RESTORE_GAP;
        if ready_in < RESTORE_GAP + 1 then
          ready_in := RESTORE_GAP + 1;
        endif;
      endif;
    endif;
    if h.packet = TRAILER then
      window[WRITEBACK].ctx_write_valid := true;
      window[WRITEBACK].ctx_write := h.stream;
    endif;
  case PAYLOAD:
    assert ready_in = 0 "payload half reached F2 before its state";
    assert !final_pending "payload half ahead of the final flush";
    schedule_c2(C2_BEAT, h.stream, h.first & first_restored, h.last, h.partial);
    if h.first then
      first_restored := false;
    endif;
    if h.word then
      schedule_lb_write(LB_WRITE, word_bank[h.stream], h.stream, false);
      word_bank[h.stream] := 1 - word_bank[h.stream];
    endif;
    if h.last then
      window[WRITEBACK].ctx_write_valid := true;
      window[WRITEBACK].ctx_write := h.stream;
      held_valid := h.partial;
      if h.partial then
        held_stream := h.stream;
      else
        undefine held_stream;
      endif;
    endif;
  endswitch;
end;

-- Start

startstate "reset"
begin
  f1_valid := false;
  f2_valid := false;
  gen_phase := G_LOW;
  gen_left := 0;
  gen_first := false;
  last_valid := false;
  last_clean := false;
  ready_in := 0;
  final_pending := false;
  final_in := 0;
  restore_owed := false;
  first_restored := false;
  held_valid := false;
  for s: stream_t do
    parked[s] := false;
    word_bank[s] := 0;
    lb_has[s] := false;
  endfor;
  for i: 0..WINDOW - 1 do
    clear_slot(i);
  endfor;
  acc_valid := false;
  restore_valid := false;
  restore_wait := 0;
end;

-- One core_clk cycle

ruleset available: boolean; stream: stream_t; packet: packet_t; halves: 1..HALVES; word: boolean; partial: boolean do
rule "core_clk cycle"
  -- Make choices only where they are used.
  (available | (packet = IN_ORDER & halves = 1 & !word & !partial))
  & (gen_phase = G_LOW | (packet = IN_ORDER & halves = 1))
  & (gen_phase = G_PAYLOAD | (!word & !partial))
  & (gen_phase != G_PAYLOAD | gen_left = 1 | !partial)
  & (packet != TRAILER | halves = 1)
  & (packet != PLACED | PLACED_PACKETS = 1)
==>
var h: half_t;
var hold: boolean;
begin
  run_ports();

  -- plan F2, or emit the final flush in a bubble
  if f2_valid then
    plan_half(f2);
  endif;
  if final_pending & final_in = 0 then
    assert !f2_valid "final flush has no bubble";
    final_pending := false;
    flush_final(final_stream);
    undefine final_stream;
  endif;

  -- decide the FIFO read of this cycle
  hold := !available;
  if final_pending & final_in >= 2 then
    hold := true;
  endif;
  if gen_phase = G_PAYLOAD & gen_first & ready_in > 2 then
    hold := true;
  endif;

  -- advance time
  for i: 0..WINDOW - 2 do
    window[i] := window[i + 1];
  endfor;
  clear_slot(WINDOW - 1);
  if ready_in > 0 then ready_in := ready_in - 1; endif;
  if final_in > 0 then final_in := final_in - 1; endif;

  f2_valid := f1_valid;
  f2 := f1;
  f1_valid := false;
  undefine f1;

  -- issue the read
  if !hold then
    h.first := false;
    h.last := false;
    h.word := false;
    h.partial := false;
    switch gen_phase
    case G_LOW:
      gen_stream := stream;
      gen_packet := packet;
      h.stream := stream;
      h.packet := packet;
      h.kind := DESC_LOW;
      gen_phase := G_HIGH;
      if packet = TRAILER then
        gen_left := 0;
      else
        gen_left := halves;
      endif;
    case G_HIGH:
      h.stream := gen_stream;
      h.packet := gen_packet;
      h.kind := DESC_HIGH;
      gen_first := true;
      if gen_left = 0 then
        gen_phase := G_LOW;
      else
        gen_phase := G_PAYLOAD;
      endif;
    case G_PAYLOAD:
      h.stream := gen_stream;
      h.packet := gen_packet;
      h.kind := PAYLOAD;
      h.first := gen_first;
      gen_first := false;
      h.word := word;
      h.last := gen_left = 1;
      h.partial := partial;
      gen_left := gen_left - 1;
      if gen_left = 0 then
        gen_phase := G_LOW;
      endif;
    endswitch;
    f1_valid := true;
    f1 := h;
  endif;
  if gen_phase = G_LOW then
    undefine gen_stream;
    undefine gen_packet;
  endif;
end;
endruleset;

-- Properties

invariant "at most one stream's word waits in the accumulator"
  held_valid -> !parked[held_stream];

liveness "the FIFO read never stops for good"
  f2_valid;

cover "a context read waits for a write-back"
  window[1].ctx_read_valid & window[0].ctx_write_valid;

cover "a restore read loses its bank to a write"
  exists b: bank_t do window[0].lb_write_valid[b] & window[0].restore_valid[b] endexists;

cover "a word is parked and restored in one cycle"
  exists b: bank_t do
    window[0].lb_write_valid[b] & window[0].restore_valid[b] & window[0].lb_write[b].park
  endexists;
