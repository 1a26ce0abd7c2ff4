// Test sequences shared by the lane and top benches

  // lane registers
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE = 12'h008;
  localparam logic [11:0] SHIFTS = 12'h00C;
  localparam logic [11:0] RX_OFFSET = 12'h010;
  localparam logic [11:0] BUSY = 12'h014;
  localparam logic [11:0] TAPS = 12'h400;
  localparam logic [11:0] TONE = 12'h800;

  localparam int SYMBOL_SAMPLES = 544;

  // the transmit boundary B(p) is the cycle in which sample 544p - 32 leaves
  localparam int TX_BOUNDARY = 32;

  // receive samples after a frame closes by which its demap has ended and its packet has drained
  localparam int RX_DRAIN_SAMPLES = 660;

  // At the die the top registers every converter bit once each way, so a lane takes a received
  // sample a cycle after it is driven on the die's pins.
`ifdef DMT_TB_DIE
  localparam int ADC_REGISTERS = 1;
`else
  localparam int ADC_REGISTERS = 0;
`endif

  // TX_SHIFT and RX_SHIFT of the level plan, both 7
  localparam logic [31:0] SHIFTS_RESET = 32'h0000_0707;
  localparam int MAX_PACKETS = 4096;
  localparam int MAPS = 11;
  localparam int LOG_DEPTH = 2048;

  int    errors = 0;

  // lanes 0 to lanes_used - 1 carry traffic, the others stay idle
  int    lanes_used = LANES;
  string test_name = "workload";
  int    seed = 1;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s", message);
    errors++;
  endfunction

  logic [31:0] random_state = 32'h6A09_E667;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Tone maps

  logic [63:0] map_word [MAPS][128];
  int map_bits [MAPS];
  int map_subset_count [MAPS];

  function automatic int length_of(input int code);
    case (code)
      0: return 12;
      1: return 24;
      2: return 48;
      3: return 60;
      4: return 120;
      default: return 240;
    endcase
  endfunction

  // codes 6 and 7 carry no bits, as code 0
  function automatic int loading_of(input int code);
    case (code)
      1: return 1;
      2: return 2;
      3: return 4;
      4: return 6;
      5: return 8;
      default: return 0;
    endcase
  endfunction

  // word w holds bins 2w + 1, 255 - 2w, 2w + 2 and 254 - 2w in 13-bit slots 0 to 3
  task automatic map_set_bin(input int m, input int bin, input int gain, input int subset);
    int w;
    int slot;
    if (bin <= 128) begin
      w = (bin - 1) / 2;
      slot = (bin % 2 == 1) ? 0 : 2;
    end else begin
      w = (255 - bin) / 2;
      slot = (bin % 2 == 1) ? 1 : 3;
    end
    map_word[m][w][13 * slot +: 13] = {5'(subset), 8'(gain)};
  endtask

  task automatic map_clear(input int m);
    for (int w = 0; w < 128; w++) map_word[m][w] = '0;
    for (int b = 1; b < 256; b++) map_set_bin(m, b, 0, 31);
    map_bits[m] = 0;
    map_subset_count[m] = 0;
  endtask

  task automatic map_add(input int m, input int first, input int length_code, input int loading_code,
                         input int gain);
    int s;
    s = map_subset_count[m];
    for (int k = 0; k < length_of(length_code); k++) map_set_bin(m, first + k, gain, s);
    map_word[m][96 + s] = {48'd0, 1'b1, 3'(loading_code), 1'b0, 3'(length_code), 8'(first)};
    map_bits[m] += length_of(length_code) * loading_of(loading_code);
    map_subset_count[m]++;
  endtask

  function automatic int map_packet_words(input int m);
    return (map_bits[m] + 31) / 32;
  endfunction

  // the worst maps of the cycle table, and two small ones
  localparam int MAP_240_12 = 0;
  localparam int MAP_120_120_12 = 1;
  localparam int MAP_21X12 = 2;
  localparam int MAP_48_60 = 3;
  localparam int MAP_NARROW = 4;
  localparam int MAP_SPARSE = 5;
  localparam int MAP_LOOP12 = 6;
  localparam int MAP_LOOP24 = 7;
  localparam int MAP_48_60_LOW = 8;
  localparam int MAP_60_24_LOW = 9;
  localparam int MAP_21X12_FULL = 10;

  int bench_gain = 128;
  int bench_loading = 3;

  task automatic build_maps();
    map_clear(MAP_240_12);
    map_add(MAP_240_12, 1, 5, bench_loading, bench_gain);
    map_add(MAP_240_12, 241, 0, bench_loading, bench_gain);

    map_clear(MAP_120_120_12);
    map_add(MAP_120_120_12, 1, 4, bench_loading, bench_gain);
    map_add(MAP_120_120_12, 121, 4, bench_loading, bench_gain);
    map_add(MAP_120_120_12, 241, 0, bench_loading, bench_gain);

    map_clear(MAP_21X12);
    for (int i = 0; i < 21; i++) map_add(MAP_21X12, 1 + 12 * i, 0, bench_loading, bench_gain);

    // 8 bits in every bin of 1 to 252, 63 words a packet
    map_clear(MAP_21X12_FULL);
    for (int i = 0; i < 21; i++) map_add(MAP_21X12_FULL, 1 + 12 * i, 0, 5, 128);

    map_clear(MAP_48_60);
    map_add(MAP_48_60, 20, 2, bench_loading, bench_gain);
    map_add(MAP_48_60, 100, 3, bench_loading, bench_gain);

    // two subsets at two bits a bin: 72 bits, three words
    map_clear(MAP_NARROW);
    map_add(MAP_NARROW, 30, 0, 2, bench_gain);
    map_add(MAP_NARROW, 150, 1, 2, bench_gain);

    map_clear(MAP_LOOP12);
    map_add(MAP_LOOP12, 50, 0, 2, bench_gain);
    map_clear(MAP_LOOP24);
    map_add(MAP_LOOP24, 50, 1, 2, bench_gain);

    // two lists over the low bins with different subsets and loadings: 216 bits in 7 words and
    // 264 bits in 9 words
    map_clear(MAP_48_60_LOW);
    map_add(MAP_48_60_LOW, 1, 2, 2, bench_gain);
    map_add(MAP_48_60_LOW, 49, 3, 2, bench_gain);
    map_clear(MAP_60_24_LOW);
    map_add(MAP_60_24_LOW, 1, 3, 3, bench_gain);
    map_add(MAP_60_24_LOW, 61, 1, 1, bench_gain);

    map_clear(MAP_SPARSE);
    map_add(MAP_SPARSE, 10, 1, bench_loading, bench_gain);
    map_add(MAP_SPARSE, 60, 3, bench_loading, bench_gain);
    map_add(MAP_SPARSE, 200, 0, 2, bench_gain);
    map_add(MAP_SPARSE, 230, 0, 7, bench_gain);
  endtask

  // Host packets

  logic [31:0] packet_data [MAX_PACKETS][64];
  int packet_size [MAX_PACKETS];
  int packet_lane [MAX_PACKETS];
  int packet_index [MAX_PACKETS];
  int packet_count = 0;
  int lane_packet [LANES][1024];
  int lane_packet_count [LANES];

  function automatic logic [31:0] packet_header(input int lane, input int number);
    return {8'hA5, 5'(lane), 3'd0, 16'(number)};
  endfunction

  task automatic make_packet(input int lane, input int words, output int number);
    number = packet_count;
    packet_count++;
    packet_lane[number] = lane;
    packet_size[number] = words;
    packet_data[number][0] = packet_header(lane, number);
    for (int i = 1; i < words; i++) packet_data[number][i] = random_word();
    packet_index[number] = lane_packet_count[lane];
    lane_packet[lane][lane_packet_count[lane]] = number;
    lane_packet_count[lane]++;
  endtask

  task automatic send_packet(input int number);
    for (int i = 0; i < packet_size[number]; i++)
      u_tx.put(packet_data[number][i], 3'(packet_lane[number]), i == packet_size[number] - 1);
  endtask

  // the host words of a symbol as the receive side returns them under map m
  function automatic logic [31:0] expected_word(input int number, input int i, input int m);
    logic [31:0] word;
    int tail;
    word = (i < packet_size[number]) ? packet_data[number][i] : 32'd0;
    tail = map_bits[m] % 32;
    if (i == map_packet_words(m) - 1 && tail != 0) word = word & ((32'd1 << tail) - 32'd1);
    return word;
  endfunction

  // Receive log

  int rx_scan = 0;
  int rx_log_count [LANES];
  int rx_log_start [LANES][LOG_DEPTH];
  int rx_log_size [LANES][LOG_DEPTH];
  int rx_log_number [LANES][LOG_DEPTH];
  int rx_log_cycle [LANES][LOG_DEPTH];

  // collect complete packets from the sink, by lane, with the host packet each one names
  task automatic scan_rx();
    int start;
    int stop;
    int lane;
    int number;
    logic [31:0] first;
    forever begin
      start = rx_scan;
      stop = start;
      while (stop < u_rx.count && !u_rx.word_last[stop]) stop++;
      if (stop >= u_rx.count) break;
      lane = int'(u_rx.word_id[start]);
      first = u_rx.word_data[start];
      number = int'(first[15:0]);
      if (first[31:24] != 8'hA5 || int'(first[23:19]) != lane || number >= packet_count
          || packet_lane[number] != lane)
        number = -1;
      if (lane < LANES && rx_log_count[lane] < LOG_DEPTH) begin
        rx_log_start[lane][rx_log_count[lane]] = start;
        rx_log_size[lane][rx_log_count[lane]] = stop - start + 1;
        rx_log_number[lane][rx_log_count[lane]] = number;
        rx_log_cycle[lane][rx_log_count[lane]] = u_rx.word_cycle[start];
        rx_log_count[lane]++;
      end else begin
        fail($sformatf("received packet with id %0d beyond the log", lane));
      end
      rx_scan = stop + 1;
    end
  endtask

  // 1 when logged packet i of a lane returns host packet number exactly, under map m
  function automatic logic rx_equal(input int lane, input int i, input int number, input int m);
    if (rx_log_size[lane][i] != map_packet_words(m)) return 1'b0;
    for (int w = 0; w < rx_log_size[lane][i]; w++)
      if (u_rx.word_data[rx_log_start[lane][i] + w] != expected_word(number, w, m)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_rx_mismatch(input int lane, input int i, input int number, input int m);
    int shown;
    shown = 0;
    fail($sformatf("lane %0d received packet %0d (%0d words) differs from host packet %0d (%0d words expected)",
                   lane, i, rx_log_size[lane][i], number, map_packet_words(m)));
    for (int w = 0; w < rx_log_size[lane][i] && shown < 4; w++) begin
      if (u_rx.word_data[rx_log_start[lane][i] + w] != expected_word(number, w, m)) begin
        $display("  word %0d is 0x%08h, expected 0x%08h", w, u_rx.word_data[rx_log_start[lane][i] + w],
                 expected_word(number, w, m));
        shown++;
      end
    end
  endtask

  // Symbol table: what each transmit symbol of a lane carries

  localparam int SYMBOLS = 512;
  localparam int ZERO = -1;
  localparam int UNKNOWN = -2;
  localparam int TRAINING = -3;

  int symbol_packet [LANES][SYMBOLS];
  int symbol_tx_map [LANES][SYMBOLS];
  int symbol_rx_map [LANES][SYMBOLS];
  int packet_symbol [MAX_PACKETS];

  task automatic clear_symbols(input int lane);
    for (int s = 0; s < SYMBOLS; s++) begin
      symbol_packet[lane][s] = UNKNOWN;
      symbol_tx_map[lane][s] = lane_map[lane];
      symbol_rx_map[lane][s] = lane_map[lane];
    end
  endtask

  task automatic assign_packet(input int number, input int symbol);
    packet_symbol[number] = symbol;
    if (symbol >= 0 && symbol < SYMBOLS) symbol_packet[packet_lane[number]][symbol] = number;
  endtask

  // a packet that the lane must discard leaves a zero symbol where it was queued
  task automatic discard_packet(input int number);
    int symbol;
    symbol = packet_symbol[number];
    if (symbol >= 0 && symbol < SYMBOLS) symbol_packet[packet_lane[number]][symbol] = ZERO;
    packet_symbol[number] = -1;
  endtask

  // Receive check: the received packets of a lane follow its frames one by one

  int rx_checked [LANES];
  int rx_next_symbol [LANES];
  int rx_resync_symbol [LANES];
  int rx_restart [LANES];
  logic rx_allow_jump [LANES];
  int rx_good [LANES];
  int rx_zero [LANES];

  task automatic expect_rx_from(input int lane, input int symbol);
    scan_rx();
    rx_checked[lane] = rx_log_count[lane];
    rx_next_symbol[lane] = symbol;
    rx_resync_symbol[lane] = -1;
    rx_allow_jump[lane] = 1'b0;
  endtask

  task automatic check_rx_stream(input int lane);
    int number;
    int symbol;
    int expected;
    int tx_map;
    int rx_map;
    scan_rx();
    while (rx_checked[lane] < rx_log_count[lane]) begin
      number = rx_log_number[lane][rx_checked[lane]];

      // a moved boundary drops the frame in progress, and the frame that opens at the new boundary follows
      if (number >= 0) symbol = packet_symbol[number];
      else if (rx_resync_symbol[lane] >= 0 && rx_next_symbol[lane] >= rx_resync_symbol[lane] - 1)
        symbol = rx_resync_symbol[lane];
      else symbol = rx_next_symbol[lane];
      if (rx_allow_jump[lane] && number >= 0 && symbol >= rx_next_symbol[lane]) begin
        rx_allow_jump[lane] = 1'b0;
      end else if (rx_resync_symbol[lane] >= 0 && symbol >= rx_resync_symbol[lane] - 1) begin
        if (symbol == rx_resync_symbol[lane] - 1)
          fail($sformatf("lane %0d returned symbol %0d, whose frame was in progress when RX_OFFSET was written",
                         lane, symbol));
        else if (symbol > rx_resync_symbol[lane])
          fail($sformatf("lane %0d resumed with symbol %0d after its receive boundary moved, expected symbol %0d",
                         lane, symbol, rx_resync_symbol[lane]));
        else if (rx_next_symbol[lane] < rx_resync_symbol[lane] - 1)
          fail($sformatf("lane %0d lost symbols %0d to %0d before its receive boundary moved", lane,
                         rx_next_symbol[lane], rx_resync_symbol[lane] - 2));
        rx_resync_symbol[lane] = -1;
      end else if (symbol != rx_next_symbol[lane]) begin
        fail($sformatf("lane %0d returned symbol %0d where symbol %0d was due", lane, symbol, rx_next_symbol[lane]));
      end
      if (symbol < 0 || symbol >= SYMBOLS) begin
        fail($sformatf("lane %0d received host packet %0d, which the lane should have discarded", lane, number));
        symbol = rx_next_symbol[lane];
      end

      expected = symbol_packet[lane][symbol];
      tx_map = symbol_tx_map[lane][symbol];
      rx_map = symbol_rx_map[lane][symbol];
      if (rx_log_size[lane][rx_checked[lane]] != map_packet_words(rx_map)) begin
        fail($sformatf("lane %0d returned %0d words for symbol %0d, its map gives %0d", lane,
                       rx_log_size[lane][rx_checked[lane]], symbol, map_packet_words(rx_map)));
      end else if (expected == ZERO) begin
        if (number >= 0) fail($sformatf("lane %0d returned host packet %0d for zero symbol %0d", lane, number, symbol));
        else rx_zero[lane]++;
      end else if (expected >= 0 && tx_map == rx_map) begin
        if (!rx_equal(lane, rx_checked[lane], expected, rx_map)) begin
          $display("lane %0d symbol %0d:", lane, symbol);
          report_rx_mismatch(lane, rx_checked[lane], expected, rx_map);
        end
        else rx_good[lane]++;
      end else if (expected >= 0) begin
        // sent with one map and demapped with the other, which must not look like the wrong switch
        if (rx_equal(lane, rx_checked[lane], expected, rx_map))
          fail($sformatf("lane %0d symbol %0d was sent with the map of the receive side, one boundary off", lane, symbol));
      end else begin
        fail($sformatf("lane %0d returned a packet for symbol %0d, which the bench did not send", lane, symbol));
      end
      rx_next_symbol[lane] = symbol + 1;
      rx_checked[lane]++;
    end
  endtask

  // Lane control

  logic [1:0] ctrl_enables [LANES];
  int rx_delay [LANES];

  task automatic set_enables(input int lane, input logic tx, input logic rx);
    ctrl_enables[lane] = {rx, tx};
    lane_write(lane, CTRL, {30'd0, rx, tx});
  endtask

  task automatic ctrl_request(input int lane, input int bit_index);
    lane_write(lane, CTRL, {30'd0, ctrl_enables[lane]} | (32'd1 << bit_index));
  endtask

  // Block writes: queued, then sent back to back. A low half equal to the one already staged in
  // its memory window is not sent again, because the high-half write takes the staging register.
  localparam int BLOCK_DEPTH = 64;

  logic [15:0] block_addr [BLOCK_DEPTH];
  logic [31:0] block_data [BLOCK_DEPTH];
  int          block_count = 0;
  logic [31:0] staged_low [8][2];
  logic        staged_valid [8][2];

  task automatic forget_staging();
    for (int n = 0; n < 8; n++) begin
      staged_valid[n][0] = 1'b0;
      staged_valid[n][1] = 1'b0;
    end
  endtask

  task automatic flush_writes();
    if (block_count > 0) write_block(block_count);
    block_count = 0;
  endtask

  // addr is the AHB address of the top's map, lane n's window at 0x8000 + 0x1000 n
  task automatic post_write(input logic [15:0] addr, input logic [31:0] data);
    int lane;
    int window;
    lane = int'(addr[14:12]);
    window = (addr[15] && addr[11]) ? 1 : (addr[15] && addr[10]) ? 0 : -1;
    if (window >= 0 && !addr[2]) begin
      if (staged_valid[lane][window] && staged_low[lane][window] == data) return;
      staged_valid[lane][window] = 1'b1;
      staged_low[lane][window] = data;
    end
    block_addr[block_count] = addr;
    block_data[block_count] = data;
    block_count++;
    if (block_count == BLOCK_DEPTH) flush_writes();
  endtask

  task automatic post_lane_write(input int lane, input logic [11:0] addr, input logic [31:0] data);
    post_write(16'h8000 + 16'(lane) * 16'h1000 + {4'd0, addr}, data);
  endtask

  // every per-bin word, and the subset list up to its first invalid word
  task automatic program_map(input int lane, input int m);
    staged_valid[lane][1] = 1'b0;
    for (int w = 0; w < 64; w++) begin
      post_lane_write(lane, TONE + 12'(8 * w), map_word[m][w][31:0]);
      post_lane_write(lane, TONE + 12'(8 * w + 4), map_word[m][w][63:32]);
    end
    for (int w = 96; w < 96 + map_subset_count[m] + 1 && w < 117; w++) begin
      post_lane_write(lane, TONE + 12'(8 * w), map_word[m][w][31:0]);
      post_lane_write(lane, TONE + 12'(8 * w + 4), map_word[m][w][63:32]);
    end
    flush_writes();
  endtask

  task automatic wait_commit(input int lane);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      lane_read(lane, STATUS, status);
      polls++;
      if (polls == 200) begin
        fail($sformatf("lane %0d commit_busy still set after %0d polls", lane, polls));
        break;
      end
      if (status[3]) repeat (100) @(negedge clk);
    end while (status[3]);
    if (status[4]) fail($sformatf("lane %0d config_error set by its tone-map load", lane));
  endtask

  task automatic expect_status(input int lane, input logic [31:0] expected, input logic [31:0] mask,
                               input string where);
    logic [31:0] status;
    lane_read(lane, STATUS, status);
    if ((status & mask) != (expected & mask))
      fail($sformatf("lane %0d STATUS is 0x%02h %s, expected 0x%02h under mask 0x%02h",
                     lane, status, where, expected, mask));
  endtask

  // Converter timing: sample counts since each lane left reset

  function automatic int tx_samples(input int lane);
    return u_dac.count[lane];
  endfunction

  function automatic int rx_samples(input int lane);
    return u_adc.count[lane];
  endfunction

  // long waits jump ahead by time and then poll, because polling every cycle is slow in simulation
  task automatic skip_cycles(input int cycles);
    if (cycles > 4) begin
      #((real'(cycles) - 1.75) * period_ns);
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic wait_tx_samples(input int lane, input int samples);
    int remaining;
    remaining = samples - u_dac.count[lane];
    if (remaining > 40) skip_cycles((remaining - 20) * 50 / 17);
    while (u_dac.count[lane] < samples) @(negedge clk);
  endtask

  task automatic wait_rx_samples(input int lane, input int samples);
    int remaining;
    remaining = samples - u_adc.count[lane];
    if (remaining > 40) skip_cycles((remaining - 20) * 50 / 17);
    while (u_adc.count[lane] < samples) @(negedge clk);
  endtask

  // wait until transmit symbol p of a lane is at position low to high, and give p
  task automatic wait_tx_window(input int lane, input int low, input int high, output int symbol);
    int position;
    int target;
    position = u_dac.count[lane] % SYMBOL_SAMPLES;
    if (position > high) begin
      target = u_dac.count[lane] - position + SYMBOL_SAMPLES + low;
      wait_tx_samples(lane, target);
    end else if (position < low) begin
      wait_tx_samples(lane, u_dac.count[lane] - position + low);
    end
    symbol = u_dac.count[lane] / SYMBOL_SAMPLES;
  endtask

  // position of the receive sample count within the frame that holds symbol k of the own loopback
  function automatic int rx_position(input int lane);
    int shifted;
    shifted = u_adc.count[lane] - rx_delay[lane];
    return (shifted < 0) ? -1 : shifted % SYMBOL_SAMPLES;
  endfunction

  function automatic int rx_frame(input int lane);
    int shifted;
    shifted = u_adc.count[lane] - rx_delay[lane];
    return (shifted < 0) ? -1 : shifted / SYMBOL_SAMPLES;
  endfunction

  task automatic wait_rx_window(input int lane, input int low, input int high, input int first_frame,
                                output int frame);
    int target;
    forever begin
      if (rx_frame(lane) >= first_frame && rx_position(lane) >= low && rx_position(lane) <= high) break;
      if (rx_frame(lane) < first_frame) target = rx_delay[lane] + SYMBOL_SAMPLES * first_frame + low;
      else if (rx_position(lane) < low) target = u_adc.count[lane] - rx_position(lane) + low;
      else target = u_adc.count[lane] - rx_position(lane) + SYMBOL_SAMPLES + low;
      wait_rx_samples(lane, target);
    end
    frame = rx_frame(lane);
  endtask

  // Traffic

  int lane_map [LANES];
  int tx_first_symbol [LANES];
  logic feeding = 1'b0;
  int fed_symbol = 0;

  // queue the packets of one symbol for every lane, in a shuffled lane order
  task automatic feed_symbol(input int symbol);
    int order [LANES];
    int swap;
    int pick;
    int number;
    for (int n = 0; n < lanes_used; n++) order[n] = n;
    for (int n = lanes_used - 1; n > 0; n--) begin
      pick = int'(random_word() % (n + 1));
      swap = order[n];
      order[n] = order[pick];
      order[pick] = swap;
    end
    for (int n = 0; n < lanes_used; n++) begin
      make_packet(order[n], map_packet_words(symbol_tx_map[order[n]][symbol]), number);
      assign_packet(number, symbol);
      send_packet(number);
    end
  endtask

  // one packet a lane for each symbol, queued during the symbol two before it
  int feeder_generation = 0;

  task automatic feeder(input int generation);
    while (feeding && generation == feeder_generation) begin
      wait_tx_samples(0, SYMBOL_SAMPLES * (fed_symbol - 2) + 150);
      if (!feeding || generation != feeder_generation) break;
      if (symbol_packet[0][fed_symbol] == TRAINING) fed_symbol++;
      feed_symbol(fed_symbol);
      fed_symbol++;
    end
  endtask

  // the level plan's shifts give the own loopback a gain of 1, so flat taps can stand in for training
  task automatic load_maps();
    for (int n = 0; n < lanes_used; n++) begin
      clear_symbols(n);
      lane_write(n, SHIFTS, 32'h0000_0707);
      lane_write(n, RX_OFFSET, 32'(rx_delay[n]));
      program_map(n, lane_map[n]);
      ctrl_request(n, 4);
    end

    // flat taps go in while the commits wait for their boundaries, and the memory keeps them through a reset
    if (!train_for_taps) for (int n = 0; n < lanes_used; n++) if (!taps_loaded[n]) flat_taps(n);
    for (int n = 0; n < lanes_used; n++) wait_commit(n);
  endtask

  // transmit from symbol p + 2 on, the first two packets queued before the enable
  task automatic start_transmit(input logic feed);
    int p;
    wait_tx_window(0, 60, 200, p);
    fed_symbol = p + 2;
    for (int n = 0; n < lanes_used; n++) begin
      tx_first_symbol[n] = p + 2;
      for (int s = 0; s < p + 2; s++) symbol_packet[n][s] = ZERO;
    end
    if (feed) begin
      repeat (2) begin
        feed_symbol(fed_symbol);
        fed_symbol++;
      end
    end
    for (int n = 0; n < lanes_used; n++) set_enables(n, 1'b1, ctrl_enables[n][1]);
    if (tx_samples(0) >= SYMBOL_SAMPLES * (p + 1) - TX_BOUNDARY - 10) fail("bench too slow to enable transmit within one symbol");
    if (feed) begin
      feeding = 1'b1;
      feeder_generation++;
      fork
        feeder(feeder_generation);
      join_none
    end
  endtask

  // receive from the first frame at or after a symbol that the bench can still reach
  task automatic start_receive(input int first);
    int frame;
    for (int n = 0; n < lanes_used; n++) begin
      wait_rx_window(n, 60, 440, first, frame);
      set_enables(n, ctrl_enables[n][0], 1'b1);
      if (rx_frame(n) != frame || rx_position(n) > 500) fail("bench too slow to enable receive within one frame");
      expect_rx_from(n, frame);
    end
  endtask

  task automatic stop_traffic();
    feeding = 1'b0;
  endtask

  // forget the bookkeeping of a traffic run cut by a reset
  task automatic forget_traffic();
    forget_staging();
    feeding = 1'b0;
    feeder_generation++;
    u_tx.flush();
    scan_rx();
    rx_scan = u_rx.count;
    for (int n = 0; n < LANES; n++) begin
      lane_packet_count[n] = 0;
      rx_good[n] = 0;
      rx_zero[n] = 0;
      rx_checked[n] = rx_log_count[n];
      ctrl_enables[n] = 2'b00;
      clear_symbols(n);
    end
  endtask

  task automatic check_all_rx();
    for (int n = 0; n < lanes_used; n++) check_rx_stream(n);
  endtask

  task automatic expect_flags(input logic [1:0] flags, input string where);
    for (int n = 0; n < lanes_used; n++) expect_status(n, {30'd0, flags}, 32'h3, where);
  endtask

  // move a lane's receive boundary and its loopback delay together, to a smaller delay so that the
  // loopback skips samples, just before the new boundary so that only the frame in progress is lost
  task automatic move_offset(input int lane, input int delay);
    int count;
    int restart;
    count = u_adc.count[lane];
    restart = count + 60 + ((delay - count - 60) % SYMBOL_SAMPLES + SYMBOL_SAMPLES) % SYMBOL_SAMPLES;
    if (delay > rx_delay[lane]) fail("bench can only move a receive boundary to a smaller delay");
    wait_rx_samples(lane, restart - 30);
    lane_write(lane, RX_OFFSET, 32'(delay));
    u_adc.set_delay(lane, delay);
    rx_delay[lane] = delay;
    if (restart - u_adc.count[lane] < 3) fail("bench moved the receive boundary too close to the new boundary");
    scan_rx();
    rx_resync_symbol[lane] = (restart - delay) / SYMBOL_SAMPLES;
    rx_restart[lane] = restart;
  endtask

  // Figures

  function automatic real symbol_cycles(input int lane, input int first, input int last);
    if (SYMBOL_SAMPLES * last >= $size(u_dac.sample_cycle, 2)) begin
      fail("DAC record too short for the symbol figure");
      return 0.0;
    end
    return real'(u_dac.sample_cycle[lane][SYMBOL_SAMPLES * last] - u_dac.sample_cycle[lane][SYMBOL_SAMPLES * first])
           / real'(last - first);
  endfunction

  task automatic print_figure(input string name, input real value);
    if (value == real'(longint'(value))) $display("FIGURE %s %0d", name, longint'(value));
    else $display("FIGURE %s %0.2f", name, value);
  endtask

  // Workload: every lane busy both ways, the receive boundary stepped across the period

  int offset_steps = 17;
  int offset_stride [LANES];
  int busy_max = 0;
  real cycles_max = 0.0;

  task automatic run_workload();
    logic [31:0] value;
    int symbol;
    int last_symbol;
    real cycles;

    load_maps();
    start_transmit(1'b1);
    get_taps();
    for (int n = 0; n < lanes_used; n++) rx_restart[n] = 0;

    // BUSY keeps its largest period since the write, so one clear covers every offset that follows
    wait_tx_window(0, 20, 300, symbol);
    for (int n = 0; n < lanes_used; n++) lane_write(n, BUSY, 32'd0);
    for (int n = 0; n < lanes_used; n++) expect_read(n, BUSY, 32'd0, "BUSY right after a write");
    wait_tx_samples(0, SYMBOL_SAMPLES * (symbol + 2) + 20);

    for (int step = 0; step < offset_steps; step++) begin
      if (step > 0) begin
        for (int n = 0; n < lanes_used; n++)
          if (rx_delay[n] >= offset_stride[n]) move_offset(n, rx_delay[n] - offset_stride[n]);
      end

      // the first frame at the new boundary has closed, its demap has ended and its packet has drained
      for (int n = 0; n < lanes_used; n++) wait_rx_samples(n, rx_restart[n] + SYMBOL_SAMPLES + RX_DRAIN_SAMPLES);
      for (int n = 0; n < lanes_used; n++) begin
        lane_read(n, BUSY, value);
        if (int'(value[10:0]) > busy_max) busy_max = int'(value[10:0]);
        if (value[31:11] != 0) fail($sformatf("lane %0d BUSY reads 0x%08h, bits above 10 set", n, value));
        if (value[10:0] == 0) fail($sformatf("lane %0d BUSY reads 0 under full traffic", n));
        lane_read(n, STATUS, value);
        if (value[1:0] != 0)
          fail($sformatf("lane %0d flags %s%sat receive offset %0d", n, value[0] ? "tx_underflow " : "",
                         value[1] ? "rx_overflow " : "", rx_delay[n]));
        check_rx_stream(n);
        if (rx_resync_symbol[n] >= 0) begin
          fail($sformatf("lane %0d returned no packet for symbol %0d, the first at its new receive boundary, within %0d samples of its frame closing",
                         n, rx_resync_symbol[n], RX_DRAIN_SAMPLES));
          rx_next_symbol[n] = rx_resync_symbol[n];
          rx_resync_symbol[n] = -1;
        end
      end
      $display("workload step %0d: lane 0 receive boundary %0d samples after the transmit symbol start, BUSY up to %0d",
               step, rx_delay[0], busy_max);
    end

    stop_traffic();
    last_symbol = tx_samples(0) / SYMBOL_SAMPLES - 1;
    for (int n = 0; n < lanes_used; n++) begin
      cycles = symbol_cycles(n, tx_first_symbol[n], last_symbol);
      if (cycles > cycles_max) cycles_max = cycles;
      if (rx_good[n] < offset_steps) fail($sformatf("lane %0d returned only %0d good packets", n, rx_good[n]));
    end
    $display("workload: symbols %0d to %0d, %0d receive offsets a lane, %0d packets checked on lane 0",
             tx_first_symbol[0], last_symbol, offset_steps, rx_good[0]);
    if (last_symbol - tx_first_symbol[0] < 4) fail("workload ran fewer than four symbols after the first");
  endtask

  // Late host: zero symbols, the underflow flag, the discard rule and the recovery

  logic exact_edges = 1'b0;

  // put the first words of one packet for every lane, interleaved word by word
  task automatic queue_interleaved(input int symbol, input int words_limit, inout int numbers [LANES]);
    int words;
    words = 0;
    for (int n = 0; n < lanes_used; n++) begin
      if (numbers[n] < 0) begin
        make_packet(n, map_packet_words(symbol_tx_map[n][symbol]), numbers[n]);
        assign_packet(numbers[n], symbol);
      end
      if (packet_size[numbers[n]] > words) words = packet_size[numbers[n]];
    end
    for (int i = 0; i < words && i < words_limit; i++)
      for (int n = 0; n < lanes_used; n++)
        if (i < packet_size[numbers[n]])
          u_tx.put(packet_data[numbers[n]][i], 3'(n), i == packet_size[numbers[n]] - 1);
  endtask

  task automatic queue_remainder(input int from, inout int numbers [LANES]);
    int words;
    words = 0;
    for (int n = 0; n < lanes_used; n++) if (packet_size[numbers[n]] > words) words = packet_size[numbers[n]];
    for (int i = from; i < words; i++)
      for (int n = 0; n < lanes_used; n++)
        if (i < packet_size[numbers[n]])
          u_tx.put(packet_data[numbers[n]][i], 3'(n), i == packet_size[numbers[n]] - 1);
  endtask

  task automatic queue_symbol(input int symbol);
    int numbers [LANES];
    for (int n = 0; n < lanes_used; n++) numbers[n] = -1;
    queue_interleaved(symbol, 64, numbers);
  endtask

  task automatic check_zero_symbol(input int lane, input int symbol, input logic zero);
    int nonzero;
    nonzero = 0;
    for (int i = SYMBOL_SAMPLES * symbol; i < SYMBOL_SAMPLES * (symbol + 1); i++)
      if (u_dac.sample_data[lane][i] != 8'd0) nonzero++;
    if (zero && nonzero != 0)
      fail($sformatf("lane %0d transmit symbol %0d has %0d nonzero samples, expected a zero symbol", lane, symbol, nonzero));
    if (!zero && nonzero == 0)
      fail($sformatf("lane %0d transmit symbol %0d is all zero, expected data", lane, symbol));
  endtask

  task automatic expect_underflow(input logic [LANES-1:0] expected, input string where);
    logic [31:0] status;
    for (int n = 0; n < lanes_used; n++) begin
      lane_read(n, STATUS, status);
      if (status[0] != expected[n])
        fail($sformatf("lane %0d tx_underflow is %0d %s, expected %0d", n, status[0], where, expected[n]));
      if (status[1]) fail($sformatf("lane %0d rx_overflow set %s", n, where));
      if (status[0]) begin
        lane_write(n, STATUS, 32'h0000_001E);
        lane_read(n, STATUS, status);
        if (!status[0]) fail($sformatf("lane %0d tx_underflow cleared by writing 0 to it", n));
        lane_write(n, STATUS, 32'h0000_0001);
        lane_read(n, STATUS, status);
        if (status[0]) fail($sformatf("lane %0d tx_underflow not cleared by writing 1", n));
      end
    end
  endtask

  // cycle in which transmit sample n of a lane leaves, from the 17 in 50 pattern
  function automatic int sample_cycle_ahead(input int lane, input int n);
    int known;
    known = u_dac.count[lane] - 1;
    known = known - ((known - n) % 17 + 17) % 17;
    return u_dac.sample_cycle[lane][known] + 50 * ((n - known) / 17);
  endfunction

  // with edges_only the sequence starts at the boundary cycle tests, which the model cases do not reach
  logic edges_only = 1'b0;
  int   edge_lead = 1;

  task automatic test_late_host();
    int p;
    int numbers [LANES];
    int edge_cycle;
    logic [LANES-1:0] all;
    logic [LANES-1:0] first_only;
    all = '1;
    first_only = '0;
    first_only[0] = 1'b1;
    void'($value$plusargs("edge_lead=%d", edge_lead));

    load_maps();
    start_transmit(1'b1);
    get_taps();
    stop_traffic();
    p = fed_symbol - 2;
    if (edges_only) p = p - 5;
    for (int n = 0; n < lanes_used; n++) begin
      for (int s = p + (edges_only ? 7 : 2); s < SYMBOLS; s++) symbol_packet[n][s] = ZERO;
    end
    if (edges_only) begin
      expect_underflow('0, "before the boundary cycle tests");
    end else begin

    // nothing for symbol p + 2, then one packet a period after each boundary
    wait_tx_samples(0, SYMBOL_SAMPLES * (p + 1) + 30);
    queue_symbol(p + 3);
    expect_underflow(all, "after a symbol with no host words");
    wait_tx_samples(0, SYMBOL_SAMPLES * (p + 2) + 30);
    queue_symbol(p + 4);

    // the first words of symbol p + 5 before its boundary and the rest after it
    wait_tx_samples(0, SYMBOL_SAMPLES * (p + 3) + 30);
    expect_underflow('0, "while the host sends one packet a period");
    for (int n = 0; n < lanes_used; n++) numbers[n] = -1;
    queue_interleaved(p + 5, 5, numbers);
    for (int n = 0; n < lanes_used; n++) discard_packet(numbers[n]);
    wait_tx_samples(0, SYMBOL_SAMPLES * (p + 4) + 30);
    queue_remainder(5, numbers);
    queue_symbol(p + 6);
    expect_underflow(all, "after a packet cut by its boundary");
    end

    if (exact_edges) begin
      // a tlast in the cycle of the boundary is late, one cycle earlier is in time
      wait_tx_samples(0, SYMBOL_SAMPLES * (p + 5) + 30);
      for (int n = 0; n < lanes_used; n++) numbers[n] = -1;
      queue_interleaved(p + 7, 64, numbers);
      discard_packet(numbers[0]);
      edge_cycle = sample_cycle_ahead(0, SYMBOL_SAMPLES * (p + 6) - TX_BOUNDARY);
      u_tx.word_release[u_tx.put_count - 1] = edge_cycle;
      wait_tx_samples(0, SYMBOL_SAMPLES * (p + 6) + 30);
      if (u_tx.accept_cycle[u_tx.put_count - 1] != edge_cycle)
        fail($sformatf("bench could not place tlast in the boundary cycle %0d (accepted in %0d)", edge_cycle,
                       u_tx.accept_cycle[u_tx.put_count - 1]));
      queue_symbol(p + 8);
      expect_underflow(first_only, "after a tlast in the boundary cycle");

      for (int n = 0; n < lanes_used; n++) numbers[n] = -1;
      queue_interleaved(p + 9, 64, numbers);
      edge_cycle = sample_cycle_ahead(0, SYMBOL_SAMPLES * (p + 8) - TX_BOUNDARY) - edge_lead;
      u_tx.word_release[u_tx.put_count - 1] = edge_cycle;
      wait_tx_samples(0, SYMBOL_SAMPLES * (p + 8) + 30);
      if (u_tx.accept_cycle[u_tx.put_count - 1] != edge_cycle)
        fail($sformatf("bench could not place tlast one cycle before the boundary (accepted in %0d)",
                       u_tx.accept_cycle[u_tx.put_count - 1]));
      expect_underflow('0, $sformatf("after a tlast %0d cycles before the boundary", edge_lead));
    end

    // the zero symbols on the DAC, and every frame through the loopback
    wait_tx_samples(0, SYMBOL_SAMPLES * (p + (exact_edges ? 11 : 8)) + 400);
    for (int n = 0; n < lanes_used; n++) begin
      if (!edges_only) begin
        check_zero_symbol(n, p + 1, 1'b0);
        check_zero_symbol(n, p + 2, 1'b1);
        check_zero_symbol(n, p + 3, 1'b0);
        check_zero_symbol(n, p + 4, 1'b0);
        check_zero_symbol(n, p + 5, 1'b1);
      end
      check_zero_symbol(n, p + 6, 1'b0);
      if (exact_edges) begin
        check_zero_symbol(n, p + 7, n == 0);
        check_zero_symbol(n, p + 8, 1'b0);
        check_zero_symbol(n, p + 9, 1'b0);
      end
      check_rx_stream(n);
      if (rx_good[n] < (edges_only ? 2 : exact_edges ? 7 : 5) || rx_zero[n] < (edges_only ? 1 : 2))
        fail($sformatf("lane %0d returned %0d data and %0d zero symbols", n, rx_good[n], rx_zero[n]));
    end
  endtask

  // Receive stall: a short one costs nothing, a long one drops exactly one symbol

  int good_before_stall [LANES];

  task automatic test_rx_stall();
    int p;
    int k;
    int frame;
    int start;
    logic [31:0] status;

    u_rx.ready_percent = 100;
    load_maps();
    start_transmit(1'b1);
    get_taps();

    // 500 cycles from a random point after the first packet has started
    scan_rx();
    while (u_rx.count == rx_scan) skip_cycles(20);
    skip_cycles(int'(random_word() % 1000));
    u_rx.stall = 1'b1;
    skip_cycles(500);
    u_rx.stall = 1'b0;
    check_all_rx();

    // stall once every lane has returned the packet of frame k - 1 and none of frame k
    wait_rx_window(0, 0, 543, rx_frame(0) + 1, frame);
    k = frame;
    forever begin
      scan_rx();
      start = 1;
      for (int n = 0; n < lanes_used; n++) begin
        check_rx_stream(n);
        if (rx_next_symbol[n] != k) start = 0;
      end
      if (start) break;
      if (rx_frame(0) > k + 1) begin
        fail($sformatf("receive packets of frame %0d still draining a frame later", k - 1));
        return;
      end
      repeat (8) @(negedge clk);
    end
    for (int n = 0; n < lanes_used; n++) good_before_stall[n] = rx_good[n];
    u_rx.stall = 1'b1;
    expect_flags(2'b00, "after a 500-cycle receive stall");
    if (u_rx.count != rx_scan) fail("a packet of the stalled frame started before the stall");
    wait_rx_window(0, 120, 543, k + 3, frame);
    u_rx.stall = 1'b0;

    for (int n = 0; n < lanes_used; n++) begin
      lane_read(n, STATUS, status);
      if (status[1:0] != 2'b10) fail($sformatf("lane %0d STATUS flags 0x%0h after a long stall, expected rx_overflow only",
                                              n, status[1:0]));
      lane_write(n, STATUS, 32'h0000_0002);
      symbol_packet[n][k] = UNKNOWN;
    end
    wait_tx_samples(0, tx_samples(0) + 2 * SYMBOL_SAMPLES);
    expect_flags(2'b00, "two frames after the long stall");
    for (int n = 0; n < lanes_used; n++) check_stalled_lane(n, k);
  endtask

  // the packet of frame k is a prefix with a closing zero word, or missing, and frame k + 1 follows whole
  task automatic check_stalled_lane(input int lane, input int k);
    int i;
    int number;
    int size;
    scan_rx();
    i = rx_checked[lane];
    if (i < rx_log_count[lane]) begin
      number = rx_log_number[lane][i];
      size = rx_log_size[lane][i];
      if (number >= 0 && packet_symbol[number] == k) begin
        if (size < 2 || size >= map_packet_words(symbol_rx_map[lane][k]))
          fail($sformatf("lane %0d cut packet of frame %0d has %0d words", lane, k, size));
        else if (u_rx.word_data[rx_log_start[lane][i] + size - 1] != 32'd0)
          fail($sformatf("lane %0d closing word after the overflow is 0x%08h, expected 0", lane,
                         u_rx.word_data[rx_log_start[lane][i] + size - 1]));
        for (int w = 0; w < size - 1; w++)
          if (u_rx.word_data[rx_log_start[lane][i] + w] != expected_word(number, w, symbol_rx_map[lane][k]))
            fail($sformatf("lane %0d cut packet word %0d differs from the host packet", lane, w));
        rx_checked[lane]++;
      end else if (LANES == 1) begin
        fail("the offered word of the stalled packet was not closed with a zero word");
      end
    end
    rx_next_symbol[lane] = k + 1;
    check_rx_stream(lane);
    if (rx_good[lane] < good_before_stall[lane] + 2)
      fail($sformatf("lane %0d returned %0d good packets after the long stall, expected 2 or more", lane,
                     rx_good[lane] - good_before_stall[lane]));
  endtask

  // Commit: each direction switches maps at its own next boundary

  int commit_first = MAP_240_12;
  int commit_second = MAP_SPARSE;

  task automatic test_commit();
    int p;
    int q;
    int count;
    int switch_frame;
    int boundary;
    logic [31:0] value;

    for (int n = 0; n < lanes_used; n++) lane_map[n] = commit_first;
    load_maps();
    start_transmit(1'b1);
    get_taps();
    for (int n = 0; n < lanes_used; n++) program_map(n, commit_second);

    // the first symbol decided after the commit is q + 2
    wait_tx_window(0, 60, 140, q);
    for (int n = 0; n < lanes_used; n++)
      for (int s = q + 2; s < SYMBOLS; s++) symbol_tx_map[n][s] = commit_second;
    for (int n = 0; n < lanes_used; n++) begin
      ctrl_request(n, 4);
      count = u_adc.count[n];
      switch_frame = (count - rx_delay[n]) / SYMBOL_SAMPLES;
      boundary = rx_delay[n] + SYMBOL_SAMPLES * (switch_frame + 1);
      if (boundary - count < 6 || count - (boundary - SYMBOL_SAMPLES) < 6)
        fail("bench wrote the commit too close to a receive boundary");
      for (int s = switch_frame; s < SYMBOLS; s++) symbol_rx_map[n][s] = commit_second;
      $display("lane %0d: commit in transmit symbol %0d, receive frame %0d, new maps from symbol %0d and frame %0d",
               n, q, switch_frame, q + 2, switch_frame);
    end
    if (tx_samples(0) >= SYMBOL_SAMPLES * (q + 1) - TX_BOUNDARY - 10) fail("bench too slow to commit within one symbol");

    // while the commit is pending, a shadow write is dropped with config_error
    for (int n = 0; n < lanes_used; n++) begin
      lane_read(n, CTRL, value);
      if (!value[4]) fail($sformatf("lane %0d CTRL.commit reads 0 while its commit is pending", n));
      lane_write(n, TONE + 12'd8 * 12'd120, 32'h1234_5678);
      lane_read(n, STATUS, value);
      if (value[4]) fail($sformatf("lane %0d config_error set by a low-half tone-map write", n));
      lane_write(n, TONE + 12'd8 * 12'd120 + 12'd4, 32'h9ABC_DEF0);
      lane_read(n, STATUS, value);
      if (!value[4] || !value[3]) fail($sformatf("lane %0d STATUS 0x%02h after a tone-map write during the commit", n, value));
      lane_write(n, STATUS, 32'h0000_0010);
    end
    for (int n = 0; n < lanes_used; n++) wait_commit(n);
    wait_tx_samples(0, SYMBOL_SAMPLES * (q + 5) + 400);
    expect_flags(2'b00, "after a commit during traffic");
    for (int n = 0; n < lanes_used; n++) begin
      check_rx_stream(n);
      if (rx_next_symbol[n] < q + 4) fail($sformatf("lane %0d returned packets only up to symbol %0d", n, rx_next_symbol[n] - 1));
    end
  endtask

  // Lane registers

  task automatic expect_read(input int lane, input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    lane_read(lane, addr, value);
    if (value !== expected) fail($sformatf("lane %0d %s at 0x%03h reads 0x%08h, expected 0x%08h", lane, what, addr, value, expected));
  endtask

  // BUSY is 0 only until the first transmit period after reset has ended
  task automatic check_reset_values(input int lane, input logic busy_too);
    if (busy_too) expect_read(lane, BUSY, 32'd0, "BUSY after reset");
    expect_read(lane, CTRL, 32'd0, "CTRL after reset");
    expect_read(lane, STATUS, 32'd0, "STATUS after reset");
    expect_read(lane, IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reset");
    expect_read(lane, SHIFTS, SHIFTS_RESET, "SHIFTS after reset");
    expect_read(lane, RX_OFFSET, 32'd0, "RX_OFFSET after reset");
  endtask

  task automatic test_lane_registers(input int lane, input logic busy_too);
    logic [11:0] reserved [6] = '{12'h018, 12'h01C, 12'h100, 12'h3FC, 12'hC00, 12'hFFC};
    logic [31:0] value;
    int p;

    check_reset_values(lane, busy_too);

    // reserved space
    foreach (reserved[i]) begin
      lane_write(lane, reserved[i], 32'hFFFF_FFFF);
      expect_read(lane, reserved[i], 32'd0, "reserved word");
    end

    // writable bits
    lane_write(lane, IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(lane, IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE");
    lane_write(lane, IRQ_ENABLE, 32'd0);
    lane_write(lane, SHIFTS, 32'hFFFF_FFFF);
    expect_read(lane, SHIFTS, 32'h0000_0F0F, "SHIFTS");
    lane_write(lane, SHIFTS, 32'h0000_0305);
    expect_read(lane, SHIFTS, 32'h0000_0305, "SHIFTS");
    lane_write(lane, SHIFTS, SHIFTS_RESET);
    lane_write(lane, RX_OFFSET, 32'hFFFF_FFFF);
    expect_read(lane, RX_OFFSET, 32'h0000_07FF, "RX_OFFSET");
    lane_write(lane, RX_OFFSET, 32'd543);
    expect_read(lane, RX_OFFSET, 32'd543, "RX_OFFSET");
    lane_write(lane, RX_OFFSET, 32'd0);
    lane_write(lane, CTRL, 32'hFFFF_FFE3);
    expect_read(lane, CTRL, 32'h0000_0003, "CTRL enables");
    lane_write(lane, CTRL, 32'd0);
    expect_read(lane, CTRL, 32'd0, "CTRL");
    foreach (reserved[i]) expect_read(lane, reserved[i], 32'd0, "reserved word");
    if (LANES == 1) begin
      lane_write(lane, IRQ_ENABLE + 12'd3, 32'h0000_000A);
      expect_read(lane, IRQ_ENABLE, 32'h0000_000A, "IRQ_ENABLE written at byte address 0x00B");
      lane_write(lane, IRQ_ENABLE, 32'd0);
    end

    // memory windows and their two staging registers
    lane_write(lane, TAPS + 12'd40, 32'h0102_0304);
    lane_write(lane, TAPS + 12'd44, 32'h0506_0708);
    expect_read(lane, TAPS + 12'd40, 32'h0102_0304, "tap word 5 low");
    expect_read(lane, TAPS + 12'd44, 32'h0506_0708, "tap word 5 high");
    lane_write(lane, TONE + 12'd56, 32'h1112_1314);
    lane_write(lane, TONE + 12'd60, 32'h0015_1617);
    lane_write(lane, TAPS + 12'd40, 32'hA1A2_A3A4);
    expect_read(lane, TAPS + 12'd40, 32'h0102_0304, "tap word 5 low after a staged write");
    lane_write(lane, TONE + 12'd56, 32'hB1B2_B3B4);
    lane_write(lane, TAPS + 12'd44, 32'hC1C2_C3C4);
    expect_read(lane, TAPS + 12'd40, 32'hA1A2_A3A4, "tap word 5 low");
    expect_read(lane, TAPS + 12'd44, 32'hC1C2_C3C4, "tap word 5 high");
    expect_read(lane, TONE + 12'd56, 32'h1112_1314, "tone word 7 low after a staged write");
    lane_write(lane, TONE + 12'd60, 32'hD1D2_D3D4);
    expect_read(lane, TONE + 12'd56, 32'hB1B2_B3B4, "tone word 7 low");
    expect_read(lane, TONE + 12'd60, 32'hD1D2_D3D4, "tone word 7 high");
    lane_write(lane, TAPS + 12'h3F8, 32'h7777_0001);
    lane_write(lane, TAPS + 12'h3FC, 32'h7777_0002);
    lane_write(lane, TONE + 12'h3F8, 32'h6666_0001);
    lane_write(lane, TONE + 12'h3FC, 32'h6666_0002);
    expect_read(lane, TAPS + 12'h3F8, 32'h7777_0001, "tap word 127 low");
    expect_read(lane, TAPS + 12'h3FC, 32'h7777_0002, "tap word 127 high");
    expect_read(lane, TONE + 12'h3F8, 32'h6666_0001, "tone word 127 low");
    expect_read(lane, TONE + 12'h3FC, 32'h6666_0002, "tone word 127 high");

    // a commit with no receive samples stays pending, and shadow writes are dropped meanwhile
    program_map(lane, MAP_NARROW);
    lane_write(lane, CTRL, 32'h0000_0010);
    expect_read(lane, CTRL, 32'h0000_0010, "CTRL with a commit pending");
    lane_write(lane, STATUS, 32'h0000_001C);
    expect_read(lane, STATUS, 32'h0000_0008, "STATUS with a commit pending");
    lane_write(lane, TONE + 12'd72, 32'h0BAD_0BAD);
    expect_read(lane, STATUS, 32'h0000_0008, "STATUS after a low-half tone write during the commit");
    lane_write(lane, TONE + 12'd76, 32'h0BAD_0BAD);
    expect_read(lane, STATUS, 32'h0000_0018, "STATUS after a dropped tone write");
    lane_write(lane, STATUS, 32'h0000_000F);
    expect_read(lane, STATUS, 32'h0000_0018, "STATUS after writing 0 to config_error");
    lane_write(lane, IRQ_ENABLE, 32'h0000_0010);
    wait_irq(lane, 1'b1, "config_error enabled");
    lane_write(lane, STATUS, 32'h0000_0010);
    expect_read(lane, STATUS, 32'h0000_0008, "STATUS after clearing config_error");
    wait_irq(lane, 1'b0, "config_error cleared");

    // the transmit side switched at its boundary, so an empty buffer now underflows
    wait_tx_window(lane, 100, 300, p);
    lane_write(lane, IRQ_ENABLE, 32'h0000_0001);
    lane_write(lane, CTRL, 32'h0000_0001);
    wait_tx_samples(lane, SYMBOL_SAMPLES * (p + 1) + 40);
    lane_write(lane, CTRL, 32'h0000_0000);
    expect_read(lane, STATUS, 32'h0000_0009, "STATUS after an empty transmit buffer");
    wait_irq(lane, 1'b1, "tx_underflow enabled");
    lane_write(lane, STATUS, 32'h0000_0001);
    expect_read(lane, STATUS, 32'h0000_0008, "STATUS after clearing tx_underflow");
    wait_irq(lane, 1'b0, "tx_underflow cleared");
    lane_write(lane, IRQ_ENABLE, 32'h0000_0008);
    wait_irq(lane, 1'b1, "commit_busy enabled");
    lane_write(lane, IRQ_ENABLE, 32'h0000_0000);
    wait_irq(lane, 1'b0, "interrupts disabled");

    // requests hold until taken, and a written 0 does not withdraw them
    wait_tx_window(lane, 100, 300, p);
    lane_write(lane, CTRL, 32'h0000_000C);
    lane_write(lane, CTRL, 32'h0000_0000);
    expect_read(lane, CTRL, 32'h0000_001C, "CTRL with train requests pending");
    wait_tx_samples(lane, SYMBOL_SAMPLES * (p + 1) + 40);
    expect_read(lane, CTRL, 32'h0000_0018, "CTRL after the transmit boundary took tx_train");
  endtask

  // Training: every lane trains on its own loopback, then data flows with the new taps

  int training_symbol = 0;
  int pending_until [LANES];
  int clear_from [LANES];

  // cycle in which the lane takes the receive sample that closes frame k
  function automatic int frame_close_cycle(input int lane, input int k);
    return u_dac.sample_cycle[lane][SYMBOL_SAMPLES * (k + 1) + rx_delay[lane]] + 1 + ADC_REGISTERS;
  endfunction

  // 1 when a bin belongs to a subset of map m
  function automatic logic bin_used(input int m, input int bin);
    logic [63:0] entry;
    for (int s = 0; s < map_subset_count[m]; s++) begin
      entry = map_word[m][96 + s];
      if (bin >= int'(entry[7:0]) && bin < int'(entry[7:0]) + length_of(int'(entry[10:8]))) return 1'b1;
    end
    return 1'b0;
  endfunction

  logic taps_loaded [LANES];

  // Taps of 1.0 for the bins of a lane's map. A later commit to other bins needs their taps too.
  // Word w holds the split pair, bin w in its low half and bin 256 - w in its high half.
  task automatic flat_taps(input int n);
    staged_valid[n][0] = 1'b0;
    for (int w = 0; w < 128; w++) begin
      if (!bin_used(lane_map[n], w) && !bin_used(lane_map[n], w == 0 ? 128 : 256 - w)) continue;
      post_lane_write(n, TAPS + 12'(8 * w), 32'h0000_1000);
      post_lane_write(n, TAPS + 12'(8 * w + 4), 32'h0000_1000);
    end
    flush_writes();
    taps_loaded[n] = 1'b1;
  endtask

  // train, or on a bench where the tap writes are cheap, load flat taps and start receiving
  logic train_for_taps = 1'b1;

  task automatic get_taps();
    if (train_for_taps) begin
      train_all(1'b1);
    end else begin
      start_receive(tx_first_symbol[0]);
      for (int n = 0; n < lanes_used; n++) rx_allow_jump[n] = 1'b1;
    end
  endtask

  task automatic train_all(input logic receive);
    int q;
    int frame;
    wait_tx_window(0, 60, 140, q);
    training_symbol = q + 2;

    // the training symbol takes no packet, so the packets queued for it and after it move one symbol on
    for (int n = 0; n < lanes_used; n++) begin
      for (int s = SYMBOLS - 2; s >= q + 2; s--) begin
        if (symbol_packet[n][s] >= 0) begin
          packet_symbol[symbol_packet[n][s]] = s + 1;
          symbol_packet[n][s + 1] = symbol_packet[n][s];
          symbol_packet[n][s] = UNKNOWN;
        end
      end
      symbol_packet[n][q + 2] = TRAINING;
    end
    if (fed_symbol > q + 2) fed_symbol++;
    for (int n = 0; n < lanes_used; n++) ctrl_request(n, 2);
    if (tx_samples(0) >= SYMBOL_SAMPLES * (q + 1) - TX_BOUNDARY - 10) fail("bench too slow to request training within one symbol");
    for (int n = 0; n < lanes_used; n++) begin
      wait_rx_window(n, 60, 440, q + 2, frame);
      if (frame != q + 2) fail($sformatf("bench missed the training frame of lane %0d", n));
      if (receive) ctrl_enables[n][1] = 1'b1;
      ctrl_request(n, 3);
      expect_rx_from(n, q + 3);
      rx_allow_jump[n] = 1'b1;
    end
    for (int n = 0; n < lanes_used; n++) begin
      wait_rx_samples(n, SYMBOL_SAMPLES * (q + 4) + rx_delay[n]);
      wait_taps(n);
    end
  endtask

  // the first packet after training comes from the first frame that closed after the taps landed
  task automatic check_first_after_training(input int lane);
    int number;
    int k;
    scan_rx();
    for (int i = 0; i < rx_log_count[lane]; i++) begin
      if (rx_log_cycle[lane][i] > frame_close_cycle(lane, training_symbol)) begin
        number = rx_log_number[lane][i];
        if (number < 0) begin
          fail($sformatf("lane %0d first packet after training carries no host packet", lane));
          return;
        end
        k = packet_symbol[number];
        if (frame_close_cycle(lane, k) <= pending_until[lane])
          fail($sformatf("lane %0d returned frame %0d, which closed in cycle %0d before its taps landed (cycle %0d)",
                         lane, k, frame_close_cycle(lane, k), pending_until[lane]));
        if (k - 1 > training_symbol && frame_close_cycle(lane, k - 1) >= clear_from[lane])
          fail($sformatf("lane %0d dropped frame %0d, which closed in cycle %0d after its taps landed (cycle %0d)",
                         lane, k - 1, frame_close_cycle(lane, k - 1), clear_from[lane]));
        $display("lane %0d: training frame %0d, taps landed by cycle %0d, first data from frame %0d",
                 lane, training_symbol, clear_from[lane], k);
        return;
      end
    end
    fail($sformatf("lane %0d returned no packet after training", lane));
  endtask

  // Eight lanes take about 2,370 cycles to solve, so a lane late in the solver's order can close
  // the frame after its training frame while tap_pending is still 1, and that frame is dropped.
  // Waiting until frame training_symbol + 3 has drained gives every lane two packets.
  task automatic wait_rx_after_training();
    for (int n = 0; n < lanes_used; n++)
      wait_rx_samples(n, SYMBOL_SAMPLES * (training_symbol + 4) + rx_delay[n] + RX_DRAIN_SAMPLES);
  endtask

  task automatic run_training();
    load_maps();
    start_transmit(1'b1);
    train_all(1'b1);
    wait_rx_after_training();
    stop_traffic();
    expect_flags(2'b00, "after training");
    for (int n = 0; n < lanes_used; n++) begin
      check_first_after_training(n);
      check_rx_stream(n);
      if (rx_good[n] < 2) fail($sformatf("lane %0d returned only %0d good packets after training", n, rx_good[n]));
      if (rx_next_symbol[n] < training_symbol + 4)
        fail($sformatf("lane %0d returned packets only up to symbol %0d after training", n, rx_next_symbol[n] - 1));
    end
  endtask

  // Model cases: setup and timed operations, host words, received samples, expected outputs

  localparam int CASE_OPS = 4096;
  localparam int CASE_WORDS = 2048;
  localparam int CASE_SAMPLES = 8192;

  logic [127:0] case_op [CASE_OPS];
  logic [31:0]  case_control [4];
  logic [63:0]  case_tx [CASE_WORDS];
  logic [33:0]  case_rx [LANES][CASE_WORDS];
  logic [33:0]  case_rx_file [CASE_WORDS];
  int           case_rx_count [LANES];
  logic [63:0]  case_dac [CASE_SAMPLES];
  logic [63:0]  case_stall [64];
  int           case_end = 0;
  int           case_dac_first = 0;
  int           case_dac_lines = 0;
  int           case_busy = 0;
  int           case_late = 0;
  int           case_late_op = 0;
  int           case_rx_base = 0;
  logic         case_figure_seen = 1'b0;
  string        case_name;

  // bench lane n plays lane n + case_lane of a case
  int           case_lane = 0;

  // a count above 0 ends the case there: later operations are left out, the DAC is checked up to
  // that count, and the receive words that arrived must be the first ones of the model's
  int           case_stop = 0;

  // packets at the end of each lane's expected list that a stopped case may leave undelivered
  int           case_stop_open = 0;

  // count of the first DAC sample after a case's core reset, which restarts the DAC record
  int           case_count_base = 0;

  // one more receive frame of zero samples after the case's own, closed at this receive sample
  int           case_zero_frame_end = 0;

  function automatic int case_now();
    return (case_origin < 0) ? -1000000 : u_dac.count[0] - 1 - case_origin + case_count_base;
  endfunction

  // index of a count in the DAC record
  function automatic int record_index(input int count);
    return case_origin - case_count_base + count;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < CASE_OPS; i++) case_op[i] = '0;
    for (int i = 0; i < 64; i++) case_stall[i] = '0;
    for (int i = 0; i < 4; i++) case_control[i] = '1;
    $readmemh({folder, "config.hex"}, case_op);
    $readmemh({folder, "control.hex"}, case_control);
    $readmemh({folder, "stall.hex"}, case_stall);
    if (case_control[3] == '1) begin
      fail($sformatf("case %s has no control.hex", name));
      return;
    end
    case_adc_start = int'(case_control[0]);
    case_end = int'(case_control[3]);
    case_dac_first = int'(case_control[2]);
    case_dac_lines = case_end - case_dac_first;
    if (int'(case_control[1]) > CASE_SAMPLES || case_dac_lines > CASE_SAMPLES) fail("case longer than the bench's tables");

    // host words of each lane into the source's queues
    for (int n = 0; n < 8; n++) begin
      u_tx.case_size[n] = 0;
      if (n < LANES) begin
        for (int i = 0; i < CASE_WORDS; i++) case_tx[i] = '1;
        $readmemh({folder, $sformatf("tx_%0d.hex", n + case_lane)}, case_tx);
        for (int i = 0; i < CASE_WORDS && case_tx[i] != '1; i++) begin
          u_tx.case_word[n][i] = case_tx[i];
          u_tx.case_size[n] = i + 1;
        end
        for (int i = 0; i < CASE_WORDS; i++) case_rx_file[i] = '1;
        $readmemh({folder, $sformatf("rx_%0d.hex", n + case_lane)}, case_rx_file);
        case_rx_count[n] = 0;
        for (int i = 0; i < CASE_WORDS; i++) begin
          case_rx[n][i] = case_rx_file[i];
          if (!case_rx_file[i][33]) case_rx_count[n] = i + 1;
        end
      end
    end

    for (int i = 0; i < CASE_SAMPLES; i++) u_adc.case_sample[i] = '0;
    $readmemh({folder, "adc.hex"}, u_adc.case_sample);
    if (case_lane > 0) for (int i = 0; i < CASE_SAMPLES; i++) u_adc.case_sample[i] = u_adc.case_sample[i] >> (8 * case_lane);
    u_adc.case_lines = int'(case_control[1]);
    $readmemh({folder, "dac.hex"}, case_dac);

    // stalls of the lanes that this bench has
    u_rx.stall_count = 0;
    for (int i = 0; i < 64 && case_stall[i][63:56] != 0; i++) begin
      if (int'(case_stall[i][55:48]) >= case_lane && int'(case_stall[i][55:48]) < LANES + case_lane) begin
        u_rx.stall_entry[u_rx.stall_count] = case_stall[i];
        u_rx.stall_entry[u_rx.stall_count][55:48] = case_stall[i][55:48] - 8'(case_lane);
        u_rx.stall_count++;
      end
    end
  endtask

  // run every operation of config.hex; the time origin is taken at operation 0x06
  task automatic run_case_operations();
    logic [7:0] op;
    logic [31:0] mask;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] rdata;
    logic error;
    logic done;
    int start;
    int waited;
    waited = 0;
    for (int i = 0; i < CASE_OPS; i++) begin
      op = case_op[i][127:120];
      mask = case_op[i][95:64];
      addr = case_op[i][47:32];
      data = case_op[i][31:0];
      if (op != 8'h01) flush_writes();
      case (op)
        8'h00: return;
        8'h01: begin
          if (addr[15]) post_write(addr, data);
          else begin
            flush_writes();
            case_access(1'b1, addr, data, rdata, error, done);
          end
        end
        8'h02, 8'h05: begin
          case_access(1'b0, addr, 32'd0, rdata, error, done);
          if (done && error) fail($sformatf("case %s read of 0x%04h ended with ERROR", case_name, addr));
          if (done && op == 8'h02 && (rdata & mask) !== data)
            fail($sformatf("case %s read of 0x%04h at count %0d gives 0x%08h, expected 0x%08h under mask 0x%08h",
                           case_name, addr, case_now(), rdata, data, mask));
          if (done && op == 8'h05) begin
            case_figure_seen = 1'b1;
            if (int'(rdata[10:0]) > case_busy) case_busy = int'(rdata[10:0]);
          end
        end
        8'h03: begin
          if (case_stop > 0 && int'(data) > case_stop) return;
          waited = int'(data);
          // the cases leave 70 samples for the accesses that run before an operation, which a bulk
          // memory load at one count can exceed without harm, so lateness is reported, not judged
          if (case_now() - int'(data) > case_late) begin
            case_late = case_now() - int'(data);
            case_late_op = i + 1;
          end
          while (case_now() < int'(data)) begin
            if (int'(data) - case_now() > 40) wait_tx_samples(0, u_dac.count[0] + int'(data) - case_now() - 20);
            else @(negedge clk);
          end
        end
        8'h06: begin
          case_origin = ((u_dac.count[0] + SYMBOL_SAMPLES - 1) / SYMBOL_SAMPLES) * SYMBOL_SAMPLES;
          wait_tx_samples(0, case_origin + 1);
        end
        8'h07: wait_tx_samples(0, u_dac.count[0] + int'(data));
`ifdef DMT_TB_DIE
        8'h08: case_core_reset(waited, int'(mask), int'(data), int'(case_op[i][63:32]));
