-- Timberline-SF with its mesh stop, home tracker and two core pairs

-- The filter is cut down to one set of one way, so two lines make it evict,
-- with 2 response slots (8) and 1 credit per response port (8). The core
-- pairs and the tracker send BUDGET requests in a round, and a new round
-- starts only when everything is quiet, so a request that never completes
-- ends in a state with no rule enabled.
const
  PAIRS : 2;
  LINES : 2;
  QUEUE_DEPTH : 2*PAIRS+1;
  SLOTS : 2;
  CREDITS : 1;
  INBOX_DEPTH : 8;
  BUDGET : 4;
  SAME_CYCLE_SPLIT : false;

type
  Pair : 0..PAIRS-1;
  Line : 0..LINES-1;
  Agent : 0..2*PAIRS;
  Port : 0..1;
  Choice : 0..3;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  SlotIndex : 0..SLOTS-1;
  SlotCount : 0..SLOTS;
  ChannelIndex : 0..2*PAIRS;
  ChannelCount : 0..2*PAIRS+1;
  InboxIndex : 0..INBOX_DEPTH-1;
  InboxCount : 0..INBOX_DEPTH;
  Rank : 0..QUEUE_DEPTH+1;

  Opcode : enum { READ_SHARED, READ_UNIQUE, EVICT, INVALIDATE };
  EntryState : enum { ENTRY_I, ENTRY_S, ENTRY_E };
  Copy : enum { COPY_I, COPY_S, COPY_E };
  Want : enum { WANT_NONE, WANT_S, WANT_E };
  MessageKind : enum { DATA_S, DATA_E, INV, DOWN, EVICT_ACK };
  Presence : array [Pair] of boolean;

  Request : record
    agent : Agent;
    line : Line;
    opcode : Opcode;
    rank : Rank;
  end;

  Response : record
    agent : Agent;
    line : Line;
    opcode : Opcode;
    port : Port;
    hit : boolean;
    state : EntryState;
    presence : Presence;
    victim_valid : boolean;
    victim_line : Line;
    victim_presence : Presence;
  end;

  Message : record
    kind : MessageKind;
    line : Line;
  end;

var
  copy : array [Pair] of array [Line] of Copy;
  want : array [Pair] of array [Line] of Want;
  evicting : array [Pair] of array [Line] of boolean;
  outstanding : array [Agent] of boolean;
  at_mesh : array [Agent] of boolean;
  pending : array [Agent] of Request;
  port_valid : array [Port] of boolean;
  port : array [Port] of Request;
  queue : array [QueueIndex] of Request;
  queue_count : QueueCount;
  entry_tag : Line;
  entry_state : EntryState;
  entry_presence : Presence;
  buffer : array [SlotIndex] of Response;
  buffer_count : SlotCount;
  credit : array [Port] of 0..CREDITS;
  owed : array [Port] of 0..CREDITS;
  channel : array [ChannelIndex] of Response;
  channel_count : ChannelCount;
  inbox : array [Pair] of array [InboxIndex] of Message;
  inbox_count : array [Pair] of InboxCount;
  budget : 0..BUDGET;

-- common functions

-- each pair has a read agent (2p) and an evict agent (2p+1); the tracker is
-- the last agent
function pair_of(a : Agent) : Pair;
begin
  return a / 2;
end;

function tracker() : Agent;
begin
  return 2 * PAIRS;
end;

function no_presence() : Presence;
var p : Presence;
begin
  for i : Pair do p[i] := false; end;
  return p;
end;

function presence_count(p : Presence) : 0..PAIRS;
var n : 0..PAIRS;
begin
  n := 0;
  for i : Pair do
    if p[i] then n := n + 1; endif;
  end;
  return n;
end;

function line_queued(l : Line) : boolean;
begin
  for i : QueueIndex do
    if i < queue_count then
      if queue[i].line = l then return true; endif;
    endif;
  end;
  return false;
end;

-- a response still on its way to the tracker that will invalidate or
-- downgrade a copy

