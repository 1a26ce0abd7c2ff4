// Receive buffer and its drain
//
// The demap pass writes the words of one packet into a 64-word buffer, one clock gate for each
// word, and the drain offers them in order once the demap has ended. A demap that starts while
// words of the previous packet are still held drops them and sets the overflow flag. If the
// host had already been offered a word of that packet, a closing word of 0 with rx_last is sent
// after it.
module lane_bin_rx_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // demap pass
  input  logic        demap_start,
  input  logic        demap_write,
  input  logic [5:0]  demap_word,
  input  logic [31:0] demap_data,
  input  logic        demap_end,
  input  logic [6:0]  demap_words,
  output logic        overflow,

  // host stream
  output logic [31:0] rx_data,
  output logic        rx_last,
  output logic        rx_valid,
  input  logic        rx_ready
);

  localparam int WORDS = 64;

  logic [31:0]      words [WORDS];
  logic [WORDS-1:0] word_clock;
  logic [WORDS-1:0] word_enable;
  logic [6:0]       length;
  logic [6:0]       next_word;
  logic             draining;
  logic             started;
  logic             closing;
  logic             held;
  logic             load;
  logic             undrained;

  // storage, one gated clock for each word
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    assign word_enable[w] = demap_write && (demap_word == 6'(w));

    dmt_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (1'b1),
      .enable    (word_enable[w]),
      .scan_en   (scan_en),
      .gated_clk (word_clock[w])
    );

    logic [31:0] data_q;

    always_ff @(posedge word_clock[w]) begin
      data_q <= demap_data;
    end

    assign words[w] = data_q;
  end

  // drain
  assign held = rx_valid && !rx_ready;
  assign undrained = draining && (next_word != length);
  assign load = !held && (closing || undrained) && !demap_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length <= '0;
      next_word <= '0;
      draining <= 1'b0;
      started <= 1'b0;
      closing <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow <= demap_start && undrained;

      if (demap_start) begin
        draining <= 1'b0;
        closing <= closing || (undrained && started);
      end else if (load && closing) begin
        closing <= 1'b0;
      end

      if (demap_end) begin
        draining <= 1'b1;
        length <= demap_words;
        next_word <= '0;
        started <= 1'b0;
      end else if (load && !closing) begin
        next_word <= next_word + 7'd1;
        started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_data <= '0;
      rx_last <= 1'b0;
    end else if (!held) begin
      rx_valid <= load;
      if (load) begin
        rx_data <= closing ? '0 : words[next_word[5:0]];
        rx_last <= closing || (next_word + 7'd1 == length);
      end
    end
  end

endmodule
