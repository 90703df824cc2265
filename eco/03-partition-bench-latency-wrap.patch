Partition port bench: the latency_wrap test holds completions on every local channel for 254 to
131,172 clk_div2 cycles, issues on the count's wrap edges, completes on the edge that sets an age
flag, reuses aged tags at once and on a wrap edge, and resets the core in mid-command. Release 1.0
fails it at 65,536 and 131,172 cycles. run.sh runs lanes and latency_wrap by default, and builds an
alignment probe of its own that checks the bench's edge count against the partition's count.

diff --git a/tests/chan/run.sh b/tests/chan/run.sh
index 43cfc19..7ce344e 100755
--- a/tests/chan/run.sh
+++ b/tests/chan/run.sh
@@ -1,5 +1,6 @@
 #!/usr/bin/env bash
 # Builds and runs the partition's port testbench; the build goes to BUILD_DIR (default build/chan).
+# The latency_wrap test's alignment probe (tb_chan_now.sv) is built here only, not in the sign-off's bench.
 set -euo pipefail
 
 root=$(cd "$(dirname "$0")/../.." && pwd)
@@ -13,8 +14,21 @@ verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-s
   -Wno-TIMESCALEMOD --top-module tb_chan --Mdir "$build/obj" -o tb_chan \
   -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
   -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
-  $files tb/hlb_tb_controller.sv tests/chan/tb_chan.sv > "$build/build.log" 2>&1 \
+  $files tb/hlb_tb_controller.sv tests/chan/tb_chan.sv tests/chan/tb_chan_now.sv > "$build/build.log" 2>&1 \
   || { tail -30 "$build/build.log"; echo "BENCH FAIL"; exit 1; }
 
