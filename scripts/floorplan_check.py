#!/usr/bin/env python3
"""Hold a level's floorplan and its placed or routed layout to the Scup-HLB design plan (Floorplan, Test)."""
import argparse
import bisect
import fnmatch
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

# TARGETS
UTILIZATION_TOLERANCE = 0.03
OUTLINE_RATIO = 2.0
OUTLINE_TOLERANCE = 0.005
UPRIGHT = {"N", "S", "FN", "FS"}
SRAM_MASTER = "fakeregfile_128x64"
PARTITION_MASTER = "hlb_chan"
SRAM_KEEPOUT = 1.0
PLAIN_CHANNEL_MAX = 12.0
M7_SHARE = (0.30, 0.36)
M7_STRIPE_MAX = 4.5
M7_GAP_MAX = 12.0
CHAIN_MAX = 8000
SCAN_EXCLUDE = ("*_sync.stage*", "u_divider.*", "u_phase.*", "controller_reset_release*")
DIVIDED_CLOCKS = {"u_divider.u_div2_mux.u_mux": "clk_div2", "u_divider.u_div4_mux.u_mux": "clk_div4"}

LEVELS = {
    "hlb_chan": {
        "utilization": 0.68,
        "top_layer": "M6",
        "chains": 8,
        "sides": [
            ("pc*", "south"), ("ctl_*", "south"),
            ("top_*", "north"), ("clk_*", "north"), ("rst_*", "north"), ("cfg_*", "north"),
            ("test_mode", "north"), ("scan_*", "north"),
        ],
    },
    "hlb_top": {
        "utilization": 0.62,
        "top_layer": "M7",
        "chains": 4,
        "sides": [
            ("rq*", "north"), ("pc*", "south"), ("ctl*", "south"),
            ("cfg_*", "west"), ("clk_cfg", "west"), ("rst_cfg_n", "west"),
            ("clk_core", "north"), ("rst_core_n", "north"), ("test_mode", "north"), ("scan_*", "north"),
        ],
    },
}


class InputError(Exception):
    pass


def unescape(name):
    if "\\" in name:
        return re.sub(r"\\(.)", r"\1", name)
    return name


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


ORIENTATIONS = {"N", "S", "W", "E", "FN", "FS", "FW", "FE"}


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


