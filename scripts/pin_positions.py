#!/usr/bin/env python3
# ============================================================================
# pin_positions.py : signal pin positions of a routed design
# ============================================================================
"""Write the signal pins of a DEF as place_pin commands, or compare a DEF
with such a file. The supply pins are written and compared as a list of
shapes.

    pin_positions.py --def DEF --write FILE.tcl [--supply-write FILE] [--source TEXT]
    pin_positions.py --def DEF --compare FILE.tcl [--supply FILE]
    pin_positions.py --def DEF --order FILE.tcl --order-die WxH

Every grade keeps the pins of its release's pin plan, so that it drops into
the same slot: a grade's flow places them from the written file, and the
comparison fails on any pin or supply shape that is missing, added, moved,
resized or on another layer. The order check takes the pins of an earlier
outline (die W x H um) and fails unless every pin of the DEF lies on the
same edge of the L, in the same order along it.
"""

import argparse
import re
import sys

DBU = 1000.0


def read_def_pins(path):
    text = open(path).read()
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("pin_positions: %s has no PINS section" % path)
    pins = {}
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layer) != 1 or not place:
            sys.exit("pin_positions: cannot read pin %s in %s" % (name, path))
        layer_name, x0, y0, x1, y1 = layer[0]
        if place.group(4) != "N":
            sys.exit("pin_positions: pin %s has orientation %s" % (name, place.group(4)))
        width = (int(x1) - int(x0)) / DBU
        height = (int(y1) - int(y0)) / DBU
        x = (int(place.group(2)) + (int(x0) + int(x1)) / 2.0) / DBU
        y = (int(place.group(3)) + (int(y0) + int(y1)) / 2.0) / DBU
        pins[name] = (layer_name, round(x, 3), round(y, 3), round(width, 3), round(height, 3))
    if not pins:
        sys.exit("pin_positions: no signal pin in %s" % path)
    return pins


def read_def_supply(path):
    text = open(path).read()
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("pin_positions: %s has no PINS section" % path)
    shapes = []
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        if "+ USE POWER" not in entry and "+ USE GROUND" not in entry:
            continue
        net = re.search(r"\+ NET (\S+)", entry)
        ports = entry.split("+ PORT")[1:] if "+ PORT" in entry else [entry]
        for port in ports:
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not net or not layers or not place or place.group(4) != "N":
                sys.exit("pin_positions: cannot read supply pin %s in %s" % (entry.split()[1], path))
            x, y = int(place.group(2)), int(place.group(3))
            for layer_name, x0, y0, x1, y1 in layers:
                shapes.append((net.group(1), layer_name,
                               round((x + int(x0)) / DBU, 3), round((y + int(y0)) / DBU, 3),
                               round((x + int(x1)) / DBU, 3), round((y + int(y1)) / DBU, 3)))
    if not shapes:
        sys.exit("pin_positions: no supply pin in %s" % path)
    return sorted(shapes)


def read_supply_list(path):
    shapes = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit("pin_positions: %s line %d is not a supply shape" % (path, number))
        shapes.append((fields[0], fields[1]) + tuple(round(float(v), 3) for v in fields[2:]))
    if not shapes:
        sys.exit("pin_positions: no supply shape in %s" % path)
    return sorted(shapes)


def compare_supply(shapes, path):
    wanted = read_supply_list(path)
    missing = sorted(set(wanted) - set(shapes))
    added = sorted(set(shapes) - set(wanted))
    if len(set(shapes)) != len(shapes) or len(set(wanted)) != len(wanted):
        sys.exit("pin_positions: a supply shape stands twice")
    if missing or added:
        first = ("missing %s" % (missing[0],)) if missing else ("not in the list %s" % (added[0],))
        print("FAIL pin_positions  %d supply shapes missing and %d added against %s, first %s"
              % (len(missing), len(added), path, first))
        return False
    nets = sorted(set(shape[0] for shape in shapes))
    layers = sorted(set(shape[1] for shape in shapes))
    print("PASS pin_positions  %d supply shapes (%s on %s) as in %s"
          % (len(shapes), " ".join(nets), " ".join(layers), path))
    return True


def l_edges(width, height):
    half_w, half_h = width / 2.0, height / 2.0
    return {
        "bottom": ((0.0, 0.0), (width, 0.0)),
        "right": ((width, 0.0), (width, half_h)),
        "notch_bottom": ((half_w, half_h), (width, half_h)),
        "notch_left": ((half_w, half_h), (half_w, height)),
        "top": ((0.0, height), (half_w, height)),
        "left": ((0.0, 0.0), (0.0, height)),
    }


def edge_of(x, y, edges):
    best = None
    for name, ((x0, y0), (x1, y1)) in edges.items():
        cx = min(max(x, min(x0, x1)), max(x0, x1))
        cy = min(max(y, min(y0, y1)), max(y0, y1))
        distance = abs(x - cx) + abs(y - cy)
        if best is None or distance < best[0]:
            best = (distance, name)
    return best[1]


