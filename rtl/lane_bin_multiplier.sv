// Pipelined complex multiplier of the bin unit
//
// Four cycles from registered operands to result. Both parts of b are recoded into radix-4
// Booth digits, so each part of the result is a sum of 16 partial products and two rows of
// negation bits. The first stage compresses these 18 rows to four, the second takes them and
// the rounding bit down to two, the third adds them, and the fourth shifts and saturates to
// 16 bits. Shift code 0 rounds at 7
// bits (gain), 1 rounds at 12 bits (tap) and 2 truncates at 18 bits (demap level). With
// conjugate high the product is a * conj(b).
module lane_bin_multiplier (
  input  logic        clk,

  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        conjugate,
  input  logic [1:0]  shift,
  output logic [31:0] y
);

  localparam int WIDTH = 34;
  localparam int ROWS = 18;

  typedef logic [WIDTH-1:0] row_t;

  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic [2:0]         digit_real [8];
  logic [2:0]         digit_imag [8];
  row_t [ROWS-1:0]    rows_real;
  row_t [ROWS-1:0]    rows_imag;
  row_t [3:0]         reduced_real;
  row_t [3:0]         reduced_imag;
  row_t [3:0]         stage1_real;
  row_t [3:0]         stage1_imag;
  logic [WIDTH-8:0]   sum_real;
  logic [WIDTH-8:0]   sum_imag;
  row_t [1:0]         stage2_real;
  row_t [1:0]         stage2_imag;
  logic [1:0]         shift_1;
  logic [1:0]         shift_2;
  logic [1:0]         shift_3;

  assign a_real = a[15:0];
  assign a_imag = a[31:16];

  // Booth digit j of a 16-bit value, {negative, two, one}
  function automatic logic [2:0] booth(input logic [15:0] value, input int j);
    logic [2:0] bits;
    if (j == 0) begin
      bits = {value[1:0], 1'b0};
    end else begin
      bits = value[2*j+1 -: 3];
    end
    case (bits)
      3'b001, 3'b010: booth = 3'b001;
      3'b011: booth = 3'b010;
      3'b100: booth = 3'b110;
      3'b101, 3'b110: booth = 3'b101;
      default: booth = 3'b000;
    endcase
  endfunction

  // partial product of x by a digit, negated digits give the ones' complement here and the
  // carry-in in the negation row
  function automatic row_t partial(input logic signed [15:0] x, input logic [2:0] digit,
                                   input logic flip, input int j);
    logic signed [16:0] magnitude;
    logic               negative;
    magnitude = '0;
    if (digit[0]) begin
      magnitude = 17'(x);
    end else if (digit[1]) begin
      magnitude = 17'(x) <<< 1;
    end
    negative = (digit[2] ^ flip) && (digit[1:0] != 2'b00);
    if (negative) begin
      magnitude = ~magnitude;
    end
    return row_t'(magnitude) << (2 * j);
  endfunction

  function automatic row_t negation(input logic [2:0] digit, input logic flip, input int j);
    return row_t'((digit[2] ^ flip) && (digit[1:0] != 2'b00)) << (2 * j);
  endfunction

  // carry-save add of three rows
  function automatic row_t csa_sum(input row_t first, input row_t second, input row_t third);
    return first ^ second ^ third;
  endfunction

  function automatic row_t csa_carry(input row_t first, input row_t second, input row_t third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  function automatic row_t sign_extend(input row_t r, input int j);
    row_t mask;
    mask = ~(row_t'(0)) << (17 + 2 * j);
    return r[16 + 2 * j] ? (r | mask) : (r & ~mask);
  endfunction

  // partial products: real = ar*br -/+ ai*bi, imag = ar*bi +/- ai*br
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      digit_real[j] = booth(b[15:0], j);
      digit_imag[j] = booth(b[31:16], j);
    end

    for (int j = 0; j < 8; j++) begin
      rows_real[j] = sign_extend(partial(a_real, digit_real[j], 1'b0, j), j);
      rows_real[8 + j] = sign_extend(partial(a_imag, digit_imag[j], !conjugate, j), j);
      rows_imag[j] = sign_extend(partial(a_real, digit_imag[j], conjugate, j), j);
      rows_imag[8 + j] = sign_extend(partial(a_imag, digit_real[j], 1'b0, j), j);
    end

    rows_real[16] = '0;
    rows_real[17] = '0;
    rows_imag[16] = '0;
    rows_imag[17] = '0;
    for (int j = 0; j < 8; j++) begin
      rows_real[16] = rows_real[16] | negation(digit_real[j], 1'b0, j);
      rows_real[17] = rows_real[17] | negation(digit_imag[j], !conjugate, j);
      rows_imag[16] = rows_imag[16] | negation(digit_imag[j], conjugate, j);
      rows_imag[17] = rows_imag[17] | negation(digit_real[j], 1'b0, j);
    end
  end

  // stage 1: 18 rows to 4
  function automatic row_t [3:0] reduce_to_four(input row_t [ROWS-1:0] rows);
    row_t [11:0] level1;
    row_t [7:0]  level2;
    row_t [5:0]  level3;
    row_t [3:0]  result;
    for (int g = 0; g < 6; g++) begin
      level1[2 * g] = csa_sum(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
      level1[2 * g + 1] = csa_carry(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    for (int g = 0; g < 4; g++) begin
      level2[2 * g] = csa_sum(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
      level2[2 * g + 1] = csa_carry(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      level3[2 * g] = csa_sum(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
      level3[2 * g + 1] = csa_carry(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    result[0] = csa_sum(level3[0], level3[1], level3[2]);
    result[1] = csa_carry(level3[0], level3[1], level3[2]);
    result[2] = csa_sum(level3[3], level3[4], level3[5]);
    result[3] = csa_carry(level3[3], level3[4], level3[5]);
    return result;
  endfunction

  assign reduced_real = reduce_to_four(rows_real);
  assign reduced_imag = reduce_to_four(rows_imag);

  always_ff @(posedge clk) begin
    stage1_real <= reduced_real;
    stage1_imag <= reduced_imag;
    shift_1 <= shift;
  end

  // stage 2: the four rows and the rounding bit, carry-save to two
  function automatic row_t [1:0] reduce_rounded(input row_t [3:0] in, input logic [1:0] s);
    row_t       round_row;
    row_t       first_sum;
    row_t       first_carry;
    row_t       second_sum;
    row_t       second_carry;
    row_t [1:0] result;
    case (s)
      2'd0: round_row = row_t'(1) << 6;
      2'd1: round_row = row_t'(1) << 11;
      default: round_row = '0;
    endcase
    first_sum = csa_sum(in[0], in[1], in[2]);
    first_carry = csa_carry(in[0], in[1], in[2]);
    second_sum = csa_sum(first_sum, first_carry, in[3]);
    second_carry = csa_carry(first_sum, first_carry, in[3]);
    result[0] = csa_sum(second_sum, second_carry, round_row);
    result[1] = csa_carry(second_sum, second_carry, round_row);
    return result;
  endfunction

  always_ff @(posedge clk) begin
    stage2_real <= reduce_rounded(stage1_real, shift_1);
    stage2_imag <= reduce_rounded(stage1_imag, shift_1);
    shift_2 <= shift_1;
  end

  // stage 3: the carry-propagate add, the bits below the smallest shift only carry into it
  function automatic logic [WIDTH-8:0] add_rows(input row_t [1:0] rows);
    row_t total;
    total = rows[0] + rows[1];
    return (WIDTH-7)'(total >> 7);
  endfunction

  always_ff @(posedge clk) begin
    sum_real <= add_rows(stage2_real);
    sum_imag <= add_rows(stage2_imag);
    shift_3 <= shift_2;
  end

  // stage 4: shift and saturate
  function automatic logic [15:0] scale(input logic [WIDTH-8:0] v, input logic [1:0] s);
    logic [26:0] shifted;
    case (s)
      2'd0: shifted = v;
      2'd1: shifted = 27'($signed(v[WIDTH-8:5]));
      default: shifted = 27'($signed(v[WIDTH-8:11]));
    endcase
    if (shifted[26:15] == '0 || shifted[26:15] == '1) begin
      return shifted[15:0];
    end
    return shifted[26] ? 16'h8000 : 16'h7FFF;
  endfunction

  always_ff @(posedge clk) begin
    y <= {scale(sum_imag, shift_3), scale(sum_real, shift_3)};
  end

endmodule
