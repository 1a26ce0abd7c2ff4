// Tap arithmetic of the solver, one estimate in and its tap out 18 cycles later, in every cycle.
// The estimate E = a + jb and the tap are 16-bit parts with 12 fractional bits, and the tap is
// 1/E = conj(E) / |E|^2: we normalize D = a*a + b*b to m = (D << n) >> 16 with n leading zeros,
// take R = floor((2**31 - 1) / m) in eight radix-4 steps, and give the real part
// sat16((a*R + 2**(s-1)) >>> s) and the imaginary part sat16(-((b*R + 2**(s-1)) >>> s)) for
// s = 23 - n. For n above 22 a nonzero part saturates by its sign, so a zero estimate gives 0.
module top_tap_recip (
  input  logic        clk,
  input  logic [31:0] estimate,
  output logic [31:0] tap
);

  localparam int DIVIDER_STEPS = 8;

  // operands
  logic signed [15:0] operand_real;
  logic signed [15:0] operand_imag;

  always_ff @(posedge clk) begin
    operand_real <= estimate[15:0];
    operand_imag <= estimate[31:16];
  end

  // square partial products
  logic signed [7:0]  real_high;
  logic signed [8:0]  real_low;
  logic signed [7:0]  imag_high;
  logic signed [8:0]  imag_low;
  logic signed [15:0] real_high_high;
  logic signed [16:0] real_high_low;
  logic        [15:0] real_low_low;
  logic signed [15:0] imag_high_high;
  logic signed [16:0] imag_high_low;
  logic        [15:0] imag_low_low;
  logic signed [15:0] partial_stage_real;
  logic signed [15:0] partial_stage_imag;

  assign real_high = operand_real[15:8];
  assign real_low = {1'b0, operand_real[7:0]};
  assign imag_high = operand_imag[15:8];
  assign imag_low = {1'b0, operand_imag[7:0]};

  always_ff @(posedge clk) begin
    real_high_high <= real_high * real_high;
    real_high_low <= real_high * real_low;
    real_low_low <= operand_real[7:0] * operand_real[7:0];
    imag_high_high <= imag_high * imag_high;
    imag_high_low <= imag_high * imag_low;
    imag_low_low <= operand_imag[7:0] * operand_imag[7:0];
    partial_stage_real <= operand_real;
    partial_stage_imag <= operand_imag;
  end

  // squares
  logic [31:0]        square_real;
  logic [31:0]        square_imag;
  logic signed [15:0] square_stage_real;
  logic signed [15:0] square_stage_imag;

  always_ff @(posedge clk) begin
    square_real <= {real_high_high, 16'd0} + {{6{real_high_low[16]}}, real_high_low, 9'd0} + {16'd0, real_low_low};
    square_imag <= {imag_high_high, 16'd0} + {{6{imag_high_low[16]}}, imag_high_low, 9'd0} + {16'd0, imag_low_low};
    square_stage_real <= partial_stage_real;
    square_stage_imag <= partial_stage_imag;
  end

  // magnitude squared, at most 2**31
  logic [31:0]        magnitude;
  logic signed [15:0] magnitude_stage_real;
  logic signed [15:0] magnitude_stage_imag;

  always_ff @(posedge clk) begin
    magnitude <= square_real + square_imag;
    magnitude_stage_real <= square_stage_real;
    magnitude_stage_imag <= square_stage_imag;
  end

  // coarse normalization by 16 and 8
  logic               upper_half_zero;
  logic [31:1]        shifted_by_16;
  logic               upper_byte_zero;
  logic [31:9]        coarse_value;
  logic [1:0]         coarse_count;
  logic signed [15:0] coarse_stage_real;
  logic signed [15:0] coarse_stage_imag;

  assign upper_half_zero = magnitude[31:16] == 16'd0;
  assign shifted_by_16 = upper_half_zero ? {magnitude[15:0], 15'd0} : magnitude[31:1];
  assign upper_byte_zero = shifted_by_16[31:24] == 8'd0;

  always_ff @(posedge clk) begin
    coarse_value <= upper_byte_zero ? shifted_by_16[23:1] : shifted_by_16[31:9];
    coarse_count <= {upper_half_zero, upper_byte_zero};
    coarse_stage_real <= magnitude_stage_real;
    coarse_stage_imag <= magnitude_stage_imag;
  end

  // fine normalization by 4, 2 and 1
  logic [31:13]       shifted_by_4;
  logic [31:15]       shifted_by_2;
  logic               nibble_zero;
  logic               pair_zero;
  logic               bit_zero;
  logic [15:0]        mantissa;
  logic [4:0]         leading_zeros;
  logic signed [15:0] mantissa_stage_real;
  logic signed [15:0] mantissa_stage_imag;

  assign nibble_zero = coarse_value[31:28] == 4'd0;
  assign shifted_by_4 = nibble_zero ? coarse_value[27:9] : coarse_value[31:13];
  assign pair_zero = shifted_by_4[31:30] == 2'd0;
  assign shifted_by_2 = pair_zero ? shifted_by_4[29:13] : shifted_by_4[31:15];
  assign bit_zero = !shifted_by_2[31];

  always_ff @(posedge clk) begin
    mantissa <= bit_zero ? shifted_by_2[30:15] : shifted_by_2[31:16];
    leading_zeros <= {coarse_count, nibble_zero, pair_zero, bit_zero};
    mantissa_stage_real <= coarse_stage_real;
    mantissa_stage_imag <= coarse_stage_imag;
  end

  // Divider state. Step 1 starts from the constant partial remainder 2**17 - 1, so its
  // digit is 3 exactly when 3m stays below 2**17, and 2**17 - 1 - x is the complement of x.
  logic [15:0]        divider_remainder [1:DIVIDER_STEPS-1];
  logic [15:0]        divider_quotient [1:DIVIDER_STEPS];
  logic [15:0]        divider_mantissa [1:DIVIDER_STEPS-1];
  logic [17:0]        divider_triple [1:DIVIDER_STEPS-1];
  logic [4:0]         divider_shift [1:DIVIDER_STEPS];
  logic               divider_overrange [1:DIVIDER_STEPS];
  logic signed [15:0] divider_real [1:DIVIDER_STEPS];
  logic signed [15:0] divider_imag [1:DIVIDER_STEPS];

  // divider step 1
  logic [16:0] mantissa_double;
  logic [17:0] mantissa_triple;

  assign mantissa_double = {mantissa, 1'b0};
  assign mantissa_triple = {2'd0, mantissa} + {1'b0, mantissa_double};

  always_ff @(posedge clk) begin
    divider_remainder[1] <= mantissa_triple[17] ? ~mantissa_double[15:0] : ~mantissa_triple[15:0];
    divider_quotient[1] <= {14'd0, 1'b1, !mantissa_triple[17]};
    divider_mantissa[1] <= mantissa;
    divider_triple[1] <= mantissa_triple;
    divider_shift[1] <= 5'd22 - leading_zeros;
    divider_overrange[1] <= leading_zeros > 5'd22;
    divider_real[1] <= mantissa_stage_real;
    divider_imag[1] <= mantissa_stage_imag;
  end

  // divider steps 2 to 8, one radix-4 digit each
  for (genvar step = 2; step <= DIVIDER_STEPS; step++) begin : g_divider
    logic [17:0] partial;
    logic        fits_three;
    logic        fits_two;
    logic        fits_one;
    logic [1:0]  digit;

    assign partial = {divider_remainder[step-1], 2'b11};
    assign digit = fits_three ? 2'd3 : fits_two ? 2'd2 : fits_one ? 2'd1 : 2'd0;

    if (step < DIVIDER_STEPS) begin : g_carry
      logic [18:0] minus_one;
      logic [18:0] minus_two;
      logic [18:0] minus_three;
      logic [15:0] remainder;

      assign minus_one = {1'b0, partial} - {3'd0, divider_mantissa[step-1]};
      assign minus_two = {1'b0, partial} - {2'd0, divider_mantissa[step-1], 1'b0};
      assign minus_three = {1'b0, partial} - {1'b0, divider_triple[step-1]};

      // A difference that is not negative is below m, so its top three bits are all zero
      assign fits_three = minus_three[18:16] == 3'd0;
      assign fits_two = minus_two[18:16] == 3'd0;
      assign fits_one = minus_one[18:16] == 3'd0;
      assign remainder = fits_three ? minus_three[15:0] : fits_two ? minus_two[15:0] : fits_one ? minus_one[15:0] : partial[15:0];

      always_ff @(posedge clk) begin
        divider_remainder[step] <= remainder;
        divider_mantissa[step] <= divider_mantissa[step-1];
        divider_triple[step] <= divider_triple[step-1];
      end
    end
    else begin : g_last
      // the last step needs only its digit
      assign fits_three = partial >= divider_triple[step-1];
      assign fits_two = partial >= {1'b0, divider_mantissa[step-1], 1'b0};
      assign fits_one = partial >= {2'd0, divider_mantissa[step-1]};
    end

    always_ff @(posedge clk) begin
      divider_quotient[step] <= {divider_quotient[step-1][13:0], digit};
      divider_shift[step] <= divider_shift[step-1];
      divider_overrange[step] <= divider_overrange[step-1];
      divider_real[step] <= divider_real[step-1];
      divider_imag[step] <= divider_imag[step-1];
    end
  end

  // scale partial products, the reciprocal split in bytes
  logic [15:0]        reciprocal;
  logic signed [7:0]  scale_real_high;
  logic signed [7:0]  scale_imag_high;
  logic signed [8:0]  reciprocal_low;
  logic signed [8:0]  reciprocal_high;
  logic signed [15:0] real_scale_high_high;
  logic signed [16:0] real_scale_high_low;
  logic        [15:0] real_scale_low_high;
  logic        [15:0] real_scale_low_low;
  logic signed [15:0] imag_scale_high_high;
  logic signed [16:0] imag_scale_high_low;
  logic        [15:0] imag_scale_low_high;
  logic        [15:0] imag_scale_low_low;
  logic [4:0]         partial_shift;
  logic               partial_overrange;

  assign reciprocal = divider_quotient[DIVIDER_STEPS];
  assign scale_real_high = divider_real[DIVIDER_STEPS][15:8];
  assign scale_imag_high = divider_imag[DIVIDER_STEPS][15:8];
  assign reciprocal_low = {1'b0, reciprocal[7:0]};
  assign reciprocal_high = {1'b0, reciprocal[15:8]};

  always_ff @(posedge clk) begin
    real_scale_high_high <= scale_real_high * reciprocal_high;
    real_scale_high_low <= scale_real_high * reciprocal_low;
    real_scale_low_high <= divider_real[DIVIDER_STEPS][7:0] * reciprocal[15:8];
    real_scale_low_low <= divider_real[DIVIDER_STEPS][7:0] * reciprocal[7:0];
    imag_scale_high_high <= scale_imag_high * reciprocal_high;
    imag_scale_high_low <= scale_imag_high * reciprocal_low;
    imag_scale_low_high <= divider_imag[DIVIDER_STEPS][7:0] * reciprocal[15:8];
    imag_scale_low_low <= divider_imag[DIVIDER_STEPS][7:0] * reciprocal[7:0];
    partial_shift <= divider_shift[DIVIDER_STEPS];
    partial_overrange <= divider_overrange[DIVIDER_STEPS];
  end

  // scaled products, |p| below 2**31
  logic signed [31:0] scaled_real;
  logic signed [31:0] scaled_imag;
  logic [4:0]         scaled_shift;
  logic               scaled_overrange;

  always_ff @(posedge clk) begin
    scaled_real <= {real_scale_high_high, 16'd0} + {{7{real_scale_high_low[16]}}, real_scale_high_low, 8'd0} + {8'd0, real_scale_low_high, 8'd0} + {16'd0, real_scale_low_low};
    scaled_imag <= {imag_scale_high_high, 16'd0} + {{7{imag_scale_high_low[16]}}, imag_scale_high_low, 8'd0} + {8'd0, imag_scale_low_high, 8'd0} + {16'd0, imag_scale_low_low};
    scaled_shift <= partial_shift;
    scaled_overrange <= partial_overrange;
  end

  // Shift back by all but the rounding bit. Above the shift range every nonzero part saturates,
  // so we keep only its sign.
  logic signed [31:0] shifted_real;
  logic signed [31:0] shifted_imag;
  logic signed [17:0] rounding_real;
  logic signed [17:0] rounding_imag;
  logic               saturate_real;
  logic               saturate_imag;
  logic               negative_real;
  logic               negative_imag;

  assign shifted_real = scaled_real >>> scaled_shift;
  assign shifted_imag = scaled_imag >>> scaled_shift;

  always_ff @(posedge clk) begin
    negative_real <= scaled_real[31];
    negative_imag <= scaled_imag[31];
    if (scaled_overrange) begin
      rounding_real <= 18'd0;
      rounding_imag <= 18'd0;
      saturate_real <= scaled_real != 32'd0;
      saturate_imag <= scaled_imag != 32'd0;
    end
    else begin
      rounding_real <= shifted_real[17:0];
      rounding_imag <= shifted_imag[17:0];
      saturate_real <= shifted_real[31:17] != {15{shifted_real[17]}};
      saturate_imag <= shifted_imag[31:17] != {15{shifted_imag[17]}};
    end
  end

  // Round half up and saturate. Half up of x/2 is (x >>> 1) + x[0], and the same rounding of
  // ~x = -x - 1 gives exactly the negated rounded value that the imaginary part needs.
  logic signed [17:0] half_real;
  logic signed [17:0] half_imag;
  logic [17:0]        inverted_imag;
  logic [15:0]        tap_real;
  logic [15:0]        tap_imag;

  assign inverted_imag = ~rounding_imag;
  assign half_real = {rounding_real[17], rounding_real[17:1]} + {17'd0, rounding_real[0]};
  assign half_imag = {inverted_imag[17], inverted_imag[17:1]} + {17'd0, inverted_imag[0]};

  logic real_outside;
  logic imag_outside;

  assign real_outside = half_real[17:15] != {3{half_real[15]}};
  assign imag_outside = half_imag[17:15] != {3{half_imag[15]}};
  assign tap_real = saturate_real ? (negative_real ? 16'h8000 : 16'h7FFF) : real_outside ? (half_real[17] ? 16'h8000 : 16'h7FFF) : half_real[15:0];
  assign tap_imag = saturate_imag ? (negative_imag ? 16'h7FFF : 16'h8000) : imag_outside ? (half_imag[17] ? 16'h8000 : 16'h7FFF) : half_imag[15:0];

  always_ff @(posedge clk)
    tap <= {tap_imag, tap_real};

endmodule
