`timescale 1ns/1ps

// AXI4-Stream host receiver with random back-pressure
module dmt_tb_stream_sink #(
  parameter int DEPTH = 32768,
  parameter int SEED = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  int          sample_count,
  input  logic [31:0] tdata,
  input  logic [2:0]  tid,
  input  logic        tlast,
  input  logic        tvalid,
  output logic        tready
);

  logic [31:0] word_data [DEPTH];
  logic [2:0]  word_id [DEPTH];
  logic        word_last [DEPTH];
  int          word_cycle [DEPTH];

  int   count = 0;
  int   cycle = 0;
  int   ready_percent = 100;
  logic stall = 1'b0;
  int   errors = 0;

  // reset reaches the port through the reset synchronizer
  int   reset_latency = 0;
  int   reset_cycles = 0;

  logic        offered = 1'b0;
  logic [31:0] offered_data;
  logic [2:0]  offered_id;
  logic        offered_last;
  logic        in_packet = 1'b0;
  logic [2:0]  packet_id;
  logic [31:0] random_state = 32'h9E37_79B9 ^ SEED;

  // case stalls: kind, lane, packet, word and value, started when that word is offered
  logic [63:0] stall_entry [64];
  int   stall_count = 0;
  int   stall_next = 0;
  int   stall_left = 0;
  int   stall_until = -1;
  int   lane_packet [8];
  int   lane_word [8];
  logic ready_base = 1'b0;
  logic stall_hit;
  logic stalling;

  initial begin
    for (int n = 0; n < 8; n++) begin
      lane_packet[n] = 0;
      lane_word[n] = 0;
    end
  end

  assign stall_hit = stall_next < stall_count && tvalid && rst_n
                     && int'(tid) == int'(stall_entry[stall_next][55:48])
                     && lane_packet[tid] == int'(stall_entry[stall_next][47:32])
                     && lane_word[tid] == int'(stall_entry[stall_next][31:24]);
  assign stalling = stall_left > 0 || stall_until >= 0;
  assign tready = ready_base && !stall_hit && !stalling;

  function automatic logic [31:0] next_random(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  always @(posedge clk) begin
    logic [31:0] draw;
    cycle <= cycle + 1;
    draw = next_random(random_state);
    random_state <= draw;
    ready_base <= !stall && (draw % 100) < ready_percent;

    // a stall holds ready low from the cycle in which its word is first offered
    if (stall_hit) begin
      if (stall_entry[stall_next][63:56] == 8'd1) stall_left <= int'(stall_entry[stall_next][23:0]) - 1;
      else stall_until <= int'(stall_entry[stall_next][23:0]);
      stall_next <= stall_next + 1;
    end else begin
      if (stall_left > 0) stall_left <= stall_left - 1;
      if (stall_until >= 0 && sample_count >= stall_until) stall_until <= -1;
    end

    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      offered <= 1'b0;
      in_packet <= 1'b0;
      for (int n = 0; n < 8; n++) begin
        lane_packet[n] <= 0;
        lane_word[n] <= 0;
      end
      if (tvalid && reset_cycles >= reset_latency) begin
        $display("BENCH FAIL stream output valid during reset at cycle %0d", cycle);
        errors <= errors + 1;
      end
    end else begin
      reset_cycles <= 0;

      // a word once offered stays until taken
      if (offered) begin
        if (!tvalid) begin
          $display("BENCH FAIL stream output withdrew valid before ready at cycle %0d", cycle);
          errors <= errors + 1;
        end else if (tdata != offered_data || tid != offered_id || tlast != offered_last) begin
          $display("BENCH FAIL stream output changed a waiting word at cycle %0d (0x%08h to 0x%08h)",
                   cycle, offered_data, tdata);
          errors <= errors + 1;
        end
      end
      offered <= tvalid && !tready;
      offered_data <= tdata;
      offered_id <= tid;
      offered_last <= tlast;

      if (tvalid && tready) begin
        if (in_packet && tid != packet_id) begin
          $display("BENCH FAIL stream packet of id %0d interleaved with id %0d at cycle %0d", packet_id, tid, cycle);
          errors <= errors + 1;
        end
        in_packet <= !tlast;
        packet_id <= tid;
        if (tlast) begin
          lane_packet[tid] <= lane_packet[tid] + 1;
          lane_word[tid] <= 0;
        end else begin
          lane_word[tid] <= lane_word[tid] + 1;
        end
        if (count < DEPTH) begin
          word_data[count] <= tdata;
          word_id[count] <= tid;
          word_last[count] <= tlast;
          word_cycle[count] <= cycle;
        end
        count <= count + 1;
      end
    end
  end

endmodule
