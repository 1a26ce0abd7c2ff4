// Two-entry register slice with registered valid, data and ready on both sides
module top_stream_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accepted;
  logic             out_free;
  logic             skid_valid_next;

  assign accepted = in_valid & in_ready;
  assign out_free = !out_valid | out_ready;
  assign skid_valid_next = out_free ? 1'b0 : (skid_valid | accepted);

  // in_ready is low in reset and while the skid entry is full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end
    else begin
      if (out_free)
        out_valid <= skid_valid | accepted;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // Data registers load without looking at in_valid, since the valid flags say what they hold
  always_ff @(posedge clk) begin
    if (out_free)
      out_data <= skid_valid ? skid_data : in_data;
    if (in_ready)
      skid_data <= in_data;
  end

endmodule
