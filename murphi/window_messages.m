const
  LANES : 2;
  WINDOWS : 4;
  ADDRESSES : 2;
  FIFO_DEPTH : 3;
  CHANNEL_DEPTH : ADDRESSES + 2;

type
  lane_id : 0 .. LANES - 1;
  window : 0 .. WINDOWS - 1;
  window_count : 0 .. WINDOWS;
  half : 0 .. 1;
  address : 0 .. ADDRESSES - 1;
  address_count : 0 .. ADDRESSES;

  entry : record
    tag : window;
    marker : boolean;
  end;

  message_kind : enum { WRITE, READY_RISE, READY_FALL };

  message : record
    kind : message_kind;
    addr : address;
    tag : window;
  end;

  lane_state : record
    active : half;
    active_loaded : boolean;
    swap_pending : boolean;
    win_swapped : boolean;
    win_ready : boolean;
    window : window;
    fifo : array [0 .. FIFO_DEPTH - 1] of entry;
    fifo_count : 0 .. FIFO_DEPTH;
    data : array [half] of array [address] of window;
    inbox : array [0 .. CHANNEL_DEPTH - 1] of message;
    inbox_count : 0 .. CHANNEL_DEPTH;
  end;

  host_order_kind : enum { STREAMS_FREE, VECTOR_FIRST, NONZERO_FIRST, NONZERO_AHEAD };

var
  lane : array [lane_id] of lane_state;

  -- vector broadcast
  win_ready : boolean;
  seen_swapped : array [lane_id] of boolean;
  released : boolean;
  shadow_free : boolean;
  loading : boolean;
  write_addr : address;
  complete : boolean;
  vec_count : window_count;

  -- host and distributor
  host_done : boolean;
  host_order : host_order_kind;
  nz_window : window_count;
  nz_started : boolean;

function half_of(w : window) : half;
begin
  return 1 - (w % 2);
end;

function writes_outstanding(l : lane_id) : boolean;
begin
  if loading then
    return true;
  end;
  for i : 0 .. CHANNEL_DEPTH - 1 do
    if i < lane[l].inbox_count & lane[l].inbox[i].kind = WRITE then
      return true;
    end;
  end;
  return false;
end;

-- entries of windows whose vector window is not yet taken
function waiting(l : lane_id) : 0 .. FIFO_DEPTH;
var
  count : 0 .. FIFO_DEPTH;
begin
  count := 0;
  for i : 0 .. FIFO_DEPTH - 1 do
    if i < lane[l].fifo_count & lane[l].fifo[i].tag >= vec_count then
      count := count + 1;
    end;
  end;
  return count;
end;

function quiescent() : boolean;
begin
  return (host_done | vec_count = WINDOWS)
       & nz_window = vec_count
       & !loading & !complete & !win_ready & !released
       & forall l : lane_id do
           lane[l].fifo_count = 0 & lane[l].inbox_count = 0
           & !lane[l].win_swapped & !lane[l].win_ready & !seen_swapped[l]
         endforall;
end;

procedure send(var target : lane_state; kind : message_kind; addr : address; tag : window);
begin
  assert target.inbox_count < CHANNEL_DEPTH "lane inbox overflow";
  target.inbox[target.inbox_count].kind := kind;
  if kind = WRITE then
    target.inbox[target.inbox_count].addr := addr;
    target.inbox[target.inbox_count].tag := tag;
  else
    undefine target.inbox[target.inbox_count].addr;
    undefine target.inbox[target.inbox_count].tag;
  end;
  target.inbox_count := target.inbox_count + 1;
end;

procedure swap(var target : lane_state);
begin
  if target.active_loaded then
    target.window := target.window + 1;
  else
    target.window := 0;
  end;
  target.active := 1 - target.active;
  target.active_loaded := true;
  target.swap_pending := false;
  target.win_swapped := true;
end;