def edge_order(pins, width, height):
    edges = l_edges(width, height)
    order = {}
    for name, (layer, x, y, _, _) in pins.items():
        edge = edge_of(x, y, edges)
        along = x if edge in ("bottom", "notch_bottom", "top") else y
        order.setdefault(edge, []).append((along, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in order.items()}


def read_die(path):
    text = open(path).read()
    match = re.search(r"^DIEAREA(.*?);", text, re.M | re.S)
    if not match:
        sys.exit("pin_positions: %s has no DIEAREA" % path)
    points = [(int(a) / DBU, int(b) / DBU) for a, b in re.findall(r"\( (-?\d+) (-?\d+) \)", match.group(1))]
    return max(x for x, _ in points), max(y for _, y in points)


def compare_order(pins, die, reference, reference_die):
    ours = edge_order(pins, *die)
    theirs = edge_order(reference, *reference_die)
    faults = []
    for edge in sorted(set(ours) | set(theirs)):
        if ours.get(edge, []) != theirs.get(edge, []):
            mine, wanted = ours.get(edge, []), theirs.get(edge, [])
            first = next((i for i, (a, b) in enumerate(zip(mine, wanted)) if a != b), min(len(mine), len(wanted)))
            faults.append("%s edge: %d pins against %d, first difference at position %d (%s, wanted %s)"
                          % (edge, len(mine), len(wanted), first,
                             mine[first] if first < len(mine) else "none",
                             wanted[first] if first < len(wanted) else "none"))
    if faults:
        print("FAIL pin_order  %d edges differ from the reference, first %s" % (len(faults), faults[0]))
        return False
    print("PASS pin_order  %d signal pins on %d edges, each in the order of the reference"
          % (len(pins), len(ours)))
    return True


def command(name, pin):
    layer, x, y, width, height = pin
    return "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" % (
        name, layer, x, y, width, height)


def read_tcl_pins(path):
    pattern = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} "
                         r"-pin_size \{(\S+) (\S+)\}$")
    pins = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = pattern.match(line)
        if not match:
            sys.exit("pin_positions: %s line %d is not a place_pin command" % (path, number))
        name, layer, x, y, width, height = match.groups()
        pins[name] = (layer, float(x), float(y), float(width), float(height))
    if not pins:
        sys.exit("pin_positions: no pin in %s" % path)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--write")
    parser.add_argument("--compare")
    parser.add_argument("--supply")
    parser.add_argument("--supply-write")
    parser.add_argument("--source", default="")
    parser.add_argument("--release", default="1.1")
    parser.add_argument("--order")
    parser.add_argument("--order-die")
    args = parser.parse_args()
    if args.order:
        if not args.order_die or not re.match(r"^[0-9.]+x[0-9.]+$", args.order_die):
            sys.exit("pin_positions: --order needs --order-die WxH")
        reference_die = tuple(float(v) for v in args.order_die.split("x"))
        pins = read_def_pins(args.def_path)
        ok = compare_order(pins, read_die(args.def_path), read_tcl_pins(args.order), reference_die)
        sys.exit(0 if ok else 1)
    if bool(args.write) == bool(args.compare):
        sys.exit("pin_positions: give one of --write, --compare and --order")

    pins = read_def_pins(args.def_path)
    if args.write and args.supply_write:
        shapes = read_def_supply(args.def_path)
        with open(args.supply_write, "w") as handle:
            handle.write("# " + "=" * 76 + "\n")
            handle.write("# %s : supply pin shapes of release %s\n" % (args.supply_write.split("/")[-1], args.release))
            handle.write("# " + "=" * 76 + "\n")
            handle.write("# Generated by scripts/pin_positions.py from %s.\n"
                         % (args.source or args.def_path))
            handle.write("# net layer x0 y0 x1 y1 (um)\n")
            for shape in shapes:
                handle.write("%s %s %.3f %.3f %.3f %.3f\n" % shape)
        print("pin_positions: %d supply shapes written to %s" % (len(shapes), args.supply_write))
    if args.write:
        with open(args.write, "w") as handle:
            handle.write("# " + "=" * 76 + "\n")
            handle.write("# %s : signal pins of release %s\n" % (args.write.split("/")[-1], args.release))
            handle.write("# " + "=" * 76 + "\n")
            handle.write("# Generated by scripts/pin_positions.py from %s.\n"
                         % (args.source or args.def_path))
            for name in sorted(pins):
                handle.write(command(name, pins[name]) + "\n")
        print("pin_positions: %d signal pins written to %s" % (len(pins), args.write))
        return

    wanted = read_tcl_pins(args.compare)
    faults = []
    for name in sorted(set(wanted) | set(pins)):
        if name not in pins:
            faults.append("%s is missing" % name)
        elif name not in wanted:
            faults.append("%s is not in %s" % (name, args.compare))
        elif any(abs(a - b) > 0.0005 if isinstance(a, float) else a != b
                 for a, b in zip(pins[name], wanted[name])):
            faults.append("%s at %s, wanted %s" % (name, pins[name], wanted[name]))
    supply_ok = compare_supply(read_def_supply(args.def_path), args.supply) if args.supply else True
    if faults:
        print("FAIL pin_positions  %d of %d pins differ from %s, first %s"
              % (len(faults), len(wanted), args.compare, faults[0]))
        sys.exit(1)
    print("PASS pin_positions  %d signal pins as in %s" % (len(pins), args.compare))
    if not supply_ok:
        sys.exit(1)


if __name__ == "__main__":
    main()
