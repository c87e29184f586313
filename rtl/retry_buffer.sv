// Retry buffer holding every unanswered send in two banks of SRAM, with the retried list of each target.
module retry_buffer (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  output logic           allocate_ok,     // a slot is free in the bank not read at the next edge
  output logic [7:0]     allocate_slot,
  input  logic           allocate,        // a send takes allocate_slot and stores its flit at the next edge
  input  logic [5:0]     claim_target,    // target of the previous cycle's allocation
  input  logic [127:0]   write_flit,
  input  logic           response_valid,  // registered mesh response
  input  logic           response_retry,
  input  logic [7:0]     response_tag,
  input  logic [63:0]    pick,            // one-hot re-send pick
  output logic [63:0]    list_empty,
  output logic [63:0]    list_entered,    // a retry reached the list at this edge
  output logic [63:0][4:0] list_count,    // entries before this cycle's pick, 16 for 16 or more
  output logic [63:0]    held_empty,      // no retry slot held for the target
  output logic [127:0]   resend_flit,     // flit read for the pick of three cycles before
  output logic [7:0]     resend_tag
);

  localparam int TARGETS = 64;
  localparam int BANKS = 2;
  localparam int ROWS = 128;
  localparam int SLOTS = BANKS * ROWS;
  localparam int GROUP = 16;

  function automatic logic [ROWS-1:0] lowest_row(input logic [ROWS-1:0] value);
    logic [ROWS-1:0] below;
    below = value << 1;
    for (int span = 1; span < ROWS; span = span * 2) begin
      below = below | (below << span);
    end
    return value & ~below;
  endfunction

  function automatic logic several(input logic [ROWS-1:0] value);
    logic [ROWS-1:0] any_set;
    logic [ROWS-1:0] two_set;
    any_set = value;
    two_set = '0;
    for (int width = ROWS / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        two_set[i] = two_set[2*i] || two_set[2*i+1] || (any_set[2*i] && any_set[2*i+1]);
        any_set[i] = any_set[2*i] || any_set[2*i+1];
      end
    end
    return two_set[0];
  endfunction

  function automatic logic [6:0] row_index(input logic [ROWS-1:0] onehot);
    logic [6:0] index;
    index = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (onehot[row]) begin
        index = index | 7'(row);
      end
    end
    return index;
  endfunction

  logic [TARGETS-1:0][7:0] head;
  logic [TARGETS-1:0][7:0] tail;
  logic [TARGETS-1:0]      count_zero;
  logic [SLOTS-1:0][7:0]   next_slot;
  logic [SLOTS-1:0][5:0]   slot_target;

  // POP STAGE
  logic [TARGETS-1:0] pop_target;
  logic               pop_valid;
  logic [7:0]         pop_head;
  logic [7:0]         head_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_target <= '0;
      pop_valid  <= 1'b0;
    end else begin
      pop_target <= pick;
      pop_valid  <= |pick;
    end
  end

  always_comb begin
    pop_head = '0;
    for (int t = 0; t < TARGETS; t++) begin
      pop_head = pop_head | (head[t] & {8{pop_target[t]}});
    end
  end

  // The link to a slot appended last cycle is written only at the next
  // edge, so a pop of the old tail now takes it from the link register.
  logic       link_valid;
  logic [7:0] link_slot;
  logic [7:0] link_next;

  assign head_next = (link_valid && link_slot == pop_head) ? link_next : next_slot[pop_head];

  // FREE SLOTS
  logic [BANKS-1:0][ROWS-1:0] free_map;
  logic [BANKS-1:0][ROWS-1:0] free_lowest;
  logic [BANKS-1:0][6:0]      free_row;
  logic [BANKS-1:0][ROWS-1:0] free_clear;
  logic [BANKS-1:0][ROWS-1:0] free_set;
  logic [BANKS-1:0]           bank_free;
  logic [BANKS-1:0]           bank_free_next;
  logic                       bank_prefer;
  logic                       read_bank;
  logic                       allocate_bank;
  logic                       accept;

  assign accept = response_valid && !response_retry;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_free
    assign free_lowest[bank] = lowest_row(free_map[bank]);
    assign free_row[bank]    = row_index(free_lowest[bank]);
    assign free_clear[bank]  = (allocate && allocate_bank == 1'(bank)) ? free_lowest[bank] : '0;
    assign free_set[bank]    = (accept && response_tag[7] == 1'(bank)) ? (ROWS'(1) << response_tag[6:0]) : '0;

    // a bank keeps a free slot if it has two, or one that is not taken now
    assign bank_free_next[bank] = several(free_map[bank])
                               || ((|free_map[bank]) && !(allocate && allocate_bank == 1'(bank)))
                               || (accept && response_tag[7] == 1'(bank));
  end

  // A send writes at the edge at which a re-send picked two cycles before
  // reads, so it takes the other bank and the re-send is never held back.
  assign read_bank     = pop_head[7];
  assign allocate_bank = pop_valid ? !read_bank : (bank_free[bank_prefer] ? bank_prefer : !bank_prefer);
  assign allocate_ok   = pop_valid ? bank_free[!read_bank] : (|bank_free);
  assign allocate_slot = {allocate_bank, free_row[allocate_bank]};

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map    <= '1;
      bank_free   <= '1;
      bank_prefer <= 1'b0;
    end else begin
      free_map  <= (free_map & ~free_clear) | free_set;
      bank_free <= bank_free_next;
      if (allocate) begin
        bank_prefer <= !allocate_bank;
      end
    end
  end

  // SLOT OWNERS
  // The owner is written one cycle after the commitment, when the target
  // index is known; no response can name the slot before its send leaves.
  logic       claim_valid;
  logic [7:0] claim_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_valid <= 1'b0;
    end else begin
      claim_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    claim_slot <= allocate_slot;
  end

  for (genvar group = 0; group < SLOTS / GROUP; group++) begin : g_owner
    logic gated_clock;

    clock_gate u_gate (
      .clk      (clk),
      .enable   ((claim_valid && claim_slot[7:4] == 4'(group)) || reset),
      .scan_en  (scan_en),
      .gated_clk(gated_clock)
    );

    for (genvar member = 0; member < GROUP; member++) begin : g_member
      localparam int SLOT = group * GROUP + member;

      logic [5:0] owner;

      always_ff @(posedge gated_clock) begin
        if (claim_valid && claim_slot == 8'(SLOT)) begin
          owner <= claim_target;
        end
      end

      assign slot_target[SLOT] = owner;
    end
  end

  // RETRIED LISTS
  logic [5:0]         response_target;
  logic [TARGETS-1:0] response_hit;
  logic [TARGETS-1:0] append_hit;
  logic [TARGETS-1:0] claim_hit;
  logic [7:0]         append_tail;
  logic               append_link;

  assign response_target = slot_target[response_tag];
  assign response_hit    = response_valid ? (TARGETS'(1) << response_target) : '0;
  assign append_hit      = response_retry ? response_hit : '0;
  assign claim_hit       = claim_valid ? (TARGETS'(1) << claim_target) : '0;

  // an accept releases its target's count of held slots one cycle later
  logic               release_valid;
  logic [5:0]         release_target;
  logic [TARGETS-1:0] release_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    release_target <= response_target;
  end

  assign release_hit = release_valid ? (TARGETS'(1) << release_target) : '0;
  assign append_tail = tail[response_target];
  assign append_link = |(append_hit & ~(count_zero & ~pop_target));

  // The count register takes the append and the pick of a cycle one edge
  // late, so the late pick only sets a flag; the flags below give the count
  // as if it had been updated at once.
  logic [TARGETS-1:0] pending_append;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_append <= '0;
    end else begin
      pending_append <= append_hit;
    end
  end

  for (genvar t = 0; t < TARGETS; t++) begin : g_list
    logic       gated_clock;
    logic [7:0] head_value;
    logic [7:0] tail_value;
    logic [8:0] count_value;
    logic [8:0] count_settled;
    logic [8:0] held_value;
    logic       stored_zero;
    logic       stored_one;
    logic       list_ready;

    assign stored_zero     = (count_value == 9'd0);
    assign stored_one      = (count_value == 9'd1);
    assign count_zero[t]   = (stored_zero && pending_append[t] == pop_target[t])
                          || (stored_one && pop_target[t] && !pending_append[t]);
    assign count_settled   = count_value + 9'(pending_append[t]) - 9'(pop_target[t]);
    assign list_empty[t]   = count_zero[t];
    assign list_entered[t] = pending_append[t];
    assign list_count[t]   = (count_settled > 9'd15) ? 5'd16 : count_settled[4:0];
    assign held_empty[t]   = (held_value == 9'd0);

    assign list_ready      = !count_zero[t];

    clock_gate u_gate (
      .clk      (clk),
      .enable   (append_hit[t] || claim_hit[t] || release_hit[t] || list_ready || pop_target[t]
                 || pending_append[t] || reset),
      .scan_en  (scan_en),
      .gated_clk(gated_clock)
    );

    // A pop of the last entry with an append in the same cycle takes the
    // appended slot as the head, because the popped entry's next pointer is
    // written only this edge.
    always_ff @(posedge gated_clock) begin
      if (reset) begin
        count_value <= '0;
        held_value  <= '0;
      end else begin
        count_value <= count_settled;
        case ({claim_hit[t], release_hit[t]})
          2'b10:   held_value <= held_value + 9'd1;
          2'b01:   held_value <= held_value - 9'd1;
          default: held_value <= held_value;
        endcase
        if (pop_target[t]) begin
          if (!count_zero[t]) begin
            head_value <= head_next;
          end else if (append_hit[t]) begin
            head_value <= response_tag;
          end
        end else if (append_hit[t] && count_zero[t]) begin
          head_value <= response_tag;
        end
        if (append_hit[t]) begin
          tail_value <= response_tag;
        end
      end
    end

    assign head[t] = head_value;
    assign tail[t] = tail_value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= append_link;
    end
  end

  always_ff @(posedge clk) begin
    link_slot <= append_tail;
    link_next <= response_tag;
  end

  // NEXT POINTERS, GATED IN GROUPS OF SIXTEEN SLOTS
  for (genvar group = 0; group < SLOTS / GROUP; group++) begin : g_next
    logic gated_clock;

    clock_gate u_gate (
      .clk      (clk),
      .enable   ((link_valid && link_slot[7:4] == 4'(group)) || reset),
      .scan_en  (scan_en),
      .gated_clk(gated_clock)
    );

    for (genvar member = 0; member < GROUP; member++) begin : g_member
      localparam int SLOT = group * GROUP + member;

      logic [7:0] pointer;

      always_ff @(posedge gated_clock) begin
        if (link_valid && link_slot == 8'(SLOT)) begin
          pointer <= link_next;
        end
      end

      assign next_slot[SLOT] = pointer;
    end
  end

  // SRAM BANKS
  logic [BANKS-1:0][63:0] read_low;
  logic [BANKS-1:0][63:0] read_high;

  for (genvar bank = 0; bank < BANKS; bank++) begin : u_bank_gen
    logic       write_here;
    logic       read_here;
    logic [6:0] address;

    assign write_here = allocate && allocate_bank == 1'(bank);
    assign read_here  = pop_valid && pop_head[7] == 1'(bank);
    assign address    = write_here ? free_row[bank] : pop_head[6:0];

    sram_128x64 u_low (
      .clk       (clk),
      .enable    (write_here || read_here),
      .write     (write_here),
      .address   (address),
      .write_data(write_flit[63:0]),
      .read_data (read_low[bank])
    );

    sram_128x64 u_high (
      .clk       (clk),
      .enable    (write_here || read_here),
      .write     (write_here),
      .address   (address),
      .write_data(write_flit[127:64]),
      .read_data (read_high[bank])
    );
  end

  // READ CAPTURE
  logic       read_valid;
  logic [7:0] read_slot;
  logic       capture_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= pop_head;
  end

  clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (read_valid || reset),
    .scan_en  (scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    resend_flit <= {read_high[read_slot[7]], read_low[read_slot[7]]};
    resend_tag  <= read_slot;
  end

endmodule
