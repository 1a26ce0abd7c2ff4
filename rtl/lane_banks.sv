// Transform banks of the lane
//
// Four frames of 256 complex entries are spread over eight two-port banks, entry i of frame f
// in word {f, i[7:4]}, half i[3], of the bank that the bank map gives it within its block of
// eight. The butterfly, the sample interface and the bin unit share each bank's read and
// write ports, the butterfly first. Read data returns three cycles after the request, and a
// read sees every butterfly write issued two or more cycles before it. A write accepted from
// the sample interface or the bin unit is held in its port's buffer until its bank is free of
// butterfly writes, so it reaches the bank one cycle later than a butterfly write at the
// earliest. Those two ports are told when their writes are in the banks (sif_wr_idle and
// bin_wr_landed), since only then may the entries be read. Operand arrays are flat packed vectors, operand j in slice j.
module lane_banks (
  input  logic          clk,
  input  logic          rst_n,

  // butterfly read
  input  logic          bf_rd_valid,
  input  logic [1:0]    bf_rd_frame,
  input  logic [2:0]    bf_rd_count,
  input  logic [39:0]   bf_rd_index,
  output logic [159:0]  bf_rd_data,

  // butterfly write
  input  logic          bf_wr_valid,
  input  logic [1:0]    bf_wr_frame,
  input  logic [2:0]    bf_wr_count,
  input  logic [39:0]   bf_wr_index,
  input  logic [159:0]  bf_wr_data,

  // sample interface read
  input  logic          sif_rd_valid,
  output logic          sif_rd_ready,
  input  logic [1:0]    sif_rd_frame,
  input  logic [7:0]    sif_rd_index,
  output logic          sif_rd_rvalid,
  output logic [31:0]   sif_rd_data,

  // sample interface write
  input  logic          sif_wr_valid,
  output logic          sif_wr_ready,
  input  logic [1:0]    sif_wr_frame,
  input  logic [7:0]    sif_wr_index,
  input  logic [31:0]   sif_wr_data,
  output logic          sif_wr_idle,

  // bin unit read
  input  logic          bin_rd_valid,
  output logic          bin_rd_ready,
  input  logic [1:0]    bin_rd_frame,
  input  logic [7:0]    bin_rd_index,
  output logic          bin_rd_rvalid,
  output logic [31:0]   bin_rd_data,

  // bin unit write
  input  logic          bin_wr_valid,
  output logic          bin_wr_ready,
  input  logic [1:0]    bin_wr_frame,
  input  logic [7:0]    bin_wr_index,
  input  logic [31:0]   bin_wr_data,
  output logic          bin_wr_landed
);

  logic [7:0]   ram_rd_en;
  logic [47:0]  ram_rd_addr;
  logic [511:0] ram_rd_data;
  logic [7:0]   ram_wr_en;
  logic [47:0]  ram_wr_addr;
  logic [511:0] ram_wr_data;
  logic [511:0] ram_wr_mask;

  lane_bank_read u_read (
    .clk           (clk),
    .rst_n         (rst_n),
    .bf_rd_valid   (bf_rd_valid),
    .bf_rd_frame   (bf_rd_frame),
    .bf_rd_count   (bf_rd_count),
    .bf_rd_index   (bf_rd_index),
    .bf_rd_data    (bf_rd_data),
    .sif_rd_valid  (sif_rd_valid),
    .sif_rd_ready  (sif_rd_ready),
    .sif_rd_frame  (sif_rd_frame),
    .sif_rd_index  (sif_rd_index),
    .sif_rd_rvalid (sif_rd_rvalid),
    .sif_rd_data   (sif_rd_data),
    .bin_rd_valid  (bin_rd_valid),
    .bin_rd_ready  (bin_rd_ready),
    .bin_rd_frame  (bin_rd_frame),
    .bin_rd_index  (bin_rd_index),
    .bin_rd_rvalid (bin_rd_rvalid),
    .bin_rd_data   (bin_rd_data),
    .ram_rd_en     (ram_rd_en),
    .ram_rd_addr   (ram_rd_addr),
    .ram_rd_data   (ram_rd_data)
  );

  lane_bank_write u_write (
    .clk          (clk),
    .rst_n        (rst_n),
    .bf_wr_valid  (bf_wr_valid),
    .bf_wr_frame  (bf_wr_frame),
    .bf_wr_count  (bf_wr_count),
    .bf_wr_index  (bf_wr_index),
    .bf_wr_data   (bf_wr_data),
    .bf_rd_valid  (bf_rd_valid),
    .bf_rd_frame  (bf_rd_frame),
    .bf_rd_count  (bf_rd_count),
    .bf_rd_index  (bf_rd_index),
    .sif_wr_valid (sif_wr_valid),
    .sif_wr_ready (sif_wr_ready),
    .sif_wr_frame (sif_wr_frame),
    .sif_wr_index (sif_wr_index),
    .sif_wr_data  (sif_wr_data),
    .sif_wr_idle  (sif_wr_idle),
    .bin_wr_valid (bin_wr_valid),
    .bin_wr_ready (bin_wr_ready),
    .bin_wr_frame (bin_wr_frame),
    .bin_wr_index (bin_wr_index),
    .bin_wr_data  (bin_wr_data),
    .bin_wr_landed (bin_wr_landed),
    .ram_wr_en    (ram_wr_en),
    .ram_wr_addr  (ram_wr_addr),
    .ram_wr_data  (ram_wr_data),
    .ram_wr_mask  (ram_wr_mask)
  );

  // bank array
  for (genvar b = 0; b < 8; b++) begin : g_bank
    dmt_ram_2p_64x64 u_ram (
      .clk     (clk),
      .rd_en   (ram_rd_en[b]),
      .rd_addr (ram_rd_addr[6*b +: 6]),
      .rd_data (ram_rd_data[64*b +: 64]),
      .wr_en   (ram_wr_en[b]),
      .wr_addr (ram_wr_addr[6*b +: 6]),
      .wr_data (ram_wr_data[64*b +: 64]),
      .wr_mask (ram_wr_mask[64*b +: 64])
    );
  end

endmodule
