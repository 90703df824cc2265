// Completion lanes toward the top: round robin over the channels' held records.
module hlb_lane_out (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        div2_last,

  input  logic [3:0]  offer_valid,
  input  logic [9:0]  offer_rob_tag [4],
  input  logic [63:0] offer_rec [4],
  output logic [3:0]  offer_taken,

  output logic        top_cpl0_valid,
  input  logic        top_cpl0_ready,
  output logic [9:0]  top_cpl0_tag,
  output logic [63:0] top_cpl0_rec,
  output logic        top_cpl1_valid,
  input  logic        top_cpl1_ready,
  output logic [9:0]  top_cpl1_tag,
  output logic [63:0] top_cpl1_rec
);

  // An offer register changes only on clk_div2 edges, so a channel taken in the first core
  // cycle of a clk_div2 cycle is masked in the second one and reported taken at its end.
  logic [3:0] taken_q;
  logic [1:0] pointer;
  logic [3:0] candidate;

  assign candidate = offer_valid & ~taken_q;

  // FIRST AND SECOND CANDIDATE
  logic       first_found;
  logic       second_found;
  logic [1:0] first;
  logic [1:0] second;

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first = '0;
    second = '0;
    for (int k = 0; k < 4; k++) begin
      if (candidate[pointer + 2'(k)]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first = pointer + 2'(k);
        end else if (!second_found) begin
          second_found = 1'b1;
          second = pointer + 2'(k);
        end
      end
    end
  end

  // LANE ASSIGNMENT
  logic       lane0_free;
  logic       lane1_free;
  logic       lane0_load;
  logic       lane1_load;
  logic [1:0] lane0_channel;
  logic [1:0] lane1_channel;

  assign lane0_free = !top_cpl0_valid || top_cpl0_ready;
  assign lane1_free = !top_cpl1_valid || top_cpl1_ready;
  assign lane0_load = lane0_free && first_found;
  assign lane0_channel = first;
  assign lane1_load = lane1_free && (lane0_free ? second_found : first_found);
  assign lane1_channel = lane0_free ? second : first;

  logic [3:0] take_now;

  always_comb begin
    take_now = '0;
    if (lane0_load) begin
      take_now[lane0_channel] = 1'b1;
    end
    if (lane1_load) begin
      take_now[lane1_channel] = 1'b1;
    end
  end

  assign offer_taken = taken_q | take_now;

  // ARBITRATION STATE
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= '0;
      pointer <= '0;
    end else begin
      taken_q <= div2_last ? 4'd0 : offer_taken;
      if (lane1_load) begin
        pointer <= lane1_channel + 2'd1;
      end else if (lane0_load) begin
        pointer <= lane0_channel + 2'd1;
      end
    end
  end

  // LANE REGISTERS
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      top_cpl0_valid <= 1'b0;
      top_cpl1_valid <= 1'b0;
    end else begin
      if (lane0_free) begin
        top_cpl0_valid <= lane0_load;
      end
      if (lane1_free) begin
        top_cpl1_valid <= lane1_load;
      end
    end
  end

  // The partition field [23:22] is filled in by the top
  logic [61:0] lane0_rec;
  logic [61:0] lane1_rec;

  always_ff @(posedge clk_core) begin
    if (lane0_load) begin
      top_cpl0_tag <= offer_rob_tag[lane0_channel];
      lane0_rec <= {offer_rec[lane0_channel][63:24], lane0_channel, offer_rec[lane0_channel][19:0]};
    end
    if (lane1_load) begin
      top_cpl1_tag <= offer_rob_tag[lane1_channel];
      lane1_rec <= {offer_rec[lane1_channel][63:24], lane1_channel, offer_rec[lane1_channel][19:0]};
    end
  end

  assign top_cpl0_rec = {lane0_rec[61:22], 2'd0, lane0_rec[21:0]};
  assign top_cpl1_rec = {lane1_rec[61:22], 2'd0, lane1_rec[21:0]};

endmodule
