// Rounded sum of two products by constants, rnd14(A * a + B * b), in carry-save form
//
// Both constants are recoded into canonical signed digits when the design is elaborated, so
// each nonzero digit adds one shifted or inverted copy of its operand. The ones that complete
// the inverted copies and the rounding constant are gathered into one constant row, and a
// carry-save tree takes every row down to two. Only the carry out of the fourteen fraction
// bits is added here, so the result is upper_a + upper_b + carry modulo 2**19, and the
// caller's next addition absorbs the rest.
module lane_bfly_rotate #(
  parameter int WIDTH = 17,
  parameter int A = 0,
  parameter int B = 0,
  localparam int SUM_WIDTH = WIDTH + 18
) (
  input  logic signed [WIDTH-1:0] a,
  input  logic signed [WIDTH-1:0] b,
  output logic [18:0]             upper_a,
  output logic [18:0]             upper_b,
  output logic                    carry
);

  // signed digit of a constant at one position, -1, 0 or 1
  function automatic int digit(input int constant, input int position);
    int rest;
    int value;
    rest = constant;
    value = 0;
    for (int p = 0; p <= position; p++) begin
      if ((rest & 1) == 0) begin
        value = 0;
      end else if ((rest & 3) == 1) begin
        value = 1;
      end else begin
        value = -1;
      end
      rest = (rest - value) >>> 1;
    end
    return value;
  endfunction

  function automatic int digits_below(input int constant, input int position);
    int count;
    count = 0;
    for (int p = 0; p < position; p++) begin
      if (digit(constant, p) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // constant row: the completing ones of inverted rows and 2**13
  function automatic logic [SUM_WIDTH-1:0] constant_row();
    logic [SUM_WIDTH-1:0] value;
    value = SUM_WIDTH'(1) << 13;
    for (int p = 0; p < 18; p++) begin
      if (digit(A, p) < 0) begin
        value = value + (SUM_WIDTH'(1) << p);
      end
      if (digit(B, p) < 0) begin
        value = value + (SUM_WIDTH'(1) << p);
      end
    end
    return value;
  endfunction

  // levels of three-to-two compression from a number of rows down to two
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // Every use of the functions above is held in a parameter, so simulators evaluate them once
  // at elaboration and never per evaluation of the logic.
  localparam int A_ROWS = digits_below(A, 18);
  localparam int B_ROWS = digits_below(B, 18);
  localparam int ROWS = A_ROWS + B_ROWS + 1;
  localparam int LEVELS = level_count(ROWS);
  localparam int LAST_ROWS = rows_after(ROWS, LEVELS);
  localparam logic [SUM_WIDTH-1:0] CONSTANT_ROW = constant_row();

  logic signed [SUM_WIDTH-1:0] a_wide;
  logic signed [SUM_WIDTH-1:0] b_wide;

  assign a_wide = SUM_WIDTH'(a);
  assign b_wide = SUM_WIDTH'(b);

  // one row for each nonzero digit
  logic [SUM_WIDTH-1:0] rows [ROWS];

  for (genvar p = 0; p < 18; p++) begin : g_digit
    localparam int A_DIGIT = digit(A, p);
    localparam int A_ROW = digits_below(A, p);
    localparam int B_DIGIT = digit(B, p);
    localparam int B_ROW = A_ROWS + digits_below(B, p);

    if (A_DIGIT > 0) begin : g_a_plus
      assign rows[A_ROW] = a_wide << p;
    end else if (A_DIGIT < 0) begin : g_a_minus
      assign rows[A_ROW] = ~a_wide << p;
    end

    if (B_DIGIT > 0) begin : g_b_plus
      assign rows[B_ROW] = b_wide << p;
    end else if (B_DIGIT < 0) begin : g_b_minus
      assign rows[B_ROW] = ~b_wide << p;
    end
  end

  assign rows[ROWS - 1] = CONSTANT_ROW;

  // carry-save tree
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int LEVEL_ROWS = rows_after(ROWS, l);
    localparam int INPUT_ROWS = l == 0 ? ROWS : rows_after(ROWS, l - 1);

    logic [SUM_WIDTH-1:0] level_rows [LEVEL_ROWS];

    if (l == 0) begin : g_first
      for (genvar r = 0; r < ROWS; r++) begin : g_row
        assign level_rows[r] = rows[r];
      end
    end else begin : g_compress
      lane_bfly_compress #(
        .ROWS  (INPUT_ROWS),
        .WIDTH (SUM_WIDTH)
      ) u_compress (
        .rows_in  (g_level[l - 1].level_rows),
        .rows_out (level_rows)
      );
    end
  end

  logic [SUM_WIDTH-1:0] row_a;
  logic [SUM_WIDTH-1:0] row_b;
  logic [14:0]          fraction;

  assign row_a = g_level[LEVELS].level_rows[0];

  if (LAST_ROWS == 2) begin : g_two
    assign row_b = g_level[LEVELS].level_rows[1];
  end else begin : g_one
    assign row_b = '0;
  end

  assign fraction = {1'b0, row_a[13:0]} + {1'b0, row_b[13:0]};
  assign upper_a = row_a[32:14];
  assign upper_b = row_b[32:14];
  assign carry = fraction[14];

endmodule
