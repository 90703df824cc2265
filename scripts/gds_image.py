#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# LAYERS
# Outlines and the upper metals only, since the lower metals and the devices would grey the whole core.
STYLES = [
    ((235, 0), 0xffffff, 1),  # die and block outlines, hollow
    ((40, 0), 0x3070ff, 0),   # M4
    ((50, 0), 0x40c040, 0),   # M5
    ((60, 0), 0xff9020, 0),   # M6
    ((70, 0), 0xff40c0, 0),   # M7
]


def main():
    parser = argparse.ArgumentParser(description="Draw a merged GDS as a PNG.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200, help="pixels; the height follows the die")
    args = parser.parse_args()
    if not Path(args.gds).is_file():
        print(f"gds_image: FAIL: missing input: {args.gds}")
        sys.exit(1)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, False)
    layout = view.cellview(index).layout()
    view.clear_layers()
    for (layer, datatype), color, pattern in STYLES:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@{index + 1}"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()

    box = layout.top_cell().dbbox()
    if box.empty():
        print(f"gds_image: FAIL: {args.gds} draws nothing")
        sys.exit(1)
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"gds_image: {layout.top_cell().name}: {args.width} x {height} px -> {args.out}")


if __name__ == "__main__":
    main()
