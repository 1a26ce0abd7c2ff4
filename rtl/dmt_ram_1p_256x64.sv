// Single-port 256x64 memory on the kit RAM, read data registered at the macro
module dmt_ram_1p_256x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic [63:0] macro_data;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (macro_data)
  );

  // The macro holds its output between reads, so this register needs no enable
  always_ff @(posedge clk)
    rd_data <= macro_data;

endmodule
