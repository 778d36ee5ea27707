-- Timberline-SF top scheduler and one bank, cycle by cycle

-- The sizes are cut down from the design: 8 replay entries (32), 2 response
-- slots (8) and 1 credit per response port (8). READY_FREE_MIN stays 6
-- because it comes from two ports and three cycles of registered ready,
-- which the model keeps. BUDGET bounds the requests of one run (0 means no
-- bound) and LAST_INPUT the request kinds used. With HOLD_BLOCKS_REPLAY
-- false, other replay entries of a held bank may still be picked.
const
  DEPTH : 8;
  READY_FREE_MIN : 6;
  SLOTS : 2;
  CREDITS : 1;
  WQ_DEPTH : 2;
  VERSIONS : 8;
  HOLD_BLOCKS_REPLAY : true;
  OVERTAKE_LIMIT : 1;
  LAST_INPUT : 4;
  BUDGET : 5;
  DRAIN_LIMIT : 64;

type
  Line : 0..3;
  SetIndex : 0..2;
  Sub : 0..1;
  Word : 0..1;
  Version : 0..VERSIONS-1;
  QueueIndex : 0..DEPTH-1;
  QueueCount : 0..DEPTH;
  Rank : 0..DEPTH+2;
  Port : 0..1;
  Input : 0..6;
  Operation : 0..2;
  CreditCount : 0..CREDITS;
  SlotCount : 0..SLOTS;
  WriteCount : 0..WQ_DEPTH;
  WriteIndex : 0..WQ_DEPTH-1;
  Source : 0..3;

  Request : record
    valid : boolean;
    line : Line;
    write : boolean;
    operation : Operation;
    rank : Rank;
    paired : boolean;
  end;

  Entry : record
    line : Line;
    write : boolean;
    operation : Operation;
    rank : Rank;
    paired : boolean;
    dep : array [QueueIndex] of boolean;
  end;

  Lookup : record
    valid : boolean;
    line : Line;
    write : boolean;
    operation : Operation;
    data : array [Word] of Version;
    plru : Version;
  end;

  Result : record
    valid : boolean;
    set : SetIndex;
    write : boolean;
    do_write : boolean;
    word : Word;
    data : Version;
    plru_write : boolean;
    plru : Version;
  end;

  WriteEntry : record
    set : SetIndex;
    word : Word;
    do_write : boolean;
    data : Version;
  end;

  WriteQueue : record
    count : WriteCount;
    entries : array [WriteIndex] of WriteEntry;
  end;

  Popped : record
    valid : boolean;
    entry : WriteEntry;
  end;

-- The replay queue is kept oldest first, so the array order is the age
-- matrix. The dependency matrix dep is kept as in the design and moves with
-- its entries.
var
  ready : boolean;
  port : array [Port] of Request;
  queue : array [QueueIndex] of Entry;
  queue_count : QueueCount;
  issuing : boolean;
  issue_index : QueueIndex;
  hold : boolean;
  hold_index : QueueIndex;
  overtakes : 0..OVERTAKE_LIMIT+1;
  prio : Port;
  slot_free : SlotCount;
  top_copy : array [Sub] of WriteCount;
  copy_one_back : array [Sub] of WriteCount;
  copy_two_back : array [Sub] of WriteCount;
  crossbar : Lookup;
  bank_input : Lookup;
  stage4 : Lookup;
  stage5 : Lookup;
  stage6 : Result;
  stage7 : Result;
  stage8 : Result;
  write_queue : array [Sub] of WriteQueue;
  popped : array [Sub] of Popped;
  macro : array [SetIndex] of array [Word] of Version;
  plru_macro : array [SetIndex] of Version;
  buffer : SlotCount;
  credit : array [Port] of CreditCount;
  credit_pin : array [Port] of boolean;
  pins : array [Port] of boolean;
  owed : array [Port] of CreditCount;
  budget : 0..BUDGET;
  quiet : 0..DRAIN_LIMIT;

-- line map: X and Y share set A in sub 0, W is set B in sub 0, Z is set C in sub 1

function line_set(l : Line) : SetIndex;
begin
  if l <= 1 then return 0; endif;
  if l = 2 then return 1; endif;
  return 2;
end;

function line_word(l : Line) : Word;
begin
  if l = 1 then return 1; endif;
  return 0;
end;

function set_sub(s : SetIndex) : Sub;
begin
  if s = 2 then return 1; endif;
  return 0;
end;

