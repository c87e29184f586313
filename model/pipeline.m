-- CONSTANTS

const
  TARGETS: 2;
  REQUESTS: 3;
  ENTRIES: 3;          -- request buffer, bank = entry mod 2
  SLOTS: 3;            -- retry buffer, bank = slot mod 2
  BANKS: 2;
  LIMIT: 2;
  MAX_RETRIES: 1;      -- per request, so the mesh accepts every request in the end
  CREDITED_DEPTH: 4;
  DEQUEUE_ROOM: 4;     -- dequeue picks in flight plus dequeue queue entries
  DUE_DEPTH: SLOTS;    -- one entry per retry slot, as in the RTL
  REQUEST_SLACK: 4;    -- egress cycles after the decision within the request bound
  HORIZON: 3;          -- cycles ahead whose earliest flits are partly known

-- TYPES

type
  target_t: 0..TARGETS-1;
  target_input_t: 0..TARGETS;  -- TARGETS means no input
  arrival_t: 0..2*TARGETS;     -- request, request behind a write, 2*TARGETS none
  request_t: 0..REQUESTS-1;
  request_count_t: 0..REQUESTS;
  entry_t: 0..ENTRIES-1;
  entry_input_t: 0..ENTRIES;   -- ENTRIES means none
  entry_count_t: 0..ENTRIES;
  slot_t: 0..SLOTS-1;
  slot_input_t: 0..SLOTS;      -- SLOTS means none
  slot_count_t: 0..SLOTS;
  bank_t: 0..BANKS-1;
  bank_input_t: 0..BANKS;      -- BANKS means none
  credit_t: 0..LIMIT;
  retry_count_t: 0..MAX_RETRIES;
  stamp_t: 1..REQUESTS;
  stage_t: 1..3;
  credited_index_t: 0..CREDITED_DEPTH-1;
  credited_count_t: 0..CREDITED_DEPTH;
  dequeued_index_t: 0..DEQUEUE_ROOM-1;
  dequeued_count_t: 0..DEQUEUE_ROOM;
  due_index_t: 0..DUE_DEPTH-1;
  due_count_t: 0..DUE_DEPTH;
  horizon_t: 1..HORIZON;
  earliest_count_t: 0..3;      -- one request and two re-sends at most
  excess_t: -1..2;             -- earliest cycles in one cycle, less one

  slot_state_t: enum { slot_free, slot_at_mesh, slot_retried, slot_resending };
  pick_kind_t: enum { pick_resend, pick_dequeue };
  response_t: enum { accept, retry };

  entry_list_t: record
    head: entry_t;
    tail: entry_t;
    count: entry_count_t;
  end;

  slot_list_t: record
    head: slot_t;
    tail: slot_t;
    count: slot_count_t;
  end;

  -- stage 1 is the pop cycle, stage 2 the SRAM output, stage 3 the capture
  pick_stage_t: record
    valid: boolean;
    kind: pick_kind_t;
    target: target_t;
    slot: slot_t;        -- re-send
    entry: entry_t;      -- dequeue, stage 1 only
    request: request_t;  -- dequeue, after its read
  end;

  credited_entry_t: record
    request: request_t;
    target: target_t;
    slack: 1..REQUEST_SLACK;  -- egress cycles left within the request bound
  end;

  dequeued_entry_t: record
    request: request_t;
    target: target_t;
  end;

  -- excess of the last cycles whose earliest flits are all known
  window_t: record
    before: -1..1;   -- cycle before the last
    last: -1..1;
    tail: -3..1;     -- largest sum over windows of three cycles or more
  end;

-- STATE

var
  -- credit pool and lists
  credit: array [target_t] of credit_t;
  waiting: array [target_t] of entry_list_t;
  retried: array [target_t] of slot_list_t;

  -- due-order queue
  due: array [due_index_t] of target_t;
  due_count: due_count_t;

  -- request buffer
  entry_used: array [entry_t] of boolean;
  entry_request: array [entry_t] of request_t;
  entry_next: array [entry_t] of entry_t;
  enqueue_first: entry_input_t;    -- decided last cycle
  enqueue_second: entry_input_t;   -- written at this cycle's end

  -- retry buffer
  slot_state: array [slot_t] of slot_state_t;
  slot_request: array [slot_t] of request_t;
  slot_target: array [slot_t] of target_t;
  slot_next: array [slot_t] of slot_t;

  -- pick pipeline and queues
  stage: array [stage_t] of pick_stage_t;
  credited: array [credited_index_t] of credited_entry_t;
  credited_count: credited_count_t;
  dequeued: array [dequeued_index_t] of dequeued_entry_t;
  dequeued_count: dequeued_count_t;

  -- agent
  next_arrival: request_count_t;
  request_target: array [request_t] of target_t;
  decided_last: boolean;   -- a flit was at the decision last cycle

  -- mesh
  credit_owed: array [target_t] of 0..SLOTS;
  retry_count: array [request_t] of retry_count_t;

  -- traffic condition
  earliest: array [horizon_t] of earliest_count_t;  -- 1 = the cycle after next
  pickable_left: array [target_t] of slot_count_t;  -- re-sends pickable before, not picked
  window: window_t;
  traffic_condition: boolean;
  request_condition: boolean;

  -- checker
  first_sent: array [request_t] of boolean;
  completed: array [request_t] of boolean;
  retry_stamp: array [request_t] of stamp_t;
  behind: array [request_t] of array [request_t] of boolean;  -- first send must follow re-send

