// Outstanding commands per bank of one pseudo-channel.
module hlb_occupancy (
  input  logic        clk_div2,
  input  logic        rst_n,
  input  logic        issue_valid,
  input  logic [3:0]  issue_bank,
  input  logic        complete_valid,
  input  logic [3:0]  complete_bank,
  output logic [15:0] bank_full
);

  localparam int BANKS = hlb_pkg::BANKS;

  logic [5:0] count [BANKS];
  logic       issue_q;
  logic [3:0] issue_bank_q;

  // The issue arrives late from the core-domain queue heads, so it is counted one cycle
  // later and added into bank_full ahead of the count.
  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      issue_bank_q <= '0;
    end else begin
      issue_q <= issue_valid;
      issue_bank_q <= issue_bank;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic increment;
    logic decrement;

    assign increment = issue_q && (issue_bank_q == 4'(b));
    assign decrement = complete_valid && (complete_bank == 4'(b));

    always_ff @(posedge clk_div2 or negedge rst_n) begin
      if (!rst_n) begin
        count[b] <= '0;
      end else if (increment && !decrement) begin
        count[b] <= count[b] + 6'd1;
      end else if (decrement && !increment) begin
        count[b] <= count[b] - 6'd1;
      end
    end

    assign bank_full[b] = (count[b] >= 6'd8) || (increment && (count[b] == 6'd7));
  end

endmodule
