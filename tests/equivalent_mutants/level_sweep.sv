// Every scale against every real input of the level multiplier, design against one changed copy
module level_sweep;
  logic        clk = 0;
  logic [31:0] point;
  logic [9:0]  scale;
  logic [31:0] level_design;
  logic [31:0] level_changed;
  longint      compared = 0;
  longint      differ = 0;

  lane_bin_level         u_design  (.clk(clk), .point(point), .scale(scale), .level(level_design));
  lane_bin_level_changed u_changed (.clk(clk), .point(point), .scale(scale), .level(level_changed));

  // The first four results are the pipeline's fill.
  initial begin
    point = '0;
    scale = '0;
    for (int q = 0; q < 1024; q++) begin
      for (int y = 0; y < 65536; y++) begin
        point = {16'(y ^ 16'h5a5a), 16'(y)};
        scale = 10'(q);
        #1 clk = 1;
        #1 clk = 0;
        if (q > 0 || y >= 4) begin
          compared++;
          if (level_design != level_changed) begin
            differ++;
            if (differ < 5) $display("differ: scale %0d input %0d, design %h, changed %h", q, y, level_design, level_changed);
          end
        end
      end
    end
    $display("compared %0d cycles, %0d differ", compared, differ);
    $finish;
  end
endmodule
