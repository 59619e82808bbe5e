-- ------------------------------------------------------------------
-- store_pipeline.m   Store pipeline, undo log, checkpoint and retry
-- ------------------------------------------------------------------

-- ------------------------------------------------------------------
-- Constants and types
-- ------------------------------------------------------------------

const
  SB_DEPTH    : 2;
  STORE_SHARE : 3;
  REGISTERS   : 2;
  TRACE       : 4;
  REPLAY      : 4;

  -- Rules for an XI that meets a store read
  DRAIN_FIRST  : 0;
  PIN_AT_GRANT : 1;
  PIN_AT_LOG   : 2;

  -- DRAIN_FIRST is rule M9 of the block. PIN_AT_GRANT pins the line at
  -- the grant and refuses grants only through AC and CMP. PIN_AT_LOG is
  -- the first plan, which finds counterexample M9.
  XI_STORE_RULE : DRAIN_FIRST;

type
  Request   : enum { IDLE, LOAD_B, STORE_DW0, STORE_QW, CHECKPOINT };
  Line      : enum { EMPTY, LINE_A, LINE_B };
  Event     : enum { QUIET, RETRY_REQUEST, XI_INV_ARRIVES, XI_RO_ARRIVES, FILL_ARRIVES,
                     HOLD_EXPIRES };
  XiState   : enum { XI_NONE, XI_QUEUED, XI_WAIT, XI_AC, XI_CMP, XI_HELD };
  XiCommand : enum { XI_INV, XI_RO };
  Phase     : enum { WAITING, MERGE, LOG_HIGH, WRITE };
  RetryStep : enum { FINISH, MEMORY, REGISTER, STREAM, DONE };

  Bit         : 0..1;
  Doubleword  : 0..1;
  Register    : 0..REGISTERS-1;
  UpdateInput : 0..REGISTERS;
  SbIndex     : 0..SB_DEPTH-1;
  SbPick      : 0..SB_DEPTH;
  StoreIndex  : 0..STORE_SHARE-1;
  StoreCount  : 0..STORE_SHARE;
  RegIndex    : 0..REGISTERS-1;
  RegCount    : 0..REGISTERS;
  TraceIndex  : 0..TRACE-1;
  TraceCount  : 0..TRACE;
  ReplayIndex : 0..REPLAY-1;
  ReplayCount : 0..REPLAY;

  -- young: a store taken after a checkpoint that is not yet established
  Slot : record
    op    : Request;
    young : boolean;
  end;

  Entry : record
    valid : boolean;
    quad  : boolean;
    ex    : boolean;
    young : boolean;
    phase : Phase;
    read  : array [Doubleword] of Bit;
    index : StoreIndex;
  end;

  MemoryEntry : record
    dw    : Doubleword;
    old   : Bit;
    young : boolean;
  end;

  RegisterEntry : record
    reg   : Register;
    old   : Bit;
    young : boolean;
  end;

  UpdateSlot : record
    valid : boolean;
    reg   : Register;
    value : Bit;
    young : boolean;
  end;

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  -- Core
  trace        : array [TraceIndex] of Request;
  trace_len    : TraceCount;
  issued       : TraceCount;
  forward      : boolean;
  ckpt_out     : boolean;
  arch         : array [Register] of Bit;

  -- Request pipeline
  rq           : Slot;
  ac           : Slot;
  cmp          : Slot;
  replay       : array [ReplayIndex] of Slot;
  replay_len   : ReplayCount;

  -- Store buffer, entry 0 at the head
  sb           : array [SbIndex] of Entry;

  -- One way, line A or line B, and the L2 copy of line A
  way          : Line;
  exclusive    : boolean;
  changed      : boolean;
  pinned       : boolean;
  data         : array [Doubleword] of Bit;
  l2           : array [Doubleword] of Bit;
  miss         : Line;
  xi           : XiState;
  xi_cmd       : XiCommand;

  -- Undo log and backup registers
  store_log    : array [StoreIndex] of MemoryEntry;
  store_count  : StoreCount;
  reg_log      : array [RegIndex] of RegisterEntry;
  reg_count    : RegCount;
  brf          : array [Register] of Bit;
  written      : array [Register] of boolean;
  logged       : array [Register] of boolean;
  upd          : UpdateSlot;
  ckpt_pending : boolean;
  ckpt_valid   : boolean;
  ckpt_done    : boolean;

  -- Retry sequencer
  busy         : boolean;
  step         : RetryStep;
  reading      : boolean;
  stream       : Register;
  rty_fwd      : boolean;
  fatal        : boolean;

  -- Ghost copies
  ghost_mem    : array [Doubleword] of Bit;
  ckpt_arch    : array [Register] of Bit;

