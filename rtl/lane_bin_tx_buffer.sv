// Transmit buffer of host words
//
// A 64-word queue of host words with their tlast marks, one clock gate for each word. The
// sequencer samples at each transmit boundary whether a complete packet is held. To discard an
// incomplete packet we pop words from the head, one a cycle, until its tlast word has gone,
// while the port keeps storing behind it. The map pass reads the head word and pops it.
module lane_bin_tx_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // host stream
  input  logic [31:0] tx_data,
  input  logic        tx_last,
  input  logic        tx_valid,
  output logic        tx_ready,

  // boundary decision
  output logic        packet_complete,
  output logic        words_held,
  input  logic        discard_start,

  // map pass
  output logic [31:0] head_data,
  output logic        head_last,
  input  logic        pop
);

  localparam int WORDS = 64;

  logic [31:0]      words [WORDS];
  logic [WORDS-1:0] lasts;
  logic [WORDS-1:0] word_clock;
  logic [WORDS-1:0] word_enable;
  logic [5:0]       tail;
  logic [5:0]       head;
  logic [6:0]       count;
  logic [6:0]       packets;
  logic             discard;
  logic             store;
  logic             discard_pop;
  logic             remove;
  logic [6:0]       count_next;

  assign store = tx_valid && tx_ready;
  assign discard_pop = discard && (count != '0);
  assign remove = pop || discard_pop;
  assign packet_complete = (packets != '0);
  assign words_held = (count != '0);

  // storage, one gated clock for each word
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic [31:0] data_q;
    logic        last_q;

    assign word_enable[w] = store && (tail == 6'(w));

    dmt_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (1'b1),
      .enable    (word_enable[w]),
      .scan_en   (scan_en),
      .gated_clk (word_clock[w])
    );

    always_ff @(posedge word_clock[w]) begin
      data_q <= tx_data;
      last_q <= tx_last;
    end

    assign words[w] = data_q;
    assign lasts[w] = last_q;
  end

  assign head_data = words[head];
  assign head_last = lasts[head];

  // pointers
  assign count_next = count + 7'(store) - 7'(remove);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      count <= '0;
      packets <= '0;
      discard <= 1'b0;
      tx_ready <= 1'b0;
    end else begin
      count <= count_next;
      tx_ready <= (count_next != 7'(WORDS));
      packets <= packets + 7'(store && tx_last) - 7'(remove && head_last);

      if (store) begin
        tail <= tail + 6'd1;
      end
      if (remove) begin
        head <= head + 6'd1;
      end

      if (discard_start) begin
        discard <= 1'b1;
      end else if (discard_pop && head_last) begin
        discard <= 1'b0;
      end
    end
  end

endmodule
