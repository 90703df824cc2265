#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

CORE_PERIOD = 952  # ps
CYCLE_WIDTH = 24.0  # um of drawing a core cycle
ROW_HEIGHT = 10.0
HIGH = 7.0
LABEL_WIDTH = 80.0
BEFORE = 3  # core cycles shown before the event
AFTER = 24

# Rows of each panel: label, signal, bit (None for a one-bit signal or a whole bus)
ROWS = [("clk_core", "clk_core", None), ("rst_core_n", "rst_core_n", None), ("test_mode", "test_mode", None),
        ("scan_en", "scan_en", None), ("phase", "phase", None), ("div_sync", "div_sync", None)]
ROWS += [(f"ctl{q}_clk_div2", "ctl_clk_div2", q) for q in range(4)]
ROWS += [(f"ctl{q}_clk_div4", "ctl_clk_div4", q) for q in range(4)]
ROWS += [("ctl0_rst_n", "ctl_rst_n", 0)]

# Layers: waveform, grid at the clk_div2 edges, labels, frame
WAVE, GRID, TEXT, FRAME, UNKNOWN, BUS = (1, 0), (2, 0), (3, 0), (4, 0), (5, 0), (6, 0)
COLORS = {WAVE: 0x40d040, GRID: 0x404040, TEXT: 0xffffff, FRAME: 0x000000, UNKNOWN: 0xff4040, BUS: 0x40a0ff}


def label(shapes, text, x, y, size):
    """A text centred on y, starting at x."""
    shape = db.DText(text, db.DTrans(x, y))
    shape.size = size
    shape.valign = db.VAlign.VAlignCenter
    shape.halign = db.HAlign.HAlignLeft
    shapes.insert(shape)


def fail(text):
    print(f"divider_waves: FAIL: {text}")
    sys.exit(1)


def read_vcd(path):
    """Changes of every signal in the top scope: {name: [(time, value string)]}."""
    codes = {}
    changes = {}
    depth = 0
    time = 0
    with open(path) as source:
        in_header = True
        for line in source:
            words = line.split()
            if not words:
                continue
            if in_header:
                if words[0] == "$scope":
                    depth += 1
                elif words[0] == "$upscope":
                    depth -= 1
                elif words[0] == "$var" and depth == 1:
                    name = words[4]
                    codes.setdefault(words[3], []).append(name)
                    changes[name] = []
                elif words[0] == "$enddefinitions":
                    in_header = False
                continue
            line = line.strip()
            if line.startswith("$"):
                continue
            if line.startswith("#") and line[1:].isdigit():
                time = int(line[1:])
            elif line[0] in "bBrR":
                value, code = line[1:].split()
                for name in codes.get(code, []):
                    changes[name].append((time, value.lower()))
            elif line[0] in "01xXzZ":
                for name in codes.get(line[1:], []):
                    changes[name].append((time, line[0].lower()))
    return changes


def value_at(changes, time):
    value = "x"
    for at, new in changes:
        if at > time:
            break
        value = new
    return value


def bit_of(value, bit, width):
    value = value.rjust(width, value[0] if value[0] in "xz" else "0")
    return value[width - 1 - bit]


def first_edge(changes, old, new, after=0):
    previous = None
    for at, value in changes:
        if previous == old and value == new and at > after:
            return at
        previous = value
    return None


