// Gain of one split entry, sat16((x * g + 64) >>> 7) on each part, three pipeline stages
//
// The entry and its tone-map entry are registered as they arrive, and a bin whose subset field
// is 31 takes a gain of zero. Each part is a sum of eight shifted rows of the sign-extended
// part, with the rounding bit in the empty low bits of the last row. The second stage
// compresses the rows to four, the third adds them, and the saturation ends at the caller's
// register.
module lane_bfly_gain (
  input  logic               clk,
  input  logic [31:0]        entry,
  input  logic [12:0]        tone,
  output logic signed [15:0] result_real,
  output logic signed [15:0] result_imag
);

  localparam int WIDTH = 24;
  localparam int FRACTION = 7;

  // arrival
  logic signed [15:0] entry_real;
  logic signed [15:0] entry_imag;
  logic [7:0]         gain;

  always_ff @(posedge clk) begin
    entry_real <= entry[15:0];
    entry_imag <= entry[31:16];
    gain <= (tone[12:8] == 5'd31) ? 8'd0 : tone[7:0];
  end

  // rows
  logic [WIDTH-1:0] real_rows [8];
  logic [WIDTH-1:0] imag_rows [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      real_rows[j] = gain[j] ? WIDTH'(entry_real) << j : '0;
      imag_rows[j] = gain[j] ? WIDTH'(entry_imag) << j : '0;
    end
    real_rows[7][FRACTION - 1] = 1'b1;
    imag_rows[7][FRACTION - 1] = 1'b1;
  end

  // stage 1, eight rows to four
  logic [WIDTH-1:0] real_level1 [6];
  logic [WIDTH-1:0] real_level2 [4];
  logic [WIDTH-1:0] imag_level1 [6];
  logic [WIDTH-1:0] imag_level2 [4];

  lane_bfly_compress #(.ROWS(8), .WIDTH(WIDTH)) u_real_level1 (.rows_in(real_rows),   .rows_out(real_level1));
  lane_bfly_compress #(.ROWS(6), .WIDTH(WIDTH)) u_real_level2 (.rows_in(real_level1), .rows_out(real_level2));
  lane_bfly_compress #(.ROWS(8), .WIDTH(WIDTH)) u_imag_level1 (.rows_in(imag_rows),   .rows_out(imag_level1));
  lane_bfly_compress #(.ROWS(6), .WIDTH(WIDTH)) u_imag_level2 (.rows_in(imag_level1), .rows_out(imag_level2));

  logic [WIDTH-1:0] real_stage1 [4];
  logic [WIDTH-1:0] imag_stage1 [4];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      real_stage1[r] <= real_level2[r];
      imag_stage1[r] <= imag_level2[r];
    end
  end

  // stage 2, four rows to two and the carry-propagate addition
  logic [WIDTH-1:0] real_level3 [3];
  logic [WIDTH-1:0] real_level4 [2];
  logic [WIDTH-1:0] imag_level3 [3];
  logic [WIDTH-1:0] imag_level4 [2];

  lane_bfly_compress #(.ROWS(4), .WIDTH(WIDTH)) u_real_level3 (.rows_in(real_stage1), .rows_out(real_level3));
  lane_bfly_compress #(.ROWS(3), .WIDTH(WIDTH)) u_real_level4 (.rows_in(real_level3), .rows_out(real_level4));
  lane_bfly_compress #(.ROWS(4), .WIDTH(WIDTH)) u_imag_level3 (.rows_in(imag_stage1), .rows_out(imag_level3));
  lane_bfly_compress #(.ROWS(3), .WIDTH(WIDTH)) u_imag_level4 (.rows_in(imag_level3), .rows_out(imag_level4));

  logic [WIDTH-1:0] real_total;
  logic [WIDTH-1:0] imag_total;

  assign real_total = real_level4[0] + real_level4[1];
  assign imag_total = imag_level4[0] + imag_level4[1];

  logic signed [WIDTH-FRACTION-1:0] real_sum;
  logic signed [WIDTH-FRACTION-1:0] imag_sum;

  always_ff @(posedge clk) begin
    real_sum <= real_total[WIDTH-1:FRACTION];
    imag_sum <= imag_total[WIDTH-1:FRACTION];
  end

  // stage 3, saturation
  lane_bfly_saturate #(.WIDTH(WIDTH - FRACTION)) u_real_saturate (.value(real_sum), .result(result_real));
  lane_bfly_saturate #(.WIDTH(WIDTH - FRACTION)) u_imag_saturate (.value(imag_sum), .result(result_imag));

endmodule
