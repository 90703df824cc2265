// Unit testbench of the steering loop at a bank-group queue depth of 3.
module tb_steer_loop;

  localparam int DEPTH = 3;
  localparam int REQUEST_WIDTH = 83;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int PROGRESS_CYCLES = 2000;

  logic clk;
  logic rst_n;

  logic [3:0]                    in_valid;
  logic [3:0]                    in_ready;
  logic [3:0][15:0]              in_mask;
  logic [3:0][REQUEST_WIDTH-1:0] in_request;
  logic [15:0]                   credit_valid;
  logic [15:0][1:0]              credit_bg;
  logic [15:0]                   done;
  logic [15:0][7:0]              part_score;
  logic                          div2_count;
  logic [3:0][3:0]               lane_valid;
  logic [3:0][86:0]              lane_data;
  logic [15:0][7:0]              score;

  hlb_steer_loop #(
    .DEPTH (DEPTH)
  ) u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_mask      (in_mask),
    .in_request   (in_request),
    .credit_valid (credit_valid),
    .credit_bg    (credit_bg),
    .done         (done),
    .part_score   (part_score),
    .div2_count   (div2_count),
    .lane_valid   (lane_valid),
    .lane_data    (lane_data),
    .score        (score)
  );

  // CLOCK, PHASE AND WATCHDOG
  logic [1:0] phase;
  int         cycle;
  int         errors;
  bit         completed;

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    phase <= phase + 2'd1;
  end

  assign div2_count = !phase[0];

  initial begin
    cycle = 0;
    phase = 2'd0;
    errors = 0;
    completed = 1'b0;
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog: the bench did not finish in %0d cycles", WATCHDOG_CYCLES);
    $finish(0);
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // SOURCES
  typedef struct packed {
    logic [15:0]              mask;
    logic [REQUEST_WIDTH-1:0] request;
  } entry_t;

  entry_t     source [4][$];
  entry_t     sent [4][$];
  logic [15:0] next_txn [4];
  logic [15:0] expect_txn [4];

  always @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (rst_n && in_valid[r] && in_ready[r]) begin
        sent[r].push_back(source[r].pop_front());
      end
    end
  end

  always @(negedge clk) begin
    for (int r = 0; r < 4; r++) begin
      in_valid[r] <= (source[r].size() != 0);
      if (source[r].size() != 0) begin
        in_mask[r] <= source[r][0].mask;
        in_request[r] <= source[r][0].request;
      end else begin
        in_mask[r] <= 16'($urandom());
        in_request[r] <= REQUEST_WIDTH'({$urandom(), $urandom(), $urandom()});
      end
    end
  end

  function automatic entry_t make_request(input int r, input logic [15:0] mask, input logic [1:0] bg);
    entry_t e;
    e.mask = mask;
    e.request = REQUEST_WIDTH'({$urandom(), $urandom(), $urandom()});
    e.request[82:67] = next_txn[r];
    e.request[1:0] = bg;
    next_txn[r] = next_txn[r] + 16'd1;
    return e;
  endfunction

  task automatic add_request(input int r, input logic [15:0] mask, input logic [1:0] bg);
    source[r].push_back(make_request(r, mask, bg));
  endtask

  function automatic logic [15:0] random_mask();
    logic [15:0] mask;
    int members;
    if ($urandom_range(0, 4) == 0) begin
      mask = 16'd1 << $urandom_range(0, 15);
    end else begin
      members = $urandom_range(1, 8);
      mask = 16'd0;
      while ($countones(mask) < members) begin
        mask[$urandom_range(0, 15)] = 1'b1;
      end
    end
    return mask;
  endfunction

  // PARTITION QUEUES
  // Entries leave a queue at random, at most one per channel per half-rate cycle, and each
  // returns a credit pulse of two core cycles that starts where div2_count is high. An issued
  // entry holds one of 32 tags until its done strobe.
  int occupancy [16][4];
  int issued [16];
  bit drain_enable;
  int drain_percent;
  int forced_credit [16];     // bank group + 1 of a credit the sequence asks for, 0 if none
  int writes_this_cycle [16][4];
  int lane_writes;
  int last_progress [4];
  int longest_wait;

  always @(posedge clk) begin
    int q;
    int c;
    int g;
    lane_writes = 0;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 4; j++) begin
        writes_this_cycle[i][j] = 0;
      end
    end
    if (rst_n) begin
      for (int l = 0; l < 4; l++) begin
        if (lane_valid[l] != 4'd0) begin
          if ($countones(lane_valid[l]) != 1) begin
            fail($sformatf("lane %0d valid for several partitions: %b", l, lane_valid[l]));
          end
          q = 0;
          for (int k = 0; k < 4; k++) begin
            if (lane_valid[l][k]) begin
              q = k;
            end
          end
          c = 4 * q + int'(lane_data[l][1:0]);
          g = int'(lane_data[l][3:2]);
          occupancy[c][g]++;
          writes_this_cycle[c][g]++;
          lane_writes++;
          if ((cycle - last_progress[l] > longest_wait) && drain_enable) begin
            longest_wait = cycle - last_progress[l];
          end
          last_progress[l] = cycle;
          check_lane(l, c);
        end
      end
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (occupancy[i][j] > DEPTH) begin
            fail($sformatf("queue of channel %0d bank group %0d overflows: %0d writes, %0d entries", i, j, writes_this_cycle[i][j], occupancy[i][j]));
          end
        end
      end
    end
  end

  task automatic check_lane(input int l, input int c);
    entry_t e;
    if (sent[l].size() == 0) begin
      fail($sformatf("lane %0d carries a request that was never sent", l));
      return;
    end
    e = sent[l].pop_front();
    if (lane_data[l][86:71] != expect_txn[l]) begin
      fail($sformatf("lane %0d carries transaction %0d, expected %0d", l, lane_data[l][86:71], expect_txn[l]));
    end
    expect_txn[l] = lane_data[l][86:71] + 16'd1;
    if (!e.mask[c]) begin
      fail($sformatf("lane %0d steered to channel %0d outside its mask %h", l, c, e.mask));
    end
    if ((lane_data[l][86:71] != e.request[82:67]) || (lane_data[l][68:2] != e.request[66:0]) || (lane_data[l][70:69] != 2'(l))) begin
      fail($sformatf("lane %0d payload differs from the request", l));
    end
  endtask

  always @(posedge clk) begin
    int g;
    int candidates [$];
    if (!rst_n) begin
      credit_valid <= '0;
      credit_bg <= '0;
      done <= '0;
      part_score <= '0;
    end else if (phase[0]) begin
      for (int c = 0; c < 16; c++) begin
        candidates.delete();
        for (int j = 0; j < 4; j++) begin
          if (occupancy[c][j] > 0) begin
            candidates.push_back(j);
          end
        end
        g = -1;
        if (forced_credit[c] != 0) begin
          g = forced_credit[c] - 1;
          forced_credit[c] = 0;
          if (occupancy[c][g] == 0) begin
            fail($sformatf("forced credit for an empty queue, channel %0d", c));
            g = -1;
          end
        end else if (drain_enable && (candidates.size() != 0) && (issued[c] < 32) && ($urandom_range(0, 99) < drain_percent)) begin
          g = candidates[$urandom_range(0, candidates.size() - 1)];
        end
        if (g >= 0) begin
          occupancy[c][g]--;
          issued[c]++;
          credit_valid[c] <= 1'b1;
          credit_bg[c] <= 2'(g);
        end else begin
          credit_valid[c] <= 1'b0;
          credit_bg[c] <= 2'($urandom());
        end
        if ((issued[c] > 0) && ($urandom_range(0, 1) == 0)) begin
          issued[c]--;
          done[c] <= 1'b1;
        end else begin
          done[c] <= 1'b0;
        end
        if ($urandom_range(0, 7) == 0) begin
          part_score[c] <= ($urandom_range(0, 15) == 0) ? 8'($urandom_range(200, 255)) : 8'($urandom_range(0, 24));
        end
      end
    end
  end

  // REFERENCE MODEL
  // A cycle model of the steering rules. It predicts the lanes and scores that the loop registers
  // at each edge and the ready it gives before the edge.
  bit          model_valid [4];
  logic [15:0] model_mask [4];
  logic [REQUEST_WIDTH-1:0] model_request [4];
  int          model_first;
  int          model_credit [16][4];
  int          model_pick [16][4];
  int          model_picks [16];
  int          model_inflight [16];
  int          model_score [16];
  logic [3:0]  model_lane_valid [4];
  logic [86:0] model_lane_data [4];
  bit          model_ready [4];
  bit          model_checking;

  function automatic int saturate(input int value);
    return (value > 255) ? 255 : value;
  endfunction

  always @(posedge clk) begin
    int rank [4];
    int chosen [4];
    int prefix;
    int free;
    int bg;
    int c;
    int new_pick [16][4];
    int new_picks [16];
    bit model_valid_before [4];
    if (!rst_n) begin
      model_checking = 1'b0;
      model_first = 0;
      for (int r = 0; r < 4; r++) begin
        model_valid[r] = 1'b0;
        model_lane_valid[r] = 4'd0;
      end
      for (int i = 0; i < 16; i++) begin
        model_picks[i] = 0;
        model_inflight[i] = 0;
        model_score[i] = saturate(int'(part_score[i]) - 2 * int'(div2_count && done[i]));
        for (int j = 0; j < 4; j++) begin
          model_credit[i][j] = DEPTH;
          model_pick[i][j] = 0;
        end
      end
    end else begin
      // compare the registers of the last edge
      for (int r = 0; r < 4; r++) begin
        if (lane_valid[r] != model_lane_valid[r]) begin
          fail($sformatf("lane %0d valid %b, model %b", r, lane_valid[r], model_lane_valid[r]));
        end else if ((lane_valid[r] != 4'd0) && (lane_data[r] != model_lane_data[r])) begin
          fail($sformatf("lane %0d data %h, model %h", r, lane_data[r], model_lane_data[r]));
        end
      end
      if (model_checking) begin
        for (int i = 0; i < 16; i++) begin
          if (int'(score[i]) != model_score[i]) begin
            fail($sformatf("score of channel %0d is %0d, model %0d", i, score[i], model_score[i]));
          end
        end
      end
      model_checking = 1'b1;

      // R3 choice
      for (int r = 0; r < 4; r++) begin
        rank[r] = (r - model_first + 4) % 4;
      end
      for (int r = 0; r < 4; r++) begin
        chosen[r] = -1;
        if (model_valid[r]) begin
          bg = int'(model_request[r][1:0]);
          prefix = 0;
          for (int a = 0; a < 4; a++) begin
            if ((a != r) && model_valid[a] && (int'(model_request[a][1:0]) == bg) && (rank[a] < rank[r])) begin
              prefix++;
            end
          end
          for (int i = 0; i < 16; i++) begin
            free = model_credit[i][bg] - model_pick[i][bg];
            if (model_mask[r][i] && (free > prefix)) begin
              if ((chosen[r] < 0) || (model_score[i] < model_score[chosen[r]])) begin
                chosen[r] = i;
              end
            end
          end
        end
        model_ready[r] = !model_valid[r] || (chosen[r] >= 0);
        if (model_ready[r] != in_ready[r]) begin
          fail($sformatf("ready of requester %0d is %b, model %b", r, in_ready[r], model_ready[r]));
        end
      end

      // R4 registers
      for (int i = 0; i < 16; i++) begin
        new_picks[i] = 0;
        for (int j = 0; j < 4; j++) begin
          new_pick[i][j] = 0;
        end
      end
      for (int r = 0; r < 4; r++) begin
        model_lane_valid[r] = 4'd0;
        if (chosen[r] >= 0) begin
          c = chosen[r];
          model_lane_valid[r] = 4'd1 << (c / 4);
          model_lane_data[r] = {model_request[r][82:67], 2'(r), model_request[r][66:0], 2'(c % 4)};
          new_pick[c][int'(model_request[r][1:0])]++;
          new_picks[c]++;
        end
      end
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 4; j++) begin
          model_credit[i][j] = model_credit[i][j] - model_pick[i][j] + int'(div2_count && credit_valid[i] && (credit_bg[i] == 2'(j)));
          model_pick[i][j] = new_pick[i][j];
        end
        model_inflight[i] = model_inflight[i] + model_picks[i] - int'(div2_count && done[i]);
        model_picks[i] = new_picks[i];
        model_score[i] = saturate(int'(part_score[i]) + 2 * model_inflight[i]);
      end

      // R3 load
      for (int r = 0; r < 4; r++) begin
        model_valid_before[r] = model_valid[r];
      end
      for (int r = 0; r < 4; r++) begin
        if (model_ready[r]) begin
          model_valid[r] = in_valid[r];
          model_mask[r] = in_mask[r];
          model_request[r] = in_request[r];
        end
      end
      if (!model_valid_before[model_first] || (chosen[model_first] >= 0)) begin
        model_first = (model_first + 1) % 4;
      end
    end
  end

  // PROGRESS
  always @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (!drain_enable) begin
        last_progress[r] = cycle;
      end else if (rst_n && ((source[r].size() != 0) || (sent[r].size() != 0)) && (cycle - last_progress[r] > PROGRESS_CYCLES)) begin
        fail($sformatf("requester %0d made no progress for %0d cycles", r, PROGRESS_CYCLES));
        last_progress[r] = cycle;
      end
    end
  end

  // SEQUENCE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = 1'b0;
      for (int r = 0; r < 4; r++) begin
        if ((source[r].size() != 0) || (sent[r].size() != 0)) begin
          busy = 1'b1;
        end
      end
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 4; j++) begin
          if ((occupancy[i][j] != 0) || (model_credit[i][j] != DEPTH)) begin
            busy = 1'b1;
          end
        end
      end
    end while (busy && (waited < 50000));
    if (busy) begin
      fail("the loop did not drain");
    end
    wait_cycles(4);
  endtask

  // Counts at a falling edge the lanes registered at the rising edge before it.
  task automatic count_lanes(output int count, output int requester);
    @(negedge clk);
    count = 0;
    requester = -1;
    for (int l = 0; l < 4; l++) begin
      if (lane_valid[l] != 4'd0) begin
        count++;
        requester = l;
      end
    end
  endtask

  // DIRECTED CASES
  // Four requests of one cycle to one bank group: three fit a queue of three, the fourth follows.
  task automatic case_four_requests();
    int count;
    int requester;
    int total;
    $display("case: four requests of one cycle to one bank group");
    wait_idle();
    drain_enable = 1'b0;
    @(posedge clk);
    for (int r = 0; r < 4; r++) begin
      add_request(r, 16'h00ff, 2'd2);
    end
    // presented at the next falling edge, in R3 after one rising edge and on the lanes after two
    count_lanes(count, requester);
    count_lanes(count, requester);
    count_lanes(count, requester);
    if (count != 3) begin
      fail($sformatf("four requests to one bank group at depth 3: %0d went in the first cycle, expected 3", count));
    end
    total = count;
    count_lanes(count, requester);
    total += count;
    if ((count != 1) || (total != 4)) begin
      fail($sformatf("four requests to one bank group at depth 3: %0d went in the second cycle, expected 1", count));
    end
    drain_enable = 1'b1;
  endtask

  // A queue with one free entry: only the first request in priority may take it.
  task automatic case_one_free_entry();
    int count;
    int requester;
    int first;
    $display("case: one free entry for four requests");
    wait_idle();
    drain_enable = 1'b0;
    add_request(0, 16'h0020, 2'd1);
    add_request(0, 16'h0020, 2'd1);
    wait_cycles(8);
    if (occupancy[5][1] != 2) begin
      fail("setup of the one-free-entry case failed");
    end
    @(posedge clk);
    for (int r = 0; r < 4; r++) begin
      add_request(r, 16'h0020, 2'd1);
    end
    count_lanes(count, requester);
    count_lanes(count, requester);
    // the priority of the R3 cycle that now runs
    first = model_first;
    count_lanes(count, requester);
    if (count != 1) begin
      fail($sformatf("one free entry: %0d requests went, expected 1", count));
    end else if (requester != first) begin
      fail($sformatf("one free entry: requester %0d took it, requester %0d was first", requester, first));
    end
    for (int i = 0; i < 20; i++) begin
      count_lanes(count, requester);
      if (count != 0) begin
        fail("a request went while its only queue was full");
      end
    end
    drain_enable = 1'b1;
  endtask

  // Second-review case: requester 0 is held on full queues, requester 1 joins it in R3 with the same
  // bank group and window while one credit returns, and only one of them may take that entry.
  task automatic case_held_and_new(input int offset);
    int count;
    int requester;
    int held;
    $display("case: held request and new request share one returned credit, offset %0d", offset);
    wait_idle();
    drain_enable = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      add_request(2, 16'h0208, 2'd0);
      add_request(2, 16'h0208, 2'd0);
    end
    wait_cycles(12);
    if ((occupancy[3][0] != DEPTH) || (occupancy[9][0] != DEPTH)) begin
      fail("setup of the held-request case failed");
    end
    add_request(0, 16'h0208, 2'd0);
    wait_cycles(6 + offset);
    held = 0;
    for (int i = 0; i < 4; i++) begin
      count_lanes(count, requester);
      held += count;
    end
    if ((held != 0) || (sent[0].size() != 1)) begin
      fail("requester 0 was not held in R3");
    end
    // The credit is counted in the cycle where requester 1 is presented, so both requests see it in R3.
    @(negedge clk);
    while (phase[0] != 1'b1) begin
      @(negedge clk);
    end
    forced_credit[3] = 1;
    @(posedge clk);
    add_request(1, 16'h0208, 2'd0);
    held = 0;
    for (int i = 0; i < 4; i++) begin
      count_lanes(count, requester);
      held += count;
    end
    if (held != 1) begin
      fail($sformatf("held and new request with one returned credit: %0d went, expected 1", held));
    end
    for (int i = 0; i < 12; i++) begin
      count_lanes(count, requester);
      if (count != 0) begin
        fail("a second request went without a credit");
      end
    end
    drain_enable = 1'b1;
  endtask

  // RANDOM TRAFFIC
  task automatic random_traffic(input int requests, input int bias_percent);
    logic [15:0] window [8];
    int w;
    $display("case: random traffic, %0d requests per requester, drain %0d%%", requests, drain_percent);
    for (int i = 0; i < 8; i++) begin
      window[i] = random_mask();
    end
    for (int n = 0; n < requests; n++) begin
      for (int r = 0; r < 4; r++) begin
        w = $urandom_range(0, 7);
        if ($urandom_range(0, 99) < bias_percent) begin
          add_request(r, window[0], 2'd0);
        end else if ($urandom_range(0, 9) == 0) begin
          add_request(r, random_mask(), 2'($urandom()));
        end else begin
          add_request(r, window[w], 2'($urandom()));
        end
      end
    end
  endtask

  initial begin
    int seed;
    in_valid = '0;
    credit_valid = '0;
    credit_bg = '0;
    done = '0;
    part_score = '0;
    drain_enable = 1'b1;
    drain_percent = 50;
    longest_wait = 0;
    for (int r = 0; r < 4; r++) begin
      next_txn[r] = 16'd0;
      expect_txn[r] = 16'd0;
      last_progress[r] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      issued[i] = 0;
      forced_credit[i] = 0;
      for (int j = 0; j < 4; j++) begin
        occupancy[i][j] = 0;
      end
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n = 1'b0;
    wait_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(4);

    case_four_requests();
    case_one_free_entry();
    case_held_and_new(0);
    case_held_and_new(1);
    case_held_and_new(2);
    case_held_and_new(3);

    drain_percent = 60;
    random_traffic(1500, 10);
    wait_idle();
    drain_percent = 20;
    random_traffic(1500, 60);
    wait_idle();
    drain_percent = 90;
    random_traffic(1500, 30);
    wait_idle();

    for (int r = 0; r < 4; r++) begin
      if (expect_txn[r] != next_txn[r]) begin
        fail($sformatf("requester %0d: %0d requests left, %0d were made", r, expect_txn[r], next_txn[r]));
      end
    end
    $display("requests steered: %0d %0d %0d %0d, longest wait of a requester: %0d cycles, errors: %0d", expect_txn[0], expect_txn[1], expect_txn[2], expect_txn[3], longest_wait, errors);
    completed = 1'b1;
    $finish(0);
  end

  // The verdict is printed last, after the simulator's own end-of-run lines.
  final begin
    if (completed && (errors == 0)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

endmodule
