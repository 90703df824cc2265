// Reorder buffer of one requester: 256 record slots released in allocation order.
module hlb_rob (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        alloc,
  output logic [7:0]  alloc_slot,
  output logic        room,

  input  logic        west_valid,
  input  logic [7:0]  west_slot,
  input  logic [63:0] west_rec,
  output logic        west_take,
  input  logic        east_valid,
  input  logic [7:0]  east_slot,
  input  logic [63:0] east_rec,
  output logic        east_take,

  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [63:0] cpl_rec
);

  localparam int SLOTS = hlb_pkg::ROB_SLOTS;

  logic [8:0]  alloc_pointer;
  logic [8:0]  alloc_following;  // alloc_pointer + 1
  logic        alloc_taken;      // the slot at alloc_pointer went out last cycle
  logic [8:0]  alloc_next;
  logic [8:0]  head_pointer;
  logic [8:0]  head_following;   // head_pointer + 1
  logic [8:0]  used_slots;

  logic        conflict;
  logic        east_turn;
  logic        west_even;
  logic        east_even;
  logic        west_odd;
  logic        east_odd;

  logic        even_write;
  logic [6:0]  even_addr;
  logic [63:0] even_data;
  logic        odd_write;
  logic [6:0]  odd_addr;
  logic [63:0] odd_data;

  logic [SLOTS-1:0] slot_valid;
  logic        head_ready;
  logic        read;
  logic        read_even;
  logic        read_odd;
  logic [63:0] even_read_data;
  logic [63:0] odd_read_data;
  logic        in_flight;
  logic        in_flight_odd;

  logic [63:0] skid [3];
  logic [63:0] skid_head;
  logic [1:0]  skid_write;
  logic [1:0]  skid_read;
  logic [1:0]  skid_count;   // entries, with the one popped last cycle
  logic [1:0]  skid_held;    // entries not yet in the output register
  logic [1:0]  skid_first;
  logic        popped;
  logic        skid_push;
  logic        out_load;

  // ALLOCATION
  // Alloc comes late from the steering block, so it only sets one flop, and the pointers follow a
  // cycle later. Room looks one allocation ahead and needs nothing from this cycle's request path.
  assign alloc_next = alloc_taken ? alloc_following : alloc_pointer;
  assign alloc_slot = alloc_next[7:0];
  assign used_slots = alloc_next - head_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_taken <= 1'b0;
      alloc_pointer <= 9'd0;
      alloc_following <= 9'd1;
      room <= 1'b0;
    end else begin
      alloc_taken <= alloc;
      if (alloc_taken) begin
        alloc_pointer <= alloc_following;
        alloc_following <= alloc_following + 9'd1;
      end
      room <= (used_slots < 9'(SLOTS - 1));
    end
  end

  // CENTRE MERGE
  // West and east records go to different SRAMs when their slot parities differ. On equal
  // parity one of them waits, and the halves take turns.
  assign conflict = west_valid && east_valid && (west_slot[0] == east_slot[0]);
  assign west_take = west_valid && (!conflict || !east_turn);
  assign east_take = east_valid && (!conflict || east_turn);
  assign west_even = west_take && !west_slot[0];
  assign west_odd = west_take && west_slot[0];
  assign east_even = east_take && !east_slot[0];
  assign east_odd = east_take && east_slot[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_turn <= 1'b0;
      even_write <= 1'b0;
      odd_write <= 1'b0;
    end else begin
      if (conflict) begin
        east_turn <= !east_turn;
      end
      even_write <= west_even || east_even;
      odd_write <= west_odd || east_odd;
    end
  end

  always_ff @(posedge clk) begin
    even_addr <= west_even ? west_slot[7:1] : east_slot[7:1];
    even_data <= west_even ? west_rec : east_rec;
    odd_addr <= west_odd ? west_slot[7:1] : east_slot[7:1];
    odd_data <= west_odd ? west_rec : east_rec;
  end

  // RECORD STORE
  hlb_sram_128x64 u_even (
    .clk(clk),
    .write_enable(even_write),
    .write_addr(even_addr),
    .write_data(even_data),
    .read_enable(read_even),
    .read_addr(head_pointer[7:1]),
    .read_data(even_read_data)
  );

  hlb_sram_128x64 u_odd (
    .clk(clk),
    .write_enable(odd_write),
    .write_addr(odd_addr),
    .write_data(odd_data),
    .read_enable(read_odd),
    .read_addr(head_pointer[7:1]),
    .read_data(odd_read_data)
  );

  // SLOT VALID BITS
  // A bit is set on the edge that writes its record, so the release reads it no earlier
  // than the next cycle. A set and a clear never meet on one slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (even_write && (8'(slot) == {even_addr, 1'b0})) begin
          slot_valid[slot] <= 1'b1;
        end else if (odd_write && (8'(slot) == {odd_addr, 1'b1})) begin
          slot_valid[slot] <= 1'b1;
        end else if (read && (8'(slot) == head_pointer[7:0])) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // RELEASE
  // The skid counts the read in flight, so one record a cycle leaves while cpl_ready stays high.
  assign head_ready = slot_valid[head_pointer[7:0]];
  assign read = head_ready && (({1'b0, skid_held} + {2'b0, in_flight}) <= 3'd2);
  assign read_even = read && !head_pointer[0];
  assign read_odd = read && head_pointer[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pointer <= 9'd0;
      head_following <= 9'd1;
      in_flight <= 1'b0;
    end else begin
      if (read) begin
        head_pointer <= head_following;
        head_following <= head_following + 9'd1;
      end
      in_flight <= read;
    end
  end

  always_ff @(posedge clk) begin
    in_flight_odd <= head_pointer[0];
  end

  // OUTPUT SKID
  // cpl_ready only loads the output register and the popped flag. The skid pointers take the pop
  // one cycle later, so the next record is chosen from registers alone.
  assign skid_push = in_flight;
  assign skid_held = skid_count - {1'b0, popped};
  assign skid_first = popped ? ((skid_read == 2'd2) ? 2'd0 : skid_read + 2'd1) : skid_read;
  assign out_load = !cpl_valid || cpl_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= 2'd0;
      skid_read <= 2'd0;
      skid_count <= 2'd0;
      popped <= 1'b0;
      cpl_valid <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write <= (skid_write == 2'd2) ? 2'd0 : skid_write + 2'd1;
      end
      skid_read <= skid_first;
      skid_count <= skid_held + {1'b0, skid_push};
      popped <= out_load && (skid_held != 2'd0);
      if (out_load) begin
        cpl_valid <= (skid_held != 2'd0);
      end
    end
  end

  always_comb begin
    case (skid_first)
      2'd0: skid_head = skid[0];
      2'd1: skid_head = skid[1];
      default: skid_head = skid[2];
    endcase
  end

  // A record written at the edge that retires the popped entry may take its place
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (skid_push && (skid_write == 2'(entry))) begin
        skid[entry] <= in_flight_odd ? odd_read_data : even_read_data;
      end
    end
    if (out_load) begin
      cpl_rec <= skid_head;
    end
  end

endmodule
