#!/usr/bin/env python3
# ============================================================================
# check_abstract.py : hand-off LEF against the L outline, DEF and GDS
# ============================================================================

import argparse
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
    """SIZE, pin rectangles by pin and obstruction rectangles by layer."""
    size = None
    pins = defaultdict(set)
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
    return size, pins, obstructions


def read_def(path):
    """Die polygon and pin rectangles by pin."""
    die = None
    pins = defaultdict(set)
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
    return die, pins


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


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def edge_of(rect, width, height, reach=200):
    """Edge of the L that a pin lies on, or within reach of (notch pins stand back)."""
    half_w, half_h = width // 2, height // 2
    if rect[1] <= reach:
        return "bottom"
    if rect[0] <= reach:
        return "left"
    if rect[3] >= height - reach:
        return "top of the upper arm"
    if rect[2] >= width - reach:
        return "right of the lower arm"
    if half_w - reach <= rect[2] <= half_w and rect[1] >= half_h:
        return "notch, vertical edge"
    if half_h - reach <= rect[3] <= half_h and rect[0] >= half_w:
        return "notch, horizontal edge"
    return "over the core"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--gds")
    args = parser.parse_args()

    width = to_dbu(config_value(args.config, "DIE_WIDTH"))
    height = to_dbu(config_value(args.config, "DIE_HEIGHT"))
    lower = (0, 0, width, height // 2)
    upper = (0, height // 2, width // 2, height)
    notch = (width // 2, height // 2, width, height)
    outline_area = area(lower) + area(upper)

    size, lef_pins, obstructions = read_lef(args.lef)
    die, def_pins = read_def(args.def_path)
    faults = []

    # Outline
    expected_die = [(0, 0), (0, height), (width // 2, height), (width // 2, height // 2),
                    (width, height // 2), (width, 0)]
    if die != expected_die:
        faults.append("DEF die %s is not the L of the settings %s" % (die, expected_die))
    if size != (width, height):
        faults.append("LEF SIZE %s is not %d x %d" % (size, width, height))

    # Obstructions close the L on every routing layer and leave the notch
    for layer in ["M%d" % index for index in range(1, 10)]:
        if layer not in obstructions:
            faults.append("%s has no obstruction" % layer)
    for layer, rects in sorted(obstructions.items()):
        for rect in rects:
            if overlap(rect, notch):
                faults.append("obstruction %s on %s enters the notch" % (rect, layer))
            elif not (inside(rect, lower) or inside(rect, upper)):
                faults.append("obstruction %s on %s leaves the outline" % (rect, layer))
        covered = sum(area(rect) for rect in rects)
        overlapping = any(overlap(a, b) for i, a in enumerate(rects) for b in rects[i + 1:])
        if covered != outline_area or overlapping:
            faults.append("obstructions on %s cover %.1f um2, not the outline's %.1f um2"
                          % (layer, covered / DBU ** 2, outline_area / DBU ** 2))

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
    edges = defaultdict(lambda: defaultdict(int))
    for name, shapes in lef_pins.items():
        layer, rect = sorted(shapes)[0]
        edges[edge_of(rect, width, height)][layer] += 1
    print("check_abstract: %s, %d pins, outline %.3f x %.3f um less a %.3f x %.3f um notch"
          % (args.lef, len(lef_pins), width / DBU, height / DBU, width / 2 / DBU, height / 2 / DBU))
    for edge in sorted(edges):
        print("  %-24s %s" % (edge, ", ".join("%d on %s" % (count, layer)
                                              for layer, count in sorted(edges[edge].items()))))

    for fault in faults[:20]:
        print("check_abstract: %s" % fault, file=sys.stderr)
    if faults:
        print("ABSTRACT CHECK FAIL (%d faults)" % len(faults))
        return 1
    print("ABSTRACT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
