#!/usr/bin/env python3
"""Cell area of the top's units in its synthesized netlist: each logic cell goes with the first
register whose input cone holds it. Prints one line a unit and the column's share, scaled to the
floorplan's cell area with scan (plan, Floorplan, Top's logic in the centre column)."""
import argparse
import collections
import glob
import re
import sys

UNIT = re.compile(r"(u_steer\.g_ingress|u_steer\.u_steer_loop|u_steer\.u_window_table|u_rob\d|u_west_merge|"
                  r"u_east_merge|u_cfg|u_ring_node|g_lane|part_score|credit_bg|credit_valid|done|u_phase|"
                  r"u_core_reset_sync|u_cfg_reset_sync)")
COLUMN_UNITS = ("u_steer.u_steer_loop", "u_steer.g_ingress", "u_steer.u_window_table", "u_rob0", "u_rob1",
                "u_rob2", "u_rob3", "u_west_merge", "u_east_merge", "u_cfg")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


def cell_areas(pattern):
    areas = {}
    for path in glob.glob(pattern):
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words and words[0] == "MACRO":
                    macro = words[1]
                elif words and words[0] == "SIZE" and macro:
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def is_register(cell_type):
    return any(kind in cell_type for kind in ("DFF", "DHL", "DLL", "ICG"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-glob", required=True, help="the standard cells' LEF files")
    parser.add_argument("--scan-area", type=float, required=True,
                        help="the top's cell area with scan, from the sizing script")
    args = parser.parse_args()
    areas = cell_areas(args.lef_glob)
    with open(args.netlist) as text:
        netlist = text.read()
    cells = []
    for found in re.finditer(r"^\s+(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", netlist, re.S | re.M):
        cell_type, name, body = found.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells.append((cell_type, name.lstrip("\\"), pins))
    if not cells or not areas:
        sys.exit("unit_areas: no cells or no LEF sizes read")
    missing = sorted({cell_type for cell_type, _, _ in cells if cell_type not in areas})
    if missing:
        sys.exit(f"unit_areas: {len(missing)} cell types without a size, such as {missing[0]}")

    driver = {}
    for index, (cell_type, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = index
    owner = {}
    stack = []
    for index, (cell_type, name, pins) in enumerate(cells):
        if is_register(cell_type):
            found = UNIT.match(re.sub(r"\[\d+\]", "", name))
            unit = found.group(1) if found else "other registers"
            owner[index] = unit
            stack.extend((driver[net], unit) for pin, net in pins.items() if pin not in OUTPUT_PINS and net in driver)
    while stack:
        index, unit = stack.pop()
        cell_type, name, pins = cells[index]
        if index in owner or is_register(cell_type):
            continue
        owner[index] = unit
        stack.extend((driver[net], unit) for pin, net in pins.items() if pin not in OUTPUT_PINS and net in driver)

    area = collections.Counter()
    count = collections.Counter()
    for index, (cell_type, name, pins) in enumerate(cells):
        unit = owner.get(index, "logic to outputs")
        area[unit] += areas[cell_type]
        count[unit] += 1
    total = sum(area.values())
    for unit, value in area.most_common():
        print(f"{unit:28s} {count[unit]:7d} cells {value:9.1f} um2 {100 * value / total:5.1f}%")
    print(f"total {total:.1f} um2")
    column = sum(area[unit] for unit in COLUMN_UNITS)
    print(f"FIGURE column logic {column:.1f} um2 synthesized, {column * args.scan_area / total:.1f} um2 with scan")


if __name__ == "__main__":
    main()
