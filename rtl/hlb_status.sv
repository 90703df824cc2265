// Status sideband capture of one pseudo-channel on clk_div4, copied into clk_div2.
module hlb_status (
  input  logic        clk_div4,
  input  logic        clk_div2,
  input  logic        rst_n,
  input  logic [31:0] sts,
  output logic [15:0] bank_busy,
  output logic [7:0]  occupancy,
  output logic [7:0]  throttle
);

  logic [31:0] sts_q;
  logic [31:0] sts_div2;

  // PORT CAPTURE
  always_ff @(posedge clk_div4 or negedge rst_n) begin
    if (!rst_n) begin
      sts_q <= '0;
    end else begin
      sts_q <= sts;
    end
  end

  // CLK_DIV2 COPY
  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      sts_div2 <= '0;
    end else begin
      sts_div2 <= sts_q;
    end
  end

  assign bank_busy = sts_div2[hlb_pkg::STS_BUSY_LSB +: 16];
  assign occupancy = sts_div2[hlb_pkg::STS_OCC_LSB +: 8];
  assign throttle = sts_div2[hlb_pkg::STS_THROTTLE_LSB +: 8];

endmodule
