#!/usr/bin/env python3
# ============================================================================
# pin_plan.py : signal pin plan of a new outline
# ============================================================================
"""Write the signal pin plan of a new L outline from the plan of an earlier
one and a floorplan of the new outline.

    pin_plan.py --reference OLD.tcl --reference-die WxH --def NEW.def --write NEW.tcl

The floorplan places the pins that follow the outline (clock, notch, bank
and right edges) by formula. The bottom and left groups, which the pin
placer would order anew for another netlist, keep the order of the earlier
plan: each pin's place in its old region is mapped linearly onto the new
region that the pin script sets (bottom from 2 um to the inner corner less
8 um, left from 2 um to the top less 46 um) and moved to the nearest track.
Each group must stay inside its region, in order, with pins two tracks apart
at least.
"""

import argparse
import fnmatch
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import pin_positions  # noqa: E402

BOTTOM_GROUP = ["org_*", "cmd_*", "rst_n", "scan_*"]
LEFT_GROUP = ["res_*", "ring_*"]
MIN_SPACING = 0.096


def in_group(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def tracks(path, axis, layer):
    text = open(path).read()
    match = re.search(r"^TRACKS %s (-?\d+) DO (\d+) STEP (\d+) LAYER %s ;" % (axis, layer), text, re.M)
    if not match:
        sys.exit("pin_plan: %s has no %s tracks on %s" % (path, axis, layer))
    start, count, step = (int(v) for v in match.groups())
    return start / pin_positions.DBU, step / pin_positions.DBU, count


def regions(width, height):
    return {"bottom": (2.0, round(width / 2.0 - 8.0)), "left": (2.0, round(height - 46.0))}


def remap(value, old, new):
    return new[0] + (value - old[0]) * (new[1] - new[0]) / (old[1] - old[0])


def check_group(name, values, low, high):
    ordered = sorted(values)
    if ordered[0] < low - 1e-6 or ordered[-1] > high + 1e-6:
        sys.exit("pin_plan: %s group spans %.3f to %.3f, outside its region %.3f to %.3f"
                 % (name, ordered[0], ordered[-1], low, high))
    gaps = [b - a for a, b in zip(ordered, ordered[1:])]
    if gaps and min(gaps) < MIN_SPACING - 1e-6:
        sys.exit("pin_plan: %s group has pins %.3f um apart" % (name, min(gaps)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--reference-die", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--write", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--source", default="")
    args = parser.parse_args()

    old_width, old_height = (float(v) for v in args.reference_die.split("x"))
    reference = pin_positions.read_tcl_pins(args.reference)
    placed = pin_positions.read_def_pins(args.def_path)
    width, height = pin_positions.read_die(args.def_path)
    if set(reference) != set(placed):
        sys.exit("pin_plan: the floorplan and the reference name different pins")
    old_regions = regions(old_width, old_height)
    new_regions = regions(width, height)

    plan = {}
    groups = {"bottom": [], "left": []}
    for name, (layer, x, y, pin_w, pin_h) in reference.items():
        if in_group(name, BOTTOM_GROUP):
            groups["bottom"].append((x, name))
        elif in_group(name, LEFT_GROUP):
            groups["left"].append((y, name))
        else:
            plan[name] = placed[name]

    bottom, left = [], []
    for group, values in (("bottom", bottom), ("left", left)):
        members = sorted(groups[group])
        layer = reference[members[0][1]][0]
        start, step, _ = tracks(args.def_path, "X" if group == "bottom" else "Y", layer)
        low, high = new_regions[group]
        first = int(-(-(low - start) // step))
        last = int((high - start) // step)
        indices = [round((remap(value, old_regions[group], new_regions[group]) - start) / step)
                   for value, _ in members]
        # two tracks apart at least, in order, inside the region
        for i in range(len(indices)):
            indices[i] = max(indices[i], first, indices[i - 1] + 2 if i else first)
        for i in reversed(range(len(indices))):
            indices[i] = min(indices[i], last, indices[i + 1] - 2 if i + 1 < len(indices) else last)
        for index, (_, name) in zip(indices, members):
            value = round(start + index * step, 3)
            layer_name, x, y, pin_w, pin_h = reference[name]
            if group == "bottom":
                plan[name] = (layer_name, value, placed[name][2], pin_w, pin_h)
            else:
                plan[name] = (layer_name, placed[name][1], value, pin_w, pin_h)
            values.append(value)

    check_group("bottom", bottom, *new_regions["bottom"])
    check_group("left", left, *new_regions["left"])

    with open(args.write, "w") as handle:
        handle.write("# " + "=" * 76 + "\n")
        handle.write("# %s : signal pins of release %s\n" % (args.write.split("/")[-1], args.release))
        handle.write("# " + "=" * 76 + "\n")
        handle.write("# Generated by scripts/pin_plan.py from %s and %s.\n"
                     % (args.reference.split("/")[-1], args.source or args.def_path))
        for name in sorted(plan):
            handle.write(pin_positions.command(name, plan[name]) + "\n")

    moved = sum(1 for name in plan if any(
        abs(a - b) > 0.0005 if isinstance(a, float) else a != b
        for a, b in zip(plan[name], reference[name])))
    print("pin_plan: %d signal pins written to %s, %d of them moved against %s"
          % (len(plan), args.write, moved, args.reference))


if __name__ == "__main__":
    main()
