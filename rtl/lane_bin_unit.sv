// Bin unit of the lane
//
// Runs one bin pass at a time for the sequencer, the map or the demap. An iterator walks the
// points of each subset at their digit-reversed bins, or the bins in order for the pilots,
// and issues bank reads that return three cycles after they are accepted. Writes to the banks
// wait in a queue, and credits keep the queue from overflowing however long the bank port
// stalls. The unit also holds the transmit and receive buffers, the tone-map and tap memories
// and the tap bus, and serves the splits: it returns the tone-map entries of a transmit split
// group or the tap word of a receive split pair three cycles after the butterfly asks, and
// turns the outputs of a training frame's receive split into estimates in the tap memory.
module lane_bin_unit #(
  parameter int CREDITS = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // host streams
  input  logic [31:0]  tx_data,
  input  logic         tx_last,
  input  logic         tx_valid,
  output logic         tx_ready,
  output logic [31:0]  rx_data,
  output logic         rx_last,
  output logic         rx_valid,
  input  logic         rx_ready,

  // splits
  input  logic         split_receive_start,
  input  logic         split_side_valid,
  input  logic         split_side_transmit,
  input  logic [6:0]   split_side_word,
  output logic [51:0]  split_gains,
  output logic [63:0]  split_taps,
  input  logic [1:0]   split_estimate_valid,
  input  logic [6:0]   split_estimate_word,
  input  logic [31:0]  split_estimate_low,
  input  logic [31:0]  split_estimate_high,

  // sequencer
  input  logic         bin_start,
  input  logic [1:0]   bin_pass,
  input  logic [1:0]   bin_frame,
  input  logic         bin_training,
  output logic         bin_done,
  output logic [4:0]   map_subsets,
  input  logic         tx_copy,
  input  logic [4:0]   tx_subset_count,
  input  logic [293:0] tx_subsets,
  input  logic [4:0]   rx_subset_count,
  input  logic [293:0] rx_subsets,
  output logic         packet_complete,
  output logic         words_held,
  input  logic         discard_start,
  output logic         rx_overflow_set,

  // tone map
  input  logic         list_rd_en,
  input  logic [7:0]   list_rd_addr,
  output logic         list_rd_grant,
  output logic [14:0]  list_rd_word,
  input  logic         shadow_copy,

  // host windows
  input  logic         mem_req,
  input  logic         mem_write,
  input  logic         mem_tone,
  input  logic [6:0]   mem_word,
  input  logic [63:0]  mem_wdata,
  output logic         mem_ack,
  output logic [63:0]  mem_rdata,

  // tap bus
  input  logic         tap_valid,
  input  logic         tap_write,
  input  logic [6:0]   tap_addr,
  input  logic [63:0]  tap_wdata,
  output logic         tap_ready,
  output logic [63:0]  tap_rdata,
  output logic         tap_pending,

  // bank ports
  output logic         bin_rd_valid,
  input  logic         bin_rd_ready,
  output logic [1:0]   bin_rd_frame,
  output logic [7:0]   bin_rd_index,
  input  logic         bin_rd_rvalid,
  input  logic [31:0]  bin_rd_data,
  output logic         bin_wr_valid,
  input  logic         bin_wr_ready,
  output logic [1:0]   bin_wr_frame,
  output logic [7:0]   bin_wr_index,
  output logic [31:0]  bin_wr_data
);

  localparam logic [1:0] PASS_MAP = 2'd0;
  localparam logic [1:0] PASS_DEMAP = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    FINISH,
    SETTLE,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    ITERATE_OFF,
    ITERATE_LOAD,
    ITERATE_RUN,
    ITERATE_END
  } iterate_t;

  // pass
  state_t     state;
  logic [1:0] pass;
  logic [1:0] frame;
  logic       training;
  logic       pass_map;
  logic       pass_demap;
  logic       linear;
  logic       credit_limited;
  logic       pipeline_busy;
  logic       queue_empty;
  logic [2:0] settle_count;

  assign pass_map = (pass == PASS_MAP);
  assign pass_demap = (pass == PASS_DEMAP);
  assign linear = pass_map && training;
  assign credit_limited = pass_map;

  // iterator over all bins, or over the points of each subset at their digit-reversed bins
  iterate_t     iterate;
  logic [7:0]   bin;
  logic [4:0]   subset;
  logic [4:0]   subset_count;
  logic [293:0] subsets;
  logic [13:0]  entry;
  logic [2:0]   entry_loading;
  logic [2:0]   entry_length;
  logic         counter_start;
  logic [7:0]   counter_position;
  logic         counter_last;
  logic         element_valid;
  logic [7:0]   element_index;
  logic         element_last;
  logic         element_step;
  logic [3:0]   inflight;
  logic         credit;
  logic         mapper_loaded;
  logic         return_valid;

  assign return_valid = bin_rd_rvalid;

  assign subset_count = pass_map ? tx_subset_count : rx_subset_count;
  assign subsets = pass_map ? tx_subsets : rx_subsets;
  assign entry = subsets[14 * subset +: 14];
  assign entry_length = entry[10:8];
  assign entry_loading = entry[13:11];
  assign counter_start = (iterate == ITERATE_LOAD) && !linear && (subset != subset_count)
                         && !(pass_demap && entry_loading == '0);

  lane_bin_reverse_counter u_counter (
    .clk      (clk),
    .start    (counter_start),
    .base     (entry[7:0]),
    .length   (entry_length),
    .step     (element_step && !linear),
    .position (counter_position),
    .last     (counter_last)
  );

  assign element_valid = (iterate == ITERATE_RUN);
  assign element_index = !linear ? counter_position : bin;
  assign element_last = !linear ? counter_last : (bin == 8'd255);
  assign credit = !credit_limited || (inflight != 4'(CREDITS));
  assign bin_rd_valid = element_valid && !pass_map && credit;
  assign bin_rd_frame = frame;
  assign bin_rd_index = element_index;
  assign element_step = pass_map ? (element_valid && credit && mapper_loaded)
                                 : (bin_rd_valid && bin_rd_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iterate <= ITERATE_OFF;
      bin <= '0;
      subset <= '0;
    end else if (bin_start) begin
      iterate <= ITERATE_LOAD;
      bin <= '0;
      subset <= '0;
    end else begin
      case (iterate)
        ITERATE_LOAD: begin
          if (linear || counter_start) begin
            iterate <= ITERATE_RUN;
          end else if (subset == subset_count) begin
            iterate <= ITERATE_END;
          end else begin
            subset <= subset + 5'd1;
          end
        end
        ITERATE_RUN: begin
          if (element_step) begin
            bin <= bin + 8'd1;
            if (element_last && linear) begin
              iterate <= ITERATE_END;
            end else if (element_last) begin
              subset <= subset + 5'd1;
              iterate <= ITERATE_LOAD;
            end
          end
        end
        ITERATE_END: begin
          if (state == DONE) begin
            iterate <= ITERATE_OFF;
          end
        end
        default: ;
      endcase
    end
  end

  // read returns, three cycles after the accepted read
  logic       read_valid [1:2];
  logic [2:0] read_loading [1:3];
  logic [2:0] read_length [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
    end else begin
      read_valid[1] <= element_step && !pass_map;
      read_valid[2] <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    read_loading[1] <= entry_loading;
    read_length[1] <= entry_length;
    for (int s = 2; s <= 3; s++) begin
      read_loading[s] <= read_loading[s-1];
      read_length[s] <= read_length[s-1];
    end
  end

  // Split side words. A transmit split group g takes the pair entries of tone-map words
  // g - 1 and g, which hold its pairs in slots 0 and 1 for odd g and in slots 2 and 3 for
  // even g. Each request reads word g and keeps the word before it, and the butterfly asks for
  // word 63 (entry 128 of group 0) ahead of the first group.
  logic        tone_rd_en;
  logic [7:0]  tone_rd_addr;
  logic [63:0] tone_rd_data;
  logic        tap_rd_en;
  logic [6:0]  tap_rd_addr;
  logic [63:0] tap_rd_data;
  logic        side_tone [1:2];
  logic        side_tap [1:2];
  logic [5:0]  side_word [1:2];
  logic [51:0] tone_current;
  logic [51:0] tone_previous;
  logic [5:0]  tone_word;

  assign tone_rd_en = split_side_valid && split_side_transmit;
  assign tone_rd_addr = {tx_copy, 1'b0, split_side_word[5:0]};
  assign tap_rd_en = split_side_valid && !split_side_transmit;
  assign tap_rd_addr = split_side_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 2; s++) begin
        side_tone[s] <= 1'b0;
        side_tap[s] <= 1'b0;
      end
    end else begin
      side_tone[1] <= tone_rd_en;
      side_tone[2] <= side_tone[1];
      side_tap[1] <= tap_rd_en;
      side_tap[2] <= side_tap[1];
    end
  end

  always_ff @(posedge clk) begin
    side_word[1] <= split_side_word[5:0];
    side_word[2] <= side_word[1];
    if (side_tone[2]) begin
      tone_previous <= tone_current;
      tone_current <= tone_rd_data[51:0];
      tone_word <= side_word[2];
    end
    if (side_tap[2]) begin
      split_taps <= tap_rd_data;
    end
  end

  always_comb begin
    if (tone_word == '0) begin
      split_gains = {tone_previous[51:26], tone_current[51:26]};
    end else if (tone_word[0]) begin
      split_gains = {tone_current[25:0], tone_previous[25:0]};
    end else begin
      split_gains = {tone_current[51:26], tone_previous[51:26]};
    end
  end

  // operands
  logic        operand_valid;
  logic [31:0] operand_data;

  logic [2:0]  operand_loading;
  logic [2:0]  operand_length;
  logic [9:0]  demap_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_data <= bin_rd_data;
    operand_loading <= read_loading[3];
    operand_length <= read_length[3];
  end

  // demap constant q of the length and loading
  always_comb begin
    case ({operand_length, operand_loading})
      {3'd0, 3'd3}, {3'd2, 3'd3}: demap_scale = 10'd95;
      {3'd0, 3'd4}, {3'd2, 3'd4}: demap_scale = 10'd195;
      {3'd0, 3'd5}, {3'd2, 3'd5}: demap_scale = 10'd394;
      {3'd1, 3'd3}: demap_scale = 10'd191;
      {3'd1, 3'd4}: demap_scale = 10'd391;
      {3'd1, 3'd5}: demap_scale = 10'd787;
      {3'd3, 3'd3}, {3'd5, 3'd3}: demap_scale = 10'd76;
      {3'd3, 3'd4}, {3'd5, 3'd4}: demap_scale = 10'd156;
      {3'd3, 3'd5}, {3'd5, 3'd5}: demap_scale = 10'd315;
      {3'd4, 3'd3}: demap_scale = 10'd153;
      {3'd4, 3'd4}: demap_scale = 10'd313;
      {3'd4, 3'd5}: demap_scale = 10'd630;
      default: demap_scale = 10'd1;
    endcase
  end

  // level multiplier, the demap constant by 2**-18 truncated
  logic        multiply_valid [0:4];
  logic [2:0]  multiply_loading [0:4];
  logic [31:0] multiply_a;
  logic [9:0]  multiply_b;
  logic [31:0] product;

  always_ff @(posedge clk) begin
    multiply_a <= operand_data;
    multiply_b <= demap_scale;
    multiply_loading[0] <= operand_loading;
    for (int s = 1; s <= 4; s++) begin
      multiply_loading[s] <= multiply_loading[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s <= 4; s++) begin
        multiply_valid[s] <= 1'b0;
      end
    end else begin
      multiply_valid[0] <= operand_valid;
      for (int s = 1; s <= 4; s++) begin
        multiply_valid[s] <= multiply_valid[s-1];
      end
    end
  end

  lane_bin_level u_level (
    .clk   (clk),
    .point (multiply_a),
    .scale (multiply_b),
    .level (product)
  );

  // Training estimates E = sat16((Y * conj(S) + 1) >>> 1) with S = +-1 +-i. The receive split
  // hands over bins k and 256 - k of tap word k, in order of k, then bin 128 in the high half
  // of word 0 and bin 0 in its low half, so one generator steps up from bin 1 and one down
  // from bin 255.
  logic        split_lock;
  logic [1:0]  estimate_in_valid;
  logic [6:0]  estimate_in_word;
  logic [31:0] estimate_in_low;
  logic [31:0] estimate_in_high;
  logic        pilot_low_real;
  logic        pilot_low_imag;
  logic        pilot_high_real;
  logic        pilot_high_imag;
  logic        pilot_step;
  logic        estimate_valid;
  logic [1:0]  estimate_halves;
  logic [6:0]  estimate_word;
  logic [31:0] estimate_low;
  logic [31:0] estimate_high;
  logic        estimates_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_lock <= 1'b0;
      estimate_in_valid <= '0;
      estimate_valid <= 1'b0;
      estimates_done <= 1'b0;
    end else begin
      if (split_receive_start) begin
        split_lock <= 1'b1;
      end else if ((tap_rd_en && split_side_word == '0) || estimates_done) begin
        split_lock <= 1'b0;
      end
      estimate_in_valid <= split_estimate_valid;
      estimate_valid <= estimate_in_valid != '0;
      estimates_done <= estimate_in_valid[0] && !estimate_in_valid[1] && estimate_in_word == '0;
    end
  end

  always_ff @(posedge clk) begin
    estimate_in_word <= split_estimate_word;
    estimate_in_low <= split_estimate_low;
    estimate_in_high <= split_estimate_high;
  end

  assign pilot_step = estimate_in_valid == 2'b11;

  lane_bin_pilot #(
    .FIRST   (9'h1FC),
    .REVERSE (1'b0)
  ) u_pilot_low (
    .clk           (clk),
    .start         (split_receive_start),
    .step          (pilot_step),
    .real_negative (pilot_low_real),
    .imag_negative (pilot_low_imag)
  );

  lane_bin_pilot #(
    .FIRST   (9'h0FF),
    .REVERSE (1'b1)
  ) u_pilot_high (
    .clk           (clk),
    .start         (split_receive_start),
    .step          (pilot_step),
    .real_negative (pilot_high_real),
    .imag_negative (pilot_high_imag)
  );

  function automatic logic [15:0] saturate_half(input logic signed [17:0] v);
    logic signed [17:0] halved;
    halved = (v + 18'sd1) >>> 1;
    if (halved > 18'sd32767) begin
      return 16'h7FFF;
    end else if (halved < -18'sd32768) begin
      return 16'h8000;
    end
    return halved[15:0];
  endfunction

  function automatic logic [31:0] pilot_estimate(input logic [31:0] y, input logic real_negative,
                                                 input logic imag_negative);
    logic signed [17:0] y_real;
    logic signed [17:0] y_imag;
    logic signed [17:0] e_real;
    logic signed [17:0] e_imag;
    y_real = 18'($signed(y[15:0]));
    y_imag = 18'($signed(y[31:16]));
    e_real = (real_negative ? -y_real : y_real) + (imag_negative ? -y_imag : y_imag);
    e_imag = (real_negative ? -y_imag : y_imag) - (imag_negative ? -y_real : y_real);
    return {saturate_half(e_imag), saturate_half(e_real)};
  endfunction

  // bin 128 takes the upward sign, which has reached it after bin 127
  logic high_real;
  logic high_imag;

  assign high_real = (estimate_in_valid == 2'b10) ? pilot_low_real : pilot_high_real;
  assign high_imag = (estimate_in_valid == 2'b10) ? pilot_low_imag : pilot_high_imag;

  always_ff @(posedge clk) begin
    estimate_halves <= estimate_in_valid;
    estimate_word <= estimate_in_word;
    estimate_low <= pilot_estimate(estimate_in_low, pilot_low_real, pilot_low_imag);
    estimate_high <= pilot_estimate(estimate_in_high, high_real, high_imag);
  end

  // map points
  logic       map_valid [1:2];
  logic       map_last [1:2];
  logic [7:0] map_index [1:2];
  logic [31:0] map_point;
  logic       mapper_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid[1] <= 1'b0;
      map_valid[2] <= 1'b0;
    end else begin
      map_valid[1] <= element_step && pass_map;
      map_valid[2] <= map_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    map_index[1] <= element_index;
    map_index[2] <= map_index[1];
    map_last[1] <= element_last && !linear;
    map_last[2] <= map_last[1];
  end

  logic [31:0] buffer_head;
  logic        buffer_last;
  logic        buffer_pop;

  lane_bin_mapper u_mapper (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bin_start && bin_pass == PASS_MAP),
    .training  (bin_training),
    .loaded    (mapper_loaded),
    .step      (element_step && pass_map),
    .loading   (entry_loading),
    .finish    (mapper_finish),
    .head_data (buffer_head),
    .head_last (buffer_last),
    .pop       (buffer_pop),
    .point     (map_point)
  );

  lane_bin_tx_buffer u_tx_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tx_data         (tx_data),
    .tx_last         (tx_last),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .packet_complete (packet_complete),
    .words_held      (words_held),
    .discard_start   (discard_start),
    .head_data       (buffer_head),
    .head_last       (buffer_last),
    .pop             (buffer_pop)
  );

  // bank writes
  logic        push;
  logic [7:0]  push_index;
  logic [31:0] push_data;
  logic        push_last;
  logic        write_last;

  always_comb begin
    push = 1'b0;
    push_index = map_index[2];
    push_data = map_point;
    push_last = map_valid[2] && map_last[2];
    if (map_valid[2]) begin
      push = 1'b1;
    end
  end

  lane_bin_write_queue #(
    .DEPTH (CREDITS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_index (push_index),
    .push_data  (push_data),
    .push_mark  (push_last),
    .wr_valid   (bin_wr_valid),
    .wr_ready   (bin_wr_ready),
    .wr_index   (bin_wr_index),
    .wr_data    (bin_wr_data),
    .wr_mark    (write_last),
    .empty      (queue_empty)
  );

  assign bin_wr_frame = frame;

  // subsets of the map pass whose points are all in the banks, so their spread may start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_subsets <= '0;
    end else if (bin_start && bin_pass == PASS_MAP) begin
      map_subsets <= '0;
    end else if (bin_wr_valid && bin_wr_ready && write_last) begin
      map_subsets <= map_subsets + 5'd1;
    end
  end

  // The increment and decrement are formed ahead of the handshakes, which only select them.
  logic [3:0] inflight_up;
  logic [3:0] inflight_down;

  assign inflight_up = inflight + 4'd1;
  assign inflight_down = inflight - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      case ({element_step && credit_limited, bin_wr_valid && bin_wr_ready})
        2'b10: inflight <= inflight_up;
        2'b01: inflight <= inflight_down;
        default: ;
      endcase
    end
  end

  // demap
  logic       demapper_idle;
  logic       demapper_finish;
  logic       demap_write;
  logic [5:0] demap_word;
  logic [31:0] demap_data;
  logic [6:0] demap_words;

  lane_bin_demapper u_demapper (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (bin_start),
    .point_valid (multiply_valid[4] && pass_demap),
    .levels      (product),
    .loading     (multiply_loading[4]),
    .finish      (demapper_finish),
    .idle        (demapper_idle),
    .word_write  (demap_write),
    .word_index  (demap_word),
    .word_data   (demap_data),
    .words       (demap_words)
  );

  lane_bin_rx_buffer u_rx_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .demap_start (bin_start && bin_pass == PASS_DEMAP),
    .demap_write (demap_write),
    .demap_word  (demap_word),
    .demap_data  (demap_data),
    .demap_end   (state == DONE && pass_demap),
    .demap_words (demap_words),
    .overflow    (rx_overflow_set),
    .rx_data     (rx_data),
    .rx_last     (rx_last),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready)
  );

  // pass state
  assign pipeline_busy = read_valid[1] || read_valid[2] || return_valid || operand_valid
                         || multiply_valid[0] || multiply_valid[1] || multiply_valid[2]
                         || multiply_valid[3] || multiply_valid[4] || map_valid[1] || map_valid[2];
  assign mapper_finish = (state == FINISH) && pass_map;
  assign demapper_finish = (state == FINISH) && pass_demap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= '0;
      frame <= '0;
      training <= 1'b0;
      settle_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (bin_start) begin
            pass <= bin_pass;
            frame <= bin_frame;
            training <= bin_training;
            state <= RUN;
          end
        end
        RUN: begin
          if (iterate == ITERATE_END && !pipeline_busy && queue_empty && inflight == '0) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          settle_count <= pass_demap ? 3'd3 : 3'd1;
          state <= SETTLE;
        end
        SETTLE: begin
          if (settle_count != '0) begin
            settle_count <= settle_count - 3'd1;
          end else if (demapper_idle) begin
            state <= DONE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign bin_done = (state == DONE);

  // memories
  logic [63:0] host_tap_rdata;
  logic        host_tap_ack;
  logic        host_tone_ack;

  lane_bin_tone_port u_tone_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .pass_rd_en    (tone_rd_en),
    .pass_rd_addr  (tone_rd_addr),
    .list_rd_en    (list_rd_en),
    .list_rd_addr  (list_rd_addr),
    .list_rd_grant (list_rd_grant),
    .host_req      (mem_req && mem_tone),
    .host_write    (mem_write),
    .host_word     (mem_word),
    .host_wdata    (mem_wdata),
    .shadow_copy   (shadow_copy),
    .host_ack      (host_tone_ack),
    .rd_data       (tone_rd_data)
  );

  assign list_rd_word = {tone_rd_data[15:12], tone_rd_data[10:0]};

  lane_bin_tap_port u_tap_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .step_lock      (split_lock),
    .step_rd_en     (tap_rd_en),
    .step_rd_addr   (tap_rd_addr),
    .step_rd_data   (tap_rd_data),
    .step_wr_en     (estimate_valid),
    .step_wr_addr   (estimate_word),
    .step_wr_data   ({estimate_high, estimate_low}),
    .step_wr_mask   ({{32{estimate_halves[1]}}, {32{estimate_halves[0]}}}),
    .estimates_done (estimates_done),
    .host_req       (mem_req && !mem_tone),
    .host_write     (mem_write),
    .host_word      (mem_word),
    .host_wdata     (mem_wdata),
    .host_ack       (host_tap_ack),
    .host_rdata     (host_tap_rdata),
    .tap_valid      (tap_valid),
    .tap_write      (tap_write),
    .tap_addr       (tap_addr),
    .tap_wdata      (tap_wdata),
    .tap_ready      (tap_ready),
    .tap_rdata      (tap_rdata),
    .tap_pending    (tap_pending)
  );

  assign mem_ack = host_tone_ack || host_tap_ack;
  assign mem_rdata = mem_tone ? tone_rd_data : host_tap_rdata;

endmodule
