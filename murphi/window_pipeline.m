const
  WINDOWS : 4;
  ADDRESSES : 2;
  COLUMNS : 2 * ADDRESSES;
  FIFO_DEPTH : 2;

type
  window : 0 .. WINDOWS - 1;
  window_count : 0 .. WINDOWS;
  half : 0 .. 1;
  bank : 0 .. 1;
  address : 0 .. ADDRESSES - 1;
  column : 0 .. COLUMNS - 1;

  entry : record
    valid : boolean;
    tag : window;
    col : column;
    marker : boolean;
  end;

  read_select : record
    valid : boolean;
    half : half;
    bank : bank;
    tag : window;
  end;

  vector_write : record
    valid : boolean;
    addr : address;
    tag : window;
  end;

var
  -- lane registers
  ent_q : entry;
  fifo : array [0 .. FIFO_DEPTH - 1] of entry;
  fifo_count : 0 .. FIFO_DEPTH;
  read_q : read_select;
  vec_q : vector_write;
  win_ready_q : boolean;
  active : half;
  active_loaded : boolean;
  swap_pending : boolean;
  win_swapped : boolean;

  -- window macros, contents and read data
  data : array [half] of array [bank] of array [address] of window;
  rd_out : array [half] of array [bank] of window;

  -- top registers and broadcast control
  top_vec : vector_write;
  top_ready : boolean;
  top_swapped : boolean;
  seen : boolean;
  shadow_free : boolean;
  loading : boolean;
  write_addr : address;
  complete : boolean;
  vec_count : window_count;

  -- host and distributor, not hardware
  host_done : boolean;
  nz_window : window_count;
  nz_started : boolean;
  lane_window : window;

function half_of(w : window) : half;
begin
  return 1 - (w % 2);
end;

function quiescent() : boolean;
begin
  return (host_done | vec_count = WINDOWS) & nz_window = vec_count
       & !ent_q.valid & fifo_count = 0 & !read_q.valid
       & !vec_q.valid & !top_vec.valid & !loading & !complete
       & !top_ready & !win_ready_q & !top_swapped & !win_swapped;
end;

procedure clear_entry(var e : entry);
begin
  e.valid := false;
  undefine e.tag;
  undefine e.col;
  undefine e.marker;
end;

procedure clear_write(var w : vector_write);
begin
  w.valid := false;
  undefine w.addr;
  undefine w.tag;
end;

startstate "reset"
begin
  clear_entry(ent_q);
  for i : 0 .. FIFO_DEPTH - 1 do
    clear_entry(fifo[i]);
  end;
  fifo_count := 0;
  read_q.valid := false;
  undefine read_q.half;
  undefine read_q.bank;
  undefine read_q.tag;
  clear_write(vec_q);
  win_ready_q := false;
  active := 0;
  active_loaded := false;
  swap_pending := true;
  win_swapped := false;
  undefine data;
  undefine rd_out;

  clear_write(top_vec);
  top_ready := false;
  top_swapped := false;
  seen := false;
  shadow_free := true;
  loading := false;
  undefine write_addr;
  complete := false;
  vec_count := 0;

  host_done := false;
  nz_window := 0;
  nz_started := false;
  undefine lane_window;
end;

rule "host ends the vector stream"
  !host_done & vec_count < WINDOWS
  & (nz_window < vec_count | (nz_window = vec_count & !nz_started))
==>
begin
  host_done := true;
end;

function candidate() : entry;
begin
  if fifo_count > 0 then
    return fifo[0];
  end;
  return ent_q;
end;

function issue_now() : boolean;
begin
  return (fifo_count > 0 | ent_q.valid) & active_loaded & !swap_pending;
end;

function fifo_after() : 0 .. FIFO_DEPTH + 1;
var
  count : 0 .. FIFO_DEPTH + 1;
begin
  count := fifo_count;
  if issue_now() & fifo_count > 0 then
    count := count - 1;
  end;
  if ent_q.valid & !(issue_now() & fifo_count = 0) then
    count := count + 1;
  end;
  return count;
end;

function start_now(write : boolean) : boolean;
begin
  return write & !loading & !host_done & vec_count < WINDOWS
       & (shadow_free | (top_ready & top_swapped & !seen));
end;

function writes_now(write : boolean) : boolean;
begin
  return write & (loading | start_now(write));
end;

function raise_now(write : boolean; toggle_ready : boolean) : boolean;
begin
  return toggle_ready & !top_ready & !top_swapped
       & (complete
          | (writes_now(write) & (start_now(write) & ADDRESSES = 1
                                  | loading & write_addr = ADDRESSES - 1)));
end;

function drop_now(toggle_ready : boolean) : boolean;
begin
  return toggle_ready & top_ready & (seen | top_swapped);
end;

function can_send(send : 0 .. 2 * COLUMNS) : boolean;
begin
  if send = 0 then
    return true;
  end;
  return fifo_after() < FIFO_DEPTH & nz_window < WINDOWS
       & (!host_done | nz_window < vec_count);
end;

