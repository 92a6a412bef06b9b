const
  -- agent 0 is a local core and agent 1 a remote die, both tracked exactly
  AGENTS  : 2;
  LINES   : 2;
  WAYS    : 1;

  -- few enough entries for the reservation rule to stall new requests
  ENTRIES : 4;
  INTAKE  : 4;

  -- a row is kept until six cycles after its read, when the last bypass takes it
  OLDEST  : 6;

  -- requests outstanding at once, over all agents and lines
  PENDING : 3;

  -- rules proposed where the specification leaves a hole; false checks the text as written
  PROPOSED_WAKE : true;
  PROPOSED_HOLD : true;
  PROPOSED_RESERVE : true;
  PROPOSED_ORDER : true;

  -- 0 for the pipeline as specified; the make target sets the others to see each check fail
  FAULT : 0;

type
  agent_t  : 0..AGENTS-1;
  line_t   : 0..LINES-1;
  way_t    : 0..WAYS-1;
  entry_t  : 0..ENTRIES-1;
  slot_t   : 0..INTAKE-1;
  fill_t   : 0..INTAKE;
  age_t    : 1..OLDEST;
  count_t  : 0..AGENTS;
  depth_t  : 0..AGENTS;

  op_t       : enum { ReadShared, ReadUnique, Upgrade, Evict };
  response_t : enum { EvictDone, GrantShared, GrantOwned, GrantOwnedKeep };
  copy_t     : enum { Invalid, Shared, Owned };
  phase_t    : enum { Free, Held, Ready, Issue, Lookup, WaitWay, AckWait, CplReady, GackWait };
  port_t     : enum { NoAck, InvAck, GrantAck };

  way_record : record
    valid  : boolean;
    line   : line_t;
    owned  : boolean;
    holder : array [agent_t] of boolean;
  end;

  row_t : record
    way : array [way_t] of way_record;
    rr  : way_t;
  end;

  request_record : record
    agent : agent_t;
    line  : line_t;
    op    : op_t;
  end;

  entry_record : record
    phase     : phase_t;
    line      : line_t;
    op        : op_t;
    requester : agent_t;
    pred      : entry_t;
    tail      : boolean;
    count     : count_t;
    victim    : boolean;
    inherited : boolean;
    has_read  : boolean;
    replay    : boolean;
    response  : response_t;
  end;

  stage_record : record
    valid : boolean;
    entry : entry_t;
    row   : row_t;
  end;

  agent_record : record
    copy    : copy_t;
    pending : boolean;
    op      : op_t;
    inv     : entry_t;
    cpl     : response_t;
    cpl_entry : entry_t;
  end;

  targets_t : array [agent_t] of boolean;
  flags_t   : array [entry_t] of boolean;

var
  intake       : array [slot_t] of request_record;
  intake_count : fill_t;
  issue_valid  : boolean;
  issue        : entry_t;
  stage        : array [age_t] of stage_record;
  sram         : row_t;
  table        : array [entry_t] of entry_record;
  agent        : array [agent_t] of array [line_t] of agent_record;
  arrival      : array [line_t] of array [depth_t] of entry_t;
  arrivals     : array [line_t] of depth_t;
  wait_order   : array [entry_t] of entry_t;
  wait_count   : 0..ENTRIES;
  replay_last  : entry_t;

-- directory rows

function find_way(row : row_t; l : line_t) : 0..WAYS;
begin
  for w : way_t do
    if row.way[w].valid & row.way[w].line = l then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function any_holder(r : way_record) : boolean;
begin
  return exists a : agent_t do r.holder[a] end;
end;

procedure clear_way(var r : way_record);
begin
  undefine r;
  r.valid := false;
end;

procedure set_alone(var r : way_record; l : line_t; a : agent_t; owned : boolean);
begin
  r.valid := true;
  r.line := l;
  r.owned := owned;
  for b : agent_t do
    r.holder[b] := b = a;
  endfor;
end;

-- youngest updated row not yet in the macros, else the macros
function current_row() : row_t;
begin
  for k : age_t do
    if k >= 3 & stage[k].valid then
      return stage[k].row;
    endif;
  endfor;
  return sram;
end;

function last_read_age() : 1..OLDEST+1;
begin
  for k : age_t do
    if stage[k].valid then
      return k;
    endif;
  endfor;
  return OLDEST + 1;
end;

