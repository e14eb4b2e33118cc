-- ===========================================================================
-- store_pipeline.m : occasion store pipeline, cycle by cycle
-- ===========================================================================

const
  LANES     : 2;
  VECTORS   : 2;
  NUMS      : 3;
  BUFFERS   : 2;
  DROPS     : 2;
  TAGS      : 6;

type
  lane_t   : scalarset(LANES);
  num_t    : 0..NUMS-1;
  buf_t    : 0..BUFFERS-1;
  tag_t    : 0..TAGS;
  reason_t : 0..7;
  count_t  : 0..VECTORS;

  kind_t   : enum { W_NONE, W_HDR0, W_HDR1, W_BIN, W_END_OK, W_END_BAD, W_LOSS };
  source_t : enum { SRC_IDLE, SRC_HDR0, SRC_HDR1, SRC_BIN };
  event_t  : enum { E_NONE, E_LOST, E_TIMEOUT, E_TAKE, E_RELEASE };

  word_t : record
    kind  : kind_t;
    lane  : lane_t;
    num   : num_t;
    open  : boolean;
    agree : boolean;
  end;

  compare_t : record
    eq_fill   : boolean;
    old_fill  : boolean;
    eq_last   : boolean;
    old_last  : boolean;
    eq_ahead  : boolean;
    old_ahead : boolean;
    done      : array [buf_t] of boolean;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- link lanes
  source       : array [lane_t] of source_t;

  -- stage 1, per-lane frame state
  lane_open    : array [lane_t] of boolean;
  lane_hdr1    : array [lane_t] of boolean;
  lane_number  : array [lane_t] of num_t;
  lane_agree   : array [lane_t] of boolean;

  -- stage registers
  s1           : word_t;
  s3           : word_t;
  s3_compare   : compare_t;
  s4_bin       : boolean;
  s4_lane      : lane_t;
  s4_num       : num_t;
  write_en     : boolean;
  write_buffer : buf_t;
  write_vector : lane_t;
  write_num    : num_t;

  -- filling occasion
  fill_valid        : boolean;
  fill_close        : boolean;
  fill_close_reason : reason_t;
  fill_has_buffer   : boolean;
  fill_buffer       : buf_t;
  fill_number       : num_t;
  fill_tag          : tag_t;
  fill_count        : count_t;
  fill_fresh        : boolean;
  timeout_seen      : boolean;
  opened_last       : boolean;
  closed_last       : boolean;

  -- closed occasions and tags
  last_valid   : boolean;
  last_number  : num_t;
  order_flag   : boolean;
  next_tag     : tag_t;

  -- buffers and hand-over
  held          : array [buf_t] of boolean;
  vector_done   : array [buf_t] of array [lane_t] of boolean;
  done_cleared  : array [buf_t] of boolean;
  spare_valid   : boolean;
  spare_buffer  : buf_t;
  handed        : boolean;
  handed_buffer : buf_t;
  handed_tag    : tag_t;
  buffer_tag    : array [buf_t] of tag_t;
  ready_count   : 0..BUFFERS;
  ready_first   : buf_t;

  -- lane write targets
  lane_write   : array [lane_t] of boolean;
  lane_target  : array [lane_t] of buf_t;
  lane_owner   : array [lane_t] of num_t;
  lane_mixed   : array [lane_t] of boolean;

  -- capture messages from stage 5
  s4_open      : boolean;
  s4_mixed     : boolean;

  -- Capture unit, with a free slot for every run. Without an sram reset
  -- the store's first-spare state equals pending_valid, and a recording
  -- slot exists only while its occasion fills, so it keeps one bit per
  -- vector, set when the vector holds a bin of that occasion.
  pending_valid : boolean;
  pending_data  : array [lane_t] of num_t;
  slot_valid    : boolean;
  slot_good     : array [lane_t] of boolean;

  -- drop queue
  drop_count   : 0..DROPS;
  drop_tag     : array [0..DROPS-1] of tag_t;

  -- dispatcher
  taken        : array [buf_t] of boolean;

  -- checker
  owner_number : array [buf_t] of num_t;
  owner_tag    : array [buf_t] of tag_t;
  outcome_next : tag_t;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function same(var x : num_t; var y : num_t) : boolean;
