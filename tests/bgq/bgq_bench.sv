// Self-checking bench of one channel's command side at one queue depth.
module bgq_bench #(
  parameter int DEPTH = 8,
  parameter int CHANNEL = 1,
  parameter int PHASES = 40
) (
  output logic done,
  output int errors
);

  localparam int HALF_PERIOD = 476;  // clk_core 952 ps
  localparam int DRIVE_AT = 200;     // inputs change this long after each core edge
  localparam int CHECK_AT = 700;     // outputs are checked this long after each core edge
  localparam int LANES = 4;
  localparam int GROUPS = 4;
  localparam int BURST = (DEPTH < LANES) ? DEPTH : LANES;

  typedef struct packed {
    logic [86:0] data;
    logic [31:0] visible;  // first core cycle whose check may see it issued
  } queued_t;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_div2 = 1'b0;
  logic div2_last = 1'b0;
  logic divider_running = 1'b0;
  logic core_rst_n;
  logic div2_rst_n;
  logic in_reset = 1'b1;
  int unsigned cycle = 0;

  // The divided clock toggles in the same time step as the core edge and ahead of every register
  // update, as the divider flop does in silicon. A clk_div2 register then samples the core
  // registers as they were before the shared edge. div2_last marks a core cycle that ends on a
  // clk_div2 rising edge, and is set at the falling core edge, away from the edges that sample it.
  always begin
    #HALF_PERIOD;
    clk_core = 1'b1;
    if (divider_running) begin
      clk_div2 = !clk_div2;
    end
    #HALF_PERIOD;
    clk_core = 1'b0;
    div2_last = divider_running && !clk_div2;
  end

  // DEVICE UNDER TEST
  logic [LANES-1:0] lane_valid_drive = '0;
  logic [LANES-1:0][86:0] lane_data_drive = '0;
  logic [3:0][LANES-1:0] channel_write;
  logic [LANES-1:0][86:2] lane_data;

  logic pc_cmd_valid;
  logic pc_cmd_ready = 1'b0;
  logic [71:0] pc_cmd;
  logic tag_available = 1'b0;
  logic [4:0] tag_next = '0;
  logic [15:0] bank_busy = '0;
  logic [15:0] bank_full = '0;
  logic bank_aware = 1'b1;
  logic issue_valid;
  logic [4:0] issue_tag;
  logic [9:0] issue_rob_tag;
  logic [15:0] issue_txn;
  logic issue_write;
  logic [3:0] issue_bank;
  logic credit_valid;
  logic [1:0] credit_bg;

  hlb_lane_capture u_capture (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .top_req0_valid(lane_valid_drive[0]),
    .top_req0_data(lane_data_drive[0]),
    .top_req1_valid(lane_valid_drive[1]),
    .top_req1_data(lane_data_drive[1]),
    .top_req2_valid(lane_valid_drive[2]),
    .top_req2_data(lane_data_drive[2]),
    .top_req3_valid(lane_valid_drive[3]),
    .top_req3_data(lane_data_drive[3]),
    .channel_write(channel_write),
    .lane_data(lane_data)
  );

  hlb_chan_cmd #(
    .DEPTH(DEPTH)
  ) u_dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .clk_div2(clk_div2),
    .div2_rst_n(div2_rst_n),
    .test_mode(1'b0),
    .div2_last(div2_last),
    .lane_write(channel_write[CHANNEL]),
    .lane_data(lane_data),
    .pc_cmd_valid(pc_cmd_valid),
    .pc_cmd_ready(pc_cmd_ready),
    .pc_cmd(pc_cmd),
    .tag_available(tag_available),
    .tag_next(tag_next),
    .bank_busy(bank_busy),
    .bank_full(bank_full),
    .bank_aware(bank_aware),
    .issue_valid(issue_valid),
    .issue_tag(issue_tag),
    .issue_rob_tag(issue_rob_tag),
    .issue_txn(issue_txn),
    .issue_write(issue_write),
    .issue_bank(issue_bank),
    .credit_valid(credit_valid),
    .credit_bg(credit_bg)
  );

  // REFERENCE MODEL
  queued_t model_queue [GROUPS][$];
  int credits [GROUPS];
  int write_position [GROUPS];  // writes into each queue modulo DEPTH
  logic [1:0] last_group;
  logic expect_valid;
  logic [71:0] expect_cmd;
  logic expect_credit;
  logic [1:0] expect_credit_bg;
  logic [31:0] tag_busy;
  logic [LANES-1:0] captured_valid;
  logic [LANES-1:0][86:0] captured_data;

  // STIMULUS SETTINGS
  logic traffic_on = 1'b0;
  int lane_rate = 50;       // percent of lanes valid in a cycle
  int self_rate = 70;       // percent of valid lanes for the channel under test
  int hot_group = -1;       // -1: bank groups uniform
  int burst_rate = 0;       // percent of cycles that try a full burst into one queue
  int hot_bank = -1;
  int ready_mode = 0;       // 0 always, 1 random, 2 long stretches low, 3 low
  int tag_mode = 0;         // 0 plenty, 1 scarce, 2 stretches with none
  int busy_mode = 0;        // 0 none, 1 random, 2 one bank held busy, 3 fixed pattern
  int full_mode = 0;
  logic [15:0] fixed_busy = '0;
  logic [15:0] fixed_full = '0;
  logic aware_setting = 1'b1;
  int ready_stretch = 0;
  int tag_stretch = 0;

  // PLANNED WRITES
  logic plan_pending = 1'b0;
  logic [LANES-1:0] plan_valid;
  logic [LANES-1:0][86:0] plan_data;

  // COUNTS
  int pushed = 0;
  int issued = 0;
  int transfers = 0;
  int dropped = 0;
  int resets = 0;
  int full_bursts = 0;
  int four_write_cycles = 0;
  int bursts_behind_entries = 0;
  int busy_skips = 0;
  int full_skips = 0;
  int unaware_busy_issues = 0;
  int hold_run = 0;
  int longest_hold = 0;
  int resets_with_queue = 0;
  int resets_with_hold = 0;
  int first_cycle_writes = 0;
  int wrap_writes = 0;
  logic first_cycle = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR depth %0d cycle %0d: %s", DEPTH, cycle, message);
    end
  endtask

  function automatic logic [86:0] make_lane(input int channel, input int group, input int bank);
    logic [86:0] data;
    data[86:71] = 16'($urandom);
    data[70:61] = 10'($urandom);
    data[60:29] = 32'($urandom);
    data[28] = 1'($urandom);
    data[27] = 1'($urandom);
    data[26:21] = 6'($urandom);
    data[20:6] = 15'($urandom);
    data[5:4] = 2'(bank);
    data[3:2] = 2'(group);
    data[1:0] = 2'(channel);
    return data;
  endfunction

  function automatic logic [71:0] command_of(input logic [86:0] data, input logic [4:0] tag);
    logic [71:0] command;
    command[4:0] = tag;
    command[5] = data[27];
    command[7:6] = data[3:2];
    command[9:8] = data[5:4];
    command[24:10] = data[20:6];
    command[30:25] = data[26:21];
    command[31] = data[28];
    command[63:32] = data[60:29];
    command[71:64] = data[68:61];
    return command;
  endfunction

  function automatic int lowest_free_tag(input logic [31:0] busy);
    for (int tag = 0; tag < 32; tag++) begin
      if (!busy[tag]) begin
        return tag;
      end
    end
    return 0;
  endfunction

  function automatic int random_bank();
    if (hot_bank >= 0 && $urandom_range(99) < 70) begin
      return hot_bank;
    end
    return int'($urandom_range(3));
  endfunction

  task automatic model_reset();
    for (int group = 0; group < GROUPS; group++) begin
      dropped += model_queue[group].size();
      model_queue[group].delete();
      credits[group] = DEPTH;
      write_position[group] = 0;
    end
    last_group = 2'd3;
    expect_valid = 1'b0;
    expect_credit = 1'b0;
    expect_credit_bg = 2'd0;
    tag_busy = '0;
    captured_valid = '0;
    hold_run = 0;
  endtask

  // Records one cycle of lane writes in the model, in lane order.
  task automatic push_lanes(input logic [LANES-1:0] valid, input logic [LANES-1:0][86:0] data);
    int per_group [GROUPS];
    int held_before [GROUPS];
    for (int group = 0; group < GROUPS; group++) begin
      per_group[group] = 0;
      held_before[group] = model_queue[group].size();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (valid[lane] && int'(data[lane][1:0]) == CHANNEL) begin
        int group;
        queued_t item;
        group = int'(data[lane][3:2]);
        item.data = data[lane];
        item.visible = cycle + 4;
        model_queue[group].push_back(item);
        credits[group]--;
        if (credits[group] < 0) begin
          fail("bench wrote without a credit");
        end
        if (write_position[group] == 0 && per_group[group] > 0) begin
          wrap_writes++;
        end
        write_position[group] = (write_position[group] + 1) % DEPTH;
        per_group[group]++;
        pushed++;
        if (first_cycle) begin
          first_cycle_writes++;
        end
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (per_group[group] == BURST) begin
        full_bursts++;
        if (held_before[group] > 0) begin
          bursts_behind_entries++;
        end
      end
      if (per_group[group] == 4) begin
        four_write_cycles++;
      end
    end
  endtask

  // RANDOM LANES
  task automatic random_lanes(output logic [LANES-1:0] valid, output logic [LANES-1:0][86:0] data);
    int room [GROUPS];
    for (int group = 0; group < GROUPS; group++) begin
      room[group] = credits[group];
    end
    valid = '0;
    data = '0;
    if ($urandom_range(99) < burst_rate) begin
      int group;
      group = int'($urandom_range(3));
      if (room[group] >= BURST) begin
        for (int lane = 0; lane < BURST; lane++) begin
          valid[lane] = 1'b1;
          data[lane] = make_lane(CHANNEL, group, random_bank());
        end
        return;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if ($urandom_range(99) < lane_rate) begin
        int group;
        int channel;
        group = (hot_group >= 0 && $urandom_range(99) < 75) ? hot_group : int'($urandom_range(3));
        channel = ($urandom_range(99) < self_rate) ? CHANNEL : int'((CHANNEL + 1 + $urandom_range(2)) % 4);
        if (channel == CHANNEL && room[group] == 0) begin
          channel = (CHANNEL + 1 + int'($urandom_range(2))) % 4;
        end
        if (channel == CHANNEL) begin
          room[group]--;
        end
        valid[lane] = 1'b1;
        data[lane] = make_lane(channel, group, random_bank());
      end
    end
  endtask

  function automatic logic plan_fits();
    int need [GROUPS];
    for (int group = 0; group < GROUPS; group++) begin
      need[group] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (plan_valid[lane] && int'(plan_data[lane][1:0]) == CHANNEL) begin
        need[int'(plan_data[lane][3:2])]++;
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (need[group] > credits[group]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // DIVIDED-DOMAIN INPUTS
  task automatic drive_divided();
    for (int tag = 0; tag < 32; tag++) begin
      if (tag_busy[tag] && $urandom_range(99) < ((tag_mode == 1) ? 4 : 40)) begin
        tag_busy[tag] = 1'b0;
      end
    end
    if (tag_mode == 2) begin
      if (tag_stretch == 0) begin
        tag_stretch = int'($urandom_range(60, 5));
      end else begin
        tag_stretch--;
      end
    end
    tag_available = (tag_busy != '1) && !(tag_mode == 2 && tag_stretch > 20);
    tag_next = 5'(lowest_free_tag(tag_busy));

    case (ready_mode)
      0: pc_cmd_ready = 1'b1;
      1: pc_cmd_ready = 1'($urandom);
      2: begin
        if (ready_stretch == 0) begin
          pc_cmd_ready = !pc_cmd_ready;
          ready_stretch = pc_cmd_ready ? int'($urandom_range(100, 20)) : int'($urandom_range(300, 50));
        end else begin
          ready_stretch--;
        end
      end
      default: pc_cmd_ready = 1'b0;
    endcase

    case (busy_mode)
      0: bank_busy = '0;
      1: begin
        if ($urandom_range(99) < 15) begin
          bank_busy = 16'($urandom) & 16'($urandom);
        end
      end
      2: bank_busy = 16'(1) << ((hot_group >= 0 ? hot_group : 0) * 4 + (hot_bank >= 0 ? hot_bank : 0));
      default: bank_busy = fixed_busy;
    endcase

    case (full_mode)
      0: bank_full = '0;
      1: begin
        if ($urandom_range(99) < 10) begin
          bank_full = 16'($urandom) & 16'($urandom) & 16'($urandom);
        end
      end
      default: bank_full = fixed_full;
    endcase

    bank_aware = aware_setting;
  endtask

  // CORE-CYCLE DRIVE
  task automatic drive();
    logic [LANES-1:0] valid;
    logic [LANES-1:0][86:0] data;
    captured_valid = lane_valid_drive;
    captured_data = lane_data_drive;
    valid = '0;
    data = '0;
    if (!in_reset) begin
      if (plan_pending) begin
        if (plan_fits()) begin
          valid = plan_valid;
          data = plan_data;
          plan_pending = 1'b0;
        end
      end else if (traffic_on) begin
        random_lanes(valid, data);
      end
      push_lanes(valid, data);
    end
    first_cycle = 1'b0;
    lane_valid_drive = valid;
    lane_data_drive = data;
    if (divider_running && clk_div2 && !in_reset) begin
      drive_divided();
    end
  endtask

  // LANE CAPTURE CHECK
  task automatic check_capture();
    for (int channel = 0; channel < 4; channel++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic expected;
        expected = core_rst_n && captured_valid[lane] && int'(captured_data[lane][1:0]) == channel;
        if (channel_write[channel][lane] !== expected) begin
          fail($sformatf("lane capture: channel %0d lane %0d write %b, expected %b",
                         channel, lane, channel_write[channel][lane], expected));
        end
        if (expected && lane_data[lane] !== captured_data[lane][86:2]) begin
          fail($sformatf("lane capture: lane %0d data differs", lane));
        end
      end
    end
  endtask

  // COMMAND CHECK BEFORE A DIVIDED EDGE
  task automatic check_issue();
    logic [GROUPS-1:0] eligible;
    logic [GROUPS-1:0] busy_blocked;
    logic [GROUPS-1:0] full_blocked;
    logic held;
    logic expect_issue;
    logic [1:0] grant;
    logic [86:0] head;

    for (int group = 0; group < GROUPS; group++) begin
      eligible[group] = 1'b0;
      busy_blocked[group] = 1'b0;
      full_blocked[group] = 1'b0;
      if (model_queue[group].size() > 0 && model_queue[group][0].visible <= cycle) begin
        logic [3:0] bank_id;
        bank_id = {model_queue[group][0].data[3:2], model_queue[group][0].data[5:4]};
        busy_blocked[group] = bank_aware && bank_busy[bank_id];
        full_blocked[group] = bank_aware && bank_full[bank_id];
        eligible[group] = !busy_blocked[group] && !full_blocked[group];
      end
    end

    if (pc_cmd_valid !== expect_valid) begin
      fail($sformatf("pc_cmd_valid %b, expected %b", pc_cmd_valid, expect_valid));
    end else if (expect_valid && pc_cmd !== expect_cmd) begin
      fail($sformatf("pc_cmd %h, expected %h", pc_cmd, expect_cmd));
    end

    head = '0;
    held = expect_valid && !pc_cmd_ready;
    expect_issue = (|eligible) && tag_available && !held;
    grant = last_group;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_group + 2'(step))]) begin
        grant = 2'(last_group + 2'(step));
      end
    end

    if (issue_valid !== expect_issue) begin
      fail($sformatf("issue_valid %b, expected %b (eligible %b, tag %b, held %b)",
                     issue_valid, expect_issue, eligible, tag_available, held));
    end else if (expect_issue) begin
      head = model_queue[grant][0].data;
      if (issue_bank !== {head[3:2], head[5:4]} || issue_tag !== tag_next || issue_rob_tag !== head[70:61]
          || issue_txn !== head[86:71] || issue_write !== head[27]) begin
        fail($sformatf("issue of group %0d: bank %h tag %0d rob %h txn %h write %b, expected %h %0d %h %h %b",
                       grant, issue_bank, issue_tag, issue_rob_tag, issue_txn, issue_write,
                       {head[3:2], head[5:4]}, tag_next, head[70:61], head[86:71], head[27]));
      end
      if (busy_blocked != 0 && !busy_blocked[grant]) begin
        busy_skips++;
      end
      if (full_blocked != 0 && !full_blocked[grant]) begin
        full_skips++;
      end
      if (!bank_aware && bank_busy[{head[3:2], head[5:4]}]) begin
        unaware_busy_issues++;
      end
      void'(model_queue[grant].pop_front());
      tag_busy[tag_next] = 1'b1;
      last_group = grant;
      issued++;
    end

    if (held) begin
      hold_run++;
      if (hold_run > longest_hold) begin
        longest_hold = hold_run;
      end
    end else begin
      hold_run = 0;
    end

    if (expect_valid && pc_cmd_ready) begin
      transfers++;
    end
    if (expect_issue) begin
      expect_valid = 1'b1;
      expect_cmd = command_of(head, tag_next);
    end else if (pc_cmd_ready) begin
      expect_valid = 1'b0;
    end
    expect_credit = expect_issue;
    expect_credit_bg = grant;
  endtask

  // CREDIT CHECK AFTER A DIVIDED EDGE
  task automatic check_credit();
    if (credit_valid !== expect_credit) begin
      fail($sformatf("credit_valid %b, expected %b", credit_valid, expect_credit));
    end else if (credit_valid) begin
      if (credit_bg !== expect_credit_bg) begin
        fail($sformatf("credit_bg %0d, expected %0d", credit_bg, expect_credit_bg));
      end
      credits[credit_bg]++;
      if (credits[credit_bg] > DEPTH) begin
        fail("credit beyond the queue depth");
      end
    end
    if (pc_cmd_valid !== expect_valid) begin
      fail($sformatf("pc_cmd_valid %b after the edge, expected %b", pc_cmd_valid, expect_valid));
    end
  endtask

  task automatic check_reached(input string name, input logic reached);
    if (!reached) begin
      fail($sformatf("not reached: %s", name));
    end
  endtask

  task automatic check_reset_outputs();
    if (pc_cmd_valid !== 1'b0 || credit_valid !== 1'b0 || issue_valid !== 1'b0) begin
      fail($sformatf("in reset: pc_cmd_valid %b credit_valid %b issue_valid %b",
                     pc_cmd_valid, credit_valid, issue_valid));
    end
  endtask

  // CYCLE PROCESS
  always @(posedge clk_core) begin
    cycle++;
    #DRIVE_AT;
    drive();
    #(CHECK_AT - DRIVE_AT);
    check_capture();
    if (in_reset) begin
      check_reset_outputs();
    end else if (divider_running && !clk_div2) begin
      check_issue();
    end else if (divider_running) begin
      check_credit();
    end
  end

  // RESET SEQUENCE
  // Both resets assert together at a random point of a core cycle. As in the partition, the core
  // reset is released first, the divider starts later, and the divided reset is released 32 core
  // cycles after that on an edge where clk_div2 rises.
  task automatic reset_sequence();
    @(posedge clk_core);
    #($urandom_range(CHECK_AT - 50, DRIVE_AT + 50));
    if (!in_reset) begin
      resets++;
      for (int group = 0; group < GROUPS; group++) begin
        if (model_queue[group].size() > 0) begin
          resets_with_queue++;
          break;
        end
      end
      if (expect_valid && !pc_cmd_ready) begin
        resets_with_hold++;
      end
    end
    core_rst_n = 1'b0;
    div2_rst_n = 1'b0;
    divider_running = 1'b0;
    clk_div2 = 1'b0;
    in_reset = 1'b1;
    lane_valid_drive = '0;
    model_reset();
    #1;
    check_reset_outputs();
    repeat ($urandom_range(40, 32)) @(posedge clk_core);
    #(DRIVE_AT / 2);
    core_rst_n = 1'b1;
    repeat ($urandom_range(8, 2)) @(posedge clk_core);
    #(DRIVE_AT / 2);
    divider_running = 1'b1;
    @(posedge clk_core);
    repeat (32) @(posedge clk_core);
    #(DRIVE_AT / 2);
    div2_rst_n = 1'b1;
    in_reset = 1'b0;
    first_cycle = 1'b1;
  endtask

  // SCENARIO HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic logic model_empty();
    for (int group = 0; group < GROUPS; group++) begin
      if (model_queue[group].size() > 0 || credits[group] != DEPTH) begin
        return 1'b0;
      end
    end
    return !expect_valid && !plan_pending;
  endfunction

  task automatic quiet_settings();
    traffic_on = 1'b0;
    ready_mode = 0;
    tag_mode = 0;
    busy_mode = 0;
    full_mode = 0;
    aware_setting = 1'b1;
    hot_group = -1;
    hot_bank = -1;
    burst_rate = 0;
  endtask

  task automatic drain();
    int waited;
    quiet_settings();
    waited = 0;
    while (!model_empty() && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    if (!model_empty()) begin
      fail("queues did not drain");
    end
    wait_cycles(4);
  endtask

  task automatic send_plan(input logic [LANES-1:0] valid, input logic [LANES-1:0][86:0] data);
    plan_valid = valid;
    plan_data = data;
    plan_pending = 1'b1;
    while (plan_pending) begin
      wait_cycles(1);
    end
  endtask

  // Moves the write position of a queue to an offset, then writes as many lanes into it in one
  // cycle as the depth allows. At depth 3 the fourth lane goes to the next bank group.
  task automatic burst_at(input int group, input int offset);
    logic [LANES-1:0] valid;
    logic [LANES-1:0][86:0] data;
    while (write_position[group] != offset) begin
      drain();
      valid = 4'b0001 << $urandom_range(3);
      data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        data[lane] = make_lane(CHANNEL, group, random_bank());
      end
      send_plan(valid, data);
    end
    drain();
    valid = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      data[lane] = make_lane(CHANNEL, (lane < BURST) ? group : (group + 1) % GROUPS, random_bank());
    end
    send_plan(valid, data);
    wait_cycles(2);
  endtask

  // A head whose bank is busy or full waits while the other groups issue.
  task automatic skip_test(input int use_full);
    logic [LANES-1:0][86:0] data;
    drain();
    fixed_busy = '0;
    fixed_full = '0;
    if (use_full != 0) begin
      fixed_full[{2'd0, 2'd1}] = 1'b1;
      full_mode = 3;
    end else begin
      fixed_busy[{2'd0, 2'd1}] = 1'b1;
      busy_mode = 3;
    end
    wait_cycles(4);
    data[0] = make_lane(CHANNEL, 0, 1);
    data[1] = make_lane(CHANNEL, 0, 2);
    data[2] = make_lane(CHANNEL, 1, 1);
    data[3] = make_lane(CHANNEL, 2, 3);
    send_plan(4'b1111, data);
    wait_cycles(60);
    if (model_queue[0].size() != 2) begin
      fail("a group with a blocked bank did not wait");
    end
    if (model_queue[1].size() != 0 || model_queue[2].size() != 0) begin
      fail("groups behind a blocked one did not issue");
    end
    busy_mode = 0;
    full_mode = 0;
    drain();
  endtask

  task automatic random_phase(input int cycles);
    traffic_on = 1'b1;
    lane_rate = int'($urandom_range(100, 10));
    self_rate = int'($urandom_range(100, 30));
    hot_group = ($urandom_range(99) < 40) ? int'($urandom_range(3)) : -1;
    burst_rate = ($urandom_range(99) < 40) ? int'($urandom_range(40, 10)) : 0;
    hot_bank = ($urandom_range(99) < 40) ? int'($urandom_range(3)) : -1;
    ready_mode = int'($urandom_range(2));
    tag_mode = int'($urandom_range(2));
    busy_mode = int'($urandom_range(2));
    full_mode = int'($urandom_range(1));
    aware_setting = ($urandom_range(99) < 85);
    wait_cycles(cycles);
  endtask

  // SCENARIO
  initial begin
    done = 1'b0;
    errors = 0;
    model_reset();

    // Four-state simulators see the power-on reset only on an edge, so it falls from unknown.
    #1;
    core_rst_n = 1'b0;
    div2_rst_n = 1'b0;
    reset_sequence();

    // four writes in one cycle at every write offset of every queue
    for (int group = 0; group < GROUPS; group++) begin
      for (int offset = 0; offset < DEPTH; offset++) begin
        burst_at(group, offset);
      end
    end
    drain();

    skip_test(0);
    skip_test(1);

    // bank awareness off: a busy bank is issued
    fixed_busy = '1;
    busy_mode = 3;
    aware_setting = 1'b0;
    wait_cycles(4);
    begin
      logic [LANES-1:0][86:0] data;
      data = '0;
      data[0] = make_lane(CHANNEL, 3, 0);
      data[1] = make_lane(CHANNEL, 3, 2);
      send_plan(4'b0011, data);
    end
    wait_cycles(20);
    if (model_queue[3].size() != 0) begin
      fail("busy banks held back commands with bank awareness off");
    end
    drain();

    // command register held for a long stretch with the queues filling behind it
    traffic_on = 1'b1;
    lane_rate = 80;
    self_rate = 90;
    ready_mode = 3;
    wait_cycles(400);
    ready_mode = 0;
    wait_cycles(100);

    // random traffic with resets in mid-traffic
    for (int phase = 0; phase < PHASES; phase++) begin
      random_phase(int'($urandom_range(1500, 300)));
      if (phase % 5 == 2) begin
        reset_sequence();
      end
    end

    // a reset while the command register is held and the queues are full
    traffic_on = 1'b1;
    lane_rate = 100;
    self_rate = 100;
    ready_mode = 3;
    wait_cycles(200);
    reset_sequence();
    random_phase(800);

    drain();
    if (pushed != issued + dropped) begin
      fail($sformatf("%0d writes, %0d issued, %0d dropped by resets", pushed, issued, dropped));
    end
    check_reached("a full burst at every write position", full_bursts >= GROUPS * DEPTH);
    check_reached("a full burst into a queue that holds entries", DEPTH <= BURST || bursts_behind_entries > 0);
    check_reached("four writes to one queue in a cycle", DEPTH < LANES || four_write_cycles > 0);
    check_reached("a burst that wraps", wrap_writes > 0);
    check_reached("a busy bank skipped", busy_skips > 0);
    check_reached("a full bank skipped", full_skips > 0);
    check_reached("a busy bank issued with bank awareness off", unaware_busy_issues > 0);
    check_reached("a command held for 100 divided cycles", longest_hold >= 100);
    check_reached("five resets", resets >= 5);
    check_reached("a reset with entries queued", resets_with_queue > 0);
    check_reached("a reset with the command held", resets_with_hold > 0);
    check_reached("a write in the first cycle after reset", first_cycle_writes > 0);
    $display("depth %0d: %0d writes, %0d issued, %0d transfers, %0d dropped, %0d resets, %0d full bursts, %0d behind entries",
             DEPTH, pushed, issued, transfers, dropped, resets, full_bursts, bursts_behind_entries);
    $display("depth %0d: %0d four-write cycles, %0d wrapping bursts, %0d first-cycle writes, %0d resets with a queue, %0d with a held command",
             DEPTH, four_write_cycles, wrap_writes, first_cycle_writes, resets_with_queue, resets_with_hold);
    $display("depth %0d: %0d busy skips, %0d full skips, %0d unaware issues, longest hold %0d, %0d errors",
             DEPTH, busy_skips, full_skips, unaware_busy_issues, longest_hold, errors);
    done = 1'b1;
  end

endmodule