function pending_count() : 0..AGENTS * LINES;
var n : 0..AGENTS * LINES;
begin
  n := 0;
  for a : agent_t do
    for l : line_t do
      if agent[a][l].pending then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

-- table

function free_count() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if table[e].phase = Free then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function reserved_count() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if table[e].phase = Issue | table[e].phase = Lookup then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function spare() : -ENTRIES..ENTRIES;
begin
  if FAULT = 2 then
    return free_count();
  endif;
  return free_count() - reserved_count();
end;

function first_free(taken : flags_t) : entry_t;
begin
  for e : entry_t do
    if table[e].phase = Free & !taken[e] then
      return e;
    endif;
  endfor;
  error "no free entry";
end;

function has_free(taken : flags_t) : boolean;
begin
  return exists e : entry_t do table[e].phase = Free & !taken[e] end;
end;

-- round-robin from the entry after the last one replayed
function first_ready() : 0..ENTRIES;
var e : entry_t;
begin
  for k : entry_t do
    e := (replay_last + 1 + k) % ENTRIES;
    if table[e].phase = Ready then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function first_cpl_ready() : 0..ENTRIES;
begin
  for e : entry_t do
    if table[e].phase = CplReady then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function pinned(l : line_t) : boolean;
begin
  if FAULT = 6 then
    return false;
  endif;
  return exists e : entry_t do
    table[e].phase != Free & !table[e].victim & table[e].line = l
    & (table[e].phase = AckWait | table[e].phase = CplReady | table[e].phase = GackWait
       | (table[e].phase = Ready | table[e].phase = Lookup) & table[e].inherited)
  end;
end;

procedure serve_in_order(e : entry_t; l : line_t);
begin
  assert arrivals[l] > 0 & arrival[l][0] = e "lookup out of arrival order";
  for d : depth_t do
    if d < arrivals[l] - 1 then
      arrival[l][d] := arrival[l][d + 1];
    endif;
  endfor;
  undefine arrival[l][arrivals[l] - 1];
  arrivals[l] := arrivals[l] - 1;
end;

-- wait order of the set, oldest first

function wait_position(e : entry_t) : 0..ENTRIES;
begin
  for k : entry_t do
    if k < wait_count & wait_order[k] = e then
      return k;
    endif;
  endfor;
  return ENTRIES;
end;

procedure end_oldest_wait();
begin
  for k : entry_t do
    if k < wait_count - 1 then
      wait_order[k] := wait_order[k + 1];
    endif;
  endfor;
  undefine wait_order[wait_count - 1];
  wait_count := wait_count - 1;
end;

procedure send_invalidations(e : entry_t; l : line_t; targets : targets_t);
begin
  for a : agent_t do
    if targets[a] then
      assert isundefined(agent[a][l].inv) "second invalidation in flight to one agent";
      agent[a][l].inv := e;
    endif;
  endfor;
end;

function count_targets(targets : targets_t) : count_t;
var n : count_t;
begin
  n := 0;
  for a : agent_t do
    if targets[a] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- cycle 4 of the lookup at age 2, on the row it read or the one forwarded to it
procedure next_state(var row : row_t; var taken : flags_t; fresh : flags_t);
var e : entry_t;
    l : line_t;
    r : agent_t;
    op : op_t;
    w : 0..WAYS;
    v : 0..WAYS;
    victim_entry : entry_t;
    victim_line : line_t;
    targets : targets_t;
    response : response_t;
    n : count_t;
    position : 0..ENTRIES;
    held_back : boolean;
    allocated : boolean;
