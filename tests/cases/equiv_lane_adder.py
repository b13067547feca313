#!/usr/bin/env python3
# ============================================================================
# equiv_lane_adder.py : routed netlist with one lane adder cell inverted
# ============================================================================
# The equivalence proof must find the netlist that this writes unequal. The
# first XOR2 or XNOR2 cell of lane 0 whose output feeds a full adder or a
# majority cell of the same lane (the SATD adder tree) becomes its
# complement, the same size and threshold voltage.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: equiv_lane_adder.py ROUTED_NETLIST OUTPUT")
source, target = sys.argv[1:]
text = open(source).read()

lane = r"\u_rate.g_lane[0].u_lane."
cell = re.compile(r"(?m)^(\s*)(\w+)\s+(\\\S+)\s+\((.*?)\);", re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\?\S+?)\s*\)")

# Adder tree inputs of the lane
adder_inputs = set()
for match in cell.finditer(text):
    kind, name = match.group(2), match.group(3)
    if name.startswith(lane) and re.match(r"(FAx|MAJx)", kind):
        for port, net in pin.findall(match.group(4)):
            if port in ("A", "B", "CI", "C"):
                adder_inputs.add(net)

for match in cell.finditer(text):
    kind, name = match.group(2), match.group(3)
    swapped = re.sub(r"^XOR2", "XNOR2", kind) if kind.startswith("XOR2") else re.sub(r"^XNOR2", "XOR2", kind)
    if not name.startswith(lane) or swapped == kind:
        continue
    outputs = [net for port, net in pin.findall(match.group(4)) if port == "Y"]
    if outputs and outputs[0] in adder_inputs:
        start = match.start(2)
        text = text[:start] + swapped + text[start + len(kind):]
        open(target, "w").write(text)
        print(f"{name.strip()}: {kind} made {swapped}, output {outputs[0]} into the lane's adder tree")
        sys.exit(0)

sys.exit("equiv_lane_adder.py: no XOR2 or XNOR2 cell of lane 0 feeds its adder tree")
