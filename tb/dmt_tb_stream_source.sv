`timescale 1ns/1ps

// AXI4-Stream host transmitter with random idle cycles
module dmt_tb_stream_source #(
  parameter int DEPTH = 32768,
  parameter int SEED = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  int          sample_count,
  output logic [31:0] tdata,
  output logic [2:0]  tid,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready
);

  // word i of the queue sits at i % DEPTH, so only DEPTH words can wait at once
  logic [31:0] word_data [DEPTH];
  logic [2:0]  word_id [DEPTH];
  logic        word_last [DEPTH];
  int          accept_cycle [DEPTH];

  // a word is not offered before its release cycle
  int          word_release [DEPTH];

  // case mode: one queue a lane, each word released at a sample count, lanes mixed in turn
  logic        case_mode = 1'b0;
  logic [63:0] case_word [8][2048];
  int          case_size [8];
  int          case_head [8];
  int          case_lane = 0;
  int          case_accepted [8];
  int          case_packets [8];
  int          case_last_count [8][64];

  int put_count = 0;
  int next_word = 0;
  int sent_count = 0;
  int cycle = 0;
  int idle_percent = 0;
  logic [31:0] random_state = 32'h1234_5678 ^ SEED;

  initial begin
    for (int n = 0; n < 8; n++) begin
      case_size[n] = 0;
      case_head[n] = 0;
      case_accepted[n] = 0;
      case_packets[n] = 0;
    end
    tdata = '0;
    tid = '0;
    tlast = 1'b0;
    tvalid = 1'b0;
  end

  function automatic logic [31:0] next_random(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  always @(posedge clk) begin
    logic [31:0] draw;
    int following;
    cycle <= cycle + 1;
    draw = next_random(random_state);
    random_state <= draw;
    if (!rst_n) begin
      tvalid <= 1'b0;
    end else if (case_mode) begin
      int head [8];
      logic found;
      for (int n = 0; n < 8; n++) head[n] = case_head[n];
      if (tvalid && tready) begin
        if (tlast) begin
          case_last_count[tid][case_packets[tid]] <= sample_count;
          case_packets[tid] <= case_packets[tid] + 1;
        end
        head[tid] = head[tid] + 1;
        case_head[tid] <= head[tid];
        case_accepted[tid] <= case_accepted[tid] + 1;
        sent_count <= sent_count + 1;
      end
      if (!tvalid || tready) begin
        found = 1'b0;
        for (int i = 1; i <= 8 && !found; i++) begin
          int n;
          n = (case_lane + i) % 8;
          if (head[n] < case_size[n] && sample_count >= int'(case_word[n][head[n]][63:40])) begin
            found = 1'b1;
            case_lane <= n;
            tvalid <= 1'b1;
            tdata <= case_word[n][head[n]][31:0];
            tlast <= case_word[n][head[n]][32];
            tid <= 3'(n);
          end
        end
        if (!found) tvalid <= 1'b0;
      end
    end else begin
      following = next_word;
      if (tvalid && tready) begin
        accept_cycle[next_word % DEPTH] <= cycle;
        sent_count <= sent_count + 1;
        following = next_word + 1;
        next_word <= following;
      end
      if (!tvalid || tready) begin
        if (following < put_count && cycle + 1 >= word_release[following % DEPTH]
            && ((draw % 100) >= idle_percent || word_release[following % DEPTH] != 0)) begin
          tvalid <= 1'b1;
          tdata <= word_data[following % DEPTH];
          tid <= word_id[following % DEPTH];
          tlast <= word_last[following % DEPTH];
        end else begin
          tvalid <= 1'b0;
        end
      end
    end
  end

  task automatic put(input logic [31:0] data, input logic [2:0] id, input logic last);
    if (put_count - next_word >= DEPTH) begin
      $display("BENCH FAIL stream source queue full");
      $finish;
    end
    word_data[put_count % DEPTH] = data;
    word_id[put_count % DEPTH] = id;
    word_last[put_count % DEPTH] = last;
    word_release[put_count % DEPTH] = 0;
    put_count++;
  endtask

  // drop whatever is queued, for a reset that cuts a packet
  task automatic flush();
    next_word = put_count;
    for (int n = 0; n < 8; n++) case_head[n] = case_size[n];
  endtask

  task automatic start_case();
    case_mode = 1'b1;
    for (int n = 0; n < 8; n++) begin
      case_head[n] = 0;
      case_accepted[n] = 0;
      case_packets[n] = 0;
    end
  endtask

endmodule