begin
  e := stage[2].entry;

  -- converted lookups and replays that found every way pinned change nothing
  if table[e].phase != Lookup then
    return;
  endif;

  l := table[e].line;
  r := table[e].requester;
  op := table[e].op;
  for a : agent_t do
    targets[a] := false;
  endfor;
  w := find_way(row, l);
  position := wait_position(e);
  allocated := false;

  -- miss
  if w = WAYS then
    if op = Evict then
      response := EvictDone;
    else
      -- hold-back behind older waiters of the set
      if position < ENTRIES then
        held_back := position > 0 & FAULT != 9;
      elsif !PROPOSED_ORDER & table[e].replay then
        held_back := false;
      else
        held_back := wait_count > 0 & FAULT != 10;
      endif;

      v := WAYS;
      if !held_back then
        for k : way_t do
          if w = WAYS & !row.way[k].valid then
            w := k;
          endif;
        endfor;
        if w = WAYS then
          for k : way_t do
            if v = WAYS & !pinned(row.way[(row.rr + k) % WAYS].line) then
              v := (row.rr + k) % WAYS;
            endif;
          endfor;
          w := v;
        endif;
      endif;

      -- wait, a waiter keeping its place in the order
      if w = WAYS then
        table[e].phase := WaitWay;
        undefine table[e].inherited;
        undefine table[e].replay;
        table[e].has_read := false;
        if position = ENTRIES then
          wait_order[wait_count] := e;
          wait_count := wait_count + 1;
        endif;
        return;
      endif;
      allocated := true;

      if v < WAYS then
        row.rr := (v + 1) % WAYS;

        -- victim entry from the reservation
        victim_line := row.way[v].line;
        assert has_free(taken) "no entry for a victim";
        victim_entry := first_free(taken);
        taken[victim_entry] := true;
        undefine table[victim_entry];
        table[victim_entry].phase := AckWait;
        table[victim_entry].line := victim_line;
        table[victim_entry].victim := true;
        table[victim_entry].tail := true;
        for a : agent_t do
          targets[a] := row.way[v].holder[a];
        endfor;
        table[victim_entry].count := count_targets(targets);
        assert table[victim_entry].count > 0 "victim without an agent";
        send_invalidations(victim_entry, victim_line, targets);
        for a : agent_t do
          targets[a] := false;
        endfor;

        -- younger lookup of the victim line waits behind the victim entry, including
        -- one matched in this cycle, which saw no tail for the victim line
        if FAULT != 7 then
          for f : entry_t do
            if (!fresh[f] | PROPOSED_HOLD) & table[f].phase != Free & !table[f].victim & table[f].line = victim_line
               & (table[f].phase = Issue | table[f].phase = Lookup | table[f].phase = Ready) then
              assert !table[f].inherited "victim line has a replay in flight";
              table[victim_entry].tail := false;
              if table[f].phase = Issue then
                issue_valid := false;
                undefine issue;
              endif;
              table[f].phase := Held;
              table[f].pred := victim_entry;
              table[f].has_read := FAULT = 8;
              undefine table[f].inherited;
              undefine table[f].replay;
            endif;
          endfor;
        endif;
      endif;
      set_alone(row.way[w], l, r, op != ReadShared);
      response := (op = ReadShared) ? GrantShared : GrantOwned;
    endif;

  -- owned by the requester
  elsif row.way[w].owned & row.way[w].holder[r] then
    switch op
    case ReadShared:
      row.way[w].owned := false;
      response := GrantShared;
    case ReadUnique:
      response := GrantOwned;
    case Upgrade:
      response := GrantOwnedKeep;
    case Evict:
      clear_way(row.way[w]);
      response := EvictDone;
    endswitch;

  -- owned by another agent
  elsif row.way[w].owned then
    if op = Evict then
      response := EvictDone;
    else
      for a : agent_t do
        targets[a] := row.way[w].holder[a];
      endfor;
      set_alone(row.way[w], l, r, op != ReadShared);
      response := (op = ReadShared) ? GrantShared : GrantOwned;
    endif;

  -- shared
  else
    switch op
    case ReadShared:
      row.way[w].holder[r] := true;
      response := GrantShared;
    case ReadUnique, Upgrade:
      response := (op = Upgrade & row.way[w].holder[r]) ? GrantOwnedKeep : GrantOwned;
      for a : agent_t do
        targets[a] := row.way[w].holder[a] & a != r;
      endfor;
      set_alone(row.way[w], l, r, true);
    case Evict:
      row.way[w].holder[r] := false;
      if !any_holder(row.way[w]) then
        clear_way(row.way[w]);
      endif;
      response := EvictDone;
    endswitch;
  endif;

  serve_in_order(e, l);
  if allocated | position < ENTRIES then
    assert wait_count = 0 | wait_order[0] = e "request served ahead of an older waiting request";
  endif;
  if position < ENTRIES then
    end_oldest_wait();
  endif;
  undefine table[e].inherited;
  undefine table[e].replay;
  table[e].response := response;
  n := count_targets(targets);
  table[e].count := n;
  if n > 0 then
    table[e].phase := AckWait;
    send_invalidations(e, l, targets);
  else
    table[e].phase := CplReady;
  endif;