function response_invalidates(r : Response; p : Pair; l : Line) : boolean;
begin
  if r.victim_valid then
    if r.victim_line = l & r.victim_presence[p] then return true; endif;
  endif;
  if r.line = l & r.hit & r.presence[p] then
    if r.opcode = INVALIDATE then return true; endif;
    if r.opcode = READ_UNIQUE & pair_of(r.agent) != p then return true; endif;
  endif;
  return false;
end;

function response_downgrades(r : Response; p : Pair; l : Line) : boolean;
begin
  return r.line = l & r.opcode = READ_SHARED & r.hit & r.state = ENTRY_E
         & r.presence[p] & pair_of(r.agent) != p;
end;

function invalidation_pending(p : Pair; l : Line) : boolean;
begin
  for i : InboxIndex do
    if i < inbox_count[p] then
      if inbox[p][i].kind = INV & inbox[p][i].line = l then return true; endif;
    endif;
  end;
  for i : SlotIndex do
    if i < buffer_count then
      if response_invalidates(buffer[i], p, l) then return true; endif;
    endif;
  end;
  for i : ChannelIndex do
    if i < channel_count then
      if response_invalidates(channel[i], p, l) then return true; endif;
    endif;
  end;
  return false;
end;

function downgrade_pending(p : Pair; l : Line) : boolean;
begin
  for i : InboxIndex do
    if i < inbox_count[p] then
      if inbox[p][i].kind = DOWN & inbox[p][i].line = l then return true; endif;
    endif;
  end;
  for i : SlotIndex do
    if i < buffer_count then
      if response_downgrades(buffer[i], p, l) then return true; endif;
    endif;
  end;
  for i : ChannelIndex do
    if i < channel_count then
      if response_downgrades(channel[i], p, l) then return true; endif;
    endif;
  end;
  return false;
end;

function on_channel(pt : Port) : ChannelCount;
var n : ChannelCount;
begin
  n := 0;
  for i : ChannelIndex do
    if i < channel_count then
      if channel[i].port = pt then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function quiet() : boolean;
begin
  for a : Agent do
    if outstanding[a] then return false; endif;
  end;
  for p : Pair do
    if inbox_count[p] > 0 then return false; endif;
  end;
  return owed[0] = 0 & owed[1] = 0;
end;

procedure send(p : Pair; k : MessageKind; l : Line);
begin
  assert inbox_count[p] < INBOX_DEPTH "core inbox overflow";
  inbox[p][inbox_count[p]].kind := k;
  inbox[p][inbox_count[p]].line := l;
  inbox_count[p] := inbox_count[p] + 1;
end;

-- the filter: one set of one way, so a second line evicts the first

procedure lookup(r : Request);
var
  result : Response;
  hit : boolean;
begin
  undefine result;
  result.agent := r.agent;
  result.line := r.line;
  result.opcode := r.opcode;
  result.hit := false;
  result.state := ENTRY_I;
  result.presence := no_presence();
  result.victim_valid := false;
  hit := entry_state != ENTRY_I & entry_tag = r.line;

  if hit then
    result.hit := true;
    result.state := entry_state;
    result.presence := entry_presence;
    switch r.opcode
      case READ_SHARED:
        entry_presence[pair_of(r.agent)] := true;
        entry_state := ENTRY_S;
      case READ_UNIQUE:
        entry_presence := no_presence();
        entry_presence[pair_of(r.agent)] := true;
        entry_state := ENTRY_E;
      case EVICT:
        entry_presence[pair_of(r.agent)] := false;
        if presence_count(entry_presence) = 0 then entry_state := ENTRY_I; endif;
      case INVALIDATE:
        entry_presence := no_presence();
        entry_state := ENTRY_I;
    endswitch;
  elsif r.opcode = READ_SHARED | r.opcode = READ_UNIQUE then
    if entry_state != ENTRY_I then
      result.victim_valid := true;
      result.victim_line := entry_tag;
      result.victim_presence := entry_presence;
    endif;
    entry_tag := r.line;
    entry_presence := no_presence();
    entry_presence[pair_of(r.agent)] := true;
    entry_state := (r.opcode = READ_SHARED ? ENTRY_S : ENTRY_E);
  endif;

  assert buffer_count < SLOTS "grant without a response slot";
  buffer[buffer_count] := result;
  buffer_count := buffer_count + 1;
