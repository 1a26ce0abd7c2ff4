`timescale 1ns/1ps

// Lane configuration port requester
module dmt_tb_cfg_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  int unsigned request_count = 0;
  int unsigned done_count = 0;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] response_data;
  logic        response_aborted;
  logic        busy = 1'b0;
  logic        lock = 1'b0;
  int          wait_cycles;
  int          timeout_cycles = 4000;
  int          errors = 0;

  initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  // request sequencing
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
      if (busy) begin
        response_aborted <= 1'b1;
        response_data <= '0;
        done_count <= request_count;
      end
      busy <= 1'b0;
    end else if (!busy) begin
      if (request_count != done_count) begin
        cfg_req <= 1'b1;
        cfg_write <= request_write;
        cfg_addr <= request_addr;
        cfg_wdata <= request_write ? request_wdata : {20'hC0FFE, request_addr};
        busy <= 1'b1;
        wait_cycles <= 0;
        response_aborted <= 1'b0;
      end
    end else if (cfg_ack) begin
      cfg_req <= 1'b0;
      busy <= 1'b0;
      response_data <= cfg_rdata;
      done_count <= request_count;
      if (cfg_write && cfg_rdata != 32'd0) begin
        $display("BENCH FAIL cfg write to 0x%03h acknowledged with rdata 0x%08h, expected 0", cfg_addr, cfg_rdata);
        errors <= errors + 1;
      end
    end else begin
      wait_cycles <= wait_cycles + 1;
      if (wait_cycles == timeout_cycles) begin
        $display("BENCH FAIL cfg access to 0x%03h not acknowledged in %0d cycles", cfg_addr, timeout_cycles);
        errors <= errors + 1;
      end
    end
  end

  // one acknowledge for each request
  always @(posedge clk) begin
    if (rst_n && cfg_ack) begin
      if (!cfg_req || !busy) begin
        $display("BENCH FAIL cfg_ack without an outstanding request at %0t", $time);
        errors <= errors + 1;
      end
    end
  end

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(negedge clk);
    while (lock) @(negedge clk);
    lock = 1'b1;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_count++;
    while (done_count != request_count) @(negedge clk);
    rdata = response_data;
    lock = 1'b0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic write64(input logic [11:0] addr, input logic [63:0] wdata);
    write(addr, wdata[31:0]);
    write(addr + 12'd4, wdata[63:32]);
  endtask

  task automatic read64(input logic [11:0] addr, output logic [63:0] rdata);
    logic [31:0] low;
    logic [31:0] high;
    read(addr, low);
    read(addr + 12'd4, high);
    rdata = {high, low};
  endtask

endmodule
