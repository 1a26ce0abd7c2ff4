// Pass chain of one direction
//
// Steps through the passes of one symbol. A subset transform is issued subset by subset in list
// order, every stage of a subset before the next subset, and a stage waits for the drain of
// the subset's previous stage, which is DRAIN cycles after it finished issuing or as soon as the
// butterfly is idle. The chain offers nothing while it waits, so the other chains fill the
// drain. The splits carry the gain and the equalizer, so the bin unit only maps and demaps. A
// transmit chain hands its map to the bin unit and goes on at once, and each subset's first
// spread stage waits for that subset's points (map_subsets). A receive chain asks for its demap
// as the despread starts, and the demapper takes each subset once subsets_done has passed it. A
// training symbol skips the spread and its split waits for all the pilots, and a training frame
// ends with its receive split, which writes the estimates. The butterfly ends the issue of a
// split only once the split has left its loop, so a split needs no drain of its own.
module lane_seq_chain #(
  parameter bit RECEIVE = 1'b0,
  parameter int DRAIN = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [1:0]   start_frame,
  input  logic         start_training,
  output logic [1:0]   frame,
  output logic         training,
  input  logic         list_ready,
  input  logic [4:0]   subset_count,
  input  logic [293:0] subsets,
  output logic         active,
  output logic         uses_list,
  output logic         map_owned,
  output logic [4:0]   subsets_done,

  // butterfly commands
  output logic         bf_req,
  output logic [1:0]   bf_kind,
  output logic         bf_inverse,
  output logic [1:0]   bf_frame,
  output logic [2:0]   bf_length,
  output logic [7:0]   bf_first_bin,
  output logic [1:0]   bf_stage,
  input  logic         bf_accept,
  input  logic         bf_issue_end,
  input  logic         bf_idle,

  // bin passes
  output logic         bin_req,
  input  logic         bin_accept,
  input  logic         bin_done,
  input  logic [4:0]   map_subsets
);

  localparam logic [1:0] KIND_SUBSET = 2'd0;
  localparam logic [1:0] KIND_WIDE = 2'd1;
  localparam logic [1:0] KIND_SPLIT = 2'd2;
  localparam logic [1:0] KIND_BIN = 2'd3;

  localparam logic [2:0] LAST_STEP = 3'd3;

  typedef enum logic [2:0] {
    IDLE,
    STEP,
    BIN_REQUEST,
    BIN_WAIT,
    COMMAND,
    REQUEST,
    DRAIN_WAIT
  } state_t;

  state_t     state;
  logic [2:0] step;
  logic [1:0] step_kind;
  logic       step_inverse;
  logic [4:0] subset;
  logic [1:0] stage;
  logic       demap_finished;
  logic [7:0] entry_first_bin;
  logic [2:0] entry_length;
  logic [2:0] entry_stages;
  logic       step_lists;
  logic       in_issue;
  logic [4:0] drain_count;
  logic       drained;

  // passes of each direction
  always_comb begin
    step_kind = KIND_BIN;
    step_inverse = 1'b0;
    if (RECEIVE) begin
      case (step)
        3'd0: step_kind = KIND_WIDE;
        3'd1: step_kind = KIND_SPLIT;
        3'd2: begin
          step_kind = KIND_SUBSET;
          step_inverse = 1'b1;
        end
        default: ;
      endcase
    end else begin
      case (step)
        3'd1: step_kind = KIND_SUBSET;
        3'd2: begin
          step_kind = KIND_SPLIT;
          step_inverse = 1'b1;
        end
        3'd3: begin
          step_kind = KIND_WIDE;
          step_inverse = 1'b1;
        end
        default: ;
      endcase
    end
  end

  // steps that read the subset list: map and spread, or despread and demap
  assign step_lists = RECEIVE ? (step >= 3'd2) : (step <= 3'd1);
  assign uses_list = (state != IDLE) && step_lists;

  // subset entry under the counter
  assign entry_first_bin = subsets[14 * subset +: 8];
  assign entry_length = subsets[14 * subset + 8 +: 3];

  always_comb begin
    case (entry_length)
      3'd0: entry_stages = 3'd2;
      3'd1, 3'd2, 3'd3: entry_stages = 3'd3;
      default: entry_stages = 3'd4;
    endcase
  end

  // drain of this chain's commands
  assign drained = !in_issue && (drain_count == '0 || bf_idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_issue <= 1'b0;
      drain_count <= '0;
    end else begin
      if (bf_accept) begin
        in_issue <= 1'b1;
      end else if (bf_issue_end) begin
        in_issue <= 1'b0;
      end

      if (bf_issue_end) begin
        drain_count <= (step_kind == KIND_SPLIT) ? 5'd0 : 5'(DRAIN);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 5'd1;
      end
    end
  end

  // steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      frame <= '0;
      training <= 1'b0;
      subset <= '0;
      stage <= '0;
      bf_req <= 1'b0;
      bin_req <= 1'b0;
      map_owned <= 1'b0;
      demap_finished <= 1'b0;
    end else begin
      if (bin_accept) begin
        bin_req <= 1'b0;
      end
      if (bin_done) begin
        demap_finished <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            step <= '0;
            frame <= start_frame;
            training <= start_training;
            demap_finished <= 1'b0;
            state <= STEP;
          end
        end

        // The demap is asked for as the despread starts, and the bin unit then follows the
        // despread subset by subset.
        STEP: begin
          subset <= '0;
          stage <= '0;
          if (training && !RECEIVE && step == 3'd1) begin
            step <= 3'd2;
          end else if (training && RECEIVE && step == 3'd2) begin
            state <= IDLE;
          end else if (step_lists && !list_ready) begin
            state <= STEP;
          end else if (RECEIVE && step_kind == KIND_BIN) begin
            state <= BIN_WAIT;
          end else if (step_kind == KIND_BIN) begin
            bin_req <= 1'b1;
            map_owned <= 1'b1;
            state <= BIN_REQUEST;
          end else begin
            bin_req <= RECEIVE && step_kind == KIND_SUBSET;
            state <= COMMAND;
          end
        end

        // the spread or the training split follows the map in the bin unit
        BIN_REQUEST: begin
          if (bin_accept) begin
            step <= 3'd1;
            state <= STEP;
          end
        end

        BIN_WAIT: begin
          if (demap_finished || bin_done) begin
            state <= IDLE;
          end
        end

        // next command, or the end of the step
        COMMAND: begin
          if (!RECEIVE && training && step_kind == KIND_SPLIT && map_subsets == '0) begin
            state <= COMMAND;
          end else if (step_kind != KIND_SUBSET) begin
            bf_req <= 1'b1;
            map_owned <= 1'b0;
            state <= REQUEST;
          end else if (subset == subset_count) begin
            map_owned <= 1'b0;
            state <= DRAIN_WAIT;
          end else if (!RECEIVE && stage == '0 && subset >= map_subsets) begin
            state <= COMMAND;
          end else begin
            bf_req <= 1'b1;
            state <= REQUEST;
          end
        end

        // A subset's next stage waits for the drain of its previous one, but the next subset
        // starts at once.
        REQUEST: begin
          if (bf_accept) begin
            bf_req <= 1'b0;
            if (step_kind != KIND_SUBSET) begin
              state <= DRAIN_WAIT;
            end else if (3'(stage) + 3'd1 == entry_stages) begin
              subset <= subset + 5'd1;
              stage <= '0;
              state <= COMMAND;
            end else begin
              stage <= stage + 2'd1;
              state <= DRAIN_WAIT;
            end
          end
        end

        DRAIN_WAIT: begin
          if (drained) begin
            if (step_kind == KIND_SUBSET && subset != subset_count) begin
              state <= COMMAND;
            end else if (step_kind == KIND_WIDE && stage != 2'd3) begin
              stage <= stage + 2'd1;
              state <= COMMAND;
            end else if (step == LAST_STEP) begin
              state <= IDLE;
            end else begin
              step <= step + 3'd1;
              state <= STEP;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Subsets of the despread whose every stage has drained, for the demap. Stages issue in
  // order and drain alike, so once the last one has drained all the earlier ones have.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subsets_done <= '0;
    end else if (state == IDLE) begin
      subsets_done <= '0;
    end else if (drained && step_kind == KIND_SUBSET) begin
      subsets_done <= subset;
    end
  end

  assign active = (state != IDLE);

  // command fields
  assign bf_kind = step_kind;
  assign bf_inverse = step_inverse;
  assign bf_frame = frame;
  assign bf_length = entry_length;
  assign bf_first_bin = entry_first_bin;
  assign bf_stage = stage;

endmodule
