// Configuration registers of the top and their crossings to and from the core clock.
module hlb_cfg_top (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,

  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [7:0]  reg_wdata,
  output logic [7:0]  reg_rdata,

  output logic        mask_write,
  output logic [5:0]  mask_index,
  output logic [15:0] mask_value,
  output logic [63:0] pin,
  output logic        rewrite_enable,
  output logic [7:0]  hysteresis,
  output logic [5:0]  read_index,
  input  logic [15:0] read_mask,
  input  logic        mask_error
);

  localparam logic [7:0] ADDR_CONTROL = 8'h08;
  localparam logic [7:0] ADDR_HYSTERESIS = 8'h09;
  localparam logic [7:0] ADDR_STATUS = 8'h0a;
  localparam logic [7:0] HYSTERESIS_RESET = 8'd16;

  // Ring side
  logic        pin_space;
  logic        mask_space;
  logic [5:0]  window;
  logic [63:0] pin_cfg;
  logic        enable_cfg;
  logic [7:0]  hysteresis_cfg;
  logic        status_error;
  logic        mask_error_seen;
  logic [7:0]  low_byte;
  logic [5:0]  low_window;
  logic        low_valid;
  logic        high_commit;
  logic        high_orphan;

  // Mask write crossing
  logic        mask_toggle;
  logic        mask_armed;
  logic [5:0]  mask_index_cfg;
  logic [15:0] mask_value_cfg;
  logic        mask_toggle_core;
  logic        mask_seen;
  logic [1:0]  core_settle;

  // Refresh loop
  logic [1:0]  cfg_settle;
  logic        refresh_request;
  logic        refresh_ack;
  logic        ack_cfg;
  logic        request_core;
  logic [1:0]  fetch_step;
  logic [63:0] pin_carried;
  logic        enable_carried;
  logic [7:0]  hysteresis_carried;
  logic [5:0]  read_index_carried;
  logic [15:0] mask_snapshot;
  logic [15:0] mask_fetched;
  logic        error_pending;
  logic        error_fetched;

  // ADDRESS DECODE
  assign pin_space = (reg_addr[7:3] == 5'd0);
  assign mask_space = (reg_addr[7:6] == 2'b01) || (reg_addr[7:6] == 2'b10);
  assign window = {~reg_addr[6], reg_addr[5:1]};
  assign high_commit = reg_write && mask_space && reg_addr[0] && low_valid && (low_window == window);
  assign high_orphan = reg_write && mask_space && reg_addr[0] && !(low_valid && (low_window == window));

  // RING REGISTERS
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      pin_cfg <= 64'd0;
      enable_cfg <= 1'b1;
      hysteresis_cfg <= HYSTERESIS_RESET;
      status_error <= 1'b0;
      low_byte <= 8'd0;
      low_window <= 6'd0;
      low_valid <= 1'b0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (reg_write && pin_space && (reg_addr[2:0] == 3'(index))) begin
          pin_cfg[8*index +: 8] <= reg_wdata;
        end
      end
      if (reg_write && (reg_addr == ADDR_CONTROL)) begin
        enable_cfg <= reg_wdata[0];
      end
      if (reg_write && (reg_addr == ADDR_HYSTERESIS)) begin
        hysteresis_cfg <= reg_wdata;
      end
      if (high_orphan || mask_error_seen) begin
        status_error <= 1'b1;
      end else if (reg_write && (reg_addr == ADDR_STATUS) && reg_wdata[0]) begin
        status_error <= 1'b0;
      end
      if (reg_write && mask_space && !reg_addr[0]) begin
        low_byte <= reg_wdata;
        low_window <= window;
        low_valid <= 1'b1;
      end
    end
  end

  always_comb begin
    reg_rdata = 8'd0;
    if (pin_space) begin
      for (int index = 0; index < 8; index++) begin
        if (reg_addr[2:0] == 3'(index)) begin
          reg_rdata = pin_cfg[8*index +: 8];
        end
      end
    end else if (reg_addr == ADDR_CONTROL) begin
      reg_rdata = {7'd0, enable_cfg};
    end else if (reg_addr == ADDR_HYSTERESIS) begin
      reg_rdata = hysteresis_cfg;
    end else if (reg_addr == ADDR_STATUS) begin
      reg_rdata = {7'd0, status_error};
    end else if (mask_space) begin
      reg_rdata = reg_addr[0] ? mask_snapshot[15:8] : mask_snapshot[7:0];
    end
  end

  // MASK WRITE, CFG SIDE
  // The armed bit travels with the toggle, so a toggle that a ring reset clears writes nothing.
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      mask_toggle <= 1'b0;
      mask_armed <= 1'b0;
      mask_index_cfg <= 6'd0;
      mask_value_cfg <= 16'd0;
    end else if (high_commit) begin
      mask_toggle <= !mask_toggle;
      mask_armed <= 1'b1;
      mask_index_cfg <= window;
      mask_value_cfg <= {reg_wdata, low_byte};
    end
  end

  // MASK WRITE, CORE SIDE
  // A ring write is at least one frame (four clk_cfg cycles) after the last one, far longer than
  // the synchronizer, so the index and value are stable whenever the toggle is seen to change.
  hlb_sync u_mask_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(mask_toggle),
    .q(mask_toggle_core)
  );

  // The first change after a core reset only shows the toggle's old state and writes nothing
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_settle <= 2'd0;
      mask_seen <= 1'b0;
      mask_write <= 1'b0;
      mask_index <= 6'd0;
      mask_value <= 16'd0;
    end else begin
      if (core_settle != 2'd3) begin
        core_settle <= core_settle + 2'd1;
      end
      mask_seen <= mask_toggle_core;
      mask_write <= (mask_toggle_core != mask_seen) && mask_armed && (core_settle == 2'd3);
      if (mask_toggle_core != mask_seen) begin
        mask_index <= mask_index_cfg;
        mask_value <= mask_value_cfg;
      end
    end
  end

  // REFRESH LOOP, CFG SIDE
  // A four-phase handshake runs without pause. Each round carries the ring values of pin,
  // control and hysteresis into the core and brings back the mask of the window last addressed
  // by the ring and any mask write error.
  hlb_sync u_ack_sync (
    .clk(clk_cfg),
    .rst_n(cfg_rst_n),
    .d(refresh_ack),
    .q(ack_cfg)
  );

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_settle <= 2'd0;
      refresh_request <= 1'b0;
      pin_carried <= 64'd0;
      enable_carried <= 1'b1;
      hysteresis_carried <= HYSTERESIS_RESET;
      read_index_carried <= 6'd0;
      mask_snapshot <= 16'd0;
      mask_error_seen <= 1'b0;
    end else begin
      mask_error_seen <= 1'b0;
      if (cfg_settle != 2'd3) begin
        cfg_settle <= cfg_settle + 2'd1;
      end else if (!refresh_request && !ack_cfg) begin
        refresh_request <= 1'b1;
        pin_carried <= pin_cfg;
        enable_carried <= enable_cfg;
        hysteresis_carried <= hysteresis_cfg;
        read_index_carried <= window;
      end else if (refresh_request && ack_cfg) begin
        refresh_request <= 1'b0;
        mask_snapshot <= mask_fetched;
        mask_error_seen <= error_fetched;
      end
    end
  end

  // REFRESH LOOP, CORE SIDE
  // The rewriter stays disabled after a core reset until the first round brings the ring values.
  hlb_sync u_request_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(refresh_request),
    .q(request_core)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_step <= 2'd0;
      refresh_ack <= 1'b0;
      pin <= 64'd0;
      rewrite_enable <= 1'b0;
      hysteresis <= HYSTERESIS_RESET;
      read_index <= 6'd0;
      error_pending <= 1'b0;
      error_fetched <= 1'b0;
    end else begin
      if (request_core && !refresh_ack && (fetch_step == 2'd0)) begin
        fetch_step <= 2'd1;
        pin <= pin_carried;
        rewrite_enable <= enable_carried;
        hysteresis <= hysteresis_carried;
        read_index <= read_index_carried;
      end else if (fetch_step == 2'd1) begin
        fetch_step <= 2'd2;
      end else if (fetch_step == 2'd2) begin
        fetch_step <= 2'd0;
        refresh_ack <= 1'b1;
      end else if (!request_core && refresh_ack) begin
        refresh_ack <= 1'b0;
      end
      if (fetch_step == 2'd2) begin
        error_fetched <= error_pending || mask_error;
        error_pending <= 1'b0;
      end else if (mask_error) begin
        error_pending <= 1'b1;
      end
    end
  end

  // The mask read gets two core cycles after the index loads
  always_ff @(posedge clk_core) begin
    if (fetch_step == 2'd2) begin
      mask_fetched <= read_mask;
    end
  end

endmodule
