// Complex multiplier of an operand by a twiddle, three pipeline stages
//
// We recode both twiddle magnitudes into radix-4 Booth digits, apply the twiddle's signs to
// the digits, and form eight partial products for each real product, so each part of the
// result is a sum of 17 rows with the negation and rounding bits. The first stage compresses
// them to four rows, and the second to two and adds them, which gives rnd14(p) in the upper
// bits. The third stage saturates it to 16 bits when asked to, because the split's product
// is not saturated and needs 18 bits, and ends at the caller's register, which picks the
// operand lane. The equalizer uses the same circuit with a two's-complement tap in place of
// the magnitude and sign (the sign inputs then carry bit 15) and a 12-bit fraction.
module lane_bfly_multiplier #(
  parameter int INPUT_WIDTH = 16,
  parameter int FRACTION = 14,
  parameter bit SIGNED_TWIDDLE = 1'b0,
  localparam int PRODUCT_WIDTH = INPUT_WIDTH + 17,
  localparam int UPPER_WIDTH = PRODUCT_WIDTH - FRACTION
) (
  input  logic                          clk,
  input  logic signed [INPUT_WIDTH-1:0] operand_real,
  input  logic signed [INPUT_WIDTH-1:0] operand_imag,
  input  logic [14:0]                   twiddle_real,
  input  logic                          twiddle_real_negative,
  input  logic [14:0]                   twiddle_imag,
  input  logic                          twiddle_imag_negative,
  input  logic                          saturate,
  output logic signed [17:0]            product_real,
  output logic signed [17:0]            product_imag
);

  localparam int ROWS = 17;

  // Booth digits of the twiddle parts, negated digit by digit for a negative part
  logic [7:0] real_one;
  logic [7:0] real_two;
  logic [7:0] real_digit_negative;
  logic [7:0] real_negative;
  logic [7:0] imag_one;
  logic [7:0] imag_two;
  logic [7:0] imag_digit_negative;
  logic [7:0] imag_negative;

  logic [15:0] real_value;
  logic [15:0] imag_value;
  logic        real_sign;
  logic        imag_sign;

  assign real_value = {SIGNED_TWIDDLE && twiddle_real_negative, twiddle_real};
  assign imag_value = {SIGNED_TWIDDLE && twiddle_imag_negative, twiddle_imag};
  assign real_sign = !SIGNED_TWIDDLE && twiddle_real_negative;
  assign imag_sign = !SIGNED_TWIDDLE && twiddle_imag_negative;

  lane_bfly_booth u_booth_real (
    .value    (real_value),
    .one      (real_one),
    .two      (real_two),
    .negative (real_digit_negative)
  );

  lane_bfly_booth u_booth_imag (
    .value    (imag_value),
    .one      (imag_one),
    .two      (imag_two),
    .negative (imag_digit_negative)
  );

  assign real_negative = real_digit_negative ^ {8{real_sign}};
  assign imag_negative = imag_digit_negative ^ {8{imag_sign}};

  // partial products, real part xr*wr - xi*wi and imaginary part xr*wi + xi*wr
  logic [PRODUCT_WIDTH-1:0] real_partial [16];
  logic [PRODUCT_WIDTH-1:0] imag_partial [16];
  logic [7:0]               imag_negated;

  assign imag_negated = ~imag_negative;

  for (genvar j = 0; j < 8; j++) begin : g_digit
    lane_bfly_partial #(
      .INPUT_WIDTH (INPUT_WIDTH),
      .WIDTH       (PRODUCT_WIDTH),
      .SHIFT       (2 * j)
    ) u_real_by_real (
      .operand  (operand_real),
      .one      (real_one[j]),
      .two      (real_two[j]),
      .negative (real_negative[j]),
      .row      (real_partial[j])
    );

    lane_bfly_partial #(
      .INPUT_WIDTH (INPUT_WIDTH),
      .WIDTH       (PRODUCT_WIDTH),
      .SHIFT       (2 * j)
    ) u_imag_by_imag (
      .operand  (operand_imag),
      .one      (imag_one[j]),
      .two      (imag_two[j]),
      .negative (imag_negated[j]),
      .row      (real_partial[8 + j])
    );

    lane_bfly_partial #(
      .INPUT_WIDTH (INPUT_WIDTH),
      .WIDTH       (PRODUCT_WIDTH),
      .SHIFT       (2 * j)
    ) u_real_by_imag (
      .operand  (operand_real),
      .one      (imag_one[j]),
      .two      (imag_two[j]),
      .negative (imag_negative[j]),
      .row      (imag_partial[j])
    );

    lane_bfly_partial #(
      .INPUT_WIDTH (INPUT_WIDTH),
      .WIDTH       (PRODUCT_WIDTH),
      .SHIFT       (2 * j)
    ) u_imag_by_real (
      .operand  (operand_imag),
      .one      (real_one[j]),
      .two      (real_two[j]),
      .negative (real_negative[j]),
      .row      (imag_partial[8 + j])
    );
  end

  // A negated row is stored inverted and needs a one at its lowest weight. We place that
  // one in the empty low bits of the next row, and the rounding constant in those of the
  // last, so only the two last rows need a row of their own. Subtracting xi*wi uses the
  // Booth digits of wi with their signs inverted.
  logic [PRODUCT_WIDTH-1:0] real_rows [ROWS];
  logic [PRODUCT_WIDTH-1:0] imag_rows [ROWS];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      real_rows[j] = real_partial[j];
      real_rows[8 + j] = real_partial[8 + j];
      imag_rows[j] = imag_partial[j];
      imag_rows[8 + j] = imag_partial[8 + j];
      if (j > 0) begin
        real_rows[j][2*j - 2] = real_negative[j - 1];
        real_rows[8 + j][2*j - 2] = imag_negated[j - 1];
        imag_rows[j][2*j - 2] = imag_negative[j - 1];
        imag_rows[8 + j][2*j - 2] = real_negative[j - 1];
      end
    end
    real_rows[7][FRACTION - 1] = 1'b1;
    imag_rows[7][FRACTION - 1] = 1'b1;
    real_rows[16] = '0;
    real_rows[16][15:14] = {real_negative[7] & imag_negated[7], real_negative[7] ^ imag_negated[7]};
    imag_rows[16] = '0;
    imag_rows[16][15:14] = {imag_negative[7] & real_negative[7], imag_negative[7] ^ real_negative[7]};
  end

  // stage 1, seventeen rows to four
  logic [PRODUCT_WIDTH-1:0] real_level1 [12];
  logic [PRODUCT_WIDTH-1:0] real_level2 [8];
  logic [PRODUCT_WIDTH-1:0] real_level3 [6];
  logic [PRODUCT_WIDTH-1:0] real_level4 [4];
  logic [PRODUCT_WIDTH-1:0] imag_level1 [12];
  logic [PRODUCT_WIDTH-1:0] imag_level2 [8];
  logic [PRODUCT_WIDTH-1:0] imag_level3 [6];
  logic [PRODUCT_WIDTH-1:0] imag_level4 [4];

  lane_bfly_compress #(.ROWS(17), .WIDTH(PRODUCT_WIDTH)) u_real_level1 (.rows_in(real_rows),   .rows_out(real_level1));
  lane_bfly_compress #(.ROWS(12), .WIDTH(PRODUCT_WIDTH)) u_real_level2 (.rows_in(real_level1), .rows_out(real_level2));
  lane_bfly_compress #(.ROWS(8),  .WIDTH(PRODUCT_WIDTH)) u_real_level3 (.rows_in(real_level2), .rows_out(real_level3));
  lane_bfly_compress #(.ROWS(6),  .WIDTH(PRODUCT_WIDTH)) u_real_level4 (.rows_in(real_level3), .rows_out(real_level4));
  lane_bfly_compress #(.ROWS(17), .WIDTH(PRODUCT_WIDTH)) u_imag_level1 (.rows_in(imag_rows),   .rows_out(imag_level1));
  lane_bfly_compress #(.ROWS(12), .WIDTH(PRODUCT_WIDTH)) u_imag_level2 (.rows_in(imag_level1), .rows_out(imag_level2));
  lane_bfly_compress #(.ROWS(8),  .WIDTH(PRODUCT_WIDTH)) u_imag_level3 (.rows_in(imag_level2), .rows_out(imag_level3));
  lane_bfly_compress #(.ROWS(6),  .WIDTH(PRODUCT_WIDTH)) u_imag_level4 (.rows_in(imag_level3), .rows_out(imag_level4));

  logic [PRODUCT_WIDTH-1:0] real_stage1 [4];
  logic [PRODUCT_WIDTH-1:0] imag_stage1 [4];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      real_stage1[r] <= real_level4[r];
      imag_stage1[r] <= imag_level4[r];
    end
  end

  // stage 2, four rows to two and the carry-propagate addition
  logic [PRODUCT_WIDTH-1:0] real_level5 [3];
  logic [PRODUCT_WIDTH-1:0] real_level6 [2];
  logic [PRODUCT_WIDTH-1:0] imag_level5 [3];
  logic [PRODUCT_WIDTH-1:0] imag_level6 [2];

  lane_bfly_compress #(.ROWS(4), .WIDTH(PRODUCT_WIDTH)) u_real_level5 (.rows_in(real_stage1), .rows_out(real_level5));
  lane_bfly_compress #(.ROWS(3), .WIDTH(PRODUCT_WIDTH)) u_real_level6 (.rows_in(real_level5), .rows_out(real_level6));
  lane_bfly_compress #(.ROWS(4), .WIDTH(PRODUCT_WIDTH)) u_imag_level5 (.rows_in(imag_stage1), .rows_out(imag_level5));
  lane_bfly_compress #(.ROWS(3), .WIDTH(PRODUCT_WIDTH)) u_imag_level6 (.rows_in(imag_level5), .rows_out(imag_level6));

  logic [PRODUCT_WIDTH-1:0] real_total;
  logic [PRODUCT_WIDTH-1:0] imag_total;

  assign real_total = real_level6[0] + real_level6[1];
  assign imag_total = imag_level6[0] + imag_level6[1];

  logic signed [UPPER_WIDTH-1:0] real_sum;
  logic signed [UPPER_WIDTH-1:0] imag_sum;

  always_ff @(posedge clk) begin
    real_sum <= real_total[PRODUCT_WIDTH-1:FRACTION];
    imag_sum <= imag_total[PRODUCT_WIDTH-1:FRACTION];
  end

  // stage 3, saturation
  logic signed [15:0] real_saturated;
  logic signed [15:0] imag_saturated;

  lane_bfly_saturate #(.WIDTH(UPPER_WIDTH)) u_real_saturate (.value(real_sum), .result(real_saturated));
  lane_bfly_saturate #(.WIDTH(UPPER_WIDTH)) u_imag_saturate (.value(imag_sum), .result(imag_saturated));

  assign product_real = saturate ? 18'(real_saturated) : real_sum[17:0];
  assign product_imag = saturate ? 18'(imag_saturated) : imag_sum[17:0];

endmodule
