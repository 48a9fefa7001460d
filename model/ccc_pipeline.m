-- ===========================================================================
-- ccc_pipeline.m : issue pipeline and in-flight table of ccc
-- ===========================================================================

-- Sizes
const
  CONNS     : 3;
  WAYS      : 2;
  STAG_WAYS : 2;
  ENTRIES   : 3;
  STALE     : 1;

-- 0 is the design. 1 to 4 each drop one rule so that the model can be
-- seen to fail: 1 victim free of use, 2 STag data written at E3,
-- 3 same-connection bypass, 4 read waits from the victim's tag read.
  BROKEN    : 0;

type
  Conn      : scalarset(CONNS);
  Entry     : scalarset(ENTRIES);
  Way       : 0..WAYS-1;
  StagWay   : 0..STAG_WAYS-1;
  Lag       : 0..STALE;
  Position  : 0..ENTRIES-1;
  Version   : 0..1;
  Stage     : 1..7;

  OpKind    : enum { Lookup, Fill, Flush, Inval };
  EntryKind : enum { Segment, FlushCmd };
  EntryState: enum { Waiting, InPipe, Parked, Ready };
  ReadState : enum { NoRead, Need, Sent, Back };
  Offer     : enum { NoDesc, Untagged, Tagged, FlushDesc };

  Tag : record
    valid : boolean;
    dirty : boolean;
    conn  : Conn;
  end;

  -- a context word as stored, with the connection it belongs to
  Word : record
    owner : Conn;
    lag   : Lag;
  end;

  StagWord : record
    written : boolean;
    version : Version;
  end;

  Op : record
    valid      : boolean;
    kind       : EntryKind;
    state      : EntryState;
    conn       : Conn;
    tagged     : boolean;
    older      : Position;
    done       : boolean;
    applied    : boolean;
    has_pred   : boolean;
    pred       : Entry;
    stag_wait  : boolean;
    ctx_read   : ReadState;
    ctx_lag    : Lag;
    stag_read  : ReadState;
    stag_stale : boolean;
    stag_ver   : Version;
  end;

  Slot : record
    valid        : boolean;
    kind         : OpKind;
    entry        : Entry;
    conn         : Conn;
    tagged       : boolean;
    after_inval  : boolean;
    has_way      : boolean;
    way          : Way;
    installs     : boolean;
    parked       : boolean;
    word         : Word;
    reserved     : boolean;
    victim_dirty : boolean;
    victim       : Word;
    stag_install : boolean;
    stag_way     : StagWay;
    stag         : StagWord;
  end;

  Pipe : array [Stage] of Slot;

  WriteBack : record
    valid : boolean;
    conn  : Conn;
    way   : Way;
    lag   : Lag;
  end;

  Eviction : record
    busy   : boolean;
    known  : boolean;
    loaded : boolean;
    conn   : Conn;
    lag    : Lag;
  end;

var
  tags        : array [Way] of Tag;
  data        : array [Way] of Word;
  stag_tags   : array [StagWay] of boolean;
  stag_data   : array [StagWay] of StagWord;
  table       : array [Entry] of Op;
  pipe        : Pipe;
  wb          : WriteBack;
  eviction    : Eviction;
  desc_valid  : boolean;
  desc_entry  : Entry;
  issue_edge  : boolean;
  inval_req   : boolean;
  inval_done  : boolean;
  memory      : array [Conn] of Lag;
  stag_memory : Version;

-- ===========================================================================
-- Queries
-- ===========================================================================

function holds(c : Conn) : boolean;
begin
  return exists w : Way do tags[w].valid & tags[w].conn = c endexists;
end;

function stag_present() : boolean;
begin
  return exists s : StagWay do stag_tags[s] endexists;
end;

function stag_fill_pending() : boolean;
begin
  return exists e : Entry do
    table[e].valid & table[e].stag_read != NoRead & !table[e].stag_stale
  endexists;
end;

function has_successor(e : Entry) : boolean;
begin
  return exists x : Entry do
    table[x].valid & table[x].has_pred & table[x].pred = e
  endexists;
end;

