#!/usr/bin/env python3
# ============================================================================
# pins_order_swapped.py : pin plan as a DEF, two bottom pins swapped
# ============================================================================
# The two lowest-x pins of the bottom group trade places, so the order check
# must fail on the bottom edge alone.

import re
import sys

plan, die, target = sys.argv[1], sys.argv[2], sys.argv[3]
width, height = (int(round(float(v) * 1000)) for v in die.split("x"))
pattern = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} "
                     r"-pin_size \{(\S+) (\S+)\}$")
pins = []
for line in open(plan):
    match = pattern.match(line.strip())
    if match:
        name, layer, x, y, pin_w, pin_h = match.groups()
        pins.append([name, layer, int(round(float(x) * 1000)), int(round(float(y) * 1000)),
                     int(round(float(pin_w) * 1000)), int(round(float(pin_h) * 1000))])
if not pins:
    sys.exit("pins_order_swapped: no pin in %s" % plan)

bottom = sorted((pin for pin in pins if pin[3] < 1000 and pin[0].startswith("org_")), key=lambda pin: pin[2])
if len(bottom) < 2:
    sys.exit("pins_order_swapped: fewer than two org_ pins on the bottom edge")
bottom[0][2], bottom[1][2] = bottom[1][2], bottom[0][2]

half_w, half_h = width // 2, height // 2
with open(target, "w") as handle:
    handle.write("VERSION 5.8 ;\nDESIGN citrine_ibc ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    handle.write("DIEAREA ( 0 0 ) ( %d 0 ) ( %d %d ) ( %d %d ) ( %d %d ) ( 0 %d ) ;\n"
                 % (width, width, half_h, half_w, half_h, half_w, height, height))
    handle.write("PINS %d ;\n" % len(pins))
    for name, layer, x, y, pin_w, pin_h in pins:
        handle.write("    - %s + NET %s + USE SIGNAL\n      + PORT\n        + LAYER %s ( %d %d ) ( %d %d )\n"
                     "        + PLACED ( %d %d ) N ;\n"
                     % (name, name, layer, -pin_w // 2, -pin_h // 2, pin_w // 2, pin_h // 2, x, y))
    handle.write("END PINS\nEND DESIGN\n")
