-- ===========================================================================
-- ownership.m : store buffer and SRAM slot ownership messages
-- ===========================================================================

const
  NUMS     : 3;
  TAGS     : 3;
  VECTORS  : 2;
  BUFFERS  : 2;
  SLOTS    : 3;
  DROPS    : 2;
  TO_SRAM  : 3;
  TO_CORE  : 2;

type
  num_t    : 0..NUMS-1;
  tag_t    : 0..TAGS-1;
  vec_t    : 0..VECTORS-1;
  buf_t    : 0..BUFFERS-1;
  slot_t   : 0..SLOTS-1;
  reason_t : 1..7;

  buffer_state_t : enum { B_FREE, B_FILLING, B_COMPLETE, B_PROCESSING };
  slot_state_t   : enum { S_FREE, S_RECORDING, S_KEPT };
  slot_use_t     : enum { U_IDLE, U_READOUT, U_REPLAY };
  record_t       : enum { REC_WAIT, REC_YES, REC_NO };

  to_sram_kind_t : enum { C_OPEN, C_BIN, C_DECIDE, C_FLUSH, C_REPLAY_GO };
  to_core_kind_t : enum { M_STATUS, M_FLUSH_DONE, M_OFFER, M_REPLAY_BIN };

  buffer_t : record
    state : buffer_state_t;
    tag   : tag_t;
    data  : array [vec_t] of tag_t;
  end;

  filling_t : record
    active : boolean;
    replay : boolean;
    num    : num_t;
    tag    : tag_t;
    buffer : buf_t;
    got    : array [vec_t] of boolean;
  end;

  drop_event_t : record
    tag    : tag_t;
  end;

  to_sram_t : record
    kind  : to_sram_kind_t;
    tag   : tag_t;
    vec   : vec_t;
    keep  : boolean;
    whole : boolean;
    id    : boolean;
  end;

  to_core_t : record
    kind     : to_core_kind_t;
    tag      : tag_t;
    vec      : vec_t;
    recorded : boolean;
    id       : boolean;
  end;

  slot_record_t : record
    state : slot_state_t;
    use   : slot_use_t;
    whole : boolean;
    tag   : tag_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- store
  fill         : filling_t;
  buffers      : array [buf_t] of buffer_t;
  last_closed  : num_t;
  lost         : boolean;
  next_open    : tag_t;
  in_flight    : 0..TAGS;
  offer_valid  : boolean;
  offer_id     : boolean;

  -- dispatcher
  busy         : boolean;
  busy_buffer  : buf_t;

  -- report builder
  next_report  : tag_t;
  ready        : array [tag_t] of boolean;
  recorded     : array [tag_t] of record_t;
  drops        : array [0..DROPS-1] of drop_event_t;
  drop_count   : 0..DROPS;

  -- core reset handshake
  flush_owed   : boolean;
  flushes      : 0..1;

  -- crossings
  to_sram       : array [0..TO_SRAM-1] of to_sram_t;
  to_sram_count : 0..TO_SRAM;
  to_core       : array [0..TO_CORE-1] of to_core_t;
  to_core_count : 0..TO_CORE;

  -- capture unit
  slots        : array [slot_t] of slot_record_t;
  fill_slot    : slot_t;
  stream_slot  : slot_t;
  stream_go    : boolean;
  stream_vec   : vec_t;
  stream_id    : boolean;

  -- checker
  owed         : array [tag_t] of boolean;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function older(x : num_t; reference : num_t) : boolean;
  var distance : 0..NUMS-1;
begin
  distance := (reference + NUMS - x) % NUMS;
  return distance >= 1 & distance < NUMS / 2;
end;

function age(t : tag_t) : tag_t;
begin
  return (t + TAGS - next_report) % TAGS;
end;

function free_buffers() : 0..BUFFERS;
  var n : 0..BUFFERS;
begin
  n := 0;
  for b : buf_t do
    if buffers[b].state = B_FREE then n := n + 1; end;
  end;
  return n;
end;

function free_slots() : 0..SLOTS;
  var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slots[s].state = S_FREE then n := n + 1; end;
  end;
  return n;
end;

procedure send_sram(kind : to_sram_kind_t; t : tag_t; v : vec_t;
                    keep : boolean; whole : boolean);
  var m : to_sram_t;
