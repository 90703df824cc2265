// Core phase counter, divider start pulse and start-up count of the top.
module hlb_phase (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic div_sync,
  output logic div2_count,
  output logic start_done
);

  import hlb_pkg::*;

  // Requests may enter one cycle after the divided domains of every partition leave reset,
  // which happens 34 core cycles after the first div_sync.
  localparam int START_CYCLES = DIV_RESET_CYCLES + 3;
  localparam int SETTLE_WIDTH = $clog2(DIV_SYNC_FIRST);
  localparam int START_WIDTH = $clog2(START_CYCLES);
  localparam logic [SETTLE_WIDTH-1:0] SETTLE_LAST = SETTLE_WIDTH'(DIV_SYNC_FIRST - 1);
  localparam logic [START_WIDTH-1:0] START_LAST = START_WIDTH'(START_CYCLES - 1);

  logic [1:0]              phase;
  logic [SETTLE_WIDTH-1:0] settle_count;
  logic                    settled;
  logic [START_WIDTH-1:0]  start_count;
  logic                    start_running;

  assign settled = (settle_count == SETTLE_LAST);
  assign start_running = div_sync || (start_count != '0);

  // PHASE AND DIV_SYNC
  // These flops stay off the scan chains, and test_mode holds them clear like the run flags
  // of the partition dividers, so every divider restarts in phase with the top after scan.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      settle_count <= '0;
      div_sync <= 1'b0;
    end else if (test_mode) begin
      phase <= 2'd0;
      settle_count <= '0;
      div_sync <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (!settled) begin
        settle_count <= settle_count + 1'b1;
      end
      div_sync <= settled && (phase == 2'd2);
    end
  end

  // Credits and done strobes change at the start of phases 1 and 3
  assign div2_count = !phase[0];

  // START-UP COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
      start_done <= 1'b0;
    end else if (test_mode) begin
      start_count <= '0;
      start_done <= 1'b0;
    end else if (!start_done && start_running) begin
      start_count <= start_count + 1'b1;
      start_done <= (start_count == START_LAST);
    end
  end

endmodule