startstate "reset"
begin
  for l : lane_id do
    lane[l].active := 0;
    lane[l].active_loaded := false;
    lane[l].swap_pending := true;
    lane[l].win_swapped := false;
    lane[l].win_ready := false;
    undefine lane[l].window;
    undefine lane[l].fifo;
    lane[l].fifo_count := 0;
    undefine lane[l].data;
    undefine lane[l].inbox;
    lane[l].inbox_count := 0;
    seen_swapped[l] := false;
  end;
  win_ready := false;
  released := false;
  shadow_free := true;
  loading := false;
  undefine write_addr;
  complete := false;
  vec_count := 0;
  host_done := false;
  host_order := STREAMS_FREE;
  nz_window := 0;
  nz_started := false;
end;

-- host

rule "host ends the vector stream"
  !host_done & vec_count < WINDOWS & host_order = STREAMS_FREE
  & (nz_window < vec_count | (nz_window = vec_count & !nz_started))
==>
begin
  host_done := true;
end;

-- A host that sends both streams from one ordered queue commits to one of
-- them and blocks the other until that item is taken. These are the orders
-- it may use without deadlock.
rule "host queues a vector window ahead of nonzeros"
  !host_done & vec_count < WINDOWS & host_order = STREAMS_FREE
  & vec_count <= nz_window + 1
==>
begin
  host_order := VECTOR_FIRST;
end;

rule "host queues nonzeros ahead of the next vector window"
  host_order = STREAMS_FREE & nz_window < vec_count
==>
begin
  host_order := NONZERO_FIRST;
end;

-- the FIFOs stand for the input buffer and the lane FIFOs, which must hold
-- every beat of window w or later that is queued ahead of vector window w
rule "host queues a beat ahead of its vector window"
  !host_done & host_order = STREAMS_FREE
  & nz_window < WINDOWS & nz_window >= vec_count
  & forall l : lane_id do waiting(l) < FIFO_DEPTH endforall
==>
begin
  host_order := NONZERO_AHEAD;
end;

ruleset marker : boolean do
  rule "distributor sends a beat"
    nz_window < WINDOWS & host_order != VECTOR_FIRST
    & (!host_done | nz_window < vec_count)
    & forall l : lane_id do lane[l].fifo_count < FIFO_DEPTH endforall
  ==>
  begin
    for l : lane_id do
      lane[l].fifo[lane[l].fifo_count].tag := nz_window;
      lane[l].fifo[lane[l].fifo_count].marker := marker;
      lane[l].fifo_count := lane[l].fifo_count + 1;
    end;
    if marker then
      nz_window := nz_window + 1;
      nz_started := false;
      if host_order = NONZERO_FIRST then
        host_order := STREAMS_FREE;
      end;
    else
      nz_started := true;
    end;
    if host_order = NONZERO_AHEAD then
      host_order := STREAMS_FREE;
    end;
  end;
endruleset;

-- vector broadcast

rule "broadcast starts a window"
  shadow_free & !host_done & vec_count < WINDOWS
  & host_order != NONZERO_FIRST & host_order != NONZERO_AHEAD
==>
begin
  for l : lane_id do
    assert !(lane[l].active_loaded & lane[l].active = half_of(vec_count))
      "broadcast starts on a half that a lane reads";
  end;
  shadow_free := false;
  loading := true;
  write_addr := 0;
  vec_count := vec_count + 1;
  if host_order = VECTOR_FIRST then
    host_order := STREAMS_FREE;
  end;
end;

rule "broadcast writes"
  loading
==>
begin
  for l : lane_id do
    send(lane[l], WRITE, write_addr, vec_count - 1);
  end;
  if write_addr = ADDRESSES - 1 then
    loading := false;
    undefine write_addr;
    complete := true;
  else
    write_addr := write_addr + 1;
  end;
end;

rule "broadcast raises win_ready"
  complete & !win_ready
  & forall l : lane_id do !seen_swapped[l] endforall
==>
begin
  complete := false;
  win_ready := true;
  for l : lane_id do
    send(lane[l], READY_RISE, 0, 0);
  end;
end;

rule "broadcast sees every lane swapped"
  win_ready & !released
  & forall l : lane_id do seen_swapped[l] endforall
==>
begin
  released := true;
  shadow_free := true;
end;

rule "broadcast drops win_ready"
  win_ready & released
