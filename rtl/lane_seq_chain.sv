// Pass chain of one direction
//
// Steps through the passes of one symbol: bin passes are handed to the bin unit, and each
// transform is issued stage by stage, every subset's command of a stage before the next stage,
// so the loop of one subset drains while the others issue. The splits carry the gain and the
// equalizer, so the bin unit only maps and demaps. A training symbol skips the spread, and a
// training frame ends with its receive split, which writes the estimates. A stage starts only
// after this chain's previous commands have drained, which is DRAIN cycles after the last one
// finished issuing or as soon as the butterfly is idle. The butterfly ends the issue of a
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
  output logic [1:0]   bin_pass,
  input  logic         bin_accept,
  input  logic         bin_done,
  input  logic [4:0]   map_subsets
);

  localparam logic [1:0] KIND_SUBSET = 2'd0;
  localparam logic [1:0] KIND_WIDE = 2'd1;
  localparam logic [1:0] KIND_SPLIT = 2'd2;
  localparam logic [1:0] KIND_BIN = 2'd3;

  localparam logic [1:0] PASS_MAP = 2'd0;
  localparam logic [1:0] PASS_DEMAP = 2'd3;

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
  logic [1:0] step_pass;
  logic [4:0] subset;
  logic [1:0] stage;
  logic       stage_issued;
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
    step_pass = PASS_MAP;
    if (RECEIVE) begin
      case (step)
        3'd0: step_kind = KIND_WIDE;
        3'd1: step_kind = KIND_SPLIT;
        3'd2: begin
          step_kind = KIND_SUBSET;
          step_inverse = 1'b1;
        end
        default: step_pass = PASS_DEMAP;
      endcase
    end else begin
      case (step)
        3'd0: step_pass = PASS_MAP;
        3'd1: step_kind = KIND_SUBSET;
        3'd2: begin
          step_kind = KIND_SPLIT;
          step_inverse = 1'b1;
        end
        default: begin
          step_kind = KIND_WIDE;
          step_inverse = 1'b1;
        end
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
      stage_issued <= 1'b0;
      bf_req <= 1'b0;
      bin_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            step <= '0;
            frame <= start_frame;
            training <= start_training;
            state <= STEP;
          end
        end

        STEP: begin
          subset <= '0;
          stage <= '0;
          stage_issued <= 1'b0;
          if (training && !RECEIVE && step == 3'd1) begin
            step <= 3'd2;
          end else if (training && RECEIVE && step == 3'd2) begin
            state <= IDLE;
          end else if (step_lists && !list_ready) begin
            state <= STEP;
          end else if (step_kind == KIND_BIN) begin
            bin_req <= 1'b1;
            state <= BIN_REQUEST;
          end else begin
            state <= COMMAND;
          end
        end

        // the spread of a data symbol follows its map subset by subset
        BIN_REQUEST: begin
          if (bin_accept) begin
            bin_req <= 1'b0;
            if (!RECEIVE && !training && step == '0) begin
              step <= 3'd1;
              state <= STEP;
            end else begin
              state <= BIN_WAIT;
            end
          end
        end

        BIN_WAIT: begin
          if (bin_done) begin
            if (step == LAST_STEP) begin
              state <= IDLE;
            end else begin
              step <= step + 3'd1;
              state <= STEP;
            end
          end
        end

        // next command of the stage, or the end of the stage
        COMMAND: begin
          if (step_kind != KIND_SUBSET) begin
            bf_req <= 1'b1;
            state <= REQUEST;
          end else if (subset == subset_count) begin
            state <= DRAIN_WAIT;
          end else if (!RECEIVE && stage == '0 && subset >= map_subsets) begin
            state <= COMMAND;
          end else if (3'(stage) < entry_stages) begin
            bf_req <= 1'b1;
            state <= REQUEST;
          end else begin
            subset <= subset + 5'd1;
          end
        end

        REQUEST: begin
          if (bf_accept) begin
            bf_req <= 1'b0;
            stage_issued <= 1'b1;
            if (step_kind == KIND_SUBSET) begin
              subset <= subset + 5'd1;
              state <= COMMAND;
            end else begin
              state <= DRAIN_WAIT;
            end
          end
        end

        // the stage drains, then the next stage or step
        DRAIN_WAIT: begin
          if (drained) begin
            subset <= '0;
            stage_issued <= 1'b0;
            if (stage_issued && step_kind != KIND_SPLIT && stage != 2'd3) begin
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

  assign active = (state != IDLE);

  // command fields
  assign bf_kind = step_kind;
  assign bf_inverse = step_inverse;
  assign bf_frame = frame;
  assign bf_length = entry_length;
  assign bf_first_bin = entry_first_bin;
  assign bf_stage = stage;
  assign bin_pass = step_pass;

endmodule
