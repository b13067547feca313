#!/usr/bin/env python3
# ============================================================================
# rail_feeds.py : stacks where rails cross M9 straps
# ============================================================================
"""Every M1/M2 rail must reach M9 at every M9 strap of its net that crosses
it (specification section 9.1). The check reads the special nets of a DEF:
rails are the M2 FOLLOWPIN wires, straps the M9 STRIPE wires, and a stack is
a via from M2 to M3 on the rail under the strap.

    rail_feeds.py --def DEF
"""

import argparse
import re
import sys

DBU = 1000.0
WIRE = re.compile(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
VIA = re.compile(r"(?:ROUTED|NEW) (M\d) 0 \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) (\S+)\s*$")


def read_nets(path):
    text = open(path).read()
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit("rail_feeds: %s has no SPECIALNETS section" % path)
    nets = {}
    net = None
    for line in section.group(1).splitlines():
        head = re.match(r"\s*- (\S+) ", line)
        if head:
            net = nets.setdefault(head.group(1), {"rails": [], "straps": [], "stacks": set()})
            continue
        if net is None:
            continue
        wire = WIRE.search(line)
        if wire:
            layer, width, shape, x0, y0, x1, y1 = wire.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1, width = int(x0), int(y0), int(x1), int(y1), int(width)
            if layer == "M2" and shape == "FOLLOWPIN" and y0 == y1:
                net["rails"].append((min(x0, x1), max(x0, x1), y0))
            elif layer == "M9" and shape == "STRIPE" and x0 == x1:
                net["straps"].append((x0 - width // 2, x0 + width // 2, min(y0, y1), max(y0, y1)))
            continue
        via = VIA.search(line)
        if via and via.group(1) == "M2" and via.group(5).upper().startswith("VIA23"):
            net["stacks"].add((int(via.group(3)), int(via.group(4))))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    nets = read_nets(args.def_path)
    supplies = [name for name in ("VDD", "VSS") if name in nets]
    if supplies != ["VDD", "VSS"]:
        sys.exit("rail_feeds: %s lacks VDD or VSS among its special nets" % args.def_path)

    crossings = 0
    partial = 0
    missing = []
    unfed = []
    for name in supplies:
        net = nets[name]
        if not net["rails"] or not net["straps"] or not net["stacks"]:
            sys.exit("rail_feeds: %s has no rails, straps or stacks in %s" % (name, args.def_path))
        by_row = {}
        for x, y in net["stacks"]:
            by_row.setdefault(y, []).append(x)
        for x0, x1, y in net["rails"]:
            fed = False
            seen = set()
            for s0, s1, t0, t1 in net["straps"]:
                if not (t0 <= y <= t1) or s1 <= x0 or s0 >= x1 or (s0, s1) in seen:
                    continue
                seen.add((s0, s1))
                stack = any(s0 <= x <= s1 for x in by_row.get(y, []))
                if s0 < x0 or s1 > x1:
                    partial += 1
                    fed = fed or stack
                    continue
                crossings += 1
                if stack:
                    fed = True
                else:
                    missing.append((name, (s0 + s1) / 2 / DBU, y / DBU))
            if not fed:
                unfed.append((name, x0 / DBU, x1 / DBU, y / DBU))

    rails = sum(len(nets[name]["rails"]) for name in supplies)
    longest = max((x1 - x0 for _, x0, x1, _ in unfed), default=0)
    print("rail_feeds: %d rail segments, %d crossings with an M9 strap of their net, %d at a segment end"
          % (rails, crossings, partial))
    print("rail_feeds: %d segments reach no strap of their net (longest %.2f um)"
          % (len(unfed), longest) if unfed else "rail_feeds: every rail segment reaches a strap of its net")
    if missing:
        name, x, y = missing[0]
        print("FAIL rail_feeds  %d of %d crossings have no stack, first %s strap x = %.3f on the rail at y = %.3f um"
              % (len(missing), crossings, name, x, y))
        sys.exit(1)
    print("PASS rail_feeds  %d of %d crossings of a rail and an M9 strap of its net have a stack"
          % (crossings, crossings))


if __name__ == "__main__":
    main()
