// Octant of a 240-family exponent before scaling
//
// The octant of n = e * f is the number of multiples of 30 at or below n, so we compare e with
// ceil(30j / f) for j = 1 to 7 and the factor f in use. This runs beside the scaling adder
// instead of after it.
module lane_twiddle_octant (
  input  logic [7:0] exponent,
  input  logic [1:0] factor,
  input  logic [2:0] shift,
  output logic [2:0] octant
);

  logic [7:0] threshold [7];

  // ceil(30j / f) for each scale factor f in use
  always_comb begin
    case ({factor, shift})
      5'b00000: threshold = '{8'd30, 8'd60, 8'd90, 8'd120, 8'd150, 8'd180, 8'd210};
      5'b00001: threshold = '{8'd15, 8'd30, 8'd45, 8'd60, 8'd75, 8'd90, 8'd105};
      5'b00010: threshold = '{8'd8, 8'd15, 8'd23, 8'd30, 8'd38, 8'd45, 8'd53};
      5'b00011: threshold = '{8'd4, 8'd8, 8'd12, 8'd15, 8'd19, 8'd23, 8'd27};
      5'b00100: threshold = '{8'd2, 8'd4, 8'd6, 8'd8, 8'd10, 8'd12, 8'd14};
      5'b01010: threshold = '{8'd3, 8'd5, 8'd8, 8'd10, 8'd13, 8'd15, 8'd18};
      5'b01011: threshold = '{8'd2, 8'd3, 8'd4, 8'd5, 8'd7, 8'd8, 8'd9};
      5'b10000: threshold = '{8'd6, 8'd12, 8'd18, 8'd24, 8'd30, 8'd36, 8'd42};
      5'b10001: threshold = '{8'd3, 8'd6, 8'd9, 8'd12, 8'd15, 8'd18, 8'd21};
      5'b10010: threshold = '{8'd2, 8'd3, 8'd5, 8'd6, 8'd8, 8'd9, 8'd11};
      default:  threshold = '{8'd1, 8'd2, 8'd3, 8'd3, 8'd4, 8'd5, 8'd6};
    endcase
  end

  logic [7:1] above;

  for (genvar j = 1; j < 8; j++) begin : g_compare
    assign above[j] = exponent >= threshold[j - 1];
  end

  // thermometer to count
  assign octant[2] = above[4];
  assign octant[1] = (above[2] && !above[4]) || above[6];
  assign octant[0] = (above[1] && !above[2]) || (above[3] && !above[4]) || (above[5] && !above[6]) || above[7];

endmodule
