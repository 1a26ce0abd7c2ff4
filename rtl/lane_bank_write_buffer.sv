// Two-entry holding buffer in front of one shared bank write port
//
// The port's ready is a flop that says a slot is free, so the requester's handshake never
// waits on the arbitration of the same cycle. An accepted entry is stored with its bank and
// offered to the arbiter from the head slot, which is always the first slot, so the head
// leaves its flops with no multiplexer in front of the arbiter. Two slots keep one entry a
// cycle flowing while the head is granted every cycle.
module lane_bank_write_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_frame,
  input  logic [7:0]  in_index,
  input  logic [31:0] in_data,

  output logic        head_valid,
  output logic [2:0]  head_bank,
  output logic [1:0]  head_frame,
  output logic [7:0]  head_index,
  output logic [31:0] head_data,
  input  logic        head_take,

  output logic        second_valid,
  output logic [9:0]  second_entry
);

  logic [2:0]  in_bank;
  logic        push;
  logic [44:0] second;
  logic [44:0] incoming;

  lane_bank_map u_map (
    .index (in_index),
    .bank  (in_bank)
  );

  assign push = in_valid && in_ready;
  assign second_entry = second[41:32];
  assign incoming = {in_bank, in_frame, in_index, in_data};

  // occupancy and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      case ({head_take, push})
        2'b01: begin
          head_valid <= 1'b1;
          second_valid <= head_valid;
          in_ready <= !head_valid;
        end
        2'b10: begin
          head_valid <= second_valid;
          second_valid <= 1'b0;
          in_ready <= 1'b1;
        end
        default: begin
          in_ready <= !second_valid;
        end
      endcase
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (head_take) begin
      if (second_valid) begin
        {head_bank, head_frame, head_index, head_data} <= second;
      end else begin
        {head_bank, head_frame, head_index, head_data} <= incoming;
      end
    end else if (!head_valid) begin
      {head_bank, head_frame, head_index, head_data} <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (second_valid || (head_valid && !head_take))) begin
      second <= incoming;
    end
  end

endmodule
