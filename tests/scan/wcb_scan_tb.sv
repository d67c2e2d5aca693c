// Scan shift through every chain of one level's netlist
module wcb_scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MARGIN = 100;
  localparam int MAX_CYCLES = 16384;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift clock at 100 MHz on every clock input
  always #5 clk = ~clk;

  // Functional inputs are left open, since a scan flop ignores D while scan_en
  // is high. The synchronous resets are held asserted to show that they do not
  // block the shift.
`ifdef SCAN_TOP
  wcb_top dut (
    .clk       (clk),
    .axi_clk   (clk),
    .rst_n     (1'b0),
    .axi_rst_n (1'b0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  wcb_slice dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  int unsigned length [CHAINS];
  int unsigned inversions [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic sampled [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int cycles;
  int failures;

  // Expected length and inversion count of each chain, from the trace
  task automatic read_chains();
    string path;
    int file;
    int index;
    int chain_length;
    int chain_inversions;
    int longest = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot open %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d", index, chain_length, chain_inversions) != 3 || index != i || chain_length < 1) begin
        $fatal(1, "SCAN FAIL: %s has no traced length for chain %0d", path, i);
      end
      length[i] = chain_length;
      inversions[i] = chain_inversions;
      if (chain_length > longest) begin
        longest = chain_length;
      end
    end
    $fclose(file);
    // Load every chain with the pattern, then unload that load and the margin behind it
    cycles = 2 * longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
    end
  endtask

  // A 32-bit Galois LFSR for each chain, from its own seed. Over thousands of
  // bits a shifted copy of its sequence differs from it in about half the
  // places, so only the exact chain length lines the output up with the input.
  function automatic logic next_bit(int chain);
    logic bit_out;
    bit_out = lfsr[chain][0];
    lfsr[chain] = lfsr[chain] >> 1;
    if (bit_out) begin
      lfsr[chain] = lfsr[chain] ^ 32'hA3000000;
    end
    return bit_out;
  endfunction

  // Offset and polarity at which the output follows the input, for the report of a failing chain
  function automatic string measured(int chain);
    for (int delay = 1; delay + 32 <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit aligned;
        aligned = 1'b1;
        for (int k = delay; k < cycles && aligned; k++) begin
          aligned = sampled[chain][k] == (pattern[chain][k - delay] ^ polarity[0]);
        end
        if (aligned && polarity) begin
          return $sformatf("output follows input after %0d cycles, inverted", delay);
        end
        if (aligned) begin
          return $sformatf("output follows input after %0d cycles, true", delay);
        end
      end
    end
    return "the output matches the input at no offset";
  endfunction

  initial begin
    read_chains();
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 32'h1 + 32'h9E3779B9 * (i + 1);
    end

    // Sample each output, then drive the next input bit, half a cycle before each rising edge
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        sampled[i][k] = scan_out[i];
        pattern[i][k] = next_bit(i);
        scan_in[i] = pattern[i][k];
      end
    end

    // Bit k - length of the input must come out at bit k, inverted once per inversion
    failures = 0;
    $display("%5s %7s %10s %6s %8s %9s  result", "chain", "length", "inversions", "parity", "compared", "mismatches");
    for (int i = 0; i < CHAINS; i++) begin
      int mismatches;
      logic invert;
      mismatches = 0;
      invert = inversions[i][0];
      for (int k = length[i]; k < cycles; k++) begin
        if (sampled[i][k] != (pattern[i][k - length[i]] ^ invert)) begin
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("%5d %7d %10d %6s %8d %9d  PASS", i, length[i], inversions[i], invert ? "odd" : "even",
                 cycles - length[i], mismatches);
      end else begin
        failures++;
        $display("%5d %7d %10d %6s %8d %9d  FAIL: %s", i, length[i], inversions[i], invert ? "odd" : "even",
                 cycles - length[i], mismatches, measured(i));
      end
    end

    $display("%0d chains, %0d shift cycles, %0d failing", CHAINS, cycles, failures);
    if (failures != 0) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
