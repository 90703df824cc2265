"""Picture of an ECO: the start's cells in grey, the cells that the ECO added in red and the places
of those that it removed in blue, drawn from the two DEFs and the cells' LEF sizes."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from congestion_map import lef_sizes, write_png  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COLOURS = {"start": (200, 200, 200), "added": (220, 30, 30), "removed": (30, 60, 220)}


def def_cells(path):
    cells = {}
    units = 1000.0
    die = None
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1)
                    cells[name] = [match.group(2), None]
                placed = PLACEMENT.search(line)
                if placed and name in cells:
                    cells[name][1] = (int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3))
    if die is None:
        raise SystemExit(f"eco picture: no DIEAREA in {path}")
    return die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pixels-per-um", type=float, default=5.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, start = def_cells(args.start)
    _, final = def_cells(args.final)
    scale = args.pixels_per_um
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def draw(master, place, colour):
        if place is None or PHYSICAL.match(master):
            return
        if master not in sizes:
            raise SystemExit(f"eco picture: no LEF size for {master}")
        x, y, orient = place
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, x1 = int((x - die[0]) * scale), int((x + w - die[0]) * scale)
        y0, y1 = int((y - die[1]) * scale), int((y + h - die[1]) * scale)
        for row in range(max(y0, 0), min(y1 + 1, height)):
            top = height - 1 - row
            for column in range(max(x0, 0), min(x1 + 1, width)):
                index = (top * width + column) * 3
                pixels[index:index + 3] = bytes(colour)

    counts = {"start": 0, "added": 0, "removed": 0}
    for name, (master, place) in start.items():
        if name in final:
            draw(master, place, COLOURS["start"])
            counts["start"] += not PHYSICAL.match(master)
    for name, (master, place) in start.items():
        if name not in final and not PHYSICAL.match(master):
            draw(master, place, COLOURS["removed"])
            counts["removed"] += 1
    for name, (master, place) in final.items():
        if name not in start and not PHYSICAL.match(master):
            draw(master, place, COLOURS["added"])
            counts["added"] += 1
    rows = [pixels[row * width * 3:(row + 1) * width * 3] for row in range(height)]
    write_png(args.out, width, height, rows)
    print(f"eco picture: {counts['start']} start cells kept, {counts['added']} added, "
          f"{counts['removed']} removed -> {args.out}")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        print(f"eco picture: {error}", file=sys.stderr)
        sys.exit(1)
