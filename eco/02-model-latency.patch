Reference model: the moving average takes the same min(255, L) as the record's latency field, and
the self-test holds latencies of 254 to 131,172 clk_div2 cycles and issues on the wrap edges of the
count, as release 1.1 reports them (design plan, Latency ECO).

diff --git a/model/hlb.py b/model/hlb.py
index b69619c..45b8fbd 100644
--- a/model/hlb.py
+++ b/model/hlb.py
@@ -79,8 +79,16 @@ def command_fields(cmd):
     }
 
 
+def record_latency(latency):
+    """The record's latency field and the average's lat: the true latency in clk_div2 cycles, saturated.
+
+    Release 1.1 gives min(255, L) for any L. Release 1.0 took L from a 16-bit count and gave
+    min(255, L % 65536)."""
+    return min(latency, 255)
+
+
 def record(fields, channel, cpl, latency):
-    latency = min(latency, 255)
+    latency = record_latency(latency)
     return (fields["txn"] | (fields["write"] << 16) | (bits(cpl, 5, 3) << 17) | (channel << 20)
             | (latency << 24) | (bits(cpl, 8, 32) << 32))
 
@@ -146,8 +154,8 @@ def part_score(lat_avg, lat_shift, occupancy, throttle, outstanding):
 
 
 def lat_average(lat_avg, latency, avg_shift):
-    """12-bit fixed point with 4 fraction bits."""
-    step = ((latency << 4) - lat_avg) >> avg_shift
+    """12-bit fixed point with 4 fraction bits, taking the record's latency field for a true latency."""
+    step = ((record_latency(latency) << 4) - lat_avg) >> avg_shift
     return max(0, min(4095, lat_avg + step))
 
 
diff --git a/model/selftest.py b/model/selftest.py
index 52f3e7d..f86d480 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -1,6 +1,7 @@
 import sys
 
 from . import hlb
+from . import trace
 
 DEPTH = 3
 CYCLES = 2000
@@ -54,6 +55,58 @@ def run(depth, channels_mask, prefix_rule=True):
     return history
 
 
+# LATENCY ACROSS WRAPS OF NOW
+# Trace cycles count clk_core edges. A partition's clk_div2 edge k falls on cycle RELEASE + 2k and loads a
+# command with issue time (k - 1) mod 65536 (see tests/chan/tb_chan.sv), so an issue at now N of lap m is
+# edge N + 1 + 65536m, and a completion captured L edges later has latency L.
+WRAP = 65536
+RELEASE = 101
+LATENCY_CASES = [
+    # (issue time, lap, latency)
+    (0x0100, 0, 254), (0x0100, 0, 255), (0x0100, 0, 256),
+    (0x0100, 0, 65535), (0x0100, 0, 65536), (0x0100, 0, 65791),
+    (0x0000, 1, 65535), (0x0000, 1, 65536),
+    (0x7FFF, 0, 32768), (0x7FFF, 0, 32769), (0xFFFF, 0, 32768), (0xFFFF, 0, 32769),
+    (0x8000, 0, 65535), (0x8000, 0, 65536),
+    (0x0140, 0, 131172),
+    (0x7FE8, 0, 30), (0xFFE8, 0, 30),
+    (0x0010, 40000, 65656),
+]
+
+
+def latency_trace(issue_time, lap, latency, field):
+    """One direct request to pc05, its command, its completion and a record with the given latency field."""
+    hdr = hlb.make_header(0x12345678A0, 1, 1, 5, 0x2468, 0x0BADCAFE)
+    fields = hlb.decode(hdr)
+    issue = RELEASE + 2 * (issue_time + 1 + WRAP * lap)
+    capture = issue + 2 * latency
+    cmd = 3 | (hlb.command_upper(fields) << 5) | (fields["handle"] << 32)
+    cpl = 3 | (5 << 5) | (0xDEADBEEF << 8)
+    rec = hlb.record(fields, 5, cpl, 0) | (field << 24)
+    return [f"TRACE req {RELEASE - 40} 0 {hdr:024x}", f"TRACE cmd {issue} 5 {cmd:018x}",
+            f"TRACE cpl {capture} 5 {cpl:010x}", f"TRACE rec {capture + 12} 0 {rec:016x}"]
+
+
+def latency_cases():
+    """The checker takes min(255, L) and rejects release 1.0's field where it differs; so does the average."""
+    failures = 0
+    for issue_time, lap, latency in LATENCY_CASES:
+        expected = min(255, latency)
+        old = min(255, latency % WRAP)
+        good = trace.check(latency_trace(issue_time, lap, latency, expected))
+        bad = trace.check(latency_trace(issue_time, lap, latency, old)) if old != expected else None
+        average = hlb.lat_average(4080, latency, 3)
+        ok = (hlb.record_latency(latency) == expected and not good.errors and good.counts["rec"] == 1
+              and (bad is None or len(bad.errors) == 1) and average == hlb.lat_average(4080, expected, 3))
+        text = f"latency {latency} from now {issue_time:04x} lap {lap}: field {expected}, average from 255 {average / 16}"
+        if old != expected:
+            text += f"; release 1.0 {old}, average {hlb.lat_average(4080, old, 3) / 16}, its record rejected"
+        print(text + ("" if ok else " FAIL"))
+        if not ok:
+            failures += 1
+    return failures
+
+
 def main():
     mask = 1 << 3
     history = run(DEPTH, mask)
@@ -79,6 +132,7 @@ def main():
     if any(stuck[-1]):
         print("FAIL: the rule without prefix counts should hold every request at this depth")
         failures += 1
+    failures += latency_cases()
     print("SELFTEST PASS" if not failures else "SELFTEST FAIL")
     return 1 if failures else 0
 
