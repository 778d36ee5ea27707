-- Timberline-SF top scheduler and one bank, cycle by cycle

const
  DEPTH : 8;
  READY_FREE_MIN : 6;
  SLOTS : 2;
  CREDITS : 1;
  WQ_DEPTH : 2;
  VERSIONS : 8;
  HOLD_BLOCKS_REPLAY : true;
  OVERTAKE_LIMIT : 1;
  LAST_INPUT : 6;
  BUDGET : 6;
  DRAIN_LIMIT : 64;

type
  LineId : 0..3;
  SetId : 0..2;
  SubId : 0..1;
  WordId : 0..1;
  Version : 0..VERSIONS-1;
  Pos : 0..DEPTH-1;
  Count : 0..DEPTH;
  Rank : 0..DEPTH+2;
  PortId : 0..1;
  Input : 0..6;
  Operation : 0..2;
  CreditCount : 0..CREDITS;
  SlotCount : 0..SLOTS;
  WqCount : 0..WQ_DEPTH;
  WqIndex : 0..WQ_DEPTH-1;
  Source : 0..3;

  Request : record
    valid : boolean;
    line : LineId;
    write : boolean;
    operation : Operation;
    rank : Rank;
    paired : boolean;
  end;

  Entry : record
    line : LineId;
    write : boolean;
    operation : Operation;
    rank : Rank;
    paired : boolean;
    dep : array [Pos] of boolean;
  end;

  Lookup : record
    valid : boolean;
    line : LineId;
    write : boolean;
    operation : Operation;
    data : array [WordId] of Version;
    plru : Version;
  end;

  Result : record
    valid : boolean;
    set : SetId;
    write : boolean;
    do_write : boolean;
    word : WordId;
    data : Version;
    plru_write : boolean;
    plru : Version;
  end;

  WqEntry : record
    set : SetId;
    word : WordId;
    do_write : boolean;
    data : Version;
  end;

  WriteQueue : record
    count : WqCount;
    e : array [WqIndex] of WqEntry;
  end;

  Popped : record
    valid : boolean;
    e : WqEntry;
  end;

var
  ready : boolean;
  port : array [PortId] of Request;
  q : array [Pos] of Entry;
  qcount : Count;
  issuing : boolean;
  issue_pos : Pos;
  hold : boolean;
  hold_pos : Pos;
  overtakes : 0..OVERTAKE_LIMIT+1;
  prio : PortId;
  slot_free : SlotCount;
  wq_copy : array [SubId] of WqCount;
  wq_copy_1 : array [SubId] of WqCount;
  wq_copy_2 : array [SubId] of WqCount;
  xbar : Lookup;
  bank_in : Lookup;
  c4 : Lookup;
  c5 : Lookup;
  c6 : Result;
  c7 : Result;
  c8 : Result;
  wq : array [SubId] of WriteQueue;
  popped : array [SubId] of Popped;
  macro : array [SetId] of array [WordId] of Version;
  plru_macro : array [SetId] of Version;
  buffer : SlotCount;
  credit : array [PortId] of CreditCount;
  credit_pin : array [PortId] of boolean;
  pins : array [PortId] of boolean;
  owed : array [PortId] of CreditCount;
  budget : 0..BUDGET;
  quiet : 0..DRAIN_LIMIT;

-- line map: X and Y share set A in sub 0, W is set B in sub 0, Z is set C in sub 1

function line_set(l : LineId) : SetId;
begin
  if l <= 1 then return 0; endif;
  if l = 2 then return 1; endif;
  return 2;
end;

function line_word(l : LineId) : WordId;
begin
  if l = 1 then return 1; endif;
  return 0;
end;

function set_sub(s : SetId) : SubId;
begin
  if s = 2 then return 1; endif;
  return 0;
end;

function line_sub(l : LineId) : SubId;
begin
  return set_sub(line_set(l));
end;

-- requests: 1 X READ_SHARED, 2 Z READ_SHARED, 3 Y EVICT hit, 4 W READ_SHARED,
-- 5 X INVALIDATE miss, 6 X LOOKUP; the operation is what the bank does in
-- cycle 5 (0 no write, 1 word write, 2 word and PLRU write)
function input_line(i : Input) : LineId;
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

-- helpers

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

