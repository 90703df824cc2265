module hlb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hlb_pkg::*;

  localparam int STREAM_MAX = 2048;
  localparam int RING_MAX = 256;
  localparam int VERSIONS = 16;
  localparam longint FOREVER = 64'h7fff_ffff_ffff;
  localparam int CORE_RESET_MIN = 32;
  localparam int CFG_RESET_MIN = 4;
  localparam int RING_DEPTH = 5;              // one register per node
  localparam int PIPELINE_SLOTS = 7;          // R0 skid, R1, R2 and R3 of one requester
  localparam int CONFIG_SETTLE = 200;         // core cycles for a ring write to reach the core domain
  localparam int BOUND_CYCLES = 8;            // completion capture to the steering
  localparam int R3_AFTER_ACCEPT = 3;

  // STATE CODES
  localparam int IDLE = 0;
  localparam int ACCEPTED = 1;
  localparam int ISSUED = 2;
  localparam int COMPLETED = 3;
  localparam int RELEASED = 4;
  localparam int DROPPED = 5;

  // CLOCKS AND RESETS
  real        core_period;
  logic       clk_core = 1'b0;
  logic       clk_cfg = 1'b0;
  logic       rst_core_n = 1'b1;
  logic       rst_cfg_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [ALL_SCAN_CHAINS-1:0] scan_in = '0;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;
  longint     core_edge = 0;
  longint     cfg_edge = 0;

  // REQUESTER PORTS
  logic [3:0]  req_valid = '0;
  logic [3:0]  req_ready;
  logic [95:0] req_hdr [4];
  logic [3:0]  rec_valid;
  logic [3:0]  rec_ready = '0;
  logic [63:0] rec [4];

  // CONTROLLER PORTS
  logic [15:0] cmd_valid;
  wire  [15:0] cmd_ready;
  logic [71:0] cmd [16];
  wire  [15:0] cpl_valid;
  wire  [39:0] cpl [16];
  wire  [31:0] sts [16];
  logic [3:0]  ctl_div2;
  logic [3:0]  ctl_div4;
  logic [3:0]  ctl_rst_n;

  // RING PORTS
  logic       cfg_in_valid = 1'b0;
  logic [7:0] cfg_in_data = '0;
  logic       cfg_out_valid;
  logic [7:0] cfg_out_data;

  // DESIGN
  hlb_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rq0_req_valid(req_valid[0]),
    .rq0_req_ready(req_ready[0]),
    .rq0_req_hdr(req_hdr[0]),
    .rq0_cpl_valid(rec_valid[0]),
    .rq0_cpl_ready(rec_ready[0]),
    .rq0_cpl_rec(rec[0]),
    .rq1_req_valid(req_valid[1]),
    .rq1_req_ready(req_ready[1]),
    .rq1_req_hdr(req_hdr[1]),
    .rq1_cpl_valid(rec_valid[1]),
    .rq1_cpl_ready(rec_ready[1]),
    .rq1_cpl_rec(rec[1]),
    .rq2_req_valid(req_valid[2]),
    .rq2_req_ready(req_ready[2]),
    .rq2_req_hdr(req_hdr[2]),
    .rq2_cpl_valid(rec_valid[2]),
    .rq2_cpl_ready(rec_ready[2]),
    .rq2_cpl_rec(rec[2]),
    .rq3_req_valid(req_valid[3]),
    .rq3_req_ready(req_ready[3]),
    .rq3_req_hdr(req_hdr[3]),
    .rq3_cpl_valid(rec_valid[3]),
    .rq3_cpl_ready(rec_ready[3]),
    .rq3_cpl_rec(rec[3]),
    .pc00_cmd_valid(cmd_valid[0]),
    .pc00_cmd_ready(cmd_ready[0]),
    .pc00_cmd(cmd[0]),
    .pc00_cpl_valid(cpl_valid[0]),
    .pc00_cpl(cpl[0]),
    .pc00_sts(sts[0]),
    .pc01_cmd_valid(cmd_valid[1]),
    .pc01_cmd_ready(cmd_ready[1]),
    .pc01_cmd(cmd[1]),
    .pc01_cpl_valid(cpl_valid[1]),
    .pc01_cpl(cpl[1]),
    .pc01_sts(sts[1]),
    .pc02_cmd_valid(cmd_valid[2]),
    .pc02_cmd_ready(cmd_ready[2]),
    .pc02_cmd(cmd[2]),
    .pc02_cpl_valid(cpl_valid[2]),
    .pc02_cpl(cpl[2]),
    .pc02_sts(sts[2]),
    .pc03_cmd_valid(cmd_valid[3]),
    .pc03_cmd_ready(cmd_ready[3]),
    .pc03_cmd(cmd[3]),
    .pc03_cpl_valid(cpl_valid[3]),
    .pc03_cpl(cpl[3]),
    .pc03_sts(sts[3]),
    .pc04_cmd_valid(cmd_valid[4]),
    .pc04_cmd_ready(cmd_ready[4]),
    .pc04_cmd(cmd[4]),
    .pc04_cpl_valid(cpl_valid[4]),
    .pc04_cpl(cpl[4]),
    .pc04_sts(sts[4]),
    .pc05_cmd_valid(cmd_valid[5]),
    .pc05_cmd_ready(cmd_ready[5]),
    .pc05_cmd(cmd[5]),
    .pc05_cpl_valid(cpl_valid[5]),
    .pc05_cpl(cpl[5]),
    .pc05_sts(sts[5]),
    .pc06_cmd_valid(cmd_valid[6]),
    .pc06_cmd_ready(cmd_ready[6]),
    .pc06_cmd(cmd[6]),
    .pc06_cpl_valid(cpl_valid[6]),
    .pc06_cpl(cpl[6]),
    .pc06_sts(sts[6]),
    .pc07_cmd_valid(cmd_valid[7]),
    .pc07_cmd_ready(cmd_ready[7]),
    .pc07_cmd(cmd[7]),
    .pc07_cpl_valid(cpl_valid[7]),
    .pc07_cpl(cpl[7]),
    .pc07_sts(sts[7]),
    .pc08_cmd_valid(cmd_valid[8]),
    .pc08_cmd_ready(cmd_ready[8]),
    .pc08_cmd(cmd[8]),
    .pc08_cpl_valid(cpl_valid[8]),
    .pc08_cpl(cpl[8]),
    .pc08_sts(sts[8]),
    .pc09_cmd_valid(cmd_valid[9]),
    .pc09_cmd_ready(cmd_ready[9]),
    .pc09_cmd(cmd[9]),
    .pc09_cpl_valid(cpl_valid[9]),
    .pc09_cpl(cpl[9]),
    .pc09_sts(sts[9]),
    .pc10_cmd_valid(cmd_valid[10]),
    .pc10_cmd_ready(cmd_ready[10]),
    .pc10_cmd(cmd[10]),
    .pc10_cpl_valid(cpl_valid[10]),
    .pc10_cpl(cpl[10]),
    .pc10_sts(sts[10]),
    .pc11_cmd_valid(cmd_valid[11]),
    .pc11_cmd_ready(cmd_ready[11]),
    .pc11_cmd(cmd[11]),
    .pc11_cpl_valid(cpl_valid[11]),
    .pc11_cpl(cpl[11]),
    .pc11_sts(sts[11]),
    .pc12_cmd_valid(cmd_valid[12]),
    .pc12_cmd_ready(cmd_ready[12]),
    .pc12_cmd(cmd[12]),
    .pc12_cpl_valid(cpl_valid[12]),
    .pc12_cpl(cpl[12]),
    .pc12_sts(sts[12]),
    .pc13_cmd_valid(cmd_valid[13]),
    .pc13_cmd_ready(cmd_ready[13]),
    .pc13_cmd(cmd[13]),
    .pc13_cpl_valid(cpl_valid[13]),
    .pc13_cpl(cpl[13]),
    .pc13_sts(sts[13]),
    .pc14_cmd_valid(cmd_valid[14]),
    .pc14_cmd_ready(cmd_ready[14]),
    .pc14_cmd(cmd[14]),
    .pc14_cpl_valid(cpl_valid[14]),
    .pc14_cpl(cpl[14]),
    .pc14_sts(sts[14]),
    .pc15_cmd_valid(cmd_valid[15]),
    .pc15_cmd_ready(cmd_ready[15]),
    .pc15_cmd(cmd[15]),
    .pc15_cpl_valid(cpl_valid[15]),
    .pc15_cpl(cpl[15]),
    .pc15_sts(sts[15]),
    .ctl0_clk_div2(ctl_div2[0]),
    .ctl0_clk_div4(ctl_div4[0]),
    .ctl0_rst_n(ctl_rst_n[0]),
    .ctl1_clk_div2(ctl_div2[1]),
    .ctl1_clk_div4(ctl_div4[1]),
    .ctl1_rst_n(ctl_rst_n[1]),
    .ctl2_clk_div2(ctl_div2[2]),
    .ctl2_clk_div4(ctl_div4[2]),
    .ctl2_rst_n(ctl_rst_n[2]),
    .ctl3_clk_div2(ctl_div2[3]),
    .ctl3_clk_div4(ctl_div4[3]),
    .ctl3_rst_n(ctl_rst_n[3]),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data)
  );

  // CONTROLLER MODELS
  int         ready_percent [16];
  int         latency_min [16];
  int         latency_max [16];
  int         busy_permille = 0;
  logic [15:0] hold = '0;
  logic [31:0] hold_tags [16];
  logic [7:0] throttle [16];
  logic [7:0] occupancy [16];
  int         inject [16];
  int         injected [16];
  int         outstanding [16];
  logic [15:0] busy_long [16];

  for (genvar p = 0; p < 16; p++) begin : g_controller
    hlb_tb_controller u_controller (
      .clk_half(ctl_div2[p / 4]),
      .clk_quarter(ctl_div4[p / 4]),
      .rst_n(ctl_rst_n[p / 4] && !test_mode),
      .cmd_valid(cmd_valid[p]),
      .cmd(cmd[p]),
      .cmd_ready(cmd_ready[p]),
      .cpl_valid(cpl_valid[p]),
      .cpl(cpl[p]),
      .sts(sts[p]),
      .ready_percent(ready_percent[p]),
      .latency_min(latency_min[p]),
      .latency_max(latency_max[p]),
      .busy_permille(busy_permille),
      .hold(hold[p]),
      .hold_tags(hold_tags[p]),
      .throttle(throttle[p]),
      .occupancy(occupancy[p]),
      .inject(inject[p]),
      .injected(injected[p]),
      .outstanding(outstanding[p]),
      .busy_long(busy_long[p])
    );
  end

  // RUN CONTROL
  string      test_name;
  string      bad;
  int         errors = 0;
  int         seed = 1;
  bit         trace = 0;
  bit         core_checks = 0;
  bit         cfg_checks = 0;
  bit         bad_used = 0;
  bit         scan_exit = 0;             // state from the chains until the next reset

  task automatic fail(input string text);
    errors++;
    $error("%s", text);
  endtask

  // A deliberately wrong expectation for one check, to show that it fails
  function automatic bit bad_now(input string name);
    if (bad != name || bad_used) return 0;
    bad_used = 1;
    $display("NOTE: expectation of check '%s' corrupted on purpose", name);
    return 1;
  endfunction

  // CLOCK GENERATION
  initial begin
    forever begin
      #(core_period / 2.0);
      core_edge = core_edge + 1;
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #5.0;
      cfg_edge = cfg_edge + 1;
      clk_cfg = 1'b1;
      #5.0;
      clk_cfg = 1'b0;
    end
  end

  // REQUEST CASES
  logic [191:0] cases [4 * STREAM_MAX];
  int           stream_length [4];
  int           next_entry [4];
  int           send_limit [4];
  int           gap_left [4];
  longint       send_at [4];
  bit           drive_enable = 0;

  function automatic logic [191:0] entry(input int requester, input int index);
    return cases[4 * index + requester];
  endfunction

  task automatic load_cases(input string name);
    string path;
    path = {"tests/cases/", name, ".req"};
    foreach (cases[i]) cases[i] = '0;
    $readmemh(path, cases);
    for (int r = 0; r < 4; r++) begin
      stream_length[r] = 0;
      while (stream_length[r] < STREAM_MAX && entry(r, stream_length[r])[191:188] == 4'ha) begin
        stream_length[r]++;
      end
      next_entry[r] = 0;
      send_limit[r] = 0;
      gap_left[r] = entry(r, 0)[159:152];
    end
    if (stream_length[0] == 0) fail({"no request cases in ", path});
  endtask

  // REQUEST TRACKING
  int          state [4][STREAM_MAX];
  longint      accept_edge [4][STREAM_MAX];
  longint      issue_edge [4][STREAM_MAX];
  int          slot [4][STREAM_MAX];
  int          order [4][STREAM_MAX];
  int          channel_of [4][STREAM_MAX];
  logic [63:0] expected_record [4][STREAM_MAX];
  int          rob_queue [4][$];
  int          allocated [4];
  int          tag_owner [16][32];
  int          bank_count [16][16];
  int          last_order [4][16][4];
  int          direct_waiting [4][16][4];
  longint      accepted_total = 0;
  longint      window_start = -1;
  longint      window_end = -1;
  longint      window_accepted = 0;

  // ARBITRATION AND SCORE STATE
  bit          rotation_checks = 0;        // every queue head is in its partition and eligible
  int          rotation_last [16];
  bit          tag_order_checks = 0;       // every tag was free at the start and none is freed
  int          tag_next [16];
  bit          offer_checks = 0;           // every freed tag is issued again before the next one is freed
  longint      offer_held [16][32];        // core edge from which the tag's record is surely held
  int          offer_last [16];
  longint      offer_last_free [16];       // earliest core edge at which that tag can have been freed
  int          offer_covered = 0;          // frees with the tag after the last one surely held
  logic [11:0] latency_average [16];       // 4 fraction bits

  // WINDOW TABLE AS SEEN FROM THE RING
  logic [15:0] mask_version [64][VERSIONS];
  longint      mask_from [64][VERSIONS];
  longint      mask_until [64][VERSIONS];
  int          versions [64];
  longint      protect_from [64];
  int          rewriter_extra [64];
  longint      table_reset_edge = 0;
  logic [7:0]  cfg_pin [8];
  bit          cfg_rewriter = 1;
  int          cfg_low_window;             // the top keeps one low byte with its window
  logic [7:0]  cfg_low_byte;
  bit          bank_aware [4];
  logic [2:0]  lat_shift [4];
  logic [2:0]  avg_shift [4];

  function automatic logic [15:0] reset_mask(input int window);
    logic [15:0] mask = '0;
    for (int k = 0; k < 8; k++) mask[(window + k) % 16] = 1'b1;
    return mask;
  endfunction

  function automatic bit pinned(input int window);
    return cfg_pin[window / 8][window % 8];
  endfunction

  task automatic table_reset();
    for (int w = 0; w < 64; w++) begin
      versions[w] = 1;
      mask_version[w][0] = reset_mask(w);
      mask_from[w][0] = core_edge;
      mask_until[w][0] = FOREVER;
      rewriter_extra[w] = 0;
      protect_from[w] = FOREVER;
    end
    table_reset_edge = core_edge;
  endtask

  task automatic cfg_registers_reset();
    foreach (cfg_pin[i]) cfg_pin[i] = '0;
    cfg_low_window = -1;
    cfg_low_byte = '0;
    cfg_rewriter = 1;
    foreach (bank_aware[q]) bank_aware[q] = 1;
    foreach (lat_shift[q]) lat_shift[q] = 3'd2;
    foreach (avg_shift[q]) avg_shift[q] = 3'd3;
    foreach (protect_from[w]) protect_from[w] = FOREVER;
  endtask

  task automatic protection_update();
    for (int w = 0; w < 64; w++) begin
      if (cfg_rewriter && !pinned(w)) begin
        protect_from[w] = FOREVER;
      end else if (protect_from[w] == FOREVER) begin
        protect_from[w] = core_edge + CONFIG_SETTLE;
      end
    end
  endtask

  task automatic table_write(input int window, input logic [15:0] mask);
    int last;
    last = versions[window] - 1;
    if (versions[window] == VERSIONS) begin
      mask_version[window][last] = mask_version[window][last] | mask;
      return;
    end
    mask_until[window][last] = core_edge + CONFIG_SETTLE;
    mask_version[window][last + 1] = mask;
    mask_from[window][last + 1] = core_edge;
    mask_until[window][last + 1] = FOREVER;
    versions[window]++;
    if (trace) $display("TRACE mask %0d %0d %04h", core_edge, window, mask);
  endtask

  // Members that the window may have had between acceptance and issue
  function automatic bit member(input int window, input int channel, input longint from, input longint upto);
    for (int k = 0; k < versions[window]; k++) begin
      if (mask_version[window][k][channel] && mask_from[window][k] <= upto && mask_until[window][k] >= from) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // The rewriter may add one member per visit of a window it is allowed to touch
  function automatic bit rewritten(input int window, input int channel, input longint from);
    longint visits;
    if (protect_from[window] <= from) return 0;
    visits = (core_edge - table_reset_edge) / (64 * 64) + 1;
    if (rewriter_extra[window] >= visits) return 0;
    rewriter_extra[window]++;
    mask_version[window][versions[window] - 1][channel] = 1'b1;
    return 1;
  endfunction

  // SCOREBOARD STATE RESET
  task automatic drop_all();
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < STREAM_MAX; i++) begin
        if (state[r][i] inside {ACCEPTED, ISSUED, COMPLETED}) state[r][i] = DROPPED;
      end
      rob_queue[r].delete();
      allocated[r] = 0;
      for (int c = 0; c < 16; c++) begin
        for (int g = 0; g < 4; g++) begin
          last_order[r][c][g] = -1;
          direct_waiting[r][c][g] = 0;
        end
      end
    end
    foreach (tag_owner[c, t]) tag_owner[c][t] = -1;
    foreach (bank_count[c, b]) bank_count[c][b] = 0;
    foreach (latency_average[c]) latency_average[c] = '0;
    foreach (rotation_last[c]) rotation_last[c] = -1;
  endtask

  initial begin
    foreach (state[r, i]) state[r][i] = IDLE;
    drop_all();
    table_reset();
    cfg_registers_reset();
    foreach (ready_percent[p]) begin
      ready_percent[p] = 90;
      latency_min[p] = 4;
      latency_max[p] = 40;
      throttle[p] = '0;
      occupancy[p] = '0;
      inject[p] = 0;
      hold_tags[p] = '0;
    end
    foreach (req_hdr[r]) req_hdr[r] = '0;
    foreach (stream_length[r]) begin
      stream_length[r] = 0;
      next_entry[r] = 0;
      send_limit[r] = 0;
      gap_left[r] = 0;
      send_at[r] = 0;
    end
  end

  // REQUESTER DRIVERS
  always @(posedge clk_core) begin
    logic [191:0] word;
    int requester;
    int index;
    for (int r = 0; r < 4; r++) begin
      if (req_valid[r] && req_ready[r] && rst_core_n) begin
        index = next_entry[r];
        word = entry(r, index);
        accept(r, index, word);
        next_entry[r] = index + 1;
        gap_left[r] = entry(r, index + 1)[159:152];
      end else if (!req_valid[r] && gap_left[r] > 0 && drive_enable) begin
        gap_left[r] = gap_left[r] - 1;
      end
      if (drive_enable && next_entry[r] < send_limit[r] && next_entry[r] < stream_length[r]
          && gap_left[r] == 0 && rst_core_n && core_edge >= send_at[r]) begin
        req_valid[r] <= 1'b1;
        req_hdr[r] <= entry(r, next_entry[r])[95:0];
      end else begin
        req_valid[r] <= 1'b0;
        req_hdr[r] <= {$urandom(), $urandom(), $urandom()};
      end
    end
  end

  task automatic accept(input int r, input int index, input logic [191:0] word);
    int direct_channel;
    int bg;
    state[r][index] = ACCEPTED;
    accept_edge[r][index] = core_edge;
    slot[r][index] = allocated[r] % ROB_SLOTS;
    order[r][index] = allocated[r];
    allocated[r]++;
    rob_queue[r].push_back(index);
    accepted_total++;
    if (core_edge >= window_start && core_edge < window_end) window_accepted++;
    if (word[41]) begin
      direct_channel = word[45:42];
      bg = word[122:121];
      direct_waiting[r][direct_channel][bg]++;
    end
    if (trace) $display("TRACE req %0d %0d %024h", core_edge, r, word[95:0]);
  endtask

  // COMMAND AND COMPLETION MONITORS
  logic [15:0] shown_valid = '0;
  logic [15:0] shown_ready = '0;
  logic [71:0] shown_cmd [16];
  int          credit_bound_errors = 0;
  longint      handshake_edge [16];
  longint      released_at [4][STREAM_MAX];

  for (genvar q = 0; q < 4; q++) begin : g_monitor
    always @(posedge ctl_div2[q] or negedge ctl_rst_n[q]) begin
      if (!ctl_rst_n[q]) begin
        for (int c = 0; c < 4; c++) begin
          shown_valid[4 * q + c] <= 1'b0;
          shown_ready[4 * q + c] <= 1'b0;
        end
      end else if (core_checks && !test_mode && !scan_exit) begin
        for (int c = 0; c < 4; c++) begin
          channel_edge(4 * q + c, q);
        end
      end
    end
  end

  task automatic channel_edge(input int p, input int q);
    bit held;
    held = shown_valid[p] && !shown_ready[p];
    if (held && (!(cmd_valid[p] && cmd[p] == shown_cmd[p]) || bad_now("held"))) begin
      fail($sformatf("pc%02d dropped or changed command %018h before it was accepted", p, shown_cmd[p]));
    end
    if (cmd_valid[p] && cmd_ready[p]) handshake_edge[p] = core_edge;
    if (cmd_valid[p] && !held) command_issued(p, q, core_edge - 2);
    if (cpl_valid[p]) completion_captured(p);
    shown_valid[p] <= cmd_valid[p];
    shown_ready[p] <= cmd_ready[p];
    shown_cmd[p] <= cmd[p];
  endtask

  task automatic command_issued(input int p, input int q, input longint issued);
    logic [71:0] command;
    logic [191:0] word;
    logic [26:0] upper;
    logic [7:0] expected_slot;
    int r;
    int index;
    int window;
    int bank;
    int bg;
    int limit;
    int skipped;
    int passed;
    command = cmd[p];
    r = command[63:62];
    index = command[61:48];
    if (trace) $display("TRACE cmd %0d %0d %018h", issued, p, command);
    if (state[r][index] != ACCEPTED) begin
      fail($sformatf("pc%02d command %018h matches no waiting request (rq%0d entry %0d state %0d)",
                     p, command, r, index, state[r][index]));
      return;
    end
    word = entry(r, index);
    upper = word[146:120];
    if (bad_now("command")) upper[0] = !upper[0];
    if (command[31:5] != upper || command[63:32] != word[95:64]) begin
      fail($sformatf("pc%02d command %018h for rq%0d entry %0d, expected fields %07h handle %08h",
                     p, command, r, index, upper, word[95:64]));
    end
    expected_slot = 8'(slot[r][index] + (bad_now("slot") ? 1 : 0));
    if (command[71:64] != expected_slot) begin
      fail($sformatf("pc%02d command for rq%0d entry %0d has ROB slot %0d, expected %0d",
                     p, r, index, command[71:64], expected_slot));
    end

    // Channel of the window, or the direct channel
    window = word[117:112];
    if (word[41]) begin
      if (p != word[45:42] || bad_now("window")) begin
        fail($sformatf("pc%02d took direct request rq%0d entry %0d for channel %0d", p, r, index, word[45:42]));
      end
    end else if (!member(window, p, accept_edge[r][index], core_edge) && !rewritten(window, p, accept_edge[r][index])) begin
      fail($sformatf("pc%02d is not a member of window %0d for rq%0d entry %0d", p, window, r, index));
    end else if (bad_now("window")) begin
      fail($sformatf("pc%02d is not a member of window %0d (corrupted expectation)", p, window));
    end

    // Tags, bank occupancy and per-queue order
    if (tag_owner[p][command[4:0]] >= 0 || bad_now("tag")) begin
      fail($sformatf("pc%02d reused tag %0d while it is outstanding", p, command[4:0]));
    end
    bank = {command[7:6], command[9:8]};
    bg = command[7:6];
    limit = bad_now("bank") ? 0 : 8;
    if (bank_aware[q] && bank_count[p][bank] + 1 > limit) begin
      fail($sformatf("pc%02d issued a command to bank %0d with %0d outstanding", p, bank, bank_count[p][bank]));
    end
    if (bank_aware[q] && busy_long[p][bank] ^ bad_now("busy")) begin
      fail($sformatf("pc%02d issued a command to bank %0d while it was busy", p, bank));
    end
    if (order[r][index] < last_order[r][p][bg] || bad_now("order")) begin
      fail($sformatf("pc%02d bank group %0d: rq%0d entry %0d overtook an earlier request", p, bg, r, index));
    end
    last_order[r][p][bg] = order[r][index];

    // Bank groups in rotation, and the lowest free tag
    if (rotation_checks && rotation_last[p] >= 0) begin
      skipped = -1;
      for (int step = 1; step < 4; step++) begin
        passed = (rotation_last[p] + step) % 4;
        if (passed == bg) break;
        if (queue_waiting(p, passed) > 0) skipped = passed;
      end
      if (skipped >= 0 || bad_now("rotation")) begin
        fail($sformatf("pc%02d issued bank group %0d after %0d while bank group %0d was waiting", p, bg,
                       rotation_last[p], skipped));
      end
    end
    rotation_last[p] = bg;
    if (tag_order_checks) begin
      if (command[4:0] != 5'(tag_next[p]) || bad_now("tag_order")) begin
        fail($sformatf("pc%02d issued tag %0d, expected the lowest free tag %0d", p, command[4:0], tag_next[p]));
      end
      tag_next[p]++;
    end
    if (offer_checks) offer_order(p, command[4:0]);
    if (word[41]) direct_waiting[r][p][bg]--;
    if (contention_checks && p == contention_channel && bg == contention_bg) contention_turn(p, bg, r);

    tag_owner[p][command[4:0]] = 4 * index + r;
    bank_count[p][bank]++;
    state[r][index] = ISSUED;
    issue_edge[r][index] = issued;
    channel_of[r][index] = p;
  endtask

  task automatic completion_captured(input int p);
    logic [39:0] completion;
    int owner;
    int r;
    int index;
    longint latency;
    logic [191:0] word;
    completion = cpl[p];
    owner = tag_owner[p][completion[4:0]];
    if (trace) $display("TRACE cpl %0d %0d %010h", core_edge, p, completion);
    if (owner < 0) return;
    r = owner % 4;
    index = owner / 4;
    word = entry(r, index);
    latency = (core_edge - issue_edge[r][index]) / 2;
    if (latency > 255) latency = 255;
    expected_record[r][index] = {completion[39:8], 8'(latency), 4'(p), completion[7:5], word[40], word[63:48]};
    average_update(p, 8'(latency));
    tag_owner[p][completion[4:0]] = -1;
    bank_count[p][word[122:121] * 4 + word[124:123]]--;
    state[r][index] = COMPLETED;
    capture_edge[p] = core_edge;
    offer_held[p][completion[4:0]] = core_edge + 4;
  endtask

  // HELD RECORD ORDER
  // A record captured on edge C is held from the clk_div2 edge after it, so the search of edge C + 4
  // sees it, and its tag is free at C + 6 at the earliest. While commands wait, each freed tag is the
  // only free one and is issued again at once, so the issues show the order of the frees. The next
  // record is offered no earlier than the free of the one before it, and round robin then takes the
  // first held tag after that one.
  task automatic offer_order(input int p, input int tag);
    int last;
    int passed;
    int skipped;
    longint free_edge;
    last = offer_last[p];
    free_edge = offer_held[p][tag] + 2;
    if (last >= 0) begin
      skipped = -1;
      for (int step = 1; step < 32; step++) begin
        passed = (last + step) % 32;
        if (passed == tag) break;
        if (offer_held[p][passed] <= offer_last_free[p]) skipped = passed;
      end
      if (offer_held[p][(last + 1) % 32] <= offer_last_free[p]) begin
        offer_covered++;
        if (bad_now("offer_order")) skipped = (last + 2) % 32;
      end
      if (skipped >= 0) begin
        fail($sformatf("pc%02d freed tag %0d after tag %0d while the record of tag %0d was held", p, tag, last,
                       skipped));
      end
      if (free_edge < offer_last_free[p] + 2) free_edge = offer_last_free[p] + 2;
    end
    offer_last[p] = tag;
    offer_last_free[p] = free_edge;
    offer_held[p][tag] = FOREVER;
  endtask

  longint capture_edge [16];

  function automatic int queue_waiting(input int p, input int bg);
    int waiting = 0;
    for (int r = 0; r < 4; r++) waiting += direct_waiting[r][p][bg];
    return waiting;
  endfunction

  // SCORE MODEL
  task automatic average_update(input int p, input logic [7:0] latency);
    logic signed [12:0] difference;
    logic signed [12:0] step;
    difference = $signed({1'b0, latency, 4'd0}) - $signed({1'b0, latency_average[p]});
    step = difference >>> avg_shift[p / 4];
    latency_average[p] = latency_average[p] + step[11:0];
  endtask

  function automatic int latency_term(input int p);
    return int'(latency_average[p][11:4] >> lat_shift[p / 4]);
  endfunction

  // Score of an idle channel, with nothing outstanding or in flight
  function automatic int idle_score(input int p, input int offset);
    int sum;
    sum = latency_term(p) + offset;
    return (sum > 255) ? 255 : sum;
  endfunction

  // RECORD MONITOR
  logic [3:0]  rec_shown_valid = '0;
  logic [3:0]  rec_shown_ready = '0;
  logic [63:0] rec_shown [4];

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rec_shown_valid <= '0;
    end else if (core_checks && !test_mode && !scan_exit) begin
      for (int r = 0; r < 4; r++) record_edge(r);
    end
  end

  task automatic record_edge(input int r);
    int index;
    logic [63:0] expected;
    if (rec_shown_valid[r] && !rec_shown_ready[r] && (!(rec_valid[r] && rec[r] == rec_shown[r]) || bad_now("record_held"))) begin
      fail($sformatf("rq%0d dropped or changed record %016h before it was taken", r, rec_shown[r]));
    end
    if (rec_valid[r] && rec_ready[r]) begin
      if (trace) $display("TRACE rec %0d %0d %016h", core_edge, r, rec[r]);
      if (rob_queue[r].size() == 0) begin
        fail($sformatf("rq%0d released record %016h with no request waiting", r, rec[r]));
      end else begin
        index = rob_queue[r].pop_front();
        expected = expected_record[r][index];
        if (bad_now("record")) expected[24] = !expected[24];
        if (state[r][index] != COMPLETED) begin
          fail($sformatf("rq%0d released record %016h before entry %0d completed (state %0d)", r, rec[r], index,
                         state[r][index]));
        end else if (rec[r] != expected) begin
          fail($sformatf("rq%0d record %016h for entry %0d, expected %016h", r, rec[r], index, expected));
        end
        state[r][index] = RELEASED;
        released_at[r][index] = core_edge;
      end
    end
    rec_shown_valid[r] <= rec_valid[r];
    rec_shown_ready[r] <= rec_ready[r];
    rec_shown[r] <= rec[r];
  endtask

  // QUEUE CREDITS FROM THE PORTS
  // Direct requests to one queue that were accepted and not yet issued fit in the queue, the command
  // register and each requester's pipeline. More means that a queue took a write without a credit.
  always @(posedge clk_core) begin
    int waiting;
    int bound;
    if (core_checks && !test_mode && !scan_exit && rst_core_n) begin
      for (int c = 0; c < 16; c++) begin
        for (int g = 0; g < 4; g++) begin
          waiting = 0;
          bound = BG_QUEUE_DEPTH + 1;
          for (int r = 0; r < 4; r++) begin
            waiting += direct_waiting[r][c][g];
            bound += (direct_waiting[r][c][g] < PIPELINE_SLOTS) ? direct_waiting[r][c][g] : PIPELINE_SLOTS;
          end
          if (waiting > 0 && bad_now("credit")) bound = 0;
          if (waiting > bound) begin
            fail($sformatf("pc%02d bank group %0d: %0d direct requests accepted and not issued, room for %0d",
                           c, g, waiting, bound));
          end
        end
      end
    end
  end

  // RESET AND HANDSHAKE CHECKS
  // Every handshake output falls at once with its reset, and requests wait until the partitions run.
  logic [3:0] ready_seen = '0;

  always @(posedge clk_core) begin
    if (core_checks && !test_mode && !scan_exit) begin
      if (!rst_core_n && (req_ready != '0 || rec_valid != '0 || cmd_valid != '0 || ctl_rst_n != '0 || bad_now("reset_outputs"))) begin
        fail($sformatf("outputs active in core reset: req_ready %b rec_valid %b cmd_valid %h ctl_rst_n %b",
                       req_ready, rec_valid, cmd_valid, ctl_rst_n));
      end
      for (int q = 0; q < 4; q++) begin
        if (!ctl_rst_n[q] && cmd_valid[4 * q +: 4] != '0) begin
          fail($sformatf("pc%02d-pc%02d command valid while ctl%0d_rst_n is low", 4 * q, 4 * q + 3, q));
        end
      end
      if (req_ready != '0 && (ctl_rst_n != 4'hf || bad_now("reset"))) begin
        fail($sformatf("request ready %b while ctl_rst_n is %b", req_ready, ctl_rst_n));
      end
      if (rst_core_n) ready_seen |= req_ready;
      if (rst_core_n && core_release >= 0 && core_edge - core_release == 64 && ready_seen != 4'hf) begin
        fail($sformatf("request ready %b has not risen 64 core cycles after rst_core_n rose", ready_seen));
      end
    end
    if (cfg_checks && !rst_cfg_n && (cfg_out_valid || bad_now("ring_reset"))) fail("ring output valid in ring reset");
  end

  always @(negedge rst_core_n) begin
    #1ps;
    if (core_checks && !test_mode && !scan_exit && (req_ready != '0 || rec_valid != '0 || cmd_valid != '0 || ctl_rst_n != '0)) begin
      fail("handshake outputs did not fall at once with rst_core_n");
    end
  end

  always @(negedge rst_cfg_n) begin
    #1ps;
    if (cfg_checks && cfg_out_valid) fail("cfg_out_valid did not fall at once with rst_cfg_n");
  end

  // DIVIDED CLOCKS
  // Sampled in the middle of each core cycle. After the start both divided clocks follow the
  // pattern (1,1) (0,1) (1,0) (0,0) in every partition, and ctl_rst_n rises 32 core cycles after the start.
  longint div_start = -1;
  longint core_release = -1;
  bit     clocks_checked = 0;
  int     divider_phase = 0;

  always @(negedge clk_core) begin
    logic [1:0] pair;
    if (core_checks && rst_core_n) begin
      if (test_mode) begin
        if (ctl_div2 != '0 || ctl_div4 != '0 || bad_now("test_clock")) begin
          fail($sformatf("divided clocks div2 %b div4 %b while clk_core is low in test mode", ctl_div2, ctl_div4));
        end
      end else begin
        if (ctl_div2 != {4{ctl_div2[0]}} || ctl_div4 != {4{ctl_div4[0]}} || ctl_rst_n != {4{ctl_rst_n[0]}} || bad_now("phase")) begin
          fail($sformatf("partitions out of phase: div2 %b div4 %b ctl_rst_n %b", ctl_div2, ctl_div4, ctl_rst_n));
        end
        pair = {ctl_div2[0], ctl_div4[0]};
        if (trace && (div_start < 0 || core_edge - div_start < 40)) begin
          $display("TRACE clocks %0d %b %b %b", core_edge, ctl_div2, ctl_div4, ctl_rst_n);
        end
        if (div_start < 0) begin
          if (pair == 2'b11) begin
            div_start = core_edge;
            divider_phase = 1;
            if (!scan_exit && core_release >= 0 && core_edge - core_release < DIV_SYNC_FIRST + 2) begin
              fail($sformatf("dividers started %0d core cycles after reset release", core_edge - core_release));
            end
          end else if (pair != 2'b00) begin
            fail($sformatf("divided clocks %b before the dividers started", pair));
          end else if (core_release >= 0 && core_edge - core_release > 40) begin
            fail("dividers did not start within 40 core cycles of reset release");
            core_release = -1;
          end
          if (ctl_rst_n != '0 && div_start < 0 && !scan_exit) fail("ctl_rst_n high before the dividers started");
        end else begin
          case (divider_phase)
            0: if (pair != 2'b11) fail($sformatf("divided clocks %b, expected 11", pair));
            1: if (pair != 2'b01) fail($sformatf("divided clocks %b, expected 01", pair));
            2: if (pair != 2'b10) fail($sformatf("divided clocks %b, expected 10", pair));
            3: if (pair != 2'b00) fail($sformatf("divided clocks %b, expected 00", pair));
          endcase
          divider_phase = (divider_phase + 1) % 4;
          if (!scan_exit && ctl_rst_n[0] != (core_edge - div_start >= DIV_RESET_CYCLES + (bad_now("divider") ? 1 : 0))) begin
            fail($sformatf("ctl_rst_n %b %0d core cycles after the dividers started, expected release at %0d",
                           ctl_rst_n, core_edge - div_start, DIV_RESET_CYCLES));
          end
          clocks_checked = 1;
        end
      end
    end
  end

  always @(negedge rst_core_n) begin
    div_start = -1;
    core_release = -1;
    ready_seen = '0;
  end

  always @(posedge rst_core_n) core_release = core_edge;

  always @(posedge clk_core) begin
    #(core_period / 4.0);
    if (core_checks && test_mode && rst_core_n && (ctl_div2 != 4'hf || ctl_div4 != 4'hf)) begin
      fail($sformatf("divided clocks div2 %b div4 %b while clk_core is high in test mode", ctl_div2, ctl_div4));
    end
  end

  // RING DRIVER AND MONITOR
  logic [95:0] ring_cases [RING_MAX];
  int          ring_next = 0;
  logic        ring_expect_valid = 1'b0;
  logic [7:0]  ring_expect_data = '0;
  logic        ring_expect_check = 1'b0;
  logic [9:0]  ring_line [RING_DEPTH];
  int          ring_frames_back = 0;          // bytes, four to a frame
  logic [7:0]  ring_back [2:0];
  bit          ring_abort = 0;

  task automatic load_ring(input string name);
    string path;
    path = {"tests/cases/", name, ".ring"};
    foreach (ring_cases[i]) ring_cases[i] = '0;
    $readmemh(path, ring_cases);
    if (ring_cases[0][95:92] != 4'ha) fail({"no ring cases in ", path});
    ring_next = 0;
  endtask

  // Test threads drive the design a little after the clock edge, because a thread that resumes on an
  // edge is not ordered against the design's flops on that edge
  task automatic ring_byte(input logic [7:0] data, input logic [7:0] expected, input logic check);
    @(posedge clk_cfg);
    #1.0;
    if (ring_abort) return;
    cfg_in_valid = 1'b1;
    cfg_in_data = data;
    ring_expect_valid = 1'b1;
    ring_expect_data = expected;
    ring_expect_check = check;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk_cfg);
      #1.0;
      cfg_in_valid = 1'b0;
      cfg_in_data = 8'($urandom());
      ring_expect_valid = 1'b0;
    end
  endtask

  // Plays frames up to the next pause, and follows their effect on the window table
  task automatic ring_play();
    logic [95:0] word;
    while (ring_next < RING_MAX && ring_cases[ring_next][95:92] == 4'ha) begin
      word = ring_cases[ring_next];
      ring_next++;
      ring_idle(word[79:72]);
      for (int k = 0; k < 4; k++) begin
        if (ring_abort) return;
        if (k > 0) ring_idle(word[87:80]);
        ring_byte(word[8 * k +: 8], word[32 + 8 * k +: 8] ^ ((k == 2 && bad_now("ring")) ? 8'h01 : 8'h00),
                  (k != 2) || word[64]);
        if (k == 2) config_written(word[7:0], word[15:8], word[23:16]);
      end
    end
    if (ring_next < RING_MAX && ring_cases[ring_next][95:92] == 4'hb) ring_next++;
    ring_idle(RING_DEPTH + 2);
  endtask

  task automatic config_written(input logic [7:0] first, input logic [7:0] address, input logic [7:0] data);
    int window;
    logic [15:0] mask;
    if (first[7:6] != 2'b01) return;
    if (first[5:0] == 6'd0) begin
      if (address < 8'h08) begin
        cfg_pin[address] = data;
        for (int k = 0; k < 8; k++) if (trace) $display("TRACE pin %0d %0d %0d", core_edge, 8 * address + k, data[k]);
        protection_update();
      end else if (address == 8'h08) begin
        cfg_rewriter = data[0];
        if (trace) $display("TRACE rewriter %0d %0d", core_edge, data[0]);
        protection_update();
      end else if (address >= 8'h40 && address <= 8'hbf) begin
        window = (address - 8'h40) / 2;
        if (!address[0]) begin
          cfg_low_window = window;
          cfg_low_byte = data;
        end else if (cfg_low_window == window) begin
          mask = {data, cfg_low_byte};
          if (mask != '0 && $countones(mask) <= WINDOW_MEMBERS_MAX) table_write(window, mask);
        end
      end
    end else if (first[5:0] >= 6'd1 && first[5:0] <= 6'd4) begin
      if (address == 8'h00) lat_shift[first[5:0] - 1] = data[2:0];
      if (address == 8'h01) avg_shift[first[5:0] - 1] = data[2:0];
      if (address == 8'h02) bank_aware[first[5:0] - 1] = data[0];
    end
  endtask

  always @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      for (int k = 0; k < RING_DEPTH; k++) ring_line[k] <= '0;
      ring_frames_back = 0;
    end else begin
      // The ring's registers are on the scan chains, so shift data passes as ring bytes in test mode
      if (cfg_checks && !test_mode && !scan_exit) begin
        if (cfg_out_valid != ring_line[RING_DEPTH - 1][9]) begin
          fail($sformatf("cfg_out_valid %b, expected %b", cfg_out_valid, ring_line[RING_DEPTH - 1][9]));
        end else if (cfg_out_valid && ring_line[RING_DEPTH - 1][8] && cfg_out_data != ring_line[RING_DEPTH - 1][7:0]) begin
          fail($sformatf("cfg_out_data %02h, expected %02h (byte %0d of a frame after %02h %02h %02h)", cfg_out_data,
                         ring_line[RING_DEPTH - 1][7:0], ring_frames_back % 4, ring_back[2], ring_back[1], ring_back[0]));
        end
        if (cfg_out_valid) begin
          ring_frames_back++;
          ring_back = {ring_back[1:0], cfg_out_data};
        end
      end
      if (trace && (cfg_in_valid || cfg_out_valid)) begin
        $display("TRACE ring %0d %0d %02h %0d %02h", cfg_edge, cfg_in_valid, cfg_in_data, cfg_out_valid, cfg_out_data);
      end
      ring_line[0] <= {cfg_in_valid, ring_expect_check, ring_expect_data};
      if (!ring_expect_valid || test_mode) ring_line[0] <= '0;
      for (int k = 1; k < RING_DEPTH; k++) ring_line[k] <= ring_line[k - 1];
    end
  end

  // SEQUENCES
  task automatic settle();
    #(core_period / 8.0);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    settle();
  endtask

  task automatic send(input int requester, input int count);
    send_limit[requester] = next_entry[requester] + count;
  endtask

  task automatic send_all();
    for (int r = 0; r < 4; r++) send_limit[r] = stream_length[r];
  endtask

  function automatic bit drained();
    for (int r = 0; r < 4; r++) begin
      if (rob_queue[r].size() != 0) return 0;
      if (next_entry[r] < send_limit[r] && next_entry[r] < stream_length[r]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_drained(input int limit);
    int waited = 0;
    if (bad_now("drain")) limit = 0;
    while (!drained() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!drained()) begin
      fail($sformatf("requests still waiting after %0d core cycles: rq0 %0d rq1 %0d rq2 %0d rq3 %0d", limit,
                     rob_queue[0].size(), rob_queue[1].size(), rob_queue[2].size(), rob_queue[3].size()));
    end
    settle();
  endtask

  task automatic wait_started();
    int waited = 0;
    while (ctl_rst_n != 4'hf && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (ctl_rst_n != 4'hf) fail("partitions did not leave reset within 200 core cycles");
    settle();
  endtask

  task automatic core_reset(input int length);
    rst_core_n = 1'b0;
    core_checks = 1;
    scan_exit = 0;
    drop_all();
    table_reset();
    cfg_rewriter_core_reset();
    if (trace) $display("TRACE reset %0d", core_edge);
    core_cycles(length);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
  endtask

  // The core copies of pins and control return to their reset values with the core
  task automatic cfg_rewriter_core_reset();
    for (int w = 0; w < 64; w++) protect_from[w] = FOREVER;
  endtask

  task automatic cfg_reset(input int length);
    rst_cfg_n = 1'b0;
    cfg_checks = 1;
    cfg_registers_reset();
    repeat (length) @(posedge clk_cfg);
    #1.3;
    rst_cfg_n = 1'b1;
    // A node takes bytes from the third clk_cfg edge after the release, behind its two-stage synchronizer
    @(posedge clk_cfg);
  endtask

  // POWER-ON
  // From a random start a register whose clear net starts low sees no edge on it, and the divided
  // domains see no clock until the dividers run, so their state survives the first reset in
  // simulation though not in silicon. One reset cycle therefore runs unjudged before each test.
  task automatic power_on();
    repeat (2) @(posedge clk_core);
    fork
      begin
        rst_core_n = 1'b0;
        repeat (CORE_RESET_MIN) @(posedge clk_core);
        #(core_period / 4.0);
        rst_core_n = 1'b1;
      end
      begin
        rst_cfg_n = 1'b0;
        repeat (CFG_RESET_MIN) @(posedge clk_cfg);
        #1.3;
        rst_cfg_n = 1'b1;
      end
    join
    repeat (300) begin
      if (ctl_rst_n == 4'hf) break;
      @(posedge clk_core);
    end
    core_cycles(8);
  endtask

  task automatic start(input int core_length, input int cfg_length);
    fork
      core_reset(core_length);
      cfg_reset(cfg_length);
    join
    wait_started();
  endtask

  // Inputs of the design and the controllers change in the NBA region, away from the clock edges
  task automatic controllers(input int ready, input int low, input int high);
    for (int p = 0; p < 16; p++) begin
      ready_percent[p] <= ready;
      latency_min[p] <= low;
      latency_max[p] <= high;
    end
  endtask

  // TESTS
  task automatic test_workload();
    longint first;
    load_cases("workload");
    controllers(95, 4, 30);
    busy_permille <= 4;
    rec_ready <= 4'hf;
    start(CORE_RESET_MIN, CFG_RESET_MIN);
    drive_enable = 1;
    first = core_edge;
    window_start = first + 150;
    window_end = first + 1150;
    send_all();
    wait_drained(4000);
    $display("FIGURE requests_per_cycle %0.3f", real'(window_accepted) / real'(window_end - window_start));
    $display("FIGURE cycles %0d", core_edge - first);
    if (real'(window_accepted) / real'(window_end - window_start) < 3.96 || bad_now("figure")) begin
      fail($sformatf("%0d requests accepted in %0d core cycles, below 4 a cycle", window_accepted,
                     window_end - window_start));
    end
  endtask

  task automatic test_burst();
    load_cases("burst");
    controllers(100, 2, 12);
    rec_ready <= 4'hf;
    start(CORE_RESET_MIN, CFG_RESET_MIN);
    drive_enable = 1;
    for (int r = 0; r < 4; r++) send(r, 160);
    wait_drained(3000);
    controllers(100, 40, 90);
    for (int r = 0; r < 4; r++) send(r, 40);
    core_cycles(200);
    rec_ready <= 4'h5;
    core_cycles(200);
    rec_ready <= 4'hf;
    wait_drained(6000);
    controllers(70, 2, 20);
    send_all();
    wait_drained(3000);
  endtask

  // Completion burst and the completion-to-score bound.
  // The window holds channels A (lower) and B. A carries a high latency average from its first
  // completion, so the window's request before the burst must take B. Then every channel completes
  // one command of rq0 in one half-rate cycle. Afterwards A and B have equal scores (throttle evens
  // out their new latencies), so a tie goes to A. The probe is accepted so that its R3 cycle is the
  // last one allowed by the bound and must take A. Observed: the channel of the probe's command.
  // Not observed: the cycle in which the score changes inside the block, and the other channels'
  // scores, which only need to be no lower than A's.
  localparam int CHANNEL_A = 2;
  localparam int CHANNEL_B = 9;

  task automatic test_cpl_burst();
    int probe_offset;
    longint release_edge;
    longint t_capture;
    int delta;
    load_cases("cpl_burst");
    load_ring("cpl_burst");
    controllers(100, 2, 6);
    rec_ready <= 4'hf;
    start(CORE_RESET_MIN, CFG_RESET_MIN);
    ring_play();
    core_cycles(CONFIG_SETTLE);
    drive_enable = 1;

    // Latency averages of A and B
    #0;
    latency_min[CHANNEL_A] <= 60;
    latency_max[CHANNEL_A] <= 60;
    latency_min[CHANNEL_B] <= 5;
    latency_max[CHANNEL_B] <= 5;
    send(0, 2);
    wait_drained(600);

    // One command of rq0 on every channel, held at the controllers
    controllers(100, 2, 6);
    hold <= 16'hffff;
    send(0, 16);
    wait_issued(0, 18, 400);
    if (channel_of[0][17] != CHANNEL_B || bad_now("steer")) begin
      fail($sformatf("window request before the burst took pc%02d, expected the lower score on pc%02d",
                     channel_of[0][17], CHANNEL_B));
    end
    delta = int'((issue_edge[0][17] - issue_edge[0][16]) / 2);
    throttle[CHANNEL_A] <= (delta < 0) ? 8'(-4 * delta) : 8'd0;
    throttle[CHANNEL_B] <= (delta > 0) ? 8'(4 * delta) : 8'd0;
    core_cycles(64);

    // Release all 16 in one half-rate cycle: the controllers see it at the next clk_div2 edge and the
    // completions are captured one clk_div2 cycle later
    if (!$value$plusargs("probe_edge=%d", probe_offset)) probe_offset = BOUND_CYCLES - R3_AFTER_ACCEPT;
    @(posedge ctl_div2[0]);
    release_edge = core_edge;
    foreach (capture_edge[p]) capture_edge[p] = -1;
    send_at[1] = release_edge + 4 + probe_offset - 1;
    send(1, 1);
    #(core_period / 4.0);
    hold <= '0;
    core_cycles(6);
    t_capture = release_edge + 4;
    for (int p = 0; p < 16; p++) begin
      if (capture_edge[p] != t_capture) begin
        fail($sformatf("pc%02d completion captured at core edge %0d, expected the burst at %0d", p, capture_edge[p],
                       t_capture));
      end
    end
    wait_issued(1, 1, 400);
    if (accept_edge[1][0] != t_capture + probe_offset) begin
      fail($sformatf("probe accepted at core edge %0d, planned for %0d", accept_edge[1][0], t_capture + probe_offset));
    end
    if (channel_of[1][0] != CHANNEL_A) begin
      fail($sformatf("probe in R3 %0d core cycles after the completions took pc%02d: their effect on the score missed the bound of %0d",
                     probe_offset + R3_AFTER_ACCEPT, channel_of[1][0], BOUND_CYCLES));
    end
    send_at[1] = 0;
    throttle[CHANNEL_A] <= '0;
    throttle[CHANNEL_B] <= '0;
    controllers(90, 2, 30);
    send_all();
    wait_drained(3000);
  endtask

  function automatic bit issued_up_to(input int r, input int count);
    for (int i = 0; i < count; i++) begin
      if (!(state[r][i] inside {ISSUED, COMPLETED, RELEASED})) return 0;
    end
    return 1;
  endfunction

  task automatic wait_issued(input int r, input int count, input int limit);
    int waited = 0;
    while (waited < limit && !issued_up_to(r, count)) begin
      @(posedge clk_core);
      waited++;
    end
    if (!issued_up_to(r, count)) fail($sformatf("rq%0d entries up to %0d not issued after %0d core cycles", r,
                                                count - 1, limit));
    core_cycles(8);
  endtask

  task automatic test_reset_core();
    load_cases("reset_core");
    controllers(80, 10, 60);
    rec_ready <= 4'hf;
    start(CORE_RESET_MIN, CFG_RESET_MIN);
    drive_enable = 1;
    for (int round = 0; round < 3; round++) begin
      for (int r = 0; r < 4; r++) send(r, 150);
      core_cycles(120 + 37 * round);
      if (outstanding.sum() == 0) fail("no command outstanding when the core reset was asserted");
      @(posedge clk_core);
      #(core_period * (0.2 + 0.25 * round));
      core_reset(40 + round);
      wait_drained(4000);
    end
  endtask

  // Resets the ring in the middle of a frame and plays the next segment from the first cycle it is taken
  task automatic ring_reset_during(input int start_index, input int after, input int length);
    int resume;
    ring_next = start_index;
    ring_abort = 0;
    fork
      ring_play();
      begin
        repeat (after) @(posedge clk_cfg);
        #2.0;
        ring_abort = 1;
        cfg_in_valid = 1'b0;
        ring_expect_valid = 1'b0;
        cfg_reset(length);
      end
    join
    ring_abort = 0;
  endtask

  task automatic test_reset_cfg();
    int second;
    load_cases("reset_cfg");
    load_ring("reset_cfg");
    controllers(90, 4, 30);
    rec_ready <= 4'hf;
    start(CORE_RESET_MIN, CFG_RESET_MIN);
    drive_enable = 1;
    send_all();
    ring_play();
    second = ring_next;
    ring_reset_during(0, 9, 6);
    ring_next = second;
    ring_play();
    wait_drained(4000);
  endtask

  // Minimum resets from a random start state, alone and together, in every core cycle of a
  // clk_div4 period, with traffic and ring frames around them
  task automatic test_reset_min();
    load_cases("reset_min");
    load_ring("cpl_burst");
    controllers(85, 6, 50);
    rec_ready <= 4'hf;
    core_cycles(12);
    start(CORE_RESET_MIN, CFG_RESET_MIN);
    drive_enable = 1;
    for (int r = 0; r < 4; r++) send(r, 60);
    wait_drained(2000);
    for (int phase = 0; phase < 4; phase++) begin
      for (int r = 0; r < 4; r++) send(r, 80);
      core_cycles(90);
      @(posedge ctl_div4[0]);
      core_cycles(phase);
      #(core_period * 0.3);
      if (phase == 3) begin
        fork
          core_reset(CORE_RESET_MIN);
          cfg_reset(CFG_RESET_MIN);
        join
      end else begin
        core_reset(CORE_RESET_MIN);
      end
      wait_drained(3000);
    end
    ring_reset_during(0, 6, CFG_RESET_MIN);
    ring_next = 0;
    ring_play();
    for (int r = 0; r < 4; r++) send(r, 60);
    wait_drained(2000);
  endtask

  task automatic test_cmd_hold();
    load_cases("cmd_hold");
    controllers(90, 4, 30);
    rec_ready <= 4'hf;
    start(CORE_RESET_MIN, CFG_RESET_MIN);
    ready_percent[5] <= 0;
    drive_enable = 1;
    send(0, 40);
    for (int r = 1; r < 4; r++) send(r, 200);
    core_cycles(300);
    if (next_entry[0] >= 40) fail("requester 0 was never held while pc05 withheld cmd_ready");
    rec_ready <= 4'b1011;
    core_cycles(200);
    rec_ready <= 4'hf;
    ready_percent[5] <= 30;
    core_cycles(100);
    ready_percent[5] <= 100;
    send_all();
    wait_drained(4000);
  endtask

  task automatic test_config();
    int counts [4];
    load_cases("config");
    load_ring("config");
    controllers(90, 4, 30);
    busy_permille <= 10;
    rec_ready <= 4'hf;
    start(CORE_RESET_MIN, CFG_RESET_MIN);
    ring_play();
    drive_enable = 1;
    send_all();
    for (int segment = 0; segment < 4; segment++) begin
      core_cycles(100);
      ring_play();
    end
    wait_drained(4000);

    // Completions for tags that are not outstanding are dropped and counted
    counts = '{1, 2, 0, 3};
    for (int q = 0; q < 4; q++) inject[4 * q + q] <= counts[q];
    core_cycles(120);
    ring_play();
  endtask

  // Divided clocks after reset and after leaving scan with random chain contents
  task automatic test_divider();
    load_cases("divider");
    controllers(90, 4, 30);
    rec_ready <= 4'hf;
    start(CORE_RESET_MIN, CFG_RESET_MIN);
    core_cycles(64);
    if (!clocks_checked) fail("divided clocks were never seen running");
    drive_enable = 1;
    for (int r = 0; r < 4; r++) send(r, 40);
    wait_drained(2000);

    for (int round = 0; round < 2; round++) begin
      // Mode changes fall between the mid-cycle clock checks
      @(posedge clk_core);
      #(core_period * 3.0 / 8.0);
      test_mode = 1'b1;
      scan_exit = 1;
      for (int k = 0; k < 300; k++) begin
        @(negedge clk_core);
        scan_en = (k % 50) < 45;
        for (int i = 0; i < ALL_SCAN_CHAINS; i++) scan_in[i] = 1'($urandom());
      end
      scan_en = 1'b0;
      @(posedge clk_core);
      #(core_period * 3.0 / 8.0);
      div_start = -1;
      core_release = -1;
      clocks_checked = 0;
      test_mode = 1'b0;
      // The block starts again from a minimum reset, and its clocks must be in phase before and after it
      core_cycles(24 + 8 * round);
      start(CORE_RESET_MIN, CFG_RESET_MIN);
      core_cycles(16);
      if (!clocks_checked) fail("divided clocks were never seen running after scan");
      for (int r = 0; r < 4; r++) send(r, 40);
      wait_drained(2000);
    end
  endtask

  // Bank-group rotation, tag allocation, bank limits, completion liveness and the order of held records,
  // all with direct requests. Requester r drives channels r, r + 4, r + 8 and r + 12, and partition r in
  // the last three phases.
  localparam int ROTATION_REQUESTS = 80;      // five per queue
  localparam int FILL_REQUESTS = 168;         // 42 per channel
  localparam int SWEEP_REQUESTS = 64;
  localparam int LONE_REQUESTS = 92;          // tags 0 to 22 of every channel
  localparam int LONE_TAG = 21;
  localparam int LANE_STEPS = 10;
  localparam int RESET_BEFORE = 32;
  localparam int RESET_AFTER = 40;
  localparam int SINGLE_TAGS = 3;             // no more than the commands left waiting after a fill
  localparam int OFFER_FIRST = ROTATION_REQUESTS + 2 * FILL_REQUESTS + SWEEP_REQUESTS + LONE_REQUESTS + LANE_STEPS
                               + RESET_BEFORE + RESET_AFTER;
  localparam int OFFER_REQUESTS = 192;        // 48 per channel, 16 of them left waiting
  localparam int OFFER_COVERED_MIN = 64;
  int single_tag [SINGLE_TAGS] = '{20, 9, 30};

  task automatic tags_outstanding(input int expected, input string phase);
    int count;
    for (int p = 0; p < 16; p++) begin
      count = 0;
      for (int t = 0; t < 32; t++) count += (tag_owner[p][t] >= 0);
      if (count != expected || (p == 0 && bad_now("tag_fill"))) begin
        fail($sformatf("pc%02d has %0d commands outstanding with completions held in the %s phase, expected %0d",
                       p, count, phase, expected));
      end
    end
  endtask

  // Lets one tag of every channel complete, and holds the rest again before the command that
  // takes it over can complete
  task automatic single_release(input int tag);
    int waited = 0;
    bit all_done = 0;
    foreach (tag_next[p]) tag_next[p] = tag;
    foreach (hold_tags[p]) hold_tags[p] <= ~(32'(1) << tag);
    hold <= '0;
    while (!all_done && waited < 200) begin
      @(posedge clk_core);
      waited++;
      all_done = 1;
      for (int p = 0; p < 16; p++) all_done &= (tag_owner[p][tag] < 0);
    end
    hold <= 16'hffff;
    foreach (hold_tags[p]) hold_tags[p] <= '0;
    if (!all_done) fail($sformatf("tag %0d did not complete on every channel within 200 core cycles", tag));
    core_cycles(60);
  endtask

  task automatic tag_order_start();
    foreach (tag_next[p]) tag_next[p] = 0;
    tag_order_checks = 1;
  endtask

  task automatic offer_start();
    foreach (offer_held[p, t]) offer_held[p][t] = FOREVER;
    foreach (offer_last[p]) offer_last[p] = -1;
    offer_covered = 0;
    offer_checks = 1;
  endtask

  task automatic send_each(input int count);
    for (int r = 0; r < 4; r++) send(r, count);
  endtask

  task automatic test_tags();
    load_cases("tags");
    controllers(0, 2, 6);
    rec_ready <= 4'hf;
    start(CORE_RESET_MIN, CFG_RESET_MIN);
    drive_enable = 1;

    // Queues filled behind withheld cmd_ready, then drained in rotation
    send_each(ROTATION_REQUESTS);
    core_cycles(300);
    for (int r = 0; r < 4; r++) begin
      if (next_entry[r] != ROTATION_REQUESTS) fail($sformatf("rq%0d had %0d of %0d rotation requests accepted",
                                                             r, next_entry[r], ROTATION_REQUESTS));
    end
    rotation_checks = 1;
    controllers(100, 2, 6);
    wait_drained(2000);
    rotation_checks = 0;

    controllers(100, 30, 40);

    // Every tag taken in order while the completions are held, twice. After the first fill single
    // tags complete alone, and each must be the one the next command takes.
    for (int fill = 0; fill < 2; fill++) begin
      hold <= 16'hffff;
      tag_order_start();
      send_each(FILL_REQUESTS);
      core_cycles(400);
      tags_outstanding(32, "fill");
      for (int k = 0; k < SINGLE_TAGS && fill == 0; k++) begin
        single_release(single_tag[k]);
        tags_outstanding(32, "single tag");
      end
      tag_order_checks = 0;
      hold <= '0;
      wait_drained(3000);
    end

    // Every bank of every channel after the fills
    send_each(SWEEP_REQUESTS);
    wait_drained(2000);

    // The last completion arrives alone, below the entries offered before it
    hold <= 16'hffff;
    tag_order_start();
    send_each(LONE_REQUESTS);
    core_cycles(300);
    tags_outstanding(LONE_REQUESTS / 4, "lone tag");
    tag_order_checks = 0;
    foreach (hold_tags[p]) hold_tags[p] <= 32'(1) << LONE_TAG;
    hold <= '0;
    core_cycles(150);
    foreach (hold_tags[p]) hold_tags[p] <= '0;
    wait_drained(1000);

    // One request at a time on single channels of each partition
    for (int step = 0; step < LANE_STEPS; step++) begin
      send_each(1);
      wait_drained(400);
    end

    // A core reset while completions stream from local channel 0, then one request at a time. The
    // reset before them starts the slots at 0, so that the single requests reach every slot in use.
    core_reset(CORE_RESET_MIN);
    wait_started();
    controllers(100, 2, 4);
    send_each(RESET_BEFORE);
    core_cycles(40);
    core_reset(CORE_RESET_MIN);
    wait_started();
    for (int r = 0; r < 4; r++) send_limit[r] = next_entry[r];
    for (int step = 0; step < RESET_AFTER; step++) begin
      send_each(1);
      wait_drained(400);
    end

    // Held records of a partition's four channels, all for one requester, whose merge passes one of
    // them a core cycle, so records pile up in the tables. Local channel 0 completes every tag and the
    // others only eight at first, so that channel 0 then drains its pile alone, one record a cycle.
    // The order of the frees shows in the tags issued again to the commands left waiting.
    for (int r = 0; r < 4; r++) begin
      next_entry[r] = OFFER_FIRST;
      send_limit[r] = OFFER_FIRST;
    end
    controllers(100, 30, 40);
    hold <= 16'hffff;
    tag_order_start();
    send_each(OFFER_REQUESTS);
    core_cycles(600);
    tags_outstanding(32, "offer");
    tag_order_checks = 0;
    offer_start();
    foreach (hold_tags[p]) hold_tags[p] <= (p % 4 == 0) ? 32'h0 : 32'hffff_ff00;
    hold <= '0;
    core_cycles(300);
    foreach (hold_tags[p]) hold_tags[p] <= '0;
    wait_drained(3000);
    offer_checks = 0;
    if (offer_covered < OFFER_COVERED_MIN || bad_now("offer_covered")) begin
      fail($sformatf("only %0d frees found the next tag's record surely held, expected %0d", offer_covered,
                     OFFER_COVERED_MIN));
    end
  endtask

  // Least-loaded choice between the two members of a pair window, from idle. Each probe sets the
  // status of both members so that their scores are equal or one apart, with the latency averages
  // followed from the records. Shifts are zero, so the average is the last latency.
  localparam int PAIR_PROBES = 8;
  localparam int PRIME_REQUESTS = 16;
  localparam int STATUS_SETTLE = 40;          // status capture to the steering, with margin

  task automatic status_offset(input int p, input int offset);
    int low;
    int high;
    int occupancy_units;
    low = (offset > 63) ? offset - 63 : 0;
    high = (offset < 63) ? offset : 63;
    occupancy_units = low + $urandom_range(high - low);
    occupancy[p] <= 8'(4 * occupancy_units + $urandom_range(3));
    throttle[p] <= 8'(4 * (offset - occupancy_units) + $urandom_range(3));
  endtask

  task automatic score_probe(input bit high, input int relation);
    int index;
    int window;
    logic [15:0] mask;
    int a;
    int b;
    int offset_a;
    int offset_b;
    int score_a;
    int score_b;
    int expected;
    index = next_entry[0];
    window = entry(0, index)[117:112];
    mask = mask_version[window][versions[window] - 1];
    a = -1;
    b = -1;
    for (int c = 0; c < 16; c++) begin
      if (mask[c] && a < 0) a = c;
      else if (mask[c]) b = c;
    end
    if ($countones(mask) != 2) begin
      fail($sformatf("probe window %0d has mask %04h, expected two members", window, mask));
      return;
    end

    // Scores a and b, with b lower than a by the relation
    offset_a = high ? 118 + $urandom_range(8) : $urandom_range(20);
    offset_b = latency_term(a) + offset_a - relation - latency_term(b);
    if (offset_b < 0) begin
      offset_a -= offset_b;
      offset_b = 0;
    end else if (offset_b > 126) begin
      offset_a -= offset_b - 126;
      offset_b = 126;
    end
    status_offset(a, offset_a);
    status_offset(b, offset_b);
    score_a = idle_score(a, offset_a);
    score_b = idle_score(b, offset_b);
    expected = (score_b < score_a) ? b : a;
    if (bad_now("score")) expected = a + b - expected;
    core_cycles(STATUS_SETTLE);

    send(0, 1);
    wait_issued(0, index + 1, 200);
    if (state[0][index] != IDLE && channel_of[0][index] != expected) begin
      fail($sformatf("window %0d request took pc%02d with scores pc%02d %0d and pc%02d %0d, expected pc%02d", window,
                     channel_of[0][index], a, score_a, b, score_b, expected));
    end
    wait_drained(400);
    core_cycles(8);
  endtask

  task automatic test_scores();
    bit high [PAIR_PROBES] = '{0, 0, 0, 1, 1, 1, 1, 0};
    int relation [PAIR_PROBES] = '{0, 1, -1, 1, 0, 1, -1, 1};
    load_cases("scores");
    load_ring("scores");
    controllers(100, 10, 14);
    rec_ready <= 4'hf;
    start(CORE_RESET_MIN, CFG_RESET_MIN);
    ring_play();
    core_cycles(CONFIG_SETTLE);
    drive_enable = 1;
    send(0, PRIME_REQUESTS);
    wait_drained(1000);
    for (int probe = 0; probe < PAIR_PROBES; probe++) begin
      for (int pair = 0; pair < 8; pair++) score_probe(high[probe], relation[probe]);
    end
    ring_play();
  endtask

  // DIRECT REQUESTS BUILT IN THE BENCH
  // The same entry layout as the case files, with the fields decoded from the header as the
  // address table gives them
  int case_count [4];

  function automatic logic [191:0] direct_word(input int r, input int index, input int channel, input int bank_id,
                                               input int gap);
    logic [39:0] addr;
    logic [95:0] hdr;
    logic [1:0]  bg;
    logic [5:0]  window;
    logic [26:0] upper;
    addr = {8'($urandom()), $urandom()};
    bg = 2'(bank_id >> 2);
    addr[12:11] = 2'(bank_id);
    addr[14:13] = bg ^ addr[16:15];
    hdr = {$urandom(), $urandom(), $urandom()};
    hdr[39:0] = addr;
    hdr[41] = 1'b1;
    hdr[45:42] = 4'(channel);
    hdr[95:64] = {2'(r), 14'(index), hdr[79:64]};
    window = addr[20:15] ^ addr[26:21] ^ addr[32:27] ^ addr[38:33];
    upper = {1'b1, addr[10:5], addr[29:15], addr[12:11], bg, hdr[40]};
    return {4'ha, 28'd0, 8'(gap), 5'd0, upper, 2'd0, window, 16'(1) << channel, hdr};
  endfunction

  task automatic case_add(input int r, input int channel, input int bank_id, input int gap);
    cases[4 * case_count[r] + r] = direct_word(r, case_count[r], channel, bank_id, gap);
    case_count[r]++;
    stream_length[r] = case_count[r];
  endtask

  task automatic cases_clear();
    foreach (cases[i]) cases[i] = '0;
    for (int r = 0; r < 4; r++) begin
      case_count[r] = 0;
      stream_length[r] = 0;
      next_entry[r] = 0;
      send_limit[r] = 0;
      gap_left[r] = 0;
    end
  endtask

  // ONE QUEUE FOR ALL FOUR REQUESTERS
  // With every requester streaming into one queue, each freed entry goes to the requester in first
  // place, which keeps it while held, so the commands come from the requesters in turn. The slack
  // allows for the first fill, when several requests are picked in one cycle and leave in lane order.
  localparam int CONTENTION_REQUESTS = 40;
  localparam int CONTENTION_SLACK = 2;
  bit contention_checks = 0;
  int contention_channel = -1;
  int contention_bg = -1;
  int issued_since [4][4];                    // issues of requester o on the queue since the last of r

  task automatic contention_turn(input int p, input int bg, input int r);
    for (int other = 0; other < 4; other++) begin
      if (other == r) continue;
      issued_since[other][r]++;
      if (direct_waiting[other][p][bg] > 0 && (issued_since[other][r] > CONTENTION_SLACK || bad_now("contention"))) begin
        fail($sformatf("pc%02d bank group %0d: rq%0d was issued %0d times while rq%0d waited", p, bg, r,
                       issued_since[other][r], other));
      end
    end
    foreach (issued_since[r][other]) issued_since[r][other] = 0;
  endtask

  // BANK COUNT MEETS
  // Pairs of requests to one bank at a sweep of spacings, so that on every bank of every channel an
  // issue meets the completion of the one before it. A last request to every bank must still issue.
  localparam int MEET_SETTLE = 12;

  // Loop bounds of the case builders are variables, so that the simulator keeps the loops rolled
  int meet_spacing_last = 10;
  int bank_ids = 16;
  int contention_requests = CONTENTION_REQUESTS;

  task automatic meet_cases();
    for (int r = 0; r < 4; r++) begin
      for (int bank_id = 0; bank_id < bank_ids; bank_id++) begin
        for (int spacing = 0; spacing <= meet_spacing_last; spacing++) begin
          for (int k = 0; k < 4; k++) case_add(r, r + 4 * k, bank_id, (k == 0) ? MEET_SETTLE : 0);
          for (int k = 0; k < 4; k++) case_add(r, r + 4 * k, bank_id, (k == 0) ? spacing : 0);
        end
      end
      for (int bank_id = 0; bank_id < bank_ids; bank_id++) begin
        for (int k = 0; k < 4; k++) case_add(r, r + 4 * k, bank_id, 0);
      end
    end
  endtask

  // REWRITER SWAPS
  // Idle channels carry the score that their status gives, channel 0 the lowest, and the rewriter
  // visits windows from the reset contents. The masks are read back over the ring once the rewriter
  // is off. The first visits after the core reset are left out, because the rewriter stays off until
  // the ring values have reached the core.
  localparam int REWRITE_FIRST = 4;
  localparam int REWRITE_WINDOWS = 8;
  localparam int HYSTERESIS_RESET = 16;
  int rewrite_score [16];

  function automatic logic [15:0] swapped_mask(input int window);
    logic [15:0] mask;
    int worst;
    int best;
    mask = reset_mask(window);
    worst = -1;
    best = -1;
    for (int c = 0; c < 16; c++) begin
      if (mask[c]) begin
        if (worst < 0 || rewrite_score[c] > rewrite_score[worst]) worst = c;
      end else if (best < 0 || rewrite_score[c] < rewrite_score[best]) begin
        best = c;
      end
    end
    if (rewrite_score[worst] > rewrite_score[best] + HYSTERESIS_RESET) begin
      mask[worst] = 1'b0;
      mask[best] = 1'b1;
    end
    return mask;
  endfunction

  task automatic ring_frame(input logic [7:0] first, input logic [7:0] address, input logic [7:0] data,
                            input logic [7:0] returned, input int spacing);
    ring_idle(4);
    ring_byte(first, {first[7:6], 6'h3f}, 1'b1);
    ring_idle(spacing);
    ring_byte(address, address, 1'b1);
    ring_idle(spacing);
    ring_byte(data, returned, 1'b1);
    if (first[7:6] == 2'b01) config_written(first, address, data);
    ring_idle(spacing);
    ring_byte(8'h00, 8'h01, 1'b1);
    ring_idle(RING_DEPTH + 2);
  endtask

  task automatic rewriter_swaps();
    logic [15:0] expected;
    logic [7:0]  returned;
    int window;
    for (int c = 0; c < 16; c++) begin
      rewrite_score[c] = (c == 0) ? 0 : 4 + $urandom_range(56);
      occupancy[c] <= 8'(4 * rewrite_score[c]);
      throttle[c] <= '0;
    end
    core_reset(CORE_RESET_MIN);
    wait_started();
    while (core_edge < core_release + 64 * (REWRITE_FIRST + REWRITE_WINDOWS) + 16) @(posedge clk_core);
    ring_frame(8'h40, 8'h08, 8'h00, 8'h00, 0);
    ring_idle(20);
    for (int k = 0; k < REWRITE_WINDOWS; k++) begin
      window = REWRITE_FIRST + k;
      expected = swapped_mask(window);
      if (k == 2 && bad_now("rewrite")) expected[0] = !expected[0];
      for (int half = 0; half < 2; half++) begin
        returned = half ? expected[15:8] : expected[7:0];
        ring_frame(8'h80, 8'(8'h40 + 2 * window + half), 8'($urandom()), returned, 12);
      end
    end
  endtask

  // CREDIT RETURN TO READY
  // One channel per partition takes no command until rq0 has filled its queue and stalled, so rq0's
  // ready is low. When the channel accepts the held command on clk_div2 edge A, the command register
  // loads the next one and frees an entry. The credit pulse starts at A, the top registers it at A + 1
  // and counts it in that cycle, R3 may use it in the next one and pops the skid queue at A + 3, and
  // the registered ready is sampled high at A + 4. A credit counted a cycle late gives A + 5.
  localparam int CREDIT_STALL_REQUESTS = 16;
  localparam int CREDIT_TO_READY = 4;
  int credit_channels [4] = '{1, 6, 11, 12};

  task automatic credit_return();
    int p;
    int waited;
    longint handshake;
    longint ready_rise;
    int expected;
    for (int k = 0; k < 4; k++) begin
      p = credit_channels[k];
      for (int i = 0; i < CREDIT_STALL_REQUESTS; i++) case_add(0, p, 4 * (k % 4) + i % 4, 0);
    end
    for (int k = 0; k < 4; k++) begin
      p = credit_channels[k];
      ready_percent[p] <= 0;
      core_cycles(8);
      send(0, CREDIT_STALL_REQUESTS);
      core_cycles(120);
      if (req_ready[0]) fail($sformatf("rq0 ready still high with pc%02d full and not ready", p));

      handshake_edge[p] = -1;
      ready_percent[p] <= 100;
      waited = 0;
      while (handshake_edge[p] < 0 && waited < 40) begin
        @(posedge clk_core);
        waited++;
      end
      handshake = handshake_edge[p];
      ready_rise = -1;
      while (ready_rise < 0 && waited < 80) begin
        @(posedge clk_core);
        waited++;
        if (req_ready[0]) ready_rise = core_edge;
      end
      expected = CREDIT_TO_READY + (bad_now("credit_return") ? 1 : 0);
      if (handshake < 0 || ready_rise < 0 || ready_rise - handshake != expected) begin
        fail($sformatf("pc%02d: rq0 ready sampled high %0d core edges after the handshake that freed an entry, expected %0d",
                       p, (handshake < 0 || ready_rise < 0) ? -1 : ready_rise - handshake, expected));
      end
      wait_drained(600);
    end
  endtask

  // COMPLETION LANE ORDER
  // A lone completion on local channel 1 of the last partition leaves its lane pointer on channel 2,
  // where it stays through idle cycles. Then each channel of that partition completes a command of
  // its own requester on one clk_div2 edge. Round robin from channel 2, lane 0 first, puts channels 2
  // and 0 on lane 0 and channels 3 and 1 on lane 1, in that order, so rq2 must release before rq0
  // and rq3 before rq1. The requesters have nothing else outstanding.
  localparam int LANE_PARTITION = 3;
  localparam int LANE_WARM_CHANNEL = 1;

  task automatic lane_order();
    int base;
    longint capture;
    int first;
    int second;
    int index [4];
    base = 4 * LANE_PARTITION;
    case_add(LANE_WARM_CHANNEL, base + LANE_WARM_CHANNEL, 0, 0);
    send(LANE_WARM_CHANNEL, 1);
    wait_drained(400);
    core_cycles(20);

    hold <= 16'hffff;
    for (int r = 0; r < 4; r++) begin
      index[r] = case_count[r];
      case_add(r, base + r, 4 * r + 1, 0);
      send(r, 1);
    end
    for (int r = 0; r < 4; r++) wait_issued(r, index[r] + 1, 200);
    core_cycles(40);
    foreach (capture_edge[p]) capture_edge[p] = -1;
    @(posedge ctl_div2[LANE_PARTITION]);
    #(core_period / 4.0);
    hold <= '0;
    wait_drained(400);

    capture = capture_edge[base];
    for (int c = 1; c < 4; c++) begin
      if (capture_edge[base + c] != capture) begin
        fail($sformatf("pc%02d completion captured at core edge %0d, expected %0d with pc%02d", base + c,
                       capture_edge[base + c], capture, base));
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      first = (LANE_WARM_CHANNEL + 1 + lane) % 4;
      second = (LANE_WARM_CHANNEL + 3 + lane) % 4;
      if (released_at[first][index[first]] >= released_at[second][index[second]] || (lane == 1 && bad_now("lane_order"))) begin
        fail($sformatf("lane %0d of partition %0d: rq%0d released at core edge %0d, not before rq%0d at %0d",
                       lane, LANE_PARTITION, first, released_at[first][index[first]], second,
                       released_at[second][index[second]]));
      end
    end
  endtask

  task automatic test_corners();
    int queue_channel [2] = '{6, 13};
    int queue_bg [2] = '{2, 1};
    cases_clear();
    for (int round = 0; round < 2; round++) begin
      for (int r = 0; r < 4; r++) begin
        for (int i = 0; i < contention_requests; i++) case_add(r, queue_channel[round], 4 * queue_bg[round] + i % 4, 0);
      end
    end
    meet_cases();
    for (int r = 0; r < 4; r++) gap_left[r] = entry(r, 0)[159:152];
    controllers(100, 2, 8);
    rec_ready <= 4'hf;
    start(CORE_RESET_MIN, CFG_RESET_MIN);
    drive_enable = 1;

    for (int round = 0; round < 2; round++) begin
      contention_channel = queue_channel[round];
      contention_bg = queue_bg[round];
      foreach (issued_since[r, other]) issued_since[r][other] = 0;
      contention_checks = 1;
      send_each(CONTENTION_REQUESTS);
      wait_drained(3000);
      contention_checks = 0;
    end

    controllers(100, 2, 2);
    send_all();
    wait_drained(12000);

    controllers(100, 2, 8);
    credit_return();
    lane_order();

    controllers(90, 2, 20);
    rewriter_swaps();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.952;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("bad=%s", bad)) bad = "";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    trace = $test$plusargs("trace");
    $display("hlb_tb: test %s, clk_core %0.3f ns", test_name, core_period);
    power_on();
    case (test_name)
      "workload": test_workload();
      "burst": test_burst();
      "cpl_burst": test_cpl_burst();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_min": test_reset_min();
      "cmd_hold": test_cmd_hold();
      "config": test_config();
      "divider": test_divider();
      "tags": test_tags();
      "scores": test_scores();
      "corners": test_corners();
      default: fail({"unknown test ", test_name});
    endcase
    core_cycles(20);
    if (bad != "" && !bad_used) fail({"check ", bad, " was never reached"});
    $display("hlb_tb: %0d requests accepted, %0d ring bytes back, %0d mismatches", accepted_total,
             ring_frames_back, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    fail("watchdog: the run did not finish in 200 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