def draw_panel(top, layout, changes, widths, title, start, stop, y_top, layers):
    """One panel of rows from start to stop ps, its top edge at y_top um."""
    scale = CYCLE_WIDTH / CORE_PERIOD
    x0 = LABEL_WIDTH
    width = (stop - start) * scale
    text_size = 3.2
    label(top.shapes(layers[TEXT]), title, 2, y_top - 4, text_size)
    y = y_top - 10
    rows_top = y
    for name_shown, name, bit in ROWS:
        if name not in changes:
            fail(f"the dump has no signal {name}")
        base = y - ROW_HEIGHT + 1.5
        label(top.shapes(layers[TEXT]), name_shown, 2, base + HIGH / 2, text_size)
        points = []
        unknown = []
        last = None
        segments = [(start, value_at(changes[name], start))]
        segments += [(at, value) for at, value in changes[name] if start < at < stop]
        segments.append((stop, None))
        for (at, value), (next_at, _) in zip(segments, segments[1:]):
            x_from = x0 + (at - start) * scale
            x_to = x0 + (next_at - start) * scale
            if name == "phase":
                if value and "x" not in value and "z" not in value:
                    top.shapes(layers[BUS]).insert(db.DBox(x_from + 0.4, base, x_to - 0.4, base + HIGH))
                    label(top.shapes(layers[TEXT]), str(int(value, 2)), x_from + 1.5, base + HIGH / 2, text_size)
                else:
                    unknown.append(db.DBox(x_from, base, x_to, base + HIGH))
                continue
            level = bit_of(value, bit, widths[name]) if bit is not None else value[-1]
            if level not in "01":
                unknown.append(db.DBox(x_from, base, x_to, base + HIGH))
                last = None
                continue
            height = base + (HIGH if level == "1" else 0)
            if last is not None and points:
                points.append(db.DPoint(x_from, height))
            elif points:
                top.shapes(layers[WAVE]).insert(db.DPath(points, 0.5))
                points = [db.DPoint(x_from, height)]
            else:
                points = [db.DPoint(x_from, height)]
            points.append(db.DPoint(x_to, height))
            last = level
        if len(points) > 1:
            top.shapes(layers[WAVE]).insert(db.DPath(points, 0.5))
        for box in unknown:
            top.shapes(layers[UNKNOWN]).insert(box)
        y -= ROW_HEIGHT

    # Grid at every clk_core rising edge, stronger where clk_div2 of ctl0 rises
    cycle = start
    while cycle <= stop:
        x = x0 + (cycle - start) * scale
        top.shapes(layers[GRID]).insert(db.DPath([db.DPoint(x, y), db.DPoint(x, rows_top)], 0.15))
        cycle += CORE_PERIOD
    top.shapes(layers[FRAME]).insert(db.DPath([db.DPoint(x0, y), db.DPoint(x0 + width, y)], 0.3))
    return y - 6


def main():
    parser = argparse.ArgumentParser(description="Draw the divider phases of a gate-level run from its dump.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="the run's log, which must say it passed")
    parser.add_argument("--source", required=True, help="the run, as the picture names it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1100)
    args = parser.parse_args()

    for path in (args.vcd, args.log):
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f"missing input: {path}")
    if "GATE DIVIDER PASS" not in Path(args.log).read_text().splitlines():
        fail(f"{args.log} has no GATE DIVIDER PASS")

    changes = read_vcd(args.vcd)
    widths = {}
    with open(args.vcd) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["$var"]:
                widths[words[4]] = int(words[2])
            if words[:1] == ["$enddefinitions"]:
                break
    for name in ("clk_core", "rst_core_n", "test_mode"):
        if not changes.get(name):
            fail(f"the dump has no changes of {name}")

    # Panels: the first release of rst_core_n, and the first fall of test_mode after it
    release = first_edge(changes["rst_core_n"], "0", "1")
    scan_exit = first_edge(changes["test_mode"], "1", "0")
    if release is None or scan_exit is None:
        fail("the dump holds no reset release or no exit from test mode")
    core_edges = [at for (at, value) in changes["clk_core"] if value == "1"]

    def window(event):
        edges = [at for at in core_edges if at <= event]
        start = edges[-BEFORE] if len(edges) >= BEFORE else core_edges[0]
        return start - CORE_PERIOD // 4, start + (BEFORE + AFTER) * CORE_PERIOD

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("divider_phases")
    layers = {key: layout.layer(*key) for key in COLORS}
    y = 0.0
    y = draw_panel(top, layout, changes, widths, "after the core reset", *window(release), y, layers)
    y = draw_panel(top, layout, changes, widths, "after leaving scan shift with random chain contents",
                   *window(scan_exit), y, layers)
    label(top.shapes(layers[TEXT]), "Generated by scripts/divider_waves.py from the dump of", 2, y - 1, 2.8)
    label(top.shapes(layers[TEXT]), args.source, 2, y - 8, 2.8)
    box = top.dbbox()
    top.shapes(layers[FRAME]).insert(db.DBox(box.left - 3, box.bottom - 3, box.right + 3, box.top + 3))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "3.2")
    view.set_config("text-color", "#ffffff")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for key, color in COLORS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{key[0]}/{key[1]}@{index + 1}"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = {WAVE: 0, UNKNOWN: 2}.get(key, 1)
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    size = Path(args.out).stat().st_size
    if size > 200_000:
        fail(f"{args.out} is {size} bytes, over 200 kB")
    print(f"divider_waves: release at {release} ps, scan exit at {scan_exit} ps: {args.width} x {height} px,"
          f" {size} bytes -> {args.out}")


if __name__ == "__main__":
    main()
