// Tap solver shared by the eight lanes. While enabled it takes the lowest lane with tap_pending,
// reads its 128 estimate words and writes each word back with the two taps from top_tap_recip,
// alternating reads and writes so that the pipeline takes one estimate a cycle. A refused
// write drops every word in flight and reading starts again at that word, which is safe because
// an estimate stays in the tap memory until its tap is written.
module top_tap_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         enable,
  output logic         busy,
  output logic [2:0]   lane,

  // tap bus, lane n in bit n or slice n
  output logic [7:0]   tap_valid,
  output logic         tap_write,
  output logic [6:0]   tap_addr,
  output logic [63:0]  tap_wdata,
  input  logic [7:0]   tap_ready,
  input  logic [511:0] tap_rdata,
  input  logic [7:0]   tap_pending
);

  // Cycles from an estimate at the pipeline input to its tap at the output. It must stay even,
  // so that each write falls between two reads.
  localparam int LATENCY = 18;

  // Cycles between the end of one lane and the choice of the next. It covers the lane's
  // tap_pending release and keeps busy low long enough for the status crossing.
  localparam int GAP = 16;

  logic [7:0] pending;
  logic [7:0] lane_select;
  logic [4:0] gap_count;
  logic [7:0] read_pointer;
  logic [7:0] write_pointer;

  // bus outcome of this cycle
  logic transfer;
  logic read_done;
  logic write_done;
  logic write_refused;
  logic read_driven;

  assign transfer = |(tap_valid & tap_ready);
  assign read_done = transfer & !tap_write;
  assign write_done = transfer & tap_write;
  assign write_refused = (|tap_valid) & tap_write & !transfer;
  assign read_driven = (|tap_valid) & !tap_write;

  // tracking of estimates in flight
  logic [2:0]         read_track;
  logic               high_turn;
  logic [LATENCY-1:0] low_track;
  logic               high_out;

  always_ff @(posedge clk) begin
    if (!rst_n || write_refused) begin
      read_track <= 3'd0;
      high_turn <= 1'b0;
      low_track <= '0;
      high_out <= 1'b0;
    end
    else begin
      read_track <= {read_track[1:0], read_done};
      high_turn <= read_track[2];
      low_track <= {low_track[LATENCY-2:0], read_track[2]};
      high_out <= low_track[LATENCY-1];
    end
  end

  // word pointers
  logic [7:0] read_pointer_next;
  logic [7:0] write_pointer_next;
  logic       read_allowed;

  assign write_pointer_next = write_pointer + {7'd0, write_done};
  assign read_pointer_next = write_refused ? write_pointer : read_pointer + {7'd0, read_done};
  assign read_allowed = busy & !read_pointer_next[7] & !read_driven;

  // lane choice, lowest pending lane first
  logic [2:0] lowest_pending;

  always_comb begin
    lowest_pending = 3'd0;
    for (int index = 7; index >= 0; index--)
      if (pending[index])
        lowest_pending = 3'(index);
  end

  always_ff @(posedge clk) begin
    pending <= tap_pending;

    if (!rst_n) begin
      busy <= 1'b0;
      lane <= 3'd0;
      lane_select <= 8'd0;
      gap_count <= 5'd0;
      read_pointer <= 8'd0;
      write_pointer <= 8'd0;
    end
    else if (busy) begin
      read_pointer <= read_pointer_next;
      write_pointer <= write_pointer_next;
      if (write_done && write_pointer == 8'd127) begin
        busy <= 1'b0;
        gap_count <= 5'(GAP);
      end
    end
    else if (gap_count != 5'd0) begin
      gap_count <= gap_count - 5'd1;
    end
    else if (enable && pending != 8'd0) begin
      busy <= 1'b1;
      lane <= lowest_pending;
      lane_select <= 8'd1 << lowest_pending;
      read_pointer <= 8'd0;
      write_pointer <= 8'd0;
    end
  end

  // bus requests, a finished word first, then a read every other cycle
  always_ff @(posedge clk) begin
    if (!rst_n || write_refused) begin
      tap_valid <= 8'd0;
      tap_write <= 1'b0;
      tap_addr <= 7'd0;
    end
    else if (high_out) begin
      tap_valid <= lane_select;
      tap_write <= 1'b1;
      tap_addr <= write_pointer_next[6:0];
    end
    else if (read_allowed) begin
      tap_valid <= lane_select;
      tap_write <= 1'b0;
      tap_addr <= read_pointer_next[6:0];
    end
    else begin
      tap_valid <= 8'd0;
    end
  end

  // datapath clock, running only while a lane is solved
  logic datapath_clk;

  dmt_clock_gate u_datapath_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // Read data of the lane being solved. The lane holds it until the next read returns, so the
  // high half is still there in the cycle after the low half.
  logic [63:0] read_word;

  always_comb begin
    read_word = 64'd0;
    for (int index = 0; index < 8; index++)
      read_word = read_word | (tap_rdata[64*index +: 64] & {64{lane_select[index]}});
  end

  logic [31:0] estimate;
  logic [31:0] tap;
  logic [31:0] low_tap;

  assign estimate = high_turn ? read_word[63:32] : read_word[31:0];

  top_tap_recip u_recip (
    .clk      (datapath_clk),
    .estimate (estimate),
    .tap      (tap)
  );

  // word assembly, loaded in every cycle since only the write cycle reads it
  always_ff @(posedge datapath_clk) begin
    low_tap <= tap;
    tap_wdata <= {tap, low_tap};
  end

endmodule
