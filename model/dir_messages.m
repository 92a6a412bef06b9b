-- Every message travels in a slot of its own and is delivered in any order.

const
  -- the first agents are cores of local cluster 0, the last is a remote die
  CORES    : 2;
  AGENTS   : 3;
  LINES    : 1;

  -- one set of one way, so with two lines every miss in a full set evicts
  WAYS     : 1;

  -- one fine pointer, so a second local sharer overflows the line
  POINTERS : 1;

  ENTRIES  : AGENTS * LINES + LINES;

  -- 0 for the protocol as specified; the make target sets the others to see each check fail
  FAULT : 0;

type
  agent_t   : 0..AGENTS-1;
  core_t    : 0..CORES-1;
  line_t    : 0..LINES-1;
  way_t     : 0..WAYS-1;
  pointer_t : 0..POINTERS-1;
  entry_t   : scalarset(ENTRIES);
  count_t   : 0..AGENTS;
  depth_t   : 0..AGENTS;

  op_t       : enum { ReadShared, ReadUnique, Upgrade, Evict };
  response_t : enum { EvictDone, GrantShared, GrantOwned, GrantOwnedKeep };
  copy_t     : enum { Invalid, Shared, Owned };
  phase_t    : enum { Free, Held, Ready, WaitWay, AckWait, CplReady, GackWait };

  pointer_record : record
    used : boolean;
    core : core_t;
  end;

  way_record : record
    valid    : boolean;
    line     : line_t;
    owned    : boolean;
    pointer  : array [pointer_t] of pointer_record;
    overflow : boolean;
    cluster  : boolean;
    die      : boolean;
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
    response  : response_t;
  end;

  agent_record : record
    copy    : copy_t;
    pending : boolean;
    op      : op_t;
  end;

  channel_record : record
    request : op_t;
    inv     : entry_t;
    ack     : entry_t;
    cpl     : response_t;
    cpl_entry : entry_t;
    gack    : entry_t;
  end;

  targets_t : array [agent_t] of boolean;

var
  dir      : array [way_t] of way_record;
  rr       : way_t;
  table    : array [entry_t] of entry_record;
  agent    : array [agent_t] of array [line_t] of agent_record;
  channel  : array [agent_t] of array [line_t] of channel_record;
  arrival  : array [line_t] of array [depth_t] of entry_t;
  arrivals : array [line_t] of depth_t;

-- agents and tracking

function is_core(a : agent_t) : boolean;
begin
  return a < CORES;
end;

function find_way(l : line_t) : 0..WAYS;
begin
  for w : way_t do
    if dir[w].valid & dir[w].line = l then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function is_pointer(w : way_t; a : agent_t) : boolean;
begin
  if !is_core(a) | dir[w].overflow then
    return false;
  endif;
  for p : pointer_t do
    if dir[w].pointer[p].used & dir[w].pointer[p].core = a then
      return true;
    endif;
  endfor;
  return false;
end;

function may_hold(w : way_t; a : agent_t) : boolean;
begin
  if !is_core(a) then
    return dir[w].die;
  elsif dir[w].overflow then
    return dir[w].cluster;
  else
    return is_pointer(w, a);
  endif;
end;

function owner_is(w : way_t; a : agent_t) : boolean;
begin
  return dir[w].owned & may_hold(w, a);
end;

function has_sharer(w : way_t) : boolean;
begin
  return dir[w].cluster | dir[w].die;
end;

procedure clear_way(w : way_t);
begin
  undefine dir[w];
  dir[w].valid := false;
end;

procedure set_alone(w : way_t; l : line_t; a : agent_t; owned : boolean);
begin
  undefine dir[w];
  dir[w].valid := true;
  dir[w].line := l;
  dir[w].owned := owned;
  dir[w].overflow := false;
  for p : pointer_t do
    dir[w].pointer[p].used := false;
  endfor;
  if is_core(a) then
    dir[w].pointer[0].used := true;
    dir[w].pointer[0].core := a;
    dir[w].cluster := true;
    dir[w].die := false;
  else
    dir[w].cluster := false;
    dir[w].die := true;
  endif;
end;

procedure add_sharer(w : way_t; a : agent_t);
var placed : boolean;
begin
  if !is_core(a) then
    dir[w].die := true;
  elsif !dir[w].overflow & !is_pointer(w, a) then
    placed := false;
    for p : pointer_t do
      if !placed & !dir[w].pointer[p].used then
        dir[w].pointer[p].used := true;
        dir[w].pointer[p].core := a;
        placed := true;
      endif;
    endfor;
    if !placed then
      dir[w].overflow := true;
      for p : pointer_t do
        undefine dir[w].pointer[p];
        dir[w].pointer[p].used := false;
      endfor;
    endif;
    dir[w].cluster := true;
  endif;
