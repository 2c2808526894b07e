-- ----------------------------------------------------------------------
-- svct_bank.m : one tag bank pipeline, cycle by cycle
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

-- Keys 0 to 2 share set 0 and key 3 sits alone in set 1, so one waiter
-- fills the wait buffer. Lane 0 carries completions and owns two
-- completion entries, as a lane does in the bank. Lane 1 carries requests
-- and owns one request entry. An entry holds one byte unit, so
-- every completion with data is its last one. Split completions are left
-- to the message model, because with two units the three-stage pipeline
-- runs past the time limit.
const
  NUM_SETS     : 2;
  NUM_WAYS     : 2;
  WAIT_DEPTH   : 1;
  NUM_KEYS     : 4;
  SET0_KEYS    : 3;
  NUM_LANES    : 2;
  CPL_LANES    : 1;
  LANE_CREDITS : 3;
  CPL_ENTRIES  : 3;
  RESULT_DEPTH : 3;
  MAX_BYTES    : 1;
  MAX_COPIES   : 2;

  -- A credit registered from the pick choice at edge e can carry an
  -- operation that the bank writes at e+4 at the earliest, so the lane
  -- may offer it after the third edge.
  CREDIT_DELAY : 3;

  -- one place for every request entry and completion entry
  ARRIVALS     : 5;

  -- reservations that start a read only when every operation in flight
  -- can still place its results and its waiter
  RESERVE_RESULTS : true;
  RESERVE_WAITERS : true;

type
  key_t     : 0..NUM_KEYS-1;
  set_t     : 0..NUM_SETS-1;
  way_t     : 0..NUM_WAYS-1;
  bytes_t   : 1..MAX_BYTES;
  left_t    : 0..MAX_BYTES;
  wslot_t   : 0..WAIT_DEPTH-1;
  wcount_t  : 0..WAIT_DEPTH;
  lane_t    : 0..NUM_LANES-1;
  entry_t   : 0..CPL_ENTRIES-1;
  credit_t  : 0..LANE_CREDITS;
  ahead_t   : 0..CPL_ENTRIES;
  arrival_t : 0..ARRIVALS-1;
  acount_t  : 0..ARRIVALS;
  rcount_t  : 0..RESULT_DEPTH;
  copies_t  : 0..MAX_COPIES;

  way_entry_t : record
    valid : boolean;
    key   : key_t;
    bytes : bytes_t;
  end;

  word_t : array [way_t] of way_entry_t;

  waiter_t : record
    key     : key_t;
    expired : boolean;
  end;

  op_kind_t : enum { INSERT, RETIRE, CONSUME };

  op_t : record
    kind  : op_kind_t;
    key   : key_t;
    count : bytes_t;
    carry : bytes_t;
    final : boolean;
    legal : boolean;
  end;

  -- WAITS is the decision's own outcome and never leaves the bank
  verdict_t : enum { FORWARD, DUPLICATE, TIMEOUT, UNEXPECTED, WAITS };

  -- request and completion queue entries
  request_slot_t : record
    held  : boolean;
    op    : op_t;
    ahead : ahead_t;
  end;

  complete_slot_t : record
    held : boolean;
    op   : op_t;
  end;

  -- repeater register of a lane, one operation a cycle
  offer_t : record
    valid      : boolean;
    completion : boolean;
    op         : op_t;
  end;

  -- arrival order of the entries still to be picked
  arrival_rec_t : record
    completion : boolean;
    index      : entry_t;
  end;

  -- The pick stage of the bank. A completion stays in its entry here, and
  -- a request carries its fields.
  read_stage_t : record
    valid      : boolean;
    completion : boolean;
    entry      : entry_t;
    op         : op_t;
  end;

  compare_stage_t : record
    valid : boolean;
    op    : op_t;
    word  : word_t;
  end;

  -- write register
  write_stage_t : record
    valid : boolean;
    set   : set_t;
    word  : word_t;
  end;

  choice_t : enum { NO_PICK, QUEUED_REQUEST, QUEUED_COMPLETION,
                    BYPASS_REQUEST, BYPASS_COMPLETION };

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- bank
  sram            : array [set_t] of word_t;
  request_queue   : array [lane_t] of request_slot_t;
  complete_queue  : array [entry_t] of complete_slot_t;
  arrivals        : array [arrival_t] of arrival_rec_t;
  num_arrivals    : acount_t;
  read_stage      : read_stage_t;
  compare_stage   : compare_stage_t;
  write_stage     : write_stage_t;
  waiters         : array [wslot_t] of waiter_t;
  num_waiters     : wcount_t;

  -- Results are checked as they enter the result FIFO, and the crossbar
  -- may take them in any order, so only the fill of each kind is kept.
  num_own         : rcount_t;
  num_leave       : rcount_t;

  -- abstract store, updated in decision order
  reference       : array [set_t] of word_t;

  -- lanes
  offers          : array [lane_t] of offer_t;
  credits         : array [lane_t] of credit_t;
  returning       : array [lane_t] of array [0..CREDIT_DELAY-1] of boolean;

  -- requesters and completers
  unanswered      : array [key_t] of copies_t;
  open            : array [key_t] of boolean;
  taken           : array [key_t] of left_t;
  to_send         : array [key_t] of left_t;
  stray_busy      : boolean;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function set_of(k : key_t) : set_t;
