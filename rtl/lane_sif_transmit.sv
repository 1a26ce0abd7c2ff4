// Transmit side of the sample interface
//
// The pacing accumulator runs three cycles ahead of dac_valid, so each sample is loaded, shifted
// and saturated in the three cycles before it leaves. A read engine fetches the packed frame in
// sample order (prefix first) through a four-word queue. The 32 prefix values that leave are
// kept and sent again as the last 32 samples of the symbol, so the frame is released 32 samples
// before the symbol ends. Word counters of the engine, the returns and the consumer stay in
// step even when the bank port starves the engine, because a word that is still missing when
// it is due is sent as zero and its read is skipped.
module lane_sif_transmit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // converter
  output logic [7:0]  dac_data,
  output logic        dac_valid,

  input  logic [3:0]  tx_shift,

  // sequencer
  output logic        tx_boundary,
  input  logic [1:0]  tx_frame_ready,

  // bank read port
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [1:0]  rd_frame,
  output logic [7:0]  rd_index,
  input  logic        rd_rvalid,
  input  logic [31:0] rd_data
);

  localparam int QUEUE = 4;
  localparam logic [9:0] LAST_SAMPLE = 10'd543;
  localparam logic [9:0] DEADLINE_SAMPLE = 10'd536;
  localparam logic [9:0] BOUNDARY_SAMPLE = 10'd513;
  localparam logic [9:0] REPLAY_SAMPLE = 10'd512;
  localparam logic [7:0] LAST_SLOT = 8'd255;

  logic [5:0]  pacing;
  logic        pre_tick;
  logic        tick_delay_1;
  logic        tick_delay_2;
  logic        first_cycle;
  logic [9:0]  sample;
  logic        symbol_start;
  logic        deadline;

  logic        next_pending;
  logic        next_data;
  logic        next_frame;
  logic        symbol_parity;
  logic        consumer_data;
  logic        symbol_data;
  logic [5:0]  consumer_word;
  logic [5:0]  arrival_word;
  logic [5:0]  engine_word;
  logic [5:0]  arrived_ahead;
  logic [5:0]  issued_ahead;
  logic        word_present;
  logic [31:0] queue [QUEUE];
  logic [31:0] head;
  logic [15:0] next_sample;
  logic [15:0] next_sample_hold;

  logic        engine_busy;
  logic        engine_frame;
  logic [7:0]  engine_slot;
  logic [7:0]  engine_time;
  logic        engine_skip;
  logic        engine_issue;
  logic        engine_step;
  logic [2:0]  skip_delay;

  logic [3:0]  symbol_shift;
  logic [15:0] shifted;
  logic        round_bit;
  logic [8:0]  rounded;
  logic [7:0]  scaled;
  logic        replay_hold;
  logic        replay_shifted;
  logic        prefix_hold;
  logic        prefix_shifted;
  logic [4:0]  place_hold;
  logic [4:0]  place_shifted;
  logic [7:0]  prefix_copy [32];

  // pacing, three cycles ahead of the converter
  assign pre_tick = (pacing >= 6'd33);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pacing <= 6'd1;
      tick_delay_1 <= 1'b1;
      tick_delay_2 <= 1'b0;
      first_cycle <= 1'b1;
      sample <= 10'd1;
    end else begin
      first_cycle <= 1'b0;
      tick_delay_1 <= pre_tick;
      tick_delay_2 <= tick_delay_1;
      if (pre_tick) begin
        pacing <= pacing - 6'd33;
        sample <= (sample == LAST_SAMPLE) ? '0 : sample + 10'd1;
      end else begin
        pacing <= pacing + 6'd17;
      end
    end
  end

  assign symbol_start = pre_tick && (sample == '0);
  assign deadline = pre_tick && (sample == DEADLINE_SAMPLE);

  // B(p) is the tick of sample 544p - 32, which is the pre-tick of the sample after it
  assign tx_boundary = first_cycle || (pre_tick && sample == BOUNDARY_SAMPLE);

  // source of the next symbol, fixed before its first read is due; symbol p uses frame p mod 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_pending <= 1'b0;
      next_data <= 1'b0;
      next_frame <= 1'b0;
      symbol_parity <= 1'b0;
    end else begin
      if (symbol_start) begin
        symbol_parity <= !symbol_parity;
      end

      if (deadline) begin
        next_pending <= 1'b1;
        next_data <= tx_frame_ready[!symbol_parity];
        next_frame <= !symbol_parity;
      end else if (!engine_busy) begin
        next_pending <= 1'b0;
      end
    end
  end

  // consumer
  assign symbol_data = (sample == '0) ? next_data : consumer_data;
  assign arrived_ahead = arrival_word - consumer_word;
  assign word_present = !arrived_ahead[5] && (arrived_ahead != '0);
  assign head = queue[consumer_word[1:0]];

  always_comb begin
    next_sample = '0;
    if (symbol_data && word_present) begin
      next_sample = sample[0] ? head[31:16] : head[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consumer_data <= 1'b0;
      consumer_word <= '0;
    end else if (pre_tick) begin
      consumer_data <= symbol_data;
      if (symbol_data && sample[0] && sample < REPLAY_SAMPLE) begin
        consumer_word <= consumer_word + 6'd1;
      end
    end
  end

  // read engine
  assign issued_ahead = engine_word - consumer_word;
  assign engine_skip = engine_busy && issued_ahead[5];
  assign engine_issue = engine_busy && !issued_ahead[5] && (issued_ahead < 6'(QUEUE));
  assign engine_step = engine_skip || (engine_issue && rd_ready);
  assign rd_valid = engine_issue;
  assign rd_frame = {1'b0, engine_frame};

  // entry of z[n] with the base-4 digits of n reversed, z[240] to z[255] first
  assign engine_time = engine_slot - 8'd16;
  assign rd_index = {engine_time[1:0], engine_time[3:2], engine_time[5:4], engine_time[7:6]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_frame <= 1'b0;
      engine_slot <= '0;
      engine_word <= '0;
    end else if (!engine_busy) begin
      if (next_pending && next_data) begin
        engine_busy <= 1'b1;
        engine_frame <= next_frame;
        engine_slot <= '0;
      end
    end else if (engine_step) begin
      engine_word <= engine_word + 6'd1;
      engine_slot <= engine_slot + 8'd1;
      if (engine_slot == LAST_SLOT) begin
        engine_busy <= 1'b0;
      end
    end
  end

  // returns, in issue order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_delay <= '0;
      arrival_word <= '0;
    end else begin
      skip_delay <= {skip_delay[1:0], engine_skip};
      if (rd_rvalid || skip_delay[2]) begin
        arrival_word <= arrival_word + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_rvalid) begin
      queue[arrival_word[1:0]] <= rd_data;
    end
  end

  // scale and saturate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_sample_hold <= '0;
      replay_hold <= 1'b0;
      prefix_hold <= 1'b1;
      place_hold <= '0;
    end else if (pre_tick) begin
      next_sample_hold <= next_sample;
      replay_hold <= (sample >= REPLAY_SAMPLE);
      prefix_hold <= (sample < 10'd32);
      place_hold <= sample[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_shift <= '0;
    end else if (tx_boundary) begin
      symbol_shift <= tx_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted <= '0;
      round_bit <= 1'b0;
    end else begin
      shifted <= $signed(next_sample_hold) >>> symbol_shift;
      round_bit <= (symbol_shift != '0) && next_sample_hold[symbol_shift - 4'd1];
    end
  end

  always_ff @(posedge clk) begin
    replay_shifted <= replay_hold;
    prefix_shifted <= prefix_hold;
    place_shifted <= place_hold;
  end

  assign rounded = shifted[8:0] + 9'(round_bit);

  always_comb begin
    if (!shifted[15] && (shifted[14:7] != '0 || rounded[8:7] == 2'b01)) begin
      scaled = 8'h7F;
    end else if (shifted[15] && shifted[14:7] != '1) begin
      scaled = 8'h80;
    end else begin
      scaled = rounded[7:0];
    end
  end

  // The port flop loads every cycle from a held copy, so its output drives the pin alone. It
  // takes the port's reset, which reaches it a cycle before the rest of the lane's, and the
  // lane's too, so that a one-cycle pulse cannot load it from logic still in reset.
  logic [7:0] dac_sample;
  logic [7:0] dac_held;

  assign dac_sample = replay_shifted ? prefix_copy[place_shifted] : scaled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dac_held <= '0;
    end else if (tick_delay_2) begin
      dac_held <= dac_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      dac_data <= '0;
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= tick_delay_2;
      dac_data <= tick_delay_2 ? dac_sample : dac_held;
    end
  end

  // copy of the prefix for the end of the symbol
  always_ff @(posedge clk) begin
    if (tick_delay_2 && prefix_shifted) begin
      prefix_copy[place_shifted] <= scaled;
    end
  end

endmodule
