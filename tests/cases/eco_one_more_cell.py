#!/usr/bin/env python3
# ============================================================================
# eco_one_more_cell.py : ECO'd netlist with one more cell changed
# ============================================================================
"""Turn the port buffer of cmd_data[65] into an inverter.

The result stands for an ECO that changes one cell more than the plan: bit
65 then reaches the reserved reduction inverted, so a command with the bit
clear is malformed, and the proof against release 1.4 with cmd_data[64]
held at 0 must find the netlists different.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_one_more_cell.py NETLIST OUT")
    text = open(sys.argv[1]).read()
    pattern = re.compile(r"^(\s*)BUF(x\w+?)_ASAP7_75t_(R|L|SL)(\s+\S+\s*\(\s*\.A\(cmd_data\[65\]\))", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit("eco_one_more_cell: %d buffers take cmd_data[65], not one" % len(found))
    text = pattern.sub(lambda m: "%sINVx2_ASAP7_75t_%s%s" % (m.group(1), m.group(3), m.group(4)), text)
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print("eco_one_more_cell: the buffer of cmd_data[65] is an inverter in %s" % sys.argv[2])


if __name__ == "__main__":
    main()
