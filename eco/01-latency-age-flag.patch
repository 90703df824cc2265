Timestamp table: the completion's latency saturates for a command outstanding past a wrap of the
16-bit clk_div2 count. Release 1.0 reported such a command's latency modulo 65,536. Each entry gets
an age flag, set on the second change of now[15] after its issue, and a completion of a flagged
entry reports 255 to the record and to the moving average (design plan, Latency ECO).

diff --git a/rtl/hlb_tstable.sv b/rtl/hlb_tstable.sv
index bc82a2a..3984a4a 100644
--- a/rtl/hlb_tstable.sv
+++ b/rtl/hlb_tstable.sv
@@ -46,6 +46,14 @@ module hlb_tstable (
   logic [2:0]  entry_status [ENTRIES];
   logic [7:0]  entry_latency [ENTRIES];
   logic [31:0] entry_info [ENTRIES];
+  logic        entry_aged [ENTRIES];
+
+  // AGE WRAP
+  // At this edge now[15] changes. An entry whose issue time has the other top bit has been
+  // outstanding for at least 32,769 cycles when it sees the change.
+  logic now_wraps;
+
+  assign now_wraps = &now[14:0];
 
   // COMPLETION CAPTURE
   // Latency and bank are taken with the port's tag, so the table read and the subtraction
@@ -56,6 +64,7 @@ module hlb_tstable (
   logic [7:0]  latency_q;
   logic [3:0]  bank_q;
   logic [15:0] elapsed;
+  logic        aged_q;
 
   assign elapsed = now - entry_issue_time[cpl[hlb_pkg::CPL_TAG_LSB +: 5]];
 
@@ -70,6 +79,7 @@ module hlb_tstable (
   always_ff @(posedge clk_div2) begin
     cpl_q <= cpl;
     latency_q <= (elapsed[15:8] != 8'd0) ? 8'hff : elapsed[7:0];
+    aged_q <= entry_aged[cpl[hlb_pkg::CPL_TAG_LSB +: 5]];
     bank_q <= entry_bank[cpl[hlb_pkg::CPL_TAG_LSB +: 5]];
   end
 
@@ -80,7 +90,7 @@ module hlb_tstable (
   assign complete_valid = cpl_valid_q && pending[cpl_tag];
   assign unexpected = cpl_valid_q && !pending[cpl_tag];
   assign complete_bank = bank_q;
-  assign complete_latency = latency_q;
+  assign complete_latency = latency_q | {8{aged_q}};
 
   always_ff @(posedge clk_div2 or negedge rst_n) begin
     if (!rst_n) begin
@@ -264,6 +274,29 @@ module hlb_tstable (
     assign entry_status[i] = status;
     assign entry_latency[i] = latency;
     assign entry_info[i] = info;
+
+    // AGE FLAG
+    // Kept as a toggle on the free clock and its copy on the issue clock, so that an issue clears
+    // it without the issue decode: both take the same next value, and the flag is their difference.
+    // Only a pending entry toggles, so the reset value holds until an issue has stamped the entry.
+    logic age_toggle;
+    logic age_mark;
+    logic age_next;
+
+    assign entry_aged[i] = age_toggle ^ age_mark;
+    assign age_next = age_toggle ^ (now_wraps && pending[i] && (now[15] != issued[15]) && !entry_aged[i]);
+
+    always_ff @(posedge clk_div2 or negedge rst_n) begin
+      if (!rst_n) begin
+        age_toggle <= 1'b0;
+      end else begin
+        age_toggle <= age_next;
+      end
+    end
+
+    always_ff @(posedge issue_clk) begin
+      age_mark <= age_next;
+    end
   end
 
 endmodule
