// Hard-decision demapper and bit packer
//
// Takes each despread point as two level values t = (y * q) >>> 18 from the bin unit's
// multiplier, offsets them by M/2, clamps them to the levels and Gray codes them. The bits are
// packed LSB first into 32-bit words, which go to the receive buffer as they fill, and the last
// partial word is written when the pass ends. A point's bits reach the packer one cycle after
// its levels.
module lane_bin_demapper (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        point_valid,
  input  logic [31:0] levels,
  input  logic [2:0]  loading,
  input  logic        finish,
  output logic        idle,

  // receive buffer
  output logic        word_write,
  output logic [5:0]  word_index,
  output logic [31:0] word_data,
  output logic [6:0]  words
);

  logic        valid_1;
  logic [7:0]  value_1;
  logic [3:0]  width_1;
  logic [5:0]  pointer;
  logic [5:0]  pointer_sum;
  logic [39:0] packed_bits;
  logic [39:0] merged;
  logic        flush;
  logic [1:0]  finish_delay;
  logic [3:0]  real_bits;
  logic [3:0]  imag_bits;

  // decision of one part
  function automatic logic [3:0] decide(input logic signed [15:0] level, input logic [2:0] code);
    logic signed [16:0] offset;
    logic [3:0]         top;
    logic [3:0]         index;
    case (code)
      3'd3: top = 4'd3;
      3'd4: top = 4'd7;
      3'd5: top = 4'd15;
      default: top = 4'd1;
    endcase
    offset = 17'(level) + $signed({12'b0, (5'(top) + 5'd1) >> 1});
    if (offset < 0) begin
      index = '0;
    end else if (offset > $signed({13'b0, top})) begin
      index = top;
    end else begin
      index = offset[3:0];
    end
    return index ^ (index >> 1);
  endfunction

  assign real_bits = decide(levels[15:0], loading);
  assign imag_bits = decide(levels[31:16], loading);

  always_ff @(posedge clk) begin
    case (loading)
      3'd1: begin
        value_1 <= {7'd0, real_bits[0]};
        width_1 <= 4'd1;
      end
      3'd2: begin
        value_1 <= {6'd0, imag_bits[0], real_bits[0]};
        width_1 <= 4'd2;
      end
      3'd3: begin
        value_1 <= {4'd0, imag_bits[1:0], real_bits[1:0]};
        width_1 <= 4'd4;
      end
      3'd4: begin
        value_1 <= {2'd0, imag_bits[2:0], real_bits[2:0]};
        width_1 <= 4'd6;
      end
      3'd5: begin
        value_1 <= {imag_bits, real_bits};
        width_1 <= 4'd8;
      end
      default: begin
        value_1 <= '0;
        width_1 <= '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      finish_delay <= '0;
    end else begin
      valid_1 <= point_valid;
      finish_delay <= {finish_delay[0], finish};
    end
  end

  // packer
  assign merged = packed_bits | (40'(value_1) << pointer);
  assign pointer_sum = pointer + 6'(width_1);
  assign flush = finish_delay[1] && (pointer != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      packed_bits <= '0;
      words <= '0;
      word_write <= 1'b0;
    end else begin
      word_write <= 1'b0;
      if (start) begin
        pointer <= '0;
        packed_bits <= '0;
        words <= '0;
      end else if (valid_1) begin
        if (pointer_sum[5]) begin
          word_write <= 1'b1;
          word_index <= words[5:0];
          word_data <= merged[31:0];
          words <= words + 7'd1;
          packed_bits <= merged >> 32;
          pointer <= pointer_sum - 6'd32;
        end else begin
          packed_bits <= merged;
          pointer <= pointer_sum;
        end
      end else if (flush) begin
        word_write <= 1'b1;
        word_index <= words[5:0];
        word_data <= packed_bits[31:0];
        words <= words + 7'd1;
        packed_bits <= '0;
        pointer <= '0;
      end
    end
  end

  assign idle = !valid_1 && (finish_delay == '0) && !word_write;

endmodule
