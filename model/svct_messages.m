-- ----------------------------------------------------------------------
-- svct_messages.m : request and completion messages of the tag store
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

-- Keys 0 to 3 share set 0, so two of them can wait on one set, and key 4
-- sits alone in set 1. Byte counts are in abstract units. Each key has one
-- completion in flight at a time, which loses nothing because the store
-- takes every message atomically and in order for its key.
const
  NUM_SETS    : 2;
  NUM_WAYS    : 2;
  WAIT_DEPTH  : 2;
  NUM_KEYS    : 5;
  SET0_KEYS   : 4;
  MAX_BYTES   : 2;
  MAX_CARRY   : 3;
  CPL_DEPTH   : 1;
  MAX_COPIES  : 2;

type
  key_t    : 0..NUM_KEYS-1;
  set_t    : 0..NUM_SETS-1;
  way_t    : 0..NUM_WAYS-1;
  bytes_t  : 1..MAX_BYTES;
  left_t   : 0..MAX_BYTES;
  carry_t  : 1..MAX_CARRY;
  slot_t   : 0..WAIT_DEPTH-1;
  depth_t  : 0..WAIT_DEPTH;
  cslot_t  : 0..CPL_DEPTH-1;
  cdepth_t : 0..CPL_DEPTH;
  copy_t   : 0..MAX_COPIES-1;
  copies_t : 0..MAX_COPIES;

  entry_t : record
    valid : boolean;
    key   : key_t;
    bytes : bytes_t;
  end;

  waiter_t : record
    key   : key_t;
    bytes : bytes_t;
  end;

  cpl_kind_t : enum { RETIRE, CONSUME };

  cpl_t : record
    kind  : cpl_kind_t;
    count : bytes_t;
    carry : carry_t;
    final : boolean;
  end;

  request_t : record
    bytes : bytes_t;
  end;

  verdict_t : enum { FORWARD, DUPLICATE, TIMEOUT, UNEXPECTED };

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- tag store
  ways        : array [set_t] of array [way_t] of entry_t;
  waiters     : array [slot_t] of waiter_t;
  num_waiters : depth_t;

  -- requests in flight to the store, in any order
  requests     : array [key_t] of array [copy_t] of request_t;
  num_requests : array [key_t] of copies_t;

  -- completions in flight, in order for each key
  completions     : array [key_t] of array [cslot_t] of cpl_t;
  num_completions : array [key_t] of cdepth_t;

  -- requester and completer of each key
  unanswered : array [key_t] of copies_t;
  open       : array [key_t] of boolean;
  inserted   : array [key_t] of bytes_t;
  taken      : array [key_t] of left_t;
  to_send    : array [key_t] of left_t;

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

function stored(k : key_t) : boolean;
begin
  return exists w : way_t do
    ways[set_of(k)][w].valid & ways[set_of(k)][w].key = k
  end;
end;

function waiting(k : key_t) : boolean;
begin
  return exists i : slot_t do
    i < num_waiters & waiters[i].key = k
  end;
end;

procedure clear_way(s : set_t; w : way_t);
begin
  ways[s][w].valid := false;
  undefine ways[s][w].key;
  undefine ways[s][w].bytes;
end;

-- ----------------------------------------------------------------------
-- Requester side
-- ----------------------------------------------------------------------

-- Every verdict is checked against what the requester of its key expects.
procedure request_verdict(k : key_t; v : verdict_t; bytes : bytes_t);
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
    open[k]     := true;
    inserted[k] := bytes;
    taken[k]    := 0;
    to_send[k]  := bytes;
  case DUPLICATE, TIMEOUT:
  else
    error "request given a completion verdict";
  end;
end;

procedure completion_verdict(k : key_t; c : cpl_t; legal : boolean; v : verdict_t; freed : boolean);
begin
  if !legal then
    if v != UNEXPECTED then
      error "stray completion was not reported as unexpected";
    end;
    return;
  end;

  if v != FORWARD then
    error "legal completion was not forwarded";
  end;
  if !open[k] then
    error "completion forwarded for a key that is not open";
  end;
  if c.final != freed then
    error "entry not freed by exactly its final completion";
  end;

  if c.kind = CONSUME then
    if c.carry >= c.count then
      taken[k] := taken[k] + c.count;
    else
      taken[k] := taken[k] + c.carry;
    end;
    if freed then
      assert taken[k] = inserted[k] "consumed bytes differ from inserted bytes";
    end;
  end;

  if freed then
    open[k] := false;
    undefine inserted[k];
    undefine taken[k];
  end;
end;

-- ----------------------------------------------------------------------
-- Tag store operations
-- ----------------------------------------------------------------------

procedure release(s : set_t; w : way_t);
var
  found : boolean;
  pick  : slot_t;
  k     : key_t;
  b     : bytes_t;
