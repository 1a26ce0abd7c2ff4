// Host stream distributor. Words from s_axis go through a register slice to the slice of the
// lane that s_axis_tid names, so s_axis_tready follows the addressed lane a few cycles late
// and no ready path crosses the top without a register. Each lane's receive stream enters its
// own slice, and a round-robin arbiter grants the port to one lane at a time and moves that
// lane's packet from its slice to the m_axis slice.
module top_stream_dist (
  input  logic         clk,
  input  logic         rst_n,

  // host transmit stream
  input  logic [31:0]  s_axis_tdata,
  input  logic [2:0]   s_axis_tid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // host receive stream
  output logic [31:0]  m_axis_tdata,
  output logic [2:0]   m_axis_tid,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // lane streams, lane n in bit n or slice n
  output logic [255:0] tx_data,
  output logic [7:0]   tx_last,
  output logic [7:0]   tx_valid,
  input  logic [7:0]   tx_ready,
  input  logic [255:0] rx_data,
  input  logic [7:0]   rx_last,
  input  logic [7:0]   rx_valid,
  output logic [7:0]   rx_ready
);

  // transmit input slice
  logic        head_valid;
  logic        head_ready;
  logic [35:0] head_word;
  logic [2:0]  head_lane;
  logic [7:0]  lane_in_ready;

  top_stream_skid #(
    .WIDTH (36)
  ) u_tx_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({s_axis_tid, s_axis_tlast, s_axis_tdata}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_word)
  );

  assign head_lane = head_word[35:33];
  assign head_ready = lane_in_ready[head_lane];

  // transmit lane slices
  for (genvar index = 0; index < 8; index++) begin : g_tx_lane
    top_stream_skid #(
      .WIDTH (33)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (head_valid && head_lane == 3'(index)),
      .in_ready  (lane_in_ready[index]),
      .in_data   (head_word[32:0]),
      .out_valid (tx_valid[index]),
      .out_ready (tx_ready[index]),
      .out_data  ({tx_last[index], tx_data[32*index +: 32]})
    );
  end

  // receive lane slices
  logic [7:0]  offer_valid;
  logic [7:0]  offer_last;
  logic [31:0] offer_data [8];
  logic [7:0]  offer_taken;

  for (genvar index = 0; index < 8; index++) begin : g_rx_lane
    top_stream_skid #(
      .WIDTH (33)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (rx_valid[index]),
      .in_ready  (rx_ready[index]),
      .in_data   ({rx_last[index], rx_data[32*index +: 32]}),
      .out_valid (offer_valid[index]),
      .out_ready (offer_taken[index]),
      .out_data  ({offer_last[index], offer_data[index]})
    );
  end

  // Packet arbiter. The lane that owns the port keeps it until its tlast word has moved, then
  // the search starts at the lane after it. The grant is a register, so a word is taken only
  // from the lane granted in an earlier cycle. The search and the take of the winner's first
  // word are then in different cycles, at the cost of one idle cycle between packets.
  logic [2:0] grant;
  logic       granted;
  logic [2:0] candidate;
  logic       candidate_found;
  logic       output_ready;
  logic       offer;
  logic       move;

  always_comb begin
    candidate = grant;
    candidate_found = 1'b0;
    for (int step = 8; step >= 1; step--)
      if (offer_valid[3'(grant + 3'(step))]) begin
        candidate = 3'(grant + 3'(step));
        candidate_found = 1'b1;
      end
  end

  assign offer = granted & offer_valid[grant];
  assign move = offer & output_ready;

  // Each take is formed from the arbiter's registers and that lane's own valid, so no path runs
  // from one lane's slice through the arbiter back to a slice
  for (genvar index = 0; index < 8; index++) begin : g_take
    assign offer_taken[index] = granted && grant == 3'(index) && output_ready && offer_valid[index];
  end

  // Reset leaves grant at lane 7, so lane 0 is searched first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 3'd7;
      granted <= 1'b0;
    end
    else if (!granted) begin
      if (candidate_found) begin
        grant <= candidate;
        granted <= 1'b1;
      end
    end
    else if (move && offer_last[grant]) begin
      granted <= 1'b0;
    end
  end

  // receive output slice
  logic [35:0] output_word;

  top_stream_skid #(
    .WIDTH (36)
  ) u_rx_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (offer),
    .in_ready  (output_ready),
    .in_data   ({grant, offer_last[grant], offer_data[grant]}),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  (output_word)
  );

  assign m_axis_tid = output_word[35:33];
  assign m_axis_tlast = output_word[32];
  assign m_axis_tdata = output_word[31:0];

endmodule
