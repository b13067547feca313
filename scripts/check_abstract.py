#!/usr/bin/env python3
# ============================================================================
# check_abstract.py : hand-off LEF against the L outline, DEF and GDS
# ============================================================================

import argparse
import math
import os
import re
import sys
from collections import defaultdict

DBU = 1000


def config_value(path, name):
    pattern = re.compile(r"^\s*export\s+%s\s*\??=\s*(\S+)" % name)
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                return float(match.group(1))
    raise SystemExit("check_abstract: %s is not set in %s" % (name, path))


def to_dbu(value):
    return int(round(float(value) * DBU))


def read_lef(path):
    """SIZE, pin rectangles and use by pin, and obstruction rectangles by layer."""
    size = None
    pins = defaultdict(set)
    uses = {}
    obstructions = defaultdict(list)
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ").split()
            if words[0] == "SIZE":
                size = (to_dbu(words[1]), to_dbu(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "USE" and pin is not None and not in_obs:
                uses[pin] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(to_dbu(value) for value in words[1:5])
                if in_obs:
                    obstructions[layer].append(rect)
                elif pin is not None:
                    pins[pin].add((layer, rect))
    return size, pins, uses, obstructions


def read_tech(path):
    """Minimum spacing, spacing table rows (width, [(run length, spacing)]) and width by
    routing layer, and the shapes of each fixed via."""
    spacing = {}
    tables = {}
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    routing = False
    statement = []
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "VIA" and layer is None and via is None:
                via, via_layer = words[1], None
                vias[via] = []
                continue
            if via is not None:
                if words[0] == "END" and len(words) == 2 and words[1] == via:
                    via = None
                elif words[0] == "LAYER":
                    via_layer = words[1]
                elif words[0] == "RECT":
                    vias[via].append((via_layer, tuple(to_dbu(value) for value in words[1:5])))
                elif words[0] in ("POLYGON", "VIARULE"):
                    raise SystemExit("check_abstract: cannot read via %s in %s" % (via, path))
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer, routing, statement = words[1], False, []
                continue
            if layer is None:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
                continue
            if words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            if not routing:
                continue
            if not statement and words[0] == "WIDTH" and len(words) == 3:
                widths[layer] = to_dbu(words[1])
                continue
            # Statements run to their semicolon, across lines
            if statement or words[0] in ("SPACING", "SPACINGTABLE"):
                statement.extend(line.replace(";", " ; ").split())
                if ";" not in statement:
                    continue
                text, statement = statement[:statement.index(";")], []
                if text[0] == "SPACING" and len(text) == 2:
                    spacing[layer] = max(spacing.get(layer, 0), to_dbu(text[1]))
                elif text[0] == "SPACINGTABLE" and text[1] == "PARALLELRUNLENGTH":
                    lengths = []
                    index = 2
                    while text[index] != "WIDTH":
                        lengths.append(to_dbu(text[index]))
                        index += 1
                    rows = []
                    while index < len(text) and text[index] == "WIDTH":
                        values = [to_dbu(value) for value in text[index + 2:index + 2 + len(lengths)]]
                        if len(values) != len(lengths):
                            raise SystemExit("check_abstract: cannot read the spacing table of %s in %s"
                                             % (layer, path))
                        rows.append((to_dbu(text[index + 1]), list(zip(lengths, values))))
                        index += 2 + len(lengths)
                    tables[layer] = rows
                elif text[0] == "SPACINGTABLE":
                    raise SystemExit("check_abstract: cannot read the spacing table of %s in %s" % (layer, path))
    return spacing, tables, widths, vias


def pin_spacing(layer, rect, spacing, tables):
    """Spacing of a pin to a die-wide obstruction, at the pin's run length."""
    if layer not in spacing:
        raise SystemExit("check_abstract: the technology LEF gives no spacing on %s" % layer)
    length = max(rect[2] - rect[0], rect[3] - rect[1])
    value = spacing[layer]
    if layer in tables:
        widest = tables[layer][-1][1]
        value = max([value] + [space for run, space in widest if run <= length])
    return value


def read_def(path):
    """Die polygon, pin rectangles by pin and net by pin."""
    die = None
    pins = defaultdict(set)
    nets = {}
    in_pins = False
    name = None
    shapes = []
    with open(path) as handle:
        for line in handle:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    shapes = []
                match = re.search(r"\+ NET (\S+)", line)
                if match:
                    nets[name] = match.group(1)
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    shapes.append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
                    if orient != "N":
                        raise SystemExit("check_abstract: pin %s is placed %s, only N is read" % (name, orient))
                    for layer, (x0, y0, x1, y1) in shapes:
                        pins[name].add((layer, (x + x0, y + y0, x + x1, y + y1)))
    return die, pins, nets


# ----------------------------------------------------------------------------
# Routing of the DEF
# ----------------------------------------------------------------------------
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NET_OPTIONS = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY", "VOLTAGE")


class Routing:
    """Wire, special wire and via shapes of the DEF that fall into a window, as
    (net, rect) by layer. Windows are given as (bound, rects) by layer, and a
    shape is kept where it overlaps a bound."""

    def __init__(self, widths, vias, windows):
        self.widths = widths
        self.windows = windows
        self.vias = {}
        self.rules = {}
        self.shapes = defaultdict(list)
        self.routed = 0
        for name, shapes in vias.items():
            self.add_via(name, shapes)

    def add_via(self, name, shapes):
        metals = sorted({layer for layer, rect in shapes if layer in self.widths})
        self.vias[name] = (metals, [(layer, rect) for layer, rect in shapes if layer in self.windows])

    def keep(self, net, layer, rect):
        for bound, rects in self.windows.get(layer, ()):
            if overlap(bound, rect):
                self.shapes[layer].append((net, rect))
                return

    def read(self, path):
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and words[1:] == [section]:
                    if statement:
                        raise SystemExit("check_abstract: %s of %s ends inside a statement" % (section, path))
                    section = None
                    continue
                if ";" not in words:
                    statement.extend(words)
                    continue
                for word in words:
                    if word != ";":
                        statement.append(word)
                        continue
                    try:
                        getattr(self, "read_" + section.lower())(statement)
                    except (IndexError, ValueError, KeyError) as error:
                        raise SystemExit("check_abstract: cannot read '%s' in %s of %s (%s)"
                                         % (" ".join(statement[:12]), section, path, error))
                    statement = []
        if section is not None:
            raise SystemExit("check_abstract: %s of %s has no end" % (section, path))

    def read_vias(self, words):
        if words[0] != "-":
            raise ValueError("no name")
        name = words[1]
        fields = " ".join(words[2:]).split("+")[1:]
        shapes = []
        rule = {}
        for field in fields:
            values = field.split()
            if values[0] == "RECT":
                numbers = [int(value) for value in values[2:] if value not in "()"]
                shapes.append((values[1], tuple(numbers)))
            elif values[0] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                               "ORIGIN", "OFFSET", "PATTERN"):
                rule[values[0]] = values[1:]
            else:
                raise ValueError("field %s" % values[0])
        if rule:
            cut_x, cut_y = (int(value) for value in rule["CUTSIZE"])
            space_x, space_y = (int(value) for value in rule["CUTSPACING"])
            rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
            enclosure = [int(value) for value in rule["ENCLOSURE"]]
            origin = [int(value) for value in rule.get("ORIGIN", ["0", "0"])]
            offset = [int(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            bottom, cut, top = rule["LAYERS"]
            for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]),
                                              (top, enclosure[2:4], offset[2:4])):
                x0 = origin[0] + dx - width // 2 - ex
                y0 = origin[1] + dy - height // 2 - ey
                shapes.append((layer, (x0, y0, x0 + width + 2 * ex, y0 + height + 2 * ey)))
        self.add_via(name, shapes)

    def read_nondefaultrules(self, words):
        name = words[1]
        self.rules[name] = {}
        for field in " ".join(words[2:]).split("+")[1:]:
            values = field.split()
            if values[0] == "LAYER":
                settings = dict(zip(values[2::2], values[3::2]))
                if "WIDTH" in settings:
                    self.rules[name][values[1]] = int(settings["WIDTH"])

    def read_specialnets(self, words):
        self.read_net(words, True)

    def read_nets(self, words):
        self.read_net(words, False)

    def read_net(self, words, special):
        if words[0] != "-":
            raise ValueError("no name")
        net = words[1]
        rule = None
        index = 2
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        while index < len(words):
            if words[index] != "+":
                raise ValueError("'%s' where '+' was expected" % words[index])
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or (special and keyword == "SHIELD"):
                self.routed += 1
                index = self.read_paths(words, index + (3 if keyword == "SHIELD" else 2), net, rule, special)
            elif keyword == "NONDEFAULTRULE":
                rule = self.rules[words[index + 2]]
                index += 3
            elif keyword in NET_OPTIONS:
                index += 3
            elif special and keyword == "RECT":
                layer = words[index + 2]
                numbers = [int(value) for value in words[index + 3:index + 9] if value not in "()"]
                self.keep(net, layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                index += 9
            else:
                raise ValueError("option %s" % keyword)

    def read_paths(self, words, index, net, rule, special):
        """Paths from the layer name at index to the next option; returns its index."""
        while True:
            layer = words[index]
            index += 1
            width = self.widths[layer] if not rule or layer not in rule else rule[layer]
            if special:
                width = int(words[index])
                index += 1
                while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
            while words[index] in ("TAPER", "STYLE", "MASK"):
                if words[index] == "TAPER":
                    width = self.widths[layer]
                    index += 1
                else:
                    index += 2
            extension = 0 if special else width // 2
            last = None
            while index < len(words) and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    point = (x, y, int(values[2]) if len(values) == 3 else extension)
                    if last is not None:
                        self.segment(net, layer, width, last, point)
                    last = point
                    index = end + 1
                elif word == "RECT":
                    numbers = [int(value) for value in words[index + 2:index + 6]]
                    if words[index + 1] != "(" or words[index + 6] != ")":
                        raise ValueError("RECT")
                    self.keep(net, layer, (last[0] + numbers[0], last[1] + numbers[1],
                                           last[0] + numbers[2], last[1] + numbers[3]))
                    index += 7
                elif word == "MASK":
                    index += 2
                elif word in ("VIRTUAL", "DO"):
                    raise ValueError(word)
                else:
                    metals, shapes = self.vias[word]
                    for shape_layer, rect in shapes:
                        self.keep(net, shape_layer, (last[0] + rect[0], last[1] + rect[1],
                                                     last[0] + rect[2], last[1] + rect[3]))
                    index += 1
                    if index < len(words) and words[index] in ORIENTS:
                        if words[index] != "N":
                            raise ValueError("via %s turned %s" % (word, words[index]))
                        index += 1
                    if layer in metals and len(metals) == 2:
                        layer = metals[1 - metals.index(layer)]
            if index >= len(words) or words[index] == "+":
                return index
            index += 1

    def segment(self, net, layer, width, start, end):
        (x0, y0, e0), (x1, y1, e1) = sorted([start, end])
        low, high = width // 2, width - width // 2
        if y0 == y1:
            self.keep(net, layer, (x0 - e0, y0 - low, x1 + e1, y0 + high))
        elif x0 == x1:
            self.keep(net, layer, (x0 - low, y0 - e0, x0 + high, y1 + e1))
        else:
            raise ValueError("diagonal wire on %s" % layer)


# Pin shapes and labels of the streamed GDS, by layer and datatype
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
GDS_PIN = 251
GDS_LABEL = 2


def read_gds(path):
    """Pin rectangles by layer, and label positions by text, in DEF units."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = layout.dbu * DBU
    shapes = defaultdict(set)
    labels = defaultdict(list)
    for name, number in GDS_LAYERS.items():
        pin_layer = layout.find_layer(number, GDS_PIN)
        if pin_layer is not None:
            for shape in top.shapes(pin_layer).each():
                box = shape.bbox()
                shapes[name].add(tuple(int(round(value * scale))
                                       for value in (box.left, box.bottom, box.right, box.top)))
        label_layer = layout.find_layer(number, GDS_LABEL)
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    point = shape.text.trans.disp
                    labels[shape.text.string].append(
                        (name, int(round(point.x * scale)), int(round(point.y * scale))))
    return shapes, labels


def inside(rect, box):
    return box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def clip(rect, box):
    return (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def area_within(rect, box):
    width = min(rect[2], box[2]) - max(rect[0], box[0])
    height = min(rect[3], box[3]) - max(rect[1], box[1])
    return width * height if width > 0 and height > 0 else 0


def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                total += (right - left) * (high - low)
                top = high
            elif high > top:
                total += (right - left) * (high - top)
                top = high
    return total


def outline_edges(width, height):
    """Edges of the L as (name, axis, position, low, high, outward sign)."""
    return [("bottom", "y", 0, 0, width, -1),
            ("left", "x", 0, 0, height, -1),
            ("top of the upper arm", "y", height, 0, width // 2, 1),
            ("right of the lower arm", "x", width, 0, height // 2, 1),
            ("notch, vertical edge", "x", width // 2, height // 2, height, 1),
            ("notch, horizontal edge", "y", height // 2, width // 2, width, 1)]


def side_on(rect, edge):
    """Gap from the pin's outer side to the edge, or None if the edge does not face it."""
    name, axis, position, low, high, sign = edge
    if axis == "x":
        if rect[1] < low or rect[3] > high:
            return None
        gap = (position - rect[2]) if sign > 0 else (rect[0] - position)
    else:
        if rect[0] < low or rect[2] > high:
            return None
        gap = (position - rect[3]) if sign > 0 else (rect[1] - position)
    return gap if gap >= 0 else None


def nearest_edge(rect, edges):
    gaps = [(side_on(rect, edge), edge) for edge in edges]
    gaps = [(gap, edge) for gap, edge in gaps if gap is not None]
    return min(gaps, key=lambda item: item[0]) if gaps else (None, None)


def opening(rect, edge, space):
    """Pin grown by the spacing on its sides and inner end, and run out to the edge."""
    name, axis, position, low, high, sign = edge
    if axis == "x":
        if sign > 0:
            return (rect[0] - space, rect[1] - space, position, rect[3] + space)
        return (position, rect[1] - space, rect[2] + space, rect[3] + space)
    if sign > 0:
        return (rect[0] - space, rect[1] - space, rect[2] + space, position)
    return (rect[0] - space, position, rect[2] + space, rect[3] + space)


def approach(rect, edge, space):
    """Strip from the pin's outer side to the edge, one spacing wider on each side."""
    name, axis, position, low, high, sign = edge
    if axis == "x":
        if sign > 0:
            return (rect[2], rect[1] - space, position, rect[3] + space)
        return (position, rect[1] - space, rect[0], rect[3] + space)
    if sign > 0:
        return (rect[0] - space, rect[3], rect[2] + space, position)
    return (rect[0] - space, position, rect[2] + space, rect[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                     "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    args = parser.parse_args()
    if not os.path.isfile(args.tech):
        raise SystemExit("check_abstract: technology LEF %s is missing (set FLOW_HOME or --tech)" % args.tech)

    width = to_dbu(config_value(args.config, "DIE_WIDTH"))
    height = to_dbu(config_value(args.config, "DIE_HEIGHT"))
    lower = (0, 0, width, height // 2)
    upper = (0, height // 2, width // 2, height)
    notch = (width // 2, height // 2, width, height)
    outline_area = area(lower) + area(upper)

    size, lef_pins, uses, obstructions = read_lef(args.lef)
    die, def_pins, def_nets = read_def(args.def_path)
    spacing, tables, widths, vias = read_tech(args.tech)
    edges = outline_edges(width, height)
    faults = []

    # Signal pins on the outline edge, each with its opening to the edge
    pin_faults = []
    openings = defaultdict(list)
    spaces = defaultdict(set)
    pins = []
    for name in sorted(lef_pins):
        if uses.get(name, "SIGNAL") in ("POWER", "GROUND"):
            continue
        for layer, rect in sorted(lef_pins[name]):
            space = pin_spacing(layer, rect, spacing, tables)
            gap, edge = nearest_edge(rect, edges)
            if gap != 0:
                pin_faults.append("pin %s on %s at %s is not on the outline edge" % (name, layer, rect))
            if edge is None:
                continue
            hole = opening(rect, edge, space)
            if area(hole) != area_within(hole, lower) + area_within(hole, upper):
                pin_faults.append("opening %s of pin %s on %s leaves the outline" % (hole, name, layer))
            openings[layer].append(hole)
            spaces[layer].add(space)
            pins.append((name, layer, rect, edge, space, hole))

    # Block metal in the openings. Wires and vias of the DEF are read where
    # they overlap the openings of one edge, and an obstruction inside an
    # opening counts as block metal where such metal of another net covers it.
    windows = defaultdict(list)
    for edge in edges:
        for layer in sorted(openings):
            holes = [(hole, name) for name, pin_layer, rect, pin_edge, space, hole in pins
                     if pin_layer == layer and pin_edge == edge]
            if holes:
                bound = (min(hole[0] for hole, name in holes), min(hole[1] for hole, name in holes),
                         max(hole[2] for hole, name in holes), max(hole[3] for hole, name in holes))
                windows[layer].append((bound, holes))
    routing = Routing(widths, vias, windows)
    routing.read(args.def_path)

    def foreign(layer, hole, name):
        return [(net, rect) for net, rect in routing.shapes.get(layer, ())
                if net != def_nets.get(name) and overlap(rect, hole)]

    block_metal = defaultdict(list)
    outline_obstructions = defaultdict(list)
    for layer, rects in obstructions.items():
        for rect in rects:
            backed = False
            for bound, holes in windows.get(layer, ()):
                for hole, name in holes:
                    if not backed and inside(rect, hole):
                        pieces = [clip(metal, rect) for net, metal in foreign(layer, rect, name)]
                        backed = bool(pieces) and union_area(pieces) == area(rect)
            (block_metal if backed else outline_obstructions)[layer].append(rect)

    metal_faults = []
    filled = defaultdict(set)
    for layer in sorted(windows):
        for bound, holes in windows[layer]:
            for hole, name in holes:
                for net, metal in foreign(layer, hole, name):
                    piece = clip(metal, hole)
                    filled[layer].add(hole)
                    cover = [clip(rect, piece) for rect in obstructions.get(layer, []) if overlap(rect, piece)]
                    if union_area(cover) != area(piece):
                        metal_faults.append("block metal of net %s at %s on %s is uncovered in the opening of pin %s"
                                            % (net, piece, layer, name))

    # Obstructions other than block metal keep the spacing from each pin and
    # stay out of its way to the edge
    for name, layer, rect, edge, space, hole in pins:
        strip = approach(rect, edge, space)
        for obstruction in outline_obstructions.get(layer, []):
            if distance(obstruction, rect) < space:
                pin_faults.append("obstruction %s on %s is %.3f um from pin %s, under the spacing of %.3f um"
                                  % (obstruction, layer, distance(obstruction, rect) / DBU, name, space / DBU))
            elif area(strip) > 0 and overlap(obstruction, strip):
                pin_faults.append("obstruction %s on %s crosses the opening of pin %s to the %s"
                                  % (obstruction, layer, name, edge[0]))

    # Outline
    expected_die = [(0, 0), (0, height), (width // 2, height), (width // 2, height // 2),
                    (width, height // 2), (width, 0)]
    if die != expected_die:
        faults.append("DEF die %s is not the L of the settings %s" % (die, expected_die))
    if size != (width, height):
        faults.append("LEF SIZE %s is not %d x %d" % (size, width, height))

    # Obstructions close the L on every routing layer, less the pin openings,
    # and leave the notch. Block metal inside the openings is counted apart.
    for layer in ["M%d" % index for index in range(1, 10)]:
        if layer not in obstructions:
            faults.append("%s has no obstruction" % layer)
    for layer, rects in sorted(obstructions.items()):
        for rect in rects:
            if overlap(rect, notch):
                faults.append("obstruction %s on %s enters the notch" % (rect, layer))
            elif not (inside(rect, lower) or inside(rect, upper)):
                faults.append("obstruction %s on %s leaves the outline" % (rect, layer))
    for layer, rects in sorted(outline_obstructions.items()):
        covered = sum(area(rect) for rect in rects)
        overlapping = any(overlap(a, b) for i, a in enumerate(rects) for b in rects[i + 1:])
        opened = union_area(openings.get(layer, []))
        if covered != outline_area - opened or overlapping:
            faults.append("obstructions on %s cover %.3f um2, not the outline's %.3f um2 less %.3f um2 of pin openings"
                          % (layer, covered / DBU ** 2, outline_area / DBU ** 2, opened / DBU ** 2))

    # Pins as the DEF places them
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            faults.append("pin %s is in the DEF but not in the LEF" % name)
        elif name not in def_pins:
            faults.append("pin %s is in the LEF but not in the DEF" % name)
        elif lef_pins[name] != def_pins[name]:
            faults.append("pin %s differs: LEF %s, DEF %s"
                          % (name, sorted(lef_pins[name])[:2], sorted(def_pins[name])[:2]))
        for layer, rect in lef_pins.get(name, ()):
            if overlap(rect, notch):
                faults.append("pin %s lies in the notch" % name)
    faults.extend(pin_faults)
    faults.extend(metal_faults)

    # Pins where the GDS has them: every LEF pin rectangle is a pin shape of
    # the GDS on its layer, every GDS pin shape is a LEF pin rectangle, and
    # each pin's label lies on one of its rectangles.
    if args.gds:
        gds_shapes, gds_labels = read_gds(args.gds)
        lef_shapes = defaultdict(set)
        for name, shapes in lef_pins.items():
            for layer, rect in shapes:
                lef_shapes[layer].add(rect)
                if rect not in gds_shapes.get(layer, set()):
                    faults.append("pin %s has no GDS pin shape at %s on %s" % (name, rect, layer))
            placed = [(layer, x, y) for layer, x, y in gds_labels.get(name, [])
                      if any(layer == pin_layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                             for pin_layer, rect in shapes)]
            if not placed:
                faults.append("pin %s has no GDS label on its shapes" % name)
        for layer, rects in sorted(gds_shapes.items()):
            for rect in sorted(rects - lef_shapes.get(layer, set())):
                faults.append("GDS pin shape %s on %s is no LEF pin" % (rect, layer))
        print("check_abstract: %d pin shapes and %d labels compared with %s"
              % (sum(len(rects) for rects in gds_shapes.values()),
                 sum(len(points) for points in gds_labels.values()), args.gds))

    # Pins by edge
    by_edge = defaultdict(lambda: defaultdict(int))
    for name, shapes in lef_pins.items():
        layer, rect = sorted(shapes)[0]
        gap, edge = nearest_edge(rect, edges)
        if uses.get(name, "SIGNAL") in ("POWER", "GROUND"):
            place = "supply"
        elif gap == 0:
            place = edge[0]
        else:
            place = "off the edge"
        by_edge[place][layer] += 1
    print("check_abstract: %s, %d pins, outline %.3f x %.3f um less a %.3f x %.3f um notch"
          % (args.lef, len(lef_pins), width / DBU, height / DBU, width / 2 / DBU, height / 2 / DBU))
    for place in sorted(by_edge):
        print("  %-24s %s" % (place, ", ".join("%d on %s" % (count, layer)
                                               for layer, count in sorted(by_edge[place].items()))))
    for layer in sorted(openings):
        print("  %-24s %d on %s, spacing %s um"
              % ("pin openings", len(openings[layer]), layer,
                 " and ".join("%.3f" % (space / DBU) for space in sorted(spaces[layer]))))
    if routing.routed:
        for layer in sorted(openings):
            print("  %-24s %d obstructions on %s, %d openings with metal of other nets, %d faults"
                  % ("block metal", len(block_metal[layer]), layer, len(filled[layer]),
                     sum((" on %s " % layer) in fault for fault in metal_faults)))
    else:
        print("  %-24s not checked, the DEF has no routing" % "block metal")
    for phrase in ("is not on the outline edge", "under the spacing", "crosses the opening"):
        count = sum(phrase in fault for fault in pin_faults)
        if count:
            print("  %-24s %d faults '%s'" % ("pins", count, phrase))

    for fault in faults[:20]:
        print("check_abstract: %s" % fault, file=sys.stderr)
    if faults:
        print("ABSTRACT CHECK FAIL (%d faults)" % len(faults))
        return 1
    print("ABSTRACT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
