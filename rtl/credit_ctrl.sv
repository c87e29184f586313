// Credit control deciding every send to the mesh under per-target credits and the retry protocol.
module credit_ctrl (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          req_valid,
  input  logic [127:0]  req_flit,
  input  logic [5:0]    req_target,
  output logic [9:0]    buffer_free,
  input  logic          crd_valid,
  input  logic [5:0]    crd_target,
  input  logic          rsp_valid,
  input  logic          rsp_retry,
  input  logic [7:0]    rsp_tag,
  input  logic          target_write,
  input  logic [5:0]    target_index,
  input  logic [7:0]    target_node,
  input  logic [3:0]    target_limit,
  output logic [63:0]   target_busy,
  input  logic [5:0]    target_read_index,
  output logic [63:0]   target_read_data,
  input  logic          response_valid,
  input  logic [127:0]  response_flit,
  input  logic [7:0]    response_dest,
  input  logic [1:0]    response_kind,
  input  logic [3:0]    response_count,  // entries held in the response queue
  output logic          response_taken,
  output logic          out_valid,
  output logic [127:0]  out_flit,
  output logic [7:0]    out_dest,
  output logic [7:0]    out_tag,
  output logic [1:0]    out_kind
);

  localparam int TARGETS = 64;

  function automatic logic [TARGETS-1:0] round_robin(input logic [TARGETS-1:0] request,
                                                     input logic [TARGETS-1:0] above);
    logic [2*TARGETS-1:0] both;
    logic [2*TARGETS-1:0] below;
    logic [2*TARGETS-1:0] lowest;
    // requests above the last grant come first, in the low half
    both  = {request, request & above};
    below = both << 1;
    for (int span = 1; span < 2 * TARGETS; span = span * 2) begin
      below = below | (below << span);
    end
    lowest = both & ~below;
    return lowest[2*TARGETS-1:TARGETS] | lowest[TARGETS-1:0];
  endfunction

  function automatic logic [TARGETS-1:0] mask_above(input logic [TARGETS-1:0] grant);
    logic [TARGETS-1:0] above;
    above = grant << 1;
    for (int span = 1; span < TARGETS; span = span * 2) begin
      above = above | (above << span);
    end
    return above;
  endfunction

  function automatic logic [5:0] target_of(input logic [TARGETS-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int t = 0; t < TARGETS; t++) begin
      if (onehot[t]) begin
        index = index | 6'(t);
      end
    end
    return index;
  endfunction

  // MESH RETURN REGISTERS
  logic       credit_valid;
  logic [5:0] credit_target;
  logic       answer_valid;
  logic       answer_retry;
  logic [7:0] answer_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      credit_valid <= crd_valid;
      answer_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_target <= crd_target;
    answer_retry  <= rsp_retry;
    answer_tag    <= rsp_tag;
  end

  // TARGET TABLE
  logic [TARGETS-1:0][3:0] limit;
  logic [5:0]              node_index;
  logic [7:0]              node;
  logic [7:0]              read_node;
  logic [3:0]              read_limit;

  target_table u_target_table (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write       (target_write),
    .write_index (target_index),
    .write_node  (target_node),
    .write_limit (target_limit),
    .lookup_index(node_index),
    .lookup_node (node),
    .read_index  (target_read_index),
    .read_node   (read_node),
    .read_limit  (read_limit),
    .limit       (limit)
  );

  // BUFFER STATE
  logic [TARGETS-1:0]      request_list_ready;
  logic [TARGETS-1:0]      request_list_empty;
  logic [TARGETS-1:0]      retry_list_empty;
  logic [TARGETS-1:0]      retry_list_entered;
  logic [TARGETS-1:0][4:0] retry_list_count;
  logic [TARGETS-1:0]      held_empty;
  logic               slot_ok;
  logic [7:0]         slot;
  logic [127:0]       dequeue_flit;
  logic [127:0]       resend_flit;
  logic [7:0]         resend_tag;

  // CREDITS
  logic [TARGETS-1:0][3:0] credit;          // count with this cycle's pending updates
  logic [TARGETS-1:0]      credit_nonzero;
  logic [TARGETS-1:0]      credit_again;    // still nonzero after a spend now
  logic [TARGETS-1:0]      credit_hit;
  logic [TARGETS-1:0]      covered;         // C[t] covers every request of R[t]

  // PICK PIPELINE
  // A pick in cycle c pops its list in c+1, reads the SRAM at edge c+2 and
  // captures the flit at c+3. A re-send is injected at c+4; a dequeue then
  // or later, from the dequeue queue.
  logic               stage1_resend;
  logic               stage1_dequeue;
  logic [TARGETS-1:0] stage1_onehot;
  logic [5:0]         stage1_target;
  logic               stage2_resend;
  logic               stage2_dequeue;
  logic [5:0]         stage2_target;
  logic               stage3_resend;
  logic               stage3_dequeue;
  logic [5:0]         stage3_target;

  // DEQUEUE QUEUE
  localparam int QUEUE_DEPTH = 4;

  logic [QUEUE_DEPTH-1:0][127:0] dequeue_entry_flit;
  logic [QUEUE_DEPTH-1:0][5:0]   dequeue_entry_target;
  logic [QUEUE_DEPTH-1:0]        dequeue_entry_valid;
  logic [1:0]                    dequeue_head;
  logic [1:0]                    dequeue_tail;
  logic [2:0]                    dequeue_count;
  logic                          dequeue_room;
  logic                          dequeue_valid;
  logic [127:0]                  dequeue_out_flit;
  logic [5:0]                    dequeue_out_target;
  logic                          dequeue_taken;
  logic                          dequeue_push;
  logic                          dequeue_pop;

  // SCHEDULER
  // Re-sends are picked in the order in which they can first go, from the
  // due queue, and are never held back. A dequeue is picked only in a cycle
  // without a re-send and while its pipeline and queue have room for it.
  logic               retry_due;
  logic [5:0]         retry_due_target;
  logic               grant_due;
  logic               due_valid;
  logic [5:0]         due_head_target;
  logic               any_resend;
  logic [5:0]         resend_target;
  logic [TARGETS-1:0] dequeue_ready;
  logic [TARGETS-1:0] dequeue_mask;
  logic [TARGETS-1:0] dequeue_grant;
  logic [TARGETS-1:0] pick_resend;
  logic [TARGETS-1:0] pick_dequeue;
  logic               take_dequeue;

  // A retry that reaches R[t] with its credit already there can go now; a
  // grant can go at once when R[t] holds a request that no credit covers.
  assign retry_due        = |(retry_list_entered & covered);
  assign retry_due_target = target_of(retry_list_entered);
  assign grant_due        = credit_valid && !covered[credit_target] && credit[credit_target] != 4'd15;

  assign any_resend    = due_valid || retry_due || grant_due;
  assign resend_target = due_valid ? due_head_target : (retry_due ? retry_due_target : credit_target);
  assign pick_resend   = any_resend ? (TARGETS'(1) << resend_target) : '0;

  assign dequeue_ready = credit_nonzero & request_list_ready & retry_list_empty;
  assign dequeue_room  = (3'(stage1_dequeue) + 3'(stage2_dequeue) + 3'(stage3_dequeue) + dequeue_count) < 3'(QUEUE_DEPTH);
  assign take_dequeue  = !any_resend && (|dequeue_ready) && dequeue_room;
  assign dequeue_grant = round_robin(dequeue_ready, dequeue_mask);
  assign pick_dequeue  = take_dequeue ? dequeue_grant : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      dequeue_mask <= '0;
    end else if (take_dequeue) begin
      dequeue_mask <= mask_above(dequeue_grant);
    end
  end

  // DUE QUEUE
  // One entry per retried request that has its credit, so 256 never
  // overflow. A retry and a grant of two targets can both append in one
  // cycle, the retry's first, so entry i lies in lane i[0] and each lane
  // takes one write per cycle. With the queue empty the first new entry
  // is picked at once instead of appended.
  localparam int DUE_ROWS = 128;

  logic [7:0]                     due_head;
  logic [7:0]                     due_tail;
  logic [8:0]                     due_count;
  logic                           append_retry;
  logic                           append_grant;
  logic                           append_first;
  logic                           append_second;
  logic [5:0]                     first_target;
  logic [7:0]                     second_slot;
  logic [1:0][DUE_ROWS-1:0][5:0]  due_entry;

  assign due_valid     = (due_count != 9'd0);
  assign append_retry  = retry_due && due_valid;
  assign append_grant  = grant_due && (due_valid || retry_due);
  assign append_first  = append_retry || append_grant;
  assign append_second = append_retry && append_grant;
  assign first_target  = append_retry ? retry_due_target : credit_target;
  assign second_slot   = due_tail + 8'd1;

  for (genvar lane = 0; lane < 2; lane++) begin : g_due_lane
    logic       lane_write;
    logic [6:0] lane_row;
    logic [5:0] lane_target;

    // the first entry goes to lane due_tail[0], the second to the other
    assign lane_write  = (append_first && due_tail[0] == 1'(lane)) || (append_second && due_tail[0] != 1'(lane));
    assign lane_row    = (due_tail[0] == 1'(lane)) ? due_tail[7:1] : second_slot[7:1];
    assign lane_target = (due_tail[0] == 1'(lane)) ? first_target : credit_target;

    for (genvar row = 0; row < DUE_ROWS; row++) begin : g_due_row
      logic       row_clock;
      logic [5:0] target_value;

      clock_gate u_gate (
        .clk      (clk),
        .enable   ((lane_write && lane_row == 7'(row)) || reset),
        .scan_en  (scan_en),
        .gated_clk(row_clock)
      );

      always_ff @(posedge row_clock) begin
        target_value <= lane_target;
      end

      assign due_entry[lane][row] = target_value;
    end
  end

  assign due_head_target = due_entry[due_head[0]][due_head[7:1]];

  always_ff @(posedge clk) begin
    if (reset) begin
      due_head  <= '0;
      due_tail  <= '0;
      due_count <= '0;
    end else begin
      if (due_valid) begin
        due_head <= due_head + 8'd1;
      end
      due_tail  <= due_tail + 8'(append_first) + 8'(append_second);
      due_count <= due_count + 9'(append_first) + 9'(append_second) - 9'(due_valid);
    end
  end

  // CREDIT DECISION
  // A request finds a credit only with W[t] and R[t] empty and no re-send of
  // t picked in the cycle before, so it never waits behind its own target;
  // one picked two cycles before leaves at the request's earliest edge. A
  // request taken from W[t] counts until it has left the pick pipeline and
  // the dequeue queue, so that a later request cannot pass it.
  localparam int CREDITED_DEPTH = 4;

  logic [TARGETS-1:0] request_onehot;
  logic [TARGETS-1:0] credit_found;
  logic               dequeue_pending;
  logic [2:0]         credited_count;
  logic               direct;
  logic               enqueue;

  assign request_onehot = TARGETS'(1) << req_target;
  assign credit_found   = request_list_empty & retry_list_empty & credit_nonzero
                        & ~(stage1_resend ? stage1_onehot : '0);

  always_comb begin
    dequeue_pending = (stage1_dequeue && stage1_target == req_target)
                   || (stage2_dequeue && stage2_target == req_target)
                   || (stage3_dequeue && stage3_target == req_target);
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (dequeue_entry_valid[entry] && dequeue_entry_target[entry] == req_target) begin
        dequeue_pending = 1'b1;
      end
    end
  end

  assign direct  = req_valid
                && credit_found[req_target]
                && !dequeue_pending
                && credited_count < 3'(CREDITED_DEPTH);
  assign enqueue = req_valid && !direct;

  // CREDIT COUNTS
  // The count register takes a cycle's credit and spends one edge late.
  // At most one pick or request spends a target's credit in a cycle.
  logic [TARGETS-1:0] write_hit;
  logic [TARGETS-1:0] pending_credit;
  logic [TARGETS-1:0] pending_spend;

  assign credit_hit = credit_valid ? (TARGETS'(1) << credit_target) : '0;
  assign write_hit  = target_write ? (TARGETS'(1) << target_index) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_credit <= '0;
    end else begin
      pending_credit <= credit_hit & ~write_hit;
    end
  end

  for (genvar t = 0; t < TARGETS; t++) begin : g_credit
    logic [3:0] stored;
    logic [4:0] total;
    logic       spend;

    assign spend = pick_resend[t] || pick_dequeue[t] || (direct && request_onehot[t]);

    always_ff @(posedge clk) begin
      if (reset) begin
        pending_spend[t] <= 1'b0;
      end else begin
        pending_spend[t] <= spend && !write_hit[t];
      end
    end

    // a credit that would take the count past 15 is dropped
    assign total     = 5'(stored) + 5'(pending_credit[t]) - 5'(pending_spend[t]);
    assign credit[t] = (total > 5'd15) ? 4'd15 : total[3:0];

    assign credit_nonzero[t] = (credit[t] != 4'd0);
    assign credit_again[t]   = (credit[t] > 4'd1) || (credit_nonzero[t] && credit_hit[t]);
    assign covered[t]        = ({1'b0, credit[t]} >= retry_list_count[t]);

    always_ff @(posedge clk) begin
      if (reset) begin
        stored <= '0;
      end else if (write_hit[t]) begin
        stored <= target_limit;
      end else begin
        stored <= credit[t];
      end
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_resend  <= 1'b0;
      stage1_dequeue <= 1'b0;
      stage2_resend  <= 1'b0;
      stage2_dequeue <= 1'b0;
      stage3_resend  <= 1'b0;
      stage3_dequeue <= 1'b0;
    end else begin
      stage1_resend  <= any_resend;
      stage1_dequeue <= take_dequeue;
      stage2_resend  <= stage1_resend;
      stage2_dequeue <= stage1_dequeue;
      stage3_resend  <= stage2_resend;
      stage3_dequeue <= stage2_dequeue;
    end
  end

  always_ff @(posedge clk) begin
    stage1_onehot <= pick_resend | pick_dequeue;
    stage2_target <= stage1_target;
    stage3_target <= stage2_target;
  end

  assign stage1_target = target_of(stage1_onehot);

  // DECISION FLIT
  // The request buffer writes an enqueued flit from this register.
  logic [127:0] decision_flit;
  logic         decision_clock;

  clock_gate u_flit_gate (
    .clk      (clk),
    .enable   (req_valid || reset),
    .scan_en  (scan_en),
    .gated_clk(decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    decision_flit <= req_flit;
  end

  // CREDITED QUEUE
  // Entries are kept oldest first. Each waits for the responses queued
  // before it, so that the two leave in stream order. Those responses are
  // queued before every later entry too, so only the head can be free.
  logic [CREDITED_DEPTH-1:0][127:0] credited_entry_flit;
  logic [CREDITED_DEPTH-1:0][5:0]   credited_entry_target;
  logic [CREDITED_DEPTH-1:0]        credited_entry_valid;
  logic [CREDITED_DEPTH-1:0][3:0]   credited_entry_ahead;  // responses queued before it
  logic [CREDITED_DEPTH-1:0][3:0]   ahead_left;
  logic [2:0]                       credited_write;
  logic [3:0]                       ahead_start;
  logic                             credited_valid;
  logic                             credited_taken;

  assign ahead_start    = response_count - 4'(response_taken);
  assign credited_valid = credited_entry_valid[0] && credited_entry_ahead[0] == 4'd0;
  assign credited_write = credited_count - 3'(credited_taken);

  for (genvar entry = 0; entry < CREDITED_DEPTH; entry++) begin : g_credited
    localparam int NEXT = (entry + 1) % CREDITED_DEPTH;

    logic         entry_write;
    logic         entry_clock;
    logic [127:0] flit_value;
    logic [5:0]   target_value;

    assign entry_write       = direct && credited_write == 3'(entry);
    assign ahead_left[entry] = credited_entry_ahead[entry] - 4'(response_taken && credited_entry_ahead[entry] != 4'd0);

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (entry_write || credited_taken || reset),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (entry_write) begin
        flit_value   <= req_flit;
        target_value <= req_target;
      end else begin
        flit_value   <= credited_entry_flit[NEXT];
        target_value <= credited_entry_target[NEXT];
      end
    end

    assign credited_entry_flit[entry]   = flit_value;
    assign credited_entry_target[entry] = target_value;

    always_ff @(posedge clk) begin
      if (reset) begin
        credited_entry_valid[entry] <= 1'b0;
        credited_entry_ahead[entry] <= '0;
      end else if (entry_write) begin
        credited_entry_valid[entry] <= 1'b1;
        credited_entry_ahead[entry] <= ahead_start;
      end else if (credited_taken) begin
        credited_entry_valid[entry] <= (entry < CREDITED_DEPTH - 1) && credited_entry_valid[NEXT];
        credited_entry_ahead[entry] <= ahead_left[NEXT];
      end else begin
        credited_entry_ahead[entry] <= ahead_left[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credited_count <= '0;
    end else begin
      credited_count <= credited_count + 3'(direct) - 3'(credited_taken);
    end
  end

  // DEQUEUE QUEUE REGISTERS
  // The flit captured for a dequeue goes out at once if the egress takes
  // it, and otherwise waits here behind the ones before it.
  assign dequeue_valid      = (dequeue_count != 3'd0) || stage3_dequeue;
  assign dequeue_out_flit   = (dequeue_count != 3'd0) ? dequeue_entry_flit[dequeue_head] : dequeue_flit;
  assign dequeue_out_target = (dequeue_count != 3'd0) ? dequeue_entry_target[dequeue_head] : stage3_target;
  assign dequeue_push       = stage3_dequeue && !(dequeue_count == 3'd0 && dequeue_taken);
  assign dequeue_pop        = dequeue_taken && dequeue_count != 3'd0;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_dequeue
    logic         entry_write;
    logic         entry_clock;
    logic [127:0] flit_value;
    logic [5:0]   target_value;

    assign entry_write = dequeue_push && dequeue_tail == 2'(entry);

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (entry_write || reset),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      flit_value   <= dequeue_flit;
      target_value <= stage3_target;
    end

    assign dequeue_entry_flit[entry]   = flit_value;
    assign dequeue_entry_target[entry] = target_value;

    always_ff @(posedge clk) begin
      if (reset) begin
        dequeue_entry_valid[entry] <= 1'b0;
      end else if (entry_write) begin
        dequeue_entry_valid[entry] <= 1'b1;
      end else if (dequeue_pop && dequeue_head == 2'(entry)) begin
        dequeue_entry_valid[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dequeue_head  <= '0;
      dequeue_tail  <= '0;
      dequeue_count <= '0;
    end else begin
      if (dequeue_push) begin
        dequeue_tail <= dequeue_tail + 2'd1;
      end
      if (dequeue_pop) begin
        dequeue_head <= dequeue_head + 2'd1;
      end
      dequeue_count <= dequeue_count + 3'(dequeue_push) - 3'(dequeue_pop);
    end
  end

  // REQUEST BUFFER
  request_buffer u_request_buffer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .request_valid (req_valid),
    .request_target(req_target),
    .enqueue       (enqueue),
    .stage_flit    (decision_flit),
    .credited      (credit_nonzero | credit_hit),
    .credited_again(credit_again),
    .pick          (pick_dequeue),
    .list_ready    (request_list_ready),
    .list_empty    (request_list_empty),
    .dequeue_flit  (dequeue_flit),
    .free_count    (buffer_free)
  );

  // RETRY BUFFER
  // A send takes its slot in the cycle before its injection edge and
  // stores its flit at that edge.
  logic         send_taken;
  logic [127:0] send_flit;
  logic [5:0]   send_target;
  logic [5:0]   claim_target;

  always_ff @(posedge clk) begin
    claim_target <= send_target;
  end

  retry_buffer u_retry_buffer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .allocate_ok   (slot_ok),
    .allocate_slot (slot),
    .allocate      (send_taken),
    .claim_target  (claim_target),
    .write_flit    (send_flit),
    .response_valid(answer_valid),
    .response_retry(answer_retry),
    .response_tag  (answer_tag),
    .pick          (pick_resend),
    .list_empty    (retry_list_empty),
    .list_entered  (retry_list_entered),
    .list_count    (retry_list_count),
    .held_empty    (held_empty),
    .resend_flit   (resend_flit),
    .resend_tag    (resend_tag)
  );

  // EGRESS
  egress_arbiter u_egress_arbiter (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .resend_valid   (stage3_resend),
    .resend_flit    (resend_flit),
    .resend_tag     (resend_tag),
    .resend_target  (stage3_target),
    .credited_valid (credited_valid),
    .credited_flit  (credited_entry_flit[0]),
    .credited_target(credited_entry_target[0]),
    .dequeue_valid  (dequeue_valid),
    .dequeue_flit   (dequeue_out_flit),
    .dequeue_target (dequeue_out_target),
    .slot_ok        (slot_ok),
    .slot           (slot),
    .response_valid (response_valid),
    .response_flit  (response_flit),
    .response_dest  (response_dest),
    .response_kind  (response_kind),
    .response_taken (response_taken),
    .credited_taken (credited_taken),
    .dequeue_taken  (dequeue_taken),
    .send_taken     (send_taken),
    .send_flit      (send_flit),
    .send_target    (send_target),
    .node_index     (node_index),
    .node           (node),
    .out_valid      (out_valid),
    .out_flit       (out_flit),
    .out_dest       (out_dest),
    .out_tag        (out_tag),
    .out_kind       (out_kind)
  );

  // BUSY
  // A request at the decision makes its target busy from the next edge,
  // before the lists and counts show it.
  logic [TARGETS-1:0] busy_next;

  for (genvar t = 0; t < TARGETS; t++) begin : g_busy
    assign busy_next[t] = (credit[t] != limit[t])
                       || !request_list_empty[t]
                       || !retry_list_empty[t]
                       || !held_empty[t]
                       || (req_valid && request_onehot[t]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      target_busy <= '0;
    end else begin
      target_busy <= busy_next;
    end
  end

  // TARGET READ
  assign target_read_data = {31'd0, target_busy[target_read_index], 4'd0, credit[target_read_index],
                             4'd0, read_limit, 8'd0, read_node};

endmodule