end;

procedure remove_sharer(w : way_t; a : agent_t);
var any : boolean;
begin
  if !is_core(a) then
    dir[w].die := false;
  elsif !dir[w].overflow then
    any := false;
    for p : pointer_t do
      if dir[w].pointer[p].used & dir[w].pointer[p].core = a then
        undefine dir[w].pointer[p];
        dir[w].pointer[p].used := false;
      endif;
      if dir[w].pointer[p].used then
        any := true;
      endif;
    endfor;
    dir[w].cluster := any;
  endif;
  if !has_sharer(w) then
    clear_way(w);
  endif;
end;

-- every agent the way may name, less the requester of a request to that line
procedure collect_targets(w : way_t; requester : agent_t; exclude : boolean; var targets : targets_t);
begin
  for a : agent_t do
    targets[a] := may_hold(w, a) & !(exclude & a = requester);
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

-- table

function free_entry() : entry_t;
begin
  for e : entry_t do
    if table[e].phase = Free then
      return e;
    endif;
  endfor;
  error "table full";
end;

function has_tail(l : line_t) : boolean;
begin
  return exists e : entry_t do table[e].phase != Free & table[e].line = l & table[e].tail end;
end;

function tail_of(l : line_t) : entry_t;
begin
  for e : entry_t do
    if table[e].phase != Free & table[e].line = l & table[e].tail then
      return e;
    endif;
  endfor;
  error "no tail";
end;

function pinned(l : line_t) : boolean;
begin
  if FAULT = 2 then
    return false;
  endif;
  for e : entry_t do
    if table[e].phase != Free & !table[e].victim & table[e].line = l then
      if table[e].phase = AckWait | table[e].phase = CplReady | table[e].phase = GackWait then
        return true;
      endif;
      if table[e].phase = Ready & table[e].inherited then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function named_in_flight(e : entry_t) : boolean;
begin
  for a : agent_t do
    for l : line_t do
      if (!isundefined(channel[a][l].inv) & channel[a][l].inv = e)
         | (!isundefined(channel[a][l].ack) & channel[a][l].ack = e)
         | (!isundefined(channel[a][l].cpl_entry) & channel[a][l].cpl_entry = e)
         | (!isundefined(channel[a][l].gack) & channel[a][l].gack = e) then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

procedure send_invalidations(e : entry_t; l : line_t; targets : targets_t);
begin
  for a : agent_t do
    if targets[a] then
      assert isundefined(channel[a][l].inv) "second invalidation in flight to one agent";
      channel[a][l].inv := e;
    endif;
  endfor;
end;

procedure release(e : entry_t);
var wake_all : boolean;
begin
  assert !named_in_flight(e) "entry freed while a message names it";
  wake_all := FAULT = 4;
  for f : entry_t do
    if table[f].phase = Held & table[f].line = table[e].line
       & (table[f].pred = e | wake_all) then
      if !(FAULT = 5 & table[e].victim) then
        table[f].phase := Ready;
        table[f].inherited := !table[e].victim;
        undefine table[f].pred;
      endif;
    endif;
  endfor;
  for f : entry_t do
    if table[f].phase = WaitWay then
      table[f].phase := Ready;
      table[f].inherited := false;
    endif;
  endfor;
  undefine table[e];
  table[e].phase := Free;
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

-- evict the way for a miss, or report that every way is pinned
function evict(requester : agent_t) : boolean;
var w : 0..WAYS;
    v : entry_t;
    targets : targets_t;
    victim_line : line_t;
    converted : boolean;
    younger : entry_t;
begin
  w := WAYS;
  for k : way_t do
    if w = WAYS & !pinned(dir[(rr + k) % WAYS].line) then
      w := (rr + k) % WAYS;
    endif;
  endfor;
  if w = WAYS then
    return false;
  endif;
  rr := (w + 1) % WAYS;

  victim_line := dir[w].line;
  collect_targets(w, requester, FAULT = 6, targets);
  v := free_entry();

  converted := false;
  for e : entry_t do
    if table[e].phase != Free & table[e].line = victim_line & !table[e].victim then
      assert FAULT = 2 | table[e].phase = Ready & !table[e].inherited | table[e].phase = Held
        "victim line has a lookup behind it";
      if table[e].phase = Ready then
        converted := true;
        younger := e;
      endif;
    endif;
  endfor;

  undefine table[v];
  table[v].line := victim_line;
  table[v].victim := true;
  table[v].count := count_targets(targets);
  table[v].phase := AckWait;
  table[v].tail := !converted;
  if converted then
    table[younger].phase := Held;
    table[younger].pred := v;
    undefine table[younger].inherited;
  endif;
  if table[v].count > 0 then
    send_invalidations(v, victim_line, targets);
  else
    release(v);
  endif;
  clear_way(w);
  return true;
