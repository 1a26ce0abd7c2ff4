// Write queue of the bin unit in front of the bank write port, each entry with a mark that
// comes out with it
//
// The head entry waits in an output register, so the valid and the write fields come straight
// from flops and the ready only selects what the register takes next. An entry pushed while the
// store is empty and the output register is free goes straight into the register.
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
  output logic        wr_mark
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER = $clog2(STORE);

  logic [40:0]        entries [STORE];
  logic [40:0]        head_entry;
  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic [POINTER:0]   count;
  logic               store_empty;
  logic               load;
  logic               take_store;
  logic               take_push;
  logic               store_push;

  assign store_empty = (count == '0);
  assign load = !wr_valid || wr_ready;
  assign take_store = load && !store_empty;
  assign take_push = load && store_empty && push;
  assign store_push = push && !take_push;
  assign {wr_mark, wr_index, wr_data} = head_entry;

  // store
  always_ff @(posedge clk) begin
    if (store_push) begin
      entries[tail] <= {push_mark, push_index, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (store_push) begin
        tail <= (tail == POINTER'(STORE - 1)) ? '0 : tail + 1'b1;
      end
      if (take_store) begin
        head <= (head == POINTER'(STORE - 1)) ? '0 : head + 1'b1;
      end
      case ({store_push, take_store})
        2'b10: count <= count + 1'b1;
        2'b01: count <= count - 1'b1;
        default: ;
      endcase
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (load) begin
      wr_valid <= take_store || take_push;
    end
  end

  always_ff @(posedge clk) begin
    if (take_store) begin
      head_entry <= entries[head];
    end else if (take_push) begin
      head_entry <= {push_mark, push_index, push_data};
    end
  end

endmodule