begin
  if k < SET0_KEYS then
    return 0;
  end;
  return 1;
end;

function holds(w : word_t; k : key_t) : boolean;
begin
  return exists i : way_t do w[i].valid & w[i].key = k end;
end;

function waiting(k : key_t) : boolean;
begin
  return exists i : wslot_t do i < num_waiters & waiters[i].key = k end;
end;

function in_flight() : 0..2;
var
  n : 0..2;
begin
  n := 0;
  if read_stage.valid then
    n := n + 1;
  end;
  if compare_stage.valid then
    n := n + 1;
  end;
  return n;
end;

function inserts_in_flight() : 0..2;
var
  n : 0..2;
begin
  n := 0;
  if read_stage.valid & !read_stage.completion & read_stage.op.kind = INSERT then
    n := n + 1;
  end;
  if compare_stage.valid & compare_stage.op.kind = INSERT then
    n := n + 1;
  end;
  return n;
end;

procedure clear_entry(var e : way_entry_t);
begin
  e.valid := false;
  undefine e.key;
  undefine e.bytes;
end;

-- ----------------------------------------------------------------------
-- Requester and completer checks
-- ----------------------------------------------------------------------

procedure request_verdict(k : key_t; v : verdict_t);
begin
  if unanswered[k] = 0 then
    error "request verdict for a key with no request outstanding";
  end;
  unanswered[k] := unanswered[k] - 1;

  switch v
  case FORWARD:
    if open[k] then
      error "request forwarded while its key is still open";
    end;
    open[k]    := true;
    taken[k]   := 0;
    to_send[k] := MAX_BYTES;
  case DUPLICATE, TIMEOUT:
  else
    error "request given a completion verdict";
  end;
end;

procedure completion_verdict(o : op_t; v : verdict_t; freed : boolean);
begin
  if !o.legal then
    if v != UNEXPECTED then
      error "stray completion was not reported as unexpected";
    end;
    stray_busy := false;
    return;
  end;

  if v != FORWARD then
    error "legal completion was not forwarded";
  end;
  if !open[o.key] then
    error "completion forwarded for a key that is not open";
  end;
  if o.final != freed then
    error "entry not freed by exactly its final completion";
  end;

  if o.kind = CONSUME then
    if o.carry >= o.count then
      taken[o.key] := taken[o.key] + o.count;
    else
      taken[o.key] := taken[o.key] + o.carry;
    end;
    if freed then
      assert taken[o.key] = MAX_BYTES "consumed bytes differ from inserted bytes";
    end;
  end;

  if freed then
    open[o.key] := false;
    undefine taken[o.key];
  end;
