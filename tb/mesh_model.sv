`timescale 1ns/1ps
package biobio_sam_mesh_pkg;

  typedef enum int {
    STATE_PENDING,    // accepted, no output yet
    STATE_SENT,       // on the mesh, waiting for its response
    STATE_RETRIED,    // retried, waiting for its re-send
    STATE_DONE,       // accepted by its target, or answered
    STATE_DROPPED,    // lost to a reset, as the specification allows
    STATE_DISCARDED   // discarded by the mesh at a mesh reset
  } record_state_t;

  typedef enum int {
    GROUP_NORMAL,
    GROUP_AGENT_RESET,  // in the ingress FIFO or not, when the agent reset fell
    GROUP_MESH_RESET    // not yet out when the mesh reset fell
  } record_group_t;

  // xorshift64*, so runs repeat whatever the simulator does with $urandom
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % longint'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [63:0] word();
      return next();
    endfunction
  endclass

  class flit_record;
    int           index;
    int unsigned  id;
    logic [127:0] flit;
    int           kind;          // biobio_sam_ref_pkg::flit_class_t
    int           target;
    logic [7:0]   node;
    logic [7:0]   source;
    longint       accept_cycle;  // clk_mesh edges before the accepting clk_agent edge
    longint       e0;            // cycle in which the synchronized pointer shows it
    bit           late;          // its pointer change resolved a cycle late
    int           group;
    int           epoch;
    int           state;
    int           tag;
    longint       output_cycle;
    longint       retry_cycle;
    longint       grant_cycle;
    int           sends;
    logic [63:0]  read_value;
    bit           read_exact;    // TARGET reads with unknown credit count are checked loosely
    bit           capture;       // value taken as read, for the region count
    int           read_limit;
    bit           latency_probe;
    bit           resend_probe;
    bit           appeared;

    function new();
      index = 0;
      id = 0;
      flit = '0;
      kind = 0;
      target = -1;
      node = '0;
      source = '0;
      accept_cycle = 0;
      e0 = 0;
      late = 1'b0;
      group = GROUP_NORMAL;
      epoch = 0;
      state = STATE_PENDING;
      tag = -1;
      output_cycle = -1;
      retry_cycle = -1;
      grant_cycle = -1;
      sends = 0;
      read_value = '0;
      read_exact = 1'b1;
      capture = 1'b0;
      read_limit = 0;
      latency_probe = 1'b0;
      resend_probe = 1'b0;
      appeared = 1'b0;
    endfunction
  endclass

  class mesh_event;
    longint     due;
    int         target;
    bit         retry;
    bit         paced;         // taken ahead of other events due
    bit         grant;         // the credit of a retried send
    flit_record record;
  endclass

  // Targets and mesh stop seen from the port. Every send gets one response
  // and, accepted or retried, exactly one credit for its target; a grant for
  // a retried request is an ordinary credit and may come before or after the
  // retry. The caller drives one credit and one response per cycle.
  class mesh_model;
    random_source random;
    mesh_event    credit_events[$];
    mesh_event    response_events[$];
    bit           manual[64];
    bit           hold_credit[64];
    int           allow[64];          // held credits let through one at a time
    bit           hold_response_bank[2];
    bit           backlog_mode;
    int           held[64];
    bit           taken_grant;        // the credit that take_credit returned is a grant
    int           retry_percent;
    int           early_grant_percent;
    int           response_delay_min;
    int           response_delay_max;
    int           credit_delay_min;
    int           credit_delay_max;

    // PACED RETRIES
    // Sends to these targets are retried so that the earliest cycles of
    // their re-sends lie exactly pace_cycles apart while any is waiting. A
    // target in pace_grant has no spare credit, so its grant sets the due
    // cycle. For the others the retry sets it.
    bit           pace[64];
    bit           pace_grant[64];
    int           pace_again_percent;
    int           pace_cycles;
    flit_record   pace_queue[$];
    longint       pace_ready[$];
    longint       pace_next;
    longint       pace_last_earliest;
    int           pace_phase;         // earliest cycles on this phase, -1 for any
    int           pace_count;

    function new(random_source source);
      random = source;
      retry_percent = 0;
      early_grant_percent = 0;
      response_delay_min = 2;
      response_delay_max = 6;
      credit_delay_min = 1;
      credit_delay_max = 8;
      pace_cycles = 5;
      pace_again_percent = 0;
      clear();
      for (int t = 0; t < 64; t++) begin
        manual[t] = 1'b0;
        pace[t] = 1'b0;
        pace_grant[t] = 1'b0;
      end
    endfunction

    function void clear();
      credit_events.delete();
      response_events.delete();
      backlog_mode = 1'b0;
      hold_response_bank[0] = 1'b0;
      hold_response_bank[1] = 1'b0;
      pace_queue.delete();
      pace_ready.delete();
      pace_next = 0;
      pace_last_earliest = -1;
      pace_phase = -1;
      pace_count = 0;
      for (int t = 0; t < 64; t++) begin
        hold_credit[t] = 1'b0;
        allow[t] = 0;
        held[t] = 0;
      end
    endfunction

    function void add_response(flit_record record, bit retry, longint due, bit paced = 1'b0);
      mesh_event item;
      item = new();
      item.due = due;
      item.target = record.target;
      item.retry = retry;
      item.paced = paced;
      item.record = record;
      response_events.push_back(item);
    endfunction

    function void add_credit(int target, longint due, bit grant = 1'b0, bit paced = 1'b0);
      mesh_event item;
      item = new();
      item.due = due;
      item.target = target;
      item.grant = grant;
      item.paced = paced;
      credit_events.push_back(item);
    endfunction

    function void on_send(flit_record record, longint now);
      bit retry;
      longint response_due;
      longint credit_due;
      if (manual[record.target])
        return;
      if (pace[record.target] && (record.sends == 1 || (random.chance(pace_again_percent) && pace_queue.size() < 6))) begin
        pace_queue.push_back(record);
        pace_ready.push_back(now + 2);
        return;
      end
      retry = random.chance(retry_percent);
      response_due = now + random.range(response_delay_min, response_delay_max);
      add_response(record, retry, response_due);
      if (retry && random.chance(early_grant_percent))
        credit_due = now + random.range(1, int'(response_due - now));
      else
        credit_due = response_due + random.range(credit_delay_min, credit_delay_max);
      add_credit(record.target, credit_due, retry);
    endfunction

    // The next paced re-send gets its earliest cycle (the later of its
    // retry + 6 and its grant + 5) pace_cycles after the last one's at the
    // earliest, and with pace_phase set on that phase modulo pace_cycles.
    // Its retry and grant are placed a few cycles ahead.
    function void pace_step(longint now);
      longint due;
      longint earliest;
      int lead;
      int offset;
      flit_record record;
      if (pace_queue.size() == 0 || now < pace_next - 12)
        return;
      record = pace_queue[0];
      lead = pace_grant[record.target] ? random.range(0, 3) : 2;
      offset = pace_grant[record.target] && lead > 0 ? 5 : 6;
      due = pace_next - offset;
      if (due < now + 2 + lead)
        due = now + 2 + lead;
      if (due < pace_ready[0] + lead)
        due = pace_ready[0] + lead;
      while (pace_phase >= 0 && (due + offset) % pace_cycles != pace_phase)
        due++;
      earliest = due + offset;
      void'(pace_queue.pop_front());
      void'(pace_ready.pop_front());
      // the grant with or after the retry for pace_grant targets, else
      // with or before it
      if (pace_grant[record.target]) begin
        add_response(record, 1'b1, due - lead, 1'b1);
        add_credit(record.target, due, 1'b1, 1'b1);
      end else begin
        add_response(record, 1'b1, due, 1'b1);
        add_credit(record.target, due - random.range(0, lead), 1'b1, 1'b1);
      end
      if (pace_last_earliest >= 0 && earliest - pace_last_earliest == pace_cycles)
        pace_count++;
      pace_last_earliest = earliest;
      pace_next = earliest + pace_cycles;
    endfunction

    // earliest due response whose slot bank is not held, paced ones first
    function mesh_event take_response(longint now);
      int best;
      mesh_event item;
      best = -1;
      for (int i = 0; i < response_events.size(); i++) begin
        if (response_events[i].due <= now && !hold_response_bank[response_events[i].record.tag / 128]) begin
          if (best < 0 || response_events[i].paced > response_events[best].paced
              || (response_events[i].paced == response_events[best].paced
                  && response_events[i].due < response_events[best].due))
            best = i;
        end
      end
      if (best < 0)
        return null;
      item = response_events[best];
      response_events.delete(best);
      return item;
    endfunction

    // earliest due credit of a target that is not held; in backlog mode due
    // credits are kept back for the caller to hand out
    function int take_credit(longint now);
      int best;
      int target;
      best = -1;
      for (int i = 0; i < credit_events.size(); i++) begin
        if (credit_events[i].due <= now
            && (backlog_mode || !hold_credit[credit_events[i].target] || allow[credit_events[i].target] > 0)) begin
          if (backlog_mode) begin
            held[credit_events[i].target]++;
            credit_events.delete(i);
            i--;
          end else if (best < 0 || credit_events[i].paced > credit_events[best].paced
                       || (credit_events[i].paced == credit_events[best].paced
                           && credit_events[i].due < credit_events[best].due)) begin
            best = i;
          end
        end
      end
      if (best < 0)
        return -1;
      target = credit_events[best].target;
      taken_grant = credit_events[best].grant;
      credit_events.delete(best);
      if (hold_credit[target] && allow[target] > 0)
        allow[target]--;
      return target;
    endfunction

    function void release_held();
      for (int t = 0; t < 64; t++) begin
        for (int n = 0; n < held[t]; n++)
          add_credit(t, 0);
        held[t] = 0;
      end
    endfunction

    function bit has_events_for(int target);
      foreach (credit_events[i])
        if (credit_events[i].target == target)
          return 1'b1;
      foreach (response_events[i])
        if (response_events[i].target == target)
          return 1'b1;
      foreach (pace_queue[i])
        if (pace_queue[i].target == target)
          return 1'b1;
      return held[target] != 0;
    endfunction

    function bit idle();
      if (credit_events.size() != 0 || response_events.size() != 0 || pace_queue.size() != 0)
        return 1'b0;
      for (int t = 0; t < 64; t++)
        if (held[t] != 0)
          return 1'b0;
      return 1'b1;
    endfunction
  endclass

endpackage