begin
  assert to_sram_count < TO_SRAM "capture FIFO overflow";
  undefine m;
  m.kind := kind;
  switch kind
  case C_OPEN:
    m.tag := t;
  case C_BIN:
    m.tag := t;
    m.vec := v;
  case C_DECIDE:
    m.tag := t;
    m.keep := keep;
    m.whole := whole;
  else
  end;
  to_sram[to_sram_count] := m;
  to_sram_count := to_sram_count + 1;
end;

procedure pop_sram();
begin
  for i : 0..TO_SRAM-2 do
    to_sram[i] := to_sram[i + 1];
  end;
  undefine to_sram[TO_SRAM - 1];
  to_sram_count := to_sram_count - 1;
end;

procedure send_core(kind : to_core_kind_t; t : tag_t; v : vec_t;
                    rec : boolean);
  var m : to_core_t;
begin
  assert to_core_count < TO_CORE "return FIFO overflow";
  undefine m;
  m.kind := kind;
  switch kind
  case M_STATUS:
    m.tag := t;
    m.recorded := rec;
  case M_REPLAY_BIN:
    m.vec := v;
  else
  end;
  to_core[to_core_count] := m;
  to_core_count := to_core_count + 1;
end;

procedure pop_core();
begin
  for i : 0..TO_CORE-2 do
    to_core[i] := to_core[i + 1];
  end;
  undefine to_core[TO_CORE - 1];
  to_core_count := to_core_count - 1;
end;

-- The reason goes out with the drop report but never changes ownership, so
-- it is left out of the state.
procedure queue_drop(t : tag_t; reason : reason_t);
begin
  assert drop_count < DROPS "drop queue overflow";
  drops[drop_count].tag := t;
  drop_count := drop_count + 1;
end;

-- Every opened occasion takes the next tag and owes exactly one report.
procedure take_tag(var t : tag_t);
begin
  assert in_flight < TAGS "tag reused while in flight";
  t := next_open;
  assert !owed[t] "tag reused while in flight";
  owed[t] := true;
  next_open := (next_open + 1) % TAGS;
  in_flight := in_flight + 1;
end;

procedure free_buffer(b : buf_t);
begin
  undefine buffers[b];
  buffers[b].state := B_FREE;
end;

procedure close_fill();
begin
  undefine fill;
  fill.active := false;
end;

-- A replayed occasion takes its tag when it closes, so the live occasions
-- dropped with reason 7 while it fills come before it in tag order.
procedure tag_replay();
  var t : tag_t;
begin
  take_tag(t);
  recorded[t] := REC_NO;
  fill.tag := t;
end;

procedure drop_fill(reason : reason_t);
begin
  if fill.replay then tag_replay(); end;
  free_buffer(fill.buffer);
  queue_drop(fill.tag, reason);
  if !fill.replay then
    last_closed := fill.num;
  end;
  close_fill();
end;

-- Replay vectors leave the buffer data undefined until the close names
-- the tag, so a live bin in a replay buffer is still seen at release.
procedure write_vector(v : vec_t; t : tag_t);
  var complete : boolean;
begin
  if !fill.replay then
    buffers[fill.buffer].data[v] := t;
  end;
  fill.got[v] := true;

  complete := true;
  for w : vec_t do
    if !fill.got[w] then complete := false; end;
  end;
  if complete then
    if fill.replay then
      tag_replay();
      buffers[fill.buffer].tag := fill.tag;
      for w : vec_t do
        assert isundefined(buffers[fill.buffer].data[w]) "live bin in a replay buffer";
        buffers[fill.buffer].data[w] := fill.tag;
      end;
    end;
    buffers[fill.buffer].state := B_COMPLETE;
    if !fill.replay then
      last_closed := fill.num;
    end;
    close_fill();
  end;
end;

-- Live header that does not belong to the filling occasion.
procedure open_live(x : num_t; v : vec_t);
  var t : tag_t;
  var b : buf_t;
begin
  take_tag(t);
  lost := false;

  if fill.active & fill.replay then
    recorded[t] := REC_NO;
    queue_drop(t, 7);
    last_closed := x;
    return;
  end;

  if free_buffers() = 0 then
    recorded[t] := REC_NO;
    queue_drop(t, 5);
    last_closed := x;
    return;
  end;

  for c : buf_t do
    if buffers[c].state = B_FREE then b := c; end;
  end;
  buffers[b].state := B_FILLING;
  buffers[b].tag := t;
  fill.active := true;
  fill.replay := false;
  fill.num := x;
  fill.tag := t;
  fill.buffer := b;
  for w : vec_t do fill.got[w] := false; end;

  recorded[t] := REC_WAIT;
  send_sram(C_OPEN, t, 0, false, false);
  send_sram(C_BIN, t, v, false, false);
  write_vector(v, t);
