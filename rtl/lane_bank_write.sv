// Write arbitration and write crossbar of the eight transform banks
//
// The five butterfly operands, the sample interface and the bin unit share the banks' write
// ports in that order of priority. The sample interface and the bin unit hand their entries
// to a holding buffer each, whose ready is a flop, and the arbiter takes them from there one
// cycle later at the earliest. Each granted entry is steered to its bank and registered, and
// the bank writes it in the next cycle. Only one half of a word is ever written in a cycle,
// so we register the entry once and let the mask pick the half. A held entry can wait many
// cycles behind the butterfly, so the bin unit is told as each of its entries reaches its
// bank, and the sample interface whether any of its entries is still held or on its way.
module lane_bank_write (
  input  logic          clk,
  input  logic          rst_n,

  // butterfly, operand j in slice j
  input  logic          bf_wr_valid,
  input  logic [1:0]    bf_wr_frame,
  input  logic [2:0]    bf_wr_count,
  input  logic [39:0]   bf_wr_index,
  input  logic [159:0]  bf_wr_data,

  // butterfly read, for the held-write check only
  input  logic          bf_rd_valid,
  input  logic [1:0]    bf_rd_frame,
  input  logic [2:0]    bf_rd_count,
  input  logic [39:0]   bf_rd_index,

  // sample interface
  input  logic          sif_wr_valid,
  output logic          sif_wr_ready,
  input  logic [1:0]    sif_wr_frame,
  input  logic [7:0]    sif_wr_index,
  input  logic [31:0]   sif_wr_data,
  output logic          sif_wr_idle,

  // bin unit
  input  logic          bin_wr_valid,
  output logic          bin_wr_ready,
  input  logic [1:0]    bin_wr_frame,
  input  logic [7:0]    bin_wr_index,
  input  logic [31:0]   bin_wr_data,
  output logic          bin_wr_landed,

  // bank write ports, bank b in slice b
  output logic [7:0]    ram_wr_en,
  output logic [47:0]   ram_wr_addr,
  output logic [511:0]  ram_wr_data,
  output logic [511:0]  ram_wr_mask
);

  localparam int REQUESTERS = 7;
  localparam int SAMPLE = 5;
  localparam int BIN = 6;

  logic [7:0]  index [REQUESTERS];
  logic [1:0]  frame [REQUESTERS];
  logic [31:0] data [REQUESTERS];
  logic [2:0]  bank [REQUESTERS];
  logic        request [REQUESTERS];
  logic        grant [REQUESTERS];
  logic [7:0]  butterfly_banks;
  logic [REQUESTERS-1:0] select [8];

  // requesters
  for (genvar j = 0; j < 5; j++) begin : g_operand
    assign index[j] = bf_wr_index[8*j +: 8];
    assign frame[j] = bf_wr_frame;
    assign data[j] = bf_wr_data[32*j +: 32];
    assign request[j] = bf_wr_valid && (3'(j) < bf_wr_count);
  end

  for (genvar j = 0; j < 5; j++) begin : g_map
    lane_bank_map u_map (
      .index (index[j]),
      .bank  (bank[j])
    );
  end

  // holding buffers of the sample interface and the bin unit
  logic       held_sample_valid;
  logic [9:0] held_sample_entry;
  logic       held_bin_valid;
  logic [9:0] held_bin_entry;

  lane_bank_write_buffer u_sample_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (sif_wr_valid),
    .in_ready   (sif_wr_ready),
    .in_frame   (sif_wr_frame),
    .in_index   (sif_wr_index),
    .in_data    (sif_wr_data),
    .head_valid (request[SAMPLE]),
    .head_bank  (bank[SAMPLE]),
    .head_frame (frame[SAMPLE]),
    .head_index (index[SAMPLE]),
    .head_data  (data[SAMPLE]),
    .head_take  (grant[SAMPLE]),
    .second_valid (held_sample_valid),
    .second_entry (held_sample_entry)
  );

  lane_bank_write_buffer u_bin_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (bin_wr_valid),
    .in_ready   (bin_wr_ready),
    .in_frame   (bin_wr_frame),
    .in_index   (bin_wr_index),
    .in_data    (bin_wr_data),
    .head_valid (request[BIN]),
    .head_bank  (bank[BIN]),
    .head_frame (frame[BIN]),
    .head_index (index[BIN]),
    .head_data  (data[BIN]),
    .head_take  (grant[BIN]),
    .second_valid (held_bin_valid),
    .second_entry (held_bin_entry)
  );

  // priority: butterfly, sample interface, bin unit
  always_comb begin
    butterfly_banks = '0;
    for (int j = 0; j < 5; j++) begin
      if (request[j]) begin
        butterfly_banks[bank[j]] = 1'b1;
      end
    end
  end

  // buffered entries, checked bank by bank
  logic [7:0] sample_banks;
  logic [7:0] bin_banks;
  logic [7:0] sample_blocked;
  logic [7:0] bin_blocked;

  for (genvar b = 0; b < 8; b++) begin : g_decode
    assign sample_banks[b] = bank[SAMPLE] == 3'(b);
    assign bin_banks[b] = bank[BIN] == 3'(b);
  end

  assign sample_blocked = butterfly_banks;
  assign bin_blocked = butterfly_banks | ({8{request[SAMPLE]}} & sample_banks);

  for (genvar j = 0; j < 5; j++) begin : g_grant
    assign grant[j] = request[j];
  end

  assign grant[SAMPLE] = request[SAMPLE] && !(|(sample_banks & sample_blocked));
  assign grant[BIN] = request[BIN] && !(|(bin_banks & bin_blocked));

  // write crossbar
  logic [7:0]  write_enable;
  logic [5:0]  write_address [8];
  logic [31:0] write_data [8];
  logic        write_half [8];
  logic [5:0]  steered_address [8];
  logic [31:0] steered_data [8];
  logic        steered_half [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar r = 0; r < REQUESTERS; r++) begin : g_requester
      assign select[b][r] = grant[r] && bank[r] == 3'(b);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable[b] <= 1'b0;
      end else begin
        write_enable[b] <= |select[b];
      end
    end

    always_comb begin
      steered_address[b] = '0;
      steered_data[b] = '0;
      steered_half[b] = 1'b0;
      for (int r = 0; r < REQUESTERS; r++) begin
        if (select[b][r]) begin
          steered_address[b] = steered_address[b] | {frame[r], index[r][7:4]};
          steered_data[b] = steered_data[b] | data[r];
          steered_half[b] = steered_half[b] | index[r][3];
        end
      end
    end

    always_ff @(posedge clk) begin
      write_address[b] <= steered_address[b];
      write_data[b] <= steered_data[b];
      write_half[b] <= steered_half[b];
    end

    assign ram_wr_en[b] = write_enable[b];
    assign ram_wr_addr[6*b +: 6] = write_address[b];
    assign ram_wr_data[64*b +: 64] = {write_data[b], write_data[b]};
    assign ram_wr_mask[64*b +: 64] = {{32{write_half[b]}}, {32{!write_half[b]}}};
  end

  // entries on their way to a bank
  logic       sample_taken;
  logic [9:0] sample_taken_entry;
  logic       bin_taken;
  logic [9:0] bin_taken_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_taken <= 1'b0;
      bin_taken <= 1'b0;
    end else begin
      sample_taken <= grant[SAMPLE];
      bin_taken <= grant[BIN];
    end
  end

  always_ff @(posedge clk) begin
    sample_taken_entry <= {frame[SAMPLE], index[SAMPLE]};
    bin_taken_entry <= {frame[BIN], index[BIN]};
  end

  assign sif_wr_idle = !request[SAMPLE] && !held_sample_valid && !sample_taken;
  assign bin_wr_landed = bin_taken;

  // held writes and butterfly reads
  // The sample interface and the bin unit let an entry be read only once its write is in the
  // bank, so a butterfly read never meets one that is held or in the cycle after its grant.
  // This check shows it in simulation and reaches no output.
  function automatic logic held(input logic [9:0] entry);
    held = (request[SAMPLE] && {frame[SAMPLE], index[SAMPLE]} == entry)
        || (held_sample_valid && held_sample_entry == entry)
        || (sample_taken && sample_taken_entry == entry)
        || (request[BIN] && {frame[BIN], index[BIN]} == entry)
        || (held_bin_valid && held_bin_entry == entry)
        || (bin_taken && bin_taken_entry == entry);
  endfunction

  always_ff @(posedge clk) begin
    if (rst_n && bf_rd_valid) begin
      for (int j = 0; j < 5; j++) begin
        if (3'(j) < bf_rd_count) begin
          assert (!held({bf_rd_frame, bf_rd_index[8*j +: 8]}))
            else $error("lane_bank_write: butterfly read of frame %0d entry %0d overtakes a held write",
                        bf_rd_frame, bf_rd_index[8*j +: 8]);
        end
      end
    end
  end

endmodule
