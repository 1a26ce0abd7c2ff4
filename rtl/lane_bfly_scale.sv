// Stage scaling of a sum that already holds its rounding one, sat16(v >>> 1)
module lane_bfly_scale #(
  parameter int WIDTH = 19
) (
  input  logic signed [WIDTH-1:0] value,
  output logic signed [15:0]      result
);

  lane_bfly_saturate #(.WIDTH(WIDTH - 1)) u_saturate (
    .value  (value[WIDTH-1:1]),
    .result (result)
  );

endmodule
