module tb_tag_reset;
  timeunit 1ns;
  timeprecision 1ps;

  import hlb_pkg::*;

  localparam int CORE_RESET_MIN = 32;          // clk_core cycles
  localparam int CORE_RESET_MAX = 128;
  localparam int CFG_RESET_MIN = 4;            // clk_cfg cycles
  localparam int SETTLE_LIMIT = 16;            // clk_cfg cycles after rst_core_n rises
  localparam int WINDOW = 32;                  // clk_cfg cycles watched after the rise before new errors
  localparam real CFG_FIRST_EDGE = 8.1;        // ns, first rising clk_cfg edge
  localparam real CFG_PERIOD = 10.0;
  localparam logic [7:0] READ_HERE = 8'h80;    // read, hop 0
  localparam logic [7:0] READ_DONE = 8'hbf;
  localparam logic [7:0] ADDR_TAG_ERRORS = 8'h03;

  // The last error can miss the copy in flight and ride on the next one. A copy takes up to three
  // clk_cfg edges to reach the register and three clk_div2 edges to be acknowledged, so a read returns
  // the new count from seven clk_cfg edges after the error. One more edge covers the bench's coarse
  // timing of the error.
  localparam int LAG_EDGES = 8;

  // CLOCKS AND RESETS
  real    core_period;
  real    core_stretch = 0.0;                  // ns added once to a low phase of clk_core
  logic   clk_core = 1'b0;
  logic   clk_cfg = 1'b0;
  logic   rst_core_n = 1'b1;
  logic   rst_cfg_n = 1'b1;
  int     cfg_edge = 0;                        // rising clk_cfg edges so far

  initial begin
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      if (core_stretch > 0.0) begin
        #(core_stretch);
        core_stretch = 0.0;
      end
    end
  end

  initial begin
    #3.1;
    forever begin
      #5.0;
      clk_cfg = 1'b1;
      cfg_edge++;
      #5.0;
      clk_cfg = 1'b0;
    end
  end

  // TOP PHASE COUNTER
  // The top leaves reset through its own two-stage synchronizer. Its phase count is 0 in the first
  // cycle after that, and div_sync is high in every cycle with count 3 from DIV_SYNC_FIRST cycles on.
  logic [1:0] top_release = '0;
  logic       div_sync = 1'b0;
  int         phase_count;
  int         since_release;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) top_release <= '0;
    else top_release <= {top_release[0], 1'b1};
  end

  always @(posedge clk_core or negedge top_release[1]) begin
    if (!top_release[1]) begin
      phase_count <= 0;
      since_release <= 0;
      div_sync <= 1'b0;
    end else begin
      phase_count <= (phase_count + 1) % 4;
      since_release <= since_release + 1;
      div_sync <= (phase_count == 2) && (since_release + 1 >= DIV_SYNC_FIRST);
    end
  end

  // CONTROLLER PORTS
  logic [3:0]  cmd_valid;
  wire  [3:0]  cmd_ready;
  logic [71:0] cmd [4];
  wire  [3:0]  cpl_valid;
  wire  [39:0] cpl [4];
  wire  [31:0] sts [4];
  logic        ctl_div2;
  logic        ctl_div4;
  logic        ctl_rst_n;

  // RING PORTS
  logic       cfg_in_valid = 1'b0;
  logic [7:0] cfg_in_data = 8'h00;
  logic       cfg_out_valid;
  logic [7:0] cfg_out_data;

  // DESIGN
  hlb_chan dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .pc0_cmd_valid(cmd_valid[0]),
    .pc0_cmd_ready(cmd_ready[0]),
    .pc0_cmd(cmd[0]),
    .pc0_cpl_valid(cpl_valid[0]),
    .pc0_cpl(cpl[0]),
    .pc0_sts(sts[0]),
    .pc1_cmd_valid(cmd_valid[1]),
    .pc1_cmd_ready(cmd_ready[1]),
    .pc1_cmd(cmd[1]),
    .pc1_cpl_valid(cpl_valid[1]),
    .pc1_cpl(cpl[1]),
    .pc1_sts(sts[1]),
    .pc2_cmd_valid(cmd_valid[2]),
    .pc2_cmd_ready(cmd_ready[2]),
    .pc2_cmd(cmd[2]),
    .pc2_cpl_valid(cpl_valid[2]),
    .pc2_cpl(cpl[2]),
    .pc2_sts(sts[2]),
    .pc3_cmd_valid(cmd_valid[3]),
    .pc3_cmd_ready(cmd_ready[3]),
    .pc3_cmd(cmd[3]),
    .pc3_cpl_valid(cpl_valid[3]),
    .pc3_cpl(cpl[3]),
    .pc3_sts(sts[3]),
    .ctl_clk_div2(ctl_div2),
    .ctl_clk_div4(ctl_div4),
    .ctl_rst_n(ctl_rst_n),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .top_div_sync(div_sync),
    .top_req0_valid(1'b0),
    .top_req0_data('0),
    .top_req1_valid(1'b0),
    .top_req1_data('0),
    .top_req2_valid(1'b0),
    .top_req2_data('0),
    .top_req3_valid(1'b0),
    .top_req3_data('0),
    .top_cpl0_valid(),
    .top_cpl0_ready(1'b1),
    .top_cpl0_tag(),
    .top_cpl0_rec(),
    .top_cpl1_valid(),
    .top_cpl1_ready(1'b1),
    .top_cpl1_tag(),
    .top_cpl1_rec(),
    .top_credit0_valid(),
    .top_credit0_bg(),
    .top_done0(),
    .top_score0(),
    .top_credit1_valid(),
    .top_credit1_bg(),
    .top_done1(),
    .top_score1(),
    .top_credit2_valid(),
    .top_credit2_bg(),
    .top_done2(),
    .top_score2(),
    .top_credit3_valid(),
    .top_credit3_bg(),
    .top_done3(),
    .top_score3()
  );

  // CONTROLLER MODELS
  // No request is ever sent, so no tag is outstanding and every injected completion is a tag error.
  int inject [4] = '{0, 0, 0, 0};
  int injected [4];

  for (genvar c = 0; c < 4; c++) begin : g_controller
    hlb_tb_controller u_controller (
      .clk_half(ctl_div2),
      .clk_quarter(ctl_div4),
      .rst_n(ctl_rst_n),
      .cmd_valid(cmd_valid[c]),
      .cmd(cmd[c]),
      .cmd_ready(cmd_ready[c]),
      .cpl_valid(cpl_valid[c]),
      .cpl(cpl[c]),
      .sts(sts[c]),
      .ready_percent(100),
      .latency_min(2),
      .latency_max(4),
      .busy_permille(0),
      .hold(1'b0),
      .hold_tags('0),
      .throttle(8'd0),
      .occupancy(8'd0),
      .inject(inject[c]),
      .injected(injected[c]),
      .outstanding(),
      .busy_long()
    );
  end

  // RUN CONTROL
  int failures [string];
  int errors = 0;

  task automatic fail(input string check, input string text);
    if (!failures.exists(check)) failures[check] = 0;
    failures[check]++;
    errors++;
    if (failures[check] <= 5) $display("ERROR %s: %s", check, text);
  endtask

  // REGISTER WATCH
  // Sampled in the middle of the clk_cfg cycle, which gives the byte that a read returns when its B2
  // passes the node on the next rising edge.
  logic [7:0] watched [int];

  always @(negedge clk_cfg) watched[cfg_edge + 1] = dut.u_cfg.error_count_cfg;

  // RING READS
  // Read frames of the tag errors follow each other from the ring's start to the end of the run, so
  // that every phase of a trial is read at the ports.
  typedef struct {
    int         b2_edge;
    logic [7:0] value;
  } read_t;

  read_t reads [$];
  int    b2_edges [$];
  int    out_index = 0;
  int    frames_out = 0;
  bit    ring_on = 1'b0;

  task automatic ring_byte(input bit valid, input logic [7:0] data);
    @(negedge clk_cfg);
    cfg_in_valid = valid;
    cfg_in_data = data;
  endtask

  initial begin
    wait (ring_on);
    forever begin
      repeat ($urandom_range(2)) ring_byte(1'b0, 8'($urandom()));
      ring_byte(1'b1, READ_HERE);
      ring_byte(1'b1, ADDR_TAG_ERRORS);
      ring_byte(1'b1, 8'($urandom()));
      b2_edges.push_back(cfg_edge + 1);
      ring_byte(1'b1, 8'h00);
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_out_valid) begin
      case (out_index)
        0: if (cfg_out_data != READ_DONE) fail("frame", $sformatf("B0 returned as %02h", cfg_out_data));
        1: if (cfg_out_data != ADDR_TAG_ERRORS) fail("frame", $sformatf("B1 returned as %02h", cfg_out_data));
        2: begin
          if (b2_edges.size() == 0) fail("frame", "B2 returned with no read in flight");
          else reads.push_back('{b2_edges.pop_front(), cfg_out_data});
        end
        default: begin
          if (cfg_out_data != 8'h01) fail("frame", $sformatf("B3 returned as %02h, no acknowledge", cfg_out_data));
          frames_out++;
        end
      endcase
      out_index = (out_index + 1) % 4;
    end
  end

  // ERROR INJECTION
  task automatic errors_add(input int number);
    int c;
    if (!ctl_rst_n) fail("start", "tag errors asked for while ctl_rst_n is low");
    for (int i = 0; i < number; i++) begin
      c = $urandom_range(3);
      inject[c]++;
    end
  endtask

  // Polled in the middle of the clk_cfg cycle. The partition counts an error two clk_div2 edges after
  // the controller sends it, so the edge returned is the last one before that count or the one after.
  task automatic errors_wait(output int last_edge);
    int waited = 0;
    bit busy = 1'b1;
    while (busy && waited < 100) begin
      @(negedge clk_cfg);
      waited++;
      busy = 1'b0;
      for (int c = 0; c < 4; c++) busy |= (injected[c] != inject[c]);
    end
    if (busy) fail("start", "the controllers sent no tag errors in 100 clk_cfg cycles");
    last_edge = cfg_edge;
  endtask

  // The reset drops what the controllers have not sent yet, as their own reset would
  task automatic errors_drop();
    for (int c = 0; c < 4; c++) inject[c] = injected[c];
  endtask

  // A watched edge from which the register holds value up to last, or last + 1 if it never settles
  function automatic int settle_edge(input int first, input int last, input logic [7:0] value);
    int from;
    from = last + 1;
    for (int e = last; e >= first; e--) begin
      if (!watched.exists(e) || watched[e] != value) break;
      from = e;
    end
    return from;
  endfunction

  function automatic bit old_or_zero(input logic [7:0] value, input int low, input int high);
    return (value == 0) || (value >= low && value <= high);
  endfunction

  // TRIAL RECORD
  typedef struct {
    int index;
    int count_before;                          // count confirmed before the errors of this trial
    int count;                                 // count confirmed before the reset
    int count_high;                            // highest count the reset can catch
    int confirm_edge;
    int extra_edge;
    int assert_edge;
    int rise_edge;                             // last clk_cfg edge before rst_core_n rose
    int window_end;
    int post_edge;
    int post_count;
    int post_confirm_edge;
    int end_edge;
  } trial_t;

  // STATISTICS
  int    settle_counts [int];
  int    settle_min = 1 << 30;
  int    settle_max = -1;
  real   settle_ns_max = 0.0;
  int    settle_class_max [3] = '{-1, -1, -1};
  int    class_counts [3] = '{0, 0, 0};
  int    ack_counts [2] = '{0, 0};
  string class_names [3] = '{"request crossing", "acknowledge crossing", "between rounds"};
  int    old_after_rise = 0;
  int    old_at_limit = 0;
  int    extra_trials = 0;
  int    post_trials = 0;
  int    reads_window = 0;
  int    reads_window_old = 0;
  int    reads_settled = 0;
  int    reads_other = 0;
  int    lag_max = 0;
  int    controller_edge_min = 1 << 30;
  int    controller_edge_max = -1;
  real   reset_ns_min = 1.0e9;
  real   reset_ns_max = 0.0;
  int    read_count = 0;

  // Every read belongs to the trial whose end it precedes
  task automatic reads_judge(input trial_t t);
    read_t r;
    int    settled_reads;
    int    confirm_reads;
    int    post_reads;
    string where;
    settled_reads = 0;
    confirm_reads = 0;
    post_reads = 0;
    while (reads.size() > 0 && reads[0].b2_edge <= t.end_edge) begin
      r = reads.pop_front();
      read_count++;
      where = $sformatf("trial %0d read on clk_cfg edge %0d after the rise returned %0d", t.index,
                        r.b2_edge - t.rise_edge, r.value);
      if (!watched.exists(r.b2_edge) || watched[r.b2_edge] != r.value) begin
        fail("observe", $sformatf("%s, the register held %0d", where, watched[r.b2_edge]));
      end

      if (r.b2_edge < t.confirm_edge) begin
        reads_other++;
        if (r.value < t.count_before || r.value > t.count) begin
          fail("lag", $sformatf("%s, expected %0d to %0d", where, t.count_before, t.count));
        end
      end else if (r.b2_edge <= t.extra_edge) begin
        reads_other++;
        confirm_reads++;
        if (r.value != t.count) fail("lag", $sformatf("%s, expected %0d", where, t.count));
      end else if (r.b2_edge <= t.assert_edge) begin
        reads_other++;
        if (r.value < t.count || r.value > t.count_high) begin
          fail("lag", $sformatf("%s, expected %0d to %0d", where, t.count, t.count_high));
        end
      end else if (r.b2_edge < t.rise_edge + SETTLE_LIMIT) begin
        reads_window++;
        reads_window_old += (r.value != 0);
        if (!old_or_zero(r.value, t.count, t.count_high)) begin
          fail("window", $sformatf("%s, expected 0 or %0d to %0d", where, t.count, t.count_high));
        end
      end else if (r.b2_edge <= t.post_edge) begin
        reads_settled++;
        settled_reads++;
        if (r.value != 0) fail("port_read", $sformatf("%s, expected 0", where));
      end else if (r.b2_edge < t.post_confirm_edge) begin
        reads_other++;
        if (r.value > t.post_count) fail("lag", $sformatf("%s, expected 0 to %0d", where, t.post_count));
      end else begin
        reads_other++;
        post_reads++;
        if (r.value != t.post_count) fail("lag", $sformatf("%s, expected %0d", where, t.post_count));
      end
    end

    if (confirm_reads == 0) fail("lag", $sformatf("trial %0d had no port read of the count before the reset", t.index));
    if (settled_reads == 0) begin
      fail("port_read", $sformatf("trial %0d had no port read from cycle %0d to the new errors", t.index,
                                  SETTLE_LIMIT));
    end
    if (t.post_count > 0 && post_reads == 0) begin
      fail("lag", $sformatf("trial %0d had no port read of the count after the reset", t.index));
    end
  endtask

  // Edges from the last error to the one from which the register holds the count
  task automatic lag_measure(input int index, input int last_error, input int value);
    int lag;
    lag = settle_edge(last_error + 1, cfg_edge, 8'(value)) - last_error;
    if (lag > lag_max) lag_max = lag;
    if (lag > LAG_EDGES) begin
      fail("lag", $sformatf("trial %0d: the register reached %0d %0d clk_cfg edges after the last error", index,
                            value, lag));
    end
  endtask

  // TRIAL
  int count = 0;

  task automatic trial(input int index);
    trial_t t;
    int     added;
    int     extra;
    int     settle;
    int     last_error;
    int     handshake;
    bit     ack;
    real    rise_time;
    real    hold;
    real    settle_ns;

    // Known count before the reset
    t.index = index;
    t.count_before = count;
    added = $urandom_range(6, 1);
    errors_add(added);
    count += added;
    t.count = count;
    errors_wait(last_error);
    t.confirm_edge = last_error + LAG_EDGES;
    while (cfg_edge < t.confirm_edge + 6) @(negedge clk_cfg);
    lag_measure(index, last_error, count);

    // Reset phase and late errors
    extra = (index % 6 == 5) ? $urandom_range(3, 1) : 0;
    t.count_high = count + extra;
    t.extra_edge = cfg_edge;
    if (extra > 0) begin
      extra_trials++;
      errors_add(extra);
      #(real'($urandom_range(30000)) / 1000.0);
    end else begin
      #(real'($urandom_range(80000)) / 1000.0);
    end

    // Core reset
    handshake = (dut.u_cfg.error_request != dut.u_cfg.error_ack) ? 0 :
                (dut.u_cfg.error_ack_seen != dut.u_cfg.error_ack) ? 1 : 2;
    ack = dut.u_cfg.error_ack;
    class_counts[handshake]++;
    ack_counts[ack]++;
    rst_core_n = 1'b0;
    errors_drop();
    t.assert_edge = cfg_edge;

    // A low phase of clk_core is stretched in the reset to move it against clk_cfg
    core_stretch = real'($urandom_range(int'(core_period * 1000.0))) / 1000.0;
    hold = core_stretch + core_period * (CORE_RESET_MIN + real'($urandom_range(
      (CORE_RESET_MAX - CORE_RESET_MIN) * 1000)) / 1000.0);
    if (hold < reset_ns_min) reset_ns_min = hold;
    if (hold > reset_ns_max) reset_ns_max = hold;
    #(hold);
    rst_core_n = 1'b1;
    rise_time = $realtime;
    t.rise_edge = cfg_edge;
    t.window_end = t.rise_edge + WINDOW;
    count = 0;

    // Window after the rise
    repeat (200) begin
      if (ctl_rst_n) break;
      @(posedge clk_core);
    end
    if (!ctl_rst_n) fail("start", $sformatf("trial %0d: ctl_rst_n low 200 core cycles after the rise", index));
    if (cfg_edge - t.rise_edge < controller_edge_min) controller_edge_min = cfg_edge - t.rise_edge;
    if (cfg_edge - t.rise_edge > controller_edge_max) controller_edge_max = cfg_edge - t.rise_edge;
    while (cfg_edge < t.window_end) @(negedge clk_cfg);

    // New errors after the window
    t.post_edge = cfg_edge;
    t.post_count = 0;
    t.post_confirm_edge = cfg_edge + 1;
    if ($urandom_range(1)) begin
      post_trials++;
      t.post_count = $urandom_range(8, 1);
      errors_add(t.post_count);
      count = t.post_count;
      errors_wait(last_error);
      t.post_confirm_edge = last_error + LAG_EDGES;
      while (cfg_edge < t.post_confirm_edge + 6) @(negedge clk_cfg);
      lag_measure(index, last_error, count);
    end
    t.end_edge = cfg_edge;
    repeat (2) @(negedge clk_cfg);

    // Settle cycle
    settle = settle_edge(t.rise_edge + 1, t.window_end, 8'd0) - t.rise_edge;
    settle_ns = CFG_FIRST_EDGE + CFG_PERIOD * (t.rise_edge + settle - 1) - rise_time;
    if (!settle_counts.exists(settle)) settle_counts[settle] = 0;
    settle_counts[settle]++;
    if (settle < settle_min) settle_min = settle;
    if (settle > settle_max) settle_max = settle;
    if (settle > settle_class_max[handshake]) settle_class_max[handshake] = settle;
    if (settle_ns > settle_ns_max) settle_ns_max = settle_ns;
    if (settle > SETTLE_LIMIT) begin
      fail("settle", $sformatf("trial %0d: the tag errors read as 0 from clk_cfg cycle %0d after the rise (limit %0d, %0d is never), handshake %s, error_ack %0d, count before %0d, reset %0.3f ns",
                               index, settle, SETTLE_LIMIT, WINDOW + 1, class_names[handshake], ack, t.count, hold));
    end
    if (watched[t.rise_edge + 1] != 0) old_after_rise++;
    if (watched[t.rise_edge + SETTLE_LIMIT - 1] != 0) old_at_limit++;

    // Values before the settle cycle
    for (int e = t.assert_edge + 1; e < t.rise_edge + settle && e <= t.window_end; e++) begin
      if (!old_or_zero(watched[e], t.count, t.count_high)) begin
        fail("window", $sformatf("trial %0d: the register held %0d on clk_cfg edge %0d after the rise, expected 0 or %0d to %0d",
                                 index, watched[e], e - t.rise_edge, t.count, t.count_high));
      end
    end

    reads_judge(t);
  endtask

  // MAIN
  int trials;
  int seed;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.952;
    if (!$value$plusargs("trials=%d", trials)) trials = 300;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else seed = 1;
    $display("tb_tag_reset: %0d trials, seed %0d, clk_core %0.3f ns, clk_cfg %0.1f ns", trials, seed, core_period,
             CFG_PERIOD);

    // Start-up
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (CORE_RESET_MIN) @(posedge clk_core);
    repeat (CFG_RESET_MIN) @(posedge clk_cfg);
    #1.3;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (3) @(posedge clk_cfg);
    ring_on = 1'b1;
    repeat (200) begin
      if (ctl_rst_n) break;
      @(posedge clk_core);
    end
    if (!ctl_rst_n) fail("start", "ctl_rst_n did not rise within 200 core cycles of the first reset");
    repeat (20) @(negedge clk_cfg);
    while (reads.size() > 0) begin
      if (reads[0].value != 0) fail("lag", $sformatf("read %0d after the first reset", reads[0].value));
      void'(reads.pop_front());
    end

    for (int i = 0; i < trials; i++) trial(i);

    // Coverage of the reset's phase
    for (int h = 0; h < 3; h++) begin
      if (class_counts[h] == 0) fail("coverage", {"no reset came with the handshake's ", class_names[h]});
    end
    if (ack_counts[0] == 0 || ack_counts[1] == 0) fail("coverage", "the reset met error_ack at one value only");
    if (extra_trials == 0 || post_trials == 0) fail("coverage", "no trial with new errors before or after a reset");
    if (old_after_rise == 0 || reads_window_old == 0) fail("coverage", "the old count was never read after a reset");
    if (frames_out < read_count) fail("frame", "fewer frames than reads returned");

    // Summary
    $display("settle cycle: min %0d, max %0d, limit %0d, latest %0.1f ns after the rise", settle_min, settle_max,
             SETTLE_LIMIT, settle_ns_max);
    foreach (settle_counts[s]) begin
      if (s > WINDOW) $display("  not by cycle %0d: %0d trials", WINDOW, settle_counts[s]);
      else $display("  cycle %2d: %0d trials", s, settle_counts[s]);
    end
    for (int h = 0; h < 3; h++) begin
      $display("handshake at the assertion, %s: %0d trials, settle max %0d", class_names[h], class_counts[h],
               settle_class_max[h]);
    end
    $display("error_ack at the assertion: 0 in %0d trials, 1 in %0d", ack_counts[0], ack_counts[1]);
    $display("old count held at the rise in %0d trials, at cycle %0d in %0d", old_after_rise, SETTLE_LIMIT - 1,
             old_at_limit);
    $display("reset length %0.1f to %0.1f ns, ctl_rst_n up %0d to %0d clk_cfg edges after the rise", reset_ns_min,
             reset_ns_max, controller_edge_min, controller_edge_max);
    $display("port reads: %0d in the window (%0d of the old count), %0d from cycle %0d, %0d elsewhere", reads_window,
             reads_window_old, reads_settled, SETTLE_LIMIT, reads_other);
    $display("trials with errors before the reset: %0d, after it: %0d, lag max %0d clk_cfg edges", extra_trials,
             post_trials, lag_max);
    foreach (failures[check]) $display("FAIL %s: %0d", check, failures[check]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    #(2000.0 * trials);
    fail("start", $sformatf("watchdog: the run did not finish in %0d us", 2 * trials));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
