`timescale 1ns/1ps
package biobio_sam_latency_pkg;
  import biobio_sam_mesh_pkg::*;

  localparam int REQUEST_LATENCY_LIMIT = 9;
  localparam int RESEND_LATENCY_LIMIT = 7;
  localparam int RETRY_BANK_SLOTS = 128;
  localparam int CREDITED_QUEUE_ENTRIES = 4;
  localparam int CREDITED_QUEUE_LIMIT = 2;   // derived, inside the traffic condition
  localparam int RESPONSE_PASS_AGE = 12;     // cycles at the head before a response passes credited requests
  localparam int WAITING_LIMIT = 508;
  localparam int RESPONSES_LIMIT = 8;        // admission needs fewer
  localparam int S1_BACKLOG_LIMIT = 3;       // cycles after e0+1 in which S1 must take a request
  localparam int DEQUEUE_PATH = 4;         // picks in flight and dequeue queue entries

  // Admission is judged over this many cycles before a decision, the time
  // the FIFO needs to drain eight flits at 0.2 flits per cycle of margin
  localparam int ADMISSION_HISTORY = 48;

  typedef enum int {
    CLASS_OPEN,        // decision not yet judged
    CLASS_CREDITED,    // found a credit, credited queue
    CLASS_WAITING,     // joined W[t]
    CLASS_UNDECIDED    // the port's events do not tell
  } credit_class_t;

  typedef enum int {
    CONDITION_HELD,
    CONDITION_BROKEN,
    CONDITION_UNDECIDED
  } condition_t;

  // one mapped request as the model sees it
  class model_request;
    flit_record record;
    int         target;
    longint     e0;
    longint     s1;          // edge at which S1 takes it
    longint     decision;
    longint     earliest;    // msh_out_valid cycle with nothing ahead
    longint     sent;        // msh_out_valid cycle of its first send, -1 before
    longint     pick_low;    // pick window of a send from W
    longint     pick_high;
    int         credit_class;
    bit         found;       // found a credit, whatever queue it took
    string      reason;      // why it found none, or why undecided
    bit         probe;       // a test expects it timed
    bit         excluded;    // lifetime touches a reset
    bit         timed;
    int         position;    // index in the model's request list
  endclass

  // one retry and the re-send that answers it
  class model_resend;
    flit_record record;
    int         target;
    longint     retry;       // msh_rsp_valid cycle of the retry
    longint     grant;       // msh_crd_valid cycle of the mesh's grant, -1 before
    longint     pick;        // re-send pick, four cycles before its injection
    longint     sent;
    longint     credit;      // msh_crd_valid cycle of the credit it spends, -1 if not known
    longint     due;         // later of retry and that credit, -1 if not known
    longint     due_low;     // earliest and latest due cycle it can have
    longint     due_high;
    longint     earliest_low;   // earliest cycle, a range where the due cycle is
    longint     earliest_high;
    bit         by_retry;    // became pickable when its retry reached R[t]
    string      reason;      // why the due cycle is not known
    bit         probe;
    bit         excluded;
  endclass

  // a response: read reply or error response, from S1 until it leaves
  class model_response;
    flit_record record;
    longint     e0;
    longint     decision;
    longint     earliest;
    longint     sent;
  endclass

  // Decides from port events and the specification's timing alone which
  // requests find a credit and when re-sends become due, then holds every
  // request and re-send to its latency bound whenever the traffic condition
  // holds over its lifetime.
  class latency_model;
    model_request requests[$];
    model_request by_index[int];
    model_request per_target[64][$];
    model_request open_requests[$];       // first send not yet seen, or seen in the last cycles
    model_resend  resends[$];
    model_resend  pending_resend[64][$];  // retried, re-send not yet seen
    model_resend  target_resends[64][$];
    longint       arrivals[64][$];        // credit arrival cycles of the pool
    longint       pool_cycle[64];         // decision cycle of the TARGET write
    model_response responses[$];          // not yet out, or out in the last cycles
    model_response response_log[$];       // every response, in stream order
    model_resend  ungranted[64][$];       // retries waiting for their grant
    longint       spare_grants[64][$];    // grants that came before their retry
    bit           resend_picks[longint];  // pick cycles of every re-send
    int           next_classify;

    // front end: S1 takes one flit per cycle
    longint       last_s1;
    longint       stream_earliest[$];     // earliest cycle of every flit of the request stream

    // per-cycle history, index = clk_mesh cycle
    byte          admission[$];           // 0 free, 1 may wait, 2 waits
    int           bank_count[2][$];
    longint       reset_from[$];
    longint       reset_to[$];
    longint       now;

    string        failures[$];
    int           request_max;
    int           resend_max;
    int           requests_timed;
    int           resends_timed;
    int           resends_ranged;
    int           requests_found;
    int           requests_broken;
    int           requests_undecided;
    int           requests_waiting;
    int           resends_broken;
    int           resends_undecided;
    int           excluded_count;
    int           queue_most;             // most credited requests seen queued inside the condition
    int           order_checked;          // re-send pairs held to the due order
    int           responses_passing;      // responses that passed an older credited request
    int           undecided_reasons[string];

    function new();
      next_classify = 0;
      now = 0;
      last_s1 = -1000;
      request_max = -1;
      resend_max = -1;
      requests_timed = 0;
      resends_timed = 0;
      resends_ranged = 0;
      requests_found = 0;
      requests_broken = 0;
      requests_undecided = 0;
      requests_waiting = 0;
      resends_broken = 0;
      resends_undecided = 0;
      excluded_count = 0;
      queue_most = 0;
      order_checked = 0;
      responses_passing = 0;
      for (int t = 0; t < 64; t++) begin
        pool_cycle[t] = 0;
      end
    endfunction

    // FRONT END
    // S1 takes a flit one edge after the synchronized pointer shows it, or
    // one edge after the flit before it when both showed together
    function longint take_s1(longint e0);
      longint s1;
      s1 = e0 + 1;
      if (last_s1 + 1 > s1)
        s1 = last_s1 + 1;
      last_s1 = s1;
      stream_earliest.push_back(s1 + 5);
      return s1;
    endfunction

    // EVENTS FROM THE PORTS
    function void on_request(flit_record record, longint e0, int target, bit probe);
      model_request item;
      item = new();
      item.record = record;
      item.target = target;
      item.e0 = e0;
      item.s1 = take_s1(e0);
      item.decision = item.s1 + 3;
      item.earliest = item.s1 + 5;
      item.sent = -1;
      item.pick_low = -1;
      item.pick_high = -1;
      item.credit_class = CLASS_OPEN;
      item.found = 1'b0;
      item.reason = "";
      item.probe = probe;
      item.excluded = 1'b0;
      item.timed = 1'b0;
      item.position = requests.size();
      requests.push_back(item);
      by_index[record.index] = item;
      per_target[target].push_back(item);
      open_requests.push_back(item);
    endfunction

    // Every flit of the stream takes its S1 cycle. Read replies and error
    // responses also count against the response limit from S1 on.
    function longint on_other_flit(flit_record record, longint e0, bit response);
      model_response item;
      longint s1;
      s1 = take_s1(e0);
      if (!response)
        return s1;
      item = new();
      item.record = record;
      item.e0 = e0;
      item.decision = s1 + 3;
      item.earliest = s1 + 5;
      item.sent = -1;
      responses.push_back(item);
      response_log.push_back(item);
      return s1;
    endfunction

    // an accepted TARGET write: its limit counts as credits whose
    // msh_crd_valid cycle is the one before its decision, and the target
    // was idle
    function void on_pool(int target, longint decision, int limit);
      bound_waiting_picks();
      settle_target(target, decision - 6);
      pool_cycle[target] = decision;
      arrivals[target].delete();
      per_target[target].delete();
      target_resends[target].delete();
      for (int n = 0; n < limit; n++)
        arrivals[target].push_back(decision - 1);
    endfunction

    function void on_first_send(flit_record record, longint cycle);
      if (by_index.exists(record.index))
        by_index[record.index].sent = cycle;
    endfunction

    function void on_response_out(flit_record record, longint cycle);
      foreach (responses[i]) begin
        if (responses[i].record == record && responses[i].sent < 0) begin
          responses[i].sent = cycle;
          break;
        end
      end
    endfunction

    function void on_retry(flit_record record, longint cycle, bit probe);
      model_resend item;
      item = new();
      item.record = record;
      item.target = record.target;
      item.retry = cycle;
      item.grant = -1;
      item.pick = -1;
      item.sent = -1;
      item.credit = -1;
      item.due = -1;
      item.due_low = -1;
      item.due_high = -1;
      item.earliest_low = -1;
      item.earliest_high = -1;
      item.by_retry = 1'b0;
      item.reason = "";
      item.probe = probe;
      item.excluded = 1'b0;
      resends.push_back(item);
      pending_resend[record.target].push_back(item);
      if (spare_grants[record.target].size() > 0)
        set_grant(item, spare_grants[record.target].pop_front());
      else
        ungranted[record.target].push_back(item);
    endfunction

    // The mesh's grant, printed with a late re-send only. The due cycle
    // comes from the credit that the re-send spends.
    function void set_grant(model_resend item, longint cycle);
      item.grant = cycle;
    endfunction

    function void probe_resend(flit_record record);
      foreach (pending_resend[record.target][i])
        if (pending_resend[record.target][i].record == record)
          pending_resend[record.target][i].probe = 1'b1;
    endfunction

    function void on_credit(int target, longint cycle, bit grant);
      arrivals[target].push_back(cycle);
      if (!grant)
        return;
      if (ungranted[target].size() > 0)
        set_grant(ungranted[target].pop_front(), cycle);
      else
        spare_grants[target].push_back(cycle);
    endfunction

    function void on_resend(flit_record record, longint cycle);
      model_resend item;
      int target;
      target = record.target;
      item = null;
      foreach (pending_resend[target][i]) begin
        if (pending_resend[target][i].record == record) begin
          item = pending_resend[target][i];
          pending_resend[target].delete(i);
          break;
        end
      end
      if (item == null)
        return;
      item.sent = cycle;
      item.pick = cycle - 4;
      resend_picks[item.pick] = 1'b1;
      target_resends[target].push_back(item);
    endfunction

    // Everything on the mesh side starts again. Lifetimes that touch the
    // reset are left out.
    function void on_mesh_reset(longint cycle);
      reset_from.push_back(cycle);
      reset_to.push_back(64'h7FFF_FFFF_FFFF_FFFF);
      bound_waiting_picks();
      for (int t = 0; t < 64; t++) begin
        settle_target(t, cycle);
        arrivals[t].delete();
        per_target[t].delete();
        pending_resend[t].delete();
        target_resends[t].delete();
        ungranted[t].delete();
        spare_grants[t].delete();
        pool_cycle[t] = cycle;
      end
      open_requests.delete();
      responses.delete();
      last_s1 = -1000;
    endfunction

    function void on_agent_reset(longint cycle);
      reset_from.push_back(cycle);
      reset_to.push_back(64'h7FFF_FFFF_FFFF_FFFF);
    endfunction

    // flits left in the FIFO drain after the release, so the margin
    // covers the drain
    function void on_reset_release(longint cycle);
      reset_to[reset_to.size() - 1] = cycle + ADMISSION_HISTORY + 16;
    endfunction

    // CREDIT DECISION
    function int credited_in_queue(longint decision, output int unsure, output int unsure_reset, output model_request oldest);
      int count;
      count = 0;
      unsure = 0;
      unsure_reset = 0;
      oldest = null;
      for (int i = requests.size() - 1; i >= 0 && i >= requests.size() - 64; i--) begin
        if (requests[i].decision < decision && (requests[i].sent < 0 || requests[i].sent > decision)) begin
          if (requests[i].credit_class == CLASS_CREDITED) begin
            count++;
            oldest = requests[i];
          end else if (requests[i].credit_class == CLASS_UNDECIDED) begin
            unsure++;
            if (requests[i].excluded)
              unsure_reset++;
          end
        end
      end
      return count;
    endfunction

    // At its decision d a request finds a credit when W[t] is empty and
    // nothing taken from it is on its way, R[t] is empty counting a retry
    // that reaches it in d, no re-send of t was picked in d-1, C[t] >= 1
    // and the credited queue holds fewer than four
    function void classify(model_request x);
      int target;
      int credits;
      int in_list;
      int picked_before;
      int blocking;
      int queue;
      int queue_unsure;
      int queue_reset;
      bit maybe_blocked;
      bit blocked_by_reset;
      model_request z;
      model_request oldest;
      model_resend y;
      target = x.target;

      if (touches_reset(x.e0 - ADMISSION_HISTORY, x.decision)) begin
        x.excluded = 1'b1;
        x.credit_class = CLASS_UNDECIDED;
        x.reason = "reset";
        return;
      end
      if (admission_state(x.e0 - ADMISSION_HISTORY, x.decision) != 0) begin
        // the FIFO read, and so the decision cycle, is not known
        x.credit_class = CLASS_UNDECIDED;
        x.reason = "admission may wait";
        return;
      end

      // pool at the decision: credits counted from g2 on, spends from the
      // cycle after their commitment
      credits = 0;
      foreach (arrivals[target][i]) begin
        if (arrivals[target][i] + 2 <= x.decision)
          credits++;
      end
      blocking = 0;
      maybe_blocked = 1'b0;
      blocked_by_reset = 1'b0;
      foreach (per_target[target][i]) begin
        z = per_target[target][i];
        if (z == x)
          break;
        if (z.credit_class == CLASS_CREDITED) begin
          credits--;
        end else if (z.sent >= 0 && z.sent <= x.decision) begin
          credits--;
        end else if (z.credit_class == CLASS_WAITING) begin
          blocking++;
        end else begin
          maybe_blocked = 1'b1;
          blocked_by_reset |= z.excluded;
        end
      end

      // R[t] holds a retry from two edges after its port cycle until its pick
      in_list = 0;
      picked_before = 0;
      foreach (target_resends[target][i]) begin
        y = target_resends[target][i];
        if (y.pick < x.decision)
          credits--;
        if (y.retry + 2 <= x.decision && y.pick >= x.decision)
          in_list++;
        if (y.pick == x.decision - 1)
          picked_before++;
      end
      foreach (pending_resend[target][i])
        if (pending_resend[target][i].retry + 2 <= x.decision)
          in_list++;

      x.credit_class = CLASS_WAITING;
      if (blocking > 0) begin
        x.reason = "W[t] not empty";
        return;
      end
      if (in_list > 0) begin
        x.reason = "R[t] holds a request";
        return;
      end
      if (picked_before > 0) begin
        x.reason = "a re-send of the target was picked in the cycle before";
        return;
      end
      if (credits < 1) begin
        x.reason = "no credit";
        return;
      end

      // a request left open by a reset leaves the ones behind it open too,
      // and they count as touching the reset
      if (maybe_blocked) begin
        x.credit_class = CLASS_UNDECIDED;
        x.reason = "an earlier request of the target is undecided";
        x.excluded = blocked_by_reset;
        return;
      end
      queue = credited_in_queue(x.decision, queue_unsure, queue_reset, oldest);
      if (queue + queue_unsure < CREDITED_QUEUE_ENTRIES) begin
        x.found = 1'b1;
        x.credit_class = CLASS_CREDITED;
      end else if (queue >= CREDITED_QUEUE_ENTRIES) begin
        x.reason = "credited queue full";
      end else begin
        x.credit_class = CLASS_UNDECIDED;
        x.reason = "credited queue may be full";
        x.excluded = queue_reset > 0;
      end
    endfunction

    // ONE CYCLE
    // Called once per clk_mesh cycle after that cycle's port events. A
    // decision in cycle d is judged in d+4, when a re-send picked in d
    // shows, and admission in cycle c is judged in c+4, once every request
    // decided before c is judged.
    function void step(longint cycle, int bank_zero, int bank_one);
      longint c;
      int waiting;
      int unsure;
      int responses_low;
      int responses_high;
      byte state;
      now = cycle;
      while (admission.size() <= cycle) begin
        admission.push_back(0);
        bank_count[0].push_back(0);
        bank_count[1].push_back(0);
      end
      bank_count[0][cycle] = bank_zero;
      bank_count[1][cycle] = bank_one;
      if (cycle < 4)
        return;

      // W over all targets: in W from the cycle after the decision until
      // the pick, which lies up to the dequeue path's depth before the send
      c = cycle - 4;
      waiting = 0;
      unsure = 0;
      for (int i = open_requests.size() - 1; i >= 0; i--) begin
        if (open_requests[i].sent >= 0 && open_requests[i].sent < c - 8) begin
          open_requests.delete(i);
          continue;
        end
        if (open_requests[i].decision < c && (open_requests[i].sent < 0 || open_requests[i].sent >= c)
            && open_requests[i].credit_class != CLASS_CREDITED) begin
          if (open_requests[i].credit_class == CLASS_WAITING)
            waiting++;
          else
            unsure++;
        end
      end

      // responses from S1 until they leave
      responses_low = 0;
      responses_high = 0;
      for (int i = responses.size() - 1; i >= 0; i--) begin
        if (responses[i].sent >= 0 && responses[i].sent < c - 8) begin
          responses.delete(i);
          continue;
        end
        if (responses[i].e0 < c && (responses[i].sent < 0 || responses[i].sent >= c))
          responses_high++;
        if (responses[i].e0 + 1 < c && (responses[i].sent < 0 || responses[i].sent > c))
          responses_low++;
      end

      state = 0;
      if (waiting - DEQUEUE_PATH >= WAITING_LIMIT || responses_low >= RESPONSES_LIMIT)
        state = 2;
      else if (waiting + unsure >= WAITING_LIMIT || responses_high >= RESPONSES_LIMIT)
        state = 1;
      admission[c] = state;

      while (next_classify < requests.size() && requests[next_classify].decision <= cycle - 4) begin
        classify(requests[next_classify]);
        next_classify++;
      end
    endfunction

    // CREDIT PAIRING
    // C[t] spends its credits oldest first, in the order of the commitments.
    // A request that finds a credit commits at its decision and a re-send at
    // its pick. A send from W commits at its pick, which the ports show only
    // as a window: from two cycles after its decision to four before it
    // leaves, off every re-send's pick (one pick per cycle) and off the
    // cycles in which R[t] holds a request.
    longint hold_from[$];
    longint hold_to[$];

    function bit pick_free(longint cycle);
      if (resend_picks.exists(cycle))
        return 1'b0;
      foreach (hold_from[i])
        if (cycle >= hold_from[i] && cycle <= hold_to[i])
          return 1'b0;
      return 1'b1;
    endfunction

    function longint earliest_pick(longint from, longint to);
      for (longint c = from; c <= to; c++)
        if (pick_free(c))
          return c;
      return -1;
    endfunction

    function longint latest_pick(longint from, longint to);
      for (longint c = to; c >= from; c--)
        if (pick_free(c))
          return c;
      return -1;
    endfunction

    // Sends from W leave in pick order through a path of four (three pick
    // stages and the dequeue queue), so each is picked after the one that
    // left before it, and not before the fourth one before it has left.
    // A reset empties the path.
    function void bound_waiting_picks();
      model_request sends[$];
      longint low;
      longint high;
      hold_from.delete();
      hold_to.delete();
      foreach (requests[i])
        if (requests[i].credit_class == CLASS_WAITING && requests[i].sent >= 0)
          sends.push_back(requests[i]);
      sends.sort(item) with (item.sent);
      foreach (sends[i]) begin
        low = sends[i].decision + 2;
        if (i >= 1 && sends[i - 1].pick_low >= low && !touches_reset(sends[i - 1].sent, sends[i].sent))
          low = sends[i - 1].pick_low + 1;
        if (i >= 4 && sends[i - 4].sent - 1 > low && !touches_reset(sends[i - 4].sent, sends[i].sent))
          low = sends[i - 4].sent - 1;
        sends[i].pick_high = sends[i].sent - 4;
        sends[i].pick_low = earliest_pick(low, sends[i].pick_high);
      end
      for (int i = sends.size() - 2; i >= 0; i--) begin
        high = sends[i].pick_high;
        if (sends[i + 1].pick_high >= 0 && sends[i + 1].pick_high <= high && !touches_reset(sends[i].sent, sends[i + 1].sent))
          high = sends[i + 1].pick_high - 1;
        sends[i].pick_high = sends[i].pick_low < 0 ? -1 : latest_pick(sends[i].pick_low, high);
      end
    endfunction

    // Pairs the re-sends of one target with the credits they spend, over
    // the events since its last TARGET write or mesh reset, which end in
    // cycle `last`
    function void settle_target(int target, longint last);
      longint credits[$];
      longint low[$];        // commitment window of each first send
      longint high[$];
      bit     exact[$];
      bit     waiting[$];
      bit     broken;
      int     earlier;
      int     uncertain;
      int     ties;
      int     usable;
      int     first;
      int     final_index;
      model_request z;
      model_resend y;

      credits = arrivals[target];
      credits.sort();

      hold_from.delete();
      hold_to.delete();
      foreach (target_resends[target][i]) begin
        hold_from.push_back(target_resends[target][i].retry + 2);
        hold_to.push_back(target_resends[target][i].pick);
      end
      foreach (pending_resend[target][i]) begin
        hold_from.push_back(pending_resend[target][i].retry + 2);
        hold_to.push_back(last);
      end

      // A request still undecided may have committed at its decision or
      // from W
      foreach (per_target[target][i]) begin
        z = per_target[target][i];
        if (z.credit_class == CLASS_CREDITED) begin
          low.push_back(z.decision);
          high.push_back(z.decision);
          exact.push_back(1'b1);
          waiting.push_back(1'b0);
          continue;
        end
        if (z.credit_class == CLASS_WAITING && z.sent >= 0) begin
          low.push_back(z.pick_low);
          high.push_back(z.pick_high);
        end else begin
          low.push_back(z.credit_class == CLASS_WAITING ? z.decision + 2 : z.decision);
          high.push_back(z.sent >= 0 ? z.sent - 4 : last);
        end
        exact.push_back(1'b0);
        waiting.push_back(z.credit_class == CLASS_WAITING);
      end

      // W[t] is picked in its own order
      first = -1;
      foreach (low[i]) begin
        if (!waiting[i] || low[i] < 0)
          continue;
        if (first >= 0 && low[i] <= low[first])
          low[i] = low[first] + 1;
        low[i] = earliest_pick(low[i], high[i]);
        first = i;
      end
      first = -1;
      for (int i = low.size() - 1; i >= 0; i--) begin
        if (!waiting[i] || low[i] < 0)
          continue;
        if (first >= 0 && high[i] >= high[first])
          high[i] = high[first] - 1;
        high[i] = latest_pick(low[i], high[i]);
        first = i;
      end
      broken = 1'b0;
      foreach (low[i]) begin
        if (waiting[i] && (low[i] < 0 || high[i] < 0))
          broken = 1'b1;
        if (!exact[i] && !waiting[i] && high[i] < low[i])
          high[i] = low[i];
      end

      foreach (target_resends[target][n]) begin
        y = target_resends[target][n];
        if (broken) begin
          settle_unknown(y, y.retry, y.pick, "no pick cycle fits a send from W of the target");
          continue;
        end
        earlier = 0;
        uncertain = 0;
        ties = 0;
        foreach (target_resends[target][m])
          if (target_resends[target][m].pick < y.pick)
            earlier++;
        foreach (low[i]) begin
          if (high[i] < y.pick)
            earlier++;
          else if (low[i] < y.pick)
            uncertain++;
          else if (low[i] == y.pick)
            ties++;
        end
        usable = 0;
        foreach (credits[i])
          if (credits[i] < y.pick)
            usable++;
        final_index = earlier + uncertain + ties;
        if (final_index > usable - 1)
          final_index = usable - 1;
        if (final_index < earlier) begin
          settle_unknown(y, y.retry, y.pick, "the credits seen do not cover the commitments before its pick");
          continue;
        end
        // The due queue picks a re-send in every cycle in which it holds
        // one, so a credit that would have let this re-send go before a
        // cycle without any re-send pick is not the one it spent
        while (earlier < final_index && idle_while_pickable(y, credits[earlier]))
          earlier++;
        y.due_low = credits[earlier] > y.retry ? credits[earlier] : y.retry;
        y.due_high = credits[final_index] > y.retry ? credits[final_index] : y.retry;
        y.earliest_low = credits[earlier] + 5 > y.retry + 6 ? credits[earlier] + 5 : y.retry + 6;
        y.earliest_high = credits[final_index] + 5 > y.retry + 6 ? credits[final_index] + 5 : y.retry + 6;
        if (final_index == earlier)
          y.credit = credits[earlier];
        if (y.due_low == y.due_high) begin
          y.due = y.due_low;
        end else begin
          y.reason = uncertain > 0 ? "a send from W may have spent its credit"
                                   : "a request of the target committed in its pick cycle";
        end
      end

      // not re-sent before the segment ends
      foreach (pending_resend[target][n])
        settle_unknown(pending_resend[target][n], pending_resend[target][n].retry, last + 16, "not re-sent");
    endfunction

    function bit idle_while_pickable(model_resend y, longint credit);
      longint pickable;
      pickable = credit + 1 > y.retry + 2 ? credit + 1 : y.retry + 2;
      for (longint c = pickable; c < y.pick; c++)
        if (!resend_picks.exists(c))
          return 1'b1;
      return 1'b0;
    endfunction

    function void settle_unknown(model_resend y, longint low, longint high, string reason);
      y.due = -1;
      y.due_low = low;
      y.due_high = high > low ? high : low;
      y.earliest_low = y.retry + 6;
      y.earliest_high = y.due_high + 6;
      y.reason = reason;
    endfunction

    // CONDITION OVER A LIFETIME
    function bit touches_reset(longint from, longint to);
      foreach (reset_from[i])
        if (from <= reset_to[i] && reset_from[i] <= to)
          return 1'b1;
      return 1'b0;
    endfunction

    function int admission_state(longint from, longint to);
      int worst;
      worst = 0;
      for (longint c = from < 0 ? 0 : from; c <= to && c < admission.size(); c++)
        if (admission[c] > worst)
          worst = admission[c];
      return worst;
    endfunction

    // Sends that hold a slot by the port's events are a lower bound, and
    // at most four more can be held around a take or a free.
    function int bank_state(longint from, longint to);
      int worst;
      worst = 0;
      for (longint c = from < 0 ? 0 : from; c <= to && c < bank_count[0].size(); c++) begin
        for (int b = 0; b < 2; b++) begin
          if (bank_count[b][c] >= RETRY_BANK_SLOTS)
            worst = 2;
          else if (bank_count[b][c] + 4 >= RETRY_BANK_SLOTS && worst == 0)
            worst = 1;
        end
      end
      return worst;
    endfunction

    // Earliest cycles per cycle as prefix sums: exact ones, and an upper
    // count that puts a re-send whose earliest cycle is a range on every
    // cycle of the range
    int exact_sum[$];
    int upper_sum[$];
    longint ranged_low[$];     // re-sends whose earliest cycle is a range
    longint ranged_high[$];
    longint placed[$];         // one placement of the ranged ones being tried

    function longint resend_earliest(model_resend y);
      return y.earliest_low >= 0 ? y.earliest_low : y.retry + 6;
    endfunction

    function void build_flit_history();
      int exact[$];
      int upper[$];
      longint last;
      longint low;
      longint high;
      last = now + 32;
      for (longint c = 0; c <= last; c++) begin
        exact.push_back(0);
        upper.push_back(0);
      end
      foreach (stream_earliest[i]) begin
        if (stream_earliest[i] >= 0 && stream_earliest[i] <= last) begin
          exact[stream_earliest[i]]++;
          upper[stream_earliest[i]]++;
        end
      end
      foreach (resends[i]) begin
        low = resend_earliest(resends[i]);
        high = resends[i].earliest_high >= low ? resends[i].earliest_high : low;
        if (resends[i].due_low < 0 && resends[i].sent >= 0)
          high = resends[i].sent;
        if (high > last)
          high = last;
        if (low == high || (resends[i].due >= 0 && resends[i].credit >= 0)) begin
          if (low <= last) begin
            exact[low]++;
            upper[low]++;
          end
        end else begin
          for (longint c = low; c <= high; c++)
            upper[c]++;
          ranged_low.push_back(low);
          ranged_high.push_back(high);
        end
      end
      exact_sum.delete();
      upper_sum.delete();
      placed.delete();
      exact_sum.push_back(0);
      upper_sum.push_back(0);
      foreach (exact[c]) begin
        exact_sum.push_back(exact_sum[c] + exact[c]);
        upper_sum.push_back(upper_sum[c] + upper[c]);
      end
    endfunction

    // mode 0 counts exact earliest cycles, 1 the upper count, 2 the exact
    // ones and one placement of the ranged ones
    function longint prefix(int mode, longint index);
      longint count;
      if (mode == 1)
        return upper_sum[index];
      count = exact_sum[index];
      if (mode == 2)
        foreach (placed[k])
          if (placed[k] < index)
            count++;
      return count;
    endfunction

    // A window of n cycles inside [from, to] with the earliest cycles of
    // more than n flits, or more than n + 1 when n is three or less. For
    // n >= 4 the sweep keeps the lowest prefix less its index.
    function bit excess(int upper, longint from, longint to);
      longint low;
      longint high;
      longint lowest;
      longint value;
      bit     seen;
      low = from < 0 ? 0 : from;
      high = to;
      if (high > exact_sum.size() - 2)
        high = exact_sum.size() - 2;
      seen = 1'b0;
      lowest = 0;
      for (longint b = low; b <= high; b++) begin
        for (int n = 1; n <= 3 && b - n + 1 >= low; n++)
          if (prefix(upper, b + 1) - prefix(upper, b - n + 1) > n + 1)
            return 1'b1;
        if (b - 3 >= low) begin
          value = prefix(upper, b - 3) - (b - 3);
          if (!seen || value < lowest) begin
            lowest = value;
            seen = 1'b1;
          end
          if (prefix(upper, b + 1) - (b + 1) > lowest)
            return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Held when every placement of the ranged earliest cycles keeps the
    // count, broken when none does. Up to 256 placements are tried, beyond
    // that only the upper count decides.
    function int flit_state(longint from, longint to);
      int chosen[$];
      int choices;
      int held;
      int broken;
      int rest;
      if (excess(0, from, to))
        return CONDITION_BROKEN;
      if (!excess(1, from, to))
        return CONDITION_HELD;
      choices = 1;
      foreach (ranged_low[k]) begin
        if (ranged_high[k] >= from && ranged_low[k] <= to) begin
          chosen.push_back(k);
          choices = choices * int'(ranged_high[k] - ranged_low[k] + 1);
          if (choices > 256)
            return CONDITION_UNDECIDED;
        end
      end
      held = 0;
      broken = 0;
      for (int n = 0; n < choices; n++) begin
        placed.delete();
        rest = n;
        foreach (chosen[j]) begin
          placed.push_back(ranged_low[chosen[j]] + rest % int'(ranged_high[chosen[j]] - ranged_low[chosen[j]] + 1));
          rest = rest / int'(ranged_high[chosen[j]] - ranged_low[chosen[j]] + 1);
        end
        if (excess(2, from, to))
          broken++;
        else
          held++;
      end
      placed.delete();
      if (broken == 0)
        return CONDITION_HELD;
      if (held == 0)
        return CONDITION_BROKEN;
      return CONDITION_UNDECIDED;
    endfunction

    function int last_retry_before(longint cycle);
      int low;
      int high;
      int middle;
      low = 0;
      high = resends.size() - 1;
      if (high < 0 || resends[0].retry >= cycle)
        return -1;
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if (resends[middle].retry < cycle)
          low = middle;
        else
          high = middle - 1;
      end
      return low;
    endfunction

    // The lifetime reaches back over every flit still waiting ahead: a
    // flit whose earliest cycle lies before `from` and that showed at or
    // after it. For a re-send only re-sends are ahead of it.
    function longint backlog_start(longint from, bit request, int position);
      longint start;
      longint previous;
      model_resend y;
      start = from;
      do begin
        previous = start;
        // one waiting longer than the starvation horizon is judged by the
        // bench's own check
        for (int i = last_retry_before(start); i >= 0 && resends[i].retry >= start - 400; i--) begin
          y = resends[i];
          if (y.sent >= start && resend_earliest(y) < start)
            start = resend_earliest(y);
        end
        if (request) begin
          for (int i = position - 1; i >= 0; i--) begin
            if (requests[i].e0 < start - 64)
              break;
            if (requests[i].credit_class == CLASS_CREDITED && requests[i].sent >= start && requests[i].earliest < start)
              start = requests[i].earliest;
          end
          for (int i = response_log.size() - 1; i >= 0; i--) begin
            if (response_log[i].e0 < start - 64)
              break;
            if (response_log[i].sent >= start && response_log[i].earliest < start)
              start = response_log[i].earliest;
          end
        end
      end while (start != previous);
      return start;
    endfunction

    // Request bound: the flit count, admission that does not wait and a
    // free retry row, over the lifetime from `first`'s earliest cycle
    function int request_state(model_request first, model_request x, longint to, output string reason);
      longint start;
      int flits;
      int admission_worst;
      int bank_worst;
      start = backlog_start(first.earliest, 1'b1, first.position);
      flits = flit_state(start, to);
      admission_worst = admission_state(first.e0 - ADMISSION_HISTORY, x.decision);
      bank_worst = bank_state(start, to);
      reason = "";
      if (flits == CONDITION_BROKEN || admission_worst == 2 || bank_worst == 2
          || x.s1 - (x.e0 + 1) > S1_BACKLOG_LIMIT)
        return CONDITION_BROKEN;
      if (admission_worst == 1)
        reason = "admission may wait";
      else if (bank_worst == 1)
        reason = "a retry bank may be full";
      else if (flits == CONDITION_UNDECIDED)
        reason = "a re-send's earliest cycle is a range";
      return reason == "" ? CONDITION_HELD : CONDITION_UNDECIDED;
    endfunction

    function void count_undecided(string reason);
      if (undecided_reasons.exists(reason))
        undecided_reasons[reason]++;
      else
        undecided_reasons[reason] = 1;
    endfunction

    // Entries still queued in the cycle after x's decision, when x has
    // entered; one that the egress takes then has left
    function int queued_ahead(model_request x, output model_request oldest);
      int count;
      count = 0;
      oldest = null;
      for (int i = x.position - 1; i >= 0 && i >= x.position - 64; i--) begin
        if (requests[i].credit_class == CLASS_CREDITED && requests[i].decision < x.decision
            && (requests[i].sent < 0 || requests[i].sent > x.decision + 1)) begin
          count++;
          oldest = requests[i];
        end
      end
      return count;
    endfunction

    // What else the target did around a late re-send: a first send that
    // took a credit between the grant and the retry's arrival in R[t], and
    // older retries of the target still waiting at its due cycle
    function string resend_context(model_resend y);
      string text;
      int first_sends;
      int older;
      first_sends = 0;
      older = 0;
      foreach (requests[i]) begin
        if (requests[i].target == y.target && requests[i].sent >= 0 && y.grant >= 0 && y.grant < y.retry + 2
            && ((requests[i].credit_class == CLASS_CREDITED && requests[i].decision >= y.grant + 2
                 && requests[i].decision <= y.retry + 1)
                || (requests[i].credit_class != CLASS_CREDITED && requests[i].sent >= y.grant + 6
                    && requests[i].sent <= y.retry + 5)))
          first_sends++;
      end
      foreach (resends[i])
        if (resends[i].target == y.target && resends[i] != y && resends[i].retry < y.retry
            && (resends[i].sent < 0 || resends[i].pick >= y.due_low))
          older++;
      text = "";
      if (first_sends > 0)
        text = $sformatf(", %0d first sends of the target took a credit between its grant and its retry", first_sends);
      if (older > 0)
        text = {text, $sformatf(", %0d older retries of the target still waiting at its due cycle", older)};
      return text;
    endfunction

    // CHECKS AT THE END OF THE RUN
    // Re-sends are picked one per cycle in the order in which they can
    // first be picked, the retry's before the grant's within a cycle. Only
    // re-sends paired with one credit take part.
    function void check_due_order();
      model_resend ordered[$];
      model_resend a;
      model_resend b;
      longint key_a;
      longint key_b;
      foreach (resends[i]) begin
        b = resends[i];
        if (b.sent < 0 || b.due < 0 || b.credit < 0 || touches_reset(b.retry, b.sent))
          continue;
        b.by_retry = b.retry + 2 >= b.credit + 1;
        ordered.push_back(b);
      end
      ordered.sort(item) with (item.earliest_low * 2 + (item.by_retry ? 0 : 1));
      for (int i = 1; i < ordered.size(); i++) begin
        a = ordered[i - 1];
        b = ordered[i];
        key_a = a.earliest_low * 2 + (a.by_retry ? 0 : 1);
        key_b = b.earliest_low * 2 + (b.by_retry ? 0 : 1);
        if (key_a == key_b || touches_reset(a.sent, b.sent))
          continue;
        // a retry and a grant of one target in one cycle append once
        if (a.earliest_low == b.earliest_low && (a.retry + 2 == a.credit + 1 || b.retry + 2 == b.credit + 1))
          continue;
        order_checked++;
        if (b.pick < a.pick)
          failures.push_back($sformatf("re-send of id %0d (target %0d, pickable in cycle %0d%s) picked in cycle %0d ahead of id %0d (target %0d, pickable in cycle %0d%s, picked %0d), against the order in which they could first go",
                                       b.record.id, b.target, b.earliest_low - 4, b.by_retry ? " by its retry" : " by its grant", b.pick,
                                       a.record.id, a.target, a.earliest_low - 4, a.by_retry ? " by its retry" : " by its grant", a.pick));
      end
    endfunction

    function int first_request_from(longint decision);
      int low;
      int high;
      int middle;
      low = 0;
      high = requests.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (requests[middle].decision < decision)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    // Responses and credited requests leave in stream order, except that a
    // response that has waited 12 cycles at the head of its queue passes
    // older credited requests. It heads the queue from the cycle after its
    // decision or from the cycle in which the response before it showed.
    function void check_response_order();
      longint previous_sent;
      longint head;
      longint waited;
      model_response r;
      model_request x;
      previous_sent = -1;
      foreach (response_log[k]) begin
        r = response_log[k];
        if (r.sent < 0 || touches_reset(r.e0 - 8, r.sent)) begin
          previous_sent = -1;
          continue;
        end
        head = r.decision + 1 > previous_sent ? r.decision + 1 : previous_sent;
        previous_sent = r.sent;
        waited = r.sent - 1 - head;
        if (r.sent < r.earliest)
          failures.push_back($sformatf("response of flit %0d shown in cycle %0d, before its earliest cycle %0d",
                                       r.record.index, r.sent, r.earliest));
        for (int i = first_request_from(r.decision - 200); i < requests.size() && requests[i].decision <= r.sent; i++) begin
          x = requests[i];
          if (x.credit_class != CLASS_CREDITED || x.sent < 0 || x.excluded || touches_reset(x.e0, x.sent))
            continue;
          if (x.decision < r.decision && x.sent > r.sent) begin
            responses_passing++;
            if (waited < RESPONSE_PASS_AGE)
              failures.push_back($sformatf("response of flit %0d (decision %0d, head of its queue from cycle %0d) shown in cycle %0d after %0d cycles at the head, ahead of the older credited request id %0d (decision %0d, shown %0d); it may pass only after %0d",
                                           r.record.index, r.decision, head, r.sent, waited, x.record.id, x.decision, x.sent, RESPONSE_PASS_AGE));
          end
          if (x.decision > r.decision && x.sent < r.sent)
            failures.push_back($sformatf("credited request id %0d (decision %0d) shown in cycle %0d ahead of the older response of flit %0d (decision %0d, shown %0d)",
                                         x.record.id, x.decision, x.sent, r.record.index, r.decision, r.sent));
        end
      end
    endfunction

    // Within the condition the credited queue holds at most two requests,
    // so a request that meets the other rules never finds it full
    function void check_credited_queue();
      model_request x;
      model_request oldest;
      int ahead;
      int state;
      string reason;
      foreach (requests[i]) begin
        x = requests[i];
        if (x.excluded || (x.credit_class != CLASS_CREDITED && x.reason != "credited queue full"))
          continue;
        ahead = queued_ahead(x, oldest);
        if (oldest == null && x.timed && queue_most < 1)
          queue_most = 1;
        if (oldest == null || touches_reset(oldest.e0, x.decision))
          continue;
        state = request_state(oldest, x, x.credit_class == CLASS_CREDITED && x.sent >= 0 ? x.sent : x.decision + 2, reason);
        if (state != CONDITION_HELD)
          continue;
        if (ahead + 1 > queue_most)
          queue_most = ahead + 1;
        if (x.credit_class != CLASS_CREDITED)
          failures.push_back($sformatf("id %0d found the credited queue full at its decision in cycle %0d inside the traffic condition",
                                       x.record.id, x.decision));
        else if (ahead + 1 > CREDITED_QUEUE_LIMIT)
          failures.push_back($sformatf("credited queue holds %0d requests at the decision of id %0d in cycle %0d inside the traffic condition, the derived limit is %0d",
                                       ahead + 1, x.record.id, x.decision, CREDITED_QUEUE_LIMIT));
      end
    endfunction

    // A credited request leaves after every re-send of its target that
    // R[t] held at its decision or that was picked in the two cycles before
    function void check_target_order();
      model_request x;
      model_resend y;
      foreach (requests[i]) begin
        x = requests[i];
        if (x.credit_class != CLASS_CREDITED || x.excluded || x.sent < 0)
          continue;
        for (int k = last_retry_before(x.decision); k >= 0 && resends[k].retry >= x.decision - 400; k--) begin
          y = resends[k];
          if (y.target != x.target || y.sent < 0 || touches_reset(y.retry, y.sent))
            continue;
          if (((y.retry + 2 <= x.decision && y.pick >= x.decision) || (y.pick >= x.decision - 2 && y.pick < x.decision))
              && x.sent < y.sent)
            failures.push_back($sformatf("id %0d, credited in cycle %0d, left in cycle %0d ahead of the re-send of id %0d (retry %0d, picked %0d)",
                                         x.record.id, x.decision, x.sent, y.record.id, y.retry, y.pick));
        end
      end
    endfunction

    function void time_requests();
      int latency;
      int state;
      string reason;
      model_request x;
      foreach (requests[i]) begin
        x = requests[i];
        if (x.excluded || (x.sent >= 0 && touches_reset(x.e0, x.sent))) begin
          excluded_count++;
          if (x.probe)
            failures.push_back($sformatf("bench: latency probe id %0d touches a reset", x.record.id));
          continue;
        end
        if (x.sent >= 0 && x.sent < x.earliest)
          failures.push_back($sformatf("id %0d shown in cycle %0d, before its earliest cycle %0d (e0 %0d, S1 %0d)",
                                       x.record.id, x.sent, x.earliest, x.e0, x.s1));
        if (x.credit_class == CLASS_WAITING) begin
          requests_waiting++;
          if (x.probe)
            failures.push_back($sformatf("bench: latency probe id %0d found no credit (%s) at its decision in cycle %0d",
                                         x.record.id, x.reason, x.decision));
          continue;
        end
        if (x.credit_class == CLASS_OPEN || x.sent < 0) begin
          if (x.probe)
            failures.push_back($sformatf("bench: latency probe id %0d never judged or never sent", x.record.id));
          continue;
        end
        if (x.credit_class == CLASS_UNDECIDED) begin
          requests_undecided++;
          count_undecided({"request: ", x.reason});
          // whether it found a credit is open, but not whether it was inside
          if (x.reason != "admission may wait" && request_state(x, x, x.sent, reason) == CONDITION_HELD)
            failures.push_back($sformatf("id %0d left untimed inside the traffic condition: %s (decision %0d, sent %0d)",
                                         x.record.id, x.reason, x.decision, x.sent));
          else if (x.probe)
            failures.push_back($sformatf("bench: latency probe id %0d undecided (%s)", x.record.id, x.reason));
          continue;
        end
        requests_found++;
        state = request_state(x, x, x.sent, reason);
        if (state == CONDITION_BROKEN) begin
          requests_broken++;
          if (x.probe)
            failures.push_back($sformatf("bench: latency probe id %0d outside the traffic condition", x.record.id));
          continue;
        end
        if (state == CONDITION_UNDECIDED) begin
          requests_undecided++;
          count_undecided({"request: ", reason});
          if (x.probe)
            failures.push_back($sformatf("bench: latency probe id %0d with the traffic condition undecided (%s)", x.record.id, reason));
          continue;
        end
        latency = int'(x.sent - x.e0);
        x.timed = 1'b1;
        requests_timed++;
        if (latency > request_max)
          request_max = latency;
        if (latency > REQUEST_LATENCY_LIMIT)
          failures.push_back($sformatf("request latency %0d cycles for id %0d (target %0d, e0 %0d, S1 %0d, decision %0d, sent %0d), which found a credit under the traffic condition, the specification's limit is %0d",
                                       latency, x.record.id, x.target, x.e0, x.s1, x.decision, x.sent, REQUEST_LATENCY_LIMIT));
      end
    endfunction

    // Every re-send is timed whatever the front end does. A due cycle known
    // only as a range is timed from both ends.
    function void time_resends();
      int latency;
      int state;
      longint start;
      model_resend y;
      foreach (resends[i]) begin
        y = resends[i];
        if (y.sent < 0)
          continue;
        if (touches_reset(y.retry, y.sent)) begin
          excluded_count++;
          continue;
        end
        start = backlog_start(resend_earliest(y), 1'b0, 0);
        state = flit_state(start, y.sent);
        if (y.due_low < 0) begin
          resends_undecided++;
          count_undecided("re-send: not paired with a credit");
          if (state == CONDITION_HELD)
            failures.push_back($sformatf("re-send of id %0d (target %0d, retry %0d, sent %0d) left untimed inside the traffic condition: not paired with a credit",
                                         y.record.id, y.target, y.retry, y.sent));
          else if (y.probe)
            failures.push_back($sformatf("bench: re-send probe id %0d not paired with a credit", y.record.id));
          continue;
        end
        if (y.sent < y.earliest_low)
          failures.push_back($sformatf("re-send of id %0d (target %0d, retry %0d, due %0d to %0d) shown in cycle %0d, before its earliest cycle %0d",
                                       y.record.id, y.target, y.retry, y.due_low, y.due_high, y.sent, y.earliest_low));
        if (state != CONDITION_HELD) begin
          if (state == CONDITION_BROKEN) begin
            resends_broken++;
          end else begin
            resends_undecided++;
            count_undecided("re-send: a re-send's earliest cycle is a range");
          end
          if (y.probe)
            failures.push_back($sformatf("bench: re-send probe id %0d %s", y.record.id,
                                         state == CONDITION_BROKEN ? "outside the traffic condition" : "with the traffic condition undecided"));
          continue;
        end
        latency = int'(y.sent - y.due_low);
        resends_timed++;
        if (y.due_low != y.due_high)
          resends_ranged++;
        if (latency > resend_max)
          resend_max = latency;
        if (latency > RESEND_LATENCY_LIMIT)
          failures.push_back($sformatf("re-send latency %0d cycles for id %0d (target %0d, retry %0d, credit spent %0d, grant %0d, due %0d to %0d, picked %0d, sent %0d) under the traffic condition, the specification's limit is %0d%s%s",
                                       latency, y.record.id, y.target, y.retry, y.credit, y.grant, y.due_low, y.due_high, y.pick, y.sent, RESEND_LATENCY_LIMIT,
                                       y.due_low != y.due_high ? $sformatf(" from the early end of its due range (%0d from the late end)", y.sent - y.due_high) : "",
                                       resend_context(y)));
      end
    endfunction

    function void finish();
      bound_waiting_picks();
      for (int t = 0; t < 64; t++)
        settle_target(t, now);
      build_flit_history();
      time_requests();
      time_resends();
      check_target_order();
      check_due_order();
      check_response_order();
      check_credited_queue();
    endfunction

    function model_request lookup(flit_record record);
      if (record == null || !by_index.exists(record.index))
        return null;
      return by_index[record.index];
    endfunction
  endclass

endpackage
