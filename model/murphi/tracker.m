-- Packet tracker hole and resend rules

const
  PACKETS: 5;
  FAULTS: 3;
  BLOCKS: 1;
  LINK_DEPTH: 3;
  QUEUE_DEPTH: 2;
  HOST_DEPTH: 1;

  -- Rule choices: 1 is the specification, 0 is the literal first reading.
  REQUEST_RULE: 1;
  TRAILER_GAP: 1;
  BYPASS_RULE: 1;
  AFTER_TRAILER: 1;

  CAMERA_DONE: PACKETS + 2 * BLOCKS;
  NO_HEAD: PACKETS + 1;
  GARBAGE: PACKETS + 1;

type
  id_t: 0..PACKETS + 1;
  block_t: 0..1;
  kind_t: enum { LEADER, PAYLOAD, TRAILER };
  frame_t: record
    kind: kind_t;
    block: block_t;
    id: id_t;
    bad: boolean;
  end;
  request_t: record
    block: block_t;
    first: id_t;
    last: id_t;
  end;
  tag_t: 0..PACKETS + 1;
  class_t: enum { IN_ORDER, PLACED, RESENT };
  frame_state_t: enum { IDLE, OPEN, ENDED };
  count_t: 0..2;

var
  -- camera and the path to the FIFO
  camera_seq: 0..CAMERA_DONE;
  link: array [0..LINK_DEPTH - 1] of frame_t;
  link_count: 0..LINK_DEPTH;
  host: array [0..HOST_DEPTH - 1] of request_t;
  host_count: 0..HOST_DEPTH;
  serving: boolean;
  serve_block: block_t;
  serve_next: id_t;
  serve_last: id_t;

  -- resend request queue in the tracker
  queue: array [0..QUEUE_DEPTH - 1] of request_t;
  queue_count: 0..QUEUE_DEPTH;

  -- stream context
  frame_state: frame_state_t;
  block: block_t;
  expected: 1..PACKETS + 2;
  residue: tag_t;
  hole_open: boolean;
  hole_first: id_t;
  hole_last: id_t;
  hole_tail: tag_t;
  hole_head: id_t;

  -- residue register in unpack
  back_to_back: boolean;
  unpack_class: class_t;
  unpack_tag: tag_t;

  -- pixel bookkeeping for block 0
  interior: array [1..PACKETS] of count_t;
  straddle: array [1..PACKETS - 1] of count_t;
  lost_interior: array [1..PACKETS] of boolean;
  lost_straddle: array [1..PACKETS - 1] of boolean;
  faults: 0..FAULTS;
  resend_fault: boolean;
  overflow: boolean;

-- Helpers

function camera_frame(seq: 0..CAMERA_DONE): frame_t;
var f: frame_t;
begin
  f.bad := false;
  if seq = 0 then
    f.kind := LEADER; f.block := 0; f.id := 0;
  elsif seq <= PACKETS then
    f.kind := PAYLOAD; f.block := 0; f.id := seq;
  elsif seq = PACKETS + 1 then
    f.kind := TRAILER; f.block := 0; f.id := PACKETS + 1;
  elsif seq = PACKETS + 2 then
    f.kind := LEADER; f.block := 1; f.id := 0;
  else
    f.kind := TRAILER; f.block := 1; f.id := 1;
  endif;
  return f;
end;

procedure link_push(f: frame_t);
begin
  if link_count = LINK_DEPTH then
    -- The FIFO has no back-pressure: a frame that finds it full is cut or dropped.
    overflow := true;
  else
    link[link_count] := f;
    link_count := link_count + 1;
  endif;
end;

procedure link_pop();
begin
  for i: 0..LINK_DEPTH - 1 do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    endif;
  endfor;
  link_count := link_count - 1;
  undefine link[link_count];
end;

procedure request(first: id_t; last: id_t);
begin
  assert queue_count < QUEUE_DEPTH "request queue overrun";
  assert first >= 1 & first <= last & last <= PACKETS "request outside the block";
  queue[queue_count].block := block;
  queue[queue_count].first := first;
  queue[queue_count].last := last;
  queue_count := queue_count + 1;
end;

procedure deliver_interior(id: id_t; clean: boolean);
begin
  if block = 0 & clean then
    assert interior[id] = 0 "pixels of an accepted packet delivered twice";
    interior[id] := interior[id] + 1;
  endif;
end;

-- The pixel between packets k and k + 1, built from the tail of packet `source`.
procedure deliver_straddle(k: id_t; source: tag_t; clean: boolean);
begin
  if k >= 1 & k <= PACKETS - 1 then
    assert source = k "straddling pixel built from the wrong residue";
    if block = 0 & clean then
      assert straddle[k] = 0 "straddling pixel delivered twice";
      straddle[k] := straddle[k] + 1;
    endif;
  endif;
end;

