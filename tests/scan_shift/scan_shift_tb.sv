// Scan shift through every chain of a stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  // Shift clock of 100 MHz on every clock port. It starts high, so no rising edge comes before
  // the first bit.
  localparam real PERIOD = 10.0;
  localparam int MARGIN = 256;

  logic clk = 1'b1;
  logic scan_en = 1'b1;

  always #(PERIOD / 2) clk = ~clk;

  // Design instance and scan ports, written from the netlist by scan_chains.py
  `include "dut.svh"

  // chain table, three words a chain: source input, flop count, output inversion
  int table_words [3 * SCAN_WIDTH];
  int source [SCAN_WIDTH];
  int length [SCAN_WIDTH];
  int parity [SCAN_WIDTH];
  int cycles;
  logic applied [];
  logic observed [];
  logic [31:0] lfsr [SCAN_INPUTS];

  // bits that a chain gives back with the given latency and inversion, over the last 64 clocks
  function automatic bit aligned(int chain, int latency, int inversion);
    for (int t = cycles - 64; t < cycles; t++) begin
      if (t - latency + 1 < 0)
        return 1'b0;
      if (observed[chain * cycles + t] !== (applied[source[chain] * cycles + t - latency + 1] ^ inversion[0]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    string chains;
    int longest;
    int failures;
    bit two_state;

    if (!$value$plusargs("chains=%s", chains)) begin
      $display("FAIL no chain table given (+chains=FILE)");
      $finish;
    end
    $readmemh(chains, table_words);
    longest = 0;
    for (int chain = 0; chain < SCAN_WIDTH; chain++) begin
      source[chain] = table_words[3 * chain];
      length[chain] = table_words[3 * chain + 1];
      parity[chain] = table_words[3 * chain + 2];
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + MARGIN;
    applied = new[SCAN_INPUTS * cycles];
    observed = new[SCAN_WIDTH * cycles];
    for (int input_index = 0; input_index < SCAN_INPUTS; input_index++)
      lfsr[input_index] = 32'h1234_5677 + 32'(input_index) * 32'h0101_0203;

    // Shift. Inputs change on the falling edge, and the output is read on the next falling
    // edge before the input changes again.
    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      for (int input_index = 0; input_index < SCAN_INPUTS; input_index++) begin
        applied[input_index * cycles + t] = lfsr[input_index][0];
        scan_in[input_index] = lfsr[input_index][0];
        lfsr[input_index] = {1'b0, lfsr[input_index][31:1]} ^ (lfsr[input_index][0] ? 32'h8020_0003 : 32'h0);
      end
      @(negedge clk);
      for (int chain = 0; chain < SCAN_WIDTH; chain++)
        observed[chain * cycles + t] = scan_out[chain];
    end

    // Judge. A chain of L flops holds unknown values for its first L - 1 clocks, then returns
    // the bit applied L - 1 clocks earlier, inverted when the chain inverts an odd number of times.
    // A two-state simulator starts the flops at random values, so those first clocks are not
    // judged there.
    two_state = $test$plusargs("two_state");
    failures = 0;
    for (int chain = 0; chain < SCAN_WIDTH; chain++) begin
      int wrong;
      int first_wrong;
      logic expected;
      string route;

      wrong = 0;
      first_wrong = -1;
      route = $sformatf("chain %0d scan_in[%0d] to scan_out[%0d]", chain, source[chain], chain);
      if (length[chain] == 0) begin
        $display("FAIL %s has no flops", route);
        failures++;
        continue;
      end
      for (int t = 0; t < cycles; t++) begin
        if (t < length[chain] - 1 && two_state)
          continue;
        if (t < length[chain] - 1)
          expected = 1'bx;
        else
          expected = applied[source[chain] * cycles + t - length[chain] + 1] ^ parity[chain][0];
        if (observed[chain * cycles + t] !== expected) begin
          if (wrong == 0)
            first_wrong = t;
          wrong++;
        end
      end

      if (wrong == 0) begin
        string sense;
        if (parity[chain] != 0)
          sense = "inverted";
        else
          sense = "not inverted";
        $display("PASS %s: %0d flops, pattern arrived after exactly %0d clocks, %s", route,
                 length[chain], length[chain], sense);
      end else begin
        string seen;
        bit found;
        seen = "no latency up to the run length matches the scan input";
        found = 1'b0;
        for (int latency = 1; latency < cycles - 64; latency++)
          for (int inversion = 0; inversion < 2; inversion++)
            if (!found && aligned(chain, latency, inversion)) begin
              seen = $sformatf("the pattern arrives after %0d clocks, %0s", latency,
                               inversion != 0 ? "inverted" : "not inverted");
              found = 1'b1;
            end
        $display("FAIL %s: %0d flops traced, %0d of %0d clocks wrong from clock %0d, %s", route,
                 length[chain], wrong, cycles, first_wrong, seen);
        failures++;
      end
    end

    if (failures == 0)
      $display("PASS %0d chains shifted at 100 MHz", SCAN_WIDTH);
    else
      $display("FAIL %0d of %0d chains", failures, SCAN_WIDTH);
    $finish;
  end

endmodule