-- One firing is one rising edge of clk. The ruleset picks what the top
-- drives in the cycle after the edge: an entry (0 for none, then every
-- column as an ordinary entry and as a marker), a vector write, and a
-- change of win_ready.
ruleset send : 0 .. 2 * COLUMNS; write : boolean; toggle_ready : boolean do
  rule "clock"
    can_send(send)
    & (!write | writes_now(write))
    & (!toggle_ready | raise_now(write, toggle_ready) | drop_now(toggle_ready))
  ==>
  var
    head : entry;
    issue : boolean;
    bypass : boolean;
    swap : boolean;
    start : boolean;
    drives_write : boolean;
    raise : boolean;
    drop : boolean;
    seen_now : boolean;
    read_enable : array [half] of array [bank] of boolean;
    write_enable : array [half] of array [bank] of boolean;
    next_rd_out : array [half] of array [bank] of window;
    last_top_vec : vector_write;
    last_top_ready : boolean;
    last_win_swapped : boolean;
    last_win_ready_q : boolean;
    last_vec_q : vector_write;
  begin
    -- decisions from the registers before the edge
    head := candidate();
    issue := issue_now();
    bypass := issue & fifo_count = 0;
    start := start_now(write);
    drives_write := writes_now(write);
    raise := raise_now(write, toggle_ready);
    drop := drop_now(toggle_ready);
    seen_now := seen | (top_ready & top_swapped);
    last_top_vec := top_vec;
    last_top_ready := top_ready;
    last_win_swapped := win_swapped;
    last_win_ready_q := win_ready_q;
    last_vec_q := vec_q;

    -- macro enables
    for h : half do
      for b : bank do
        read_enable[h][b] := issue & h = active & b = head.col % 2;
        write_enable[h][b] := vec_q.valid & h = 1 - active;
        assert !(read_enable[h][b] & write_enable[h][b])
          "read and write on one macro in one cycle";
      end;
    end;

    -- operand register takes the read of the cycle before
    if read_q.valid then
      assert !isundefined(rd_out[read_q.half][read_q.bank])
        "operand takes undefined read data";
      assert rd_out[read_q.half][read_q.bank] = read_q.tag
        "read returns data of another window";
    end;

    -- issue checks
    if issue then
      assert head.tag = lane_window "entry issues against another window";
      assert !((loading | top_vec.valid | vec_q.valid | complete)
               & half_of(vec_count - 1) = active)
        "gather from a half that is being written";
    end;

    -- macros
    for h : half do
      for b : bank do
        undefine next_rd_out[h][b];
        if read_enable[h][b] then
          if !isundefined(data[h][b][head.col / 2]) then
            next_rd_out[h][b] := data[h][b][head.col / 2];
          end;
        end;
        if write_enable[h][b] then
          data[h][b][vec_q.addr] := vec_q.tag;
        end;
      end;
    end;
    rd_out := next_rd_out;

    -- read selects registered beside the address
    if issue then
      read_q.valid := true;
      read_q.half := active;
      read_q.bank := head.col % 2;
      read_q.tag := head.tag;
    else
      read_q.valid := false;
      undefine read_q.half;
      undefine read_q.bank;
      undefine read_q.tag;
    end;

    -- FIFO
    if issue & !bypass then
      for i : 0 .. FIFO_DEPTH - 2 do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        end;
      end;
      fifo_count := fifo_count - 1;
      clear_entry(fifo[fifo_count]);
    end;
    if ent_q.valid & !bypass then
      assert fifo_count < FIFO_DEPTH "entry arrives at a full FIFO";
      fifo[fifo_count] := ent_q;
      fifo_count := fifo_count + 1;
    end;

    -- window state
    -- a marker may swap in its own issue cycle, after its gather from the old half
    swap := (swap_pending | (issue & head.marker))
            & last_win_ready_q & !last_win_swapped & !last_vec_q.valid;
    if swap then
      active := 1 - active;
      if active_loaded then
        lane_window := lane_window + 1;
      else
        lane_window := 0;
      end;
      active_loaded := true;
      swap_pending := false;
    elsif issue & head.marker then
      swap_pending := true;
    end;
    if swap then
      win_swapped := true;
    elsif last_win_swapped & !last_win_ready_q then
      win_swapped := false;
    end;

    -- lane port registers
    if last_top_ready != last_win_ready_q then
      if last_top_ready then
        assert !last_win_swapped "win_ready rose before win_swapped fell";
      else
        assert last_win_swapped "win_ready fell before the lane swapped";
      end;
    end;
    if last_top_vec.valid then
      assert !(last_win_ready_q & !last_win_swapped)
        "vector write after win_ready, before the swap";
    end;
    win_ready_q := last_top_ready;
    vec_q := last_top_vec;
    if send = 0 then
      clear_entry(ent_q);
    else
      ent_q.valid := true;
      ent_q.tag := nz_window;
      ent_q.col := (send - 1) % COLUMNS;
      ent_q.marker := send > COLUMNS;
      if ent_q.marker then
        nz_window := nz_window + 1;
        nz_started := false;
      else
        nz_started := true;
      end;
    end;

    -- top sample of win_swapped
    if last_win_swapped != top_swapped then
      if last_win_swapped then
        assert last_top_ready "win_swapped rose while win_ready was low";
      else
        assert !last_top_ready "win_swapped fell while win_ready was high";
      end;
    end;

    -- broadcast
    if top_ready & top_swapped & !seen then
      shadow_free := true;
    end;
    top_swapped := last_win_swapped;
    if start then
      assert !(active_loaded & active = half_of(vec_count))
        "broadcast starts on the active half";
      shadow_free := false;
      loading := true;
      write_addr := 0;
      vec_count := vec_count + 1;
    end;
    if drives_write then
      top_vec.valid := true;
      top_vec.addr := write_addr;
      top_vec.tag := vec_count - 1;
      if write_addr = ADDRESSES - 1 then
        loading := false;
        undefine write_addr;
        complete := true;
      else
        write_addr := write_addr + 1;
      end;
    else
      clear_write(top_vec);
    end;
    seen := seen_now & !drop;
    if raise then
      top_ready := true;
      complete := false;
      seen := false;
    elsif drop then
      top_ready := false;
    end;
  end;
endruleset;

liveness "every sent window drains"
  quiescent();
