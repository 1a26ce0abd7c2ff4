// Bit cutter and QAM point table of the map pass
//
// A window of two host words is cut at a bit pointer, each point taking the loading's bits
// LSB first. The next word is popped from the transmit buffer as the pointer crosses into it,
// and once the packet's tlast word has been taken the window fills with zeros. When the pass
// ends we pop what is left of the packet. A point leaves two cycles after its step.
module lane_bin_mapper (
  input  logic        clk,
  input  logic        rst_n,

  // pass control
  input  logic        start,
  input  logic        training,
  output logic        loaded,
  input  logic        step,
  input  logic [2:0]  loading,
  input  logic        finish,
  output logic        idle,

  // transmit buffer
  input  logic [31:0] head_data,
  input  logic        head_last,
  output logic        pop,

  output logic [31:0] point
);

  typedef enum logic [1:0] {
    IDLE,
    FIRST,
    SECOND,
    RUN
  } state_t;

  state_t      state;
  logic        draining;
  logic [63:0] window;
  logic [4:0]  pointer;
  logic [5:0]  pointer_sum;
  logic        ended;
  logic        fetch;
  logic [3:0]  width;
  logic [7:0]  value;
  logic [7:0]  value_q;
  logic [2:0]  loading_q;
  logic        training_q;
  logic        pilot_real;
  logic        pilot_imag;
  logic        pilot_real_q;
  logic        pilot_imag_q;
  logic        pilot_mode;

  always_comb begin
    case (loading)
      3'd1: width = 4'd1;
      3'd2: width = 4'd2;
      3'd3: width = 4'd4;
      3'd4: width = 4'd6;
      3'd5: width = 4'd8;
      default: width = 4'd0;
    endcase
  end

  assign pointer_sum = 6'(pointer) + 6'(width);
  assign value = 8'(window >> pointer) & ~(8'hFF << width);
  assign fetch = (state == FIRST) || (state == SECOND) || (step && !pilot_mode && pointer_sum[5]);
  assign pop = (fetch && !ended) || (draining && !ended);
  assign loaded = (state == RUN);
  assign idle = (state == IDLE) && !draining;

  // window of the current and the next word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pointer <= '0;
      ended <= 1'b1;
      draining <= 1'b0;
      pilot_mode <= 1'b0;
    end else begin
      if (start) begin
        if (training) begin
          state <= RUN;
        end else begin
          state <= FIRST;
        end
        pointer <= '0;
        ended <= training;
        pilot_mode <= training;
      end else begin
        case (state)
          FIRST: state <= SECOND;
          SECOND: state <= RUN;
          default: ;
        endcase

        if (step && !pilot_mode) begin
          pointer <= pointer_sum[4:0];
        end

        if (pop && head_last) begin
          ended <= 1'b1;
        end

        if (finish) begin
          state <= IDLE;
          draining <= !ended && !(pop && head_last);
        end else if (pop && head_last) begin
          draining <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      window <= {ended ? 32'd0 : head_data, window[63:32]};
    end
  end

  // pilot of the training symbol, one bin a step
  lane_bin_pilot u_pilot (
    .clk           (clk),
    .start         (start),
    .step          (step && pilot_mode),
    .real_negative (pilot_real),
    .imag_negative (pilot_imag)
  );

  // level of one part, (2i - M + 1) * d with i the Gray-decoded bits
  function automatic logic [15:0] level(input logic [2:0] code, input logic [3:0] bits);
    logic [3:0]        index;
    logic signed [5:0] odd;
    index = bits ^ (bits >> 1) ^ (bits >> 2) ^ (bits >> 3);
    case (code)
      3'd2: begin
        odd = 6'sd2 * $signed({2'b0, index}) - 6'sd1;
        return 16'(odd * 16'sd4096);
      end
      3'd3: begin
        odd = 6'sd2 * $signed({2'b0, index}) - 6'sd3;
        return 16'(odd * 16'sd1832);
      end
      3'd4: begin
        odd = 6'sd2 * $signed({2'b0, index}) - 6'sd7;
        return 16'(odd * 16'sd894);
      end
      default: begin
        odd = 6'sd2 * $signed({2'b0, index}) - 6'sd15;
        return 16'(odd * 16'sd444);
      end
    endcase
  endfunction

  always_ff @(posedge clk) begin
    value_q <= value;
    loading_q <= loading;
    training_q <= pilot_mode;
    pilot_real_q <= pilot_real;
    pilot_imag_q <= pilot_imag;
  end

  always_ff @(posedge clk) begin
    if (training_q) begin
      point <= {pilot_imag_q ? -16'sd4096 : 16'sd4096, pilot_real_q ? -16'sd4096 : 16'sd4096};
    end else if (loading_q == 3'd1) begin
      point <= {16'd0, value_q[0] ? 16'sd5793 : -16'sd5793};
    end else begin
      case (loading_q)
        3'd2: point <= {level(3'd2, {3'b0, value_q[1]}), level(3'd2, {3'b0, value_q[0]})};
        3'd3: point <= {level(3'd3, {2'b0, value_q[3:2]}), level(3'd3, {2'b0, value_q[1:0]})};
        3'd4: point <= {level(3'd4, {1'b0, value_q[5:3]}), level(3'd4, {1'b0, value_q[2:0]})};
        3'd5: point <= {level(3'd5, value_q[7:4]), level(3'd5, value_q[3:0])};
        default: point <= '0;
      endcase
    end
  end


endmodule