begin
  if isundefined(x) | isundefined(y) then return false; end;
  return x = y;
end;

-- x is older than reference when (reference - x) mod NUMS is 1
function older(var x : num_t; var reference : num_t) : boolean;
begin
  if isundefined(x) | isundefined(reference) then return false; end;
  return (reference + NUMS - x) % NUMS = 1;
end;

function oldest_taken() : buf_t;
begin
  for c : buf_t do
    if taken[c] & !taken[1 - c] then return c; end;
  end;
  if buffer_tag[0] < buffer_tag[1] then return 0; end;
  return 1;
end;

function done_count(b : buf_t) : count_t;
  var n : count_t;
begin
  n := 0;
  for v : lane_t do
    if vector_done[b][v] then n := n + 1; end;
  end;
  return n;
end;

-- Tags are kept relative to the next report tag, so a report shifts every
-- stored tag down by one. This removes the rotation of the 8-bit tag from
-- the state without changing any comparison the store makes.
procedure shift(var t : tag_t);
begin
  if !isundefined(t) then
    assert t > 0 "tag reported twice";
    t := t - 1;
  end;
end;

procedure shift_tags();
begin
  shift(fill_tag);
  shift(next_tag);
  shift(handed_tag);
  shift(outcome_next);
  for b : buf_t do
    shift(buffer_tag[b]);
    shift(owner_tag[b]);
  end;
  for i : 0..DROPS-1 do shift(drop_tag[i]); end;
end;

procedure turn(var n : num_t; k : num_t);
begin
  if !isundefined(n) then n := (n + NUMS - k) % NUMS; end;
end;

-- Numbers are only compared with each other, so all of them are rotated
-- to keep the first defined one at 0. This removes a factor of NUMS.
procedure rotate_numbers();
  var k : num_t;
  var found : boolean;
begin
  found := true;
  if !isundefined(fill_number) then k := fill_number;
  elsif !isundefined(last_number) then k := last_number;
  elsif !isundefined(s3.num) then k := s3.num;
  elsif !isundefined(s1.num) then k := s1.num;
  elsif !isundefined(s4_num) then k := s4_num;
  elsif !isundefined(write_num) then k := write_num;
  else
    found := false;
    for l : lane_t do
      if !found & !isundefined(lane_number[l]) then
        k := lane_number[l];
        found := true;
      end;
    end;
  end;
  if !found then return; end;

  turn(fill_number, k);
  turn(last_number, k);
  turn(s1.num, k);
  turn(s3.num, k);
  turn(s4_num, k);
  turn(write_num, k);
  for l : lane_t do
    turn(lane_number[l], k);
    turn(lane_owner[l], k);
    turn(pending_data[l], k);
  end;
  for c : buf_t do
    turn(owner_number[c], k);
  end;
end;

-- a number that a frame or a word in flight still carries, or the new
-- occasion whose Open is still in stage 5
function carried(var n : num_t) : boolean;
begin
  if same(n, s1.num) | same(n, s3.num) then return true; end;
  if s4_open & same(n, fill_number) then return true; end;
  for l : lane_t do
    if same(n, lane_number[l]) then return true; end;
  end;
  return false;
end;

function deciding(var w : word_t) : boolean;
begin
  return w.kind = W_HDR1 | w.kind = W_END_OK | w.kind = W_END_BAD
         | (w.kind = W_LOSS & w.open);
end;

-- Undefine every field that no later cycle reads, and rotate the numbers.
procedure settle();
  var live, ending, late : boolean;