function pred_in_pipe(e : Entry) : boolean;
begin
  return !table[e].has_pred | table[table[e].pred].state = InPipe;
end;

function carries_context(e : Entry) : boolean;
begin
  return table[e].ctx_read = Back;
end;

-- Ways used by the operations that will be at E3, E5 and E7 after this
-- issue edge.
function in_use(w : Way) : boolean;
begin
  if BROKEN = 1 then
    return false;
  endif;
  return exists s : Stage do
    (s = 2 | s = 4 | s = 6) & pipe[s].valid & pipe[s].has_way &
    pipe[s].way = w & pipe[s].kind != Flush
  endexists;
end;

function victim_ok(v : Way) : boolean;
begin
  if in_use(v) then
    return false;
  endif;
  if !tags[v].valid then
    return true;
  endif;
  return !exists w : Way do !tags[w].valid & !in_use(w) endexists;
end;

function has_victim() : boolean;
begin
  return exists w : Way do victim_ok(w) endexists;
end;

function candidate(e : Entry) : boolean;
begin
  if !table[e].valid then
    return false;
  endif;
  switch table[e].state
  case Ready:
    return !eviction.busy & (carries_context(e) -> has_victim());
  case Waiting:
    return pred_in_pipe(e) &
      (table[e].kind = FlushCmd -> !eviction.busy) &
      (table[e].stag_wait -> (stag_present() | !stag_fill_pending()));
  else
    return false;
  endswitch;
end;

function raw_clear(c : Conn) : boolean;
begin
  if BROKEN = 4 then
    return !(eviction.busy & eviction.loaded & eviction.conn = c);
  endif;
  return !(eviction.busy & eviction.known & eviction.conn = c);
end;

function quiescent() : boolean;
begin
  return !desc_valid & !eviction.busy &
    (forall e : Entry do !table[e].valid endforall) &
    (forall s : Stage do !pipe[s].valid endforall);
end;

-- ===========================================================================
-- Helpers
-- ===========================================================================

procedure clear_slot(var s : Slot);
begin
  undefine s;
  s.valid := false;
end;

procedure free_entry(e : Entry);
begin
  for x : Entry do
    if table[x].valid & table[x].has_pred & table[x].pred = e then
      table[x].has_pred := false;
      undefine table[x].pred;
    endif;
  endfor;
  undefine table[e];
  table[e].valid := false;
end;

procedure older_one(var x : Lag);
begin
  if x < STALE then
    x := x + 1;
  endif;
end;

-- An update makes every other copy of the context one update older.
procedure age(c : Conn; self : Stage);
begin
  older_one(memory[c]);
  for w : Way do
    if !isundefined(data[w].owner) then
      if data[w].owner = c then
        older_one(data[w].lag);
      endif;
    endif;
  endfor;
  if wb.valid & wb.conn = c then
    older_one(wb.lag);
  endif;
  if eviction.busy & eviction.loaded & eviction.conn = c then
    older_one(eviction.lag);
  endif;
  for s : Stage do
    if s != self & pipe[s].valid & pipe[s].kind != Inval then
      if !isundefined(pipe[s].word.owner) then
        if pipe[s].word.owner = c then
          older_one(pipe[s].word.lag);
        endif;
      endif;
      if pipe[s].kind = Fill & pipe[s].victim_dirty then
        if pipe[s].victim.owner = c then
          older_one(pipe[s].victim.lag);
        endif;
      endif;
    endif;
  endfor;
  for e : Entry do
    if table[e].valid & table[e].conn = c & table[e].ctx_read = Back then
      older_one(table[e].ctx_lag);
    endif;
  endfor;
end;

-- A segment that misses parks and asks for what it lacks.
procedure park(e : Entry; ctx_miss : boolean);
begin
  table[e].state := Parked;
  table[e].stag_wait := false;
  if ctx_miss then
    table[e].ctx_read := Need;
  endif;
  if table[e].tagged & !stag_present() then
    if !stag_fill_pending() then
      table[e].stag_read := Need;
      table[e].stag_stale := false;
    elsif !ctx_miss then
      table[e].state := Waiting;
      table[e].stag_wait := true;
    endif;
  endif;
