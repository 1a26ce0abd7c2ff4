// Pass sequencer of the lane
//
// At each transmit boundary we decide what the next symbol is and start a transmit chain on the
// frame the sample interface does not read, and at each receive boundary we decide what to do
// with the closed frame and start a receive chain once its last sample has landed. Every frame
// has its own chain, so the chains of one direction can overlap. A commit switches each
// direction's tone-map copy at its own next boundary. The transmit list is copied again once no
// transmit chain reads it, and the receive list once every frame closed before the switch is
// through its demap. The chains share the butterfly, where the one
// with the least time left goes first. The bin unit's mapper serves the transmit chains and its
// demapper the receive chains, each engine one pass at a time, so a map and a demap run
// together. The busy counter takes the largest number of cycles per transmit period in which
// the butterfly had work.
module lane_sequencer #(
  parameter int DRAIN = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // registers
  input  logic         tx_enable,
  input  logic         rx_enable,
  input  logic         tx_train,
  input  logic         rx_train,
  output logic         tx_train_taken,
  output logic         rx_train_taken,
  input  logic         commit_start,
  output logic         commit_busy,
  output logic         tx_underflow_set,
  output logic [10:0]  busy_cycles,
  input  logic         busy_clear,

  // sample interface
  input  logic         tx_boundary,
  output logic [1:0]   tx_frame_ready,
  input  logic         rx_boundary,
  input  logic         rx_closed_whole,
  input  logic         rx_closed_frame,
  input  logic         rx_frame_written,
  output logic [1:0]   rx_frame_busy,

  // transmit buffer
  input  logic         packet_complete,
  input  logic         words_held,
  output logic         discard_start,

  input  logic         tap_pending,

  // tone-map copies and the subset lists
  output logic         tx_copy,
  output logic         shadow_copy,
  output logic         list_rd_en,
  output logic [7:0]   list_rd_addr,
  input  logic         list_rd_grant,
  input  logic [14:0]  list_rd_word,
  output logic [4:0]   tx_subset_count,
  output logic [293:0] tx_subsets,
  output logic [4:0]   rx_subset_count,
  output logic [293:0] rx_subsets,

  // butterfly commands
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_kind,
  output logic         cmd_inverse,
  output logic [1:0]   cmd_frame,
  output logic [2:0]   cmd_length,
  output logic [7:0]   cmd_first_bin,
  output logic [1:0]   cmd_stage,
  output logic         cmd_training,
  input  logic         bf_busy,

  // bin passes
  output logic         bin_start,
  output logic [1:0]   bin_pass,
  output logic [1:0]   bin_frame,
  output logic         bin_training,
  input  logic         bin_done,
  input  logic [4:0]   map_subsets
);

  // windows of the chains, the receive one counted 128 cycles early for its demap
  localparam logic [10:0] TX_BUDGET = 11'd1678;
  localparam logic [10:0] RX_BUDGET = 11'd1652;

  // bin unit passes, and the strobe that passes one more despread subset to the demapper
  localparam logic [1:0] PASS_MAP = 2'd0;
  localparam logic [1:0] PASS_RELEASE = 2'd2;
  localparam logic [1:0] PASS_DEMAP = 2'd3;

  // list loader state
  logic tx_reload;
  logic rx_reload;
  logic loader_busy;
  logic loader_receive;
  logic rx_loading;

  assign rx_loading = loader_busy && loader_receive;

  // commit, each direction switching at its own boundary
  logic tx_switched;
  logic rx_switched;
  logic active_copy;
  logic rx_copy;
  logic [15:0] tx_bits;
  logic [15:0] rx_bits;
  logic tx_switch_now;
  logic rx_switch_now;

  assign tx_switch_now = commit_busy && !tx_switched && tx_boundary;
  assign rx_switch_now = commit_busy && !rx_switched && rx_boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_busy <= 1'b0;
      tx_switched <= 1'b0;
      rx_switched <= 1'b0;
      active_copy <= 1'b0;
    // The commit stays busy until the new receive list is in, because a second switch before
    // that would load a later copy for the frames closed after the first one.
    end else if (commit_busy && tx_switched && rx_switched && !rx_reload && !rx_loading) begin
      commit_busy <= 1'b0;
      tx_switched <= 1'b0;
      rx_switched <= 1'b0;
      active_copy <= !active_copy;
    end else begin
      if (commit_start) begin
        commit_busy <= 1'b1;
      end
      if (tx_switch_now) begin
        tx_switched <= 1'b1;
      end
      if (rx_switch_now) begin
        rx_switched <= 1'b1;
      end
    end
  end

  assign tx_copy = active_copy ^ tx_switched;
  assign rx_copy = active_copy ^ rx_switched;
  assign shadow_copy = !active_copy;

  // List copies, one direction at a time. The receive list in place stays with the frames
  // closed before the switch, the chains running or still to start and a decision pending at a
  // dropped frame's boundary. They see it as ready, and only the decisions of frames closed
  // from the switch on wait for the new copy.
  logic       start_tx_load;
  logic       start_rx_load;
  logic       list_clear;
  logic       list_append;
  logic [7:0] list_first_bin;
  logic [2:0] list_length;
  logic [2:0] list_loading;
  logic       tx_list_ready;
  logic       rx_list_ready;
  logic       rx_list_held;
  wire [1:0]  chain_uses_list;

  assign start_tx_load = !loader_busy && tx_reload && (chain_uses_list == '0);
  assign tx_list_ready = !tx_reload && !(loader_busy && !loader_receive);
  assign rx_list_held = !rx_loading;
  assign rx_list_ready = !rx_reload && rx_list_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_reload <= 1'b0;
      rx_reload <= 1'b0;
      loader_receive <= 1'b0;
    end else begin
      if (tx_switch_now) begin
        tx_reload <= 1'b1;
      end else if (start_tx_load) begin
        tx_reload <= 1'b0;
      end

      if (rx_switch_now) begin
        rx_reload <= 1'b1;
      end else if (start_rx_load) begin
        rx_reload <= 1'b0;
      end

      if (start_tx_load) begin
        loader_receive <= 1'b0;
      end else if (start_rx_load) begin
        loader_receive <= 1'b1;
      end
    end
  end

  lane_seq_list_loader u_loader (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start_tx_load || start_rx_load),
    .copy      (start_tx_load ? tx_copy : rx_copy),
    .busy      (loader_busy),
    .rd_en     (list_rd_en),
    .rd_addr   (list_rd_addr),
    .rd_grant  (list_rd_grant),
    .rd_word   (list_rd_word),
    .clear     (list_clear),
    .append    (list_append),
    .first_bin (list_first_bin),
    .length    (list_length),
    .loading   (list_loading)
  );

  lane_seq_subset_list u_tx_list (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (list_clear && start_tx_load),
    .append    (list_append && !loader_receive),
    .first_bin (list_first_bin),
    .length    (list_length),
    .loading   (list_loading),
    .count     (tx_subset_count),
    .bits      (tx_bits),
    .entries   (tx_subsets)
  );

  lane_seq_subset_list u_rx_list (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (list_clear && start_rx_load),
    .append    (list_append && loader_receive),
    .first_bin (list_first_bin),
    .length    (list_length),
    .loading   (list_loading),
    .count     (rx_subset_count),
    .bits      (rx_bits),
    .entries   (rx_subsets)
  );

  // transmit decision for symbol p + 1 on frame (p + 1) mod 2, sampled at B(p)
  logic tx_parity;
  logic tx_frame;
  logic tx_deciding;
  logic tx_sample_train;
  logic tx_sample_enable;
  logic tx_sample_complete;
  logic tx_sample_held;
  logic tx_list_empty;
  logic tx_start_pending;
  logic tx_training;

  assign tx_list_empty = (tx_subset_count == '0) || (tx_bits == '0);

  // chains 0 and 1 transmit on frames 0 and 1, chains 2 and 3 receive on frames 2 and 3
  logic [3:0]   chain_start;
  wire [3:0]        chain_active;
  logic [3:0]   chain_was_active;
  wire [3:0][1:0]   chain_frame;
  wire [3:0]        chain_training;
  wire [3:0]        bf_req;
  wire [3:0][1:0]   bf_kind;
  wire [3:0]        bf_inverse;
  wire [3:0][1:0]   bf_frame;
  wire [3:0][2:0]   bf_length;
  wire [3:0][7:0]   bf_first_bin;
  wire [3:0][1:0]   bf_stage;
  wire [3:0]        bf_accept;
  wire [3:0]        issue_end;
  wire [3:0]        bin_req;
  wire [3:0]        bin_accept;
  wire [3:0]        bin_done_to;
  wire [3:0]        map_owned;
  wire [3:0][4:0]   subsets_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_parity <= 1'b0;
      tx_frame <= 1'b0;
      tx_frame_ready <= '0;
      tx_deciding <= 1'b0;
      tx_sample_train <= 1'b0;
      tx_sample_enable <= 1'b0;
      tx_sample_complete <= 1'b0;
      tx_sample_held <= 1'b0;
      tx_start_pending <= 1'b0;
      tx_training <= 1'b0;
      tx_train_taken <= 1'b0;
      tx_underflow_set <= 1'b0;
      discard_start <= 1'b0;
      chain_was_active <= '0;
    end else begin
      tx_train_taken <= tx_boundary && tx_train;
      tx_underflow_set <= 1'b0;
      discard_start <= 1'b0;
      chain_was_active <= chain_active;

      for (int f = 0; f < 2; f++) begin
        if (chain_was_active[f] && !chain_active[f]) begin
          tx_frame_ready[f] <= 1'b1;
        end
      end

      if (tx_boundary) begin
        tx_parity <= !tx_parity;
        tx_frame <= !tx_parity;
        tx_frame_ready[!tx_parity] <= 1'b0;
        tx_deciding <= 1'b1;
        tx_sample_train <= tx_train;
        tx_sample_enable <= tx_enable;
        tx_sample_complete <= packet_complete;
        tx_sample_held <= words_held;
        tx_start_pending <= 1'b0;
      end else begin
        if (tx_deciding && tx_list_ready) begin
          tx_deciding <= 1'b0;
          if (tx_sample_train) begin
            tx_start_pending <= 1'b1;
            tx_training <= 1'b1;
          end else if (tx_sample_enable && !tx_list_empty) begin
            if (tx_sample_complete) begin
              tx_start_pending <= 1'b1;
              tx_training <= 1'b0;
            end else begin
              tx_underflow_set <= 1'b1;
              discard_start <= tx_sample_held;
            end
          end
        end

        if (chain_start[{1'b0, tx_frame}]) begin
          tx_start_pending <= 1'b0;
        end
      end
    end
  end

  assign chain_start[0] = tx_start_pending && !tx_frame && !chain_active[0];
  assign chain_start[1] = tx_start_pending && tx_frame && !chain_active[1];

  // receive decision for the closed frame, sampled at its boundary
  logic rx_deciding;
  logic rx_sample_whole;
  logic rx_sample_frame;
  logic rx_sample_train;
  logic rx_sample_enable;
  logic rx_sample_pending;
  logic rx_list_empty;
  logic rx_written;
  logic rx_start_pending;
  logic rx_training;
  logic rx_frame;
  logic rx_decide_new;
  logic rx_old_users;

  assign rx_list_empty = (rx_subset_count == '0) || (rx_bits == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_deciding <= 1'b0;
      rx_sample_whole <= 1'b0;
      rx_sample_frame <= 1'b0;
      rx_sample_train <= 1'b0;
      rx_sample_enable <= 1'b0;
      rx_sample_pending <= 1'b0;
      rx_written <= 1'b0;
      rx_start_pending <= 1'b0;
      rx_training <= 1'b0;
      rx_frame <= 1'b0;
      rx_decide_new <= 1'b0;
      rx_train_taken <= 1'b0;
    end else begin
      rx_train_taken <= rx_boundary && rx_closed_whole && !tap_pending && rx_train;

      // a dropped frame takes no decision and leaves a pending one alone
      if (rx_boundary && rx_closed_whole) begin
        rx_deciding <= 1'b1;
        rx_sample_whole <= rx_closed_whole;
        rx_sample_frame <= rx_closed_frame;
        rx_sample_train <= rx_train;
        rx_sample_enable <= rx_enable;
        rx_sample_pending <= tap_pending;
        rx_written <= 1'b0;
        rx_decide_new <= rx_switch_now || rx_reload;
      end else begin
        if (rx_frame_written) begin
          rx_written <= 1'b1;
        end

        if (rx_deciding && (rx_decide_new ? rx_list_ready : rx_list_held)) begin
          rx_deciding <= 1'b0;
          rx_frame <= rx_sample_frame;
          if (rx_sample_whole && !rx_sample_pending) begin
            if (rx_sample_train) begin
              rx_start_pending <= 1'b1;
              rx_training <= 1'b1;
            end else if (rx_sample_enable && !rx_list_empty) begin
              rx_start_pending <= 1'b1;
              rx_training <= 1'b0;
            end
          end
        end

        if (chain_start[{1'b1, rx_frame}]) begin
          rx_start_pending <= 1'b0;
        end
      end
    end
  end

  assign chain_start[2] = rx_start_pending && rx_written && !rx_frame && !chain_active[2];
  assign chain_start[3] = rx_start_pending && rx_written && rx_frame && !chain_active[3];
  assign rx_frame_busy = chain_active[3:2];

  assign rx_old_users = (chain_active[3:2] != '0) || rx_start_pending
                        || (rx_deciding && !rx_decide_new);
  assign start_rx_load = !loader_busy && !start_tx_load && rx_reload && !rx_old_users;

  // chains
  for (genvar n = 0; n < 4; n++) begin : g_chain
    localparam logic [1:0] FRAME = 2'(n);
    localparam bit RECEIVE = (n >= 2);

    logic [1:0] frame_out;
    logic training_out;
    logic active_out;
    logic uses_list_out;
    logic map_owned_out;
    logic [4:0] subsets_done_out;
    logic bf_req_out;
    logic [1:0] bf_kind_out;
    logic bf_inverse_out;
    logic [1:0] bf_frame_out;
    logic [2:0] bf_length_out;
    logic [7:0] bf_first_bin_out;
    logic [1:0] bf_stage_out;
    logic bin_req_out;

    lane_seq_chain #(
      .RECEIVE (RECEIVE),
      .DRAIN   (DRAIN)
    ) u_chain (
      .clk            (clk),
      .rst_n          (rst_n),
      .start          (chain_start[n]),
      .start_frame    (FRAME),
      .start_training (RECEIVE ? rx_training : tx_training),
      .frame          (frame_out),
      .training       (training_out),
      .list_ready     (RECEIVE ? rx_list_held : tx_list_ready),
      .subset_count   (RECEIVE ? rx_subset_count : tx_subset_count),
      .subsets        (RECEIVE ? rx_subsets : tx_subsets),
      .active         (active_out),
      .uses_list      (uses_list_out),
      .map_owned      (map_owned_out),
      .subsets_done   (subsets_done_out),
      .bf_req         (bf_req_out),
      .bf_kind        (bf_kind_out),
      .bf_inverse     (bf_inverse_out),
      .bf_frame       (bf_frame_out),
      .bf_length      (bf_length_out),
      .bf_first_bin   (bf_first_bin_out),
      .bf_stage       (bf_stage_out),
      .bf_accept      (bf_accept[n]),
      .bf_issue_end   (issue_end[n]),
      .bf_idle        (!bf_busy),
      .bin_req        (bin_req_out),
      .bin_accept     (bin_accept[n]),
      .bin_done       (bin_done_to[n]),
      .map_subsets    (map_subsets)
    );

    assign chain_frame[n] = frame_out;
    assign chain_training[n] = training_out;
    assign chain_active[n] = active_out;
    if (!RECEIVE) begin : g_list_user
      assign chain_uses_list[n] = uses_list_out;
    end
    assign map_owned[n] = map_owned_out;
    assign subsets_done[n] = subsets_done_out;
    assign bf_req[n] = bf_req_out;
    assign bf_kind[n] = bf_kind_out;
    assign bf_inverse[n] = bf_inverse_out;
    assign bf_frame[n] = bf_frame_out;
    assign bf_length[n] = bf_length_out;
    assign bf_first_bin[n] = bf_first_bin_out;
    assign bf_stage[n] = bf_stage_out;
    assign bin_req[n] = bin_req_out;
  end

  // Time left to each chain's deadline, and the most urgent requester. A dropped frame sets
  // no deadline, because its bank frame can still be the earlier frame's, whose chain runs on.
  logic [10:0] left [4];
  logic [1:0]  bf_pick;
  logic        bf_any;
  logic [1:0]  map_pick;
  logic        map_any;
  logic [1:0]  demap_pick;
  logic        demap_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        left[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (c < 2 && tx_boundary && tx_parity == (c == 0)) begin
          left[c] <= TX_BUDGET;
        end else if (c >= 2 && rx_boundary && rx_closed_whole && rx_closed_frame == (c == 3)) begin
          left[c] <= RX_BUDGET;
        end else if (left[c] != '0) begin
          left[c] <= left[c] - 11'd1;
        end
      end
    end
  end

  // The order of the chains by time left is registered, so a grant only looks up the order.
  logic [15:0] ahead;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int d = 0; d < 4; d++) begin
        ahead[4 * c + d] <= (left[c] < left[d]) || (left[c] == left[d] && c < d);
      end
    end
  end

  function automatic logic [2:0] most_urgent(input logic [3:0] request, input logic [15:0] order);
    logic [1:0] pick;
    logic       first;
    pick = '0;
    for (int c = 0; c < 4; c++) begin
      first = request[c];
      for (int d = 0; d < 4; d++) begin
        if (d != c && request[d] && !order[4 * c + d]) begin
          first = 1'b0;
        end
      end
      if (first) begin
        pick = 2'(c);
      end
    end
    return {request != '0, pick};
  endfunction

  assign {bf_any, bf_pick} = most_urgent(bf_req & ~bf_accept, ahead);
  assign {map_any, map_pick} = most_urgent(bin_req & 4'b0011, ahead);
  assign {demap_any, demap_pick} = most_urgent(bin_req & 4'b1100, ahead);

  // Butterfly command port. The offered command is picked again in every cycle that the
  // butterfly is not ready, so a command that became ready meanwhile with an earlier deadline
  // is not stuck behind the one picked when the port was last free.
  logic [1:0] cmd_owner;
  logic [1:0] bin_owner;
  logic [1:0] demap_owner;
  logic       map_busy;
  logic [1:0] map_owner;
  logic       demap_busy;
  logic       issue_valid;
  logic [1:0] issue_owner;
  logic       cmd_accept;

  assign cmd_accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_owner <= '0;
    end else if (!cmd_valid || cmd_accept || !cmd_ready) begin
      cmd_valid <= bf_any;
      cmd_owner <= bf_pick;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_accept
    assign bf_accept[n] = cmd_accept && (cmd_owner == 2'(n));
    assign issue_end[n] = issue_valid && cmd_ready && (issue_owner == 2'(n));
    assign bin_accept[n] = bin_start && (bin_pass != PASS_RELEASE) && (bin_owner == 2'(n));
    assign bin_done_to[n] = bin_done && (demap_owner == 2'(n));
  end

  assign cmd_kind = bf_kind[cmd_owner];
  assign cmd_inverse = bf_inverse[cmd_owner];
  assign cmd_frame = bf_frame[cmd_owner];
  assign cmd_length = bf_length[cmd_owner];
  assign cmd_first_bin = bf_first_bin[cmd_owner];
  assign cmd_stage = bf_stage[cmd_owner];
  assign cmd_training = chain_training[cmd_owner];

  // end of issue of the command in the butterfly, for its owner's drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_owner <= '0;
    end else if (cmd_accept) begin
      issue_valid <= 1'b1;
      issue_owner <= cmd_owner;
    end else if (cmd_ready) begin
      issue_valid <= 1'b0;
    end
  end

  // Bin unit. The map and the demap starts share one strobe with the releases of despread
  // subsets to the demapper. A release goes first, and when a map and a demap could both start
  // the earlier deadline goes first, so the other waits a cycle. The mapper is free again once
  // its chain no longer needs the map's progress count, and the demapper at its done.
  logic       map_go;
  logic       demap_go;
  logic       map_first;
  logic       release_go;
  logic [4:0] released;

  assign release_go = demap_busy && (released != subsets_done[demap_owner]);
  assign map_go = map_any && !map_busy;
  assign demap_go = demap_any && !demap_busy;
  assign map_first = map_go && (!demap_go || ahead[4 * map_pick + demap_pick]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_start <= 1'b0;
      bin_owner <= '0;
      bin_pass <= '0;
      bin_frame <= '0;
      bin_training <= 1'b0;
      map_busy <= 1'b0;
      map_owner <= '0;
      demap_busy <= 1'b0;
      demap_owner <= '0;
      released <= '0;
    end else begin
      bin_start <= release_go || map_go || demap_go;
      if (release_go) begin
        bin_owner <= demap_owner;
        bin_pass <= PASS_RELEASE;
        bin_frame <= chain_frame[demap_owner];
        bin_training <= 1'b0;
      end else if (map_first) begin
        bin_owner <= map_pick;
        bin_pass <= PASS_MAP;
        bin_frame <= chain_frame[map_pick];
        bin_training <= chain_training[map_pick];
      end else if (demap_go) begin
        bin_owner <= demap_pick;
        bin_pass <= PASS_DEMAP;
        bin_frame <= chain_frame[demap_pick];
        bin_training <= chain_training[demap_pick];
      end

      if (!release_go && map_first) begin
        map_busy <= 1'b1;
        map_owner <= map_pick;
      end else if (map_busy && !map_owned[map_owner]) begin
        map_busy <= 1'b0;
      end

      if (!release_go && !map_first && demap_go) begin
        demap_busy <= 1'b1;
        demap_owner <= demap_pick;
        released <= '0;
      end else if (bin_done) begin
        demap_busy <= 1'b0;
      end else if (release_go) begin
        released <= released + 5'd1;
      end
    end
  end

  // busy cycles of each transmit period
  logic [10:0] period_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_busy <= '0;
      busy_cycles <= '0;
    end else begin
      if (tx_boundary) begin
        period_busy <= 11'(bf_busy);
      end else if (bf_busy && period_busy != '1) begin
        period_busy <= period_busy + 11'd1;
      end

      if (busy_clear) begin
        busy_cycles <= '0;
      end else if (tx_boundary && period_busy > busy_cycles) begin
        busy_cycles <= period_busy;
      end
    end
  end

endmodule
