import sys

from . import hlb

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
    print("SELFTEST PASS" if not failures else "SELFTEST FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
