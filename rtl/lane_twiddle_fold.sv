// Table index of an angle folded into the first octant
//
// In an even octant the index is the distance from the octant's start and in an odd one the
// distance to its end, so both are a single addition, idx = (odd ? ~n : n) + offset, with an
// offset picked by the octant.
module lane_twiddle_fold (
  input  logic       family,
  input  logic [6:0] angle,
  input  logic [2:0] octant,
  output logic [6:0] index
);

  logic [6:0] value;
  logic [6:0] offset;

  // modulo 128 is enough because the index is below 128
  assign value = family ? {1'b0, angle[5:0]} : angle[6:0];

  always_comb begin
    if (family) begin
      offset = octant[0] ? 7'd65 : 7'd0;
    end else begin
      case (octant)
        3'd0:    offset = 7'd0;
        3'd1:    offset = 7'd61;
        3'd2:    offset = 7'd68;
        3'd3:    offset = 7'd121;
        3'd4:    offset = 7'd8;
        3'd5:    offset = 7'd53;
        3'd6:    offset = 7'd76;
        default: offset = 7'd113;
      endcase
    end
  end

  assign index = (octant[0] ? ~value : value) + offset;

endmodule
