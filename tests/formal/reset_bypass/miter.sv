module reset_bypass_miter #(
  parameter bit FROM_POWER_UP = 1'b0  // set where both copies read the same flops
) (
  input logic clk,
  input logic rst_pin_n,
  input logic test_mode
);

  logic       rst_n_original;
  logic       rst_n_mutant;
  logic [1:0] stages_original;
  logic [1:0] stages_mutant;

  hlb_reset_sync u_original (
    .clk       (clk),
    .rst_pin_n (rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (rst_n_original),
    .stage1    (stages_original[0]),
    .stage2    (stages_original[1])
  );

  hlb_reset_sync_mutant u_mutant (
    .clk       (clk),
    .rst_pin_n (rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (rst_n_mutant),
    .stage1    (stages_mutant[0]),
    .stage2    (stages_mutant[1])
  );

  // REACHABLE STATE
  // The two copies power up in independent, arbitrary states, so their flops can differ at first for
  // reasons that have nothing to do with the mutation. Both states are fixed once the pin has been
  // low, or once two rising clock edges have passed with the pin high, and the check starts there.
  // An edge in the step that releases the pin is not counted, because the flop still holds its clear
  // through it.
  logic       reset_seen = 1'b0;
  logic [1:0] edges = 2'd0;       // rising edges since power-up or the pin was last low, up to 2
  logic       clk_last = 1'b1;    // no edge in the first step
  logic       pin_last = 1'b0;

  always @($global_clock) begin
    clk_last <= clk;
    pin_last <= rst_pin_n;
    if (!rst_pin_n) begin
      reset_seen <= 1'b1;
      edges <= 2'd0;
    end else if (clk && !clk_last && pin_last && edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  wire settled = FROM_POWER_UP || reset_seen || !rst_pin_n || edges == 2'd2;

  // OUTPUTS AGREE
  // The stage values that the counted edges imply, and the equal flops, are asserted as well so that
  // the induction step holds. A clock that stops for longer than the depth would defeat it otherwise.
  always @* begin
    if (rst_pin_n && edges != 2'd0)
      assert (stages_original[0] && stages_mutant[0]);
    if (rst_pin_n && edges == 2'd2)
      assert (stages_original[1] && stages_mutant[1]);
    if (settled) begin
      assert (stages_original == stages_mutant);
      assert (rst_n_original == rst_n_mutant);
    end
  end

endmodule
