-- ------------------------------------------------------------------
-- l2_messages.m   L2 messages with two caches and one line
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Constants and types
-- ------------------------------------------------------------------

const
  VALUES : 3;

  -- false gives the earlier rule, which finds counterexample M10: an
  -- XI answered between a fill and the progress of its request.
  FILL_GUARD : true;

  -- A request needs one fetch, and a store a second one from the
  -- buffer head when an XI takes its line after it has entered.
  FETCH_LIMIT : 2;

type
  Cache     : scalarset(2);
  Value     : 0..VALUES-1;
  Fetches   : 0..FETCH_LIMIT+1;
  LineState : enum { I, RO, EX };
  TxCmd     : enum { FETCH_RO, FETCH_EX, CASTOUT, XI_DATA, XI_CLEAN, XI_MISS };
  RxCmd     : enum { FILL_RO, FILL_EX, XI_INV, XI_RO };

  -- Eight-beat messages are cut to two beats: beat 0 stands for
  -- quadwords 0 to 6 and beat 1 for quadword 7. One-beat messages
  -- start at beat 1.
  Beat : 0..1;

  TxSlot : record
    valid : boolean;
    cmd   : TxCmd;
    beat  : Beat;
    data  : Value;
  end;

  RxSlot : record
    valid : boolean;
    cmd   : RxCmd;
    beat  : Beat;
    data  : Value;
  end;

  CacheState : record
    state          : LineState;
    changed        : boolean;
    data           : Value;
    pinned         : boolean;
    old            : Value;
    buffered       : boolean;
    ex_mark        : boolean;
    waiting        : boolean;
    replay_store   : boolean;
    miss           : boolean;
    miss_ex        : boolean;
    miss_head      : boolean;
    xi             : boolean;
    xi_cmd         : RxCmd;

    -- Fill guard and fetch counts
    replay_guard   : boolean;
    head_guard     : boolean;
    replay_fetches : Fetches;
    head_fetches   : Fetches;
  end;

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  -- Caches and their channels
  cache    : array [Cache] of CacheState;
  reset    : array [Cache] of boolean;
  tx       : array [Cache] of TxSlot;
  rx       : array [Cache] of RxSlot;

  -- L2 directory for the line
  dir      : array [Cache] of LineState;
  memory   : Value;
  fetch    : array [Cache] of boolean;
  fetch_ex : array [Cache] of boolean;
  xi_open  : array [Cache] of boolean;
  xi_cmd   : array [Cache] of RxCmd;
  serving  : boolean;
  served   : Cache;
  evicting : boolean;

  -- Ghost copies
  latest   : Value;
  undo     : array [Cache] of Value;

  -- Environment
  resets_left : 0..1;

-- ------------------------------------------------------------------
-- Functions and procedures
-- ------------------------------------------------------------------

function next_value(v : Value) : Value;
begin
  return (v + 1) % VALUES;
end;

function more(n : Fetches) : Fetches;
begin
  if n = FETCH_LIMIT + 1 then
    return n;
  endif;
  return n + 1;
end;

function carries_data(c : Cache) : boolean;
begin
  return tx[c].valid & (tx[c].cmd = CASTOUT | tx[c].cmd = XI_DATA);
end;

procedure send(c : Cache; cmd : TxCmd; data : Value);
begin
  tx[c].valid := true;
  tx[c].cmd := cmd;
  if cmd = CASTOUT | cmd = XI_DATA then
    tx[c].beat := 0;
    tx[c].data := data;
  else
    tx[c].beat := 1;
    undefine tx[c].data;
  endif;
end;

procedure clear_tx(c : Cache);
begin
  tx[c].valid := false;
  undefine tx[c].cmd;
  undefine tx[c].beat;
  undefine tx[c].data;
end;

procedure deliver(c : Cache; cmd : RxCmd; data : Value);
begin
  rx[c].valid := true;
  rx[c].cmd := cmd;
  if cmd = FILL_RO | cmd = FILL_EX then
    rx[c].beat := 0;
    rx[c].data := data;
  else
    rx[c].beat := 1;
    undefine rx[c].data;
  endif;
end;

procedure clear_rx(c : Cache);
begin
  rx[c].valid := false;
  undefine rx[c].cmd;
  undefine rx[c].beat;
  undefine rx[c].data;
end;

procedure clear_cache(c : Cache);
begin
  cache[c].state := I;
  cache[c].changed := false;
  undefine cache[c].data;
  cache[c].pinned := false;
  undefine cache[c].old;
  cache[c].buffered := false;
  undefine cache[c].ex_mark;
  cache[c].waiting := false;
  undefine cache[c].replay_store;
  cache[c].miss := false;
  undefine cache[c].miss_ex;
  undefine cache[c].miss_head;
  cache[c].xi := false;
  undefine cache[c].xi_cmd;
  cache[c].replay_guard := false;
  cache[c].head_guard := false;
  undefine cache[c].replay_fetches;
  undefine cache[c].head_fetches;
  undefine undo[c];
