// Window table: 64 channel masks in flops with four steering read ports, the ring write and the rewriter.
module hlb_window_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][5:0]  read_index,
  output logic [3:0][15:0] read_mask,
  input  logic             cfg_mask_write,
  input  logic [5:0]       cfg_mask_index,
  input  logic [15:0]      cfg_mask_value,
  input  logic [63:0]      cfg_pin,
  input  logic             cfg_rewrite_enable,
  input  logic [7:0]       cfg_hysteresis,
  input  logic [5:0]       cfg_read_index,
  output logic [15:0]      cfg_read_mask,
  output logic             mask_error,
  input  logic [15:0][7:0] score
);

  localparam int WINDOWS = hlb_pkg::WINDOWS;
  localparam logic [31:0] RESET_PATTERN = {16'h00ff, 16'h00ff};

  logic [15:0] mask [WINDOWS];
  logic [4:0]  member_count;
  logic        ring_write;
  logic        ring_accepted;
  logic [5:0]  ring_index;
  logic [15:0] ring_value;
  logic        rewrite_read;
  logic [5:0]  rewrite_window;
  logic        swap_write;
  logic [15:0] swap_mask;
  logic [5:0]  shared_index;
  logic [15:0] shared_mask;

  // RING WRITE CHECK
  // The ring write is registered here first, so the member count stays off the table enables.
  always_comb begin
    member_count = 5'd0;
    for (int c = 0; c < 16; c++) begin
      member_count = member_count + {4'd0, cfg_mask_value[c]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= 1'b0;
      mask_error <= 1'b0;
    end else begin
      ring_write <= cfg_mask_write;
      mask_error <= cfg_mask_write && ((member_count == 5'd0) || (member_count > 5'(hlb_pkg::WINDOW_MEMBERS_MAX)));
    end
  end

  always_ff @(posedge clk) begin
    ring_accepted <= (member_count != 5'd0) && (member_count <= 5'(hlb_pkg::WINDOW_MEMBERS_MAX));
    ring_index <= cfg_mask_index;
    ring_value <= cfg_mask_value;
  end

  // TABLE
  // Window w resets to the eight channels w to w + 7, modulo 16.
  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    localparam int SHIFT = w % 16;
    localparam logic [15:0] RESET_MASK = RESET_PATTERN[31 - SHIFT -: 16];

    logic ring_hit;
    logic swap_hit;

    assign ring_hit = ring_write && ring_accepted && (ring_index == 6'(w));
    assign swap_hit = swap_write && (rewrite_window == 6'(w));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mask[w] <= RESET_MASK;
      end else if (ring_hit) begin
        mask[w] <= ring_value;
      end else if (swap_hit) begin
        mask[w] <= swap_mask;
      end
    end
  end

  // STEERING READ PORTS
  for (genvar r = 0; r < 4; r++) begin : g_read
    assign read_mask[r] = mask[read_index[r]];
  end

  // SHARED READ PORT
  // The rewriter borrows the configuration read port for one cycle in 64, and the port's register
  // holds meanwhile. In the cycle after a borrow, which is never a borrow itself, cfg_read_mask is
  // the port's own read, so that it is never older than one cycle of cfg_read_index.
  logic [15:0] cfg_mask_q;
  logic        borrowed_q;

  assign shared_index = rewrite_read ? rewrite_window : cfg_read_index;
  assign shared_mask = mask[shared_index];

  always_ff @(posedge clk) begin
    if (!rewrite_read) begin
      cfg_mask_q <= shared_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      borrowed_q <= 1'b0;
    end else begin
      borrowed_q <= rewrite_read;
    end
  end

  assign cfg_read_mask = borrowed_q ? shared_mask : cfg_mask_q;

  // REWRITER
  hlb_window_rewriter u_rewriter (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (cfg_rewrite_enable),
    .pin          (cfg_pin),
    .hysteresis   (cfg_hysteresis),
    .score        (score),
    .ring_write   (ring_write),
    .ring_index   (ring_index),
    .read_request (rewrite_read),
    .window       (rewrite_window),
    .read_mask    (shared_mask),
    .swap_write   (swap_write),
    .swap_mask    (swap_mask)
  );

endmodule
