// In-band configuration registers, status and the response queue.
module config_regs (
  input  logic          clk,                 // clk_mesh
  input  logic          reset,
  input  logic          scan_en,

  // packet leaving S1
  input  logic          s1_write,            // configuration write in S1
  input  logic [11:0]   s1_address,          // packet bits 75:64
  input  logic [51:0]   s1_data,             // packet bits 51:0
  output logic [63:0]   s1_read_value,       // carried to the decision in the packet's bits 63:0

  // region registers
  output logic          region_write_base,
  output logic          region_write_limit,
  output logic          region_write_control,
  output logic [4:0]    region_index,
  output logic [39:0]   region_write_data,
  output logic [1:0]    region_field,
  input  logic [63:0]   region_read_data,

  // hash settings
  output logic [51:0]   hash_mask,
  output logic [3:0]    slice_divisor,       // slice count / 4
  output logic [5:0]    slice_triple,        // three times slice_divisor

  // packet or unmatched request at the decision
  input  logic          decision_packet,
  input  logic          decision_error,
  input  logic [127:0]  decision_flit,

  // target table
  output logic          target_write,
  output logic [5:0]    target_index,
  output logic [7:0]    target_node,
  output logic [3:0]    target_limit,
  input  logic [63:0]   target_busy,
  input  logic [63:0]   target_read_data,

  // response queue head
  output logic          response_valid,
  output logic [127:0]  response_flit,
  output logic [7:0]    response_dest,
  output logic [1:0]    response_kind,
  input  logic          response_taken,
  output logic [3:0]    response_count       // entries held, 0 to 8
);

  localparam int          QUEUE_ENTRIES      = 8;
  localparam logic [51:0] HASH_MASK_RESET    = 52'hF_FFFF_FFFF_FFC0;
  localparam logic [5:0]  SLICE_COUNT_RESET  = 6'd48;
  localparam logic [5:0]  SLICE_TRIPLE_RESET = 6'd36;

  function automatic logic slice_count_legal(input logic [5:0] value);
    return (value == 6'd40) | (value == 6'd44) | (value == 6'd48);
  endfunction

  logic         region_space;
  logic         select_hash_mask;
  logic         select_slice_count;
  logic [5:0]   slice_count;
  logic         hash_mask_clk;

  logic [11:0]  decision_address;
  logic         decision_write;
  logic         decision_read;
  logic         decision_target_space;
  logic         decision_status;
  logic         decision_slice_count;
  logic         target_refused;
  logic         slice_count_refused;
  logic [1:0]   status;
  logic [63:0]  decision_read_value;

  logic         push;
  logic         pop;
  logic [127:0] push_flit;
  logic [2:0]   queue_write_pointer;
  logic [2:0]   queue_read_pointer;
  logic [QUEUE_ENTRIES-1:0][127:0] queue_flit;
  logic [QUEUE_ENTRIES-1:0]        queue_error;

  // S1 DECODE
  // Region, hash mask and slice count are written and read as the packet
  // leaves S1, where the requests behind it start to use them.
  assign region_space       = s1_address[11:7] == 5'd0;
  assign select_hash_mask   = s1_address == 12'h100;
  assign select_slice_count = s1_address == 12'h101;

  // REGION ACCESS
  assign region_index         = s1_address[6:2];
  assign region_field         = s1_address[1:0];
  assign region_write_data    = s1_data[39:0];
  assign region_write_base    = s1_write & region_space & (s1_address[1:0] == 2'd0);
  assign region_write_limit   = s1_write & region_space & (s1_address[1:0] == 2'd1);
  assign region_write_control = s1_write & region_space & (s1_address[1:0] == 2'd2);

  // HASH SETTINGS
  clock_gate u_hash_mask_gate (
    .clk      (clk),
    .enable   ((s1_write & select_hash_mask) | reset),
    .scan_en  (scan_en),
    .gated_clk(hash_mask_clk)
  );

  always_ff @(posedge hash_mask_clk) begin
    if (reset) begin
      hash_mask <= HASH_MASK_RESET;
    end else begin
      hash_mask <= s1_data;
    end
  end

  // The hash divides by a quarter of the slice count and compares against
  // three times that, which is kept here to take the adder off its path
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_count  <= SLICE_COUNT_RESET;
      slice_triple <= SLICE_TRIPLE_RESET;
    end else if (s1_write & select_slice_count & slice_count_legal(s1_data[5:0])) begin
      slice_count  <= s1_data[5:0];
      slice_triple <= {2'b0, s1_data[5:2]} + {1'b0, s1_data[5:2], 1'b0};
    end
  end

  assign slice_divisor = slice_count[5:2];

  // S1 READ VALUE
  always_comb begin
    if (region_space) begin
      s1_read_value = region_read_data;
    end else if (select_hash_mask) begin
      s1_read_value = {12'd0, hash_mask};
    end else if (select_slice_count) begin
      s1_read_value = {58'd0, slice_count};
    end else begin
      s1_read_value = 64'd0;
    end
  end

  // DECISION DECODE
  // TARGET and STATUS are written and read at the decision, in step with
  // the requests' credit decisions.
  assign decision_address      = decision_flit[75:64];
  assign decision_write        = decision_packet & decision_flit[126];
  assign decision_read         = decision_packet & ~decision_flit[126];
  assign decision_target_space = decision_address[11:6] == 6'b001000;
  assign decision_status       = decision_address == 12'h102;
  assign decision_slice_count  = decision_address == 12'h101;

  // TARGET ACCESS
  assign target_index   = decision_address[5:0];
  assign target_node    = decision_flit[7:0];
  assign target_limit   = decision_flit[19:16];
  assign target_write   = decision_write & decision_target_space & ~target_busy[target_index];
  assign target_refused = decision_write & decision_target_space & target_busy[target_index];

  // STATUS
  assign slice_count_refused = decision_write & decision_slice_count & ~slice_count_legal(decision_flit[5:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= 2'd0;
    end else if (target_refused) begin
      status[0] <= 1'b1;
    end else if (slice_count_refused) begin
      status[1] <= 1'b1;
    end else if (decision_write & decision_status) begin
      status <= status & ~decision_flit[1:0];
    end
  end

  // DECISION READ VALUE
  // Other reads took their value in S1 and bring it in the packet
  always_comb begin
    if (decision_target_space) begin
      decision_read_value = target_read_data;
    end else if (decision_status) begin
      decision_read_value = {62'd0, status};
    end else begin
      decision_read_value = decision_flit[63:0];
    end
  end

  // RESPONSE QUEUE
  // Read replies and error responses both enter from the decision, one
  // flit per cycle, so they keep stream order. The S1 admission rule keeps
  // the queue from overflowing.
  assign push      = decision_error | decision_read;
  assign push_flit = {decision_flit[127:64], decision_read ? decision_read_value : decision_flit[63:0]};
  assign pop       = response_taken;

  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_entry
    logic         entry_clk;
    logic         entry_write;
    logic [127:0] entry_flit;
    logic         entry_error;

    assign entry_write = push & (queue_write_pointer == 3'(i));

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (entry_write),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_flit  <= push_flit;
      entry_error <= decision_error;
    end

    assign queue_flit[i]  = entry_flit;
    assign queue_error[i] = entry_error;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= 3'd0;
    end else if (push) begin
      queue_write_pointer <= queue_write_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read_pointer <= 3'd0;
    end else if (pop) begin
      queue_read_pointer <= queue_read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_count <= 4'd0;
    end else if (push & ~pop) begin
      response_count <= response_count + 4'd1;
    end else if (pop & ~push) begin
      response_count <= response_count - 4'd1;
    end
  end

  assign response_valid = response_count != 4'd0;
  assign response_flit  = queue_flit[queue_read_pointer];
  assign response_dest  = response_flit[119:112];
  assign response_kind  = {1'b1, queue_error[queue_read_pointer]};

endmodule
