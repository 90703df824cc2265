// Request lane registers at the partition boundary, split by local channel.
module hlb_lane_capture (
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic top_req0_valid,
  input  logic [hlb_pkg::LANE_WIDTH-1:0] top_req0_data,
  input  logic top_req1_valid,
  input  logic [hlb_pkg::LANE_WIDTH-1:0] top_req1_data,
  input  logic top_req2_valid,
  input  logic [hlb_pkg::LANE_WIDTH-1:0] top_req2_data,
  input  logic top_req3_valid,
  input  logic [hlb_pkg::LANE_WIDTH-1:0] top_req3_data,
  output logic [hlb_pkg::LOCAL_CHANNELS-1:0][hlb_pkg::REQUESTERS-1:0] channel_write,  // [channel][lane]
  output logic [hlb_pkg::REQUESTERS-1:0][hlb_pkg::LANE_WIDTH-1:hlb_pkg::LANE_BG_LSB] lane_data
);

  import hlb_pkg::*;

  logic [REQUESTERS-1:0] lane_valid;
  logic [REQUESTERS-1:0][LANE_WIDTH-1:0] lane_payload;

  // LANE REGISTERS
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {top_req3_valid, top_req2_valid, top_req1_valid, top_req0_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    lane_payload[0] <= top_req0_data;
    lane_payload[1] <= top_req1_data;
    lane_payload[2] <= top_req2_data;
    lane_payload[3] <= top_req3_data;
  end

  // CHANNEL DECODE
  always_comb begin
    for (int channel = 0; channel < LOCAL_CHANNELS; channel++) begin
      for (int lane = 0; lane < REQUESTERS; lane++) begin
        channel_write[channel][lane] = lane_valid[lane]
                                     & (lane_payload[lane][LANE_CHAN_LSB +: 2] == 2'(channel));
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < REQUESTERS; lane++) begin
      lane_data[lane] = lane_payload[lane][LANE_WIDTH-1:LANE_BG_LSB];
    end
  end

endmodule