begin
  -- stage-4 corrections and compares
  if !deciding(s3) then
    opened_last := false;
    closed_last := false;
    for c : buf_t do done_cleared[c] := false; end;
  else
    live   := fill_valid & !fill_close;
    ending := fill_valid & fill_close;
    late   := (last_valid | ending) & !order_flag;
    if !(opened_last & (live | (ending & late))) then
      undefine s3_compare.eq_ahead;
    end;
    if !(opened_last & ending & late) then
      undefine s3_compare.old_ahead;
    end;
    if !((!opened_last & (live | (ending & late)))
         | (late & !ending & closed_last)) then
      undefine s3_compare.eq_fill;
    end;
    if !((!opened_last & ending & late) | (late & !ending & closed_last)) then
      undefine s3_compare.old_fill;
    end;
    if !(late & !ending & !closed_last) then
      undefine s3_compare.eq_last;
      undefine s3_compare.old_last;
    end;
    for c : buf_t do
      if !(fill_valid & !fill_close & fill_buffer = c) then
        undefine s3_compare.done[c];
        done_cleared[c] := false;
      end;
    end;
  end;

  -- timeout
  if !(fill_valid & !fill_close) then timeout_seen := false; end;
  if !timeout_seen then fill_fresh := false; end;
  if !fill_has_buffer then undefine fill_count; end;

  -- A pending bin whose number no frame carries any longer is not the bin
  -- of the occasion that records the slot. A pending slot that holds no
  -- such bin acts as no pending slot at all.
  for v : lane_t do
    if !isundefined(pending_data[v]) then
      if !carried(pending_data[v]) then undefine pending_data[v]; end;
    end;
  end;
  if forall v : lane_t do isundefined(pending_data[v]) end then
    pending_valid := false;
  end;

  rotate_numbers();
end;

-- ===========================================================================
-- One core clock edge
-- ===========================================================================

procedure clock(lane : lane_t; input : kind_t; x : num_t; agree : boolean;
                lost : boolean; timeout : boolean; take : boolean;
                release : boolean);
  var word, word_hdr0, word_hdr1, word_bin, word_end, word_loss : boolean;
  var frame_good, decides : boolean;
  var match : boolean;
  var fill_live, fill_ending, last_known, is_fill, is_late : boolean;
  var reference_last : num_t;
  var reference_late : boolean;
  var word_write, dup, report : boolean;
  var word_target : buf_t;
  var end_fill, fill_bad, fill_mismatch, fill_new, fill_stored : boolean;
  var fill_unstored, fill_mark, fill_complete, loss_fill : boolean;
  var open_try, fill_owes, open_room, open_now, target_free : boolean;
  var open_mismatch, open_overrun, open_doomed, open_healthy : boolean;
  var open_mixed, spare : boolean;
  var mark : array [lane_t] of boolean;
  var word_close, timeout_fire, close_now, complete_now, drop_push : boolean;
  var word_reason, close_reason : reason_t;
  var hdr1_write : boolean;
  var hdr1_target : buf_t;
  var buffer_free : array [buf_t] of boolean;
  var spare_keep, take_now : boolean;
  var next_s1, next_s3 : word_t;
  var next_compare : compare_t;
  var next_write_en : boolean;
  var next_write_buffer : buf_t;
  var next_write_num : num_t;
  var old_fill_buffer : buf_t;
  var old_fill_tag : tag_t;
  var old_ready_first : buf_t;
  var b : buf_t;
