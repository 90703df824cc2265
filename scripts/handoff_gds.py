#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# The partitions and register files that the top's stream must hold, by cell: count and whether the
# cell has layout. The register files stay empty, as the kit gives them.
TOP_MACROS = {"hlb_chan": (4, True), "fakeregfile_128x64": (8, False)}
EDGE_TOLERANCE = 0.1  # um; rails and pins may stand a little past the outline


def lef_size(path, name):
    text = Path(path).read_text()
    match = re.search(r"^MACRO " + re.escape(name) + r"\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    if not match:
        return None
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Read a hand-off stream back and hold it to its abstract.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the level's own abstract")
    parser.add_argument("--chan-lef", help="the partition's abstract, for the top")
    parser.add_argument("--level", required=True)
    parser.add_argument("--label", required=True, help="how FAIL lines name the check")
    args = parser.parse_args()

    def fail(text):
        print(f"FAIL {args.label}: {text}")
        sys.exit(1)

    size = lef_size(args.lef, args.level)
    if size is None:
        fail(f"{args.lef} gives no size for {args.level}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} does not read: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.level]:
        fail(f"{args.gds} has the top cells {tops}, not {args.level} alone")
    top = layout.top_cell()
    box = top.dbbox()
    width, height = size
    if (abs(box.left) > EDGE_TOLERANCE or abs(box.bottom) > EDGE_TOLERANCE
            or abs(box.right - width) > EDGE_TOLERANCE or abs(box.top - height) > EDGE_TOLERANCE):
        fail(f"{args.gds} spans {box}, where the abstract is {width} x {height} um")
    if top.child_instances() == 0:
        fail(f"{args.gds} places no cell")

    found = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in TOP_MACROS:
            found[name] = found.get(name, 0) + 1
    if args.level == "hlb_top":
        chan_size = lef_size(args.chan_lef, "hlb_chan") if args.chan_lef else None
        if chan_size is None:
            fail("the partition's abstract gives no size")
        for name, (count, drawn) in TOP_MACROS.items():
            if found.get(name, 0) != count:
                fail(f"{args.gds} places {found.get(name, 0)} {name}, not {count}")
            cell_box = layout.cell(name).dbbox()
            if drawn and cell_box.empty():
                fail(f"{name} in {args.gds} has no shapes, not the partition's layout")
            if drawn and abs(cell_box.width() - chan_size[0]) > EDGE_TOLERANCE:
                fail(f"{name} in {args.gds} is {cell_box.width():.3f} um wide, not the partition's layout"
                     f" of {chan_size[0]:.3f} um")
            if not drawn and not cell_box.empty():
                fail(f"{name} in {args.gds} has layout, where the kit gives none")
    print(f"{args.label}: stream reads, top cell {args.level}, {box.width():.3f} x {box.height():.3f} um,"
          f" {top.child_instances()} instances" + "".join(f", {count} {name}" for name, count in sorted(found.items())))


if __name__ == "__main__":
    main()
