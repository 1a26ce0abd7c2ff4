// Butterfly adds and constant rotations, three pipeline stages
//
// Two adder pairs form the sums and differences that every radix starts from (x0, x1 for
// radix 2, x1, x2 for radix 3, x0, x2 and x1, x3 for radix 4, x1, x4 and x2, x3 for radix 5,
// and S + T, S - T of both split pairs). The second stage forms the rounded products by the
// radix-3 and radix-5 constants in carry-save form, and the third adds up each output as
// u + v + w + 1, where w may be turned by j or negated and the 1 is the rounding of the stage
// scaling. An inverse butterfly only turns the other way, which exchanges its outputs as
// required.
module lane_bfly_radix (
  input  logic               clk,

  // mode of the slot one cycle ahead of its operands
  input  logic [2:0]         radix,
  input  logic               split,
  input  logic               inverse,

  input  logic signed [16:0] x0_real,
  input  logic signed [16:0] x0_imag,
  input  logic signed [17:0] x_real [1:4],
  input  logic signed [17:0] x_imag [1:4],
  input  logic signed [16:0] s1_real,
  input  logic signed [16:0] s1_imag,

  output logic [18:0]        y_real [5],
  output logic [18:0]        y_imag [5]
);

  localparam int K3 = 14189;
  localparam int K53 = 15582;
  localparam int K54 = 9630;
  localparam int HALF_SUM = -4096;
  localparam int HALF_DIFFERENCE = 9159;

  typedef struct packed {
    logic radix2;
    logic radix3;
    logic radix4;
    logic radix5;
    logic split;
    logic inverse;
  } mode_t;

  mode_t mode_0;
  mode_t mode_1;
  mode_t mode_2;
  logic  odd_2;

  // The radix-3 or radix-5 select of the last stage steers about a hundred multiplexers, so it
  // gets a flop of its own instead of a gate behind mode_2.
  always_ff @(posedge clk) begin
    mode_0.radix2 <= !split && radix == 3'd2;
    mode_0.radix3 <= !split && radix == 3'd3;
    mode_0.radix4 <= !split && radix == 3'd4;
    mode_0.radix5 <= !split && radix == 3'd5;
    mode_0.split <= split;
    mode_0.inverse <= inverse;
    mode_1 <= mode_0;
    mode_2 <= mode_1;
    odd_2 <= mode_1.radix3 || mode_1.radix5;
  end

  // stage 1, sums and differences
  logic signed [17:0] a_left_real;
  logic signed [17:0] a_left_imag;
  logic signed [17:0] a_right_real;
  logic signed [17:0] a_right_imag;
  logic signed [17:0] b_left_real;
  logic signed [17:0] b_left_imag;
  logic signed [17:0] b_right_real;
  logic signed [17:0] b_right_imag;

  always_comb begin
    if (mode_0.radix3 || mode_0.radix5) begin
      a_left_real = x_real[1];
      a_left_imag = x_imag[1];
    end else begin
      a_left_real = 18'(x0_real);
      a_left_imag = 18'(x0_imag);
    end

    if (mode_0.split || mode_0.radix2) begin
      a_right_real = x_real[1];
      a_right_imag = x_imag[1];
    end else if (mode_0.radix5) begin
      a_right_real = x_real[4];
      a_right_imag = x_imag[4];
    end else begin
      a_right_real = x_real[2];
      a_right_imag = x_imag[2];
    end

    if (mode_0.split) begin
      b_left_real = 18'(s1_real);
      b_left_imag = 18'(s1_imag);
      b_right_real = x_real[2];
      b_right_imag = x_imag[2];
    end else begin
      b_left_real = mode_0.radix5 ? x_real[2] : x_real[1];
      b_left_imag = mode_0.radix5 ? x_imag[2] : x_imag[1];
      b_right_real = x_real[3];
      b_right_imag = x_imag[3];
    end
  end

  // s1 + s2 and s1 - s2 of radix 5 from its 16-bit operands, as x1 + x4 + x2 + x3 and
  // x1 + x4 + ~x2 + ~x3 + 2
  logic [17:0] total_rows_real [4];
  logic [17:0] total_rows_imag [4];
  logic [17:0] balance_rows_real [5];
  logic [17:0] balance_rows_imag [5];
  logic [17:0] total_sum_real [3];
  logic [17:0] total_sum_imag [3];
  logic [17:0] total_pair_real [2];
  logic [17:0] total_pair_imag [2];
  logic [17:0] balance_sum_real [4];
  logic [17:0] balance_sum_imag [4];
  logic [17:0] balance_triple_real [3];
  logic [17:0] balance_triple_imag [3];
  logic [17:0] balance_pair_real [2];
  logic [17:0] balance_pair_imag [2];

  always_comb begin
    total_rows_real = '{18'(x_real[1][15:0]), 18'(x_real[4][15:0]), 18'(x_real[2][15:0]), 18'(x_real[3][15:0])};
    total_rows_imag = '{18'(x_imag[1][15:0]), 18'(x_imag[4][15:0]), 18'(x_imag[2][15:0]), 18'(x_imag[3][15:0])};
    for (int r = 0; r < 4; r++) begin
      total_rows_real[r][17:16] = {2{total_rows_real[r][15]}};
      total_rows_imag[r][17:16] = {2{total_rows_imag[r][15]}};
    end
    balance_rows_real = '{total_rows_real[0], total_rows_real[1], ~total_rows_real[2], ~total_rows_real[3], 18'd2};
    balance_rows_imag = '{total_rows_imag[0], total_rows_imag[1], ~total_rows_imag[2], ~total_rows_imag[3], 18'd2};
  end

  lane_bfly_compress #(.ROWS(4), .WIDTH(18)) u_total_real_1 (.rows_in(total_rows_real), .rows_out(total_sum_real));
  lane_bfly_compress #(.ROWS(3), .WIDTH(18)) u_total_real_2 (.rows_in(total_sum_real), .rows_out(total_pair_real));
  lane_bfly_compress #(.ROWS(4), .WIDTH(18)) u_total_imag_1 (.rows_in(total_rows_imag), .rows_out(total_sum_imag));
  lane_bfly_compress #(.ROWS(3), .WIDTH(18)) u_total_imag_2 (.rows_in(total_sum_imag), .rows_out(total_pair_imag));
  lane_bfly_compress #(.ROWS(5), .WIDTH(18)) u_balance_real_1 (.rows_in(balance_rows_real), .rows_out(balance_sum_real));
  lane_bfly_compress #(.ROWS(4), .WIDTH(18)) u_balance_real_2 (.rows_in(balance_sum_real), .rows_out(balance_triple_real));
  lane_bfly_compress #(.ROWS(3), .WIDTH(18)) u_balance_real_3 (.rows_in(balance_triple_real), .rows_out(balance_pair_real));
  lane_bfly_compress #(.ROWS(5), .WIDTH(18)) u_balance_imag_1 (.rows_in(balance_rows_imag), .rows_out(balance_sum_imag));
  lane_bfly_compress #(.ROWS(4), .WIDTH(18)) u_balance_imag_2 (.rows_in(balance_sum_imag), .rows_out(balance_triple_imag));
  lane_bfly_compress #(.ROWS(3), .WIDTH(18)) u_balance_imag_3 (.rows_in(balance_triple_imag), .rows_out(balance_pair_imag));

  logic signed [18:0] sum_a_real;
  logic signed [18:0] sum_a_imag;
  logic signed [18:0] difference_a_real;
  logic signed [18:0] difference_a_imag;
  logic signed [18:0] sum_b_real;
  logic signed [18:0] sum_b_imag;
  logic signed [18:0] difference_b_real;
  logic signed [18:0] difference_b_imag;
  logic signed [17:0] total_real;
  logic signed [17:0] total_imag;
  logic signed [17:0] balance_real;
  logic signed [17:0] balance_imag;
  logic signed [16:0] x0_real_1;
  logic signed [16:0] x0_imag_1;

  always_ff @(posedge clk) begin
    sum_a_real <= 19'(a_left_real) + 19'(a_right_real);
    sum_a_imag <= 19'(a_left_imag) + 19'(a_right_imag);
    difference_a_real <= 19'(a_left_real) - 19'(a_right_real);
    difference_a_imag <= 19'(a_left_imag) - 19'(a_right_imag);
    sum_b_real <= 19'(b_left_real) + 19'(b_right_real);
    sum_b_imag <= 19'(b_left_imag) + 19'(b_right_imag);
    difference_b_real <= 19'(b_left_real) - 19'(b_right_real);
    difference_b_imag <= 19'(b_left_imag) - 19'(b_right_imag);
    total_real <= total_pair_real[0] + total_pair_real[1];
    total_imag <= total_pair_imag[0] + total_pair_imag[1];
    balance_real <= balance_pair_real[0] + balance_pair_real[1];
    balance_imag <= balance_pair_imag[0] + balance_pair_imag[1];
    x0_real_1 <= x0_real;
    x0_imag_1 <= x0_imag;
  end

  // stage 2, rounded constant products in carry-save form. Because K51 + K52 = -8192 we form
  // K51*s1 + K52*s2 and K52*s1 + K51*s2 exactly as -4096*(s1 + s2) +- 9159*(s1 - s2), which
  // takes one constant product instead of four.
  typedef struct packed {
    logic [18:0] a;
    logic [18:0] b;
    logic        c;
  } term_t;

  logic signed [16:0] s_real;
  logic signed [16:0] s_imag;
  logic signed [16:0] d_real;
  logic signed [16:0] d_imag;
  logic signed [16:0] e_real;
  logic signed [16:0] e_imag;

  // The rotations only run for radix 3 and 5, whose sums fit 17 bits.
  assign s_real = sum_a_real[16:0];
  assign s_imag = sum_a_imag[16:0];
  assign d_real = difference_a_real[16:0];
  assign d_imag = difference_a_imag[16:0];
  assign e_real = difference_b_real[16:0];
  assign e_imag = difference_b_imag[16:0];

  term_t p1_real;
  term_t p1_imag;
  term_t p2_real;
  term_t p2_imag;
  term_t b1_real;
  term_t b1_imag;
  term_t b2_real;
  term_t b2_imag;
  term_t third_real;
  term_t third_imag;

  lane_bfly_rotate #(.WIDTH(18), .A(HALF_DIFFERENCE), .B(HALF_SUM)) u_p1_real (.a(balance_real), .b(total_real), .upper_a(p1_real.a), .upper_b(p1_real.b), .carry(p1_real.c));
  lane_bfly_rotate #(.WIDTH(18), .A(HALF_DIFFERENCE), .B(HALF_SUM)) u_p1_imag (.a(balance_imag), .b(total_imag), .upper_a(p1_imag.a), .upper_b(p1_imag.b), .carry(p1_imag.c));
  lane_bfly_rotate #(.WIDTH(18), .A(-HALF_DIFFERENCE), .B(HALF_SUM)) u_p2_real (.a(balance_real), .b(total_real), .upper_a(p2_real.a), .upper_b(p2_real.b), .carry(p2_real.c));
  lane_bfly_rotate #(.WIDTH(18), .A(-HALF_DIFFERENCE), .B(HALF_SUM)) u_p2_imag (.a(balance_imag), .b(total_imag), .upper_a(p2_imag.a), .upper_b(p2_imag.b), .carry(p2_imag.c));
  lane_bfly_rotate #(.WIDTH(17), .A(K53), .B(K54)) u_b1_real (.a(d_real), .b(e_real), .upper_a(b1_real.a), .upper_b(b1_real.b), .carry(b1_real.c));
  lane_bfly_rotate #(.WIDTH(17), .A(K53), .B(K54)) u_b1_imag (.a(d_imag), .b(e_imag), .upper_a(b1_imag.a), .upper_b(b1_imag.b), .carry(b1_imag.c));
  lane_bfly_rotate #(.WIDTH(17), .A(K54), .B(-K53)) u_b2_real (.a(d_real), .b(e_real), .upper_a(b2_real.a), .upper_b(b2_real.b), .carry(b2_real.c));
  lane_bfly_rotate #(.WIDTH(17), .A(K54), .B(-K53)) u_b2_imag (.a(d_imag), .b(e_imag), .upper_a(b2_imag.a), .upper_b(b2_imag.b), .carry(b2_imag.c));
  lane_bfly_rotate #(.WIDTH(17), .A(K3), .B(0)) u_third_real (.a(d_real), .b(17'sd0), .upper_a(third_real.a), .upper_b(third_real.b), .carry(third_real.c));
  lane_bfly_rotate #(.WIDTH(17), .A(K3), .B(0)) u_third_imag (.a(d_imag), .b(17'sd0), .upper_a(third_imag.a), .upper_b(third_imag.b), .carry(third_imag.c));

  // radix 3 takes -(s >>> 1) = ~(s >>> 1) + 1 and its own rotation in place of P1 and B1
  term_t m1_real;
  term_t m1_imag;
  term_t n1_real;
  term_t n1_imag;

  always_comb begin
    if (mode_1.radix3) begin
      m1_real = {~19'(s_real >>> 1), 19'd0, 1'b1};
      m1_imag = {~19'(s_imag >>> 1), 19'd0, 1'b1};
      n1_real = third_real;
      n1_imag = third_imag;
    end else begin
      m1_real = p1_real;
      m1_imag = p1_imag;
      n1_real = b1_real;
      n1_imag = b1_imag;
    end
  end

  logic signed [18:0] sum_a_real_2;
  logic signed [18:0] sum_a_imag_2;
  logic signed [18:0] difference_a_real_2;
  logic signed [18:0] difference_a_imag_2;
  logic signed [18:0] sum_b_real_2;
  logic signed [18:0] sum_b_imag_2;
  logic signed [18:0] difference_b_real_2;
  logic signed [18:0] difference_b_imag_2;
  logic signed [17:0] total_real_2;
  logic signed [17:0] total_imag_2;
  logic signed [16:0] x0_real_2;
  logic signed [16:0] x0_imag_2;
  term_t              m1_real_2;
  term_t              m1_imag_2;
  term_t              m2_real_2;
  term_t              m2_imag_2;
  term_t              n1_real_2;
  term_t              n1_imag_2;
  term_t              n2_real_2;
  term_t              n2_imag_2;

  always_ff @(posedge clk) begin
    sum_a_real_2 <= sum_a_real;
    sum_a_imag_2 <= sum_a_imag;
    difference_a_real_2 <= difference_a_real;
    difference_a_imag_2 <= difference_a_imag;
    sum_b_real_2 <= sum_b_real;
    sum_b_imag_2 <= sum_b_imag;
    difference_b_real_2 <= difference_b_real;
    difference_b_imag_2 <= difference_b_imag;
    total_real_2 <= total_real;
    total_imag_2 <= total_imag;
    x0_real_2 <= x0_real_1;
    x0_imag_2 <= x0_imag_1;
    m1_real_2 <= m1_real;
    m1_imag_2 <= m1_imag;
    m2_real_2 <= p2_real;
    m2_imag_2 <= p2_imag;
    n1_real_2 <= n1_real;
    n1_imag_2 <= n1_imag;
    n2_real_2 <= b2_real;
    n2_imag_2 <= b2_imag;
  end

  // stage 3, each output as u + v + w + 1
  term_t x0_real_term;
  term_t x0_imag_term;
  term_t sum_a_real_term;
  term_t sum_a_imag_term;
  term_t difference_a_real_term;
  term_t difference_a_imag_term;
  term_t sum_b_real_term;
  term_t sum_b_imag_term;
  term_t difference_b_real_term;
  term_t difference_b_imag_term;
  term_t total_real_term;
  term_t total_imag_term;

  assign x0_real_term = {19'(x0_real_2), 19'd0, 1'b0};
  assign x0_imag_term = {19'(x0_imag_2), 19'd0, 1'b0};
  assign sum_a_real_term = {sum_a_real_2, 19'd0, 1'b0};
  assign sum_a_imag_term = {sum_a_imag_2, 19'd0, 1'b0};
  assign difference_a_real_term = {difference_a_real_2, 19'd0, 1'b0};
  assign difference_a_imag_term = {difference_a_imag_2, 19'd0, 1'b0};
  assign sum_b_real_term = {sum_b_real_2, 19'd0, 1'b0};
  assign sum_b_imag_term = {sum_b_imag_2, 19'd0, 1'b0};
  assign difference_b_real_term = {difference_b_real_2, 19'd0, 1'b0};
  assign difference_b_imag_term = {difference_b_imag_2, 19'd0, 1'b0};
  assign total_real_term = {19'(total_real_2), 19'd0, 1'b0};
  assign total_imag_term = {19'(total_imag_2), 19'd0, 1'b0};

  // The turned term j^(+-1) * w takes the other part of w, so its sign flags decide whether
  // a lane adds -j*w or +j*w. Forward output 1 adds -j*w, that is +w.im and -w.re.
  term_t u_real [5];
  term_t u_imag [5];
  term_t v_real [5];
  term_t v_imag [5];
  term_t w_real [5];
  term_t w_imag [5];
  logic  negate_real [5];
  logic  negate_imag [5];
  logic  turn;

  assign turn = mode_2.inverse;

  always_comb begin
    for (int l = 0; l < 5; l++) begin
      u_real[l] = '0;
      u_imag[l] = '0;
      v_real[l] = '0;
      v_imag[l] = '0;
      w_real[l] = '0;
      w_imag[l] = '0;
      negate_real[l] = 1'b0;
      negate_imag[l] = 1'b0;
    end

    // lane 0
    if (odd_2) begin
      u_real[0] = x0_real_term;
      u_imag[0] = x0_imag_term;
    end else begin
      u_real[0] = sum_a_real_term;
      u_imag[0] = sum_a_imag_term;
    end
    if (mode_2.radix3) begin
      v_real[0] = sum_a_real_term;
      v_imag[0] = sum_a_imag_term;
    end else if (mode_2.radix4) begin
      v_real[0] = sum_b_real_term;
      v_imag[0] = sum_b_imag_term;
    end else if (mode_2.radix5) begin
      v_real[0] = total_real_term;
      v_imag[0] = total_imag_term;
    end

    // lane 1
    if (odd_2) begin
      u_real[1] = x0_real_term;
      u_imag[1] = x0_imag_term;
      v_real[1] = m1_real_2;
      v_imag[1] = m1_imag_2;
      w_real[1] = n1_imag_2;
      w_imag[1] = n1_real_2;
      negate_real[1] = turn;
      negate_imag[1] = !turn;
    end else if (mode_2.radix4) begin
      u_real[1] = difference_a_real_term;
      u_imag[1] = difference_a_imag_term;
      w_real[1] = difference_b_imag_term;
      w_imag[1] = difference_b_real_term;
      negate_real[1] = turn;
      negate_imag[1] = !turn;
    end else if (mode_2.radix2) begin
      u_real[1] = difference_a_real_term;
      u_imag[1] = difference_a_imag_term;
    end else begin
      w_real[1] = difference_a_real_term;
      w_imag[1] = difference_a_imag_term;
      negate_imag[1] = 1'b1;
    end

    // lane 2
    if (mode_2.radix3) begin
      u_real[2] = x0_real_term;
      u_imag[2] = x0_imag_term;
      v_real[2] = m1_real_2;
      v_imag[2] = m1_imag_2;
      w_real[2] = n1_imag_2;
      w_imag[2] = n1_real_2;
      negate_real[2] = !turn;
      negate_imag[2] = turn;
    end else if (mode_2.radix5) begin
      u_real[2] = x0_real_term;
      u_imag[2] = x0_imag_term;
      v_real[2] = m2_real_2;
      v_imag[2] = m2_imag_2;
      w_real[2] = n2_imag_2;
      w_imag[2] = n2_real_2;
      negate_real[2] = turn;
      negate_imag[2] = !turn;
    end else if (mode_2.radix4) begin
      u_real[2] = sum_a_real_term;
      u_imag[2] = sum_a_imag_term;
      w_real[2] = sum_b_real_term;
      w_imag[2] = sum_b_imag_term;
      negate_real[2] = 1'b1;
      negate_imag[2] = 1'b1;
    end else begin
      u_real[2] = sum_b_real_term;
      u_imag[2] = sum_b_imag_term;
    end

    // lane 3
    if (mode_2.radix5) begin
      u_real[3] = x0_real_term;
      u_imag[3] = x0_imag_term;
      v_real[3] = m2_real_2;
      v_imag[3] = m2_imag_2;
      w_real[3] = n2_imag_2;
      w_imag[3] = n2_real_2;
      negate_real[3] = !turn;
      negate_imag[3] = turn;
    end else if (mode_2.radix4) begin
      u_real[3] = difference_a_real_term;
      u_imag[3] = difference_a_imag_term;
      w_real[3] = difference_b_imag_term;
      w_imag[3] = difference_b_real_term;
      negate_real[3] = !turn;
      negate_imag[3] = turn;
    end else begin
      w_real[3] = difference_b_real_term;
      w_imag[3] = difference_b_imag_term;
      negate_imag[3] = 1'b1;
    end

    // lane 4, radix 5 only
    u_real[4] = x0_real_term;
    u_imag[4] = x0_imag_term;
    v_real[4] = m1_real_2;
    v_imag[4] = m1_imag_2;
    w_real[4] = n1_imag_2;
    w_imag[4] = n1_real_2;
    negate_real[4] = !turn;
    negate_imag[4] = turn;
  end

  logic [18:0] sum_real [5];
  logic [18:0] sum_imag [5];

  for (genvar l = 0; l < 5; l++) begin : g_lane
    lane_bfly_add3 u_real_sum (
      .u      (u_real[l]),
      .v      (v_real[l]),
      .w      (w_real[l]),
      .negate (negate_real[l]),
      .sum    (sum_real[l])
    );

    lane_bfly_add3 u_imag_sum (
      .u      (u_imag[l]),
      .v      (v_imag[l]),
      .w      (w_imag[l]),
      .negate (negate_imag[l]),
      .sum    (sum_imag[l])
    );
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 5; l++) begin
      y_real[l] <= sum_real[l];
      y_imag[l] <= sum_imag[l];
    end
  end

endmodule
