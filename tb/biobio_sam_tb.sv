`timescale 1ns/1ps
module biobio_sam_tb;
  import biobio_sam_ref_pkg::*;
  import biobio_sam_mesh_pkg::*;
  import biobio_sam_latency_pkg::*;

  // SPECIFICATION FIGURES
  localparam int REQUEST_BUFFER_ENTRIES = 512;
  localparam int RETRY_BUFFER_ENTRIES = 256;
  localparam int INGRESS_FIFO_ENTRIES = 8;

  // The synchronized pointer shows a flit at the second clk_mesh edge after
  // its accepting clk_agent edge (e0), or at the third when it resolves late
  localparam int SYNCHRONIZER_EDGES = 2;
  localparam int MESH_RESET_ACTED_EDGES = 4;   // synchronizer, registered copy, register, one spare
  localparam int AGENT_RESET_ACTED_EDGES = 2;  // synchronizer flops

  // BENCH BOUNDS
  localparam int RETRY_ENTRY_EDGES = 2;        // a retry reaches R[t] two edges after its port cycle
  localparam int STARVATION_CYCLES = 200;      // a re-send with a credit waits no longer, even in a storm
  localparam int TARGET_SETTLE_CYCLES = 8;     // a target this long without traffic reads as idle
  localparam int BACKLOG_AGE_CYCLES = 12;      // a request this old is past the front end
  localparam int WINDOW_CYCLES = 1000;
  localparam real WATCHDOG_NS = 60000.0;

  // CLOCKS AND RESETS
  real    mesh_period;
  real    agent_period;
  logic   clk_mesh;
  logic   clk_agent;
  logic   rst_mesh_n;
  logic   rst_agent_n;
  event   agent_sample;
  event   mesh_step_done;
  longint mesh_cycle;
  longint agent_cycle;

  // PORTS
  logic         agt_req_valid;
  logic [127:0] agt_req_flit;
  logic         agt_req_ready;
  logic         msh_out_valid;
  logic [127:0] msh_out_flit;
  logic [7:0]   msh_out_dest;
  logic [7:0]   msh_out_tag;
  logic [1:0]   msh_out_kind;
  logic         msh_crd_valid;
  logic [5:0]   msh_crd_target;
  logic         msh_rsp_valid;
  logic         msh_rsp_retry;
  logic [7:0]   msh_rsp_tag;
  logic         fill_in_valid;
  logic [511:0] fill_in_data;
  logic         fill_out_valid;
  logic [511:0] fill_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  biobio_sam dut (
    .clk_agent      (clk_agent),
    .rst_agent_n    (rst_agent_n),
    .agt_req_valid  (agt_req_valid),
    .agt_req_flit   (agt_req_flit),
    .agt_req_ready  (agt_req_ready),
    .clk_mesh       (clk_mesh),
    .rst_mesh_n     (rst_mesh_n),
    .msh_out_valid  (msh_out_valid),
    .msh_out_flit   (msh_out_flit),
    .msh_out_dest   (msh_out_dest),
    .msh_out_tag    (msh_out_tag),
    .msh_out_kind   (msh_out_kind),
    .msh_crd_valid  (msh_crd_valid),
    .msh_crd_target (msh_crd_target),
    .msh_rsp_valid  (msh_rsp_valid),
    .msh_rsp_retry  (msh_rsp_retry),
    .msh_rsp_tag    (msh_rsp_tag),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SYNCHRONIZER MODEL
  // With +sync_late=N the synchronizer's simulation model resolves about N
  // percent of the pointer changes a cycle late, chosen from the change
  // time. The bench repeats the choice, so it knows each flit's e0.
  int           sync_late_percent;
  bit           sync_model_active;
  bit           pair_pending;        // next two flits must show in one cycle
  bit           late_pending;        // next flit goes at an edge that resolves late
  real          last_agent_edge;

  function automatic bit sync_resolves_late(longint change_ps);
    longint unsigned mixed;
    mixed = longint'(change_ps) * 64'h9E37_79B9_7F4A_7C15 + longint'(seed) * 64'hC2B2_AE3D_27D4_EB4F;
    mixed = mixed ^ (mixed >> 29);
    return int'((mixed >> 40) % 100) < sync_late_percent;
  endfunction

  function automatic longint mesh_cycle_at(real time_ns);
    return longint'($floor((time_ns - 0.5 * mesh_period) / mesh_period)) + 1;
  endfunction

  function automatic longint predicted_e0(real time_ns);
    return mesh_cycle_at(time_ns) + SYNCHRONIZER_EDGES
           + (sync_model_active && sync_resolves_late(longint'(time_ns * 1000.0)));
  endfunction

  // BENCH STATE
  string        test_name;
  int           seed;
  int           errors;
  int           shown_errors;
  sam_reference reference;
  random_source random;
  mesh_model    mesh;
  latency_model timing;

  flit_record   records[$];
  flit_record   by_id[int unsigned];
  flit_record   first_queue[64][$];
  flit_record   retry_queue[64][$];
  flit_record   response_queue[$];
  flit_record   limbo[$];
  bit           limbo_locked;
  flit_record   tag_owner[256];
  bit           probe_ids[int unsigned];
  int           scan_start;
  int unsigned  next_id;
  bit           capture_reads;
  flit_record   captured[$];

  // mesh events placed relative to a flit's e0 when it is accepted
  int unsigned  trigger_id;          // request that places a retry and its grant
  bit           trigger_read;        // next configuration read places a grant
  int unsigned  trigger_credit_id;   // request that places a credit
  flit_record   trigger_record;
  int           trigger_target;
  int           trigger_offset;
  int unsigned  trigger_grants_id;   // request whose e0 places a grant a cycle for each target
  int           trigger_grant_targets[$];
  flit_record   resend_log[$];       // re-sends in the order they showed
  longint       resend_log_cycle[$];

  int           spent[64];
  int           returned[64];
  int           active[64];
  longint       last_activity[64];
  longint       eligible_since[64];
  longint       last_credit_cycle[64];
  longint       last_resend_cycle;

  logic [127:0] agent_queue[$];
  int           agent_gap_percent;
  int           agent_epoch;
  longint       last_config_accept;
  real          agent_reset_fall_time;
  bit           mesh_in_reset;
  longint       mesh_reset_fall_cycle;
  int           mesh_reset_boundary;
  bit           mesh_reset_pending;
  int           accepted_in_mesh_reset;
  int           mesh_reset_edges;
  int           agent_reset_edges;

  bit           fill_queue_valid[$];
  logic [511:0] fill_queue_data[$];
  int           fill_percent;
  bit           fill_history_valid[2];
  logic [511:0] fill_history_data[2];

  // FIGURES
  bit           ingress_measure;
  bit           ingress_started;
  int           ingress_cycles;
  int           ingress_accepted;
  bit           egress_measure;
  int           egress_cycles;
  int           egress_injections;
  int           egress_dry_cycles;
  int           backlog_last;
  longint       injections;
  longint       last_injection_cycle;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= shown_errors)
      $display("BENCH FAIL t=%0.3f ns mesh cycle %0d: %s", $realtime, mesh_cycle, message);
  endfunction

  function automatic string describe(flit_record record);
    return $sformatf("flit %0d (id %0d, class %0d, target %0d, group %0d, state %0d)",
                     record.index, record.id, record.kind, record.target, record.group, record.state);
  endfunction

  // FLIT CONSTRUCTION
  function automatic logic [7:0] node_of(int target);
    return 8'(target * 37 + 11);
  endfunction

  function automatic logic [127:0] request_flit(logic [51:0] address, bit probe);
    logic [127:0] flit;
    flit = {random.word(), random.word()};
    flit[127] = 1'b0;
    flit[107:76] = next_id;
    flit[51:0] = address;
    if (probe)
      probe_ids[next_id] = 1'b1;
    next_id++;
    return flit;
  endfunction

  function automatic logic [127:0] write_flit(logic [11:0] address, logic [63:0] data);
    logic [127:0] flit;
    flit = '0;
    flit[127] = 1'b1;
    flit[126] = 1'b1;
    flit[119:112] = 8'(random.range(0, 255));
    flit[75:64] = address;
    flit[63:0] = data;
    return flit;
  endfunction

  function automatic logic [127:0] read_flit(logic [11:0] address);
    logic [127:0] flit;
    flit = '0;
    flit[127] = 1'b1;
    flit[119:112] = 8'(random.range(0, 255));
    flit[75:64] = address;
    return flit;
  endfunction

  function automatic int unsigned push_request(logic [51:0] address, bit probe = 1'b0);
    logic [127:0] flit;
    flit = request_flit(address, probe);
    agent_queue.push_back(flit);
    return flit[107:76];
  endfunction

  // ahead of the queue, behind the flit already on the port
  function automatic int unsigned push_request_front(logic [51:0] address, bit probe = 1'b0);
    logic [127:0] flit;
    flit = request_flit(address, probe);
    agent_queue.insert(agt_req_valid ? 1 : 0, flit);
    return flit[107:76];
  endfunction

  function automatic void push_read_front(logic [11:0] address);
    agent_queue.insert(agt_req_valid ? 1 : 0, read_flit(address));
  endfunction

  function automatic void push_write(logic [11:0] address, logic [63:0] data);
    agent_queue.push_back(write_flit(address, data));
  endfunction

  function automatic void push_read(logic [11:0] address);
    agent_queue.push_back(read_flit(address));
  endfunction

  // ADDRESSES FOR THE STANDARD MAP
  // region 0 hashed over pages 0 .. 7F_FFFF_FFFF, regions 1 up to 16 direct
  // to targets 48 up to 63, 64K pages each from page 80_0000_0000, nothing
  // above page C0_0000_0000. With 16 regions target 63 has no region.
  localparam logic [39:0] HASHED_LIMIT_PAGE = 40'h7F_FFFF_FFFF;
  localparam logic [39:0] DIRECT_BASE_PAGE = 40'h80_0000_0000;
  localparam logic [39:0] UNMATCHED_PAGE = 40'hC0_0000_0000;

  function automatic logic [51:0] address_in(logic [39:0] base, logic [39:0] limit);
    longint unsigned span;
    logic [39:0] page;
    span = longint'(limit) - longint'(base) + 1;
    page = 40'(longint'(base) + longint'(random.next() % span));
    return {page, 12'(random.range(0, 4095))};
  endfunction

  function automatic logic [51:0] hashed_address();
    return address_in(40'h0, HASHED_LIMIT_PAGE);
  endfunction

  function automatic int direct_regions();
    return reference.regions - 1 < 16 ? reference.regions - 1 : 16;
  endfunction

  function automatic int last_direct_target();
    return 48 + direct_regions() - 1;
  endfunction

  function automatic int random_direct_target();
    return random.range(48, last_direct_target());
  endfunction

  function automatic logic [51:0] direct_address(int target);
    logic [39:0] base;
    if (target > last_direct_target())
      fail($sformatf("bench: target %0d has no direct region with %0d regions", target, reference.regions));
    base = DIRECT_BASE_PAGE + 40'((target - 48) * 32'h1_0000);
    return address_in(base, base + 40'hFFFF);
  endfunction

  function automatic logic [51:0] unmatched_address();
    return address_in(UNMATCHED_PAGE, 40'hFF_FFFF_FFFF);
  endfunction

  // an address that the present map sends to the target
  function automatic logic [51:0] address_for_target(int target);
    logic [51:0] address;
    if (target >= 48) begin
      if (target <= last_direct_target() && reference.target_of(direct_address(target)) == target)
        return direct_address(target);
      for (int t = 48; t <= last_direct_target(); t++)
        if (reference.target_of(direct_address(t)) == target)
          return direct_address(t);
      fail($sformatf("bench: no direct region reaches target %0d", target));
      return address;
    end
    for (int attempt = 0; attempt < 4000; attempt++) begin
      address = hashed_address();
      if (reference.target_of(address) == target)
        return address;
    end
    fail($sformatf("bench: no hashed address found for target %0d", target));
    return address;
  endfunction

  function automatic void push_standard_map(int limit, bit targets = 1'b1);
    push_write(region_base_address(0), 64'h0);
    push_write(region_limit_address(0), 64'(HASHED_LIMIT_PAGE));
    push_write(region_control_address(0), region_control_value(1'b1, 1'b1, 0));
    for (int t = 48; t <= last_direct_target(); t++) begin
      push_write(region_base_address(t - 47), 64'(DIRECT_BASE_PAGE + 40'((t - 48) * 32'h1_0000)));
      push_write(region_limit_address(t - 47), 64'(DIRECT_BASE_PAGE + 40'((t - 48) * 32'h1_0000) + 40'hFFFF));
      push_write(region_control_address(t - 47), region_control_value(1'b1, 1'b0, t));
    end
    if (targets)
      for (int t = 0; t < 64; t++)
        push_write(target_address(t), target_value(node_of(t), limit));
  endfunction

  // Targets past the last direct region are reached by pointing that
  // region at them
  task automatic reach_target(int target);
    if (target <= last_direct_target())
      return;
    push_write(region_control_address(direct_regions()), region_control_value(1'b1, 1'b0, target));
    wait_drain(20);
  endtask

  task automatic restore_last_region();
    if (last_direct_target() < 63) begin
      push_write(region_control_address(direct_regions()), region_control_value(1'b1, 1'b0, last_direct_target()));
      wait_drain(20);
    end
  endtask

  // TARGET STATE SEEN FROM OUTSIDE
  function automatic int in_flight(int target);
    return spent[target] - returned[target];
  endfunction

  function automatic bit target_idle(int target);
    return active[target] == 0 && in_flight(target) == 0 && retry_queue[target].size() == 0
           && !mesh.has_events_for(target) && last_activity[target] <= mesh_cycle - TARGET_SETTLE_CYCLES;
  endfunction

  // credits withheld by the mesh keep C[t] below its limit, so the target is busy
  function automatic bit target_held(int target);
    return mesh.hold_credit[target] && in_flight(target) > 0 && !mesh.backlog_mode;
  endfunction

  function automatic void spend(int target);
    spent[target]++;
    last_activity[target] = mesh_cycle;
    if (!mesh_reset_pending && in_flight(target) > int'(reference.target_limit[target]))
      fail($sformatf("credit overrun: target %0d has %0d sends without credit, limit %0d",
                     target, in_flight(target), reference.target_limit[target]));
  endfunction

  // ACCEPTED FLITS
  function automatic void accept_flit(logic [127:0] flit, longint edge_cycle);
    flit_record record;
    logic [11:0] address;
    longint stream_s1;
    int target;
    record = new();
    record.index = records.size();
    record.flit = flit;
    record.accept_cycle = edge_cycle;
    record.group = GROUP_NORMAL;
    record.source = flit[119:112];
    record.state = STATE_PENDING;
    record.late = sync_model_active && sync_resolves_late(longint'(last_agent_edge * 1000.0));
    record.e0 = edge_cycle + SYNCHRONIZER_EDGES + record.late;
    if (mesh_in_reset)
      accepted_in_mesh_reset++;
    if (flit[127]) begin
      address = flit[75:64];
      last_config_accept = edge_cycle;
      stream_s1 = timing.on_other_flit(record, record.e0, !flit[126]);
      if (flit[126]) begin
        record.kind = FLIT_WRITE;
        record.state = STATE_DONE;
        if (reference.is_target_address(address)) begin
          target = int'(address - ADDRESS_TARGET);
          if (target_idle(target)) begin
            reference.write_register(address, flit[63:0], 1'b0);
            timing.on_pool(target, stream_s1 + 3, int'(flit[19:16]));
          end else if (target_held(target)) begin
            reference.write_register(address, flit[63:0], 1'b1);
          end else begin
            fail($sformatf("bench: TARGET[%0d] write whose outcome the bench cannot know", target));
            reference.write_register(address, flit[63:0], 1'b1);
          end
        end else begin
          reference.write_register(address, flit[63:0], 1'b0);
        end
      end else begin
        record.kind = FLIT_READ;
        record.read_value = reference.read_register(address);
        if (trigger_read) begin
          // grant counted from the read's decision, e0 + 4
          trigger_read = 1'b0;
          mesh.add_credit(trigger_target, record.e0 + 4 + trigger_offset, 1'b1);
        end
        if (capture_reads) begin
          record.capture = 1'b1;
          captured.push_back(record);
        end
        if (reference.is_target_address(address)) begin
          target = int'(address - ADDRESS_TARGET);
          record.target = target;
          if (target_idle(target)) begin
            record.read_value[27:24] = reference.target_limit[target];
          end else if (target_held(target) && first_queue[target].size() == 0 && retry_queue[target].size() == 0
                       && last_activity[target] <= edge_cycle - TARGET_SETTLE_CYCLES) begin
            record.read_value[27:24] = 4'(int'(reference.target_limit[target]) - in_flight(target));
            record.read_value[32] = 1'b1;
          end else begin
            record.read_exact = 1'b0;
            record.read_limit = int'(reference.target_limit[target]);
          end
        end
        response_queue.push_back(record);
      end
    end else begin
      record.id = flit[107:76];
      if (by_id.exists(record.id))
        fail($sformatf("bench: request id %0d used twice", record.id));
      by_id[record.id] = record;
      record.latency_probe = probe_ids.exists(record.id);
      target = reference.target_of(flit[51:0]);
      if (target < 0) begin
        record.kind = FLIT_UNMATCHED;
        record.target = -1;
        response_queue.push_back(record);
        void'(timing.on_other_flit(record, record.e0, 1'b1));
      end else begin
        record.kind = FLIT_MAPPED;
        record.target = target;
        record.node = reference.target_node[target];
        first_queue[target].push_back(record);
        active[target]++;
        timing.on_request(record, record.e0, target, record.latency_probe);
        if (trigger_credit_id != 0 && record.id == trigger_credit_id) begin
          trigger_credit_id = 0;
          mesh.add_credit(trigger_target, record.e0 + trigger_offset);
        end
        if (trigger_grants_id != 0 && record.id == trigger_grants_id) begin
          trigger_grants_id = 0;
          foreach (trigger_grant_targets[i])
            mesh.add_credit(trigger_grant_targets[i], record.e0 + trigger_offset + i, 1'b1);
        end
        if (trigger_id != 0 && record.id == trigger_id) begin
          trigger_id = 0;
          mesh.add_response(trigger_record, 1'b1, record.e0 + trigger_offset);
          mesh.add_credit(trigger_record.target, record.e0 + trigger_offset, 1'b1);
        end
      end
    end
    records.push_back(record);
  endfunction

  // EGRESS CHECKS
  function automatic void remove_first(int target, flit_record record);
    for (int i = 0; i < first_queue[target].size(); i++) begin
      if (first_queue[target][i] == record) begin
        first_queue[target].delete(i);
        return;
      end
    end
  endfunction

  function automatic void remove_retry(int target, flit_record record);
    for (int i = 0; i < retry_queue[target].size(); i++) begin
      if (retry_queue[target][i] == record) begin
        retry_queue[target].delete(i);
        return;
      end
    end
  endfunction

  function automatic void observe_first_send();
    flit_record record;
    flit_record head;
    longint decision;
    int unsigned id;
    int target;
    int tag;
    id = msh_out_flit[107:76];
    tag = int'(msh_out_tag);
    if (msh_out_flit[127]) begin
      fail($sformatf("first send (kind 0) carries a configuration packet %h", msh_out_flit));
      return;
    end
    if (!by_id.exists(id)) begin
      fail($sformatf("first send of a flit never accepted: %h dest %0d tag %0d", msh_out_flit, msh_out_dest, msh_out_tag));
      return;
    end
    record = by_id[id];
    if (record.kind != FLIT_MAPPED) begin
      fail($sformatf("first send of a flit that maps to no target: %s", describe(record)));
      return;
    end
    if (record.state != STATE_PENDING) begin
      fail($sformatf("first send duplicated or after a reset discarded it: %s", describe(record)));
      return;
    end
    target = record.target;
    if (msh_out_flit !== record.flit)
      fail($sformatf("first send of id %0d changed the flit: %h, expected %h", id, msh_out_flit, record.flit));
    if (msh_out_dest !== record.node)
      fail($sformatf("first send of id %0d to node %0d, expected node %0d of target %0d",
                     id, msh_out_dest, record.node, target));

    // arrival order per target
    while (first_queue[target].size() > 0 && first_queue[target][0] != record) begin
      head = first_queue[target][0];
      if (head.group == GROUP_AGENT_RESET && head.state == STATE_PENDING
          && !(record.group == GROUP_AGENT_RESET && record.epoch == head.epoch)) begin
        head.state = STATE_DROPPED;
        active[target]--;
        void'(first_queue[target].pop_front());
      end else begin
        fail($sformatf("target %0d first sends out of arrival order: id %0d went ahead of id %0d",
                       target, id, head.id));
        break;
      end
    end
    remove_first(target, record);

    // A credit serves the oldest retried request first. A first send can
    // be committed no earlier than its decision, so one decided after a
    // retry reached R[t] must not leave ahead of that re-send. One committed
    // earlier may leave late when the egress is busy.
    decision = timing.lookup(record) != null ? timing.lookup(record).decision : record.e0 + 4;
    if (retry_queue[target].size() > 0 && decision >= retry_queue[target][0].retry_cycle + RETRY_ENTRY_EDGES)
      fail($sformatf("target %0d first send id %0d, decided in cycle %0d, ahead of the re-send of id %0d, whose retry reached R[t] in cycle %0d",
                     target, id, decision, retry_queue[target][0].id,
                     retry_queue[target][0].retry_cycle + RETRY_ENTRY_EDGES));

    if (tag_owner[tag] != null)
      fail($sformatf("first send id %0d on retry slot %0d that still holds id %0d", id, tag, tag_owner[tag].id));
    tag_owner[tag] = record;
    record.tag = tag;
    record.state = STATE_SENT;
    record.appeared = 1'b1;
    record.output_cycle = mesh_cycle;
    record.sends++;
    spend(target);
    timing.on_first_send(record, mesh_cycle);
    mesh.on_send(record, mesh_cycle);
  endfunction

  function automatic void observe_resend();
    flit_record record;
    int tag;
    int target;
    tag = int'(msh_out_tag);
    record = tag_owner[tag];
    if (record == null || record.state != STATE_RETRIED) begin
      fail($sformatf("re-send (kind 1) on retry slot %0d that holds no retried request, flit %h", tag, msh_out_flit));
      return;
    end
    target = record.target;
    if (msh_out_flit !== record.flit)
      fail($sformatf("re-send on slot %0d carries %h, expected id %0d %h", tag, msh_out_flit, record.id, record.flit));
    if (msh_out_dest !== record.node)
      fail($sformatf("re-send of id %0d to node %0d, expected %0d", record.id, msh_out_dest, record.node));
    if (retry_queue[target].size() == 0 || retry_queue[target][0] != record)
      fail($sformatf("target %0d re-sends out of retry order: id %0d went ahead of id %0d",
                     target, record.id, retry_queue[target].size() > 0 ? retry_queue[target][0].id : 0));
    remove_retry(target, record);
    last_resend_cycle = mesh_cycle;
    resend_log.push_back(record);
    resend_log_cycle.push_back(mesh_cycle);
    record.state = STATE_SENT;
    record.sends++;
    eligible_since[target] = -1;
    spend(target);
    timing.on_resend(record, mesh_cycle);
    mesh.on_send(record, mesh_cycle);
  endfunction

  function automatic bit response_matches(flit_record record, output string why);
    logic [63:0] value;
    int credits;
    why = "";
    if (msh_out_dest !== record.source)
      why = $sformatf("dest %0d, expected source node %0d", msh_out_dest, record.source);
    if (record.kind == FLIT_UNMATCHED) begin
      if (msh_out_kind !== 2'd3)
        why = $sformatf("kind %0d, expected an error response (3)", msh_out_kind);
      else if (msh_out_flit !== record.flit)
        why = $sformatf("error response flit %h, expected %h", msh_out_flit, record.flit);
    end else if (record.kind == FLIT_READ) begin
      value = msh_out_flit[63:0];
      if (msh_out_kind !== 2'd2) begin
        why = $sformatf("kind %0d, expected a read response (2)", msh_out_kind);
      end else if (msh_out_flit[127:64] !== record.flit[127:64]) begin
        why = $sformatf("read response header %h, expected %h", msh_out_flit[127:64], record.flit[127:64]);
      end else if (record.capture) begin
        record.read_value = value;
      end else if (record.read_exact) begin
        if (value !== record.read_value)
          why = $sformatf("register %h reads %h, expected %h", record.flit[75:64], value, record.read_value);
      end else begin
        credits = int'(value[27:24]);
        if (value[19:0] !== record.read_value[19:0] || value[63:33] !== '0 || value[31:28] !== '0
            || value[23:20] !== '0)
          why = $sformatf("TARGET[%0d] reads %h, expected node and limit %h", record.target, value,
                          record.read_value);
        else if (credits > record.read_limit)
          why = $sformatf("TARGET[%0d] credit count %0d above its limit %0d", record.target, credits,
                          record.read_limit);
        else if (credits != record.read_limit && !value[32])
          why = $sformatf("TARGET[%0d] credit count %0d of %0d but not busy", record.target, credits,
                          record.read_limit);
      end
    end else begin
      why = "a response for a flit that expects none";
    end
    return why == "";
  endfunction

  function automatic void observe_response();
    flit_record record;
    string why;
    int found;
    if (msh_out_tag !== 8'd0)
      fail($sformatf("response kind %0d with tag %0d, expected 0", msh_out_kind, msh_out_tag));

    // flits not yet out when the mesh reset fell: a discarded prefix, then the
    // rest answered under the reset configuration
    if (limbo.size() > 0) begin
      found = -1;
      for (int i = 0; i < limbo.size(); i++) begin
        if (msh_out_kind === 2'd3 && msh_out_flit === limbo[i].flit) begin
          found = i;
          break;
        end
      end
      if (found >= 0) begin
        if (limbo_locked && found != 0)
          fail($sformatf("after the mesh reset, id %0d answered ahead of id %0d", limbo[found].id, limbo[0].id));
        for (int i = 0; i < found; i++)
          limbo[i].state = STATE_DROPPED;
        record = limbo[found];
        if (msh_out_dest !== record.source)
          fail($sformatf("error response of id %0d to %0d, expected %0d", record.id, msh_out_dest, record.source));
        record.state = STATE_DONE;
        record.appeared = 1'b1;
        for (int i = 0; i <= found; i++)
          void'(limbo.pop_front());
        limbo_locked = 1'b1;
        return;
      end
      if (limbo_locked)
        fail($sformatf("response %h ahead of id %0d, which the mesh reset left in the FIFO", msh_out_flit, limbo[0].id));
      foreach (limbo[i])
        limbo[i].state = STATE_DROPPED;
      limbo.delete();
    end

    while (response_queue.size() > 0 && response_queue[0].group == GROUP_AGENT_RESET
           && !response_matches(response_queue[0], why)) begin
      response_queue[0].state = STATE_DROPPED;
      void'(response_queue.pop_front());
    end
    if (response_queue.size() == 0) begin
      fail($sformatf("response kind %0d that no flit asked for: dest %0d flit %h", msh_out_kind, msh_out_dest, msh_out_flit));
      return;
    end
    record = response_queue.pop_front();
    if (!response_matches(record, why))
      fail($sformatf("response for %s: %s", describe(record), why));
    timing.on_response_out(record, mesh_cycle);
    record.state = STATE_DONE;
    record.appeared = 1'b1;
    record.output_cycle = mesh_cycle;
  endfunction

  // MESH RETURNS
  function automatic void deliver_response(mesh_event item);
    flit_record record;
    int target;
    record = item.record;
    if (record.state != STATE_SENT) begin
      fail($sformatf("bench: response for %s, which is not on the mesh", describe(record)));
      return;
    end
    target = record.target;
    msh_rsp_valid = 1'b1;
    msh_rsp_retry = item.retry;
    msh_rsp_tag = 8'(record.tag);
    last_activity[target] = mesh_cycle;
    if (item.retry) begin
      record.state = STATE_RETRIED;
      record.retry_cycle = mesh_cycle;
      record.grant_cycle = -1;
      retry_queue[target].push_back(record);
      timing.on_retry(record, mesh_cycle, 1'b0);
    end else begin
      record.state = STATE_DONE;
      tag_owner[record.tag] = null;
      active[target]--;
    end
  endfunction

  function automatic void deliver_credit(int target, bit grant);
    msh_crd_valid = 1'b1;
    msh_crd_target = 6'(target);
    returned[target]++;
    last_activity[target] = mesh_cycle;
    last_credit_cycle[target] = mesh_cycle;
    timing.on_credit(target, mesh_cycle, grant);
    if (returned[target] > spent[target])
      fail($sformatf("bench: more credits than sends for target %0d", target));
    if (retry_queue[target].size() > 0 && retry_queue[target][0].grant_cycle < 0)
      retry_queue[target][0].grant_cycle = mesh_cycle;
  endfunction

  // requests accepted long enough ago to be past the front end, up to a bound
  function automatic int waiting_requests(int target, int bound);
    int count;
    count = 0;
    for (int i = 0; i < first_queue[target].size(); i++) begin
      if (count > bound || first_queue[target][i].accept_cycle > mesh_cycle - BACKLOG_AGE_CYCLES)
        break;
      if (first_queue[target][i].state == STATE_PENDING)
        count++;
    end
    return count;
  endfunction

  // a held credit for a target with more waiting work than usable credits
  function automatic int pick_backlog_credit();
    int target;
    int credits;
    for (int k = 1; k <= 64; k++) begin
      target = (backlog_last + k) % 64;
      if (mesh.held[target] > 0) begin
        credits = int'(reference.target_limit[target]) - in_flight(target);
        if (waiting_requests(target, credits) > credits) begin
          mesh.held[target]--;
          backlog_last = target;
          return target;
        end
      end
    end
    return -1;
  endfunction

  // retry slots held by sends on the mesh
  function automatic void count_slots(output int total, output int bank_zero);
    total = 0;
    bank_zero = 0;
    for (int g = 0; g < 256; g++) begin
      if (tag_owner[g] != null) begin
        total++;
        if (g < 128)
          bank_zero++;
      end
    end
  endfunction

  // FILL PASS-THROUGH
  // fill_in is known from time 0, so fill_out is judged from the third
  // edge on, two edges after the first known fill_in
  function automatic void fill_step();
    if (mesh_cycle >= 3) begin
      if (fill_out_valid !== fill_history_valid[1])
        fail($sformatf("fill_out_valid %b, expected %b from two edges before", fill_out_valid, fill_history_valid[1]));
      else if (fill_out_data !== fill_history_data[1])
        fail($sformatf("fill_out_data differs in bits %h", fill_out_data ^ fill_history_data[1]));
    end
    if (fill_queue_valid.size() > 0) begin
      fill_in_valid = fill_queue_valid.pop_front();
      fill_in_data = fill_queue_data.pop_front();
    end else begin
      fill_in_valid = random.chance(fill_percent);
      for (int w = 0; w < 8; w++)
        fill_in_data[w * 64 +: 64] = random.word();
    end
    fill_history_valid[1] = fill_history_valid[0];
    fill_history_data[1] = fill_history_data[0];
    fill_history_valid[0] = fill_in_valid;
    fill_history_data[0] = fill_in_data;
  endfunction

  // ONE MESH CYCLE
  function automatic void mesh_step();
    mesh_event item;
    int target;
    int credits;
    int backlog;
    int total;
    int bank_zero;
    bit grant;
    bit judged;

    // egress registered at this edge; the clk_mesh registers take a
    // registered copy of the synchronized reset, so the first edge after
    // the pin falls may still inject.
    // Power-up state is unknown, so egress is judged only once
    // MESH_RESET_ACTED_EDGES edges have seen rst_mesh_n low (two
    // synchronizer flops, the registered copy, then the registers)
    judged = mesh_reset_edges >= MESH_RESET_ACTED_EDGES;
    if (judged && mesh_in_reset && mesh_cycle > mesh_reset_fall_cycle + 1 && msh_out_valid === 1'b1)
      fail($sformatf("msh_out_valid while rst_mesh_n is low, kind %0d flit %h", msh_out_kind, msh_out_flit));
    else if (judged && msh_out_valid === 1'b1) begin
      injections++;
      last_injection_cycle = mesh_cycle;
      case (msh_out_kind)
        2'd0: observe_first_send();
        2'd1: observe_resend();
        default: observe_response();
      endcase
    end
    if (egress_measure) begin
      egress_cycles++;
      if (msh_out_valid === 1'b1)
        egress_injections++;
      else if (egress_cycles - egress_injections <= 8)
        $display("bench: no injection in egress window cycle %0d (mesh cycle %0d)", egress_cycles, mesh_cycle);
      backlog = 0;
      for (int t = 0; t < 64; t++)
        backlog += waiting_requests(t, 64);
      if (backlog < 64)
        fail($sformatf("bench: egress window backlog fell to %0d", backlog));
    end

    if (mesh_reset_pending && mesh_cycle > mesh_reset_fall_cycle)
      apply_mesh_reset();

    fill_step();

    // re-sends that hold a credit must not wait forever
    for (int t = 0; t < 64; t++) begin
      credits = int'(reference.target_limit[t]) - in_flight(t);
      if (retry_queue[t].size() > 0 && credits > 0) begin
        if (eligible_since[t] < 0)
          eligible_since[t] = mesh_cycle;
        else if (mesh_cycle - eligible_since[t] == STARVATION_CYCLES)
          fail($sformatf("target %0d: id %0d has waited %0d cycles for its re-send with %0d credits",
                         t, retry_queue[t][0].id, STARVATION_CYCLES, credits));
      end else begin
        eligible_since[t] = -1;
      end
    end

    // mesh returns for the next edge
    msh_rsp_valid = 1'b0;
    msh_rsp_retry = 1'b0;
    msh_rsp_tag = 8'(random.range(0, 255));
    msh_crd_valid = 1'b0;
    msh_crd_target = 6'(random.range(0, 63));
    if (!mesh_in_reset) begin
      mesh.pace_step(mesh_cycle);
      item = mesh.take_response(mesh_cycle);
      if (item != null)
        deliver_response(item);
      target = mesh.take_credit(mesh_cycle);
      grant = target >= 0 && mesh.taken_grant;
      if (mesh.backlog_mode) begin
        target = pick_backlog_credit();
        grant = 1'b0;
        if (egress_measure && target < 0)
          egress_dry_cycles++;
      end
      if (target >= 0)
        deliver_credit(target, grant);
    end
    count_slots(total, bank_zero);
    timing.step(mesh_cycle, bank_zero, total - bank_zero);
  endfunction

  // AGENT SIDE
  task automatic agent_process();
    bit take;
    forever begin
      @(agent_sample);
      take = agt_req_valid && agt_req_ready;
      // agt_req_ready judged once AGENT_RESET_ACTED_EDGES clk_agent edges
      // have seen rst_agent_n low, as power-up state is unknown
      if (agent_reset_edges >= AGENT_RESET_ACTED_EDGES && !rst_agent_n && agt_req_ready === 1'b1
          && $realtime > agent_reset_fall_time + 0.01)
        fail("agt_req_ready high while rst_agent_n is low");
      @(posedge clk_agent);
      last_agent_edge = $realtime;
      agent_cycle++;
      if (rst_agent_n === 1'b0 && agent_reset_edges < AGENT_RESET_ACTED_EDGES)
        agent_reset_edges++;
      if (take) begin
        accept_flit(agt_req_flit, mesh_cycle);
        void'(agent_queue.pop_front());
      end
      if (ingress_measure && agt_req_valid) begin
        ingress_started = 1'b1;
      end
      if (ingress_started && ingress_cycles < WINDOW_CYCLES) begin
        ingress_cycles++;
        if (take)
          ingress_accepted++;
        if (!agt_req_valid)
          fail("bench: the source paused inside the ingress window");
      end
      #(0.1 * mesh_period);
      if (!(agt_req_valid && !take)) begin
        if (pair_pending && agent_queue.size() >= 2
            && predicted_e0(last_agent_edge + agent_period) != predicted_e0(last_agent_edge + 2.0 * agent_period)) begin
          agt_req_valid = 1'b0;
        end else if (late_pending && agent_queue.size() > 0
                     && !sync_resolves_late(longint'((last_agent_edge + agent_period) * 1000.0))) begin
          agt_req_valid = 1'b0;
        end else if (agent_queue.size() > 0 && !random.chance(agent_gap_percent)) begin
          pair_pending = 1'b0;
          late_pending = 1'b0;
          agt_req_valid = 1'b1;
          agt_req_flit = agent_queue[0];
        end else begin
          agt_req_valid = 1'b0;
          agt_req_flit = {random.word(), random.word()};
        end
      end
    end
  endtask

  task automatic mesh_process();
    forever begin
      @(posedge clk_mesh);
      mesh_cycle++;
      if (rst_mesh_n === 1'b0 && mesh_reset_edges < MESH_RESET_ACTED_EDGES)
        mesh_reset_edges++;
      #(0.1 * mesh_period);
      mesh_step();
      -> mesh_step_done;
    end
  endtask

  // RESETS
  // Flits accepted from the fall on meet the reset configuration. Those
  // accepted before and not yet out become a discarded prefix and an
  // answered suffix, settled once the first edge after the fall has shown
  // its egress.
  task automatic mesh_reset_pulse(int cycles);
    @(posedge clk_mesh);
    #(0.35 * mesh_period);
    if (mesh_cycle - last_config_accept < 40)
      fail("bench: configuration packet in flight at a mesh reset");
    rst_mesh_n = 1'b0;
    $display("bench: rst_mesh_n falls at %0.3f ns, mesh cycle %0d, %0d flits accepted", $realtime, mesh_cycle, records.size());
    mesh_in_reset = 1'b1;
    mesh_reset_fall_cycle = mesh_cycle;
    timing.on_mesh_reset(mesh_cycle);
    mesh_reset_boundary = records.size();
    mesh_reset_pending = 1'b1;
    accepted_in_mesh_reset = 0;
    reference.reset();
    mesh.clear();
    repeat (cycles) @(posedge clk_mesh);
    #(0.6 * mesh_period);
    rst_mesh_n = 1'b1;
    timing.on_reset_release(mesh_cycle);
    $display("bench: rst_mesh_n rises at %0.3f ns, %0d flits accepted in reset", $realtime, accepted_in_mesh_reset);
    mesh_in_reset = 1'b0;
    if (accepted_in_mesh_reset > INGRESS_FIFO_ENTRIES)
      fail($sformatf("%0d flits accepted while the mesh was in reset, the FIFO holds %0d",
                     accepted_in_mesh_reset, INGRESS_FIFO_ENTRIES));
  endtask

  function automatic void apply_mesh_reset();
    flit_record kept[$];
    mesh_reset_pending = 1'b0;
    for (int i = scan_start; i < mesh_reset_boundary; i++) begin
      if (records[i].state == STATE_PENDING) begin
        if (records[i].kind == FLIT_READ) begin
          fail("bench: configuration read in flight at a mesh reset");
        end else begin
          records[i].group = GROUP_MESH_RESET;
          limbo.push_back(records[i]);
        end
      end else if (records[i].state == STATE_SENT || records[i].state == STATE_RETRIED) begin
        records[i].state = STATE_DISCARDED;
      end
    end
    limbo_locked = 1'b0;
    kept.delete();
    foreach (response_queue[i])
      if (response_queue[i].index >= mesh_reset_boundary)
        kept.push_back(response_queue[i]);
    response_queue = kept;
    for (int t = 0; t < 64; t++) begin
      kept.delete();
      for (int i = 0; i < first_queue[t].size(); i++)
        if (first_queue[t][i].index >= mesh_reset_boundary)
          kept.push_back(first_queue[t][i]);
      first_queue[t] = kept;
      retry_queue[t].delete();
      spent[t] = 0;
      returned[t] = 0;
      active[t] = first_queue[t].size();
      eligible_since[t] = -1;
      last_activity[t] = -1000;
    end
    for (int g = 0; g < 256; g++)
      tag_owner[g] = null;
    mesh.clear();
  endfunction

  task automatic agent_reset_pulse(int cycles);
    @(posedge clk_agent);
    #(0.5 * agent_period);
    if (mesh_cycle - last_config_accept < 40)
      fail("bench: configuration packet in flight at an agent reset");
    rst_agent_n = 1'b0;
    agent_reset_fall_time = $realtime;
    timing.on_agent_reset(mesh_cycle);
    $display("bench: rst_agent_n falls at %0.3f ns, %0d flits accepted", $realtime, records.size());
    agent_epoch++;
    for (int i = scan_start; i < records.size(); i++) begin
      if (records[i].state == STATE_PENDING && records[i].group == GROUP_NORMAL) begin
        records[i].group = GROUP_AGENT_RESET;
        records[i].epoch = agent_epoch;
      end
    end
    repeat (cycles) @(posedge clk_agent);
    #(0.5 * agent_period);
    rst_agent_n = 1'b1;
    timing.on_reset_release(mesh_cycle);
    $display("bench: rst_agent_n rises at %0.3f ns", $realtime);
  endtask

  // WAITING
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(mesh_step_done);
  endtask

  function automatic bit work_outstanding();
    while (scan_start < records.size() && records[scan_start].state != STATE_PENDING
           && records[scan_start].state != STATE_SENT && records[scan_start].state != STATE_RETRIED)
      scan_start++;
    if (agent_queue.size() > 0 || agt_req_valid || !mesh.idle())
      return 1'b1;
    for (int i = scan_start; i < records.size(); i++) begin
      if (records[i].state == STATE_SENT || records[i].state == STATE_RETRIED)
        return 1'b1;
      if (records[i].state == STATE_PENDING && records[i].group == GROUP_NORMAL)
        return 1'b1;
    end
    for (int t = 0; t < 64; t++)
      if (in_flight(t) != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_drain(int quiet_cycles = 40, int timeout = 20000);
    int quiet;
    longint start;
    quiet = 0;
    start = mesh_cycle;
    while (quiet < quiet_cycles) begin
      @(mesh_step_done);
      if (work_outstanding() || mesh_cycle - last_injection_cycle < 2)
        quiet = 0;
      else
        quiet++;
      if (mesh_cycle - start > timeout) begin
        fail($sformatf("drain timeout after %0d cycles: %0d flits queued at the agent", timeout, agent_queue.size()));
        for (int i = scan_start, n = 0; i < records.size() && n < 6; i++) begin
          if (records[i].state == STATE_PENDING || records[i].state == STATE_SENT || records[i].state == STATE_RETRIED) begin
            fail($sformatf("still outstanding: %s", describe(records[i])));
            n++;
          end
        end
        return;
      end
    end
  endtask

  task automatic wait_accepted(int unsigned id, output flit_record record);
    longint start;
    start = mesh_cycle;
    while (!by_id.exists(id)) begin
      @(mesh_step_done);
      if (mesh_cycle - start > 2000) begin
        fail($sformatf("id %0d never accepted", id));
        record = null;
        return;
      end
    end
    record = by_id[id];
  endtask

  task automatic wait_state(flit_record record, int state, int timeout, string what);
    longint start;
    start = mesh_cycle;
    if (record == null)
      return;
    while (record.state != state) begin
      @(mesh_step_done);
      if (mesh_cycle - start > timeout) begin
        fail($sformatf("%s: %s did not reach state %0d within %0d cycles", what, describe(record), state, timeout));
        return;
      end
    end
  endtask

  task automatic wait_agent_empty();
    while (agent_queue.size() > 0)
      @(mesh_step_done);
  endtask

  // END OF A RUN
  task automatic final_checks();
    int newest;
    for (int t = 0; t < 64; t++)
      mesh.hold_credit[t] = 1'b0;
    mesh.hold_response_bank[0] = 1'b0;
    mesh.hold_response_bank[1] = 1'b0;
    mesh.backlog_mode = 1'b0;
    mesh.release_held();
    wait_drain();

    // every TARGET back at its limit and not busy: no credit lost
    for (int t = 0; t < 64; t++)
      push_read(target_address(t));
    push_read(ADDRESS_STATUS);
    wait_drain();

    for (int i = 0; i < records.size(); i++) begin
      if (records[i].state == STATE_PENDING && records[i].group == GROUP_NORMAL)
        fail($sformatf("lost: %s", describe(records[i])));
      else if (records[i].state == STATE_SENT || records[i].state == STATE_RETRIED)
        fail($sformatf("never completed: %s", describe(records[i])));
      else if (records[i].state == STATE_PENDING)
        records[i].state = STATE_DROPPED;
    end
    if (limbo_locked && limbo.size() > 0)
      fail($sformatf("id %0d was in the FIFO at the mesh reset and never answered", limbo[0].id));
    foreach (limbo[i])
      limbo[i].state = STATE_DROPPED;

    // an agent reset drops what is still in the FIFO, a suffix of the stream
    for (int e = 1; e <= agent_epoch; e++) begin
      newest = -1;
      foreach (records[i])
        if (records[i].group == GROUP_AGENT_RESET && records[i].epoch == e && records[i].appeared)
          newest = i;
      foreach (records[i])
        if (records[i].group == GROUP_AGENT_RESET && records[i].epoch == e && records[i].state == STATE_DROPPED
            && i < newest)
          fail($sformatf("agent reset %0d dropped %s although a later flit came through", e, describe(records[i])));
    end
  endtask

  // Every request that found a credit and every re-send, each held to its
  // bound when the traffic condition held over its lifetime
  task automatic latency_checks();
    timing.finish();
    foreach (timing.failures[i])
      fail(timing.failures[i]);
    $display("bench: latency model: %0d requests found a credit, %0d timed, %0d outside the traffic condition",
             timing.requests_found, timing.requests_timed, timing.requests_broken);
    $display("bench: latency model: %0d re-sends timed (%0d from both ends of a due range), %0d outside the traffic condition",
             timing.resends_timed, timing.resends_ranged, timing.resends_broken);
    $display("bench: latency model: %0d requests joined W, credited queue held at most %0d inside the condition, %0d re-send pairs held to the due order, %0d responses passed an older credited request",
             timing.requests_waiting, timing.queue_most, timing.order_checked, timing.responses_passing);
    $display("bench: latency model undecided: %0d requests, %0d re-sends, %0d left out at a reset",
             timing.requests_undecided, timing.resends_undecided, timing.excluded_count);
    foreach (timing.undecided_reasons[reason])
      $display("bench: latency model undecided, %s: %0d", reason, timing.undecided_reasons[reason]);
    if (timing.requests_timed > 0)
      $display("FIGURE request_latency_cycles %0d", timing.request_max);
    if (timing.resends_timed > 0)
      $display("FIGURE resend_latency_cycles %0d", timing.resend_max);
  endtask

  task automatic finish_run();
    if (mesh_reset_edges < MESH_RESET_ACTED_EDGES || agent_reset_edges < AGENT_RESET_ACTED_EDGES)
      fail("bench: a reset never acted, so its outputs were never judged");
    final_checks();
    latency_checks();
    $display("FIGURE cycles %0d", mesh_cycle);
    $display("bench: %0d flits accepted, %0d injected, %0d mesh cycles", records.size(), injections, mesh_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // SYNCHRONIZER MODEL CHECK
  // An error response with nothing ahead shows six cycles after e0. One
  // sent at an edge that resolves late shows nine cycles after its accept
  // edge with the model in the build and eight without it, as in a run on
  // a netlist. The bench then takes every flit as on time.
  task automatic check_sync_model();
    flit_record record;
    int unsigned id;
    int shown;
    if (sync_late_percent == 0)
      return;
    late_pending = 1'b1;
    id = push_request(52'(random.word()));
    wait_accepted(id, record);
    wait_state(record, STATE_DONE, 60, "synchronizer model check");
    if (record == null || record.state != STATE_DONE)
      return;
    shown = int'(record.output_cycle - record.accept_cycle);
    if (shown == SYNCHRONIZER_EDGES + 1 + 6) begin
      sync_model_active = 1'b1;
      $display("bench: synchronizer model resolves %0d%% of the pointer changes a cycle late", sync_late_percent);
    end else if (shown == SYNCHRONIZER_EDGES + 6) begin
      $display("bench: the synchronizer's simulation model is not in this build, every flit resolves on time");
    end else begin
      fail($sformatf("synchronizer model check: error response shown %0d cycles after its accept edge, expected %0d or %0d",
                     shown, SYNCHRONIZER_EDGES + 6, SYNCHRONIZER_EDGES + 7));
    end
    wait_drain(20);
  endtask

  // REGION COUNT
  // The number of implemented regions is taken from the port. After the
  // reset values are read, a nonzero BASE is written at every index 0 to 31
  // and read back. The first index that reads 0 is the count, which must be
  // 16 to 32, and every index from there on must read 0.
  function automatic logic [63:0] discovery_base(int r);
    return 64'(40'h5A_C300_0001 + 40'(r) * 40'h1_0203_0405);
  endfunction

  task automatic discover_regions();
    int count;
    logic [63:0] value;

    // reset values, and no region enabled
    read_all_registers();
    push_read(target_address(0));
    push_read(target_address(63));
    for (int i = 0; i < 6; i++)
      void'(push_request(52'(random.word())));
    wait_drain();

    for (int r = 0; r < MAX_REGIONS; r++)
      push_write(region_base_address(r), discovery_base(r));
    wait_agent_empty();
    capture_reads = 1'b1;
    for (int r = 0; r < MAX_REGIONS; r++)
      push_read(region_base_address(r));
    wait_agent_empty();
    capture_reads = 1'b0;
    wait_drain();
    if (captured.size() != MAX_REGIONS) begin
      fail($sformatf("bench: %0d region reads captured, expected %0d", captured.size(), MAX_REGIONS));
      return;
    end
    count = MAX_REGIONS;
    for (int r = MAX_REGIONS - 1; r >= 0; r--)
      if (captured[r].read_value == '0)
        count = r;
    for (int r = 0; r < MAX_REGIONS; r++) begin
      value = captured[r].state == STATE_DONE ? captured[r].read_value : 64'hX;
      if (r < count && value !== discovery_base(r))
        fail($sformatf("REGION_BASE[%0d] reads %h after a write of %h", r, value, discovery_base(r)));
      else if (r >= count && value !== '0)
        fail($sformatf("REGION_BASE[%0d] reads %h past the first unimplemented region %0d", r, value, count));
    end
    if (count < 16 || count > MAX_REGIONS)
      fail($sformatf("%0d regions implemented, the specification allows 16 to 32", count));
    $display("bench: %0d regions implemented", count);
    reference.set_regions(count);
    captured.delete();

    for (int r = 0; r < MAX_REGIONS; r++)
      push_write(region_base_address(r), 64'h0);
    read_all_registers();
    wait_drain();
  endtask

  // TESTS
  // WORKLOAD
  // A source that never pauses, then a backlog on four direct targets whose
  // credits the mesh hands back one per cycle, each to a target with waiting
  // work, so that the port has something to send in every cycle.
  task automatic test_workload();
    int backlog;
    mesh.response_delay_min = 1;
    mesh.response_delay_max = 4;
    mesh.credit_delay_min = 1;
    mesh.credit_delay_max = 6;
    fill_percent = 50;
    push_standard_map(15);
    wait_drain();

    // sustained ingress
    for (int i = 0; i < WINDOW_CYCLES + 300; i++)
      void'(push_request(hashed_address()));
    ingress_measure = 1'b1;
    wait_agent_empty();
    ingress_measure = 1'b0;
    if (ingress_cycles < WINDOW_CYCLES)
      fail($sformatf("bench: ingress window of %0d cycles only", ingress_cycles));

    // backlog on targets 48 to 51
    for (int t = 48; t < 52; t++)
      mesh.hold_credit[t] = 1'b1;
    for (int i = 0; i < 1700; i++)
      void'(push_request(direct_address(48 + random.range(0, 3))));
    do begin
      wait_cycles(1);
      backlog = 0;
      for (int t = 48; t < 52; t++)
        backlog += first_queue[t].size();
    end while (backlog < 420);
    for (int t = 48; t < 52; t++)
      mesh.hold_credit[t] = 1'b0;
    mesh.backlog_mode = 1'b1;
    wait_cycles(30);
    egress_measure = 1'b1;
    wait_cycles(WINDOW_CYCLES);
    egress_measure = 1'b0;
    mesh.backlog_mode = 1'b0;
    mesh.release_held();
    $display("FIGURE ingress_pct %0.1f", 100.0 * real'(ingress_accepted) / real'(ingress_cycles));
    $display("FIGURE egress_pct %0.1f", 100.0 * real'(egress_injections) / real'(egress_cycles));
    if (ingress_accepted != ingress_cycles)
      fail($sformatf("%0d flits accepted in %0d agent cycles from a source that never paused",
                     ingress_accepted, ingress_cycles));
    check_egress("four targets");
  endtask

  // One flit per mesh cycle while work is waiting; a cycle in which the
  // mesh had no credit to hand out, or the port held none, excuses one
  // missing injection.
  function automatic void check_egress(string what);
    $display("bench: egress window with %s, %0d cycles, %0d injections, %0d cycles without a credit to hand out",
             what, egress_cycles, egress_injections, egress_dry_cycles);
    if (egress_injections + egress_dry_cycles < egress_cycles)
      fail($sformatf("egress with %s: %0d injections in %0d cycles while work waited, %0d without a credit",
                     what, egress_injections, egress_cycles, egress_dry_cycles));
  endfunction

  // ONE TARGET
  // Target 4 alone, hashed, sends from its waiting list in every cycle while
  // its own requests keep arriving. The mesh answers within two cycles and
  // returns each credit within two more, so the port holds credits all the
  // time; a cycle in which it holds none is excused.
  task automatic test_one_target();
    push_standard_map(15);
    wait_drain();
    mesh.response_delay_min = 1;
    mesh.response_delay_max = 2;
    mesh.credit_delay_min = 1;
    mesh.credit_delay_max = 2;
    mesh.hold_credit[4] = 1'b1;
    for (int i = 0; i < 900; i++)
      void'(push_request(address_for_target(4)));
    while (first_queue[4].size() < 360)
      wait_cycles(1);
    mesh.hold_credit[4] = 1'b0;
    wait_cycles(30);
    egress_cycles = 0;
    egress_injections = 0;
    egress_dry_cycles = 0;
    egress_measure = 1'b1;
    for (int i = 0; i < WINDOW_CYCLES / 2; i++) begin
      wait_cycles(1);
      if (in_flight(4) >= int'(reference.target_limit[4]))
        egress_dry_cycles++;
    end
    egress_measure = 1'b0;
    if (agent_queue.size() == 0)
      fail("bench: the agent stopped sending inside the one-target window");
    check_egress("target 4 alone");
    mesh.hold_credit[4] = 1'b1;
    replace_agent_queue();
    mesh.hold_credit[4] = 1'b0;
    wait_drain(40, 30000);

    // Every other target drains its list alone the same way, for a short
    // window, while its own requests keep arriving
    for (int t = 0; t < 64; t++) begin
      int window;
      int sent;
      int dry;
      longint last;
      if (t == 4)
        continue;
      reach_target(t);
      mesh.hold_credit[t] = 1'b1;
      for (int n = 0; n < 90; n++)
        void'(push_request(address_for_target(t)));
      while (first_queue[t].size() < 30)
        wait_cycles(1);
      mesh.hold_credit[t] = 1'b0;
      wait_cycles(10);
      sent = 0;
      dry = 0;
      last = last_injection_cycle;
      for (window = 0; window < 20; window++) begin
        wait_cycles(1);
        if (last_injection_cycle == mesh_cycle)
          sent++;
        else if (in_flight(t) >= int'(reference.target_limit[t]))
          dry++;
      end
      if (agent_queue.size() == 0)
        fail($sformatf("bench: the agent stopped sending inside the window of target %0d", t));
      if (sent + dry < window)
        fail($sformatf("target %0d alone: %0d injections in %0d cycles while its list held requests, %0d without a credit",
                       t, sent, window, dry));
      replace_agent_queue();
      wait_drain(10, 4000);
    end
    restore_last_region();
  endtask

  // LATENCY
  // A probe is a request or re-send that the test means to be timed. The
  // latency model must find it timed under the traffic condition, or the
  // run fails, so no case here can pass by going untimed.
  task automatic resend_probe(int target);
    int unsigned id;
    flit_record record;
    id = push_request(direct_address(target));
    wait_accepted(id, record);
    wait_state(record, STATE_SENT, 100, "resend probe first send");
    mesh.add_response(record, 1'b1, mesh_cycle + 3);
    wait_state(record, STATE_RETRIED, 100, "resend probe retry");
    timing.probe_resend(record);
    wait_cycles(20);
    mesh.add_credit(target, mesh_cycle + 1, 1'b1);
    wait_state(record, STATE_SENT, 100, "resend probe re-send");
    mesh.add_response(record, 1'b0, mesh_cycle + 2);
    mesh.add_credit(target, mesh_cycle + 4);
    wait_drain(20);
  endtask

  // a send of target, retried, waiting in R[target] with no credit
  task automatic retried_waiting(int target, output flit_record record);
    int unsigned id;
    id = push_request(direct_address(target));
    wait_accepted(id, record);
    wait_state(record, STATE_SENT, 100, "retried send");
    mesh.add_response(record, 1'b1, mesh_cycle + 2);
    wait_state(record, STATE_RETRIED, 100, "retry");
  endtask

  task automatic accept_and_return(flit_record record, int target, int delay);
    mesh.add_response(record, 1'b0, mesh_cycle + delay);
    mesh.add_credit(target, mesh_cycle + delay + 1);
  endtask

  function automatic bit found_credit(flit_record record);
    model_request item;
    item = timing.lookup(record);
    return item != null && item.found && item.credit_class == CLASS_CREDITED;
  endfunction

  // R7 window on one target of limit 2: A's retry and grant arrive at B's
  // e0 + offset. At offset 0 A is picked in e0+2, two cycles before B's
  // decision, so B finds the grant's credit and leaves right behind A within
  // the limit. At offset 2 A reaches R[t] in B's decision cycle, so B joins
  // W[t] and leaves after A's re-send, with no bound.
  // With `paired` B shows together with a request P just before it, so S1
  // takes B a cycle late and B's decision falls in e0+5. B then joins W[t]
  // at offsets 2 (A picked in the cycle before the decision) and 3 (A
  // reaches R[t] in the decision cycle), and finds a credit at the others.
  task automatic retry_window(int target, int offset, output int latency, input bit paired = 1'b0);
    flit_record first;
    flit_record second;
    flit_record previous;
    int unsigned id;
    longint resend;
    bit credited;
    latency = -1;
    credited = paired ? offset <= 1 || offset >= 4 : offset <= 0 || offset >= 3;
    mesh.manual[target] = 1'b1;
    id = push_request(address_for_target(target));
    wait_accepted(id, first);
    wait_state(first, STATE_SENT, 100, "retry window first send");
    wait_cycles(6);
    trigger_record = first;
    trigger_offset = offset;
    if (paired) begin
      pair_pending = 1'b1;
      id = push_request(direct_address(60));
    end
    trigger_id = push_request(address_for_target(target), credited);
    wait_accepted(trigger_id, second);
    if (first == null || second == null)
      return;
    if (paired) begin
      previous = by_id[id];
      if (previous.e0 != second.e0 || !previous.late || second.late)
        fail($sformatf("bench: retry window of target %0d, id %0d (e0 %0d, late %0d) and id %0d (e0 %0d, late %0d) do not show together",
                       target, previous.id, previous.e0, previous.late, second.id, second.e0, second.late));
    end
    wait_state(first, STATE_RETRIED, 40, "retry window retry");
    timing.probe_resend(first);
    if (first.retry_cycle != second.e0 + offset || last_credit_cycle[target] != first.retry_cycle)
      fail($sformatf("bench: retry window of target %0d, retry at %0d and grant at %0d, intended at %0d",
                     target, first.retry_cycle, last_credit_cycle[target], second.e0 + offset));
    wait_state(first, STATE_SENT, 40, "retry window re-send");
    resend = last_resend_cycle;
    if (credited) begin
      wait_state(second, STATE_SENT, 40, "retry window request");
    end else begin
      // a send from W needs the credit that A's accept returns
      wait_cycles(8);
      accept_and_return(first, target, 2);
      wait_state(second, STATE_SENT, 60, "retry window request from W");
    end
    // the model judges a decision four cycles after it
    wait_cycles(6);
    if (second.state == STATE_SENT) begin
      if (found_credit(second) != credited)
        fail($sformatf("bench: retry window of target %0d at offset %0d, id %0d judged as %s", target, offset, second.id,
                       found_credit(second) ? "finding a credit" : {"joining W[t]: ", timing.lookup(second).reason}));
      if (credited && second.output_cycle - second.e0 > REQUEST_LATENCY_LIMIT)
        fail($sformatf("retry window of target %0d: id %0d left %0d cycles after e0 %0d, limit %0d",
                       target, second.id, second.output_cycle - second.e0, second.e0, REQUEST_LATENCY_LIMIT));
      // once B commits before A reaches R[t] their order is free
      if (offset <= (paired ? 3 : 2) && second.output_cycle <= resend)
        fail($sformatf("retry window of target %0d at offset %0d: id %0d left in cycle %0d, not after the re-send of id %0d in cycle %0d",
                       target, offset, second.id, second.output_cycle, first.id, resend));
      latency = int'(second.output_cycle - second.e0);
    end
    if (credited)
      accept_and_return(first, target, 2);
    accept_and_return(second, target, 3);
    wait_drain(10);
    mesh.manual[target] = 1'b0;
  endtask

  // DUE ORDER
  // Target 0 (limit 2) has its retry in cycle p with its credit in hand.
  // Targets 10, 1, 2 and on to `last` (limit 1) each hold one retried
  // request and get their grants in p+1, p+2 and so on. Re-sends must be
  // picked in the order in which they can first go (0, 10, 1, 2 ...), so
  // target 10's re-send, due in p+1, shows six cycles after its grant. A
  // round robin by target puts it behind every lower target. Up to target
  // 2 the traffic condition holds and every re-send is a probe.
  task automatic due_order_case(int last);
    flit_record held[$];
    flit_record first;
    int order[$];
    int unsigned id;
    longint p;
    bit condition;
    condition = last <= 2;
    order.push_back(10);
    for (int t = 1; t <= last; t++)
      order.push_back(t);
    push_write(target_address(0), target_value(node_of(0), 2));
    foreach (order[i])
      push_write(target_address(order[i]), target_value(node_of(order[i]), 1));
    wait_drain(20);
    mesh.manual[0] = 1'b1;
    foreach (order[i]) begin
      mesh.manual[order[i]] = 1'b1;
      id = push_request(address_for_target(order[i]));
      wait_accepted(id, first);
      wait_state(first, STATE_SENT, 100, "due order first send");
      mesh.add_response(first, 1'b1, mesh_cycle + 2);
      wait_state(first, STATE_RETRIED, 100, "due order retry");
      held.push_back(first);
    end
    id = push_request(address_for_target(0));
    wait_accepted(id, first);
    wait_state(first, STATE_SENT, 100, "due order first send of target 0");
    wait_cycles(8);
    p = mesh_cycle + 3;
    mesh.add_response(first, 1'b1, p);
    foreach (order[i])
      mesh.add_credit(order[i], p + 1 + i, 1'b1);
    wait_state(first, STATE_RETRIED, 20, "due order retry of target 0");
    if (condition) begin
      timing.probe_resend(first);
      foreach (held[i])
        timing.probe_resend(held[i]);
    end
    held.push_front(first);
    resend_log.delete();
    resend_log_cycle.delete();
    foreach (held[i])
      wait_state(held[i], STATE_SENT, 60, "due order re-send");
    if (resend_log.size() != held.size()) begin
      fail($sformatf("due order case up to target %0d: %0d re-sends seen, expected %0d", last, resend_log.size(), held.size()));
    end else begin
      foreach (held[i])
        if (resend_log[i] != held[i] || resend_log_cycle[i] != p + 6 + i)
          fail($sformatf("due order case up to target %0d: re-send %0d shows target %0d in cycle %0d, expected target %0d in cycle %0d",
                         last, i, resend_log[i].target, resend_log_cycle[i], held[i].target, p + 6 + i));
    end
    foreach (resend_log[i])
      if (resend_log[i] == held[1])
        $display("bench: due order up to target %0d, target 10 re-sent %0d cycles after its grant", last, resend_log_cycle[i] - (p + 1));
    // target 0 spent the credit in hand, and the mesh grants its retry late
    mesh.add_credit(0, mesh_cycle + 1, 1'b1);
    foreach (held[i]) begin
      accept_and_return(held[i], held[i].target, 2 + i);
      mesh.manual[held[i].target] = 1'b0;
    end
    wait_drain(20);
  endtask

  // RESPONSE AGE
  // A credited request X, free to go, then a configuration read R right
  // behind it, while `run` granted re-sends fill the egress from X's
  // earliest cycle on. When the re-sends end X leaves first, unless R has
  // by then waited 12 cycles at the head of the response queue. The latency
  // model holds every response to that rule.
  task automatic response_age_case(int run);
    flit_record held[$];
    flit_record first;
    flit_record request;
    int unsigned id;
    trigger_grant_targets.delete();
    for (int i = 0; i < run; i++) begin
      mesh.manual[48 + i] = 1'b1;
      retried_waiting(48 + i, first);
      held.push_back(first);
      trigger_grant_targets.push_back(48 + i);
    end
    wait_cycles(4);
    trigger_offset = 1;
    trigger_grants_id = push_request(direct_address(62));
    push_read(ADDRESS_STATUS);
    wait_accepted(trigger_grants_id, request);
    foreach (held[i])
      wait_state(held[i], STATE_SENT, 60, "response age re-send");
    wait_state(request, STATE_SENT, 60, "response age request");
    wait_cycles(4);
    $display("bench: response age with %0d re-sends ahead, request shown %0d cycles after e0, last re-send %0d",
             run, request.output_cycle - request.e0, last_resend_cycle - request.e0);
    foreach (held[i]) begin
      accept_and_return(held[i], held[i].target, 2 + i);
      mesh.manual[held[i].target] = 1'b0;
    end
    wait_drain(20);
  endtask

  // S1 BACKLOG
  // P resolves late and B, accepted at the next agent edge, on time, so both
  // show in one cycle (e0) and S1 takes B at e0+2. Granted re-sends of
  // targets 56 and 57 get their earliest cycles in e0+6 and e0+6+gap. With
  // gap 2 the window from e0+6 holds P, B and both re-sends in three cycles,
  // the edge of the traffic condition, and B leaves in e0+9.
  task automatic backlog_case(int gap, int expected);
    flit_record waiting[2];
    flit_record previous;
    flit_record request;
    int unsigned id;
    for (int i = 0; i < 2; i++) begin
      mesh.manual[56 + i] = 1'b1;
      retried_waiting(56 + i, waiting[i]);
      timing.probe_resend(waiting[i]);
    end
    wait_cycles(4);
    trigger_grant_targets.delete();
    trigger_grant_targets.push_back(56);
    trigger_offset = 1;
    pair_pending = 1'b1;
    id = push_request(direct_address(60), 1'b1);
    trigger_grants_id = push_request(direct_address(61), 1'b1);
    wait_accepted(trigger_grants_id, request);
    previous = by_id[id];
    mesh.add_credit(57, request.e0 + 1 + gap, 1'b1);
    foreach (waiting[i])
      wait_state(waiting[i], STATE_SENT, 40, "backlog case re-send");
    wait_state(request, STATE_SENT, 40, "backlog case request");
    if (previous.e0 != request.e0 || !previous.late || request.late)
      fail($sformatf("bench: backlog case, id %0d (e0 %0d) and id %0d (e0 %0d) do not show together",
                     previous.id, previous.e0, request.id, request.e0));
    else if (request.output_cycle - request.e0 != expected)
      fail($sformatf("backlog case with re-sends %0d cycles apart: id %0d shown %0d cycles after e0, expected %0d",
                     gap, request.id, request.output_cycle - request.e0, expected));
    $display("bench: S1 backlog with re-sends %0d apart, request shown %0d cycles after e0", gap, request.output_cycle - request.e0);
    for (int i = 0; i < 2; i++) begin
      accept_and_return(waiting[i], 56 + i, 2 + i);
      mesh.manual[56 + i] = 1'b0;
    end
    wait_drain(20);
  endtask

  task automatic test_latency();
    int unsigned id;
    flit_record first;
    flit_record second;
    flit_record run[4];
    model_request item;
    longint base;
    longint pick;
    int latency;
    int fastest;
    int slowest;
    push_standard_map(4);
    push_write(target_address(60), target_value(node_of(60), 1));
    push_write(target_address(62), target_value(node_of(62), 2));
    for (int t = 56; t < 60; t++)
      push_write(target_address(t), target_value(node_of(t), 1));
    for (int t = 56; t < 63; t++)
      mesh.manual[t] = 1'b1;
    wait_drain();

    // credited requests one at a time, then back to back
    for (int i = 0; i < 12; i++) begin
      if (i % 2 == 0)
        void'(push_request(hashed_address(), 1'b1));
      else
        void'(push_request(direct_address(48 + i % 8), 1'b1));
      wait_drain(20);
    end
    for (int i = 0; i < 12; i++)
      void'(push_request(i % 3 == 0 ? direct_address(48 + i % 8) : hashed_address(), 1'b1));
    wait_drain(20);

    // grant to re-send
    for (int i = 0; i < 4; i++)
      resend_probe(60);

    // R7: target 61 (limit 4) keeps three credits after a retry, so the
    // retried request goes again at once and a new request finds a credit
    id = push_request(direct_address(61));
    wait_accepted(id, first);
    wait_state(first, STATE_SENT, 100, "R7 first send");
    mesh.add_response(first, 1'b1, mesh_cycle + 2);
    wait_state(first, STATE_RETRIED, 100, "R7 retry");
    wait_state(first, STATE_SENT, 16, "R7 re-send with credits in hand");
    mesh.add_response(first, 1'b0, mesh_cycle + 2);
    wait_cycles(4);
    id = push_request(direct_address(61), 1'b1);
    wait_accepted(id, second);
    wait_state(second, STATE_SENT, 40, "R7 request behind a retried one");
    mesh.add_response(second, 1'b0, mesh_cycle + 2);
    mesh.add_credit(61, mesh_cycle + 3, 1'b1);
    mesh.add_credit(61, mesh_cycle + 4);
    mesh.add_credit(61, mesh_cycle + 5);
    wait_drain(20);

    // R7 window: A's retry and its grant arrive together, -1 to 6 cycles
    // after B's synchronizer output (e0), with C[62] = 1 and empty lists.
    // B finds a credit at every offset but 1 and 2, where A's re-send was
    // picked in the cycle before B's decision or A reaches R[t] in it.
    for (int offset = -1; offset <= 6; offset++) begin
      retry_window(62, offset, latency);
      $display("bench: R7 window offset %0d, request latency %0d", offset, latency);
    end

    // limit 1: a request behind a retried one waits for the second credit
    id = push_request(direct_address(60));
    wait_accepted(id, first);
    wait_state(first, STATE_SENT, 100, "held request first send");
    mesh.add_response(first, 1'b1, mesh_cycle + 2);
    wait_state(first, STATE_RETRIED, 100, "held request retry");
    timing.probe_resend(first);
    id = push_request(direct_address(60));
    wait_accepted(id, second);
    wait_cycles(30);
    if (second.state != STATE_PENDING)
      fail("target 60: a request went out with its only credit held by a retried request");
    mesh.add_credit(60, mesh_cycle + 1, 1'b1);
    wait_state(first, STATE_SENT, 40, "held request re-send");
    mesh.add_response(first, 1'b0, mesh_cycle + 2);
    mesh.add_credit(60, mesh_cycle + 3);
    wait_state(second, STATE_SENT, 40, "request after the re-send");
    mesh.add_response(second, 1'b0, mesh_cycle + 2);
    mesh.add_credit(60, mesh_cycle + 3);
    wait_drain(20);

    // Requests right behind configuration packets, from a source that never
    // pauses. The writes leave the map and the targets as they are.
    for (int pattern = 0; pattern < 11; pattern++) begin
      case (pattern)
        0: push_write(ADDRESS_STATUS, 64'h0);
        1: push_read(ADDRESS_SLICE_COUNT);
        2: for (int n = 0; n < 3; n++) push_write(ADDRESS_STATUS, 64'h0);
        3: for (int n = 0; n < 3; n++) push_read(region_base_address(n));
        4: begin
          void'(push_request(hashed_address(), 1'b1));
          push_write(ADDRESS_HASH_MASK, 64'(HASH_MASK_RESET));
        end
        5: begin
          void'(push_request(direct_address(50), 1'b1));
          push_read(ADDRESS_HASH_MASK);
        end
        6: begin
          push_write(ADDRESS_STATUS, 64'h0);
          push_read(ADDRESS_STATUS);
          push_write(ADDRESS_SLICE_COUNT, 64'd48);
          push_read(target_address(3));
        end
        7: push_write(target_address(59), target_value(node_of(59), 1));
        8: push_write(region_control_address(0), region_control_value(1'b1, 1'b1, 0));
        // a request decided right after the TARGET write sees the new limit
        10: begin
          push_write(target_address(54), target_value(node_of(54), 2));
          void'(push_request(direct_address(54), 1'b1));
        end
        default: begin
          push_write(region_limit_address(1), 64'(DIRECT_BASE_PAGE + 40'hFFFF));
          void'(push_request(direct_address(48), 1'b1));
          push_read(region_limit_address(1));
        end
      endcase
      void'(push_request(pattern % 2 == 0 ? hashed_address() : direct_address(49 + pattern % 4), 1'b1));
      void'(push_request(hashed_address(), 1'b1));
      wait_drain(20);
    end

    // a new request behind a run of n granted re-sends, due five cycles
    // apart, with its decision moved across the run
    for (int n = 1; n <= 4; n++) begin
      for (int delay = 0; delay <= 5 * n + 4; delay++) begin
        for (int i = 0; i < n; i++)
          retried_waiting(56 + i, run[i]);
        base = mesh_cycle + 12;
        for (int i = 0; i < n; i++) begin
          timing.probe_resend(run[i]);
          mesh.add_credit(56 + i, base + 5 * i, 1'b1);
        end
        wait_cycles(delay);
        id = push_request(hashed_address(), 1'b1);
        for (int i = 0; i < n; i++) begin
          wait_state(run[i], STATE_SENT, 60, "granted re-send of the run");
          accept_and_return(run[i], 56 + i, 2);
        end
        wait_drain(10);
      end
    end

    // Three grants in consecutive cycles on an idle ingress. The traffic
    // condition allows them, so the request behind them is a probe too.
    for (int delay = 0; delay <= 12; delay++) begin
      for (int i = 0; i < 3; i++)
        retried_waiting(56 + i, run[i]);
      base = mesh_cycle + 12;
      for (int i = 0; i < 3; i++) begin
        timing.probe_resend(run[i]);
        mesh.add_credit(56 + i, base + i, 1'b1);
      end
      wait_cycles(delay);
      id = push_request(hashed_address(), 1'b1);
      for (int i = 0; i < 3; i++) begin
        wait_state(run[i], STATE_SENT, 60, "granted re-send of three in a row");
        accept_and_return(run[i], 56 + i, 2);
      end
      wait_drain(10);
    end
    for (int t = 56; t < 63; t++)
      mesh.manual[t] = 1'b0;

    due_order_case(2);
    due_order_case(9);

    // Flits that show together need the synchronizer model, which a run on
    // a netlist does not have
    if (sync_model_active) begin
      for (int offset = -1; offset <= 4; offset++) begin
        retry_window(62, offset, latency, 1'b1);
        $display("bench: R7 window offset %0d behind a flit that showed in the same cycle, request latency %0d", offset, latency);
      end
      backlog_case(2, 9);
      backlog_case(3, 8);
    end else begin
      $display("bench: no synchronizer model, so no flits show together and the S1 backlog cases are left out");
    end
    for (int t = 48; t < 62; t++)
      push_write(target_address(t), target_value(node_of(t), 1));
    push_write(target_address(62), target_value(node_of(62), 4));
    wait_drain(20);
    for (int run = 8; run <= 14; run++)
      response_age_case(run);

    // The R7 window at the append's offset on every target. Targets that
    // the standard map leaves out are reached through the last direct region.
    for (int t = 0; t < 64; t++)
      push_write(target_address(t), target_value(node_of(t), 2));
    wait_drain(20);
    fastest = REQUEST_LATENCY_LIMIT;
    slowest = 0;
    for (int t = 0; t < 64; t++) begin
      reach_target(t);
      retry_window(t, 0, latency);
      if (latency >= 0 && latency < fastest)
        fastest = latency;
      if (latency > slowest)
        slowest = latency;
      retry_window(t, 2, latency);
    end
    restore_last_region();
    $display("bench: retry window on targets 0 to 63, credited request latency %0d to %0d", fastest, slowest);
  endtask

  // BOUNDS
  // Both latency bounds at the edge of the traffic condition: credited
  // requests behind a long dequeue round robin, granted re-sends next to a
  // read reply that waits behind a draining list, and a source that never
  // pauses while the mesh makes re-sends due exactly five cycles apart.
  task automatic test_bounds();
    int unsigned id;
    int waiting;
    flit_record first;
    flit_record second;
    mesh.response_delay_min = 1;
    mesh.response_delay_max = 2;
    mesh.credit_delay_min = 1;
    mesh.credit_delay_max = 2;
    push_standard_map(15);
    for (int t = 48; t < 56; t++)
      push_write(target_address(t), target_value(node_of(t), 2));
    push_write(target_address(57), target_value(node_of(57), 3));
    push_write(target_address(60), target_value(node_of(60), 1));
    wait_drain();

    // credited requests behind a long dequeue round robin over eight lists
    for (int t = 48; t < 56; t++)
      mesh.hold_credit[t] = 1'b1;
    for (int n = 0; n < 240; n++)
      void'(push_request(direct_address(48 + n % 8)));
    do begin
      wait_cycles(1);
      waiting = 0;
      for (int t = 48; t < 56; t++)
        waiting += first_queue[t].size();
    end while (waiting < 200);
    for (int t = 48; t < 56; t++)
      mesh.hold_credit[t] = 1'b0;

    // The R7 window behind the round robin: A (target 57, limit 3) is
    // retried with its grant -1 to 3 cycles after B's e0. At offsets -1 and
    // 3 B finds a credit and must not wait for the round robin. Nearer to
    // B's decision A's re-send is picked in the cycle before it, or A
    // reaches R[57] in it, so B joins W[57] and takes its turn. The mesh
    // answers one send per cycle, and the accepts of the round robin's own
    // sends can push A's retry a cycle past its offset, so offset 0 does
    // not carry a probe.
    mesh.manual[57] = 1'b1;
    for (int offset = -1; offset <= 3; offset++) begin
      id = push_request_front(direct_address(57));
      wait_accepted(id, first);
      wait_state(first, STATE_SENT, 100, "R7 window first send behind the round robin");
      trigger_record = first;
      trigger_offset = offset;
      trigger_id = push_request_front(direct_address(57), offset == -1 || offset == 3);
      wait_accepted(trigger_id, second);
      wait_state(first, STATE_RETRIED, 40, "R7 window retry behind the round robin");
      timing.probe_resend(first);
      wait_state(first, STATE_SENT, 40, "R7 window re-send behind the round robin");
      wait_state(second, STATE_SENT, 200, "R7 window request behind the round robin");
      $display("bench: R7 window behind the round robin, offset %0d, re-send %0d and request %0d cycles after e0",
               offset, last_resend_cycle - (second.e0),
               second.output_cycle - (second.e0));
      accept_and_return(first, 57, 2);
      accept_and_return(second, 57, 3);
      wait_cycles(4);
    end
    mesh.manual[57] = 1'b0;
    waiting = 0;
    for (int t = 48; t < 56; t++)
      waiting += first_queue[t].size();
    if (waiting < 40)
      fail($sformatf("bench: the round robin fell to %0d waiting requests during the R7 window cases", waiting));

    for (int n = 0; n < 360; n++) begin
      if (n % 3 == 0)
        void'(push_request(hashed_address(), 1'b1));
      else
        void'(push_request(direct_address(48 + n % 8)));
    end
    wait_drain(40, 30000);

    // A granted re-send for target 60 while target 56 drains its list in
    // every cycle and a read reply waits. The grant moves across the cycles
    // around the read's decision.
    mesh.manual[60] = 1'b1;
    mesh.hold_credit[56] = 1'b1;
    for (int n = 0; n < 330; n++)
      void'(push_request(direct_address(56)));
    while (first_queue[56].size() < 300)
      wait_cycles(1);
    mesh.hold_credit[56] = 1'b0;
    for (int n = 0; n < 500; n++)
      void'(push_request(direct_address(56)));
    wait_cycles(20);
    for (int offset = 0; offset < 20; offset++) begin
      id = push_request_front(direct_address(60));
      wait_accepted(id, first);
      wait_state(first, STATE_SENT, 100, "first send beside a draining list");
      mesh.add_response(first, 1'b1, mesh_cycle + 2);
      wait_state(first, STATE_RETRIED, 100, "retry beside a draining list");
      timing.probe_resend(first);
      trigger_target = 60;
      trigger_offset = offset;
      trigger_read = 1'b1;
      push_read_front(offset % 2 == 0 ? ADDRESS_STATUS : region_control_address(0));
      wait_state(first, STATE_SENT, 100, "granted re-send beside a draining list");
      accept_and_return(first, 60, 2);
      wait_cycles(6);
    end
    if (first_queue[56].size() < 20)
      fail($sformatf("bench: target 56 drained to %0d waiting requests during the read reply cases", first_queue[56].size()));
    mesh.manual[60] = 1'b0;
    wait_drain(40, 30000);

    // Sustained ingress of credited requests while sends to targets 48 to
    // 55 are retried so that the earliest cycles of their re-sends lie five
    // cycles apart. A source that never pauses leaves every fifth cycle
    // (4 modulo 5) without the earliest cycle of a flit, and the re-sends
    // fill exactly those, the edge of the traffic condition. Targets 52 to
    // 55 (limit 1) take their due cycle from the grant.
    for (int t = 48; t < 56; t++)
      push_write(target_address(t), target_value(node_of(t), t < 52 ? 15 : 1));
    wait_drain();
    for (int t = 48; t < 56; t++) begin
      mesh.pace[t] = 1'b1;
      mesh.pace_grant[t] = t >= 52;
    end
    mesh.pace_again_percent = 50;
    mesh.pace_phase = 4;
    mesh.response_delay_max = 3;
    mesh.credit_delay_max = 4;
    for (int n = 0; n < 1200; n++) begin
      if (n % 6 == 5)
        void'(push_request(direct_address(48 + (n / 6) % 8)));
      else
        void'(push_request(hashed_address(), 1'b1));
    end
    ingress_cycles = 0;
    ingress_accepted = 0;
    ingress_started = 1'b0;
    ingress_measure = 1'b1;
    wait_agent_empty();
    ingress_measure = 1'b0;
    wait_drain(40, 30000);
    $display("bench: %0d paced re-sends with their earliest cycle exactly five cycles after the previous one", mesh.pace_count);
    if (mesh.pace_count < 150)
      fail($sformatf("bench: only %0d re-sends with earliest cycles exactly five cycles apart", mesh.pace_count));
    if (ingress_accepted != ingress_cycles)
      fail($sformatf("%0d flits accepted in %0d agent cycles from a source that never paused",
                     ingress_accepted, ingress_cycles));
    for (int t = 48; t < 56; t++)
      mesh.pace[t] = 1'b0;
    mesh.pace_phase = -1;
  endtask

  // CONFIGURATION
  task automatic read_all_registers();
    for (int r = 0; r < 32; r++)
      for (int field = 0; field < 4; field++)
        push_read(12'(4 * r + field));
    push_read(ADDRESS_HASH_MASK);
    push_read(ADDRESS_SLICE_COUNT);
    push_read(ADDRESS_STATUS);
    push_read(12'h103);
    push_read(12'h1FF);
    push_read(12'h240);
    push_read(12'h7FF);
    push_read(12'hFFF);
  endtask

  function automatic bit address_used(logic [11:0] address);
    if (address < 12'h100)
      return address[1:0] != 2'd3 && int'(address[7:2]) < reference.regions;
    return address == ADDRESS_HASH_MASK || address == ADDRESS_SLICE_COUNT || address == ADDRESS_STATUS
           || reference.is_target_address(address);
  endfunction

  task automatic test_config();
    logic [39:0] base;
    logic [39:0] limit;
    flit_record record;
    int unsigned id;
    int choice;
    int low;
    logic [11:0] alias_address;
    logic [11:0] alias_base[$];

    // field widths, regions past REGIONS and unused addresses
    for (int r = 0; r < 32; r++) begin
      push_write(region_base_address(r), random.word());
      push_write(region_limit_address(r), random.word());
      push_write(region_control_address(r), random.word() & ~64'h1);
      push_write(12'(4 * r + 3), random.word());
    end
    push_write(ADDRESS_HASH_MASK, random.word());
    push_write(12'h103, random.word());
    push_write(12'h240, random.word());
    push_write(12'hFFF, random.word());
    read_all_registers();
    wait_drain();
    for (int r = 0; r < 32; r++)
      push_write(region_control_address(r), 64'h0);
    push_write(ADDRESS_HASH_MASK, 64'(HASH_MASK_RESET));

    alias_base = '{12'h000, 12'h001, 12'h002, region_control_address(reference.regions - 1), ADDRESS_HASH_MASK,
                   ADDRESS_SLICE_COUNT, ADDRESS_STATUS, target_address(0), target_address(63)};
    // unused addresses one bit away from a register read 0 and ignore
    // writes, which would reach SLICE_COUNT or STATUS if decoded there
    foreach (alias_base[i]) begin
      for (int b = 0; b < 12; b++) begin
        alias_address = alias_base[i] ^ 12'(1 << b);
        if (!address_used(alias_address)) begin
          push_write(alias_address, {random.word()} | 64'h3);
          push_read(alias_address);
        end
      end
    end
    read_all_registers();
    wait_drain();

    // inclusive bounds, lowest index wins, disabled regions never match, on
    // the three highest implemented regions
    base = 40'h12_3456_7000;
    limit = 40'h12_3456_7FFF;
    low = reference.regions - 3;
    push_standard_map(8);
    push_write(region_base_address(low), 64'(base));
    push_write(region_limit_address(low), 64'(limit));
    push_write(region_control_address(low), region_control_value(1'b1, 1'b0, 20));
    push_write(region_base_address(low + 2), 64'(base - 16));
    push_write(region_limit_address(low + 2), 64'(limit + 16));
    push_write(region_control_address(low + 2), region_control_value(1'b1, 1'b0, 21));
    push_write(region_base_address(low + 1), 64'(base));
    push_write(region_limit_address(low + 1), 64'(limit));
    push_write(region_control_address(low + 1), region_control_value(1'b0, 1'b0, 22));
    push_write(region_control_address(0), region_control_value(1'b0, 1'b1, 0));
    for (int pass = 0; pass < 2; pass++) begin
      void'(push_request({base, 12'h000}));
      void'(push_request({limit, 12'hFFF}));
      void'(push_request({base - 40'd1, 12'hFFF}));
      void'(push_request({limit + 40'd1, 12'h000}));
      void'(push_request({base - 40'd16, 12'h000}));
      void'(push_request({limit + 40'd16, 12'hFFF}));
      void'(push_request({base - 40'd17, 12'hFFF}));
      void'(push_request({limit + 40'd17, 12'h000}));
      push_write(region_control_address(low), region_control_value(1'b0, 1'b0, 20));
    end
    push_standard_map(8, 1'b0);
    wait_drain();

    // slice counts and hash masks
    for (int i = 0; i < 3; i++) begin
      push_write(ADDRESS_SLICE_COUNT, i == 0 ? 64'd40 : i == 1 ? 64'd44 : 64'd48);
      push_read(ADDRESS_SLICE_COUNT);
      for (int n = 0; n < 60; n++)
        void'(push_request(hashed_address()));
    end
    for (int i = 0; i < 4; i++) begin
      push_write(ADDRESS_HASH_MASK, i == 0 ? 64'h000F_FFFF_FFFF_FFFF : i == 1 ? 64'h0000_0000_0000_0FFF
                                    : i == 2 ? 64'h000F_0000_0000_0000 : random.word());
      push_read(ADDRESS_HASH_MASK);
      for (int n = 0; n < 40; n++)
        void'(push_request(hashed_address()));
    end
    wait_drain();

    // R5: regions, slice count and mask rewritten between back-to-back requests
    for (int i = 0; i < 300; i++) begin
      choice = random.range(0, 9);
      case (choice)
        0: push_write(ADDRESS_SLICE_COUNT, random.range(0, 2) == 0 ? 64'd40 : random.chance(50) ? 64'd44 : 64'd48);
        1: push_write(ADDRESS_HASH_MASK, random.chance(50) ? 64'(HASH_MASK_RESET) : random.word());
        2: push_write(region_control_address(0), region_control_value(1'b1, random.chance(70), random.range(0, 63)));
        3: push_write(region_limit_address(random.range(1, direct_regions())), 64'(DIRECT_BASE_PAGE + 40'(random.range(0, 17) * 32'h1_0000)));
        4: void'(push_request(unmatched_address()));
        default: void'(push_request(random.chance(50) ? hashed_address() : direct_address(random_direct_target())));
      endcase
    end
    push_standard_map(8, 1'b0);
    push_write(ADDRESS_SLICE_COUNT, 64'd48);
    push_write(ADDRESS_HASH_MASK, 64'(HASH_MASK_RESET));
    wait_drain();

    // refused slice counts, sticky status, write one to clear
    push_write(ADDRESS_SLICE_COUNT, 64'd44);
    push_write(ADDRESS_SLICE_COUNT, 64'd0);
    push_write(ADDRESS_SLICE_COUNT, 64'd47);
    push_read(ADDRESS_SLICE_COUNT);
    push_read(ADDRESS_STATUS);
    push_write(ADDRESS_SLICE_COUNT, 64'd63);
    push_write(ADDRESS_SLICE_COUNT, 64'd32);
    push_write(ADDRESS_STATUS, 64'h0);
    push_read(ADDRESS_STATUS);
    push_write(ADDRESS_STATUS, 64'h2);
    push_read(ADDRESS_STATUS);
    push_read(ADDRESS_SLICE_COUNT);
    push_write(ADDRESS_SLICE_COUNT, 64'd48);
    wait_drain();

    // TARGET write refused while the target owes credits
    mesh.manual[7] = 1'b1;
    id = push_request(address_for_target(7));
    wait_accepted(id, record);
    wait_state(record, STATE_SENT, 100, "busy target send");
    mesh.hold_credit[7] = 1'b1;
    mesh.add_response(record, 1'b0, mesh_cycle + 2);
    mesh.add_credit(7, mesh_cycle + 3);
    wait_cycles(20);
    push_write(target_address(7), target_value(8'h99, 3));
    push_read(target_address(7));
    push_read(ADDRESS_STATUS);
    wait_agent_empty();
    wait_cycles(40);
    mesh.hold_credit[7] = 1'b0;
    wait_drain();
    push_write(target_address(7), target_value(8'h99, 3));
    push_read(target_address(7));
    push_write(ADDRESS_STATUS, 64'h1);
    push_read(ADDRESS_STATUS);
    wait_drain();
    mesh.manual[7] = 1'b0;
    for (int n = 0; n < 8; n++)
      void'(push_request(address_for_target(7)));
    wait_drain();
  endtask

  // CREDITS
  task automatic test_credits();
    int unsigned id;
    flit_record record;
    flit_record first;
    flit_record second;
    flit_record third;
    flit_record blocked;
    flit_record waiting_list[$];
    int depth;
    longint start;
    int sent;
    int waiting;
    mesh.response_delay_min = 1;
    mesh.response_delay_max = 3;
    mesh.credit_delay_min = 1;
    mesh.credit_delay_max = 3;
    push_standard_map(15);
    for (int t = 48; t < 58; t++)
      push_write(target_address(t), target_value(node_of(t), t < 52 ? 1 : t < 56 ? 2 : 1));
    wait_drain();

    // back-to-back requests to one target, limits 15, 2 and 1
    for (int n = 0; n < 60; n++)
      void'(push_request(direct_address(58)));
    for (int n = 0; n < 30; n++)
      void'(push_request(direct_address(52)));
    for (int n = 0; n < 30; n++)
      void'(push_request(direct_address(48)));
    for (int n = 0; n < 40; n++)
      void'(push_request(direct_address(48 + n % 2)));
    wait_drain();

    // all credits zero, then returned
    for (int t = 0; t < 64; t++)
      mesh.hold_credit[t] = 1'b1;
    for (int n = 0; n < 300; n++)
      void'(push_request(random.chance(50) ? hashed_address() : direct_address(random_direct_target())));
    wait_agent_empty();
    wait_cycles(100);
    for (int t = 0; t < 64; t++)
      if (in_flight(t) != int'(reference.target_limit[t]) && first_queue[t].size() > 0)
        fail($sformatf("target %0d: %0d of %0d credits used with requests waiting", t, in_flight(t),
                       reference.target_limit[t]));
    for (int t = 0; t < 64; t++)
      mesh.hold_credit[t] = 1'b0;
    wait_drain();

    // request buffer full at exactly 512 entries
    for (int t = 48; t < 52; t++)
      mesh.hold_credit[t] = 1'b1;
    for (int n = 0; n < 4 + REQUEST_BUFFER_ENTRIES - 1; n++)
      void'(push_request(direct_address(48 + n % 4)));
    wait_agent_empty();
    wait_cycles(100);
    id = push_request(unmatched_address());
    wait_accepted(id, record);
    wait_state(record, STATE_DONE, 60, "error response with 511 requests buffered");
    void'(push_request(direct_address(48)));
    wait_agent_empty();
    wait_cycles(60);
    id = push_request(unmatched_address());
    wait_accepted(id, blocked);
    wait_cycles(150);
    if (blocked.state != STATE_PENDING)
      fail("a flit passed the front end with 512 requests buffered");
    sent = 0;
    for (int t = 48; t < 52; t++)
      sent += in_flight(t);
    if (sent != 4)
      fail($sformatf("bench: %0d sends to the held targets, expected 4", sent));
    mesh.hold_credit[48] = 1'b0;
    wait_state(blocked, STATE_DONE, 60, "error response after one buffer entry was freed");
    for (int t = 48; t < 52; t++)
      mesh.hold_credit[t] = 1'b0;
    wait_drain(40, 30000);

    // Request-buffer bank collision. The buffer is filled by targets 52 to
    // 55 (limit 2) in turn while they hold no credit, so allocation rotates
    // over the banks and each target's list lies in one bank. With the
    // buffer full, the entry that a dequeue of target 52 frees is the only
    // free one, in the bank of 52's next head. A second credit picks that
    // head as the request admitted into the freed entry reaches the
    // decision; the offset moves the pick across it.
    for (int t = 52; t < 56; t++)
      mesh.hold_credit[t] = 1'b1;
    for (int n = 0; n < 8 + REQUEST_BUFFER_ENTRIES; n++)
      void'(push_request(direct_address(52 + n % 4)));
    for (int n = 0; n < 40; n++)
      void'(push_request(direct_address(52)));
    do begin
      sent = records.size();
      wait_cycles(60);
    end while (records.size() != sent);
    waiting = 0;
    for (int t = 52; t < 56; t++)
      waiting += first_queue[t].size();
    if (waiting != REQUEST_BUFFER_ENTRIES + INGRESS_FIFO_ENTRIES)
      fail($sformatf("bench: %0d requests for targets 52 to 55 accepted and waiting, expected the buffer and the FIFO full",
                     waiting));
    for (int offset = 2; offset <= 13; offset++) begin
      sent = in_flight(52);
      mesh.allow[52] = 1;
      wait_cycles(offset);
      mesh.allow[52] = 1;
      wait_cycles(40);
      if (in_flight(52) != 2 || mesh.allow[52] != 0)
        fail($sformatf("bench: target 52 has %0d sends in flight after two credits, %0d credits not taken",
                       in_flight(52), mesh.allow[52]));
    end
    for (int t = 52; t < 56; t++)
      mesh.hold_credit[t] = 1'b0;
    wait_drain(40, 30000);

    // R2 on W: target 63 (limit 1), the highest index, which takes over the
    // region of target 56, pops the head of a waiting list of one entry,
    // then of two, around the cycle in which the next request is appended.
    // From the third pass on, one to three requests for target 57, whose
    // credits are held, shift the rotation of bank allocation.
    push_write(target_address(63), target_value(node_of(63), 1));
    push_write(region_control_address(56 - 47), region_control_value(1'b1, 1'b0, 63));
    wait_drain(10);
    mesh.manual[63] = 1'b1;
    mesh.hold_credit[57] = 1'b1;
    for (int pass = 0; pass < 5; pass++) begin
      depth = pass == 0 ? 1 : 2;
      for (int offset = 0; offset < 14; offset++) begin
        for (int n = 1; n < pass; n++)
          void'(push_request(direct_address(57)));
        id = push_request(direct_address(56));
        wait_accepted(id, first);
        wait_state(first, STATE_SENT, 100, "R2 first send");
        mesh.add_response(first, 1'b0, mesh_cycle + 2);
        waiting_list.delete();
        for (int n = 0; n < depth; n++) begin
          id = push_request(direct_address(56));
          wait_accepted(id, second);
          waiting_list.push_back(second);
        end
        wait_cycles(20);
        id = push_request(direct_address(56));
        wait_accepted(id, third);
        waiting_list.push_back(third);
        mesh.add_credit(63, third.accept_cycle + 1 + offset);
        foreach (waiting_list[n]) begin
          wait_state(waiting_list[n], STATE_SENT, 100, n == depth ? "R2 appended request" : "R2 waiting request");
          mesh.add_response(waiting_list[n], 1'b0, mesh_cycle + 2);
          mesh.add_credit(63, mesh_cycle + 3);
        end
        wait_cycles(10);
      end
    end
    mesh.manual[63] = 1'b0;
    mesh.hold_credit[57] = 1'b0;
    wait_drain(10);
    push_write(region_control_address(56 - 47), region_control_value(1'b1, 1'b0, 56));

    // R2 on R: target 54 (limit 2) re-sends its only retried request around
    // the cycle in which a second retry is appended
    mesh.manual[54] = 1'b1;
    for (int offset = -4; offset <= 4; offset++) begin
      id = push_request(direct_address(54));
      wait_accepted(id, first);
      id = push_request(direct_address(54));
      wait_accepted(id, second);
      wait_state(second, STATE_SENT, 100, "R2 second send");
      mesh.add_response(first, 1'b1, mesh_cycle + 2);
      wait_cycles(10);
      start = mesh_cycle + 3;
      mesh.add_credit(54, start, 1'b1);
      mesh.add_response(second, 1'b1, start + offset);
      wait_state(first, STATE_SENT, 100, "R2 re-send of the popped request");
      mesh.add_response(first, 1'b0, mesh_cycle + 2);
      mesh.add_credit(54, mesh_cycle + 3);
      mesh.add_credit(54, mesh_cycle + 4, 1'b1);
      wait_state(second, STATE_RETRIED, 100, "R2 retry of the appended request");
      wait_state(second, STATE_SENT, 100, "R2 re-send of the appended request");
      mesh.add_response(second, 1'b0, mesh_cycle + 2);
      mesh.add_credit(54, mesh_cycle + 3);
      wait_drain(10);
    end
    mesh.manual[54] = 1'b0;

    // R2 on W of every target (limit 1): W[t] holds two settled requests,
    // and its head is picked in the decision cycle of a third, whose credit
    // comes two cycles after its e0, so that the pop meets the append on a
    // list of two
    for (int t = 0; t < 64; t++)
      push_write(target_address(t), target_value(node_of(t), 1));
    wait_drain(10);
    for (int t = 0; t < 64; t++) begin
      reach_target(t);
      mesh.manual[t] = 1'b1;
      id = push_request(address_for_target(t));
      wait_accepted(id, first);
      wait_state(first, STATE_SENT, 100, "R2 sweep first send");
      mesh.add_response(first, 1'b0, mesh_cycle + 2);
      waiting_list.delete();
      for (int n = 0; n < 2; n++) begin
        id = push_request(address_for_target(t));
        wait_accepted(id, second);
        waiting_list.push_back(second);
      end
      wait_cycles(12);
      trigger_target = t;
      trigger_offset = 2;
      trigger_credit_id = push_request(address_for_target(t));
      wait_accepted(trigger_credit_id, third);
      waiting_list.push_back(third);
      foreach (waiting_list[n]) begin
        wait_state(waiting_list[n], STATE_SENT, 100, "R2 sweep waiting request");
        mesh.add_response(waiting_list[n], 1'b0, mesh_cycle + 2);
        mesh.add_credit(t, mesh_cycle + 3);
      end
      wait_drain(10);
      mesh.manual[t] = 1'b0;
    end
    restore_last_region();
  endtask

  // RETRIES
  task automatic test_retry();
    int unsigned id;
    flit_record first;
    flit_record second;
    flit_record blocker;
    int same_bank;
    int sent;
    int target;
    int loaded_targets[4] = '{62, 12, 57, 5};
    logic [51:0] address;
    int resend_fastest;
    int resend_slowest;
    int latency;
    longint start;
    longint last;
    int total;
    int bank_zero;
    push_standard_map(15);
    for (int t = 0; t < 48; t++)
      push_write(target_address(t), target_value(node_of(t), t % 15 + 1));
    push_write(target_address(57), target_value(node_of(57), 1));
    push_write(target_address(59), target_value(node_of(59), 2));
    push_write(target_address(62), target_value(node_of(62), 1));
    wait_drain();

    // retry storm
    mesh.retry_percent = 75;
    mesh.early_grant_percent = 30;
    mesh.response_delay_min = 1;
    mesh.response_delay_max = 12;
    mesh.credit_delay_min = 0;
    mesh.credit_delay_max = 20;
    for (int n = 0; n < 900; n++)
      void'(push_request(random.chance(70) ? hashed_address() : direct_address(random.range(48, 56))));
    wait_drain(40, 40000);
    mesh.retry_percent = 0;
    mesh.early_grant_percent = 0;

    // R1: retry and grant for one target in either order and the same cycle
    mesh.manual[57] = 1'b1;
    for (int offset = -3; offset <= 3; offset++) begin
      id = push_request(direct_address(57));
      wait_accepted(id, first);
      wait_state(first, STATE_SENT, 100, "R1 send");
      start = mesh_cycle + 4;
      mesh.add_response(first, 1'b1, start);
      mesh.add_credit(57, start + offset, 1'b1);
      wait_state(first, STATE_RETRIED, 100, "R1 retry");
      wait_state(first, STATE_SENT, 60, "R1 re-send");
      if (last_credit_cycle[57] - first.retry_cycle != offset)
        fail($sformatf("bench: R1 grant %0d cycles after the retry, intended %0d",
                       last_credit_cycle[57] - first.retry_cycle, offset));
      wait_cycles(20);
      mesh.add_response(first, 1'b0, mesh_cycle + 1);
      mesh.add_credit(57, mesh_cycle + 2);
      wait_drain(10);
    end
    mesh.manual[57] = 1'b0;

    // R1: two credits racing one retry, target 59 (limit 2)
    mesh.manual[59] = 1'b1;
    for (int offset = -2; offset <= 2; offset++) begin
      id = push_request(direct_address(59));
      wait_accepted(id, first);
      id = push_request(direct_address(59));
      wait_accepted(id, second);
      wait_state(second, STATE_SENT, 100, "R1 second send");
      start = mesh_cycle + 4;
      mesh.add_response(first, 1'b1, start);
      mesh.add_response(second, 1'b0, start + 1);
      mesh.add_credit(59, start + offset, 1'b1);
      mesh.add_credit(59, start + 1 - offset);
      wait_state(first, STATE_RETRIED, 100, "R1 retry");
      wait_state(first, STATE_SENT, 60, "R1 re-send");
      wait_cycles(20);
      mesh.add_response(first, 1'b0, mesh_cycle + 1);
      mesh.add_credit(59, mesh_cycle + 2);
      wait_drain(10);
    end
    mesh.manual[59] = 1'b0;

    // A dequeue near a granted re-send: A (target 57) waits in R[57] while
    // B2 waits in W[62]. B2's credit comes near A's grant, so B2's dequeue
    // takes its retry slot around the cycle that A's re-send reads. The
    // send takes the other bank and A keeps the re-send limit.
    mesh.manual[57] = 1'b1;
    mesh.manual[62] = 1'b1;
    same_bank = 0;
    resend_fastest = 1000;
    resend_slowest = 0;
    for (int offset = -4; offset <= 4; offset++) begin
      if (offset == 0)
        continue;
      id = push_request(direct_address(57));
      wait_accepted(id, first);
      wait_state(first, STATE_SENT, 100, "bank block send");
      id = push_request(direct_address(62));
      wait_accepted(id, blocker);
      wait_state(blocker, STATE_SENT, 100, "bank block first send of the other target");
      id = push_request(direct_address(62));
      wait_accepted(id, second);
      mesh.add_response(first, 1'b1, mesh_cycle + 2);
      mesh.add_response(blocker, 1'b0, mesh_cycle + 3);
      wait_state(first, STATE_RETRIED, 100, "bank block retry");
      wait_cycles(16);
      start = mesh_cycle + 6;
      timing.probe_resend(first);
      mesh.add_credit(57, start, 1'b1);
      mesh.add_credit(62, start + offset);
      wait_state(first, STATE_SENT, 40, "bank block re-send");
      wait_state(second, STATE_SENT, 40, "bank block dequeue");
      latency = int'(last_resend_cycle - start);
      if (second.tag / 128 == first.tag / 128) begin
        same_bank++;
        if (latency < resend_fastest)
          resend_fastest = latency;
        if (latency > resend_slowest)
          resend_slowest = latency;
      end
      mesh.add_response(first, 1'b0, mesh_cycle + 2);
      mesh.add_response(second, 1'b0, mesh_cycle + 3);
      mesh.add_credit(57, mesh_cycle + 4);
      mesh.add_credit(62, mesh_cycle + 5);
      wait_drain(10);
    end
    $display("bench: %0d re-sends with a dequeue into their bank nearby, %0d to %0d cycles after the grant",
             same_bank, resend_fastest, resend_slowest);
    mesh.manual[57] = 1'b0;
    mesh.manual[62] = 1'b0;

    // retry buffer full, then one bank kept full while the other turns
    // over; each bank takes its turn as the full one
    for (int t = 0; t < 48; t++)
      push_write(target_address(t), target_value(node_of(t), t == 5 || t == 12 ? 1 : 15));
    wait_drain();
    for (int full_bank = 0; full_bank < 2; full_bank++) begin
      // the hashed targets of the loaded re-sends below get none of it, so
      // that none of their sends waits in the full bank
      mesh.hold_response_bank[0] = 1'b1;
      mesh.hold_response_bank[1] = 1'b1;
      for (int n = 0; n < 420; n++) begin
        do
          address = hashed_address();
        while (reference.target_of(address) == 5 || reference.target_of(address) == 12);
        void'(push_request(address));
      end
      wait_agent_empty();
      wait_cycles(100);
      last = last_injection_cycle;
      wait_cycles(60);
      count_slots(total, bank_zero);
      if (total != RETRY_BUFFER_ENTRIES)
        fail($sformatf("%0d sends on the mesh with every response held, the retry buffer holds %0d",
                       total, RETRY_BUFFER_ENTRIES));
      if (last_injection_cycle != last)
        fail("a send went out with the retry buffer full");

      mesh.hold_response_bank[1 - full_bank] = 1'b0;
      mesh.retry_percent = 30;
      mesh.response_delay_min = 1;
      mesh.response_delay_max = 4;
      mesh.credit_delay_min = 0;
      mesh.credit_delay_max = 6;
      wait_cycles(200);
      count_slots(total, bank_zero);
      if ((full_bank == 0 ? bank_zero : total - bank_zero) != 128)
        fail($sformatf("bench: retry bank %0d holds %0d slots, expected it full", full_bank,
                       full_bank == 0 ? bank_zero : total - bank_zero));

      mesh.hold_response_bank[full_bank] = 1'b0;
      mesh.retry_percent = 0;
      wait_drain(40, 30000);
    end

    // A granted re-send under full send load, for two direct and two
    // hashed targets of limit 1. The waiting lists of targets 48 to 51 are
    // sent from in every cycle and no other re-send becomes due, so the
    // traffic condition holds and the re-send keeps its limit.
    for (int t = 48; t < 52; t++)
      mesh.hold_credit[t] = 1'b1;
    for (int n = 0; n < 600; n++)
      void'(push_request(direct_address(48 + n % 4)));
    do begin
      wait_cycles(1);
      sent = 0;
      for (int t = 48; t < 52; t++)
        sent += first_queue[t].size();
    end while (sent < 360);
    for (int t = 48; t < 52; t++)
      mesh.hold_credit[t] = 1'b0;
    wait_cycles(20);
    foreach (loaded_targets[i]) begin
      target = loaded_targets[i];
      start = mesh_cycle;
      while (!target_idle(target) && mesh_cycle - start < 400)
        wait_cycles(1);
      if (!target_idle(target))
        fail($sformatf("bench: target %0d not idle before its loaded re-send", target));
      mesh.manual[target] = 1'b1;
      id = push_request_front(address_for_target(target));
      wait_accepted(id, first);
      wait_state(first, STATE_SENT, 200, "loaded send");
      mesh.add_response(first, 1'b1, mesh_cycle + 2);
      wait_state(first, STATE_RETRIED, 400, "loaded retry");
      timing.probe_resend(first);
      wait_cycles(10);
      mesh.add_credit(target, mesh_cycle + 1, 1'b1);
      start = mesh_cycle;
      while (first.grant_cycle < 0 && mesh_cycle - start < 400)
        wait_cycles(1);
      wait_state(first, STATE_SENT, RESEND_LATENCY_LIMIT + 1, "granted re-send under load");
      if (first.state == STATE_SENT)
        $display("bench: re-send under load %0d cycles after its grant", last_resend_cycle - first.grant_cycle);
      mesh.add_response(first, 1'b0, mesh_cycle + 2);
      mesh.add_credit(target, mesh_cycle + 3);
      wait_state(first, STATE_DONE, 400, "loaded accept");
    end
    foreach (loaded_targets[i])
      mesh.manual[loaded_targets[i]] = 1'b0;
    wait_drain(40, 30000);

    due_queue_walk(40);
    retry_after_pick_cases();
  endtask

  // DUE QUEUE WALK
  // In each burst two targets of 48 to 51 (limit 4) hold four retried
  // requests each without a credit and get a grant a cycle, taking turns,
  // while two targets of 52 to 55 (limit 15) have their four sends each
  // retried one a cycle with credits in hand, also taking turns. Both kinds
  // append in the same cycles, so the due queue builds a backlog of up to
  // eight entries, and each entry waits while others of its lane are
  // written with a different target. The tail only moves on appends, and
  // 40 bursts take it twice round all 256 entries.
  task automatic due_queue_walk(int bursts);
    flit_record granted[$];
    flit_record spare[$];
    flit_record record;
    int unsigned id;
    int a[2];
    int b[2];
    longint p;
    for (int t = 48; t < 56; t++)
      push_write(target_address(t), target_value(node_of(t), t < 52 ? 4 : 15));
    wait_drain(20);
    for (int n = 0; n < bursts; n++) begin
      a[0] = 48 + n % 4;
      a[1] = 48 + (n + 1) % 4;
      b[0] = 52 + n % 4;
      b[1] = 52 + (n + 2) % 4;
      granted.delete();
      spare.delete();
      for (int i = 0; i < 8; i++) begin
        mesh.manual[a[i % 2]] = 1'b1;
        mesh.manual[b[i % 2]] = 1'b1;
        id = push_request(direct_address(a[i % 2]));
        wait_accepted(id, record);
        granted.push_back(record);
        id = push_request(direct_address(b[i % 2]));
        wait_accepted(id, record);
        spare.push_back(record);
      end
      foreach (granted[i])
        wait_state(granted[i], STATE_SENT, 100, "due queue walk send");
      foreach (spare[i])
        wait_state(spare[i], STATE_SENT, 100, "due queue walk send");
      foreach (granted[i])
        mesh.add_response(granted[i], 1'b1, mesh_cycle + 2 + i);
      foreach (granted[i])
        wait_state(granted[i], STATE_RETRIED, 40, "due queue walk retry");
      p = mesh_cycle + 4;
      for (int i = 0; i < 8; i++) begin
        mesh.add_response(spare[i], 1'b1, p + i);
        mesh.add_credit(a[i % 2], p + 1 + i, 1'b1);
      end
      foreach (granted[i])
        wait_state(granted[i], STATE_SENT, 60, "due queue walk granted re-send");
      foreach (spare[i])
        wait_state(spare[i], STATE_SENT, 60, "due queue walk re-send with its credit");
      foreach (granted[i]) begin
        accept_and_return(granted[i], a[i % 2], 2 + i);
        accept_and_return(spare[i], b[i % 2], 10 + i);
        mesh.add_credit(b[i % 2], mesh_cycle + 20 + i, 1'b1);
      end
      wait_drain(10);
      for (int i = 0; i < 2; i++) begin
        mesh.manual[a[i]] = 1'b0;
        mesh.manual[b[i]] = 1'b0;
      end
    end
    $display("bench: due queue walk of %0d bursts", bursts);
  endtask

  // RETRY AFTER A PICK
  // R[t] and C[t] are registered counts with pending flags, so the append
  // tests must see them net of a re-send picked in the cycle before. The
  // retry of X (target 50, limit 2) reaches R[X] in a-1 with its credit,
  // and a grant of H (target 51, limit 1) arrives there too, so H waits a
  // cycle in the due queue. A of target t reaches R[t] in a with its credit
  // and is picked from the head in c = a+1. B's retry reaches R[t] in
  // c + delay. With credit case 0 C[t] still covers B after A's pick
  // (limit 4). With 1 it is one short (limit 3) and B goes with a grant
  // eight cycles later. With 2 it is one short and a grant of t is
  // registered at the port (g1) in the cycle B reaches R[t], and with 3 the
  // grant's port cycle is that cycle. Every re-send is a probe and must
  // show once, in the cycle that the due queue gives it.
  localparam int SIDE_COVERED = 50;
  localparam int SIDE_GRANTED = 51;

  int retry_after_pick_fastest;
  int retry_after_pick_slowest;

  task automatic retry_after_pick(int target, int delay, int credit_case);
    flit_record held;
    flit_record covered;
    flit_record first;
    flit_record second;
    flit_record expected[4];
    longint shown[4];
    int unsigned id;
    longint a;
    longint grant;
    longint due;
    string name;
    name = $sformatf("retry after pick, target %0d, delay %0d, credit case %0d", target, delay, credit_case);
    push_write(target_address(target), target_value(node_of(target), credit_case == 0 ? 4 : 3));
    push_write(target_address(SIDE_COVERED), target_value(node_of(SIDE_COVERED), 2));
    push_write(target_address(SIDE_GRANTED), target_value(node_of(SIDE_GRANTED), 1));
    wait_drain(20);
    mesh.manual[target] = 1'b1;
    mesh.manual[SIDE_COVERED] = 1'b1;
    mesh.manual[SIDE_GRANTED] = 1'b1;
    retried_waiting(SIDE_GRANTED, held);
    id = push_request(direct_address(SIDE_COVERED));
    wait_accepted(id, covered);
    id = push_request(address_for_target(target));
    wait_accepted(id, first);
    id = push_request(address_for_target(target));
    wait_accepted(id, second);
    wait_state(covered, STATE_SENT, 100, name);
    wait_state(first, STATE_SENT, 100, name);
    wait_state(second, STATE_SENT, 100, name);
    if (held == null || covered == null || first == null || second == null)
      return;

    wait_cycles(4);
    a = mesh_cycle + 6;
    case (credit_case)
      1:       grant = a + delay + 8;
      3:       grant = a + delay + 1;
      default: grant = a + delay;
    endcase
    mesh.add_response(covered, 1'b1, a - 3);
    mesh.add_response(first, 1'b1, a - 2);
    mesh.add_credit(SIDE_GRANTED, a - 2, 1'b1);
    mesh.add_response(second, 1'b1, a + delay - 1);
    if (credit_case != 0)
      mesh.add_credit(target, grant, 1'b1);
    wait_state(second, STATE_RETRIED, 20, name);
    expected = '{covered, held, first, second};
    foreach (expected[i])
      if (expected[i].state != STATE_RETRIED)
        fail($sformatf("%s: id %0d re-sent before the last retry reached the port", name, expected[i].id));
    foreach (expected[i])
      timing.probe_resend(expected[i]);
    resend_log.delete();
    resend_log_cycle.delete();

    // X, H and A show in a+3 to a+5; B right behind A, or with its grant
    shown = '{a + 3, a + 4, a + 5, credit_case % 2 == 1 ? grant + 5 : a + 5 + (delay > 1 ? delay : 1)};
    foreach (expected[i])
      wait_state(expected[i], STATE_SENT, 30, name);
    wait_cycles(2);
    if (resend_log.size() != 4)
      fail($sformatf("%s: %0d re-sends shown, expected 4", name, resend_log.size()));
    for (int i = 0; i < 4 && i < resend_log.size(); i++)
      if (resend_log[i] != expected[i] || resend_log_cycle[i] != shown[i])
        fail($sformatf("%s: re-send %0d is id %0d of target %0d in cycle %0d, expected id %0d of target %0d in cycle %0d",
                       name, i, resend_log[i].id, resend_log[i].target, resend_log_cycle[i],
                       expected[i].id, expected[i].target, shown[i]));

    if (resend_log.size() == 4) begin
      due = credit_case == 0 ? a + delay - 1 : grant;
      if (resend_log_cycle[3] - due < retry_after_pick_fastest)
        retry_after_pick_fastest = int'(resend_log_cycle[3] - due);
      if (resend_log_cycle[3] - due > retry_after_pick_slowest)
        retry_after_pick_slowest = int'(resend_log_cycle[3] - due);
    end

    // X, A and, with its credit in hand, B get their grants late
    accept_and_return(covered, SIDE_COVERED, 2);
    accept_and_return(held, SIDE_GRANTED, 3);
    accept_and_return(first, target, 4);
    accept_and_return(second, target, 5);
    mesh.add_credit(SIDE_COVERED, mesh_cycle + 7, 1'b1);
    mesh.add_credit(target, mesh_cycle + 8, 1'b1);
    if (credit_case == 0)
      mesh.add_credit(target, mesh_cycle + 9, 1'b1);
    wait_drain(20);
    mesh.manual[target] = 1'b0;
    mesh.manual[SIDE_COVERED] = 1'b0;
    mesh.manual[SIDE_GRANTED] = 1'b0;
  endtask

  task automatic retry_after_pick_cases();
    int targets[3] = '{0, 33, 63};
    retry_after_pick_fastest = 1000;
    retry_after_pick_slowest = 0;
    wait_drain(20);
    foreach (targets[i]) begin
      reach_target(targets[i]);
      for (int delay = 0; delay <= 2; delay++)
        for (int credit_case = 0; credit_case <= 3; credit_case++)
          retry_after_pick(targets[i], delay, credit_case);
      restore_last_region();
    end
    $display("bench: retry after a pick on targets 0, 33 and 63, re-send of the last retry %0d to %0d cycles after it was due",
             retry_after_pick_fastest, retry_after_pick_slowest);
  endtask

  // RESETS
  task automatic push_mixed_traffic(int count);
    for (int n = 0; n < count; n++) begin
      case (random.range(0, 5))
        0: void'(push_request(unmatched_address()));
        1, 2: void'(push_request(direct_address(random_direct_target())));
        default: void'(push_request(hashed_address()));
      endcase
    end
  endtask

  task automatic wait_accepted_count(int count);
    int target_count;
    target_count = records.size() + count;
    while (records.size() < target_count)
      @(mesh_step_done);
  endtask

  // queued flits after the one on the port give way to a new sequence
  task automatic replace_agent_queue();
    while (agent_queue.size() > (agt_req_valid ? 1 : 0))
      void'(agent_queue.pop_back());
  endtask

  task automatic test_resets();
    fill_percent = 60;
    mesh.retry_percent = 20;
    mesh.early_grant_percent = 20;
    push_standard_map(8);
    wait_drain();

    // mesh reset alone in mid-traffic; the FIFO keeps what the agent sends
    push_mixed_traffic(400);
    wait_accepted_count(150);
    fork
      mesh_reset_pulse(30);
      begin
        wait_cycles(2);
        replace_agent_queue();
        push_write(target_address(50), target_value(8'hC5, 4));
        push_write(region_base_address(1), 64'(DIRECT_BASE_PAGE));
        push_write(region_limit_address(1), 64'(DIRECT_BASE_PAGE + 40'hFFFF));
        push_write(region_control_address(1), region_control_value(1'b1, 1'b0, 50));
        for (int n = 0; n < 6; n++)
          void'(push_request(direct_address(48)));
        void'(push_request(hashed_address()));
        push_read(ADDRESS_SLICE_COUNT);
        push_read(region_control_address(1));
        for (int n = 0; n < 20; n++)
          void'(push_request(random.chance(80) ? direct_address(48) : unmatched_address()));
      end
    join
    wait_drain();

    // configuration after a mesh reset: reset values but for the writes above
    read_all_registers();
    for (int t = 0; t < 64; t++)
      push_read(target_address(t));
    wait_drain();

    // agent reset alone in mid-traffic; the configuration stays
    push_standard_map(8);
    wait_drain();
    push_mixed_traffic(400);
    wait_accepted_count(120);
    agent_reset_pulse(6);
    wait_accepted_count(60);
    agent_reset_pulse(1);
    wait_drain();
    read_all_registers();
    for (int t = 0; t < 64; t++)
      push_read(target_address(t));
    push_mixed_traffic(60);
    wait_drain();

    // resets on an idle port, then an access in the first cycle after each
    fork
      mesh_reset_pulse(4);
      begin
        wait_cycles(2);
        push_write(target_address(48), target_value(8'h3C, 2));
        push_write(region_base_address(0), 64'(DIRECT_BASE_PAGE));
        push_write(region_limit_address(0), 64'(DIRECT_BASE_PAGE + 40'hFFFF));
        push_write(region_control_address(0), region_control_value(1'b1, 1'b0, 48));
        void'(push_request(direct_address(48)));
        void'(push_request(direct_address(48)));
      end
    join
    wait_drain();
    fork
      agent_reset_pulse(3);
      begin
        @(posedge clk_agent);
        void'(push_request(direct_address(48)));
        void'(push_request(unmatched_address()));
      end
    join
    wait_drain();
    mesh.retry_percent = 0;
    mesh.early_grant_percent = 0;
  endtask

  // FILL PASS-THROUGH
  task automatic test_passthrough();
    logic [511:0] data;
    for (int b = 0; b < 512; b++) begin
      data = '0;
      data[b] = 1'b1;
      fill_queue_valid.push_back(1'b1);
      fill_queue_data.push_back(data);
    end
    for (int b = 0; b < 512; b++) begin
      data = '1;
      data[b] = 1'b0;
      fill_queue_valid.push_back(1'b1);
      fill_queue_data.push_back(data);
    end
    for (int n = 0; n < 400; n++) begin
      for (int w = 0; w < 8; w++)
        data[w * 64 +: 64] = random.word();
      fill_queue_valid.push_back(n % 3 != 1 && n % 7 != 5);
      fill_queue_data.push_back(n % 11 == 0 ? '0 : n % 13 == 0 ? '1 : data);
    end
    for (int n = 0; n < 40; n++)
      void'(push_request(unmatched_address()));
    while (fill_queue_valid.size() > 0)
      wait_cycles(1);
    fill_percent = 0;
    wait_cycles(4);
  endtask

  // RANDOM TRAFFIC
  task automatic random_region_write();
    int r;
    logic [39:0] base;
    r = random.chance(85) ? random.range(0, reference.regions - 1) : random.range(0, MAX_REGIONS - 1);
    base = 40'(random.word());
    case (random.range(0, 2))
      0: push_write(region_base_address(r), 64'(base));
      1: push_write(region_limit_address(r), 64'(base | 40'(random.word() % (64'd1 << random.range(0, 38)))));
      default: push_write(region_control_address(r), region_control_value(random.chance(85), random.chance(40),
                                                                             random.range(0, 63)));
    endcase
  endtask

  task automatic random_configuration();
    logic [39:0] base;
    logic [39:0] size;
    int regions;
    regions = random.range(4, reference.regions);
    for (int r = 0; r < regions; r++) begin
      base = 40'(random.word());
      size = 40'(random.word() % (64'd1 << random.range(0, 36)));
      if (base > 40'hFF_FFFF_FFFF - size)
        base = 40'hFF_FFFF_FFFF - size;
      push_write(region_base_address(r), 64'(base));
      push_write(region_limit_address(r), 64'(base + size));
      push_write(region_control_address(r), region_control_value(random.chance(90), random.chance(40),
                                                                 random.range(0, 63)));
    end
    push_write(ADDRESS_HASH_MASK, random.word() | 64'h0000_0000_00FF_F000);
    push_write(ADDRESS_SLICE_COUNT, 64'(40 + 4 * random.range(0, 2)));
    for (int t = 0; t < 64; t++)
      push_write(target_address(t), target_value(8'(random.range(0, 255)), random.range(1, 15)));
  endtask

  function automatic logic [51:0] random_mapped_address();
    int r;
    for (int attempt = 0; attempt < 20; attempt++) begin
      r = random.range(0, reference.regions - 1);
      if (reference.region_enable[r] && reference.region_base[r] <= reference.region_limit[r])
        return address_in(reference.region_base[r], reference.region_limit[r]);
    end
    return random.word();
  endfunction

  task automatic test_random();
    int choice;
    int target;
    int held_target;
    longint hold_until;
    mesh.retry_percent = (seed % 3 == 0) ? 55 : (seed % 3 == 1) ? 10 : 30;
    mesh.early_grant_percent = 25;
    mesh.response_delay_min = 1;
    mesh.response_delay_max = random.range(2, 12);
    mesh.credit_delay_min = 0;
    mesh.credit_delay_max = random.range(2, 24);
    fill_percent = random.range(0, 100);
    random_configuration();
    wait_drain();
    agent_gap_percent = random.range(0, 30);
    held_target = -1;
    hold_until = 0;
    for (int batch = 0; batch < 40; batch++) begin
      for (int n = 0; n < 40; n++) begin
        choice = random.range(0, 99);
        if (choice < 78) begin
          void'(push_request(random_mapped_address()));
        end else if (choice < 86) begin
          void'(push_request(52'(random.word())));
        end else if (choice < 90) begin
          random_region_write();
        end else if (choice < 91) begin
          push_write(ADDRESS_HASH_MASK, random.word());
        end else if (choice < 93) begin
          push_write(ADDRESS_SLICE_COUNT, random.chance(85) ? 64'(40 + 4 * random.range(0, 2)) : 64'(random.range(0, 63)));
        end else if (choice < 94) begin
          push_write(ADDRESS_STATUS, 64'(random.range(0, 3)));
        end else if (choice < 98) begin
          case (random.range(0, 3))
            0: push_read(12'(random.range(0, 127)));
            1: push_read(12'h100 + 12'(random.range(0, 3)));
            2: push_read(target_address(random.range(0, 63)));
            default: push_read(12'(random.range(0, 4095)));
          endcase
        end else begin
          // TARGET rewrite, only where the outcome is known when it is accepted
          if (agent_queue.size() == 0) begin
            target = random.range(0, 63);
            if (target_idle(target))
              push_write(target_address(target), target_value(8'(random.range(0, 255)), random.range(1, 15)));
          end
        end
      end
      while (agent_queue.size() > 8)
        wait_cycles(1);
      if (held_target >= 0 && mesh_cycle >= hold_until) begin
        mesh.hold_credit[held_target] = 1'b0;
        held_target = -1;
      end
      if (held_target < 0 && random.chance(30)) begin
        held_target = random.range(0, 63);
        mesh.hold_credit[held_target] = 1'b1;
        hold_until = mesh_cycle + random.range(20, 200);
      end
    end
    if (held_target >= 0)
      mesh.hold_credit[held_target] = 1'b0;
    agent_gap_percent = 0;
  endtask

  // MAIN
  initial begin
    mesh_period = 1.0;
    if (!$value$plusargs("period_ns=%f", mesh_period))
      mesh_period = 1.0;
    agent_period = 1.25 * mesh_period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("shown_errors=%d", shown_errors))
      shown_errors = 40;
    if (!$value$plusargs("sync_late=%d", sync_late_percent))
      sync_late_percent = 0;
    sync_model_active = 1'b0;
    pair_pending = 1'b0;
    late_pending = 1'b0;
    last_agent_edge = 0.0;

    clk_mesh = 1'b0;
    clk_agent = 1'b0;
    rst_mesh_n = 1'b0;
    rst_agent_n = 1'b0;
    agent_reset_fall_time = 0.0;
    agt_req_valid = 1'b0;
    agt_req_flit = '0;
    msh_crd_valid = 1'b0;
    msh_crd_target = '0;
    msh_rsp_valid = 1'b0;
    msh_rsp_retry = 1'b0;
    msh_rsp_tag = '0;
    fill_in_valid = 1'b0;
    fill_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    mesh_cycle = 0;
    agent_cycle = 0;
    errors = 0;
    next_id = 1;
    scan_start = 0;
    capture_reads = 1'b0;
    agent_gap_percent = 0;
    trigger_id = 0;
    trigger_read = 1'b0;
    trigger_credit_id = 0;
    trigger_grants_id = 0;
    fill_percent = 50;
    last_config_accept = -1000;
    mesh_in_reset = 1'b1;
    mesh_reset_fall_cycle = 0;
    mesh_reset_pending = 1'b0;
    last_injection_cycle = -1000;
    backlog_last = 0;
    mesh_reset_boundary = 0;
    accepted_in_mesh_reset = 0;
    mesh_reset_edges = 0;
    agent_reset_edges = 0;
    agent_epoch = 0;
    limbo_locked = 1'b0;
    injections = 0;
    ingress_measure = 1'b0;
    ingress_started = 1'b0;
    ingress_cycles = 0;
    ingress_accepted = 0;
    egress_measure = 1'b0;
    egress_cycles = 0;
    egress_injections = 0;
    egress_dry_cycles = 0;
    for (int g = 0; g < 256; g++)
      tag_owner[g] = null;
    for (int i = 0; i < 2; i++) begin
      fill_history_valid[i] = 1'b0;
      fill_history_data[i] = '0;
    end
    for (int t = 0; t < 64; t++) begin
      spent[t] = 0;
      returned[t] = 0;
      active[t] = 0;
      last_activity[t] = -1000;
      eligible_since[t] = -1;
      last_credit_cycle[t] = -1;
    end
    random = new(longint'(seed) + 64'(test_name.len()) * 1000);
    reference = new();
    mesh = new(random);
    timing = new();
    $display("bench: test %s seed %0d clk_mesh %0.3f ns clk_agent %0.3f ns", test_name, seed, mesh_period, agent_period);

    // clk_mesh rises at 0.5, 1.5 ... and clk_agent at 0.3, 1.55, 2.8 ... (in
    // clk_mesh periods), so their edges stay at least 50 ps apart
    fork
      forever #(mesh_period / 2.0) clk_mesh = ~clk_mesh;
      begin
        #(0.3 * mesh_period - 0.02);
        forever begin
          -> agent_sample;
          #0.02 clk_agent = 1'b1;
          #(agent_period / 2.0) clk_agent = 1'b0;
          #(agent_period / 2.0 - 0.02);
        end
      end
      agent_process();
      mesh_process();
      begin
        #(WATCHDOG_NS * mesh_period);
        $display("BENCH FAIL watchdog at %0.1f ns in test %s", $realtime, test_name);
        $finish;
      end
    join_none

    // both resets at their active level from power-up
    repeat (12) @(posedge clk_mesh);
    #(0.35 * mesh_period);
    rst_mesh_n = 1'b1;
    mesh_in_reset = 1'b0;
    repeat (3) @(posedge clk_agent);
    #(0.5 * agent_period);
    rst_agent_n = 1'b1;
    wait_cycles(10);
    check_sync_model();
    discover_regions();

    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "bounds":      test_bounds();
      "one_target":  test_one_target();
      "config":      test_config();
      "credits":     test_credits();
      "retry":       test_retry();
      "resets":      test_resets();
      "passthrough": test_passthrough();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