`endif
        default: fail($sformatf("case %s has unknown operation 0x%02h", case_name, op));
      endcase
    end
    flush_writes();
  endtask

  task automatic check_case_outputs();
    int needed;
    int open;
    int index;
    int seen;
    int wrong;
    logic [7:0] expected;
    logic [7:0] actual;

    // every DAC sample of every lane up to the end count
    for (int n = 0; n < lanes_used; n++) begin
      wrong = 0;
      for (int i = 0; i < case_dac_lines && (case_stop == 0 || case_dac_first + i < case_stop); i++) begin
        index = record_index(case_dac_first + i);
        expected = case_dac[i][8 * (n + case_lane) +: 8];
        actual = u_dac.sample_data[n][index];
        if (index >= u_dac.count[n] || actual !== expected) begin
          if (wrong < 4)
            $display("BENCH FAIL case %s lane %0d DAC sample at count %0d is 0x%02h, model 0x%02h",
                     case_name, n + case_lane, case_dac_first + i, actual, expected);
          wrong++;
        end
      end
      if (wrong > 0) fail($sformatf("case %s lane %0d has %0d wrong DAC samples", case_name, n + case_lane, wrong));
    end

    // every expected receive word, in order, and no other
    for (int n = 0; n < lanes_used; n++) begin
      seen = 0;
      wrong = 0;
      for (int i = case_rx_base; i < u_rx.count; i++) begin
        if (int'(u_rx.word_id[i]) != n) continue;
        if (seen >= case_rx_count[n]) begin
          if (wrong < 4) $display("BENCH FAIL case %s lane %0d sent extra word %0d (0x%08h)", case_name, n + case_lane, seen,
                                  u_rx.word_data[i]);
          wrong++;
        end else if ({u_rx.word_last[i], u_rx.word_data[i]} !== case_rx[n][seen][32:0]) begin
          if (wrong < 4)
            $display("BENCH FAIL case %s lane %0d receive word %0d is %0d:0x%08h, model %0d:0x%08h", case_name, n + case_lane,
                     seen, u_rx.word_last[i], u_rx.word_data[i], case_rx[n][seen][32], case_rx[n][seen][31:0]);
          wrong++;
        end
        seen++;
      end
      needed = case_rx_count[n];
      if (case_stop > 0) begin
        open = 0;
        while (needed > 0 && open < case_stop_open) begin
          needed--;
          while (needed > 0 && !case_rx[n][needed - 1][32]) needed--;
          open++;
        end
      end
      if (seen < needed) begin
        fail($sformatf("case %s lane %0d returned %0d of %0d words", case_name, n + case_lane, seen, case_rx_count[n]));
      end
      if (wrong > 0) fail($sformatf("case %s lane %0d has %0d wrong or extra receive words", case_name, n + case_lane, wrong));
    end
  endtask

  // A frame of zero samples stays zero through every transform and decides each point to level
  // M/2 on both parts. For 8-bit points that is 0xCC, so the frame gives every receiving lane a
  // second packet of as many words as its first, all 0xCCCCCCCC. Only cases whose receiving lanes
  // carry 8-bit points and have whole words take it.
  task automatic add_zero_frame();
    int words;
    u_adc.case_lines = case_zero_frame_end + 1;
    for (int n = 0; n < LANES; n++) begin
      words = case_rx_count[n];
      for (int i = 0; i < words; i++) case_rx[n][words + i] = {1'b0, i == words - 1, 32'hCCCC_CCCC};
      case_rx_count[n] = 2 * words;
    end
  endtask

  // one case from reset of both domains to its last check
  task automatic run_case(input string name);
    int limit;
    int first;
    real cycles;
    load_case(name);
    if (case_zero_frame_end > 0) add_zero_frame();
    case_origin = -1;
    case_count_base = 0;
    reset_for_case();
    forget_staging();
    case_rx_base = u_rx.count;
    u_rx.ready_percent = 100;
    u_tx.start_case();
    u_rx.stall_next = 0;
    u_adc.case_mode = 1'b1;
    run_case_operations();

    // the outputs run until the end count, and the last packets drain after it
    if (case_stop > 0) wait_tx_samples(0, record_index(case_stop));
    else wait_tx_samples(0, record_index(case_end + 2 * SYMBOL_SAMPLES));
    check_case_outputs();
    if ($test$plusargs("verbose")) report_case_symbols();

    // symbols of the record from the first whole one after the origin, or after a core reset
    first = record_index(0) / SYMBOL_SAMPLES + 1;
    if (first < 1) first = 1;
    cycles = symbol_cycles(0, first, record_index(case_stop > 0 ? case_stop : case_end) / SYMBOL_SAMPLES);
    if (cycles > cycles_max) cycles_max = cycles;
    $display("case %s: origin at sample %0d, %0d DAC samples and the receive words of %0d lanes checked",
             name, case_origin, case_dac_lines, lanes_used);
    if (case_late > 70)
      $display("note: case %s operation %0d ran %0d samples after its time, more than the 70 the case allows for",
               name, case_late_op, case_late);
    case_late = 0;
    u_adc.case_mode = 1'b0;
    u_tx.case_mode = 1'b0;
    u_rx.stall_count = 0;
    case_origin = -1;
    case_count_base = 0;
  endtask

  // which symbols of lane 0 carried samples, and when its host packets were complete
  task automatic report_case_symbols();
    int nonzero;
    int packet;
    for (int p = 0; p * SYMBOL_SAMPLES < case_end; p++) begin
      nonzero = 0;
      for (int i = 0; i < SYMBOL_SAMPLES; i++)
        if (u_dac.sample_data[0][record_index(SYMBOL_SAMPLES * p + i)] != 0) nonzero++;
      $display("case %s symbol %0d: %0d nonzero DAC samples", case_name, p, nonzero);
    end
    packet = 0;
    for (int i = 0; i < u_tx.case_size[0]; i++) begin
      if (u_tx.case_word[0][i][32]) begin
        $display("case %s host packet %0d released at count %0d, tlast accepted at count %0d", case_name, packet,
                 u_tx.case_word[0][i][63:40], u_tx.case_last_count[0][packet]);
        packet++;
      end
    end
    $display("case %s: %0d host words of lane 0 accepted of %0d", case_name, u_tx.case_accepted[0], u_tx.case_size[0]);
  endtask

  // Butterfly loop, seen through BUSY with transmit alone. A 24-point subset (4, 3, 2) takes 6, 8 and
  // 12 cycles and two drains where a 12-point subset (4, 3) takes 3 and 4 cycles and one drain, and
  // the rest of the chain is the same, so the drain is BUSY(24) - BUSY(12) - 19.
  task automatic busy_of_one_period(output int busy);
    logic [31:0] value;
    int p;
    wait_tx_window(0, 20, 300, p);
    lane_write(0, BUSY, 32'd0);
    wait_tx_samples(0, SYMBOL_SAMPLES * (p + 2) + 20);
    lane_read(0, BUSY, value);
    busy = int'(value[10:0]);
  endtask

  task automatic test_loop();
    int q;
    int busy12;
    int busy24;
    int loop;
    lanes_used = 1;
    lane_map[0] = MAP_LOOP12;
    load_maps();
    start_transmit(1'b1);
    wait_tx_samples(0, SYMBOL_SAMPLES * (tx_first_symbol[0] + 1));
    busy_of_one_period(busy12);

    program_map(0, MAP_LOOP24);
    wait_tx_window(0, 60, 140, q);
    for (int s = q + 2; s < SYMBOLS; s++) symbol_tx_map[0][s] = MAP_LOOP24;
    ctrl_request(0, 4);
    wait_commit(0);
    wait_tx_samples(0, SYMBOL_SAMPLES * (q + 3));
    busy_of_one_period(busy24);
    check_dac_saturation();
    stop_traffic();
    expect_flags(2'b00, "with one short subset");

    loop = busy24 - busy12 - 19;
    $display("loop: BUSY %0d with one 12-point subset, %0d with one 24-point subset", busy12, busy24);
    print_figure("loop_cycles", real'(loop));
    if (busy12 == 0 || loop < 1 || loop > 14)
      fail($sformatf("butterfly loop measures %0d cycles, the specification's limit is 14", loop));
  endtask

  // With TX_SHIFT at 0 most samples of a symbol exceed 8 bits, and they must stop at 0x7F and 0x80.
  // A wrapped sample lands anywhere, so few would sit exactly on the two rails.
  task automatic check_dac_saturation();
    int p;
    int high;
    int low;
    wait_tx_window(0, 60, 300, p);
    lane_write(0, SHIFTS, 32'h0000_0700);
    wait_tx_samples(0, SYMBOL_SAMPLES * (p + 2));
    lane_write(0, SHIFTS, SHIFTS_RESET);
    high = 0;
    low = 0;
    for (int i = SYMBOL_SAMPLES * (p + 1); i < SYMBOL_SAMPLES * (p + 2); i++) begin
      if (u_dac.sample_data[0][i] == 8'h7F) high++;
      if (u_dac.sample_data[0][i] == 8'h80) low++;
    end
    $display("TX_SHIFT 0: %0d samples at 0x7F and %0d at 0x80 of %0d", high, low, SYMBOL_SAMPLES);
    if (high < SYMBOL_SAMPLES / 5 || low < SYMBOL_SAMPLES / 5)
      fail($sformatf("TX_SHIFT 0 gives %0d samples at 0x7F and %0d at 0x80, expected saturation on both rails", high, low));
  endtask