begin
  found := false;
  for i : slot_t do
    if !found & i < num_waiters then
      if set_of(waiters[i].key) = s then
        found := true;
        pick  := i;
      end;
    end;
  end;
  if !found then
    return;
  end;

  -- oldest of the set
  for i : slot_t do
    if i < pick then
      assert set_of(waiters[i].key) != s "younger waiter of a set released first";
    end;
  end;

  k := waiters[pick].key;
  b := waiters[pick].bytes;
  for i : slot_t do
    if i >= pick & i + 1 < num_waiters then
      waiters[i] := waiters[i + 1];
    end;
  end;
  num_waiters := num_waiters - 1;
  undefine waiters[num_waiters];

  ways[s][w].valid := true;
  ways[s][w].key   := k;
  ways[s][w].bytes := b;
  request_verdict(k, FORWARD, b);
end;

procedure insert(k : key_t; b : bytes_t);
var
  s    : set_t;
  free : boolean;
  pick : way_t;
begin
  s := set_of(k);
  if stored(k) | waiting(k) then
    request_verdict(k, DUPLICATE, b);
    return;
  end;

  free := false;
  for w : way_t do
    if !free & !ways[s][w].valid then
      free := true;
      pick := w;
    end;
  end;

  if free then
    ways[s][pick].valid := true;
    ways[s][pick].key   := k;
    ways[s][pick].bytes := b;
    request_verdict(k, FORWARD, b);
  else
    assert num_waiters < WAIT_DEPTH "insert taken while the wait buffer is full";
    waiters[num_waiters].key   := k;
    waiters[num_waiters].bytes := b;
    num_waiters := num_waiters + 1;
  end;
end;

procedure complete(k : key_t; c : cpl_t; legal : boolean);
var
  s     : set_t;
  hit   : boolean;
  pick  : way_t;
  freed : boolean;
  v     : verdict_t;
begin
  s     := set_of(k);
  hit   := false;
  freed := false;
  v     := UNEXPECTED;
  for w : way_t do
    if ways[s][w].valid then
      if ways[s][w].key = k then
        hit  := true;
        pick := w;
      end;
    end;
  end;

  if hit then
    if c.kind = RETIRE then
      freed := true;
      v     := FORWARD;
    elsif ways[s][pick].bytes = c.count then
      v := FORWARD;
      if c.carry >= c.count then
        freed := true;
      else
        ways[s][pick].bytes := c.count - c.carry;
      end;
    end;
  end;

  completion_verdict(k, c, legal, v, freed);

  if freed then
    clear_way(s, pick);
    release(s, pick);
  end;
end;

-- Purge frees an entry without a verdict and releases a waiter like a retire.
procedure purge(k : key_t);
var
  s   : set_t;
  hit : boolean;
  pick : way_t;
begin
  s   := set_of(k);
  hit := false;
  for w : way_t do
    if ways[s][w].valid then
      if ways[s][w].key = k then
        hit  := true;
        pick := w;
      end;
    end;
  end;

  if hit != open[k] then
    error "purge found a different entry than the requester holds";
  end;
  if hit then
    open[k]    := false;
    to_send[k] := 0;
    undefine inserted[k];
    undefine taken[k];
    clear_way(s, pick);
    release(s, pick);
  end;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate
begin
  for s : set_t do
    for w : way_t do
      clear_way(s, w);
    end;
  end;
  undefine waiters;
  num_waiters := 0;
  undefine requests;
  undefine completions;
  for k : key_t do
    num_requests[k]    := 0;
    num_completions[k] := 0;
    unanswered[k]      := 0;
    open[k]            := false;
    to_send[k]         := 0;
  end;
  undefine inserted;
  undefine taken;
end;

-- ----------------------------------------------------------------------
-- Requesters
-- ----------------------------------------------------------------------

ruleset k : key_t do
  rule "issue request"
    !open[k] & unanswered[k] = 0
  ==>
  begin
    requests[k][0].bytes := MAX_BYTES;
    num_requests[k] := 1;
    unanswered[k]   := 1;
  end;

  -- A second request of a key in use models a requester that reuses a tag
  -- too early. The store must drop one of the two as a duplicate. Only key
  -- 0 does this, to keep the state count down, and the other keys of its
  -- set behave the same up to renaming.
  rule "issue request with a tag in use"
    k = 0 & (open[k] | unanswered[k] > 0) & unanswered[k] < MAX_COPIES
  ==>
  begin
    requests[k][num_requests[k]].bytes := MAX_BYTES;
    num_requests[k] := num_requests[k] + 1;
    unanswered[k]   := unanswered[k] + 1;
  end;
end;

-- ----------------------------------------------------------------------
-- Completers
-- ----------------------------------------------------------------------

ruleset k : key_t do
  rule "send retiring completion"
    open[k] & to_send[k] > 0 & num_completions[k] < CPL_DEPTH
  ==>
  var
    c : cpl_t;
  begin
    c.kind  := RETIRE;
    c.count := to_send[k];
    c.carry := 1;
    c.final := true;
    completions[k][num_completions[k]] := c;
    num_completions[k] := num_completions[k] + 1;
    to_send[k] := 0;
  end;
end;

