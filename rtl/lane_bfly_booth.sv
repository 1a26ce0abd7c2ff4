// Radix-4 Booth digits of a 16-bit two's-complement value
module lane_bfly_booth (
  input  logic [15:0] value,
  output logic [7:0]  one,
  output logic [7:0]  two,
  output logic [7:0]  negative
);

  logic [16:0] bits;

  assign bits = {value, 1'b0};

  for (genvar j = 0; j < 8; j++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = bits[2*j + 2];
    assign middle = bits[2*j + 1];
    assign low = bits[2*j];
    assign one[j] = middle ^ low;
    assign two[j] = (high & !middle & !low) | (!high & middle & low);
    assign negative[j] = high;
  end

endmodule
