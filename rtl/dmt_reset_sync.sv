// Reset synchronizer with one registered copy of the reset for each destination group
module dmt_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_in_n,
  output logic [COPIES-1:0] rst_n
);

  logic synchronized_n;

  // Assertion and release both pass the two flops, because the kit's scan flop has no
  // asynchronous reset. The clock must run while the reset is asserted.
  dmt_sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (synchronized_n)
  );

  // Distribution copies, one for each destination group. The keep attribute stops synthesis
  // from merging them back into one flop.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk)
      rst_n[copy] <= synchronized_n;
  end

endmodule
