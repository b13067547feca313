#!/usr/bin/env python3
# ============================================================================
# abstract_gds_drop_pin.py : hand-off GDS with one pin shape removed
# ============================================================================
# Bad input of the abstract check, written from the hand-off GDS at run time:
# the first M5 pin shape is deleted, so the LEF has a pin that the GDS lacks.
# expect: FAIL has no GDS pin shape

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
pin_layer = layout.find_layer(50, 251)
if pin_layer is None:
    sys.exit("abstract_gds_drop_pin: no M5 pin shapes in %s" % source)
shapes = top.shapes(pin_layer)
first = next(iter(shapes.each()), None)
if first is None:
    sys.exit("abstract_gds_drop_pin: no M5 pin shapes in %s" % source)
shapes.erase(first)
layout.write(target)