function in_queue(l : LineId) : boolean;
var n : Count;
begin
  n := qcount;
  for i : Pos do
    if i < n then
      if q[i].line = l then return true; endif;
    endif;
  end;
  return false;
end;

function has_older(i : Pos) : boolean;
begin
  for j : Pos do
    if j < i then
      if q[i].dep[j] then return true; endif;
    endif;
  end;
  return false;
end;

function system_empty() : boolean;
begin
  return qcount = 0 & !port[0].valid & !port[1].valid & !xbar.valid & !bank_in.valid
         & !c4.valid & !c5.valid & !c6.valid & !c7.valid & !c8.valid & buffer = 0
         & !pins[0] & !pins[1] & wq[0].count = 0 & wq[1].count = 0;
end;

function credit_owed() : boolean;
begin
  return owed[0] + owed[1] + (pins[0] ? 1 : 0) + (pins[1] ? 1 : 0) > 0;
end;

procedure remove_entry(r : Pos);
begin
  for i : Pos do
    if i >= r & i + 1 < qcount then q[i] := q[i+1]; endif;
  end;
  for i : Pos do
    if i + 1 < qcount then
      for j : Pos do
        if j >= r & j + 1 < DEPTH then q[i].dep[j] := q[i].dep[j+1]; endif;
      end;
      q[i].dep[DEPTH-1] := false;
    endif;
  end;
  undefine q[qcount-1];
  qcount := qcount - 1;
end;

procedure append_entry(r : Request);
begin
  assert qcount < DEPTH "replay queue overflow";
  q[qcount].line := r.line;
  q[qcount].write := r.write;
  q[qcount].operation := r.operation;
  q[qcount].rank := r.rank;
  q[qcount].paired := r.paired;
  for j : Pos do
    q[qcount].dep[j] := false;
    if j < qcount then
      q[qcount].dep[j] := q[j].line = r.line;
    endif;
  end;
  qcount := qcount + 1;
end;

-- same-line order: a grant must be the oldest pending request of its line,
-- except that a pair accepted together may go in either order
procedure check_and_retire_rank(l : LineId; rank : Rank; paired : boolean);
begin
  assert rank = 0 | (paired & rank = 1) "same-line order broken at the grant";
  for i : Pos do
    if i < qcount & q[i].line = l & q[i].rank > rank then q[i].rank := q[i].rank - 1; endif;
  end;
  for p : PortId do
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

procedure age_word(s : SetId; k : WordId);
begin
  macro[s][k] := older(macro[s][k]);
  for sub : SubId do
    for i : WqIndex do
      if i < wq[sub].count then
        if wq[sub].e[i].do_write & wq[sub].e[i].set = s & wq[sub].e[i].word = k then
          wq[sub].e[i].data := older(wq[sub].e[i].data);
        endif;
      endif;
    end;
    if popped[sub].valid then
      if popped[sub].e.do_write & popped[sub].e.set = s & popped[sub].e.word = k then
        popped[sub].e.data := older(popped[sub].e.data);
      endif;
    endif;
  end;
  if c4.valid then
    if line_set(c4.line) = s then c4.data[k] := older(c4.data[k]); endif;
  endif;
  if c5.valid then
    if line_set(c5.line) = s then c5.data[k] := older(c5.data[k]); endif;
  endif;
  if c6.valid then
    if c6.set = s & c6.do_write & c6.word = k then c6.data := older(c6.data); endif;
  endif;
end;

procedure age_plru(s : SetId);
begin
  plru_macro[s] := older(plru_macro[s]);
  if c4.valid then
    if line_set(c4.line) = s then c4.plru := older(c4.plru); endif;
  endif;
  if c5.valid then
    if line_set(c5.line) = s then c5.plru := older(c5.plru); endif;
  endif;
  if c6.valid then
    if c6.set = s & c6.plru_write then c6.plru := older(c6.plru); endif;
  endif;
  if c7.valid then
    if c7.set = s & c7.plru_write then c7.plru := older(c7.plru); endif;
  endif;
  if c8.valid then
    if c8.set = s & c8.plru_write then c8.plru := older(c8.plru); endif;
  endif;
end;

-- one clock cycle