end;

-- same-line order: a grant must have no same-line request accepted in an
-- earlier cycle still waiting
procedure retire_rank(r : Request);
begin
  assert r.rank = 0 "same-line order broken at the grant";
  for i : QueueIndex do
    if i < queue_count then
      if queue[i].line = r.line & queue[i].rank > 0 then queue[i].rank := queue[i].rank - 1; endif;
    endif;
  end;
  for p : Port do
    if port_valid[p] then
      if port[p].line = r.line & port[p].rank > 0 then port[p].rank := port[p].rank - 1; endif;
    endif;
  end;
end;

procedure enqueue(r : Request);
begin
  assert queue_count < QUEUE_DEPTH "replay queue overflow";
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

procedure dequeue(i : QueueIndex);
begin
  for j : QueueIndex do
    if j >= i & j + 1 < queue_count then queue[j] := queue[j+1]; endif;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

-- a queued entry can issue when no older entry has its line
function replay_ready(i : QueueIndex) : boolean;
begin
  if i >= queue_count then return false; endif;
  return !exists j : QueueIndex do j < i & queue[j].line = queue[i].line endexists;
end;

-- core pairs: a pair may re-read a line while its eviction of that line
-- is still on its way, so two of its requests to one line can be in flight

ruleset p : Pair; l : Line; op : Opcode do
  rule "core pair sends a request"
    budget > 0
    & ((op = READ_SHARED & !outstanding[2*p] & copy[p][l] = COPY_I & want[p][l] = WANT_NONE)
       | (op = READ_UNIQUE & !outstanding[2*p] & copy[p][l] != COPY_E & want[p][l] = WANT_NONE)
       | (op = EVICT & !outstanding[2*p+1] & copy[p][l] != COPY_I & want[p][l] = WANT_NONE))
  ==>
  var a : Agent;
  begin
    a := 2 * p;
    switch op
      case READ_SHARED: want[p][l] := WANT_S;
      case READ_UNIQUE: want[p][l] := WANT_E;
      case EVICT:
        a := 2 * p + 1;
        copy[p][l] := COPY_I;
        evicting[p][l] := true;
    endswitch;
    outstanding[a] := true;
    at_mesh[a] := true;
    pending[a].agent := a;
    pending[a].line := l;
    pending[a].opcode := op;
    budget := budget - 1;
  end;
end;

ruleset p : Pair do
  rule "core pair takes a message"
    inbox_count[p] > 0
  ==>
  var
    m : Message;
  begin
    m := inbox[p][0];
    switch m.kind
      case DATA_S:
        if want[p][m.line] != WANT_S then error "unexpected shared data"; endif;
        want[p][m.line] := WANT_NONE;
        copy[p][m.line] := COPY_S;
      case DATA_E:
        if want[p][m.line] != WANT_E then error "unexpected exclusive data"; endif;
        want[p][m.line] := WANT_NONE;
        copy[p][m.line] := COPY_E;
      case INV:
        if copy[p][m.line] = COPY_I & !evicting[p][m.line] then error "unexpected invalidation"; endif;
        copy[p][m.line] := COPY_I;
      case DOWN:
        if copy[p][m.line] != COPY_E & !evicting[p][m.line] then error "unexpected downgrade"; endif;
        if copy[p][m.line] = COPY_E then copy[p][m.line] := COPY_S; endif;
      case EVICT_ACK:
        if !evicting[p][m.line] then error "unexpected evict acknowledge"; endif;
        evicting[p][m.line] := false;
    endswitch;
    for i : InboxIndex do
      if i + 1 < inbox_count[p] then inbox[p][i] := inbox[p][i+1]; endif;
    end;
    undefine inbox[p][inbox_count[p] - 1];
    inbox_count[p] := inbox_count[p] - 1;
  end;
