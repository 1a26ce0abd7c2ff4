// Copy of a subset table into a direction's subset list
//
// Reads the 21 subset words of one tone-map copy back to back through the tone-map port and
// appends each valid word to the list. The list ends at the first word that is not valid or
// has length code 6 or 7, and the load ends when every read has returned. rd_word holds bits
// [15:12] and [10:0] of the word.
module lane_seq_list_loader (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        copy,
  output logic        busy,

  // tone-map port
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic        rd_grant,
  input  logic [14:0] rd_word,

  // list append
  output logic        clear,
  output logic        append,
  output logic [7:0]  first_bin,
  output logic [2:0]  length,
  output logic [2:0]  loading
);

  localparam logic [4:0] SUBSETS = 5'd21;

  logic [4:0] issued;
  logic [4:0] returned;
  logic [1:0] return_delay;
  logic       ended;
  logic       word_valid;
  logic       loading_copy;

  assign rd_en = busy && (issued != SUBSETS);
  assign rd_addr = {loading_copy, 2'b11, issued};
  assign word_valid = rd_word[14] && (rd_word[10:9] != 2'b11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      loading_copy <= 1'b0;
      issued <= '0;
      returned <= '0;
      return_delay <= '0;
      ended <= 1'b0;
    end else begin
      return_delay <= {return_delay[0], rd_en && rd_grant};

      if (start) begin
        busy <= 1'b1;
        loading_copy <= copy;
        issued <= '0;
        returned <= '0;
        ended <= 1'b0;
      end else if (busy) begin
        if (rd_en && rd_grant) begin
          issued <= issued + 5'd1;
        end
        if (return_delay[1]) begin
          returned <= returned + 5'd1;
          if (!word_valid) begin
            ended <= 1'b1;
          end
          if (returned == SUBSETS - 5'd1) begin
            busy <= 1'b0;
          end
        end
      end
    end
  end

  assign clear = start;
  assign append = return_delay[1] && word_valid && !ended;
  assign first_bin = rd_word[7:0];
  assign length = rd_word[10:8];
  assign loading = rd_word[13:11];

endmodule
