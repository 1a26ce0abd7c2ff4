// Tone-map memory and its three users
//
// A pass reads per-bin words and never waits, the sequencer's list copy takes the cycles the
// pass leaves, and the host window takes what remains. Read data comes from the wrapper two
// cycles after the address, and each user knows which of its reads returns.
module lane_bin_tone_port (
  input  logic        clk,
  input  logic        rst_n,

  // bin pass
  input  logic        pass_rd_en,
  input  logic [7:0]  pass_rd_addr,

  // subset list copy
  input  logic        list_rd_en,
  input  logic [7:0]  list_rd_addr,
  output logic        list_rd_grant,

  // host window on the shadow copy
  input  logic        host_req,
  input  logic        host_write,
  input  logic [6:0]  host_word,
  input  logic [63:0] host_wdata,
  input  logic        shadow_copy,
  output logic        host_ack,

  output logic [63:0] rd_data
);

  logic       host_slot;
  logic       host_taken;
  logic       host_read;
  logic       ram_en;
  logic       ram_write;
  logic [7:0] ram_addr;

  assign list_rd_grant = list_rd_en && !pass_rd_en;
  assign host_slot = host_req && !host_taken && !pass_rd_en && !list_rd_en;

  always_comb begin
    ram_en = 1'b1;
    ram_write = 1'b0;
    ram_addr = pass_rd_addr;
    if (pass_rd_en) begin
      ram_addr = pass_rd_addr;
    end else if (list_rd_en) begin
      ram_addr = list_rd_addr;
    end else if (host_slot) begin
      ram_write = host_write;
      ram_addr = {shadow_copy, host_word};
    end else begin
      ram_en = 1'b0;
    end
  end

  dmt_ram_1p_256x64 u_tone_map (
    .clk     (clk),
    .en      (ram_en),
    .write   (ram_write),
    .addr    (ram_addr),
    .wr_data (host_wdata),
    .rd_data (rd_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_taken <= 1'b0;
      host_read <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      host_taken <= host_req && (host_taken || host_slot);
      host_read <= host_slot && !host_write;
      host_ack <= (host_slot && host_write) || host_read;
    end
  end

endmodule