end;

-- ----------------------------------------------------------------------
-- Result FIFO
-- ----------------------------------------------------------------------

procedure push_own();
begin
  assert num_own < RESULT_DEPTH "result FIFO overflow (own results)";
  num_own := num_own + 1;
end;

procedure push_leave();
begin
  assert num_leave < RESULT_DEPTH "result FIFO overflow (leaving waiters)";
  num_leave := num_leave + 1;
end;

-- ----------------------------------------------------------------------
-- Operation on one word
-- ----------------------------------------------------------------------

-- Both the decision stage and the reference store use this merge. The
-- released key comes from the wait buffer, which the caller owns.
procedure merge(o : op_t; var w : word_t; var freed : boolean; var verdict : verdict_t;
                release_key : key_t; released : boolean);
var
  hit   : boolean;
  pick  : way_t;
  free  : boolean;
  slot  : way_t;
begin
  freed := false;
  hit   := false;
  for i : way_t do
    if w[i].valid then
      if w[i].key = o.key then
        hit  := true;
        pick := i;
      end;
    end;
  end;

  switch o.kind
  case INSERT:
    verdict := DUPLICATE;
    if !hit then
      verdict := WAITS;
      free := false;
      for i : way_t do
        if !free & !w[i].valid then
          free := true;
          slot := i;
        end;
      end;
      if free then
        w[slot].valid := true;
        w[slot].key   := o.key;
        w[slot].bytes := MAX_BYTES;
        verdict := FORWARD;
      end;
    end;

  case RETIRE:
    verdict := UNEXPECTED;
    if hit then
      freed   := true;
      verdict := FORWARD;
    end;

  case CONSUME:
    verdict := UNEXPECTED;
    if hit then
      if w[pick].bytes = o.count then
        verdict := FORWARD;
        if o.carry >= o.count then
          freed := true;
        else
          w[pick].bytes := o.count - o.carry;
        end;
      end;
    end;

  else
    error "merge of an operation without a set";
  end;

  if freed then
    clear_entry(w[pick]);
    if released then
      w[pick].valid := true;
      w[pick].key   := release_key;
      w[pick].bytes := MAX_BYTES;
    end;
  end;
end;

procedure remove_waiter(i : wslot_t);
begin
  for j : wslot_t do
    if j >= i & j + 1 < num_waiters then
      waiters[j] := waiters[j + 1];
    end;
  end;
  num_waiters := num_waiters - 1;
  undefine waiters[num_waiters];
end;

-- ----------------------------------------------------------------------
-- Decision stage
-- ----------------------------------------------------------------------

-- The decision sees the wait buffer as the decision one edge earlier left
-- it. Results enter the result FIFO here, one edge before the write.
procedure decide(o : op_t; used : word_t; var next : write_stage_t);
var
  found    : boolean;
  pick     : wslot_t;
  probe    : word_t;
  freed    : boolean;
  verdict  : verdict_t;
  k        : key_t;
  s        : set_t;
  expected : word_t;
  ref_freed   : boolean;
  ref_verdict : verdict_t;
