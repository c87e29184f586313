// Home-node hash of the request address, reduced modulo the slice count.
module home_hash (
  input  logic        clk,            // clk_mesh
  input  logic        reset,

  input  logic [51:0] address,        // S1 address, folded at e2
  input  logic [51:0] hash_mask,
  input  logic [3:0]  slice_divisor,  // slice count / 4, used in S2
  input  logic [5:0]  slice_triple,   // three times slice_divisor

  output logic [5:0]  hash_target     // from the S3 registers, for the e4 register
);

  // The slice counts (40, 44, 48) are multiples of four, so the two low hash
  // bits pass through and the division runs on hash[11:2] by a divisor of
  // 10, 11 or 12. The top three quotient bits are then always zero, and
  // seven quotient bits remain. They are taken two at a time, comparing
  // against one, two and three times the divisor at once, which keeps each
  // stage near half the depth of seven single-bit steps.

  logic [51:0] masked;
  logic [11:0] fold_next;
  logic [11:0] fold;                  // S2
  logic [5:0]  double_divisor;
  logic [5:0]  carried_double;
  logic [3:0]  remainder_5;
  logic [3:0]  remainder_3;
  logic [3:0]  partial;               // S3
  logic [2:0]  low_quotient_bits;     // S3
  logic [1:0]  low_hash_bits;         // S3
  logic [3:0]  carried_divisor;       // S3
  logic [5:0]  carried_triple;        // S3
  logic [3:0]  remainder_1;
  logic [3:0]  remainder_0;

  // Two quotient bits; the remainder stays below the divisor
  function automatic logic [3:0] reduce_pair(
    input logic [3:0] remainder,
    input logic [1:0] next_bits,
    input logic [5:0] single,
    input logic [5:0] double,
    input logic [5:0] triple
  );
    logic [5:0] shifted;
    shifted = {remainder, next_bits};
    if (shifted >= triple) begin
      reduce_pair = 4'(shifted - triple);
    end else if (shifted >= double) begin
      reduce_pair = 4'(shifted - double);
    end else if (shifted >= single) begin
      reduce_pair = 4'(shifted - single);
    end else begin
      reduce_pair = shifted[3:0];
    end
  endfunction

  // One quotient bit
  function automatic logic [3:0] reduce_single(
    input logic [3:0] remainder,
    input logic       next_bit,
    input logic [3:0] divisor
  );
    logic [4:0] shifted;
    logic [4:0] difference;
    shifted    = {remainder, next_bit};
    difference = shifted - {1'b0, divisor};
    reduce_single = difference[4] ? shifted[3:0] : difference[3:0];
  endfunction

  assign double_divisor = {1'b0, slice_divisor, 1'b0};

  // E2 FOLD
  assign masked    = address & hash_mask;
  assign fold_next = masked[11:0] ^ masked[23:12] ^ masked[35:24] ^ masked[47:36] ^ {8'd0, masked[51:48]};

  always_ff @(posedge clk) begin
    if (reset) begin
      fold <= 12'd0;
    end else begin
      fold <= fold_next;
    end
  end

  // E3 FIRST HALF
  assign remainder_5 = reduce_pair({1'b0, fold[11:9]}, fold[8:7], {2'b0, slice_divisor}, double_divisor, slice_triple);
  assign remainder_3 = reduce_pair(remainder_5, fold[6:5], {2'b0, slice_divisor}, double_divisor, slice_triple);

  always_ff @(posedge clk) begin
    if (reset) begin
      partial           <= 4'd0;
      low_quotient_bits <= 3'd0;
      low_hash_bits     <= 2'd0;
    end else begin
      partial           <= remainder_3;
      low_quotient_bits <= fold[4:2];
      low_hash_bits     <= fold[1:0];
    end
  end

  // A slice count write can land between the two halves of one request,
  // so each request keeps the divisor that its first half used
  always_ff @(posedge clk) begin
    carried_divisor <= slice_divisor;
    carried_triple  <= slice_triple;
  end

  // E4 SECOND HALF
  assign carried_double = {1'b0, carried_divisor, 1'b0};
  assign remainder_1    = reduce_pair(partial, low_quotient_bits[2:1], {2'b0, carried_divisor}, carried_double, carried_triple);
  assign remainder_0    = reduce_single(remainder_1, low_quotient_bits[0], carried_divisor);
  assign hash_target    = {remainder_0, low_hash_bits};

endmodule