end;

-- An XI is owed to a cache while the directory still shows a copy
-- that the request in service cannot share.
function owes_xi(d : Cache) : boolean;
begin
  if evicting then
    return dir[d] != I;
  endif;
  if !serving | d = served then
    return false;
  endif;
  if fetch_ex[served] then
    return dir[d] != I;
  endif;
  return dir[d] = EX;
end;

procedure close_xi(d : Cache);
begin
  xi_open[d] := false;
  undefine xi_cmd[d];
end;

-- ------------------------------------------------------------------
-- Start state
-- ------------------------------------------------------------------

startstate "reset done"
begin
  for c : Cache do
    clear_cache(c);
    reset[c] := false;
    clear_tx(c);
    clear_rx(c);
    dir[c] := I;
    fetch[c] := false;
    undefine fetch_ex[c];
    xi_open[c] := false;
    undefine xi_cmd[c];
  end;
  memory := 0;
  latest := 0;
  resets_left := 1;
  serving := false;
  undefine served;
  evicting := false;
end;

-- ------------------------------------------------------------------
-- Cache side
-- ------------------------------------------------------------------

ruleset c : Cache do

  -- Core requests
  rule "load miss"
    !reset[c] & !cache[c].waiting & cache[c].state = I & !cache[c].miss & !tx[c].valid
  ==>
  begin
    send(c, FETCH_RO, 0);
    cache[c].miss := true;
    cache[c].miss_ex := false;
    cache[c].miss_head := false;
    cache[c].waiting := true;
    cache[c].replay_store := false;
    cache[c].replay_fetches := 1;
  end;

  rule "store enters buffer"
    !reset[c] & !cache[c].waiting & !cache[c].buffered & cache[c].state != I
  ==>
  begin
    cache[c].buffered := true;
    cache[c].ex_mark := cache[c].state = EX;
    cache[c].head_fetches := 0;
  end;

  rule "store miss"
    !reset[c] & !cache[c].waiting & !cache[c].buffered & cache[c].state = I
    & !cache[c].miss & !tx[c].valid
  ==>
  begin
    send(c, FETCH_EX, 0);
    cache[c].miss := true;
    cache[c].miss_ex := true;
    cache[c].miss_head := false;
    cache[c].waiting := true;
    cache[c].replay_store := true;
    cache[c].replay_fetches := 1;
  end;

  -- Replay after the fill
  rule "replay hits"
    !reset[c] & cache[c].waiting & !cache[c].miss & cache[c].state != I
  ==>
  begin
    if cache[c].replay_store then
      cache[c].buffered := true;
      cache[c].ex_mark := cache[c].state = EX;
      cache[c].head_fetches := cache[c].replay_fetches;
    endif;
    cache[c].waiting := false;
    undefine cache[c].replay_store;
    undefine cache[c].replay_fetches;
    cache[c].replay_guard := false;
  end;

  rule "replay misses again"
    !reset[c] & cache[c].waiting & !cache[c].miss & cache[c].state = I & !tx[c].valid
  ==>
  begin
    if cache[c].replay_store then
      send(c, FETCH_EX, 0);
    else
      send(c, FETCH_RO, 0);
    endif;
    cache[c].miss := true;
    cache[c].miss_ex := cache[c].replay_store;
    cache[c].miss_head := false;
    cache[c].replay_fetches := more(cache[c].replay_fetches);
  end;

  -- Store buffer head
  rule "store lands"
    !reset[c] & cache[c].buffered & cache[c].ex_mark
  ==>
  begin
    assert cache[c].state = EX "store lands in a line that is not EX";
    if !cache[c].pinned then
      cache[c].pinned := true;
      cache[c].old := cache[c].data;
      undo[c] := latest;
    endif;
    cache[c].data := next_value(cache[c].data);
    latest := next_value(latest);
    cache[c].changed := true;
    cache[c].buffered := false;
    undefine cache[c].ex_mark;
    undefine cache[c].head_fetches;
    cache[c].head_guard := false;
  end;

  rule "head sends FETCH_EX"
    !reset[c] & cache[c].buffered & !cache[c].ex_mark & !cache[c].miss & !tx[c].valid
  ==>
  begin
    send(c, FETCH_EX, 0);
    cache[c].miss := true;
    cache[c].miss_ex := true;
    cache[c].miss_head := true;
    cache[c].head_fetches := more(cache[c].head_fetches);
  end;

  -- Victim for a miss to another line of the set
  rule "line replaced"
    !reset[c] & !cache[c].waiting & cache[c].state != I & !cache[c].pinned
    & !cache[c].buffered & !cache[c].miss & (!cache[c].changed | !tx[c].valid)
  ==>
  begin
    if cache[c].changed then
      send(c, CASTOUT, cache[c].data);
    endif;
    cache[c].state := I;
    cache[c].changed := false;
    undefine cache[c].data;
  end;

  -- Recovery. A store still in the buffer is younger than the
  -- checkpoint, so the checkpoint does not wait for it.
  rule "checkpoint"
    !reset[c] & cache[c].pinned
  ==>
  begin
    cache[c].pinned := false;
    undefine cache[c].old;
    undefine undo[c];
  end;

  -- The fill of an outstanding miss still completes, so miss stays.
  rule "rollback"
    !reset[c] & (cache[c].pinned | cache[c].buffered | cache[c].waiting)
  ==>
  begin
    if cache[c].pinned then
      assert cache[c].state = EX "pinned line left the cache";
      cache[c].data := cache[c].old;
      latest := undo[c];
      cache[c].pinned := false;
      undefine cache[c].old;
      undefine undo[c];
    endif;
    cache[c].buffered := false;
    undefine cache[c].ex_mark;
    undefine cache[c].head_fetches;
    cache[c].waiting := false;
    undefine cache[c].replay_store;
    undefine cache[c].replay_fetches;
    cache[c].replay_guard := false;
    cache[c].head_guard := false;
  end;

  -- Cross-interrogate answer, held while the line is pinned or a
  -- fill still waits for its request to make progress
  rule "XI answered"
    !reset[c] & cache[c].xi & !cache[c].pinned & !tx[c].valid
    & !cache[c].replay_guard & !cache[c].head_guard
  ==>
  begin
    if cache[c].state = I then
      send(c, XI_MISS, 0);
    elsif cache[c].changed then
      send(c, XI_DATA, cache[c].data);
    else
      send(c, XI_CLEAN, 0);
    endif;
    if cache[c].state != I then
      if cache[c].xi_cmd = XI_INV then
        cache[c].state := I;
        undefine cache[c].data;
      else
        cache[c].state := RO;
      endif;
      cache[c].changed := false;
    endif;
    if cache[c].buffered then
      cache[c].ex_mark := false;
    endif;
    cache[c].xi := false;
    undefine cache[c].xi_cmd;
  end;

  -- l2_rx beats
  rule "l2_rx beat taken"
    !reset[c] & rx[c].valid
  ==>
  begin
    switch rx[c].cmd
    case XI_INV, XI_RO:
      assert !cache[c].xi "second XI while one is open";
      cache[c].xi := true;
      cache[c].xi_cmd := rx[c].cmd;
      clear_rx(c);
    case FILL_RO, FILL_EX:
      assert cache[c].miss "fill without a miss";
      assert !cache[c].miss_ex | rx[c].cmd = FILL_EX "FILL_RO for FETCH_EX";
      if rx[c].beat = 0 then
        rx[c].beat := 1;
      else
        assert !cache[c].changed "fill overwrites a changed line";
        if rx[c].cmd = FILL_EX then
          cache[c].state := EX;
        else
          cache[c].state := RO;
        endif;
        cache[c].data := rx[c].data;
        cache[c].changed := false;
        if cache[c].buffered then
          cache[c].ex_mark := rx[c].cmd = FILL_EX;
        endif;
        if FILL_GUARD then
          cache[c].head_guard := cache[c].miss_head & cache[c].buffered;
          cache[c].replay_guard := !cache[c].miss_head & cache[c].waiting;
        endif;
        cache[c].miss := false;
        undefine cache[c].miss_ex;
        undefine cache[c].miss_head;
        clear_rx(c);
      endif;
    endswitch;
  end;

  -- Core reset discards changed lines, so the L2 copy becomes the
  -- latest value when this cache held the only changed one. One reset
  -- per run, because a reset always ends a miss and would hide a
  -- miss that never completes from the liveness check.
  rule "core reset"
    !reset[c] & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    if (cache[c].state = EX & cache[c].changed) | carries_data(c) then
      latest := memory;
    endif;
    clear_cache(c);
    clear_tx(c);
    reset[c] := true;
  end;

  rule "core reset ends"
    reset[c] & !xi_open[c] & !fetch[c] & !rx[c].valid
  ==>
  begin
    reset[c] := false;
  end;

