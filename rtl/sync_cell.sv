// Two-flop synchronizer for a signal from another clock domain.
module sync_cell #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,   // from the other domain
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;

  // LATE RESOLUTION IN SIMULATION
  // A testbench built with SYNC_CELL_LATE_MODEL lets the first flop keep its
  // old value for one more edge after chosen changes. Synthesis never sets
  // it, so the cell stays two plain flops.
`ifdef SYNC_CELL_LATE_MODEL
  logic [WIDTH-1:0] capture;

  sync_cell_late_model #(
    .WIDTH(WIDTH)
  ) u_late_model (
    .clk        (clk),
    .reset      (reset),
    .data_in    (data_in),
    .first_stage(first_stage),
    .capture    (capture)
  );
`endif

  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage <= RESET_VALUE;
      data_out    <= RESET_VALUE;
    end else begin
`ifdef SYNC_CELL_LATE_MODEL
      first_stage <= capture;
`else
      first_stage <= data_in;
`endif
      data_out    <= first_stage;
    end
  end

endmodule
