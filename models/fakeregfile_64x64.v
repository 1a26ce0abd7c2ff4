// Simulation model of the kit macro fakeregfile_64x64 with the ports of its LEF
module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:63];
  integer word;

  // Read data changes only on a read and holds otherwise. A read of the word being written
  // in the same cycle returns the old data, because both sides update after the edge.
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

  // Masked write, mask bit high writes the bit. An unknown enable or address spoils the
  // whole array so that four-state runs show it.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      for (word = 0; word < 64; word = word + 1)
        memory[word] <= {64{1'bx}};
  end

endmodule
