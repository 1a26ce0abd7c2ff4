// Subset list of one direction, copied from the tone map
//
// Entries are appended in list order while the subset table is read, and the count and the
// number of bits of a symbol are kept beside them. Loading codes 6 and 7 are stored as 0.
// Every entry has its own clock gate.
module lane_seq_subset_list (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         clear,
  input  logic         append,
  input  logic [7:0]   first_bin,
  input  logic [2:0]   length,
  input  logic [2:0]   loading,

  output logic [4:0]   count,
  output logic [15:0]  bits,
  output logic [293:0] entries
);

  localparam int SUBSETS = 21;

  logic [SUBSETS-1:0] entry_clock;
  logic [10:0]        subset_bits;
  logic [7:0]         points;
  logic [2:0]         stored_loading;

  assign stored_loading = (loading > 3'd5) ? 3'd0 : loading;

  // entry storage, {loading, length, first bin}
  for (genvar e = 0; e < SUBSETS; e++) begin : g_entry
    logic [13:0] entry_q;

    dmt_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (1'b1),
      .enable    (append && (count == 5'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      entry_q <= {stored_loading, length, first_bin};
    end

    assign entries[14*e +: 14] = entry_q;
  end

  // bits of one subset
  always_comb begin
    case (length)
      3'd0: points = 8'd12;
      3'd1: points = 8'd24;
      3'd2: points = 8'd48;
      3'd3: points = 8'd60;
      3'd4: points = 8'd120;
      default: points = 8'd240;
    endcase

    case (loading)
      3'd1: subset_bits = 11'(points);
      3'd2: subset_bits = 11'(points) << 1;
      3'd3: subset_bits = 11'(points) << 2;
      3'd4: subset_bits = (11'(points) << 2) + (11'(points) << 1);
      3'd5: subset_bits = 11'(points) << 3;
      default: subset_bits = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      bits <= '0;
    end else if (clear) begin
      count <= '0;
      bits <= '0;
    end else if (append && count != 5'(SUBSETS)) begin
      count <= count + 5'd1;
      bits <= bits + 16'(subset_bits);
    end
  end

endmodule
