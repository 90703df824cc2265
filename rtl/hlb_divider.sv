// Clock divider for clk_div2 and clk_div4, started by the top's div_sync.
module hlb_divider (
  input  logic clk_core,
  input  logic rst_n,         // synchronized core reset
  input  logic test_mode,
  input  logic div_sync,
  output logic clk_div2,
  output logic clk_div4,
  output logic div2_last,     // this core cycle ends on a clk_div2 rising edge
  output logic rst_div_n,
  output logic release_next   // the divided reset is released at the next clk_div2 edge or was released
);

  // The count ends one core edge before the release, which is the edge DIV_RESET_CYCLES after the start
  localparam int COUNT_WIDTH = $clog2(hlb_pkg::DIV_RESET_CYCLES);
  localparam logic [COUNT_WIDTH-1:0] COUNT_LAST = COUNT_WIDTH'(hlb_pkg::DIV_RESET_CYCLES - 2);

  logic                   sync_reg;
  logic                   running;
  logic                   div2_q;
  logic                   div4_q;
  logic [COUNT_WIDTH-1:0] reset_count;
  logic                   divided_release;

  // DIV_SYNC INPUT REGISTER
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sync_reg <= 1'b0;
    end else begin
      sync_reg <= div_sync;
    end
  end

  // RUN FLAG
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      div2_last <= 1'b0;
    end else if (test_mode) begin
      running <= 1'b0;
      div2_last <= 1'b0;
    end else if (running) begin
      div2_last <= !div2_last;
    end else if (sync_reg) begin
      running <= 1'b1;
    end
  end

  // DIVIDED CLOCK FLOPS
  // The clk_div4 flop toggles only where the clk_div2 flop goes 0 to 1, so both divided
  // clocks rise on the same core edge, starting with the edge after sync_reg.
  // Blocking assignments let the divided clocks rise in the same simulation step as
  // clk_core, so a divided-domain flop never samples a core-domain value from that edge.
  // Nothing else reads these two flops.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      div2_q = 1'b0;
      div4_q = 1'b0;
    end else if (test_mode) begin
      div2_q = 1'b0;
      div4_q = 1'b0;
    end else if (running) begin
      div4_q = div4_q ^ !div2_q;
      div2_q = !div2_q;
    end else if (sync_reg) begin
      div2_q = 1'b1;
      div4_q = 1'b1;
    end
  end

  // DIVIDED-DOMAIN RESET COUNT
  // release_next rises on the core edge before the release, where clk_div2 falls, and then holds.
  // A divided-domain register therefore never samples a core value that moves on its own edge,
  // and zero-delay gate simulation keeps the order of the RTL.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reset_count <= '0;
      release_next <= 1'b0;
    end else if (test_mode) begin
      reset_count <= '0;
      release_next <= 1'b0;
    end else if (running && !release_next) begin
      reset_count <= reset_count + 1'b1;
      if (reset_count == COUNT_LAST) begin
        release_next <= 1'b1;
      end
    end
  end

  // DIVIDED-DOMAIN RESET
  // Released from a clk_div2 register on the edge where both divided clocks rise, so the divided
  // registers leave reset on their own clock.
  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      divided_release <= 1'b0;
    end else begin
      divided_release <= release_next;
    end
  end

  // Shift and capture take the reset pin, as the reset synchronizers do
  assign rst_div_n = test_mode ? rst_n : divided_release;

  // BYPASS MUXES
  hlb_clock_mux u_div2_mux (
    .clk_divided(div2_q),
    .clk_core(clk_core),
    .test_mode(test_mode),
    .clk_out(clk_div2)
  );

  hlb_clock_mux u_div4_mux (
    .clk_divided(div4_q),
    .clk_core(clk_core),
    .test_mode(test_mode),
    .clk_out(clk_div4)
  );

endmodule
