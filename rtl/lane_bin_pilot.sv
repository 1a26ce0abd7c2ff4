// Training pilot signs, two bits of the PRBS-9 sequence (x^9 + x^5 + 1) for each bin
module lane_bin_pilot (
  input  logic clk,

  input  logic start,
  input  logic step,
  output logic real_negative,
  output logic imag_negative
);

  logic [8:0] state;

  // two shifts of the generator a bin, p[2k] from bit 8 and p[2k+1] from bit 7
  always_ff @(posedge clk) begin
    if (start) begin
      state <= '1;
    end else if (step) begin
      state <= {state[6:0], state[8] ^ state[4], state[7] ^ state[3]};
    end
  end

  assign real_negative = state[8];
  assign imag_negative = state[7];

endmodule
