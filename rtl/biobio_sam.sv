// System address map and home-node hash request port of one mesh tile.
module biobio_sam #(
  parameter int REGIONS = 16
) (
  input  logic         clk_agent,
  input  logic         rst_agent_n,
  input  logic         agt_req_valid,
  input  logic [127:0] agt_req_flit,
  output logic         agt_req_ready,

  input  logic         clk_mesh,
  input  logic         rst_mesh_n,
  output logic         msh_out_valid,
  output logic [127:0] msh_out_flit,
  output logic [7:0]   msh_out_dest,
  output logic [7:0]   msh_out_tag,
  output logic [1:0]   msh_out_kind,
  input  logic         msh_crd_valid,
  input  logic [5:0]   msh_crd_target,
  input  logic         msh_rsp_valid,
  input  logic         msh_rsp_retry,
  input  logic [7:0]   msh_rsp_tag,

  input  logic         fill_in_valid,
  input  logic [511:0] fill_in_data,
  output logic         fill_out_valid,
  output logic [511:0] fill_out_data,

  input  logic         scan_en,
  // Chains are stitched in layout, so the RTL leaves these open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESETS
  logic agent_reset;          // clk_agent
  logic fifo_reset_sync;      // agent reset on clk_mesh
  logic mesh_reset_sync;
  logic fifo_reset;           // registered copies
  logic mesh_reset;

  // INGRESS FIFO
  logic [3:0]        write_pointer_gray;
  logic [3:0]        read_pointer_gray;
  logic [7:0][127:0] fifo_words;

  // PIPELINE
  logic         admit;
  logic         s1_valid;
  logic [127:0] s1_flit;
  logic         s1_read;
  logic         s1_write;
  logic         s1_request;
  logic         s1_response;
  logic         s2_valid;
  logic [127:0] s2_flit;
  logic         s2_request;
  logic         s2_response;
  logic         s3_valid;
  logic [127:0] s3_flit;
  logic         s3_packet;
  logic         s3_mapped;
  logic         s3_unmatched;
  logic         s3_response;
  logic         s4_request;     // mapped request at the decision
  logic         s4_unmatched;
  logic         s4_packet;
  logic [127:0] s4_flit;
  logic [5:0]   s4_target;
  logic         s4_response;
  logic         s2_clk;
  logic         s3_clk;
  logic         s4_clk;
  logic [2:0]   request_count;
  logic [2:0]   response_pending;
  logic [3:0]   response_total;

  // REGION MAP AND HASH
  logic         region_hit;
  logic         region_hashed;
  logic [5:0]   region_target;
  logic [5:0]   hash_target;
  logic [51:0]  hash_mask;
  logic [3:0]   slice_divisor;
  logic [5:0]   slice_triple;

  // CONFIGURATION
  logic [63:0]  s1_read_value;
  logic         region_write_base;
  logic         region_write_limit;
  logic         region_write_control;
  logic [4:0]   region_index;
  logic [1:0]   region_field;
  logic [39:0]  region_write_data;
  logic [63:0]  region_read_data;
  logic         target_write;
  logic [5:0]   target_index;
  logic [7:0]   target_node;
  logic [3:0]   target_limit;
  logic [63:0]  target_busy;
  logic [63:0]  target_read_data;
  logic         response_valid;
  logic [127:0] response_flit;
  logic [7:0]   response_dest;
  logic [1:0]   response_kind;
  logic         response_taken;
  logic [3:0]   response_count;
  logic [9:0]   buffer_free;

  assign scan_out = 16'd0;

  // RESET SYNCHRONIZERS
  reset_sync u_agent_reset_sync (
    .clk    (clk_agent),
    .reset_n(rst_agent_n),
    .reset  (agent_reset)
  );

  reset_sync u_fifo_reset_sync (
    .clk    (clk_mesh),
    .reset_n(rst_agent_n),
    .reset  (fifo_reset_sync)
  );

  reset_sync u_mesh_reset_sync (
    .clk    (clk_mesh),
    .reset_n(rst_mesh_n),
    .reset  (mesh_reset_sync)
  );

  // Every clk_mesh register takes these registered copies, so a reset
  // asserted between edges reaches all of them at one edge.
  always_ff @(posedge clk_mesh) begin
    fifo_reset <= fifo_reset_sync;
    mesh_reset <= mesh_reset_sync;
  end

  // INGRESS FIFO
  agent_ingress u_agent_ingress (
    .clk               (clk_agent),
    .reset             (agent_reset),
    .scan_en           (scan_en),
    .agt_req_valid     (agt_req_valid),
    .agt_req_flit      (agt_req_flit),
    .agt_req_ready     (agt_req_ready),
    .read_pointer_gray (read_pointer_gray),
    .read_side_reset   (fifo_reset),
    .write_pointer_gray(write_pointer_gray),
    .words             (fifo_words)
  );

  ingress_fifo_read u_ingress_fifo_read (
    .clk               (clk_mesh),
    .fifo_reset        (fifo_reset),
    .mesh_reset        (mesh_reset),
    .scan_en           (scan_en),
    .write_pointer_gray(write_pointer_gray),
    .words             (fifo_words),
    .read_pointer_gray (read_pointer_gray),
    .admit             (admit),
    .s1_valid          (s1_valid),
    .s1_flit           (s1_flit)
  );

  // FLIT KINDS
  // Bit 127 marks a configuration packet and bit 126 a write. A request is
  // known to match a region from S3 on.
  assign s1_read      = s1_valid & s1_flit[127] & ~s1_flit[126];
  assign s1_write     = s1_valid & s1_flit[127] & s1_flit[126];
  assign s1_request   = s1_valid & ~s1_flit[127];
  assign s2_request   = s2_valid & ~s2_flit[127];
  assign s3_packet    = s3_valid & s3_flit[127];
  assign s3_mapped    = s3_valid & ~s3_flit[127] & region_hit;
  assign s3_unmatched = s3_valid & ~s3_flit[127] & ~region_hit;

  // S1 ADMISSION
  // A flit enters S1 only while every request in S1 to S4 could still find
  // a request-buffer entry and every possible response a queue entry.
  // Writes never answer, and requests before S3 may still miss every region.
  assign s1_response      = s1_valid & ~s1_write;
  assign s2_response      = s2_valid & ~(s2_flit[127] & s2_flit[126]);
  assign s3_response      = s3_unmatched | (s3_packet & ~s3_flit[126]);
  assign s4_response      = s4_unmatched | (s4_packet & ~s4_flit[126]);
  assign request_count    = 3'(s1_request) + 3'(s2_request) + 3'(s3_mapped) + 3'(s4_request);
  assign response_pending = 3'(s1_response) + 3'(s2_response) + 3'(s3_response) + 3'(s4_response);
  assign response_total   = response_count + 4'(response_pending);
  assign admit            = (buffer_free > 10'(request_count)) & (response_total < 4'd8);

  // STAGE VALIDS
  // Every flit moves one stage per cycle, configuration packets too
  always_ff @(posedge clk_mesh) begin
    if (mesh_reset) begin
      s2_valid     <= 1'b0;
      s3_valid     <= 1'b0;
      s4_request   <= 1'b0;
      s4_unmatched <= 1'b0;
      s4_packet    <= 1'b0;
    end else begin
      s2_valid     <= s1_valid;
      s3_valid     <= s2_valid;
      s4_request   <= s3_mapped;
      s4_unmatched <= s3_unmatched;
      s4_packet    <= s3_packet;
    end
  end

  // STAGE FLITS
  clock_gate u_s2_gate (
    .clk      (clk_mesh),
    .enable   (s1_valid | mesh_reset),
    .scan_en  (scan_en),
    .gated_clk(s2_clk)
  );

  clock_gate u_s3_gate (
    .clk      (clk_mesh),
    .enable   (s2_valid | mesh_reset),
    .scan_en  (scan_en),
    .gated_clk(s3_clk)
  );

  clock_gate u_s4_gate (
    .clk      (clk_mesh),
    .enable   (s3_valid | mesh_reset),
    .scan_en  (scan_en),
    .gated_clk(s4_clk)
  );

  // A read of a register that S1 owns takes its value as it leaves S1 and
  // carries it to the decision in the packet's data bits
  always_ff @(posedge s2_clk) begin
    if (mesh_reset) begin
      s2_flit <= '0;
    end else begin
      s2_flit <= {s1_flit[127:64], s1_read ? s1_read_value : s1_flit[63:0]};
    end
  end

  always_ff @(posedge s3_clk) begin
    if (mesh_reset) begin
      s3_flit <= '0;
    end else begin
      s3_flit <= s2_flit;
    end
  end

  always_ff @(posedge s4_clk) begin
    if (mesh_reset) begin
      s4_flit   <= '0;
      s4_target <= 6'd0;
    end else begin
      s4_flit   <= s3_flit;
      s4_target <= region_hashed ? hash_target : region_target;
    end
  end

  // REGION MAP AND HASH
  region_map #(
    .REGIONS(REGIONS)
  ) u_region_map (
    .clk          (clk_mesh),
    .reset        (mesh_reset),
    .scan_en      (scan_en),
    .address      (s1_flit[51:12]),
    .region_hit   (region_hit),
    .region_hashed(region_hashed),
    .region_target(region_target),
    .write_base   (region_write_base),
    .write_limit  (region_write_limit),
    .write_control(region_write_control),
    .write_index  (region_index),
    .write_data   (region_write_data),
    .read_index   (region_index),
    .read_field   (region_field),
    .read_data    (region_read_data)
  );

  home_hash u_home_hash (
    .clk          (clk_mesh),
    .reset        (mesh_reset),
    .address      (s1_flit[51:0]),
    .hash_mask    (hash_mask),
    .slice_divisor(slice_divisor),
    .slice_triple (slice_triple),
    .hash_target  (hash_target)
  );

  // CONFIGURATION
  config_regs u_config_regs (
    .clk                 (clk_mesh),
    .reset               (mesh_reset),
    .scan_en             (scan_en),
    .s1_write            (s1_write),
    .s1_address          (s1_flit[75:64]),
    .s1_data             (s1_flit[51:0]),
    .s1_read_value       (s1_read_value),
    .region_write_base   (region_write_base),
    .region_write_limit  (region_write_limit),
    .region_write_control(region_write_control),
    .region_index        (region_index),
    .region_write_data   (region_write_data),
    .region_field        (region_field),
    .region_read_data    (region_read_data),
    .hash_mask           (hash_mask),
    .slice_divisor       (slice_divisor),
    .slice_triple        (slice_triple),
    .decision_packet     (s4_packet),
    .decision_error      (s4_unmatched),
    .decision_flit       (s4_flit),
    .target_write        (target_write),
    .target_index        (target_index),
    .target_node         (target_node),
    .target_limit        (target_limit),
    .target_busy         (target_busy),
    .target_read_data    (target_read_data),
    .response_valid      (response_valid),
    .response_flit       (response_flit),
    .response_dest       (response_dest),
    .response_kind       (response_kind),
    .response_taken      (response_taken),
    .response_count      (response_count)
  );

  // CREDITS, BUFFERS AND EGRESS
  credit_ctrl u_credit_ctrl (
    .clk              (clk_mesh),
    .reset            (mesh_reset),
    .scan_en          (scan_en),
    .req_valid        (s4_request),
    .req_flit         (s4_flit),
    .req_target       (s4_target),
    .buffer_free      (buffer_free),
    .crd_valid        (msh_crd_valid),
    .crd_target       (msh_crd_target),
    .rsp_valid        (msh_rsp_valid),
    .rsp_retry        (msh_rsp_retry),
    .rsp_tag          (msh_rsp_tag),
    .target_write     (target_write),
    .target_index     (target_index),
    .target_node      (target_node),
    .target_limit     (target_limit),
    .target_busy      (target_busy),
    .target_read_index(target_index),
    .target_read_data (target_read_data),
    .response_valid   (response_valid),
    .response_flit    (response_flit),
    .response_dest    (response_dest),
    .response_kind    (response_kind),
    .response_count   (response_count),
    .response_taken   (response_taken),
    .out_valid        (msh_out_valid),
    .out_flit         (msh_out_flit),
    .out_dest         (msh_out_dest),
    .out_tag          (msh_out_tag),
    .out_kind         (msh_out_kind)
  );

  // FILL BUS
  fill_pipe u_fill_pipe (
    .clk           (clk_mesh),
    .fill_in_valid (fill_in_valid),
    .fill_in_data  (fill_in_data),
    .fill_out_valid(fill_out_valid),
    .fill_out_data (fill_out_data)
  );

endmodule
