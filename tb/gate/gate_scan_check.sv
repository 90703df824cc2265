module gate_scan_check #(
  parameter int CHAINS = 1,
  parameter int FLOPS [CHAINS] = '{default: 1},
  parameter bit INVERT [CHAINS] = '{default: 1'b0}
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in
);

  timeunit 1ps;
  timeprecision 1ps;

  int longest;

  initial begin
    scan_in = '0;
    longest = 0;
    foreach (FLOPS[c]) begin
      if (FLOPS[c] > longest) longest = FLOPS[c];
    end
  end

  // RANDOM CONTENTS
  task automatic fill(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      foreach (scan_in[c]) scan_in[c] = 1'($urandom);
    end
  endtask

  // SHIFT CHECK
  // Zeros flush every chain first, then random bits follow. Each output bit is compared with
  // the input bit of exactly FLOPS cycles before, so a chain one flop short or long fails within
  // a few cycles of the random part.
  task automatic shift(output int errors);
    logic [CHAINS-1:0] history [$];
    logic [CHAINS-1:0] word;
    int                cycles;
    int                misses [CHAINS];
    logic              expected;

    errors = 0;
    misses = '{default: 0};
    cycles = 2 * longest + 256;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= FLOPS[c]) begin
          expected = history[t - FLOPS[c]][c] ^ INVERT[c];
          if (scan_out[c] !== expected) begin
            if (errors < 20) begin
              $display("FAIL chain %0d, shift cycle %0d: scan_out %b, expected %b from shift cycle %0d",
                       c, t, scan_out[c], expected, t - FLOPS[c]);
            end
            errors++;
            misses[c]++;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        word[c] = (t > longest) ? 1'($urandom_range(1)) : 1'b0;
      end
      scan_in = word;
      history.push_back(word);
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, output %s, %0d bits compared, %0d wrong", c, FLOPS[c],
               INVERT[c] ? "inverted" : "true", cycles - FLOPS[c], misses[c]);
    end
  endtask

endmodule
