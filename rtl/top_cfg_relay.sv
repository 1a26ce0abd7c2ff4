// Register stage on the lane configuration bus. To the requesting side it behaves as one lane:
// it takes a request while idle and holds it on its own registered copy of the bus until a port
// beyond it answers. It then drops that request in the next cycle, as a lane expects, and passes
// the answer and its read data back one cycle later. Only one request is ever open on the bus, so
// one answer bit and one data word serve all of its ports.
module top_cfg_relay #(
  parameter int LANES = 4,
  parameter int PORTS = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  // requesting side
  input  logic [LANES-1:0]    up_req,
  input  logic                up_write,
  input  logic [11:0]         up_addr,
  input  logic [31:0]         up_wdata,
  output logic                up_ack,
  output logic [31:0]         up_rdata,

  // answering side, lanes or further relays
  output logic [LANES-1:0]    cfg_req,
  output logic                cfg_write,
  output logic [11:0]         cfg_addr,
  output logic [31:0]         cfg_wdata,
  input  logic [PORTS-1:0]    cfg_ack,
  input  logic [32*PORTS-1:0] cfg_rdata
);

  logic        idle;
  logic        answered;
  logic [31:0] answer_data;

  assign idle = cfg_req == '0 && !up_ack;
  assign answered = |cfg_ack;

  always_comb begin
    answer_data = 32'd0;
    for (int port = 0; port < PORTS; port++)
      answer_data = answer_data | (cfg_rdata[32*port +: 32] & {32{cfg_ack[port]}});
  end

  // The requester drops its request in the cycle after up_ack, so a high up_ack is what keeps
  // the finished request from starting again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= '0;
      up_ack <= 1'b0;
    end
    else begin
      up_ack <= answered;
      if (answered)
        cfg_req <= '0;
      else if (idle)
        cfg_req <= up_req;
    end
  end

  // request fields and answer data
  always_ff @(posedge clk) begin
    if (idle) begin
      cfg_write <= up_write;
      cfg_addr <= up_addr;
      cfg_wdata <= up_wdata;
    end
    if (answered)
      up_rdata <= answer_data;
  end

endmodule