function line_sub(l : Line) : Sub;
begin
  return set_sub(line_set(l));
end;

-- requests: 1 X READ_SHARED, 2 Z READ_SHARED, 3 Y EVICT hit, 4 W READ_SHARED,
-- 5 X INVALIDATE miss, 6 X LOOKUP; the operation is what the bank does in
-- cycle 5 (0 no write, 1 word write, 2 word and PLRU write)
function input_line(i : Input) : Line;
begin
  switch i
    case 2: return 3;
    case 3: return 1;
    case 4: return 2;
  else
    return 0;
  endswitch;
end;

function input_write(i : Input) : boolean;
begin
  return i != 6;
end;

function input_operation(i : Input) : Operation;
begin
  switch i
    case 3: return 1;
    case 5, 6: return 0;
  else
    return 2;
  endswitch;
end;

-- common functions

procedure clear_request(var r : Request);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_lookup(var l : Lookup);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_result(var r : Result);
begin
  undefine r;
  r.valid := false;
end;

function in_queue(l : Line) : boolean;
var n : QueueCount;
begin
  n := queue_count;
  for i : QueueIndex do
    if i < n then
      if queue[i].line = l then return true; endif;
    endif;
  end;
  return false;
end;

function has_older(i : QueueIndex) : boolean;
begin
  for j : QueueIndex do
    if j < i then
      if queue[i].dep[j] then return true; endif;
    endif;
  end;
  return false;
end;

function system_empty() : boolean;
begin
  return queue_count = 0 & !port[0].valid & !port[1].valid & !crossbar.valid & !bank_input.valid
         & !stage4.valid & !stage5.valid & !stage6.valid & !stage7.valid & !stage8.valid & buffer = 0
         & !pins[0] & !pins[1] & write_queue[0].count = 0 & write_queue[1].count = 0;
end;

-- The lookup granted three cycles ago is now in cycle 4 and pushes its write
-- in the cycle in which a lookup granted now reads its sub-bank.
function push_in_read_cycle(s : Sub) : boolean;
begin
  return stage4.valid & stage4.write & line_sub(stage4.line) = s;
end;

function bank_ok(l : Line) : boolean;
begin
  return slot_free > 0
         & top_copy[line_sub(l)] + (push_in_read_cycle(line_sub(l)) ? 1 : 0) <= WQ_DEPTH;
end;

function credit_owed() : boolean;
begin
  return owed[0] + owed[1] + (pins[0] ? 1 : 0) + (pins[1] ? 1 : 0) > 0;
end;

procedure remove_entry(r : QueueIndex);
begin
  for i : QueueIndex do
    if i >= r & i + 1 < queue_count then queue[i] := queue[i+1]; endif;
  end;
  for i : QueueIndex do
    if i + 1 < queue_count then
      for j : QueueIndex do
        if j >= r & j + 1 < DEPTH then queue[i].dep[j] := queue[i].dep[j+1]; endif;
      end;
      queue[i].dep[DEPTH-1] := false;
    endif;
  end;
  undefine queue[queue_count-1];
  queue_count := queue_count - 1;
end;

procedure append_entry(r : Request);
begin
  assert queue_count < DEPTH "replay queue overflow";
  queue[queue_count].line := r.line;
  queue[queue_count].write := r.write;
  queue[queue_count].operation := r.operation;
  queue[queue_count].rank := r.rank;
  queue[queue_count].paired := r.paired;
  for j : QueueIndex do
    queue[queue_count].dep[j] := false;
    if j < queue_count then
      queue[queue_count].dep[j] := queue[j].line = r.line;
    endif;
  end;
  queue_count := queue_count + 1;
end;

-- same-line order: a grant must be the oldest pending request of its line,
-- except that a pair accepted together may go in either order
procedure check_and_retire_rank(l : Line; rank : Rank; paired : boolean);
begin
  assert rank = 0 | (paired & rank = 1) "same-line order broken at the grant";
  for i : QueueIndex do
    if i < queue_count & queue[i].line = l & queue[i].rank > rank then queue[i].rank := queue[i].rank - 1; endif;
  end;
  for p : Port do
    if port[p].valid & port[p].line = l & port[p].rank > rank then
      port[p].rank := port[p].rank - 1;
    endif;
  end;
end;

-- versions are kept relative to the sequential result, so a write of a word
-- moves every older copy of that word one step further behind
function older(v : Version) : Version;
begin
  return (v + VERSIONS - 1) % VERSIONS;
end;