ruleset k : key_t; n : carry_t do
  rule "send completion with data"
    open[k] & to_send[k] > 0 & num_completions[k] < CPL_DEPTH
  ==>
  var
    c : cpl_t;
  begin
    c.kind  := CONSUME;
    c.count := to_send[k];
    c.carry := n;
    c.final := n >= to_send[k];
    completions[k][num_completions[k]] := c;
    num_completions[k] := num_completions[k] + 1;
    if c.final then
      to_send[k] := 0;
    else
      to_send[k] := to_send[k] - n;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Tag store
-- ----------------------------------------------------------------------

-- A full wait buffer stops every insert of the bank, whatever its set.
ruleset k : key_t; i : copy_t do
  rule "store takes request"
    i < num_requests[k] & num_waiters < WAIT_DEPTH
  ==>
  var
    b : bytes_t;
  begin
    b := requests[k][i].bytes;
    if i + 1 < num_requests[k] then
      requests[k][i] := requests[k][i + 1];
    end;
    num_requests[k] := num_requests[k] - 1;
    undefine requests[k][num_requests[k]];
    insert(k, b);
  end;
end;

ruleset k : key_t do
  rule "store takes completion"
    num_completions[k] > 0
  ==>
  var
    c : cpl_t;
  begin
    c := completions[k][0];
    for i : cslot_t do
      if i + 1 < num_completions[k] then
        completions[k][i] := completions[k][i + 1];
      end;
    end;
    num_completions[k] := num_completions[k] - 1;
    undefine completions[k][num_completions[k]];
    complete(k, c, true);
  end;
end;

-- Waiters share one limit, so they reach it in the order they joined.
rule "oldest waiter times out"
  num_waiters > 0
==>
var
  k : key_t;
  b : bytes_t;
begin
  k := waiters[0].key;
  b := waiters[0].bytes;
  for i : slot_t do
    if i + 1 < num_waiters then
      waiters[i] := waiters[i + 1];
    end;
  end;
  num_waiters := num_waiters - 1;
  undefine waiters[num_waiters];
  request_verdict(k, TIMEOUT, b);
end;

-- A purge may name any key with no completion in flight. The completer of
-- a purged open key sends nothing more.
ruleset k : key_t do
  rule "purge"
    num_completions[k] = 0
  ==>
  begin
    purge(k);
  end;
end;

-- ----------------------------------------------------------------------
-- Stray completions
-- ----------------------------------------------------------------------

-- A stray completion is made at the store, so it cannot race a request of
-- its own key. It matches no entry, or carries the wrong byte count.
ruleset k : key_t do
  rule "stray retiring completion"
    !open[k]
  ==>
  var
    c : cpl_t;
  begin
    c.kind  := RETIRE;
    c.count := 1;
    c.carry := 1;
    c.final := true;
    complete(k, c, false);
  end;
end;

ruleset k : key_t; n : bytes_t do
  rule "stray completion with data"
    !open[k] | n != inserted[k] - taken[k]
  ==>
  var
    c : cpl_t;
  begin
    c.kind  := CONSUME;
    c.count := n;
    c.carry := n;
    c.final := true;
    complete(k, c, false);
  end;
end;

-- ----------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------

invariant "one entry per key"
  forall s : set_t do
    forall w : way_t do
      forall v : way_t do
        (w != v & ways[s][w].valid & ways[s][v].valid)
          -> ways[s][w].key != ways[s][v].key
      end
    end
  end;

invariant "entry in the set of its key"
  forall s : set_t do
    forall w : way_t do
      ways[s][w].valid -> set_of(ways[s][w].key) = s
    end
  end;

invariant "no key both stored and waiting"
  forall k : key_t do
    !(stored(k) & waiting(k))
  end;

invariant "waiters hold distinct keys"
  forall i : slot_t do
    forall j : slot_t do
      (i < j & j < num_waiters) -> waiters[i].key != waiters[j].key
    end
  end;

invariant "waiters only on a full set"
  forall i : slot_t do
    i < num_waiters ->
      forall w : way_t do
        ways[set_of(waiters[i].key)][w].valid
      end
  end;

invariant "stored exactly while open"
  forall k : key_t do
    stored(k) = open[k]
  end;

-- ----------------------------------------------------------------------
-- Data
-- ----------------------------------------------------------------------

invariant "remaining bytes match the completions taken"
  forall s : set_t do
    forall w : way_t do
      ways[s][w].valid ->
        ways[s][w].bytes + taken[ways[s][w].key] = inserted[ways[s][w].key]
    end
  end;

-- ----------------------------------------------------------------------
-- Order
-- ----------------------------------------------------------------------

invariant "one verdict owed per request"
  forall k : key_t do
    unanswered[k] = num_requests[k] + (waiting(k) ? 1 : 0)
  end;

-- ----------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------

-- Reaching a drained store from every state also rules out a full wait
-- buffer that nothing can empty.
liveness "store drains"
  forall k : key_t do
    unanswered[k] = 0 & !open[k]
  end;
