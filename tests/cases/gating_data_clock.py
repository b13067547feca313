#!/usr/bin/env python3
# ============================================================================
# gating_data_clock.py : clocks one flop of a netlist from a data net
# ============================================================================
# The first scan flop takes the net on its own D pin as its clock, so the
# gating classification must fail on it: that net is driven by logic, not
# by a clock port, a buffer, an inverter or a clock gate.

import re
import sys

netlist, output = sys.argv[1], sys.argv[2]
with open(netlist) as handle:
    text = handle.read()

match = re.search(r"\n\s*SDFH\w+\s+(\\\S+\s|\S+)\s*\(([^;]*)\);", text)
if not match:
    sys.exit("gating_data_clock: no scan flop in %s" % netlist)
statement = match.group(2)
data = re.search(r"\.D\((\\\S+\s|[^()\s]+)\s*\)", statement)
clock = re.search(r"\.CLK\((\\\S+\s|[^()\s]+)\s*\)", statement)
if not data or not clock:
    sys.exit("gating_data_clock: flop %s has no D or CLK connection" % match.group(1).strip())
changed = statement.replace(clock.group(0), ".CLK(%s)" % data.group(1), 1)

with open(output, "w") as handle:
    handle.write(text[:match.start(2)] + changed + text[match.end(2):])
print("gating_data_clock: %s clocked from %s" % (match.group(1).strip(), data.group(1).strip()))
