// One level of carry-save compression, three rows into two
module lane_bfly_compress #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 32,
  localparam int GROUPS = ROWS / 3,
  localparam int OUTPUTS = ROWS - GROUPS
) (
  input  logic [WIDTH-1:0] rows_in [ROWS],
  output logic [WIDTH-1:0] rows_out [OUTPUTS]
);

  // full adders on every column of each group of three rows
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    logic [WIDTH-2:0] majority;

    assign a = rows_in[3*g];
    assign b = rows_in[3*g + 1];
    assign c = rows_in[3*g + 2];
    assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    assign rows_out[2*g] = a ^ b ^ c;
    assign rows_out[2*g + 1] = {majority, 1'b0};
  end

  // rows left over pass through
  for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
    assign rows_out[r - GROUPS] = rows_in[r];
  end

endmodule