end;

-- home tracker

ruleset l : Line do
  rule "tracker sends an invalidate"
    !outstanding[tracker()] & budget > 0
  ==>
  begin
    outstanding[tracker()] := true;
    at_mesh[tracker()] := true;
    pending[tracker()].agent := tracker();
    pending[tracker()].line := l;
    pending[tracker()].opcode := INVALIDATE;
    budget := budget - 1;
  end;
end;

rule "tracker takes a response"
  channel_count > 0
==>
var
  r : Response;
begin
  r := channel[0];
  if !outstanding[r.agent] | at_mesh[r.agent] then error "response to no outstanding request"; endif;
  if pending[r.agent].line != r.line | pending[r.agent].opcode != r.opcode then
    error "response does not match the request";
  endif;

  if r.victim_valid then
    for q : Pair do
      if r.victim_presence[q] then send(q, INV, r.victim_line); endif;
    end;
  endif;
  switch r.opcode
    case READ_SHARED:
      if r.hit & r.state = ENTRY_E then
        for q : Pair do
          if r.presence[q] & q != pair_of(r.agent) then send(q, DOWN, r.line); endif;
        end;
      endif;
      send(pair_of(r.agent), DATA_S, r.line);
    case READ_UNIQUE:
      if r.hit then
        for q : Pair do
          if r.presence[q] & q != pair_of(r.agent) then send(q, INV, r.line); endif;
        end;
      endif;
      send(pair_of(r.agent), DATA_E, r.line);
    case EVICT:
      send(pair_of(r.agent), EVICT_ACK, r.line);
    case INVALIDATE:
      if r.hit then
        for q : Pair do
          if r.presence[q] then send(q, INV, r.line); endif;
        end;
      endif;
  endswitch;

  outstanding[r.agent] := false;
  undefine pending[r.agent];
  assert owed[r.port] < CREDITS "tracker holds more credits than it gave";
  owed[r.port] := owed[r.port] + 1;
  for i : ChannelIndex do
    if i + 1 < channel_count then channel[i] := channel[i+1]; endif;
  end;
  undefine channel[channel_count - 1];
  channel_count := channel_count - 1;
end;

ruleset pt : Port do
  rule "tracker returns a credit"
    owed[pt] > 0
  ==>
  begin
    assert credit[pt] < CREDITS "credit count above its reset value";
    owed[pt] := owed[pt] - 1;
    credit[pt] := credit[pt] + 1;
  end;
end;

-- mesh stop puts a request on a free request port

-- The mesh stop keeps each pair's requests in order, and unless
-- SAME_CYCLE_SPLIT is set it never puts two requests of one pair to one line
-- on the two ports in the same cycle, because those may be answered in
-- either order.
function mesh_order_ok(a : Agent) : boolean;
var other : Agent;
begin
  if a = tracker() then return true; endif;
  other := (a % 2 = 0 ? a + 1 : a - 1);
  if !outstanding[other] then return true; endif;
  if pending[other].line != pending[a].line then return true; endif;
  if a % 2 = 0 & at_mesh[other] then return false; endif;
  if SAME_CYCLE_SPLIT then return true; endif;
  for pt : Port do
    if port_valid[pt] then
      if port[pt].agent = other then return false; endif;
    endif;
  end;
  return true;
end;

ruleset a : Agent; pt : Port do
  rule "mesh stop presents a request"
    at_mesh[a] & !port_valid[pt] & mesh_order_ok(a)
  ==>
  var n : Rank;
  begin
    n := 0;
    for i : QueueIndex do
      if i < queue_count then
        if queue[i].line = pending[a].line then n := n + 1; endif;
      endif;
    end;
    port[pt] := pending[a];
    port[pt].rank := n;
    port_valid[pt] := true;
    at_mesh[a] := false;
  end;
