// Request path of the top level from the requester ports to the partition lanes (R0 to R4).
module hlb_steer_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_done,
  input  logic         rq0_req_valid,
  output logic         rq0_req_ready,
  input  logic [95:0]  rq0_req_hdr,
  input  logic         rq1_req_valid,
  output logic         rq1_req_ready,
  input  logic [95:0]  rq1_req_hdr,
  input  logic         rq2_req_valid,
  output logic         rq2_req_ready,
  input  logic [95:0]  rq2_req_hdr,
  input  logic         rq3_req_valid,
  output logic         rq3_req_ready,
  input  logic [95:0]  rq3_req_hdr,
  output logic [3:0]   rob_alloc,
  input  logic [7:0]   rob_slot0,
  input  logic [7:0]   rob_slot1,
  input  logic [7:0]   rob_slot2,
  input  logic [7:0]   rob_slot3,
  input  logic [3:0]   rob_room,
  output logic [3:0]   lane0_valid,
  output logic [86:0]  lane0_data,
  output logic [3:0]   lane1_valid,
  output logic [86:0]  lane1_data,
  output logic [3:0]   lane2_valid,
  output logic [86:0]  lane2_data,
  output logic [3:0]   lane3_valid,
  output logic [86:0]  lane3_data,
  input  logic [15:0]  credit_valid,
  input  logic [31:0]  credit_bg,
  input  logic [15:0]  done,
  input  logic [127:0] part_score,
  input  logic         div2_count,
  input  logic         cfg_mask_write,
  input  logic [5:0]   cfg_mask_index,
  input  logic [15:0]  cfg_mask_value,
  input  logic [63:0]  cfg_pin,
  input  logic         cfg_rewrite_enable,
  input  logic [7:0]   cfg_hysteresis,
  input  logic [5:0]   cfg_read_index,
  output logic [15:0]  cfg_read_mask,
  output logic         mask_error,
  output logic [127:0] top_score_out
);

  logic [3:0]       req_valid;
  logic [3:0]       req_ready;
  logic [3:0][95:0] req_hdr;
  logic [3:0][7:0]  rob_slot;
  logic [3:0]       r2_valid;
  logic [3:0]       r2_ready;
  logic [3:0][82:0] r2_request;
  logic [3:0][5:0]  r2_window;
  logic [3:0]       r2_direct;
  logic [3:0][3:0]  r2_channel;
  logic [3:0][15:0] table_mask;
  logic [3:0][15:0] r2_mask;
  logic [3:0][3:0]  lane_valid;
  logic [3:0][86:0] lane_data;
  logic [15:0][7:0] score;

  // REQUESTER PORTS
  assign req_valid[0] = rq0_req_valid;
  assign req_valid[1] = rq1_req_valid;
  assign req_valid[2] = rq2_req_valid;
  assign req_valid[3] = rq3_req_valid;
  assign rq0_req_ready = req_ready[0];
  assign rq1_req_ready = req_ready[1];
  assign rq2_req_ready = req_ready[2];
  assign rq3_req_ready = req_ready[3];
  assign req_hdr[0] = rq0_req_hdr;
  assign req_hdr[1] = rq1_req_hdr;
  assign req_hdr[2] = rq2_req_hdr;
  assign req_hdr[3] = rq3_req_hdr;
  assign rob_slot[0] = rob_slot0;
  assign rob_slot[1] = rob_slot1;
  assign rob_slot[2] = rob_slot2;
  assign rob_slot[3] = rob_slot3;

  // R0 AND R1
  for (genvar r = 0; r < 4; r++) begin : g_ingress
    hlb_ingress u_ingress (
      .clk         (clk),
      .rst_n       (rst_n),
      .start_done  (start_done),
      .req_valid   (req_valid[r]),
      .req_ready   (req_ready[r]),
      .req_hdr     (req_hdr[r]),
      .rob_alloc   (rob_alloc[r]),
      .rob_slot    (rob_slot[r]),
      .rob_room    (rob_room[r]),
      .out_valid   (r2_valid[r]),
      .out_ready   (r2_ready[r]),
      .out_request (r2_request[r]),
      .out_window  (r2_window[r]),
      .out_direct  (r2_direct[r]),
      .out_channel (r2_channel[r])
    );
  end

  // R2 WINDOW READ
  hlb_window_table u_window_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .read_index         (r2_window),
    .read_mask          (table_mask),
    .cfg_mask_write     (cfg_mask_write),
    .cfg_mask_index     (cfg_mask_index),
    .cfg_mask_value     (cfg_mask_value),
    .cfg_pin            (cfg_pin),
    .cfg_rewrite_enable (cfg_rewrite_enable),
    .cfg_hysteresis     (cfg_hysteresis),
    .cfg_read_index     (cfg_read_index),
    .cfg_read_mask      (cfg_read_mask),
    .mask_error         (mask_error),
    .score              (score)
  );

  for (genvar r = 0; r < 4; r++) begin : g_direct
    assign r2_mask[r] = r2_direct[r] ? (16'd1 << r2_channel[r]) : table_mask[r];
  end

  // R3 AND R4
  hlb_steer_loop u_steer_loop (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (r2_valid),
    .in_ready     (r2_ready),
    .in_mask      (r2_mask),
    .in_request   (r2_request),
    .credit_valid (credit_valid),
    .credit_bg    (credit_bg),
    .done         (done),
    .part_score   (part_score),
    .div2_count   (div2_count),
    .lane_valid   (lane_valid),
    .lane_data    (lane_data),
    .score        (score)
  );

  // LANES
  assign lane0_valid = lane_valid[0];
  assign lane1_valid = lane_valid[1];
  assign lane2_valid = lane_valid[2];
  assign lane3_valid = lane_valid[3];
  assign lane0_data = lane_data[0];
  assign lane1_data = lane_data[1];
  assign lane2_data = lane_data[2];
  assign lane3_data = lane_data[3];

  assign top_score_out = score;

endmodule