procedure mark_lost(first: id_t; last: id_t);
begin
  if block = 0 then
    for k: 1..PACKETS do
      if k >= first & k <= last then
        lost_interior[k] := true;
      endif;
    endfor;
    for k: 1..PACKETS - 1 do
      if k + 1 >= first & k <= last then
        lost_straddle[k] := true;
      endif;
    endfor;
  endif;
end;

procedure close_hole();
begin
  hole_open := false;
  undefine hole_first;
  undefine hole_last;
  undefine hole_tail;
  undefine hole_head;
end;

function bypass_allowed(): boolean;
begin
  if !back_to_back then
    return false;
  elsif BYPASS_RULE = 0 then
    return true;
  else
    return unpack_class != RESENT & unpack_tag != GARBAGE;
  endif;
end;

function stream_residue(): tag_t;
begin
  if bypass_allowed() then
    return unpack_tag;
  else
    return residue;
  endif;
end;

function accepts_resend(): boolean;
begin
  return frame_state = OPEN | (AFTER_TRAILER = 1 & frame_state = ENDED);
end;

-- Does taking frame f push a resend request?
function needs_request(f: frame_t): boolean;
begin
  if f.kind = PAYLOAD then
    if f.block != block | frame_state = IDLE then
      return false;
    elsif frame_state = OPEN & f.id > expected then
      return true;
    elsif accepts_resend() & f.id < expected & hole_open then
      return f.id > hole_first & f.id <= hole_last;
    endif;
  elsif f.kind = TRAILER & TRAILER_GAP = 1 then
    return frame_state = OPEN & f.block = block & f.id > expected;
  endif;
  return false;
end;

procedure unpacked(class: class_t; f: frame_t; end_tag: tag_t);
begin
  back_to_back := true;
  unpack_class := class;
  if f.bad then
    unpack_tag := GARBAGE;
  else
    unpack_tag := end_tag;
  endif;
end;

-- Packet classes

procedure take_in_order(f: frame_t);
var source: tag_t;
begin
  source := stream_residue();
  deliver_straddle(f.id - 1, source, !f.bad);
  deliver_interior(f.id, !f.bad);
  unpacked(IN_ORDER, f, f.id);
  if !f.bad then
    expected := f.id + 1;
    residue := f.id;
  endif;
end;

procedure take_gap(f: frame_t);
var source: tag_t;
begin
  source := stream_residue();
  deliver_interior(f.id, !f.bad);
  unpacked(PLACED, f, f.id);

  -- Commit with the write-back, so a cut packet opens no hole and requests nothing.
  if !f.bad then
    request(expected, f.id - 1);
    if !hole_open then
      hole_open := true;
      hole_first := expected;
      hole_last := f.id - 1;
      hole_tail := source;
      hole_head := f.id;
    else
      mark_lost(expected, f.id - 1);
    endif;
    expected := f.id + 1;
    residue := f.id;
  endif;
end;

procedure take_resent(f: frame_t);
begin
  deliver_straddle(f.id - 1, hole_tail, !f.bad);
  deliver_interior(f.id, !f.bad);
  unpacked(RESENT, f, f.id);
  if !f.bad then
    if hole_first = hole_last then
      if hole_head = NO_HEAD then
        assert f.id = PACKETS "hole closed without head bits inside the block";
      else
        assert hole_head = f.id + 1 "straddling pixel completed with the wrong head bits";
        deliver_straddle(f.id, f.id, true);
      endif;
      close_hole();
    else
      hole_first := f.id + 1;
      hole_tail := f.id;
    endif;
  endif;
end;

procedure take_out_of_order(f: frame_t);
begin
  back_to_back := false;
  if REQUEST_RULE = 0 then
    request(f.id, f.id);
  else
    request(hole_first, f.id);
  endif;
end;

procedure take_payload(f: frame_t);
begin
  if frame_state = IDLE | f.block != block then
    back_to_back := false;
  elsif frame_state = OPEN & f.id = expected then
    take_in_order(f);
  elsif frame_state = OPEN & f.id > expected then
    take_gap(f);
  elsif f.id >= expected then
    error "payload past the expected ID after the trailer";
  elsif !accepts_resend() then
    back_to_back := false;
  elsif hole_open & f.id = hole_first then
    take_resent(f);
  elsif hole_open & f.id > hole_first & f.id <= hole_last then
    take_out_of_order(f);
  else
    back_to_back := false;
  endif;
end;

procedure take_leader(f: frame_t);
begin
  if hole_open then
    mark_lost(hole_first, hole_last);
    close_hole();
  endif;
  frame_state := OPEN;
  block := f.block;
  expected := 1;
  residue := 0;
  back_to_back := false;
end;

