`timescale 1ns/1ps

// DAC receivers with a pacing check and a sample record for each lane
module dmt_tb_dac_sink #(
  parameter int LANES = 1,
  parameter int DEPTH = 131072
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [8*LANES-1:0] dac_data,
  input  logic [LANES-1:0]   dac_valid
);

  logic [7:0] sample_data [LANES][DEPTH];
  int         sample_cycle [LANES][DEPTH];

  int   count [LANES];
  int   errors = 0;
  int   cycle = 0;
  int   reset_cycles = 0;

  // the synchronized reset reaches the lanes this many cycles after rst_n
  int   reset_latency = 0;

  // accumulator values before the add of 17 that still agree with dac_valid
  logic        pacing_check = 1'b1;
  logic        pacing_started [LANES];
  logic [49:0] phases [LANES];
  int          idle_after_reset [LANES];

  initial begin
    for (int n = 0; n < LANES; n++) begin
      count[n] = 0;
      pacing_started[n] = 1'b0;
      idle_after_reset[n] = 0;
    end
  end

  always @(posedge clk) begin
    logic [49:0] following;
    cycle <= cycle + 1;
    if (!rst_n) reset_cycles <= reset_cycles + 1;
    else reset_cycles <= 0;

    for (int n = 0; n < LANES; n++) begin
      if (!rst_n) begin
        count[n] <= 0;
        pacing_started[n] <= 1'b0;
        idle_after_reset[n] <= 0;
        if (reset_cycles >= reset_latency) begin
          if (dac_valid[n] || dac_data[8*n +: 8] != 8'd0) begin
            $display("BENCH FAIL lane %0d dac_valid or dac_data not 0 during reset at cycle %0d", n, cycle);
            errors <= errors + 1;
          end
        end
      end else begin
        if (dac_valid[n]) begin
          if (count[n] < DEPTH) begin
            sample_data[n][count[n]] <= dac_data[8*n +: 8];
            sample_cycle[n][count[n]] <= cycle;
          end
          count[n] <= count[n] + 1;
        end

        // pacing from the first sample after reset on
        if (!pacing_started[n]) begin
          if (dac_valid[n]) begin
            pacing_started[n] <= 1'b1;
            phases[n] <= {33'd0, 17'h1FFFF};
          end else begin
            idle_after_reset[n] <= idle_after_reset[n] + 1;
            if (pacing_check && idle_after_reset[n] == reset_latency + 8) begin
              $display("BENCH FAIL lane %0d sends no sample after leaving reset", n);
              errors <= errors + 1;
            end
          end
        end else if (pacing_check) begin
          if (dac_valid[n]) following = phases[n] >> 33;
          else following = (phases[n] & {17'd0, {33{1'b1}}}) << 17;
          phases[n] <= following;
          if (following == '0) begin
            $display("BENCH FAIL lane %0d dac_valid breaks the 17 in 50 pacing at cycle %0d (sample %0d)",
                     n, cycle, count[n]);
            errors <= errors + 1;
            pacing_started[n] <= 1'b0;
            idle_after_reset[n] <= -1000000;
          end
        end
      end
    end
  end

  function automatic int sample(input int lane, input int index);
    return int'($signed(sample_data[lane][index]));
  endfunction

endmodule