end;

procedure send_reads();
begin
  for e : Entry do
    if table[e].valid then
      if table[e].ctx_read = Need & raw_clear(table[e].conn) then
        table[e].ctx_read := Sent;
      endif;
      if table[e].stag_read = Need then
        table[e].stag_read := Sent;
      endif;
    endif;
  endfor;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate
begin
  for w : Way do
    undefine tags[w];
    tags[w].valid := false;
    tags[w].dirty := false;
    undefine data[w];
  endfor;
  for s : StagWay do
    stag_tags[s] := false;
    undefine stag_data[s];
    stag_data[s].written := false;
  endfor;
  for e : Entry do
    undefine table[e];
    table[e].valid := false;
  endfor;
  for s : Stage do
    clear_slot(pipe[s]);
  endfor;
  undefine wb;
  wb.valid := false;
  undefine eviction;
  eviction.busy := false;
  eviction.known := false;
  eviction.loaded := false;
  desc_valid := false;
  undefine desc_entry;
  issue_edge := false;
  inval_req := false;
  inval_done := false;
  stag_memory := 0;
  for c : Conn do
    memory[c] := 0;
  endfor;
end;

-- ===========================================================================
-- Even edge: E0, E2, C1 at E4, write-back register at E6
-- ===========================================================================

procedure release_eviction();
begin
  undefine eviction;
  eviction.busy := false;
  eviction.known := false;
  eviction.loaded := false;
end;

procedure even_edge();
var old : Pipe; c : Conn; e : Entry; w : Way; hit : boolean;
    stag_hit : boolean; sw : StagWay;
begin
  old := pipe;

  -- C1: same-connection bypass from the C2 and write-back registers
  if old[3].valid & old[3].kind != Inval then
    c := old[3].conn;
    if BROKEN = 3 | old[3].parked then
    elsif old[5].valid & old[5].kind != Inval & old[5].conn = c &
          !isundefined(old[5].word.owner) then
      pipe[3].word := old[5].word;
    elsif wb.valid & wb.conn = c then
      pipe[3].word.owner := c;
      pipe[3].word.lag := wb.lag;
    endif;
    if old[3].tagged & !old[3].parked & old[3].kind != Flush then
      assert old[3].stag.written "STag data read before it was written";
      assert !old[3].after_inval | old[3].stag.version = 1
        "segment used a revoked STag";
    endif;
  endif;

  -- the write-back register serves the bypass until its operation leaves E7
  undefine wb;
  wb.valid := false;

  -- E6: write-back register
  if old[5].valid & old[5].kind != Inval & old[5].kind != Flush & old[5].has_way then
    assert old[5].word.owner = old[5].conn "write-back of another connection's context";
    wb.valid := true;
    wb.conn := old[5].conn;
    wb.way := old[5].way;
    wb.lag := old[5].word.lag;
  endif;

  -- E2: tag compare, tag write, data read
  if old[1].valid then
    if old[1].kind != Inval then
      c := old[1].conn;
    endif;
    switch old[1].kind
    case Inval:
      for s : StagWay do
        stag_tags[s] := false;
      endfor;

    case Flush:
      for v : Way do
        if tags[v].valid & tags[v].conn = c then
          pipe[1].has_way := true;
          pipe[1].way := v;
          pipe[1].victim_dirty := tags[v].dirty;
          pipe[1].word := data[v];
          if tags[v].dirty then
            eviction.known := true;
            eviction.conn := c;
          endif;
          undefine tags[v];
          tags[v].valid := false;
          tags[v].dirty := false;
        endif;
      endfor;

    else
      e := old[1].entry;

      -- context
      if old[1].installs then
        w := old[1].way;
        assert !holds(c) "fill of a context already cached";
        if tags[w].valid & tags[w].dirty then
          if isundefined(data[w].owner) then
            error "victim taken before its first write-back";
          endif;
          assert data[w].owner = tags[w].conn "victim word of another connection";
          pipe[1].victim_dirty := true;
          pipe[1].victim := data[w];
          eviction.known := true;
          eviction.conn := tags[w].conn;
        endif;
        tags[w].valid := true;
        tags[w].dirty := false;
        tags[w].conn := c;
        hit := true;
      else
        hit := false;
        for v : Way do
          if tags[v].valid & tags[v].conn = c then
            hit := true;
            pipe[1].has_way := true;
            pipe[1].way := v;
            pipe[1].word := data[v];
          endif;
        endfor;
      endif;

      -- STag
      stag_hit := false;
      if old[1].tagged then
        for s : StagWay do
          if stag_tags[s] then
            stag_hit := true;
            pipe[1].stag := stag_data[s];
          endif;
        endfor;
        if old[1].kind = Fill & table[e].stag_read = Back then
          if !table[e].stag_stale & !stag_hit then
            sw := 0;
            if stag_tags[0] then
              sw := 1;
            endif;
            stag_tags[sw] := true;
            stag_hit := true;
            pipe[1].stag_install := true;
            pipe[1].stag_way := sw;
            pipe[1].stag.written := true;
            pipe[1].stag.version := table[e].stag_ver;
          endif;
          table[e].stag_read := NoRead;
          undefine table[e].stag_ver;
          table[e].stag_stale := false;
        endif;
      endif;

      -- outcome
      if !hit | (old[1].tagged & !stag_hit) then
        -- A fill that has installed a tag keeps its slot through its data
        -- writes, or a later hit on that tag reads data never written.
        park(e, !hit);
        if old[1].installs | pipe[1].stag_install then
          pipe[1].parked := true;
        else
          if old[1].reserved then
            release_eviction();
          endif;
          clear_slot(pipe[1]);
        endif;
      else
        tags[pipe[1].way].dirty := true;
      endif;
    endswitch;
  endif;

  -- shift
  for s : Stage do
    if s = 1 | s = 3 | s = 5 then
      pipe[s + 1] := pipe[s];
    endif;
  endfor;
  clear_slot(pipe[1]);
  clear_slot(pipe[3]);
  clear_slot(pipe[5]);
  clear_slot(pipe[7]);