procedure age_word(s : SetIndex; k : Word);
begin
  macro[s][k] := older(macro[s][k]);
  for sub : Sub do
    for i : WriteIndex do
      if i < write_queue[sub].count then
        if write_queue[sub].entries[i].do_write & write_queue[sub].entries[i].set = s & write_queue[sub].entries[i].word = k then
          write_queue[sub].entries[i].data := older(write_queue[sub].entries[i].data);
        endif;
      endif;
    end;
    if popped[sub].valid then
      if popped[sub].entry.do_write & popped[sub].entry.set = s & popped[sub].entry.word = k then
        popped[sub].entry.data := older(popped[sub].entry.data);
      endif;
    endif;
  end;
  if stage4.valid then
    if line_set(stage4.line) = s then stage4.data[k] := older(stage4.data[k]); endif;
  endif;
  if stage5.valid then
    if line_set(stage5.line) = s then stage5.data[k] := older(stage5.data[k]); endif;
  endif;
  if stage6.valid then
    if stage6.set = s & stage6.do_write & stage6.word = k then stage6.data := older(stage6.data); endif;
  endif;
end;

procedure age_plru(s : SetIndex);
begin
  plru_macro[s] := older(plru_macro[s]);
  if stage4.valid then
    if line_set(stage4.line) = s then stage4.plru := older(stage4.plru); endif;
  endif;
  if stage5.valid then
    if line_set(stage5.line) = s then stage5.plru := older(stage5.plru); endif;
  endif;
  if stage6.valid then
    if stage6.set = s & stage6.plru_write then stage6.plru := older(stage6.plru); endif;
  endif;
  if stage7.valid then
    if stage7.set = s & stage7.plru_write then stage7.plru := older(stage7.plru); endif;
  endif;
  if stage8.valid then
    if stage8.set = s & stage8.plru_write then stage8.plru := older(stage8.plru); endif;
  endif;
end;

-- one clock cycle

procedure cycle(input0 : Input; input1 : Input; return_credit : boolean);
var
  cooperative : boolean;
  returned : array [Port] of boolean;
  free_start : QueueCount;
  sent : boolean;
  sent_port : Port;
  push_read : array [Sub] of boolean;
  replay_ok : boolean;
  eligible : array [Port] of boolean;
  grant : Source;
  granted : Request;
  read_sub : array [Sub] of boolean;
  pick_valid : boolean;
  pick : QueueIndex;
  enqueue : array [Port] of boolean;
  view : array [Word] of Version;
  view_plru : Version;
  set_index : SetIndex;
  sub : Sub;
  next_stage6 : Result;
  next_stage4 : Lookup;
  pop : array [Sub] of boolean;
  popped_next : array [Sub] of Popped;
  head : WriteEntry;
  new_port : array [Port] of Request;
  inputs : array [Port] of Input;
  count : QueueCount;