==>
begin
  win_ready := false;
  released := false;
  for l : lane_id do
    send(lane[l], READY_FALL, 0, 0);
  end;
end;

ruleset l : lane_id do
  rule "broadcast samples win_swapped"
    seen_swapped[l] != lane[l].win_swapped
  ==>
  begin
    if lane[l].win_swapped then
      assert win_ready & !released "win_swapped rose while win_ready was low";
    else
      assert !win_ready "win_swapped fell while win_ready was high";
    end;
    seen_swapped[l] := lane[l].win_swapped;
  end;
endruleset;

-- lane

ruleset l : lane_id do
  rule "lane takes a message"
    lane[l].inbox_count > 0
  ==>
  var
    head : message;
    shadow : half;
  begin
    head := lane[l].inbox[0];
    for i : 0 .. CHANNEL_DEPTH - 2 do
      if i + 1 < lane[l].inbox_count then
        lane[l].inbox[i] := lane[l].inbox[i + 1];
      end;
    end;
    lane[l].inbox_count := lane[l].inbox_count - 1;
    undefine lane[l].inbox[lane[l].inbox_count];

    shadow := 1 - lane[l].active;
    switch head.kind
    case WRITE:
      assert !(lane[l].win_ready & !lane[l].win_swapped)
        "vector write into a shadow half already reported complete";
      assert shadow = half_of(head.tag)
        "vector write lands in the wrong half";
      if head.tag = 0 then
        assert !lane[l].active_loaded "window 0 written after the first swap";
      else
        assert lane[l].active_loaded & lane[l].window = head.tag - 1
          "vector write into a half that the lane may still read";
      end;
      lane[l].data[shadow][head.addr] := head.tag;
    case READY_RISE:
      assert !lane[l].win_ready "win_ready rose twice";
      assert !lane[l].win_swapped "win_ready rose before win_swapped fell";
      lane[l].win_ready := true;
    case READY_FALL:
      assert lane[l].win_ready "win_ready fell twice";
      assert lane[l].win_swapped "win_ready fell before the lane swapped";
      lane[l].win_ready := false;
    end;
  end;

  rule "lane issues"
    lane[l].fifo_count > 0 & lane[l].active_loaded & !lane[l].swap_pending
  ==>
  var
    head : entry;
  begin
    head := lane[l].fifo[0];
    for i : 0 .. FIFO_DEPTH - 2 do
      if i + 1 < lane[l].fifo_count then
        lane[l].fifo[i] := lane[l].fifo[i + 1];
      end;
    end;
    lane[l].fifo_count := lane[l].fifo_count - 1;
    undefine lane[l].fifo[lane[l].fifo_count];

    assert head.tag = lane[l].window "entry issues against another window";
    assert !(writes_outstanding(l) & vec_count > 0
             & half_of(vec_count - 1) = lane[l].active)
      "gather from a half that is being written";
    for a : address do
      assert !isundefined(lane[l].data[lane[l].active][a])
        & lane[l].data[lane[l].active][a] = head.tag
        "gather reads data of another window";
    end;

    -- the marker swaps at once when the next window is ready
    if head.marker then
      if lane[l].win_ready & !lane[l].win_swapped then
        swap(lane[l]);
      else
        lane[l].swap_pending := true;
      end;
    end;
  end;

  rule "lane swaps"
    lane[l].swap_pending & lane[l].win_ready & !lane[l].win_swapped
  ==>
  begin
    swap(lane[l]);
  end;

  rule "lane drops win_swapped"
    lane[l].win_swapped & !lane[l].win_ready
  ==>
  begin
    lane[l].win_swapped := false;
  end;
endruleset;

-- end of work

-- This rule changes nothing. It marks the drained state as a legal end, so
-- that the checker is run with stuck-state deadlock detection.
rule "work drained"
  quiescent()
==>
begin
end;

invariant "lanes stay within one window of each other"
  forall i : lane_id do
    forall j : lane_id do
      !(lane[i].active_loaded & lane[j].active_loaded)
      | lane[i].window <= lane[j].window + 1
    endforall
  endforall;

liveness "every sent window drains"
  quiescent();
