#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tempfile
import time
from pathlib import Path

import klayout.db as db

# Reader messages that leave the layout whole: the DEF's unit is a multiple of the kit's database unit,
# and no blockage is streamed.
HARMLESS_WARNINGS = (
    re.compile(r"DEF UNITS does not match reader DBU"),
    re.compile(r"No mapping for (layer '[^']*', )?purpose '(BLK|BLOCKAGE)'"),
)
OUTLINE_LAYER = (235, 0)
LABEL_DATATYPE = 2
PIN_DATATYPE = 251


class MergeError(Exception):
    pass


def lef_macros(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            macro = re.match(r"\s*MACRO\s+(\S+)", line)
            size = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
            if macro:
                name = macro.group(1)
                sizes[name] = None
            elif size and name is not None:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def def_design(path):
    with open(path, errors="replace") as stream:
        for line in stream:
            match = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
            if match:
                return match.group(1)
    raise MergeError(f"{path}: no DESIGN statement")


def read_quietly(layout, path, options):
    """Read a layout and return the reader's warnings, which KLayout writes straight to the process's stdout."""
    with tempfile.TemporaryFile(mode="w+") as log:
        sys.stdout.flush()
        sys.stderr.flush()
        saved = [os.dup(1), os.dup(2)]
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            layout.read(path, options)
        finally:
            sys.stdout.flush()
            sys.stderr.flush()
            for stream, copy in enumerate(saved, start=1):
                os.dup2(copy, stream)
                os.close(copy)
        log.seek(0)
        return [line for line in log.read().splitlines() if line.strip()]


def shape_signature(layout, cell):
    signature = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            signature[(info.layer, info.datatype)] = count
    return signature, cell.bbox().to_s()


def outline(layout, cell):
    index = layout.find_layer(*OUTLINE_LAYER)
    if index is None or cell.shapes(index).is_empty():
        return None
    return cell.bbox_per_layer(index)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Merge:
    def __init__(self, layout, macros, blackboxes):
        self.layout = layout
        self.macros = macros
        self.blackboxes = blackboxes
        self.sources = {}
        self.files = []
        self.prefixes = {}
        self.imported = {}
        self.filled = {}

    def add_library(self, path):
        library = db.Layout()
        library.read(str(path))
        if abs(library.dbu - self.layout.dbu) > 1e-9:
            raise MergeError(f"{path}: database unit {library.dbu} differs from the layout's {self.layout.dbu}")
        tops = library.top_cells()
        self.prefixes[id(library)] = tops[0].name if len(tops) == 1 else Path(path).stem
        self.files.append((path, library))
        for cell in library.each_cell():
            if not cell.is_empty():
                self.sources.setdefault(cell.name, (path, library, cell))

    def layer_mapping(self, library):
        mapping = db.LayerMapping()
        for index in library.layer_indexes():
            info = library.get_info(index)
            mapping.map(index, self.layout.layer(info.layer, info.datatype))
        return mapping

    def fill_macro(self, name):
        """Put a macro's own layout into the one cell of that name, once."""
        if name in self.filled:
            return self.filled[name]
        target = self.layout.cell(name) or self.layout.create_cell(name)
        target.clear()
        self.filled[name] = target.cell_index()
        if matches(name, self.blackboxes):
            return target.cell_index()
        if name not in self.sources:
            raise MergeError(f"no layout in any GDS for: {name}")
        path, library, source = self.sources[name]

        # A hardened block's layout carries its die outline, which must have the size that its LEF gives.
        drawn = outline(library, source)
        size = self.macros.get(name)
        if drawn is not None and size is not None:
            expected = db.DBox(0, 0, size[0], size[1]).to_itype(library.dbu)
            if drawn != expected:
                raise MergeError(f"{name}: outline {drawn.to_dtype(library.dbu)} in {path} "
                                 f"is not the LEF size {size[0]} x {size[1]}")
        self.copy_cell(library, source, target)
        return target.cell_index()

    def import_cell(self, library, source):
        key = (id(library), source.cell_index())
        if key in self.imported:
            return self.imported[key]
        if source.name in self.macros:
            # A library cell inside a macro's layout must be the library's own drawing.
            index = self.fill_macro(source.name)
            if not matches(source.name, self.blackboxes):
                path, own_library, own = self.sources[source.name]
                if shape_signature(library, source) != shape_signature(own_library, own):
                    raise MergeError(f"{source.name}: two different layouts among the GDS files")
        else:
            name = source.name
            if self.layout.cell(name) is not None:
                name = self.layout.unique_cell_name(f"{self.prefixes[id(library)]}_{source.name}")
            target = self.layout.create_cell(name)
            self.copy_cell(library, source, target)
            index = target.cell_index()
        self.imported[key] = index
        return index

    def copy_cell(self, library, source, target):
        target.copy_shapes(source, self.layer_mapping(library))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = self.import_cell(library, instance.cell)
            if instance.has_prop_id():
                target.insert(array, instance.prop_id)
            else:
                target.insert(array)


def copy_port_labels(layout, cell):
    """Repeat the DEF's port labels on the pin datatype, where the kit's cells carry theirs."""
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE:
            continue
        pin_layer = layout.layer(info.layer, PIN_DATATYPE)
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            cell.shapes(pin_layer).insert(shape.text)
            copied += 1
    return copied


def main():
    parser = argparse.ArgumentParser(description="Stream a placed or routed DEF to GDS with every cell's own layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="layout to stream")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell or macro layouts; the first holding a cell wins")
    parser.add_argument("--blackbox", action="append", default=[],
                        help="macro without layout, streamed as an empty cell (name or glob)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    missing = [path for path in [args.def_file, args.lyt, *args.lef, *args.gds] if not Path(path).is_file()]
    if missing:
        raise MergeError("missing input: " + " ".join(missing))
    if not args.lef or not args.gds:
        raise MergeError("at least one --lef and one --gds are needed")

    # READ THE DEF
    # The technology's LEF paths count from the DEF's folder, so every LEF is given here by its full path,
    # and none is taken from beside the DEF.
    technology = db.Technology()
    technology.load(str(Path(args.lyt).resolve()))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.read_lef_with_def = False

    # Placement blockages and regions are no mask data. The kit's map gives them no layer, so the reader would
    # number them itself, possibly onto a layer that the cells use.
    config.produce_placement_blockages = False
    config.produce_regions = False
    layer_map = config.layer_map
    mapped = {tuple(map(int, pair)) for pair in re.findall(r"(\d+)/(\d+)", layer_map.to_string())}
    layout = db.Layout()
    warnings = read_quietly(layout, args.def_file, options)
    unexpected = [line for line in warnings if not any(pattern.search(line) for pattern in HARMLESS_WARNINGS)]
    for line in unexpected[:20]:
        print(f"gds_merge: reader: {line}")
    if unexpected:
        raise MergeError(f"{len(unexpected)} reader warning(s) on {args.def_file}")

    unmapped = sorted(str(layout.get_info(index)) for index in layout.layer_indexes()
                      if (layout.get_info(index).layer, layout.get_info(index).datatype) not in mapped
                      and any(not cell.shapes(index).is_empty() for cell in layout.each_cell()))
    if unmapped:
        raise MergeError("shapes on layers outside the kit's layer map: " + " ".join(unmapped))

    design = def_design(args.def_file)
    top = layout.cell(design)
    if top is None:
        raise MergeError(f"{args.def_file}: no cell {design} after reading")
    macros = lef_macros(args.lef)

    # MERGE THE CELL LAYOUTS
    merge = Merge(layout, macros, args.blackbox)
    for path in args.gds:
        merge.add_library(path)
    masters = sorted({layout.cell(index).name for index in top.each_child_cell()} & set(macros))
    absent = [name for name in masters if name not in merge.sources and not matches(name, args.blackbox)]
    if absent:
        raise MergeError("no layout in any GDS for: " + " ".join(absent))
    for path, library in merge.files:
        for cell in library.top_cells():
            if cell.name in macros and cell.child_cells() and cell.name not in masters:
                raise MergeError(f"{path}: macro {cell.name} is not placed in {design}")
    for name in masters:
        merge.fill_macro(name)

    labels = copy_port_labels(layout, top)

    # CHECK THE RESULT
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    blackboxes = sorted(name for name in merge.filled if matches(name, args.blackbox))
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in blackboxes)
    if empty:
        raise MergeError("empty cells in the result: " + " ".join(empty))
    placed = sum(1 for instance in top.each_inst() if instance.cell.name in macros)
    if placed == 0:
        raise MergeError(f"{design}: no cell is placed")
    used = [index for index in layout.layer_indexes()
            if any(not cell.shapes(index).is_empty() for cell in layout.each_cell())]

    # WRITE
    save = technology.save_layout_options
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    partial = Path(f"{args.out}.partial")
    try:
        layout.write(str(partial), save)
        os.replace(partial, args.out)
    finally:
        partial.unlink(missing_ok=True)

    print(f"gds_merge: {design}: cells {layout.cells()}, placed instances {placed}, layers {len(used)}, "
          f"port labels {labels}, black boxes {' '.join(blackboxes) or 'none'}, "
          f"{time.time() - start:.1f} s -> {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (MergeError, RuntimeError) as error:
        print(f"gds_merge: FAIL: {error}")
        sys.exit(1)