-- PROCEDURES FOR THE CONDITION

-- Windows of up to three cycles may hold one earliest cycle more than their
-- length, longer windows none. The window is left alone once it fails.
procedure advance_window(var w: window_t; x: excess_t; var holds: boolean);
var three: -3..4;
var longer: -4..3;
begin
  three := w.before + w.last + x;
  longer := w.tail + x;
  if x > 1 | w.last + x > 1 | three > 1 | longer > 0 then
    holds := false;
  else
    w.tail := three > longer ? three : longer;
    w.before := w.last;
    w.last := x;
  end;
end;

procedure clear_window(var w: window_t);
begin
  w.before := -1;
  w.last := -1;
  w.tail := -3;
end;

-- FUNCTIONS

function entry_bank(e: entry_t): bank_t;
begin
  return e % BANKS;
end;

function slot_bank(s: slot_t): bank_t;
begin
  return s % BANKS;
end;

function smaller(a: slot_count_t; b: 0..LIMIT+1): slot_count_t;
begin
  return a < b ? a : b;
end;

-- Re-sends that can be picked next cycle without a further grant
function pickable_next(): 0..TARGETS*SLOTS;
var n: 0..TARGETS*SLOTS;
begin
  n := 0;
  for t: target_t do
    n := n + smaller(retried[t].count, credit[t]) - pickable_left[t];
  end;
  return n;
end;

-- The condition can still hold if the flits already known for the next
-- cycles fit it. With no further inputs nothing else arrives, so this is
-- exact.
function condition_can_hold(): boolean;
var w: window_t;
var holds: boolean;
begin
  if !traffic_condition then
    return false;
  end;
  w := window;
  holds := true;
  for k: horizon_t do
    if holds then
      advance_window(w, earliest[k] - 1, holds);
    end;
  end;
  if holds then
    advance_window(w, pickable_next() - 1, holds);
  end;
  return holds;
end;

function free_entry_exists(): boolean;
begin
  for e: entry_t do
    if !entry_used[e] then
      return true;
    end;
  end;
  return false;
end;

-- The free choices below matter only in these cases, so other values are
-- not explored twice.
function free_entries_in_both_banks(): boolean;
var seen: array [bank_t] of boolean;
begin
  for b: bank_t do
    seen[b] := false;
  end;
  for e: entry_t do
    if !entry_used[e] then
      seen[entry_bank(e)] := true;
    end;
  end;
  return seen[0] & seen[1];
end;

function resend_pick_due(credit_in: target_input_t): boolean;
begin
  if due_count > 0 then
    return true;
  end;
  if credit_in < TARGETS then
    return retried[credit_in].count > credit[credit_in];
  end;
  return false;
end;

function dequeue_ready(t: target_t): boolean;
begin
  return waiting[t].count > 0 & retried[t].count = 0 & credit[t] > 0;
end;

function two_targets_ready(credit_in: target_input_t): boolean;
var n: 0..TARGETS;
begin
  if resend_pick_due(credit_in) then
    return false;
  end;
  n := 0;
  for t: target_t do
    if dequeue_ready(t) then
      n := n + 1;
    end;
  end;
  return n > 1;
end;

function send_may_take_either_bank(): boolean;
var seen: array [bank_t] of boolean;
begin
  if stage[1].valid then
    if stage[1].kind = pick_resend then
      return false;
    end;
  end;
  for b: bank_t do
    seen[b] := false;
  end;
  for s: slot_t do
    if slot_state[s] = slot_free then
      seen[slot_bank(s)] := true;
    end;
  end;
  return seen[0] & seen[1];
end;

function all_completed(): boolean;
begin
  for r: request_t do
    if !completed[r] then
      return false;
    end;
  end;
  return true;
end;

function dequeue_in_flight(t: target_t): boolean;
begin
  for i: stage_t do
    if stage[i].valid then
      if stage[i].kind = pick_dequeue & stage[i].target = t then
        return true;
      end;
    end;
  end;
  for i: dequeued_index_t do
    if i < dequeued_count then
      if dequeued[i].target = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function dequeue_path_count(): 0..DEQUEUE_ROOM+3;
