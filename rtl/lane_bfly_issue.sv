// Butterfly issue of the pass commands
//
// A command is taken when the previous one has issued its last butterfly, and its constants
// are held while counters step through the butterflies in increasing order of operand 0.
// Each butterfly holds the issue slot for as many cycles as its multiplies need. The transmit
// split walks its 64 groups of two pairs, one cycle a group where the multipliers and the
// banks allow it, and the receive split takes one pair a cycle from k = 1 to 127 and then
// entry 128, because the tap memory gives one word a cycle. Both end with the zero write of
// entry 0. Every slot is registered, so the read request and the twiddle generator start from
// flops. A command after a split waits until the split has left the loop (hold), since the
// split's gain or equalizer stages make its loop three cycles longer than the next one's.
module lane_bfly_issue #(
  parameter int MULTIPLIERS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // pass command
  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic [1:0]                cmd_kind,
  input  logic                      cmd_inverse,
  input  logic [1:0]                cmd_frame,
  input  logic [2:0]                cmd_length,
  input  logic [7:0]                cmd_first_bin,
  input  logic [1:0]                cmd_stage,
  input  logic                      hold,
  output logic                      active,
  output logic                      prefetch,

  // issue slot
  output logic                      slot_valid,
  output logic                      slot_first,
  output logic                      slot_last,
  output logic [1:0]                slot_group,
  output logic [2:0]                slot_radix,
  output logic                      slot_split,
  output logic                      slot_inverse,
  output logic                      slot_pairs,
  output logic                      slot_self,
  output logic                      slot_zero,
  output logic                      slot_second,
  output logic                      slot_upper,
  output logic [1:0]                slot_frame,
  output logic [7:0]                slot_base,
  output logic [6:0]                slot_stride,
  output logic [2:0]                slot_count,
  output logic [39:0]               slot_index,

  // twiddle request of the slot, multiplier m in slice m
  output logic                      twiddle_family,
  output logic [1:0]                twiddle_factor,
  output logic [2:0]                twiddle_shift,
  output logic                      twiddle_rotate,
  output logic                      twiddle_conjugate,
  output logic [8*MULTIPLIERS-1:0]  twiddle_step,
  output logic [3*MULTIPLIERS-1:0]  twiddle_digit
);

  localparam int M = MULTIPLIERS;

  // pass constants
  logic [2:0]        decoded_radix;
  logic [6:0]        decoded_stride;
  logic [6:0]        decoded_butterflies;
  logic [1:0]        decoded_factor;
  logic [2:0]        decoded_shift;
  logic [8:0]        decoded_upper_radix;
  logic [23:0]       decoded_upper_step;

  lane_bfly_pass u_pass (
    .wide        (cmd_kind == 2'd1),
    .inverse     (cmd_inverse),
    .length      (cmd_length),
    .stage       (cmd_stage),
    .radix       (decoded_radix),
    .stride      (decoded_stride),
    .butterflies (decoded_butterflies),
    .factor      (decoded_factor),
    .shift       (decoded_shift),
    .upper_radix (decoded_upper_radix),
    .upper_step  (decoded_upper_step)
  );

  // issue cycles of one butterfly, ceil((r - 1) / M) less one
  function automatic logic [1:0] extra_cycles(input logic [2:0] radix);
    int multiplies;
    multiplies = int'(radix) - 1;
    return 2'((multiplies + M - 1) / M - 1);
  endfunction

  logic              pass_split;
  logic              pass_wide;
  logic              pass_inverse;
  logic [1:0]        pass_frame;
  logic [2:0]        pass_radix;
  logic [6:0]        pass_stride;
  logic [7:0]        pass_jump;
  logic [1:0]        pass_cycles;
  logic [1:0]        pass_factor;
  logic [2:0]        pass_shift;
  logic [8:0]        pass_upper_radix;
  logic [23:0]       pass_upper_step;

  // counters
  logic [1:0] group;
  logic [6:0] remaining;
  logic [6:0] inner;
  logic [7:0] base;
  logic [7:0] reversed;
  logic [8:0] upper;

  // split state
  logic [6:0] group_number;
  logic       second;
  logic [7:0] order;

  logic accept;
  logic butterfly_done;
  logic pass_done;

  // Transmit split group g holds the pairs k = a and a + 2 with a = (g mod 2) + 4 * (g div 2),
  // and entry 128 in place of k = 0. Group 0 issues as one slot with the pair 2 ahead of 128,
  // so that 128 always sits where a second pair would. The receive split counts k in order.
  logic [63:0] apart;
  logic [7:0]  first_pair;
  logic [7:0]  second_pair;
  logic        two_pairs;
  logic        zero_slot;
  logic [7:0]  pair;
  logic        self;
  logic        group_self;
  logic        upper_gains;

  lane_bfly_split_groups u_groups (
    .apart (apart)
  );

  assign first_pair = group_number[5:0] == '0 ? 8'd128 : {1'b0, group_number[5:1], 1'b0, group_number[0]};
  assign second_pair = {1'b0, group_number[5:1], 1'b1, group_number[0]};
  assign zero_slot = pass_inverse ? group_number[6] : order == 8'd129;
  assign two_pairs = (M > 1) && pass_inverse && !second && !zero_slot && apart[group_number[5:0]];
  assign group_self = (two_pairs || !second) && !zero_slot && group_number[5:0] == '0;
  assign self = pass_inverse ? group_self : order == 8'd128;

  always_comb begin
    if (!pass_inverse) begin
      pair = order;
    end else if (second || (two_pairs && self)) begin
      pair = second_pair;
    end else begin
      pair = first_pair;
    end
  end

  // a single pair of the transmit split takes the gains of the second pair of its group
  assign upper_gains = pass_inverse && !two_pairs && (self || (second && group_number[5:0] != '0));

  // slot sequencing
  assign butterfly_done = group == pass_cycles;
  assign pass_done = pass_split ? zero_slot : (butterfly_done && remaining == '0);
  assign cmd_ready = (!active || (pass_done && !pass_split)) && !hold;
  assign accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (accept) begin
      active <= 1'b1;
    end else if (pass_done) begin
      active <= 1'b0;
    end
  end

  // command constants
  logic [7:0] stride_twice;
  logic [7:0] decoded_jump;

  assign stride_twice = {decoded_stride, 1'b0};

  always_comb begin
    case (decoded_radix)
      3'd2:    decoded_jump = 8'(decoded_stride) + 8'd1;
      3'd3:    decoded_jump = stride_twice + 8'd1;
      3'd4:    decoded_jump = stride_twice + 8'(decoded_stride) + 8'd1;
      default: decoded_jump = {stride_twice[6:0], 1'b0} + 8'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pass_split <= cmd_kind == 2'd2;
      pass_wide <= cmd_kind != 2'd0;
      pass_inverse <= cmd_inverse;
      pass_frame <= cmd_frame;
      pass_radix <= decoded_radix;
      pass_stride <= decoded_stride;
      pass_jump <= decoded_jump;
      pass_cycles <= cmd_kind == 2'd2 ? 2'd0 : extra_cycles(decoded_radix);
      pass_factor <= decoded_factor;
      pass_shift <= decoded_shift;
      pass_upper_radix <= decoded_upper_radix;
      pass_upper_step <= decoded_upper_step;
    end
  end

  // butterfly counters, upper digit t in slice t
  logic [8:0] upper_next;
  logic [7:0] reversed_next;

  always_comb begin
    upper_next = upper;
    reversed_next = reversed;
    if (upper[2:0] != pass_upper_radix[2:0] - 3'd1) begin
      upper_next[2:0] = upper[2:0] + 3'd1;
      reversed_next = reversed + pass_upper_step[7:0];
    end else if (upper[5:3] != pass_upper_radix[5:3] - 3'd1) begin
      upper_next[2:0] = '0;
      upper_next[5:3] = upper[5:3] + 3'd1;
      reversed_next = reversed + pass_upper_step[15:8];
    end else begin
      upper_next[5:0] = '0;
      upper_next[8:6] = upper[8:6] + 3'd1;
      reversed_next = reversed + pass_upper_step[23:16];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      group <= '0;
      remaining <= decoded_butterflies - 7'd1;
      inner <= '0;
      base <= cmd_kind == 2'd0 ? cmd_first_bin : 8'd0;
      reversed <= '0;
      upper <= '0;
    end else if (active && !pass_split) begin
      if (!butterfly_done) begin
        group <= group + 2'd1;
      end else begin
        group <= '0;
        remaining <= remaining - 7'd1;
        if (inner == pass_stride - 7'd1) begin
          inner <= '0;
          base <= base + pass_jump;
          upper <= upper_next;
          reversed <= reversed_next;
        end else begin
          inner <= inner + 7'd1;
          base <= base + 8'd1;
        end
      end
    end
  end

  // split counters, group 64 or k = 129 stands for the zero write
  always_ff @(posedge clk) begin
    if (accept) begin
      group_number <= '0;
      second <= 1'b0;
      order <= 8'd1;
    end else if (active && pass_split && !pass_inverse) begin
      order <= order + 8'd1;
    end else if (active && pass_split) begin
      if (two_pairs || second) begin
        group_number <= group_number + 7'd1;
        second <= 1'b0;
      end else begin
        second <= 1'b1;
      end
    end
  end

  // operand positions of the slot
  logic [7:0]  issue_base;
  logic        issue_self;
  logic [2:0]  issue_count;
  logic [39:0] issue_index;

  assign issue_base = pass_split ? pair : base;
  assign issue_self = self;

  lane_bfly_index u_index (
    .split  (pass_split),
    .pairs  (two_pairs),
    .self   (issue_self),
    .zero   (zero_slot),
    .radix  (pass_radix),
    .base   (issue_base),
    .stride (pass_stride),
    .count  (issue_count),
    .index  (issue_index)
  );

  // slot registers, and the read of the tone-map word of entry 128 ahead of a transmit split
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      prefetch <= 1'b0;
    end else begin
      slot_valid <= active;
      prefetch <= accept && cmd_kind == 2'd2 && cmd_inverse;
    end
  end

  always_ff @(posedge clk) begin
    slot_first <= pass_split || group == '0;
    slot_last <= pass_split || butterfly_done;
    slot_group <= pass_split ? 2'd0 : group;
    slot_radix <= pass_split ? 3'd2 : pass_radix;
    slot_split <= pass_split;
    slot_inverse <= pass_inverse;
    slot_pairs <= two_pairs;
    slot_self <= issue_self;
    slot_zero <= pass_split && zero_slot;
    slot_second <= second;
    slot_upper <= upper_gains;
    slot_frame <= pass_frame;
    slot_base <= issue_base;
    slot_stride <= pass_stride;
    slot_count <= issue_count;
    slot_index <= issue_index;
  end

  // twiddle requests
  always_ff @(posedge clk) begin
    twiddle_family <= pass_wide;
    twiddle_factor <= pass_split ? 2'd0 : pass_factor;
    twiddle_shift <= pass_split ? 3'd0 : pass_shift;
    twiddle_rotate <= pass_split;
    twiddle_conjugate <= pass_inverse;
    for (int m = 0; m < M; m++) begin
      if (pass_split) begin
        twiddle_step[8*m +: 8] <= (m == 1 && self) ? 8'd128 : pair + 8'(2 * m);
        twiddle_digit[3*m +: 3] <= (m == 0 || (m == 1 && two_pairs)) ? 3'd1 : 3'd0;
      end else begin
        twiddle_step[8*m +: 8] <= pass_inverse ? reversed : 8'(inner);
        twiddle_digit[3*m +: 3] <= 3'(1 + int'(group) * M + m) < pass_radix ? 3'(1 + int'(group) * M + m) : 3'd0;
      end
    end
  end

endmodule