end;

-- free the entries released this cycle and wake what waited on them
procedure release(releases : flags_t; waiting : flags_t; held : flags_t);
begin
  for e : entry_t do
    if releases[e] then
      for a : agent_t do
        for l : line_t do
          assert (isundefined(agent[a][l].inv) | agent[a][l].inv != e)
               & (isundefined(agent[a][l].cpl_entry) | agent[a][l].cpl_entry != e)
            "entry freed while a message names it";
        endfor;
      endfor;
      for f : entry_t do
        if held[f] & table[f].phase = Held & table[f].pred = e then
          table[f].phase := Ready;
          table[f].inherited := !table[e].victim;
          undefine table[f].pred;
        endif;
      endfor;
    endif;
  endfor;
  if exists e : entry_t do releases[e] end then
    for f : entry_t do
      if waiting[f] & table[f].phase = WaitWay then
        table[f].phase := Ready;
        table[f].inherited := false;
      endif;
    endfor;
  endif;
  for e : entry_t do
    if releases[e] then
      undefine table[e];
      table[e].phase := Free;
    endif;
  endfor;
end;

-- checks

function tracked(a : agent_t; l : line_t) : boolean;
var row : row_t;
    w : 0..WAYS;
begin
  row := current_row();
  w := find_way(row, l);
  return w < WAYS & row.way[w].holder[a]
         & (agent[a][l].copy = Owned -> row.way[w].owned);
end;

-- a step that needs no new request: a message the agents will answer, a lookup
-- in flight, a completion, a replay or an intake head that can be matched
function can_progress() : boolean;
var head_held : boolean;
begin
  if exists a : agent_t do exists l : line_t do
       !isundefined(agent[a][l].inv) | !isundefined(agent[a][l].cpl) end end then
    return true;
  endif;
  if issue_valid | exists k : age_t do stage[k].valid end then
    return true;
  endif;
  if first_cpl_ready() < ENTRIES | first_ready() < ENTRIES & spare() >= 1 then
    return true;
  endif;
  if intake_count > 0 & spare() >= 2 then
    head_held := exists e : entry_t do
      table[e].phase != Free & table[e].line = intake[0].line & table[e].tail end;
    return head_held | !issue_valid;
  endif;
  return false;
end;

-- start

startstate
begin
  undefine intake;
  intake_count := 0;
  issue_valid := false;
  undefine issue;
  for k : age_t do
    undefine stage[k];
    stage[k].valid := false;
  endfor;
  undefine sram;
  for w : way_t do
    sram.way[w].valid := false;
  endfor;
  sram.rr := 0;
  for e : entry_t do
    undefine table[e];
    table[e].phase := Free;
  endfor;
  for a : agent_t do
    for l : line_t do
      undefine agent[a][l];
      agent[a][l].copy := Invalid;
      agent[a][l].pending := false;
    endfor;
  endfor;
  undefine arrival;
  for l : line_t do
    arrivals[l] := 0;
  endfor;
  undefine wait_order;
  wait_count := 0;
  replay_last := ENTRIES - 1;
end;

-- one clock cycle, in which a request or a message on the ack port may arrive

procedure clock(ra : 0..AGENTS; rl : line_t; rop : op_t; pa : agent_t; pl : line_t; kind : port_t);
var releases : flags_t;
    taken    : flags_t;
    waiting  : flags_t;
    held     : flags_t;
    fresh    : flags_t;
    e        : entry_t;
    c        : 0..ENTRIES;
    row      : row_t;
    room     : -ENTRIES..ENTRIES;
    replay_room : -ENTRIES..ENTRIES;
    tail     : 0..ENTRIES;
    candidate : 0..ENTRIES;
    gap      : 1..OLDEST+1;
    pending_write : boolean;
    may_read : boolean;
    head     : request_record;
    response : response_t;