begin
  undefine next;
  next.valid := false;

  -- stale word
  s := set_of(o.key);
  assert used = reference[s] "decision used a stale word";

  next.valid := true;
  next.set   := s;
  next.word  := used;

  -- duplicate check against the waiters
  if o.kind = INSERT & waiting(o.key) then
    push_own();
    request_verdict(o.key, DUPLICATE);
    return;
  end;

  -- dry run to learn whether a way is freed
  probe := used;
  merge(o, probe, freed, verdict, 0, false);

  -- oldest waiter of the set that has not reached its limit
  found := false;
  if freed then
    for i : wslot_t do
      if !found & i < num_waiters then
        if set_of(waiters[i].key) = s & !waiters[i].expired then
          found := true;
          pick  := i;
        end;
      end;
    end;
  end;

  if found then
    k := waiters[pick].key;
    remove_waiter(pick);
    merge(o, next.word, freed, verdict, k, true);
  else
    merge(o, next.word, freed, verdict, 0, false);
  end;

  -- abstract store update
  expected := reference[s];
  merge(o, expected, ref_freed, ref_verdict, k, found);
  reference[s] := expected;
  assert next.word = expected "merged word differs from the reference store";
  assert freed = ref_freed "freed way differs from the reference store";

  -- own result, or a join
  if o.kind = INSERT & verdict = WAITS then
    assert num_waiters < WAIT_DEPTH "wait buffer overflow";
    waiters[num_waiters].key     := o.key;
    waiters[num_waiters].expired := false;
    num_waiters := num_waiters + 1;
  elsif o.kind = INSERT then
    push_own();
    request_verdict(o.key, verdict);
  else
    push_own();
    completion_verdict(o, verdict, freed);
  end;

  if found then
    push_leave();
    request_verdict(k, FORWARD);
  end;
end;

-- ----------------------------------------------------------------------
-- Arbiter
-- ----------------------------------------------------------------------

-- The SRAM has one port, and the write register writes at the third edge
-- after the read, so a read cannot start while the register is full.
function port_free() : boolean;
begin
  return !write_stage.valid;
end;

-- Each operation gives at most one result of each kind.
function results_fit() : boolean;
var
  ahead : 0..2;
begin
  ahead := 0;
  if RESERVE_RESULTS then
    ahead := in_flight();
  end;
  return num_own + ahead < RESULT_DEPTH & num_leave + ahead < RESULT_DEPTH;
end;

function waiter_fits() : boolean;
var
  ahead : 0..2;
begin
  ahead := 0;
  if RESERVE_WAITERS then
    ahead := inserts_in_flight();
  end;
  return num_waiters + ahead < WAIT_DEPTH;
end;

-- An expired oldest waiter leaves at an edge without a decision in the
-- bank, which is an edge at which a read could start, and it takes that
-- read's place. It needs room for its result beside every operation in
-- flight. The model's decision falls one edge before the bank's, so the
-- bank's edge without a decision is one with the write register empty.
function timeout_due() : boolean;
begin
  return port_free() & num_waiters > 0 & waiters[0].expired
    & num_leave + in_flight() < RESULT_DEPTH;
end;

function lane_of(e : entry_t) : lane_t;
begin
  return e / LANE_CREDITS;
end;

function in_pick(e : entry_t) : boolean;
begin
  return read_stage.valid & read_stage.completion & read_stage.entry = e;
end;

-- Completions queued ahead of a request written at this edge. One that
-- arrives at the same edge counts as later.
function completions_waiting() : ahead_t;
var
  n : ahead_t;
begin
  n := 0;
  for e : entry_t do
    if complete_queue[e].held & !in_pick(e) then
      n := n + 1;
    end;
  end;
  return n;
end;

function request_clear(l : lane_t) : boolean;
var
  picked : boolean;
begin
  picked := read_stage.valid & read_stage.completion;
  return request_queue[l].ahead = 0 | (request_queue[l].ahead = 1 & picked);
end;

-- ----------------------------------------------------------------------
-- Pick
-- ----------------------------------------------------------------------

-- The bank's pick choice. A request goes first when one of them has no
-- completion queued ahead, or when no completion is queued. An idle bank
-- takes the lowest lane's offer straight from the repeater, a request
-- before a completion.
procedure choose(var choice : choice_t; var index : entry_t);
var
  room          : boolean;
  any_request   : boolean;
  any_clear     : boolean;
  any_complete  : boolean;
  found         : boolean;