begin

  -- ram write from the group write register
  if write_en then
    assert !taken[write_buffer] "buffer held by the dispatcher written";
    if held[write_buffer] | vector_done[write_buffer][write_vector] then
      assert same(write_num, owner_number[write_buffer])
        "bin of another occasion written over a done vector";
    end;
  end;

  -- stage 5, bin write enable
  next_write_en := s4_bin & lane_write[s4_lane];
  undefine next_write_buffer;
  undefine next_write_num;
  if next_write_en then
    next_write_buffer := lane_target[s4_lane];
    next_write_num := s4_num;
  end;

  -- Open from the slot of its END word, with the fill registers of the
  -- new occasion. A mixed Open is not recorded and leaves the pending slot.
  if s4_open then
    slot_valid := !s4_mixed;
    undefine slot_good;
    if !s4_mixed then
      for v : lane_t do
        slot_good[v] := false;
        if pending_valid then slot_good[v] := same(pending_data[v], fill_number); end;
      end;
      pending_valid := false;
      undefine pending_data;
    end;
  end;

  -- Bin in the slot of its write, spare unless it lands in the filling buffer
  if next_write_en then
    spare := true;
    if fill_valid & fill_has_buffer then
      spare := lane_target[s4_lane] != fill_buffer;
    end;
    if spare then
      if !pending_valid then
        pending_valid := true;
        undefine pending_data;
      end;
      pending_data[s4_lane] := s4_num;
    elsif slot_valid then
      slot_good[s4_lane] := same(s4_num, fill_number);
    end;
  end;

  -- Frames that the occasion opened in their buffer does not own. Every
  -- header agrees, so an Open in stage 5 always follows an open that took
  -- a buffer.
  for l : lane_t do
    mark[l] := false;
    if s4_open & lane_write[l] & fill_valid & fill_has_buffer then
      mark[l] := lane_target[l] = fill_buffer & !same(lane_owner[l], fill_number);
    end;
  end;

  -- stage 3, compares against the state now and against the word ahead
  undefine next_s3;
  undefine next_compare;
  next_s3.kind := W_NONE;
  if !lost & s1.kind != W_NONE then
    next_s3 := s1;
    if s1.kind = W_HDR1 | s1.kind = W_END_OK | s1.kind = W_END_BAD
       | (s1.kind = W_LOSS & s1.open) then
      next_compare.eq_fill   := same(s1.num, fill_number);
      next_compare.old_fill  := older(s1.num, fill_number);
      next_compare.eq_last   := same(s1.num, last_number);
      next_compare.old_last  := older(s1.num, last_number);
      next_compare.eq_ahead  := same(s1.num, s3.num);
      next_compare.old_ahead := older(s1.num, s3.num);
      for c : buf_t do
        next_compare.done[c] := vector_done[c][s1.lane];
      end;
    end;
  end;

  -- stage 4, word classification
  word      := s3.kind != W_NONE & !lost;
  word_hdr0 := word & s3.kind = W_HDR0;
  word_hdr1 := word & s3.kind = W_HDR1;
  word_bin  := word & s3.kind = W_BIN;
  word_end  := word & (s3.kind = W_END_OK | s3.kind = W_END_BAD);
  word_loss := word & s3.kind = W_LOSS;
  frame_good := s3.kind = W_END_OK;
  decides   := word_hdr1 | word_end | (word_loss & s3.open);

  fill_live   := fill_valid & !fill_close;
  fill_ending := fill_valid & fill_close;
  last_known  := last_valid | fill_ending;

  is_fill := false;
  is_late := false;
  match   := false;
  dup     := false;
  if decides then
    match := (s3.kind = W_HDR1 | s3.kind = W_END_OK) & s3.agree;

    -- Compares that the decision does not need are undefined, so each
    -- one is read only under the condition that uses it.
    if fill_live then
      if opened_last then is_fill := s3_compare.eq_ahead;
      else is_fill := s3_compare.eq_fill; end;
    end;
    if last_known & !order_flag then
      if fill_ending & opened_last then
        is_late := s3_compare.eq_ahead | s3_compare.old_ahead;
      elsif fill_ending | closed_last then
        is_late := s3_compare.eq_fill | s3_compare.old_fill;
      else
        is_late := s3_compare.eq_last | s3_compare.old_last;
      end;
    end;
    if is_fill then
      dup := s3_compare.done[fill_buffer] & !done_cleared[fill_buffer];
    end;

    -- the same decision taken on the state as it is now
    assert is_fill = (fill_live & same(s3.num, fill_number))
      "decision misses the filling occasion of an earlier word";
    undefine reference_last;
    if fill_ending then reference_last := fill_number;
    elsif last_valid then reference_last := last_number; end;
    reference_late := last_known & !order_flag
                      & (same(s3.num, reference_last) | older(s3.num, reference_last));
    assert is_fill | is_late = reference_late
      "decision misses the last closed number";
    if is_fill & s3.kind != W_LOSS then
      assert dup = vector_done[fill_buffer][s3.lane]
        "decision misses a vector-done bit";
    end;
  end;

  word_write := false;
  undefine word_target;
  if word then
    word_write := lane_write[s3.lane];
    if word_write then word_target := lane_target[s3.lane]; end;
  end;

  -- frame outcomes
  end_fill      := word_end & is_fill;
  fill_bad      := end_fill & !frame_good;
  fill_mismatch := end_fill & frame_good & !match;
  fill_new      := end_fill & frame_good & match & !dup;
  fill_stored   := word_write & fill_valid & fill_has_buffer;
  if fill_stored then fill_stored := word_target = fill_buffer; end;
  fill_unstored := fill_new & !fill_stored;
  fill_mark     := fill_new & fill_stored;
  fill_complete := fill_mark & fill_count + 1 = VECTORS;
  loss_fill     := word_loss & s3.open & is_fill;

  -- open, with room in the drop queue for its own outcome
  open_try  := word_end & frame_good & !is_fill & !is_late;
  fill_owes := fill_valid & !(fill_close & fill_close_reason = 0);
  if fill_owes then open_room := drop_count <= DROPS - 2;
  else open_room := drop_count <= DROPS - 1; end;
  open_now  := open_try & open_room;
  target_free := false;
  if word_write then
    target_free := !held[word_target];
    if fill_valid & fill_close & fill_close_reason = 0 then
      if fill_buffer = word_target then target_free := false; end;
    end;
  end;
  open_mismatch := open_now & !match;
  open_overrun  := open_now & match & !(word_write & target_free);
  open_doomed   := open_mismatch | open_overrun;
  open_healthy  := open_now & !open_doomed;
  open_mixed    := open_mismatch;
  if word_write then
    for l : lane_t do
      if lane_write[l] then
        if lane_mixed[l] & lane_target[l] = word_target then open_mixed := true; end;
      end;
    end;
  end;

  word_close := fill_bad | fill_mismatch | fill_unstored | fill_complete
                | loss_fill | (open_now & fill_live);
  if fill_bad then word_reason := 6;
  elsif fill_mismatch then word_reason := 4;
  elsif fill_unstored then word_reason := 5;
  elsif fill_complete then word_reason := 0;
  elsif loss_fill then word_reason := 3;
  else word_reason := 2; end;

  timeout_fire := timeout_seen & fill_live & !fill_fresh;
  close_now := fill_valid & (fill_close | lost | word_close | timeout_fire);
  if fill_close then close_reason := fill_close_reason;
  elsif lost then close_reason := 3;
  elsif word_close then close_reason := word_reason;
  else close_reason := 1; end;
  complete_now := close_now & close_reason = 0;
  drop_push    := close_now & close_reason != 0;

  -- HDR1 target, the filling buffer for its own frames, else the spare
  hdr1_write := false;
  undefine hdr1_target;
  if word_hdr1 then
    if is_fill then
      hdr1_write := match & !dup & !timeout_fire;
      hdr1_target := fill_buffer;
    else
      -- written whatever the committed set, which the open checks later
      hdr1_write := !is_late & spare_valid;
      if spare_valid then hdr1_target := spare_buffer; end;
    end;
  end;

  for c : buf_t do
    buffer_free[c] := !held[c];
    if fill_valid & fill_has_buffer then
      if fill_buffer = c then buffer_free[c] := false; end;
    end;
  end;
  spare_keep := false;
  if spare_valid then spare_keep := buffer_free[spare_buffer]; end;
  take_now := take & ready_count != 0;

  -- outcome order
  if close_now then
    assert fill_tag = outcome_next "outcome out of tag order";
    outcome_next := outcome_next + 1;
  end;

  -- every bin of a complete occasion in its recording slot
  if complete_now & slot_valid then
    for v : lane_t do
      assert slot_good[v] "slot of a complete occasion lacks a bin of its buffer";
    end;
  end;
  if close_now then
    slot_valid := false;
    undefine slot_good;
  end;
  if open_now then
    assert next_tag = outcome_next "occasion opened while another is unresolved";
    assert next_tag < TAGS "tag space exhausted";
  end;

  -- lane write targets
  if lost then
    for l : lane_t do lane_write[l] := false; end;
  else
    if word_hdr0 | word_end | word_loss then
      lane_write[s3.lane] := false;
    end;
    for l : lane_t do
      if close_now & !(word_hdr1 & s3.lane = l) & lane_write[l] then
        if same(lane_owner[l], fill_number) then
          lane_write[l] := false;
        elsif complete_now & lane_target[l] = fill_buffer then
          lane_write[l] := false;
        end;
      end;
    end;
    for l : lane_t do
      if mark[l] then lane_mixed[l] := true; end;
    end;
    if word_hdr1 then
      lane_write[s3.lane]  := hdr1_write;
      if hdr1_write then
        lane_target[s3.lane] := hdr1_target;
        lane_owner[s3.lane]  := s3.num;
        lane_mixed[s3.lane]  := false;
      end;
    end;
  end;
  for l : lane_t do
    if !lane_write[l] then
      undefine lane_target[l];
      undefine lane_owner[l];
      undefine lane_mixed[l];
    end;
  end;
  s4_open := open_now & !open_overrun;
  undefine s4_mixed;
  if s4_open then s4_mixed := open_mixed; end;

  -- registered flags
  undefine old_fill_buffer;
  undefine old_fill_tag;
  if complete_now then
    old_fill_buffer := fill_buffer;
    old_fill_tag    := fill_tag;
  end;
  fill_fresh   := open_now;
  opened_last  := open_now;
  closed_last  := close_now;
  timeout_seen := fill_valid & timeout;
  for c : buf_t do done_cleared[c] := false; end;
  if lost then order_flag := true; end;

  -- spare buffer, sticky until used
  spare_valid := spare_keep | buffer_free[0] | buffer_free[1];
  if !spare_keep then
    if buffer_free[0] then spare_buffer := 0; else spare_buffer := 1; end;
  end;
  if !spare_valid then undefine spare_buffer; end;

  -- release from processing
  if release then
    b := oldest_taken();
    held[b] := false;
    taken[b] := false;
    undefine owner_number[b];
    undefine owner_tag[b];
    undefine buffer_tag[b];
  end;

  -- close of the filling occasion
  if close_now then
    fill_valid := false;
    fill_close := false;
    last_valid := true;
    last_number := fill_number;
    if fill_has_buffer then
      done_cleared[fill_buffer] := true;
      for v : lane_t do vector_done[fill_buffer][v] := false; end;
    end;
    if complete_now then
      held[fill_buffer] := true;
    end;
    if drop_push then
      assert drop_count < DROPS "drop queue overflow";
      drop_tag[drop_count] := fill_tag;
      drop_count := drop_count + 1;
      if fill_has_buffer then
        undefine owner_number[fill_buffer];
        undefine owner_tag[fill_buffer];
      end;
    end;
  elsif fill_mark then
    fill_count := fill_count + 1;
    vector_done[fill_buffer][s3.lane] := true;
  end;

  -- open of a new occasion
  if open_now then
    fill_tag          := next_tag;
    next_tag          := next_tag + 1;
    order_flag        := false;
    fill_valid        := true;
    fill_number       := s3.num;
    fill_count        := 1;
    fill_has_buffer   := open_healthy;
    undefine fill_buffer;
    if word_write then fill_buffer := word_target; end;
    fill_close        := open_doomed;
    if open_mismatch then fill_close_reason := 4;
    elsif open_overrun then fill_close_reason := 5;
    else fill_close_reason := 0; end;
    if open_healthy then
      vector_done[word_target][s3.lane] := true;
      owner_number[word_target] := s3.num;
      owner_tag[word_target] := fill_tag;
    end;
  end;
  if !fill_valid then
    undefine fill_tag;
    undefine fill_buffer;
    undefine fill_count;
    fill_has_buffer := false;
    fill_close_reason := 0;
  elsif !fill_has_buffer then
    undefine fill_buffer;
  end;

  -- hand-over queue, oldest first
  undefine old_ready_first;
  if ready_count != 0 then old_ready_first := ready_first; end;
  if take_now then
    b := ready_first;
    assert held[b] & !taken[b] "hand-over of a buffer not complete";
    assert buffer_tag[b] = owner_tag[b] "hand-over carries another tag";
    for c : buf_t do
      if c != b & held[c] & !taken[c] then
        assert owner_tag[c] > owner_tag[b] "younger occasion handed over first";
      end;
    end;
    taken[b] := true;
  end;
  if handed then
    buffer_tag[handed_buffer] := handed_tag;
  end;
  if handed & !take_now then
    if ready_count = 0 then ready_first := handed_buffer; end;
    ready_count := ready_count + 1;
  elsif !handed & take_now then
    ready_count := ready_count - 1;
    ready_first := 1 - old_ready_first;
  elsif handed & take_now then
    if ready_count = 1 then ready_first := handed_buffer; end;
  end;
  if ready_count = 0 then undefine ready_first; end;
  handed := complete_now;
  undefine handed_buffer;
  undefine handed_tag;
  if complete_now then
    handed_buffer := old_fill_buffer;
    handed_tag := old_fill_tag;
  end;

  -- The report builder sends the head drop as soon as it carries the
  -- next report tag, so a drop waits only behind a processing occasion.
  report := drop_count > 0 & drop_tag[0] = 0;
  if report then
    for i : 0..DROPS-2 do
      undefine drop_tag[i];
      if i + 1 < drop_count then drop_tag[i] := drop_tag[i + 1]; end;
    end;
    undefine drop_tag[DROPS - 1];
    drop_count := drop_count - 1;
  end;
  if report | release then shift_tags(); end;

  -- stage 5 and group write registers
  write_en := next_write_en;
  undefine write_buffer;
  undefine write_num;
  undefine write_vector;
  if next_write_en then
    write_buffer := next_write_buffer;
    write_num := next_write_num;
    write_vector := s4_lane;
  end;
  s4_bin := word_bin;
  undefine s4_lane;
  undefine s4_num;
  if word_bin then
    s4_lane := s3.lane;
    s4_num := s3.num;
  end;

  -- stage 3 register
  s3 := next_s3;
  s3_compare := next_compare;

  -- stage 1, per-lane frame state
  undefine next_s1;
  next_s1.kind := W_NONE;
  if lost then
    for l : lane_t do
      source[l] := SRC_IDLE;
      lane_open[l] := false;
      lane_hdr1[l] := false;
      undefine lane_number[l];
      undefine lane_agree[l];
    end;
  elsif input != W_NONE then
    next_s1.kind := input;
    next_s1.lane := lane;
    if input = W_LOSS then next_s1.open := lane_open[lane]; end;
    switch input
    case W_HDR0:
      source[lane] := SRC_HDR0;
      lane_open[lane] := true;
      lane_hdr1[lane] := false;
      lane_number[lane] := x;
      undefine lane_agree[lane];
    case W_HDR1:
      source[lane] := SRC_HDR1;
      next_s1.num := lane_number[lane];
      next_s1.agree := agree;
      lane_hdr1[lane] := lane_open[lane];
      lane_agree[lane] := agree;
    case W_BIN:
      source[lane] := SRC_BIN;
      next_s1.num := lane_number[lane];
    else
      source[lane] := SRC_IDLE;
      if lane_open[lane] then next_s1.num := lane_number[lane]; end;
      if input = W_END_OK then next_s1.agree := lane_agree[lane]; end;
      lane_open[lane] := false;
      lane_hdr1[lane] := false;
      undefine lane_number[lane];
      undefine lane_agree[lane];
    end;
  end;
  s1 := next_s1;

  settle();
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "reset"
begin
  for l : lane_t do
    source[l] := SRC_IDLE;
    lane_open[l] := false;
    lane_hdr1[l] := false;
    undefine lane_number[l];
    undefine lane_agree[l];
    lane_write[l] := false;
    undefine lane_target[l];
    undefine lane_owner[l];
    undefine lane_mixed[l];
  end;
  s4_open := false;
  undefine s4_mixed;
  pending_valid := false;
  undefine pending_data;
  slot_valid := false;
  undefine slot_good;

  undefine s1;
  s1.kind := W_NONE;
  undefine s3;
  s3.kind := W_NONE;
  undefine s3_compare;
  s4_bin := false;
  undefine s4_lane;
  undefine s4_num;
  write_en := false;
  undefine write_buffer;
  undefine write_vector;
  undefine write_num;

  fill_valid := false;
  fill_close := false;
  fill_close_reason := 0;
  fill_has_buffer := false;
  undefine fill_buffer;
  undefine fill_number;
  undefine fill_tag;
  undefine fill_count;
  fill_fresh := false;
  timeout_seen := false;
  opened_last := false;
  closed_last := false;

  last_valid := false;
  undefine last_number;
  order_flag := true;
  next_tag := 0;

  for c : buf_t do
    held[c] := false;
    done_cleared[c] := false;
    for v : lane_t do vector_done[c][v] := false; end;
  end;
  spare_valid := false;
  undefine spare_buffer;
  handed := false;
  undefine handed_buffer;
  undefine handed_tag;
  undefine buffer_tag;
  ready_count := 0;
  undefine ready_first;

  drop_count := 0;
  undefine drop_tag;
  for c : buf_t do taken[c] := false; end;
  undefine owner_number;
  undefine owner_tag;
  outcome_next := 0;
