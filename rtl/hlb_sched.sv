// Round-robin command scheduler over the four bank-group heads of one channel.
module hlb_sched (
  input  logic clk_div2,
  input  logic div2_rst_n,
  input  logic [3:0] head_valid,
  input  logic [3:0][1:0] head_bank,
  input  logic [hlb_pkg::BANKS-1:0] bank_busy,
  input  logic [hlb_pkg::BANKS-1:0] bank_full,
  input  logic bank_aware,
  input  logic issue_allowed,             // free tag and the command register can load
  output logic issue,
  output logic [3:0] grant,
  output logic [1:0] grant_group
);

  logic [3:0][3:0] bank_id;
  logic [3:0] eligible;
  logic [1:0] last_group;

  // ELIGIBLE HEADS
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      bank_id[group] = {2'(group), head_bank[group]};
      eligible[group] = head_valid[group]
                      & (!bank_aware | !(bank_busy[bank_id[group]] | bank_full[bank_id[group]]));
    end
  end

  // ROTATING PRIORITY
  // Walk from the lowest priority up, so the group right after the last grant wins.
  always_comb begin
    grant_group = last_group;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[last_group + 2'(step)]) begin
        grant_group = last_group + 2'(step);
      end
    end
  end

  assign issue = issue_allowed & (|eligible);
  assign grant = issue ? (4'b0001 << grant_group) : 4'b0000;

  always_ff @(posedge clk_div2 or negedge div2_rst_n) begin
    if (!div2_rst_n) begin
      last_group <= 2'd3;
    end else if (issue) begin
      last_group <= grant_group;
    end
  end

endmodule
