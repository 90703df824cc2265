// Merge of the four completion lanes of two partitions, one record per requester a cycle.
module hlb_cpl_merge #(
  parameter int FIRST_PARTITION = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][3:0]  head_request,  // [lane][requester]
  input  logic [3:0][7:0]  head_slot,
  input  logic [3:0][61:0] head_rec,
  output logic [3:0]       head_pop,
  output logic [3:0]       out_valid,  // per requester
  output logic [3:0][7:0]  out_slot,
  output logic [3:0][63:0] out_rec,
  input  logic [3:0]       out_take
);

  logic [3:0][63:0] lane_rec;
  logic [3:0][3:0]  request;  // [requester][lane]
  logic [3:0][3:0]  grant;
  logic [3:0]       open;
  logic [3:0][3:0]  priority_lane;  // one-hot, first lane served
  logic [3:0][7:0]  pick_slot;
  logic [3:0][63:0] pick_rec;

  // PARTITION NUMBER
  // Lanes 0 and 1 come from the first partition of the half, lanes 2 and 3 from the second.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_rec[lane] = {head_rec[lane][61:22], 2'(FIRST_PARTITION + lane / 2), head_rec[lane][21:0]};
    end
  end

  // ROUND ROBIN PER REQUESTER
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      open[r] = !out_valid[r] || out_take[r];
      for (int lane = 0; lane < 4; lane++) begin
        request[r][lane] = head_request[lane][r];
      end
    end
  end

  // The pointer is one-hot, so a grant is three gate levels from the flops
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int lane = 0; lane < 4; lane++) begin
        grant[r][lane] = request[r][lane] && (priority_lane[r][lane]
          || (priority_lane[r][(lane + 3) % 4] && !request[r][(lane + 3) % 4])
          || (priority_lane[r][(lane + 2) % 4] && !request[r][(lane + 2) % 4] && !request[r][(lane + 3) % 4])
          || (priority_lane[r][(lane + 1) % 4] && !request[r][(lane + 1) % 4] && !request[r][(lane + 2) % 4]
              && !request[r][(lane + 3) % 4]));
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      pick_slot[r] = '0;
      pick_rec[r] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        pick_slot[r] = pick_slot[r] | ({8{grant[r][lane]}} & head_slot[lane]);
        pick_rec[r] = pick_rec[r] | ({64{grant[r][lane]}} & lane_rec[lane]);
      end
    end
  end

  always_comb begin
    head_pop = 4'b0000;
    for (int r = 0; r < 4; r++) begin
      head_pop = head_pop | ({4{open[r]}} & grant[r]);
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 4'b0000;
      priority_lane <= {4{4'b0001}};
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (open[r]) begin
          out_valid[r] <= (request[r] != 4'b0000);
          if (request[r] != 4'b0000) begin
            priority_lane[r] <= {grant[r][2:0], grant[r][3]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (open[r]) begin
        out_slot[r] <= pick_slot[r];
        out_rec[r] <= pick_rec[r];
      end
    end
  end

endmodule