end;

-- E0: the descriptor register and its table entry
procedure admit(dc : Conn; offer : Offer; de : Entry);
begin
  table[de].valid := true;
  if offer = FlushDesc then
    table[de].kind := FlushCmd;
  else
    table[de].kind := Segment;
  endif;
  table[de].state := Waiting;
  table[de].conn := dc;
  table[de].tagged := (offer = Tagged);
  table[de].older := 0;
  table[de].done := false;
  table[de].applied := false;
  table[de].has_pred := false;
  table[de].stag_wait := false;
  table[de].ctx_read := NoRead;
  table[de].stag_read := NoRead;
  table[de].stag_stale := false;
  for x : Entry do
    if x != de & table[x].valid & table[x].conn = dc then
      if !table[x].done then
        table[de].older := table[de].older + 1;
      endif;
      if !has_successor(x) then
        table[de].has_pred := true;
        table[de].pred := x;
      endif;
    endif;
  endfor;
  desc_valid := true;
  desc_entry := de;
end;

-- desc_ready is high only ahead of a slot that no internal operation claims
function desc_ready() : boolean;
begin
  return !inval_req & !exists e : Entry do candidate(e) endexists;
end;

rule "even edge"
  !issue_edge
==>
begin
  even_edge();
  send_reads();
  issue_edge := true;
end;

ruleset dc : Conn; offer : Offer; de : Entry do
  rule "even edge with descriptor"
    !issue_edge & offer != NoDesc & !table[de].valid & desc_ready()
  ==>
  begin
    even_edge();
    admit(dc, offer, de);
    send_reads();
    issue_edge := true;
  end;
endruleset;

-- ===========================================================================
-- Odd edge: issue at E1, R at E3, C2 at E5, write-back at E7
-- ===========================================================================

procedure odd_edge(pick : Entry; v : Way);
var old : Pipe; c : Conn; e : Entry; issue : boolean; internal : boolean;
    desc_issue : boolean;
