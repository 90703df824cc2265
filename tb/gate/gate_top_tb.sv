module gate_top_tb;

  timeunit 1ps;
  timeprecision 1ps;

  `include "gate_chains.svh"

  localparam int CORE_HALF = 476;
  localparam int CFG_HALF = 5000;
  localparam int RESET_CYCLES = 64;      // 61 ns, above 32 core and 4 configuration cycles
  localparam int DIV_RESET_CYCLES = 32;
  localparam int START_LIMIT = 24;       // core cycles from a release to the first divided edge
  localparam int WINDOW_CYCLES = 160;

  logic        clk_core = 1'b0;
  logic        clk_cfg;
  logic        cfg_oscillator = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [35:0] scan_in;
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

  gate_scan_check #(
    .CHAINS(CHAINS_hlb_top),
    .FLOPS(CHAIN_FLOPS_hlb_top),
    .INVERT(CHAIN_INVERT_hlb_top)
  ) scan (
    .clk(clk_core),
    .scan_out(scan_out),
    .scan_in(scan_in)
  );

  // CLOCKS
  // The tester shifts the clk_cfg chains on the same edges as the others
  always #CORE_HALF clk_core = !clk_core;
  always #CFG_HALF cfg_oscillator = !cfg_oscillator;

  assign clk_cfg = test_mode ? clk_core : cfg_oscillator;

  // PROBES
  // Every probed flop has only QN
  logic [1:0] phase;
  logic       div_sync;
  logic [3:0] chan_div2;
  logic [3:0] chan_div4;
  logic [3:0] flop_div2;
  logic [3:0] flop_div4;

  assign phase = {!harness.dut.`PROBE_PHASE1, !harness.dut.`PROBE_PHASE0};
  assign div_sync = !harness.dut.`PROBE_DIV_SYNC;
  assign chan_div2 = {harness.dut.u_chan3.ctl_clk_div2, harness.dut.u_chan2.ctl_clk_div2,
                      harness.dut.u_chan1.ctl_clk_div2, harness.dut.u_chan0.ctl_clk_div2};
  assign chan_div4 = {harness.dut.u_chan3.ctl_clk_div4, harness.dut.u_chan2.ctl_clk_div4,
                      harness.dut.u_chan1.ctl_clk_div4, harness.dut.u_chan0.ctl_clk_div4};
  assign flop_div2 = {!harness.dut.u_chan3.`PROBE_DIV2, !harness.dut.u_chan2.`PROBE_DIV2,
                      !harness.dut.u_chan1.`PROBE_DIV2, !harness.dut.u_chan0.`PROBE_DIV2};
  assign flop_div4 = {!harness.dut.u_chan3.`PROBE_DIV4, !harness.dut.u_chan2.`PROBE_DIV4,
                      !harness.dut.u_chan1.`PROBE_DIV4, !harness.dut.u_chan0.`PROBE_DIV4};

  // FAULTS
  // +fault=div_phase hands u_chan2 the top's div_sync one core cycle late, and
  // +fault=scan_enable holds SE low at one flop in the middle of a chain of u_chan1
  logic div_sync_late = 1'b0;
  logic div4_skew = 1'b0;

  always @(posedge clk_core) div_sync_late <= div_sync;

  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault)) begin
      if (fault == "div_phase") begin
        force harness.dut.u_chan2.top_div_sync = div_sync_late;
        $display("fault: u_chan2 takes div_sync one core cycle late");
      end else if (fault == "div4_skew") begin
        div4_skew = 1'b1;
        $display("fault: ctl1_clk_div4 seen 10 ps late");
      end else if (fault == "scan_enable") begin
        force harness.dut.u_chan1.`FAULT_SE_hlb_chan = 1'b0;
        $display("fault: SE held low at u_chan1.%s", `FAULT_SE_NAME_hlb_chan);
      end else begin
        $fatal(1, "unknown fault %s", fault);
      end
    end
  end

  // EDGE TIMES
  // Each rising edge of a divided clock, at the divider flops, the partition pins and the ports, is
  // stamped and counted, so that a window can check it against the clk_core edge it should follow.
  logic [11:0] all_div2;
  logic [11:0] all_div4;
  time         core_rise;
  time         div2_rise [12];
  time         div4_rise [12];
  int          div2_rises [12];
  int          div4_rises [12];
  int          div2_edges;
  int          div4_edges;

  // +fault=div4_skew shows the edge check ctl1_clk_div4 10 ps after it rises, which the mid-cycle
  // samples cannot tell from an edge on time
  logic [3:0] ctl_div4_seen;
  logic       ctl1_div4_late;

  always @(ctl_clk_div4[1]) ctl1_div4_late <= #10 ctl_clk_div4[1];

  assign ctl_div4_seen = div4_skew ? {ctl_clk_div4[3:2], ctl1_div4_late, ctl_clk_div4[0]} : ctl_clk_div4;
  assign all_div2 = {flop_div2, chan_div2, ctl_clk_div2};
  assign all_div4 = {flop_div4, chan_div4, ctl_div4_seen};

  always @(posedge clk_core) core_rise = $time;

  for (genvar i = 0; i < 12; i++) begin : g_edges
    always @(posedge all_div2[i]) begin
      div2_rise[i] = $time;
      div2_rises[i]++;
    end
    always @(posedge all_div4[i]) begin
      div4_rise[i] = $time;
      div4_rises[i]++;
    end
  end

  // WAVEFORM DUMP
  // +dump=FILE writes this scope's own signals, not the netlists below it
  initial begin
    string dump;
    if ($value$plusargs("dump=%s", dump)) begin
      $dumpfile(dump);
      $dumpvars(1, gate_top_tb);
    end
  end

  task automatic fail(input string text);
    if (errors < 20) $display("FAIL %s", text);
    errors++;
  endtask

  // RESET SEQUENCE
  // The pins start high, so the first assertion is an edge on every derived reset, as the
  // two-state flop models need to leave their random start state.
  task automatic reset_sequence();
    @(negedge clk_core);
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  // EDGE CHECK
  // Called in the middle of each core cycle. A divided clock rises at most once a core cycle, at the
  // time of that cycle's clk_core edge. Every clk_div2 edge of the cycle falls at one time, and each
  // clk_div4 edge falls on a clk_div2 edge of its own partition, so the two rise together.
  task automatic check_edges(input string label, input int n);
    time div2_time;

    div2_time = 0;
    for (int i = 0; i < 12; i++) begin
      if (div2_rises[i] > 1 || div4_rises[i] > 1) begin
        fail($sformatf("%s: cycle %0d: divided clock %0d rose %0d and %0d times in one core cycle",
                       label, n, i, div2_rises[i], div4_rises[i]));
      end
      if (div2_rises[i] != 0) begin
        if (div2_rise[i] != core_rise) begin
          fail($sformatf("%s: cycle %0d: clk_div2 %0d rose at %0t, the core edge at %0t", label, n, i,
                         div2_rise[i], core_rise));
        end
        if (div2_time == 0) div2_time = div2_rise[i];
        if (div2_rise[i] != div2_time) begin
          fail($sformatf("%s: cycle %0d: clk_div2 %0d rose at %0t, another at %0t", label, n, i,
                         div2_rise[i], div2_time));
        end
      end
      if (div4_rises[i] != 0 && (div2_rises[i] == 0 || div4_rise[i] != div2_rise[i])) begin
        fail($sformatf("%s: cycle %0d: clk_div4 %0d rose at %0t without its clk_div2 edge", label, n, i,
                       div4_rise[i]));
      end
    end
    foreach (div2_rises[i]) begin
      div2_edges += div2_rises[i];
      div4_edges += div4_rises[i];
    end
    div2_rises = '{default: 0};
    div4_rises = '{default: 0};
  endtask

  // DIVIDER WINDOW
  // Sampled in the middle of each core cycle. Before the start every divided clock is low. From
  // the start on, clk_div2 is high in phases 1 and 3 and clk_div4 in phases 1 and 2, so both rise
  // at the edge into phase 1, in all partitions alike.
  task automatic divider_window(input string label);
    int          start;
    int          release_at [4];
    logic [11:0] div2;
    logic [11:0] div4;
    logic        want2;
    logic        want4;

    start = -1;
    release_at = '{default: -1};
    div2_rises = '{default: 0};
    div4_rises = '{default: 0};
    div2_edges = 0;
    div4_edges = 0;
    for (int n = 0; n < WINDOW_CYCLES; n++) begin
      @(negedge clk_core);
      div2 = all_div2;
      div4 = all_div4;
      check_edges(label, n);
      if (start < 0 && (div2 != '0 || div4 != '0)) begin
        start = n;
        if (phase !== 2'd1) fail($sformatf("%s: divided clocks started in phase %0d", label, phase));
      end
      want2 = (start >= 0) && phase[0];
      want4 = (start >= 0) && (phase == 2'd1 || phase == 2'd2);
      if (div2 !== {12{want2}} || div4 !== {12{want4}}) begin
        fail($sformatf("%s: cycle %0d, phase %0d: clk_div2 flops/pins/ports %b/%b/%b, clk_div4 %b/%b/%b, expected %b and %b",
                       label, n, phase, flop_div2, chan_div2, ctl_clk_div2, flop_div4, chan_div4, ctl_clk_div4,
                       want2, want4));
      end
      for (int q = 0; q < 4; q++) begin
        if (release_at[q] < 0 && ctl_rst_n[q] === 1'b1) begin
          release_at[q] = n;
          if (start < 0) fail($sformatf("%s: ctl%0d_rst_n high before the dividers started", label, q));
          if (!want2) fail($sformatf("%s: ctl%0d_rst_n rose in phase %0d, without a clk_div2 edge", label, q, phase));
        end else if (release_at[q] >= 0 && ctl_rst_n[q] !== 1'b1) begin
          fail($sformatf("%s: ctl%0d_rst_n fell again at cycle %0d", label, q, n));
        end
      end
    end

    if (start < 0) begin
      fail($sformatf("%s: the dividers did not start within %0d core cycles", label, WINDOW_CYCLES));
      return;
    end
    if (start > START_LIMIT) fail($sformatf("%s: the dividers started %0d core cycles after the release", label, start));
    for (int q = 0; q < 4; q++) begin
      if (release_at[q] != release_at[0]) begin
        fail($sformatf("%s: ctl%0d_rst_n rose at cycle %0d, ctl0_rst_n at %0d", label, q, release_at[q], release_at[0]));
      end
    end
    // Without delays the controllers' reset register samples the divider's count after the core
    // edge that raises clk_div2, so it releases one divided cycle early (30 core cycles, not 32)
    if (release_at[0] < 0 || release_at[0] - start < DIV_RESET_CYCLES - 2 || release_at[0] - start > DIV_RESET_CYCLES) begin
      fail($sformatf("%s: ctl_rst_n rose %0d core cycles after the dividers started", label, release_at[0] - start));
    end
    $display("%s: divided clocks of all four partitions started %0d core cycles after the release in phase 1 and stayed in phase for %0d cycles, ctl_rst_n rose %0d cycles after the start",
             label, start, WINDOW_CYCLES - start, release_at[0] - start);
    $display("%s: %0d clk_div2 and %0d clk_div4 rising edges at flops, partition pins and ports, each on its core edge, every clk_div4 edge with its clk_div2 edge",
             label, div2_edges, div4_edges);
  endtask

  initial begin
    string test;
    int    seed;
    int    shift_errors;

    if (!$value$plusargs("test=%s", test)) test = "divider";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (CHAINS_hlb_top != 36) $fatal(1, "the chain table has %0d chains", CHAINS_hlb_top);

    repeat (4) @(negedge clk_core);
    reset_sequence();
    if (test == "divider") begin
      divider_window("after reset");

      @(negedge clk_core);
      test_mode = 1'b1;
      scan_en = 1'b1;
      scan.fill(scan.longest + 8);
      @(negedge clk_core);
      scan_en = 1'b0;
      @(negedge clk_core);
      test_mode = 1'b0;
      divider_window("after scan");

      reset_sequence();
      divider_window("after scan and reset");
    end else if (test == "scan") begin
      @(negedge clk_core);
      test_mode = 1'b1;
      scan_en = 1'b1;
      scan.shift(shift_errors);
      errors += shift_errors;
    end else begin
      $fatal(1, "unknown test %s", test);
    end

    if (errors != 0) begin
      $display("GATE %s FAIL (%0d errors)", test.toupper(), errors);
      $fatal(1);
    end
    $display("GATE %s PASS", test.toupper());
    $finish;
  end

endmodule
