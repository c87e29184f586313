`timescale 1ns/1ps
package biobio_sam_latency_pkg;
  import biobio_sam_mesh_pkg::*;

  localparam int REQUEST_LATENCY_LIMIT = 9;
  localparam int RESEND_LATENCY_LIMIT = 7;
  localparam int RETRY_BANK_SLOTS = 128;
  localparam int CREDITED_QUEUE_ENTRIES = 4;
  localparam int WAITING_LIMIT = 508;
  localparam int RESPONSES_LIMIT = 8;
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
    longint     decision;
    longint     sent;        // msh_out_valid cycle of its first send, -1 before
    longint     pick_low;    // pick window of a send from W
    longint     pick_high;
    int         credit_class;
    bit         found;       // found a credit, whatever queue it took
    string      reason;      // why it found none, or why undecided
    bit         probe;       // a test expects it timed
    bit         excluded;    // lifetime touches a reset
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
    string      reason;      // why the due cycle is not known
    bit         probe;
    bit         excluded;
  endclass

  // a response: read reply or error response, from S1 until it leaves
  class model_response;
    flit_record record;
    longint     e0;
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
    int           pool_count[64];         // leading arrivals that the write gave
    model_response responses[$];          // not yet out, or out in the last cycles
    model_resend  ungranted[64][$];       // retries waiting for their grant
    longint       spare_grants[64][$];    // grants that came before their retry
    bit           resend_picks[longint];  // pick cycles of every re-send
    int           next_classify;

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
    int           requests_found;
    int           requests_broken;
    int           requests_undecided;
    int           resends_broken;
    int           resends_undecided;
    int           excluded_count;
    int           undecided_reasons[string];

    function new();
      next_classify = 0;
      now = 0;
      request_max = -1;
      resend_max = -1;
      requests_timed = 0;
      resends_timed = 0;
      requests_found = 0;
      requests_broken = 0;
      requests_undecided = 0;
      resends_broken = 0;
      resends_undecided = 0;
      excluded_count = 0;
      for (int t = 0; t < 64; t++) begin
        pool_cycle[t] = 0;
        pool_count[t] = 0;
      end
    endfunction

    // EVENTS FROM THE PORTS
    function void on_request(flit_record record, longint accept_cycle, int target, bit probe);
      model_request item;
      item = new();
      item.record = record;
      item.target = target;
      item.e0 = accept_cycle + 2;
      item.decision = item.e0 + 4;
      item.sent = -1;
      item.pick_low = -1;
      item.pick_high = -1;
      item.credit_class = CLASS_OPEN;
      item.found = 1'b0;
      item.reason = "";
      item.probe = probe;
      item.excluded = 1'b0;
      requests.push_back(item);
      by_index[record.index] = item;
      per_target[target].push_back(item);
      open_requests.push_back(item);
    endfunction

    // read replies and error responses count against the response limit
    // from S1 on
    function void on_other_flit(flit_record record, longint accept_cycle, bit response);
      model_response item;
      if (!response)
        return;
      item = new();
      item.record = record;
      item.e0 = accept_cycle + 2;
      item.sent = -1;
      responses.push_back(item);
    endfunction

    // an accepted TARGET write: its limit counts as credits arriving in
    // its decision cycle, and the target was idle
    function void on_pool(int target, longint accept_cycle, int limit);
      longint decision;
      bound_waiting_picks();
      settle_target(target, accept_cycle);
      decision = accept_cycle + 6;
      pool_cycle[target] = decision;
      pool_count[target] = limit;
      arrivals[target].delete();
      per_target[target].delete();
      target_resends[target].delete();
      for (int n = 0; n < limit; n++)
        arrivals[target].push_back(decision);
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
        pool_count[t] = 0;
      end
      open_requests.delete();
      responses.delete();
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
    function int credited_in_queue(longint decision, output int unsure);
      int count;
      count = 0;
      unsure = 0;
      for (int i = requests.size() - 1; i >= 0 && i >= requests.size() - 64; i--) begin
        if (requests[i].decision < decision && (requests[i].sent < 0 || requests[i].sent > decision)) begin
          if (requests[i].credit_class == CLASS_CREDITED)
            count++;
          else if (requests[i].credit_class == CLASS_UNDECIDED)
            unsure++;
        end
      end
      return count;
    endfunction

    function void classify(model_request x);
      int target;
      int credits;
      int in_list;
      int blocking;
      int queue;
      int queue_unsure;
      bit maybe_blocked;
      model_request z;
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
        if (i < pool_count[target] ? arrivals[target][i] < x.decision : arrivals[target][i] + 2 <= x.decision)
          credits++;
      end
      blocking = 0;
      maybe_blocked = 1'b0;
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
        end
      end

      // R[t] holds a retry from two edges after its port cycle until its
      // pick. The interface's R7 window case counts one picked in an
      // earlier cycle as gone.
      in_list = 0;
      foreach (target_resends[target][i]) begin
        y = target_resends[target][i];
        if (y.pick < x.decision)
          credits--;
        if (y.retry + 2 <= x.decision && y.pick >= x.decision)
          in_list++;
      end
      foreach (pending_resend[target][i])
        if (pending_resend[target][i].retry + 2 <= x.decision)
          in_list++;

      if (blocking > 0) begin
        x.credit_class = CLASS_WAITING;
        x.reason = "W[t] not empty";
        return;
      end
      if (in_list > 1 || credits <= in_list) begin
        x.credit_class = CLASS_WAITING;
        x.reason = in_list > 1 ? "R[t] holds more than one request" : "no credit";
        return;
      end

      if (maybe_blocked) begin
        x.credit_class = CLASS_UNDECIDED;
        x.reason = "an earlier request of the target is undecided";
        return;
      end
      queue = credited_in_queue(x.decision, queue_unsure);
      if (queue + queue_unsure < CREDITED_QUEUE_ENTRIES) begin
        x.found = 1'b1;
        x.credit_class = CLASS_CREDITED;
      end else if (queue >= CREDITED_QUEUE_ENTRIES) begin
        x.credit_class = CLASS_WAITING;
        x.reason = "credited queue full";
      end else begin
        x.credit_class = CLASS_UNDECIDED;
        x.reason = "credited queue may be full";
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
      if (waiting - DEQUEUE_PATH >= WAITING_LIMIT || responses_low > RESPONSES_LIMIT)
        state = 2;
      else if (waiting + unsure >= WAITING_LIMIT || responses_high > RESPONSES_LIMIT)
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
        y.due_low = credits[earlier] > y.retry ? credits[earlier] : y.retry;
        y.due_high = credits[final_index] > y.retry ? credits[final_index] : y.retry;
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

    function void settle_unknown(model_resend y, longint low, longint high, string reason);
      y.due = -1;
      y.due_low = low;
      y.due_high = high > low ? high : low;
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

    // Due re-sends per cycle, exact ones counted and uncertain ones marked
    int due_sum[$];      // exact due re-sends in cycles before the index
    int unsure_sum[$];   // cycles marked uncertain before the index

    function void build_due_history();
      int exact[$];
      int unsure[$];
      longint last;
      longint low;
      longint high;
      last = now + 16;
      for (longint c = 0; c <= last; c++) begin
        exact.push_back(0);
        unsure.push_back(0);
      end
      foreach (resends[i]) begin
        if (resends[i].due >= 0) begin
          if (resends[i].due <= last)
            exact[resends[i].due]++;
          continue;
        end
        // due cycle not known: somewhere in its range
        low = resends[i].due_low >= 0 ? resends[i].due_low : resends[i].retry;
        high = resends[i].due_high >= 0 && resends[i].due_high < last ? resends[i].due_high : last;
        for (longint c = low; c <= high; c++)
          unsure[c] = 1;
      end
      due_sum.delete();
      unsure_sum.delete();
      due_sum.push_back(0);
      unsure_sum.push_back(0);
      foreach (exact[c]) begin
        due_sum.push_back(due_sum[c] + exact[c]);
        unsure_sum.push_back(unsure_sum[c] + unsure[c]);
      end
    endfunction

    // At most `most` re-sends due in any `span` consecutive cycles, over the
    // windows that overlap [from, to]
    function int resend_state(longint from, longint to, int span, int most);
      int count;
      int state;
      longint low;
      longint high;
      state = CONDITION_HELD;
      for (longint s = from - span + 1; s <= to; s++) begin
        low = s < 0 ? 0 : s;
        high = s + span;
        if (high >= due_sum.size())
          high = due_sum.size() - 1;
        if (high <= low)
          continue;
        count = due_sum[high] - due_sum[low];
        if (count > most)
          return CONDITION_BROKEN;
        if (unsure_sum[high] != unsure_sum[low] && count + 1 > most)
          state = CONDITION_UNDECIDED;
      end
      return state;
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

    // The lifetime reaches back over everything still waiting ahead: a
    // re-send due before `from` and picked after it, and for a request also
    // every credited request whose e0 is earlier and that left after this
    // one's earliest slot.
    function longint backlog_start(longint from, bit request);
      longint start;
      longint previous;
      start = from;
      do begin
        previous = start;
        // resends are in retry order, and one waiting longer than the
        // starvation horizon is judged by the bench's own check
        for (int i = last_retry_before(start); i >= 0 && resends[i].retry >= start - 400; i--) begin
          if (resends[i].sent >= 0 && resends[i].pick >= start + 1) begin
            if (resends[i].due >= 0 && resends[i].due < start)
              start = resends[i].due;
            else if (resends[i].due < 0 && earliest_due(resends[i]) < start)
              start = earliest_due(resends[i]);
          end
        end
        if (request) begin
          for (int i = requests.size() - 1; i >= 0; i--) begin
            if (requests[i].e0 < start && requests[i].credit_class == CLASS_CREDITED
                && requests[i].sent >= start + 6)
              start = requests[i].e0;
            if (requests[i].e0 < start - 64)
              break;
          end
        end
      end while (start != previous);
      return start;
    endfunction

    function longint earliest_due(model_resend y);
      return y.due_low >= 0 ? y.due_low : y.retry;
    endfunction

    function int condition(longint from, longint to, longint admission_from, longint admission_to,
                           int span, int most, output string reason);
      int admission_worst;
      int bank_worst;
      int resend_worst;
      admission_worst = admission_state(admission_from, admission_to);
      bank_worst = bank_state(from, to);
      reason = "";
      if (admission_worst == 2 || bank_worst == 2)
        return CONDITION_BROKEN;
      resend_worst = resend_state(from, to, span, most);
      if (resend_worst == CONDITION_BROKEN)
        return CONDITION_BROKEN;
      if (admission_worst == 1)
        reason = "admission may wait";
      else if (bank_worst == 1)
        reason = "a retry bank may be full";
      else if (resend_worst == CONDITION_UNDECIDED)
        reason = "a re-send's due cycle is not known";
      return reason == "" ? CONDITION_HELD : CONDITION_UNDECIDED;
    endfunction

    function void count_undecided(string reason);
      if (undecided_reasons.exists(reason))
        undecided_reasons[reason]++;
      else
        undecided_reasons[reason] = 1;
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
            && (resends[i].sent < 0 || resends[i].pick >= y.due))
          older++;
      text = "";
      if (first_sends > 0)
        text = $sformatf(", %0d first sends of the target took a credit between its grant and its retry", first_sends);
      if (older > 0)
        text = {text, $sformatf(", %0d older retries of the target still waiting at its due cycle", older)};
      return text;
    endfunction

    // END OF THE RUN
    function void finish();
      int latency;
      int state;
      string reason;
      model_request x;
      model_resend y;

      bound_waiting_picks();
      for (int t = 0; t < 64; t++)
        settle_target(t, now);
      build_due_history();

      // A credited request leaves after the re-sends of its target that
      // R[t] held at its decision and those picked in the two cycles before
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

      foreach (requests[i]) begin
        x = requests[i];
        if (x.excluded || (x.sent >= 0 && touches_reset(x.e0, x.sent))) begin
          excluded_count++;
          if (x.probe)
            failures.push_back($sformatf("bench: latency probe id %0d touches a reset", x.record.id));
          continue;
        end
        if (x.credit_class == CLASS_OPEN || x.credit_class == CLASS_UNDECIDED || x.sent < 0) begin
          if (x.sent >= 0 || x.credit_class == CLASS_UNDECIDED) begin
            requests_undecided++;
            count_undecided({"request: ", x.reason});
          end
          if (x.probe)
            failures.push_back($sformatf("bench: latency probe id %0d undecided (%s)", x.record.id, x.reason));
          continue;
        end
        if (!x.found) begin
          if (x.probe)
            failures.push_back($sformatf("bench: latency probe id %0d found no credit (%s) at its decision in cycle %0d",
                                         x.record.id, x.reason, x.decision));
          continue;
        end
        requests_found++;
        state = condition(backlog_start(x.e0, 1'b1), x.sent, x.e0 - ADMISSION_HISTORY, x.decision, 5, 1, reason);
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
            failures.push_back($sformatf("bench: latency probe id %0d with the traffic condition undecided", x.record.id));
          continue;
        end
        latency = int'(x.sent - x.e0);
        requests_timed++;
        if (latency > request_max)
          request_max = latency;
        if (latency > REQUEST_LATENCY_LIMIT)
          failures.push_back($sformatf("request latency %0d cycles for id %0d (target %0d, e0 %0d, decision %0d, sent %0d), which found a credit under the traffic condition, the specification's limit is %0d",
                                       latency, x.record.id, x.target, x.e0, x.decision, x.sent, REQUEST_LATENCY_LIMIT));
      end

      foreach (resends[i]) begin
        y = resends[i];
        if (y.sent < 0)
          continue;
        if (touches_reset(y.retry, y.sent)) begin
          excluded_count++;
          continue;
        end
        if (y.due_low < 0) begin
          resends_undecided++;
          count_undecided("re-send: not paired with a credit");
          if (y.probe)
            failures.push_back($sformatf("bench: re-send probe id %0d not paired with a credit", y.record.id));
          continue;
        end

        // A due cycle known only as a range is timed from both ends, so
        // it passes or fails whatever cycle it has in the range
        state = condition(backlog_start(earliest_due(y), 1'b0), y.sent, earliest_due(y), y.sent, 2, 2, reason);
        if (state != CONDITION_HELD) begin
          if (state == CONDITION_BROKEN) begin
            resends_broken++;
          end else begin
            resends_undecided++;
            count_undecided({"re-send: ", reason});
          end
          if (y.probe)
            failures.push_back($sformatf("bench: re-send probe id %0d %s", y.record.id,
                                         state == CONDITION_BROKEN ? "outside the traffic condition" : "with the traffic condition undecided"));
          continue;
        end
        if (y.due < 0 && y.sent - y.due_high <= RESEND_LATENCY_LIMIT && y.sent - y.due_low > RESEND_LATENCY_LIMIT) begin
          resends_undecided++;
          count_undecided({"re-send: ", y.reason});
          if (y.probe)
            failures.push_back($sformatf("bench: re-send probe id %0d with its due cycle not known (%s)", y.record.id, y.reason));
          continue;
        end
        latency = int'(y.due < 0 ? y.sent - y.due_high : y.sent - y.due);
        if (y.due < 0 && latency <= RESEND_LATENCY_LIMIT)
          latency = int'(y.sent - y.due_low);
        resends_timed++;
        if (latency > resend_max)
          resend_max = latency;
        if (latency > RESEND_LATENCY_LIMIT)
          failures.push_back($sformatf("re-send latency %0d cycles for id %0d (target %0d, retry %0d, credit spent %0d, grant %0d, due %0d to %0d, picked %0d, sent %0d) under the traffic condition, the specification's limit is %0d%s",
                                       latency, y.record.id, y.target, y.retry, y.credit, y.grant, y.due_low, y.due_high, y.pick, y.sent, RESEND_LATENCY_LIMIT,
                                       resend_context(y)));
      end
    endfunction

    function model_request lookup(flit_record record);
      if (record == null || !by_index.exists(record.index))
        return null;
      return by_index[record.index];
    endfunction
  endclass

endpackage
