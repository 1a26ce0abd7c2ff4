// Clock gate on the kit ICG cell, with scan_en as its test enable
module dmt_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic cell_enable;

  // Held open while rst_n is low, so that the synchronous reset reaches the gated registers
  assign cell_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