var n: 0..DEQUEUE_ROOM+3;
begin
  n := dequeued_count;
  for i: stage_t do
    if stage[i].valid then
      if stage[i].kind = pick_dequeue then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function resend_stage_of(i: stage_t; t: target_t): boolean;
begin
  if stage[i].valid then
    return stage[i].kind = pick_resend & stage[i].target = t;
  end;
  return false;
end;

function due_entries_of(t: target_t): due_count_t;
var n: due_count_t;
begin
  n := 0;
  for i: due_index_t do
    if i < due_count then
      if due[i] = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Lowest free slot outside the bank that a re-send reads, preferred bank first.
function send_slot(read_bank: bank_input_t; preferred: bank_t): slot_input_t;
begin
  for pass: 0..1 do
    for s: slot_t do
      if slot_state[s] = slot_free & slot_bank(s) != read_bank
         & (pass = 1 | slot_bank(s) = preferred) then
        return s;
      end;
    end;
  end;
  return SLOTS;
end;

function send_waits_for_bank(): boolean;
begin
  if stage[1].valid & !stage[3].valid then
    if stage[1].kind = pick_resend then
      return send_slot(slot_bank(stage[1].slot), 0) = SLOTS;
    end;
  end;
  return false;
end;

function dequeue_held_by_enqueue(): boolean;
begin
  if enqueue_first = ENTRIES | due_count > 0 then
    return false;
  end;
  for t: target_t do
    if dequeue_ready(t) then
      if entry_bank(waiting[t].head) = entry_bank(enqueue_first) then
        return true;
      end;
    end;
  end;
  return false;
end;

function places(r: request_t): 0..ENTRIES+SLOTS+CREDITED_DEPTH+DEQUEUE_ROOM+3;
var n: 0..ENTRIES+SLOTS+CREDITED_DEPTH+DEQUEUE_ROOM+3;
begin
  n := 0;
  for e: entry_t do
    if entry_used[e] then
      if entry_request[e] = r then
        n := n + 1;
      end;
    end;
  end;
  for s: slot_t do
    if slot_state[s] != slot_free then
      if slot_request[s] = r then
        n := n + 1;
      end;
    end;
  end;
  for i: stage_t do
    if stage[i].valid & i > 1 then
      if stage[i].kind = pick_dequeue then
        if stage[i].request = r then
          n := n + 1;
        end;
      end;
    end;
  end;
  for i: credited_index_t do
    if i < credited_count then
      if credited[i].request = r then
        n := n + 1;
      end;
    end;
  end;
  for i: dequeued_index_t do
    if i < dequeued_count then
      if dequeued[i].request = r then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Walks W[t] by next pointers, so a broken link or a lost tail shows here.
function waiting_holds(t: target_t; e: entry_t): boolean;
var cursor: entry_t;
begin
  if waiting[t].count = 0 then
    return false;
  end;
  cursor := waiting[t].head;
  for i: 1..ENTRIES do
    if cursor = e then
      return true;
    end;
    if i = waiting[t].count then
      assert cursor = waiting[t].tail "waiting list tail is not its last entry";
      return false;
    end;
    cursor := entry_next[cursor];
  end;
  return false;
end;

function retried_holds(t: target_t; s: slot_t): boolean;
var cursor: slot_t;
begin
  if retried[t].count = 0 then
    return false;
  end;
  cursor := retried[t].head;
  for i: 1..SLOTS do
    if cursor = s then
      return true;
    end;
    if i = retried[t].count then
      assert cursor = retried[t].tail "retried list tail is not its last slot";
      return false;
    end;
    cursor := slot_next[cursor];
  end;
  return false;
end;

function lists_holding(e: entry_t): 0..TARGETS;
var n: 0..TARGETS;
begin
  n := 0;
  for t: target_t do
    if waiting_holds(t, e) then
      n := n + 1;
    end;
  end;
  return n;
end;

function read_pending(e: entry_t): boolean;
begin
  if stage[1].valid then
    return stage[1].kind = pick_dequeue & stage[1].entry = e;
  end;
  return false;
end;