-- ------------------------------------------------------------------
-- Functions and procedures
-- ------------------------------------------------------------------

function is_store(op : Request) : boolean;
begin
  return op = STORE_DW0 | op = STORE_QW;
end;

function entries_of(quad : boolean) : StoreCount;
begin
  if quad then
    return 2;
  endif;
  return 1;
end;

-- Store data is the complement of the old doubleword, so that every
-- store changes memory and a lost or repeated one shows.
function merged(e : Entry; dw : Doubleword) : Bit;
begin
  if dw = 0 | e.quad then
    return 1 - e.read[dw];
  endif;
  return e.read[dw];
end;

function memory_value(dw : Doubleword) : Bit;
begin
  if way = LINE_A then
    return data[dw];
  endif;
  return l2[dw];
end;

function stores_in_flight() : 0..SB_DEPTH+REPLAY+3;
var
  n : 0..SB_DEPTH+REPLAY+3;
begin
  n := 0;
  if is_store(rq.op) then n := n + 1; endif;
  if is_store(ac.op) then n := n + 1; endif;
  if is_store(cmp.op) then n := n + 1; endif;
  for i : ReplayIndex do
    if i < replay_len then
      if is_store(replay[i].op) then n := n + 1; endif;
    endif;
  end;
  for i : SbIndex do
    if sb[i].valid then n := n + 1; endif;
  end;
  return n;
end;

function older_store_left() : boolean;
begin
  if is_store(rq.op) & !rq.young then return true; endif;
  if is_store(ac.op) & !ac.young then return true; endif;
  if is_store(cmp.op) & !cmp.young then return true; endif;
  for i : ReplayIndex do
    if i < replay_len then
      if is_store(replay[i].op) & !replay[i].young then return true; endif;
    endif;
  end;
  for i : SbIndex do
    if sb[i].valid then
      if !sb[i].young then return true; endif;
    endif;
  end;
  return false;
end;

function draining() : boolean;
begin
  return exists i : SbIndex do sb[i].valid & sb[i].phase != WAITING end;
end;

function req_ready() : boolean;
begin
  return !busy & replay_len = 0 & stores_in_flight() < SB_DEPTH;
end;

function upd_ready() : boolean;
begin
  return !busy & !ckpt_pending & !upd.valid;
end;

procedure clear_slot(var s : Slot);
begin
  s.op := IDLE;
  undefine s.young;
end;

procedure clear_entry(var e : Entry);
begin
  e.valid := false;
  undefine e.quad;
  undefine e.ex;
  undefine e.young;
  undefine e.phase;
  undefine e.read;
  undefine e.index;
end;

procedure clear_update();
begin
  upd.valid := false;
  undefine upd.reg;
  undefine upd.value;
  undefine upd.young;
end;

procedure clear_log();
begin
  undefine store_log;
  store_count := 0;
  undefine reg_log;
  reg_count := 0;
  for r : Register do
    logged[r] := false;
  end;
  pinned := false;
end;

procedure clear_pipeline();
begin
  clear_slot(rq);
  clear_slot(ac);
  clear_slot(cmp);
  undefine replay;
  replay_len := 0;
end;

procedure push_replay(s : Slot);
begin
  if s.op != IDLE then
    assert replay_len < REPLAY "replay queue overflow";
    replay[replay_len] := s;
    replay_len := replay_len + 1;
  endif;
end;

-- rst_n empties the cache and drops its changed data, so the L2 copy
-- becomes the reference value.
procedure reset_block();
begin
  undefine trace;
  trace_len := 0;
  issued := 0;
  forward := false;
  ckpt_out := false;
  for r : Register do
    arch[r] := 0;
    brf[r] := 0;
    written[r] := false;
  end;
  clear_pipeline();
  for i : SbIndex do
    clear_entry(sb[i]);
  end;
  way := EMPTY;
  undefine exclusive;
  changed := false;
  undefine data;
  miss := EMPTY;
  xi := XI_NONE;
  undefine xi_cmd;
  clear_log();
  clear_update();
  ckpt_pending := false;
  ckpt_valid := false;
  ckpt_done := false;
  busy := false;
  undefine step;
  undefine reading;
  undefine stream;
  undefine rty_fwd;
  fatal := false;
  for d : Doubleword do
    l2[d] := 0;
    ghost_mem[d] := 0;
  end;
  undefine ckpt_arch;