end;

function first_free_way() : 0..WAYS;
begin
  for w : way_t do
    if !dir[w].valid then
      return w;
    endif;
  endfor;
  return WAYS;
end;

procedure lookup(e : entry_t);
var l : line_t;
    r : agent_t;
    op : op_t;
    w : 0..WAYS;
    targets : targets_t;
    response : response_t;
    n : count_t;
begin
  l := table[e].line;
  r := table[e].requester;
  op := table[e].op;
  for a : agent_t do
    targets[a] := false;
  endfor;
  w := find_way(l);

  -- miss
  if w = WAYS then
    if op = Evict then
      response := EvictDone;
    else
      w := first_free_way();
      if w = WAYS then
        if !evict(r) then
          table[e].phase := WaitWay;
          undefine table[e].inherited;
          return;
        endif;
        w := first_free_way();
      endif;
      set_alone(w, l, r, op != ReadShared);
      response := (op = ReadShared) ? GrantShared : GrantOwned;
      if FAULT = 3 & op = Upgrade then
        response := GrantOwnedKeep;
      endif;
    endif;

  -- owned by the requester
  elsif owner_is(w, r) then
    switch op
    case ReadShared:
      dir[w].owned := false;
      response := GrantShared;
    case ReadUnique:
      response := GrantOwned;
    case Upgrade:
      response := GrantOwnedKeep;
    case Evict:
      clear_way(w);
      response := EvictDone;
    endswitch;

  -- owned by another agent
  elsif dir[w].owned then
    if op = Evict then
      response := EvictDone;
    else
      collect_targets(w, r, true, targets);
      set_alone(w, l, r, op != ReadShared);
      response := (op = ReadShared) ? GrantShared : GrantOwned;
    endif;

  -- shared
  else
    switch op
    case ReadShared:
      add_sharer(w, r);
      response := GrantShared;
    case ReadUnique, Upgrade:
      if op = Upgrade & (is_pointer(w, r) | !is_core(r) & dir[w].die) then
        response := GrantOwnedKeep;
      else
        response := GrantOwned;
      endif;
      collect_targets(w, r, true, targets);
      set_alone(w, l, r, true);
    case Evict:
      remove_sharer(w, r);
      response := EvictDone;
    endswitch;
  endif;

  serve_in_order(e, l);
  table[e].response := response;
  undefine table[e].inherited;
  n := count_targets(targets);
  table[e].count := n;
  if n > 0 then
    table[e].phase := AckWait;
    send_invalidations(e, l, targets);
  else
    table[e].phase := CplReady;
  endif;
end;

-- checks

-- a step that needs no new request: a message in flight, a lookup or a completion
function can_progress() : boolean;
begin
  return exists a : agent_t do exists l : line_t do
           !isundefined(channel[a][l].request) | !isundefined(channel[a][l].inv)
           | !isundefined(channel[a][l].ack) | !isundefined(channel[a][l].cpl)
           | !isundefined(channel[a][l].gack) end end
         | exists e : entry_t do table[e].phase = Ready | table[e].phase = CplReady end;
end;

-- start

startstate
begin
  for w : way_t do
    clear_way(w);
  endfor;
  rr := 0;
  for e : entry_t do
    undefine table[e];
    table[e].phase := Free;
  endfor;
  for a : agent_t do
    for l : line_t do
      agent[a][l].copy := Invalid;
      agent[a][l].pending := false;
      undefine agent[a][l].op;
      undefine channel[a][l];
    endfor;
  endfor;
  for l : line_t do
    undefine arrival[l];
    arrivals[l] := 0;
  endfor;
end;

-- agents

ruleset a : agent_t; l : line_t; op : op_t do
  rule "agent sends request"
    !agent[a][l].pending
    & (agent[a][l].copy = Invalid & (op = ReadShared | op = ReadUnique)
       | agent[a][l].copy = Shared & (op = Upgrade | op = Evict)
       | agent[a][l].copy = Owned & op = Evict)
  ==>
  begin
    agent[a][l].pending := true;
    agent[a][l].op := op;
    channel[a][l].request := op;
    if op = Evict then
      agent[a][l].copy := Invalid;
    endif;
  end;
end;

