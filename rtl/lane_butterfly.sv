// Radix-2/3/4/5 butterfly loop of the lane
//
// Each pass command becomes a run of issue slots. A butterfly reads its operands in its first
// slot and keeps the slot for ceil((r - 1) / M) cycles while the M twiddle multipliers take
// operands 1 to r - 1 in groups, and after the multipliers come three stages of butterfly
// adds, the halving with saturation and the write back to the operand positions. The write
// request follows the read request by 11 cycles plus the extra issue cycles, and the bank
// write lands two cycles later. Bank port operand arrays are flat packed vectors, operand j
// in slice j.
//
// The splits stream the per-bin arithmetic. A transmit split slot reads its entries three
// cycles ahead of the rest of its slot, and the gains from the tone map, which arrive with the
// bank data, are applied to all four entries before the pre-add. A receive split slot passes
// its two scaled outputs through the equalizer multipliers with the taps of its pair, or in a
// training frame hands them to the bin unit for the estimates, and its write comes three
// cycles late. Side words are requested three cycles before they are used.
module lane_butterfly #(
  parameter int TWIDDLE_MULTIPLIERS = 3
) (
  input  logic          clk,
  input  logic          rst_n,

  // pass command
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [1:0]    cmd_kind,
  input  logic          cmd_inverse,
  input  logic [1:0]    cmd_frame,
  input  logic [2:0]    cmd_length,
  input  logic [7:0]    cmd_first_bin,
  input  logic [1:0]    cmd_stage,
  input  logic          cmd_training,
  output logic          busy,

  // split side words and training estimates
  output logic          split_side_valid,
  output logic          split_side_transmit,
  output logic [6:0]    split_side_word,
  input  logic [51:0]   split_gains,
  input  logic [63:0]   split_taps,
  output logic [1:0]    split_estimate_valid,
  output logic [6:0]    split_estimate_word,
  output logic [31:0]   split_estimate_low,
  output logic [31:0]   split_estimate_high,

  // bank read
  output logic          bf_rd_valid,
  output logic [1:0]    bf_rd_frame,
  output logic [2:0]    bf_rd_count,
  output logic [39:0]   bf_rd_index,
  input  logic [159:0]  bf_rd_data,

  // bank write
  output logic          bf_wr_valid,
  output logic [1:0]    bf_wr_frame,
  output logic [2:0]    bf_wr_count,
  output logic [39:0]   bf_wr_index,
  output logic [159:0]  bf_wr_data
);

  localparam int M = TWIDDLE_MULTIPLIERS;
  localparam int DEPTH = 11;

  // issue
  logic                slot_valid;
  logic                active;
  logic                prefetch;
  logic                split_in_loop;
  logic                hold;
  logic [2:0]          slot_count;
  logic [39:0]         slot_index;
  logic                twiddle_family;
  logic [1:0]          twiddle_factor;
  logic [2:0]          twiddle_shift;
  logic                twiddle_rotate;
  logic                twiddle_conjugate;
  logic [8*M-1:0]      twiddle_step;
  logic [3*M-1:0]      twiddle_digit;

  typedef struct packed {
    logic       first;
    logic       last;
    logic [1:0] group;
    logic [2:0] radix;
    logic       split;
    logic       inverse;
    logic       pairs;
    logic       self;
    logic       zero;
    logic       second;
    logic       upper;
    logic [1:0] frame;
    logic [7:0] base;
    logic [6:0] stride;
  } slot_t;

  slot_t slot;

  lane_bfly_issue #(
    .MULTIPLIERS (M)
  ) u_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_kind          (cmd_kind),
    .cmd_inverse       (cmd_inverse),
    .cmd_frame         (cmd_frame),
    .cmd_length        (cmd_length),
    .cmd_first_bin     (cmd_first_bin),
    .cmd_stage         (cmd_stage),
    .hold              (hold),
    .active            (active),
    .prefetch          (prefetch),
    .slot_valid        (slot_valid),
    .slot_first        (slot.first),
    .slot_last         (slot.last),
    .slot_group        (slot.group),
    .slot_radix        (slot.radix),
    .slot_split        (slot.split),
    .slot_inverse      (slot.inverse),
    .slot_pairs        (slot.pairs),
    .slot_self         (slot.self),
    .slot_zero         (slot.zero),
    .slot_second       (slot.second),
    .slot_upper        (slot.upper),
    .slot_frame        (slot.frame),
    .slot_base         (slot.base),
    .slot_stride       (slot.stride),
    .slot_count        (slot_count),
    .slot_index        (slot_index),
    .twiddle_family    (twiddle_family),
    .twiddle_factor    (twiddle_factor),
    .twiddle_shift     (twiddle_shift),
    .twiddle_rotate    (twiddle_rotate),
    .twiddle_conjugate (twiddle_conjugate),
    .twiddle_step      (twiddle_step),
    .twiddle_digit     (twiddle_digit)
  );


  // training flag of the split, held while it is in the loop
  logic split_training;

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      split_training <= cmd_training;
    end
  end

  // A transmit split slot waits three cycles here after its read request, while the gains
  // are applied to its entries, and then enters the slot pipeline with its twiddle request.
  typedef struct packed {
    logic           family;
    logic [1:0]     factor;
    logic [2:0]     shift;
    logic           rotate;
    logic           conjugate;
    logic [8*M-1:0] step;
    logic [3*M-1:0] digit;
  } request_t;

  request_t request;
  logic     slot_late;
  logic     late_valid [1:3];
  slot_t    late [1:3];
  request_t late_request [1:3];

  assign request = {twiddle_family, twiddle_factor, twiddle_shift, twiddle_rotate, twiddle_conjugate,
                    twiddle_step, twiddle_digit};
  assign slot_late = slot.split && slot.inverse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 1; n <= 3; n++) begin
        late_valid[n] <= 1'b0;
      end
    end else begin
      late_valid[1] <= slot_valid && slot_late;
      late_valid[2] <= late_valid[1];
      late_valid[3] <= late_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    late[1] <= slot;
    late_request[1] <= request;
    for (int n = 2; n <= 3; n++) begin
      late[n] <= late[n - 1];
      late_request[n] <= late_request[n - 1];
    end
  end

  request_t loop_request;

  assign loop_request = late_valid[3] ? late_request[3] : request;

  // slot pipeline, stage n is the slot n - 1 cycles after its read request, or after its
  // late entry for a transmit split
  logic  valid [2:DEPTH];
  slot_t stage [2:DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 2; n <= DEPTH; n++) begin
        valid[n] <= 1'b0;
      end
    end else begin
      valid[2] <= (slot_valid && !slot_late) || late_valid[3];
      for (int n = 3; n <= DEPTH; n++) begin
        valid[n] <= valid[n - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage[2] <= late_valid[3] ? late[3] : slot;
    for (int n = 3; n <= DEPTH; n++) begin
      stage[n] <= stage[n - 1];
    end
  end

  slot_t at_load;
  slot_t at_multiply;
  slot_t at_product;
  slot_t at_write;

  assign at_load = stage[4];
  assign at_multiply = stage[5];
  assign at_product = stage[7];
  assign at_write = stage[DEPTH];

  // A dependent pass may be taken in the cycle of the last write request, because its first
  // read comes two cycles after it is taken and a read sees writes two cycles old.
  logic equalize_valid [12:14];

  always_comb begin
    busy = active || slot_valid;
    split_in_loop = slot_valid && slot.split;
    for (int n = 1; n <= 3; n++) begin
      busy = busy || late_valid[n];
      split_in_loop = split_in_loop || late_valid[n];
    end
    for (int n = 2; n <= DEPTH; n++) begin
      busy = busy || valid[n];
      split_in_loop = split_in_loop || (valid[n] && stage[n].split);
    end
    for (int n = 12; n <= 14; n++) begin
      busy = busy || equalize_valid[n];
      split_in_loop = split_in_loop || equalize_valid[n];
    end
  end

  // The hold is registered to keep this wide OR off the command handshake. It falls a cycle
  // after the split's last write request, which is still safe for a dependent pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= split_in_loop;
    end
  end

  // side requests, in the read cycle of a transmit split group and three cycles before the
  // equalizer of a receive split pair
  slot_t tap_slot;
  logic  gain_request;
  logic  tap_request;

  assign tap_slot = stage[8];
  assign gain_request = slot_valid && slot_late && !slot.zero && !slot.second;
  assign tap_request = valid[8] && tap_slot.split && !tap_slot.inverse && !tap_slot.zero && !split_training;
  assign split_side_valid = prefetch || gain_request || tap_request;
  assign split_side_transmit = !tap_request;

  always_comb begin
    if (prefetch) begin
      split_side_word = 7'd63;
    end else if (tap_request) begin
      split_side_word = tap_slot.self ? 7'd0 : tap_slot.base[6:0];
    end else begin
      split_side_word = slot.self ? 7'd0 : {1'b0, slot.base[6:2], slot.base[0]};
    end
  end

  // read request, cycle 1
  assign bf_rd_valid = slot_valid && slot.first && !slot.zero;
  assign bf_rd_frame = slot.frame;
  assign bf_rd_count = slot_count;
  assign bf_rd_index = slot_index;

  // twiddles, cycles 1 to 4
  logic [15*M-1:0] twiddle_real;
  logic [M-1:0]    twiddle_real_negative;
  logic [15*M-1:0] twiddle_imag;
  logic [M-1:0]    twiddle_imag_negative;

  lane_twiddle #(
    .MULTIPLIERS (M)
  ) u_twiddle (
    .clk            (clk),
    .family         (loop_request.family),
    .factor         (loop_request.factor),
    .shift          (loop_request.shift),
    .rotate         (loop_request.rotate),
    .conjugate      (loop_request.conjugate),
    .step           (loop_request.step),
    .digit          (loop_request.digit),
    .real_magnitude (twiddle_real),
    .real_negative  (twiddle_real_negative),
    .imag_magnitude (twiddle_imag),
    .imag_negative  (twiddle_imag_negative)
  );

  // gains of a transmit split, cycles 4 to 6, operand j of a group taking entry j of the
  // tone-map entries, and a single pair the lower or upper two
  slot_t       gain_slot;
  logic [51:0] gain_tones;
  logic [12:0] operand_tone [4];
  logic [15:0] gained_real [4];
  logic [15:0] gained_imag [4];
  logic [159:0] gained_data;

  assign gain_slot = late[3];
  assign gain_tones = (!gain_slot.pairs && gain_slot.upper) ? {split_gains[51:26], split_gains[51:26]} : split_gains;

  for (genvar j = 0; j < 4; j++) begin : g_gain
    assign operand_tone[j] = gain_tones[13*j +: 13];

    lane_bfly_gain u_gain (
      .clk         (clk),
      .entry       (bf_rd_data[32*j +: 32]),
      .tone        (operand_tone[j]),
      .result_real (gained_real[j]),
      .result_imag (gained_imag[j])
    );

    assign gained_data[32*j +: 32] = {gained_imag[j], gained_real[j]};
  end

  assign gained_data[159:128] = '0;

  // operands and pre-add, cycle 4
  logic signed [16:0] operand_real [5];
  logic signed [16:0] operand_imag [5];
  logic [159:0]       load_data;

  assign load_data = (at_load.split && at_load.inverse) ? gained_data : bf_rd_data;

  lane_bfly_operand u_operand (
    .clk       (clk),
    .load      (valid[4] && at_load.first),
    .split     (at_load.split),
    .pairs     (at_load.pairs),
    .self      (at_load.self),
    .read_data (load_data),
    .lane_real (operand_real),
    .lane_imag (operand_imag)
  );

  // twiddle multiply, cycles 5 to 7: multiplier m takes operand 1 + group * M + m
  logic signed [16:0] multiplicand_real [M];
  logic signed [16:0] multiplicand_imag [M];
  logic signed [17:0] product_real [M];
  logic signed [17:0] product_imag [M];

  for (genvar m = 0; m < M; m++) begin : g_multiplier
    logic signed [16:0] group_real [4];
    logic signed [16:0] group_imag [4];

    for (genvar g = 0; g < 4; g++) begin : g_group
      if (1 + g * M + m <= 4) begin : g_used
        assign group_real[g] = operand_real[1 + g * M + m];
        assign group_imag[g] = operand_imag[1 + g * M + m];
      end else begin : g_unused
        assign group_real[g] = '0;
        assign group_imag[g] = '0;
      end
    end

    assign multiplicand_real[m] = group_real[at_multiply.group];
    assign multiplicand_imag[m] = group_imag[at_multiply.group];

    lane_bfly_multiplier #(
      .INPUT_WIDTH (17)
    ) u_multiplier (
      .clk                   (clk),
      .operand_real          (multiplicand_real[m]),
      .operand_imag          (multiplicand_imag[m]),
      .twiddle_real          (twiddle_real[15*m +: 15]),
      .twiddle_real_negative (twiddle_real_negative[m]),
      .twiddle_imag          (twiddle_imag[15*m +: 15]),
      .twiddle_imag_negative (twiddle_imag_negative[m]),
      .saturate              (!at_product.split),
      .product_real          (product_real[m]),
      .product_imag          (product_imag[m])
    );
  end

  // products gathered by operand at the end of cycle 7
  logic signed [17:0] gathered_real [1:4];
  logic signed [17:0] gathered_imag [1:4];

  for (genvar l = 1; l <= 4; l++) begin : g_gather
    always_ff @(posedge clk) begin
      if (valid[7] && at_product.group == 2'((l - 1) / M)) begin
        gathered_real[l] <= product_real[(l - 1) % M];
        gathered_imag[l] <= product_imag[(l - 1) % M];
      end
    end
  end

  // operand 0 and the second split sum bypass the multipliers
  logic signed [16:0] bypass_real [3][2];
  logic signed [16:0] bypass_imag [3][2];

  always_ff @(posedge clk) begin
    bypass_real[0][0] <= operand_real[0];
    bypass_imag[0][0] <= operand_imag[0];
    bypass_real[0][1] <= operand_real[3];
    bypass_imag[0][1] <= operand_imag[3];
    for (int n = 1; n < 3; n++) begin
      for (int p = 0; p < 2; p++) begin
        bypass_real[n][p] <= bypass_real[n - 1][p];
        bypass_imag[n][p] <= bypass_imag[n - 1][p];
      end
    end
  end

  // butterfly adds, cycles 8 to 10
  logic [18:0] sum_real [5];
  logic [18:0] sum_imag [5];

  lane_bfly_radix u_radix (
    .clk     (clk),
    .radix   (at_product.radix),
    .split   (at_product.split),
    .inverse (at_product.inverse),
    .x0_real (bypass_real[2][0]),
    .x0_imag (bypass_imag[2][0]),
    .x_real  (gathered_real),
    .x_imag  (gathered_imag),
    .s1_real (bypass_real[2][1]),
    .s1_imag (bypass_imag[2][1]),
    .y_real  (sum_real),
    .y_imag  (sum_imag)
  );

  // scale and write request, cycle 11
  logic signed [15:0] scaled_real [5];
  logic signed [15:0] scaled_imag [5];
  logic [2:0]         write_count;
  logic [39:0]        write_index;

  for (genvar l = 0; l < 5; l++) begin : g_scale
    lane_bfly_scale #(.WIDTH(19)) u_scale_real (.value(sum_real[l]), .result(scaled_real[l]));
    lane_bfly_scale #(.WIDTH(19)) u_scale_imag (.value(sum_imag[l]), .result(scaled_imag[l]));
  end

  lane_bfly_index u_write_index (
    .split  (at_write.split),
    .pairs  (at_write.pairs),
    .self   (at_write.self),
    .zero   (at_write.zero),
    .radix  (at_write.radix),
    .base   (at_write.base),
    .stride (at_write.stride),
    .count  (write_count),
    .index  (write_index)
  );

  // equalizer of a receive split, cycles 12 to 14, the output of entry 128 in the high lane
  logic               receive_write;
  logic signed [15:0] equalize_real [2];
  logic signed [15:0] equalize_imag [2];
  logic [31:0]        tap [2];
  logic [1:0]         equalize_frame [12:14];
  logic [2:0]         equalize_count [12:14];
  logic [39:0]        equalize_index [12:14];
  logic               equalize_self [12:14];
  logic               equalize_zero;
  logic [6:0]         equalize_word;
  logic signed [17:0] equalized_real [2];
  logic signed [17:0] equalized_imag [2];

  assign receive_write = at_write.split && !at_write.inverse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 12; n <= 14; n++) begin
        equalize_valid[n] <= 1'b0;
      end
    end else begin
      equalize_valid[12] <= valid[DEPTH] && receive_write;
      equalize_valid[13] <= equalize_valid[12];
      equalize_valid[14] <= equalize_valid[13];
    end
  end

  always_ff @(posedge clk) begin
    equalize_real[0] <= (at_write.zero || at_write.self) ? 16'sd0 : scaled_real[0];
    equalize_imag[0] <= (at_write.zero || at_write.self) ? 16'sd0 : scaled_imag[0];
    equalize_real[1] <= at_write.self ? scaled_real[0] : scaled_real[1];
    equalize_imag[1] <= at_write.self ? scaled_imag[0] : scaled_imag[1];
    tap[0] <= split_taps[31:0];
    tap[1] <= split_taps[63:32];
    equalize_zero <= at_write.zero;
    equalize_word <= (at_write.zero || at_write.self) ? 7'd0 : at_write.base[6:0];
    equalize_frame[12] <= at_write.frame;
    equalize_count[12] <= write_count;
    equalize_index[12] <= write_index;
    equalize_self[12] <= at_write.self;
    for (int n = 13; n <= 14; n++) begin
      equalize_frame[n] <= equalize_frame[n - 1];
      equalize_count[n] <= equalize_count[n - 1];
      equalize_index[n] <= equalize_index[n - 1];
      equalize_self[n] <= equalize_self[n - 1];
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_equalize
    lane_bfly_multiplier #(
      .INPUT_WIDTH    (16),
      .FRACTION       (12),
      .SIGNED_TWIDDLE (1'b1)
    ) u_equalizer (
      .clk                   (clk),
      .operand_real          (equalize_real[e]),
      .operand_imag          (equalize_imag[e]),
      .twiddle_real          (tap[e][14:0]),
      .twiddle_real_negative (tap[e][15]),
      .twiddle_imag          (tap[e][30:16]),
      .twiddle_imag_negative (tap[e][31]),
      .saturate              (1'b1),
      .product_real          (equalized_real[e]),
      .product_imag          (equalized_imag[e])
    );
  end

  // training estimates, cycle 12, each output to its half of the tap word
  assign split_estimate_valid = (equalize_valid[12] && split_training) ? {!equalize_zero, !equalize_self[12]} : 2'b00;
  assign split_estimate_word = equalize_word;
  assign split_estimate_low = {equalize_imag[0], equalize_real[0]};
  assign split_estimate_high = {equalize_imag[1], equalize_real[1]};

  // write request, cycle 11, or cycle 14 for a receive split
  logic [31:0] equalized [2];

  assign equalized[0] = {equalized_imag[0][15:0], equalized_real[0][15:0]};
  assign equalized[1] = {equalized_imag[1][15:0], equalized_real[1][15:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bf_wr_valid <= 1'b0;
    end else begin
      bf_wr_valid <= (valid[DEPTH] && at_write.last && !receive_write) || (equalize_valid[14] && !split_training);
    end
  end

  always_ff @(posedge clk) begin
    if (equalize_valid[14]) begin
      bf_wr_frame <= equalize_frame[14];
      bf_wr_count <= equalize_count[14];
      bf_wr_index <= equalize_index[14];
      bf_wr_data[31:0] <= equalize_self[14] ? equalized[1] : equalized[0];
      bf_wr_data[63:32] <= equalized[1];
      bf_wr_data[159:64] <= '0;
    end else begin
      bf_wr_frame <= at_write.frame;
      bf_wr_count <= write_count;
      bf_wr_index <= write_index;
      for (int l = 0; l < 5; l++) begin
        bf_wr_data[32*l +: 32] <= at_write.zero ? 32'd0 : {scaled_imag[l], scaled_real[l]};
      end
    end
  end

endmodule