begin
  choice := NO_PICK;
  index  := 0;
  if !(port_free() & results_fit() & !timeout_due()) then
    return;
  end;

  room         := waiter_fits();
  any_request  := exists l : lane_t do request_queue[l].held end;
  any_clear    := exists l : lane_t do request_queue[l].held & request_clear(l) end;
  any_complete := exists e : entry_t do complete_queue[e].held & !in_pick(e) end;

  -- oldest candidate of the chosen queue
  if any_request & room & (any_clear | !any_complete) then
    choice := QUEUED_REQUEST;
  elsif any_complete then
    choice := QUEUED_COMPLETION;
  end;
  if choice != NO_PICK then
    found := false;
    for i : arrival_t do
      if !found & i < num_arrivals then
        if arrivals[i].completion = (choice = QUEUED_COMPLETION) then
          found := true;
          index := arrivals[i].index;
        end;
      end;
    end;
    assert found "queued operation missing from the arrival order";
    return;
  end;

  -- bypass
  if room & exists l : lane_t do offers[l].valid & !offers[l].completion end then
    choice := BYPASS_REQUEST;
  elsif exists l : lane_t do offers[l].valid & offers[l].completion end then
    choice := BYPASS_COMPLETION;
  else
    return;
  end;
  found := false;
  for l : lane_t do
    if !found & offers[l].valid & offers[l].completion = (choice = BYPASS_COMPLETION) then
      found := true;
      index := l;
    end;
  end;
end;

-- Reads follow arrival order. Only a request that has no room in the wait
-- buffer may be passed.
procedure check_order(choice : choice_t; index : entry_t);
var
  room : boolean;
begin
  room := waiter_fits();
  for i : arrival_t do
    if i < num_arrivals then
      if arrivals[i].index = index & arrivals[i].completion = (choice = QUEUED_COMPLETION) then
        return;
      end;
      if arrivals[i].completion then
        error "request read ahead of an older completion";
      end;
      if room then
        error "completion read ahead of an older request";
      end;
    end;
  end;
end;

procedure remove_arrival(completion : boolean; index : entry_t);
var
  found : boolean;
begin
  found := false;
  for i : arrival_t do
    if i < num_arrivals then
      if !found & arrivals[i].completion = completion & arrivals[i].index = index then
        found := true;
      end;
      if found & i + 1 < num_arrivals then
        arrivals[i] := arrivals[i + 1];
      end;
    end;
  end;
  assert found "picked operation missing from the arrival order";
  num_arrivals := num_arrivals - 1;
  undefine arrivals[num_arrivals];
end;

procedure add_arrival(completion : boolean; index : entry_t);
begin
  assert num_arrivals < ARRIVALS "arrival order overflow";
  arrivals[num_arrivals].completion := completion;
  arrivals[num_arrivals].index      := index;
  num_arrivals := num_arrivals + 1;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate
begin
  for s : set_t do
    for w : way_t do
      clear_entry(sram[s][w]);
      clear_entry(reference[s][w]);
    end;
  end;
  undefine request_queue;
  undefine complete_queue;
  undefine arrivals;
  undefine offers;
  undefine waiters;
  undefine read_stage;
  undefine compare_stage;
  undefine write_stage;
  for l : lane_t do
    request_queue[l].held := false;
    offers[l].valid       := false;
    credits[l]            := (l < CPL_LANES ? LANE_CREDITS : 0);
    for i : 0..CREDIT_DELAY-1 do
      returning[l][i] := false;
    end;
  end;
  for e : entry_t do
    complete_queue[e].held := false;
  end;
  num_arrivals := 0;
  num_waiters  := 0;
  num_own      := 0;
  num_leave    := 0;
  read_stage.valid    := false;
  compare_stage.valid := false;
  write_stage.valid   := false;
  for k : key_t do
    unanswered[k] := 0;
    open[k]       := false;
    to_send[k]    := 0;
  end;
  undefine taken;
  stray_busy := false;
end;

-- ----------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------

