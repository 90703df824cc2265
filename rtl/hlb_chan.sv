// Channel partition: four pseudo-channels with their queues, schedulers and tables.
module hlb_chan (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_cfg,
  input  logic rst_cfg_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [hlb_pkg::CHAN_SCAN_CHAINS-1:0] scan_in,
  output logic [hlb_pkg::CHAN_SCAN_CHAINS-1:0] scan_out,
  output logic pc0_cmd_valid,
  input  logic pc0_cmd_ready,
  output logic [71:0] pc0_cmd,
  input  logic pc0_cpl_valid,
  input  logic [39:0] pc0_cpl,
  input  logic [31:0] pc0_sts,
  output logic pc1_cmd_valid,
  input  logic pc1_cmd_ready,
  output logic [71:0] pc1_cmd,
  input  logic pc1_cpl_valid,
  input  logic [39:0] pc1_cpl,
  input  logic [31:0] pc1_sts,
  output logic pc2_cmd_valid,
  input  logic pc2_cmd_ready,
  output logic [71:0] pc2_cmd,
  input  logic pc2_cpl_valid,
  input  logic [39:0] pc2_cpl,
  input  logic [31:0] pc2_sts,
  output logic pc3_cmd_valid,
  input  logic pc3_cmd_ready,
  output logic [71:0] pc3_cmd,
  input  logic pc3_cpl_valid,
  input  logic [39:0] pc3_cpl,
  input  logic [31:0] pc3_sts,
  output logic ctl_clk_div2,
  output logic ctl_clk_div4,
  output logic ctl_rst_n,
  input  logic cfg_in_valid,
  input  logic [7:0] cfg_in_data,
  output logic cfg_out_valid,
  output logic [7:0] cfg_out_data,
  input  logic top_div_sync,
  input  logic top_req0_valid,
  input  logic [86:0] top_req0_data,
  input  logic top_req1_valid,
  input  logic [86:0] top_req1_data,
  input  logic top_req2_valid,
  input  logic [86:0] top_req2_data,
  input  logic top_req3_valid,
  input  logic [86:0] top_req3_data,
  output logic top_cpl0_valid,
  input  logic top_cpl0_ready,
  output logic [9:0] top_cpl0_tag,
  output logic [63:0] top_cpl0_rec,
  output logic top_cpl1_valid,
  input  logic top_cpl1_ready,
  output logic [9:0] top_cpl1_tag,
  output logic [63:0] top_cpl1_rec,
  output logic top_credit0_valid,
  output logic [1:0] top_credit0_bg,
  output logic top_done0,
  output logic [7:0] top_score0,
  output logic top_credit1_valid,
  output logic [1:0] top_credit1_bg,
  output logic top_done1,
  output logic [7:0] top_score1,
  output logic top_credit2_valid,
  output logic [1:0] top_credit2_bg,
  output logic top_done2,
  output logic [7:0] top_score2,
  output logic top_credit3_valid,
  output logic [1:0] top_credit3_bg,
  output logic top_done3,
  output logic [7:0] top_score3
);

  import hlb_pkg::*;

  // RESETS
  logic core_rst_n;
  logic cfg_rst_n;
  logic div_rst_n;

  hlb_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_pin_n(rst_core_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  hlb_reset_sync u_cfg_reset_sync (
    .clk(clk_cfg),
    .rst_pin_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst_n(cfg_rst_n)
  );

  // DIVIDER
  logic clk_div2;
  logic clk_div4;
  logic div2_last;
  logic controller_release_next;

  hlb_divider u_divider (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .div_sync(top_div_sync),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .div2_last(div2_last),
    .rst_div_n(div_rst_n),
    .release_next(controller_release_next)
  );

  assign ctl_clk_div2 = clk_div2;
  assign ctl_clk_div4 = clk_div4;

  // CONTROLLER RESET
  // Released from a clk_div2 register on the partition's own release edge, so the controllers'
  // reset leaves on their own clock and gets the whole command budget. The register is apart from
  // the divider's divided-reset register, which drives the reset tree, to keep the port's load small.
  logic controller_reset_release;

  always_ff @(posedge clk_div2 or negedge core_rst_n) begin
    if (!core_rst_n) begin
      controller_reset_release <= 1'b0;
    end else begin
      controller_reset_release <= controller_release_next;
    end
  end

  assign ctl_rst_n = controller_reset_release;

  // SCAN PORTS
  assign scan_out = '0;

  // CONFIGURATION
  logic [LOCAL_CHANNELS-1:0] unexpected;
  logic [2:0]                lat_shift;
  logic [2:0]                avg_shift;
  logic                      bank_aware;

  hlb_cfg_chan u_cfg (
    .clk_cfg(clk_cfg),
    .rst_cfg_n(cfg_rst_n),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .clk_div2(clk_div2),
    .rst_div_n(div_rst_n),
    .unexpected(unexpected),
    .lat_shift(lat_shift),
    .avg_shift(avg_shift),
    .bank_aware(bank_aware)
  );

  // ISSUE TIME BASE
  logic [15:0] now;

  always_ff @(posedge clk_div2 or negedge div_rst_n) begin
    if (!div_rst_n) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // LANE CAPTURE
  logic [LOCAL_CHANNELS-1:0][REQUESTERS-1:0]                   channel_write;
  logic [REQUESTERS-1:0][LANE_WIDTH-1:LANE_BG_LSB]             lane_data;

  hlb_lane_capture u_lane_capture (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .top_req0_valid(top_req0_valid),
    .top_req0_data(top_req0_data),
    .top_req1_valid(top_req1_valid),
    .top_req1_data(top_req1_data),
    .top_req2_valid(top_req2_valid),
    .top_req2_data(top_req2_data),
    .top_req3_valid(top_req3_valid),
    .top_req3_data(top_req3_data),
    .channel_write(channel_write),
    .lane_data(lane_data)
  );

  // CHANNEL PORTS
  logic        pc_cmd_valid [LOCAL_CHANNELS];
  logic        pc_cmd_ready [LOCAL_CHANNELS];
  logic [71:0] pc_cmd [LOCAL_CHANNELS];
  logic        pc_cpl_valid [LOCAL_CHANNELS];
  logic [39:0] pc_cpl [LOCAL_CHANNELS];
  logic [31:0] pc_sts [LOCAL_CHANNELS];
  logic        credit_valid [LOCAL_CHANNELS];
  logic [1:0]  credit_bg [LOCAL_CHANNELS];
  logic        done [LOCAL_CHANNELS];
  logic [7:0]  score [LOCAL_CHANNELS];

  assign pc0_cmd_valid = pc_cmd_valid[0];
  assign pc1_cmd_valid = pc_cmd_valid[1];
  assign pc2_cmd_valid = pc_cmd_valid[2];
  assign pc3_cmd_valid = pc_cmd_valid[3];
  assign pc0_cmd = pc_cmd[0];
  assign pc1_cmd = pc_cmd[1];
  assign pc2_cmd = pc_cmd[2];
  assign pc3_cmd = pc_cmd[3];
  assign pc_cmd_ready = '{pc0_cmd_ready, pc1_cmd_ready, pc2_cmd_ready, pc3_cmd_ready};
  assign pc_cpl_valid = '{pc0_cpl_valid, pc1_cpl_valid, pc2_cpl_valid, pc3_cpl_valid};
  assign pc_cpl = '{pc0_cpl, pc1_cpl, pc2_cpl, pc3_cpl};
  assign pc_sts = '{pc0_sts, pc1_sts, pc2_sts, pc3_sts};

  assign top_credit0_valid = credit_valid[0];
  assign top_credit1_valid = credit_valid[1];
  assign top_credit2_valid = credit_valid[2];
  assign top_credit3_valid = credit_valid[3];
  assign top_credit0_bg = credit_bg[0];
  assign top_credit1_bg = credit_bg[1];
  assign top_credit2_bg = credit_bg[2];
  assign top_credit3_bg = credit_bg[3];
  assign top_done0 = done[0];
  assign top_done1 = done[1];
  assign top_done2 = done[2];
  assign top_done3 = done[3];
  assign top_score0 = score[0];
  assign top_score1 = score[1];
  assign top_score2 = score[2];
  assign top_score3 = score[3];

  // CHANNEL SLICES
  logic [3:0]  offer_valid;
  logic [3:0]  offer_taken;
  logic [9:0]  offer_rob_tag [LOCAL_CHANNELS];
  logic [63:0] offer_rec [LOCAL_CHANNELS];

  for (genvar c = 0; c < LOCAL_CHANNELS; c++) begin : g_channel
    logic        tag_available;
    logic [4:0]  tag_next;
    logic [15:0] bank_busy;
    logic [15:0] bank_full;
    logic        issue_valid;
    logic [4:0]  issue_tag;
    logic [9:0]  issue_rob_tag;
    logic [15:0] issue_txn;
    logic        issue_write;
    logic [3:0]  issue_bank;
    logic        complete_valid;
    logic [3:0]  complete_bank;
    logic [7:0]  complete_latency;
    logic [5:0]  outstanding;
    logic [11:0] lat_avg;
    logic [7:0]  sts_occupancy;
    logic [7:0]  sts_throttle;

    hlb_chan_cmd u_cmd (
      .clk_core(clk_core),
      .core_rst_n(core_rst_n),
      .clk_div2(clk_div2),
      .div2_rst_n(div_rst_n),
      .test_mode(test_mode),
      .div2_last(div2_last),
      .lane_write(channel_write[c]),
      .lane_data(lane_data),
      .pc_cmd_valid(pc_cmd_valid[c]),
      .pc_cmd_ready(pc_cmd_ready[c]),
      .pc_cmd(pc_cmd[c]),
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
      .credit_valid(credit_valid[c]),
      .credit_bg(credit_bg[c])
    );

    hlb_tstable u_tstable (
      .clk_div2(clk_div2),
      .rst_n(div_rst_n),
      .test_mode(test_mode),
      .now(now),
      .issue_valid(issue_valid),
      .issue_tag(issue_tag),
      .issue_rob_tag(issue_rob_tag),
      .issue_txn(issue_txn),
      .issue_write(issue_write),
      .issue_bank(issue_bank),
      .tag_available(tag_available),
      .tag_next(tag_next),
      .cpl_valid(pc_cpl_valid[c]),
      .cpl(pc_cpl[c]),
      .complete_valid(complete_valid),
      .complete_bank(complete_bank),
      .complete_latency(complete_latency),
      .unexpected(unexpected[c]),
      .done(done[c]),
      .outstanding(outstanding),
      .offer_valid(offer_valid[c]),
      .offer_rob_tag(offer_rob_tag[c]),
      .offer_rec(offer_rec[c]),
      .offer_taken(offer_taken[c])
    );

    hlb_latency u_latency (
      .clk_div2(clk_div2),
      .rst_n(div_rst_n),
      .complete_valid(complete_valid),
      .complete_latency(complete_latency),
      .avg_shift(avg_shift),
      .lat_avg(lat_avg)
    );

    hlb_occupancy u_occupancy (
      .clk_div2(clk_div2),
      .rst_n(div_rst_n),
      .issue_valid(issue_valid),
      .issue_bank(issue_bank),
      .complete_valid(complete_valid),
      .complete_bank(complete_bank),
      .bank_full(bank_full)
    );

    hlb_status u_status (
      .clk_div4(clk_div4),
      .clk_div2(clk_div2),
      .rst_n(div_rst_n),
      .sts(pc_sts[c]),
      .bank_busy(bank_busy),
      .occupancy(sts_occupancy),
      .throttle(sts_throttle)
    );

    hlb_score u_score (
      .clk_div2(clk_div2),
      .rst_n(div_rst_n),
      .lat_avg(lat_avg),
      .lat_shift(lat_shift),
      .occupancy(sts_occupancy),
      .throttle(sts_throttle),
      .outstanding(outstanding),
      .score(score[c])
    );
  end

  // COMPLETION LANES
  hlb_lane_out u_lane_out (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .div2_last(div2_last),
    .offer_valid(offer_valid),
    .offer_rob_tag(offer_rob_tag),
    .offer_rec(offer_rec),
    .offer_taken(offer_taken),
    .top_cpl0_valid(top_cpl0_valid),
    .top_cpl0_ready(top_cpl0_ready),
    .top_cpl0_tag(top_cpl0_tag),
    .top_cpl0_rec(top_cpl0_rec),
    .top_cpl1_valid(top_cpl1_valid),
    .top_cpl1_ready(top_cpl1_ready),
    .top_cpl1_tag(top_cpl1_tag),
    .top_cpl1_rec(top_cpl1_rec)
  );

endmodule
