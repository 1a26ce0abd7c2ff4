// Write queue of the bin unit in front of the bank write port, each entry with a mark that
// comes out with it
module lane_bin_write_queue #(
  parameter int DEPTH = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [7:0]  push_index,
  input  logic [31:0] push_data,
  input  logic        push_mark,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [7:0]  wr_index,
  output logic [31:0] wr_data,
  output logic        wr_mark,
  output logic        empty
);

  localparam int POINTER = $clog2(DEPTH);

  logic [40:0]        entries [DEPTH];
  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic [POINTER:0]   count;
  logic               pop;

  assign pop = wr_valid && wr_ready;
  assign wr_valid = (count != '0);
  assign empty = (count == '0);
  assign {wr_mark, wr_index, wr_data} = entries[head];

  always_ff @(posedge clk) begin
    if (push) begin
      entries[tail] <= {push_mark, push_index, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == POINTER'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == POINTER'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      case ({push, pop})
        2'b10: count <= count + 1'b1;
        2'b01: count <= count - 1'b1;
        default: ;
      endcase
    end
  end

endmodule