end;

-- ------------------------------------------------------------------
-- Core
-- ------------------------------------------------------------------

function requests_in_trace() : TraceCount;
var
  n : TraceCount;
begin
  n := 0;
  for i : TraceIndex do
    if i < trace_len then
      if trace[i] != CHECKPOINT then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- The trace holds every request since the last established
-- checkpoint. After a retry the core presents it again in order and
-- without gaps. New requests are free, at most two between
-- checkpoints, which bounds the state space.
function may_present(op : Request) : boolean;
var
  next : Request;
begin
  if !req_ready() then
    return op = IDLE;
  endif;

  -- Execution again after a retry
  if issued < trace_len then
    next := trace[issued];
    if ckpt_out & (next = CHECKPOINT | forward) then
      return op = IDLE;
    endif;
    return op = next;
  endif;

  -- First checkpoint after every register is written
  if !ckpt_valid then
    return op = IDLE | (op = CHECKPOINT & !ckpt_out & written[0] & written[1]);
  endif;

  switch op
  case IDLE:
    return true;
  case CHECKPOINT:
    return !ckpt_out & trace_len < TRACE;
  else
    return trace_len < TRACE & requests_in_trace() < 2;
  endswitch;
end;

procedure core_accepts(op : Request);
begin
  if op = CHECKPOINT then
    ckpt_out := true;
  endif;
  if issued < trace_len then
    issued := issued + 1;

    -- Forward mode: a checkpoint behind every request
    if forward & op != CHECKPOINT then
      if issued = trace_len then
        assert trace_len < TRACE "trace overflow";
        trace[trace_len] := CHECKPOINT;
        trace_len := trace_len + 1;
      elsif trace[issued] != CHECKPOINT then
        assert trace_len < TRACE "trace overflow";
        for i := TRACE - 1 to 1 by -1 do
          if i > issued & i <= trace_len then
            trace[i] := trace[i - 1];
          endif;
        end;
        trace[issued] := CHECKPOINT;
        trace_len := trace_len + 1;
      endif;
    endif;
  else
    trace[trace_len] := op;
    trace_len := trace_len + 1;
    issued := issued + 1;
  endif;
  if forward & issued = trace_len then
    forward := false;
  endif;
end;

procedure core_checkpoint_done();
var
  cut : TraceCount;
begin
  cut := 0;
  while trace[cut] != CHECKPOINT do
    cut := cut + 1;
  end;
  cut := cut + 1;
  for i : TraceIndex do
    if i + cut < trace_len then
      trace[i] := trace[i + cut];
    else
      undefine trace[i];
    endif;
  end;
  trace_len := trace_len - cut;
  issued := issued - cut;
  ckpt_out := false;
end;

-- ------------------------------------------------------------------
-- Start state
-- ------------------------------------------------------------------

startstate "after rst_n"
begin
  reset_block();
end;

-- ------------------------------------------------------------------
-- One core_clk cycle
-- ------------------------------------------------------------------

