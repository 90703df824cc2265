// Command side of one pseudo-channel: bank-group queues, scheduler and command register.
module hlb_chan_cmd #(
  parameter int DEPTH = hlb_pkg::BG_QUEUE_DEPTH
) (
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic clk_div2,
  input  logic div2_rst_n,
  input  logic test_mode,
  input  logic div2_last,
  input  logic [hlb_pkg::REQUESTERS-1:0] lane_write,
  input  logic [hlb_pkg::REQUESTERS-1:0][hlb_pkg::LANE_WIDTH-1:hlb_pkg::LANE_BG_LSB] lane_data,
  output logic pc_cmd_valid,
  input  logic pc_cmd_ready,
  output logic [hlb_pkg::CMD_WIDTH-1:0] pc_cmd,
  input  logic tag_available,
  input  logic [4:0] tag_next,
  input  logic [hlb_pkg::BANKS-1:0] bank_busy,
  input  logic [hlb_pkg::BANKS-1:0] bank_full,
  input  logic bank_aware,
  output logic issue_valid,
  output logic [4:0] issue_tag,
  output logic [hlb_pkg::ROB_TAG_WIDTH-1:0] issue_rob_tag,
  output logic [15:0] issue_txn,
  output logic issue_write,
  output logic [3:0] issue_bank,
  output logic credit_valid,
  output logic [1:0] credit_bg
);

  import hlb_pkg::*;

  // Queue entries hold the lane payload above the bank group.
  localparam int ENTRY_WIDTH = LANE_WIDTH - LANE_BANK_LSB;
  localparam int BANK_LSB = LANE_BANK_LSB - LANE_BANK_LSB;
  localparam int ROW_LSB = LANE_ROW_LSB - LANE_BANK_LSB;
  localparam int COL_LSB = LANE_COL_LSB - LANE_BANK_LSB;
  localparam int WRITE_BIT = LANE_WRITE - LANE_BANK_LSB;
  localparam int DIRECT_BIT = LANE_DIRECT - LANE_BANK_LSB;
  localparam int HANDLE_LSB = LANE_HANDLE_LSB - LANE_BANK_LSB;
  localparam int ROB_LSB = LANE_ROB_LSB - LANE_BANK_LSB;
  localparam int TXN_LSB = LANE_TXN_LSB - LANE_BANK_LSB;

  logic [BANK_GROUPS-1:0][REQUESTERS-1:0] queue_write;
  logic [REQUESTERS-1:0][ENTRY_WIDTH-1:0] queue_data;
  logic [BANK_GROUPS-1:0] head_valid;
  logic [BANK_GROUPS-1:0][ENTRY_WIDTH-1:0] head_data;
  logic [BANK_GROUPS-1:0][1:0] head_bank;
  logic [BANK_GROUPS-1:0] pop;
  logic command_held;
  logic issue;
  logic [1:0] grant_group;
  logic [ENTRY_WIDTH-1:0] selected;

  // QUEUE WRITES
  always_comb begin
    for (int group = 0; group < BANK_GROUPS; group++) begin
      for (int lane = 0; lane < REQUESTERS; lane++) begin
        queue_write[group][lane] = lane_write[lane]
                                 & (lane_data[lane][LANE_BG_LSB +: 2] == 2'(group));
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < REQUESTERS; lane++) begin
      queue_data[lane] = lane_data[lane][LANE_WIDTH-1:LANE_BANK_LSB];
    end
  end

  // BANK-GROUP QUEUES
  for (genvar group = 0; group < BANK_GROUPS; group++) begin : g_queue
    hlb_bgq #(
      .DEPTH(DEPTH),
      .WIDTH(ENTRY_WIDTH),
      .BANK_LSB(BANK_LSB)
    ) u_bgq (
      .clk_core(clk_core),
      .core_rst_n(core_rst_n),
      .clk_div2(clk_div2),
      .div2_rst_n(div2_rst_n),
      .test_mode(test_mode),
      .div2_last(div2_last),
      .write_valid(queue_write[group]),
      .write_data(queue_data),
      .pop(pop[group]),
      .head_valid(head_valid[group]),
      .head_bank(head_bank[group]),
      .head_data(head_data[group])
    );
  end

  // SCHEDULER
  assign command_held = pc_cmd_valid & !pc_cmd_ready;

  hlb_sched u_sched (
    .clk_div2(clk_div2),
    .div2_rst_n(div2_rst_n),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .bank_busy(bank_busy),
    .bank_full(bank_full),
    .bank_aware(bank_aware),
    .issue_allowed(tag_available & !command_held),
    .issue(issue),
    .grant(pop),
    .grant_group(grant_group)
  );

  assign selected = head_data[grant_group];

  // ISSUE TO THE TIMESTAMP TABLE
  // These are valid in the cycle before the edge that loads pc_cmd, so the table writes its
  // entry on that same edge.
  assign issue_valid = issue;
  assign issue_tag = tag_next;
  assign issue_rob_tag = selected[ROB_LSB +: ROB_TAG_WIDTH];
  assign issue_txn = selected[TXN_LSB +: 16];
  assign issue_write = selected[WRITE_BIT];
  assign issue_bank = {grant_group, selected[BANK_LSB +: 2]};

  // COMMAND REGISTER
  always_ff @(posedge clk_div2 or negedge div2_rst_n) begin
    if (!div2_rst_n) begin
      pc_cmd_valid <= 1'b0;
    end else if (issue) begin
      pc_cmd_valid <= 1'b1;
    end else if (pc_cmd_ready) begin
      pc_cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (issue) begin
      pc_cmd[CMD_TAG_LSB +: 5] <= tag_next;
      pc_cmd[CMD_WRITE] <= selected[WRITE_BIT];
      pc_cmd[CMD_BG_LSB +: 2] <= grant_group;
      pc_cmd[CMD_BANK_LSB +: 2] <= selected[BANK_LSB +: 2];
      pc_cmd[CMD_ROW_LSB +: 15] <= selected[ROW_LSB +: 15];
      pc_cmd[CMD_COL_LSB +: 6] <= selected[COL_LSB +: 6];
      pc_cmd[CMD_DIRECT] <= selected[DIRECT_BIT];
      pc_cmd[CMD_HANDLE_LSB +: 32] <= selected[HANDLE_LSB +: 32];
      pc_cmd[CMD_SLOT_LSB +: 8] <= selected[ROB_LSB +: 8];
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk_div2 or negedge div2_rst_n) begin
    if (!div2_rst_n) begin
      credit_valid <= 1'b0;
      credit_bg <= 2'd0;
    end else begin
      credit_valid <= issue;
      credit_bg <= grant_group;
    end
  end

endmodule
