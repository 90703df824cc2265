// Bypass mux for a divided clock: test_mode selects clk_core.
module hlb_clock_mux (
  input  logic clk_divided,
  input  logic clk_core,
  input  logic test_mode,
  output logic clk_out
);

  logic functional;

  INVx2_ASAP7_75t_R u_select_inv (
    .A(test_mode),
    .Y(functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_divided),
    .A2(functional),
    .B1(clk_core),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
