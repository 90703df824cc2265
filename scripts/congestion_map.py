#!/usr/bin/env python3
"""Draw the global router's congestion report over the macro outlines as a PNG."""
import argparse
import re
import struct
import sys
import zlib

SCALE = 2.0   # pixels per um


def macros_from_def(path, sizes):
    boxes = []
    units = 1000.0
    die = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found and found.group(2) in sizes:
                width, height = sizes[found.group(2)]
                x = int(found.group(3)) / units
                y = int(found.group(4)) / units
                boxes.append((x, y, x + width, y + height))
            if line.startswith("END COMPONENTS"):
                break
    if die is None:
        sys.exit(f"{path}: no die area")
    return die, boxes


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()
    die, boxes = macros_from_def(args.layout, lef_sizes(args.lef))
    width = int(die[0] * SCALE) + 1
    height = int(die[1] * SCALE) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                row[3 * x:3 * x + 3] = colour

    # MACROS
    for box in boxes:
        paint(*box, (200, 200, 200))

    # CONGESTION
    # Each overflowing gcell edge: orange up to 4 tracks short, red beyond
    text = open(args.report).read()
    found = re.findall(r"congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if not found and "violation type" in text:
        sys.exit("congestion report not understood")
    for overflow, x0, y0, x1, y1 in found:
        colour = (255, 160, 0) if int(overflow) <= 4 else (220, 0, 0)
        paint(float(x0), float(y0), float(x1), float(y1), colour)

    # OUTLINE
    paint(0, 0, die[0], 0.5, (0, 0, 0))
    paint(0, die[1] - 0.5, die[0], die[1], (0, 0, 0))
    paint(0, 0, 0.5, die[1], (0, 0, 0))
    paint(die[0] - 0.5, 0, die[0], die[1], (0, 0, 0))
    write_png(args.png, width, height, pixels)
    print(f"{len(found)} congested gcell edges drawn")


if __name__ == "__main__":
    main()
