// Configuration ring node: forwards frames and serves the one addressed to it.
module hlb_ring_node (
  input  logic       clk_cfg,
  input  logic       rst_cfg_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       reg_write,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [5:0] HOP_DONE = 6'h3f;

  logic [1:0] byte_index;
  logic       target;
  logic [1:0] target_op;
  logic [7:0] address;
  logic [1:0] op;
  logic [5:0] hop;
  logic       hit;
  logic [7:0] next_data;

  assign op = in_data[7:6];
  assign hop = in_data[5:0];
  assign hit = (hop == 6'd0) && ((op == OP_WRITE) || (op == OP_READ));

  // OUTGOING BYTE
  always_comb begin
    next_data = in_data;
    case (byte_index)
      2'd0: begin
        if (hit) begin
          next_data = {op, HOP_DONE};
        end else if (hop != HOP_DONE) begin
          next_data = {op, hop - 6'd1};
        end
      end
      2'd2: begin
        if (target && (target_op == OP_READ)) begin
          next_data = reg_rdata;
        end
      end
      2'd3: begin
        if (target) begin
          next_data = {in_data[7:1], 1'b1};
        end
      end
      default: begin
        next_data = in_data;
      end
    endcase
  end

  // FRAME STATE
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      byte_index <= 2'd0;
      target <= 1'b0;
      target_op <= 2'b00;
      address <= 8'd0;
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        byte_index <= byte_index + 2'd1;
        out_data <= next_data;
        if (byte_index == 2'd0) begin
          target <= hit;
          target_op <= op;
        end
        if (byte_index == 2'd1) begin
          address <= in_data;
        end
      end
    end
  end

  // REGISTER ACCESS
  assign reg_addr = address;
  assign reg_wdata = in_data;
  assign reg_write = in_valid && (byte_index == 2'd2) && target && (target_op == OP_WRITE);

endmodule
