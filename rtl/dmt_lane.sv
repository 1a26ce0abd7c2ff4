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

endmodule
