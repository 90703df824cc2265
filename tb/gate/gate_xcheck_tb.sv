module gate_xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF = 476;
  localparam int CFG_HALF = 5000;
  localparam int RESET_CYCLES = 64;      // 61 ns, above 32 core and 4 configuration cycles
  localparam int RESET_SETTLE = 4;       // core cycles into the reset before the outputs are checked
  localparam int RUN_CYCLES = 160;
  localparam int READY_LIMIT = 64;       // core cycles from the release to the first rq*_req_ready

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic [3:0]  req_ready;
  logic [3:0]  cpl_valid;
  logic [15:0] cmd_valid;
  logic [3:0]  ctl_clk_div2;
  logic [3:0]  ctl_clk_div4;
  logic [3:0]  ctl_rst_n;
  logic        cfg_out_valid;

  int errors = 0;

  gate_top_harness harness (.*);

  always #CORE_HALF clk_core = !clk_core;
  always #CFG_HALF clk_cfg = !clk_cfg;

  task automatic fail(input string text);
    if (errors < 20) $display("FAIL %s", text);
    errors++;
  endtask

  // CONTROL OUTPUTS
  function automatic string unknown_outputs();
    string names = "";
    for (int r = 0; r < 4; r++) begin
      if ($isunknown(req_ready[r])) names = {names, $sformatf(" rq%0d_req_ready=%b", r, req_ready[r])};
      if ($isunknown(cpl_valid[r])) names = {names, $sformatf(" rq%0d_cpl_valid=%b", r, cpl_valid[r])};
    end
    for (int p = 0; p < 16; p++) begin
      if ($isunknown(cmd_valid[p])) names = {names, $sformatf(" pc%02d_cmd_valid=%b", p, cmd_valid[p])};
    end
    for (int q = 0; q < 4; q++) begin
      if ($isunknown(ctl_clk_div2[q])) names = {names, $sformatf(" ctl%0d_clk_div2=%b", q, ctl_clk_div2[q])};
      if ($isunknown(ctl_clk_div4[q])) names = {names, $sformatf(" ctl%0d_clk_div4=%b", q, ctl_clk_div4[q])};
      if ($isunknown(ctl_rst_n[q])) names = {names, $sformatf(" ctl%0d_rst_n=%b", q, ctl_rst_n[q])};
    end
    if ($isunknown(cfg_out_valid)) names = {names, $sformatf(" cfg_out_valid=%b", cfg_out_valid)};
    return names;
  endfunction

  initial begin
    string unknown;
    int    ready_at;
    int    release_at;
    int    clocks_at;
    int    unknown_scan;

    // During the reset every control output is 0 once the synchronizers have cleared
    repeat (RESET_SETTLE) @(negedge clk_core);
    for (int n = RESET_SETTLE; n < RESET_CYCLES; n++) begin
      unknown = unknown_outputs();
      if (unknown != "") begin
        fail($sformatf("reset cycle %0d:%s", n, unknown));
      end else if ({req_ready, cpl_valid, cmd_valid, ctl_clk_div2, ctl_clk_div4, ctl_rst_n, cfg_out_valid} != '0) begin
        fail($sformatf("reset cycle %0d: a control output is high", n));
      end
      @(negedge clk_core);
    end
    $display("reset: control outputs known and low from core cycle %0d of the reset on", RESET_SETTLE);

    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    ready_at = -1;
    release_at = -1;
    clocks_at = -1;
    for (int n = 0; n < RUN_CYCLES; n++) begin
      @(negedge clk_core);
      unknown = unknown_outputs();
      if (unknown != "") fail($sformatf("cycle %0d after the release:%s", n, unknown));
      if (ready_at < 0 && req_ready == 4'hf) ready_at = n;
      if (release_at < 0 && ctl_rst_n == 4'hf) release_at = n;
      if (clocks_at < 0 && ctl_clk_div2 == 4'hf) clocks_at = n;
    end

    if (ready_at < 0 || ready_at > READY_LIMIT) fail($sformatf("rq*_req_ready high first at cycle %0d", ready_at));
    if (clocks_at < 0) fail("the forwarded clocks never rose");
    if (release_at < 0) fail("ctl*_rst_n never rose");
    $display("run: %0d core cycles without an unknown control output, clk_div2 first high in cycle %0d, ctl_rst_n in %0d, rq_req_ready in %0d",
             RUN_CYCLES, clocks_at, release_at, ready_at);
    unknown_scan = 0;
    foreach (scan_out[c]) begin
      if ($isunknown(scan_out[c])) unknown_scan++;
    end
    $display("scan_out: %0d of 36 bits unknown at the end, from data flops without reset", unknown_scan);

    if (errors != 0) begin
      $display("GATE XCHECK FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $display("GATE XCHECK PASS");
    $finish;
  end

endmodule
