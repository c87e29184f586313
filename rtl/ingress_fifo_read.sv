// Read half of the ingress FIFO and the S1 flit register, on the mesh clock.
module ingress_fifo_read (
  input  logic              clk,                  // clk_mesh
  input  logic              fifo_reset,           // agent reset, registered on clk_mesh
  input  logic              mesh_reset,           // mesh reset, registered on clk_mesh
  input  logic              scan_en,

  input  logic [3:0]        write_pointer_gray,   // from the write half
  input  logic [7:0][127:0] words,                // qualified by the synchronized pointer
  output logic [3:0]        read_pointer_gray,

  input  logic              admit,                // S1 admission rule met
  output logic              s1_valid,
  output logic [127:0]      s1_flit
);

  logic [3:0] write_pointer_sync;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic       empty;
  logic       read;
  logic       s1_clk;

  // CROSSING
  sync_cell #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk     (clk),
    .reset   (fifo_reset),
    .data_in (write_pointer_gray),
    .data_out(write_pointer_sync)
  );

  // READ ENABLE
  // Both resets are registered copies, so a reset asserted between edges
  // cannot move the pointer that the write half is still comparing with.
  assign empty = read_pointer_gray == write_pointer_sync;
  assign read  = ~empty & admit & ~fifo_reset & ~mesh_reset;

  // READ POINTER
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (fifo_reset) begin
      read_pointer      <= 4'd0;
      read_pointer_gray <= 4'd0;
    end else if (read) begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // S1
  // Every flit leaves S1 after one cycle. S1 is mesh state, so an agent
  // reset alone leaves a flit already read here.
  always_ff @(posedge clk) begin
    if (mesh_reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= read;
    end
  end

  clock_gate u_s1_gate (
    .clk      (clk),
    .enable   (read | mesh_reset),
    .scan_en  (scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (mesh_reset) begin
      s1_flit <= '0;
    end else begin
      s1_flit <= words[read_pointer[2:0]];
    end
  end

endmodule