ruleset pop_own : boolean; pop_leave : boolean; expire : boolean do
  rule "clock edge"
    (pop_own -> num_own > 0)
    & (pop_leave -> num_leave > 0)
    & (expire -> num_waiters > 0 & !waiters[0].expired)
  ==>
  var
    choice         : choice_t;
    index          : entry_t;
    picked         : boolean;
    waiting_now    : ahead_t;
    held_before    : array [entry_t] of boolean;
    next_write     : write_stage_t;
    next_compare   : compare_stage_t;
    next_read      : read_stage_t;
    s              : set_t;
    k              : key_t;
    e              : entry_t;
    returned       : array [lane_t] of boolean;
  begin
    -- pick choice and queue state of the cycle before the edge
    choose(choice, index);
    if choice = QUEUED_REQUEST | choice = QUEUED_COMPLETION then
      check_order(choice, index);
    end;
    picked      := read_stage.valid & read_stage.completion;
    waiting_now := completions_waiting();
    for f : entry_t do
      held_before[f] := complete_queue[f].held;
    end;

    -- timeout, ahead of the decision that this edge gives
    if timeout_due() then
      k := waiters[0].key;
      remove_waiter(0);
      push_leave();
      request_verdict(k, TIMEOUT);
    end;

    -- decision
    undefine next_write;
    next_write.valid := false;
    if compare_stage.valid then
      decide(compare_stage.op, compare_stage.word, next_write);
    end;

    -- compare, with the one-cycle forward from the decision and the
    -- forward from the write register
    undefine next_compare;
    next_compare.valid := false;
    if read_stage.valid then
      next_compare.valid := true;
      if read_stage.completion then
        next_compare.op := complete_queue[read_stage.entry].op;
      else
        next_compare.op := read_stage.op;
      end;
      s := set_of(next_compare.op.key);
      if next_write.valid & next_write.set = s then
        next_compare.word := next_write.word;
      elsif write_stage.valid & write_stage.set = s then
        next_compare.word := write_stage.word;
      else
        next_compare.word := sram[s];
      end;
    end;

    -- A completion entry is freed as its operation leaves the pick stage.
    -- The operation's fields travel on in the compare stage.
    if picked then
      complete_queue[read_stage.entry].held := false;
      undefine complete_queue[read_stage.entry].op;
    end;

    -- write
    if write_stage.valid then
      sram[write_stage.set] := write_stage.word;
    end;

    -- result FIFO to the verdict queues
    if pop_own then
      num_own := num_own - 1;
    end;
    if pop_leave then
      num_leave := num_leave - 1;
    end;

    -- Only the oldest waiter is compared with the limit, because all
    -- waiters share it.
    if expire & num_waiters > 0 then
      waiters[0].expired := true;
    end;

    -- completions ahead of each queued request
    for l : lane_t do
      if request_queue[l].held & picked & request_queue[l].ahead != 0 then
        request_queue[l].ahead := request_queue[l].ahead - 1;
      end;
    end;

    -- queued pick
    undefine next_read;
    next_read.valid := false;
    for l : lane_t do
      returned[l] := false;
    end;
    switch choice
    case QUEUED_REQUEST:
      next_read.valid      := true;
      next_read.completion := false;
      next_read.op         := request_queue[index].op;
      request_queue[index].held := false;
      undefine request_queue[index].op;
      undefine request_queue[index].ahead;
      remove_arrival(false, index);
    case QUEUED_COMPLETION:
      next_read.valid      := true;
      next_read.completion := true;
      next_read.entry      := index;
      returned[lane_of(index)] := true;
      remove_arrival(true, index);
    else
    end;

    -- repeater into the queues, requests ahead of completions of the same
    -- edge, lower lanes first
    for l : lane_t do
      if offers[l].valid & !offers[l].completion then
        if choice = BYPASS_REQUEST & index = l then
          next_read.valid      := true;
          next_read.completion := false;
          next_read.op         := offers[l].op;
        else
          assert !request_queue[l].held "request sent without a free entry";
          request_queue[l].held  := true;
          request_queue[l].op    := offers[l].op;
          request_queue[l].ahead := waiting_now;
          add_arrival(false, l);
        end;
      end;
    end;
    for l : 0..CPL_LANES-1 do
      if offers[l].valid & offers[l].completion then
        e := 0;
        for c : 0..LANE_CREDITS-1 do
          if !held_before[l * LANE_CREDITS + LANE_CREDITS - 1 - c] then
            e := l * LANE_CREDITS + LANE_CREDITS - 1 - c;
          end;
        end;
        assert !held_before[e] & !complete_queue[e].held "completion sent without a free entry";
        complete_queue[e].held := true;
        complete_queue[e].op   := offers[l].op;
        if choice = BYPASS_COMPLETION & index = l then
          next_read.valid      := true;
          next_read.completion := true;
          next_read.entry      := e;
          returned[l] := true;
        else
          add_arrival(true, e);
        end;
      end;
    end;
    undefine offers;
    for l : lane_t do
      offers[l].valid := false;
    end;

    -- Credits registered from the pick choice reach the lane's count
    -- CREDIT_DELAY edges later.
    for l : lane_t do
      if returning[l][CREDIT_DELAY - 1] then
        credits[l] := credits[l] + 1;
      end;
      for i : 0..CREDIT_DELAY-2 do
        returning[l][CREDIT_DELAY - 1 - i] := returning[l][CREDIT_DELAY - 2 - i];
      end;
      returning[l][0] := returned[l];
    end;

    -- advance
    write_stage   := next_write;
    compare_stage := next_compare;
    read_stage    := next_read;
  end;
