`timescale 1ns/1ps

module dmt_top_tb;

  localparam int LANES = 8;

  // top registers
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] IRQ_STATUS = 16'h0004;
  localparam logic [15:0] IRQ_MASK = 16'h0008;
  localparam logic [15:0] SOLVER = 16'h000C;
  localparam logic [15:0] CORE_STATUS = 16'h0010;
  localparam logic [31:0] ID_VALUE = 32'h444D_5401;

  // clocks, asynchronous to each other
  logic clk = 1'b0;
  logic hclk = 1'b0;
  real  period_ns = 1.0;
  real  hclk_ns = 4.01;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    #0.37;
    forever #(hclk_ns / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // resets; the AHB master leaves reset one hclk cycle before the slave
  logic rst_n = 1'b0;
  logic master_reset_n = 1'b0;
  logic hresetn = 1'b0;

  always @(posedge hclk) hresetn <= master_reset_n;

  // sample counts of the model cases, from lane 0's DAC samples
  int case_origin = -1;
  int case_adc_start = 0;
  int case_count;
  int case_adc_index;

  assign case_count = (case_origin < 0) ? -1000000 : u_dac.count[0] - 1 - case_origin + case_count_base;
  assign case_adc_index = (case_origin < 0) ? -1 : u_dac.count[0] - case_origin + case_count_base - case_adc_start;

  // design under test
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;
  logic [31:0] s_axis_tdata;
  logic [2:0]  s_axis_tid;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [2:0]  m_axis_tid;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [63:0] dac_data;
  logic [7:0]  dac_valid;
  logic [63:0] adc_data;
  logic [7:0]  adc_valid;
  logic [33:0] scan_out;

  dmt_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hmastlock     (hmastlock),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .dac_data      (dac_data),
    .dac_valid     (dac_valid),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .scan_en       (1'b0),
    .scan_in       (34'd0),
    .scan_out      (scan_out)
  );

  // bench components
  dmt_tb_ahb_master u_ahb (
    .hclk           (hclk),
    .master_reset_n (master_reset_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hmastlock      (hmastlock),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp)
  );

  dmt_tb_stream_source #(.DEPTH(65536), .SEED(21)) u_tx (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_count (case_count),
    .tdata  (s_axis_tdata),
    .tid    (s_axis_tid),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  dmt_tb_stream_sink #(.DEPTH(65536), .SEED(22)) u_rx (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_count (case_count),
    .tdata  (m_axis_tdata),
    .tid    (m_axis_tid),
    .tlast  (m_axis_tlast),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready)
  );

  dmt_tb_dac_sink #(.LANES(LANES), .DEPTH(262144)) u_dac (
    .clk       (clk),
    .rst_n     (rst_n),
    .dac_data  (dac_data),
    .dac_valid (dac_valid)
  );

  dmt_tb_adc_source #(.LANES(LANES)) u_adc (
    .clk        (clk),
    .rst_n      (rst_n),
    .case_index (case_adc_index),
    .dac_data   (dac_data),
    .dac_valid  (dac_valid),
    .adc_data   (adc_data),
    .adc_valid (adc_valid)
  );

  // AHB access for the shared sequences
  function automatic logic [15:0] window(input int lane, input logic [11:0] addr);
    return 16'h8000 + 16'(lane) * 16'h1000 + {4'd0, addr};
  endfunction

  task automatic lane_write(input int lane, input logic [11:0] addr, input logic [31:0] data);
    u_ahb.write(window(lane, addr), data);
  endtask

  task automatic lane_read(input int lane, input logic [11:0] addr, output logic [31:0] data);
    u_ahb.read(window(lane, addr), data);
  endtask

  task automatic top_read(input logic [15:0] addr, output logic [31:0] data);
    u_ahb.read(addr, data);
  endtask

  task automatic top_write(input logic [15:0] addr, input logic [31:0] data);
    u_ahb.write(addr, data);
  endtask

  // the shared sequences see the die's pins, with the top's converter registers
  `define DMT_TB_DIE
  `include "dmt_tb_sequences.svh"

  // queued writes go out back to back, and every one must end with OKAY
  task automatic write_block(input int count);
    u_ahb.begin_batch();
    for (int i = 0; i < count; i++) u_ahb.queue(1'b1, block_addr[i], block_data[i], 3'd2);
    u_ahb.wait_batch();
    for (int i = 0; i < count; i++)
      if (u_ahb.slot_error[i]) fail($sformatf("AHB write to 0x%04h ended with ERROR", block_addr[i]));
  endtask

  task automatic expect_top(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    top_read(addr, value);
    if (value !== expected) fail($sformatf("%s at 0x%04h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  // a lane interrupt is seen in IRQ_STATUS, and on irq when its mask bit is set
  task automatic wait_irq(input int lane, input logic level, input string what);
    logic [31:0] value;
    top_write(IRQ_MASK, 32'(1) << lane);
    repeat (4) @(negedge hclk);
    top_read(IRQ_STATUS, value);
    if (value[lane] !== level) fail($sformatf("IRQ_STATUS bit %0d is %0d with %s, expected %0d", lane, value[lane], what, level));
    repeat (4) @(negedge hclk);
    if (irq !== level) fail($sformatf("irq is %0d with lane %0d %s, expected %0d", irq, lane, what, level));
    top_write(IRQ_MASK, 32'd0);
    repeat (4) @(negedge hclk);
    if (irq !== 1'b0) fail("irq stays high with IRQ_MASK clear");
  endtask

  // Resets

  int core_reset_latency = 8;

  // The die's DAC pins are 0 from edge 6 of a core reset: rst_n takes three stages to reach a
  // lane, whose converter outputs take it directly, and the top's DAC register adds one.
  localparam int DAC_RESET_LATENCY = 5;

  task automatic wait_core_ready();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      top_read(CORE_STATUS, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 100);
    if (value[0] !== 1'b1) fail("CORE_STATUS never reads 1 after the core reset");
  endtask

  task automatic reset_core(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    forget_traffic();
    wait_core_ready();
  endtask

  task automatic start_fabric();
    @(negedge hclk);
    master_reset_n = 1'b1;
    repeat (2) @(negedge hclk);
  endtask

  // the core's stream and converter outputs are quiet in reset, after the synchronizer
  int core_reset_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_cycles <= core_reset_cycles + 1;
      if (core_reset_cycles >= core_reset_latency && s_axis_tready)
        fail($sformatf("s_axis_tready high during core reset at cycle %0d", cycle));
    end else begin
      core_reset_cycles <= 0;
    end
  end

  // dac_data holds its value between samples, checked once the lanes have left reset
  logic [63:0] dac_last;
  int core_run_cycles = 0;
  int dac_hold_errors = 0;

  always @(posedge clk) begin
    dac_last <= dac_data;
    if (!rst_n) begin
      core_run_cycles <= 0;
    end else begin
      core_run_cycles <= core_run_cycles + 1;
      if (core_run_cycles > core_reset_latency + 2) begin
        for (int n = 0; n < LANES; n++) begin
          if (!dac_valid[n] && dac_data[8*n +: 8] !== dac_last[8*n +: 8]) begin
            if (dac_hold_errors < 4)
              fail($sformatf("lane %0d dac_data changed from 0x%02h to 0x%02h without dac_valid at cycle %0d",
                             n, dac_last[8*n +: 8], dac_data[8*n +: 8], cycle));
            else errors++;
            dac_hold_errors++;
          end
        end
      end
    end
  end

  // hreadyout high and OKAY while hresetn is low, after its synchronizer
  int fabric_reset_cycles = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      fabric_reset_cycles <= fabric_reset_cycles + 1;
      if (fabric_reset_cycles >= 3 && (!hreadyout || hresp))
        fail("hreadyout low or hresp high during fabric reset");
    end else begin
      fabric_reset_cycles <= 0;
    end
  end

  // Common set-up: loopback on every lane at its own delay, both resets released

  task automatic use_loopback(input int lane, input int delay);
    rx_delay[lane] = delay;
    u_adc.mode[lane] = u_adc.LOOPBACK;
    u_adc.loop_delay[lane] = delay;
  endtask

  task automatic bring_up();
    start_fabric();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    top_write(SOLVER, 32'd1);
  endtask

  // poll STATUS.tap_pending; an access spans the moment that the lane answered
  task automatic wait_taps(input int lane);
    logic [31:0] value;
    int start;
    int polls;
    pending_until[lane] = frame_close_cycle(lane, training_symbol);
    polls = 0;
    forever begin
      start = int'(cycle);
      lane_read(lane, STATUS, value);
      if (!value[2]) break;
      pending_until[lane] = start;
      polls++;
      if (polls == 400) begin
        fail($sformatf("lane %0d tap_pending still set after %0d polls", lane, polls));
        break;
      end
    end
    clear_from[lane] = int'(cycle);
  endtask

  // Model cases, each from reset of both domains. The last BUSY read of each lane is kept for
  // the workload's own check.
  logic [31:0] case_busy_read [LANES] = '{default: '0};

  task automatic case_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                             output logic [31:0] rdata, output logic error, output logic done);
    u_ahb.access(write, addr, data, 3'd2, rdata, error);
    done = 1'b1;
    if (!write && addr[15] && addr[11:0] == BUSY) case_busy_read[addr[14:12]] = rdata;
  endtask

  // A busy lane runs both 256-point transforms in each period, four stages of 64 radix-4
  // butterflies each, and the butterfly takes at most one of them a cycle.
  localparam int BUSY_FLOOR = 512;
  localparam int BUSY_LIMIT = 1600;

  task automatic check_case_busy();
    int busy;
    for (int n = 0; n < LANES; n++) begin
      busy = int'(case_busy_read[n][10:0]);
      if (case_busy_read[n][31:11] != '0 || busy < BUSY_FLOOR || busy > BUSY_LIMIT)
        fail($sformatf("lane %0d BUSY reads 0x%08h in the workload, expected %0d to %0d cycles",
                       n, case_busy_read[n], BUSY_FLOOR, BUSY_LIMIT));
    end
  endtask

  // SOLVER while the training case solves: every lane must be seen busy, each in one unbroken run
  int solver_watch_from = 1800;
  int solver_watch_to = 2900;

  task automatic watch_case_solver();
    logic [31:0] value;
    logic [LANES-1:0] finished;
    int current;
    int polls;
    finished = '0;
    current = -1;
    polls = 0;
    wait (case_origin >= 0);
    while (case_now() < solver_watch_from) @(negedge clk);
    while (case_now() < solver_watch_to) begin
      top_read(SOLVER, value);
      polls++;
      if (value[31:13] != '0 || value[11] || value[7:1] != '0)
        fail($sformatf("SOLVER reads 0x%08h while the lanes train", value));
      if (!value[12]) continue;
      if (int'(value[10:8]) != current) begin
        if (finished[value[10:8]])
          fail($sformatf("SOLVER shows lane %0d busy again after it was solved", value[10:8]));
        if (current >= 0) finished[current] = 1'b1;
        current = int'(value[10:8]);
      end
    end
    if (current >= 0) finished[current] = 1'b1;
    $display("SOLVER polled %0d times, lanes seen busy 0b%08b", polls, finished);
    if (finished != '1) fail($sformatf("SOLVER showed lanes 0b%08b busy while all eight trained", finished));
  endtask

  task automatic reset_for_case();
    @(negedge clk);
    rst_n = 1'b0;
    master_reset_n = 1'b0;
    for (int n = 0; n < LANES; n++) u_adc.mode[n] = u_adc.SILENT;
    repeat (8) @(negedge hclk);
    forget_traffic();
    start_fabric();
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  // Core reset of a case at an exact edge (operation 0x08). rst_n is first seen low `delay` edges
  // after the edge of DAC sample `after_count` of lane 0, for `hold` edges, and the first DAC
  // sample after the release gets count `resume`. Around it the ADC pins are driven and the DAC
  // pins compared at every edge from the case's reset files, whose edge 1 is the first that
  // samples rst_n low.
  logic [71:0] reset_dac [CASE_SAMPLES];
  int          reset_dac_first = 0;
  longint      reset_dac_from = -1;
  int          reset_dac_lines = 0;
  int          reset_dac_checked = 0;
  int          reset_dac_wrong = 0;

  always @(posedge clk) begin
    longint line;
    line = cycle - reset_dac_from;
    if (reset_dac_from >= 0 && line >= 0 && line < reset_dac_lines) begin
      reset_dac_checked <= reset_dac_checked + 1;
      if ({dac_valid, dac_data} !== reset_dac[line]) begin
        if (reset_dac_wrong < 4)
          $display("BENCH FAIL case %s edge %0d of the core reset: dac_valid 0b%08b dac_data 0x%016h, model 0b%08b 0x%016h",
                   case_name, line + reset_dac_first, dac_valid, dac_data, reset_dac[line][71:64], reset_dac[line][63:0]);
        reset_dac_wrong <= reset_dac_wrong + 1;
      end
    end
  end

  task automatic case_core_reset(input int after_count, input int delay, input int hold, input int resume);
    logic [31:0] control [4];
    string folder;
    longint edge_one;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 4; i++) control[i] = '1;
    $readmemh({folder, "reset_control.hex"}, control);
    if (control[3] == '1 || int'(control[1]) > CASE_SAMPLES || int'(control[3]) > CASE_SAMPLES) begin
      fail($sformatf("case %s has no usable reset_control.hex", case_name));
      return;
    end
    for (int i = 0; i < CASE_SAMPLES; i++) begin
      u_adc.timed_sample[i] = '0;
      reset_dac[i] = '1;
    end
    $readmemh({folder, "reset_adc.hex"}, u_adc.timed_sample);
    $readmemh({folder, "reset_dac.hex"}, reset_dac);

    // bench cycle of edge 1, and of the first line of each file
    edge_one = longint'(u_dac.sample_cycle[0][record_index(after_count)]) + delay;
    u_adc.timed_first = int'(edge_one - 1 + $signed(control[0]));
    u_adc.timed_lines = int'(control[1]);
    reset_dac_first = int'($signed(control[2]));
    reset_dac_from = edge_one - 1 + $signed(control[2]);
    reset_dac_lines = int'(control[3]);
    reset_dac_checked = 0;
    reset_dac_wrong = 0;
    if (u_adc.timed_first < cycle || reset_dac_from < cycle)
      fail($sformatf("case %s reached its core reset in cycle %0d, after its first timed line", case_name, cycle));

    while (cycle < edge_one) @(negedge clk);
    rst_n = 1'b0;
    case_origin = 0;
    case_count_base = resume;
    forget_staging();
    repeat (hold) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // every timed line was driven and compared, and the pins matched the model in each
  task automatic check_reset_pins();
    if (reset_dac_lines == 0)
      fail("the case ran no core reset");
    else if (reset_dac_checked != reset_dac_lines)
      fail($sformatf("DAC pins compared at %0d of the %0d edges of the core reset", reset_dac_checked, reset_dac_lines));
    else if (reset_dac_wrong > 0)
      fail($sformatf("DAC pins differ from the model at %0d edges of the core reset", reset_dac_wrong));
    $display("core reset: DAC pins compared at %0d edges, ADC pins driven at %0d", reset_dac_checked, u_adc.timed_lines);
    u_adc.timed_lines = 0;
    reset_dac_from = -1;
  endtask

  // The case holds the long stall of lane 0 until the next demap has ended. We end it 330 samples
  // earlier, while that demap runs, which must give the same words: the cut packet is closed when
  // the demap starts, and the next one is offered only once the demap has ended.
  int stall_early = 330;

  task automatic end_stall_early();
    void'($value$plusargs("stall_early=%d", stall_early));
    wait (case_origin >= 0);
    for (int i = 0; i < u_rx.stall_count; i++)
      if (u_rx.stall_entry[i][63:56] == 8'd2) begin
        u_rx.stall_entry[i][23:0] = u_rx.stall_entry[i][23:0] - 24'(stall_early);
        $display("long stall of lane %0d ends at count %0d", u_rx.stall_entry[i][55:48], u_rx.stall_entry[i][23:0]);
      end
  endtask

  // Tests

  // the lanes of one map share its sixteen offsets, 34 samples apart, each lane stepping down by
  // the number of lanes of its map
  task automatic test_workload();
    int maps [3] = '{MAP_240_12, MAP_120_120_12, MAP_21X12};
    int group;
    int index;
    offset_steps = 8;
    for (int n = 0; n < LANES; n++) begin
      group = (LANES - 1 - n % 3) / 3 + 1;
      index = n / 3;
      lane_map[n] = maps[n % 3];
      use_loopback(n, 34 * (index + group * ((15 - index) / group)));
      offset_stride[n] = 34 * group;
    end
    bring_up();
    run_workload();
    print_figure("symbol_cycles", cycles_max);
    print_figure("busy_cycles", real'(busy_max));
  endtask

  // the solver takes the pending lanes one at a time, lowest first
  task automatic watch_solver(input int until_sample);
    logic [31:0] value;
    int last_lane;
    int lanes_seen;
    last_lane = -1;
    lanes_seen = 0;
    while (tx_samples(0) < until_sample) begin
      top_read(SOLVER, value);
      if (value[12]) begin
        if (int'(value[11:8]) < last_lane)
          fail($sformatf("solver went from lane %0d back to lane %0d", last_lane, value[11:8]));
        if (int'(value[11:8]) != last_lane) lanes_seen++;
        last_lane = int'(value[11:8]);
      end
    end
    if (lanes_seen < 2) fail($sformatf("SOLVER showed only %0d lanes busy while eight trained", lanes_seen));
  endtask

  task automatic test_training();
    for (int n = 0; n < LANES; n++) use_loopback(n, 37 * n + 20);
    bring_up();
    load_maps();
    start_transmit(1'b1);
    fork
      watch_solver(SYMBOL_SAMPLES * (tx_samples(0) / SYMBOL_SAMPLES + 5));
    join_none
    train_all(1'b1);
    wait_rx_after_training();
    stop_traffic();
    expect_flags(2'b00, "after training");
    for (int n = 0; n < LANES; n++) begin
      check_first_after_training(n);
      check_rx_stream(n);
      if (rx_good[n] < 2) fail($sformatf("lane %0d returned only %0d good packets after training", n, rx_good[n]));
      if (rx_next_symbol[n] < training_symbol + 4)
        fail($sformatf("lane %0d returned packets only up to symbol %0d after training", n, rx_next_symbol[n] - 1));
    end
    check_model_taps();
  endtask

  // the model's taps for the loopback channel, when the vectors give them
  task automatic check_model_taps();
  endtask

  // rst_n alone in mid-traffic, with an AHB write in flight and packets in progress both ways
  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] kept_low;
    logic [31:0] kept_high;
    logic error;
    int p;
    int polls;

    for (int n = 0; n < LANES; n++) use_loopback(n, 40 * n + 260);
    bring_up();
    load_maps();
    start_transmit(1'b1);
    get_taps();
    lane_read(0, TAPS + 12'd80, kept_low);
    lane_read(0, TAPS + 12'd84, kept_high);

    // hold m_axis inside a packet, wait for s_axis inside one, and start a lane write
    scan_rx();
    while (u_rx.count == rx_scan) begin
      @(negedge clk);
      scan_rx();
    end
    u_rx.stall = 1'b1;
    while (!(s_axis_tvalid && !s_axis_tlast)) @(negedge clk);
    u_ahb.begin_batch();
    u_ahb.queue(1'b1, window(4, IRQ_ENABLE), 32'h0000_001F, 3'd2);
    while (!u_ahb.data_active) @(negedge clk);
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    u_ahb.wait_batch();
    if (!u_ahb.slot_error[0]) fail("a lane write in flight at the core reset completed without ERROR");

    // in reset: global registers answer, lane windows give ERROR
    expect_top(ID, ID_VALUE, "ID during core reset");
    expect_top(CORE_STATUS, 32'd0, "CORE_STATUS during core reset");
    expect_top(IRQ_STATUS, 32'd0, "IRQ_STATUS during core reset");
    top_read(SOLVER, value);
    if (value[12:8] != 0) fail($sformatf("SOLVER reads 0x%08h during core reset", value));
    u_ahb.access(1'b0, window(1, SHIFTS), 32'd0, 3'd2, value, error);
    if (!error) fail("lane read during core reset completed without ERROR");
    u_ahb.access(1'b1, window(6, IRQ_ENABLE), 32'h0000_0003, 3'd2, value, error);
    if (!error) fail("lane write during core reset completed without ERROR");
    skip_cycles(100);
    u_rx.stall = 1'b0;
    forget_traffic();

    // an access in the first hclk cycle after rst_n rises meets a core still in reset
    u_ahb.begin_batch();
    u_ahb.queue(1'b0, window(1, SHIFTS), 32'd0, 3'd2);
    @(posedge hclk);
    #0.1;
    rst_n = 1'b1;
    u_ahb.wait_batch();
    if (!u_ahb.slot_error[0] && u_ahb.slot_rdata[0] !== SHIFTS_RESET)
      fail($sformatf("lane read in the first cycle after the core reset gave OKAY with 0x%08h", u_ahb.slot_rdata[0]));
    $display("lane read in the first cycle after the core reset: %s", u_ahb.slot_error[0] ? "ERROR" : "OKAY");

    // the access right after CORE_STATUS turns 1 completes
    polls = 0;
    do begin
      u_ahb.begin_batch();
      u_ahb.queue(1'b0, CORE_STATUS, 32'd0, 3'd2);
      u_ahb.queue(1'b0, window(1, SHIFTS), 32'd0, 3'd2);
      u_ahb.wait_batch();
      polls++;
    end while (u_ahb.slot_rdata[0] !== 32'd1 && polls < 50);
    if (u_ahb.slot_rdata[0] !== 32'd1) fail("CORE_STATUS never reads 1 after the core reset");
    else if (u_ahb.slot_error[1] || u_ahb.slot_rdata[1] !== SHIFTS_RESET)
      fail("lane read right after CORE_STATUS reads 1 did not complete with SHIFTS");

    // the lanes start over from their reset values, the memories kept
    for (int n = 0; n < lanes_used; n++) check_reset_values(n, n == 0);
    expect_read(0, TAPS + 12'd80, kept_low, "tap word 10 low after the core reset");
    expect_read(0, TAPS + 12'd84, kept_high, "tap word 10 high after the core reset");
    top_write(SOLVER, 32'd1);
    load_maps();
    start_transmit(1'b1);
    p = tx_first_symbol[0];
    start_receive(p);
    wait_tx_samples(0, SYMBOL_SAMPLES * (p + 4) + 100);
    stop_traffic();
    expect_flags(2'b00, "after the core reset");
    for (int n = 0; n < lanes_used; n++) begin
      check_rx_stream(n);
      if (rx_good[n] < 1) fail($sformatf("lane %0d returned no good packet after the core reset", n));
    end
  endtask

  // hresetn alone in mid-traffic: the core keeps streaming and keeps its configuration
  task automatic test_fabric_reset();
    logic [31:0] value;
    logic [31:0] tone_low;
    int p;

    for (int n = 0; n < LANES; n++) use_loopback(n, 30 * n + 230);
    bring_up();
    load_maps();
    start_transmit(1'b1);
    get_taps();
    top_write(IRQ_MASK, 32'h0000_00A5);
    lane_read(0, TONE + 12'd16, tone_low);
    p = tx_samples(0) / SYMBOL_SAMPLES;

    // a lane write in flight when hresetn falls
    u_ahb.begin_batch();
    u_ahb.queue(1'b1, window(2, IRQ_ENABLE), 32'h0000_0003, 3'd2);
    while (!u_ahb.data_active) @(negedge hclk);
    @(negedge hclk);
    master_reset_n = 1'b0;
    u_ahb.wait_batch();
    repeat (30) @(negedge hclk);

    // the first transfer after release is in the first cycle with hresetn high
    u_ahb.begin_batch();
    u_ahb.queue(1'b1, window(5, IRQ_ENABLE), 32'h0000_0005, 3'd2);
    u_ahb.queue(1'b0, window(5, IRQ_ENABLE), 32'd0, 3'd2);
    master_reset_n = 1'b1;
    u_ahb.wait_batch();
    if (u_ahb.slot_error[0] || u_ahb.slot_error[1] || u_ahb.slot_rdata[1] !== 32'h0000_0005)
      fail($sformatf("transfers in the first cycles after the fabric reset gave %0d, %0d, 0x%08h",
                     u_ahb.slot_error[0], u_ahb.slot_error[1], u_ahb.slot_rdata[1]));
    if (u_ahb.slot_address_cycle[0] != u_ahb.reset_release_cycle)
      fail("bench did not place its transfer in the first cycle after hresetn rose");

    expect_top(IRQ_MASK, 32'd0, "IRQ_MASK after the fabric reset");
    top_read(SOLVER, value);
    if (value[0] || value[12]) fail($sformatf("SOLVER reads 0x%08h after the fabric reset, enable and busy expected 0", value));
    top_write(SOLVER, 32'd1);
    top_read(16'h8000 + 16'h2000 + 16'(IRQ_ENABLE), value);
    if (value != 32'd0 && value != 32'd3) fail($sformatf("lane 2 IRQ_ENABLE reads 0x%08h after a dropped write", value));
    expect_read(0, TONE + 12'd16, tone_low, "tone word 2 after the fabric reset");
    for (int n = 0; n < lanes_used; n++) begin
      expect_read(n, CTRL, 32'h0000_0003, "CTRL after the fabric reset");
      expect_read(n, RX_OFFSET, 32'(rx_delay[n]), "RX_OFFSET after the fabric reset");
    end

    // no symbol lost on either side
    wait_tx_samples(0, SYMBOL_SAMPLES * (p + 3));
    stop_traffic();
    expect_flags(2'b00, "after the fabric reset");
    for (int n = 0; n < lanes_used; n++) check_rx_stream(n);
  endtask

  // A received word waits on m_axis when rst_n falls. rst_n is also ARESETn of the host streams,
  // and AXI4-Stream wants TVALID low in reset, so m_axis_tvalid may still be high at the edge
  // that first samples rst_n low (edge 1) but must be low from edge 2 until the core is running.
  task automatic test_host_stream_reset();
    int hold;
    int waited;
    int first_high;
    int last_high;
    int high_edges;

    lanes_used = 1;
    use_loopback(0, 20);
    u_rx.stall = 1'b1;
    start_fabric();
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();

    // one sparse map and receive on lane 0, committed before the first whole frame closes
    program_map(0, MAP_SPARSE);
    lane_write(0, CTRL, 32'h0000_0012);
    waited = 0;
    while (!m_axis_tvalid && waited < 8000) begin
      @(negedge clk);
      waited++;
    end
    if (!m_axis_tvalid) begin
      fail("no received word reached m_axis within 8000 cycles of the map commit");
      return;
    end
    repeat (10) @(negedge clk);
    if (!m_axis_tvalid || m_axis_tready) begin
      fail("the received word does not wait on m_axis with m_axis_tready low");
      return;
    end

    // the value seen after edge k - 1 is the one that edge k samples
    hold = 12;
    first_high = 0;
    last_high = 0;
    high_edges = 0;
    rst_n = 1'b0;
    for (int k = 2; k <= hold + 8; k++) begin
      @(negedge clk);
      if (m_axis_tvalid) begin
        if (high_edges == 0) first_high = k;
        last_high = k;
        high_edges++;
      end
      if (k == hold + 1) rst_n = 1'b1;
    end
    if (high_edges > 0)
      fail($sformatf("m_axis_tvalid high at %0d edges of the core reset, edges %0d to %0d after the first that samples rst_n low, expected low from edge 2",
                     high_edges, first_high, last_high));
    $display("core reset with a word on m_axis: m_axis_tvalid high at %0d edges from edge 2", high_edges);
  endtask

  // the lane field is free while busy is low
  function automatic logic solver_read_fits(input logic [31:0] value, input logic [31:0] busy_value);
    if (value[12]) return value == busy_value;
    return {value[31:12], value[7:0]} == {20'd0, 8'd1};
  endfunction

  // One lane trains, then SOLVER.enable is written and SOLVER read back to back. Busy must
  // come with that lane's number in every read, including the first read that shows it.
  task automatic test_solver_busy_lane(input int lane);
    logic [31:0] value;
    logic [31:0] busy_value;
    int polls;
    int reads;
    int busy_reads;
    int wrong_reads;

    use_loopback(lane, 20);
    start_fabric();
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();

    // the training frame is the first whole frame, closed by receive sample 544
    lane_write(lane, CTRL, 32'h0000_0008);
    wait_rx_samples(lane, SYMBOL_SAMPLES + 1);
    polls = 0;
    do begin
      lane_read(lane, STATUS, value);
      polls++;
    end while (!value[2] && polls < 400);
    if (!value[2]) begin
      fail($sformatf("lane %0d tap_pending not set after its training frame", lane));
      return;
    end
    for (int n = 0; n < LANES; n++)
      if (n != lane) expect_status(n, 32'd0, 32'h0000_0004, "with one other lane trained");
    expect_top(SOLVER, 32'd0, "SOLVER before the enable");

    // the enable write, then a read in every hclk cycle
    busy_value = 32'h0000_1001 | (32'(lane) << 8);
    reads = 60;
    u_ahb.begin_batch();
    u_ahb.queue(1'b1, SOLVER, 32'd1, 3'd2);
    for (int i = 0; i < reads; i++) u_ahb.queue(1'b0, SOLVER, 32'd0, 3'd2);
    u_ahb.wait_batch();
    busy_reads = 0;
    wrong_reads = 0;
    for (int i = 1; i <= reads; i++) begin
      value = u_ahb.slot_rdata[i];
      if (u_ahb.slot_error[i]) begin
        fail($sformatf("SOLVER read %0d after the enable ended with ERROR", i));
      end else if (!solver_read_fits(value, busy_value)) begin
        if (wrong_reads < 4)
          fail($sformatf("SOLVER read %0d after the enable gave 0x%08h, busy with lane %0d where lane %0d is solved",
                         i, value, value[11:8], lane));
        else errors++;
        wrong_reads++;
      end else if (value[12]) begin
        busy_reads++;
      end
    end

    // then until the solve ends
    polls = 0;
    do begin
      top_read(SOLVER, value);
      polls++;
      if (!solver_read_fits(value, busy_value)) begin
        fail($sformatf("SOLVER reads 0x%08h while lane %0d is solved", value, lane));
        break;
      end
      if (value[12]) busy_reads++;
    end while (value[12] && polls < 200);
    if (value[12]) fail("SOLVER still busy 200 reads after the enable");
    if (busy_reads == 0) fail($sformatf("SOLVER never showed busy while lane %0d was solved", lane));
    expect_status(lane, 32'd0, 32'h0000_0004, "after its solve");
    $display("SOLVER busy in %0d reads, %0d wrong", busy_reads, wrong_reads);
  endtask

  // hresetn low at `edges` hclk edges, and a transfer to IRQ_MASK whose address phase is sampled
  // by the first edge with hresetn high. The reset must act first: a read returns 0 and a write
  // stays.
  task automatic short_fabric_reset(input int edges, input logic write);
    logic [31:0] value;
    string what;
    if (write) what = "IRQ_MASK write";
    else what = "IRQ_MASK read";
    if (edges == 1) what = {what, " in the first cycle after a fabric reset of 1 cycle"};
    else what = {what, $sformatf(" in the first cycle after a fabric reset of %0d cycles", edges)};
    top_write(IRQ_MASK, 32'h0000_00BF);
    top_write(SOLVER, 32'd1);
    expect_top(IRQ_MASK, 32'h0000_00BF, "IRQ_MASK before the fabric reset");

    @(negedge hclk);
    master_reset_n = 1'b0;
    repeat (edges - 1) @(negedge hclk);
    u_ahb.begin_batch();
    u_ahb.queue(write, IRQ_MASK, 32'h0000_005A, 3'd2);
    master_reset_n = 1'b1;
    u_ahb.wait_batch();
    if (u_ahb.slot_address_cycle[0] != u_ahb.reset_release_cycle)
      fail("bench did not place its transfer in the first cycle after hresetn rose");
    if (u_ahb.slot_error[0])
      fail($sformatf("%s ended with ERROR", what));
    else if (!write && u_ahb.slot_rdata[0] !== 32'd0)
      fail($sformatf("%s returned 0x%08h, expected the reset value 0", what, u_ahb.slot_rdata[0]));

    expect_top(IRQ_MASK, write ? 32'h0000_005A : 32'd0, {"IRQ_MASK after the ", what});
    top_read(SOLVER, value);
    if (value[0]) fail($sformatf("SOLVER reads 0x%08h after the %s, enable expected 0", value, what));
  endtask

  // Whether the batch started last has ended, and a wait for it of at most `limit` hclk cycles
  function automatic logic batch_ended();
    return u_ahb.done_count == u_ahb.issue_count;
  endfunction

  task automatic wait_batch_within(input int limit, output logic ended);
    int waited;
    waited = 0;
    while (!batch_ended() && waited < limit) begin
      @(negedge hclk);
      waited++;
    end
    ended = batch_ended();
    if (ended) u_ahb.wait_batch();
  endtask

  // A core reset at each clk cycle of a lane read's crossing, from the start of its data phase
  // to its end, so that some of them fall while the core raises its answer and waits for the
  // request to fall. SHIFTS holds a value other than its reset value before each read. The read
  // in flight ends with ERROR, or with OKAY and that value; the lane read after the reset
  // completes with the reset value. An answer that the reset left high would keep the fabric
  // from starting another access.
  // The interface's reset rules: an access in flight when the core enters reset ends with ERROR,
  // or with OKAY if the lane had acknowledged it before the reset reached the configuration
  // crossing, either answer being allowed near that point; an OKAY read returns the lane's data.
  localparam logic [31:0] SHIFTS_HELD = 32'h0000_0305;

  task automatic test_core_reset_answer();
    logic ended;
    longint start;
    int length;
    int errors_seen;
    int points;
    start_fabric();
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();

    u_ahb.begin_batch();
    u_ahb.queue(1'b0, window(1, SHIFTS), 32'd0, 3'd2);
    while (!u_ahb.data_active) @(negedge clk);
    start = cycle;
    u_ahb.wait_batch();
    length = int'(cycle - start);
    if (u_ahb.slot_error[0] || u_ahb.slot_rdata[0] !== SHIFTS_RESET)
      fail("lane read before the core resets did not complete with SHIFTS");
    $display("a lane read ends %0d clk cycles after its data phase starts", length);

    // Each read is given 100 hclk cycles, over ten times its length, and the test stops at the
    // first that does not end, since the AHB master then stays in its data phase.
    errors_seen = 0;
    points = 0;
    for (int delay = 0; delay <= length; delay++) begin
      points++;
      lane_write(1, SHIFTS, SHIFTS_HELD);
      u_ahb.begin_batch();
      u_ahb.queue(1'b0, window(1, SHIFTS), 32'd0, 3'd2);
      while (!u_ahb.data_active) @(negedge clk);
      repeat (delay) @(negedge clk);
      rst_n = 1'b0;
      wait_batch_within(100, ended);
      if (!ended) begin
        fail($sformatf("lane read with a core reset %0d cycles into it did not end", delay));
        break;
      end
      $display("core reset %0d cycles into a lane read: %s", delay, u_ahb.slot_error[0] ? "ERROR" : "OKAY");
      if (u_ahb.slot_error[0]) errors_seen++;
      else if (u_ahb.slot_rdata[0] !== SHIFTS_HELD)
        fail($sformatf("lane read with a core reset %0d cycles into it gave OKAY with 0x%08h",
                       delay, u_ahb.slot_rdata[0]));
      // long enough for the reset to reach the lanes' converter outputs before it falls
      repeat (16) @(negedge clk);
      rst_n = 1'b1;
      wait_core_ready();
      u_ahb.begin_batch();
      u_ahb.queue(1'b0, window(1, SHIFTS), 32'd0, 3'd2);
      wait_batch_within(100, ended);
      if (!ended) begin
        fail($sformatf("lane read after a core reset %0d cycles into the last one did not end", delay));
        break;
      end
      if (u_ahb.slot_error[0] || u_ahb.slot_rdata[0] !== SHIFTS_RESET)
        fail($sformatf("lane read after a core reset %0d cycles into the last one: %s with 0x%08h",
                       delay, u_ahb.slot_error[0] ? "ERROR" : "OKAY", u_ahb.slot_rdata[0]));
    end
    $display("core resets at %0d of %0d points of a lane read, %0d of those reads ended with ERROR",
             points, length + 1, errors_seen);
  endtask

  // the four tone maps of the cycle table through every lane's loopback
  task automatic test_tonemaps();
    int maps [4] = '{MAP_240_12, MAP_120_120_12, MAP_21X12, MAP_48_60};
    for (int n = 0; n < LANES; n++) begin
      lane_map[n] = maps[n % 4];
      use_loopback(n, 50 * n + 10);
    end
    bring_up();
    load_maps();
    start_transmit(1'b1);
    train_all(1'b1);
    wait_rx_after_training();
    stop_traffic();
    expect_flags(2'b00, "with the four tone maps");
    for (int n = 0; n < LANES; n++) begin
      check_rx_stream(n);
      if (rx_good[n] < 2) fail($sformatf("lane %0d returned only %0d good packets", n, rx_good[n]));
      if (rx_next_symbol[n] < training_symbol + 4)
        fail($sformatf("lane %0d returned packets only up to symbol %0d", n, rx_next_symbol[n] - 1));
    end
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic error;

    for (int n = 0; n < LANES; n++) u_adc.mode[n] = u_adc.SILENT;
    start_fabric();

    // global registers while the core is still in reset
    expect_top(ID, ID_VALUE, "ID during core reset");
    expect_top(CORE_STATUS, 32'd0, "CORE_STATUS during core reset");
    expect_top(IRQ_STATUS, 32'd0, "IRQ_STATUS during core reset");
    expect_top(SOLVER, 32'd0, "SOLVER during core reset");
    u_ahb.access(1'b0, window(3, SHIFTS), 32'd0, 3'd2, value, error);
    if (!error) fail("lane window read during core reset completed without ERROR");
    u_ahb.access(1'b1, window(3, SHIFTS), 32'h0000_0102, 3'd2, value, error);
    if (!error) fail("lane window write during core reset completed without ERROR");
    rst_n = 1'b1;
    wait_core_ready();
    for (int n = 0; n < LANES; n++) expect_read(n, BUSY, 32'd0, "BUSY after reset");

    // reset values and access rules
    expect_top(ID, ID_VALUE, "ID");
    expect_top(IRQ_STATUS, 32'd0, "IRQ_STATUS");
    expect_top(IRQ_MASK, 32'd0, "IRQ_MASK");
    expect_top(SOLVER, 32'd0, "SOLVER");
    expect_top(CORE_STATUS, 32'd1, "CORE_STATUS");
    top_write(ID, 32'h0);
    expect_top(ID, ID_VALUE, "ID after a write");
    top_write(IRQ_STATUS, 32'hFF);
    expect_top(IRQ_STATUS, 32'd0, "IRQ_STATUS after a write");
    top_write(IRQ_MASK, 32'hFFFF_FFFF);
    expect_top(IRQ_MASK, 32'h0000_00FF, "IRQ_MASK");
    top_write(IRQ_MASK, 32'h0000_005A);
    expect_top(IRQ_MASK, 32'h0000_005A, "IRQ_MASK");
    top_write(IRQ_MASK, 32'd0);
    top_write(SOLVER, 32'hFFFF_FFFF);
    expect_top(SOLVER, 32'h0000_0001, "SOLVER with no lane pending");
    top_write(SOLVER, 32'd0);
    top_write(CORE_STATUS, 32'd0);
    expect_top(CORE_STATUS, 32'd1, "CORE_STATUS after a write");
    top_write(16'h0014, 32'hFFFF_FFFF);
    expect_top(16'h0014, 32'd0, "unmapped word");
    top_write(16'h4000, 32'hFFFF_FFFF);
    expect_top(16'h4000, 32'd0, "unmapped word");
    top_write(16'h7FFC, 32'hFFFF_FFFF);
    expect_top(16'h7FFC, 32'd0, "unmapped word");

    // transfers of other sizes end with ERROR and have no effect
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      u_ahb.access(1'b1, IRQ_MASK, 32'h0000_00FF, 3'(size), value, error);
      if (!error) fail($sformatf("IRQ_MASK write of hsize %0d completed without ERROR", size));
      u_ahb.access(1'b0, ID, 32'd0, 3'(size), value, error);
      if (!error) fail($sformatf("ID read of hsize %0d completed without ERROR", size));
      u_ahb.access(1'b1, window(5, IRQ_ENABLE), 32'h0000_001F, 3'(size), value, error);
      if (!error) fail($sformatf("lane window write of hsize %0d completed without ERROR", size));
      u_ahb.access(1'b0, window(5, SHIFTS), 32'd0, 3'(size), value, error);
      if (!error) fail($sformatf("lane window read of hsize %0d completed without ERROR", size));
      u_ahb.access(1'b1, 16'h0020, 32'd0, 3'(size), value, error);
      if (!error) fail($sformatf("unmapped write of hsize %0d completed without ERROR", size));
    end
    expect_top(IRQ_MASK, 32'd0, "IRQ_MASK after writes of other sizes");
    expect_read(5, IRQ_ENABLE, 32'd0, "IRQ_ENABLE after writes of other sizes");

    // back-to-back transfers, with and without withdrawing the one after an ERROR
    for (int withdraw = 0; withdraw < 2; withdraw++) begin
      u_ahb.cancel_on_error = withdraw[0];
      u_ahb.begin_batch();
      u_ahb.queue(1'b1, IRQ_MASK, 32'h0000_0033, 3'd2);
      u_ahb.queue(1'b0, IRQ_MASK, 32'd0, 3'd2);
      u_ahb.queue(1'b1, window(1, IRQ_ENABLE), 32'h0000_0015, 3'd2);
      u_ahb.queue(1'b0, window(1, IRQ_ENABLE), 32'd0, 3'd2);
      u_ahb.queue(1'b0, ID, 32'd0, 3'd2);
      u_ahb.queue(1'b1, IRQ_MASK, 32'h0000_00FF, 3'd1);
      u_ahb.queue(1'b0, IRQ_MASK, 32'd0, 3'd2);
      u_ahb.queue(1'b0, window(6, SHIFTS), 32'd0, 3'd0);
      u_ahb.queue(1'b0, window(1, IRQ_ENABLE), 32'd0, 3'd2);
      u_ahb.queue(1'b0, window(6, SHIFTS), 32'd0, 3'd2);
      u_ahb.queue(1'b1, IRQ_MASK, 32'd0, 3'd2);
      u_ahb.queue(1'b1, window(1, IRQ_ENABLE), 32'd0, 3'd2);
      u_ahb.wait_batch();
      if (u_ahb.slot_error[0] || u_ahb.slot_error[1] || u_ahb.slot_error[2] || u_ahb.slot_error[3]
          || u_ahb.slot_error[4] || u_ahb.slot_error[6] || u_ahb.slot_error[8] || u_ahb.slot_error[9]
          || u_ahb.slot_error[10] || u_ahb.slot_error[11])
        fail("an OKAY transfer of the back-to-back sequence ended with ERROR");
      if (!u_ahb.slot_error[5] || !u_ahb.slot_error[7]) fail("a byte or halfword transfer in the sequence got OKAY");
      if (u_ahb.slot_rdata[1] !== 32'h33) fail($sformatf("IRQ_MASK read back 0x%08h in the sequence", u_ahb.slot_rdata[1]));
      if (u_ahb.slot_rdata[3] !== 32'h15) fail($sformatf("IRQ_ENABLE read back 0x%08h in the sequence", u_ahb.slot_rdata[3]));
      if (u_ahb.slot_rdata[4] !== ID_VALUE) fail("ID read wrong in the sequence");
      if (u_ahb.slot_rdata[6] !== 32'h33) fail("IRQ_MASK changed by a halfword write");
      if (u_ahb.slot_rdata[8] !== 32'h15) fail("IRQ_ENABLE read after an ERROR wrong in the sequence");
      if (u_ahb.slot_rdata[9] !== SHIFTS_RESET) fail("SHIFTS read wrong in the sequence");
    end

    // every lane's SHIFTS through its own window, all bits of both fields
    for (int n = 0; n < LANES; n++) lane_write(n, SHIFTS, 32'hFFFF_FFFF);
    for (int n = 0; n < LANES; n++) expect_read(n, SHIFTS, 32'h0000_0F0F, "SHIFTS after writing ones");
    for (int n = 0; n < LANES; n++) lane_write(n, SHIFTS, 32'h0000_0000);
    for (int n = 0; n < LANES; n++) expect_read(n, SHIFTS, 32'h0000_0000, "SHIFTS after writing zeros");
    for (int n = 0; n < LANES; n++) lane_write(n, SHIFTS, SHIFTS_RESET);

    // back-to-back window accesses to different lanes and registers, each with its own value
    for (int n = 0; n < LANES; n++) lane_write(n, RX_OFFSET, 32'(100 + 37 * n));
    u_ahb.begin_batch();
    for (int n = 0; n < LANES; n++) begin
      u_ahb.queue(1'b0, window(n, RX_OFFSET), 32'd0, 3'd2);
      u_ahb.queue(1'b0, window(7 - n, SHIFTS), 32'd0, 3'd2);
      u_ahb.queue(1'b1, window(n, IRQ_ENABLE), 32'(n + 1), 3'd2);
    end
    for (int n = 0; n < LANES; n++) u_ahb.queue(1'b0, window(n, IRQ_ENABLE), 32'd0, 3'd2);
    u_ahb.wait_batch();
    for (int n = 0; n < LANES; n++) begin
      if (u_ahb.slot_error[3 * n] || u_ahb.slot_rdata[3 * n] !== 32'(100 + 37 * n))
        fail($sformatf("back-to-back read of lane %0d RX_OFFSET gave 0x%08h", n, u_ahb.slot_rdata[3 * n]));
      if (u_ahb.slot_error[3 * n + 1] || u_ahb.slot_rdata[3 * n + 1] !== SHIFTS_RESET)
        fail($sformatf("back-to-back read of lane %0d SHIFTS gave 0x%08h", 7 - n, u_ahb.slot_rdata[3 * n + 1]));
      if (u_ahb.slot_error[24 + n] || u_ahb.slot_rdata[24 + n] !== 32'(n + 1))
        fail($sformatf("back-to-back read of lane %0d IRQ_ENABLE gave 0x%08h", n, u_ahb.slot_rdata[24 + n]));
    end
    for (int n = 0; n < LANES; n++) begin
      lane_write(n, RX_OFFSET, 32'd0);
      lane_write(n, IRQ_ENABLE, 32'd0);
    end

    // the lane registers themselves are the lane bench's; here the last lane's window and interrupt
    test_lane_window(7);
  endtask

  task automatic test_lane_window(input int lane);
    logic [31:0] value;
    check_reset_values(lane, 1'b0);
    lane_write(lane, SHIFTS, 32'hFFFF_FFFF);
    expect_read(lane, SHIFTS, 32'h0000_0F0F, "SHIFTS");
    lane_write(lane, SHIFTS, SHIFTS_RESET);
    lane_write(lane, TAPS + 12'h3F8, 32'h7777_0001);
    lane_write(lane, TAPS + 12'h3FC, 32'h7777_0002);
    lane_write(lane, TONE + 12'h3F8, 32'h6666_0001);
    lane_write(lane, TONE + 12'h3FC, 32'h6666_0002);
    expect_read(lane, TAPS + 12'h3F8, 32'h7777_0001, "tap word 127 low");
    expect_read(lane, TAPS + 12'h3FC, 32'h7777_0002, "tap word 127 high");
    expect_read(lane, TONE + 12'h3F8, 32'h6666_0001, "tone word 127 low");
    expect_read(lane, TONE + 12'h3FC, 32'h6666_0002, "tone word 127 high");
    lane_read(lane - 1, TAPS + 12'h3FC, value);
    if (value === 32'h7777_0002) fail("a write through one lane's window reached the lane below it");

    // an empty subset list committed with no receive samples stays pending, so a shadow write
    // sets config_error, which reaches IRQ_STATUS and irq
    lane_write(lane, TONE + 12'h300, 32'd0);
    lane_write(lane, TONE + 12'h304, 32'd0);
    lane_write(lane, CTRL, 32'h0000_0010);
    lane_write(lane, TONE + 12'd76, 32'h0BAD_0BAD);
    expect_read(lane, STATUS, 32'h0000_0018, "STATUS after a dropped tone write");
    lane_write(lane, IRQ_ENABLE, 32'h0000_0010);
    wait_irq(lane, 1'b1, "config_error enabled");
    lane_write(lane, STATUS, 32'h0000_0010);
    wait_irq(lane, 1'b0, "config_error cleared");
    lane_write(lane, IRQ_ENABLE, 32'd0);
  endtask

  task automatic short_traffic();
    lanes_used = 1;
    train_for_taps = 1'b0;
    lane_map[0] = MAP_SPARSE;
  endtask

  // Main

  real watchdog_us = 4000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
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
    u_rx.ready_percent = 90;
    u_tx.idle_percent = 5;
    u_rx.reset_latency = core_reset_latency;
    u_dac.reset_latency = DAC_RESET_LATENCY;

    case (test_name)
      // 120 + 120 + 12 at eight receive offsets; +all_cases adds the other three workload cases
      "workload": begin
        run_case("workload_120_120_12_a");
        check_case_busy();
        if ($test$plusargs("all_cases")) begin
          run_case("workload_120_120_12_b");
          check_case_busy();
          run_case("workload_240_12");
          check_case_busy();
          run_case("workload_21x12");
          check_case_busy();
        end
        print_figure("symbol_cycles", cycles_max);
        print_figure("busy_cycles", real'(case_busy));
      end

      "training": begin
        fork
          watch_case_solver();
        join_none
        run_case("training");
      end
      "tonemaps": run_case("tonemaps");

      // One frame on lanes 1 and 4 whose FFT products and equalizer taps go beyond 1.0. Both lanes
      // carry 8-bit points, and a frame of zero samples follows up to the boundary at sample 1088.
      // Its points sit on decision edges, so an equalizer product that is off by a few LSBs moves them.
      "rx_saturation": begin
        case_zero_frame_end = 2 * SYMBOL_SAMPLES;
        run_case("rx_saturation");
      end

      // a core reset at an exact edge, with the first ADC sample after it placed around the
      // lanes' first edge and the DAC pins checked at every edge
      "converter_reset": begin
        run_case("converter_reset");
        check_reset_pins();
      end
      "workload_loopback": test_workload();
      "tonemaps_loopback": test_tonemaps();
      "training_loopback": test_training();
      "commit": run_case("commit");
      "late_host": run_case("late_host");
      "rx_stall": begin
        fork
          end_stall_early();
        join_none
        run_case("rx_stall_top");
      end
      "commit_loopback": begin
        lanes_used = 3;
        for (int n = 0; n < LANES; n++) use_loopback(n, 200 + 40 * n);
        bring_up();
        test_commit();
      end
      "late_host_loopback": begin
        lanes_used = 3;
        for (int n = 0; n < LANES; n++) use_loopback(n, 30 + 66 * n);
        bring_up();
        test_late_host();
      end

      // one lane with short subsets and flat taps for their bins; the workload has the others
      "rx_stall_loopback": begin
        short_traffic();
        for (int n = 0; n < LANES; n++) use_loopback(n, 300);
        bring_up();
        test_rx_stall();
      end
      "core_reset": begin
        short_traffic();
        test_core_reset();
      end
      "fabric_reset": begin
        short_traffic();
        test_fabric_reset();
      end
      "regs": test_regs();
      "host_stream_reset": test_host_stream_reset();
      "solver_busy_lane": test_solver_busy_lane(5);
      "short_fabric_reset": begin
        start_fabric();
        @(negedge clk);
        rst_n = 1'b1;
        wait_core_ready();
        for (int edges = 1; edges <= 2; edges++) begin
          short_fabric_reset(edges, 1'b0);
          short_fabric_reset(edges, 1'b1);
        end
      end
      "core_reset_answer": test_core_reset_answer();
      "loop": begin
        use_loopback(0, 200);
        bring_up();
        test_loop();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (10) @(negedge clk);
    errors += u_ahb.errors + u_rx.errors + u_dac.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog: test %s still running after %0.0f us", test_name, watchdog_us);
    $finish;
  end

endmodule
