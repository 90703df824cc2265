// Completion lanes toward the top: round robin over the channels' held records.
module hlb_lane_out (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        div2_last,

  input  logic [3:0]  offer_valid,
  input  logic [9:0]  offer_rob_tag [4],
  input  logic [63:0] offer_rec [4],
  output logic [3:0]  offer_taken,

  output logic        top_cpl0_valid,
  input  logic        top_cpl0_ready,
  output logic [9:0]  top_cpl0_tag,
  output logic [63:0] top_cpl0_rec,
  output logic        top_cpl1_valid,
  input  logic        top_cpl1_ready,
  output logic [9:0]  top_cpl1_tag,
  output logic [63:0] top_cpl1_rec
);

  // Every take of a clk_div2 cycle is chosen in its first core cycle and registered on the core
  // edge in the middle, so offer_taken holds still across the clk_div2 edge that samples it. A
  // record taken for the second core cycle cannot count on the top's ready in that cycle, so each
  // lane has a second register that gives it room.

  // LANE STATE
  logic [1:0] main_valid;
  logic [1:0] main_ready;
  logic [1:0] skid_valid;
  logic [9:0] skid_tag [2];
  logic [61:0] skid_rec [2];
  logic [9:0] main_tag [2];
  logic [61:0] main_rec [2];
  logic [1:0] drain;
  logic [1:0] room_first;
  logic [1:0] room_both;

  assign main_ready = {top_cpl1_ready, top_cpl0_ready};
  assign drain = main_valid & main_ready;

  // A lane takes one record in the first core cycle if at most one stays after this cycle's
  // transfer, and a second one for the second core cycle only if it is then empty.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      room_first[lane] = !(main_valid[lane] && skid_valid[lane] && !drain[lane]);
      room_both[lane] = !main_valid[lane] || (drain[lane] && !skid_valid[lane]);
    end
  end

  // SLOTS AND CANDIDATES
  // Slots in order: lane 0 and lane 1 in the first core cycle, then lane 0 and lane 1 in the
  // second. The candidates are the offers in round-robin order from the pointer.
  logic [3:0] slot_open;
  logic [1:0] pointer;

  assign slot_open = {room_both[1], room_both[0], room_first[1], room_first[0]};

  logic [3:0] slot_used;
  logic [1:0] slot_channel [4];
  logic [3:0] take_now;
  logic       take_any;
  logic [1:0] last_taken;

  // The candidate of rank r fills the open slot of rank r
  always_comb begin
    logic [1:0] channel;
    logic [2:0] rank;
    logic [2:0] open_rank;
    slot_used = '0;
    take_now = '0;
    take_any = 1'b0;
    last_taken = '0;
    for (int slot = 0; slot < 4; slot++) begin
      slot_channel[slot] = '0;
    end
    rank = '0;
    for (int k = 0; k < 4; k++) begin
      channel = pointer + 2'(k);
      open_rank = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (offer_valid[channel] && slot_open[slot] && (open_rank == rank)) begin
          slot_used[slot] = 1'b1;
          slot_channel[slot] = channel;
          take_now[channel] = 1'b1;
          take_any = 1'b1;
          last_taken = channel;
        end
        open_rank = open_rank + 3'(slot_open[slot]);
      end
      rank = rank + 3'(offer_valid[channel]);
    end
  end

  // TAKES OF THE CLK_DIV2 CYCLE
  logic [1:0] second_load;
  logic [1:0] second_channel [2];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      offer_taken <= '0;
      pointer <= '0;
      second_load <= '0;
    end else if (!div2_last) begin
      offer_taken <= take_now;
      second_load <= slot_used[3:2];
      if (take_any) begin
        pointer <= last_taken + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!div2_last) begin
      second_channel[0] <= slot_channel[2];
      second_channel[1] <= slot_channel[3];
    end
  end

  // LANE LOADS
  // The first core cycle loads its takes at once, the second one those chosen before it.
  logic [1:0] load;
  logic [1:0] load_channel [2];
  logic [9:0] load_tag [2];
  logic [61:0] load_rec [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (div2_last) begin
        load[lane] = second_load[lane];
        load_channel[lane] = second_channel[lane];
      end else begin
        load[lane] = slot_used[lane];
        load_channel[lane] = slot_channel[lane];
      end
      load_tag[lane] = offer_rob_tag[load_channel[lane]];
      load_rec[lane] = {offer_rec[load_channel[lane]][63:24], load_channel[lane], offer_rec[load_channel[lane]][19:0]};
    end
  end

  // LANE REGISTERS
  // The lane register moves on when it transfers or is empty, and the second register refills it first.
  logic [1:0] main_free;
  logic [1:0] main_from_skid;
  logic [1:0] main_from_load;
  logic [1:0] skid_from_load;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      main_free[lane] = !main_valid[lane] || main_ready[lane];
      main_from_skid[lane] = main_free[lane] && skid_valid[lane];
      main_from_load[lane] = main_free[lane] && !skid_valid[lane] && load[lane];
      skid_from_load[lane] = load[lane] && !main_from_load[lane];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= '0;
      skid_valid <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (main_free[lane]) begin
          main_valid[lane] <= skid_valid[lane] || load[lane];
        end
        skid_valid[lane] <= (skid_valid[lane] && !main_free[lane]) || skid_from_load[lane];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (main_from_skid[lane]) begin
        main_tag[lane] <= skid_tag[lane];
        main_rec[lane] <= skid_rec[lane];
      end else if (main_from_load[lane]) begin
        main_tag[lane] <= load_tag[lane];
        main_rec[lane] <= load_rec[lane];
      end
      if (skid_from_load[lane]) begin
        skid_tag[lane] <= load_tag[lane];
        skid_rec[lane] <= load_rec[lane];
      end
    end
  end

  // The partition field [23:22] is filled in by the top
  assign top_cpl0_valid = main_valid[0];
  assign top_cpl1_valid = main_valid[1];
  assign top_cpl0_tag = main_tag[0];
  assign top_cpl1_tag = main_tag[1];
  assign top_cpl0_rec = {main_rec[0][61:22], 2'd0, main_rec[0][21:0]};
  assign top_cpl1_rec = {main_rec[1][61:22], 2'd0, main_rec[1][21:0]};

endmodule