procedure cycle(in0 : Input; in1 : Input; give : boolean);
var
  cooperative : boolean;
  returned : array [PortId] of boolean;
  free_start : Count;
  sent : boolean;
  sent_port : PortId;
  push_read : array [SubId] of boolean;
  ok : array [Source] of boolean;
  eligible : array [PortId] of boolean;
  grant : Source;
  granted : Request;
  read_sub : array [SubId] of boolean;
  pick_valid : boolean;
  pick : Pos;
  enqueue : array [PortId] of boolean;
  view : array [WordId] of Version;
  view_plru : Version;
  set5 : SetId;
  sub5 : SubId;
  next6 : Result;
  next4 : Lookup;
  pop : array [SubId] of boolean;
  popped_next : array [SubId] of Popped;
  head : WqEntry;
  new_port : array [PortId] of Request;
  inputs : array [PortId] of Input;
  count : Count;
begin
  free_start := DEPTH - qcount;
  cooperative := in0 = 0 & in1 = 0 & (give | !credit_owed());
  returned[0] := false;
  returned[1] := false;

  -- the bank's write queue must equal the top's copy taken two cycles ago
  for s : SubId do
    assert wq[s].count = wq_copy_2[s] "write-queue copy differs from the bank";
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
  for p : PortId do
    if pins[p] then
      assert owed[p] < CREDITS "tracker got more responses than credits";
      owed[p] := owed[p] + 1;
    endif;
  end;
  if give then
    if owed[0] > 0 then
      owed[0] := owed[0] - 1;
      returned[0] := true;
    else
      owed[1] := owed[1] - 1;
      returned[1] := true;
    endif;
  endif;

  -- sources, cycle 1
  for s : SubId do
    push_read[s] := c4.valid & c4.write & line_sub(c4.line) = s;
  end;
  for src : Source do
    ok[src] := false;
  end;
  if issuing then
    ok[1] := slot_free > 0
             & wq_copy[line_sub(q[issue_pos].line)] + (push_read[line_sub(q[issue_pos].line)] ? 1 : 0) <= WQ_DEPTH;
  endif;
  for p : PortId do
    eligible[p] := false;
    if port[p].valid then
      eligible[p] := slot_free > 0
                     & wq_copy[line_sub(port[p].line)] + (push_read[line_sub(port[p].line)] ? 1 : 0) <= WQ_DEPTH
                     & !in_queue(port[p].line)
                     & !hold;
    endif;
  end;

  -- grant: replay entry first, then the port named by prio
  grant := 0;
  if issuing & ok[1] then
    grant := 1;
  elsif eligible[prio] then
    grant := 2 + prio;
  elsif eligible[1 - prio] then
    grant := 3 - prio;
  endif;
  if eligible[0] & eligible[1] then
    prio := 1 - prio;
  endif;

  -- starvation: count grants that pass a held entry
  if hold & grant != 0 & !(grant = 1 & issue_pos = hold_pos) then
    if overtakes <= OVERTAKE_LIMIT then overtakes := overtakes + 1; endif;
  endif;
  assert overtakes <= OVERTAKE_LIMIT "held replay entry passed too often";

  clear_request(granted);
  if grant = 1 then
    granted.valid := true;
    granted.line := q[issue_pos].line;
    granted.write := q[issue_pos].write;
    granted.operation := q[issue_pos].operation;
    granted.rank := q[issue_pos].rank;
    granted.paired := q[issue_pos].paired;
  elsif grant >= 2 then
    granted := port[grant - 2];
  endif;
  if granted.valid then
    check_and_retire_rank(granted.line, granted.rank, granted.paired);
  endif;
  for s : SubId do
    read_sub[s] := granted.valid & line_sub(granted.line) = s;
  end;

  -- replay pick for the next cycle, a cycle ahead of its issue
  pick_valid := false;
  undefine pick;
  count := qcount;
  for i : Pos do
    if !pick_valid & i < count then
      if !(issuing & i = issue_pos) & (!HOLD_BLOCKS_REPLAY | !hold | i = hold_pos) & !has_older(i) then
        pick_valid := true;
        pick := i;
      endif;
    endif;
  end;

  -- replay queue: retire, hold, enqueue
  if issuing then
    if grant = 1 then
      if hold & hold_pos = issue_pos then
        hold := false;
        undefine hold_pos;
        overtakes := 0;
      elsif hold & hold_pos > issue_pos then
        hold_pos := hold_pos - 1;
      endif;
      if pick_valid & pick > issue_pos then pick := pick - 1; endif;
      remove_entry(issue_pos);
    elsif !hold then
      hold := true;
      hold_pos := issue_pos;
      overtakes := 0;
    endif;
  endif;
  for p : PortId do
    enqueue[p] := port[p].valid & grant != 2 + p;
  end;
  if enqueue[0] then append_entry(port[0]); endif;
  if enqueue[1] then append_entry(port[1]); endif;
  issuing := pick_valid;
  if pick_valid then
    issue_pos := pick;
  else
    undefine issue_pos;
  endif;

  -- top copies of the write queues
  wq_copy_2 := wq_copy_1;
  wq_copy_1 := wq_copy;
  for s : SubId do
    if !read_sub[s] & wq_copy[s] > 0 then
      if !push_read[s] then wq_copy[s] := wq_copy[s] - 1; endif;
    elsif push_read[s] then
      wq_copy[s] := wq_copy[s] + 1;
    endif;
  end;

  -- bank cycle 5: forwarding, compare with the sequential result, decide
  clear_result(next6);
  if c5.valid then
    set5 := line_set(c5.line);
    sub5 := set_sub(set5);
    for k : WordId do
      view[k] := c5.data[k];
      if popped[sub5].valid then
        if popped[sub5].e.do_write & popped[sub5].e.set = set5 & popped[sub5].e.word = k then
          view[k] := popped[sub5].e.data;
        endif;
      endif;
      for i : WqIndex do
        if i < wq[sub5].count then
          if wq[sub5].e[i].do_write & wq[sub5].e[i].set = set5 & wq[sub5].e[i].word = k then
            view[k] := wq[sub5].e[i].data;
          endif;
        endif;
      end;
      if c6.valid then
        if c6.set = set5 & c6.do_write & c6.word = k then
          view[k] := c6.data;
        endif;
      endif;
      assert view[k] = 0 "forwarded word differs from the sequential result";
    end;
    view_plru := c5.plru;
    if c8.valid then
      if c8.set = set5 & c8.plru_write then view_plru := c8.plru; endif;
    endif;
    if c7.valid then
      if c7.set = set5 & c7.plru_write then view_plru := c7.plru; endif;
    endif;
    if c6.valid then
      if c6.set = set5 & c6.plru_write then view_plru := c6.plru; endif;
    endif;
    assert view_plru = 0 "forwarded PLRU differs from the sequential result";

    next6.valid := true;
    next6.set := set5;
    next6.write := c5.write;
    next6.do_write := c5.operation >= 1;
    next6.plru_write := c5.operation = 2;
    if c5.operation >= 1 then
      next6.word := line_word(c5.line);
      next6.data := (view[line_word(c5.line)] + 1) % VERSIONS;
    endif;
    if c5.operation = 2 then
      next6.plru := (view_plru + 1) % VERSIONS;
    endif;
  endif;

  -- bank cycle 3: macro read, the PLRU macro returns old data on a same-cycle write
  clear_lookup(next4);
  if bank_in.valid then
    next4.valid := true;
    next4.line := bank_in.line;
    next4.write := bank_in.write;
    next4.operation := bank_in.operation;
    next4.data := macro[line_set(bank_in.line)];
    next4.plru := plru_macro[line_set(bank_in.line)];
  endif;

  -- write queue pop in a cycle without a read, push from cycle 6
  for s : SubId do
    pop[s] := !(bank_in.valid & line_sub(bank_in.line) = s) & wq[s].count > 0;
    undefine popped_next[s];
    popped_next[s].valid := false;
    if pop[s] then
      head := wq[s].e[0];
      if head.do_write then
        macro[head.set][head.word] := head.data;
      endif;
      popped_next[s].valid := true;
      popped_next[s].e := head;
      if wq[s].count = 2 then wq[s].e[0] := wq[s].e[1]; endif;
      undefine wq[s].e[wq[s].count - 1];
      wq[s].count := wq[s].count - 1;
    endif;
  end;
  if c6.valid & c6.write then
    assert wq[set_sub(c6.set)].count < WQ_DEPTH "write queue overflow";
    count := wq[set_sub(c6.set)].count;
    wq[set_sub(c6.set)].e[count].set := c6.set;
    wq[set_sub(c6.set)].e[count].do_write := c6.do_write;
    if c6.do_write then
      wq[set_sub(c6.set)].e[count].word := c6.word;
      wq[set_sub(c6.set)].e[count].data := c6.data;
    endif;
    wq[set_sub(c6.set)].count := count + 1;
  endif;
  if c6.valid & c6.plru_write then
    plru_macro[c6.set] := c6.plru;
  endif;
  popped := popped_next;

  -- responses: arrival register, buffer, slots
  if c8.valid then
    assert buffer < SLOTS "response buffer overflow";
    buffer := buffer + 1;
  endif;
  if sent then
    buffer := buffer - 1;
    credit[sent_port] := credit[sent_port] - 1;
  endif;
  for p : PortId do
    if credit_pin[p] then
      assert credit[p] < CREDITS "credit count above its reset value";
      credit[p] := credit[p] + 1;
    endif;
  end;
  credit_pin := returned;
  for p : PortId do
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
  c8 := c7;
  c7 := c6;
  if c7.valid then
    undefine c7.word;
    undefine c7.data;
    undefine c7.write;
    undefine c7.do_write;
  endif;
  c6 := next6;
  c5 := c4;
  c4 := next4;
  bank_in := xbar;
  clear_lookup(xbar);
  if granted.valid then
    xbar.valid := true;
    xbar.line := granted.line;
    xbar.write := granted.write;
    xbar.operation := granted.operation;
  endif;

  -- keep versions relative to the sequential result
  if next6.valid then
    if next6.do_write then age_word(next6.set, next6.word); endif;
    if next6.plru_write then age_plru(next6.set); endif;
  endif;

  -- port registers and the registered ready
  inputs[0] := in0;
  inputs[1] := in1;
  for p : PortId do
    clear_request(new_port[p]);
    if ready & inputs[p] != 0 then
      new_port[p].valid := true;
      new_port[p].line := input_line(inputs[p]);
      new_port[p].write := input_write(inputs[p]);
      new_port[p].operation := input_operation(inputs[p]);
      new_port[p].paired := false;
      new_port[p].rank := 0;
      for i : Pos do
        if i < qcount & q[i].line = new_port[p].line then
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
    for p : PortId do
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

