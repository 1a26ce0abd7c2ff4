// Bin unit of the lane
//
// Holds two engines that run at the same time. The map engine walks the points of each
// transmit subset at their digit-reversed bins (or the bins in order for the pilots), cuts
// them from the transmit buffer and writes them through a queue, with credits that keep the
// queue from overflowing however long the bank write port stalls. The demap engine walks the
// receive subsets, issues bank reads that return three cycles after they are accepted and
// packs the decided bits into the receive buffer. The unit also holds the tone-map and tap
// memories and the tap bus, and serves the splits: it returns the tone-map entries of a
// transmit split group or the tap word of a receive split pair three cycles after the
// butterfly asks, and turns the outputs of a training frame's receive split into estimates in
// the tap memory.
//
// A start with bin_pass 0 goes to the map engine and one with bin_pass 3 to the demap engine.
// During a demap each start with bin_pass 2 passes one more despread subset to it, and the
// demap takes a subset only once it has been passed. The map reports its progress only through
// map_subsets, and bin_done marks the end of a demap.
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
  output logic [31:0]  bin_wr_data,
  input  logic         bin_wr_landed
);

  localparam logic [1:0] PASS_MAP = 2'd0;
  localparam logic [1:0] PASS_RELEASE = 2'd2;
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

  // Map engine start. The sequencer may ask for the next map as soon as every subset of the
  // previous one is in the banks, so the request waits until the engine and the mapper's
  // discard of a long packet have finished.
  logic       map_request;
  logic       map_waiting;
  logic       map_begin;
  logic       mapper_idle;
  state_t     map_state;
  logic [1:0] map_frame;
  logic       map_training;

  assign map_request = bin_start && (bin_pass == PASS_MAP);
  assign map_begin = map_waiting && (map_state == IDLE) && mapper_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_waiting <= 1'b0;
      map_frame <= '0;
      map_training <= 1'b0;
    end else begin
      if (map_request) begin
        map_waiting <= 1'b1;
        map_frame <= bin_frame;
        map_training <= bin_training;
      end else if (map_begin) begin
        map_waiting <= 1'b0;
      end
    end
  end

  // map iterator over the transmit subsets, or over all bins for the pilots
  iterate_t     map_iterate;
  logic [7:0]   map_bin;
  logic [4:0]   map_subset;
  logic [13:0]  map_entry;
  logic         map_counter_start;
  logic [7:0]   map_position;
  logic         map_position_last;
  logic         map_element_valid;
  logic [7:0]   map_element_index;
  logic         map_element_last;
  logic         map_step;
  logic         mapper_loaded;
  logic [3:0]   inflight;
  logic         credit;

  assign map_entry = tx_subsets[14 * map_subset +: 14];
  assign map_counter_start = (map_iterate == ITERATE_LOAD) && !map_training
                             && (map_subset != tx_subset_count);

  lane_bin_reverse_counter u_map_counter (
    .clk      (clk),
    .start    (map_counter_start),
    .base     (map_entry[7:0]),
    .length   (map_entry[10:8]),
    .step     (map_step && !map_training),
    .position (map_position),
    .last     (map_position_last)
  );

  assign map_element_valid = (map_iterate == ITERATE_RUN);
  assign map_element_index = map_training ? map_bin : map_position;
  assign map_element_last = map_training ? (map_bin == 8'd255) : map_position_last;
  assign credit = (inflight != 4'(CREDITS));
  assign map_step = map_element_valid && credit && mapper_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_iterate <= ITERATE_OFF;
      map_bin <= '0;
      map_subset <= '0;
    end else if (map_begin) begin
      map_iterate <= ITERATE_LOAD;
      map_bin <= '0;
      map_subset <= '0;
    end else begin
      case (map_iterate)
        ITERATE_LOAD: begin
          if (map_training || map_counter_start) begin
            map_iterate <= ITERATE_RUN;
          end else begin
            map_iterate <= ITERATE_END;
          end
        end
        ITERATE_RUN: begin
          if (map_step) begin
            map_bin <= map_bin + 8'd1;
            if (map_element_last && map_training) begin
              map_iterate <= ITERATE_END;
            end else if (map_element_last) begin
              map_subset <= map_subset + 5'd1;
              map_iterate <= ITERATE_LOAD;
            end
          end
        end
        ITERATE_END: begin
          if (map_state == FINISH) begin
            map_iterate <= ITERATE_OFF;
          end
        end
        default: ;
      endcase
    end
  end

  // map points, each marked when it ends its subset or the pilots
  logic        map_valid [1:2];
  logic        map_last [1:2];
  logic [7:0]  map_index [1:2];
  logic [31:0] map_point;
  logic [31:0] buffer_head;
  logic        buffer_last;
  logic        buffer_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid[1] <= 1'b0;
      map_valid[2] <= 1'b0;
    end else begin
      map_valid[1] <= map_step;
      map_valid[2] <= map_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    map_index[1] <= map_element_index;
    map_index[2] <= map_index[1];
    map_last[1] <= map_element_last;
    map_last[2] <= map_last[1];
  end

  lane_bin_mapper u_mapper (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (map_begin),
    .training  (map_training),
    .loaded    (mapper_loaded),
    .step      (map_step),
    .loading   (map_entry[13:11]),
    .finish    (map_state == FINISH),
    .idle      (mapper_idle),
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
  logic write_mark;
  logic write_done;

  lane_bin_write_queue #(
    .DEPTH (CREDITS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (map_valid[2]),
    .push_index (map_index[2]),
    .push_data  (map_point),
    .push_mark  (map_last[2]),
    .wr_valid   (bin_wr_valid),
    .wr_ready   (bin_wr_ready),
    .wr_index   (bin_wr_index),
    .wr_data    (bin_wr_data),
    .wr_mark    (write_mark)
  );

  assign bin_wr_frame = map_frame;
  assign write_done = bin_wr_valid && bin_wr_ready;

  // Points taken by the bank write port and not yet in their bank, oldest mark in bit 0. The
  // port can hold a point for many cycles behind the butterfly, and the spread may read a
  // subset's last point in the cycle after it is counted, so a subset counts only once its
  // marked point has landed. At most three points are on their way (two held, one written).
  logic [2:0] landing_count;
  logic [3:0] landing_marks;
  logic [3:0] landing_marks_next;
  logic [2:0] landing_slot;

  assign landing_slot = landing_count - {2'b0, bin_wr_landed};

  always_comb begin
    landing_marks_next = bin_wr_landed ? {1'b0, landing_marks[3:1]} : landing_marks;
    if (write_done) begin
      landing_marks_next[landing_slot[1:0]] = write_mark;
    end
    if (map_request) begin
      landing_marks_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_count <= '0;
      landing_marks <= '0;
    end else begin
      landing_count <= landing_slot + {2'b0, write_done};
      landing_marks <= landing_marks_next;
    end
  end

  // Subsets of the map whose points are all in the banks, so their spread may start. The
  // pilots of a training symbol count as one subset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_subsets <= '0;
    end else if (map_request) begin
      map_subsets <= '0;
    end else if (bin_wr_landed && landing_marks[0]) begin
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
      case ({map_step, write_done})
        2'b10: inflight <= inflight_up;
        2'b01: inflight <= inflight_down;
        default: ;
      endcase
    end
  end

  // The map ends once its last point has been written. Every step is counted in flight until
  // its write is accepted, so no other test of the pipeline is needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_state <= IDLE;
    end else begin
      case (map_state)
        IDLE: begin
          if (map_begin) begin
            map_state <= RUN;
          end
        end
        RUN: begin
          if (map_iterate == ITERATE_END && inflight == '0) begin
            map_state <= FINISH;
          end
        end
        default: map_state <= IDLE;
      endcase
    end
  end

  // demap engine start and the subsets released to it
  logic       demap_request;
  state_t     demap_state;
  logic [1:0] demap_frame;
  logic [4:0] demap_released;

  assign demap_request = bin_start && (bin_pass == PASS_DEMAP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demap_frame <= '0;
      demap_released <= '0;
    end else if (demap_request) begin
      demap_frame <= bin_frame;
      demap_released <= '0;
    end else if (bin_start && bin_pass == PASS_RELEASE) begin
      demap_released <= demap_released + 5'd1;
    end
  end

  // demap iterator over the released receive subsets that carry bits
  iterate_t     demap_iterate;
  logic [4:0]   demap_subset;
  logic [13:0]  demap_entry;
  logic [2:0]   demap_loading;
  logic [2:0]   demap_length;
  logic         demap_released_subset;
  logic         demap_counter_start;
  logic         demap_position_last;
  logic         demap_step;
  logic         return_valid;

  assign demap_entry = rx_subsets[14 * demap_subset +: 14];
  assign demap_length = demap_entry[10:8];
  assign demap_loading = demap_entry[13:11];
  assign demap_released_subset = (demap_subset < demap_released);
  assign demap_counter_start = (demap_iterate == ITERATE_LOAD) && demap_released_subset
                               && (demap_loading != '0);

  lane_bin_reverse_counter u_demap_counter (
    .clk      (clk),
    .start    (demap_counter_start),
    .base     (demap_entry[7:0]),
    .length   (demap_length),
    .step     (demap_step),
    .position (bin_rd_index),
    .last     (demap_position_last)
  );

  assign bin_rd_valid = (demap_iterate == ITERATE_RUN);
  assign bin_rd_frame = demap_frame;
  assign demap_step = bin_rd_valid && bin_rd_ready;
  assign return_valid = bin_rd_rvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demap_iterate <= ITERATE_OFF;
      demap_subset <= '0;
    end else if (demap_request) begin
      demap_iterate <= ITERATE_LOAD;
      demap_subset <= '0;
    end else begin
      case (demap_iterate)
        ITERATE_LOAD: begin
          if (demap_subset == rx_subset_count) begin
            demap_iterate <= ITERATE_END;
          end else if (demap_counter_start) begin
            demap_iterate <= ITERATE_RUN;
          end else if (demap_released_subset) begin
            demap_subset <= demap_subset + 5'd1;
          end
        end
        ITERATE_RUN: begin
          if (demap_step && demap_position_last) begin
            demap_subset <= demap_subset + 5'd1;
            demap_iterate <= ITERATE_LOAD;
          end
        end
        ITERATE_END: begin
          if (demap_state == DONE) begin
            demap_iterate <= ITERATE_OFF;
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
      read_valid[1] <= demap_step;
      read_valid[2] <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    read_loading[1] <= demap_loading;
    read_length[1] <= demap_length;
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

  // demap
  logic        demap_pipeline_busy;
  logic        demapper_idle;
  logic        demap_write;
  logic [5:0]  demap_word;
  logic [31:0] demap_data;
  logic [6:0]  demap_words;
  logic [2:0]  settle_count;

  lane_bin_demapper u_demapper (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (demap_request),
    .point_valid (multiply_valid[4]),
    .levels      (product),
    .loading     (multiply_loading[4]),
    .finish      (demap_state == FINISH),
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
    .demap_start (demap_request),
    .demap_write (demap_write),
    .demap_word  (demap_word),
    .demap_data  (demap_data),
    .demap_end   (demap_state == DONE),
    .demap_words (demap_words),
    .overflow    (rx_overflow_set),
    .rx_data     (rx_data),
    .rx_last     (rx_last),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready)
  );

  // The demap ends once its last point has left the multiplier and its last word is packed.
  assign demap_pipeline_busy = read_valid[1] || read_valid[2] || return_valid || operand_valid
                               || multiply_valid[0] || multiply_valid[1] || multiply_valid[2]
                               || multiply_valid[3] || multiply_valid[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demap_state <= IDLE;
      settle_count <= '0;
    end else begin
      case (demap_state)
        IDLE: begin
          if (demap_request) begin
            demap_state <= RUN;
          end
        end
        RUN: begin
          if (demap_iterate == ITERATE_END && !demap_pipeline_busy) begin
            demap_state <= FINISH;
          end
        end
        FINISH: begin
          settle_count <= 3'd3;
          demap_state <= SETTLE;
        end
        SETTLE: begin
          if (settle_count != '0) begin
            settle_count <= settle_count - 3'd1;
          end else if (demapper_idle) begin
            demap_state <= DONE;
          end
        end
        default: demap_state <= IDLE;
      endcase
    end
  end

  assign bin_done = (demap_state == DONE);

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
