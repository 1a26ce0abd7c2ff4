// One twiddle for one multiplier, four pipeline stages
//
// The exponent k*i is formed by a constant multiplication, scaled to the family's N_max by a
// factor of one, three or five and a shift, and folded into the first octant, where the table
// gives cos and sin of the folded angle. The octant then picks which of the two is the real
// part and the signs of both. Signs are returned apart from the magnitudes because the
// multiplier negates a Booth digit for free.
module lane_twiddle_channel (
  input  logic        clk,

  // exponent k*i times factor << shift, a quarter turn later when rotate is set
  input  logic        family,
  input  logic [1:0]  factor,
  input  logic [2:0]  shift,
  input  logic        rotate,
  input  logic        conjugate,
  input  logic [7:0]  step,
  input  logic [2:0]  digit,

  output logic [14:0] real_magnitude,
  output logic        real_negative,
  output logic [14:0] imag_magnitude,
  output logic        imag_negative
);

  // stage 1, exponent k*i
  logic [7:0] step_twice;
  logic [7:0] product;

  assign step_twice = {step[6:0], 1'b0};

  always_comb begin
    case (digit)
      3'd1:    product = step;
      3'd2:    product = step_twice;
      3'd3:    product = step_twice + step;
      3'd4:    product = {step[5:0], 2'b00};
      default: product = '0;
    endcase
  end

  logic [7:0] exponent;
  logic       family_1;
  logic [1:0] factor_1;
  logic [2:0] shift_1;
  logic       rotate_1;
  logic       conjugate_1;

  always_ff @(posedge clk) begin
    exponent <= product;
    family_1 <= family;
    factor_1 <= factor;
    shift_1 <= shift;
    rotate_1 <= rotate;
    conjugate_1 <= conjugate;
  end

  // stage 2, scale to N_max and find the octant
  logic [9:0] addend;
  logic [9:0] multiple;
  logic [8:0] scaled;
  logic [2:0] octant_240;
  logic [2:0] octant_512;

  always_comb begin
    case (factor_1)
      2'd1:    addend = {1'b0, exponent, 1'b0};
      2'd2:    addend = {exponent, 2'b00};
      default: addend = '0;
    endcase
  end

  assign multiple = 10'(exponent) + addend;
  assign scaled = 9'(multiple << shift_1);

  lane_twiddle_octant u_octant (
    .exponent (exponent),
    .factor   (factor_1),
    .shift    (shift_1),
    .octant   (octant_240)
  );

  assign octant_512 = scaled[8:6] + {1'b0, rotate_1, 1'b0};

  logic [6:0] angle;
  logic [2:0] octant;
  logic       family_2;
  logic       conjugate_2;

  always_ff @(posedge clk) begin
    angle <= scaled[6:0];
    octant <= family_1 ? octant_512 : octant_240;
    family_2 <= family_1;
    conjugate_2 <= conjugate_1;
  end

  // stage 3, fold into the first octant and look up
  logic [6:0]  index;
  logic [14:0] cosine_240;
  logic [14:0] sine_240;
  logic [14:0] cosine_512;
  logic [14:0] sine_512;

  lane_twiddle_fold u_fold (
    .family (family_2),
    .angle  (angle),
    .octant (octant),
    .index  (index)
  );

  lane_twiddle_table_240 u_table_240 (
    .index  (index[4:0]),
    .cosine (cosine_240),
    .sine   (sine_240)
  );

  lane_twiddle_table_512 u_table_512 (
    .index  (index),
    .cosine (cosine_512),
    .sine   (sine_512)
  );

  logic [14:0] cosine;
  logic [14:0] sine;
  logic [2:0]  octant_3;
  logic        conjugate_3;

  always_ff @(posedge clk) begin
    cosine <= family_2 ? cosine_512 : cosine_240;
    sine <= family_2 ? sine_512 : sine_240;
    octant_3 <= octant;
    conjugate_3 <= conjugate_2;
  end

  // stage 4, W = cos - j sin of the whole angle from the folded angle of its octant
  logic swap;

  assign swap = octant_3[0] ^ octant_3[1];

  always_ff @(posedge clk) begin
    real_magnitude <= swap ? sine : cosine;
    imag_magnitude <= swap ? cosine : sine;
    real_negative <= octant_3[1] ^ octant_3[2];
    imag_negative <= !octant_3[2] ^ conjugate_3;
  end

endmodule