def listed(items, limit=3):
    items = list(items)
    text = ", ".join(str(item) for item in items[:limit])
    if len(items) > limit:
        text += f" and {len(items) - limit} more"
    return text


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    def is_core(self):
        return self.kind is not None and self.kind[0] == "CORE" and "SPACER" not in self.kind

    def is_block(self):
        return self.kind is not None and self.kind[0] == "BLOCK"

    def inputs(self):
        return {pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")}

    def outputs(self):
        return {pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")}


class Library:
    BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "LAYER", "SITE", "VIA", "VIARULE", "UNITS",
              "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE", "ARRAY", "BEGINEXT"}

    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.routing_layers = []
        self.widths = {}
        self.vias = {}
        self.problems = []

    def read(self, path):
        try:
            text = open(path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        stack = []
        in_string = False
        macro = pin = layer = site = via = None
        via_layer = None
        with text:
            for number, line in enumerate(text, 1):
                # Quoted properties of the technology run over several lines and may hold keywords.
                pieces = line.split('"')
                outside = pieces[1::2] if in_string else pieces[0::2]
                if len(pieces) % 2 == 0:
                    in_string = not in_string
                line = " ".join(outside).split("#", 1)[0]
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "END":
                    if len(words) > 1 and words[1] == "LIBRARY":
                        break
                    if not stack:
                        self.problems.append(f"{path}:{number}: END outside a block")
                        continue
                    if len(words) > 1:
                        names = [entry[1] for entry in stack]
                        if words[1] not in names:
                            self.problems.append(f"{path}:{number}: END {words[1]} closes no block")
                            continue
                        while stack[-1][1] != words[1]:
                            stack.pop()
                    closed = stack.pop()[0]
                    if closed == "MACRO":
                        macro = None
                    elif closed == "PIN":
                        pin = None
                    elif closed == "LAYER":
                        layer = None
                    elif closed == "SITE":
                        site = None
                    elif closed == "VIA":
                        via = None
                    continue
                if key in self.BLOCKS and words[-1] != ";":
                    name = words[1] if len(words) > 1 else key
                    stack.append((key, name))
                    if key == "MACRO" and len(stack) == 1:
                        macro = self.macros[name] = Macro(name)
                    elif key == "PIN" and macro is not None and len(stack) == 2:
                        pin = name
                        macro.pins[pin] = [None, "SIGNAL"]
                    elif key == "LAYER" and len(stack) == 1:
                        layer = name
                    elif key == "SITE" and len(stack) == 1:
                        site = name
                    elif key == "VIA" and len(stack) == 1:
                        via = name
                        via_layer = None
                        self.vias[via] = []
                    continue
                if layer is not None and key == "TYPE" and words[1] == "ROUTING":
                    self.routing_layers.append(layer)
                elif layer is not None and key == "WIDTH" and len(stack) == 1:
                    self.widths[layer] = float(words[1])
                elif via is not None and key == "LAYER":
                    via_layer = words[1]
                elif via is not None and key == "RECT":
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    self.vias[via].append((via_layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif via is not None and key == "POLYGON":
                    self.problems.append(f"{path}:{number}: polygon of via {via} is not read")
                elif site is not None and key == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif pin is not None and key in ("DIRECTION", "USE") and len(stack) == 2:
                    macro.pins[pin][0 if key == "DIRECTION" else 1] = words[1]
                elif macro is not None and len(stack) == 1:
                    if key == "CLASS":
                        macro.kind = tuple(word for word in words[1:] if word != ";")
                    elif key == "SIZE":
                        macro.width, macro.height = float(words[1]), float(words[3])
        for macro in self.macros.values():
            macro.pins = {name: tuple(value) for name, value in macro.pins.items()}
            if macro.kind is None or macro.width is None:
                self.problems.append(f"{path}: macro {macro.name} has no CLASS or SIZE")


# DEF
class Component:
    __slots__ = ("master", "status", "x", "y", "orientation", "box")

    def __init__(self, master):
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = None
        self.orientation = None
        self.box = None


class Pin:
    def __init__(self, net):
        self.net = net
        self.direction = None
        self.use = "SIGNAL"
        self.special = False
        self.shapes = []
        self.unplaced = False


class Design:
    SKIPPED = {"VIAS", "SPECIALNETS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
               "STYLES", "FILLS", "SCANCHAINS", "PINPROPERTIES", "SLOTS", "COMPONENTMASKSHIFT"}
    READ = {"COMPONENTS", "PINS", "NETS", "BLOCKAGES"}
    WIRING = {"VIAS", "SPECIALNETS", "NONDEFAULTRULES"}
    HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA",
              "ROW", "TRACKS", "GCELLGRID", "HISTORY", "NAMESCASESENSITIVE"}

    def __init__(self, path, with_nets=True, library=None, layers=()):
        self.path = path
        self.with_nets = with_nets
        # Metal on these layers is kept from the routed and special nets, with the vias that land on it.
        self.library = library
        self.layers = set(layers)
        self.skipped = self.SKIPPED - self.WIRING if self.layers else self.SKIPPED
        self.reading = self.READ | self.WIRING if self.layers else self.READ
        self.vias = {}
        self.rules = {}
        self.wires = []
        self.routed_nets = 0
        self.name = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.read_sections = set()
        self.problems = []
        self.ended = False
        self.read()

    def problem(self, number, text):
        if len(self.problems) < 20:
            self.problems.append(f"{self.path}:{number}: {text}")
        elif len(self.problems) == 20:
            self.problems.append(f"{self.path}: further problems left out")

    def read(self):
        try:
            text = open(self.path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise InputError(f"cannot read DEF {self.path}: {error.strerror}")
        section = None
        count = 0
        items = 0
        number = 0
        pending = []
        with text:
            for number, line in enumerate(text, 1):
                if section in self.skipped or (section == "NETS" and not self.with_nets):
                    if line.lstrip().startswith("END "):
                        if line.split()[1] == section:
                            self.read_sections.add(section)
                            section = None
                    continue
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if not pending and words[0] == "END":
                    if len(words) == 2 and words[1] == section:
                        if count is not None and items != count:
                            self.problem(number, f"{section} declares {count} items and holds {items}")
                        self.read_sections.add(section)
                        section = None
                    elif len(words) == 2 and words[1] == "DESIGN" and section is None:
                        self.ended = True
                    else:
                        self.problem(number, f"unexpected {' '.join(words)}")
                    continue
                if section is None and not pending and (words[0] in self.reading or words[0] in self.skipped):
                    section = words[0]
                    count = int(words[1]) if len(words) > 2 and words[1].isdigit() else None
                    items = 0
                    continue
                pending.extend(words)
                if ";" not in words:
                    continue
                while ";" in pending:
                    end = pending.index(";")
                    statement = pending[:end]
                    pending = pending[end + 1:]
                    if not statement:
                        self.problem(number, "empty statement")
                        continue
                    try:
                        if section is None:
                            self.header(statement, number)
                        elif statement[0] != "-":
                            self.problem(number, f"{section} item does not start with '-'")
                        else:
                            items += 1
                            getattr(self, "read_" + section.lower())(statement, number)
                    except (IndexError, ValueError, KeyError):
                        self.problem(number, f"cannot read {section or statement[0]} statement")
        if pending:
            self.problem(number, "statement without ';' at the end of the file")
        if section is not None:
            self.problem(number, f"section {section} has no END")
        if not self.ended:
            self.problem(number, "no END DESIGN")

    def header(self, words, number):
        key = words[0]
        if key not in self.HEADER:
            self.problem(number, f"unknown statement {key}")
        elif key == "DESIGN":
            self.name = words[1]
        elif key == "UNITS":
            self.dbu = int(words[3])
        elif key == "DIEAREA":
            points = self.points(words[1:])
            if len(points) not in (2, 4):
                self.problem(number, "die area is not a rectangle")
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif key == "ROW":
            if "DO" not in words:
                self.problem(number, f"row {words[1]} has no DO")
                return
            at = words.index("DO")
            columns, rows = int(words[at + 1]), int(words[at + 3])
            step = (int(words[at + 5]), int(words[at + 6])) if "STEP" in words else (0, 0)
            self.rows.append((words[1], words[2], int(words[3]), int(words[4]), columns, rows, step))

    @staticmethod
    def points(words):
        points = []
        last = None
        i = 0
        while i < len(words):
            if words[i] == "(":
                x = last[0] if words[i + 1] == "*" else int(words[i + 1])
                y = last[1] if words[i + 2] == "*" else int(words[i + 2])
                last = (x, y)
                points.append(last)
                i += 4
            else:
                i += 1
        return points

    @staticmethod
    def groups(words, start):
        group = []
        for word in words[start:]:
            if word == "+":
                if group:
                    yield group
                group = []
            else:
                group.append(word)
        if group:
            yield group

    def read_components(self, words, number):
        component = Component(words[2])
        for group in self.groups(words, 3):
            key = group[0]
            if key in ("PLACED", "FIXED", "COVER"):
                component.status = key
                component.x, component.y = int(group[2]), int(group[3])
                component.orientation = group[5]
            elif key == "UNPLACED":
                component.status = key
            elif key not in ("SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "EEQMASTER", "PROPERTY",
                             "MASKSHIFT", "GENERATE", "FOREIGN"):
                self.problem(number, f"unknown component field {key}")
        self.components[unescape(words[1])] = component

    def read_pins(self, words, number):
        pin = None
        ports = []
        port = None
        for group in self.groups(words, 2):
            key = group[0]
            if key == "NET":
                pin = Pin(unescape(group[1]))
            elif pin is None:
                self.problem(number, "pin without NET")
                return
            elif key == "SPECIAL":
                pin.special = True
            elif key == "DIRECTION":
                pin.direction = group[1]
            elif key == "USE":
                pin.use = group[1]
            elif key == "PORT":
                port = {"shapes": [], "place": None}
                ports.append(port)
            elif key in ("LAYER", "POLYGON"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                points = self.points(group)
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                port["shapes"].append((group[1], (min(xs), min(ys), max(xs), max(ys))))
            elif key in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                port["place"] = (int(group[2]), int(group[3]), group[5])
            elif key == "VIA":
                self.problem(number, f"via shape of pin {words[1]} is not read")
            elif not (key.startswith("ANTENNA") or key in ("NETEXPR", "SUPPLYSENSITIVITY",
                                                           "GROUNDSENSITIVITY", "PROPERTY")):
                self.problem(number, f"unknown pin field {key}")
        for port in ports:
            if port["place"] is None:
                pin.unplaced = True
                continue
            x, y, orientation = port["place"]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                a = orient(x0, y0, orientation)
                b = orient(x1, y1, orientation)
                box = (x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1]))
                pin.shapes.append((layer, box))
        self.pins[unescape(words[1])] = pin

    def read_blockages(self, words, number):
        kind = words[1]
        layer = words[2] if kind == "LAYER" else None
        i = 2
        while i < len(words):
            if words[i] == "RECT":
                points = self.points(words[i + 1:i + 9])
                (x0, y0), (x1, y1) = points[0], points[1]
                self.blockages.append((kind, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                i += 9
            elif words[i] == "POLYGON":
                self.problem(number, "polygon blockage is not read")
                return
            else:
                i += 1

    def read_nets(self, words, number):
        connections = []
        i = 2
        while i < len(words) and words[i] != "+":
            if words[i] != "(":
                self.problem(number, f"net {words[1]}: {words[i]} is not a connection")
                return
            end = words.index(")", i)
            instance, pin = words[i + 1], words[i + 2]
            if instance == "*" or instance == "MUSTJOIN":
                self.problem(number, f"net {words[1]}: {instance} connections are not read")
                return
            connections.append((None if instance == "PIN" else unescape(instance), unescape(pin)))
            i = end + 1
        self.nets[unescape(words[1])] = connections
        if self.layers and self.read_wiring(words, i, number, special=False):
            self.routed_nets += 1

    # WIRING
    def read_vias(self, words, number):
        shapes = []
        rule = {}
        layer = None
        for group in self.groups(words, 2):
            key = group[0]
            if key in ("RECT", "POLYGON"):
                layer = group[1]
                shapes.append((layer, self.bounds(self.points(group[2:]))))
            elif key == "MASK" and layer is not None:
                shapes.append((layer, self.bounds(self.points(group[2:]))))
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                rule[key] = group[1:]
            elif key != "PATTERN":
                self.problem(number, f"via {words[1]}: unknown field {key}")
                return
        if rule:
            shapes += self.generated_via(rule)
        self.vias[words[1]] = shapes

    @staticmethod
    def generated_via(rule):
        cut_x, cut_y = (int(value) for value in rule["CUTSIZE"])
        bottom, cut, top = rule["LAYERS"]
        space_x, space_y = (int(value) for value in rule["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"])
        rows, columns = (int(value) for value in rule.get("ROWCOL", (1, 1)))
        origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", (0, 0)))
        offsets = [int(value) for value in rule.get("OFFSET", (0, 0, 0, 0))]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        shapes = []
        for layer, (dx, dy), (ox, oy) in ((bottom, (bottom_x, bottom_y), offsets[0:2]),
                                          (top, (top_x, top_y), offsets[2:4]), (cut, (0, 0), (0, 0))):
            x = origin_x + ox
            y = origin_y + oy
            shapes.append((layer, (x - half_x - dx, y - half_y - dy, x + half_x + dx, y + half_y + dy)))
        return shapes

    def read_nondefaultrules(self, words, number):
        widths = {}
        for group in self.groups(words, 2):
            if group[0] == "LAYER":
                if "WIDTH" not in group:
                    self.problem(number, f"rule {words[1]}: layer {group[1]} has no WIDTH")
                    return
                widths[group[1]] = int(group[group.index("WIDTH") + 1])
        self.rules[words[1]] = widths

    def read_specialnets(self, words, number):
        i = 2
        while i < len(words) and words[i] != "+":
            i += 1
        self.read_wiring(words, i, number, special=True)

    def via_shapes(self, name):
        """A via's shapes in database units, from the DEF's VIAS section or the technology LEF."""
        shapes = self.vias.get(name)
        if shapes is None and self.library is not None and name in self.library.vias:
            shapes = [(layer, tuple(round(value * self.dbu) for value in box))
                      for layer, box in self.library.vias[name]]
            self.vias[name] = shapes
        return shapes

    def width(self, layer, rule):
        if rule is not None:
            widths = self.rules.get(rule)
            if widths is None:
                raise KeyError(f"rule {rule} is not in the NONDEFAULTRULES section")
            if layer in widths:
                return widths[layer]
        if layer not in self.library.widths:
            raise KeyError(f"layer {layer} has no WIDTH in the LEF")
        return round(self.library.widths[layer] * self.dbu)

    def keep(self, layer, box, net, special):
        if layer in self.layers:
            self.wires.append((layer, box, net, special))

    def segment(self, layer, width, start, end, net, special):
        if layer not in self.layers:
            return
        half = width / 2
        x0, y0, start_ext = start
        x1, y1, end_ext = end
        if (x0, y0) > (x1, y1):
            x0, y0, start_ext, x1, y1, end_ext = x1, y1, end_ext, x0, y0, start_ext
        first = half if start_ext is None else start_ext
        last = half if end_ext is None else end_ext
        if x0 == x1:
            box = (x0 - half, y0 - first, x0 + half, y1 + last)
        elif y0 == y1:
            box = (x0 - first, y0 - half, x1 + last, y0 + half)
        else:
            box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        self.keep(layer, box, net, special)

    def place_via(self, name, point, orientation, net, special):
        shapes = self.via_shapes(name)
        if shapes is None:
            raise KeyError(f"via {name} is in no LEF or VIAS section")
        if point is None:
            raise KeyError(f"via {name} has no point")
        metals = []
        for layer, (x0, y0, x1, y1) in shapes:
            if self.library is not None and layer in self.library.routing_layers:
                metals.append(layer)
            if layer in self.layers:
                a = orient(x0, y0, orientation)
                b = orient(x1, y1, orientation)
                self.keep(layer, (point[0] + min(a[0], b[0]), point[1] + min(a[1], b[1]),
                                  point[0] + max(a[0], b[0]), point[1] + max(a[1], b[1])), net, special)
        return metals

    def read_wiring(self, words, i, number, special):
        """Read the routed paths of a net from words[i] on; True when it holds any wire or via."""
        net = unescape(words[1])
        rule = None
        if not special and "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
        layer = width = last = None
        virtual = False
        wired = False
        count = len(words)
        try:
            while i < count:
                word = words[i]
                if word == "+":
                    key = words[i + 1]
                    i += 2
                    if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                        if key == "SHIELD":
                            i += 1
                        layer, width, i = self.path_start(words, i, special, rule)
                        last = None
                    elif layer is not None and special and key in ("SHAPE", "STYLE", "MASK"):
                        i += 1
                    elif special and key in ("RECT", "POLYGON"):
                        layer = None
                        end = i + 1
                        while end < count and words[end] != "+":
                            end += 1
                        self.keep(words[i], self.bounds(self.points(words[i + 1:end])), net, special)
                        wired = True
                        i = end
                    elif special and key == "VIA":
                        layer = None
                        name = words[i]
                        orientation = words[i + 1] if words[i + 1] in ORIENTATIONS else "N"
                        end = i + 1
                        while end < count and words[end] != "+":
                            end += 1
                        for x, y in self.points(words[i + 1:end]):
                            self.place_via(name, (x, y), orientation, net, special)
                        wired = True
                        i = end
                    else:
                        layer = None
                    continue
                if layer is None:
                    i += 1
                    continue
                if word == "NEW":
                    layer, width, i = self.path_start(words, i + 1, special, rule)
                    last = None
                elif word == "(":
                    end = words.index(")", i)
                    values = words[i + 1:end]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    point = (x, y, int(values[2]) if len(values) > 2 else None)
                    if last is not None and not virtual:
                        self.segment(layer, width, last, point, net, special)
                        wired = True
                    last = point
                    virtual = False
                    i = end + 1
                elif word == "RECT":
                    dx0, dy0, dx1, dy1 = (int(value) for value in words[i + 2:i + 6])
                    self.keep(layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1), net, special)
                    wired = True
                    i += 7
                elif word == "VIRTUAL":
                    virtual = True
                    i += 1
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    i += 2
                elif word == "TAPER":
                    i += 1
                else:
                    orientation = "N"
                    step = 1
                    if i + 1 < count and words[i + 1] in ORIENTATIONS:
                        orientation = words[i + 1]
                        step = 2
                    metals = self.place_via(word, last, orientation, net, special)
                    wired = True
                    if layer in metals and len(metals) == 2:
                        layer = metals[1 - metals.index(layer)]
                        if not special:
                            width = self.width(layer, rule) if layer in self.layers else None
                    i += step
        except (IndexError, ValueError, KeyError, TypeError) as error:
            detail = error.args[0] if isinstance(error, KeyError) else "wiring cannot be read"
            self.problem(number, f"net {net}: {detail}")
        return wired

    def path_start(self, words, i, special, rule):
        layer = words[i]
        if special:
            return layer, int(words[i + 1]), i + 2
        width = self.width(layer, rule) if layer in self.layers else None
        return layer, width, i + 1

    @staticmethod
    def bounds(points):
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return (min(xs), min(ys), max(xs), max(ys))

    def place(self, library):
        unknown = set()
        for component in self.components.values():
            macro = library.macros.get(component.master)
            if macro is None:
                unknown.add(component.master)
                continue
            if component.x is None:
                continue
            width = round(macro.width * self.dbu)
            height = round(macro.height * self.dbu)
            if component.orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            component.box = (component.x, component.y, component.x + width, component.y + height)
        return unknown


# RULES
def read_pending(path, prefix):
    """Rules kept open by rows PREFIX+RULE of the pending list."""
    if not path:
        return set()
    try:
        text = open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"cannot read the pending list {path}: {error.strerror}")
    rules = set()
    with text:
        for line in text:
            words = line.split()
            if words and words[0].startswith(prefix):
                rules.add(words[0][len(prefix):])
    return rules


class Check:
    def __init__(self, open_rules=()):
        self.failures = 0
        self.open_rules = set(open_rules)

    def report(self, rule, passed, text, measured=True):
        # A rule listed as open must still fail; once it passes, its row has to go.
        # One that could not be measured fails whether it is listed or not.
        if rule in self.open_rules and measured:
            if passed:
                print(f"FAIL {rule}: listed as open but passes, remove its row: {text}")
                self.failures += 1
            else:
                print(f"OPEN {rule}: {text}")
            return
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {text}")
        if not passed:
            self.failures += 1

    def figure(self, rule, function, *inputs):
        """A figure that is reported and not judged; one that cannot be measured fails."""
        if any(value is None for value in inputs):
            self.report(rule, False, "not measured, an input is missing", measured=False)
            return
        try:
            print(f"FIGURE {rule}: {function(*inputs)}")
        except InputError as error:
            self.report(rule, False, str(error), measured=False)
        except Exception as error:
            self.report(rule, False, f"figure stopped: {type(error).__name__}: {error}", measured=False)

    def run(self, rule, function, *inputs):
        if any(value is None for value in inputs):
            self.report(rule, False, "not measured, an input is missing", measured=False)
            return
        try:
            passed, text = function(*inputs)
        except InputError as error:
            self.report(rule, False, str(error), measured=False)
            return
        except Exception as error:
            self.report(rule, False, f"check stopped: {type(error).__name__}: {error}", measured=False)
            return
        self.report(rule, passed, text)


def um(value, dbu):
    return value / dbu


def utilization(floorplan, library):
    """Cell area over the area of all rows, with the rows that overlap; fill and decap are left out."""
    site_area = {}
    for name, (width, height) in library.sites.items():
        site_area[name] = width * height
    free = 0.0
    by_height = {}
    for name, site, x, y, columns, rows, step in floorplan.rows:
        if site not in site_area:
            raise InputError(f"row {name} uses site {site}, which no LEF defines")
        free += columns * rows * site_area[site]
        site_width = library.sites[site][0]
        span = round((columns - 1) * step[0] + site_width * floorplan.dbu)
        for row in range(rows):
            by_height.setdefault(y + row * step[1], []).append((x, x + span, name))
    if free == 0:
        raise InputError("no rows")
    overlapping = []
    for spans in by_height.values():
        spans.sort()
        for (x0, x1, first), (next_x0, next_x1, second) in zip(spans, spans[1:]):
            if next_x0 < x1:
                overlapping.append(f"{first}/{second}")
    cells = 0
    area = 0.0
    for component in floorplan.components.values():
        macro = library.macros.get(component.master)
        if macro is None:
            raise InputError(f"master {component.master} is in no LEF")
        if macro.is_core():
            cells += 1
            area += macro.width * macro.height
    if cells == 0:
        raise InputError("no standard cells")
    text = f"{area / free:.3f} ({area:,.1f} um2 of {cells:,} cells over {free:,.1f} um2 of rows"
    return area / free, text, overlapping


def check_utilization(floorplan, library, target):
    share, text, overlapping = utilization(floorplan, library)
    passed = abs(share - target) <= UTILIZATION_TOLERANCE and not overlapping
    text += f"; target {target:.2f} +/- {UTILIZATION_TOLERANCE:.2f})"
    if overlapping:
        text += f"; rows overlap: {listed(overlapping)}"
    return passed, text


def layout_utilization(layout, library):
    share, text, overlapping = utilization(layout, library)
    text += "; reported only, the target holds for the floorplan)"
    if overlapping:
        text += f"; rows overlap: {listed(overlapping)}"
    return text


def check_outline(design):
    if design.die is None:
        return False, "no DIEAREA"
    x0, y0, x1, y1 = design.die
    width, height = um(x1 - x0, design.dbu), um(y1 - y0, design.dbu)
    ratio = width / height
    error = abs(ratio / OUTLINE_RATIO - 1)
    text = (f"{width:.3f} x {height:.3f} um, ratio {ratio:.4f} "
            f"({error * 100:.2f}% from 2:1, at most {OUTLINE_TOLERANCE * 100:.1f}%)")
    return error <= OUTLINE_TOLERANCE, text


def check_orientation(floorplan, placed, library, level):
    seen = {}
    wrong = {}
    for role, design in (("floorplan", floorplan), ("layout", placed)):
        for name, component in design.components.items():
            macro = library.macros.get(component.master)
            if macro is None or not macro.is_block():
                continue
            seen[name] = component.orientation
            if component.orientation not in UPRIGHT:
                wrong.setdefault(f"{name} {component.orientation}", []).append(role)
    if not seen:
        # The plan gives the partition no macros, so none found is the figure there.
        if level == "hlb_chan":
            return True, "no BLOCK instances, as planned for the partition"
        return False, "no BLOCK instances found"
    if wrong:
        turned = [f"{name} ({' and '.join(roles)})" for name, roles in wrong.items()]
        return False, f"{len(turned)} macros turned: {listed(turned)}"
    return True, f"{len(seen)} macros, orientations {' '.join(sorted(set(seen.values())))}"


def blocks(design, library, master):
    found = []
    for name, component in design.components.items():
        if component.master == master and library.macros[master].is_block():
            if component.box is None:
                raise InputError(f"{name} is not placed")
            found.append((name, component.box))
    return found


def core_cells(design, library):
    for name, component in design.components.items():
        macro = library.macros.get(component.master)
        if macro is not None and macro.kind is not None and macro.kind[0] == "CORE":
            yield name, component


def check_keepouts(placed, library):
    dbu = placed.dbu
    srams = blocks(placed, library, SRAM_MASTER) if SRAM_MASTER in library.macros else []
    partitions = blocks(placed, library, PARTITION_MASTER) if PARTITION_MASTER in library.macros else []
    if not srams and not partitions:
        return False, "no SRAM or partition instances to hold keep-outs"
    zones = [(name, grow(box, SRAM_KEEPOUT * dbu), box) for name, box in srams]
    zones += [(name, box, None) for name, box in partitions]
    inside = []
    unplaced = []
    nearest = None
    cells = 0
    for name, component in core_cells(placed, library):
        cells += 1
        if component.box is None:
            unplaced.append(name)
            continue
        for zone, keepout, box in zones:
            if overlaps(component.box, keepout):
                inside.append(f"{name} in {zone}")
            elif box is not None:
                gap = distance(component.box, box)
                if nearest is None or gap < nearest:
                    nearest = gap
    text = f"{len(srams)} SRAMs with {SRAM_KEEPOUT:.1f} um keep-outs and {len(partitions)} partitions"
    if unplaced:
        return False, f"{len(unplaced)} cells not placed: {listed(unplaced)}"
    if inside:
        return False, f"{len(inside)} cells inside: {listed(inside)}; {text}"
    figure = f", nearest cell {um(nearest, dbu):.3f} um from an SRAM" if nearest is not None else ""
    return True, f"0 of {cells:,} cells inside {text}{figure}"


def check_channels(placed, library):
    dbu = placed.dbu
    partitions = sorted(blocks(placed, library, PARTITION_MASTER), key=lambda item: item[1][0])
    srams = blocks(placed, library, SRAM_MASTER)
    if len(partitions) < 2:
        return False, f"{len(partitions)} partitions, no channel to measure"
    gaps = []
    if srams:
        keepout = SRAM_KEEPOUT * dbu
        column = ("SRAM column", (min(box[0] for _, box in srams) - keepout,
                                  min(box[1] for _, box in srams) - keepout,
                                  max(box[2] for _, box in srams) + keepout,
                                  max(box[3] for _, box in srams) + keepout))
    for (west, west_box), (east, east_box) in zip(partitions, partitions[1:]):
        y0 = max(west_box[1], east_box[1])
        y1 = min(west_box[3], east_box[3])
        if srams and west_box[2] <= column[1][0] and column[1][2] <= east_box[0]:
            gaps.append((west, "SRAM column", (west_box[2], y0, column[1][0], y1)))
            gaps.append(("SRAM column", east, (column[1][2], y0, east_box[0], y1)))
        else:
            gaps.append((west, east, (west_box[2], y0, east_box[0], y1)))
    wide = []
    figures = []
    for west, east, box in gaps:
        width = um(box[2] - box[0], dbu)
        figures.append(f"{west}|{east} {width:.3f}")
        if width > PLAIN_CHANNEL_MAX or width < 0 or box[3] <= box[1]:
            wide.append(f"{west}|{east} {width:.3f} um")
    # A cell counts as in a channel when its centre is. The column's own rows start on the site
    # grid up to one site west of an SRAM's keep-out, and their end caps may reach that far.
    filled = []
    for name, component in core_cells(placed, library):
        if component.box is None:
            continue
        x = (component.box[0] + component.box[2]) / 2
        y = (component.box[1] + component.box[3]) / 2
        for west, east, box in gaps:
            if box[0] < x < box[2] and box[1] < y < box[3]:
                filled.append(f"{name} between {west} and {east}")
    problems = []
    if wide:
        problems.append(f"channels wider than {PLAIN_CHANNEL_MAX:.0f} um or crossed: {listed(wide)}")
    if filled:
        problems.append(f"{len(filled)} cells in a plain channel: {listed(filled)}")
    if problems:
        return False, "; ".join(problems)
    return True, f"gaps {', '.join(figures)} um (at most {PLAIN_CHANNEL_MAX:.0f}), no cell in a channel"


def pin_sides(pin, die, dbu):
    tolerance = 0.001 * dbu
    sides = set()
    for layer, (x0, y0, x1, y1) in pin.shapes:
        touched = set()
        if y1 >= die[3] - tolerance:
            touched.add("north")
        if y0 <= die[1] + tolerance:
            touched.add("south")
        if x0 <= die[0] + tolerance:
            touched.add("west")
        if x1 >= die[2] - tolerance:
            touched.add("east")
        if not touched:
            touched.add("inside")
        sides |= touched
    return sides


def check_pins(placed, library, level):
    die = placed.die
    dbu = placed.dbu
    rules = LEVELS[level]["sides"]
    wrong = []
    counted = {}
    signals = 0
    for name, pin in placed.pins.items():
        if pin.special or pin.use in ("POWER", "GROUND"):
            continue
        signals += 1
        if pin.unplaced or not pin.shapes:
            wrong.append(f"{name} not placed")
            continue
        side = next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if side is None:
            wrong.append(f"{name} has no side in the plan")
            continue
        found = pin_sides(pin, die, dbu)
        if side not in found:
            wrong.append(f"{name} on {'/'.join(sorted(found))}, not {side}")
        counted[side] = counted.get(side, 0) + 1
    if signals == 0:
        return False, "no signal pins"
    spans = ""
    if level == "hlb_top":
        partitions = sorted(blocks(placed, library, PARTITION_MASTER), key=lambda item: item[1][0])
        if len(partitions) != 4:
            wrong.append(f"{len(partitions)} partitions, so pc ports have no span to lie in")
        else:
            checked = 0
            for name, pin in placed.pins.items():
                match = re.match(r"pc(\d+)_", name)
                if not match or not pin.shapes:
                    continue
                quarter = int(match.group(1)) // 4
                if quarter >= 4:
                    wrong.append(f"{name} serves no partition")
                    continue
                partition, box = partitions[quarter]
                checked += 1
                for layer, shape in pin.shapes:
                    if shape[0] < box[0] or shape[2] > box[2]:
                        wrong.append(f"{name} at x {um(shape[0], dbu):.3f} outside {partition}")
                        break
            if checked == 0:
                wrong.append("no pc ports found")
            spans = f"; {checked:,} pc ports inside their partitions' spans"
    if wrong:
        return False, f"{len(wrong)} pins off their side: {listed(wrong)}"
    sides = ", ".join(f"{count:,} {side}" for side, count in sorted(counted.items()))
    return True, f"{signals:,} signal pins on their sides ({sides}){spans}"


def check_layers(placed, library, level, settings):
    top = LEVELS[level]["top_layer"]
    order = library.routing_layers
    if top not in order:
        raise InputError(f"{top} is not a routing layer of the technology LEF")
    limit = order.index(top)
    high = []
    unknown = []
    used = set()
    shapes = 0
    for name, pin in placed.pins.items():
        for layer, box in pin.shapes:
            shapes += 1
            used.add(layer)
            if layer not in order:
                unknown.append(f"{name} on {layer}")
            elif order.index(layer) > limit:
                high.append(f"{name} on {layer}")
    if shapes == 0:
        return False, "no pin shapes"

    # Floorplan routing layers
    try:
        text = settings.read_text()
    except OSError as error:
        raise InputError(f"cannot read {settings}: {error.strerror}")
    text = text.replace("\\\n", " ")
    ranges = []
    for line in text.splitlines():
        words = line.split("#", 1)[0].split()
        if words[:1] == ["set_routing_layers"] and "-signal" in words:
            ranges.append(words[words.index("-signal") + 1])
    problems = []
    if len(ranges) != 1:
        problems.append(f"{len(ranges)} signal layer ranges in {settings.name}, one expected")
    elif ranges[0].split("-")[-1] != top:
        problems.append(f"signal layers {ranges[0]} end above or below {top}")
    if high:
        problems.append(f"{len(high)} pin shapes above {top}: {listed(high)}")
    if unknown:
        problems.append(f"{len(unknown)} pin shapes on unknown layers: {listed(unknown)}")
    if problems:
        return False, "; ".join(problems)
    used = sorted(used, key=order.index)
    return True, f"pins on {' '.join(used)} (up to {top}), signal layers {ranges[0]}"


def check_m7(placed):
    dbu = placed.dbu
    die = placed.die
    stripes = sorted(box for kind, layer, box in placed.blockages if kind == "LAYER" and layer == "M7")
    if not stripes:
        return False, "no M7 blockages"
    short = [f"x {um(box[0], dbu):.3f}" for box in stripes if box[1] > die[1] or box[3] < die[3]]
    merged = []
    for box in stripes:
        x0, x1 = max(box[0], die[0]), min(box[2], die[2])
        if merged and x0 <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], x1)
        else:
            merged.append([x0, x1])
    width = die[2] - die[0]
    share = sum(x1 - x0 for x0, x1 in merged) / width
    widest = max(um(x1 - x0, dbu) for x0, x1 in merged)
    edges = [die[0]] + [edge for stripe in merged for edge in stripe] + [die[2]]
    gap = max(um(edges[i + 1] - edges[i], dbu) for i in range(0, len(edges), 2))
    text = (f"{share * 100:.1f}% of the width in {len(merged)} stripes, widest {widest:.3f} um, "
            f"widest gap {gap:.3f} um")
    problems = []
    if not M7_SHARE[0] <= share <= M7_SHARE[1]:
        problems.append(f"share outside {M7_SHARE[0] * 100:.0f}-{M7_SHARE[1] * 100:.0f}%")
    if widest > M7_STRIPE_MAX:
        problems.append(f"a stripe wider than {M7_STRIPE_MAX} um")
    if gap > M7_GAP_MAX:
        problems.append(f"a gap wider than {M7_GAP_MAX:.0f} um")
    if short:
        problems.append(f"{len(short)} stripes short of the die height: {listed(short)}")
    if problems:
        return False, f"{'; '.join(problems)}; {text}"
    return True, text


def check_m7_wires(floorplan, layout):
    """No metal of the layout on M7 overlaps a stripe that the floorplan reserves for the chip network."""
    dbu = layout.dbu
    stripes = sorted(box for kind, layer, box in floorplan.blockages if kind == "LAYER" and layer == "M7")
    if not stripes:
        return False, "no M7 blockages in the floorplan"
    if layout.routed_nets == 0:
        return False, "no routed signal net in the layout"
    starts = [box[0] for box in stripes]
    shapes = {False: 0, True: 0}
    inside = {False: [], True: []}
    shapes_of_pins = [(layer, box, name, pin.special or pin.use in ("POWER", "GROUND"))
                      for name, pin in layout.pins.items() for layer, box in pin.shapes]
    for layer, box, net, special in layout.wires + shapes_of_pins:
        if layer != "M7":
            continue
        shapes[special] += 1
        # The stripes are disjoint, so the search walks west only while they still reach the shape.
        k = bisect.bisect_left(starts, box[2]) - 1
        while k >= 0 and stripes[k][2] > box[0]:
            if overlaps(box, stripes[k]):
                inside[special].append(f"{net} at x {um(box[0], dbu):.3f} y {um(box[1], dbu):.3f}")
                break
            k -= 1
    text = (f"{len(inside[False]):,} of {shapes[False]:,} signal shapes and {len(inside[True]):,} of "
            f"{shapes[True]:,} supply shapes (wires, vias and pins) on M7 inside the floorplan's "
            f"{len(stripes)} reserved stripes; "
            f"{layout.routed_nets:,} of {len(layout.nets):,} nets routed")
    if inside[False] or inside[True]:
        return False, f"{text}; {listed(inside[False] + inside[True])}"
    return True, text


# SCAN CHAINS
class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.pins = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance is not None:
                    self.pins.setdefault(instance, {})[pin] = net
        self.roots = {}

    def master(self, instance):
        component = self.design.components.get(instance)
        if component is None:
            raise InputError(f"net names instance {instance}, which is not a component")
        return self.library.macros[component.master]

    def net(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)

    def driver(self, net):
        drivers = []
        for instance, pin in self.design.nets.get(net, ()):
            if instance is None:
                port = self.design.pins.get(pin)
                if port is not None and port.direction == "INPUT":
                    drivers.append((None, pin))
            elif pin in self.master(instance).outputs():
                drivers.append((instance, pin))
        return drivers

    def is_buffer(self, instance):
        macro = self.master(instance)
        return macro.inputs() == {"A"} and macro.outputs() == {"Y"}

    def clock_root(self, net):
        """Walk a clock net back through clock gates and buffers to a port or a divider's mux."""
        path = []
        while net not in self.roots:
            path.append(net)
            if len(path) > 64:
                raise InputError(f"clock net {path[0]} has no root within 64 stages")
            drivers = self.driver(net)
            if len(drivers) != 1:
                root = f"?{net} ({len(drivers)} drivers)"
                break
            instance, pin = drivers[0]
            if instance is None:
                root = pin
                break
            if instance in DIVIDED_CLOCKS:
                root = DIVIDED_CLOCKS[instance]
                break
            master = self.master(instance).name
            if master.startswith("ICG") and pin == "GCLK":
                net = self.net(instance, "CLK")
            elif self.is_buffer(instance):
                net = self.net(instance, "A")
            else:
                root = f"?{instance} ({master})"
                break
            if net is None:
                root = f"?{instance} with an open input"
                break
        else:
            root = self.roots[net]
        for step in path:
            self.roots[step] = root
        return root

    def buffered(self, net):
        reached = {net}
        queue = [net]
        while queue:
            current = queue.pop()
            for instance, pin in self.design.nets.get(current, ()):
                if instance is not None and pin == "A" and self.is_buffer(instance):
                    output = self.net(instance, "Y")
                    if output is not None and output not in reached:
                        reached.add(output)
                        queue.append(output)
        return reached

    def scan_targets(self, net):
        """Scan inputs and scan-out ports reached from a net through buffers and inverters."""
        targets = []
        for current in self.buffered(net):
            for instance, pin in self.design.nets.get(current, ()):
                if instance is None:
                    if pin.startswith("scan_out["):
                        targets.append((None, pin))
                    continue
                master = self.master(instance).name
                if pin == "SI" and master.startswith("SDFH"):
                    targets.append((instance, instance))
                elif pin == "B1" and instance.endswith("_scan_mux") and master.startswith("AO22"):
                    targets.append((instance, instance[:-len("_scan_mux")]))
        return targets


def excluded(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in SCAN_EXCLUDE)


def check_scan(placed, library, level):
    netlist = Netlist(placed, library)
    chains = LEVELS[level]["chains"]
    problems = []
    scan_flops = set()
    plain_flops = []
    for name, component in placed.components.items():
        master = component.master
        if master.startswith("SDFH"):
            scan_flops.add(name)
        elif master.startswith("DFFASRHQNx1"):
            mux = name + "_scan_mux"
            if mux in placed.components:
                scan_flops.add(name)
            elif not excluded(name):
                plain_flops.append(name)
        elif master.startswith("DFF") and not excluded(name):
            plain_flops.append(name)
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without a scan input: {listed(plain_flops)}")

    chain_of = {}
    figures = []
    for k in range(chains):
        port = f"scan_in[{k}]"
        if port not in placed.pins:
            problems.append(f"no port {port}")
            continue
        net = placed.pins[port].net
        members = []
        domains = {}
        end = None
        while True:
            targets = netlist.scan_targets(net)
            if len(targets) != 1:
                where = members[-1] if members else port
                problems.append(f"chain {k} has {len(targets)} scan loads after {where}")
                break
            mux, flop = targets[0]
            if mux is None:
                end = flop
                break
            component = placed.components.get(flop)
            if component is None:
                problems.append(f"chain {k}: scan mux {mux} has no flop {flop}")
                break
            # Repair may buffer the muxed data, so the mux reaches D through buffers.
            if mux != flop and netlist.net(flop, "D") not in netlist.buffered(netlist.net(mux, "Y")):
                problems.append(f"chain {k}: {mux} does not drive the D of {flop}")
                break
            if flop in chain_of:
                problems.append(f"chain {k} meets {flop} again (already on chain {chain_of[flop]})")
                break
            chain_of[flop] = k
            members.append(flop)
            if excluded(flop):
                problems.append(f"chain {k} holds excluded flop {flop}")
            clock = netlist.net(flop, "CLK")
            root = netlist.clock_root(clock) if clock is not None else f"?{flop} with no clock"
            domains[root] = domains.get(root, 0) + 1
            net = netlist.net(flop, "QN")
            if net is None:
                problems.append(f"chain {k}: {flop} has no QN net")
                break
        if end is not None and end != f"scan_out[{k}]":
            problems.append(f"chain {k} ends at {end}")
        if len(members) > CHAIN_MAX:
            problems.append(f"chain {k} holds {len(members):,} flops, more than {CHAIN_MAX:,}")
        if len(domains) != 1 or any(root.startswith("?") for root in domains):
            problems.append(f"chain {k} spans domains {listed(sorted(domains), 4)}")
        if not members:
            problems.append(f"chain {k} holds no flop")
        figures.append(f"{k}: {len(members):,} {'+'.join(sorted(domains)) or '-'}")

    off = sorted(scan_flops - set(chain_of))
    if off:
        problems.append(f"{len(off)} scan flops on no chain: {listed(off)}")
    text = f"{len(chain_of):,} of {len(scan_flops):,} scan flops on {chains} chains ({'; '.join(figures)})"
    if problems:
        return False, f"{'; '.join(problems[:6])}; {text}"
    return True, text


# MAIN
def read_library(paths):
    """The cells and macros of the LEFs, and what could not be read of them."""
    problems = []
    library = Library()
    for path in paths:
        try:
            library.read(path)
        except InputError as error:
            problems.append(str(error))
        except (ValueError, IndexError):
            problems.append(f"{path}: a CLASS, SIZE, WIDTH, RECT or PIN statement cannot be read")
    return library, problems + library.problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--layout-def", "--placed-def", dest="layout_def", required=True,
                        help="placed or routed DEF that the rules other than utilization judge")
    parser.add_argument("--routed", action="store_true",
                        help="the layout DEF is routed: its nets must hold wires, and the top's M7 wires are checked")
    parser.add_argument("--lef", required=True, action="append")
    parser.add_argument("--settings", help="floorplan script to read the routing layers from "
                                           "(default flow/LEVEL/floorplan.tcl)")
    parser.add_argument("--pending", help="list of open items; rows LEVEL_floorplan_RULE keep that rule open")
    args = parser.parse_args()
    level = args.level
    settings = Path(args.settings) if args.settings else REPOSITORY / "flow" / level / "floorplan.tcl"
    try:
        check = Check(read_pending(args.pending, f"{level}_floorplan_"))
    except InputError as error:
        Check().report("inputs", False, str(error))
        return 1

    # Inputs
    library, problems = read_library(args.lef)
    designs = {}
    wire_layers = {"M7"} if args.routed else set()
    inputs = (("floorplan", args.floorplan_def, False, set()), ("layout", args.layout_def, True, wire_layers))
    for role, path, with_nets, layers in inputs:
        try:
            design = Design(path, with_nets, library, layers)
        except InputError as error:
            problems.append(str(error))
            continue
        problems += design.problems
        needed = {"COMPONENTS", "PINS"} | ({"NETS"} if with_nets else set())
        missing = needed - design.read_sections
        if missing:
            problems.append(f"{path}: no {' or '.join(sorted(missing))} section")
        if design.dbu is None or design.die is None:
            problems.append(f"{path}: no UNITS or DIEAREA")
            continue
        if design.name != level:
            problems.append(f"{path}: design {design.name}, not {level}")
        unknown = design.place(library)
        if unknown:
            problems.append(f"{path}: masters in no LEF: {listed(sorted(unknown))}")
            continue
        designs[role] = design
    floorplan = designs.get("floorplan")
    layout = designs.get("layout")
    if args.routed and layout is not None and wire_layers and layout.routed_nets == 0:
        problems.append(f"{args.layout_def}: no net holds a wire, so it is not routed")
    if problems:
        check.report("inputs", False, f"{len(problems)} problems: {'; '.join(problems[:5])}")
    else:
        routed = f" ({layout.routed_nets:,} with wires)" if wire_layers else ""
        check.report("inputs", True, f"{len(floorplan.components):,} components in the floorplan, "
                                     f"{len(layout.components):,} in the layout, {len(layout.nets):,} nets"
                                     f"{routed}, {len(library.macros):,} LEF macros")

    check.run("utilization", check_utilization, floorplan, library, LEVELS[level]["utilization"])
    check.figure("layout_utilization", layout_utilization, layout, library)
    if level == "hlb_top":
        check.run("outline", check_outline, layout)
    check.run("macro_orientation", check_orientation, floorplan, layout, library, level)
    if level == "hlb_top":
        check.run("keepouts", check_keepouts, layout, library)
        check.run("plain_channels", check_channels, layout, library)
    check.run("pin_sides", check_pins, layout, library, level)
    check.run("routing_layers", check_layers, layout, library, level, settings)
    if level == "hlb_top":
        check.run("m7_reservation", check_m7, layout)
        if args.routed:
            check.run("m7_wires", check_m7_wires, floorplan, layout)
    check.run("scan_chains", check_scan, layout, library, level)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
