// Read arbitration and read crossbar of the eight transform banks
//
// Seven requesters share the banks' read ports: the five butterfly operands, the sample
// interface and the bin unit, in that order of priority. The bank of each request is found
// and granted in the address cycle, the wrapper returns the word two cycles later, and the
// crossbar picks the half and registers it, so data leaves three cycles after the request.
module lane_bank_read (
  input  logic          clk,
  input  logic          rst_n,

  // butterfly, operand j in slice j
  input  logic          bf_rd_valid,
  input  logic [1:0]    bf_rd_frame,
  input  logic [2:0]    bf_rd_count,
  input  logic [39:0]   bf_rd_index,
  output logic [159:0]  bf_rd_data,

  // sample interface
  input  logic          sif_rd_valid,
  output logic          sif_rd_ready,
  input  logic [1:0]    sif_rd_frame,
  input  logic [7:0]    sif_rd_index,
  output logic          sif_rd_rvalid,
  output logic [31:0]   sif_rd_data,

  // bin unit
  input  logic          bin_rd_valid,
  output logic          bin_rd_ready,
  input  logic [1:0]    bin_rd_frame,
  input  logic [7:0]    bin_rd_index,
  output logic          bin_rd_rvalid,
  output logic [31:0]   bin_rd_data,

  // bank read ports, bank b in slice b
  output logic [7:0]    ram_rd_en,
  output logic [47:0]   ram_rd_addr,
  input  logic [511:0]  ram_rd_data
);

  localparam int REQUESTERS = 7;
  localparam int SAMPLE = 5;
  localparam int BIN = 6;

  logic [7:0] index [REQUESTERS];
  logic [1:0] frame [REQUESTERS];
  logic [2:0] bank [REQUESTERS];
  logic       request [REQUESTERS];
  logic       grant [REQUESTERS];
  logic [7:0] butterfly_banks;
  logic [REQUESTERS-1:0] select [8];

  // requesters
  for (genvar j = 0; j < 5; j++) begin : g_operand
    assign index[j] = bf_rd_index[8*j +: 8];
    assign frame[j] = bf_rd_frame;
    assign request[j] = bf_rd_valid && (3'(j) < bf_rd_count);
  end

  assign index[SAMPLE] = sif_rd_index;
  assign frame[SAMPLE] = sif_rd_frame;
  assign request[SAMPLE] = sif_rd_valid;
  assign index[BIN] = bin_rd_index;
  assign frame[BIN] = bin_rd_frame;
  assign request[BIN] = bin_rd_valid;

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_map
    lane_bank_map u_map (
      .index (index[r]),
      .bank  (bank[r])
    );
  end

  // priority: butterfly, sample interface, bin unit
  always_comb begin
    butterfly_banks = '0;
    for (int j = 0; j < 5; j++) begin
      if (request[j]) begin
        butterfly_banks[bank[j]] = 1'b1;
      end
    end
  end

  // The sample interface and the bin unit are decoded to one bank each and checked bank by
  // bank, so the bin unit's grant needs no compare of the two bank numbers behind the sample
  // interface's grant.
  logic [7:0] sample_banks;
  logic [7:0] bin_banks;
  logic [7:0] sample_blocked;
  logic [7:0] bin_blocked;

  for (genvar b = 0; b < 8; b++) begin : g_decode
    assign sample_banks[b] = bank[SAMPLE] == 3'(b);
    assign bin_banks[b] = bank[BIN] == 3'(b);
  end

  assign sample_blocked = butterfly_banks;
  assign bin_blocked = butterfly_banks | ({8{sif_rd_valid}} & sample_banks);
  assign sif_rd_ready = !(|(sample_banks & sample_blocked));
  assign bin_rd_ready = !(|(bin_banks & bin_blocked));

  for (genvar j = 0; j < 5; j++) begin : g_grant
    assign grant[j] = request[j];
  end

  assign grant[SAMPLE] = sif_rd_valid && sif_rd_ready;
  assign grant[BIN] = bin_rd_valid && bin_rd_ready;

  // bank address select
  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar j = 0; j < 5; j++) begin : g_operand
      assign select[b][j] = request[j] && bank[j] == 3'(b);
    end

    assign select[b][SAMPLE] = sif_rd_valid && sample_banks[b] && !sample_blocked[b];
    assign select[b][BIN] = bin_rd_valid && bin_banks[b] && !bin_blocked[b];

    always_comb begin
      ram_rd_addr[6*b +: 6] = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        if (select[b][r]) begin
          ram_rd_addr[6*b +: 6] = ram_rd_addr[6*b +: 6] | {frame[r], index[r][7:4]};
        end
      end
    end

    assign ram_rd_en[b] = |select[b];
  end

  // return path, one word select for each requester
  logic [3:0]  word_request [REQUESTERS];
  logic [15:0] word_select [REQUESTERS];
  logic [31:0] word [REQUESTERS];

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_return
    always_ff @(posedge clk) begin
      word_request[r] <= {index[r][3], bank[r]};
    end

    always_ff @(posedge clk) begin
      for (int w = 0; w < 16; w++) begin
        word_select[r][w] <= word_request[r] == 4'(w);
      end
    end

    always_comb begin
      word[r] = '0;
      for (int w = 0; w < 16; w++) begin
        if (word_select[r][w]) begin
          word[r] = word[r] | ram_rd_data[64*(w % 8) + 32*(w / 8) +: 32];
        end
      end
    end
  end

  // read crossbar output
  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      bf_rd_data[32*j +: 32] <= word[j];
    end
    sif_rd_data <= word[SAMPLE];
    bin_rd_data <= word[BIN];
  end

  // valid pipeline of the sample interface and the bin unit
  logic [1:0] sample_pending;
  logic [1:0] bin_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_pending <= '0;
      bin_pending <= '0;
      sif_rd_rvalid <= 1'b0;
      bin_rd_rvalid <= 1'b0;
    end else begin
      sample_pending <= {sample_pending[0], grant[SAMPLE]};
      bin_pending <= {bin_pending[0], grant[BIN]};
      sif_rd_rvalid <= sample_pending[1];
      bin_rd_rvalid <= bin_pending[1];
    end
  end

endmodule