-"$build/obj/tb_chan" +verilator+seed+1 +verilator+error+limit+10 "$@" | tee "$build/run.log"
-grep '^BENCH ' "$build/run.log" | tail -1 | grep -qx 'BENCH PASS'
+# Without arguments every test runs, each with its own log; arguments give one run
+if [ $# -eq 0 ]; then
+  runs=("+test=lanes" "+test=latency_wrap")
+else
+  runs=("$*")
+fi
+status=0
+for run in "${runs[@]}"; do
+  name=$(echo "$run" | sed -n 's/.*+test=\([A-Za-z_0-9]*\).*/\1/p')
+  log="$build/run${name:+_$name}.log"
+  # shellcheck disable=SC2086
+  "$build/obj/tb_chan" +verilator+seed+1 +verilator+error+limit+10 $run | tee "$log"
+  grep '^BENCH ' "$log" | tail -1 | grep -qx 'BENCH PASS' || status=1
+done
+exit $status
diff --git a/tests/chan/tb_chan.sv b/tests/chan/tb_chan.sv
index d677bf3..6a7b1be 100644
--- a/tests/chan/tb_chan.sv
+++ b/tests/chan/tb_chan.sv
@@ -21,6 +21,7 @@ module tb_chan;
   localparam int ISSUED = 2;
   localparam int COMPLETED = 3;
   localparam int RELEASED = 4;
+  localparam int DROPPED = 5;                  // lost to a core reset
 
   // CLOCKS AND RESETS
   real        core_period;
@@ -245,6 +246,7 @@ module tb_chan;
   logic [63:0] expected_record [REQUESTS_MAX];
   int          requests = 0;
   int          released = 0;
+  int          dropped = 0;
   int          queue_order [4][4][$];          // ids in write order per channel and bank group
   int          credit [4][4];
   typedef struct {
@@ -307,6 +309,7 @@ module tb_chan;
       shown_ready[c] = cmd_ready[c];
       shown_cmd[c] = cmd[c];
     end
+    if (wrap_test) wrap_holds();
   endtask
 
   task automatic command_sample(input int c);
@@ -354,6 +357,7 @@ module tb_chan;
       end
     end
 
+    if (wrap_test) wrap_issued(c, id);
     tag_owner[c][cmd[c][4:0]] = id;
     state[id] = ISSUED;
     issue_edge[id] = rise_edge;
@@ -371,6 +375,7 @@ module tb_chan;
     if (latency > 255) latency = 255;
     expected_record[id] = {cpl[c][39:8], 8'(latency), 2'b00, 2'(c), cpl[c][7:5], word[id][27], word[id][86:71]};
     average_update(c, 8'(latency));
+    if (wrap_test) wrap_captured(c, id);
     state[id] = COMPLETED;
     capture_edge[id] = rise_edge + 2;
     held_records[c]++;
@@ -422,6 +427,10 @@ module tb_chan;
     int expected;
     for (int c = 0; c < 4; c++) begin
       if (core_edge - last_change[c] < QUIET_CYCLES || held_records[c] != 0) continue;
+      if (wrap_test && key_waiting[c] >= 0) begin
+        wrap_judged++;
+        key_waiting[c] = -1;
+      end
       expected = score_expected(c) + ((c == 2 && bad_now("score")) ? 1 : 0);
       if (score[c] != expected) begin
         fail($sformatf("top_score%0d is %0d after %0d quiet core cycles, expected %0d", c, score[c],
@@ -503,6 +512,7 @@ module tb_chan;
       fail($sformatf("pc%0d record for request %0d left %0d core cycles after its capture with both lanes ready", c,
                      id, core_edge + 1 - capture_edge[id]));
     end
+    if (wrap_test) wrap_record(k, id);
     for (int t = 0; t < 32; t++) if (tag_owner[c][t] == id) tag_owner[c][t] = -1;
     state[id] = RELEASED;
     held_records[c]--;
@@ -589,7 +599,7 @@ module tb_chan;
   endtask
 
   function automatic bit drained();
-    if (released != requests) return 0;
+    if (released + dropped != requests) return 0;
     for (int l = 0; l < 4; l++) if (to_send[l].size() != 0) return 0;
     return 1;
   endfunction
@@ -600,7 +610,8 @@ module tb_chan;
       @(posedge clk_core);
       waited++;
     end
-    if (!drained()) fail($sformatf("%0d of %0d requests released after %0d core cycles", released, requests, limit));
+    if (!drained()) fail($sformatf("%0d of %0d requests released or dropped after %0d core cycles", released + dropped,
+                                   requests, limit));
   endtask
 
   task automatic start();
@@ -719,6 +730,336 @@ module tb_chan;
     end
   endtask
 
+  // LATENCY WRAP
+  // Commands held by their controllers across wraps of the partition's 16-bit clk_div2 count now.
+  // Time is counted in clk_div2 edges from edge 0, the one on which ctl_rst_n rises. The divided reset
+  // leaves on that edge and now stays 0 through it, so edge k loads a command with issue time
+  // (k - 1) mod 65536 and leaves now at k mod 65536, and a completion captured on edge k + L has
+  // latency L. A planned issue comes from a write into an empty queue of an idle channel, timed as for
+  // a lone request, and a planned capture from the controller's hold, opened for the one clk_div2
+  // cycle whose edge sends the completion.
+  localparam longint WRAP = 65536;
+  localparam int ISSUE_LEAD = 2 + ISSUE_AFTER_WRITE;  // core edges from the lane send to the issue edge
+  localparam int CAPTURE_MIN = 4;                     // clk_div2 edges from an issue to the earliest capture
+  localparam int FILL_SPACING = 4;                    // clk_div2 edges between captures placed freely
+  localparam int REUSE_LAG_MAX = 8;                   // clk_div2 edges from a capture to its tag's reuse
+
+  bit          wrap_test = 0;
+  longint      release_edge = -1;                  // core edge of clk_div2 edge 0
+  string       plan_name [REQUESTS_MAX];
+  longint      plan_issue [REQUESTS_MAX];          // issue edge, -1 where the issue is not timed
+  longint      plan_latency [REQUESTS_MAX];        // -1 where the capture is not set by the latency
+  longint      plan_after [REQUESTS_MAX];          // earliest edge of a freely placed capture, -1 none
+  longint      plan_capture [REQUESTS_MAX];        // set at the issue, -1 held until the next core reset
+  bit          plan_key [REQUESTS_MAX];            // the score is judged after its capture
+  int          plan_reuses [REQUESTS_MAX];         // request whose tag it must take, -1 for any
+  longint      issued_at [REQUESTS_MAX];
+  longint      captured_at [REQUESTS_MAX];
+  int          tag_of [REQUESTS_MAX];
+  int          busy_at_issue [REQUESTS_MAX];       // other tags of the channel in use at the issue
+  int          capture_plan [4][longint];          // capture edge to request
+  int          key_waiting [4];                    // key capture not yet followed by a judged score
+  int          bank_next [4];
+  int          wrap_captures = 0;
+  int          wrap_records = 0;
+  int          wrap_judged = 0;
+
+  always @(posedge ctl_rst_n) release_edge = core_edge;
+  always @(negedge rst_core_n) release_edge = -1;
+
+  function automatic longint wrap_edge(input longint at);
+    return (at - release_edge) / 2;
+  endfunction
+
+  function automatic logic [15:0] issue_time(input longint k);
+    return 16'(k - 1);
+  endfunction
+
+  function automatic int tags_in_use(input int c);
+    int count = 0;
+    for (int t = 0; t < 32; t++) count += (tag_owner[c][t] >= 0);
+    return count;
+  endfunction
+
+  // A request for channel c through lane c. The bank ids of a channel take turns, so that no bank fills.
+  task automatic wrap_request(input int c, input string name, input longint issue, input longint latency,
+                              input longint after, input bit key, input int reuses, output int id);
+    int bank_id;
+    bank_id = bank_next[c];
+    bank_next[c] = (bank_next[c] + 1) % 16;
+    id = requests;
+    request(c, c, bank_id / 4, 0);
+    word[id][5:4] = 2'(bank_id % 4);
+    plan_name[id] = name;
+    plan_issue[id] = issue;
+    plan_latency[id] = latency;
+    plan_after[id] = after;
+    plan_capture[id] = -1;
+    plan_key[id] = key;
+    plan_reuses[id] = reuses;
+    issued_at[id] = -1;
+    captured_at[id] = -1;
+    tag_of[id] = -1;
+  endtask
+
+  task automatic wait_edge(input longint k);
+    while (core_edge < release_edge + 2 * k) @(posedge clk_core);
+  endtask
+
+  // Sent so that the command is issued on clk_div2 edge k
+  task automatic wrap_timed(input int c, input string name, input longint k, input longint latency, input bit key,
+                            input int reuses, output int id);
+    longint send;
+    send = release_edge + 2 * k - ISSUE_LEAD;
+    if (core_edge > send) fail($sformatf("pc%0d %s: past core edge %0d, too late for edge %0d", c, name, send, k));
+    while (core_edge < send) @(posedge clk_core);
+    wrap_request(c, name, k, latency, -1, key, reuses, id);
+  endtask
+
+  task automatic wrap_issued(input int c, input int id);
+    longint k;
+    longint capture;
+    int tag;
+    k = wrap_edge(rise_edge);
+    tag = cmd[c][4:0];
+    issued_at[id] = k;
+    tag_of[id] = tag;
+    busy_at_issue[id] = tags_in_use(c);
+    if (plan_issue[id] >= 0 && (k != plan_issue[id] || bad_now("wrap_issue"))) begin
+      fail($sformatf("pc%0d %s: issued on clk_div2 edge %0d at now %04h, planned edge %0d at now %04h", c,
+                     plan_name[id], k, issue_time(k), plan_issue[id], issue_time(plan_issue[id])));
+    end
+    if (plan_reuses[id] >= 0 && tag != tag_of[plan_reuses[id]]) begin
+      fail($sformatf("pc%0d %s: took tag %0d, planned tag %0d of '%s'", c, plan_name[id], tag,
+                     tag_of[plan_reuses[id]], plan_name[plan_reuses[id]]));
+    end
+    capture = -1;
+    if (plan_latency[id] >= 0) begin
+      capture = k + plan_latency[id];
+    end else if (plan_after[id] >= 0) begin
+      capture = (plan_after[id] > k + CAPTURE_MIN) ? plan_after[id] : k + CAPTURE_MIN;
+      while (capture_plan[c].exists(capture)) capture += FILL_SPACING;
+    end
+    if (capture >= 0 && (capture < k + CAPTURE_MIN || capture_plan[c].exists(capture))) begin
+      fail($sformatf("pc%0d %s: capture on edge %0d cannot be planned", c, plan_name[id], capture));
+      capture = -1;
+    end
+    if (capture >= 0) capture_plan[c][capture] = id;
+    plan_capture[id] = capture;
+  endtask
+
+  // The controller takes hold_tags on its next edge, and the partition captures on the edge after it
+  task automatic wrap_holds();
+    longint k;
+    k = wrap_edge(rise_edge);
+    for (int c = 0; c < 4; c++) begin
+      hold_tags[c] = '1;
+      if (capture_plan[c].exists(k + 2)) hold_tags[c][tag_of[capture_plan[c][k + 2]]] = 1'b0;
+    end
+  endtask
+
+  task automatic wrap_captured(input int c, input int id);
+    longint k;
+    k = wrap_edge(rise_edge + 2);
+    captured_at[id] = k;
+    wrap_captures++;
+    if (plan_capture[id] < 0) begin
+      fail($sformatf("pc%0d %s: completion captured on edge %0d though the controller held it", c, plan_name[id], k));
+    end else if (k != plan_capture[id]) begin
+      fail($sformatf("pc%0d %s: captured on clk_div2 edge %0d, planned %0d", c, plan_name[id], k, plan_capture[id]));
+    end else begin
+      capture_plan[c].delete(k);
+    end
+    if (key_waiting[c] >= 0) begin
+      fail($sformatf("pc%0d score not judged between the captures of '%s' and '%s'", c, plan_name[key_waiting[c]],
+                     plan_name[id]));
+    end
+    key_waiting[c] = plan_key[id] ? id : -1;
+    if (plan_key[id] || plan_issue[id] >= 0) begin
+      $display("LATENCY pc%0d %s: issued at now %04h, captured %0d clk_div2 edges later", c, plan_name[id],
+               issue_time(issued_at[id]), k - issued_at[id]);
+    end
+  endtask
+
+  // The record's latency field against the held time that the ports show
+  task automatic wrap_record(input int k, input int id);
+    longint latency;
+    logic [7:0] expected;
+    latency = captured_at[id] - issued_at[id];
+    expected = (latency > 255) ? 8'd255 : 8'(latency);
+    if (bad_now("wrap_latency")) expected = expected ^ 8'd1;
+    wrap_records++;
+    if (out_rec[k][31:24] != expected) begin
+      fail($sformatf("pc%0d %s: latency field %0d for a command issued at now %04h and captured %0d clk_div2 edges %s",
+                     word[id][1:0], plan_name[id], out_rec[k][31:24], issue_time(issued_at[id]), latency,
+                     $sformatf("later, expected %0d", expected)));
+    end
+  endtask
+
+  // A core reset loses every request not yet released
+  task automatic drop_outstanding();
+    for (int id = 0; id < requests; id++) begin
+      if (state[id] != RELEASED && state[id] != DROPPED) begin
+        state[id] = DROPPED;
+        dropped++;
+      end
+    end
+    foreach (to_send[l]) to_send[l].delete();
+    foreach (queue_order[c, g]) queue_order[c][g].delete();
+    foreach (capture_plan[c]) capture_plan[c].delete();
+  endtask
+
+  // On every channel: tag 0 holds a command past the wrap of now (aged), captured while all 32 tags are
+  // in use, so that a waiting command takes the tag at once; the next command on tag 0 is held until a
+  // core reset, aged once more, and the first command after the reset takes its tag. Tag 1 holds a
+  // command past the wrap too and is taken again on the edge where now wraps a second time. Between
+  // them, latencies of 254, 255, 256, 65,535, 65,536, 65,791 and 131,172 cycles, commands issued on
+  // the edges of now 7fff, 8000, ffff and 0000 (edges 32,768, 32,769, 65,536, 65,537 and 98,304), and
+  // short commands across the wraps.
+  localparam longint AGED_FIRST = 17;
+  localparam longint AGED_LATENCY = WRAP + 120;
+  localparam longint HELD_FIRST = 33;
+  localparam longint HELD_CAPTURE = 2 * WRAP - 32;
+  localparam longint SHORT_LATENCY [3] = '{254, 255, 256};
+  localparam longint LONG_LATENCY [4] = '{65791, 131172, 65535, 65536};
+  localparam longint FILL_EDGE = WRAP + 14;
+  localparam longint REUSE_EDGE = WRAP + 84;
+  localparam longint REUSE_LATENCY = 24;
+  localparam longint WRAP_REUSE_LATENCY = 40;
+  localparam longint RESET_LATENCY = 16;
+  localparam longint CROSS_LATENCY = 30;
+  localparam int     WRAP_WAIT_MAX = 400;         // core cycles for a record to leave
+
+  // Where release 1.0's latency field differs, the score must be judged before the next capture
+  function automatic bit wrap_key(input longint latency);
+    return latency >= WRAP && latency % WRAP < 255;
+  endfunction
+
+  function automatic bit released_all(input int ids [4]);
+    foreach (ids[c]) if (state[ids[c]] != RELEASED) return 0;
+    return 1;
+  endfunction
+
+  task automatic wait_released(input int ids [4], input string what);
+    int waited = 0;
+    while (!released_all(ids) && waited < WRAP_WAIT_MAX) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (!released_all(ids)) fail($sformatf("records of '%s' not out after %0d core cycles", what, waited));
+  endtask
+
+  task automatic test_latency_wrap();
+    int aged [4];
+    int held [4];
+    int reuse [4];
+    int kept [4];
+    int id;
+    longint latency;
+
+    foreach (hold_tags[c]) hold_tags[c] = '1;
+    start();
+    wrap_test = 1;
+    foreach (key_waiting[c]) key_waiting[c] = -1;
+    foreach (bank_next[c]) bank_next[c] = 0;
+    controllers(100, 2, 2);
+
+    // Tags 0 and 1, then the fixed latencies, issued 16 edges apart from now 0100
+    for (int c = 0; c < 4; c++) wrap_timed(c, "tag 0 held past the wrap", AGED_FIRST, AGED_LATENCY, 1, -1, aged[c]);
+    for (int c = 0; c < 4; c++) begin
+      wrap_timed(c, "tag 1 held past the wrap", HELD_FIRST, HELD_CAPTURE - HELD_FIRST, 0, -1, held[c]);
+    end
+    for (int n = 0; n < 3; n++) begin
+      for (int c = 0; c < 4; c++) begin
+        wrap_timed(c, $sformatf("latency %0d", SHORT_LATENCY[n]), 257 + 16 * n, SHORT_LATENCY[n], 0, -1, id);
+      end
+    end
+    for (int n = 0; n < 4; n++) begin
+      for (int c = 0; c < 4; c++) begin
+        wrap_timed(c, $sformatf("latency %0d", LONG_LATENCY[n]), 305 + 16 * n, LONG_LATENCY[n],
+                   wrap_key(LONG_LATENCY[n]), -1, id);
+      end
+    end
+
+    // Issues on the edges where now wraps, and on the edges after them. Channels 0 and 1 issue at
+    // now 7fff and ffff, channels 2 and 3 at 8000 and 0000, each pair with both latencies. Before each
+    // wrap a short command crosses it, which the first change of now[15] after its issue must not age.
+    for (int c = 0; c < 4; c++) begin
+      wrap_timed(c, "latency 30 across now 7fff", WRAP / 2 - 23, CROSS_LATENCY, 1, -1, id);
+    end
+    for (int c = 0; c < 4; c++) begin
+      latency = (c < 2) ? WRAP / 2 + c : WRAP - 1 + (c - 2);
+      wrap_timed(c, $sformatf("latency %0d from now %04h", latency, 16'(WRAP / 2 - 1 + c / 2)), WRAP / 2 + c / 2,
+                 latency, wrap_key(latency), -1, id);
+    end
+    for (int c = 0; c < 4; c++) begin
+      wrap_timed(c, "latency 30 across now ffff", WRAP - 23, CROSS_LATENCY, 1, -1, id);
+    end
+    for (int c = 0; c < 4; c++) begin
+      latency = (c < 2) ? WRAP / 2 + 1 - c : WRAP - (c - 2);
+      wrap_timed(c, $sformatf("latency %0d from now %04h", latency, 16'(WRAP - 1 + c / 2)), WRAP + c / 2, latency,
+                 wrap_key(latency), -1, id);
+    end
+
+    // Every tag in use, then a command that waits for tag 0 and takes it at once
+    wait_edge(FILL_EDGE);
+    for (int c = 0; c < 4; c++) begin
+      for (int n = tags_in_use(c); n < 32; n++) begin
+        wrap_request(c, "filler", -1, -1, AGED_FIRST + AGED_LATENCY + 80, 0, -1, id);
+      end
+    end
+    wait_edge(REUSE_EDGE);
+    for (int c = 0; c < 4; c++) begin
+      if (tags_in_use(c) != 32 || bad_now("wrap_fill")) begin
+        fail($sformatf("pc%0d has %0d tags in use before tag 0 comes free, expected 32", c, tags_in_use(c)));
+      end
+      wrap_request(c, "tag 0 taken again at once", -1, REUSE_LATENCY, -1, 1, aged[c], reuse[c]);
+    end
+    wait_released(reuse, "tag 0 taken again at once");
+    for (int c = 0; c < 4; c++) begin
+      $display("LATENCY pc%0d tag %0d captured on edge %0d with the other %0d tags in use, issued again on edge %0d", c,
+               tag_of[aged[c]], captured_at[aged[c]], busy_at_issue[reuse[c]], issued_at[reuse[c]]);
+      if (busy_at_issue[reuse[c]] != 31 || issued_at[reuse[c]] - captured_at[aged[c]] > REUSE_LAG_MAX) begin
+        fail($sformatf("pc%0d tag %0d was not taken again at once: %0d other tags in use, %0d edges after its capture",
+                       c, tag_of[aged[c]], busy_at_issue[reuse[c]], issued_at[reuse[c]] - captured_at[aged[c]]));
+      end
+      wrap_request(c, "tag 0 held until the core reset", -1, -1, -1, 0, aged[c], kept[c]);
+    end
+
+    // Once more on the edge of now 7fff, then tag 1 taken on the edge of now ffff
+    for (int c = 0; c < 4; c++) begin
+      latency = WRAP / 2 + ((c == 0 || c == 3) ? 1 : 0);
+      wrap_timed(c, $sformatf("latency %0d from now 7fff, second wrap", latency), 3 * WRAP / 2, latency, 0, -1, id);
+    end
+    for (int c = 0; c < 4; c++) begin
+      wrap_timed(c, "tag 1 taken again on the edge of now ffff", 2 * WRAP, WRAP_REUSE_LATENCY, 1, held[c], id);
+    end
+
+    // The core reset drops tag 0's command, aged twice; the first command after it takes tag 0
+    wait_edge(321 + 131172 + 40);
+    for (int id = 0; id < requests; id++) begin
+      if (plan_capture[id] >= 0 && state[id] != RELEASED) fail($sformatf("pc%0d %s: never completed", word[id][1:0],
+                                                                          plan_name[id]));
+    end
+    for (int c = 0; c < 4; c++) begin
+      if (key_waiting[c] >= 0) fail($sformatf("pc%0d score not judged after '%s'", c, plan_name[key_waiting[c]]));
+      if (state[kept[c]] != ISSUED) fail($sformatf("pc%0d tag 0 not in use at the core reset", c));
+    end
+    drop_outstanding();
+    start();
+    foreach (key_waiting[c]) key_waiting[c] = -1;
+    for (int c = 0; c < 4; c++) begin
+      wrap_timed(c, "first command after the core reset, on tag 0", AGED_FIRST, RESET_LATENCY, 1, kept[c], id);
+    end
+    wait_drained(400);
+    core_cycles(QUIET_CYCLES + 8);
+    for (int c = 0; c < 4; c++) begin
+      if (key_waiting[c] >= 0) fail($sformatf("pc%0d score not judged after '%s'", c, plan_name[key_waiting[c]]));
+    end
+    $display("tb_chan: latency_wrap: %0d captures and %0d records on plan, %0d scores judged after key captures",
+             wrap_captures, wrap_records, wrap_judged);
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.952;
@@ -744,6 +1085,7 @@ module tb_chan;
 
     case (test_name)
       "lanes": test_lanes();
+      "latency_wrap": test_latency_wrap();
       default: fail({"unknown test ", test_name});
     endcase
     core_cycles(20);
@@ -756,9 +1098,13 @@ module tb_chan;
   end
 
   // WATCHDOG
+  // The latency_wrap test holds commands for two wraps of now, 250 us of clk_core at 1.05 GHz
   initial begin
-    #100us;
-    fail("watchdog: the run did not finish in 100 us");
+    string name;
+    int limit_us = 100;
+    if ($value$plusargs("test=%s", name) && name == "latency_wrap") limit_us = 400;
+    repeat (limit_us) #1us;
+    fail($sformatf("watchdog: the run did not finish in %0d us", limit_us));
     $display("BENCH FAIL");
     $finish;
   end
diff --git a/tests/chan/tb_chan_now.sv b/tests/chan/tb_chan_now.sv
new file mode 100644
index 0000000..135b455
--- /dev/null
+++ b/tests/chan/tb_chan_now.sv
@@ -0,0 +1,20 @@
+// Alignment of the latency_wrap test's edge count with the partition's count now. The bench checks the
+// ports only; this probe, which run.sh adds to the build, shows that clk_div2 edge k of the bench's
+// count leaves now at k mod 65536, so that the planned issue times are the ones the partition takes.
+module tb_chan_now;
+  int compared = 0;
+
+  always @(negedge tb_chan.clk_core) begin
+    if (tb_chan.wrap_test && tb_chan.checks && tb_chan.ctl_div2 && tb_chan.release_edge >= 0) begin
+      if (tb_chan.dut.now != 16'((tb_chan.core_edge - tb_chan.release_edge) / 2)) begin
+        tb_chan.fail($sformatf("now is %04h on clk_div2 edge %0d of the bench's count", tb_chan.dut.now,
+                               (tb_chan.core_edge - tb_chan.release_edge) / 2));
+      end
+      compared++;
+    end
+  end
+
+  final if (tb_chan.wrap_test) $display("tb_chan_now: now matched the bench's count on %0d clk_div2 edges", compared);
+endmodule
+
+bind tb_chan tb_chan_now u_now ();
