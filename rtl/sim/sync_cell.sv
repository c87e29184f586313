// Simulation model of the two-flop synchronizer whose first flop can resolve a cycle late.
module sync_cell #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] previous;
  longint           changed_ps [WIDTH];
  int               late_percent;
  int               seed;

  // The testbench repeats this choice from its own accept times, so both
  // must stay the same function of the change time, +seed and +sync_late
  function automatic bit resolves_late(longint change_ps);
    longint unsigned mixed;
    mixed = longint'(change_ps) * 64'h9E37_79B9_7F4A_7C15 + longint'(seed) * 64'hC2B2_AE3D_27D4_EB4F;
    mixed = mixed ^ (mixed >> 29);
    return int'((mixed >> 40) % 100) < late_percent;
  endfunction

  initial begin
    if (!$value$plusargs("sync_late=%d", late_percent))
      late_percent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    previous = '0;
    for (int b = 0; b < WIDTH; b++)
      changed_ps[b] = -1;
  end

  // CHANGE TIMES
  always @(data_in) begin
    for (int b = 0; b < WIDTH; b++)
      if (data_in[b] !== previous[b])
        changed_ps[b] = longint'($realtime * 1000.0);
    previous = data_in;
  end

  // STAGES
  // A late bit keeps its old value at the first capturing edge and takes
  // the new one at the next
  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage <= RESET_VALUE;
      data_out    <= RESET_VALUE;
      held        <= '0;
    end else begin
      for (int b = 0; b < WIDTH; b++) begin
        if (data_in[b] !== first_stage[b] && !held[b] && late_percent > 0 && resolves_late(changed_ps[b])) begin
          held[b] <= 1'b1;
        end else begin
          first_stage[b] <= data_in[b];
          held[b]        <= 1'b0;
        end
      end
      data_out <= first_stage;
    end
  end

endmodule
