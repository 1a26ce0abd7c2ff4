// Sample interface of the lane
module lane_sample_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // converters
  output logic [7:0]  dac_data,
  output logic        dac_valid,
  input  logic [7:0]  adc_data,
  input  logic        adc_valid,

  // registers
  input  logic [3:0]  tx_shift,
  input  logic [3:0]  rx_shift,
  input  logic [10:0] rx_offset,
  input  logic        rx_offset_written,
  input  logic [1:0]  rx_frame_busy,

  // sequencer
  output logic        tx_boundary,
  input  logic [1:0]  tx_frame_ready,
  output logic        rx_boundary,
  output logic        rx_closed_whole,
  output logic        rx_closed_frame,
  output logic        rx_frame_written,

  // bank ports
  output logic        sif_rd_valid,
  input  logic        sif_rd_ready,
  output logic [1:0]  sif_rd_frame,
  output logic [7:0]  sif_rd_index,
  input  logic        sif_rd_rvalid,
  input  logic [31:0] sif_rd_data,
  output logic        sif_wr_valid,
  input  logic        sif_wr_ready,
  output logic [1:0]  sif_wr_frame,
  output logic [7:0]  sif_wr_index,
  output logic [31:0] sif_wr_data,
  input  logic        sif_wr_idle
);

  lane_sif_transmit u_transmit (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_rst_n       (port_rst_n),
    .dac_data         (dac_data),
    .dac_valid        (dac_valid),
    .tx_shift         (tx_shift),
    .tx_boundary      (tx_boundary),
    .tx_frame_ready   (tx_frame_ready),
    .rd_valid         (sif_rd_valid),
    .rd_ready         (sif_rd_ready),
    .rd_frame         (sif_rd_frame),
    .rd_index         (sif_rd_index),
    .rd_rvalid        (sif_rd_rvalid),
    .rd_data          (sif_rd_data)
  );

  lane_sif_receive u_receive (
    .clk               (clk),
    .rst_n             (rst_n),
    .adc_data          (adc_data),
    .adc_valid         (adc_valid),
    .rx_shift          (rx_shift),
    .rx_offset         (rx_offset),
    .rx_offset_written (rx_offset_written),
    .rx_frame_busy     (rx_frame_busy),
    .rx_boundary       (rx_boundary),
    .rx_closed_whole   (rx_closed_whole),
    .rx_closed_frame   (rx_closed_frame),
    .rx_frame_written  (rx_frame_written),
    .wr_valid          (sif_wr_valid),
    .wr_ready          (sif_wr_ready),
    .wr_frame          (sif_wr_frame),
    .wr_index          (sif_wr_index),
    .wr_data           (sif_wr_data),
    .wr_idle           (sif_wr_idle)
  );

endmodule
