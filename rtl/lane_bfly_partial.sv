// One Booth partial product row, inverted when negative
module lane_bfly_partial #(
  parameter int INPUT_WIDTH = 16,
  parameter int WIDTH = 33,
  parameter int SHIFT = 0
) (
  input  logic signed [INPUT_WIDTH-1:0] operand,
  input  logic                          one,
  input  logic                          two,
  input  logic                          negative,
  output logic [WIDTH-1:0]              row
);

  logic signed [WIDTH-SHIFT-1:0] extended;
  logic        [WIDTH-SHIFT-1:0] magnitude;

  assign extended = (WIDTH-SHIFT)'(operand);
  assign magnitude = ({(WIDTH-SHIFT){one}} & extended) | ({(WIDTH-SHIFT){two}} & (extended << 1));

  if (SHIFT > 0) begin : g_shifted
    assign row = {magnitude ^ {(WIDTH-SHIFT){negative}}, SHIFT'(0)};
  end else begin : g_unshifted
    assign row = magnitude ^ {WIDTH{negative}};
  end

endmodule
