#!/usr/bin/env python3
"""Count the cells that each layout stage adds, removes and resizes, by purpose."""

import argparse
import csv
import re
import sys

# PURPOSES
# Checked in order on a cell that a stage adds. Names are those the repair and tree commands give.
MASTER_RULES = [
    ("fill", r"^(FILLER|FILLERxp5|DECAP)"),
    ("tap", r"^TAPCELL"),
    ("tie", r"^TIE(HI|LO)"),
]
HOLD = r"^(scan_)?hold\d+$"
NAME_RULES = [
    ("clock", r"^clkbuf_|^divider_tap\d*$|_clock_buffer$"),
    ("hold", HOLD),
    ("setup", r"^(rebuffer|remap)\d+$"),
    ("electrical", r"^(load_slew|max_cap|max_length|wire)\d+$"),
    ("port_buffer", r"^(input|output)\d+$|_port_buffer$"),
    ("scan_insertion", r"_scan_mux$|^scan_en_inverter$"),
]
PURPOSES = ["netlist", "scan_insertion", "tap", "tie", "port_buffer", "clock", "electrical", "setup",
            "hold_functional", "hold_scan", "fill"]


class DumpError(Exception):
    pass


def fail(rule, text):
    print(f"FAIL {rule}: {text}")
    sys.exit(1)


def read_netlist(path):
    """Instance names of a synthesized netlist, spelled as the layout database spells them."""
    names = {}
    pattern = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\($")
    try:
        with open(path) as source:
            for line in source:
                match = pattern.match(line)
                if not match or match.group(1) in ("module", "input", "output", "wire"):
                    continue
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:].replace("[", "\\[").replace("]", "\\]")
                names[name] = match.group(1)
    except OSError as error:
        raise DumpError(f"{path}: {error.strerror}")
    if not names:
        raise DumpError(f"{path} holds no cell instances")
    return names


def read_dump(path, design):
    """Instances of one stage's database: name -> (master, output loads)."""
    cells = {}
    try:
        with open(path) as source:
            header = source.readline().split()
            if len(header) < 3 or header[0] != "#":
                raise DumpError(f"{path} has no header line")
            if header[1] != design:
                raise DumpError(f"{path} is of {header[1]}, not {design}")
            for number, line in enumerate(source, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or not fields[0] or not fields[1]:
                    raise DumpError(f"{path} line {number} does not read: {line.strip()[:80]}")
                cells[fields[0]] = (fields[1], fields[2].split())
    except OSError as error:
        raise DumpError(f"{path}: {error.strerror}")
    if not cells:
        raise DumpError(f"{path} lists no instances")
    return cells


def scan_only(cells, name):
    """True where a hold cell, followed through the hold cells it drives, reaches scan inputs alone."""
    ends = []
    pending = [name]
    seen = {name}
    while pending:
        for load in cells[pending.pop()][1]:
            if load.startswith("port:"):
                ends.append(load)
                continue
            instance, pin = load.rsplit("/", 1)
            if re.match(HOLD, instance) and instance not in seen:
                seen.add(instance)
                pending.append(instance)
            else:
                ends.append((instance, pin))
    if not ends:
        return False
    for end in ends:
        if isinstance(end, str):
            return False
        instance, pin = end
        if pin == "SI" and cells.get(instance, ("",))[0].startswith("SDFH"):
            continue
        if pin == "B1" and instance.endswith("_scan_mux"):
            continue
        return False
    return True


def classify(name, master, cells):
    for purpose, pattern in MASTER_RULES:
        if re.match(pattern, master):
            return purpose
    for purpose, pattern in NAME_RULES:
        if re.search(pattern, name):
            if purpose == "hold":
                return "hold_scan" if scan_only(cells, name) else "hold_functional"
            return purpose
    return None


def count_level(level, netlist, stages):
    """Rows for one level: the synthesized netlist, then each stage against the one before."""
    previous = {name: (master, []) for name, master in netlist.items()}
    classes = {name: "netlist" for name in netlist}
    rows = []
    unknown = []
    for stage, cells in stages:
        added = {purpose: 0 for purpose in PURPOSES}
        removed = {purpose: 0 for purpose in PURPOSES}
        resized = {purpose: 0 for purpose in PURPOSES}
        for name, (master, _) in cells.items():
            if name in previous:
                if previous[name][0] != master:
                    resized[classes[name]] += 1
                continue
            purpose = classify(name, master, cells)
            if purpose is None:
                unknown.append(f"{stage} {name} ({master})")
                continue
            classes[name] = purpose
            added[purpose] += 1
        for name in previous:
            if name not in cells:
                removed[classes[name]] += 1
        total = {purpose: 0 for purpose in PURPOSES}
        for name in cells:
            if name in classes:
                total[classes[name]] += 1
        for purpose in PURPOSES:
            if added[purpose] or removed[purpose] or resized[purpose] or total[purpose]:
                rows.append([level, stage, purpose, added[purpose], removed[purpose], resized[purpose],
                             total[purpose]])
        previous = cells
    if unknown:
        shown = "; ".join(unknown[:5])
        fail("classes", f"{level}: {len(unknown)} cells of no known purpose, such as {shown}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", nargs="+", required=True,
                        metavar=("NAME=SYNTH.v", "STAGE=DUMP"),
                        help="a level's synthesized netlist, then each stage's dump in flow order")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--source", required=True, help="what made the dumps, for the table's first line")
    arguments = parser.parse_args()

    rows = []
    last_stage = {}
    for words in arguments.level:
        pairs = []
        for word in words:
            if "=" not in word:
                fail("inputs", f"{word} is not NAME=PATH")
            pairs.append(word.split("=", 1))
        level, netlist_path = pairs[0]
        if len(pairs) < 2:
            fail("inputs", f"{level} has no stage")
        try:
            netlist = read_netlist(netlist_path)
            stages = [(stage, read_dump(path, level)) for stage, path in pairs[1:]]
        except DumpError as error:
            fail("inputs", str(error))
        missing = [name for name in netlist if name not in stages[0][1]]
        if missing:
            fail("inputs", f"{level}: {len(missing)} synthesized cells are not in the first stage, such as {missing[0]}")
        rows.extend(count_level(level, netlist, stages))
        last_stage[level] = stages[-1][0]

    with open(arguments.csv, "w", newline="") as target:
        target.write(f"# generated by scripts/stage_cells.py from {arguments.source}\n")
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(["level", "stage", "purpose", "added", "removed", "resized", "cells"])
        writer.writerows(rows)
    for level, last in last_stage.items():
        print(f"stage_cells: {level}: {sum(1 for row in rows if row[0] == level)} rows, "
              f"{sum(row[6] for row in rows if row[0] == level and row[1] == last and row[2] != 'fill')} "
              f"cells without fill after {last}")
    print(f"stage_cells: {arguments.csv}")


if __name__ == "__main__":
    main()
