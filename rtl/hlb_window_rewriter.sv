// Window rewriter: visits one window every 64 cycles and swaps its worst member for the best outsider.
module hlb_window_rewriter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,
  input  logic [63:0]     pin,
  input  logic [7:0]      hysteresis,
  input  logic [15:0][7:0] score,
  input  logic            ring_write,
  input  logic [5:0]      ring_index,
  output logic            read_request,
  output logic [5:0]      window,
  input  logic [15:0]     read_mask,
  output logic            swap_write,
  output logic [15:0]     swap_mask
);

  localparam logic [5:0] PHASE_DECIDE = 6'd17;
  localparam logic [5:0] PHASE_LAST = 6'd63;

  logic [5:0]  phase;
  logic [15:0] visit_mask;
  logic        ring_hit;
  logic        ring_hit_now;
  logic        scanning;
  logic [3:0]  channel;
  logic [7:0]  channel_score;
  logic        worst_found;
  logic [7:0]  worst_score;
  logic [3:0]  worst_channel;
  logic        best_found;
  logic [7:0]  best_score;
  logic [3:0]  best_channel;
  logic [8:0]  best_with_margin;
  logic        margin_met;
  logic [15:0] worst_bit;
  logic [15:0] best_bit;

  // VISIT SCHEDULE
  // The mask is read in phase 0. read_request is decoded a cycle early because it selects the shared read port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 6'd0;
      window <= 6'd0;
      read_request <= 1'b1;
    end else begin
      phase <= phase + 6'd1;
      read_request <= (phase == PHASE_LAST);
      if (phase == PHASE_LAST) begin
        window <= window + 6'd1;
      end
    end
  end

  // The scan runs in phases 1 to 16 over channels 0 to 15, from registers that select the score.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      channel <= 4'd0;
    end else begin
      scanning <= (phase <= 6'd15);
      channel <= phase[3:0];
    end
  end

  assign channel_score = score[channel];

  always_ff @(posedge clk) begin
    if (read_request) begin
      visit_mask <= read_mask;
    end
  end

  // A ring write to this window after the mask was read drops the swap, so the ring value is kept.
  assign ring_hit_now = ring_write && (ring_index == window);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_hit <= 1'b0;
    end else if (read_request) begin
      ring_hit <= ring_hit_now;
    end else if (ring_hit_now) begin
      ring_hit <= 1'b1;
    end
  end

  // MEMBER AND OUTSIDER SCAN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      worst_found <= 1'b0;
      best_found <= 1'b0;
    end else if (read_request) begin
      worst_found <= 1'b0;
      best_found <= 1'b0;
    end else if (scanning) begin
      if (visit_mask[channel]) begin
        worst_found <= 1'b1;
      end else begin
        best_found <= 1'b1;
      end
    end
  end

  // Strict compares keep the lowest channel on equal scores.
  always_ff @(posedge clk) begin
    if (scanning) begin
      if (visit_mask[channel]) begin
        if (!worst_found || (channel_score > worst_score)) begin
          worst_score <= channel_score;
          worst_channel <= channel;
        end
      end else begin
        if (!best_found || (channel_score < best_score)) begin
          best_score <= channel_score;
          best_channel <= channel;
        end
      end
    end
  end

  // SWAP
  assign best_with_margin = {1'b0, best_score} + {1'b0, hysteresis};
  assign margin_met = {1'b0, worst_score} > best_with_margin;
  assign worst_bit = 16'd1 << worst_channel;
  assign best_bit = 16'd1 << best_channel;
  assign swap_mask = (visit_mask & ~worst_bit) | best_bit;
  assign swap_write = (phase == PHASE_DECIDE) && enable && !pin[window] && worst_found && best_found && margin_met && !ring_hit && !ring_hit_now;

endmodule