end;

-- ----------------------------------------------------------------------
-- Lanes
-- ----------------------------------------------------------------------

-- Each lane places at most one operation a cycle in its repeater register.
-- A request needs the lane's request entry free, and a completion needs a
-- completion credit. Requests are sent on the lanes without completion
-- entries.
procedure offer(l : lane_t; o : op_t);
begin
  offers[l].valid      := true;
  offers[l].completion := o.kind != INSERT;
  offers[l].op         := o;
  if o.kind != INSERT then
    credits[l] := credits[l] - 1;
  end;
end;

function request_free(l : lane_t) : boolean;
begin
  return l >= CPL_LANES & !offers[l].valid & !request_queue[l].held;
end;

function completion_free(l : lane_t) : boolean;
begin
  return !offers[l].valid & credits[l] > 0;
end;

ruleset k : key_t; l : lane_t do
  rule "lane offers request"
    request_free(l) & unanswered[k] = 0 & !open[k] & !stray_busy
  ==>
  var
    o : op_t;
  begin
    undefine o;
    o.kind := INSERT;
    o.key  := k;
    offer(l, o);
    unanswered[k] := 1;
  end;

  -- Only key 0 reuses a tag too early, to keep the state count down.
  rule "lane offers request with a tag in use"
    k = 0 & request_free(l) & unanswered[k] < MAX_COPIES
    & (unanswered[k] > 0 | open[k])
  ==>
  var
    o : op_t;
  begin
    undefine o;
    o.kind := INSERT;
    o.key  := k;
    offer(l, o);
    unanswered[k] := unanswered[k] + 1;
  end;

  rule "lane offers retiring completion"
    completion_free(l) & open[k] & to_send[k] > 0
  ==>
  var
    o : op_t;
  begin
    undefine o;
    o.kind  := RETIRE;
    o.key   := k;
    o.final := true;
    o.legal := true;
    offer(l, o);
    to_send[k] := 0;
  end;

  -- A stray completion finds no entry. One is in flight at a time, and no
  -- request is offered meanwhile so that none can race it into the store.
  -- Strays that find an entry with another count are left to the message
  -- model.
  rule "lane offers stray completion"
    completion_free(l) & !stray_busy & unanswered[k] = 0 & !open[k]
  ==>
  var
    o : op_t;
  begin
    undefine o;
    o.kind  := CONSUME;
    o.key   := k;
    o.count := 1;
    o.carry := 1;
    o.final := true;
    o.legal := false;
    offer(l, o);
    stray_busy := true;
  end;