begin
  old := pipe;
  internal := !desc_valid & !inval_req & exists x : Entry do candidate(x) endexists;
  desc_issue := false;
  if desc_valid then
    e := desc_entry;
    desc_issue := pred_in_pipe(e) & (table[e].kind = FlushCmd -> !eviction.busy);
  endif;

  -- E7: write-back
  if old[6].valid & old[6].kind != Inval then
    c := old[6].conn;
    if old[6].has_way & old[6].kind != Flush then
      assert wb.valid & wb.conn = c "write-back register lost";
      assert !(tags[wb.way].valid & tags[wb.way].conn != c)
        "write-back landed on an evicted line";
      data[wb.way].owner := c;
      data[wb.way].lag := wb.lag;
    endif;
    if !old[6].parked then
      free_entry(old[6].entry);
    endif;
  endif;

  -- C2: result, context update, eviction entry load
  if old[4].valid & old[4].kind != Inval then
    c := old[4].conn;
    e := old[4].entry;
    if !old[4].parked then
      assert table[e].older = 0 "results of a connection out of order";
      for x : Entry do
        if x != e & table[x].valid & table[x].conn = c & !table[x].done then
          table[x].older := table[x].older - 1;
        endif;
      endfor;
      table[e].done := true;
    endif;
    if old[4].kind = Flush then
      if old[4].victim_dirty then
        if isundefined(old[4].word.owner) then
          error "flush read a context before its write-back";
        endif;
        assert old[4].word.owner = c & old[4].word.lag = 0
          "flush wrote back a stale context";
        eviction.loaded := true;
        eviction.lag := old[4].word.lag;
      endif;
    elsif !old[4].parked then
      if isundefined(old[4].word.owner) then
        error "segment read a context before its write-back";
      endif;
      assert old[4].word.owner = c "segment used another connection's context";
      assert old[4].word.lag = 0 "segment saw a stale context";
      assert !table[e].applied "segment applied twice";
      table[e].applied := true;
      age(c, 4);
    endif;
    if old[4].kind = Fill & old[4].victim_dirty then
      assert old[4].victim.lag = 0 "evicted a stale context";
      eviction.loaded := true;
      eviction.lag := old[4].victim.lag;
    endif;
  endif;

  -- R: clean victims release the eviction entry, STag data write
  if old[2].valid & old[2].kind != Inval then
    if old[2].reserved & !old[2].victim_dirty then
      release_eviction();
      pipe[2].reserved := false;
    endif;
    if old[2].stag_install & BROKEN != 2 then
      stag_data[old[2].stag_way] := old[2].stag;
    endif;
  endif;
  if old[6].valid & old[6].kind != Inval then
    if old[6].stag_install & BROKEN = 2 then
      stag_data[old[6].stag_way] := old[6].stag;
    endif;
  endif;

  -- E1: issue, built in stage 7, which is empty before an issue edge
  issue := false;
  if desc_valid then
    issue := desc_issue;
    e := desc_entry;
  elsif inval_req then
    pipe[7].valid := true;
    pipe[7].kind := Inval;
    pipe[7].has_way := false;
    pipe[7].installs := false;
    pipe[7].parked := false;
    pipe[7].reserved := false;
    pipe[7].victim_dirty := false;
    pipe[7].stag_install := false;
    inval_req := false;
    inval_done := true;
    for x : Entry do
      if table[x].valid & table[x].stag_read != NoRead then
        table[x].stag_stale := true;
      endif;
    endfor;
  elsif internal then
    issue := true;
    e := pick;
  endif;

  if issue then
    pipe[7].valid := true;
    pipe[7].entry := e;
    pipe[7].conn := table[e].conn;
    pipe[7].tagged := table[e].tagged;
    pipe[7].after_inval := inval_done;
    pipe[7].has_way := false;
    pipe[7].installs := false;
    pipe[7].parked := false;
    pipe[7].reserved := false;
    pipe[7].victim_dirty := false;
    pipe[7].stag_install := false;
    if table[e].kind = FlushCmd then
      pipe[7].kind := Flush;
    elsif table[e].state = Ready then
      pipe[7].kind := Fill;
    else
      pipe[7].kind := Lookup;
    endif;
    if pipe[7].kind = Flush | pipe[7].kind = Fill then
      eviction.busy := true;
      pipe[7].reserved := true;
    endif;
    if pipe[7].kind = Fill & carries_context(e) then
      pipe[7].installs := true;
      pipe[7].has_way := true;
      pipe[7].way := v;
      pipe[7].word.owner := table[e].conn;
      pipe[7].word.lag := table[e].ctx_lag;
      table[e].ctx_read := NoRead;
      undefine table[e].ctx_lag;
    endif;
    table[e].state := InPipe;
    table[e].stag_wait := false;
  endif;
  desc_valid := false;
  undefine desc_entry;

  -- shift
  pipe[1] := pipe[7];
  for s : Stage do
    if s = 2 | s = 4 | s = 6 then
      pipe[s + 1] := pipe[s];
    endif;
  endfor;
  clear_slot(pipe[2]);
  clear_slot(pipe[4]);
  clear_slot(pipe[6]);
