// Simulation model of the kit macro fakeram_256x64 with the ports of its LEF
module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:255];
  integer word;

  // A write replaces the word and leaves rd_out unchanged. rd_out changes only on a read.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      rd_out <= memory[addr_in];
    else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      memory[addr_in] <= wd_in;
    else if (ce_in !== 1'b0) begin
      rd_out <= {64{1'bx}};
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= {64{1'bx}};
    end
  end

endmodule
