`timescale 1ns/1ps

module dmt_lane_tb;

  // clock and reset
  localparam int LANES = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic requester_rst_n = 1'b0;
  real  period_ns = 1.0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // the requester leaves reset one cycle before the lane, so it can ask in the lane's first cycle
  always @(posedge clk) rst_n <= requester_rst_n;

  // sample counts of the model cases, from lane 0's DAC samples
  int case_origin = -1;
  int case_adc_start = 0;
  int case_count;
  int case_adc_index;

  assign case_count = (case_origin < 0) ? -1000000 : u_dac.count[0] - 1 - case_origin;
  assign case_adc_index = (case_origin < 0) ? -1 : u_dac.count[0] - case_origin - case_adc_start;

  // design under test
  logic [7:0]  dac_data;
  logic        dac_valid;
  logic [7:0]  adc_data;
  logic        adc_valid;
  logic [31:0] tx_data;
  logic [2:0]  tx_id_unused;
  logic        tx_last;
  logic        tx_valid;
  logic        tx_ready;
  logic [31:0] rx_data;
  logic        rx_last;
  logic        rx_valid;
  logic        rx_ready;
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        tap_valid;
  logic        tap_write;
  logic [6:0]  tap_addr;
  logic [63:0] tap_wdata;
  logic        tap_ready;
  logic [63:0] tap_rdata;
  logic        tap_pending;
  logic        lane_irq;
  logic [3:0]  scan_out;

  dmt_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .dac_data    (dac_data),
    .dac_valid   (dac_valid),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .tx_data     (tx_data),
    .tx_last     (tx_last),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .rx_data     (rx_data),
    .rx_last     (rx_last),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .tap_valid   (tap_valid),
    .tap_write   (tap_write),
    .tap_addr    (tap_addr),
    .tap_wdata   (tap_wdata),
    .tap_ready   (tap_ready),
    .tap_rdata   (tap_rdata),
    .tap_pending (tap_pending),
    .lane_irq    (lane_irq),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // bench components
  dmt_tb_cfg_master u_cfg (
    .clk       (clk),
    .rst_n     (requester_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  dmt_tb_stream_source #(.DEPTH(65536), .SEED(11)) u_tx (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_count (case_count),
    .tdata  (tx_data),
    .tid    (tx_id_unused),
    .tlast  (tx_last),
    .tvalid (tx_valid),
    .tready (tx_ready)
  );

  dmt_tb_stream_sink #(.DEPTH(65536), .SEED(12)) u_rx (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_count (case_count),
    .tdata  (rx_data),
    .tid    (3'd0),
    .tlast  (rx_last),
    .tvalid (rx_valid),
    .tready (rx_ready)
  );

  dmt_tb_dac_sink #(.LANES(1), .DEPTH(262144)) u_dac (
    .clk       (clk),
    .rst_n     (rst_n),
    .dac_data  (dac_data),
    .dac_valid (dac_valid)
  );

  dmt_tb_adc_source #(.LANES(1)) u_adc (
    .clk        (clk),
    .rst_n      (rst_n),
    .case_index (case_adc_index),
    .dac_data   (dac_data),
    .dac_valid  (dac_valid),
    .adc_data   (adc_data),
    .adc_valid (adc_valid)
  );

  dmt_tb_tap_solver #(.SEED(13)) u_solver (
    .clk         (clk),
    .rst_n       (rst_n),
    .tap_valid   (tap_valid),
    .tap_write   (tap_write),
    .tap_addr    (tap_addr),
    .tap_wdata   (tap_wdata),
    .tap_ready   (tap_ready),
    .tap_rdata   (tap_rdata),
    .tap_pending (tap_pending)
  );

  // lane access for the shared sequences
  task automatic lane_write(input int lane, input logic [11:0] addr, input logic [31:0] data);
    u_cfg.write(addr, data);
  endtask

  task automatic lane_read(input int lane, input logic [11:0] addr, output logic [31:0] data);
    u_cfg.read(addr, data);
  endtask

  `include "dmt_tb_sequences.svh"

  task automatic write_block(input int count);
    logic [31:0] rdata;
    logic error;
    logic done;
    for (int i = 0; i < count; i++) case_access(1'b1, block_addr[i], block_data[i], rdata, error, done);
  endtask

  task automatic reset_lane(input int cycles);
    @(negedge clk);
    requester_rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    forget_traffic();
    requester_rst_n = 1'b1;
    @(negedge clk);
    solves_at_reset = u_solver.solves;
    u_solver.enable = 1'b1;
  endtask

  // transmit ready and the tap bus stay low in reset
  always @(posedge clk) begin
    if (!rst_n && tx_ready && u_dac.reset_cycles >= 1) fail($sformatf("tx_ready high during reset at cycle %0d", cycle));
  end

  task automatic wait_irq(input int lane, input logic level, input string what);
    repeat (8) @(negedge clk);
    if (lane_irq !== level) fail($sformatf("lane_irq is %0d with %s, expected %0d", lane_irq, what, level));
  endtask

  // cfg_ack and the tap bus stay quiet in reset
  always @(posedge clk) begin
    if (!rst_n && cfg_ack && u_dac.reset_cycles >= 1) fail($sformatf("cfg_ack during reset at cycle %0d", cycle));
  end

  // the stand-in solver writes the taps; the lane drops tap_pending right after the last write
  int solves_at_reset = 0;

  task automatic wait_taps(input int lane);
    while (u_solver.solves == solves_at_reset || tap_pending || u_solver.state != 0) @(negedge clk);
    pending_until[lane] = u_solver.last_write_cycle - 1;
    clear_from[lane] = u_solver.pending_low_cycle;
  endtask

  // Model cases: lane 0's part of each case, with the stand-in solver for the top's
  task automatic case_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                             output logic [31:0] rdata, output logic error, output logic done);
    error = 1'b0;
    rdata = '0;
    done = 1'b0;
    if (addr[15:12] == 4'(8 + case_lane)) begin
      if (write) u_cfg.write(addr[11:0], data);
      else u_cfg.read(addr[11:0], rdata);
      done = 1'b1;
    end else if (addr == 16'h000C && write) begin
      u_solver.enable = data[0];
    end
  endtask

  task automatic reset_for_case();
    u_adc.mode[0] = u_adc.SILENT;
    u_solver.idle_percent = 0;
    reset_lane(20);
    u_solver.enable = 1'b0;
  endtask

  // Tests

  task automatic use_loopback(input int delay);
    rx_delay[0] = delay;
    u_adc.mode[0] = u_adc.LOOPBACK;
    u_adc.loop_delay[0] = delay;
  endtask

  // the tightest map of the cycle table with its receive boundary stepped over the period
  task automatic test_workload();
    lane_map[0] = MAP_120_120_12;
    use_loopback(15 * 34);
    offset_stride[0] = 34;
    offset_steps = 16;
    reset_lane(20);
    run_workload();

    // lane 0's part of the four workload cases, on request
    if ($test$plusargs("cases")) begin
      run_case("workload_21x12");
      run_case("workload_240_12");
      run_case("workload_120_120_12_a");
      run_case("workload_120_120_12_b");
    end
    print_figure("symbol_cycles", cycles_max);
    print_figure("busy_cycles", real'(busy_max > case_busy ? busy_max : case_busy));
  endtask

  // rst_n in mid-traffic, with a configuration write and packets both ways in progress
  task automatic test_reset();
    logic [31:0] value;
    logic [63:0] kept;
    int p;

    lane_map[0] = MAP_SPARSE;
    use_loopback(150);
    reset_lane(20);
    load_maps();
    start_transmit(1'b1);
    get_taps();
    p = tx_samples(0) / SYMBOL_SAMPLES;
    lane_read(0, TAPS + 12'd16, value);
    kept[31:0] = value;
    lane_read(0, TAPS + 12'd20, value);
    kept[63:32] = value;
    wait_tx_samples(0, SYMBOL_SAMPLES * (p + 3));
    check_rx_stream(0);

    // hold the receive side inside a packet, then wait for the host inside one
    scan_rx();
    while (u_rx.count == rx_scan) begin
      @(negedge clk);
      scan_rx();
    end
    u_rx.stall = 1'b1;
    while (!(u_tx.tvalid && !u_tx.tlast)) @(negedge clk);
    fork
      lane_write(0, TONE + 12'd8, 32'h5555_AAAA);
    join_none
    repeat (2) @(negedge clk);
    if (!cfg_req) fail("bench found no configuration write in flight at the reset");
    requester_rst_n = 1'b0;
    repeat (30) @(negedge clk);
    if (tx_ready || rx_valid || dac_valid || tap_ready) fail("a port is active during reset");
    u_rx.stall = 1'b0;
    forget_traffic();

    // a request in the first cycle after reset
    fork
      lane_read(0, SHIFTS, value);
    join_none
    @(negedge clk);
    requester_rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    if (!cfg_req || !rst_n) fail("bench did not raise its request in the lane's first cycle after reset");
    wait (u_cfg.done_count == u_cfg.request_count);
    @(negedge clk);
    if (u_cfg.response_data !== SHIFTS_RESET)
      fail($sformatf("SHIFTS read in the first cycle after reset gives 0x%08h", u_cfg.response_data));

    check_reset_values(0, 1'b1);
    lane_read(0, TAPS + 12'd16, value);
    if (value != kept[31:0]) fail($sformatf("tap word 2 low half changed in reset: 0x%08h", value));
    lane_read(0, TAPS + 12'd20, value);
    if (value != kept[63:32]) fail($sformatf("tap word 2 high half changed in reset: 0x%08h", value));

    // streams restart with new packets, on the taps that the reset kept
    load_maps();
    start_transmit(1'b1);
    p = tx_first_symbol[0];
    start_receive(p);
    wait_tx_samples(0, SYMBOL_SAMPLES * (p + 6) + 200);
    stop_traffic();
    expect_flags(2'b00, "after the reset");
    check_rx_stream(0);
    if (rx_good[0] < 4) fail($sformatf("only %0d good packets after the reset", rx_good[0]));
  endtask

  // Configuration reads of TAPS while the solver writes the taps back. Each read takes the tap
  // memory for one cycle and holds the bus off, and afterwards every word must be the one that
  // the solver wrote.
  int write_back_reads = 0;

  task automatic read_taps_in_write_back();
    logic [31:0] value;
    while (!(u_solver.state == u_solver.WRITING && u_solver.word >= 8)) @(negedge clk);
    while (u_solver.state == u_solver.WRITING) begin
      lane_read(0, TAPS + 12'(8 * ((13 * write_back_reads) % 128)), value);
      write_back_reads++;
    end
  endtask

  task automatic check_tap_words();
    logic [63:0] value;
    int wrong;
    wrong = 0;
    for (int w = 0; w < 128; w++) begin
      u_cfg.read64(TAPS + 12'(8 * w), value);
      if (value !== u_solver.tap_value[w]) begin
        if (wrong < 4) $display("BENCH FAIL tap word %0d is 0x%016h, the solver wrote 0x%016h", w, value, u_solver.tap_value[w]);
        wrong++;
      end
    end
    if (wrong > 0) fail($sformatf("%0d tap words differ from the solver's after %0d reads in its write-back", wrong,
                                  write_back_reads));
    if (write_back_reads < 4) fail($sformatf("bench made only %0d TAPS reads during the write-back", write_back_reads));
    $display("tap words checked after %0d TAPS reads during the write-back", write_back_reads);
  endtask

  task automatic test_regs();
    u_adc.mode[0] = u_adc.SILENT;
    reset_lane(20);
    test_lane_registers(0, 1'b1);
  endtask

  // Timed configuration writes
  int   request_edge = 0;
  int   ack_edge = 0;
  logic request_before = 1'b0;

  always @(posedge clk) begin
    request_before <= cfg_req;
    if (cfg_req && !request_before) request_edge <= int'(cycle);
    if (cfg_ack) ack_edge <= int'(cycle);
  end

  int write_latency = 2;

  task automatic measure_write_latency();
    lane_write(0, RX_OFFSET, 32'(rx_delay[0]));
    write_latency = ack_edge - request_edge;
    if (write_latency < 1 || write_latency > 4)
      fail($sformatf("RX_OFFSET write acknowledged %0d cycles after its request", write_latency));
  endtask

  // The requester raises cfg_req at the first edge after the negedge that follows its call.
  task automatic write_acked_at(input logic [11:0] addr, input logic [31:0] data, input int edge_number);
    int call;
    call = edge_number - write_latency - 2;
    @(negedge clk);
    if (int'(cycle) > call) begin
      fail($sformatf("bench too late for a write acknowledged at edge %0d", edge_number));
      return;
    end
    while (int'(cycle) < call) @(negedge clk);
    lane_write(0, addr, data);
    if (ack_edge != edge_number)
      fail($sformatf("bench placed the acknowledge of the write to 0x%03h at edge %0d, not %0d", addr, ack_edge,
                     edge_number));
  endtask

  // The specification gives neither cycle exactly at the ports. The bench takes a write to act in
  // the cycle in which its cfg_ack is high, and a receive sample to be taken in the cycle after
  // the one in which its adc_valid is high, when the lane's pin register holds it. A cycle is
  // named by the edge that ends it.
  function automatic int rx_take_edge(input int n);
    return sample_cycle_ahead(0, n) + 2 + ADC_REGISTERS;
  endfunction

  // The loopback grows by the samples that a moved boundary skips, from sample first on, so the
  // frame opened by the new boundary carries the next transmit symbol whole.
  task automatic lengthen_loop_at(input int first, input int delay);
    while (u_adc.count[0] < first) @(negedge clk);
    if (u_adc.count[0] != first) fail($sformatf("bench missed receive sample %0d for the loopback change", first));
    u_adc.set_delay(0, delay);
  endtask

  task automatic start_loopback_traffic();
    lane_map[0] = MAP_48_60;
    use_loopback(150);
    reset_lane(20);
    load_maps();
    measure_write_latency();
    start_transmit(1'b1);
    get_taps();
  endtask

  task automatic finish_loopback_traffic(input int last_frame, input string where);
    wait_rx_samples(0, rx_delay[0] + SYMBOL_SAMPLES * (last_frame + 1) + RX_DRAIN_SAMPLES);
    stop_traffic();
    check_rx_stream(0);
    expect_flags(2'b00, where);
    if (rx_resync_symbol[0] >= 0)
      fail($sformatf("lane 0 returned no packet for symbol %0d, the first at its new boundary", rx_resync_symbol[0]));
    if (rx_next_symbol[0] <= last_frame)
      fail($sformatf("lane 0 returned packets only up to symbol %0d, expected up to %0d", rx_next_symbol[0] - 1,
                     last_frame));
  endtask

  // A commit in the middle of a frame, with symbol first the first one mapped and demapped with m
  task automatic commit_in_traffic(input int m, output int first);
    int q;
    int frame;
    program_map(0, m);
    wait_tx_window(0, 60, 140, q);
    frame = rx_frame(0);
    if (rx_position(0) < 6 || rx_position(0) > SYMBOL_SAMPLES - 6)
      fail("bench wrote the commit too close to a receive boundary");
    for (int s = q + 2; s < SYMBOLS; s++) symbol_tx_map[0][s] = m;
    for (int s = frame; s < SYMBOLS; s++) symbol_rx_map[0][s] = m;
    ctrl_request(0, 4);
    wait_commit(0);
    first = (q + 2 > frame) ? q + 2 : frame;
  endtask

  // The commit is written just after the boundary that closes frame F, and RX_OFFSET then moves
  // the next boundary 3 samples on. That boundary closes a dropped frame and is the first after the
  // commit, so F keeps the map in place and the frame opened there is the first demapped with m.
  // The transmit side takes m from the symbol decided at its next boundary, three symbols after F.
  task automatic commit_at_dropped_boundary(input int first, input int m, output int frame);
    int boundary;
    int commit_acked;
    int offset_acked;
    int delay;

    program_map(0, m);
    wait_rx_window(0, 100, 300, first, frame);
    boundary = rx_delay[0] + SYMBOL_SAMPLES * (frame + 1);
    offset_acked = rx_take_edge(boundary + 3) - 1;
    commit_acked = offset_acked - write_latency - 4;
    if (commit_acked <= rx_take_edge(boundary))
      fail($sformatf("bench cannot place the commit between the boundaries at samples %0d and %0d", boundary,
                     boundary + 3));
    for (int s = frame + 1; s < SYMBOLS; s++) symbol_rx_map[0][s] = m;
    for (int s = frame + 3; s < SYMBOLS; s++) symbol_tx_map[0][s] = m;

    delay = rx_delay[0] + 3;
    fork
      lengthen_loop_at(boundary, delay);
    join_none
    write_acked_at(CTRL, {30'd0, ctrl_enables[0]} | 32'h0000_0010, commit_acked);
    write_acked_at(RX_OFFSET, 32'(delay), offset_acked);
    rx_delay[0] = delay;
    $display("frame %0d closed at sample %0d (edge %0d), commit acknowledged at edge %0d, RX_OFFSET %0d at edge %0d",
             frame, boundary, rx_take_edge(boundary), commit_acked, delay, offset_acked);
    wait_commit(0);
  endtask

  // Two commits in a row. The first is written in the middle of frame F and switches the receive
  // copy at F's boundary. The second is written as soon as commit_busy reads 0 and switches back
  // at the boundary of a short frame that an RX_OFFSET write then drops, so F must keep the first
  // commit's map even when its decision is still waiting for that map's list. The loopback is
  // lengthened only once the move is known, which puts zeros into the new frame's prefix, so the
  // move must come within the prefix.
  task automatic commit_twice_across_dropped_boundary(input int first, input int m, output int frame);
    int q;
    int boundary;
    int commit_acked;
    int acked;
    int move;
    logic [31:0] value;

    // first commit in the middle of frame F
    program_map(0, m);
    wait_tx_samples(0, SYMBOL_SAMPLES * first);
    wait_tx_window(0, 60, 140, q);
    frame = rx_frame(0);
    if (frame != q || rx_position(0) < 6) fail("bench wrote the first commit outside the frame of its symbol");
    boundary = rx_delay[0] + SYMBOL_SAMPLES * (frame + 1);
    symbol_tx_map[0][q + 2] = m;
    symbol_rx_map[0][frame] = m;
    ctrl_request(0, 4);
    if (tx_samples(0) >= SYMBOL_SAMPLES * (q + 1) - TX_BOUNDARY - 10) fail("bench too slow to commit within one symbol");

    // second commit as soon as the first has ended
    wait_rx_samples(0, boundary + 1);
    do begin
      lane_read(0, STATUS, value);
    end while (value[3] && rx_samples(0) < boundary + 24);

    if (value[3]) begin
      $display("frame %0d closed at sample %0d, second commit left out with commit_busy still 1 at sample %0d", frame,
               boundary, rx_samples(0));
      for (int s = q + 3; s < SYMBOLS; s++) symbol_tx_map[0][s] = m;
      for (int s = frame + 1; s < SYMBOLS; s++) symbol_rx_map[0][s] = m;
    end else begin
      ctrl_request(0, 4);
      commit_acked = ack_edge;

      // the new boundary is the first sample taken after the RX_OFFSET write
      acked = int'(cycle) + write_latency + 3;
      move = 1;
      while (rx_take_edge(boundary + move) <= acked) move++;
      if (rx_samples(0) > boundary + 32)
        fail($sformatf("bench moved the loopback at sample %0d, past the new frame's prefix", rx_samples(0)));
      u_adc.set_delay(0, rx_delay[0] + move);
      write_acked_at(RX_OFFSET, 32'(rx_delay[0] + move), acked);
      rx_delay[0] = rx_delay[0] + move;
      $display("frame %0d closed at sample %0d (edge %0d), second commit acknowledged at edge %0d, RX_OFFSET %0d at edge %0d",
               frame, boundary, rx_take_edge(boundary), commit_acked, rx_delay[0], acked);
    end
    wait_commit(0);
  endtask

  // RX_OFFSET moved to less than a frame after the boundary just passed: written in the cycle
  // after sample b + 2 with the new boundary 2, 4 or 68 samples later, or in the cycle after
  // sample b with the new boundary at b + 1. The frame closed at b and every frame from the new
  // boundary on must come back whole, so the loopback returns every symbol. The last moves come
  // with tone-map commits, and every frame must be demapped with the map of the last commit
  // written before the boundary that closes it.
  task automatic test_offset_after_boundary();
    int gaps [4] = '{2, 4, 68, 0};
    int frame;
    int boundary;
    int move;
    int acked;
    int delay;
    int first;

    start_loopback_traffic();
    wait_rx_window(0, 100, 300, rx_frame(0) + 2, frame);
    check_rx_stream(0);

    foreach (gaps[i]) begin
      wait_rx_window(0, 100, 300, frame + 2, frame);
      boundary = rx_delay[0] + SYMBOL_SAMPLES * (frame + 1);
      if (gaps[i] > 0) begin
        move = gaps[i] + 2;
        acked = rx_take_edge(boundary + 2) + 1;
      end else begin
        move = 1;
        acked = rx_take_edge(boundary) + 1;
      end
      delay = rx_delay[0] + move;
      fork
        lengthen_loop_at(boundary, delay);
      join_none
      write_acked_at(RX_OFFSET, 32'(delay), acked);
      rx_delay[0] = delay;
      $display("frame %0d closed at sample %0d, RX_OFFSET %0d acknowledged at edge %0d, new boundary at sample %0d",
               frame, boundary, delay, acked, boundary + move);
      wait_rx_samples(0, boundary + move + 10);
      check_rx_stream(0);
    end

    // the same move by 3 samples with a commit written in between, from RX_OFFSET 12
    move_offset(0, 12);
    lane_map[0] = MAP_48_60_LOW;
    flat_taps(0);
    commit_in_traffic(MAP_48_60_LOW, first);
    commit_at_dropped_boundary(first, MAP_60_24_LOW, frame);

    // With the full map at this offset the frame before F is still in its demap at the dropped
    // frame's boundary, and its packet must come back whole.
    lane_map[0] = MAP_120_120_12;
    flat_taps(0);
    commit_in_traffic(MAP_120_120_12, first);
    commit_at_dropped_boundary(first + 1, MAP_240_12, frame);

    // a second commit right behind the first, switching back at a dropped frame's boundary
    commit_twice_across_dropped_boundary(frame + 4, MAP_60_24_LOW, frame);

    finish_loopback_traffic(frame + 3, "after RX_OFFSET writes just after a boundary");
    $display("RX_OFFSET writes just after a boundary: %0d packets checked", rx_good[0]);
  endtask

  // RX_OFFSET written in the cycle in which a boundary sample is taken: the frame closed there is
  // dropped and the frame opened there is kept. First the same value again, then a new value
  // whose boundary is the sample of that cycle.
  task automatic test_offset_at_boundary();
    int frame;
    int boundary;
    int acked;
    int delay;

    start_loopback_traffic();
    wait_rx_window(0, 100, 300, rx_frame(0) + 2, frame);
    check_rx_stream(0);

    // same value
    boundary = rx_delay[0] + SYMBOL_SAMPLES * (frame + 1);
    acked = rx_take_edge(boundary);
    write_acked_at(RX_OFFSET, 32'(rx_delay[0]), acked);
    rx_resync_symbol[0] = frame + 1;
    $display("frame %0d closed at sample %0d, RX_OFFSET %0d written again in that cycle (edge %0d)", frame, boundary,
             rx_delay[0], acked);
    wait_rx_window(0, 100, 300, frame + 3, frame);
    check_rx_stream(0);

    // new value, 200 samples into the next frame
    boundary = rx_delay[0] + SYMBOL_SAMPLES * (frame + 1);
    delay = rx_delay[0] + 200;
    acked = rx_take_edge(boundary + 200);
    fork
      lengthen_loop_at(boundary, delay);
    join_none
    write_acked_at(RX_OFFSET, 32'(delay), acked);
    rx_delay[0] = delay;
    $display("RX_OFFSET %0d written in the cycle of its boundary sample %0d (edge %0d)", delay, boundary + 200, acked);

    finish_loopback_traffic(frame + 3, "after RX_OFFSET writes at a boundary");
    $display("RX_OFFSET writes at a boundary: %0d packets checked", rx_good[0]);
  endtask

  // A core reset of one cycle while data symbols leave, at each phase of the sample pacing. The
  // lane leaves reset in the cycle after the one in which rst_n rises, with its ports still at
  // their reset values, and its pacing counter starts there, so the first sample of symbol 0
  // leaves two cycles later.
  task automatic test_one_cycle_reset();
    int low_edge;
    int first;
    logic sent;

    lane_map[0] = MAP_48_60;
    use_loopback(150);
    reset_lane(20);
    for (int phase = 0; phase < 3; phase++) begin
      load_maps();
      start_transmit(1'b1);
      wait_tx_samples(0, SYMBOL_SAMPLES * (tx_first_symbol[0] + 1) + 100);
      check_zero_symbol(0, tx_first_symbol[0], 1'b0);

      // rst_n low at exactly one edge
      low_edge = sample_cycle_ahead(0, u_dac.count[0] + 2) + phase;
      while (int'(cycle) < low_edge - 1) @(negedge clk);
      requester_rst_n = 1'b0;
      @(negedge clk);
      requester_rst_n = 1'b1;
      forget_traffic();

      // ports from the cycle after the one in which rst_n rises
      first = -1;
      for (int e = low_edge + 2; e <= low_edge + 12 && first < 0; e++) begin
        while (int'(cycle) < e) @(negedge clk);
        sent = dac_valid;
        if (sent) first = e;
        if (dac_data !== 8'd0)
          fail($sformatf("dac_data is 0x%02h at edge %0d, %0d after a one-cycle reset at edge %0d", dac_data, e,
                         e - low_edge, low_edge));
        if (e == low_edge + 2 && (sent || tx_ready || rx_valid || tap_ready))
          fail($sformatf("ports not at their reset values after a one-cycle reset at edge %0d: dac_valid %0d tx_ready %0d rx_valid %0d tap_ready %0d",
                         low_edge, sent, tx_ready, rx_valid, tap_ready));
      end
      if (first != low_edge + 4)
        fail($sformatf("first sample after a one-cycle reset at edge %0d leaves at edge %0d, expected %0d", low_edge,
                       first, low_edge + 4));
      $display("one-cycle reset at edge %0d (phase %0d): first sample at edge %0d", low_edge, phase, first);
      solves_at_reset = u_solver.solves;
      u_solver.enable = 1'b1;
      check_reset_values(0, 1'b1);
    end
  endtask

  // Transmit symbols against the model at steady receive offsets

  // The packets and DAC samples of workload_21x12, whose lanes all carry 21 x 12 at 8 bits and
  // gain 128 at the reset shifts. A symbol's samples follow from its packet alone, so any of
  // these packets can be sent in any symbol, whatever the receive side is doing.
  localparam int REFERENCE_PACKETS = 64;
  localparam string REFERENCE_CASE = "workload_21x12";

  logic [31:0] reference_word [REFERENCE_PACKETS][64];
  logic [7:0]  reference_sample [REFERENCE_PACKETS][SYMBOL_SAMPLES];
  int          reference_count = 0;

  task automatic load_reference();
    string folder;
    int dac_first;
    int dac_lines;
    int start;
    int release_count;
    int symbol;
    int line;
    int words;
    int differences;
    logic [15:0] addr;
    logic [31:0] data;
    logic [63:0] expected;

    folder = {"tests/cases/", REFERENCE_CASE, "/"};
    for (int i = 0; i < 4; i++) case_control[i] = '1;
    $readmemh({folder, "control.hex"}, case_control);
    dac_first = int'(case_control[2]);
    dac_lines = int'(case_control[3]) - dac_first;
    if (case_control[3] == '1 || dac_lines > CASE_SAMPLES) begin
      fail($sformatf("case %s has no usable control.hex", REFERENCE_CASE));
      return;
    end
    $readmemh({folder, "dac.hex"}, case_dac);

    // the case must program lane 0 as this run does
    for (int i = 0; i < CASE_OPS; i++) case_op[i] = '0;
    $readmemh({folder, "config.hex"}, case_op);
    differences = 0;
    for (int i = 0; i < CASE_OPS && case_op[i][127:120] != 8'h00; i++) begin
      if (case_op[i][127:120] != 8'h01) continue;
      addr = case_op[i][47:32];
      data = case_op[i][31:0];
      if (addr >= 16'h8800 && addr < 16'h8C00) begin
        expected = map_word[MAP_21X12_FULL][7'((addr - 16'h8800) >> 3)];
        if (data != (addr[2] ? expected[63:32] : expected[31:0])) differences++;
      end
      if (addr == 16'h800C && data != SHIFTS_RESET) differences++;
    end
    if (differences > 0)
      fail($sformatf("case %s programs lane 0 other than 21 x 12 at 8 bits (%0d writes differ)", REFERENCE_CASE,
                     differences));

    // A packet released before B(q) is the one taken there, so it is sent as symbol q + 1.
    reference_count = 0;
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < CASE_WORDS; i++) case_tx[i] = '1;
      $readmemh({folder, $sformatf("tx_%0d.hex", n)}, case_tx);
      start = 0;
      for (int i = 0; i < CASE_WORDS && case_tx[i] != '1 && reference_count < REFERENCE_PACKETS; i++) begin
        if (!case_tx[i][32]) continue;
        words = i - start + 1;
        release_count = int'(case_tx[start][63:40]);
        symbol = (release_count + TX_BOUNDARY) / SYMBOL_SAMPLES + 2;
        line = SYMBOL_SAMPLES * symbol - dac_first;
        if (words != map_packet_words(MAP_21X12_FULL) || line < 0 || line + SYMBOL_SAMPLES > dac_lines) begin
          fail($sformatf("case %s lane %0d packet of %0d words for symbol %0d has no place in its DAC record",
                         REFERENCE_CASE, n, words, symbol));
        end else begin
          for (int w = 0; w < words; w++) reference_word[reference_count][w] = case_tx[start + w][31:0];
          for (int k = 0; k < SYMBOL_SAMPLES; k++)
            reference_sample[reference_count][k] = case_dac[line + k][8 * n +: 8];
          reference_count++;
        end
        start = i + 1;
      end
    end
    if (reference_count < 8) fail($sformatf("case %s gives only %0d packets", REFERENCE_CASE, reference_count));
    $display("%0d packets and their symbols taken from case %s", reference_count, REFERENCE_CASE);
  endtask

  // Each DAC sample is checked as it leaves. Symbols before first_data_symbol must be zero, and
  // symbol first_data_symbol + i carries the bench's packet i.
  logic  tx_check = 1'b0;
  int    first_data_symbol = 0;
  int    offset_in_force = 0;
  string pacing_name = "transmit pacing";
  int    lane_edge_zero = 0;
  logic  rst_before = 1'b0;
  int    symbol_wrong = 0;
  int    samples_shown = 0;
  int    symbols_checked = 0;
  int    symbols_wrong = 0;
  int    symbol_start_cycle = -1;

  function automatic logic [7:0] expected_dac(input int n);
    int symbol;
    symbol = n / SYMBOL_SAMPLES;
    if (symbol < first_data_symbol) return 8'd0;
    return reference_sample[(symbol - first_data_symbol) % reference_count][n % SYMBOL_SAMPLES];
  endfunction

  always @(posedge clk) begin
    int n;
    int symbol;
    int position;
    int lane_cycle;
    int wrong;
    logic [7:0] expected;

    // cycle 0 is the first one after the lane leaves reset
    rst_before <= rst_n;
    if (rst_n && !rst_before) lane_edge_zero <= int'(cycle);
    lane_cycle = int'(cycle) - lane_edge_zero - 1;

    if (rst_n && tx_check && dac_valid) begin
      n = u_dac.count[0];
      symbol = n / SYMBOL_SAMPLES;
      position = n % SYMBOL_SAMPLES;
      expected = expected_dac(n);
      wrong = symbol_wrong + int'(dac_data !== expected);

      if (position == 0) begin
        if (symbol_start_cycle >= 0 && lane_cycle - symbol_start_cycle != 1600)
          fail($sformatf("symbol %0d starts %0d cycles after the one before it", symbol, lane_cycle - symbol_start_cycle));
        symbol_start_cycle <= lane_cycle;
      end

      if (dac_data !== expected) begin
        if (samples_shown < 4)
          $display("BENCH FAIL DAC sample %0d (symbol %0d, position %0d) in cycle %0d is %0d, the transform of its packet gives %0d",
                   n, symbol, position, lane_cycle, $signed(dac_data), $signed(expected));
        samples_shown <= samples_shown + 1;
      end

      if (position == SYMBOL_SAMPLES - 1) begin
        symbols_checked <= symbols_checked + 1;
        if (wrong > 0) begin
          fail($sformatf("symbol %0d (%s) has %0d wrong samples of %0d at RX_OFFSET %0d with %s", symbol,
                         symbol < first_data_symbol ? "zero" : $sformatf("packet %0d", symbol - first_data_symbol),
                         wrong, SYMBOL_SAMPLES, offset_in_force, pacing_name));
          symbols_wrong <= symbols_wrong + 1;
        end
        symbol_wrong <= 0;
      end else begin
        symbol_wrong <= wrong;
      end
    end
  end

  // each received frame gives one packet of map_packet_words words
  logic rx_watch = 1'b0;
  int   rx_words = 0;
  int   rx_packets = 0;

  always @(posedge clk) begin
    if (rst_n && rx_watch && rx_valid && rx_ready) begin
      if (rx_last) begin
        if (rx_words + 1 != map_packet_words(MAP_21X12_FULL))
          fail($sformatf("received packet of %0d words at RX_OFFSET %0d, the map gives %0d", rx_words + 1,
                         offset_in_force, map_packet_words(MAP_21X12_FULL)));
        rx_packets <= rx_packets + 1;
        rx_words <= 0;
      end else begin
        rx_words <= rx_words + 1;
      end
    end
  end

  // a complete packet always waits behind the one in the buffer
  int packets_put = 0;

  task automatic reference_feeder(input int generation);
    int entry;
    int words;
    words = map_packet_words(MAP_21X12_FULL);
    while (feeding && generation == feeder_generation) begin
      while (u_tx.put_count - u_tx.next_word < 2 * words) begin
        entry = packets_put % reference_count;
        for (int w = 0; w < words; w++) u_tx.put(reference_word[entry][w], 3'd0, w == words - 1);
        packets_put++;
      end
      #(200.0 * period_ns);
    end
  endtask

  // Written in this cycle, RX_OFFSET 447 closes its first whole frame 191 cycles before B(5),
  // so the receive chain of that frame runs beside the spread of symbol 6.
  localparam int OFFSET_WRITE_CYCLE = 4908;

  int busy_largest = 0;
  int offset_runs = 0;
  string offsets_wrong [$];

  // One receive offset from reset: the map, flat taps, both enables, then RX_OFFSET written once
  // in cycle OFFSET_WRITE_CYCLE, and every symbol up to the end of symbol 6 + periods checked.
  task automatic run_offset(input int pacing, input int phase, input int offset, input int periods);
    logic [31:0] value;
    int busy;
    int p;
    int wrong_before;

    if (reference_count == 0) return;
    pacing_name = (pacing == u_adc.NOISE_DENSE) ? $sformatf("dense pacing from cycle %0d", phase) : "transmit pacing";
    tx_check = 1'b0;
    rx_watch = 1'b0;
    u_adc.mode[0] = pacing;
    u_adc.dense_phase = phase;
    u_tx.idle_percent = 0;
    u_rx.ready_percent = 100;
    lane_map[0] = MAP_21X12_FULL;
    rx_delay[0] = 0;
    offset_in_force = 0;

    // the receive log is not used here, and a sweep would outgrow it
    rx_scan = u_rx.count;
    rx_log_count[0] = 0;
    reset_lane(20);

    first_data_symbol = 1 << 30;
    symbol_wrong = 0;
    symbol_start_cycle = -1;
    wrong_before = symbols_wrong;
    tx_check = 1'b1;
    rx_watch = 1'b1;
    rx_words = 0;
    rx_packets = 0;
    load_maps();
    measure_write_latency();

    // two packets queued before the enable, so symbol p + 2 carries the first
    wait_tx_window(0, 60, 200, p);
    packets_put = 0;
    feeding = 1'b1;
    feeder_generation++;
    fork
      reference_feeder(feeder_generation);
    join_none
    @(negedge clk);
    set_enables(0, 1'b1, 1'b1);
    first_data_symbol = p + 2;
    if (tx_samples(0) >= SYMBOL_SAMPLES * (p + 1) - TX_BOUNDARY - 10)
      fail("bench too slow to enable transmit within one symbol");

    write_acked_at(RX_OFFSET, 32'(offset), lane_edge_zero + 1 + OFFSET_WRITE_CYCLE);
    offset_in_force = offset;
    rx_delay[0] = offset;

    // BUSY and the flags once the first whole frame at the offset is in its chain
    wait_tx_samples(0, SYMBOL_SAMPLES * 5);
    lane_write(0, BUSY, 32'd0);
    wait_tx_samples(0, SYMBOL_SAMPLES * (7 + periods));
    lane_read(0, BUSY, value);
    busy = int'(value[10:0]);
    if (busy > busy_largest) busy_largest = busy;
    if (busy == 0 || busy > 1600 || value[31:11] != 0)
      fail($sformatf("BUSY reads 0x%08h at RX_OFFSET %0d with %s", value, offset, pacing_name));
    lane_read(0, STATUS, value);
    if (value[1:0] != 0 || value[4])
      fail($sformatf("STATUS reads 0x%02h at RX_OFFSET %0d with %s", value, offset, pacing_name));
    if (rx_packets < periods)
      fail($sformatf("only %0d packets received at RX_OFFSET %0d with %s", rx_packets, offset, pacing_name));
    if (symbols_wrong > wrong_before) offsets_wrong.push_back($sformatf("%0d (%s)", offset, pacing_name));
    if ($test$plusargs("verbose") || symbols_wrong > wrong_before)
      $display("RX_OFFSET %0d with %s: BUSY %0d, %0d packets received, %0d wrong symbols", offset, pacing_name,
               busy, rx_packets, symbols_wrong - wrong_before);

    feeding = 1'b0;
    tx_check = 1'b0;
    rx_watch = 1'b0;
    offset_runs++;
  endtask

  task automatic report_offsets(input string what);
    string list;
    list = "";
    foreach (offsets_wrong[i]) begin
      if (i > 0) list = {list, ","};
      list = {list, " ", offsets_wrong[i]};
    end
    $display("%s: %0d offsets, %0d symbols checked, %0d wrong, BUSY up to %0d", what, offset_runs, symbols_checked,
             symbols_wrong, busy_largest);
    if (offsets_wrong.size() > 0) $display("%s: offsets with wrong symbols:%s", what, list);
  endtask

  // At 445 to 447 with transmit pacing the spread of a symbol has read a bin before the map had
  // written it, and the symbol left with wrong samples. We keep one offset each side as well.
  // Dense bursts that start in cycle 0 of every 50 and ones that start two cycles earlier put
  // the frame's samples in different cycles, so each alignment has its own offsets at risk.
  task automatic test_rx_offset_window();
    int transmit_paced [5] = '{444, 445, 446, 447, 448};
    int dense [3] = '{448, 449, 450};
    int phases [2] = '{0, 48};
    taps_loaded[0] = 1'b0;
    load_reference();
    foreach (transmit_paced[i]) run_offset(u_adc.NOISE_PACED, 0, transmit_paced[i], 4);
    foreach (phases[j]) foreach (dense[i]) run_offset(u_adc.NOISE_DENSE, phases[j], dense[i], 4);
    report_offsets("rx_offset_window");
  endtask

  task automatic test_rx_offset_sweep();
    int first;
    int last;
    int periods;
    int phase;
    string pacing;
    first = 0;
    last = 543;
    periods = 4;
    pacing = "transmit";

    // dense bursts start two cycles ahead of the transmit pacing's blocks of 50 unless told otherwise
    phase = 48;
    void'($value$plusargs("offset_first=%d", first));
    void'($value$plusargs("offset_last=%d", last));
    void'($value$plusargs("periods=%d", periods));
    void'($value$plusargs("pacing=%s", pacing));
    void'($value$plusargs("dense_phase=%d", phase));
    if (pacing != "transmit" && pacing != "dense") begin
      fail($sformatf("unknown pacing %s", pacing));
      return;
    end
    if (watchdog_us < 2.0 * 1.6 * (last - first + 1) * (periods + 9))
      watchdog_us = 2.0 * 1.6 * (last - first + 1) * (periods + 9);
    taps_loaded[0] = 1'b0;
    load_reference();
    for (int k = first; k <= last; k++)
      run_offset(pacing == "dense" ? u_adc.NOISE_DENSE : u_adc.NOISE_PACED, phase, k, periods);
    report_offsets($sformatf("rx_offset_sweep %0d to %0d with %s", first, last, pacing_name));
  endtask

  // Main

  real watchdog_us = 2000.0;

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      // lanes 0, 2, 3 and 7 of the case carry 240 + 12, 21 x 12 at every loading on even first bins,
      // 48 + 60, and 12 + 24 high in the band, whose late receive boundary needs the whole case
      "tonemaps": begin
        case_stop = 4896;
        case_stop_open = 1;
        run_case("tonemaps");
        case_lane = 2;
        run_case("tonemaps");
        case_lane = 3;
        run_case("tonemaps");
        case_lane = 7;
        case_stop = 0;
        run_case("tonemaps");
      end
      "late_host": begin
        case_stop = 5984;
        case_stop_open = 1;
        run_case("late_host");
        case_stop = 0;
        exact_edges = 1'b1;
        edges_only = 1'b1;
        use_loopback(200);
        reset_lane(20);
        test_late_host();
      end
      "rx_stall_loopback": begin
        use_loopback(100);
        reset_lane(20);
        test_rx_stall();
      end
      "rx_stall": run_case("rx_stall");
      "commit_loopback": begin
        use_loopback(300);
        reset_lane(20);
        test_commit();
      end
      "commit": begin
        case_stop = 7616;
        case_stop_open = 2;
        run_case("commit");
      end
      "reset": test_reset();
      "loop": begin
        use_loopback(200);
        reset_lane(20);
        test_loop();
      end
      "training": begin
        fork
          read_taps_in_write_back();
        join_none
        run_case("training");
        check_tap_words();
      end
      "training_loopback": begin
        u_solver.idle_percent = 20;
        use_loopback(260);
        reset_lane(20);
        run_training();
      end
      "late_host_loopback": begin
        exact_edges = 1'b1;
        use_loopback(200);
        reset_lane(20);
        test_late_host();
      end
      "regs": test_regs();
      "offset_after_boundary": test_offset_after_boundary();
      "offset_at_boundary": test_offset_at_boundary();
      "one_cycle_reset": test_one_cycle_reset();
      "rx_offset_window": test_rx_offset_window();
      "rx_offset_sweep": test_rx_offset_sweep();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int first;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_lane=%d", case_lane));
    random_state = random_state ^ 32'(seed);
    build_maps();
    for (int n = 0; n < LANES; n++) begin
      ctrl_enables[n] = 2'b00;
      lane_packet_count[n] = 0;
      rx_log_count[n] = 0;
      rx_good[n] = 0;
      rx_zero[n] = 0;
      rx_delay[n] = 0;
      lane_map[n] = MAP_240_12;
      offset_stride[n] = 32;
      taps_loaded[n] = 1'b0;
    end
    u_rx.ready_percent = 75;
    u_tx.idle_percent = 10;

    // the lane's reset is synchronous, so its outputs settle one cycle after rst_n falls
    u_rx.reset_latency = 1;
    u_dac.reset_latency = 1;
    train_for_taps = 1'b0;

    // a run may name several tests, each of which starts from its own reset
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    repeat (10) @(negedge clk);
    errors += u_cfg.errors + u_rx.errors + u_dac.errors + u_solver.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));

    // checked once a microsecond, because a sweep sets its own limit after it starts
    while ($realtime < watchdog_us * 1000.0) #1000.0;
    $display("BENCH FAIL watchdog: test %s still running after %0.0f us", test_name, watchdog_us);
    $finish;
  end

endmodule
