// Training pilot signs, two bits of the PRBS-9 sequence (x^9 + x^5 + 1) for each bin
//
// The generator starts at the state of bin FIRST and steps one bin up, or one bin down when
// REVERSE is set, so that the receive split can take the signs of bins k and 256 - k together.
module lane_bin_pilot #(
  parameter logic [8:0] FIRST = 9'h1FF,
  parameter bit         REVERSE = 1'b0
) (
  input  logic clk,

  input  logic start,
  input  logic step,
  output logic real_negative,
  output logic imag_negative
);

  logic [8:0] state;
  logic [8:0] next;

  // two shifts of the generator a bin, p[2k] from bit 8 and p[2k+1] from bit 7
  if (REVERSE) begin : g_down
    assign next = {state[1] ^ state[6], state[0] ^ state[5], state[8:2]};
  end else begin : g_up
    assign next = {state[6:0], state[8] ^ state[4], state[7] ^ state[3]};
  end

  always_ff @(posedge clk) begin
    if (start) begin
      state <= FIRST;
    end else if (step) begin
      state <= next;
    end
  end

  assign real_negative = state[8];
  assign imag_negative = state[7];

endmodule
