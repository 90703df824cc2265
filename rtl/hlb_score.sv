// Partition score of one pseudo-channel.
module hlb_score (
  input  logic        clk_div2,
  input  logic        rst_n,
  input  logic [11:0] lat_avg,
  input  logic [2:0]  lat_shift,
  input  logic [7:0]  occupancy,
  input  logic [7:0]  throttle,
  input  logic [5:0]  outstanding,
  output logic [7:0]  score
);

  logic [7:0] latency_term;
  logic [8:0] sum;

  assign latency_term = lat_avg[11:4] >> lat_shift;
  assign sum = 9'(latency_term) + 9'(occupancy[7:2]) + 9'(throttle[7:2]) + 9'(outstanding[5:1]);

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      score <= '0;
    end else begin
      score <= sum[8] ? 8'hff : sum[7:0];
    end
  end

endmodule
