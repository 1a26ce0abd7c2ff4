// Level multiplier of the demapper, (y * q) >>> 18 on each part, four pipeline stages
//
// Each part is a sum of ten shifted rows of the sign-extended part, one for each bit of the
// unsigned constant q. The first stage compresses them to four rows, the second to two, the
// third adds them, and the fourth keeps the bits from 18 up. The product stays within 26 bits,
// so the level needs no saturation.
module lane_bin_level (
  input  logic        clk,

  input  logic [31:0] point,
  input  logic [9:0]  scale,
  output logic [31:0] level
);

  localparam int WIDTH = 26;
  localparam int SHIFT = 18;

  // rows
  logic signed [15:0] point_real;
  logic signed [15:0] point_imag;
  logic [WIDTH-1:0]   real_rows [10];
  logic [WIDTH-1:0]   imag_rows [10];

  assign point_real = point[15:0];
  assign point_imag = point[31:16];

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      real_rows[j] = scale[j] ? WIDTH'(point_real) << j : '0;
      imag_rows[j] = scale[j] ? WIDTH'(point_imag) << j : '0;
    end
  end

  // stage 1, ten rows to four
  logic [WIDTH-1:0] real_level1 [7];
  logic [WIDTH-1:0] real_level2 [5];
  logic [WIDTH-1:0] real_level3 [4];
  logic [WIDTH-1:0] imag_level1 [7];
  logic [WIDTH-1:0] imag_level2 [5];
  logic [WIDTH-1:0] imag_level3 [4];

  lane_bfly_compress #(.ROWS(10), .WIDTH(WIDTH)) u_real_level1 (.rows_in(real_rows),   .rows_out(real_level1));
  lane_bfly_compress #(.ROWS(7),  .WIDTH(WIDTH)) u_real_level2 (.rows_in(real_level1), .rows_out(real_level2));
  lane_bfly_compress #(.ROWS(5),  .WIDTH(WIDTH)) u_real_level3 (.rows_in(real_level2), .rows_out(real_level3));
  lane_bfly_compress #(.ROWS(10), .WIDTH(WIDTH)) u_imag_level1 (.rows_in(imag_rows),   .rows_out(imag_level1));
  lane_bfly_compress #(.ROWS(7),  .WIDTH(WIDTH)) u_imag_level2 (.rows_in(imag_level1), .rows_out(imag_level2));
  lane_bfly_compress #(.ROWS(5),  .WIDTH(WIDTH)) u_imag_level3 (.rows_in(imag_level2), .rows_out(imag_level3));

  logic [WIDTH-1:0] real_stage1 [4];
  logic [WIDTH-1:0] imag_stage1 [4];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      real_stage1[r] <= real_level3[r];
      imag_stage1[r] <= imag_level3[r];
    end
  end

  // stage 2, four rows to two
  logic [WIDTH-1:0] real_level4 [3];
  logic [WIDTH-1:0] real_level5 [2];
  logic [WIDTH-1:0] imag_level4 [3];
  logic [WIDTH-1:0] imag_level5 [2];

  lane_bfly_compress #(.ROWS(4), .WIDTH(WIDTH)) u_real_level4 (.rows_in(real_stage1), .rows_out(real_level4));
  lane_bfly_compress #(.ROWS(3), .WIDTH(WIDTH)) u_real_level5 (.rows_in(real_level4), .rows_out(real_level5));
  lane_bfly_compress #(.ROWS(4), .WIDTH(WIDTH)) u_imag_level4 (.rows_in(imag_stage1), .rows_out(imag_level4));
  lane_bfly_compress #(.ROWS(3), .WIDTH(WIDTH)) u_imag_level5 (.rows_in(imag_level4), .rows_out(imag_level5));

  logic [WIDTH-1:0] real_stage2 [2];
  logic [WIDTH-1:0] imag_stage2 [2];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      real_stage2[r] <= real_level5[r];
      imag_stage2[r] <= imag_level5[r];
    end
  end

  // stage 3, the carry-propagate addition
  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] imag_sum;

  always_ff @(posedge clk) begin
    real_sum <= real_stage2[0] + real_stage2[1];
    imag_sum <= imag_stage2[0] + imag_stage2[1];
  end

  // stage 4, the level
  always_ff @(posedge clk) begin
    level <= {16'($signed(imag_sum[WIDTH-1:SHIFT])), 16'($signed(real_sum[WIDTH-1:SHIFT]))};
  end

endmodule
