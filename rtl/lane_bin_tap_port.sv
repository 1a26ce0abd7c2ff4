// Tap memory and its three users
//
// The equalize step owns both ports of the tap memory while it runs, the host window gets one
// cycle of its own, and the solver's tap bus gets every other cycle. tap_ready is registered,
// so the step raises its lock a cycle before it uses the memory and the host slot lowers it in
// its own cycle. Read data comes from the wrapper two cycles after the address and is
// registered once more for the bus.
module lane_bin_tap_port (
  input  logic        clk,
  input  logic        rst_n,

  // equalize step
  input  logic        step_lock,
  input  logic        step_rd_en,
  input  logic [6:0]  step_rd_addr,
  output logic [63:0] step_rd_data,
  input  logic        step_wr_en,
  input  logic [6:0]  step_wr_addr,
  input  logic [63:0] step_wr_data,
  input  logic [63:0] step_wr_mask,
  input  logic        estimates_done,

  // host window
  input  logic        host_req,
  input  logic        host_write,
  input  logic [6:0]  host_word,
  input  logic [63:0] host_wdata,
  output logic        host_ack,
  output logic [63:0] host_rdata,

  // tap bus
  input  logic        tap_valid,
  input  logic        tap_write,
  input  logic [6:0]  tap_addr,
  input  logic [63:0] tap_wdata,
  output logic        tap_ready,
  output logic [63:0] tap_rdata,
  output logic        tap_pending
);

  logic        host_slot;
  logic        host_slot_next;
  logic        host_taken;
  logic        bus_transfer;
  logic [1:0]  bus_read_delay;
  logic        host_read;
  logic        ram_rd_en;
  logic [6:0]  ram_rd_addr;
  logic [63:0] ram_rd_data;
  logic        ram_wr_en;
  logic [6:0]  ram_wr_addr;
  logic [63:0] ram_wr_data;
  logic [63:0] ram_wr_mask;

  // one cycle for the host, taken while the step is idle
  assign host_slot_next = host_req && !host_taken && !step_lock;
  assign bus_transfer = tap_valid && tap_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_slot <= 1'b0;
      host_taken <= 1'b0;
      tap_ready <= 1'b0;
    end else begin
      host_slot <= host_slot_next;
      host_taken <= host_req && (host_taken || host_slot_next);
      tap_ready <= !step_lock && !host_slot_next;
    end
  end

  // memory ports
  always_comb begin
    ram_rd_en = 1'b0;
    ram_rd_addr = tap_addr;
    ram_wr_en = 1'b0;
    ram_wr_addr = tap_addr;
    ram_wr_data = tap_wdata;
    ram_wr_mask = '1;

    if (step_rd_en || step_wr_en) begin
      ram_rd_en = step_rd_en;
      ram_rd_addr = step_rd_addr;
      ram_wr_en = step_wr_en;
      ram_wr_addr = step_wr_addr;
      ram_wr_data = step_wr_data;
      ram_wr_mask = step_wr_mask;
    end else if (host_slot) begin
      ram_rd_en = !host_write;
      ram_rd_addr = host_word;
      ram_wr_en = host_write;
      ram_wr_addr = host_word;
      ram_wr_data = host_wdata;
    end else begin
      ram_rd_en = bus_transfer && !tap_write;
      ram_wr_en = bus_transfer && tap_write;
    end
  end

  dmt_ram_2p_128x64 u_taps (
    .clk     (clk),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data),
    .wr_mask (ram_wr_mask)
  );

  assign step_rd_data = ram_rd_data;
  assign host_rdata = ram_rd_data;

  // read returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_read_delay <= '0;
      host_read <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      bus_read_delay <= {bus_read_delay[0], bus_transfer && !tap_write};
      host_read <= host_slot && !host_write;
      host_ack <= (host_slot && host_write) || host_read;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_read_delay[1]) begin
      tap_rdata <= ram_rd_data;
    end
  end

  // estimates wait for the solver until it writes the last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_pending <= 1'b0;
    end else if (estimates_done) begin
      tap_pending <= 1'b1;
    end else if (bus_transfer && tap_write && tap_addr == 7'd127) begin
      tap_pending <= 1'b0;
    end
  end

endmodule
