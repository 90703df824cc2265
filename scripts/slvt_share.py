#!/usr/bin/env python3
"""Hold each level and the whole block to the SLVT share of the Scup-HLB requirements (Targets)."""
import argparse
import re
import sys

from floorplan_check import Check, Design, InputError, listed, read_library, read_pending

# TARGETS
SLVT_MAX = 0.32
PARTITION_MASTER = "hlb_chan"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def count(design, library):
    """Logic cells by threshold flavour, tap, fill and decap cells, and the partitions placed in the level."""
    cells = dict.fromkeys(FLAVOURS.values(), 0)
    physical = 0
    partitions = []
    unknown = set()
    for name, component in design.components.items():
        macro = library.macros.get(component.master)
        if macro is None or macro.kind is None:
            unknown.add(component.master)
            continue
        kind = macro.kind
        if kind[0] == "BLOCK":
            if component.master == PARTITION_MASTER:
                partitions.append(name)
            continue
        if kind[0] == "ENDCAP" or (kind[0] == "CORE" and ("WELLTAP" in kind or "SPACER" in kind)):
            physical += 1
            continue
        found = FLAVOUR.search(component.master)
        if kind[0] != "CORE" or found is None:
            unknown.add(component.master)
            continue
        cells[FLAVOURS[found.group(1)]] += 1
    if unknown:
        raise InputError(f"{design.path}: masters of no known class or threshold: {listed(sorted(unknown))}")
    return cells, physical, sorted(partitions)


def check_share(cells, note):
    total = sum(cells.values())
    if total == 0:
        raise InputError("no logic cells")
    value = cells["SLVT"] / total
    mix = ", ".join(f"{cells[flavour]:,} {flavour}" for flavour in FLAVOURS.values() if cells[flavour])
    return value <= SLVT_MAX, (f"{value * 100:.1f}% ({cells['SLVT']:,} of {total:,} cells, {mix}; {note}; "
                               f"at most {SLVT_MAX * 100:.0f}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chan-def", required=True, help="the partition's final DEF (its placed DEF before routing)")
    parser.add_argument("--top-def", required=True, help="the top's final DEF (its placed DEF before routing)")
    parser.add_argument("--lef", required=True, action="append")
    parser.add_argument("--pending", help="list of open items; rows hlb_chan_slvt_share, hlb_top_slvt_share "
                                           "and block_slvt_share keep that share open")
    args = parser.parse_args()
    try:
        check = Check(read_pending(args.pending, ""))
    except InputError as error:
        Check().report("inputs", False, str(error))
        return 1

    # Inputs
    library, problems = read_library(args.lef)
    counts = {}
    for level, path in (("hlb_chan", args.chan_def), ("hlb_top", args.top_def)):
        try:
            design = Design(path, with_nets=False)
        except InputError as error:
            problems.append(str(error))
            continue
        problems += design.problems
        if "COMPONENTS" not in design.read_sections:
            problems.append(f"{path}: no COMPONENTS section")
            continue
        if design.name != level:
            problems.append(f"{path}: design {design.name}, not {level}")
            continue
        try:
            counts[level] = count(design, library)
        except InputError as error:
            problems.append(str(error))
    if "hlb_top" in counts and not counts["hlb_top"][2]:
        problems.append(f"{args.top_def}: no {PARTITION_MASTER} instance")
    if problems:
        check.report("inputs", False, f"{len(problems)} problems: {'; '.join(problems[:5])}")
        return 1
    partitions = counts["hlb_top"][2]
    check.report("inputs", True, f"{len(partitions)} partitions in the top ({listed(partitions, 4)}), "
                                 f"{len(library.macros):,} LEF macros")

    # Levels
    for level in ("hlb_chan", "hlb_top"):
        cells, physical, _ = counts[level]
        check.run(f"{level}_slvt_share", check_share, cells, f"{physical:,} tap, fill and decap cells left out")

    # Block
    copies = len(partitions)
    block = {flavour: counts["hlb_top"][0][flavour] + copies * counts["hlb_chan"][0][flavour]
             for flavour in FLAVOURS.values()}
    check.run("block_slvt_share", check_share, block, f"top and {copies} partitions")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
