// Load balancer top level: requester side, steering, reorder buffer and four partitions.
module hlb_top (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_cfg,
  input  logic rst_cfg_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [hlb_pkg::ALL_SCAN_CHAINS-1:0] scan_in,
  output logic [hlb_pkg::ALL_SCAN_CHAINS-1:0] scan_out,
  input  logic rq0_req_valid,
  output logic rq0_req_ready,
  input  logic [95:0] rq0_req_hdr,
  output logic rq0_cpl_valid,
  input  logic rq0_cpl_ready,
  output logic [63:0] rq0_cpl_rec,
  input  logic rq1_req_valid,
  output logic rq1_req_ready,
  input  logic [95:0] rq1_req_hdr,
  output logic rq1_cpl_valid,
  input  logic rq1_cpl_ready,
  output logic [63:0] rq1_cpl_rec,
  input  logic rq2_req_valid,
  output logic rq2_req_ready,
  input  logic [95:0] rq2_req_hdr,
  output logic rq2_cpl_valid,
  input  logic rq2_cpl_ready,
  output logic [63:0] rq2_cpl_rec,
  input  logic rq3_req_valid,
  output logic rq3_req_ready,
  input  logic [95:0] rq3_req_hdr,
  output logic rq3_cpl_valid,
  input  logic rq3_cpl_ready,
  output logic [63:0] rq3_cpl_rec,
  output logic pc00_cmd_valid,
  input  logic pc00_cmd_ready,
  output logic [71:0] pc00_cmd,
  input  logic pc00_cpl_valid,
  input  logic [39:0] pc00_cpl,
  input  logic [31:0] pc00_sts,
  output logic pc01_cmd_valid,
  input  logic pc01_cmd_ready,
  output logic [71:0] pc01_cmd,
  input  logic pc01_cpl_valid,
  input  logic [39:0] pc01_cpl,
  input  logic [31:0] pc01_sts,
  output logic pc02_cmd_valid,
  input  logic pc02_cmd_ready,
  output logic [71:0] pc02_cmd,
  input  logic pc02_cpl_valid,
  input  logic [39:0] pc02_cpl,
  input  logic [31:0] pc02_sts,
  output logic pc03_cmd_valid,
  input  logic pc03_cmd_ready,
  output logic [71:0] pc03_cmd,
  input  logic pc03_cpl_valid,
  input  logic [39:0] pc03_cpl,
  input  logic [31:0] pc03_sts,
  output logic pc04_cmd_valid,
  input  logic pc04_cmd_ready,
  output logic [71:0] pc04_cmd,
  input  logic pc04_cpl_valid,
  input  logic [39:0] pc04_cpl,
  input  logic [31:0] pc04_sts,
  output logic pc05_cmd_valid,
  input  logic pc05_cmd_ready,
  output logic [71:0] pc05_cmd,
  input  logic pc05_cpl_valid,
  input  logic [39:0] pc05_cpl,
  input  logic [31:0] pc05_sts,
  output logic pc06_cmd_valid,
  input  logic pc06_cmd_ready,
  output logic [71:0] pc06_cmd,
  input  logic pc06_cpl_valid,
  input  logic [39:0] pc06_cpl,
  input  logic [31:0] pc06_sts,
  output logic pc07_cmd_valid,
  input  logic pc07_cmd_ready,
  output logic [71:0] pc07_cmd,
  input  logic pc07_cpl_valid,
  input  logic [39:0] pc07_cpl,
  input  logic [31:0] pc07_sts,
  output logic pc08_cmd_valid,
  input  logic pc08_cmd_ready,
  output logic [71:0] pc08_cmd,
  input  logic pc08_cpl_valid,
  input  logic [39:0] pc08_cpl,
  input  logic [31:0] pc08_sts,
  output logic pc09_cmd_valid,
  input  logic pc09_cmd_ready,
  output logic [71:0] pc09_cmd,
  input  logic pc09_cpl_valid,
  input  logic [39:0] pc09_cpl,
  input  logic [31:0] pc09_sts,
  output logic pc10_cmd_valid,
  input  logic pc10_cmd_ready,
  output logic [71:0] pc10_cmd,
  input  logic pc10_cpl_valid,
  input  logic [39:0] pc10_cpl,
  input  logic [31:0] pc10_sts,
  output logic pc11_cmd_valid,
  input  logic pc11_cmd_ready,
  output logic [71:0] pc11_cmd,
  input  logic pc11_cpl_valid,
  input  logic [39:0] pc11_cpl,
  input  logic [31:0] pc11_sts,
  output logic pc12_cmd_valid,
  input  logic pc12_cmd_ready,
  output logic [71:0] pc12_cmd,
  input  logic pc12_cpl_valid,
  input  logic [39:0] pc12_cpl,
  input  logic [31:0] pc12_sts,
  output logic pc13_cmd_valid,
  input  logic pc13_cmd_ready,
  output logic [71:0] pc13_cmd,
  input  logic pc13_cpl_valid,
  input  logic [39:0] pc13_cpl,
  input  logic [31:0] pc13_sts,
  output logic pc14_cmd_valid,
  input  logic pc14_cmd_ready,
  output logic [71:0] pc14_cmd,
  input  logic pc14_cpl_valid,
  input  logic [39:0] pc14_cpl,
  input  logic [31:0] pc14_sts,
  output logic pc15_cmd_valid,
  input  logic pc15_cmd_ready,
  output logic [71:0] pc15_cmd,
  input  logic pc15_cpl_valid,
  input  logic [39:0] pc15_cpl,
  input  logic [31:0] pc15_sts,
  output logic ctl0_clk_div2,
  output logic ctl0_clk_div4,
  output logic ctl0_rst_n,
  output logic ctl1_clk_div2,
  output logic ctl1_clk_div4,
  output logic ctl1_rst_n,
  output logic ctl2_clk_div2,
  output logic ctl2_clk_div4,
  output logic ctl2_rst_n,
  output logic ctl3_clk_div2,
  output logic ctl3_clk_div4,
  output logic ctl3_rst_n,
  input  logic cfg_in_valid,
  input  logic [7:0] cfg_in_data,
  output logic cfg_out_valid,
  output logic [7:0] cfg_out_data
);

  import hlb_pkg::*;

  logic core_rst_n;
  logic cfg_rst_n;

  logic div_sync;
  logic div2_count;
  logic start_done;

  // Partition side
  logic [15:0]       credit_valid_in;
  logic [31:0]       credit_bg_in;
  logic [15:0]       done_in;
  logic [127:0]      score_in;
  logic [15:0]       credit_valid;
  logic [31:0]       credit_bg;
  logic [15:0]       done;
  logic [127:0]      part_score;

  logic [3:0]        lane0_valid;
  logic [3:0]        lane1_valid;
  logic [3:0]        lane2_valid;
  logic [3:0]        lane3_valid;
  logic [86:0]       lane0_data;
  logic [86:0]       lane1_data;
  logic [86:0]       lane2_data;
  logic [86:0]       lane3_data;

  logic [7:0]        cpl_valid;  // lane 2q+k is top_cpl{k} of u_chan{q}
  logic [7:0]        cpl_ready;
  logic [7:0][9:0]   cpl_tag;
  logic [7:0][63:0]  cpl_rec;
  logic [7:0][3:0]   head_request;
  logic [7:0][7:0]   head_slot;
  logic [7:0][61:0]  head_rec;
  logic [7:0]        head_pop;

  logic [3:0]        west_valid;  // per requester
  logic [3:0][7:0]   west_slot;
  logic [3:0][63:0]  west_rec;
  logic [3:0]        west_take;
  logic [3:0]        east_valid;
  logic [3:0][7:0]   east_slot;
  logic [3:0][63:0]  east_rec;
  logic [3:0]        east_take;

  logic [3:0]        rob_alloc;
  logic [3:0][7:0]   rob_slot;
  logic [3:0]        rob_room;

  // Configuration
  logic              ring_valid [PARTITIONS];  // into u_chan{q}
  logic [7:0]        ring_data [PARTITIONS];
  logic              reg_write;
  logic [7:0]        reg_addr;
  logic [7:0]        reg_wdata;
  logic [7:0]        reg_rdata;
  logic              cfg_mask_write;
  logic [5:0]        cfg_mask_index;
  logic [15:0]       cfg_mask_value;
  logic [63:0]       cfg_pin;
  logic              cfg_rewrite_enable;
  logic [7:0]        cfg_hysteresis;
  logic [5:0]        cfg_read_index;
  logic [15:0]       cfg_read_mask;
  logic              mask_error;

  // RESETS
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

  // PHASE AND START-UP
  hlb_phase u_phase (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .div_sync(div_sync),
    .div2_count(div2_count),
    .start_done(start_done)
  );

  // STEERING
  hlb_steer_path u_steer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .start_done(start_done),
    .rq0_req_valid(rq0_req_valid),
    .rq0_req_ready(rq0_req_ready),
    .rq0_req_hdr(rq0_req_hdr),
    .rq1_req_valid(rq1_req_valid),
    .rq1_req_ready(rq1_req_ready),
    .rq1_req_hdr(rq1_req_hdr),
    .rq2_req_valid(rq2_req_valid),
    .rq2_req_ready(rq2_req_ready),
    .rq2_req_hdr(rq2_req_hdr),
    .rq3_req_valid(rq3_req_valid),
    .rq3_req_ready(rq3_req_ready),
    .rq3_req_hdr(rq3_req_hdr),
    .rob_alloc(rob_alloc),
    .rob_slot0(rob_slot[0]),
    .rob_slot1(rob_slot[1]),
    .rob_slot2(rob_slot[2]),
    .rob_slot3(rob_slot[3]),
    .rob_room(rob_room),
    .lane0_valid(lane0_valid),
    .lane0_data(lane0_data),
    .lane1_valid(lane1_valid),
    .lane1_data(lane1_data),
    .lane2_valid(lane2_valid),
    .lane2_data(lane2_data),
    .lane3_valid(lane3_valid),
    .lane3_data(lane3_data),
    .credit_valid(credit_valid),
    .credit_bg(credit_bg),
    .done(done),
    .part_score(part_score),
    .div2_count(div2_count),
    .cfg_mask_write(cfg_mask_write),
    .cfg_mask_index(cfg_mask_index),
    .cfg_mask_value(cfg_mask_value),
    .cfg_pin(cfg_pin),
    .cfg_rewrite_enable(cfg_rewrite_enable),
    .cfg_hysteresis(cfg_hysteresis),
    .cfg_read_index(cfg_read_index),
    .cfg_read_mask(cfg_read_mask),
    .mask_error(mask_error),
    // The top score vector is used inside the steering block only
    // verilator lint_off PINCONNECTEMPTY
    .top_score_out()
    // verilator lint_on PINCONNECTEMPTY
  );

  // CREDIT, DONE AND SCORE CAPTURE
  // These arrive from clk_div2 registers that change at the start of phases 1 and 3.
  // The steering block counts credits and done strobes only when div2_count is high.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit_valid <= 16'd0;
      done <= 16'd0;
    end else begin
      credit_valid <= credit_valid_in;
      done <= done_in;
    end
  end

  always_ff @(posedge clk_core) begin
    credit_bg <= credit_bg_in;
    part_score <= score_in;
  end

  // COMPLETION LANES
  for (genvar lane = 0; lane < 2 * PARTITIONS; lane++) begin : g_lane
    hlb_cpl_lane u_lane (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .lane_valid(cpl_valid[lane]),
      .lane_ready(cpl_ready[lane]),
      .lane_tag(cpl_tag[lane]),
      .lane_rec(cpl_rec[lane]),
      .head_request(head_request[lane]),
      .head_slot(head_slot[lane]),
      .head_rec(head_rec[lane]),
      .head_pop(head_pop[lane])
    );
  end

  hlb_cpl_merge #(
    .FIRST_PARTITION(0)
  ) u_west_merge (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .head_request(head_request[3:0]),
    .head_slot(head_slot[3:0]),
    .head_rec(head_rec[3:0]),
    .head_pop(head_pop[3:0]),
    .out_valid(west_valid),
    .out_slot(west_slot),
    .out_rec(west_rec),
    .out_take(west_take)
  );

  hlb_cpl_merge #(
    .FIRST_PARTITION(2)
  ) u_east_merge (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .head_request(head_request[7:4]),
    .head_slot(head_slot[7:4]),
    .head_rec(head_rec[7:4]),
    .head_pop(head_pop[7:4]),
    .out_valid(east_valid),
    .out_slot(east_slot),
    .out_rec(east_rec),
    .out_take(east_take)
  );

  // REORDER BUFFERS

  hlb_rob u_rob0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .alloc(rob_alloc[0]),
    .alloc_slot(rob_slot[0]),
    .room(rob_room[0]),
    .west_valid(west_valid[0]),
    .west_slot(west_slot[0]),
    .west_rec(west_rec[0]),
    .west_take(west_take[0]),
    .east_valid(east_valid[0]),
    .east_slot(east_slot[0]),
    .east_rec(east_rec[0]),
    .east_take(east_take[0]),
    .cpl_valid(rq0_cpl_valid),
    .cpl_ready(rq0_cpl_ready),
    .cpl_rec(rq0_cpl_rec)
  );

  hlb_rob u_rob1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .alloc(rob_alloc[1]),
    .alloc_slot(rob_slot[1]),
    .room(rob_room[1]),
    .west_valid(west_valid[1]),
    .west_slot(west_slot[1]),
    .west_rec(west_rec[1]),
    .west_take(west_take[1]),
    .east_valid(east_valid[1]),
    .east_slot(east_slot[1]),
    .east_rec(east_rec[1]),
    .east_take(east_take[1]),
    .cpl_valid(rq1_cpl_valid),
    .cpl_ready(rq1_cpl_ready),
    .cpl_rec(rq1_cpl_rec)
  );

  hlb_rob u_rob2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .alloc(rob_alloc[2]),
    .alloc_slot(rob_slot[2]),
    .room(rob_room[2]),
    .west_valid(west_valid[2]),
    .west_slot(west_slot[2]),
    .west_rec(west_rec[2]),
    .west_take(west_take[2]),
    .east_valid(east_valid[2]),
    .east_slot(east_slot[2]),
    .east_rec(east_rec[2]),
    .east_take(east_take[2]),
    .cpl_valid(rq2_cpl_valid),
    .cpl_ready(rq2_cpl_ready),
    .cpl_rec(rq2_cpl_rec)
  );

  hlb_rob u_rob3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .alloc(rob_alloc[3]),
    .alloc_slot(rob_slot[3]),
    .room(rob_room[3]),
    .west_valid(west_valid[3]),
    .west_slot(west_slot[3]),
    .west_rec(west_rec[3]),
    .west_take(west_take[3]),
    .east_valid(east_valid[3]),
    .east_slot(east_slot[3]),
    .east_rec(east_rec[3]),
    .east_take(east_take[3]),
    .cpl_valid(rq3_cpl_valid),
    .cpl_ready(rq3_cpl_ready),
    .cpl_rec(rq3_cpl_rec)
  );

  // CONFIGURATION RING
  hlb_ring_node u_ring_node (
    .clk_cfg(clk_cfg),
    .rst_cfg_n(cfg_rst_n),
    .in_valid(cfg_in_valid),
    .in_data(cfg_in_data),
    .out_valid(ring_valid[0]),
    .out_data(ring_data[0]),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  hlb_cfg_top u_cfg (
    .clk_cfg(clk_cfg),
    .cfg_rst_n(cfg_rst_n),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .mask_write(cfg_mask_write),
    .mask_index(cfg_mask_index),
    .mask_value(cfg_mask_value),
    .pin(cfg_pin),
    .rewrite_enable(cfg_rewrite_enable),
    .hysteresis(cfg_hysteresis),
    .read_index(cfg_read_index),
    .read_mask(cfg_read_mask),
    .mask_error(mask_error)
  );

  // SCAN
  // The top's own chains are stitched in the layout, so their inputs are unused and their
  // outputs are tied low here.
  // verilator lint_off UNUSEDSIGNAL
  logic [TOP_SCAN_CHAINS-1:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in = scan_in[TOP_SCAN_CHAINS-1:0];
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // PARTITIONS

  hlb_chan u_chan0 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:4]),
    .scan_out(scan_out[11:4]),
    .pc0_cmd_valid(pc00_cmd_valid),
    .pc0_cmd_ready(pc00_cmd_ready),
    .pc0_cmd(pc00_cmd),
    .pc0_cpl_valid(pc00_cpl_valid),
    .pc0_cpl(pc00_cpl),
    .pc0_sts(pc00_sts),
    .pc1_cmd_valid(pc01_cmd_valid),
    .pc1_cmd_ready(pc01_cmd_ready),
    .pc1_cmd(pc01_cmd),
    .pc1_cpl_valid(pc01_cpl_valid),
    .pc1_cpl(pc01_cpl),
    .pc1_sts(pc01_sts),
    .pc2_cmd_valid(pc02_cmd_valid),
    .pc2_cmd_ready(pc02_cmd_ready),
    .pc2_cmd(pc02_cmd),
    .pc2_cpl_valid(pc02_cpl_valid),
    .pc2_cpl(pc02_cpl),
    .pc2_sts(pc02_sts),
    .pc3_cmd_valid(pc03_cmd_valid),
    .pc3_cmd_ready(pc03_cmd_ready),
    .pc3_cmd(pc03_cmd),
    .pc3_cpl_valid(pc03_cpl_valid),
    .pc3_cpl(pc03_cpl),
    .pc3_sts(pc03_sts),
    .ctl_clk_div2(ctl0_clk_div2),
    .ctl_clk_div4(ctl0_clk_div4),
    .ctl_rst_n(ctl0_rst_n),
    .cfg_in_valid(ring_valid[0]),
    .cfg_in_data(ring_data[0]),
    .cfg_out_valid(ring_valid[1]),
    .cfg_out_data(ring_data[1]),
    .top_div_sync(div_sync),
    .top_req0_valid(lane0_valid[0]),
    .top_req0_data(lane0_data),
    .top_req1_valid(lane1_valid[0]),
    .top_req1_data(lane1_data),
    .top_req2_valid(lane2_valid[0]),
    .top_req2_data(lane2_data),
    .top_req3_valid(lane3_valid[0]),
    .top_req3_data(lane3_data),
    .top_cpl0_valid(cpl_valid[0]),
    .top_cpl0_ready(cpl_ready[0]),
    .top_cpl0_tag(cpl_tag[0]),
    .top_cpl0_rec(cpl_rec[0]),
    .top_cpl1_valid(cpl_valid[1]),
    .top_cpl1_ready(cpl_ready[1]),
    .top_cpl1_tag(cpl_tag[1]),
    .top_cpl1_rec(cpl_rec[1]),
    .top_credit0_valid(credit_valid_in[0]),
    .top_credit0_bg(credit_bg_in[1:0]),
    .top_done0(done_in[0]),
    .top_score0(score_in[7:0]),
    .top_credit1_valid(credit_valid_in[1]),
    .top_credit1_bg(credit_bg_in[3:2]),
    .top_done1(done_in[1]),
    .top_score1(score_in[15:8]),
    .top_credit2_valid(credit_valid_in[2]),
    .top_credit2_bg(credit_bg_in[5:4]),
    .top_done2(done_in[2]),
    .top_score2(score_in[23:16]),
    .top_credit3_valid(credit_valid_in[3]),
    .top_credit3_bg(credit_bg_in[7:6]),
    .top_done3(done_in[3]),
    .top_score3(score_in[31:24])
  );

  hlb_chan u_chan1 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:12]),
    .scan_out(scan_out[19:12]),
    .pc0_cmd_valid(pc04_cmd_valid),
    .pc0_cmd_ready(pc04_cmd_ready),
    .pc0_cmd(pc04_cmd),
    .pc0_cpl_valid(pc04_cpl_valid),
    .pc0_cpl(pc04_cpl),
    .pc0_sts(pc04_sts),
    .pc1_cmd_valid(pc05_cmd_valid),
    .pc1_cmd_ready(pc05_cmd_ready),
    .pc1_cmd(pc05_cmd),
    .pc1_cpl_valid(pc05_cpl_valid),
    .pc1_cpl(pc05_cpl),
    .pc1_sts(pc05_sts),
    .pc2_cmd_valid(pc06_cmd_valid),
    .pc2_cmd_ready(pc06_cmd_ready),
    .pc2_cmd(pc06_cmd),
    .pc2_cpl_valid(pc06_cpl_valid),
    .pc2_cpl(pc06_cpl),
    .pc2_sts(pc06_sts),
    .pc3_cmd_valid(pc07_cmd_valid),
    .pc3_cmd_ready(pc07_cmd_ready),
    .pc3_cmd(pc07_cmd),
    .pc3_cpl_valid(pc07_cpl_valid),
    .pc3_cpl(pc07_cpl),
    .pc3_sts(pc07_sts),
    .ctl_clk_div2(ctl1_clk_div2),
    .ctl_clk_div4(ctl1_clk_div4),
    .ctl_rst_n(ctl1_rst_n),
    .cfg_in_valid(ring_valid[1]),
    .cfg_in_data(ring_data[1]),
    .cfg_out_valid(ring_valid[2]),
    .cfg_out_data(ring_data[2]),
    .top_div_sync(div_sync),
    .top_req0_valid(lane0_valid[1]),
    .top_req0_data(lane0_data),
    .top_req1_valid(lane1_valid[1]),
    .top_req1_data(lane1_data),
    .top_req2_valid(lane2_valid[1]),
    .top_req2_data(lane2_data),
    .top_req3_valid(lane3_valid[1]),
    .top_req3_data(lane3_data),
    .top_cpl0_valid(cpl_valid[2]),
    .top_cpl0_ready(cpl_ready[2]),
    .top_cpl0_tag(cpl_tag[2]),
    .top_cpl0_rec(cpl_rec[2]),
    .top_cpl1_valid(cpl_valid[3]),
    .top_cpl1_ready(cpl_ready[3]),
    .top_cpl1_tag(cpl_tag[3]),
    .top_cpl1_rec(cpl_rec[3]),
    .top_credit0_valid(credit_valid_in[4]),
    .top_credit0_bg(credit_bg_in[9:8]),
    .top_done0(done_in[4]),
    .top_score0(score_in[39:32]),
    .top_credit1_valid(credit_valid_in[5]),
    .top_credit1_bg(credit_bg_in[11:10]),
    .top_done1(done_in[5]),
    .top_score1(score_in[47:40]),
    .top_credit2_valid(credit_valid_in[6]),
    .top_credit2_bg(credit_bg_in[13:12]),
    .top_done2(done_in[6]),
    .top_score2(score_in[55:48]),
    .top_credit3_valid(credit_valid_in[7]),
    .top_credit3_bg(credit_bg_in[15:14]),
    .top_done3(done_in[7]),
    .top_score3(score_in[63:56])
  );

  hlb_chan u_chan2 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[27:20]),
    .scan_out(scan_out[27:20]),
    .pc0_cmd_valid(pc08_cmd_valid),
    .pc0_cmd_ready(pc08_cmd_ready),
    .pc0_cmd(pc08_cmd),
    .pc0_cpl_valid(pc08_cpl_valid),
    .pc0_cpl(pc08_cpl),
    .pc0_sts(pc08_sts),
    .pc1_cmd_valid(pc09_cmd_valid),
    .pc1_cmd_ready(pc09_cmd_ready),
    .pc1_cmd(pc09_cmd),
    .pc1_cpl_valid(pc09_cpl_valid),
    .pc1_cpl(pc09_cpl),
    .pc1_sts(pc09_sts),
    .pc2_cmd_valid(pc10_cmd_valid),
    .pc2_cmd_ready(pc10_cmd_ready),
    .pc2_cmd(pc10_cmd),
    .pc2_cpl_valid(pc10_cpl_valid),
    .pc2_cpl(pc10_cpl),
    .pc2_sts(pc10_sts),
    .pc3_cmd_valid(pc11_cmd_valid),
    .pc3_cmd_ready(pc11_cmd_ready),
    .pc3_cmd(pc11_cmd),
    .pc3_cpl_valid(pc11_cpl_valid),
    .pc3_cpl(pc11_cpl),
    .pc3_sts(pc11_sts),
    .ctl_clk_div2(ctl2_clk_div2),
    .ctl_clk_div4(ctl2_clk_div4),
    .ctl_rst_n(ctl2_rst_n),
    .cfg_in_valid(ring_valid[2]),
    .cfg_in_data(ring_data[2]),
    .cfg_out_valid(ring_valid[3]),
    .cfg_out_data(ring_data[3]),
    .top_div_sync(div_sync),
    .top_req0_valid(lane0_valid[2]),
    .top_req0_data(lane0_data),
    .top_req1_valid(lane1_valid[2]),
    .top_req1_data(lane1_data),
    .top_req2_valid(lane2_valid[2]),
    .top_req2_data(lane2_data),
    .top_req3_valid(lane3_valid[2]),
    .top_req3_data(lane3_data),
    .top_cpl0_valid(cpl_valid[4]),
    .top_cpl0_ready(cpl_ready[4]),
    .top_cpl0_tag(cpl_tag[4]),
    .top_cpl0_rec(cpl_rec[4]),
    .top_cpl1_valid(cpl_valid[5]),
    .top_cpl1_ready(cpl_ready[5]),
    .top_cpl1_tag(cpl_tag[5]),
    .top_cpl1_rec(cpl_rec[5]),
    .top_credit0_valid(credit_valid_in[8]),
    .top_credit0_bg(credit_bg_in[17:16]),
    .top_done0(done_in[8]),
    .top_score0(score_in[71:64]),
    .top_credit1_valid(credit_valid_in[9]),
    .top_credit1_bg(credit_bg_in[19:18]),
    .top_done1(done_in[9]),
    .top_score1(score_in[79:72]),
    .top_credit2_valid(credit_valid_in[10]),
    .top_credit2_bg(credit_bg_in[21:20]),
    .top_done2(done_in[10]),
    .top_score2(score_in[87:80]),
    .top_credit3_valid(credit_valid_in[11]),
    .top_credit3_bg(credit_bg_in[23:22]),
    .top_done3(done_in[11]),
    .top_score3(score_in[95:88])
  );

  hlb_chan u_chan3 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[35:28]),
    .scan_out(scan_out[35:28]),
    .pc0_cmd_valid(pc12_cmd_valid),
    .pc0_cmd_ready(pc12_cmd_ready),
    .pc0_cmd(pc12_cmd),
    .pc0_cpl_valid(pc12_cpl_valid),
    .pc0_cpl(pc12_cpl),
    .pc0_sts(pc12_sts),
    .pc1_cmd_valid(pc13_cmd_valid),
    .pc1_cmd_ready(pc13_cmd_ready),
    .pc1_cmd(pc13_cmd),
    .pc1_cpl_valid(pc13_cpl_valid),
    .pc1_cpl(pc13_cpl),
    .pc1_sts(pc13_sts),
    .pc2_cmd_valid(pc14_cmd_valid),
    .pc2_cmd_ready(pc14_cmd_ready),
    .pc2_cmd(pc14_cmd),
    .pc2_cpl_valid(pc14_cpl_valid),
    .pc2_cpl(pc14_cpl),
    .pc2_sts(pc14_sts),
    .pc3_cmd_valid(pc15_cmd_valid),
    .pc3_cmd_ready(pc15_cmd_ready),
    .pc3_cmd(pc15_cmd),
    .pc3_cpl_valid(pc15_cpl_valid),
    .pc3_cpl(pc15_cpl),
    .pc3_sts(pc15_sts),
    .ctl_clk_div2(ctl3_clk_div2),
    .ctl_clk_div4(ctl3_clk_div4),
    .ctl_rst_n(ctl3_rst_n),
    .cfg_in_valid(ring_valid[3]),
    .cfg_in_data(ring_data[3]),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .top_div_sync(div_sync),
    .top_req0_valid(lane0_valid[3]),
    .top_req0_data(lane0_data),
    .top_req1_valid(lane1_valid[3]),
    .top_req1_data(lane1_data),
    .top_req2_valid(lane2_valid[3]),
    .top_req2_data(lane2_data),
    .top_req3_valid(lane3_valid[3]),
    .top_req3_data(lane3_data),
    .top_cpl0_valid(cpl_valid[6]),
    .top_cpl0_ready(cpl_ready[6]),
    .top_cpl0_tag(cpl_tag[6]),
    .top_cpl0_rec(cpl_rec[6]),
    .top_cpl1_valid(cpl_valid[7]),
    .top_cpl1_ready(cpl_ready[7]),
    .top_cpl1_tag(cpl_tag[7]),
    .top_cpl1_rec(cpl_rec[7]),
    .top_credit0_valid(credit_valid_in[12]),
    .top_credit0_bg(credit_bg_in[25:24]),
    .top_done0(done_in[12]),
    .top_score0(score_in[103:96]),
    .top_credit1_valid(credit_valid_in[13]),
    .top_credit1_bg(credit_bg_in[27:26]),
    .top_done1(done_in[13]),
    .top_score1(score_in[111:104]),
    .top_credit2_valid(credit_valid_in[14]),
    .top_credit2_bg(credit_bg_in[29:28]),
    .top_done2(done_in[14]),
    .top_score2(score_in[119:112]),
    .top_credit3_valid(credit_valid_in[15]),
    .top_credit3_bg(credit_bg_in[31:30]),
    .top_done3(done_in[15]),
    .top_score3(score_in[127:120])
  );

endmodule