end;

-- A last completion that carries more bytes than remain ends the entry
-- like one that carries exactly those, so it is left to the message model.
ruleset k : key_t; n : bytes_t; l : lane_t do
  rule "lane offers completion with data"
    completion_free(l) & open[k] & to_send[k] > 0 & n <= to_send[k]
  ==>
  var
    o : op_t;
  begin
    undefine o;
    o.kind  := CONSUME;
    o.key   := k;
    o.count := to_send[k];
    o.carry := n;
    o.final := n >= to_send[k];
    o.legal := true;
    offer(l, o);
    if o.final then
      to_send[k] := 0;
    else
      to_send[k] := to_send[k] - n;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------

-- Verdicts leave at the decision, so ownership is judged on the newest
-- copy of each set. The write register holds that copy until it writes.
invariant "one entry per key"
  forall s : set_t do
    forall w : way_t do
      forall v : way_t do
        (w != v & reference[s][w].valid & reference[s][v].valid)
          -> reference[s][w].key != reference[s][v].key
      end
    end
  end;

invariant "entry in the set of its key"
  forall s : set_t do
    forall w : way_t do
      reference[s][w].valid -> set_of(reference[s][w].key) = s
    end
  end;

invariant "no key both stored and waiting"
  forall k : key_t do
    !(holds(reference[set_of(k)], k) & waiting(k))
  end;

invariant "stored exactly while open"
  forall k : key_t do
    holds(reference[set_of(k)], k) = open[k]
  end;

invariant "reference store matches the SRAM and write register"
  forall s : set_t do
    (write_stage.valid & write_stage.set = s)
      ? write_stage.word = reference[s]
      : sram[s] = reference[s]
  end;

-- ----------------------------------------------------------------------
-- Data
-- ----------------------------------------------------------------------

invariant "remaining bytes match the completions taken"
  forall s : set_t do
    forall w : way_t do
      reference[s][w].valid ->
        reference[s][w].bytes + taken[reference[s][w].key] = MAX_BYTES
    end
  end;

-- ----------------------------------------------------------------------
-- Credits
-- ----------------------------------------------------------------------

function credits_out(l : lane_t) : 0..LANE_CREDITS + CREDIT_DELAY + 1;
var
  n : 0..LANE_CREDITS + CREDIT_DELAY + 1;
begin
  n := credits[l];
  for i : 0..CREDIT_DELAY-1 do
    if returning[l][i] then
      n := n + 1;
    end;
  end;
  if offers[l].valid & offers[l].completion then
    n := n + 1;
  end;
  if l < CPL_LANES then
    for c : 0..LANE_CREDITS-1 do
      if complete_queue[l * LANE_CREDITS + c].held & !in_pick(l * LANE_CREDITS + c) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- A credit is in the lane, on its way back, in the repeater or held by a
-- queued entry. The entry in the pick stage has already returned its own.
invariant "completion credits conserved"
  forall l : lane_t do
    credits_out(l) = (l < CPL_LANES ? LANE_CREDITS : 0)
  end;

invariant "arrival order holds every queued entry"
  (forall l : lane_t do
     request_queue[l].held ->
       exists i : arrival_t do
         i < num_arrivals & !arrivals[i].completion & arrivals[i].index = l
       end
   end)
  & (forall e : entry_t do
       (complete_queue[e].held & !in_pick(e)) ->
         exists i : arrival_t do
           i < num_arrivals & arrivals[i].completion & arrivals[i].index = e
         end
     end);

-- ----------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------

liveness "bank drains"
  !read_stage.valid & !compare_stage.valid & !write_stage.valid
  & num_arrivals = 0 & num_waiters = 0 & num_own = 0 & num_leave = 0
  & (forall l : lane_t do !offers[l].valid & credits[l] = (l < CPL_LANES ? LANE_CREDITS : 0) end)
  & (forall k : key_t do unanswered[k] = 0 & !open[k] end);
