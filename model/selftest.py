import sys

from . import hlb
from . import trace

DEPTH = 3
CYCLES = 2000
REQUESTS = 60


def run(depth, channels_mask, prefix_rule=True):
    steering = hlb.Steering(depth)
    queue = [[0] * hlb.BANK_GROUPS for _ in range(hlb.CHANNELS)]
    left = [REQUESTS] * hlb.REQUESTERS
    picked = [0] * hlb.REQUESTERS
    returned_now = [[0] * hlb.BANK_GROUPS for _ in range(hlb.CHANNELS)]
    history = []
    waits = [0] * hlb.REQUESTERS
    longest = [0] * hlb.REQUESTERS
    for cycle in range(CYCLES):
        requests = [(channels_mask, 0) if left[r] else None for r in range(hlb.REQUESTERS)]
        if not prefix_rule:
            # every request asks for room for all four
            saved = steering.choose
            steering.choose = lambda reqs, score, saved=saved: [
                None if req is None else saved([req if i == r else None for i in range(4)], score)[r]
                if all(steering.credit[c][0] - steering.pick_r4[c][0] > 3
                       for c in range(hlb.CHANNELS) if channels_mask >> c & 1) else None
                for r, req in enumerate(reqs)]
        score = [2 * steering.inflight[c] for c in range(hlb.CHANNELS)]
        picks = steering.step(requests, score, returned_now)
        if not prefix_rule:
            steering.choose = saved
        returned_now = [[0] * hlb.BANK_GROUPS for _ in range(hlb.CHANNELS)]
        for r, c in enumerate(picks):
            if c is not None:
                queue[c][0] += 1
                left[r] -= 1
                picked[r] += 1
                assert queue[c][0] <= depth, f"queue of channel {c} overflows at cycle {cycle}"
        # one read per clk_div2 cycle, credit counted in the following cycle
        if cycle % 2 == 1:
            for c in range(hlb.CHANNELS):
                if queue[c][0]:
                    queue[c][0] -= 1
                    steering.inflight[c] -= 1
                    returned_now[c][0] = 1
        for r in range(hlb.REQUESTERS):
            waits[r] = 0 if picks[r] is not None or not requests[r] else waits[r] + 1
            longest[r] = max(longest[r], waits[r])
        history.append(list(picked))
        if not any(left):
            break
    run.longest = longest
    return history


# LATENCY ACROSS WRAPS OF NOW
# Trace cycles count clk_core edges. A partition's clk_div2 edge k falls on cycle RELEASE + 2k and loads a
# command with issue time (k - 1) mod 65536 (see tests/chan/tb_chan.sv), so an issue at now N of lap m is
# edge N + 1 + 65536m, and a completion captured L edges later has latency L.
WRAP = 65536
RELEASE = 101
LATENCY_CASES = [
    # (issue time, lap, latency)
    (0x0100, 0, 254), (0x0100, 0, 255), (0x0100, 0, 256),
    (0x0100, 0, 65535), (0x0100, 0, 65536), (0x0100, 0, 65791),
    (0x0000, 1, 65535), (0x0000, 1, 65536),
    (0x7FFF, 0, 32768), (0x7FFF, 0, 32769), (0xFFFF, 0, 32768), (0xFFFF, 0, 32769),
    (0x8000, 0, 65535), (0x8000, 0, 65536),
    (0x0140, 0, 131172),
    (0x7FE8, 0, 30), (0xFFE8, 0, 30),
    (0x0010, 40000, 65656),
]


def latency_trace(issue_time, lap, latency, field):
    """One direct request to pc05, its command, its completion and a record with the given latency field."""
    hdr = hlb.make_header(0x12345678A0, 1, 1, 5, 0x2468, 0x0BADCAFE)
    fields = hlb.decode(hdr)
    issue = RELEASE + 2 * (issue_time + 1 + WRAP * lap)
    capture = issue + 2 * latency
    cmd = 3 | (hlb.command_upper(fields) << 5) | (fields["handle"] << 32)
    cpl = 3 | (5 << 5) | (0xDEADBEEF << 8)
    rec = hlb.record(fields, 5, cpl, 0) | (field << 24)
    return [f"TRACE req {RELEASE - 40} 0 {hdr:024x}", f"TRACE cmd {issue} 5 {cmd:018x}",
            f"TRACE cpl {capture} 5 {cpl:010x}", f"TRACE rec {capture + 12} 0 {rec:016x}"]


def latency_cases():
    """The checker takes min(255, L) and rejects release 1.0's field where it differs; so does the average."""
    failures = 0
    for issue_time, lap, latency in LATENCY_CASES:
        expected = min(255, latency)
        old = min(255, latency % WRAP)
        good = trace.check(latency_trace(issue_time, lap, latency, expected))
        bad = trace.check(latency_trace(issue_time, lap, latency, old)) if old != expected else None
        average = hlb.lat_average(4080, latency, 3)
        ok = (hlb.record_latency(latency) == expected and not good.errors and good.counts["rec"] == 1
              and (bad is None or len(bad.errors) == 1) and average == hlb.lat_average(4080, expected, 3))
        text = f"latency {latency} from now {issue_time:04x} lap {lap}: field {expected}, average from 255 {average / 16}"
        if old != expected:
            text += f"; release 1.0 {old}, average {hlb.lat_average(4080, old, 3) / 16}, its record rejected"
        print(text + ("" if ok else " FAIL"))
        if not ok:
            failures += 1
    return failures


def main():
    mask = 1 << 3
    history = run(DEPTH, mask)
    for cycle in (0, 1, 2, 3, 7, 15, 31, 63):
        if cycle < len(history):
            print(f"depth {DEPTH} one channel, cycle {cycle:3d}: picked per requester {history[cycle]}")
    done = history[-1]
    print(f"depth {DEPTH} one channel: picked per requester {done} after {len(history)} cycles")
    print(f"depth {DEPTH} one channel: longest wait per requester {run.longest} cycles "
          "(credits return in every second core cycle and the priority advances every cycle, "
          "so requesters of one parity wait until the others run dry)")
    failures = 0
    if done != [REQUESTS] * hlb.REQUESTERS:
        print("FAIL: a requester made no progress")
        failures += 1
    two = run(DEPTH, (1 << 3) | (1 << 11))
    print(f"depth {DEPTH} two channels: picked per requester {two[-1]} after {len(two)} cycles, "
          f"longest wait {run.longest}")
    if two[-1] != [REQUESTS] * hlb.REQUESTERS:
        failures += 1
    stuck = run(DEPTH, mask, prefix_rule=False)
    print(f"depth {DEPTH} without prefix counts: {stuck[-1]} after {len(stuck)} cycles (holds every request)")
    if any(stuck[-1]):
        print("FAIL: the rule without prefix counts should hold every request at this depth")
        failures += 1
    failures += latency_cases()
    print("SELFTEST PASS" if not failures else "SELFTEST FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
