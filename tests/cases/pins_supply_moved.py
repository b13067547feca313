#!/usr/bin/env python3
# ============================================================================
# pins_supply_moved.py : routed DEF with one M9 supply pin moved
# ============================================================================
# The first VDD shape on M9 is moved by one cell row (0.54 um) along x, so
# the supply pin comparison must report it missing and added.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pins = re.search(r"^PINS\s+\d+\s*;.*?^END PINS", text, re.S | re.M)
if not pins:
    sys.exit("pins_supply_moved: %s has no PINS section" % source)
block = pins.group(0)
entry = re.search(r"^\s*- VDD \+ NET VDD.*?\+ LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                  block, re.S | re.M)
if not entry:
    sys.exit("pins_supply_moved: no VDD shape on M9 in %s" % source)
shape = "+ LAYER M9 ( %d %s ) ( %d %s )" % (int(entry.group(1)) + 540, entry.group(2),
                                          int(entry.group(3)) + 540, entry.group(4))
head = entry.group(0)[:entry.group(0).rindex("+ LAYER M9")]
block = block[:entry.start(0)] + head + shape + block[entry.end(0):]
open(target, "w").write(text[:pins.start(0)] + block + text[pins.end(0):])