function resend_stages_holding(s: slot_t): 0..3;
var n: 0..3;
begin
  n := 0;
  for i: stage_t do
    if stage[i].valid then
      if stage[i].kind = pick_resend & stage[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Credits spent and not yet injected
function committed_for(t: target_t): 0..CREDITED_DEPTH+DEQUEUE_ROOM+3;
var n: 0..CREDITED_DEPTH+DEQUEUE_ROOM+3;
begin
  n := 0;
  for i: stage_t do
    if stage[i].valid then
      if stage[i].target = t then
        n := n + 1;
      end;
    end;
  end;
  for i: credited_index_t do
    if i < credited_count then
      if credited[i].target = t then
        n := n + 1;
      end;
    end;
  end;
  for i: dequeued_index_t do
    if i < dequeued_count then
      if dequeued[i].target = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- PROCEDURES

procedure clear_stage(var s: pick_stage_t);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.target;
  undefine s.slot;
  undefine s.entry;
  undefine s.request;
end;

procedure clear_condition_history();
begin
  for k: horizon_t do
    earliest[k] := 0;
  end;
  clear_window(window);
  for t: target_t do
    pickable_left[t] := 0;
  end;
end;

procedure clear_state();
begin
  for t: target_t do
    credit[t] := LIMIT;
    undefine waiting[t].head;
    undefine waiting[t].tail;
    waiting[t].count := 0;
    undefine retried[t].head;
    undefine retried[t].tail;
    retried[t].count := 0;
    credit_owed[t] := 0;
  end;
  undefine due;
  due_count := 0;
  for e: entry_t do
    entry_used[e] := false;
    undefine entry_request[e];
    undefine entry_next[e];
  end;
  enqueue_first := ENTRIES;
  enqueue_second := ENTRIES;
  for s: slot_t do
    slot_state[s] := slot_free;
    undefine slot_request[s];
    undefine slot_target[s];
    undefine slot_next[s];
  end;
  for i: stage_t do
    clear_stage(stage[i]);
  end;
  undefine credited;
  credited_count := 0;
  undefine dequeued;
  dequeued_count := 0;
  next_arrival := 0;
  decided_last := false;
  clear_condition_history();
  traffic_condition := true;
  request_condition := true;
  for r: request_t do
    undefine request_target[r];
    retry_count[r] := 0;
    first_sent[r] := false;
    completed[r] := false;
    undefine retry_stamp[r];
    for q: request_t do
      behind[r][q] := false;
    end;
  end;
end;

procedure append_due(t: target_t);
begin
  assert due_count < DUE_DEPTH "due queue overflow";
  due[due_count] := t;
  due_count := due_count + 1;
end;

procedure pop_due();
begin
  for i: due_index_t do
    if i + 1 < due_count then
      due[i] := due[i + 1];
    end;
  end;
  due_count := due_count - 1;
  undefine due[due_count];
end;

-- A first send committed now must leave after every re-send of its target
-- whose retry has reached R[t].
procedure commit_first_send(r: request_t; t: target_t);
begin
  for q: request_t do
    if !isundefined(retry_stamp[q]) then
      if request_target[q] = t then
        behind[r][q] := true;
      end;
    end;
  end;
end;

-- Order is checked against the checker's own arrival and retry records,
-- never against the port's lists.
procedure inject_first(r: request_t; t: target_t; s: slot_t);
begin
  assert !completed[r] "injection of a completed request";
  assert !first_sent[r] "first send repeated";
  for older: request_t do
    if older < r & request_target[older] = t then
      assert first_sent[older] "first sends out of arrival order";
    end;
  end;
  for q: request_t do
    assert !behind[r][q] "first send ahead of a re-send of its target";
  end;
  first_sent[r] := true;
  assert slot_state[s] = slot_free "send into a held retry slot";
  slot_state[s] := slot_at_mesh;
  slot_request[s] := r;
  slot_target[s] := t;
  credit_owed[t] := credit_owed[t] + 1;
end;

procedure inject_resend(s: slot_t);
var r: request_t;
var t: target_t;
begin
  assert slot_state[s] = slot_resending "re-send from a slot that was not picked";
  r := slot_request[s];
  t := slot_target[s];
  assert !completed[r] "injection of a completed request";
  assert !isundefined(retry_stamp[r]) "re-send of a request that was not retried";
  for other: request_t do
    if other != r & !isundefined(retry_stamp[other]) & request_target[other] = t then
      assert retry_stamp[other] > retry_stamp[r] "re-sends out of retry order";
    end;
  end;
  for other: request_t do
    if !isundefined(retry_stamp[other]) then
      if retry_stamp[other] > retry_stamp[r] then
        retry_stamp[other] := retry_stamp[other] - 1;
      end;
    end;
  end;
  undefine retry_stamp[r];
  for q: request_t do
    behind[q][r] := false;
  end;
  slot_state[s] := slot_at_mesh;
  credit_owed[t] := credit_owed[t] + 1;
end;

-- Same-cycle pop and append on one list: when the pop takes the last entry
-- the appended entry becomes the head, because next[head] is stale then.
procedure update_waiting(t: target_t; pop: boolean; append: boolean; new_entry: entry_t);
var old_head: entry_t;
begin
  if pop then
    old_head := waiting[t].head;
  end;
  if pop & append then
    if waiting[t].count = 1 then
      waiting[t].head := new_entry;
    else
      waiting[t].head := entry_next[old_head];
      entry_next[waiting[t].tail] := new_entry;
    end;
    waiting[t].tail := new_entry;
  elsif pop then
    if waiting[t].count = 1 then
      undefine waiting[t].head;
      undefine waiting[t].tail;
    else
      waiting[t].head := entry_next[old_head];
    end;
  elsif append then
    if waiting[t].count = 0 then
      waiting[t].head := new_entry;
    else
      entry_next[waiting[t].tail] := new_entry;
    end;
    waiting[t].tail := new_entry;
  end;
  if pop then
    undefine entry_next[old_head];
  end;
  waiting[t].count := waiting[t].count + (append ? 1 : 0) - (pop ? 1 : 0);
end;

procedure update_retried(t: target_t; pop: boolean; append: boolean; new_slot: slot_t);
var old_head: slot_t;
begin
  if pop then
    old_head := retried[t].head;
  end;
  if pop & append then
    if retried[t].count = 1 then
      retried[t].head := new_slot;
    else
      retried[t].head := slot_next[old_head];
      slot_next[retried[t].tail] := new_slot;
    end;
    retried[t].tail := new_slot;
  elsif pop then
    if retried[t].count = 1 then
      undefine retried[t].head;
      undefine retried[t].tail;
    else
      retried[t].head := slot_next[old_head];
    end;
  elsif append then
    if retried[t].count = 0 then
      retried[t].head := new_slot;
    else
      slot_next[retried[t].tail] := new_slot;
    end;
    retried[t].tail := new_slot;
  end;
  if pop then
    undefine slot_next[old_head];
  end;
  retried[t].count := retried[t].count + (append ? 1 : 0) - (pop ? 1 : 0);
end;

-- START

startstate "reset"
begin
  clear_state();
end;

-- ONE CLOCK CYCLE
-- Inputs are the request at the decision, the credit return registered at
-- this cycle's start (g1) and the response registered there. A re-send may
-- spend the credit in this cycle, the count and the decision see it from
-- the next. The retry reaches R[t] at this cycle's end. The choices stand for
-- the dequeue round robin, the retry bank alternation and the enqueue's
-- bank preference.

ruleset arrival: arrival_t;
        credit_in: target_input_t;
        response_slot: slot_input_t;
        response: response_t;
        schedule_first: target_t;
        slot_preference: bank_t;
        entry_preference: bank_t do
  rule "cycle"
    (arrival = 2 * TARGETS & entry_preference = 0
     | arrival < 2 * TARGETS & next_arrival < REQUESTS & free_entry_exists()
       & (arrival < TARGETS | !decided_last & request_condition)
       & (entry_preference = 0 | free_entries_in_both_banks()))
    & (schedule_first = 0 | two_targets_ready(credit_in))
    & (slot_preference = 0 | send_may_take_either_bank())
    & (credit_in = TARGETS | credit_owed[credit_in] > 0)
    & (response_slot = SLOTS & response = accept
       | response_slot < SLOTS & slot_state[response_slot] = slot_at_mesh
         & (response = accept | retry_count[slot_request[response_slot]] < MAX_RETRIES))
  ==>
  var covered: array [target_t] of slot_count_t;
  var spent: array [target_t] of 0..2;
  var resend_late: boolean;
  var request_late: boolean;
  var written: boolean;
  var arrival_target: target_input_t;
  var holds: boolean;
  var pickable: array [target_t] of slot_count_t;
  var resend_earliest: earliest_count_t;
  var picked: boolean;
  var pick: pick_stage_t;
  var t: target_t;
  var r: request_t;
  var to_credited: boolean;
  var new_credited: credited_entry_t;
  var appended: boolean;
  var append_entry: entry_t;
  var read_bank: bank_input_t;
  var slot: slot_input_t;
  var sent: boolean;
  var capture_left: boolean;
  var read_entry: entry_t;
  var response_target: target_t;
  var retry_appended: boolean;
  var stamp: 1..REQUESTS+1;
  begin
    -- RETRIED REQUESTS WITH A CREDIT
    for u: target_t do
      covered[u] := smaller(retried[u].count, credit[u]);
      spent[u] := 0;
    end;

    -- RE-SENDS PICKABLE
    -- Counted from the port's events apart from the due queue: the k-th
    -- request of R[t] can be picked once C[t], with a grant at g1, is at
    -- least k.
    resend_earliest := 0;
    for u: target_t do
      pickable[u] := smaller(retried[u].count, credit[u] + (credit_in = u ? 1 : 0));
      if traffic_condition then
        assert pickable[u] >= pickable_left[u] "pickable re-sends fell without a pick";
        resend_earliest := resend_earliest + pickable[u] - pickable_left[u];
      end;
    end;

    -- DUE QUEUE, GRANT
    if credit_in < TARGETS then
      if retried[credit_in].count > credit[credit_in] then
        append_due(credit_in);
      end;
    end;

    -- SCHEDULER, RE-SEND
    picked := false;
    clear_stage(pick);
    if due_count > 0 then
      t := due[0];
      assert retried[t].count > 0
             & credit[t] + (credit_in = t ? 1 : 0) > 0 "due queue head cannot be picked";
      picked := true;
      pick.valid := true;
      pick.kind := pick_resend;
      pick.target := t;
      pick.slot := retried[t].head;
      pop_due();
      assert slot_state[pick.slot] = slot_retried "re-send of a slot that was not retried";
      slot_state[pick.slot] := slot_resending;
      spent[t] := spent[t] + 1;
    end;

    -- A re-send that was pickable last cycle must go now.
    resend_late := false;
    for u: target_t do
      if pickable_left[u] > (picked & pick.kind = pick_resend & pick.target = u ? 1 : 0) then
        resend_late := true;
      end;
      pickable_left[u] := pickable[u] - (picked & pick.kind = pick_resend & pick.target = u ? 1 : 0);
    end;

    -- SCHEDULER, DEQUEUE
    -- The pick reads at the edge where last cycle's enqueue writes, so it
    -- stays off that bank.
    if !picked & dequeue_path_count() < DEQUEUE_ROOM then
      for i: target_t do
        t := (schedule_first + i) % TARGETS;
        if !picked & dequeue_ready(t) then
          if enqueue_first = ENTRIES | entry_bank(waiting[t].head) != entry_bank(enqueue_first) then
            picked := true;
            pick.valid := true;
            pick.kind := pick_dequeue;
            pick.target := t;
            pick.entry := waiting[t].head;
            spent[t] := spent[t] + 1;
            commit_first_send(entry_request[pick.entry], t);
          end;
        end;
      end;
    end;

    -- CREDIT DECISION
    -- R[t] already holds a retry that reaches it in this cycle.
    to_credited := false;
    appended := false;
    written := arrival >= TARGETS & arrival < 2 * TARGETS;
    arrival_target := arrival < 2 * TARGETS ? arrival % TARGETS : TARGETS;
    if arrival_target < TARGETS then
      t := arrival_target;
      r := next_arrival;
      request_target[r] := t;
      next_arrival := next_arrival + 1;
      if waiting[t].count = 0 & !dequeue_in_flight(t)
         & retried[t].count = 0 & !resend_stage_of(1, t)
         & credit[t] > 0
         & credited_count < CREDITED_DEPTH then
        spent[t] := spent[t] + 1;
        to_credited := true;
        new_credited.request := r;
        new_credited.target := t;
        -- A request right behind another may have shown with it and left
        -- S1 a cycle late, which takes a cycle off its bound.
        new_credited.slack := decided_last | written ? REQUEST_SLACK - 1 : REQUEST_SLACK;
        commit_first_send(r, t);
      else
        for pass: 0..1 do
          for e: entry_t do
            if !appended & !entry_used[e] & (pass = 1 | entry_bank(e) = entry_preference) then
              appended := true;
              append_entry := e;
            end;
          end;
        end;
        assert appended "no free request-buffer entry at the decision";
        entry_used[append_entry] := true;
        entry_request[append_entry] := r;
      end;
    end;

    -- TRAFFIC CONDITION, NEXT CYCLE
    -- Every flit with its earliest cycle in the next cycle is known now. A
    -- request behind a write adds the write, decided in the cycle before.
    if traffic_condition then
      if written then
        earliest[1] := earliest[1] + 1;
      end;
      holds := true;
      advance_window(window, earliest[1] - 1, holds);
      if !holds then
        traffic_condition := false;
        request_condition := false;
      end;
    end;

    for u: target_t do
      assert spent[u] < 2 "credit count spent twice in one cycle";
    end;

    -- EGRESS
    -- A send writes its retry slot at the injection edge, where the re-send
    -- picked last cycle reads.
    read_bank := BANKS;
    if stage[1].valid then
      if stage[1].kind = pick_resend then
        read_bank := slot_bank(stage[1].slot);
      end;
    end;
    slot := send_slot(read_bank, slot_preference);
    if credited_count > 0 & slot = SLOTS then
      request_condition := false;
    end;

    sent := false;
    capture_left := false;
    if stage[3].valid then
      capture_left := stage[3].kind = pick_dequeue;
      if stage[3].kind = pick_resend then
        inject_resend(stage[3].slot);
        sent := true;
      end;
    end;
    if !sent & slot < SLOTS & credited_count > 0 then
      assert slot_bank(slot) != read_bank "retry bank read and written in one cycle";
      inject_first(credited[0].request, credited[0].target, slot);
      for i: credited_index_t do
        if i + 1 < credited_count then
          credited[i] := credited[i + 1];
        end;
      end;
      credited_count := credited_count - 1;
      undefine credited[credited_count];
      sent := true;
    end;
    if !sent & slot < SLOTS & dequeued_count > 0 then
      assert slot_bank(slot) != read_bank "retry bank read and written in one cycle";
      inject_first(dequeued[0].request, dequeued[0].target, slot);
      for i: dequeued_index_t do
        if i + 1 < dequeued_count then
          dequeued[i] := dequeued[i + 1];
        end;
      end;
      dequeued_count := dequeued_count - 1;
      undefine dequeued[dequeued_count];
      sent := true;
    elsif !sent & slot < SLOTS & capture_left then
      assert slot_bank(slot) != read_bank "retry bank read and written in one cycle";
      inject_first(stage[3].request, stage[3].target, slot);
      capture_left := false;
      sent := true;
    end;
    if capture_left then
      assert dequeued_count < DEQUEUE_ROOM "dequeue queue overflow";
      dequeued[dequeued_count].request := stage[3].request;
      dequeued[dequeued_count].target := stage[3].target;
      dequeued_count := dequeued_count + 1;
    end;

    -- REQUEST BOUND
    request_late := false;
    for i: credited_index_t do
      if i < credited_count then
        if request_condition then
          if credited[i].slack = 1 then
            request_late := true;
          else
            credited[i].slack := credited[i].slack - 1;
          end;
        else
          undefine credited[i].slack;
        end;
      end;
    end;
    if to_credited then
      if !request_condition then
        undefine new_credited.slack;
      end;
      credited[credited_count] := new_credited;
      credited_count := credited_count + 1;
    end;

    -- REQUEST BUFFER READ
    if stage[1].valid then
      if stage[1].kind = pick_dequeue then
        read_entry := stage[1].entry;
        assert enqueue_first != read_entry & enqueue_second != read_entry "request-buffer entry read before its write";
        assert enqueue_second = ENTRIES | entry_bank(enqueue_second) != entry_bank(read_entry) "request-buffer bank read and written in one cycle";
        stage[1].request := entry_request[read_entry];
        undefine stage[1].entry;
        entry_used[read_entry] := false;
        undefine entry_request[read_entry];
      end;
    end;

    -- WAITING LISTS
    for u: target_t do
      update_waiting(u,
                     picked & pick.kind = pick_dequeue & pick.target = u,
                     appended & arrival_target = u,
                     appended ? append_entry : 0);
    end;

    -- RESPONSE
    retry_appended := false;
    if response_slot < SLOTS then
      assert slot_state[response_slot] = slot_at_mesh "response for a slot with no send outstanding";
      r := slot_request[response_slot];
      response_target := slot_target[response_slot];
      if response = accept then
        completed[r] := true;
        slot_state[response_slot] := slot_free;
        undefine slot_request[response_slot];
        undefine slot_target[response_slot];
      else
        retry_count[r] := retry_count[r] + 1;
        slot_state[response_slot] := slot_retried;
        retry_appended := true;
        stamp := 1;
        for other: request_t do
          if !isundefined(retry_stamp[other]) then
            stamp := stamp + 1;
          end;
        end;
        retry_stamp[r] := stamp;
      end;
    end;

    -- RETRIED LISTS
    for u: target_t do
      update_retried(u,
                     picked & pick.kind = pick_resend & pick.target = u,
                     retry_appended & response_target = u,
                     retry_appended ? response_slot : 0);
    end;

    -- CREDIT COUNT
    for u: target_t do
      assert credit[u] + (credit_in = u ? 1 : 0) >= spent[u] "credit spent that the count does not hold";
      assert credit[u] + (credit_in = u ? 1 : 0) - spent[u] <= LIMIT "credit overflow";
      credit[u] := credit[u] + (credit_in = u ? 1 : 0) - spent[u];
    end;
    if credit_in < TARGETS then
      credit_owed[credit_in] := credit_owed[credit_in] - 1;
    end;

    -- DUE QUEUE, RETRY
    -- The RTL appends in the cycle in which the retry reaches R[t]. The
    -- model appends at the end of this cycle, which puts the entry ahead of
    -- the grant's entry of that cycle as the RTL does.
    if retry_appended then
      if credit[response_target] >= retried[response_target].count then
        append_due(response_target);
      end;
    end;

    -- No first send takes the credit of a retried request.
    for u: target_t do
      assert smaller(retried[u].count, credit[u]) + (picked & pick.kind = pick_resend & pick.target = u ? 1 : 0)
             >= covered[u] "credit of a retried request taken";
    end;

    -- TRAFFIC CONDITION, LATER CYCLES
    -- A flit of the request stream can show two cycles after its decision,
    -- a re-send four cycles after it can first be picked.
    if arrival_target < TARGETS & traffic_condition then
      earliest[2] := earliest[2] + 1;
    end;
    for k := 1 to HORIZON - 1 do
      earliest[k] := earliest[k + 1];
    end;
    earliest[HORIZON] := resend_earliest;

    if condition_can_hold() then
      assert !resend_late "re-send picked later than its bound";
      if request_condition then
        assert !request_late "credited request later than its bound";
      end;
    end;
    if !traffic_condition then
      clear_condition_history();
    end;
    decided_last := arrival_target < TARGETS & request_condition;

    -- PIPELINE ADVANCE
    stage[3] := stage[2];
    stage[2] := stage[1];
    stage[1] := pick;
    enqueue_second := enqueue_first;
    enqueue_first := appended ? append_entry : ENTRIES;
  end;
end;

-- QUIESCENCE

rule "all accepted, start again"
  next_arrival = REQUESTS
  & all_completed()
  & forall t: target_t do credit_owed[t] = 0 end
==>
begin
  for t: target_t do
    assert credit[t] = LIMIT "credit missing after quiescence";
    assert waiting[t].count = 0 & retried[t].count = 0 "list not empty after quiescence";
  end;
  for e: entry_t do
    assert !entry_used[e] "request-buffer entry leaked";
  end;
  for s: slot_t do
    assert slot_state[s] = slot_free "retry slot leaked";
  end;
  assert !stage[1].valid & !stage[2].valid & !stage[3].valid "pipeline not empty after quiescence";
  assert credited_count = 0 & dequeued_count = 0 & due_count = 0 "queue not empty after quiescence";
  clear_state();
end;

-- INVARIANTS

invariant "no loss and no duplicate"
  forall r: request_t do
    (r < next_arrival & !completed[r] -> places(r) = 1)
    & (r >= next_arrival | completed[r] -> places(r) = 0)
  end;

invariant "every used entry on exactly one waiting list or being read"
  forall e: entry_t do
    (entry_used[e] & !read_pending(e) ->
       lists_holding(e) = 1 & waiting_holds(request_target[entry_request[e]], e))
    & (entry_used[e] & read_pending(e) -> lists_holding(e) = 0)
    & (!entry_used[e] -> lists_holding(e) = 0 & !read_pending(e))
  end;

invariant "every held slot accounted once"
  forall s: slot_t do
    (slot_state[s] = slot_free | slot_state[s] = slot_at_mesh ->
       resend_stages_holding(s) = 0 & forall t: target_t do !retried_holds(t, s) end)
    & (slot_state[s] = slot_resending ->
       resend_stages_holding(s) = 1 & forall t: target_t do !retried_holds(t, s) end)
    & (slot_state[s] = slot_retried ->
       resend_stages_holding(s) = 0 & retried_holds(slot_target[s], s)
       & forall t: target_t do t != slot_target[s] -> !retried_holds(t, s) end)
  end;

invariant "credit conservation"
  forall t: target_t do
    credit[t] + credit_owed[t] + committed_for(t) = LIMIT
  end;

invariant "dequeue path within its room"
  dequeue_path_count() <= DEQUEUE_ROOM;

-- Between cycles the count holds the grants up to g2 and R[t] the retries
-- that reach it in the next cycle, both of which have their entries by then.
invariant "due queue holds one entry per retried request with its credit"
  forall t: target_t do
    due_entries_of(t) = smaller(retried[t].count, credit[t])
  end;

invariant "due queue head can be picked"
  due_count > 0 -> retried[due[0]].count > 0 & credit[due[0]] > 0;

invariant "credited queue within two requests under the traffic condition"
  condition_can_hold() -> credited_count <= 2;

-- COLLISIONS REACHED
-- Each must be hit, so a change that makes a collision unreachable fails.

cover "credited request beside a re-send of its target picked two cycles before"
  stage[3].valid & stage[3].kind = pick_resend
  & exists i: credited_index_t do
      i < credited_count & credited[i].target = stage[3].target
    end;

cover "request to W[t] behind a re-send of its target picked the cycle before"
  enqueue_first != ENTRIES & resend_stage_of(2, request_target[entry_request[enqueue_first]])
  & waiting[request_target[entry_request[enqueue_first]]].count = 1;

cover "send waits for the bank that no re-send reads"
  credited_count > 0 & send_waits_for_bank();

cover "dequeue held off by the enqueue's bank"
  dequeue_held_by_enqueue();

cover "back-to-back pops of one waiting list"
  stage[1].valid & stage[2].valid
  & stage[1].kind = pick_dequeue & stage[2].kind = pick_dequeue
  & stage[1].target = stage[2].target;

cover "dequeue queue holds a flit"
  dequeued_count > 0;

cover "credited queue holds two requests"
  credited_count >= 2;

-- The last count holds only re-sends, those that became pickable in the
-- cycle just taken.
cover "retry and grant make re-sends pickable in one cycle"
  earliest[HORIZON] = 2;

cover "due re-send left to the next cycle"
  condition_can_hold() & exists t: target_t do pickable_left[t] > 0 end;

cover "credited request at its bound"
  request_condition & condition_can_hold() & exists i: credited_index_t do
    i < credited_count & credited[i].slack = 1
  end;