end;

procedure core_reset();
begin
  close_fill();
  for b : buf_t do free_buffer(b); end;
  undefine last_closed;
  lost := true;
  next_open := 0;
  in_flight := 0;
  offer_valid := false;
  undefine offer_id;

  busy := false;
  undefine busy_buffer;

  next_report := 0;
  for t : tag_t do
    ready[t] := false;
    undefine recorded[t];
  end;
  undefine drops;
  drop_count := 0;

  for t : tag_t do
    owed[t] := false;
  end;
end;

procedure capture_reset();
begin
  for s : slot_t do
    undefine slots[s];
    slots[s].state := S_FREE;
    slots[s].use := U_IDLE;
  end;
  undefine fill_slot;
  undefine stream_slot;
  stream_go := false;
  undefine stream_vec;
  stream_id := false;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "power up"
begin
  undefine to_sram;
  to_sram_count := 0;
  undefine to_core;
  to_core_count := 0;
  flush_owed := false;
  flushes := 0;
  core_reset();
  capture_reset();
end;

-- ===========================================================================
-- Link
-- ===========================================================================

-- Atomic frame: header, 139 bins and its end word.  The store stalls the
-- link while the capture FIFO, the drop queue or the tag space lacks room
-- for the worst case of one frame, with a tag kept for a filling replay.
ruleset x : num_t; v : vec_t; good : boolean do
  rule "frame"
    !flush_owed
    & to_sram_count <= TO_SRAM - 2
    & drop_count <= DROPS - 2
    & in_flight < TAGS & !(fill.active & fill.replay & in_flight = TAGS - 1)
  ==>
  begin
    if fill.active & !fill.replay & x = fill.num then
      if !good then
        drop_fill(6);
      elsif !fill.got[v] then
        send_sram(C_BIN, fill.tag, v, false, false);
        write_vector(v, fill.tag);
      end;

    elsif !isundefined(last_closed)
          & ((!lost & x = last_closed) | (!lost & older(x, last_closed))) then
      assert !lost "restarted link refused";

    else
      if fill.active & !fill.replay then
        drop_fill(2);
      end;
      if good then
        open_live(x, v);
      end;
    end;
  end;
end;

rule "link loss"
  drop_count < DROPS
==>
begin
  lost := true;
  if fill.active & !fill.replay then
    drop_fill(3);
  end;
end;

rule "timeout"
  fill.active & drop_count < DROPS
==>
begin
  drop_fill(1);
end;

-- ===========================================================================
-- Replay start at an occasion boundary
-- ===========================================================================

-- The replay takes no tag until it closes. A tag is kept free for it
-- while it fills, as the store's 256 tags never run out.
rule "replay open"
  offer_valid & !fill.active & !flush_owed
  & free_buffers() > 0 & in_flight < TAGS & to_sram_count < TO_SRAM
==>
  var b : buf_t;
begin
  for c : buf_t do
    if buffers[c].state = B_FREE then b := c; end;
  end;
  buffers[b].state := B_FILLING;
  undefine buffers[b].tag;
  fill.active := true;
  fill.replay := true;
  undefine fill.num;
  undefine fill.tag;
  fill.buffer := b;
  for w : vec_t do fill.got[w] := false; end;
  offer_valid := false;
  send_sram(C_REPLAY_GO, 0, 0, false, false);
  to_sram[to_sram_count - 1].id := offer_id;
  undefine offer_id;
end;

-- ===========================================================================
-- Dispatcher
-- ===========================================================================

ruleset b : buf_t do
  rule "take"
    !busy & buffers[b].state = B_COMPLETE
    & forall c : buf_t do
        c = b | buffers[c].state != B_COMPLETE | age(buffers[c].tag) > age(buffers[b].tag)
      end
  ==>
  begin
    buffers[b].state := B_PROCESSING;
    busy := true;
    busy_buffer := b;
  end;
end;

rule "release"
  busy
==>
  var t : tag_t;
begin
  t := buffers[busy_buffer].tag;
  for v : vec_t do
    assert buffers[busy_buffer].data[v] = t "buffer holds another occasion";
  end;
  ready[t] := true;
  free_buffer(busy_buffer);
  busy := false;
  undefine busy_buffer;
end;

-- ===========================================================================
-- Report builder
-- ===========================================================================