end;

-- ------------------------------------------------------------------
-- L2 side
-- ------------------------------------------------------------------

ruleset c : Cache do

  -- l2_tx beats
  rule "l2_tx beat taken"
    tx[c].valid
  ==>
  begin
    if tx[c].beat = 0 then
      tx[c].beat := 1;
    else
      switch tx[c].cmd
      case FETCH_RO, FETCH_EX:
        assert !fetch[c] "second fetch while one is outstanding";
        fetch[c] := true;
        fetch_ex[c] := tx[c].cmd = FETCH_EX;
      case CASTOUT:
        assert dir[c] = EX "castout from a cache without EX";
        memory := tx[c].data;
        dir[c] := I;
      case XI_DATA:
        assert xi_open[c] "XI_DATA without an open XI";
        assert dir[c] = EX "XI_DATA from a cache without EX";
        memory := tx[c].data;
        if xi_cmd[c] = XI_INV then
          dir[c] := I;
        else
          dir[c] := RO;
        endif;
        close_xi(c);
      case XI_CLEAN:
        assert xi_open[c] "XI_CLEAN without an open XI";
        if xi_cmd[c] = XI_INV then
          dir[c] := I;
        else
          dir[c] := RO;
        endif;
        close_xi(c);
      case XI_MISS:
        assert xi_open[c] "XI_MISS without an open XI";
        dir[c] := I;
        close_xi(c);
      endswitch;
      clear_tx(c);
    endif;
  end;

  -- Request service, one at a time for the line. A new request waits
  -- for every XI of the line to be answered, including one left open
  -- by a request that l2_tx_reset cancelled.
  rule "L2 takes up a fetch"
    !serving & !evicting & fetch[c] & (forall d : Cache do !xi_open[d] end)
  ==>
  begin
    serving := true;
    served := c;
  end;

  ruleset kind : RxCmd do
    rule "L2 sends XI"
      owes_xi(c) & !xi_open[c] & !rx[c].valid & !reset[c]
      & (kind = XI_INV | (kind = XI_RO & serving & !evicting & !fetch_ex[served]))
    ==>
    begin
      xi_open[c] := true;
      xi_cmd[c] := kind;
      deliver(c, kind, 0);
    end;
  end;

  ruleset kind : RxCmd do
    rule "L2 sends fill"
      serving & served = c & !rx[c].valid & !reset[c]
      & (forall d : Cache do !owes_xi(d) & (d = c | !xi_open[d]) end)
      & ((kind = FILL_EX & (fetch_ex[c] | forall d : Cache do d = c | dir[d] = I end))
         | (kind = FILL_RO & !fetch_ex[c]))
    ==>
    begin
      deliver(c, kind, memory);
      if kind = FILL_EX then
        dir[c] := EX;
      else
        dir[c] := RO;
      endif;
      fetch[c] := false;
      undefine fetch_ex[c];
      serving := false;
      undefine served;
    end;
  end;

  -- Inclusive L2 replacing the line
  rule "L2 replaces the line"
    !serving & !evicting & dir[c] != I
  ==>
  begin
    evicting := true;
  end;

  -- l2_tx_reset
  rule "l2_tx_reset closes the XI"
    reset[c] & xi_open[c]
  ==>
  begin
    dir[c] := I;
    close_xi(c);
  end;

  rule "l2_tx_reset cancels the fetch"
    reset[c] & fetch[c]
  ==>
  begin
    fetch[c] := false;
    undefine fetch_ex[c];
    if serving then
      if served = c then
        serving := false;
        undefine served;
      endif;
    endif;
  end;

  rule "l2_tx_reset withdraws the l2_rx beat"
    reset[c] & rx[c].valid
  ==>
  begin
    clear_rx(c);
  end;

