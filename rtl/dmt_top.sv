// Masherbrum-DMT top level
module dmt_top (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  // host transmit stream
  input  logic [31:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // host receive stream
  output logic [31:0] m_axis_tdata,
  output logic [2:0]  m_axis_tid,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // converters, lane n on bits 8n+7:8n and n
  output logic [63:0] dac_data,
  output logic [7:0]  dac_valid,
  input  logic [63:0] adc_data,
  input  logic [7:0]  adc_valid,

  // scan
  input  logic        scan_en,
  input  logic [33:0] scan_in,
  output logic [33:0] scan_out
);

  // reset synchronizers, one copy for each lane, each top unit on clk and each converter channel
  logic [14:0] core_rst_n;
  logic [1:0]  fabric_rst_n;

  dmt_reset_sync #(
    .COPIES (15)
  ) u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .rst_n      (core_rst_n)
  );

  dmt_reset_sync #(
    .COPIES (2)
  ) u_fabric_reset (
    .clk        (hclk),
    .reset_in_n (hresetn),
    .rst_n      (fabric_rst_n)
  );

  // lane buses, lane n in bit n or slice n
  logic [255:0] tx_data;
  logic [7:0]   tx_last;
  logic [7:0]   tx_valid;
  logic [7:0]   tx_ready;
  logic [255:0] rx_data;
  logic [7:0]   rx_last;
  logic [7:0]   rx_valid;
  logic [7:0]   rx_ready;
  logic [7:0]   cfg_req;
  logic [7:0]   cfg_ack;
  logic [255:0] cfg_rdata;
  logic [7:0]   tap_valid;
  logic         tap_write;
  logic [6:0]   tap_addr;
  logic [63:0]  tap_wdata;
  logic [7:0]   tap_ready;
  logic [511:0] tap_rdata;
  logic [7:0]   tap_pending;
  logic [7:0]   lane_irq;

  // AHB registers
  logic        cross_start;
  logic [2:0]  cross_lane;
  logic        cross_write;
  logic [11:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ready;
  logic        cross_done;
  logic        cross_error;
  logic [31:0] cross_rdata;
  logic        core_ready;
  logic [7:0]  irq_status;
  logic        solver_enable;
  logic        solver_busy;
  logic [2:0]  solver_lane;

  top_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rst_n         (fabric_rst_n[0]),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .cross_start   (cross_start),
    .cross_lane    (cross_lane),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_ready   (cross_ready),
    .cross_done    (cross_done),
    .cross_error   (cross_error),
    .cross_rdata   (cross_rdata),
    .core_ready    (core_ready),
    .irq_status    (irq_status),
    .solver_enable (solver_enable),
    .solver_busy   (solver_busy),
    .solver_lane   (solver_lane)
  );

  // clock-domain crossing
  logic [7:0]  spine_req;
  logic        spine_write;
  logic [11:0] spine_addr;
  logic [31:0] spine_wdata;
  logic        spine_ack;
  logic [31:0] spine_rdata;
  logic        core_solver_enable;
  logic        core_solver_busy;
  logic [2:0]  core_solver_lane;

  top_cdc u_cdc (
    .hclk               (hclk),
    .fabric_rst_n       (fabric_rst_n[1]),
    .start              (cross_start),
    .lane               (cross_lane),
    .write              (cross_write),
    .addr               (cross_addr),
    .wdata              (cross_wdata),
    .ready              (cross_ready),
    .done               (cross_done),
    .error              (cross_error),
    .rdata              (cross_rdata),
    .core_ready         (core_ready),
    .irq_status         (irq_status),
    .solver_enable      (solver_enable),
    .solver_busy        (solver_busy),
    .solver_lane        (solver_lane),
    .clk                (clk),
    .core_rst_n         (core_rst_n[8]),
    .cfg_req            (spine_req),
    .cfg_write          (spine_write),
    .cfg_addr           (spine_addr),
    .cfg_wdata          (spine_wdata),
    .cfg_ack            (spine_ack),
    .cfg_rdata          (spine_rdata),
    .lane_irq           (lane_irq),
    .core_solver_enable (core_solver_enable),
    .core_solver_busy   (core_solver_busy),
    .core_solver_lane   (core_solver_lane)
  );

  // Configuration relays. The west relay serves lanes 0, 1, 4 and 5 and passes the requests of
  // the east columns to the east relay, so no configuration net spans more than half the spine.
  logic [7:0]  west_req;
  logic        west_write;
  logic [11:0] west_addr;
  logic [31:0] west_wdata;
  logic        east_ack;
  logic [31:0] east_rdata;
  logic [3:0]  east_req;
  logic        east_write;
  logic [11:0] east_addr;
  logic [31:0] east_wdata;

  top_cfg_relay #(
    .LANES (8),
    .PORTS (5)
  ) u_cfg_west (
    .clk       (clk),
    .rst_n     (core_rst_n[11]),
    .up_req    (spine_req),
    .up_write  (spine_write),
    .up_addr   (spine_addr),
    .up_wdata  (spine_wdata),
    .up_ack    (spine_ack),
    .up_rdata  (spine_rdata),
    .cfg_req   (west_req),
    .cfg_write (west_write),
    .cfg_addr  (west_addr),
    .cfg_wdata (west_wdata),
    .cfg_ack   ({east_ack, cfg_ack[5:4], cfg_ack[1:0]}),
    .cfg_rdata ({east_rdata, cfg_rdata[191:128], cfg_rdata[63:0]})
  );

  top_cfg_relay #(
    .LANES (4),
    .PORTS (4)
  ) u_cfg_east (
    .clk       (clk),
    .rst_n     (core_rst_n[12]),
    .up_req    ({west_req[7:6], west_req[3:2]}),
    .up_write  (west_write),
    .up_addr   (west_addr),
    .up_wdata  (west_wdata),
    .up_ack    (east_ack),
    .up_rdata  (east_rdata),
    .cfg_req   (east_req),
    .cfg_write (east_write),
    .cfg_addr  (east_addr),
    .cfg_wdata (east_wdata),
    .cfg_ack   ({cfg_ack[7:6], cfg_ack[3:2]}),
    .cfg_rdata ({cfg_rdata[255:192], cfg_rdata[127:64]})
  );

  assign cfg_req = {east_req[3:2], west_req[5:4], east_req[1:0], west_req[1:0]};

  // The distributor's reset comes three edges after the pin, and AXI4-Stream wants TVALID low
  // during reset, so m_axis is gated by a flop that samples the pin itself.
  logic host_running;
  logic host_valid;
  logic host_ready;

  always_ff @(posedge clk)
    host_running <= rst_n;

  assign m_axis_tvalid = host_valid & host_running;
  assign host_ready = m_axis_tready & host_running;

  // host stream distributor
  top_stream_dist u_stream_dist (
    .clk           (clk),
    .rst_n         (core_rst_n[9]),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (host_valid),
    .m_axis_tready (host_ready),
    .tx_data       (tx_data),
    .tx_last       (tx_last),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .rx_data       (rx_data),
    .rx_last       (rx_last),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready)
  );

  // tap solver
  top_tap_solver u_tap_solver (
    .clk         (clk),
    .rst_n       (core_rst_n[10]),
    .scan_en     (scan_en),
    .enable      (core_solver_enable),
    .busy        (core_solver_busy),
    .lane        (core_solver_lane),
    .tap_valid   (tap_valid),
    .tap_write   (tap_write),
    .tap_addr    (tap_addr),
    .tap_wdata   (tap_wdata),
    .tap_ready   (tap_ready),
    .tap_rdata   (tap_rdata),
    .tap_pending (tap_pending)
  );

  // converter registers, copy 13 for the west channel and 14 for the east
  logic [63:0] lane_dac_data;
  logic [7:0]  lane_dac_valid;
  logic [63:0] lane_adc_data;
  logic [7:0]  lane_adc_valid;

  top_converter_regs u_converter (
    .clk            (clk),
    .rst_n          (core_rst_n[14:13]),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .lane_adc_data  (lane_adc_data),
    .lane_adc_valid (lane_adc_valid),
    .lane_dac_data  (lane_dac_data),
    .lane_dac_valid (lane_dac_valid)
  );

  // Lanes. The top's own chains are stitched by the flow, so the RTL passes them straight through.
  assign scan_out[33:32] = scan_in[33:32];

  for (genvar index = 0; index < 8; index++) begin : g_lane
    logic        cfg_write;
    logic [11:0] cfg_addr;
    logic [31:0] cfg_wdata;

    // lane n stands in column n mod 4, and columns 0 and 1 are the west half
    if (index % 4 < 2) begin : g_west
      assign cfg_write = west_write;
      assign cfg_addr = west_addr;
      assign cfg_wdata = west_wdata;
    end
    else begin : g_east
      assign cfg_write = east_write;
      assign cfg_addr = east_addr;
      assign cfg_wdata = east_wdata;
    end

    dmt_lane u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n[index]),
      .dac_data    (lane_dac_data[8*index +: 8]),
      .dac_valid   (lane_dac_valid[index]),
      .adc_data    (lane_adc_data[8*index +: 8]),
      .adc_valid   (lane_adc_valid[index]),
      .tx_data     (tx_data[32*index +: 32]),
      .tx_last     (tx_last[index]),
      .tx_valid    (tx_valid[index]),
      .tx_ready    (tx_ready[index]),
      .rx_data     (rx_data[32*index +: 32]),
      .rx_last     (rx_last[index]),
      .rx_valid    (rx_valid[index]),
      .rx_ready    (rx_ready[index]),
      .cfg_req     (cfg_req[index]),
      .cfg_write   (cfg_write),
      .cfg_addr    (cfg_addr),
      .cfg_wdata   (cfg_wdata),
      .cfg_ack     (cfg_ack[index]),
      .cfg_rdata   (cfg_rdata[32*index +: 32]),
      .tap_valid   (tap_valid[index]),
      .tap_write   (tap_write),
      .tap_addr    (tap_addr),
      .tap_wdata   (tap_wdata),
      .tap_ready   (tap_ready[index]),
      .tap_rdata   (tap_rdata[64*index +: 64]),
      .tap_pending (tap_pending[index]),
      .lane_irq    (lane_irq[index]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[4*index +: 4]),
      .scan_out    (scan_out[4*index +: 4])
    );
  end

endmodule
