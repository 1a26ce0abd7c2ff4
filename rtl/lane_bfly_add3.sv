// Sum of three carry-save terms, u + v +- w + 1, modulo 2**19
//
// Each term is {a, b, c} with the value a + b + c. A negated term enters as ~a + ~b + !c + 1,
// and the +1 is the rounding of the stage scaling. The rows meet in a carry-save tree
// ahead of a single carry-propagate adder.
module lane_bfly_add3 (
  input  logic [38:0] u,
  input  logic [38:0] v,
  input  logic [38:0] w,
  input  logic        negate,
  output logic [18:0] sum
);

  logic [18:0] w_a;
  logic [18:0] w_b;
  logic        w_c;
  logic [2:0]  ones;

  assign w_a = w[38:20] ^ {19{negate}};
  assign w_b = w[19:1] ^ {19{negate}};
  assign w_c = w[0] ^ negate;
  assign ones = 3'(u[0]) + 3'(v[0]) + 3'(w_c) + 3'(negate) + 3'd1;

  logic [18:0] rows [7];
  logic [18:0] level1 [5];
  logic [18:0] level2 [4];
  logic [18:0] level3 [3];
  logic [18:0] level4 [2];

  assign rows = '{u[38:20], u[19:1], v[38:20], v[19:1], w_a, w_b, 19'(ones)};

  lane_bfly_compress #(.ROWS(7), .WIDTH(19)) u_level1 (.rows_in(rows),   .rows_out(level1));
  lane_bfly_compress #(.ROWS(5), .WIDTH(19)) u_level2 (.rows_in(level1), .rows_out(level2));
  lane_bfly_compress #(.ROWS(4), .WIDTH(19)) u_level3 (.rows_in(level2), .rows_out(level3));
  lane_bfly_compress #(.ROWS(3), .WIDTH(19)) u_level4 (.rows_in(level3), .rows_out(level4));

  assign sum = level4[0] + level4[1];

endmodule
