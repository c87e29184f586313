`timescale 1ns/1ps
module sync_cell_late_model #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  input  logic [WIDTH-1:0] first_stage,
  output logic [WIDTH-1:0] capture       // what the first flop takes at the next edge
);

  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] late;       // the last change of this bit resolves late
  logic [WIDTH-1:0] previous;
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
    late = '0;
  end

  // CHOICE AT EACH CHANGE
  // The time goes through a real variable, since a cast of $realtime in an
  // integer expression can lose the fraction of a nanosecond
  always @(data_in) begin
    real now_ns;
    now_ns = $realtime;
    for (int b = 0; b < WIDTH; b++)
      if (data_in[b] !== previous[b])
        late[b] = late_percent > 0 && resolves_late(longint'(now_ns * 1000.0));
    previous = data_in;
  end

  // A late bit keeps its old value at the first capturing edge and takes
  // the new one at the next
  assign capture = data_in ^ ((data_in ^ first_stage) & late & ~held);

  always_ff @(posedge clk) begin
    if (reset)
      held <= '0;
    else
      held <= capture ^ data_in;
  end

endmodule
