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

endmodule