ruleset keep : boolean do
  rule "report"
    to_sram_count < TO_SRAM
    & !isundefined(recorded[next_report]) & recorded[next_report] != REC_WAIT
    & (ready[next_report] | (drop_count > 0 & drops[0].tag = next_report))
  ==>
    var t : tag_t;
    var whole : boolean;
  begin
    t := next_report;
    assert owed[t] "report not owed";

    whole := ready[t];
    if whole then
      assert !(drop_count > 0 & drops[0].tag = t) "two outcomes for one occasion";
      ready[t] := false;
    else
      for i : 0..DROPS-2 do drops[i] := drops[i + 1]; end;
      undefine drops[DROPS - 1];
      drop_count := drop_count - 1;
    end;

    if recorded[t] = REC_YES then
      send_sram(C_DECIDE, t, 0, keep, whole);
    end;

    undefine recorded[t];
    owed[t] := false;
    next_report := (next_report + 1) % TAGS;
    in_flight := in_flight - 1;
  end;
end;

-- ===========================================================================
-- Core side of the return FIFO
-- ===========================================================================

rule "status"
  to_core_count > 0 & to_core[0].kind = M_STATUS
==>
begin
  if flushes = 0 then
    assert !isundefined(recorded[to_core[0].tag])
           & recorded[to_core[0].tag] = REC_WAIT "unexpected capture status";
    if to_core[0].recorded then
      recorded[to_core[0].tag] := REC_YES;
    else
      recorded[to_core[0].tag] := REC_NO;
    end;
  end;
  pop_core();
end;

rule "flush done"
  to_core_count > 0 & to_core[0].kind = M_FLUSH_DONE
==>
begin
  assert flushes > 0 "unexpected flush done";
  flushes := flushes - 1;
  pop_core();
end;

-- An SRAM reset forgets an offer that the core still holds, so a later
-- offer replaces a pending one instead of being refused.
rule "offer"
  to_core_count > 0 & to_core[0].kind = M_OFFER
==>
begin
  if flushes = 0 then
    offer_valid := true;
    offer_id := to_core[0].id;
  end;
  pop_core();
end;

-- Replay bins that arrive after their occasion timed out are discarded.
rule "replay bin"
  to_core_count > 0 & to_core[0].kind = M_REPLAY_BIN
==>
begin
  if flushes = 0 & fill.active & fill.replay then
    assert !fill.got[to_core[0].vec] "replay vector repeated";
    write_vector(to_core[0].vec, 0);
  end;
  pop_core();
end;

-- ===========================================================================
-- Core reset
-- ===========================================================================

-- Returning capture messages are discarded from the reset itself, not from
-- the time the flush is sent, because statuses of occasions opened before
-- the reset can arrive in between.
rule "core reset"
  flushes = 0
==>
begin
  core_reset();
  flushes := 1;
  flush_owed := true;
end;

rule "send flush"
  flush_owed & to_sram_count < TO_SRAM
==>
begin
  send_sram(C_FLUSH, 0, 0, false, false);
  flush_owed := false;
end;

-- ===========================================================================
-- Capture unit
-- ===========================================================================

rule "capture open"
  to_sram_count > 0 & to_sram[0].kind = C_OPEN & to_core_count < TO_CORE
==>
  var s : slot_t;
begin
  if free_slots() >= 2 then
    for c : slot_t do
      if slots[c].state = S_FREE then s := c; end;
    end;
    slots[s].state := S_RECORDING;
    slots[s].use := U_IDLE;
    slots[s].tag := to_sram[0].tag;
    undefine slots[s].whole;
    fill_slot := s;
    send_core(M_STATUS, to_sram[0].tag, 0, true);
  else
    undefine fill_slot;
    send_core(M_STATUS, to_sram[0].tag, 0, false);
  end;
  pop_sram();
end;

rule "capture bin"
  to_sram_count > 0 & to_sram[0].kind = C_BIN
==>
begin
  if !isundefined(fill_slot) then
    assert slots[fill_slot].state = S_RECORDING "kept or free slot written";
    assert slots[fill_slot].tag = to_sram[0].tag "slot written by another occasion";
  end;
  pop_sram();
end;

rule "capture decide"
  to_sram_count > 0 & to_sram[0].kind = C_DECIDE
