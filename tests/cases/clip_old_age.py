#!/usr/bin/env python3
# ============================================================================
# clip_old_age.py : clip ECO netlist with one load on the old age
# ============================================================================
"""Move one load of the clip's new age select back to the old age net.

The result stands for an ECO that leaves one gate of the clip's stage 2 on
the age of the current edge, as release 1.5 had it. The proof against the
synthesis of release 1.6 must then part at stage 2 registers of the clip
alone.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clip_old_age.py NETLIST OUT")
    text = open(sys.argv[1]).read()

    # old age net, from the inverter that the ECO put on it
    old = re.findall(r"\beco_clip_age_inv_0\s*\(\s*\.A\((\\\S+ |\S+?)\)", text)
    if len(old) != 1:
        sys.exit("clip_old_age: %d inverters eco_clip_age_inv_0, not one" % len(old))
    old_net = old[0]

    # first load of the new select's output other than its own cell
    pins = list(re.finditer(r"\.(\w+)\(eco_clip_snap_age_n_0\)", text))
    if not pins:
        sys.exit("clip_old_age: eco_clip_snap_age_n_0 has no load")
    loads = [pin for pin in pins if pin.group(1) != "Y"]
    if not loads:
        sys.exit("clip_old_age: eco_clip_snap_age_n_0 drives no input")
    pin = loads[0]
    text = text[:pin.start()] + ".%s(%s)" % (pin.group(1), old_net) + text[pin.end():]

    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    line = text.count("\n", 0, pin.start()) + 1
    print("clip_old_age: pin %s on line %d takes %s again in %s" % (pin.group(1), line, old_net.strip(), sys.argv[2]))


if __name__ == "__main__":
    main()
