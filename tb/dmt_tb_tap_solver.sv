`timescale 1ns/1ps

// Tap solver stand-in for the lane bench
module dmt_tb_tap_solver #(
  parameter int SEED = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        tap_valid,
  output logic        tap_write,
  output logic [6:0]  tap_addr,
  output logic [63:0] tap_wdata,
  input  logic        tap_ready,
  input  logic [63:0] tap_rdata,
  input  logic        tap_pending
);

  localparam int IDLE = 0;
  localparam int READING = 1;
  localparam int DRAINING = 2;
  localparam int WRITING = 3;
  localparam int CLOSING = 4;

  logic [63:0] estimate [128];
  logic [63:0] tap_value [128];

  logic enable = 1'b0;
  logic compute_taps = 1'b1;
  int   idle_percent = 20;
  int   close_limit = 16;
  int   errors = 0;
  int   solves = 0;
  int   cycle = 0;
  int   last_write_cycle = -1;
  int   pending_low_cycle = -1;

  int state = IDLE;
  int word = 0;
  int close_cycles = 0;
  int reads_returned = 0;
  int reset_cycles = 0;

  logic [2:0] read_pipe = '0;
  logic [6:0] read_addr_pipe [3];
  logic       holding = 1'b0;
  logic [63:0] held_data;
  logic [31:0] random_state = 32'h2545_F491 ^ SEED;

  logic        request_valid = 1'b0;
  logic        request_write = 1'b0;
  logic [6:0]  request_addr = '0;
  logic [63:0] request_wdata = '0;
  real         arrival_ns = 0.6;

  initial begin
    tap_valid = 1'b0;
    tap_write = 1'b0;
    tap_addr = '0;
    tap_wdata = '0;
  end

  // The bus reaches the lane 600 ps into the cycle, the latest arrival of its port budget, so a
  // lane register that takes it on the falling edge sees the previous request.
  always @(posedge clk) begin
    #(arrival_ns);
    tap_valid = request_valid;
    tap_write = request_write;
    tap_addr = request_addr;
    tap_wdata = request_wdata;
  end

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) return 16'sd32767;
    if (value < -32768) return -16'sd32768;
    return 16'(value);
  endfunction

  // 4096 * 4096 / E through the normalized reciprocal of the plan, 0 for an empty estimate
  function automatic logic [31:0] solved_tap(input logic [31:0] estimate);
    longint real_part;
    longint imag_part;
    longint power;
    longint normalized;
    longint reciprocal;
    longint round;
    int zeros;
    int shift;
    real_part = longint'($signed(estimate[15:0]));
    imag_part = longint'($signed(estimate[31:16]));
    power = real_part * real_part + imag_part * imag_part;
    if (power == 0) return 32'd0;
    zeros = 0;
    while (zeros < 32 && power[31 - zeros] == 1'b0) zeros++;
    shift = 23 - zeros;
    if (shift <= 0) begin
      return {(imag_part > 0) ? 16'sh8000 : (imag_part < 0) ? 16'sh7FFF : 16'h0000,
              (real_part > 0) ? 16'sh7FFF : (real_part < 0) ? 16'sh8000 : 16'h0000};
    end
    normalized = ((power << zeros) & 64'hFFFF_FFFF) >> 16;
    reciprocal = 64'd2147483647 / normalized;
    round = 64'd1 << (shift - 1);
    return {saturate(-((imag_part * reciprocal + round) >>> shift)),
            saturate((real_part * reciprocal + round) >>> shift)};
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  always @(posedge clk) begin
    logic [31:0] draw;
    logic transfer;
    logic offer;
    cycle <= cycle + 1;
    draw = next_random(random_state);
    random_state <= draw;
    transfer = request_valid && tap_ready;
    offer = (draw % 100) >= idle_percent;

    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      if (tap_ready && reset_cycles >= 2) begin
        $display("BENCH FAIL tap_ready high during reset at cycle %0d", cycle);
        errors <= errors + 1;
      end
      request_valid <= 1'b0;
      state <= IDLE;
      read_pipe <= '0;
      holding <= 1'b0;
    end else begin
      reset_cycles <= 0;

      // read data three cycles after the transfer, held until the next
      read_pipe <= {read_pipe[1:0], transfer && !request_write};
      read_addr_pipe[0] <= request_addr;
      read_addr_pipe[1] <= read_addr_pipe[0];
      read_addr_pipe[2] <= read_addr_pipe[1];
      if (read_pipe[2]) begin
        estimate[read_addr_pipe[2]] <= tap_rdata;
        reads_returned <= reads_returned + 1;
        holding <= 1'b1;
        held_data <= tap_rdata;
      end else if (holding && tap_rdata != held_data) begin
        $display("BENCH FAIL tap_rdata changed before the next read at cycle %0d", cycle);
        errors <= errors + 1;
        holding <= 1'b0;
      end

      case (state)
        IDLE: begin
          request_valid <= 1'b0;
          if (enable && tap_pending) begin
            state <= READING;
            word <= 0;
            reads_returned <= 0;
          end
        end

        READING: begin
          if (transfer) begin
            if (word == 127) begin
              request_valid <= 1'b0;
              state <= DRAINING;
            end else begin
              word <= word + 1;
              request_valid <= offer;
              request_write <= 1'b0;
              request_addr <= 7'(word + 1);
            end
          end else if (!request_valid) begin
            request_valid <= offer;
            request_write <= 1'b0;
            request_addr <= 7'(word);
          end
        end

        DRAINING: begin
          if (reads_returned == 128 && read_pipe == '0) begin
            state <= WRITING;
            word <= 0;
            if (compute_taps)
              for (int w = 0; w < 128; w++) tap_value[w] = {solved_tap(estimate[w][63:32]), solved_tap(estimate[w][31:0])};
          end
        end

        WRITING: begin
          if (!tap_pending && word < 127) begin
            $display("BENCH FAIL tap_pending dropped before tap word 127 was written (at word %0d)", word);
            errors <= errors + 1;
          end
          if (transfer) begin
            if (word == 127) begin
              request_valid <= 1'b0;
              last_write_cycle <= cycle;
              close_cycles <= 0;
              state <= CLOSING;
            end else begin
              word <= word + 1;
              request_valid <= offer;
              request_write <= 1'b1;
              request_addr <= 7'(word + 1);
              request_wdata <= tap_value[word + 1];
            end
          end else if (!request_valid) begin
            request_valid <= offer;
            request_write <= 1'b1;
            request_addr <= 7'(word);
            request_wdata <= tap_value[word];
          end
        end

        CLOSING: begin
          close_cycles <= close_cycles + 1;
          if (!tap_pending) begin
            solves <= solves + 1;
            pending_low_cycle <= cycle;
            state <= IDLE;
          end else if (close_cycles == close_limit) begin
            $display("BENCH FAIL tap_pending still high %0d cycles after tap word 127 was written", close_limit);
            errors <= errors + 1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