end;

-- scheduling cycle: grant at most one of the replay entry and the two
-- port requests, queue the port requests that lose

ruleset choice : Choice; index : QueueIndex do
  rule "filter schedules"
    (choice = 1 | index = 0)
    & ((choice = 0 & (port_valid[0] | port_valid[1]))
       | (choice = 1 & buffer_count < SLOTS & replay_ready(index))
       | (choice >= 2 & port_valid[choice - 2] & buffer_count < SLOTS
          & !line_queued(port[choice - 2].line)))
  ==>
  var
    granted : Request;
  begin
    if choice = 1 then
      granted := queue[index];
      retire_rank(granted);
      dequeue(index);
      lookup(granted);
    elsif choice >= 2 then
      granted := port[choice - 2];
      port_valid[choice - 2] := false;
      undefine port[choice - 2];
      retire_rank(granted);
      lookup(granted);
    endif;
    for pt : Port do
      if port_valid[pt] then
        enqueue(port[pt]);
        port_valid[pt] := false;
        undefine port[pt];
      endif;
    end;
  end;
end;

-- response ports with credits

ruleset pt : Port do
  rule "response leaves on a port"
    buffer_count > 0 & credit[pt] > 0
  ==>
  begin
    channel[channel_count] := buffer[0];
    channel[channel_count].port := pt;
    channel_count := channel_count + 1;
    credit[pt] := credit[pt] - 1;
    for i : SlotIndex do
      if i + 1 < buffer_count then buffer[i] := buffer[i+1]; endif;
    end;
    undefine buffer[buffer_count - 1];
    buffer_count := buffer_count - 1;
  end;
end;

rule "new round of requests"
  budget = 0 & quiet()
==>
begin
  budget := BUDGET;
end;

startstate
begin
  for p : Pair do
    for l : Line do
      copy[p][l] := COPY_I;
      want[p][l] := WANT_NONE;
      evicting[p][l] := false;
    end;
    inbox_count[p] := 0;
    undefine inbox[p];
  end;
  for a : Agent do
    outstanding[a] := false;
    at_mesh[a] := false;
    undefine pending[a];
  end;
  for pt : Port do
    port_valid[pt] := false;
    undefine port[pt];
    credit[pt] := CREDITS;
    owed[pt] := 0;
  end;
  undefine queue;
  queue_count := 0;
  entry_tag := 0;
  entry_state := ENTRY_I;
  entry_presence := no_presence();
  undefine buffer;
  buffer_count := 0;
  undefine channel;
  channel_count := 0;
  budget := BUDGET;
end;

-- properties

invariant "inclusion: every copy is in the presence vector or being invalidated"
  forall p : Pair do forall l : Line do
    copy[p][l] != COPY_I ->
      ((entry_state != ENTRY_I & entry_tag = l & entry_presence[p]) | invalidation_pending(p, l))
  end end;

-- The tracker here sends invalidations and grants without waiting for
-- acknowledgements, so a copy on its way out can briefly sit beside the new
-- owner. Ownership is checked for copies with nothing on the way to them.
invariant "ownership: an exclusive copy is the only copy"
  forall p : Pair do forall l : Line do
    (copy[p][l] = COPY_E & !invalidation_pending(p, l) & !downgrade_pending(p, l)) ->
      forall q : Pair do
        q = p | copy[q][l] = COPY_I | invalidation_pending(q, l)
      end
  end end;

invariant "entry state agrees with its presence vector"
  (entry_state = ENTRY_I -> presence_count(entry_presence) = 0)
  & (entry_state = ENTRY_S -> presence_count(entry_presence) >= 1)
  & (entry_state = ENTRY_E -> presence_count(entry_presence) = 1);

invariant "credits stay within the reset count"
  forall pt : Port do
    credit[pt] + owed[pt] + on_channel(pt) = CREDITS
  end;
