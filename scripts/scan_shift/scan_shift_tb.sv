`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int MAX_LENGTH = 4096;
  localparam int TAIL = 16;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:2*MAX_LENGTH+TAIL];
  int length [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  // shift clock, 10 ns
  always #5 clk = ~clk;

  scan_shift_dut dut (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  initial begin
    string lengths_file;
    int file;
    int longest;
    int cycles;
    int seed;
    logic expected;
    bit failed;

    // chain lengths, one a line in chain order
    if (!$value$plusargs("lengths=%s", lengths_file)) $fatal(1, "no +lengths=FILE given");
    file = $fopen(lengths_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", lengths_file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d", length[c]) != 1) $fatal(1, "%s has no length for chain %0d", lengths_file, c);
      if (length[c] < 1 || length[c] > MAX_LENGTH) $fatal(1, "chain %0d has length %0d", c, length[c]);
      if (length[c] > longest) longest = length[c];
      checked[c] = 0;
      errors[c] = 0;
      first_error[c] = -1;
    end
    $fclose(file);

    // random bits for every chain, enough to fill the longest chain and shift it out
    seed = 1;
    cycles = 2 * longest + TAIL;
    for (int k = 0; k <= cycles; k++) pattern[k] = {$random(seed), $random(seed)};

    // Each flop inverts, so after k edges scan_out holds the bit that
    // entered at edge k - length, inverted when the length is odd.
    scan_in = pattern[0];
    for (int k = 1; k <= cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) begin
          expected = pattern[k - length[c]][c] ^ length[c][0];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (first_error[c] < 0) first_error[c] = k;
          end
        end
      end
      scan_in = pattern[k];
    end

    failed = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d length %0d checked %0d errors %0d first_error %0d",
               c, length[c], checked[c], errors[c], first_error[c]);
      if (errors[c] != 0 || checked[c] <= length[c]) failed = 1'b1;
    end
    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
