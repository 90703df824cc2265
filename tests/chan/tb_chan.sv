module tb_chan;
  timeunit 1ns;
  timeprecision 1ps;

  import hlb_pkg::*;

  localparam int REQUESTS_MAX = 8192;
  localparam int CORE_RESET_MIN = 32;
  localparam int CFG_RESET_MIN = 4;
  localparam int LONE_ROUNDS = 2;              // each queue at both core phases of its write
  localparam int ISSUE_AFTER_WRITE = 3;        // core edges from the queue write to the earliest issue
  localparam int QUIET_CYCLES = 24;            // core cycles without a change before a score is judged
  localparam int CREDIT_USE_AFTER = 3;
  // Two lanes at core rate carry four records a clk_div2 cycle, the most that four channels complete,
  // so with both lanes ready no record waits in its table. The bound leaves room over the six or
  // seven core cycles from capture to the lane.
  localparam int LANE_LAG_MAX = 12;

  // STATE CODES
  localparam int SENT = 1;
  localparam int ISSUED = 2;
  localparam int COMPLETED = 3;
  localparam int RELEASED = 4;
  localparam int DROPPED = 5;                  // lost to a core reset

  // CLOCKS AND RESETS
  real        core_period;
  logic       clk_core = 1'b0;
  logic       clk_cfg = 1'b0;
  logic       rst_core_n = 1'b1;
  logic       rst_cfg_n = 1'b1;
  longint     core_edge = 0;
  logic [CHAN_SCAN_CHAINS-1:0] scan_out;

  // TOP SIDE OF THE PARTITION
  logic        div_sync = 1'b0;
  logic [3:0]  lane_valid = '0;
  logic [86:0] lane_data [4];
  logic [1:0]  out_valid;
  logic [1:0]  out_ready = '0;
  logic [9:0]  out_tag [2];
  logic [63:0] out_rec [2];
  logic [3:0]  credit_valid;
  logic [1:0]  credit_bg [4];
  logic [3:0]  done;
  logic [7:0]  score [4];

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
  bit         ring_busy = 0;                   // a read frame is on its way through the node

  // DESIGN
  hlb_chan dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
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
    .top_req0_valid(lane_valid[0]),
    .top_req0_data(lane_data[0]),
    .top_req1_valid(lane_valid[1]),
    .top_req1_data(lane_data[1]),
    .top_req2_valid(lane_valid[2]),
    .top_req2_data(lane_data[2]),
    .top_req3_valid(lane_valid[3]),
    .top_req3_data(lane_data[3]),
    .top_cpl0_valid(out_valid[0]),
    .top_cpl0_ready(out_ready[0]),
    .top_cpl0_tag(out_tag[0]),
    .top_cpl0_rec(out_rec[0]),
    .top_cpl1_valid(out_valid[1]),
    .top_cpl1_ready(out_ready[1]),
    .top_cpl1_tag(out_tag[1]),
    .top_cpl1_rec(out_rec[1]),
    .top_credit0_valid(credit_valid[0]),
    .top_credit0_bg(credit_bg[0]),
    .top_done0(done[0]),
    .top_score0(score[0]),
    .top_credit1_valid(credit_valid[1]),
    .top_credit1_bg(credit_bg[1]),
    .top_done1(done[1]),
    .top_score1(score[1]),
    .top_credit2_valid(credit_valid[2]),
    .top_credit2_bg(credit_bg[2]),
    .top_done2(done[2]),
    .top_score2(score[2]),
    .top_credit3_valid(credit_valid[3]),
    .top_credit3_bg(credit_bg[3]),
    .top_done3(done[3]),
    .top_score3(score[3])
  );

  // CONTROLLER MODELS
  int          ready_percent [4];
  int          latency_min [4];
  int          latency_max [4];
  int          busy_permille = 0;
  logic [3:0]  hold = '0;
  logic [31:0] hold_tags [4];
  logic [7:0]  throttle [4];
  logic [7:0]  occupancy [4];
  int          inject [4];
  int          injected [4];
  int          outstanding [4];
  logic [15:0] busy_long [4];

  // The cpl_issue_edge test drives the completions itself from a plan of capture edges
  wire  [3:0]  model_cpl_valid;
  wire  [39:0] model_cpl [4];
  bit          planned_completions = 0;
  logic [3:0]  plan_valid = '0;
  logic [39:0] plan_cpl [4] = '{default: '0};

  for (genvar c = 0; c < 4; c++) begin : g_controller
    hlb_tb_controller u_controller (
      .clk_half(ctl_div2),
      .clk_quarter(ctl_div4),
      .rst_n(ctl_rst_n),
      .cmd_valid(cmd_valid[c]),
      .cmd(cmd[c]),
      .cmd_ready(cmd_ready[c]),
      .cpl_valid(model_cpl_valid[c]),
      .cpl(model_cpl[c]),
      .sts(sts[c]),
      .ready_percent(ready_percent[c]),
      .latency_min(latency_min[c]),
      .latency_max(latency_max[c]),
      .busy_permille(busy_permille),
      .hold(hold[c]),
      .hold_tags(hold_tags[c]),
      .throttle(throttle[c]),
      .occupancy(occupancy[c]),
      .inject(inject[c]),
      .injected(injected[c]),
      .outstanding(outstanding[c]),
      .busy_long(busy_long[c])
    );

    assign cpl_valid[c] = planned_completions ? plan_valid[c] : model_cpl_valid[c];
    assign cpl[c] = planned_completions ? plan_cpl[c] : model_cpl[c];
  end

  // RUN CONTROL
  string test_name;
  string bad;
  int    errors = 0;
  int    seed = 1;
  bit    bad_used = 0;
  bit    checks = 0;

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
      clk_cfg = 1'b1;
      #5.0;
      clk_cfg = 1'b0;
    end
  end

  // PHASE COUNTER OF THE TOP
  // Counts from the core reset's release and sends div_sync in every cycle with count 3, from
  // DIV_SYNC_FIRST cycles on.
  int phase_count;
  int since_release;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_count <= 0;
      since_release <= 0;
      div_sync <= 1'b0;
    end else begin
      phase_count <= (phase_count + 1) % 4;
      since_release <= since_release + 1;
      div_sync <= (phase_count == 2) && (since_release + 1 >= DIV_SYNC_FIRST);
    end
  end

  // REQUESTS
  logic [86:0] word [REQUESTS_MAX];
  int          state [REQUESTS_MAX];
  longint      write_edge [REQUESTS_MAX];
  longint      issue_edge [REQUESTS_MAX];
  longint      capture_edge [REQUESTS_MAX];
  bit          lone [REQUESTS_MAX];
  logic [63:0] expected_record [REQUESTS_MAX];
  int          requests = 0;
  int          released = 0;
  int          dropped = 0;
  int          queue_order [4][4][$];          // ids in write order per channel and bank group
  int          credit [4][4];
  typedef struct {
    int channel;
    int bg;
    longint usable;
  } credit_return_t;
  credit_return_t credit_returns [$];
  int          tag_owner [4][32];
  int          held_records [4];               // completed and not yet out on a lane
  int          to_send [4][$];                 // ids waiting for their lane

  function automatic logic [86:0] lane_word(input int id, input int channel, input int bg);
    logic [86:0] data;
    data = {$urandom(), $urandom(), $urandom()};
    data[1:0] = 2'(channel);
    data[3:2] = 2'(bg);
    data[60:29] = 32'(id);
    data[70:61] = 10'(id);
    data[86:71] = 16'(id);
    return data;
  endfunction

  // Adds a request for one queue to a lane's list
  task automatic request(input int lane, input int channel, input int bg, input bit alone);
    int id;
    id = requests;
    requests++;
    word[id] = lane_word(id, channel, bg);
    state[id] = 0;
    lone[id] = alone;
    to_send[lane].push_back(id);
  endtask

  // COMMAND AND COMPLETION MONITOR
  // Divided-domain outputs are sampled in the middle of the first core cycle of each clk_div2
  // cycle. A value seen there was loaded on the clk_div2 edge just passed (rise_edge), and the
  // completion inputs seen there are captured on the next one.
  longint      rise_edge = -1;
  logic [3:0]  shown_valid = '0;
  logic [3:0]  shown_ready = '0;
  logic [71:0] shown_cmd [4];
  logic [1:0]  done_due [4];
  logic [11:0] latency_average [4];
  longint      last_change [4];

  task automatic divided_sample();
    rise_edge = core_edge;
    for (int c = 0; c < 4; c++) begin
      if (c == 1 && done_due[c][1] && bad_now("done")) done_due[c][1] = 1'b0;
      if (done[c] != done_due[c][1]) begin
        fail($sformatf("top_done%0d is %b, expected %b two clk_div2 edges after the capture", c, done[c],
                       done_due[c][1]));
      end
      done_due[c][1] = done_due[c][0];
      command_sample(c);
      completion_sample(c);
      credit_sample(c);
      shown_valid[c] = cmd_valid[c];
      shown_ready[c] = cmd_ready[c];
      shown_cmd[c] = cmd[c];
    end
    if (wrap_test) wrap_holds();
  endtask

  task automatic command_sample(input int c);
    bit held;
    int id;
    int bg;
    longint earliest;
    logic [71:0] expected;
    held = shown_valid[c] && !shown_ready[c];
    if (held && !(cmd_valid[c] && cmd[c] == shown_cmd[c])) begin
      fail($sformatf("pc%0d dropped or changed command %018h before it was accepted", c, shown_cmd[c]));
    end
    if (!cmd_valid[c] || held) return;

    id = int'(cmd[c][63:32]);
    bg = cmd[c][7:6];
    if (id >= requests || state[id] != SENT) begin
      fail($sformatf("pc%0d command %018h matches no request waiting in a queue", c, cmd[c]));
      return;
    end
    if (queue_order[c][bg].size() == 0 || queue_order[c][bg][0] != id || bad_now("order")) begin
      fail($sformatf("pc%0d bank group %0d issued request %0d out of its queue's write order", c, bg, id));
    end else begin
      void'(queue_order[c][bg].pop_front());
    end
    expected = {word[id][68:61], word[id][60:29], word[id][28], word[id][26:21], word[id][20:6], word[id][5:4],
                word[id][3:2], word[id][27], cmd[c][4:0]};
    if (cmd[c] != expected || word[id][1:0] != 2'(c)) begin
      fail($sformatf("pc%0d command %018h for request %0d, expected %018h", c, cmd[c], id, expected));
    end
    // A tag comes free when its record enters a lane register, which the ports show only once the
    // record leaves, so a tag is judged in use only until its completion
    if (tag_owner[c][cmd[c][4:0]] >= 0 && state[tag_owner[c][cmd[c][4:0]]] == ISSUED) begin
      fail($sformatf("pc%0d issued tag %0d while its command awaits completion", c, cmd[c][4:0]));
    end

    // Into an empty queue of an idle channel, the first clk_div2 edge that the write allows
    if (lone[id]) begin
      earliest = write_edge[id] + ISSUE_AFTER_WRITE;
      if ((earliest - rise_edge) % 2 != 0) earliest++;
      if (bad_now("lone")) earliest--;
      if (rise_edge != earliest) begin
        fail($sformatf("pc%0d issued lone request %0d on core edge %0d, written on %0d, expected %0d", c, id,
                       rise_edge, write_edge[id], earliest));
      end
    end

    if (wrap_test) wrap_issued(c, id);
    tag_owner[c][cmd[c][4:0]] = id;
    state[id] = ISSUED;
    issue_edge[id] = rise_edge;
    last_change[c] = core_edge;
  endtask

  task automatic completion_sample(input int c);
    int id;
    longint latency;
    done_due[c][0] = 1'b0;
    if (!cpl_valid[c]) return;
    id = tag_owner[c][cpl[c][4:0]];
    if (id < 0 || state[id] != ISSUED) return;
    latency = (rise_edge + 2 - issue_edge[id]) / 2;
    if (latency > 255) latency = 255;
    expected_record[id] = {cpl[c][39:8], 8'(latency), 2'b00, 2'(c), cpl[c][7:5], word[id][27], word[id][86:71]};
    average_update(c, 8'(latency));
    if (wrap_test) wrap_captured(c, id);
    state[id] = COMPLETED;
    capture_edge[id] = rise_edge + 2;
    held_records[c]++;
    done_due[c][0] = 1'b1;
    last_change[c] = core_edge;
  endtask

  // The top's credit counter takes a returned credit a cycle after it registers the pulse, and R3
  // uses it a cycle later, so the lane register that spends it loads three core edges after the pulse
  task automatic credit_sample(input int c);
    int held;
    if (!credit_valid[c]) return;
    credit_returns.push_back('{c, credit_bg[c], rise_edge + CREDIT_USE_AFTER});
    held = credit[c][credit_bg[c]];
    foreach (credit_returns[i]) held += (credit_returns[i].channel == c && credit_returns[i].bg == credit_bg[c]);
    if (held > BG_QUEUE_DEPTH || bad_now("credit")) begin
      fail($sformatf("pc%0d returned a credit for bank group %0d beyond the queue depth", c, credit_bg[c]));
    end
  endtask

  task automatic credits_take();
    foreach (credit_returns[i]) begin
      if (credit_returns[i].usable <= core_edge) credit[credit_returns[i].channel][credit_returns[i].bg]++;
    end
    credit_returns = credit_returns.find(item) with (item.usable > core_edge);
  endtask

  // SCORE MODEL
  task automatic average_update(input int c, input logic [7:0] latency);
    logic signed [12:0] difference;
    logic signed [12:0] step;
    difference = $signed({1'b0, latency, 4'd0}) - $signed({1'b0, latency_average[c]});
    step = difference >>> 3'd3;
    latency_average[c] = latency_average[c] + step[11:0];
  endtask

  // Judged only after a quiet spell with no record held, since issues, frees and status reach the
  // score some cycles late
  function automatic int score_expected(input int c);
    int tags;
    int sum;
    tags = 0;
    for (int t = 0; t < 32; t++) tags += (tag_owner[c][t] >= 0);
    sum = int'(latency_average[c][11:4] >> 2) + occupancy[c] / 4 + throttle[c] / 4 + tags / 2;
    return (sum > 255) ? 255 : sum;
  endfunction

  task automatic score_check();
    int expected;
    for (int c = 0; c < 4; c++) begin
      if (core_edge - last_change[c] < QUIET_CYCLES || held_records[c] != 0) continue;
      if (wrap_test && key_waiting[c] >= 0) begin
        wrap_judged++;
        key_waiting[c] = -1;
      end
      expected = score_expected(c) + ((c == 2 && bad_now("score")) ? 1 : 0);
      if (score[c] != expected) begin
        fail($sformatf("top_score%0d is %0d after %0d quiet core cycles, expected %0d", c, score[c],
                       core_edge - last_change[c], expected));
      end
    end
  endtask

  // COMPLETION LANES
  // A lane's record leaves on the next core edge when the valid seen now meets the ready set now.
  // With ready held high the takes of one clk_div2 cycle show up in slot order: lane 0 and lane 1
  // after the middle core edge, then lane 0 and lane 1 after the next clk_div2 edge.
  logic [1:0]  out_shown_valid = '0;
  logic [1:0]  out_shown_ready = '0;
  logic [9:0]  out_shown_tag [2];
  logic [63:0] out_shown_rec [2];
  int          ready_percent_lanes = 100;
  bit          rotation_checks = 0;
  bit          lag_checks = 0;
  int          ready_high_cycles = 0;
  int          lane_next = -1;                 // round-robin position after the last take, -1 unknown
  int          group_channels [$];
  int          group_slots [$];
  int          rotation_groups = 0;            // groups of two or more takes judged

  task automatic lane_sample();
    int id;
    bit middle;
    for (int k = 0; k < 2; k++) begin
      if (out_shown_valid[k] && !out_shown_ready[k]
          && !(out_valid[k] && out_tag[k] == out_shown_tag[k] && out_rec[k] == out_shown_rec[k])) begin
        fail($sformatf("lane %0d dropped or changed record %016h before it was taken", k, out_shown_rec[k]));
      end
    end

    // A clk_div2 cycle's group starts after its middle edge, where ctl_clk_div2 fell
    middle = !ctl_div2;
    if (middle) group_close();
    for (int k = 0; k < 2; k++) begin
      out_ready[k] = (ready_percent_lanes >= 100) || ($urandom_range(99) < ready_percent_lanes);
    end
    ready_high_cycles = (out_ready == 2'b11) ? ready_high_cycles + 1 : 0;
    for (int k = 0; k < 2; k++) begin
      if (!out_valid[k]) continue;
      if (rotation_checks && ready_high_cycles > 2) begin
        group_channels.push_back(out_rec[k][21:20]);
        group_slots.push_back((middle ? 0 : 2) + k);
      end
      if (!out_ready[k]) continue;
      id = int'(out_rec[k][15:0]);
      record_leaves(k, id);
    end
    if (!rotation_checks || ready_high_cycles <= 2) begin
      group_channels.delete();
      group_slots.delete();
      lane_next = -1;
    end
    out_shown_valid = out_valid;
    out_shown_ready = out_ready;
    out_shown_tag = out_tag;
    out_shown_rec = out_rec;
  endtask

  task automatic record_leaves(input int k, input int id);
    logic [63:0] expected;
    int c;
    if (id >= requests || state[id] != COMPLETED) begin
      fail($sformatf("lane %0d record %016h matches no completed request", k, out_rec[k]));
      return;
    end
    c = word[id][1:0];
    expected = expected_record[id];
    if (bad_now("record")) expected[24] = !expected[24];
    if (out_rec[k] != expected || out_tag[k] != word[id][70:61]) begin
      fail($sformatf("lane %0d record %016h tag %03h for request %0d, expected %016h tag %03h", k, out_rec[k],
                     out_tag[k], id, expected, word[id][70:61]));
    end
    if (lag_checks && (core_edge + 1 - capture_edge[id] > LANE_LAG_MAX || bad_now("lag"))) begin
      fail($sformatf("pc%0d record for request %0d left %0d core cycles after its capture with both lanes ready", c,
                     id, core_edge + 1 - capture_edge[id]));
    end
    if (wrap_test) wrap_record(k, id);
    for (int t = 0; t < 32; t++) if (tag_owner[c][t] == id) tag_owner[c][t] = -1;
    state[id] = RELEASED;
    held_records[c]--;
    released++;
    last_change[c] = core_edge;
  endtask

  // Round robin over the channels, lane 0 first: the takes fill the slots from the first one, and
  // their channels follow each other from the position after the previous take
  task automatic group_close();
    int distance;
    int previous;
    int slot;
    if (group_channels.size() > 1) rotation_groups++;
    previous = -1;
    foreach (group_channels[i]) begin
      slot = (i == 1 && bad_now("lane_slot")) ? i + 1 : i;
      if (group_slots[i] != slot) begin
        fail($sformatf("lane take of channel %0d in slot %0d, expected slot %0d", group_channels[i], group_slots[i],
                       slot));
      end
      if (lane_next >= 0) begin
        distance = (group_channels[i] - lane_next + 4) % 4;
        if (distance <= previous || (i == 1 && bad_now("rotation"))) begin
          fail($sformatf("lanes took channel %0d after channel %0d in one clk_div2 cycle, round robin from %0d",
                         group_channels[i], group_channels[i - 1], lane_next));
        end
        previous = distance;
      end
    end
    if (group_channels.size() > 0) lane_next = (group_channels[group_channels.size() - 1] + 1) % 4;
    group_channels.delete();
    group_slots.delete();
  endtask

  // REQUEST LANE DRIVER
  // Lane l's register is the top's: its value shows for one core cycle, the partition registers it
  // on the next edge and writes the queue on the one after, and a lane sends only against a credit.
  task automatic lane_drive();
    int id;
    int c;
    int bg;
    credits_take();
    for (int l = 0; l < 4; l++) begin
      lane_valid[l] <= 1'b0;
      lane_data[l] <= {$urandom(), $urandom(), $urandom()};
      if (to_send[l].size() == 0) continue;
      id = to_send[l][0];
      c = word[id][1:0];
      bg = word[id][3:2];
      if (credit[c][bg] == 0) continue;
      void'(to_send[l].pop_front());
      credit[c][bg]--;
      lane_valid[l] <= 1'b1;
      lane_data[l] <= word[id];
      state[id] = SENT;
      write_edge[id] = core_edge + 2;
      queue_order[c][bg].push_back(id);
    end
  endtask

  // Everything is sampled and driven in the middle of the core cycle, away from both clock edges
  always @(negedge clk_core) begin
    if (checks && rst_core_n && ctl_rst_n) begin
      if (ctl_div2) divided_sample();
      lane_sample();
      score_check();
      lane_drive();
    end
    if (checks && cfg_out_valid && !ring_busy) fail("cfg_out_valid with no ring traffic");
  end

  // SEQUENCES
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic controllers(input int ready, input int low, input int high);
    for (int c = 0; c < 4; c++) begin
      ready_percent[c] <= ready;
      latency_min[c] <= low;
      latency_max[c] <= high;
    end
  endtask

  function automatic bit drained();
    if (released + dropped != requests) return 0;
    for (int l = 0; l < 4; l++) if (to_send[l].size() != 0) return 0;
    return 1;
  endfunction

  task automatic wait_drained(input int limit);
    int waited = 0;
    while (!drained() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!drained()) fail($sformatf("%0d of %0d requests released or dropped after %0d core cycles", released + dropped,
                                   requests, limit));
  endtask

  task automatic start();
    foreach (credit[c, g]) credit[c][g] = BG_QUEUE_DEPTH;
    credit_returns.delete();
    foreach (tag_owner[c, t]) tag_owner[c][t] = -1;
    foreach (held_records[c]) held_records[c] = 0;
    foreach (latency_average[c]) latency_average[c] = '0;
    foreach (done_due[c]) done_due[c] = '0;
    foreach (last_change[c]) last_change[c] = 0;
    shown_valid = '0;
    out_shown_valid = '0;
    checks = 0;
    fork
      begin
        rst_core_n = 1'b0;
        core_cycles(CORE_RESET_MIN);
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
    repeat (200) begin
      if (ctl_rst_n) break;
      @(posedge clk_core);
    end
    if (!ctl_rst_n) fail("ctl_rst_n did not rise within 200 core cycles of the reset");
    core_cycles(2);
    checks = 1;
  endtask

  // TESTS
  // One request at a time into every queue, at both core phases of its write
  task automatic lone_requests();
    controllers(100, 2, 4);
    for (int round = 0; round < LONE_ROUNDS; round++) begin
      for (int q = 0; q < 16; q++) begin
        @(posedge clk_core);
        if ((core_edge % 2) != round) @(posedge clk_core);
        request(q % 4, q / 4, q % 4, 1);
        wait_drained(200);
        core_cycles(8);
      end
    end
  endtask

  task automatic status_change();
    for (int c = 0; c < 4; c++) begin
      occupancy[c] <= 8'($urandom_range(255));
      throttle[c] <= 8'($urandom_range(255));
      last_change[c] = core_edge;
    end
  endtask

  task automatic random_requests(input int count);
    int lane;
    for (int i = 0; i < count; i++) begin
      lane = $urandom_range(3);
      request(lane, $urandom_range(3), $urandom_range(3), 0);
    end
  endtask

  // Completions held on some channels and let go together, so that several channels offer at once
  task automatic offer_bursts(input int rounds);
    logic [3:0] mask;
    for (int round = 0; round < rounds; round++) begin
      mask = 4'($urandom_range(15));
      hold <= 4'hf;
      random_requests(24 + $urandom_range(24));
      core_cycles(60 + $urandom_range(40));
      hold <= mask;
      core_cycles($urandom_range(8));
      hold <= '0;
      core_cycles(20 + $urandom_range(20));
    end
  endtask

  task automatic test_lanes();
    start();
    lone_requests();

    // Round robin of the lanes with ready held high
    rotation_checks = 1;
    lag_checks = 1;
    controllers(90, 2, 24);
    random_requests(600);
    wait_drained(4000);
    controllers(100, 2, 10);
    offer_bursts(24);
    wait_drained(2000);
    if (rotation_groups < 100 || bad_now("rotation_groups")) begin
      fail($sformatf("only %0d clk_div2 cycles took two or more records, expected 100", rotation_groups));
    end
    rotation_checks = 0;
    lag_checks = 0;

    // Lanes that stall, with status and scores in play
    ready_percent_lanes = 40;
    status_change();
    controllers(80, 2, 40);
    random_requests(400);
    wait_drained(6000);
    ready_percent_lanes = 100;
    core_cycles(QUIET_CYCLES + 8);

    for (int c = 0; c < 4; c++) begin
      for (int g = 0; g < 4; g++) begin
        if (credit[c][g] != BG_QUEUE_DEPTH) fail($sformatf("pc%0d bank group %0d holds %0d of %0d credits at the end",
                                                           c, g, credit[c][g], BG_QUEUE_DEPTH));
      end
    end
  endtask

  // LATENCY WRAP
  // Commands held by their controllers across wraps of the partition's 16-bit clk_div2 count now.
  // Time is counted in clk_div2 edges from edge 0, the one on which ctl_rst_n rises. The divided reset
  // leaves on that edge and now stays 0 through it, so edge k loads a command with issue time
  // (k - 1) mod 65536 and leaves now at k mod 65536, and a completion captured on edge k + L has
  // latency L. A planned issue comes from a write into an empty queue of an idle channel, timed as for
  // a lone request, and a planned capture from the controller's hold, opened for the one clk_div2
  // cycle whose edge sends the completion.
  localparam longint WRAP = 65536;
  localparam int ISSUE_LEAD = 2 + ISSUE_AFTER_WRITE;  // core edges from the lane send to the issue edge
  localparam int CAPTURE_MIN = 4;                     // clk_div2 edges from an issue to the earliest capture
  localparam int FILL_SPACING = 4;                    // clk_div2 edges between captures placed freely
  localparam int REUSE_LAG_MAX = 8;                   // clk_div2 edges from a capture to its tag's reuse

  bit          wrap_test = 0;
  longint      release_edge = -1;                  // core edge of clk_div2 edge 0
  string       plan_name [REQUESTS_MAX];
  longint      plan_issue [REQUESTS_MAX];          // issue edge, -1 where the issue is not timed
  longint      plan_latency [REQUESTS_MAX];        // -1 where the capture is not set by the latency
  longint      plan_after [REQUESTS_MAX];          // earliest edge of a freely placed capture, -1 none
  longint      plan_capture [REQUESTS_MAX];        // set at the issue, -1 held until the next core reset
  bit          plan_key [REQUESTS_MAX];            // the score is judged after its capture
  int          plan_reuses [REQUESTS_MAX];         // request whose tag it must take, -1 for any
  longint      issued_at [REQUESTS_MAX];
  longint      captured_at [REQUESTS_MAX];
  int          tag_of [REQUESTS_MAX];
  int          busy_at_issue [REQUESTS_MAX];       // other tags of the channel in use at the issue
  int          capture_plan [4][longint];          // capture edge to request
  int          key_waiting [4];                    // key capture not yet followed by a judged score
  int          bank_next [4];
  int          wrap_captures = 0;
  int          wrap_records = 0;
  int          wrap_judged = 0;

  always @(posedge ctl_rst_n) release_edge = core_edge;
  always @(negedge rst_core_n) release_edge = -1;

  function automatic longint wrap_edge(input longint at);
    return (at - release_edge) / 2;
  endfunction

  function automatic logic [15:0] issue_time(input longint k);
    return 16'(k - 1);
  endfunction

  function automatic int tags_in_use(input int c);
    int count = 0;
    for (int t = 0; t < 32; t++) count += (tag_owner[c][t] >= 0);
    return count;
  endfunction

  // A request for channel c through lane c. The bank ids of a channel take turns, so that no bank fills.
  task automatic wrap_request(input int c, input string name, input longint issue, input longint latency,
                              input longint after, input bit key, input int reuses, output int id);
    int bank_id;
    bank_id = bank_next[c];
    bank_next[c] = (bank_next[c] + 1) % 16;
    id = requests;
    request(c, c, bank_id / 4, 0);
    word[id][5:4] = 2'(bank_id % 4);
    plan_name[id] = name;
    plan_issue[id] = issue;
    plan_latency[id] = latency;
    plan_after[id] = after;
    plan_capture[id] = -1;
    plan_key[id] = key;
    plan_reuses[id] = reuses;
    issued_at[id] = -1;
    captured_at[id] = -1;
    tag_of[id] = -1;
  endtask

  task automatic wait_edge(input longint k);
    while (core_edge < release_edge + 2 * k) @(posedge clk_core);
  endtask

  // Sent so that the command is issued on clk_div2 edge k
  task automatic wrap_timed(input int c, input string name, input longint k, input longint latency, input bit key,
                            input int reuses, output int id);
    longint send;
    send = release_edge + 2 * k - ISSUE_LEAD;
    if (core_edge > send) fail($sformatf("pc%0d %s: past core edge %0d, too late for edge %0d", c, name, send, k));
    while (core_edge < send) @(posedge clk_core);
    wrap_request(c, name, k, latency, -1, key, reuses, id);
  endtask

  task automatic wrap_issued(input int c, input int id);
    longint k;
    longint capture;
    int tag;
    k = wrap_edge(rise_edge);
    tag = cmd[c][4:0];
    issued_at[id] = k;
    tag_of[id] = tag;
    busy_at_issue[id] = tags_in_use(c);
    if (plan_issue[id] >= 0 && (k != plan_issue[id] || bad_now("wrap_issue"))) begin
      fail($sformatf("pc%0d %s: issued on clk_div2 edge %0d at now %04h, planned edge %0d at now %04h", c,
                     plan_name[id], k, issue_time(k), plan_issue[id], issue_time(plan_issue[id])));
    end
    if (plan_reuses[id] >= 0 && tag != tag_of[plan_reuses[id]]) begin
      fail($sformatf("pc%0d %s: took tag %0d, planned tag %0d of '%s'", c, plan_name[id], tag,
                     tag_of[plan_reuses[id]], plan_name[plan_reuses[id]]));
    end
    capture = -1;
    if (plan_latency[id] >= 0) begin
      capture = k + plan_latency[id];
    end else if (plan_after[id] >= 0) begin
      capture = (plan_after[id] > k + CAPTURE_MIN) ? plan_after[id] : k + CAPTURE_MIN;
      while (capture_plan[c].exists(capture)) capture += FILL_SPACING;
    end
    if (capture >= 0 && (capture < k + CAPTURE_MIN || capture_plan[c].exists(capture))) begin
      fail($sformatf("pc%0d %s: capture on edge %0d cannot be planned", c, plan_name[id], capture));
      capture = -1;
    end
    if (capture >= 0) capture_plan[c][capture] = id;
    plan_capture[id] = capture;
  endtask

  // The controller takes hold_tags on its next edge, and the partition captures on the edge after it
  task automatic wrap_holds();
    longint k;
    k = wrap_edge(rise_edge);
    for (int c = 0; c < 4; c++) begin
      hold_tags[c] = '1;
      if (capture_plan[c].exists(k + 2)) hold_tags[c][tag_of[capture_plan[c][k + 2]]] = 1'b0;
    end
  endtask

  task automatic wrap_captured(input int c, input int id);
    longint k;
    k = wrap_edge(rise_edge + 2);
    captured_at[id] = k;
    wrap_captures++;
    if (plan_capture[id] < 0) begin
      fail($sformatf("pc%0d %s: completion captured on edge %0d though the controller held it", c, plan_name[id], k));
    end else if (k != plan_capture[id]) begin
      fail($sformatf("pc%0d %s: captured on clk_div2 edge %0d, planned %0d", c, plan_name[id], k, plan_capture[id]));
    end else begin
      capture_plan[c].delete(k);
    end
    if (key_waiting[c] >= 0) begin
      fail($sformatf("pc%0d score not judged between the captures of '%s' and '%s'", c, plan_name[key_waiting[c]],
                     plan_name[id]));
    end
    key_waiting[c] = plan_key[id] ? id : -1;
    if (plan_key[id] || plan_issue[id] >= 0) begin
      $display("LATENCY pc%0d %s: issued at now %04h, captured %0d clk_div2 edges later", c, plan_name[id],
               issue_time(issued_at[id]), k - issued_at[id]);
    end
  endtask

  // The record's latency field against the held time that the ports show
  task automatic wrap_record(input int k, input int id);
    longint latency;
    logic [7:0] expected;
    latency = captured_at[id] - issued_at[id];
    expected = (latency > 255) ? 8'd255 : 8'(latency);
    if (bad_now("wrap_latency")) expected = expected ^ 8'd1;
    wrap_records++;
    if (out_rec[k][31:24] != expected) begin
      fail($sformatf("pc%0d %s: latency field %0d for a command issued at now %04h and captured %0d clk_div2 edges %s",
                     word[id][1:0], plan_name[id], out_rec[k][31:24], issue_time(issued_at[id]), latency,
                     $sformatf("later, expected %0d", expected)));
    end
  endtask

  // A core reset loses every request not yet released
  task automatic drop_outstanding();
    for (int id = 0; id < requests; id++) begin
      if (state[id] != RELEASED && state[id] != DROPPED) begin
        state[id] = DROPPED;
        dropped++;
      end
    end
    foreach (to_send[l]) to_send[l].delete();
    foreach (queue_order[c, g]) queue_order[c][g].delete();
    foreach (capture_plan[c]) capture_plan[c].delete();
  endtask

  // On every channel: tag 0 holds a command past the wrap of now (aged), captured while all 32 tags are
  // in use, so that a waiting command takes the tag at once; the next command on tag 0 is held until a
  // core reset, aged once more, and the first command after the reset takes its tag. Tag 1 holds a
  // command past the wrap too and is taken again on the edge where now wraps a second time. Between
  // them, latencies of 254, 255, 256, 65,535, 65,536, 65,791 and 131,172 cycles, commands issued on
  // the edges of now 7fff, 8000, ffff and 0000 (edges 32,768, 32,769, 65,536, 65,537 and 98,304), and
  // short commands across the wraps.
  localparam longint AGED_FIRST = 17;
  localparam longint AGED_LATENCY = WRAP + 120;
  localparam longint HELD_FIRST = 33;
  localparam longint HELD_CAPTURE = 2 * WRAP - 32;
  localparam longint SHORT_LATENCY [3] = '{254, 255, 256};
  localparam longint LONG_LATENCY [4] = '{65791, 131172, 65535, 65536};
  localparam longint FILL_EDGE = WRAP + 14;
  localparam longint REUSE_EDGE = WRAP + 84;
  localparam longint REUSE_LATENCY = 24;
  localparam longint WRAP_REUSE_LATENCY = 40;
  localparam longint RESET_LATENCY = 16;
  localparam longint CROSS_LATENCY = 30;
  localparam int     WRAP_WAIT_MAX = 400;         // core cycles for a record to leave

  // Where release 1.0's latency field differs, the score must be judged before the next capture
  function automatic bit wrap_key(input longint latency);
    return latency >= WRAP && latency % WRAP < 255;
  endfunction

  function automatic bit released_all(input int ids [4]);
    foreach (ids[c]) if (state[ids[c]] != RELEASED) return 0;
    return 1;
  endfunction

  task automatic wait_released(input int ids [4], input string what);
    int waited = 0;
    while (!released_all(ids) && waited < WRAP_WAIT_MAX) begin
      @(posedge clk_core);
      waited++;
    end
    if (!released_all(ids)) fail($sformatf("records of '%s' not out after %0d core cycles", what, waited));
  endtask

  task automatic test_latency_wrap();
    int aged [4];
    int held [4];
    int reuse [4];
    int kept [4];
    int id;
    longint latency;

    foreach (hold_tags[c]) hold_tags[c] = '1;
    start();
    wrap_test = 1;
    foreach (key_waiting[c]) key_waiting[c] = -1;
    foreach (bank_next[c]) bank_next[c] = 0;
    controllers(100, 2, 2);

    // Tags 0 and 1, then the fixed latencies, issued 16 edges apart from now 0100
    for (int c = 0; c < 4; c++) wrap_timed(c, "tag 0 held past the wrap", AGED_FIRST, AGED_LATENCY, 1, -1, aged[c]);
    for (int c = 0; c < 4; c++) begin
      wrap_timed(c, "tag 1 held past the wrap", HELD_FIRST, HELD_CAPTURE - HELD_FIRST, 0, -1, held[c]);
    end
    for (int n = 0; n < 3; n++) begin
      for (int c = 0; c < 4; c++) begin
        wrap_timed(c, $sformatf("latency %0d", SHORT_LATENCY[n]), 257 + 16 * n, SHORT_LATENCY[n], 0, -1, id);
      end
    end
    for (int n = 0; n < 4; n++) begin
      for (int c = 0; c < 4; c++) begin
        wrap_timed(c, $sformatf("latency %0d", LONG_LATENCY[n]), 305 + 16 * n, LONG_LATENCY[n],
                   wrap_key(LONG_LATENCY[n]), -1, id);
      end
    end

    // Issues on the edges where now wraps, and on the edges after them. Channels 0 and 1 issue at
    // now 7fff and ffff, channels 2 and 3 at 8000 and 0000, each pair with both latencies. Before each
    // wrap a short command crosses it, which the first change of now[15] after its issue must not age.
    for (int c = 0; c < 4; c++) begin
      wrap_timed(c, "latency 30 across now 7fff", WRAP / 2 - 23, CROSS_LATENCY, 1, -1, id);
    end
    for (int c = 0; c < 4; c++) begin
      latency = (c < 2) ? WRAP / 2 + c : WRAP - 1 + (c - 2);
      wrap_timed(c, $sformatf("latency %0d from now %04h", latency, 16'(WRAP / 2 - 1 + c / 2)), WRAP / 2 + c / 2,
                 latency, wrap_key(latency), -1, id);
    end
    for (int c = 0; c < 4; c++) begin
      wrap_timed(c, "latency 30 across now ffff", WRAP - 23, CROSS_LATENCY, 1, -1, id);
    end
    for (int c = 0; c < 4; c++) begin
      latency = (c < 2) ? WRAP / 2 + 1 - c : WRAP - (c - 2);
      wrap_timed(c, $sformatf("latency %0d from now %04h", latency, 16'(WRAP - 1 + c / 2)), WRAP + c / 2, latency,
                 wrap_key(latency), -1, id);
    end

    // Every tag in use, then a command that waits for tag 0 and takes it at once
    wait_edge(FILL_EDGE);
    for (int c = 0; c < 4; c++) begin
      for (int n = tags_in_use(c); n < 32; n++) begin
        wrap_request(c, "filler", -1, -1, AGED_FIRST + AGED_LATENCY + 80, 0, -1, id);
      end
    end
    wait_edge(REUSE_EDGE);
    for (int c = 0; c < 4; c++) begin
      if (tags_in_use(c) != 32 || bad_now("wrap_fill")) begin
        fail($sformatf("pc%0d has %0d tags in use before tag 0 comes free, expected 32", c, tags_in_use(c)));
      end
      wrap_request(c, "tag 0 taken again at once", -1, REUSE_LATENCY, -1, 1, aged[c], reuse[c]);
    end
    wait_released(reuse, "tag 0 taken again at once");
    for (int c = 0; c < 4; c++) begin
      $display("LATENCY pc%0d tag %0d captured on edge %0d with the other %0d tags in use, issued again on edge %0d", c,
               tag_of[aged[c]], captured_at[aged[c]], busy_at_issue[reuse[c]], issued_at[reuse[c]]);
      if (busy_at_issue[reuse[c]] != 31 || issued_at[reuse[c]] - captured_at[aged[c]] > REUSE_LAG_MAX) begin
        fail($sformatf("pc%0d tag %0d was not taken again at once: %0d other tags in use, %0d edges after its capture",
                       c, tag_of[aged[c]], busy_at_issue[reuse[c]], issued_at[reuse[c]] - captured_at[aged[c]]));
      end
      wrap_request(c, "tag 0 held until the core reset", -1, -1, -1, 0, aged[c], kept[c]);
    end

    // Once more on the edge of now 7fff, then tag 1 taken on the edge of now ffff
    for (int c = 0; c < 4; c++) begin
      latency = WRAP / 2 + ((c == 0 || c == 3) ? 1 : 0);
      wrap_timed(c, $sformatf("latency %0d from now 7fff, second wrap", latency), 3 * WRAP / 2, latency, 0, -1, id);
    end
    for (int c = 0; c < 4; c++) begin
      wrap_timed(c, "tag 1 taken again on the edge of now ffff", 2 * WRAP, WRAP_REUSE_LATENCY, 1, held[c], id);
    end

    // The core reset drops tag 0's command, aged twice; the first command after it takes tag 0
    wait_edge(321 + 131172 + 40);
    for (int id = 0; id < requests; id++) begin
      if (plan_capture[id] >= 0 && state[id] != RELEASED) fail($sformatf("pc%0d %s: never completed", word[id][1:0],
                                                                          plan_name[id]));
    end
    for (int c = 0; c < 4; c++) begin
      if (key_waiting[c] >= 0) fail($sformatf("pc%0d score not judged after '%s'", c, plan_name[key_waiting[c]]));
      if (state[kept[c]] != ISSUED) fail($sformatf("pc%0d tag 0 not in use at the core reset", c));
    end
    drop_outstanding();
    start();
    foreach (key_waiting[c]) key_waiting[c] = -1;
    for (int c = 0; c < 4; c++) begin
      wrap_timed(c, "first command after the core reset, on tag 0", AGED_FIRST, RESET_LATENCY, 1, kept[c], id);
    end
    wait_drained(400);
    core_cycles(QUIET_CYCLES + 8);
    for (int c = 0; c < 4; c++) begin
      if (key_waiting[c] >= 0) fail($sformatf("pc%0d score not judged after '%s'", c, plan_name[key_waiting[c]]));
    end
    $display("tb_chan: latency_wrap: %0d captures and %0d records on plan, %0d scores judged after key captures",
             wrap_captures, wrap_records, wrap_judged);
  endtask

  // COMPLETION ON THE ISSUE EDGE
  // Every completion comes from the bench's plan, by clk_div2 edge as counted in the latency_wrap test.
  // A command on tag t is issued on edge k while a completion for the free tag t is captured on that
  // same edge. That completion must be dropped and counted. The command before on tag t goes to
  // another bank, so that if the completion were taken, the record would show the old issue time and
  // the old bank's count would drop below zero.
  localparam int ISSUE_WAIT_MAX = 80;          // core cycles from the send to the issue
  localparam int RECORD_WAIT_MAX = 200;        // core cycles from the capture to the record's release
  localparam int FILLER_BANK = 4;              // bank ids 4 to 4 + t - 1
  localparam int PREVIOUS_BANK = 2;
  localparam int NEW_BANK = 13;
  localparam logic [7:0] RING_READ = 8'h80;    // read, hop 0
  localparam logic [7:0] RING_READ_DONE = 8'hbf;
  localparam logic [7:0] TAG_ERRORS = 8'h03;
  // A read can lag an error by one round of the copy handshake, under eight clk_cfg edges
  localparam int ERROR_COPY_WAIT = 16;

  logic [39:0] completion_plan [4][longint];   // capture edge to completion
  logic [7:0]  ring_out [$];
  int          tag_errors = 0;                 // expected count of the partition's tag error register
  int          cases_run = 0;

  // A completion planned for edge k is driven on edge k - 1, as a controller would send it
  always @(posedge ctl_div2) begin
    longint next_edge;
    next_edge = wrap_edge(core_edge) + 1;
    for (int c = 0; c < 4; c++) begin
      if (release_edge >= 0 && completion_plan[c].exists(next_edge)) begin
        plan_valid[c] <= 1'b1;
        plan_cpl[c] <= completion_plan[c][next_edge];
        completion_plan[c].delete(next_edge);
      end else begin
        plan_valid[c] <= 1'b0;
        plan_cpl[c] <= {$urandom(), 8'($urandom())};
      end
    end
  end

  task automatic plan_completion(input int c, input longint k, input logic [39:0] value);
    if (completion_plan[c].exists(k) || wrap_edge(core_edge) >= k - 1) begin
      fail($sformatf("pc%0d completion %010h for clk_div2 edge %0d cannot be planned", c, value, k));
      return;
    end
    completion_plan[c][k] = value;
  endtask

  // RING READS
  // The partition is the only node here, so a read with hop 0 targets it and returns one edge later
  always @(negedge clk_cfg) if (cfg_out_valid) ring_out.push_back(cfg_out_data);

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    logic [7:0] frame [4];
    int waited;
    frame = '{RING_READ, address, 8'h00, 8'h00};
    ring_busy = 1;
    ring_out.delete();
    foreach (frame[i]) begin
      @(negedge clk_cfg);
      cfg_in_valid = 1'b1;
      cfg_in_data = frame[i];
    end
    @(negedge clk_cfg);
    cfg_in_valid = 1'b0;
    waited = 0;
    while (ring_out.size() < 4 && waited < 8) begin
      @(negedge clk_cfg);
      waited++;
    end
    value = 'x;
    if (ring_out.size() != 4 || ring_out[0] != RING_READ_DONE || ring_out[1] != address || !ring_out[3][0]) begin
      fail($sformatf("ring read of register %02h returned %p", address, ring_out));
    end else begin
      value = ring_out[2];
    end
    repeat (2) @(negedge clk_cfg);
    ring_busy = 0;
  endtask

  task automatic tag_errors_check(input string after);
    logic [7:0] count;
    repeat (ERROR_COPY_WAIT) @(posedge clk_cfg);
    ring_read(TAG_ERRORS, count);
    if (bad_now("tag_errors")) count++;
    if (count !== 8'(tag_errors)) begin
      fail($sformatf("tag errors read %0d after %s, expected %0d", count, after, tag_errors));
    end
  endtask

  // CASE STEPS
  function automatic int tag_held(input int c, input int id);
    for (int t = 0; t < 32; t++) if (tag_owner[c][t] == id) return t;
    return -1;
  endfunction

  task automatic edge_request(input int c, input int lane, input int bank_id, input bit alone, output int id);
    id = requests;
    request(lane, c, bank_id / 4, alone);
    word[id][5:4] = 2'(bank_id % 4);
  endtask

  task automatic issue_wait(input int c, input int id, input int tag, input string what);
    int waited = 0;
    while (state[id] < ISSUED && waited < ISSUE_WAIT_MAX) begin
      @(posedge clk_core);
      waited++;
    end
    if (state[id] < ISSUED) begin
      fail($sformatf("pc%0d %s: request %0d not issued within %0d core cycles", c, what, id, waited));
    end else if (tag_held(c, id) != tag) begin
      fail($sformatf("pc%0d %s: request %0d took tag %0d, expected %0d", c, what, id, tag_held(c, id), tag));
    end
  endtask

  task automatic release_wait(input int c, input int id, input string what);
    int waited = 0;
    while (state[id] != RELEASED && waited < RECORD_WAIT_MAX) begin
      @(posedge clk_core);
      waited++;
    end
    if (state[id] != RELEASED) fail($sformatf("pc%0d %s: record of request %0d not out after %0d core cycles", c,
                                              what, id, waited));
  endtask

  // A lone request to the bank and its completion two edges after the issue. A bank whose count a
  // wrong completion took down stays full, so the request is never issued.
  task automatic bank_probe(input int c, input int lane, input int bank_id);
    int id;
    edge_request(c, lane, bank_id, 1, id);
    issue_wait(c, id, 0, $sformatf("bank %0d", bank_id));
    if (state[id] < ISSUED) return;
    plan_completion(c, wrap_edge(issue_edge[id]) + 2, {32'($urandom()), 3'd2, 5'd0});
    release_wait(c, id, $sformatf("bank %0d", bank_id));
  endtask

  // One case on channel c. The command before on tag t is captured previous_latency edges after its
  // issue, and the new one is issued reuse_after edges after that capture, with stray captured on the
  // same edge and its own completion latency edges later. Options: the earlier command's completion
  // sent again as the stray, another stray on the edge before the issue, and a copy of the new
  // completion on the edge after its capture, when the entry holds the completed record.
  task automatic edge_case(input string name, input int c, input int lane, input int t, input longint previous_latency,
                           input longint reuse_after, input logic [39:0] stray, input bit stray_repeats,
                           input bit stray_before, input longint latency, input logic [39:0] completion,
                           input bit copy_after);
    int fillers [$];
    int previous;
    int fresh;
    int id;
    longint capture;
    longint issue;
    longint send;
    logic [39:0] previous_completion;

    // Tags below t
    for (int i = 0; i < t; i++) begin
      edge_request(c, lane, FILLER_BANK + i, 0, id);
      fillers.push_back(id);
    end
    foreach (fillers[i]) issue_wait(c, fillers[i], i, {name, ", filler"});

    // Earlier command on tag t
    edge_request(c, lane, PREVIOUS_BANK, 1, previous);
    issue_wait(c, previous, t, {name, ", command before"});
    capture = wrap_edge(issue_edge[previous]) + previous_latency;
    previous_completion = {32'($urandom()), 3'($urandom_range(6)), 5'(t)};
    plan_completion(c, capture, previous_completion);

    // New command on tag t, with completions for the free tag around its issue edge
    issue = capture + reuse_after;
    send = release_edge + 2 * issue - ISSUE_LEAD;
    if (core_edge > send) fail($sformatf("pc%0d %s: past core edge %0d, too late for edge %0d", c, name, send, issue));
    while (core_edge < send) @(posedge clk_core);
    edge_request(c, lane, NEW_BANK, 1, fresh);
    word[fresh][27] = 1'b1;
    if (stray_before) begin
      plan_completion(c, issue - 1, {32'($urandom()), 3'd2, 5'(t)});
      tag_errors++;
    end
    plan_completion(c, issue, stray_repeats ? previous_completion : {stray[39:5], 5'(t)});
    tag_errors++;
    plan_completion(c, issue + latency, {completion[39:5], 5'(t)});
    if (copy_after) begin
      plan_completion(c, issue + latency + 1, {completion[39:5], 5'(t)});
      tag_errors++;
    end
    issue_wait(c, fresh, t, name);
    if (state[fresh] >= ISSUED && wrap_edge(issue_edge[fresh]) != issue) begin
      fail($sformatf("pc%0d %s: issued on clk_div2 edge %0d, planned %0d", c, name, wrap_edge(issue_edge[fresh]),
                     issue));
    end
    release_wait(c, fresh, name);
    $display("tb_chan: cpl_issue_edge: pc%0d %s: tag %0d issued on edge %0d, record %016h", c, name, t, issue,
             expected_record[fresh]);

    // Fillers completed one per edge, then both banks probed
    foreach (fillers[i]) begin
      plan_completion(c, wrap_edge(core_edge) + 3 + i, {32'($urandom()), 3'($urandom_range(6)), 5'(i)});
    end
    foreach (fillers[i]) release_wait(c, fillers[i], {name, ", filler"});
    bank_probe(c, lane, PREVIOUS_BANK);
    bank_probe(c, lane, NEW_BANK);
    core_cycles(QUIET_CYCLES + 8);
    tag_errors_check(name);
    cases_run++;
  endtask

  task automatic test_cpl_issue_edge();
    foreach (completion_plan[c]) completion_plan[c].delete();
    planned_completions = 1;
    hold <= 4'hf;
    start();
    controllers(100, 2, 2);
    tag_errors_check("the core reset");

    edge_case("tag 0 after a command captured 8 edges before", 1, 0, 0, 2, 8, 40'h72c7a220e0, 0, 0, 2,
              40'hf23d180f40, 0);
    // With both lanes ready a captured tag is free for an issue from the fourth edge after its capture
    edge_case("tag 3 taken again on the fourth edge after its capture", 2, 2, 3, 3, 4, 40'h0, 1, 1, 2,
              {32'($urandom()), 3'd2, 5'd0}, 1);
    edge_case("tag 1 after a command issued 302 edges before", 3, 1, 1, 2, 300, {32'($urandom()), 3'd7, 5'd0}, 0,
              0, 6, {32'($urandom()), 3'd1, 5'd0}, 0);
    edge_case("tag 2 after a command captured 40 edges after its issue", 0, 3, 2, 40, 12,
              {32'($urandom()), 3'd0, 5'd0}, 0, 0, 3, {32'($urandom()), 3'd3, 5'd0}, 1);
    wait_drained(400);
    $display("tb_chan: cpl_issue_edge: %0d cases, %0d tag errors expected", cases_run, tag_errors);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.952;
    if (!$value$plusargs("test=%s", test_name)) test_name = "lanes";
    if (!$value$plusargs("bad=%s", bad)) bad = "";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("tb_chan: test %s, clk_core %0.3f ns", test_name, core_period);
    foreach (ready_percent[c]) begin
      ready_percent[c] = 100;
      latency_min[c] = 2;
      latency_max[c] = 4;
      hold_tags[c] = '0;
      throttle[c] = '0;
      occupancy[c] = '0;
      inject[c] = 0;
    end
    foreach (lane_data[l]) lane_data[l] = '0;

    // One reset runs unjudged, since a register whose clock has not run keeps its start state
    start();
    checks = 0;
    core_cycles(8);

    case (test_name)
      "lanes": test_lanes();
      "latency_wrap": test_latency_wrap();
      "cpl_issue_edge": test_cpl_issue_edge();
      default: fail({"unknown test ", test_name});
    endcase
    core_cycles(20);
    if (bad != "" && !bad_used) fail({"check ", bad, " was never reached"});
    $display("tb_chan: %0d requests, %0d records, %0d round-robin groups, %0d mismatches", requests, released,
             rotation_groups, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  // The latency_wrap test holds commands for two wraps of now, 250 us of clk_core at 1.05 GHz
  initial begin
    string name;
    int limit_us = 100;
    if ($value$plusargs("test=%s", name) && name == "latency_wrap") limit_us = 400;
    repeat (limit_us) #1us;
    fail($sformatf("watchdog: the run did not finish in %0d us", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
