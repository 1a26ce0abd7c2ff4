// Masherbrum-DMT lane partition
module dmt_lane #(
  parameter int TWIDDLE_MULTIPLIERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  // converters
  output logic [7:0]  dac_data,
  output logic        dac_valid,
  input  logic [7:0]  adc_data,
  input  logic        adc_valid,

  // host transmit stream
  input  logic [31:0] tx_data,
  input  logic        tx_last,
  input  logic        tx_valid,
  output logic        tx_ready,

  // host receive stream
  output logic [31:0] rx_data,
  output logic        rx_last,
  output logic        rx_valid,
  input  logic        rx_ready,

  // configuration
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // tap bus
  input  logic        tap_valid,
  input  logic        tap_write,
  input  logic [6:0]  tap_addr,
  input  logic [63:0] tap_wdata,
  output logic        tap_ready,
  output logic [63:0] tap_rdata,
  output logic        tap_pending,

  output logic        lane_irq,

  // scan
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // reset retiming
  // The reset comes from the top's distribution tree with most of the cycle spent, so we
  // register it at the pin and fan it out from that flop, and the units enter and leave reset
  // one cycle after the port. The ports that must be idle in reset are held low by the
  // registered reset itself and the converter output flops take the port's reset, so every
  // port is quiet from the first reset cycle as before.
  logic reset_n;
  logic regs_cfg_ack;
  logic bin_tx_ready;
  logic bin_rx_valid;
  logic bin_tap_ready;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign cfg_ack = regs_cfg_ack && reset_n;
  assign tx_ready = bin_tx_ready && reset_n;
  assign rx_valid = bin_rx_valid && reset_n;
  assign tap_ready = bin_tap_ready && reset_n;

  // configuration registers
  logic        mem_req;
  logic        mem_write;
  logic        mem_tone;
  logic [6:0]  mem_word;
  logic [63:0] mem_wdata;
  logic        mem_ack;
  logic [63:0] mem_rdata;
  logic        tx_enable;
  logic        rx_enable;
  logic        tx_train;
  logic        rx_train;
  logic        tx_train_taken;
  logic        rx_train_taken;
  logic        commit_start;
  logic        commit_busy;
  logic [3:0]  tx_shift;
  logic [3:0]  rx_shift;
  logic [10:0] rx_offset;
  logic        rx_offset_written;
  logic        tx_underflow_set;
  logic        rx_overflow_set;
  logic [10:0] busy_cycles;
  logic        busy_clear;

  lane_regs u_regs (
    .clk               (clk),
    .rst_n             (reset_n),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (regs_cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .mem_req           (mem_req),
    .mem_write         (mem_write),
    .mem_tone          (mem_tone),
    .mem_word          (mem_word),
    .mem_wdata         (mem_wdata),
    .mem_ack           (mem_ack),
    .mem_rdata         (mem_rdata),
    .tx_enable         (tx_enable),
    .rx_enable         (rx_enable),
    .tx_train          (tx_train),
    .rx_train          (rx_train),
    .tx_train_taken    (tx_train_taken),
    .rx_train_taken    (rx_train_taken),
    .commit_start      (commit_start),
    .commit_busy       (commit_busy),
    .tx_shift          (tx_shift),
    .rx_shift          (rx_shift),
    .rx_offset         (rx_offset),
    .rx_offset_written (rx_offset_written),
    .tx_underflow_set  (tx_underflow_set),
    .rx_overflow_set   (rx_overflow_set),
    .tap_pending       (tap_pending),
    .busy_cycles       (busy_cycles),
    .busy_clear        (busy_clear),
    .lane_irq          (lane_irq)
  );

  // sample interface
  logic        tx_boundary;
  logic [1:0]  tx_frame_ready;
  logic [1:0]  rx_frame_busy;
  logic        rx_boundary;
  logic        rx_closed_whole;
  logic        rx_closed_frame;
  logic        rx_frame_written;
  logic        sif_rd_valid;
  logic        sif_rd_ready;
  logic [1:0]  sif_rd_frame;
  logic [7:0]  sif_rd_index;
  logic        sif_rd_rvalid;
  logic [31:0] sif_rd_data;
  logic        sif_wr_valid;
  logic        sif_wr_ready;
  logic [1:0]  sif_wr_frame;
  logic [7:0]  sif_wr_index;
  logic [31:0] sif_wr_data;
  logic        sif_wr_idle;

  lane_sample_if u_sample_if (
    .clk               (clk),
    .rst_n             (reset_n),
    .port_rst_n        (rst_n),
    .dac_data          (dac_data),
    .dac_valid         (dac_valid),
    .adc_data          (adc_data),
    .adc_valid         (adc_valid),
    .tx_shift          (tx_shift),
    .rx_shift          (rx_shift),
    .rx_offset         (rx_offset),
    .rx_offset_written (rx_offset_written),
    .rx_frame_busy     (rx_frame_busy),
    .tx_boundary       (tx_boundary),
    .tx_frame_ready    (tx_frame_ready),
    .rx_boundary       (rx_boundary),
    .rx_closed_whole   (rx_closed_whole),
    .rx_closed_frame   (rx_closed_frame),
    .rx_frame_written  (rx_frame_written),
    .sif_rd_valid      (sif_rd_valid),
    .sif_rd_ready      (sif_rd_ready),
    .sif_rd_frame      (sif_rd_frame),
    .sif_rd_index      (sif_rd_index),
    .sif_rd_rvalid     (sif_rd_rvalid),
    .sif_rd_data       (sif_rd_data),
    .sif_wr_valid      (sif_wr_valid),
    .sif_wr_ready      (sif_wr_ready),
    .sif_wr_frame      (sif_wr_frame),
    .sif_wr_index      (sif_wr_index),
    .sif_wr_data       (sif_wr_data),
    .sif_wr_idle       (sif_wr_idle)
  );

  // pass sequencer
  logic         packet_complete;
  logic         words_held;
  logic         discard_start;
  logic         tx_copy;
  logic         shadow_copy;
  logic         list_rd_en;
  logic [7:0]   list_rd_addr;
  logic         list_rd_grant;
  logic [14:0]  list_rd_word;
  logic [4:0]   tx_subset_count;
  logic [293:0] tx_subsets;
  logic [4:0]   rx_subset_count;
  logic [293:0] rx_subsets;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [1:0]   cmd_kind;
  logic         cmd_inverse;
  logic [1:0]   cmd_frame;
  logic [2:0]   cmd_length;
  logic [7:0]   cmd_first_bin;
  logic [1:0]   cmd_stage;
  logic         cmd_training;
  logic         butterfly_busy;
  logic         bin_start;
  logic [1:0]   bin_pass;
  logic [1:0]   bin_frame;
  logic         bin_training;
  logic         bin_done;
  logic [4:0]   map_subsets;

  lane_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .tx_enable        (tx_enable),
    .rx_enable        (rx_enable),
    .tx_train         (tx_train),
    .rx_train         (rx_train),
    .tx_train_taken   (tx_train_taken),
    .rx_train_taken   (rx_train_taken),
    .commit_start     (commit_start),
    .commit_busy      (commit_busy),
    .tx_underflow_set (tx_underflow_set),
    .busy_cycles      (busy_cycles),
    .busy_clear       (busy_clear),
    .tx_boundary      (tx_boundary),
    .tx_frame_ready   (tx_frame_ready),
    .rx_boundary      (rx_boundary),
    .rx_closed_whole  (rx_closed_whole),
    .rx_closed_frame  (rx_closed_frame),
    .rx_frame_written (rx_frame_written),
    .rx_frame_busy    (rx_frame_busy),
    .packet_complete  (packet_complete),
    .words_held       (words_held),
    .discard_start    (discard_start),
    .tap_pending      (tap_pending),
    .tx_copy          (tx_copy),
    .shadow_copy      (shadow_copy),
    .list_rd_en       (list_rd_en),
    .list_rd_addr     (list_rd_addr),
    .list_rd_grant    (list_rd_grant),
    .list_rd_word     (list_rd_word),
    .tx_subset_count  (tx_subset_count),
    .tx_subsets       (tx_subsets),
    .rx_subset_count  (rx_subset_count),
    .rx_subsets       (rx_subsets),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_kind         (cmd_kind),
    .cmd_inverse      (cmd_inverse),
    .cmd_frame        (cmd_frame),
    .cmd_length       (cmd_length),
    .cmd_first_bin    (cmd_first_bin),
    .cmd_stage        (cmd_stage),
    .cmd_training     (cmd_training),
    .bf_busy          (butterfly_busy),
    .bin_start        (bin_start),
    .bin_pass         (bin_pass),
    .bin_frame        (bin_frame),
    .bin_training     (bin_training),
    .bin_done         (bin_done),
    .map_subsets      (map_subsets)
  );

  // butterfly and banks
  logic         bf_rd_valid;
  logic [1:0]   bf_rd_frame;
  logic [2:0]   bf_rd_count;
  logic [39:0]  bf_rd_index;
  logic [159:0] bf_rd_data;
  logic         bf_wr_valid;
  logic [1:0]   bf_wr_frame;
  logic [2:0]   bf_wr_count;
  logic [39:0]  bf_wr_index;
  logic [159:0] bf_wr_data;
  logic         bin_rd_valid;
  logic         bin_rd_ready;
  logic [1:0]   bin_rd_frame;
  logic [7:0]   bin_rd_index;
  logic         bin_rd_rvalid;
  logic [31:0]  bin_rd_data;
  logic         bin_wr_valid;
  logic         bin_wr_ready;
  logic [1:0]   bin_wr_frame;
  logic [7:0]   bin_wr_index;
  logic [31:0]  bin_wr_data;
  logic         bin_wr_landed;

  // split side words and estimates between the butterfly and the bin unit
  logic         split_receive_start;
  logic         split_side_valid;
  logic         split_side_transmit;
  logic [6:0]   split_side_word;
  logic [51:0]  split_gains;
  logic [63:0]  split_taps;
  logic [1:0]   split_estimate_valid;
  logic [6:0]   split_estimate_word;
  logic [31:0]  split_estimate_low;
  logic [31:0]  split_estimate_high;

  assign split_receive_start = cmd_valid && cmd_ready && cmd_kind == 2'd2 && !cmd_inverse;

  lane_butterfly #(
    .TWIDDLE_MULTIPLIERS (TWIDDLE_MULTIPLIERS)
  ) u_butterfly (
    .clk           (clk),
    .rst_n         (reset_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_kind      (cmd_kind),
    .cmd_inverse   (cmd_inverse),
    .cmd_frame     (cmd_frame),
    .cmd_length    (cmd_length),
    .cmd_first_bin (cmd_first_bin),
    .cmd_stage     (cmd_stage),
    .cmd_training  (cmd_training),
    .busy          (butterfly_busy),
    .split_side_valid     (split_side_valid),
    .split_side_transmit  (split_side_transmit),
    .split_side_word      (split_side_word),
    .split_gains          (split_gains),
    .split_taps           (split_taps),
    .split_estimate_valid (split_estimate_valid),
    .split_estimate_word  (split_estimate_word),
    .split_estimate_low   (split_estimate_low),
    .split_estimate_high  (split_estimate_high),
    .bf_rd_valid   (bf_rd_valid),
    .bf_rd_frame   (bf_rd_frame),
    .bf_rd_count   (bf_rd_count),
    .bf_rd_index   (bf_rd_index),
    .bf_rd_data    (bf_rd_data),
    .bf_wr_valid   (bf_wr_valid),
    .bf_wr_frame   (bf_wr_frame),
    .bf_wr_count   (bf_wr_count),
    .bf_wr_index   (bf_wr_index),
    .bf_wr_data    (bf_wr_data)
  );

  lane_banks u_banks (
    .clk           (clk),
    .rst_n         (reset_n),
    .bf_rd_valid   (bf_rd_valid),
    .bf_rd_frame   (bf_rd_frame),
    .bf_rd_count   (bf_rd_count),
    .bf_rd_index   (bf_rd_index),
    .bf_rd_data    (bf_rd_data),
    .bf_wr_valid   (bf_wr_valid),
    .bf_wr_frame   (bf_wr_frame),
    .bf_wr_count   (bf_wr_count),
    .bf_wr_index   (bf_wr_index),
    .bf_wr_data    (bf_wr_data),
    .sif_rd_valid  (sif_rd_valid),
    .sif_rd_ready  (sif_rd_ready),
    .sif_rd_frame  (sif_rd_frame),
    .sif_rd_index  (sif_rd_index),
    .sif_rd_rvalid (sif_rd_rvalid),
    .sif_rd_data   (sif_rd_data),
    .sif_wr_valid  (sif_wr_valid),
    .sif_wr_ready  (sif_wr_ready),
    .sif_wr_frame  (sif_wr_frame),
    .sif_wr_index  (sif_wr_index),
    .sif_wr_data   (sif_wr_data),
    .sif_wr_idle   (sif_wr_idle),
    .bin_rd_valid  (bin_rd_valid),
    .bin_rd_ready  (bin_rd_ready),
    .bin_rd_frame  (bin_rd_frame),
    .bin_rd_index  (bin_rd_index),
    .bin_rd_rvalid (bin_rd_rvalid),
    .bin_rd_data   (bin_rd_data),
    .bin_wr_valid  (bin_wr_valid),
    .bin_wr_ready  (bin_wr_ready),
    .bin_wr_frame  (bin_wr_frame),
    .bin_wr_index  (bin_wr_index),
    .bin_wr_data   (bin_wr_data),
    .bin_wr_landed (bin_wr_landed)
  );

  // bin unit
  lane_bin_unit u_bin_unit (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .tx_data         (tx_data),
    .tx_last         (tx_last),
    .tx_valid        (tx_valid),
    .tx_ready        (bin_tx_ready),
    .rx_data         (rx_data),
    .rx_last         (rx_last),
    .rx_valid        (bin_rx_valid),
    .rx_ready        (rx_ready),
    .split_receive_start  (split_receive_start),
    .split_side_valid     (split_side_valid),
    .split_side_transmit  (split_side_transmit),
    .split_side_word      (split_side_word),
    .split_gains          (split_gains),
    .split_taps           (split_taps),
    .split_estimate_valid (split_estimate_valid),
    .split_estimate_word  (split_estimate_word),
    .split_estimate_low   (split_estimate_low),
    .split_estimate_high  (split_estimate_high),
    .bin_start       (bin_start),
    .bin_pass        (bin_pass),
    .bin_frame       (bin_frame),
    .bin_training    (bin_training),
    .bin_done        (bin_done),
    .map_subsets     (map_subsets),
    .tx_copy         (tx_copy),
    .tx_subset_count (tx_subset_count),
    .tx_subsets      (tx_subsets),
    .rx_subset_count (rx_subset_count),
    .rx_subsets      (rx_subsets),
    .packet_complete (packet_complete),
    .words_held      (words_held),
    .discard_start   (discard_start),
    .rx_overflow_set (rx_overflow_set),
    .list_rd_en      (list_rd_en),
    .list_rd_addr    (list_rd_addr),
    .list_rd_grant   (list_rd_grant),
    .list_rd_word    (list_rd_word),
    .shadow_copy     (shadow_copy),
    .mem_req         (mem_req),
    .mem_write       (mem_write),
    .mem_tone        (mem_tone),
    .mem_word        (mem_word),
    .mem_wdata       (mem_wdata),
    .mem_ack         (mem_ack),
    .mem_rdata       (mem_rdata),
    .tap_valid       (tap_valid),
    .tap_write       (tap_write),
    .tap_addr        (tap_addr),
    .tap_wdata       (tap_wdata),
    .tap_ready       (bin_tap_ready),
    .tap_rdata       (tap_rdata),
    .tap_pending     (tap_pending),
    .bin_rd_valid    (bin_rd_valid),
    .bin_rd_ready    (bin_rd_ready),
    .bin_rd_frame    (bin_rd_frame),
    .bin_rd_index    (bin_rd_index),
    .bin_rd_rvalid   (bin_rd_rvalid),
    .bin_rd_data     (bin_rd_data),
    .bin_wr_valid    (bin_wr_valid),
    .bin_wr_ready    (bin_wr_ready),
    .bin_wr_frame    (bin_wr_frame),
    .bin_wr_index    (bin_wr_index),
    .bin_wr_data     (bin_wr_data),
    .bin_wr_landed   (bin_wr_landed)
  );

  // The chains are stitched after placement, so the outputs are tied low here
  assign scan_out = '0;

endmodule
