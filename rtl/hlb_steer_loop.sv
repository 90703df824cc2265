// Steering loop: least-loaded eligible channel per requester (R3), then lanes, credits and scores (R4).
module hlb_steer_loop #(
  parameter int DEPTH = hlb_pkg::BG_QUEUE_DEPTH,
  localparam int REQUEST_WIDTH = 83
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [3:0]                        in_valid,
  output logic [3:0]                        in_ready,
  input  logic [3:0][15:0]                  in_mask,
  input  logic [3:0][REQUEST_WIDTH-1:0]     in_request,
  input  logic [15:0]                       credit_valid,
  input  logic [15:0][1:0]                  credit_bg,
  input  logic [15:0]                       done,
  input  logic [15:0][7:0]                  part_score,
  input  logic                              div2_count,
  output logic [3:0][3:0]                   lane_valid,
  output logic [3:0][hlb_pkg::LANE_WIDTH-1:0] lane_data,
  output logic [15:0][7:0]                  score
);

  localparam int REQUESTERS = hlb_pkg::REQUESTERS;
  localparam int CHANNELS = hlb_pkg::CHANNELS;
  localparam int BANK_GROUPS = hlb_pkg::BANK_GROUPS;
  localparam int INFLIGHT_WIDTH = $clog2(BANK_GROUPS * DEPTH + hlb_pkg::TS_ENTRIES + 1);
  localparam int SUM_WIDTH = ((INFLIGHT_WIDTH + 1 > 8) ? INFLIGHT_WIDTH + 1 : 8) + 1;
  localparam int RANKS = 4;  // a request needs 1 to 4 free entries

  // R3 REQUESTS
  logic [3:0]                    r3_valid;
  logic [3:0][15:0]              r3_mask;
  logic [3:0][REQUEST_WIDTH-1:0] r3_request;
  logic [1:0]                    priority_first;  // requester with priority 0
  logic [3:0]                    go;

  assign in_ready = ~r3_valid | go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_valid <= 4'd0;
    end else begin
      for (int r = 0; r < REQUESTERS; r++) begin
        if (in_ready[r]) begin
          r3_valid[r] <= in_valid[r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REQUESTERS; r++) begin
      if (in_ready[r]) begin
        r3_mask[r] <= in_mask[r];
        r3_request[r] <= in_request[r];
      end
    end
  end

  // ROTATING PRIORITY
  // Priority stays with a first requester that is held, and else moves on by one. Credits return only
  // in every other cycle, so a pointer that moved every cycle would give them to two requesters alone.
  logic first_held;

  assign first_held = r3_valid[priority_first] && !go[priority_first];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_first <= 2'd0;
    end else if (!first_held) begin
      priority_first <= priority_first + 2'd1;
    end
  end

  // PREFIX COUNTS
  // Prefix and free entries are both thermometer codes, so free > prefix needs no count.
  logic [3:0][3:0]       bg_is;       // [requester][bank group]
  logic [3:0][3:0]       rival;       // [requester][other]: valid, same bank group, ahead in priority
  logic [3:0][RANKS-1:1] prefix_above;  // [requester][k]: at least k rivals

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int g = 0; g < BANK_GROUPS; g++) begin
        bg_is[r][g] = (r3_request[r][1:0] == 2'(g));
      end
    end
  end

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int a = 0; a < REQUESTERS; a++) begin
        rival[r][a] = r3_valid[a] && (r3_request[a][1:0] == r3_request[r][1:0]) && (2'(a - priority_first) < 2'(r - priority_first));
      end
    end
  end

  // Exactly three requesters can be ahead: at least one, two or all three of them.
  for (genvar r = 0; r < REQUESTERS; r++) begin : g_prefix
    localparam int A = (r + 1) % 4;
    localparam int B = (r + 2) % 4;
    localparam int C = (r + 3) % 4;

    assign prefix_above[r][1] = rival[r][A] || rival[r][B] || rival[r][C];
    assign prefix_above[r][2] = (rival[r][A] && rival[r][B]) || (rival[r][A] && rival[r][C]) || (rival[r][B] && rival[r][C]);
    assign prefix_above[r][3] = rival[r][A] && rival[r][B] && rival[r][C];
  end

  // FREE ENTRIES
  // free = credit - picks in R4, taken from the credit thermometer code at the place the pick count gives.
  logic [15:0][3:0][DEPTH-1:0] credit_above;  // [channel][bank group][i]: credit > i
  logic [15:0][3:0][4:0]       pick_r4;       // previous cycle's picks, one-hot count
  logic [15:0][3:0][DEPTH-1:0] free_above;    // free > i

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int g = 0; g < BANK_GROUPS; g++) begin
        for (int i = 0; i < DEPTH; i++) begin
          free_above[c][g][i] = 1'b0;
          for (int p = 0; p <= REQUESTERS; p++) begin
            if (p + i < DEPTH) begin
              free_above[c][g][i] = free_above[c][g][i] | (pick_r4[c][g][p] && credit_above[c][g][p + i]);
            end
          end
        end
      end
    end
  end

  // ELIGIBLE CHANNELS
  logic [3:0][15:0][RANKS-1:0] free_seen;  // [requester][channel][k]: of the requester's bank group
  logic [3:0][15:0]            room;
  logic [3:0][15:0]            eligible;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < RANKS; k++) begin
          free_seen[r][c][k] = 1'b0;
          for (int g = 0; g < BANK_GROUPS; g++) begin
            if (k < DEPTH) begin
              free_seen[r][c][k] = free_seen[r][c][k] | (bg_is[r][g] && free_above[c][g][k]);
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        room[r][c] = free_seen[r][c][0];
        for (int k = 1; k < RANKS; k++) begin
          room[r][c] = room[r][c] && (!prefix_above[r][k] || free_seen[r][c][k]);
        end
        eligible[r][c] = r3_valid[r] && r3_mask[r][c] && room[r][c];
      end
    end
  end

  // COMPARATOR MATRIX
  // lower[i][j]: channel i is preferred to channel j (lower score, ties to the lower number).
  logic [15:0][15:0] lower;

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      lower[i][i] = 1'b1;
      for (int j = i + 1; j < CHANNELS; j++) begin
        lower[i][j] = (score[i] <= score[j]);
        lower[j][i] = !lower[i][j];
      end
    end
  end

  // WINNERS
  logic [3:0][15:0] winner;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      go[r] = |eligible[r];
      for (int i = 0; i < CHANNELS; i++) begin
        winner[r][i] = eligible[r][i];
        for (int j = 0; j < CHANNELS; j++) begin
          winner[r][i] = winner[r][i] && (lower[i][j] || !eligible[r][j]);
        end
      end
    end
  end

  // LANES
  logic [3:0][1:0] local_channel;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      local_channel[r] = 2'd0;
      for (int c = 0; c < CHANNELS; c++) begin
        local_channel[r] = local_channel[r] | ({2{winner[r][c]}} & 2'(c));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      for (int r = 0; r < REQUESTERS; r++) begin
        for (int q = 0; q < hlb_pkg::PARTITIONS; q++) begin
          lane_valid[r][q] <= |winner[r][4 * q +: 4];
        end
      end
    end
  end

  // Lane l carries requester l, so the requester half of the ROB tag is a constant.
  logic [3:0][hlb_pkg::LANE_WIDTH-3:0] lane_register;

  always_ff @(posedge clk) begin
    for (int r = 0; r < REQUESTERS; r++) begin
      lane_register[r] <= {r3_request[r], local_channel[r]};
    end
  end

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_lane
    assign lane_data[r] = {lane_register[r][84:69], 2'(r), lane_register[r][68:0]};
  end

  // PICK COUNTS
  // Picks are counted in pairs of requesters, to keep the count short behind the winners.
  logic [15:0][3:0][3:0] pick;       // [channel][bank group][requester]
  logic [15:0][3:0][2:0] low_pair;   // picks of requesters 0 and 1: none, one, two
  logic [15:0][3:0][2:0] high_pair;  // picks of requesters 2 and 3
  logic [15:0][3:0][4:0] pick_count;
  logic [15:0][2:0]      channel_picks;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_picks[c] = 3'd0;
      for (int r = 0; r < REQUESTERS; r++) begin
        for (int g = 0; g < BANK_GROUPS; g++) begin
          pick[c][g][r] = winner[r][c] && bg_is[r][g];
        end
        channel_picks[c] = channel_picks[c] + {2'd0, winner[r][c]};
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int g = 0; g < BANK_GROUPS; g++) begin
        low_pair[c][g][0] = !pick[c][g][0] && !pick[c][g][1];
        low_pair[c][g][1] = pick[c][g][0] ^ pick[c][g][1];
        low_pair[c][g][2] = pick[c][g][0] && pick[c][g][1];
        high_pair[c][g][0] = !pick[c][g][2] && !pick[c][g][3];
        high_pair[c][g][1] = pick[c][g][2] ^ pick[c][g][3];
        high_pair[c][g][2] = pick[c][g][2] && pick[c][g][3];
        pick_count[c][g][0] = low_pair[c][g][0] && high_pair[c][g][0];
        pick_count[c][g][1] = (low_pair[c][g][1] && high_pair[c][g][0]) || (low_pair[c][g][0] && high_pair[c][g][1]);
        pick_count[c][g][2] = (low_pair[c][g][2] && high_pair[c][g][0]) || (low_pair[c][g][1] && high_pair[c][g][1]) || (low_pair[c][g][0] && high_pair[c][g][2]);
        pick_count[c][g][3] = (low_pair[c][g][2] && high_pair[c][g][1]) || (low_pair[c][g][1] && high_pair[c][g][2]);
        pick_count[c][g][4] = low_pair[c][g][2] && high_pair[c][g][2];
      end
    end
  end

  // CREDITS
  // credit <= credit - picks in R4 + returned credit, kept as a thermometer code.
  logic [15:0][3:0]            returned;
  logic [15:0][3:0][DEPTH-1:0] credit_next;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int g = 0; g < BANK_GROUPS; g++) begin
        returned[c][g] = div2_count && credit_valid[c] && (credit_bg[c] == 2'(g));
        credit_next[c][g] = free_above[c][g];
        if (returned[c][g]) begin
          credit_next[c][g] = (free_above[c][g] << 1) | DEPTH'(1);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int g = 0; g < BANK_GROUPS; g++) begin
          credit_above[c][g] <= '1;
          pick_r4[c][g] <= 5'b00001;
        end
      end
    end else begin
      credit_above <= credit_next;
      pick_r4 <= pick_count;
    end
  end

  // IN-FLIGHT COUNTS AND SCORES
  // The done strobe comes late, so both scores are formed and the strobe only selects one.
  logic [15:0][2:0]                picks_r4;
  logic [15:0]                     done_now;
  logic [15:0][INFLIGHT_WIDTH-1:0] inflight;
  logic [15:0][INFLIGHT_WIDTH-1:0] inflight_kept;
  logic [15:0][INFLIGHT_WIDTH-1:0] inflight_next;
  logic [15:0][SUM_WIDTH-1:0]      sum_kept;
  logic [15:0][SUM_WIDTH-1:0]      sum_done;
  logic [15:0][7:0]                score_kept;
  logic [15:0][7:0]                score_done;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      done_now[c] = div2_count && done[c];
      inflight_kept[c] = inflight[c] + INFLIGHT_WIDTH'(picks_r4[c]);
      inflight_next[c] = inflight_kept[c];
      if (done_now[c]) begin
        inflight_next[c] = inflight_kept[c] - INFLIGHT_WIDTH'(1);
      end
      sum_kept[c] = SUM_WIDTH'(part_score[c]) + SUM_WIDTH'({inflight_kept[c], 1'b0});
      sum_done[c] = sum_kept[c] - SUM_WIDTH'(2);
      score_kept[c] = (sum_kept[c] > SUM_WIDTH'(255)) ? 8'd255 : sum_kept[c][7:0];
      score_done[c] = (sum_done[c] > SUM_WIDTH'(255)) ? 8'd255 : sum_done[c][7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picks_r4 <= '0;
      inflight <= '0;
    end else begin
      picks_r4 <= channel_picks;
      inflight <= inflight_next;
    end
  end

  // Scores take no reset, to keep the slow reset flop off the comparator matrix. They load every cycle,
  // also while reset is asserted, and no request reaches R3 before they hold a value.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (done_now[c]) begin
        score[c] <= score_done[c];
      end else begin
        score[c] <= score_kept[c];
      end
    end
  end

endmodule
