`timescale 1ns/1ps

// ADC senders: silence, each lane's own DAC looped back, a recorded stream, or noise
module dmt_tb_adc_source #(
  parameter int LANES = 1,
  parameter int DEPTH = 8192
) (
  input  logic               clk,
  input  logic               rst_n,
  input  int                 case_index,
  input  logic [8*LANES-1:0] dac_data,
  input  logic [LANES-1:0]   dac_valid,
  output logic [8*LANES-1:0] adc_data,
  output logic [LANES-1:0]   adc_valid
);

  localparam int SILENT = 0;
  localparam int LOOPBACK = 1;
  localparam int PLAYBACK = 2;
  localparam int NOISE_PACED = 3;
  localparam int NOISE_DENSE = 4;

  int mode [LANES];

  // loopback delay line in samples, read from a negative index while the first samples are zero
  logic [7:0] loop_data [LANES][1024];
  int loop_delay [LANES];
  int loop_head [LANES];
  int loop_tail [LANES];

  // recorded stream, paced 17 in 50
  logic [7:0] play_data [DEPTH];
  int   play_count = 0;
  int   play_index [LANES];
  int   play_phase [LANES];
  logic play_repeat = 1'b0;

  int count [LANES];

  // Noise of -20 to 20. NOISE_PACED sends in exactly the cycles of the lane's own dac_valid.
  // NOISE_DENSE sends in every other cycle for 17 samples and then idles for 16 cycles, the
  // densest pattern the receive rule allows. Its bursts start in cycle dense_phase of every 50
  // counted from the first cycle after reset, so a burst cut by the reset comes out short.
  int          dense_phase = 0;
  int          dense_cycle = 0;
  logic [31:0] noise_state = 32'h2545_F491;
  logic [LANES-1:0] paced;

  // case samples, line a in the cycle in which lane 0 sends DAC sample adc_start + a
  logic        case_mode = 1'b0;
  logic [63:0] case_sample [8192];
  int          case_lines = 0;
  logic [8*LANES-1:0] own_data;
  logic [LANES-1:0]   own_valid;
  logic               case_valid;

  assign case_valid = case_mode && dac_valid[0] && case_index >= 0 && case_index < case_lines;

  // Timed lines of a reset case, valid bits above the data of all lanes, line i at the rising
  // edge at which the bench's cycle count reads timed_first + i. They go ahead of every other mode.
  logic [9*LANES-1:0] timed_sample [8192];
  int                 timed_first = 0;
  int                 timed_lines = 0;
  int                 cycle = 0;
  int                 timed_index;
  logic               timed_active;

  always @(posedge clk) cycle <= cycle + 1;

  assign timed_index = cycle - timed_first;
  assign timed_active = timed_index >= 0 && timed_index < timed_lines;

  always_comb for (int n = 0; n < LANES; n++) paced[n] = mode[n] == NOISE_PACED;

  assign adc_valid = timed_active ? timed_sample[timed_index][9*LANES-1:8*LANES]
                   : case_mode ? {LANES{case_valid}} : (own_valid & ~paced) | (dac_valid & paced);
  assign adc_data = timed_active ? timed_sample[timed_index][8*LANES-1:0]
                  : case_mode ? (case_valid ? case_sample[case_index][8*LANES-1:0] : '0) : own_data;

  initial begin
    own_data = '0;
    own_valid = '0;
    for (int n = 0; n < LANES; n++) begin
      mode[n] = SILENT;
      loop_delay[n] = 0;
      loop_head[n] = 0;
      loop_tail[n] = 0;
      play_index[n] = 0;
      play_phase[n] = 0;
      count[n] = 0;
    end
  end

  function automatic logic [31:0] next_noise(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic logic [7:0] noise_sample(input logic [31:0] state);
    return 8'(int'(state % 41) - 20);
  endfunction

  always @(posedge clk) begin
    int sum;
    int phase;
    logic [31:0] draw;
    draw = noise_state;

    // the lane counts a sample from the cycle after the one in which rst_n rises at its pin
    phase = ((dense_cycle - dense_phase) % 50 + 50) % 50;
    dense_cycle <= rst_n ? dense_cycle + 1 : 0;

    for (int n = 0; n < LANES; n++) begin
      own_valid[n] <= 1'b0;

      // sample counts restart with the lanes
      if (!rst_n) begin
        count[n] <= 0;
        loop_head[n] <= -loop_delay[n];
        loop_tail[n] <= 0;
        play_index[n] <= 0;
        play_phase[n] <= 0;
      end else if (mode[n] == LOOPBACK) begin
        if (dac_valid[n]) begin
          loop_data[n][loop_tail[n] & 1023] <= dac_data[8*n +: 8];
          loop_tail[n] <= loop_tail[n] + 1;
          own_valid[n] <= 1'b1;
          if (loop_head[n] == loop_tail[n]) own_data[8*n +: 8] <= dac_data[8*n +: 8];
          else if (loop_head[n] < 0) own_data[8*n +: 8] <= 8'd0;
          else own_data[8*n +: 8] <= loop_data[n][loop_head[n] & 1023];
          loop_head[n] <= loop_head[n] + 1;
          count[n] <= count[n] + 1;
        end
      end else if (mode[n] == PLAYBACK) begin
        sum = play_phase[n] + 17;
        play_phase[n] <= (sum >= 50) ? sum - 50 : sum;
        if (sum >= 50 && play_index[n] < play_count) begin
          own_valid[n] <= 1'b1;
          own_data[8*n +: 8] <= play_data[play_index[n]];
          count[n] <= count[n] + 1;
          if (play_index[n] + 1 == play_count && play_repeat) play_index[n] <= 0;
          else play_index[n] <= play_index[n] + 1;
        end
      end else if (mode[n] == NOISE_PACED) begin
        if (dac_valid[n]) begin
          draw = next_noise(draw);
          own_data[8*n +: 8] <= noise_sample(draw);
          count[n] <= count[n] + 1;
        end
      end else if (mode[n] == NOISE_DENSE) begin
        if (phase < 34 && phase % 2 == 0) begin
          draw = next_noise(draw);
          own_valid[n] <= 1'b1;
          own_data[8*n +: 8] <= noise_sample(draw);
          count[n] <= count[n] + 1;
        end
      end
    end
    noise_state <= draw;
  end

  // change a running loop's delay: zeros fill a longer delay, a shorter one skips samples
  task automatic set_delay(input int lane, input int delay_samples);
    int change;
    change = delay_samples - (loop_tail[lane] - loop_head[lane]);
    if (change > 0) begin
      for (int i = 0; i < change; i++) loop_data[lane][(loop_head[lane] - 1 - i) & 1023] = 8'd0;
      loop_head[lane] = loop_head[lane] - change;
    end else begin
      loop_head[lane] = loop_head[lane] - change;
    end
    loop_delay[lane] = delay_samples;
  endtask

endmodule
