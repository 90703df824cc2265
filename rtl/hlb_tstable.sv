// Timestamp table of one pseudo-channel: command tags, issue times and held completion records.
module hlb_tstable (
  input  logic        clk_div2,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [15:0] now,             // clk_div2 cycle count

  input  logic        issue_valid,
  input  logic [4:0]  issue_tag,
  input  logic [9:0]  issue_rob_tag,
  input  logic [15:0] issue_txn,
  input  logic        issue_write,
  input  logic [3:0]  issue_bank,
  output logic        tag_available,
  output logic [4:0]  tag_next,

  input  logic        cpl_valid,
  input  logic [39:0] cpl,

  output logic        complete_valid,
  output logic [3:0]  complete_bank,
  output logic [7:0]  complete_latency,
  output logic        unexpected,
  output logic        done,
  output logic [5:0]  outstanding,

  output logic        offer_valid,
  output logic [9:0]  offer_rob_tag,
  output logic [63:0] offer_rec,       // channel field [23:20] left zero
  input  logic        offer_taken
);

  localparam int ENTRIES = hlb_pkg::TS_ENTRIES;

  // ENTRY STATE
  logic [ENTRIES-1:0] busy;      // tag allocated, until its record leaves
  logic [ENTRIES-1:0] pending;   // command issued, completion not yet seen
  logic [ENTRIES-1:0] held;      // record complete, waiting for the offer register

  // ENTRY FIELDS
  logic [9:0]  entry_rob_tag [ENTRIES];
  logic [15:0] entry_txn [ENTRIES];
  logic        entry_write [ENTRIES];
  logic [3:0]  entry_bank [ENTRIES];
  logic [15:0] entry_issue_time [ENTRIES];
  logic [2:0]  entry_status [ENTRIES];
  logic [7:0]  entry_latency [ENTRIES];
  logic [31:0] entry_info [ENTRIES];
  logic        entry_aged [ENTRIES];

  // AGE WRAP
  // At this edge now[15] changes. An entry whose issue time has the other top bit has been
  // outstanding for at least 32,769 cycles when it sees the change.
  logic now_wraps;

  assign now_wraps = &now[14:0];

  // COMPLETION CAPTURE
  // Latency and bank are taken with the port's tag, so the table read and the subtraction
  // stay out of the moving-average path. An entry is written at least two edges before
  // its completion can arrive. A completion is judged against its tag as it was before the
  // capture edge, so an issue of that tag on the same edge leaves it unexpected.
  logic        cpl_valid_q;
  logic        issued_q;
  logic [39:0] cpl_q;
  logic [7:0]  latency_q;
  logic [3:0]  bank_q;
  logic [15:0] elapsed;
  logic        aged_q;

  assign elapsed = now - entry_issue_time[cpl[hlb_pkg::CPL_TAG_LSB +: 5]];

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      cpl_valid_q <= 1'b0;
      issued_q <= 1'b0;
    end else begin
      cpl_valid_q <= cpl_valid;
      issued_q <= issue_valid && (issue_tag == cpl[hlb_pkg::CPL_TAG_LSB +: 5]);
    end
  end

  always_ff @(posedge clk_div2) begin
    cpl_q <= cpl;
    latency_q <= (elapsed[15:8] != 8'd0) ? 8'hff : elapsed[7:0];
    aged_q <= entry_aged[cpl[hlb_pkg::CPL_TAG_LSB +: 5]];
    bank_q <= entry_bank[cpl[hlb_pkg::CPL_TAG_LSB +: 5]];
  end

  // COMPLETION LOOKUP
  logic [4:0]  cpl_tag;

  assign cpl_tag = cpl_q[hlb_pkg::CPL_TAG_LSB +: 5];
  assign complete_valid = cpl_valid_q && pending[cpl_tag] && !issued_q;
  assign unexpected = cpl_valid_q && (!pending[cpl_tag] || issued_q);
  assign complete_bank = bank_q;
  assign complete_latency = latency_q | {8{aged_q}};

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= complete_valid;
    end
  end

  // FREE TAG SEARCH
  always_comb begin
    tag_available = 1'b0;
    tag_next = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        tag_available = 1'b1;
        tag_next = 5'(i);
      end
    end
  end

  // HELD RECORD SEARCH
  // Round robin from the entry after the last one offered, to avoid starving a high tag.
  logic [4:0]           offer_pointer;
  logic [2*ENTRIES-1:0] held_twice;
  logic [2*ENTRIES-1:0] held_masked;
  logic                 held_any;
  logic [4:0]           held_pick;

  assign held_twice = {held, held};
  assign held_masked = held_twice & ({(2*ENTRIES){1'b1}} << offer_pointer);

  always_comb begin
    held_any = 1'b0;
    held_pick = '0;
    for (int i = 2 * ENTRIES - 1; i >= 0; i--) begin
      if (held_masked[i]) begin
        held_any = 1'b1;
        held_pick = 5'(i);
      end
    end
  end

  // OFFER REGISTER
  logic offer_free;
  logic offer_load;
  logic [4:0] offer_tag;

  assign offer_free = !offer_valid || offer_taken;
  assign offer_load = offer_free && held_any;

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_tag <= '0;
      offer_pointer <= '0;
    end else if (offer_load) begin
      offer_valid <= 1'b1;
      offer_tag <= held_pick;
      offer_pointer <= held_pick + 5'd1;
    end else if (offer_taken) begin
      offer_valid <= 1'b0;
    end
  end

  logic [15:0] offer_txn;
  logic        offer_write;
  logic [2:0]  offer_status;
  logic [7:0]  offer_latency;
  logic [31:0] offer_info;

  always_ff @(posedge clk_div2) begin
    if (offer_load) begin
      offer_rob_tag <= entry_rob_tag[held_pick];
      offer_txn <= entry_txn[held_pick];
      offer_write <= entry_write[held_pick];
      offer_status <= entry_status[held_pick];
      offer_latency <= entry_latency[held_pick];
      offer_info <= entry_info[held_pick];
    end
  end

  assign offer_rec = {offer_info, offer_latency, 4'd0, offer_status, offer_write, offer_txn};

  // ENTRY STATE UPDATE
  logic [ENTRIES-1:0] issue_hit;
  logic [ENTRIES-1:0] complete_hit;
  logic [ENTRIES-1:0] offer_hit;
  logic [ENTRIES-1:0] free_hit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      issue_hit[i] = issue_valid && (issue_tag == 5'(i));
      complete_hit[i] = complete_valid && (cpl_tag == 5'(i));
      offer_hit[i] = offer_load && (held_pick == 5'(i));
      free_hit[i] = offer_valid && offer_taken && (offer_tag == 5'(i));
    end
  end

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      pending <= '0;
      held <= '0;
    end else begin
      busy <= (busy & ~free_hit) | issue_hit;
      pending <= (pending & ~complete_hit) | issue_hit;
      held <= (held & ~offer_hit) | complete_hit;
    end
  end

  // OUTSTANDING TAGS
  // Issues and frees are counted one cycle late to keep the counter off the late issue path
  logic issue_q;
  logic free_q;

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      free_q <= 1'b0;
      outstanding <= '0;
    end else begin
      issue_q <= issue_valid;
      free_q <= offer_valid && offer_taken;
      if (issue_q && !free_q) begin
        outstanding <= outstanding + 6'd1;
      end else if (free_q && !issue_q) begin
        outstanding <= outstanding - 6'd1;
      end
    end
  end

  // ENTRY WRITES
  // Each entry has one clock gate for the issue fields and one for the completion fields.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic issue_clk;
    logic complete_clk;

    hlb_clock_gate u_issue_gate (
      .clk(clk_div2),
      .enable(issue_hit[i]),
      .test_mode(test_mode),
      .gated_clk(issue_clk)
    );

    hlb_clock_gate u_complete_gate (
      .clk(clk_div2),
      .enable(complete_hit[i]),
      .test_mode(test_mode),
      .gated_clk(complete_clk)
    );

    logic [9:0]  rob_tag;
    logic [15:0] txn;
    logic        write;
    logic [3:0]  bank;
    logic [15:0] issued;
    logic [2:0]  status;
    logic [7:0]  latency;
    logic [31:0] info;

    always_ff @(posedge issue_clk) begin
      rob_tag <= issue_rob_tag;
      txn <= issue_txn;
      write <= issue_write;
      bank <= issue_bank;
      issued <= now;
    end

    always_ff @(posedge complete_clk) begin
      status <= cpl_q[hlb_pkg::CPL_STATUS_LSB +: 3];
      latency <= complete_latency;
      info <= cpl_q[hlb_pkg::CPL_INFO_LSB +: 32];
    end

    assign entry_rob_tag[i] = rob_tag;
    assign entry_txn[i] = txn;
    assign entry_write[i] = write;
    assign entry_bank[i] = bank;
    assign entry_issue_time[i] = issued;
    assign entry_status[i] = status;
    assign entry_latency[i] = latency;
    assign entry_info[i] = info;

    // AGE FLAG
    // Kept as a toggle on the free clock and its copy on the issue clock, so that an issue clears
    // it without the issue decode: both take the same next value, and the flag is their difference.
    // Only a pending entry toggles, so the reset value holds until an issue has stamped the entry.
    logic age_toggle;
    logic age_mark;
    logic age_next;

    assign entry_aged[i] = age_toggle ^ age_mark;
    assign age_next = age_toggle ^ (now_wraps && pending[i] && (now[15] != issued[15]) && !entry_aged[i]);

    always_ff @(posedge clk_div2 or negedge rst_n) begin
      if (!rst_n) begin
        age_toggle <= 1'b0;
      end else begin
        age_toggle <= age_next;
      end
    end

    always_ff @(posedge issue_clk) begin
      age_mark <= age_next;
    end
  end

endmodule