ruleset in0 : Input; in1 : Input; give : boolean do
  rule "cycle with ready high"
    in0 <= LAST_INPUT & in1 <= LAST_INPUT & ready
    & (BUDGET = 0 | (in0 != 0 ? 1 : 0) + (in1 != 0 ? 1 : 0) <= budget)
    & (!give | credit_owed())
  ==>
  begin
    cycle(in0, in1, give);
  end;
end;

ruleset give : boolean do
  rule "cycle with ready low"
    !ready & (!give | credit_owed())
  ==>
  begin
    cycle(0, 0, give);
  end;
end;

startstate
begin
  ready := true;
  clear_request(port[0]);
  clear_request(port[1]);
  undefine q;
  qcount := 0;
  issuing := false;
  undefine issue_pos;
  hold := false;
  undefine hold_pos;
  overtakes := 0;
  prio := 0;
  slot_free := SLOTS;
  for s : SubId do
    wq_copy[s] := 0;
    wq_copy_1[s] := 0;
    wq_copy_2[s] := 0;
    undefine wq[s];
    wq[s].count := 0;
    undefine popped[s];
    popped[s].valid := false;
  end;
  clear_lookup(xbar);
  clear_lookup(bank_in);
  clear_lookup(c4);
  clear_lookup(c5);
  clear_result(c6);
  clear_result(c7);
  clear_result(c8);
  for s : SetId do
    for k : WordId do
      macro[s][k] := 0;
    end;
    plru_macro[s] := 0;
  end;
  buffer := 0;
  budget := BUDGET;
  quiet := 0;
  for p : PortId do
    credit[p] := CREDITS;
    credit_pin[p] := false;
    pins[p] := false;
    owed[p] := 0;
  end;
end;

invariant "response slots account for every lookup in flight"
  slot_free + (xbar.valid ? 1 : 0) + (bank_in.valid ? 1 : 0) + (c4.valid ? 1 : 0)
  + (c5.valid ? 1 : 0) + (c6.valid ? 1 : 0) + (c7.valid ? 1 : 0) + (c8.valid ? 1 : 0)
  + buffer = SLOTS;

invariant "credits and responses held by the tracker add up"
  forall p : PortId do
    credit[p] + owed[p] + (pins[p] ? 1 : 0) + (credit_pin[p] ? 1 : 0) = CREDITS
  end;

