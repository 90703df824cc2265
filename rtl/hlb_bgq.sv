// Bank-group queue with four lane writes per core cycle and one read per divided cycle.
module hlb_bgq #(
  parameter int DEPTH = hlb_pkg::BG_QUEUE_DEPTH,
  parameter int WIDTH = hlb_pkg::LANE_WIDTH - hlb_pkg::LANE_BANK_LSB,
  parameter int BANK_LSB = 0                  // bank field inside the payload
) (
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic clk_div2,
  input  logic div2_rst_n,
  input  logic test_mode,
  input  logic div2_last,                     // this core cycle ends on a clk_div2 rising edge
  input  logic [3:0] write_valid,             // lane order, lane 0 first
  input  logic [3:0][WIDTH-1:0] write_data,
  input  logic pop,
  output logic head_valid,                    // registered on clk_div2
  output logic [1:0] head_bank,               // registered on clk_div2
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0] write_position;           // one-hot
  logic write_lap;
  logic [DEPTH-1:0] write_position_seen;      // one-hot, the read side's copy
  logic write_lap_seen;
  logic [DEPTH-1:0] read_position;            // one-hot
  logic read_lap;

  logic [3:0][3:0] lane_rank;                 // one-hot count of lower lanes that write
  logic [4:0] write_count;                    // one-hot 0..4
  logic [DEPTH-1:0][3:0] entry_select;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0][WIDTH-1:0] entry_next;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0] write_position_next;
  logic write_wrap;

  logic [DEPTH-1:0] read_position_next;
  logic read_lap_next;
  logic [WIDTH-1:0] next_data;
  logic filled;
  logic next_filled;

  // LANE RANKS
  // These are one-hot counts of the lower writing lanes, which keeps adders off the path to the
  // clock gate enables.
  assign lane_rank[0] = 4'b0001;
  assign lane_rank[1] = {2'b00, write_valid[0], !write_valid[0]};
  assign lane_rank[2] = {1'b0,
                         write_valid[0] & write_valid[1],
                         write_valid[0] ^ write_valid[1],
                         !(write_valid[0] | write_valid[1])};
  assign lane_rank[3] = {&write_valid[2:0],
                         !(^write_valid[2:0]) & (|write_valid[2:0]),
                         (^write_valid[2:0]) & !(&write_valid[2:0]),
                         !(|write_valid[2:0])};

  assign write_count = 5'b00001 << $countones(write_valid);

  // ENTRY WRITE SELECT
  // Lane l writes the entry rank(l) places after the write position.
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic hit;
        hit = 1'b0;
        for (int rank = 0; rank < 4; rank++) begin
          hit = hit | (lane_rank[lane][rank] & write_position[(index - rank + 2 * DEPTH) % DEPTH]);
        end
        entry_select[index][lane] = write_valid[lane] & hit;
      end
      entry_write[index] = |entry_select[index];
    end
  end

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      entry_next[index] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        entry_next[index] = entry_next[index] | ({WIDTH{entry_select[index][lane]}} & write_data[lane]);
      end
    end
  end

  // ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    hlb_clock_gate u_gate (
      .clk(clk_core),
      .enable(entry_write[index]),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_next[index];
    end

    assign entry[index] = stored;
  end

  // WRITE POSITION
  // The top writes only against credits, so the count never exceeds the free entries and the
  // position wraps at most once in a cycle.
  always_comb begin
    write_position_next = '0;
    write_wrap = 1'b0;
    for (int count = 0; count <= 4; count++) begin
      for (int index = 0; index < DEPTH; index++) begin
        write_position_next[index] = write_position_next[index]
                                   | (write_count[count] & write_position[(index - count + 2 * DEPTH) % DEPTH]);
        if (index + count >= DEPTH) begin
          write_wrap = write_wrap | (write_count[count] & write_position[index]);
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_position <= DEPTH'(1);
      write_lap <= 1'b0;
    end else begin
      write_position <= write_position_next;
      write_lap <= write_lap ^ write_wrap;
    end
  end

  // WRITE POSITION FOR THE READ SIDE
  // The read side compares against a copy that moves only on core edges where clk_div2 does not
  // rise. On a clk_div2 edge it holds what the write position was just before that edge, so the
  // read side sees the same writes as before, and in zero-delay gate simulation no write lands
  // in the step where clk_div2 samples the copy.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_position_seen <= DEPTH'(1);
      write_lap_seen <= 1'b0;
    end else if (!div2_last) begin
      write_position_seen <= write_position_next;
      write_lap_seen <= write_lap ^ write_wrap;
    end
  end

  // READ POSITION
  assign read_position_next = {read_position[DEPTH-2:0], read_position[DEPTH-1]};
  assign read_lap_next = read_lap ^ read_position[DEPTH-1];

  always_ff @(posedge clk_div2 or negedge div2_rst_n) begin
    if (!div2_rst_n) begin
      read_position <= DEPTH'(1);
      read_lap <= 1'b0;
    end else if (pop) begin
      read_position <= read_position_next;
      read_lap <= read_lap_next;
    end
  end

  // HEAD
  // The write position copy and the entries are clk_core registers read on clk_div2. The clocks
  // are synchronous with coinciding rising edges, so these paths get one core period and no
  // synchronizer. An entry that the copy shows is never written again before it is popped, since
  // the top writes only against credits. Head valid and bank are registered here to keep the
  // scheduler on clk_div2 registers alone, and only the payload crosses on to the command register.
  always_comb begin
    head_data = '0;
    next_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data = head_data | ({WIDTH{read_position[index]}} & entry[index]);
      next_data = next_data | ({WIDTH{read_position_next[index]}} & entry[index]);
    end
  end

  assign filled = (read_position != write_position_seen) | (read_lap != write_lap_seen);
  assign next_filled = (read_position_next != write_position_seen) | (read_lap_next != write_lap_seen);

  always_ff @(posedge clk_div2 or negedge div2_rst_n) begin
    if (!div2_rst_n) begin
      head_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= next_filled;
    end else begin
      head_valid <= filled;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (pop) begin
      head_bank <= next_data[BANK_LSB +: 2];
    end else begin
      head_bank <= head_data[BANK_LSB +: 2];
    end
  end

endmodule
