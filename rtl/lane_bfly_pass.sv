// Constants of one radix pass, from the length, the stage and the direction
//
// A forward pass c works on digit c of the radix order and an inverse pass on digit m-1-c.
// For that digit s the table gives the radix, the operand stride P[s], the number of
// butterflies, and the twiddle scale that turns k*i into units of the family's N_max
// (N_max / P[s+1] forward, N_max / Q[s] inverse, as a factor of 1, 3 or 5 and a shift).
// Inverse passes also get the radices of the digits above s and the steps of their reversed
// count, so that k = d[s+1]*Q[s+2] + ... + d[m-1] can be kept by one addition a butterfly.
// Digit t of the upper digits is in slice t of upper_radix and upper_step.
module lane_bfly_pass (
  input  logic              wide,
  input  logic              inverse,
  input  logic [2:0]        length,
  input  logic [1:0]        stage,

  output logic [2:0]        radix,
  output logic [6:0]        stride,
  output logic [6:0]        butterflies,
  output logic [1:0]        factor,
  output logic [2:0]        shift,
  output logic [8:0]        upper_radix,
  output logic [23:0]       upper_step
);

  logic [1:0] last_digit;
  logic [1:0] digit;
  logic [2:0] order;

  // radix order: lengths 12 to 240, then 256 points
  assign order = wide ? 3'd6 : length;

  always_comb begin
    case (order)
      3'd0:    last_digit = 2'd1;
      3'd1:    last_digit = 2'd2;
      3'd2:    last_digit = 2'd2;
      3'd3:    last_digit = 2'd2;
      default: last_digit = 2'd3;
    endcase
  end

  assign digit = inverse ? last_digit - stage : stage;

  // radix, stride, butterflies, forward and inverse scale as {factor, shift}
  logic [4:0] forward_scale;
  logic [4:0] inverse_scale;

  always_comb begin
    upper_radix = {3'd1, 3'd1, 3'd1};
    upper_step = {8'sd0, 8'sd0, 8'sd0};
    case ({order, digit})
      {3'd0, 2'd0}: begin
        {radix, stride, butterflies} = {3'd4, 7'd1, 7'd3};
        {forward_scale, inverse_scale} = {5'b00000, 5'b10010};
        upper_radix = {3'd1, 3'd1, 3'd3};
        upper_step = {-8'sd3, -8'sd2, 8'sd1};
      end
      {3'd0, 2'd1}: begin
        {radix, stride, butterflies} = {3'd3, 7'd4, 7'd4};
        {forward_scale, inverse_scale} = {5'b10010, 5'b00000};
      end
      {3'd1, 2'd0}: begin
        {radix, stride, butterflies} = {3'd4, 7'd1, 7'd6};
        {forward_scale, inverse_scale} = {5'b00000, 5'b10001};
        upper_radix = {3'd1, 3'd2, 3'd3};
        upper_step = {-8'sd5, -8'sd3, 8'sd2};
      end
      {3'd1, 2'd1}: begin
        {radix, stride, butterflies} = {3'd3, 7'd4, 7'd8};
        {forward_scale, inverse_scale} = {5'b10010, 5'b10011};
        upper_radix = {3'd1, 3'd1, 3'd2};
        upper_step = {-8'sd2, -8'sd1, 8'sd1};
      end
      {3'd1, 2'd2}: begin
        {radix, stride, butterflies} = {3'd2, 7'd12, 7'd12};
        {forward_scale, inverse_scale} = {5'b10001, 5'b00000};
      end
      {3'd2, 2'd0}: begin
        {radix, stride, butterflies} = {3'd4, 7'd1, 7'd12};
        {forward_scale, inverse_scale} = {5'b00000, 5'b10000};
        upper_radix = {3'd1, 3'd4, 3'd3};
        upper_step = {-8'sd11, -8'sd7, 8'sd4};
      end
      {3'd2, 2'd1}: begin
        {radix, stride, butterflies} = {3'd3, 7'd4, 7'd16};
        {forward_scale, inverse_scale} = {5'b10010, 5'b10010};
        upper_radix = {3'd1, 3'd1, 3'd4};
        upper_step = {-8'sd4, -8'sd3, 8'sd1};
      end
      {3'd2, 2'd2}: begin
        {radix, stride, butterflies} = {3'd4, 7'd12, 7'd12};
        {forward_scale, inverse_scale} = {5'b10000, 5'b00000};
      end
      {3'd3, 2'd0}: begin
        {radix, stride, butterflies} = {3'd4, 7'd1, 7'd15};
        {forward_scale, inverse_scale} = {5'b00000, 5'b00010};
        upper_radix = {3'd1, 3'd5, 3'd3};
        upper_step = {-8'sd14, -8'sd9, 8'sd5};
      end
      {3'd3, 2'd1}: begin
        {radix, stride, butterflies} = {3'd3, 7'd4, 7'd20};
        {forward_scale, inverse_scale} = {5'b10010, 5'b00100};
        upper_radix = {3'd1, 3'd1, 3'd5};
        upper_step = {-8'sd5, -8'sd4, 8'sd1};
      end
      {3'd3, 2'd2}: begin
        {radix, stride, butterflies} = {3'd5, 7'd12, 7'd12};
        {forward_scale, inverse_scale} = {5'b00010, 5'b00000};
      end
      {3'd4, 2'd0}: begin
        {radix, stride, butterflies} = {3'd4, 7'd1, 7'd30};
        {forward_scale, inverse_scale} = {5'b00000, 5'b00001};
        upper_radix = {3'd2, 3'd5, 3'd3};
        upper_step = {-8'sd27, -8'sd18, 8'sd10};
      end
      {3'd4, 2'd1}: begin
        {radix, stride, butterflies} = {3'd3, 7'd4, 7'd40};
        {forward_scale, inverse_scale} = {5'b10010, 5'b00011};
        upper_radix = {3'd1, 3'd2, 3'd5};
        upper_step = {-8'sd9, -8'sd7, 8'sd2};
      end
      {3'd4, 2'd2}: begin
        {radix, stride, butterflies} = {3'd5, 7'd12, 7'd24};
        {forward_scale, inverse_scale} = {5'b00010, 5'b01011};
        upper_radix = {3'd1, 3'd1, 3'd2};
        upper_step = {-8'sd2, -8'sd1, 8'sd1};
      end
      {3'd4, 2'd3}: begin
        {radix, stride, butterflies} = {3'd2, 7'd60, 7'd60};
        {forward_scale, inverse_scale} = {5'b00001, 5'b00000};
      end
      {3'd5, 2'd0}: begin
        {radix, stride, butterflies} = {3'd4, 7'd1, 7'd60};
        {forward_scale, inverse_scale} = {5'b00000, 5'b00000};
        upper_radix = {3'd4, 3'd5, 3'd3};
        upper_step = {-8'sd55, -8'sd36, 8'sd20};
      end
      {3'd5, 2'd1}: begin
        {radix, stride, butterflies} = {3'd3, 7'd4, 7'd80};
        {forward_scale, inverse_scale} = {5'b10010, 5'b00010};
        upper_radix = {3'd1, 3'd4, 3'd5};
        upper_step = {-8'sd19, -8'sd15, 8'sd4};
      end
      {3'd5, 2'd2}: begin
        {radix, stride, butterflies} = {3'd5, 7'd12, 7'd48};
        {forward_scale, inverse_scale} = {5'b00010, 5'b01010};
        upper_radix = {3'd1, 3'd1, 3'd4};
        upper_step = {-8'sd4, -8'sd3, 8'sd1};
      end
      {3'd5, 2'd3}: begin
        {radix, stride, butterflies} = {3'd4, 7'd60, 7'd60};
        {forward_scale, inverse_scale} = {5'b00000, 5'b00000};
      end
      {3'd6, 2'd0}: begin
        {radix, stride, butterflies} = {3'd4, 7'd1, 7'd64};
        {forward_scale, inverse_scale} = {5'b00000, 5'b00001};
        upper_radix = {3'd4, 3'd4, 3'd4};
        upper_step = {-8'sd59, -8'sd44, 8'sd16};
      end
      {3'd6, 2'd1}: begin
        {radix, stride, butterflies} = {3'd4, 7'd4, 7'd64};
        {forward_scale, inverse_scale} = {5'b00101, 5'b00011};
        upper_radix = {3'd1, 3'd4, 3'd4};
        upper_step = {-8'sd15, -8'sd11, 8'sd4};
      end
      {3'd6, 2'd2}: begin
        {radix, stride, butterflies} = {3'd4, 7'd16, 7'd64};
        {forward_scale, inverse_scale} = {5'b00011, 5'b00101};
        upper_radix = {3'd1, 3'd1, 3'd4};
        upper_step = {-8'sd4, -8'sd3, 8'sd1};
      end
      default: begin
        {radix, stride, butterflies} = {3'd4, 7'd64, 7'd64};
        {forward_scale, inverse_scale} = {5'b00001, 5'b00000};
      end
    endcase
  end

  assign {factor, shift} = inverse ? inverse_scale : forward_scale;

endmodule