end;

-- ===========================================================================
-- Clock
-- ===========================================================================

-- A cycle carries one link word or one other input. A lane sends HDR0,
-- HDR1, one bin and END_OK or END_BAD. Headers always agree and no LOSS
-- word is sent, which keeps the run under five minutes. The timeout input
-- stands for an expired slot timer, so it may fire at any time after the
-- open.
ruleset lane : lane_t; input : kind_t; x : num_t; event : event_t do
  rule "clock"
    (input != W_HDR0 -> x = 0)
    & (event != E_NONE -> input = W_NONE)
    & (input = W_HDR0 -> source[lane] = SRC_IDLE)
    & (input = W_HDR1 -> source[lane] = SRC_HDR0)
    & (input = W_BIN -> source[lane] = SRC_HDR1)
    & ((input = W_END_OK | input = W_END_BAD) -> source[lane] = SRC_BIN)
    & input != W_LOSS
    & !((input = W_HDR1 | input = W_END_OK | input = W_END_BAD)
        & (s1.kind = W_HDR1 | s1.kind = W_END_OK | s1.kind = W_END_BAD))
    & (event = E_TIMEOUT -> fill_valid)
    & (event = E_TAKE -> ready_count != 0)
    & (event = E_RELEASE -> (exists c : buf_t do taken[c] end
                           & buffer_tag[oldest_taken()] = 0))
  ==>
  begin
    clock(lane, input, x, true, event = E_LOST, event = E_TIMEOUT,
          event = E_TAKE, event = E_RELEASE);
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "one owner per buffer"
  forall c : buf_t do
    (fill_valid & fill_has_buffer & fill_buffer = c) -> !held[c]
  end;

invariant "dispatcher holds only complete buffers"
  forall c : buf_t do
    taken[c] -> held[c]
  end;

invariant "done bits clear unless filling"
  forall c : buf_t do
    !(fill_valid & fill_has_buffer & fill_buffer = c)
      -> forall v : lane_t do !vector_done[c][v] end
  end;

invariant "vector count follows the done bits"
  (fill_valid & fill_has_buffer & !fill_close)
    -> fill_count = done_count(fill_buffer);
