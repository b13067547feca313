#!/usr/bin/env python3
# ============================================================================
# compare_abstract.py : abstract of a release against another
# ============================================================================
"""Compare the abstract of a release with that of an earlier one.

The size, every pin with its direction, use and shapes, and the obstruction
of each layer must be equal. Prints PASS compare_abstract or FAIL with the
first differences.
"""

import argparse
import re
import sys


def read(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
    if not macro:
        sys.exit("compare_abstract: no MACRO in %s" % path)
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION\s+(\S+)", pin_body)
        use = re.search(r"USE\s+(\S+)", pin_body)
        shapes = sorted(re.findall(r"LAYER\s+(\S+)\s*;\s*((?:\s*RECT[^;]*;)+)", pin_body))
        shapes = [(layer, tuple(sorted(" ".join(rect.split()) for rect in re.findall(r"RECT[^;]*", rects))))
                  for layer, rects in shapes]
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, tuple(shapes))
    obstruction = {}
    block = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstruction.setdefault(layer, [])
            elif words[:1] == ["RECT"] and layer:
                obstruction[layer].append(tuple(round(float(value), 3) for value in words[1:5]))
    return size.groups() if size else None, pins, {layer: sorted(rects) for layer, rects in obstruction.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    args = parser.parse_args()

    size, pins, obstruction = read(args.lef)
    ref_size, ref_pins, ref_obstruction = read(args.reference)
    faults = []
    if size != ref_size:
        faults.append("size %s, reference %s" % (size, ref_size))
    for name in sorted(set(pins) | set(ref_pins)):
        if name not in pins:
            faults.append("pin %s missing" % name)
        elif name not in ref_pins:
            faults.append("pin %s added" % name)
        elif pins[name] != ref_pins[name]:
            faults.append("pin %s differs" % name)
    for layer in sorted(set(obstruction) | set(ref_obstruction)):
        if obstruction.get(layer) != ref_obstruction.get(layer):
            faults.append("obstruction on %s differs (%d rectangles, reference %d)"
                          % (layer, len(obstruction.get(layer, [])), len(ref_obstruction.get(layer, []))))
    if not pins:
        faults.append("no pins read")
    if faults:
        print("FAIL compare_abstract  %d differences" % len(faults))
        for fault in faults[:20]:
            print("  " + fault)
        return 1
    print("PASS compare_abstract  size, %d pins and %d obstruction layers equal"
          % (len(pins), len(obstruction)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