procedure take_trailer(f: frame_t);
var source: tag_t;
begin
  -- Drop a trailer whose leader was lost; the next leader closes the open frame.
  if frame_state != OPEN | f.block != block then
    back_to_back := false;
    return;
  endif;
  source := stream_residue();
  if TRAILER_GAP = 1 & f.id > expected then
    request(expected, f.id - 1);
    if !hole_open then
      hole_open := true;
      hole_first := expected;
      hole_last := f.id - 1;
      hole_tail := source;
      hole_head := NO_HEAD;
    else
      mark_lost(expected, f.id - 1);
    endif;
    expected := f.id;
  endif;
  frame_state := ENDED;
  back_to_back := false;
end;

function quiescent(): boolean;
begin
  return camera_seq = CAMERA_DONE & !serving & host_count = 0 & link_count = 0 & queue_count = 0;
end;

-- Start

startstate "reset"
begin
  camera_seq := 0;
  link_count := 0;
  host_count := 0;
  serving := false;
  queue_count := 0;
  frame_state := IDLE;
  block := 0;
  expected := 1;
  residue := 0;
  hole_open := false;
  back_to_back := false;
  unpack_class := IN_ORDER;
  unpack_tag := GARBAGE;
  for k: 1..PACKETS do
    interior[k] := 0;
    lost_interior[k] := false;
  endfor;
  for k: 1..PACKETS - 1 do
    straddle[k] := 0;
    lost_straddle[k] := false;
  endfor;
  faults := 0;
  resend_fault := false;
  overflow := false;
end;

-- Camera and link

ruleset fault: 0..2 do

  -- fault 1 loses the frame, fault 2 cuts it
  rule "camera sends the next frame"
    camera_seq < CAMERA_DONE
    & (fault = 0 | (faults < FAULTS & camera_seq >= 1 & camera_seq <= PACKETS))
  ==>
  var f: frame_t;
  begin
    f := camera_frame(camera_seq);
    f.bad := fault = 2;
    if fault != 0 then
      faults := faults + 1;
    endif;
    if fault != 1 then
      link_push(f);
    endif;
    camera_seq := camera_seq + 1;
  end;

  rule "camera resends a requested packet"
    serving & (fault = 0 | faults < FAULTS)
  ==>
  var f: frame_t;
  begin
    f.kind := PAYLOAD;
    f.block := serve_block;
    f.id := serve_next;
    f.bad := fault = 2;
    if fault != 0 then
      faults := faults + 1;
      resend_fault := true;
    endif;
    if fault != 1 then
      link_push(f);
    endif;
    if serve_next = serve_last then
      serving := false;
      undefine serve_block;
      undefine serve_next;
      undefine serve_last;
    else
      serve_next := serve_next + 1;
    endif;
  end;

endruleset;

rule "host takes a resend request"
  queue_count > 0 & host_count < HOST_DEPTH
==>
begin
  host[host_count] := queue[0];
  host_count := host_count + 1;
  for i: 0..QUEUE_DEPTH - 1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

rule "camera starts a resend"
  host_count > 0 & !serving
==>
begin
  serving := true;
  serve_block := host[0].block;
  serve_next := host[0].first;
  serve_last := host[0].last;
  for i: 0..HOST_DEPTH - 1 do
    if i + 1 < host_count then
      host[i] := host[i + 1];
    endif;
  endfor;
  host_count := host_count - 1;
  undefine host[host_count];
end;

-- Tracker

rule "tracker takes a frame"
  link_count > 0 & (!needs_request(link[0]) | queue_count < QUEUE_DEPTH)
==>
var f: frame_t;
begin
  f := link[0];
  link_pop();
  switch f.kind
    case LEADER: take_leader(f);
    case TRAILER: take_trailer(f);
    case PAYLOAD: take_payload(f);
  endswitch;
end;

-- Let a finished run stay where it is, so that only a real hang reads as a deadlock.
rule "everything drained"
  quiescent()
==>
begin
end;

-- Properties

invariant "hole record lies behind the expected ID"
  hole_open -> (hole_first >= 1 & hole_first <= hole_last & hole_last < expected);

invariant "every pixel of the block arrives unless a resent copy was lost"
  (quiescent() & !resend_fault & !overflow & BLOCKS = 1) ->
    ((forall k: 1..PACKETS do interior[k] = 1 | lost_interior[k] endforall)
     & (forall k: 1..PACKETS - 1 do straddle[k] = 1 | lost_straddle[k] endforall));

invariant "only a second gap or an abandoned hole loses pixels"
  (!resend_fault & !overflow & BLOCKS = 1) ->
    (forall k: 1..PACKETS do lost_interior[k] -> interior[k] = 0 endforall);

liveness "the link and the resend path drain"
  quiescent();

cover "a second gap opens while a hole is open"
  hole_open & lost_interior[PACKETS - 1];

cover "a hole of two packets closes after both are resent"
  !hole_open & faults = 2 & !resend_fault & quiescent()
  & interior[1] = 1 & interior[2] = 1 & straddle[1] = 1 & straddle[2] = 1;
