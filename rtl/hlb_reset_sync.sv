// Reset synchronizer: asserts at once, releases after two clock edges.
module hlb_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic functional;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // TEST BYPASS
  // Scan shift and capture take the pin directly, so a chain never clears itself. The mux is one
  // AND-OR cell so that functional mode cuts the pin off; a synthesized mux may add the consensus
  // term (pin OR stage2), through which the raw reset reaches every clear.
  INVx1_ASAP7_75t_R u_select_inv (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(rst_pin_n),
    .A2(test_mode),
    .B1(stage2),
    .B2(functional),
    .Y(rst_n)
  );

endmodule
