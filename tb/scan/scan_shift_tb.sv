// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_LENGTH = `SCAN_MAX_LENGTH;
  localparam int PATTERN = 256;
  localparam int CYCLES = MAX_LENGTH + PATTERN;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs stay unconnected: with scan_en high every flop takes its scan input
  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] lfsr = 32'h1d87_2b41;
  int expected [CHAINS];
  int failures;

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  function automatic logic [31:0] advance(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    string lengths;
    int chain_length [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) expected[chain] = -1;
    if ($value$plusargs("lengths=%s", lengths)) begin
      int chain;
      int value;
      chain = 0;
      value = 0;
      for (int index = 0; index <= lengths.len(); index++) begin
        if (index == lengths.len() || lengths[index] == ",") begin
          if (chain < CHAINS) expected[chain] = value;
          chain++;
          value = 0;
        end else begin
          value = value * 10 + (lengths[index] - "0");
        end
      end
    end
    $display("scan shift: %0d chains, up to %0d flops each, %0d pattern bits", CHAINS, MAX_LENGTH, PATTERN);

    // Shift a random stream through every chain at once
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      lfsr = advance(lfsr);
      sent[cycle] = lfsr[CHAINS-1:0] ^ lfsr[CHAINS+7:8];
      scan_in = sent[cycle];
      if (cycle % 1000 == 0) $display("scan shift: cycle %0d", cycle);
    end

    // Find the one delay and polarity at which each chain repeats its input
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = -1;
      for (int delay = 1; delay <= MAX_LENGTH && chain_length[chain] < 0; delay++) begin
        logic polarity;
        bit match;
        match = 1;
        polarity = seen[delay][chain] ^ sent[0][chain];
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          if ((seen[cycle][chain] ^ sent[cycle - delay][chain]) !== polarity) match = 0;
        end
        if (match && !$isunknown(polarity)) chain_length[chain] = delay;
      end
      if (chain_length[chain] < 0) begin
        $display("scan shift: chain %0d does not carry the pattern to scan_out[%0d]", chain, chain);
        failures++;
      end else if (expected[chain] >= 0 && chain_length[chain] != expected[chain]) begin
        $display("scan shift: chain %0d has %0d flops, expected %0d", chain, chain_length[chain], expected[chain]);
        failures++;
      end else begin
        $display("scan shift: chain %0d passes, %0d flops", chain, chain_length[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