begin
  free_start := DEPTH - queue_count;
  cooperative := input0 = 0 & input1 = 0 & (return_credit | !credit_owed());
  returned[0] := false;
  returned[1] := false;

  -- the bank's write queue must equal the top's copy taken two cycles ago
  for s : Sub do
    assert write_queue[s].count = copy_two_back[s] "write-queue copy differs from the bank";
  end;

  -- response arbitration, cycle 9
  sent := false;
  undefine sent_port;
  if buffer > 0 then
    if credit[0] > 0 then
      sent := true;
      sent_port := 0;
    elsif credit[1] > 0 then
      sent := true;
      sent_port := 1;
    endif;
  endif;

  -- tracker: take responses on the pins, return credits
  for p : Port do
    if pins[p] then
      assert owed[p] < CREDITS "tracker got more responses than credits";
      owed[p] := owed[p] + 1;
    endif;
  end;
  if return_credit then
    if owed[0] > 0 then
      owed[0] := owed[0] - 1;
      returned[0] := true;
    else
      owed[1] := owed[1] - 1;
      returned[1] := true;
    endif;
  endif;

  -- sources, cycle 1
  for s : Sub do
    push_read[s] := push_in_read_cycle(s);
  end;
  replay_ok := false;
  if issuing then
    replay_ok := bank_ok(queue[issue_index].line);
  endif;
  for p : Port do
    eligible[p] := false;
    if port[p].valid then
      eligible[p] := bank_ok(port[p].line) & !in_queue(port[p].line) & !hold;
    endif;
  end;

  -- grant: replay entry first, then the port named by prio
  grant := 0;
  if issuing & replay_ok then
    grant := 1;
  elsif eligible[prio] then
    grant := 2 + prio;
  elsif eligible[1 - prio] then
    grant := 3 - prio;
  endif;
  if eligible[0] & eligible[1] then
    prio := 1 - prio;
  endif;

  -- starvation: count grants to the bank of a held entry that are not that
  -- entry; one is allowed, the entry picked in the cycle of the failed issue
  if hold & grant != 0 & !(grant = 1 & issue_index = hold_index) then
    if overtakes <= OVERTAKE_LIMIT then overtakes := overtakes + 1; endif;
  endif;
  assert overtakes <= OVERTAKE_LIMIT "held replay entry passed too often";

  clear_request(granted);
  if grant = 1 then
    granted.valid := true;
    granted.line := queue[issue_index].line;
    granted.write := queue[issue_index].write;
    granted.operation := queue[issue_index].operation;
    granted.rank := queue[issue_index].rank;
    granted.paired := queue[issue_index].paired;
  elsif grant >= 2 then
    granted := port[grant - 2];
  endif;
  if granted.valid then
    check_and_retire_rank(granted.line, granted.rank, granted.paired);
  endif;
  for s : Sub do
    read_sub[s] := granted.valid & line_sub(granted.line) = s;
  end;

  -- replay pick for the next cycle, a cycle ahead of its issue
  pick_valid := false;
  undefine pick;
  count := queue_count;
  for i : QueueIndex do
    if !pick_valid & i < count then
      if !(issuing & i = issue_index) & (!HOLD_BLOCKS_REPLAY | !hold | i = hold_index) & !has_older(i) then
        pick_valid := true;
        pick := i;
      endif;
    endif;
  end;

  -- replay queue: retire, hold, enqueue
  if issuing then
    if grant = 1 then
      if hold & hold_index = issue_index then
        hold := false;
        undefine hold_index;
        overtakes := 0;
      elsif hold & hold_index > issue_index then
        hold_index := hold_index - 1;
      endif;
      if pick_valid & pick > issue_index then pick := pick - 1; endif;
      remove_entry(issue_index);
    elsif !hold then
      hold := true;
      hold_index := issue_index;
      overtakes := 0;
    endif;
  endif;
  for p : Port do
    enqueue[p] := port[p].valid & grant != 2 + p;
  end;
  if enqueue[0] then append_entry(port[0]); endif;
  if enqueue[1] then append_entry(port[1]); endif;
  issuing := pick_valid;
  if pick_valid then
    issue_index := pick;
  else
    undefine issue_index;
  endif;

  -- top copies of the write queues
  copy_two_back := copy_one_back;
  copy_one_back := top_copy;
  for s : Sub do
    if !read_sub[s] & top_copy[s] > 0 then
      if !push_read[s] then top_copy[s] := top_copy[s] - 1; endif;
    elsif push_read[s] then
      top_copy[s] := top_copy[s] + 1;
    endif;
  end;

  -- bank cycle 5: forwarding, compare with the sequential result, decide
  clear_result(next_stage6);
  if stage5.valid then
    set_index := line_set(stage5.line);
    sub := set_sub(set_index);
    for k : Word do
      view[k] := stage5.data[k];
      if popped[sub].valid then
        if popped[sub].entry.do_write & popped[sub].entry.set = set_index & popped[sub].entry.word = k then
          view[k] := popped[sub].entry.data;
        endif;
      endif;
      for i : WriteIndex do
        if i < write_queue[sub].count then
          if write_queue[sub].entries[i].do_write & write_queue[sub].entries[i].set = set_index & write_queue[sub].entries[i].word = k then
            view[k] := write_queue[sub].entries[i].data;
          endif;
        endif;
      end;
      if stage6.valid then
        if stage6.set = set_index & stage6.do_write & stage6.word = k then
          view[k] := stage6.data;
        endif;
      endif;
      assert view[k] = 0 "forwarded word differs from the sequential result";
    end;
    view_plru := stage5.plru;
    if stage8.valid then
      if stage8.set = set_index & stage8.plru_write then view_plru := stage8.plru; endif;
    endif;
    if stage7.valid then
      if stage7.set = set_index & stage7.plru_write then view_plru := stage7.plru; endif;
    endif;
    if stage6.valid then
      if stage6.set = set_index & stage6.plru_write then view_plru := stage6.plru; endif;
    endif;
    assert view_plru = 0 "forwarded PLRU differs from the sequential result";

    next_stage6.valid := true;
    next_stage6.set := set_index;
    next_stage6.write := stage5.write;
    next_stage6.do_write := stage5.operation >= 1;
    next_stage6.plru_write := stage5.operation = 2;
    if stage5.operation >= 1 then
      next_stage6.word := line_word(stage5.line);
      next_stage6.data := (view[line_word(stage5.line)] + 1) % VERSIONS;
    endif;
    if stage5.operation = 2 then
      next_stage6.plru := (view_plru + 1) % VERSIONS;
    endif;
  endif;

  -- bank cycle 3: macro read, the PLRU macro returns old data on a same-cycle write
  clear_lookup(next_stage4);
  if bank_input.valid then
    next_stage4.valid := true;
    next_stage4.line := bank_input.line;
    next_stage4.write := bank_input.write;
    next_stage4.operation := bank_input.operation;
    next_stage4.data := macro[line_set(bank_input.line)];
    next_stage4.plru := plru_macro[line_set(bank_input.line)];
  endif;

  -- write queue pop in a cycle without a read, push from cycle 6
  for s : Sub do
    pop[s] := !(bank_input.valid & line_sub(bank_input.line) = s) & write_queue[s].count > 0;
    undefine popped_next[s];
    popped_next[s].valid := false;
    if pop[s] then
      head := write_queue[s].entries[0];
      if head.do_write then
        macro[head.set][head.word] := head.data;
      endif;
      popped_next[s].valid := true;
      popped_next[s].entry := head;
      if write_queue[s].count = 2 then write_queue[s].entries[0] := write_queue[s].entries[1]; endif;
      undefine write_queue[s].entries[write_queue[s].count - 1];
      write_queue[s].count := write_queue[s].count - 1;
    endif;
  end;
  if stage6.valid & stage6.write then
    assert write_queue[set_sub(stage6.set)].count < WQ_DEPTH "write queue overflow";
    count := write_queue[set_sub(stage6.set)].count;
    write_queue[set_sub(stage6.set)].entries[count].set := stage6.set;
    write_queue[set_sub(stage6.set)].entries[count].do_write := stage6.do_write;
    if stage6.do_write then
      write_queue[set_sub(stage6.set)].entries[count].word := stage6.word;
      write_queue[set_sub(stage6.set)].entries[count].data := stage6.data;
    endif;
    write_queue[set_sub(stage6.set)].count := count + 1;
  endif;
  if stage6.valid & stage6.plru_write then
    plru_macro[stage6.set] := stage6.plru;
  endif;
  popped := popped_next;

  -- responses: arrival register, buffer, slots
  if stage8.valid then
    assert buffer < SLOTS "response buffer overflow";
    buffer := buffer + 1;
  endif;
  if sent then
    buffer := buffer - 1;
    credit[sent_port] := credit[sent_port] - 1;
  endif;
  for p : Port do
    if credit_pin[p] then
      assert credit[p] < CREDITS "credit count above its reset value";
      credit[p] := credit[p] + 1;
    endif;
  end;
  credit_pin := returned;
  for p : Port do
    pins[p] := sent & sent_port = p;
  end;
  if granted.valid then
    assert slot_free > 0 "grant without a response slot";
    slot_free := slot_free - 1;
  endif;
  if sent then
    slot_free := slot_free + 1;
  endif;

  -- pipeline advance
  stage8 := stage7;
  stage7 := stage6;
  if stage7.valid then
    undefine stage7.word;
    undefine stage7.data;
    undefine stage7.write;
    undefine stage7.do_write;
  endif;
  stage6 := next_stage6;
  stage5 := stage4;
  stage4 := next_stage4;
  bank_input := crossbar;
  clear_lookup(crossbar);
  if granted.valid then
    crossbar.valid := true;
    crossbar.line := granted.line;
    crossbar.write := granted.write;
    crossbar.operation := granted.operation;
  endif;

  -- keep versions relative to the sequential result
  if next_stage6.valid then
    if next_stage6.do_write then age_word(next_stage6.set, next_stage6.word); endif;
    if next_stage6.plru_write then age_plru(next_stage6.set); endif;
  endif;

  -- port registers and the registered ready
  inputs[0] := input0;
  inputs[1] := input1;
  for p : Port do
    clear_request(new_port[p]);
    if ready & inputs[p] != 0 then
      new_port[p].valid := true;
      new_port[p].line := input_line(inputs[p]);
      new_port[p].write := input_write(inputs[p]);
      new_port[p].operation := input_operation(inputs[p]);
      new_port[p].paired := false;
      new_port[p].rank := 0;
      for i : QueueIndex do
        if i < queue_count & queue[i].line = new_port[p].line then
          new_port[p].rank := new_port[p].rank + 1;
        endif;
      end;
    endif;
  end;
  if new_port[0].valid & new_port[1].valid then
    if new_port[0].line = new_port[1].line then
      new_port[1].rank := new_port[1].rank + 1;
      new_port[1].paired := true;
    endif;
  endif;
  port := new_port;
  if BUDGET > 0 then
    for p : Port do
      if port[p].valid then budget := budget - 1; endif;
    end;
  endif;
  ready := free_start >= READY_FREE_MIN;

  -- drain: with no new requests and every credit returned at once, the
  -- block must empty within DRAIN_LIMIT cycles
  if cooperative then
    if quiet < DRAIN_LIMIT then quiet := quiet + 1; endif;
    assert quiet < DRAIN_LIMIT | system_empty() "block does not drain";
    if system_empty() then quiet := 0; endif;
  else
    quiet := 0;
  endif;
