// Unit bench of the command side at queue depths 3 and 8.
module tb_bgq;

  localparam longint WATCHDOG_PS = 400_000_000;

  logic shallow_done;
  logic deep_done;
  int shallow_errors;
  int deep_errors;

  bgq_bench #(
    .DEPTH(3),
    .CHANNEL(2)
  ) u_shallow (
    .done(shallow_done),
    .errors(shallow_errors)
  );

  bgq_bench #(
    .DEPTH(8),
    .CHANNEL(1)
  ) u_deep (
    .done(deep_done),
    .errors(deep_errors)
  );

  initial begin
    wait (shallow_done === 1'b1 && deep_done === 1'b1);
    if (shallow_errors == 0 && deep_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors at depth 3, %0d at depth 8", shallow_errors, deep_errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_PS);
    $error("watchdog: no end after %0d ps (depth 3 done %b, depth 8 done %b)",
           WATCHDOG_PS, shallow_done, deep_done);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
