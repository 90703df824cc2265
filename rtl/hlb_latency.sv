// Moving average of one pseudo-channel's completion latency.
module hlb_latency (
  input  logic        clk_div2,
  input  logic        rst_n,
  input  logic        complete_valid,
  input  logic [7:0]  complete_latency,
  input  logic [2:0]  avg_shift,
  output logic [11:0] lat_avg            // 4 fraction bits
);

  logic signed [12:0] difference;
  logic signed [12:0] step;

  assign difference = $signed({1'b0, complete_latency, 4'd0}) - $signed({1'b0, lat_avg});
  assign step = difference >>> avg_shift;

  // The step never leaves the average outside 0 to 4080, so no saturation is needed
  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      lat_avg <= '0;
    end else if (complete_valid) begin
      lat_avg <= lat_avg + step[11:0];
    end
  end

endmodule
