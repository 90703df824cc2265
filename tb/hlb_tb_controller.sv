module hlb_tb_controller (
  input  logic        clk_half,
  input  logic        clk_quarter,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [71:0] cmd,
  output logic        cmd_ready,
  output logic        cpl_valid,
  output logic [39:0] cpl,
  output logic [31:0] sts,
  input  int          ready_percent,
  input  int          latency_min,
  input  int          latency_max,
  input  int          busy_permille,
  input  logic        hold,            // keep every completion back
  input  logic [31:0] hold_tags,       // keep these tags back, letting later ones of their bank pass
  input  logic [7:0]  throttle,
  input  logic [7:0]  occupancy,
  input  int          inject,          // completions for tags that are not outstanding, still to send
  output int          injected,
  output int          outstanding,
  output logic [15:0] busy_long        // bank busy at the last four status edges
);

  logic [4:0] tags [$];
  int         due [$];
  int         bank_due [16];
  int         now;
  int         latency;
  int         finish;
  int         pick;
  logic [3:0] bank;
  logic [4:0] spare;
  int         busy_left [16];
  int         busy_age [16];

  // COMMANDS AND COMPLETIONS
  always @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      tags.delete();
      due.delete();
      foreach (bank_due[b]) bank_due[b] = 0;
      now = 0;
      cmd_ready <= 1'b0;
      cpl_valid <= 1'b0;
      cpl <= '0;
      outstanding <= 0;
    end else begin
      now = now + 1;
      if (cmd_valid && cmd_ready) begin
        bank = {cmd[7:6], cmd[9:8]};
        latency = latency_min + ((latency_max > latency_min) ? $urandom_range(latency_max - latency_min) : 0);
        finish = now + latency;
        if (finish <= bank_due[bank]) finish = bank_due[bank] + 1;
        bank_due[bank] = finish;
        tags.push_back(cmd[4:0]);
        due.push_back(finish);
      end

      cmd_ready <= ($urandom_range(99) < ready_percent);

      // Completions keep the order of their bank, so the first due entry goes first
      pick = -1;
      if (!hold) begin
        foreach (due[i]) begin
          if (pick < 0 && due[i] <= now && !hold_tags[tags[i]]) pick = i;
        end
      end
      if (injected < inject && tags.size() == 0 && !cmd_valid) begin
        spare = 5'($urandom_range(31));
        cpl_valid <= 1'b1;
        cpl <= {$urandom(), 3'($urandom_range(7)), spare};
        injected <= injected + 1;
      end else if (pick >= 0) begin
        cpl_valid <= 1'b1;
        cpl <= {$urandom(), 3'($urandom_range(7)), tags[pick]};
        tags.delete(pick);
        due.delete(pick);
      end else begin
        cpl_valid <= 1'b0;
        cpl <= {$urandom(), 8'($urandom())};
      end
      outstanding <= tags.size();
    end
  end

  initial injected = 0;

  // STATUS SIDEBAND
  always @(posedge clk_quarter or negedge rst_n) begin
    if (!rst_n) begin
      sts <= '0;
      foreach (busy_left[b]) busy_left[b] = 0;
      foreach (busy_age[b]) busy_age[b] <= 0;
      busy_long <= '0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (busy_left[b] > 0) begin
          busy_left[b] = busy_left[b] - 1;
        end else if (busy_permille > 0 && $urandom_range(999) < busy_permille) begin
          busy_left[b] = 2 + $urandom_range(6);
        end
        busy_age[b] <= (busy_left[b] > 0) ? busy_age[b] + 1 : 0;
        busy_long[b] <= (busy_left[b] > 0) && (busy_age[b] >= 3);
        sts[b] <= (busy_left[b] > 0);
      end
      sts[23:16] <= occupancy;
      sts[31:24] <= throttle;
    end
  end

endmodule
