// Twiddle generator of the butterfly
//
// Each multiplier has its own channel, which turns a butterfly's step k and operand number i
// into W^(k*i) of the pass's length four cycles later. Lengths 12 to 240 share one table of
// 31 entries scaled to 240 points, and the 256-point stages and the split share one of 65
// entries scaled to 512 points, after the eighth-circle method of the reference paper.
module lane_twiddle #(
  parameter int MULTIPLIERS = 3
) (
  input  logic                       clk,

  // pass settings
  input  logic                       family,
  input  logic [1:0]                 factor,
  input  logic [2:0]                 shift,
  input  logic                       rotate,
  input  logic                       conjugate,

  // multiplier m in slice m
  input  logic [8*MULTIPLIERS-1:0]   step,
  input  logic [3*MULTIPLIERS-1:0]   digit,
  output logic [15*MULTIPLIERS-1:0]  real_magnitude,
  output logic [MULTIPLIERS-1:0]     real_negative,
  output logic [15*MULTIPLIERS-1:0]  imag_magnitude,
  output logic [MULTIPLIERS-1:0]     imag_negative
);

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_channel
    lane_twiddle_channel u_channel (
      .clk            (clk),
      .family         (family),
      .factor         (factor),
      .shift          (shift),
      .rotate         (rotate),
      .conjugate      (conjugate),
      .step           (step[8*m +: 8]),
      .digit          (digit[3*m +: 3]),
      .real_magnitude (real_magnitude[15*m +: 15]),
      .real_negative  (real_negative[m]),
      .imag_magnitude (imag_magnitude[15*m +: 15]),
      .imag_negative  (imag_negative[m])
    );
  end

endmodule
