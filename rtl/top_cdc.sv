// Crossings between hclk and clk. Lane configuration accesses use a four-phase request and
// answer handshake whose fields are held registers, and only the request and the answer pass
// synchronizers. Status levels (core ready, lane interrupts, solver busy and enable) pass
// two-flop synchronizers, and the solver's lane number is held data taken while busy is high.
module top_cdc (
  // fabric side
  input  logic         hclk,
  input  logic         fabric_rst_n,
  input  logic         start,
  input  logic [2:0]   lane,
  input  logic         write,
  input  logic [11:0]  addr,
  input  logic [31:0]  wdata,
  output logic         ready,
  output logic         done,
  output logic         error,
  output logic [31:0]  rdata,
  output logic         core_ready,
  output logic [7:0]   irq_status,
  input  logic         solver_enable,
  output logic         solver_busy,
  output logic [2:0]   solver_lane,

  // core side
  input  logic         clk,
  input  logic         core_rst_n,
  output logic [7:0]   cfg_req,
  output logic         cfg_write,
  output logic [11:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic         cfg_ack,
  input  logic [31:0]  cfg_rdata,
  input  logic [7:0]   lane_irq,
  output logic         core_solver_enable,
  input  logic         core_solver_busy,
  input  logic [2:0]   core_solver_lane
);

  // handshake
  logic        request;
  logic        request_core;
  logic [2:0]  request_lane;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        answer;
  logic        answer_fabric;
  logic        ready_core;

  top_cdc_fabric u_fabric (
    .clk           (hclk),
    .rst_n         (fabric_rst_n),
    .start         (start),
    .lane          (lane),
    .write         (write),
    .addr          (addr),
    .wdata         (wdata),
    .ready         (ready),
    .done          (done),
    .error         (error),
    .request       (request),
    .request_lane  (request_lane),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .answer        (answer_fabric),
    .core_ready    (core_ready)
  );

  top_cdc_core u_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .request       (request_core),
    .request_lane  (request_lane),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .answer        (answer),
    .answer_rdata  (rdata),
    .core_ready    (ready_core),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  // into clk
  dmt_sync_2ff #(
    .WIDTH (2)
  ) u_sync_core (
    .clk      (clk),
    .data_in  ({solver_enable, request}),
    .data_out ({core_solver_enable, request_core})
  );

  // into hclk
  logic busy_fabric;

  dmt_sync_2ff #(
    .WIDTH (11)
  ) u_sync_fabric (
    .clk      (hclk),
    .data_in  ({core_solver_busy, lane_irq, ready_core, answer}),
    .data_out ({busy_fabric, irq_status, core_ready, answer_fabric})
  );

  // The solver changes its lane only while busy is low, and keeps busy low long enough for
  // the synchronizer to fall, so the lane number is stable whenever it is taken here. Busy is
  // registered beside the lane so that both appear in the same cycle.
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      solver_lane <= 3'd0;
      solver_busy <= 1'b0;
    end else begin
      solver_busy <= busy_fabric;
      if (busy_fabric)
        solver_lane <= core_solver_lane;
    end
  end

endmodule
