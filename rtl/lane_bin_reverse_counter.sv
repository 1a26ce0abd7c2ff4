// Digit-reversed position of a subset's symbol counter
//
// Counts n = 0 to N-1 and gives base + digit_reverse(n) for the radix order of the length
// code. The digits of n are kept with the last radix fastest, and each step adds the weight of
// the digit that moves less the weights of the digits that wrap, which is a constant of the
// length and the digit.
module lane_bin_reverse_counter (
  input  logic       clk,

  input  logic       start,
  input  logic [7:0] base,
  input  logic [2:0] length,
  input  logic       step,
  output logic [7:0] position,
  output logic       last
);

  logic [2:0]        digit [4];
  logic [2:0]        radix [4];
  logic [3:0]        at_top;
  logic [2:0]        stages;
  logic [1:0]        moving;
  logic signed [8:0] delta;

  // radix of each digit, first stage first
  always_comb begin
    radix[0] = 3'd4;
    radix[1] = 3'd3;
    radix[2] = 3'd1;
    radix[3] = 3'd1;
    stages = 3'd2;
    case (length)
      3'd1: begin
        radix[2] = 3'd2;
        stages = 3'd3;
      end
      3'd2: begin
        radix[2] = 3'd4;
        stages = 3'd3;
      end
      3'd3: begin
        radix[2] = 3'd5;
        stages = 3'd3;
      end
      3'd4: begin
        radix[2] = 3'd5;
        radix[3] = 3'd2;
        stages = 3'd4;
      end
      3'd5: begin
        radix[2] = 3'd5;
        radix[3] = 3'd4;
        stages = 3'd4;
      end
      default: ;
    endcase
  end

  // deepest digit that moves without wrapping
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      at_top[s] = (3'(s) >= stages) || (digit[s] == radix[s] - 3'd1);
    end

    moving = 2'd0;
    for (int s = 1; s < 4; s++) begin
      if (!at_top[s]) begin
        moving = 2'(s);
      end
    end
  end

  assign last = &at_top;

  // position step for each length and moving digit
  always_comb begin
    delta = 9'sd1;
    case ({length, moving})
      {3'd0, 2'd0}: delta = -9'sd7;
      {3'd0, 2'd1}: delta = 9'sd4;
      {3'd1, 2'd0}: delta = -9'sd19;
      {3'd1, 2'd1}: delta = -9'sd8;
      {3'd1, 2'd2}: delta = 9'sd12;
      {3'd2, 2'd0}: delta = -9'sd43;
      {3'd2, 2'd1}: delta = -9'sd32;
      {3'd2, 2'd2}: delta = 9'sd12;
      {3'd3, 2'd0}: delta = -9'sd55;
      {3'd3, 2'd1}: delta = -9'sd44;
      {3'd3, 2'd2}: delta = 9'sd12;
      {3'd4, 2'd0}: delta = -9'sd115;
      {3'd4, 2'd1}: delta = -9'sd104;
      {3'd4, 2'd2}: delta = -9'sd48;
      {3'd4, 2'd3}: delta = 9'sd60;
      {3'd5, 2'd0}: delta = -9'sd235;
      {3'd5, 2'd1}: delta = -9'sd224;
      {3'd5, 2'd2}: delta = -9'sd168;
      {3'd5, 2'd3}: delta = 9'sd60;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position <= base;
      for (int s = 0; s < 4; s++) begin
        digit[s] <= '0;
      end
    end else if (step) begin
      position <= 8'(9'(position) + delta);
      for (int s = 0; s < 4; s++) begin
        if (2'(s) == moving) begin
          digit[s] <= digit[s] + 3'd1;
        end else if (2'(s) > moving) begin
          digit[s] <= '0;
        end
      end
    end
  end

endmodule