begin
  for f : entry_t do
    releases[f] := false;
    taken[f] := false;
    fresh[f] := false;
    waiting[f] := table[f].phase = WaitWay;
    held[f] := table[f].phase = Held;
  endfor;
  room := spare();
  gap := last_read_age();
  pending_write := exists k : age_t do k <= 4 & stage[k].valid end;
  c := first_cpl_ready();

  -- ack port
  switch kind
  case InvAck:
    e := agent[pa][pl].inv;
    undefine agent[pa][pl].inv;
    agent[pa][pl].copy := Invalid;
    assert table[e].phase = AckWait & table[e].line = pl & table[e].count > 0
      "acknowledgment for no waiting entry";
    table[e].count := table[e].count - 1;
    if table[e].count = 0 then
      if table[e].victim then
        releases[e] := true;
      else
        table[e].phase := CplReady;
      endif;
    endif;
  case GrantAck:
    response := agent[pa][pl].cpl;
    e := agent[pa][pl].cpl_entry;
    switch agent[pa][pl].op
    case ReadShared:
      assert response = GrantShared "unexpected completion for ReadShared";
    case ReadUnique:
      assert response = GrantOwned "unexpected completion for ReadUnique";
    case Upgrade:
      assert response = GrantOwned | response = GrantOwnedKeep "unexpected completion for Upgrade";
    case Evict:
      error "grant for an Evict";
    endswitch;
    if response = GrantOwnedKeep then
      assert agent[pa][pl].copy = Shared "GrantOwnedKeep to an agent without the data";
    endif;
    agent[pa][pl].copy := (response = GrantShared) ? Shared : Owned;
    agent[pa][pl].pending := false;
    undefine agent[pa][pl].op;
    undefine agent[pa][pl].cpl;
    undefine agent[pa][pl].cpl_entry;
    assert table[e].phase = GackWait & table[e].line = pl & table[e].requester = pa
      "grant acknowledgment for no granting entry";
    releases[e] := true;
  case NoAck:
  endswitch;

  -- completion formatter, on the entries ready at the start of the cycle
  if c < ENTRIES then
    e := c;
    assert isundefined(agent[table[e].requester][table[e].line].cpl) "second completion in flight";
    if table[e].response = EvictDone then
      agent[table[e].requester][table[e].line].pending := false;
      undefine agent[table[e].requester][table[e].line].op;
      releases[e] := true;
    else
      agent[table[e].requester][table[e].line].cpl := table[e].response;
      agent[table[e].requester][table[e].line].cpl_entry := e;
      table[e].phase := GackWait;
    endif;
  endif;

  -- a replay that starts in this cycle takes its reservation before the match
  may_read := !stage[5].valid & gap >= 2 & (!pending_write | gap % 2 = 0 | FAULT = 3);
  replay_room := room;
  if PROPOSED_RESERVE & may_read & first_ready() < ENTRIES & room >= 1 then
    room := room - 1;
  endif;

  -- match of the intake head against the tails
  if intake_count > 0 & room >= 2 then
    head := intake[0];
    tail := ENTRIES;
    for f : entry_t do
      if table[f].phase != Free & table[f].line = head.line & table[f].tail
         & (!releases[f] | FAULT = 5) then
        tail := f;
      endif;
    endfor;
    if tail < ENTRIES | !issue_valid then
      e := first_free(taken);
      taken[e] := true;
      fresh[e] := true;
      undefine table[e];
      table[e].line := head.line;
      table[e].op := head.op;
      table[e].requester := head.agent;
      table[e].victim := false;
      table[e].tail := true;
      table[e].has_read := false;
      if tail < ENTRIES then
        table[tail].tail := false;
        table[e].phase := Held;
        table[e].pred := tail;
      else
        table[e].phase := Issue;
        table[e].inherited := false;
        issue_valid := true;
        issue := e;
      endif;
      arrival[head.line][arrivals[head.line]] := e;
      arrivals[head.line] := arrivals[head.line] + 1;
      for s : slot_t do
        if s < intake_count - 1 then
          intake[s] := intake[s + 1];
        endif;
      endfor;
      undefine intake[intake_count - 1];
      intake_count := intake_count - 1;
    endif;
  endif;

  -- cycle 4, with the two-deep same-set bypass
  if stage[2].valid then
    if FAULT = 3 then
      row := current_row();
    elsif stage[4].valid then
      row := stage[4].row;
    elsif stage[6].valid & FAULT != 4 then
      row := stage[6].row;
    else
      row := stage[2].row;
    endif;
    assert row = current_row() "bypass gave a stale row";
    next_state(row, taken, fresh);
    stage[2].row := row;

    -- a lookup that finds every way pinned in the cycle of a release is woken by it
    if PROPOSED_WAKE & table[stage[2].entry].phase = WaitWay then
      waiting[stage[2].entry] := true;
    endif;
  endif;

  -- read issue, replays first
  candidate := first_ready();
  if candidate < ENTRIES & replay_room < 1 then
    candidate := ENTRIES;
  endif;
  if candidate = ENTRIES & issue_valid & !taken[issue] then
    candidate := issue;
  endif;
  if candidate < ENTRIES & (gap = 2 | gap >= 2 & !pending_write & !stage[5].valid) then
    assert may_read "a waiting lookup could not read two cycles after the last read";
  endif;
  if candidate < ENTRIES & may_read then
    if FAULT = 1 & table[candidate].phase = Ready then
      for f : entry_t do
        if f != candidate & table[f].phase != Free & table[f].line = table[candidate].line
           & table[f].tail then
          table[candidate].phase := Held;
          table[candidate].pred := f;
          table[f].tail := false;
          table[candidate].tail := true;
        endif;
      endfor;
    endif;
    if table[candidate].phase = Ready then
      replay_last := candidate;
    endif;
    if table[candidate].phase != Held then
      assert !table[candidate].has_read "second read for one request";
      if table[candidate].phase = Issue then
        issue_valid := false;
        undefine issue;
      endif;
      -- only the text as written holds back new lookups alone, so the bit is left undefined
      -- otherwise to keep the state count down
      if !PROPOSED_ORDER then
        table[candidate].replay := table[candidate].phase = Ready;
      endif;
      table[candidate].phase := Lookup;
      table[candidate].has_read := true;
      may_read := true;
    else
      may_read := false;
    endif;
  else
    may_read := false;
  endif;

  -- write-back at age 5
  if stage[5].valid then
    sram := stage[5].row;
  endif;

  -- releases of this cycle
  release(releases, waiting, held);

  -- advance the stages
  for k : age_t do
    if k > 1 then
      stage[OLDEST + 2 - k] := stage[OLDEST + 1 - k];
    endif;
  endfor;
  undefine stage[1];
  stage[1].valid := false;
  if may_read then
    stage[1].valid := true;
    stage[1].entry := candidate;
    stage[1].row := sram;
  endif;
  for k : age_t do
    if k > 2 & stage[k].valid then
      undefine stage[k].entry;
    endif;
  endfor;

  -- request captured in the intake
  if ra < AGENTS then
    intake[intake_count].agent := ra;
    intake[intake_count].line := rl;
    intake[intake_count].op := rop;
    intake_count := intake_count + 1;
    agent[ra][rl].pending := true;
    agent[ra][rl].op := rop;
    if rop = Evict then
      agent[ra][rl].copy := Invalid;
    endif;
  endif;
