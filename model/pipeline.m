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
  REQUEST_WAIT: 4;     -- last egress cycle after the decision within the request bound
  HOLD_MAX: 3;
  WINDOW: 5;           -- cycles of the request bound's re-send window

-- TYPES

type
  target_t: 0..TARGETS-1;
  target_input_t: 0..TARGETS;  -- TARGETS means no input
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
  history_t: 1..WINDOW-1;
  due_count_t: 0..2;           -- saturates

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
    hold: 0..HOLD_MAX;      -- egress cycles still held behind a re-send
    age: 1..REQUEST_WAIT;   -- egress cycles since the decision
  end;

  dequeued_entry_t: record
    request: request_t;
    target: target_t;
  end;

-- STATE

var
  -- credit pool and lists
  credit: array [target_t] of credit_t;
  waiting: array [target_t] of entry_list_t;
  retried: array [target_t] of slot_list_t;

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

  -- mesh
  credit_owed: array [target_t] of 0..SLOTS;
  retry_count: array [request_t] of retry_count_t;

  -- traffic condition
  unpicked_due: array [target_t] of slot_count_t;  -- due last cycle, not picked
  due_history: array [history_t] of due_count_t;   -- new dues, 1 = last cycle
  resend_condition: boolean;
  request_condition: boolean;

  -- checker
  first_sent: array [request_t] of boolean;
  completed: array [request_t] of boolean;
  retry_stamp: array [request_t] of stamp_t;
  behind: array [request_t] of array [request_t] of boolean;  -- first send must follow re-send

-- FUNCTIONS

function entry_bank(e: entry_t): bank_t;
begin
  return e % BANKS;
end;

function slot_bank(s: slot_t): bank_t;
begin
  return s % BANKS;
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

function two_targets_ready(): boolean;
var n: 0..TARGETS;
begin
  n := 0;
  for t: target_t do
    if credit[t] > 0 & (retried[t].count > 0 | waiting[t].count > 0) then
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

function smaller(a: slot_count_t; b: credit_t): slot_count_t;
begin
  return a < b ? a : b;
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
    if stage[1].kind = pick_resend & credited[0].hold = 0 then
      return send_slot(slot_bank(stage[1].slot), 0) = SLOTS;
    end;
  end;
  return false;
end;

function dequeue_held_by_enqueue(): boolean;
begin
  if enqueue_first = ENTRIES then
    return false;
  end;
  for t: target_t do
    if retried[t].count > 0 & credit[t] > 0 then
      return false;
    end;
  end;
  for t: target_t do
    if waiting[t].count > 0 & retried[t].count = 0 & credit[t] > 0 then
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
    unpicked_due[t] := 0;
  end;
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
  for h: history_t do
    due_history[h] := 0;
  end;
  resend_condition := true;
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

-- A first send committed now must leave after every re-send of its target
-- whose retry has reached R[t], including the one picked in this cycle.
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
-- Inputs are the request at the decision, one registered credit return and
-- one registered response, all of which take effect at the cycle's end. The
-- choices stand for the round-robin pointers, the retry bank alternation and
-- the enqueue's bank preference.

