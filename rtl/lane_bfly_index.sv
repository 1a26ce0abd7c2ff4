// Operand positions of one issue slot
//
// A butterfly has operand i at base + i * stride. A split slot has the pair k, 256 - k and,
// for two pairs, k + 2 and 254 - k. Entry 128 is read once, alone or as the second pair of
// the slot that issues the group {128, 2}, and the zero write of the split touches entry 0.
module lane_bfly_index (
  input  logic        split,
  input  logic        pairs,
  input  logic        self,
  input  logic        zero,
  input  logic [2:0]  radix,
  input  logic [7:0]  base,
  input  logic [6:0]  stride,
  output logic [2:0]  count,
  output logic [39:0] index
);

  logic [7:0] once;
  logic [7:0] twice;
  logic [7:0] thrice;

  assign once = 8'(stride);
  assign twice = {stride, 1'b0};
  assign thrice = twice + once;

  always_comb begin
    if (!split) begin
      count = radix;
      index = {base + {twice[6:0], 1'b0}, base + thrice, base + twice, base + once, base};
    end else if (zero) begin
      count = 3'd1;
      index = '0;
    end else if (self) begin
      count = pairs ? 3'd3 : 3'd1;
      index = pairs ? {16'd0, 8'd128, 8'd0 - base, base} : {32'd0, 8'd128};
    end else begin
      count = pairs ? 3'd4 : 3'd2;
      index = {8'd0, 8'd254 - base, base + 8'd2, 8'd0 - base, base};
    end
  end

endmodule
