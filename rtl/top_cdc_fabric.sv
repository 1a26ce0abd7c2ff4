// Fabric side of the lane configuration crossing: holds one request until the core answers
module top_cdc_fabric (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [2:0]  lane,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        ready,
  output logic        done,
  output logic        error,

  // four-phase handshake, the answer synchronized
  output logic        request,
  output logic [2:0]  request_lane,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        answer,
  input  logic        core_ready
);

  // A new request waits for the answer of the last one to fall, so a late answer never
  // completes the wrong access
  assign ready = !request & !answer & core_ready;

  // Done on the answer, or with an error once the core is seen in reset
  assign done = request & (answer | !core_ready);
  assign error = !answer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (done)
      request <= 1'b0;
  end

  // held request, stable while request is high
  always_ff @(posedge clk) begin
    if (start) begin
      request_lane <= lane;
      request_write <= write;
      request_addr <= addr;
      request_wdata <= wdata;
    end
  end

endmodule
