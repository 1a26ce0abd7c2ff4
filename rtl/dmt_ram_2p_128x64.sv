// Two-port 128x64 memory on the kit register file, read data registered at the macro
module dmt_ram_2p_128x64 (
  input  logic        clk,

  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,

  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic [63:0] macro_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

  // The macro holds its output between reads, so this register needs no enable
  always_ff @(posedge clk)
    rd_data <= macro_data;

endmodule