end;

ruleset a : agent_t; l : line_t; op : op_t do
  rule "cycle with a request"
    intake_count < INTAKE & !agent[a][l].pending & pending_count() < PENDING
    & (agent[a][l].copy = Invalid & (op = ReadShared | op = ReadUnique)
       | agent[a][l].copy = Shared & (op = Upgrade | op = Evict)
       | agent[a][l].copy = Owned & op = Evict)
  ==>
  begin
    clock(a, l, op, 0, 0, NoAck);
  end;
end;

ruleset a : agent_t; l : line_t do
  rule "cycle with an invalidation acknowledgment"
    !isundefined(agent[a][l].inv)
  ==>
  begin
    clock(AGENTS, 0, ReadShared, a, l, InvAck);
  end;

  rule "cycle with a grant acknowledgment"
    !isundefined(agent[a][l].cpl)
  ==>
  begin
    clock(AGENTS, 0, ReadShared, a, l, GrantAck);
  end;
end;

rule "idle cycle"
  true
==>
begin
  clock(AGENTS, 0, ReadShared, 0, 0, NoAck);
end;


-- properties

invariant "single owner, no other copy"
  forall l : line_t do
    forall a : agent_t do
      agent[a][l].copy = Owned ->
        forall b : agent_t do b = a | agent[b][l].copy = Invalid end
    end
  end;

invariant "every copy is tracked or being invalidated"
  forall l : line_t do
    forall a : agent_t do
      agent[a][l].copy != Invalid -> !isundefined(agent[a][l].inv) | tracked(a, l)
    end
  end;

invariant "outstanding work can progress without new requests"
  (intake_count > 0 | exists e : entry_t do table[e].phase != Free end) -> can_progress();
