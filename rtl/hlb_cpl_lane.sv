// Capture of one completion lane from a partition into a two-entry queue.
module hlb_cpl_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_valid,
  output logic        lane_ready,
  input  logic [9:0]  lane_tag,
  // Bits 23:22 arrive as zero and are never stored, because the merge fills in the partition.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] lane_rec,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  head_request,  // one-hot requester of a valid head
  output logic [7:0]  head_slot,
  output logic [61:0] head_rec,      // record without bits 23:22
  input  logic        head_pop
);

  logic        push;
  logic        head_valid;
  logic        tail_valid;
  logic        tail_next;
  logic        head_load;
  logic        tail_from_lane;
  logic [3:0]  lane_request;
  logic [69:0] lane_entry;
  logic [3:0]  tail_request;
  logic [69:0] tail_entry;

  assign push = lane_valid && lane_ready;
  assign lane_request = 4'(1) << lane_tag[9:8];
  assign lane_entry = {lane_tag[7:0], lane_rec[63:24], lane_rec[21:0]};

  // The head is a register of its own, so the merge sees flops without a read mux. Data loads
  // ignore validity where they can, so the pop from the merge only enables the head.
  assign head_valid = (head_request != 4'd0);
  assign head_load = !head_valid || head_pop;
  assign tail_from_lane = push && head_valid && (!head_pop || tail_valid);
  assign tail_next = (tail_valid && !head_pop) || tail_from_lane;

  // QUEUE STATE
  // Ready is registered, so it stays high only while a transfer in the next cycle still fits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      head_request <= 4'd0;
      lane_ready <= 1'b0;
    end else begin
      tail_valid <= tail_next;
      if (head_load) begin
        head_request <= tail_valid ? tail_request : (push ? lane_request : 4'd0);
      end
      lane_ready <= !tail_next;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (head_load) begin
      {head_slot, head_rec} <= tail_valid ? tail_entry : lane_entry;
    end
    if (push && head_valid) begin
      tail_request <= lane_request;
      tail_entry <= lane_entry;
    end
  end

endmodule