==>
begin
  for s : slot_t do
    if slots[s].state = S_RECORDING & slots[s].tag = to_sram[0].tag then
      if !isundefined(fill_slot) then
        if fill_slot = s then undefine fill_slot; end;
      end;
      if to_sram[0].keep then
        slots[s].state := S_KEPT;
        slots[s].whole := to_sram[0].whole;
        undefine slots[s].tag;
      else
        undefine slots[s];
        slots[s].state := S_FREE;
        slots[s].use := U_IDLE;
      end;
    end;
  end;
  pop_sram();
end;

-- A flush frees the slots of every occasion that was in flight at the core
-- reset and abandons an offered or running replay.
rule "capture flush"
  to_sram_count > 0 & to_sram[0].kind = C_FLUSH & to_core_count < TO_CORE
==>
begin
  for s : slot_t do
    if slots[s].state = S_RECORDING then
      undefine slots[s];
      slots[s].state := S_FREE;
      slots[s].use := U_IDLE;
    elsif slots[s].state = S_KEPT then
      slots[s].use := U_IDLE;
    end;
  end;
  undefine fill_slot;
  undefine stream_slot;
  stream_go := false;
  undefine stream_vec;
  send_core(M_FLUSH_DONE, 0, 0, false);
  pop_sram();
end;

-- The go carries the one-bit number of its offer.  A go left over from a
-- replay that was lost in an SRAM reset must not start a later offer.
rule "capture replay go"
  to_sram_count > 0 & to_sram[0].kind = C_REPLAY_GO
==>
begin
  if !isundefined(stream_slot) & !stream_go & to_sram[0].id = stream_id then
    stream_go := true;
    stream_vec := 0;
  end;
  pop_sram();
end;

rule "replay stream"
  stream_go & to_core_count < TO_CORE
==>
  var s : slot_t;
begin
  s := stream_slot;
  assert slots[s].state = S_KEPT & slots[s].use = U_REPLAY "replay of a slot not kept";
  send_core(M_REPLAY_BIN, 0, stream_vec, false);
  if stream_vec = VECTORS - 1 then
    slots[s].use := U_IDLE;
    undefine stream_slot;
    stream_go := false;
    undefine stream_vec;
  else
    stream_vec := stream_vec + 1;
  end;
end;

-- ===========================================================================
-- Host
-- ===========================================================================

ruleset s : slot_t do
  rule "readout start"
    slots[s].state = S_KEPT & slots[s].use = U_IDLE
  ==>
  begin
    slots[s].use := U_READOUT;
  end;

  rule "readout end"
    slots[s].use = U_READOUT
  ==>
  begin
    assert slots[s].state = S_KEPT "readout of a slot not kept";
    slots[s].use := U_IDLE;
  end;

  rule "replay request"
    slots[s].state = S_KEPT & slots[s].use = U_IDLE & slots[s].whole
    & isundefined(stream_slot) & to_core_count < TO_CORE
  ==>
  begin
    slots[s].use := U_REPLAY;
    stream_slot := s;
    stream_id := !stream_id;
    send_core(M_OFFER, 0, 0, false);
    to_core[to_core_count - 1].id := stream_id;
  end;

  rule "release"
    slots[s].state = S_KEPT & slots[s].use = U_IDLE
  ==>
  begin
    undefine slots[s];
    slots[s].state := S_FREE;
    slots[s].use := U_IDLE;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "one filling buffer"
  forall b : buf_t do
    buffers[b].state = B_FILLING -> (fill.active & fill.buffer = b)
  end
  & (fill.active -> buffers[fill.buffer].state = B_FILLING);

invariant "one processing buffer"
  forall b : buf_t do
    buffers[b].state = B_PROCESSING -> (busy & busy_buffer = b)
  end
  & (busy -> buffers[busy_buffer].state = B_PROCESSING);

invariant "buffers held by distinct occasions"
  forall b : buf_t do forall c : buf_t do
    (b != c & buffers[b].state != B_FREE & buffers[c].state != B_FREE
     & !isundefined(buffers[b].tag) & !isundefined(buffers[c].tag))
      -> buffers[b].tag != buffers[c].tag
  end end;

invariant "recording slots held by distinct occasions"
  forall s : slot_t do forall r : slot_t do
    (s != r & slots[s].state = S_RECORDING & slots[r].state = S_RECORDING)
      -> slots[s].tag != slots[r].tag
  end end;

invariant "slot in use is kept"
  forall s : slot_t do
    slots[s].use != U_IDLE -> slots[s].state = S_KEPT
  end;

invariant "one replay source"
  forall s : slot_t do forall r : slot_t do
    (s != r) -> !(slots[s].use = U_REPLAY & slots[r].use = U_REPLAY)
  end end;