ruleset arrival: target_input_t;
        credit_in: target_input_t;
        response_slot: slot_input_t;
        response: response_t;
        schedule_first: target_t;
        slot_preference: bank_t;
        entry_preference: bank_t do
  rule "cycle"
    (arrival = TARGETS & entry_preference = 0
     | arrival < TARGETS & next_arrival < REQUESTS & free_entry_exists()
       & (entry_preference = 0 | free_entries_in_both_banks()))
    & (schedule_first = 0 | two_targets_ready())
    & (slot_preference = 0 | send_may_take_either_bank())
    & (credit_in = TARGETS | credit_owed[credit_in] > 0)
    & (response_slot = SLOTS & response = accept
       | response_slot < SLOTS & slot_state[response_slot] = slot_at_mesh
         & (response = accept | retry_count[slot_request[response_slot]] < MAX_RETRIES))
  ==>
  var available: array [target_t] of 0..LIMIT+1;
  var due: array [target_t] of slot_count_t;
  var new_due: 0..TARGETS*SLOTS;
  var window_due: 0..TARGETS*SLOTS+2*(WINDOW-1);
  var picked: boolean;
  var pick: pick_stage_t;
  var t: target_t;
  var r: request_t;
  var found: boolean;
  var to_credited: boolean;
  var new_credited: credited_entry_t;
  var appended: boolean;
  var append_entry: entry_t;
  var read_bank: bank_input_t;
  var slot: slot_input_t;
  var sent: boolean;
  var from_dequeued: boolean;
  var from_capture: boolean;
  var capture_left: boolean;
  var read_entry: entry_t;
  var response_target: target_t;
  var retry_appended: boolean;
  var stamp: 1..REQUESTS+1;
  begin
    -- RE-SENDS DUE
    -- A re-send is due once its retry is in R[t] and C[t] holds a credit
    -- for it, credits serving retried requests in order.
    new_due := 0;
    for u: target_t do
      due[u] := smaller(retried[u].count, credit[u]);
      assert due[u] >= unpicked_due[u] "credit of a retried request taken";
      new_due := new_due + due[u] - unpicked_due[u];
    end;

    -- TRAFFIC CONDITION
    if new_due + due_history[1] > 2 then
      resend_condition := false;
    end;
    window_due := new_due;
    for h: history_t do
      window_due := window_due + due_history[h];
    end;
    if window_due > 1 | !resend_condition then
      request_condition := false;
    end;

    for u: target_t do
      available[u] := credit[u];
    end;

    -- SCHEDULER, RE-SEND
    picked := false;
    clear_stage(pick);
    for i: target_t do
      t := (schedule_first + i) % TARGETS;
      if !picked & retried[t].count > 0 & available[t] > 0 then
        picked := true;
        pick.valid := true;
        pick.kind := pick_resend;
        pick.target := t;
        pick.slot := retried[t].head;
      end;
    end;

    for u: target_t do
      if resend_condition & unpicked_due[u] > 0 then
        assert picked & pick.target = u "re-send picked later than its bound";
      end;
    end;

    -- SCHEDULER, DEQUEUE
    -- The pick reads at the edge where last cycle's enqueue writes, so it
    -- stays off that bank.
    if !picked & dequeue_path_count() < DEQUEUE_ROOM then
      for i: target_t do
        t := (schedule_first + i) % TARGETS;
        if !picked & waiting[t].count > 0 & retried[t].count = 0 & available[t] > 0 then
          if enqueue_first = ENTRIES | entry_bank(waiting[t].head) != entry_bank(enqueue_first) then
            picked := true;
            pick.valid := true;
            pick.kind := pick_dequeue;
            pick.target := t;
            pick.entry := waiting[t].head;
          end;
        end;
      end;
    end;

    if picked then
      available[pick.target] := available[pick.target] - 1;
      if pick.kind = pick_resend then
        assert slot_state[pick.slot] = slot_retried "re-send of a slot that was not retried";
        slot_state[pick.slot] := slot_resending;
      else
        commit_first_send(entry_request[pick.entry], pick.target);
      end;
    end;

    -- CREDIT DECISION
    to_credited := false;
    appended := false;
    if arrival < TARGETS then
      t := arrival;
      r := next_arrival;
      request_target[r] := t;
      next_arrival := next_arrival + 1;
      if waiting[t].count = 0 & !dequeue_in_flight(t)
         & (retried[t].count = 0 | retried[t].count = 1 & picked & pick.kind = pick_resend & pick.target = t)
         & available[t] > 0
         & credited_count < CREDITED_DEPTH then
        available[t] := available[t] - 1;
        to_credited := true;
        new_credited.request := r;
        new_credited.target := t;
        new_credited.age := 1;
        if picked & pick.kind = pick_resend & pick.target = t then
          new_credited.hold := 3;
        elsif resend_stage_of(1, t) then
          new_credited.hold := 2;
        elsif resend_stage_of(2, t) then
          new_credited.hold := 1;
        else
          new_credited.hold := 0;
        end;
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
    from_dequeued := false;
    from_capture := false;
    capture_left := false;
    if stage[3].valid then
      capture_left := stage[3].kind = pick_dequeue;
      if stage[3].kind = pick_resend then
        inject_resend(stage[3].slot);
        sent := true;
      end;
    end;
    if !sent & slot < SLOTS & credited_count > 0 then
      if credited[0].hold = 0 then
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
    for i: credited_index_t do
      if i < credited_count then
        if request_condition then
          assert credited[i].age < REQUEST_WAIT "credited request later than its bound";
          credited[i].age := credited[i].age + 1;
        else
          undefine credited[i].age;
        end;
        if credited[i].hold > 0 then
          credited[i].hold := credited[i].hold - 1;
        end;
      end;
    end;
    if to_credited then
      if !request_condition then
        undefine new_credited.age;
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
                     appended & arrival = u,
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
    if credit_in < TARGETS then
      assert available[credit_in] < LIMIT "credit overflow";
      available[credit_in] := available[credit_in] + 1;
      credit_owed[credit_in] := credit_owed[credit_in] - 1;
    end;
    for u: target_t do
      credit[u] := available[u];
    end;

    -- DUE HISTORY
    for u: target_t do
      unpicked_due[u] := due[u] - ((picked & pick.kind = pick_resend & pick.target = u) ? 1 : 0);
    end;
    for h := WINDOW - 1 to 2 by -1 do
      due_history[h] := request_condition ? due_history[h - 1] : 0;
    end;
    due_history[1] := resend_condition ? (new_due > 2 ? 2 : new_due) : 0;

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
  assert credited_count = 0 & dequeued_count = 0 "queue not empty after quiescence";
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

invariant "credited queue within three requests under the traffic condition"
  request_condition -> credited_count <= 3;

-- COLLISIONS REACHED
-- Each must be hit, so a change that makes a collision unreachable fails.

cover "credited request and re-send of its target spend in one cycle"
  exists i: credited_index_t do
    i < credited_count & credited[i].hold = HOLD_MAX
  end;

cover "credited request held behind a re-send of its target"
  credited_count > 0 & credited[0].hold > 0;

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

cover "due re-send left to the next cycle"
  resend_condition & exists t: target_t do unpicked_due[t] > 0 end;

cover "credited request at its bound"
  request_condition & exists i: credited_index_t do
    i < credited_count & credited[i].age = REQUEST_WAIT
  end;