end;

ruleset input0 : Input; input1 : Input; return_credit : boolean do
  rule "cycle with ready high"
    input0 <= LAST_INPUT & input1 <= LAST_INPUT & ready
    & (BUDGET = 0 | (input0 != 0 ? 1 : 0) + (input1 != 0 ? 1 : 0) <= budget)
    & (!return_credit | credit_owed())
  ==>
  begin
    cycle(input0, input1, return_credit);
  end;
end;

ruleset return_credit : boolean do
  rule "cycle with ready low"
    !ready & (!return_credit | credit_owed())
  ==>
  begin
    cycle(0, 0, return_credit);
  end;
end;

startstate
begin
  ready := true;
  clear_request(port[0]);
  clear_request(port[1]);
  undefine queue;
  queue_count := 0;
  issuing := false;
  undefine issue_index;
  hold := false;
  undefine hold_index;
  overtakes := 0;
  prio := 0;
  slot_free := SLOTS;
  for s : Sub do
    top_copy[s] := 0;
    copy_one_back[s] := 0;
    copy_two_back[s] := 0;
    undefine write_queue[s];
    write_queue[s].count := 0;
    undefine popped[s];
    popped[s].valid := false;
  end;
  clear_lookup(crossbar);
  clear_lookup(bank_input);
  clear_lookup(stage4);
  clear_lookup(stage5);
  clear_result(stage6);
  clear_result(stage7);
  clear_result(stage8);
  for s : SetIndex do
    for k : Word do
      macro[s][k] := 0;
    end;
    plru_macro[s] := 0;
  end;
  buffer := 0;
  budget := BUDGET;
  quiet := 0;
  for p : Port do
    credit[p] := CREDITS;
    credit_pin[p] := false;
    pins[p] := false;
    owed[p] := 0;
  end;