ruleset a : agent_t; l : line_t do
  rule "agent takes invalidation"
    !isundefined(channel[a][l].inv)
  ==>
  begin
    assert isundefined(channel[a][l].ack) "second acknowledgment in flight";
    agent[a][l].copy := Invalid;
    channel[a][l].ack := channel[a][l].inv;
    undefine channel[a][l].inv;
  end;

  rule "agent takes completion"
    !isundefined(channel[a][l].cpl)
  ==>
  var response : response_t;
  begin
    response := channel[a][l].cpl;
    assert agent[a][l].pending "completion without a request";
    switch agent[a][l].op
    case ReadShared:
      assert response = GrantShared "unexpected completion for ReadShared";
    case ReadUnique:
      assert response = GrantOwned "unexpected completion for ReadUnique";
    case Upgrade:
      assert response = GrantOwned | response = GrantOwnedKeep "unexpected completion for Upgrade";
    case Evict:
      assert response = EvictDone "unexpected completion for Evict";
    endswitch;
    if response = GrantOwnedKeep then
      assert agent[a][l].copy = Shared "GrantOwnedKeep to an agent without the data";
    endif;

    switch response
    case GrantShared:
      agent[a][l].copy := Shared;
    case GrantOwned, GrantOwnedKeep:
      agent[a][l].copy := Owned;
    case EvictDone:
    endswitch;
    if response != EvictDone & FAULT != 1 then
      assert isundefined(channel[a][l].gack) "second grant acknowledgment in flight";
      channel[a][l].gack := channel[a][l].cpl_entry;
    endif;
    agent[a][l].pending := false;
    undefine agent[a][l].op;
    undefine channel[a][l].cpl;
    undefine channel[a][l].cpl_entry;
  end;
end;

-- directory

ruleset a : agent_t; l : line_t do
  rule "request arrives"
    !isundefined(channel[a][l].request)
  ==>
  var f : entry_t;
      t : entry_t;
      held : boolean;
  begin
    held := has_tail(l);
    if held then
      t := tail_of(l);
      table[t].tail := false;
    endif;

    f := free_entry();
    undefine table[f];
    table[f].line := l;
    table[f].op := channel[a][l].request;
    table[f].requester := a;
    table[f].victim := false;
    table[f].tail := true;
    if held then
      table[f].phase := Held;
      table[f].pred := t;
    else
      table[f].phase := Ready;
      table[f].inherited := false;
    endif;
    arrival[l][arrivals[l]] := f;
    arrivals[l] := arrivals[l] + 1;
    undefine channel[a][l].request;
  end;

  rule "acknowledgment arrives"
    !isundefined(channel[a][l].ack)
  ==>
  var e : entry_t;
  begin
    e := channel[a][l].ack;
    undefine channel[a][l].ack;
    assert table[e].phase = AckWait & table[e].line = l & table[e].count > 0
      "acknowledgment for no waiting entry";
    table[e].count := table[e].count - 1;
    if table[e].count = 0 then
      if table[e].victim then
        release(e);
      else
        table[e].phase := CplReady;
      endif;
    endif;
  end;

  rule "grant acknowledgment arrives"
    !isundefined(channel[a][l].gack)
  ==>
  var e : entry_t;
  begin
    e := channel[a][l].gack;
    undefine channel[a][l].gack;
    assert table[e].phase = GackWait & table[e].line = l & table[e].requester = a
      "grant acknowledgment for no granting entry";
    release(e);
  end;
end;

ruleset e : entry_t do
  rule "lookup"
    table[e].phase = Ready
  ==>
  begin
    lookup(e);
  end;

  rule "completion sent"
    table[e].phase = CplReady
  ==>
  var a : agent_t;
      l : line_t;
  begin
    a := table[e].requester;
    l := table[e].line;
    assert isundefined(channel[a][l].cpl) "second completion in flight";
    channel[a][l].cpl := table[e].response;
    if table[e].response = EvictDone | FAULT = 1 then
      release(e);
    else
      channel[a][l].cpl_entry := e;
      table[e].phase := GackWait;
    endif;
  end;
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
      agent[a][l].copy != Invalid ->
        !isundefined(channel[a][l].inv)
        | find_way(l) < WAYS & may_hold(find_way(l), a)
          & (agent[a][l].copy = Owned -> dir[find_way(l)].owned)
    end
  end;

invariant "owned line names one agent"
  forall w : way_t do
    dir[w].valid & dir[w].owned ->
      !dir[w].overflow & (dir[w].cluster != dir[w].die)
  end;

invariant "outstanding work can progress without new requests"
  (exists e : entry_t do table[e].phase != Free end
   | exists a : agent_t do exists l : line_t do !isundefined(channel[a][l].request) end end)
  -> can_progress();
