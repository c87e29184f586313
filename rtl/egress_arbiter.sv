// Egress arbiter writing one flit per cycle into the injection register.
module egress_arbiter (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           resend_valid,      // re-send picked four cycles before, never held back
  input  logic [127:0]   resend_flit,
  input  logic [7:0]     resend_tag,
  input  logic [5:0]     resend_target,
  input  logic           credited_valid,    // credited queue head, free to go but for its slot
  input  logic [127:0]   credited_flit,
  input  logic [5:0]     credited_target,
  input  logic           dequeue_valid,
  input  logic [127:0]   dequeue_flit,
  input  logic [5:0]     dequeue_target,
  input  logic           slot_ok,           // a retry slot can be taken for a send
  input  logic [7:0]     slot,
  input  logic           response_valid,
  input  logic [127:0]   response_flit,
  input  logic [7:0]     response_dest,
  input  logic [1:0]     response_kind,
  output logic           response_taken,
  output logic           credited_taken,
  output logic           dequeue_taken,
  output logic           send_taken,        // a send takes the slot and stores its flit
  output logic [127:0]   send_flit,
  output logic [5:0]     send_target,
  output logic [5:0]     node_index,
  input  logic [7:0]     node,
  output logic           out_valid,
  output logic [127:0]   out_flit,
  output logic [7:0]     out_dest,
  output logic [7:0]     out_tag,
  output logic [1:0]     out_kind
);

  localparam logic [1:0] KIND_SEND   = 2'd0;
  localparam logic [1:0] KIND_RESEND = 2'd1;

  // A response that has waited this long at the head of its queue goes
  // ahead of the credited queue.
  localparam logic [4:0] URGENT_AGE = 5'd12;

  logic         urgent;
  logic [4:0]   response_age;
  logic         target_valid;
  logic [127:0] target_flit;
  logic [7:0]   target_tag;
  logic [1:0]   target_kind;
  logic         load;
  logic         flit_clock;

  // SELECT
  assign urgent         = response_valid && response_age >= URGENT_AGE;
  assign credited_taken = !resend_valid && !urgent && credited_valid && slot_ok;
  assign response_taken = !resend_valid && response_valid && !credited_taken;
  assign dequeue_taken  = !resend_valid && !response_valid && !credited_taken && dequeue_valid && slot_ok;
  assign send_taken     = credited_taken || dequeue_taken;
  assign send_flit      = credited_taken ? credited_flit : dequeue_flit;
  assign send_target    = credited_taken ? credited_target : dequeue_target;

  assign target_valid = resend_valid || send_taken;
  assign target_flit  = resend_valid ? resend_flit : send_flit;
  assign target_tag   = resend_valid ? resend_tag : slot;
  assign target_kind  = resend_valid ? KIND_RESEND : KIND_SEND;
  assign node_index   = resend_valid ? resend_target : send_target;
  assign load         = target_valid || response_taken;

  // INJECTION REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_dest  <= '0;
      out_tag   <= '0;
      out_kind  <= '0;
    end else begin
      out_valid <= load;
      if (target_valid) begin
        out_dest <= node;
        out_tag  <= target_tag;
        out_kind <= target_kind;
      end else if (response_taken) begin
        out_dest <= response_dest;
        out_tag  <= '0;
        out_kind <= response_kind;
      end
    end
  end

  clock_gate u_flit_gate (
    .clk      (clk),
    .enable   (load || reset),
    .scan_en  (scan_en),
    .gated_clk(flit_clock)
  );

  always_ff @(posedge flit_clock) begin
    out_flit <= target_valid ? target_flit : response_flit;
  end

  // RESPONSE AGE
  always_ff @(posedge clk) begin
    if (reset) begin
      response_age <= '0;
    end else if (!response_valid || response_taken) begin
      response_age <= '0;
    end else if (response_age != 5'd31) begin
      response_age <= response_age + 5'd1;
    end
  end

endmodule
