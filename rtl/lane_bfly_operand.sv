// Operand register of the butterfly, with the split's pre-add
//
// A butterfly's operands are loaded once and held for all of its issue cycles while the
// multipliers take them group by group. For the split the pre-add forms S = A + conj(B) and
// D = A - conj(B) of each pair on 17-bit parts, and the lanes hold S0, D0, D1 and S1, so the
// differences sit where the multipliers look for operands 1 and 2.
module lane_bfly_operand (
  input  logic                clk,
  input  logic                load,
  input  logic                split,
  input  logic                pairs,
  input  logic                self,
  input  logic [159:0]        read_data,
  output logic signed [16:0]  lane_real [5],
  output logic signed [16:0]  lane_imag [5]
);

  logic signed [15:0] read_real [5];
  logic signed [15:0] read_imag [5];

  for (genvar j = 0; j < 5; j++) begin : g_unpack
    assign read_real[j] = read_data[32*j +: 16];
    assign read_imag[j] = read_data[32*j + 16 +: 16];
  end

  // pairs (A0, B0) and (A1, B1)
  logic signed [16:0] sum0_real;
  logic signed [16:0] sum0_imag;
  logic signed [16:0] difference0_real;
  logic signed [16:0] difference0_imag;
  logic signed [16:0] sum1_real;
  logic signed [16:0] sum1_imag;
  logic signed [16:0] difference1_real;
  logic signed [16:0] difference1_imag;

  assign sum0_real = 17'(read_real[0]) + 17'(read_real[1]);
  assign sum0_imag = 17'(read_imag[0]) - 17'(read_imag[1]);
  assign difference0_real = 17'(read_real[0]) - 17'(read_real[1]);
  assign difference0_imag = 17'(read_imag[0]) + 17'(read_imag[1]);
  assign sum1_real = 17'(read_real[2]) + 17'(read_real[3]);
  assign sum1_imag = 17'(read_imag[2]) - 17'(read_imag[3]);
  assign difference1_real = 17'(read_real[2]) - 17'(read_real[3]);
  assign difference1_imag = 17'(read_imag[2]) + 17'(read_imag[3]);

  // Entry 128 is read once and paired with itself, so S = (2 re, 0) and D = (0, 2 im) need
  // no adder. It is the only pair of a single slot or the second pair of the last group.
  logic signed [16:0] twice_real [2];
  logic signed [16:0] twice_imag [2];
  logic               self0;
  logic               self1;

  assign twice_real[0] = {read_real[0], 1'b0};
  assign twice_imag[0] = {read_imag[0], 1'b0};
  assign twice_real[1] = {read_real[2], 1'b0};
  assign twice_imag[1] = {read_imag[2], 1'b0};
  assign self0 = self && !pairs;
  assign self1 = self && pairs;

  always_ff @(posedge clk) begin
    if (load) begin
      if (split) begin
        lane_real[0] <= self0 ? twice_real[0] : sum0_real;
        lane_imag[0] <= self0 ? 17'sd0 : sum0_imag;
        lane_real[1] <= self0 ? 17'sd0 : difference0_real;
        lane_imag[1] <= self0 ? twice_imag[0] : difference0_imag;
        lane_real[2] <= self1 ? 17'sd0 : difference1_real;
        lane_imag[2] <= self1 ? twice_imag[1] : difference1_imag;
        lane_real[3] <= self1 ? twice_real[1] : sum1_real;
        lane_imag[3] <= self1 ? 17'sd0 : sum1_imag;
      end else begin
        for (int j = 0; j < 4; j++) begin
          lane_real[j] <= 17'(read_real[j]);
          lane_imag[j] <= 17'(read_imag[j]);
        end
      end
      lane_real[4] <= 17'(read_real[4]);
      lane_imag[4] <= 17'(read_imag[4]);
    end
  end

endmodule
