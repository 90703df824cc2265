// Request intake of one requester: skid queue, address decode and ROB slot allocation.
module hlb_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_done,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [95:0] req_hdr,
  output logic        rob_alloc,
  input  logic [7:0]  rob_slot,
  input  logic        rob_room,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [82:0] out_request,  // steering request word, R2
  output logic [5:0]  out_window,
  output logic        out_direct,
  output logic [3:0]  out_channel
);

  localparam int ENTRY_WIDTH = 88;
  localparam int ENTRIES = 4;

  // R0 SKID QUEUE
  logic [ENTRY_WIDTH-1:0] entry [ENTRIES];
  logic [ENTRY_WIDTH-1:0] incoming;
  logic [ENTRY_WIDTH-1:0] head;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic [2:0]             count_after_take;
  logic                   push;
  logic                   take;

  assign incoming = {req_hdr[95:64], req_hdr[63:48], req_hdr[45:42], req_hdr[41], req_hdr[40], req_hdr[38:5]};
  assign push = req_valid && req_ready;

  // The entry under the write pointer is free whenever ready is high, so the pin valid stays off the enables.
  always_ff @(posedge clk) begin
    if (req_ready) begin
      entry[write_pointer] <= incoming;
    end
  end

  // Ready covers two writes (this cycle and the next) because it comes from a register.
  assign count_after_take = count - {2'b00, take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      req_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, take};
      count <= count_after_take + {2'b00, push};
      req_ready <= start_done && (count_after_take <= 3'd2);
    end
  end

  // R1 DECODE
  logic [33:0] address;
  logic        write;
  logic        direct;
  logic [3:0]  channel;
  logic [15:0] transaction;
  logic [31:0] handle;
  logic [5:0]  column;
  logic [1:0]  bank;
  logic [1:0]  bank_group;
  logic [14:0] row;
  logic [5:0]  window;

  assign head = entry[read_pointer];
  assign address = head[33:0];  // byte address bits 38:5
  assign write = head[34];
  assign direct = head[35];
  assign channel = head[39:36];
  assign transaction = head[55:40];
  assign handle = head[87:56];

  assign column = address[5:0];
  assign bank = address[7:6];
  assign bank_group = address[9:8] ^ address[11:10];
  assign row = address[24:10];
  assign window = address[15:10] ^ address[21:16] ^ address[27:22] ^ address[33:28];

  // R1 SLOT ALLOCATION
  assign take = (count != 3'd0) && rob_room && (!out_valid || out_ready);
  assign rob_alloc = take;

  // R2 REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_request <= {transaction, rob_slot, handle, direct, write, column, row, bank, bank_group};
      out_window <= window;
      out_direct <= direct;
      out_channel <= channel;
    end
  end

endmodule
