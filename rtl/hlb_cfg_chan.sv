// Partition configuration registers on the ring and their crossings into clk_div2.
module hlb_cfg_chan (
  input  logic       clk_cfg,
  input  logic       rst_cfg_n,
  input  logic       cfg_in_valid,
  input  logic [7:0] cfg_in_data,
  output logic       cfg_out_valid,
  output logic [7:0] cfg_out_data,

  input  logic       clk_div2,
  input  logic       rst_div_n,
  input  logic [3:0] unexpected,
  output logic [2:0] lat_shift,
  output logic [2:0] avg_shift,
  output logic       bank_aware
);

  localparam logic [7:0] ADDR_LAT_SHIFT = 8'h00;
  localparam logic [7:0] ADDR_AVG_SHIFT = 8'h01;
  localparam logic [7:0] ADDR_SCHED_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_ERROR_COUNT = 8'h03;

  // RING NODE
  logic       reg_write;
  logic [7:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;

  hlb_ring_node u_ring_node (
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .in_valid(cfg_in_valid),
    .in_data(cfg_in_data),
    .out_valid(cfg_out_valid),
    .out_data(cfg_out_data),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // CONFIG REGISTERS
  logic [2:0] lat_shift_cfg;
  logic [2:0] avg_shift_cfg;
  logic       bank_aware_cfg;
  logic       config_toggle;
  logic       announced;
  logic       config_write;

  assign config_write = reg_write && (reg_addr <= ADDR_SCHED_CONTROL);

  // The toggle also flips once after reset, so the clk_div2 copies follow a ring reset alone
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      lat_shift_cfg <= 3'd2;
      avg_shift_cfg <= 3'd3;
      bank_aware_cfg <= 1'b1;
      config_toggle <= 1'b0;
      announced <= 1'b0;
    end else begin
      if (reg_write && (reg_addr == ADDR_LAT_SHIFT)) begin
        lat_shift_cfg <= reg_wdata[2:0];
      end
      if (reg_write && (reg_addr == ADDR_AVG_SHIFT)) begin
        avg_shift_cfg <= reg_wdata[2:0];
      end
      if (reg_write && (reg_addr == ADDR_SCHED_CONTROL)) begin
        bank_aware_cfg <= reg_wdata[0];
      end
      announced <= 1'b1;
      if (config_write || !announced) begin
        config_toggle <= !config_toggle;
      end
    end
  end

  // ERROR COUNT COPY
  logic [7:0] error_count_cfg;
  logic [7:0] error_sent;
  logic       error_request;
  logic       error_request_seen;
  logic       error_ack;

  hlb_sync u_error_request_sync (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .d(error_request),
    .q(error_request_seen)
  );

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      error_count_cfg <= '0;
      error_ack <= 1'b0;
    end else if (error_request_seen != error_ack) begin
      error_count_cfg <= error_sent;
      error_ack <= error_request_seen;
    end
  end

  // REGISTER READ
  always_comb begin
    case (reg_addr)
      ADDR_LAT_SHIFT: reg_rdata = {5'd0, lat_shift_cfg};
      ADDR_AVG_SHIFT: reg_rdata = {5'd0, avg_shift_cfg};
      ADDR_SCHED_CONTROL: reg_rdata = {7'd0, bank_aware_cfg};
      ADDR_ERROR_COUNT: reg_rdata = error_count_cfg;
      default: reg_rdata = 8'd0;
    endcase
  end

  // CLK_DIV2 CONFIG COPIES
  // The cfg values are stable for a whole ring frame after each toggle, so they are
  // sampled directly when the synchronized toggle changes, and once after a clk_div2 reset.
  logic config_toggle_seen;
  logic config_toggle_prev;
  logic loaded;

  hlb_sync u_config_sync (
    .clk(clk_div2),
    .rst_n(rst_div_n),
    .d(config_toggle),
    .q(config_toggle_seen)
  );

  always_ff @(posedge clk_div2 or negedge rst_div_n) begin
    if (!rst_div_n) begin
      config_toggle_prev <= 1'b0;
      loaded <= 1'b0;
      lat_shift <= 3'd2;
      avg_shift <= 3'd3;
      bank_aware <= 1'b1;
    end else begin
      config_toggle_prev <= config_toggle_seen;
      loaded <= 1'b1;
      if (!loaded || (config_toggle_seen != config_toggle_prev)) begin
        lat_shift <= lat_shift_cfg;
        avg_shift <= avg_shift_cfg;
        bank_aware <= bank_aware_cfg;
      end
    end
  end

  // UNEXPECTED TAG COUNT
  logic [7:0] error_count;
  logic [2:0] error_events;
  logic [8:0] error_sum;
  logic       error_ack_seen;

  assign error_events = 3'(unexpected[0]) + 3'(unexpected[1]) + 3'(unexpected[2]) + 3'(unexpected[3]);
  assign error_sum = 9'(error_count) + 9'(error_events);

  always_ff @(posedge clk_div2 or negedge rst_div_n) begin
    if (!rst_div_n) begin
      error_count <= '0;
    end else begin
      error_count <= error_sum[8] ? 8'hff : error_sum[7:0];
    end
  end

  // The count is sent again whenever the previous copy has been acknowledged
  hlb_sync u_error_ack_sync (
    .clk(clk_div2),
    .rst_n(rst_div_n),
    .d(error_ack),
    .q(error_ack_seen)
  );

  always_ff @(posedge clk_div2 or negedge rst_div_n) begin
    if (!rst_div_n) begin
      error_sent <= '0;
      error_request <= 1'b0;
    end else if (error_request == error_ack_seen) begin
      error_sent <= error_count;
      error_request <= !error_request;
    end
  end

endmodule