end;

ruleset pick : Entry; v : Way do
  rule "odd edge"
    issue_edge &
    ((!desc_valid & !inval_req & exists e : Entry do candidate(e) endexists) ->
      (candidate(pick) &
       ((table[pick].state = Ready & carries_context(pick)) -> victim_ok(v)) &
       (!(table[pick].state = Ready & carries_context(pick)) -> v = 0))) &
    (!(!desc_valid & !inval_req & exists e : Entry do candidate(e) endexists) -> v = 0)
  ==>
  begin
    odd_edge(pick, v);
    send_reads();
    issue_edge := false;
  end;
endruleset;

-- ===========================================================================
-- Memory
-- ===========================================================================

ruleset e : Entry; for_stag : boolean do
  rule "read response"
    table[e].valid & table[e].state = Parked &
    ((for_stag & table[e].stag_read = Sent) | (!for_stag & table[e].ctx_read = Sent))
  ==>
  begin
    if for_stag then
      table[e].stag_read := Back;
      table[e].stag_ver := stag_memory;
    else
      table[e].ctx_read := Back;
      table[e].ctx_lag := memory[table[e].conn];
    endif;
    if table[e].ctx_read != Need & table[e].ctx_read != Sent &
       table[e].stag_read != Need & table[e].stag_read != Sent then
      table[e].state := Ready;
    endif;
  end;
endruleset;

rule "write response"
  eviction.busy & eviction.loaded
==>
begin
  memory[eviction.conn] := eviction.lag;
  release_eviction();
end;

-- ===========================================================================
-- Software
-- ===========================================================================

rule "software revokes STag"
  stag_memory = 0
==>
begin
  stag_memory := 1;
  inval_req := true;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "one copy of a context"
  forall v : Way do forall w : Way do
    (v != w & tags[v].valid & tags[w].valid) -> tags[v].conn != tags[w].conn
  endforall endforall;

invariant "one copy of the STag"
  !(stag_tags[0] & stag_tags[1]);

invariant "no copy while its eviction is open"
  forall w : Way do
    (tags[w].valid & eviction.busy & eviction.known) -> tags[w].conn != eviction.conn
  endforall;

invariant "latest context in cache or memory when idle"
  quiescent() ->
    forall c : Conn do
      (holds(c) -> exists w : Way do
        tags[w].valid & tags[w].conn = c & data[w].owner = c & data[w].lag = 0
      endexists) &
      (!holds(c) -> memory[c] = 0)
    endforall;

-- The clock is always enabled, so a wedge shows as work in the table with
-- nothing in flight and nothing able to move.
invariant "work in the table can progress"
  (exists e : Entry do table[e].valid endexists) ->
    (desc_valid | inval_req | (eviction.busy & eviction.loaded) |
     (exists s : Stage do pipe[s].valid endexists) |
     (exists e : Entry do
        candidate(e) |
        (table[e].valid & (table[e].ctx_read = Need | table[e].ctx_read = Sent |
                           table[e].stag_read = Need | table[e].stag_read = Sent))
      endexists));
