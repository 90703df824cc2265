#!/usr/bin/env python3
"""Count the nets that cross each vertical cut of the top against its derated horizontal tracks."""
import argparse
import re
import sys

# Horizontal layers, track pitch in um and the share the global router keeps free
HORIZONTAL = {"M2": (0.036, 0.5), "M4": (0.048, 0.2), "M6": (0.064, 0.2)}
LIMIT = 0.60


def parse_lef(paths):
    """Pin centres and sizes of the macros, in um from their origin."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros.setdefault(words[1], {"pins": {}, "size": (0.0, 0.0)})
                elif words[0] == "SIZE" and macro is not None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "RECT" and pin and pin not in macro["pins"]:
                    x0, y0, x1, y1 = (float(n) for n in words[1:5])
                    macro["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def parse_def(path):
    units = 1000.0
    die = None
    places = {}
    pins = {}
    nets = []
    section = None
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if found:
                    places[words[1]] = (int(found.group(1)) / units, int(found.group(2)) / units,
                                        words[2], found.group(3))
            elif section == "PINS":
                if words[0] == "-":
                    current = words[1]
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found and current:
                    pins[current] = (int(found.group(1)) / units, int(found.group(2)) / units)
            elif section == "NETS":
                if words[0] == "-":
                    current = {"name": words[1], "ends": [], "special": False}
                    nets.append(current)
                current["ends"] += re.findall(r"\( (\S+) (\S+) \)", line)
                if "+ USE POWER" in line or "+ USE GROUND" in line or "+ USE CLOCK" in line:
                    current["special"] = True
    if die is None or not places or not nets:
        sys.exit(f"{path}: no die area, components or nets")
    return die, places, pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--sizes", required=True, help="the top's sizes.tcl")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro (partition, SRAM)")
    args = parser.parse_args()
    sizes = {}
    with open(args.sizes) as text:
        for line in text:
            found = re.match(r"set (\w+) ([0-9.]+)", line)
            if found:
                sizes[found.group(1)] = float(found.group(2))
    die, places, pins, nets = parse_def(args.layout)
    macros = parse_lef(args.lef)
    if "hlb_chan" not in macros:
        sys.exit("the partition's LEF is needed for its pin places")
    width = die[2]
    height = die[3]

    # CUTS
    # Between neighbours in the row and through the middle of the SRAM column
    chan_width = sizes["chan_width"]
    channel = sizes["channel"]
    column = sizes["column"]
    margin = sizes["edge_margin"]
    x = margin + 2 * (chan_width + channel)
    cuts = {
        "u_chan0|u_chan1": margin + chan_width + channel / 2,
        "u_chan1|column": x - channel / 2,
        "column centre": x + column / 2,
        "column|u_chan2": x + column + channel / 2,
        "u_chan2|u_chan3": x + column + channel + chan_width + channel / 2,
    }

    # SUPPLY
    # Horizontal tracks over the band and channel above the partitions and the strip below them
    chan_top = sizes["south_strip"] + sizes["chan_height"]
    open_height = (height - chan_top) + sizes["south_strip"]
    supply = sum(open_height / pitch * (1.0 - reserve) for pitch, reserve in HORIZONTAL.values())
    # Through the SRAM column the cut also finds the column's rows, where only M6 passes over the SRAMs
    sram_height = 4 * (33.6 + 2 * sizes["sram_keepout"])
    column_supply = supply + sum((sizes["chan_height"] - sram_height) / pitch * (1.0 - reserve)
                                 for pitch, reserve in HORIZONTAL.values())
    column_supply += sram_height / HORIZONTAL["M6"][0] * (1.0 - HORIZONTAL["M6"][1])

    # DEMAND
    spans = []
    for net in nets:
        if net["special"]:
            continue
        xs = []
        for owner, pin in net["ends"]:
            if owner == "PIN":
                if pin in pins:
                    xs.append(pins[pin][0])
            elif owner in places:
                x, y, master, orient = places[owner]
                if master in macros:
                    pin_x = macros[master]["pins"].get(pin.replace("\\", ""))
                    if pin_x is None:
                        sys.exit(f"no pin {pin} in the LEF of {master}")
                    offset = pin_x[0]
                    if orient in ("FN", "S"):
                        offset = macros[master]["size"][0] - offset
                    xs.append(x + offset)
                else:
                    xs.append(x)
        if len(xs) > 1:
            spans.append((min(xs), max(xs)))
    if not spans:
        sys.exit("no signal nets with placed ends")

    print(f"supply {supply:.0f} derated horizontal tracks over {open_height:.2f} um "
          f"(M2, M4, M6 at {', '.join(f'{1 - r:.0%}' for _, r in HORIZONTAL.values())})")
    for name, cut in cuts.items():
        demand = sum(1 for low, high in spans if low < cut < high)
        share = demand / (column_supply if name == "column centre" else supply)
        key = re.sub(r"\W+", "_", name)
        print(f"FIGURE cut {key} at x {cut:.1f} um: {demand} nets, {share:.1%} of the tracks "
              f"(the plan's first estimate put the bound at {LIMIT:.0%})")


if __name__ == "__main__":
    main()
