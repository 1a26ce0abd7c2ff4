// Core side of the lane configuration crossing. It takes a request from the fabric, runs it on
// the addressed lane's configuration port through the relays and raises the answer until the
// request falls. A request that falls while the lane works (a fabric reset) is finished in the
// lane and not answered. After a core reset we wait for the request to fall before taking a new
// one, and core_ready stays low for 16 cycles after reset, so the fabric always sees a core reset.
module top_cdc_core (
  input  logic         clk,
  input  logic         rst_n,

  // four-phase handshake, the request synchronized
  input  logic         request,
  input  logic [2:0]   request_lane,
  input  logic         request_write,
  input  logic [11:0]  request_addr,
  input  logic [31:0]  request_wdata,
  output logic         answer,
  output logic [31:0]  answer_rdata,
  output logic         core_ready,

  // configuration bus towards the relays, lane n in bit n
  output logic [7:0]   cfg_req,
  output logic         cfg_write,
  output logic [11:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic         cfg_ack,
  input  logic [31:0]  cfg_rdata
);

  typedef enum logic [1:0] {
    STALE,
    IDLE,
    ACCESS,
    ANSWER
  } state_t;

  state_t     state;
  logic       dropped;
  logic [3:0] ready_count;
  logic       lane_ack;

  assign lane_ack = cfg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STALE;
      cfg_req <= 8'd0;
      answer <= 1'b0;
      dropped <= 1'b0;
    end
    else begin
      case (state)
        STALE: begin
          if (!request)
            state <= IDLE;
        end

        IDLE: begin
          if (request) begin
            cfg_req <= 8'd1 << request_lane;
            dropped <= 1'b0;
            state <= ACCESS;
          end
        end

        ACCESS: begin
          if (!request)
            dropped <= 1'b1;
          if (lane_ack) begin
            cfg_req <= 8'd0;
            if (dropped || !request) begin
              state <= IDLE;
            end
            else begin
              answer <= 1'b1;
              state <= ANSWER;
            end
          end
        end

        default: begin
          if (!request) begin
            answer <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request fields and the answer data are held registers without reset, so an answer that is
  // already on its way to the fabric keeps its data through a core reset
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      cfg_write <= request_write;
      cfg_addr <= request_addr;
      cfg_wdata <= request_wdata;
    end
    if (state == ACCESS && lane_ack)
      answer_rdata <= cfg_rdata;
  end

  // reset stretch for the fabric
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= 4'd0;
      core_ready <= 1'b0;
    end
    else begin
      if (ready_count != 4'd15)
        ready_count <= ready_count + 4'd1;
      core_ready <= ready_count == 4'd15 && state != STALE;
    end
  end

endmodule
