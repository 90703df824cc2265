#!/usr/bin/env python3
"""Join the flat timing sessions into the clock-pair slack table and hold it to the expected pairs."""
import argparse
import csv
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
SESSION_COLUMNS = ["launch_clock", "capture_clock", "check", "slack_ps", "role", "startpoint", "endpoint"]

# EXPECTED PAIRS
# Crossings bounded by a maximum delay have their hold check removed, so they carry setup only.
# "none" stands for a maximum delay that ends where case analysis stops the path.
BOTH = ("setup", "hold")
SETUP = ("setup",)
EXPECTED = {
    "func": [
        ("clk_core", "clk_core", BOTH),
        ("clk_core", "clk_div2", BOTH),
        ("clk_core", "clk_div4", BOTH),
        ("clk_div2", "clk_core", BOTH),
        ("clk_div2", "clk_div2", BOTH),
        ("clk_div4", "clk_div2", BOTH),
        ("clk_div2", "clk_div4", BOTH),  # the divided reset's release register clears clk_div4 registers
        ("clk_div2", "ctl[0-3]_clk_div2", BOTH),
        ("clk_div4", "ctl[0-3]_clk_div4", BOTH),  # the clk_div4 scan chain's output, timed in func
        ("ctl[0-3]_clk_div2", "clk_div2", BOTH),
        ("ctl[0-3]_clk_div4", "clk_div4", BOTH),
        ("clk_cfg", "clk_cfg", BOTH),
        ("clk_cfg", "clk_core", SETUP),
        ("clk_core", "clk_cfg", SETUP),
        ("clk_cfg", "clk_div2", SETUP),
        ("clk_div2", "clk_cfg", SETUP),
        ("clk_core", "none", SETUP),
        ("clk_cfg", "none", SETUP),
    ],
    # Shift holds every scan flop on its scan input, so only the chains, the ring and the handshakes'
    # synchronizers are left. Each chain's scan ports are on its own clock.
    "shift": [
        ("clk_core", "clk_core", BOTH),
        ("clk_cfg", "clk_cfg", BOTH),
        ("clk_core", "clk_cfg", SETUP),
        ("clk_cfg", "clk_core", SETUP),
    ],
}
# Scan capture has the clocks of shift, and every functional path between clk_core and the bypassed
# divided domains is one clk_core pair
EXPECTED["capture"] = EXPECTED["shift"]
PARTITION_PATTERN = "[0-3]"


class Report:
    def __init__(self, prefix, open_rules):
        self.prefix = prefix
        self.open_rules = set(open_rules)
        self.failures = 0

    def __call__(self, rule, passed, text):
        # A rule listed as open must still fail; once it passes, its row has to go
        if rule in self.open_rules:
            if passed:
                print(f"FAIL {rule}: listed as open but passes, remove its row: {text}")
                self.failures += 1
            else:
                print(f"OPEN {rule}: {text}")
            return
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {text}")
        if not passed:
            self.failures += 1


def expand(pattern):
    if PARTITION_PATTERN in pattern:
        return [pattern.replace(PARTITION_PATTERN, str(q)) for q in range(4)]
    return [pattern]


def expected_checks(mode):
    checks = {}
    for launch, capture, kinds in EXPECTED[mode]:
        for one_launch in expand(launch):
            for one_capture in expand(capture):
                for kind in kinds:
                    checks[(one_launch, one_capture, kind)] = True
    return checks


def read_session(path):
    """Rows {(launch, capture, check): row} and the header notes of one session's table."""
    notes = []
    rows = {}
    problems = []
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "# end":
        return rows, notes, [f"{path}: no '# end' line, the session did not finish"]
    body = []
    for number, line in enumerate(lines[:-1], 1):
        if line.startswith("# "):
            notes.append(line[2:])
        else:
            body.append((number, line))
    if not body or body[0][1] != ",".join(SESSION_COLUMNS):
        return rows, notes, [f"{path}: header is not {','.join(SESSION_COLUMNS)}"]
    for number, line in body[1:]:
        fields = next(csv.reader([line]))
        if len(fields) != len(SESSION_COLUMNS):
            problems.append(f"{path}:{number}: {len(fields)} fields")
            continue
        row = dict(zip(SESSION_COLUMNS, fields))
        if row["check"] not in CHECKS:
            problems.append(f"{path}:{number}: check {row['check']}")
            continue
        try:
            row["slack_ps"] = float(row["slack_ps"])
        except ValueError:
            problems.append(f"{path}:{number}: slack {row['slack_ps']}")
            continue
        key = (row["launch_clock"], row["capture_clock"], row["check"])
        if key in rows:
            problems.append(f"{path}:{number}: {'>'.join(key[:2])} {key[2]} twice")
            continue
        rows[key] = row
    return rows, notes, problems


