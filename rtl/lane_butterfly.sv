// Radix-2/3/4/5 butterfly loop of the lane
//
// Each pass command becomes a run of issue slots. A butterfly reads its operands in its first
// slot and keeps the slot for ceil((r - 1) / M) cycles while the M twiddle multipliers take
// operands 1 to r - 1 in groups, and after the multipliers come three stages of butterfly
// adds, the halving with saturation and the write back to the operand positions. The write
// request follows the read request by 11 cycles plus the extra issue cycles, and the bank
// write lands two cycles later. Bank port operand arrays are flat packed vectors, operand j
// in slice j.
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
  output logic          busy,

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
    .active            (active),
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

  // slot pipeline, stage n is the slot n - 1 cycles after its read request
  logic  valid [2:DEPTH];
  slot_t stage [2:DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 2; n <= DEPTH; n++) begin
        valid[n] <= 1'b0;
      end
    end else begin
      valid[2] <= slot_valid;
      for (int n = 3; n <= DEPTH; n++) begin
        valid[n] <= valid[n - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage[2] <= slot;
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
  always_comb begin
    busy = active || slot_valid;
    for (int n = 2; n <= DEPTH; n++) begin
      busy = busy || valid[n];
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
    .family         (twiddle_family),
    .factor         (twiddle_factor),
    .shift          (twiddle_shift),
    .rotate         (twiddle_rotate),
    .conjugate      (twiddle_conjugate),
    .step           (twiddle_step),
    .digit          (twiddle_digit),
    .real_magnitude (twiddle_real),
    .real_negative  (twiddle_real_negative),
    .imag_magnitude (twiddle_imag),
    .imag_negative  (twiddle_imag_negative)
  );

  // operands and pre-add, cycle 4
  logic signed [16:0] operand_real [5];
  logic signed [16:0] operand_imag [5];

  lane_bfly_operand u_operand (
    .clk       (clk),
    .load      (valid[4] && at_load.first),
    .split     (at_load.split),
    .pairs     (at_load.pairs),
    .self      (at_load.self),
    .read_data (bf_rd_data),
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bf_wr_valid <= 1'b0;
    end else begin
      bf_wr_valid <= valid[DEPTH] && at_write.last;
    end
  end

  always_ff @(posedge clk) begin
    bf_wr_frame <= at_write.frame;
    bf_wr_count <= write_count;
    bf_wr_index <= write_index;
    for (int l = 0; l < 5; l++) begin
      bf_wr_data[32*l +: 32] <= at_write.zero ? 32'd0 : {scaled_imag[l], scaled_real[l]};
    end
  end

endmodule
