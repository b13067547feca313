#!/usr/bin/env python3
# ============================================================================
# eco_settled_copy.py : ECO'd netlist with held_rate_ref settled at 0
# ============================================================================
"""Replace the ECO's flop by the value it holds with cmd_data[64] at 0.

The flop takes cmd_data[64] through buffers alone, which the script checks,
so with the bit held at 0 it holds 0 once it has been clocked, and its QN is
1. The copy drives that net from a tie cell instead, so that the copy has the
registers of release 1.4 alone and can be proved against it register by
register.
"""

import re
import sys

FLOP = r"\\u_search\.u_command\.held_rate_ref\$_DFF_P_"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_settled_copy.py NETLIST OUT")
    text = open(sys.argv[1]).read()
    pattern = re.compile(r"^\s*SDFH\w+\s+" + FLOP + r"\s*\((.*?)\);\s*$", re.M | re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit("eco_settled_copy: %d instances of held_rate_ref, not one" % len(found))
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found[0]))
    output = pins.get("QN", "").strip()

    # D back to the port through buffers
    drivers = {}
    for cell, body in re.findall(r"^\s*(BUF\w+|HB\w+)\s+\S+\s*\((.*?)\);\s*$", text, re.M | re.S):
        buffer_pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        drivers[buffer_pins.get("Y", "").strip()] = buffer_pins.get("A", "").strip()
    net = pins.get("D", "").strip()
    for _ in range(16):
        if net == "cmd_data[64]" or net not in drivers:
            break
        net = drivers[net]
    if net != "cmd_data[64]":
        sys.exit("eco_settled_copy: held_rate_ref/D is not cmd_data[64] through buffers (reached %s)" % net)
    if not output:
        sys.exit("eco_settled_copy: held_rate_ref has no QN net")
    text = pattern.sub(" TIEHIx1_ASAP7_75t_R eco_rate_ref_settled (.H(%s));" % output, text)
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print("eco_settled_copy: held_rate_ref replaced by a tie high on %s in %s" % (output, sys.argv[2]))


if __name__ == "__main__":
    main()