def slack_text(row):
    return "none" if row is None else f"{row['slack_ps']:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", required=True, help="folder of the sessions' pairs_MODE_CORNER.csv")
    parser.add_argument("--table", required=True, help="clock-pair table to write")
    parser.add_argument("--source", required=True, help="what the netlists and parasitics came from, for the header")
    parser.add_argument("--pending", help="list of open items; rows hlb_top_flat_RULE keep that rule open")
    args = parser.parse_args()
    prefix = "hlb_top_flat_"
    open_rules = []
    if args.pending:
        with open(args.pending) as text:
            for line in text:
                words = line.split()
                if words and words[0].startswith(prefix):
                    open_rules.append(words[0][len(prefix):])
    report = Report(prefix, open_rules)

    # Sessions
    sessions = {}
    problems = []
    clocks = set()
    for mode in MODES:
        for corner in CORNERS:
            path = Path(args.sessions) / f"pairs_{mode}_{corner}.csv"
            if not path.is_file():
                problems.append(f"{path} is missing")
                continue
            rows, notes, session_problems = read_session(path)
            problems += session_problems
            clocks.update(note.rsplit(", ", 1)[-1] for note in notes if note.startswith("mode "))
            sessions[(mode, corner)] = rows
    if len(clocks) > 1:
        problems.append(f"sessions mix {' and '.join(sorted(clocks))}")
    report("inputs", not problems, "; ".join(problems[:4]) if problems else
           f"{len(sessions)} sessions, {sum(len(rows) for rows in sessions.values())} rows")

    # Expected pairs
    unexpected = []
    absent = []
    for (mode, corner), rows in sorted(sessions.items()):
        wanted = expected_checks(mode)
        for key in rows:
            if key not in wanted:
                unexpected.append(f"{mode}/{corner} {key[0]}>{key[1]} {key[2]}")
        for key in wanted:
            if key not in rows:
                absent.append(f"{mode}/{corner} {key[0]}>{key[1]} {key[2]}")
    pair_problems = [f"not timed: {item}" for item in absent] + [f"not expected: {item}" for item in unexpected]
    report("pairs", not pair_problems and len(sessions) == len(MODES) * len(CORNERS),
           "; ".join(pair_problems[:6]) + (f" and {len(pair_problems) - 6} more" if len(pair_problems) > 6 else "")
           if pair_problems else "every expected pair and check is timed, and no other")

    # Crossings
    # A pair with setup alone is bounded by the handshakes' maximum delay, which names registers only.
    # A port at its worst path would be a port that has lost its hold check.
    at_ports = []
    for (mode, corner), rows in sorted(sessions.items()):
        for (launch, capture, check), row in sorted(rows.items()):
            if check != "setup" or capture == "none" or (launch, capture, "hold") in rows:
                continue
            ends = [name for name in (row["startpoint"], row["endpoint"]) if "/" not in name]
            if ends:
                at_ports.append(f"{mode}/{corner} {launch}>{capture} at {' and '.join(ends)}")
    report("crossings", not at_ports, "; ".join(at_ports[:4]) if at_ports else
           "every crossing without a hold check runs from register to register")

    # Slack
    for (mode, corner), rows in sorted(sessions.items()):
        for check in CHECKS:
            failing = sorted((row["slack_ps"], f"{key[0]}>{key[1]} {row['slack_ps']:.1f} ps at {row['endpoint']}")
                             for key, row in rows.items() if key[2] == check and row["slack_ps"] < 0)
            worst = min((row["slack_ps"] for key, row in rows.items() if key[2] == check), default=None)
            text = "; ".join(item for _, item in failing[:3]) if failing else f"worst {worst:.1f} ps"
            report(f"{check}_{mode}_{corner}", worst is not None and not failing, text)

    # Table
    pairs = sorted({(mode, key[0], key[1]) for (mode, corner), rows in sessions.items() for key in rows})
    with open(args.table, "w", newline="") as out:
        out.write(f"# generated by make flat-timing (scripts/clock_pairs.py) from {args.source}, "
                  f"{', '.join(sorted(clocks))}\n")
        table = csv.writer(out, lineterminator="\n")
        table.writerow(["mode", "launch_clock", "capture_clock", "setup_slow_ps", "hold_slow_ps",
                        "setup_fast_ps", "hold_fast_ps", "worst_setup_endpoint", "worst_hold_endpoint"])
        for mode, launch, capture in pairs:
            found = {(corner, check): sessions.get((mode, corner), {}).get((launch, capture, check))
                     for corner in CORNERS for check in CHECKS}
            endpoints = []
            for check in CHECKS:
                rows = [row for (corner, kind), row in found.items() if kind == check and row is not None]
                endpoints.append(min(rows, key=lambda row: row["slack_ps"])["endpoint"] if rows else "none")
            table.writerow([mode, launch, capture] +
                           [slack_text(found[(corner, check)]) for corner in CORNERS for check in CHECKS] + endpoints)
    print(f"wrote {args.table}: {len(pairs)} clock pairs")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