end;

rule "L2 replacement done"
  evicting & (forall d : Cache do dir[d] = I & !xi_open[d] end)
==>
begin
  evicting := false;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

invariant "single writer"
  forall c : Cache do forall d : Cache do
    (c != d & cache[c].state = EX) -> cache[d].state = I
  end end;

invariant "every copy holds the latest value"
  forall c : Cache do
    cache[c].state != I -> cache[c].data = latest
  end;

invariant "L2 copy is the latest without a changed line"
  (forall c : Cache do
     !(cache[c].state = EX & cache[c].changed) & !carries_data(c)
   end) -> memory = latest;

invariant "directory covers every copy"
  forall c : Cache do
    (cache[c].state != I -> dir[c] != I) & (cache[c].state = EX -> dir[c] = EX)
  end;

invariant "pinned line is EX"
  forall c : Cache do
    cache[c].pinned -> cache[c].state = EX
  end;

invariant "no request needs more fetches than the limit"
  forall c : Cache do
    (cache[c].waiting -> cache[c].replay_fetches <= FETCH_LIMIT)
    & (cache[c].buffered -> cache[c].head_fetches <= FETCH_LIMIT)
  end;

liveness "misses and XIs complete"
  forall c : Cache do
    !cache[c].miss & !cache[c].xi & !xi_open[c]
  end;

liveness "stores land"
  forall c : Cache do
    !cache[c].buffered & !(cache[c].waiting & cache[c].replay_store)
  end;
