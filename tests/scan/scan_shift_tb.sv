// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int MAX_CYCLES = 8192;
  localparam int WINDOW = 64;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  int flops = 0;
  int shortest;
  int longest;
  int cycles;
  int total = 0;
  int errors = 0;
  int found_short = CHAINS * MAX_CYCLES;
  int found_long = 0;

  // Hold the functional inputs low, so only the scan ports move
  hendaye_tcd dut (
    .clk           (1'b0),
    .aclk          (1'b0),
    .rst_n         (1'b0),
    .s_axi_aresetn (1'b0),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Find the lag at which a chain's output repeats its input, and whether it
  // is inverted, over at least WINDOW cycles
  function automatic void measure(input int chain, output int lag, output logic inverted);
    lag = -1;
    inverted = 1'b0;
    for (int candidate = 0; candidate + WINDOW <= cycles && lag < 0; candidate++) begin
      logic flip;
      bit   match;
      flip = seen[candidate][chain] ^ pattern[0][chain];
      match = 1'b1;
      for (int t = candidate; t < cycles && match; t++)
        match = (seen[t][chain] ^ flip) === pattern[t - candidate][chain];
      if (match) begin
        lag = candidate;
        inverted = flip;
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
      $display("scan_shift: give the scan flop count with +flops=N (at least %0d)", CHAINS);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    shortest = flops / CHAINS;
    longest = (flops + CHAINS - 1) / CHAINS;
    cycles = 2 * longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: %0d cycles needed, at most %0d", cycles, MAX_CYCLES);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    $display("scan_shift: %0d scan flops in %0d chains, %0d to %0d flops each expected", flops, CHAINS,
             shortest, longest);

    // Shift a random pattern, sampling scan_out after each falling edge, when
    // the lockup latches have passed their data
    for (int t = 0; t < cycles; t++)
      pattern[t] = $urandom();
    $display("scan_shift: shifting %0d cycles at 200 MHz, scan_mode and scan_en high", cycles);
    for (int t = 0; t < cycles; t++) begin
      scan_in = pattern[t];
      #1.5;
      scan_clk = 1'b1;
      #2.5;
      scan_clk = 1'b0;
      #1.0;
      seen[t] = scan_out;
    end

    // Compare each chain's output with its input
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   lag;
      int   length;
      logic inverted;
      measure(chain, lag, inverted);
      length = lag + 1;
      if (lag < 0) begin
        errors++;
        $display("scan_shift: chain %2d: the input pattern never appears at scan_out[%0d]", chain, chain);
        continue;
      end
      total += length;
      found_short = length < found_short ? length : found_short;
      found_long = length > found_long ? length : found_long;
      if (length < shortest || length > longest || inverted !== 1'(length % 2)) begin
        errors++;
        $display("scan_shift: chain %2d: %0d flops, %s, expected %0d to %0d flops, %s", chain, length,
                 inverted ? "inverted" : "not inverted", shortest, longest,
                 length % 2 ? "inverted" : "not inverted");
      end else begin
        $display("scan_shift: chain %2d: %0d flops, %s", chain, length, inverted ? "inverted" : "not inverted");
      end
    end

    // Check the chains together
    if (total != flops) begin
      errors++;
      $display("scan_shift: the chains hold %0d flops, the netlist %0d", total, flops);
    end
    $display("scan_shift: %0d flops in chains of %0d to %0d, %0d errors", total, found_short, found_long, errors);
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
