// Receive side of the sample interface
//
// Converter samples are registered at the pin, counted modulo 544 and framed from each
// boundary (count equal to RX_OFFSET). The first 32 samples of a frame are dropped and the
// others wait in a 32-sample hold while the bank frame they go to is still being demapped.
// From the hold they are paired into z[n] and written to the digit-reversed entry of the frame
// through a four-entry queue. The frame closed at a boundary is reported once its last write
// is in the bank, not when the bank write port takes it, because the port can hold an entry
// behind the butterfly's writes and the receive FFT starts on the report.
module lane_sif_receive (
  input  logic        clk,
  input  logic        rst_n,

  // converter
  input  logic [7:0]  adc_data,
  input  logic        adc_valid,

  input  logic [3:0]  rx_shift,
  input  logic [10:0] rx_offset,
  input  logic        rx_offset_written,
  input  logic [1:0]  rx_frame_busy,

  // sequencer
  output logic        rx_boundary,
  output logic        rx_closed_whole,
  output logic        rx_closed_frame,
  output logic        rx_frame_written,

  // bank write port
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [1:0]  wr_frame,
  output logic [7:0]  wr_index,
  output logic [31:0] wr_data,
  input  logic        wr_idle
);

  localparam int QUEUE = 4;
  localparam logic [9:0] LAST_COUNT = 10'd543;
  localparam logic [9:0] FIRST_DATA = 10'd32;

  logic [7:0]  sample;
  logic        sample_valid;
  logic [9:0]  count;
  logic        boundary;
  logic [9:0]  position;
  logic        frame_whole;
  logic        frame;
  logic [3:0]  frame_shift;
  logic [15:0] scaled;
  logic [15:0] real_part;
  logic [7:0]  time_index;
  logic [7:0]  entry_index;
  logic        push;
  logic        keep;

  logic [9:0]  hold [32];
  logic [4:0]  hold_write;
  logic [4:0]  hold_read;
  logic [5:0]  hold_count;
  logic        hold_pop;
  logic [7:0]  held_sample;
  logic        held_first;
  logic        held_frame;
  logic [8:0]  data_count;

  logic [40:0] queue [QUEUE];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [2:0]  queue_count;
  logic        close_pending;
  logic        drained;

  // first flop at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= adc_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample <= adc_data;
  end

  // sample count and boundaries
  assign boundary = sample_valid && ({1'b0, count} == rx_offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sample_valid) begin
      count <= (count == LAST_COUNT) ? '0 : count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      frame_whole <= 1'b0;
      frame <= 1'b0;
      frame_shift <= '0;
    end else begin
      if (boundary) begin
        position <= 10'd1;
        frame_shift <= (rx_shift > 4'd8) ? 4'd8 : rx_shift;
      end else if (sample_valid && position != LAST_COUNT + 10'd1) begin
        position <= position + 10'd1;
      end

      // A dropped frame leaves its bank frame to the next one, since no chain will read it.
      if (boundary && rx_closed_whole) begin
        frame <= !frame;
      end

      // rx_offset already holds the written value, so a boundary in the write's cycle opens
      // a frame of the new offset and only the frame it closes is dropped.
      if (boundary) begin
        frame_whole <= 1'b1;
      end else if (rx_offset_written) begin
        frame_whole <= 1'b0;
      end
    end
  end

  assign rx_boundary = boundary;
  assign rx_closed_whole = frame_whole && !rx_offset_written;
  assign rx_closed_frame = frame;

  // kept samples wait while their bank frame is still being demapped, and a full hold goes on
  assign keep = sample_valid && !boundary && frame_whole && position >= FIRST_DATA;
  assign held_sample = hold[hold_read][7:0];
  assign held_first = hold[hold_read][8];
  assign held_frame = hold[hold_read][9];
  assign hold_pop = (hold_count != '0)
                    && (!rx_frame_busy[held_frame] || hold_count == 6'd32)
                    && (queue_count != 3'(QUEUE));

  always_ff @(posedge clk) begin
    if (keep) begin
      hold[hold_write] <= {frame, position == FIRST_DATA, sample};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_write <= '0;
      hold_read <= '0;
      hold_count <= '0;
    end else begin
      if (keep) begin
        hold_write <= hold_write + 5'd1;
      end
      if (hold_pop) begin
        hold_read <= hold_read + 5'd1;
      end
      case ({keep, hold_pop})
        2'b10: hold_count <= hold_count + 6'd1;
        2'b01: hold_count <= hold_count - 6'd1;
        default: ;
      endcase
    end
  end

  // pair samples into z[n]
  assign scaled = 16'($signed(held_sample)) << frame_shift;
  assign time_index = held_first ? 8'd0 : data_count[8:1];
  assign push = hold_pop && (held_first ? 1'b0 : data_count[0]);

  // entry of z[n] with the base-4 digits of n reversed
  assign entry_index = {time_index[1:0], time_index[3:2], time_index[5:4], time_index[7:6]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_count <= '0;
    end else if (hold_pop) begin
      data_count <= held_first ? 9'd1 : data_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_pop && (held_first || !data_count[0])) begin
      real_part <= scaled;
    end
  end

  // write queue
  assign wr_valid = (queue_count != '0);
  assign wr_frame = {1'b1, queue[queue_read[1:0]][40]};
  assign wr_index = queue[queue_read[1:0]][39:32];
  assign wr_data = queue[queue_read[1:0]][31:0];

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write[1:0]] <= {held_frame, entry_index, scaled, real_part};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (wr_valid && wr_ready) begin
        queue_read <= queue_read + 3'd1;
      end
      case ({push, wr_valid && wr_ready})
        2'b10: queue_count <= queue_count + 3'd1;
        2'b01: queue_count <= queue_count - 3'd1;
        default: ;
      endcase
    end
  end

  // closed frame reported once its last write is in the bank
  assign drained = close_pending && (queue_count == '0) && (hold_count == '0) && wr_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
      rx_frame_written <= 1'b0;
    end else begin
      if (boundary) begin
        close_pending <= 1'b1;
      end else if (drained) begin
        close_pending <= 1'b0;
      end
      rx_frame_written <= drained && !boundary;
    end
  end

endmodule