end;

invariant "response slots account for every lookup in flight"
  slot_free + (crossbar.valid ? 1 : 0) + (bank_input.valid ? 1 : 0) + (stage4.valid ? 1 : 0)
  + (stage5.valid ? 1 : 0) + (stage6.valid ? 1 : 0) + (stage7.valid ? 1 : 0) + (stage8.valid ? 1 : 0)
  + buffer = SLOTS;

invariant "credits and responses held by the tracker add up"
  forall p : Port do
    credit[p] + owed[p] + (pins[p] ? 1 : 0) + (credit_pin[p] ? 1 : 0) = CREDITS
  end;


-- reached cases; each needs the run named in its comment to be reached

function write_queue_refuses() : boolean;
begin
  for p : Port do
    if port[p].valid then
      if top_copy[line_sub(port[p].line)] + (push_in_read_cycle(line_sub(port[p].line)) ? 1 : 0) > WQ_DEPTH then
        return true;
      endif;
    endif;
  end;
  return false;
end;

cover "ready low" !ready;
cover "both response ports out of credit" credit[0] = 0 & credit[1] = 0;
-- runs with two response slots
cover "held replay entry" SLOTS > 2 | hold;
-- runs with four response slots
cover "write queue full" SLOTS < 4 | write_queue[0].count = WQ_DEPTH;
-- run without a budget
cover "replay queue full" BUDGET > 0 | queue_count = DEPTH;
cover "port request refused by the write queue" BUDGET > 0 | write_queue_refuses();