-- An XI_INV of an absent line changes nothing, and the L2 sends XI_RO
-- only to an EX copy, so both come only while line A is present. No
-- fill of A arrives while an XI of A is open (rule M3).
ruleset op : Request; update : UpdateInput; event : Event do
  rule "cycle"
    (event != RETRY_REQUEST | !busy)
    & (event != XI_INV_ARRIVES | (xi = XI_NONE & way = LINE_A))
    & (event != XI_RO_ARRIVES | (xi = XI_NONE & way = LINE_A & exclusive))
    & (event != FILL_ARRIVES | miss = LINE_B | (miss = LINE_A & xi = XI_NONE))
    & (event != HOLD_EXPIRES | (xi = XI_HELD & pinned & !busy))
    & (update = 0 | upd_ready())
    & may_present(op)
  ==>
  var
    fill_now   : boolean;
    bank_busy  : boolean;
    writer     : SbPick;
    candidate  : SbPick;
    free       : SbPick;
    log_busy   : boolean;
    issue      : boolean;
    head_fetch : boolean;
    rollback   : boolean;
    retry      : boolean;
    cmp_miss   : boolean;
    cmp_fetch  : Line;
    cmp_ex     : boolean;
    establish  : boolean;
    xi_answer  : boolean;
    xi_hold    : boolean;
    xi_release : boolean;
    xi_block   : boolean;
    pipe_idle  : boolean;
    needs_log  : boolean;
    upd_go     : boolean;
    accepted   : Slot;
    old_arch   : array [Register] of Bit;
    landed     : boolean;
    head       : Entry;
  begin

    -- ================================================================
    -- Decisions, all from registered state
    -- ================================================================

    ckpt_done := false;
    rollback := false;
    fill_now := event = FILL_ARRIVES;

    -- A fill beat or a load in AC owns the bank
    bank_busy := fill_now | ac.op = LOAD_B;

    -- Store write at t+3, older store first
    writer := SB_DEPTH;
    for i := SB_DEPTH - 1 to 0 by -1 do
      if sb[i].valid then
        if sb[i].phase = WRITE then
          writer := i;
        endif;
      endif;
    end;
    if bank_busy then
      writer := SB_DEPTH;
    endif;

    -- Oldest store not yet issued
    candidate := SB_DEPTH;
    for i := SB_DEPTH - 1 to 0 by -1 do
      if sb[i].valid then
        if sb[i].phase = WAITING then
          candidate := i;
        endif;
      endif;
    end;

    log_busy := exists i : SbIndex do
                  sb[i].valid & (sb[i].phase = MERGE | (sb[i].phase = LOG_HIGH & sb[i].quad))
                end;

    -- XI decision in CMP
    pipe_idle := !draining();
    xi_answer := false;
    xi_hold := false;
    xi_release := (xi = XI_HELD & !pinned) | xi = XI_QUEUED;
    if XI_STORE_RULE = DRAIN_FIRST & busy then
      xi_release := false;
    endif;
    if xi = XI_CMP then
      if way = LINE_A & pinned then
        xi_hold := true;
      else
        xi_answer := true;
      endif;
    endif;

    -- Store-issue decision. No read is granted from the start of the
    -- XI wait to the answer at the end of CMP.
    switch XI_STORE_RULE
    case DRAIN_FIRST:
      xi_block := xi = XI_WAIT | xi = XI_AC | xi = XI_CMP;
    case PIN_AT_GRANT:
      xi_block := xi = XI_AC | xi = XI_CMP;
    else
      xi_block := false;
    endswitch;
    issue := false;
    head_fetch := false;
    if !busy & candidate < SB_DEPTH then
      if sb[candidate].ex then
        if !(sb[candidate].young & ckpt_pending)
           & !(exists i : SbIndex do sb[i].valid & sb[i].phase = MERGE end)
           & !bank_busy & writer = SB_DEPTH & !xi_block then
          if store_count + entries_of(sb[candidate].quad) <= STORE_SHARE then
            issue := true;
          else
            rollback := true;
          endif;
        endif;
      elsif miss = EMPTY then
        head_fetch := true;
      endif;
    endif;

    -- CMP: hit, miss, or miss with no victim
    cmp_miss := false;
    cmp_fetch := EMPTY;
    if !busy & cmp.op = LOAD_B & way != LINE_B then
      cmp_miss := true;
      if miss = EMPTY then
        if way = LINE_A & (pinned | exists i : SbIndex do sb[i].valid end) then
          rollback := true;
        else
          cmp_fetch := LINE_B;
        endif;
      endif;
    endif;
    if !busy & is_store(cmp.op) & way != LINE_A then
      cmp_miss := true;
      if miss = EMPTY then
        cmp_fetch := LINE_A;
      endif;
    endif;
    cmp_ex := way = LINE_A & exclusive;
    if cmp_fetch != EMPTY then
      head_fetch := false;
    endif;

    -- Register update. One taken in the cycle that accepted a
    -- checkpoint is younger than it and waits for rty_ckpt_done.
    upd_go := false;
    needs_log := false;
    if upd.valid & !busy & !(upd.young & ckpt_pending) then
      needs_log := written[upd.reg] & !logged[upd.reg];
      upd_go := !needs_log | !log_busy;
    endif;

    retry := rollback | event = HOLD_EXPIRES | event = RETRY_REQUEST;

    establish := ckpt_pending & !busy & !retry & !older_store_left()
                 & !(upd.valid & !upd.young);

    -- ================================================================
    -- Core side of core_req and core_upd
    -- ================================================================

    old_arch := arch;
    if is_store(op) | op = LOAD_B then
      accepted.op := op;
      if is_store(op) then
        accepted.young := ckpt_pending;
      else
        undefine accepted.young;
      endif;
    else
      clear_slot(accepted);
    endif;
    if op != IDLE then
      core_accepts(op);
    endif;
    if update != 0 then
      arch[update - 1] := 1 - arch[update - 1];
    endif;

    -- ================================================================
    -- Store drain, t+1 to t+3
    -- ================================================================

    for i : SbIndex do
      if sb[i].valid then
        switch sb[i].phase
        case MERGE:
          store_log[sb[i].index].dw := 0;
          store_log[sb[i].index].old := sb[i].read[0];
          store_log[sb[i].index].young := sb[i].young;
          if XI_STORE_RULE != PIN_AT_GRANT then
            pinned := true;
          endif;
          sb[i].phase := LOG_HIGH;
        case LOG_HIGH:
          if sb[i].quad then
            store_log[sb[i].index + 1].dw := 1;
            store_log[sb[i].index + 1].old := sb[i].read[1];
            store_log[sb[i].index + 1].young := sb[i].young;
          endif;
          sb[i].phase := WRITE;
        else
        endswitch;
      endif;
    end;

    -- Store lands
    landed := false;
    if writer < SB_DEPTH then
      head := sb[writer];
      assert writer = 0 "stores land out of order";
      assert way = LINE_A "store lands in a line that left the cache";
      assert exclusive "store lands in a line that is not EX";
      assert !(head.young & ckpt_pending) "younger store lands before the checkpoint";
      for d : Doubleword do
        assert head.read[d] = ghost_mem[d] "store merged a stale doubleword";
        if d = 0 | head.quad then
          assert head.index + d < store_count "store lands without its log entry";
          assert store_log[head.index + d].dw = d & store_log[head.index + d].old = head.read[d]
                 "log entry does not hold the old doubleword";
        endif;
      end;
      for d : Doubleword do
        data[d] := merged(head, d);
        ghost_mem[d] := merged(head, d);
      end;
      changed := true;
      landed := true;
    endif;

    -- Store issue at t. The store ahead, at t+2, has not written its
    -- quadword yet, so its merged value is taken by bypass.
    if issue & !retry then
      for d : Doubleword do
        sb[candidate].read[d] := data[d];
        for i : SbIndex do
          if i != candidate & sb[i].valid then
            if sb[i].phase = WRITE then
              sb[candidate].read[d] := merged(sb[i], d);
            endif;
          endif;
        end;
      end;
      sb[candidate].index := store_count;
      store_count := store_count + entries_of(sb[candidate].quad);
      sb[candidate].phase := MERGE;
      if XI_STORE_RULE = PIN_AT_GRANT then
        pinned := true;
      endif;
    endif;

    if landed then
      sb[0] := sb[1];
      clear_entry(sb[1]);
    endif;

    -- ================================================================
    -- XI answer, fill and miss
    -- ================================================================

    -- XI wait, lookup in AC and decision in CMP. A held XI starts
    -- again once the checkpoint clear or the replay has unpinned its
    -- line.
    if xi = XI_AC then
      xi := XI_CMP;
    elsif xi = XI_WAIT then
      if pipe_idle then
        xi := XI_AC;
      endif;
    elsif xi_release then
      if XI_STORE_RULE = DRAIN_FIRST then
        xi := XI_WAIT;
      else
        xi := XI_AC;
      endif;
    elsif xi_hold then
      xi := XI_HELD;
    elsif xi_answer then
      if way = LINE_A then
        if changed then
          l2 := data;
        endif;
        if xi_cmd = XI_INV then
          way := EMPTY;
          undefine exclusive;
          undefine data;
        else
          exclusive := false;
        endif;
        changed := false;
        for i : SbIndex do
          if sb[i].valid then
            sb[i].ex := false;
          endif;
        end;
      endif;
      xi := XI_NONE;
      undefine xi_cmd;
    endif;
    if event = XI_INV_ARRIVES | event = XI_RO_ARRIVES then
      if XI_STORE_RULE != DRAIN_FIRST then
        xi := XI_AC;
      elsif busy then
        xi := XI_QUEUED;
      else
        xi := XI_WAIT;
      endif;
      if event = XI_INV_ARRIVES then
        xi_cmd := XI_INV;
      else
        xi_cmd := XI_RO;
      endif;
    endif;

    -- Fill, written in one cycle
    if fill_now then
      assert way = EMPTY "fill into an occupied way";
      way := miss;
      if miss = LINE_A then
        exclusive := true;
        data := l2;
        changed := false;
        for i : SbIndex do
          if sb[i].valid then
            sb[i].ex := true;
          endif;
        end;
      endif;
      miss := EMPTY;
    endif;

    -- Miss: victim, castout and fetch
    if !retry & (cmp_fetch != EMPTY | head_fetch) then
      if way = LINE_A then
        assert !pinned "pinned line chosen as victim";
        if changed then
          l2 := data;
        endif;
        undefine data;
        changed := false;
      endif;
      way := EMPTY;
      undefine exclusive;
      if head_fetch then
        miss := LINE_A;
      else
        miss := cmp_fetch;
      endif;
    endif;

    -- ================================================================
    -- Request pipeline RQ, AC, CMP
    -- ================================================================

    if !retry then
      if cmp_miss then
        push_replay(cmp);
        push_replay(ac);
        push_replay(rq);
        push_replay(accepted);
        clear_slot(cmp);
        clear_slot(ac);
        clear_slot(rq);
      else
        if is_store(cmp.op) then
          free := SB_DEPTH;
          for i := SB_DEPTH - 1 to 0 by -1 do
            if !sb[i].valid then
              free := i;
            endif;
          end;
          assert free < SB_DEPTH "store buffer overflow";
          sb[free].valid := true;
          sb[free].quad := cmp.op = STORE_QW;
          sb[free].ex := cmp_ex & !xi_answer;
          sb[free].young := cmp.young;
          sb[free].phase := WAITING;
        endif;
        cmp := ac;
        ac := rq;
        if accepted.op != IDLE then
          rq := accepted;
        elsif replay_len > 0 & miss = EMPTY & !fill_now then
          rq := replay[0];
          for i : ReplayIndex do
            if i + 1 < replay_len then
              replay[i] := replay[i + 1];
            else
              undefine replay[i];
            endif;
          end;
          replay_len := replay_len - 1;
        else
          clear_slot(rq);
        endif;
      endif;
      if op = CHECKPOINT then
        ckpt_pending := true;
        ckpt_arch := old_arch;
      endif;
    endif;

    -- ================================================================
    -- Register update
    -- ================================================================

    if upd_go & !retry then
      if needs_log then
        assert reg_count < REGISTERS "register share overflow";
        reg_log[reg_count].reg := upd.reg;
        reg_log[reg_count].old := brf[upd.reg];
        reg_log[reg_count].young := upd.young;
        reg_count := reg_count + 1;
        logged[upd.reg] := true;
      endif;
      brf[upd.reg] := upd.value;
      written[upd.reg] := true;
      clear_update();
    endif;
    if update != 0 & !retry then
      upd.valid := true;
      upd.reg := update - 1;
      upd.value := arch[update - 1];
      upd.young := ckpt_pending | op = CHECKPOINT;
    endif;

    -- ================================================================
    -- Checkpoint established
    -- ================================================================

    if establish then
      assert !draining() "store issued across the checkpoint";
      for i : StoreIndex do
        if i < store_count then
          assert !store_log[i].young "checkpoint clear removes a younger store entry";
        endif;
      end;
      for i : RegIndex do
        if i < reg_count then
          assert !reg_log[i].young "checkpoint clear removes a younger update entry";
        endif;
      end;
      for r : Register do
        assert brf[r] = ckpt_arch[r] "backup registers differ from the checkpoint";
      end;

      clear_log();
      if is_store(rq.op) then rq.young := false; endif;
      if is_store(ac.op) then ac.young := false; endif;
      if is_store(cmp.op) then cmp.young := false; endif;
      for i : ReplayIndex do
        if i < replay_len then
          if is_store(replay[i].op) then replay[i].young := false; endif;
        endif;
      end;
      for i : SbIndex do
        if sb[i].valid then sb[i].young := false; endif;
      end;
      if upd.valid then upd.young := false; endif;
      ckpt_pending := false;
      ckpt_done := true;
      if written[0] & written[1] then
        ckpt_valid := true;
      endif;

      -- Values are kept relative to the last established checkpoint,
      -- so every checkpoint value is 0. This merges states that differ
      -- only in data and leaves every comparison unchanged.
      for d : Doubleword do
        if ghost_mem[d] = 1 then
          if way = LINE_A then
            data[d] := 1 - data[d];
          endif;
          l2[d] := 1 - l2[d];
          ghost_mem[d] := 0;
        endif;
      end;
      for r : Register do
        if ckpt_arch[r] = 1 then
          arch[r] := 1 - arch[r];
          brf[r] := 1 - brf[r];
          if upd.valid then
            if upd.reg = r then
              upd.value := 1 - upd.value;
            endif;
          endif;
        endif;
      end;
      undefine ckpt_arch;
      core_checkpoint_done();
    endif;

    -- ================================================================
    -- Retry sequencer
    -- ================================================================

    if busy then
      switch step
      case FINISH:
        -- An XI that has left its queue is answered or held first
        if !draining()
           & !(XI_STORE_RULE = DRAIN_FIRST & (xi = XI_WAIT | xi = XI_AC | xi = XI_CMP)) then
          if ckpt_valid then
            step := MEMORY;
            reading := true;
          else
            fatal := true;
            step := DONE;
          endif;
        endif;
      case MEMORY:
        assert store_count = 0 | !fill_now "fill during the log replay";
        if store_count = 0 then
          pinned := false;
          undefine reading;
          step := REGISTER;
        elsif reading then
          reading := false;
        else
          assert way = LINE_A "replay target left the cache";
          data[store_log[store_count - 1].dw] := store_log[store_count - 1].old;
          undefine store_log[store_count - 1];
          store_count := store_count - 1;
          reading := true;
        endif;
      case REGISTER:
        if reg_count = 0 then
          step := STREAM;
          stream := 0;
        else
          brf[reg_log[reg_count - 1].reg] := reg_log[reg_count - 1].old;
          undefine reg_log[reg_count - 1];
          reg_count := reg_count - 1;
        endif;
      case STREAM:
        if stream = REGISTERS - 1 then
          undefine stream;
          step := DONE;
        else
          stream := stream + 1;
        endif;
      case DONE:
        -- rty_fatal: the system answers with rst_n
        if fatal then
          reset_block();
        else
          for d : Doubleword do
            assert memory_value(d) = 0 "memory differs from the checkpoint after retry";
            ghost_mem[d] := 0;
          end;
          for r : Register do
            assert brf[r] = 0 "register differs from the checkpoint after retry";
            logged[r] := false;
          end;
          arch := brf;
          busy := false;
          undefine step;
          issued := 0;
          forward := rty_fwd & trace_len > 0;
          undefine rty_fwd;
          ckpt_out := false;
        endif;
      endswitch;
    endif;

    -- Retry start: in-flight RMWs finish, the rest is dropped
    if retry & !busy then
      busy := true;
      step := FINISH;
      rty_fwd := event != RETRY_REQUEST;
      clear_pipeline();
      for i : SbIndex do
        if sb[i].valid then
          if sb[i].phase = WAITING then
            clear_entry(sb[i]);
          endif;
        endif;
      end;
      if !sb[0].valid & sb[1].valid then
        sb[0] := sb[1];
        clear_entry(sb[1]);
      endif;
      clear_update();
      ckpt_pending := false;
      undefine ckpt_arch;
    endif;
  end;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

invariant "memory holds every landed store"
  !busy -> forall d : Doubleword do memory_value(d) = ghost_mem[d] end;

invariant "pinned line stays in the cache"
  pinned -> (way = LINE_A & exclusive);

invariant "granted store keeps its line EX"
  forall i : SbIndex do
    (sb[i].valid & sb[i].phase != WAITING) -> (way = LINE_A & exclusive)
  end;

liveness "a checkpoint can always be established"
  ckpt_done;

liveness "a held XI is answered"
  xi = XI_NONE;
