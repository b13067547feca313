#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
"""Exit 0 only if every check passes; any unreadable input is a failure."""

import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def def_statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return None
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA(.*?);", text, re.M | re.S)
        if not units or not die:
            raise ValueError("DEF has no UNITS or DIEAREA")
        self.dbu = float(units.group(1))
        self.die = [(int(x) / self.dbu, int(y) / self.dbu)
                    for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

        self.rows = []
        for match in re.finditer(r"^ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            name, x, y, count_x, count_y, step_x, step_y = match.groups()
            x, y = int(x) / self.dbu, int(y) / self.dbu
            width = int(count_x) * int(step_x) / self.dbu
            self.rows.append((name, x, y, x + width, int(count_y)))

        self.components = {}
        for item in def_statements(text, "COMPONENTS") or []:
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
            if not match:
                raise ValueError("unparsed component: %s" % item[:80])
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[name] = (master, location)

        self.pins = {}
        for item in def_statements(text, "PINS") or []:
            name = re.match(r"-\s+(\S+)", item).group(1)
            net = re.search(r"\+\s+NET\s+(\S+)", item)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
            special = "+ SPECIAL" in item
            shape = None
            if layer and place:
                x, y = int(place.group(1)), int(place.group(2))
                corners = [int(value) for value in layer.groups()[1:]]
                # Pin shapes are given about the origin and turned with it
                if place.group(3) in ("N", "S", "FN", "FS"):
                    xs = (x + corners[0], x + corners[2])
                    ys = (y + corners[1], y + corners[3])
                else:
                    xs = (x + corners[1], x + corners[3])
                    ys = (y + corners[0], y + corners[2])
                shape = (min(xs) / self.dbu, min(ys) / self.dbu, max(xs) / self.dbu, max(ys) / self.dbu)
            self.pins[name] = {"net": net.group(1) if net else None, "layer": layer.group(1) if layer else None,
                               "shape": shape, "special": special}

        self.special_layers = set()
        self.special_boxes = []
        for item in def_statements(text, "SPECIALNETS") or []:
            for match in re.finditer(r"(?:NEW|ROUTED|FIXED|COVER|SHIELD)\s+(\S+)\s+(\d+)[^(]*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)",
                                     item):
                layer, width, points = match.groups()
                self.special_layers.add(layer)
                coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
                last = None
                for x, y in coordinates:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    half = int(width) / 2
                    if last is not None:
                        self.special_boxes.append((layer, (min(x, last[0]) - half) / self.dbu,
                                                   (min(y, last[1]) - half) / self.dbu,
                                                   (max(x, last[0]) + half) / self.dbu,
                                                   (max(y, last[1]) + half) / self.dbu))
                    last = (x, y)

        nets = def_statements(text, "NETS")
        if nets is None:
            raise ValueError("DEF has no NETS section")
        self.net_pins = {}
        self.pin_net = {}
        self.net_layers = {}
        for item in nets:
            name = re.match(r"-\s+(\S+)", item).group(1)
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
            self.net_pins[name] = connections
            for component, pin in connections:
                self.pin_net[(component, pin)] = name
            self.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", item))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


class Result:
    def __init__(self):
        self.failures = 0

    def report(self, check, passed, detail):
        print("%s %-20s %s" % ("PASS" if passed else "FAIL", check, detail))
        if not passed:
            self.failures += 1


def layer_index(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else None


def outline_corner(design):
    xs = [x for x, _ in design.die]
    ys = [y for _, y in design.die]
    inner = [(x, y) for x, y in design.die if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    return (min(xs), min(ys), max(xs), max(ys)), inner


def overlaps_notch(box, corner, bounds, slack=1e-3):
    x0, y0, x1, y1 = box
    return x1 > corner[0] + slack and y1 > corner[1] + slack and x0 < bounds[2] and y0 < bounds[3]


def check_outline(design, settings, result):
    bounds, inner = outline_corner(design)
    width = float(settings["DIE_WIDTH"])
    height = float(settings["DIE_HEIGHT"])
    size_ok = abs(bounds[2] - width) < 0.01 and abs(bounds[3] - height) < 0.01
    shape_ok = len(design.die) == 6 and len(inner) == 1
    if shape_ok:
        shape_ok = abs(inner[0][0] - width / 2) < 0.01 and abs(inner[0][1] - height / 2) < 0.01
    result.report("outline", size_ok and shape_ok,
                  "die %.3f x %.3f um with %d vertices, config %.3f x %.3f" %
                  (bounds[2], bounds[3], len(design.die), width, height))
    return bounds, inner[0] if len(inner) == 1 else None


def component_box(design, sizes, name):
    master, location = design.components[name]
    if location is None or master not in sizes:
        return None
    width, height = sizes[master]
    if location[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def check_notch(design, sizes, bounds, corner, result):
    if corner is None:
        result.report("notch", False, "no notch corner in the outline")
        return
    inside = []
    for name in design.components:
        box = component_box(design, sizes, name)
        if box is None:
            inside.append(name + " (unplaced or unknown master)")
        elif overlaps_notch(box, corner, bounds):
            inside.append(name)
    for name, x0, y0, x1, _ in design.rows:
        if overlaps_notch((x0, y0, x1, y0 + 0.27), corner, bounds):
            inside.append("row " + name)
    for name, pin in design.pins.items():
        if pin["shape"] and overlaps_notch(pin["shape"], corner, bounds):
            inside.append("pin " + name)
    for layer, x0, y0, x1, y1 in design.special_boxes:
        if overlaps_notch((x0, y0, x1, y1), corner, bounds):
            inside.append("strap on %s at (%.2f, %.2f)" % (layer, x0, y0))
    result.report("notch", not inside, "%d objects in the notch%s" %
                  (len(inside), (", first " + inside[0]) if inside else ""))


def check_utilization(design, sizes, settings, band, result):
    row_area = sum((x1 - x0) * 0.27 * count for _, x0, _, x1, count in design.rows)
    cell_area = 0.0
    for master, _ in design.components.values():
        if master.startswith(("FILL", "DECAP")) or master == "fakeram_256x64":
            continue
        if master not in sizes:
            result.report("utilization", False, "no LEF size for master %s" % master)
            return
        cell_area += sizes[master][0] * sizes[master][1]
    target = float(settings["UTILIZATION_TARGET"])
    low, high = target - band[0], target + band[1]
    value = 100.0 * cell_area / row_area if row_area else 0.0
    result.report("utilization", row_area > 0 and low <= value <= high,
                  "%.1f%% of %.1f um2 free area, band %.1f to %.1f" % (value, row_area, low, high))


def check_pins(design, bounds, corner, result):
    tolerance = 0.05
    notch_tolerance = tolerance
    wrong = []
    expected = 0
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        base = name.split("[")[0]
        box = pin["shape"]
        if box is None:
            wrong.append(name + " unplaced")
            continue
        if base.startswith("ref_"):
            side = "notch"
            on_side = corner is not None and (
                (abs(box[1] - corner[1]) < notch_tolerance or abs(box[3] - corner[1]) < notch_tolerance) and box[0] >= corner[0]
                or (abs(box[0] - corner[0]) < notch_tolerance or abs(box[2] - corner[0]) < notch_tolerance) and box[1] >= corner[1])
        elif base.startswith(("org_", "cmd_", "scan_")) or base in ("clk", "rst_n"):
            side = "bottom"
            on_side = abs(box[1] - bounds[1]) < tolerance and corner is not None and box[2] <= corner[0]
        elif base.startswith(("res_", "ring_")):
            side = "left"
            on_side = abs(box[0] - bounds[0]) < tolerance
        else:
            wrong.append(name + " has no assigned edge")
            continue
        expected += 1
        if not on_side:
            wrong.append("%s not on the %s edge" % (name, side))
    result.report("pin_sides", expected > 0 and not wrong, "%d pins, %d misplaced%s" %
                  (expected, len(wrong), (", first " + wrong[0]) if wrong else ""))


def check_macros(design, sizes, bounds, corner, settings, result):
    margin = float(settings["CORE_MARGIN"])
    banks = sorted(name for name, (master, _) in design.components.items() if master == "fakeram_256x64")
    faults = []
    upper = right = 0
    for name in banks:
        box = component_box(design, sizes, name)
        orient = design.components[name][1][2] if box else None
        if box is None:
            faults.append(name + " unplaced")
        elif corner and box[1] >= corner[1]:
            upper += 1
            # R0 is N and MY is FN in DEF
            if orient not in ("N", "FN"):
                faults.append("%s in the upper arm is %s" % (name, orient))
            if abs(box[3] - (bounds[3] - margin)) > 0.1:
                faults.append("%s is not flush with the top core edge" % name)
        elif corner and box[0] >= corner[0] - margin - 0.01:
            right += 1
            # MX is FS and R180 is S in DEF
            if orient not in ("FS", "S"):
                faults.append("%s in the right arm is %s" % (name, orient))
            if abs(box[1] - (bounds[1] + margin)) > 0.1:
                faults.append("%s is not flush with the bottom core edge" % name)
        else:
            faults.append("%s lies in neither arm" % name)
    if (upper, right) != (4, 4):
        faults.append("%d banks in the upper arm and %d in the right arm" % (upper, right))
    result.report("macro_orientation", len(banks) == 8 and not faults, "%d banks, %d faults%s" %
                  (len(banks), len(faults), (", first " + faults[0]) if faults else ""))


def check_taps(design, settings, result):
    reach = float(settings["TAP_REACH"])
    taps = {}
    for master, location in design.components.values():
        if master.startswith("TAPCELL") and location:
            taps.setdefault(round(location[1], 3), []).append(location[0])
    untapped = []
    for name, x0, y, x1, _ in design.rows:
        xs = sorted(x for x in taps.get(round(y, 3), []) if x0 - 1e-3 <= x < x1)
        edges = [x0 - reach] + xs + [x1 + reach]
        if any(right - left > 2 * reach + 0.3 for left, right in zip(edges, edges[1:])):
            untapped.append(name)
    result.report("taps", bool(design.rows) and not untapped, "%d rows, %d untapped segments%s" %
                  (len(design.rows), len(untapped), (", first " + untapped[0]) if untapped else ""))


def check_layers(design, settings, result):
    faults = []
    top = layer_index(settings.get("MAX_ROUTING_LAYER"))
    if top is None or top > 7:
        faults.append("MAX_ROUTING_LAYER is %s" % settings.get("MAX_ROUTING_LAYER"))
    for name, layers in design.net_layers.items():
        high = [layer for layer in layers if layer_index(layer) > 7]
        if high:
            faults.append("net %s on %s" % (name, ",".join(sorted(high))))
    for name, pin in design.pins.items():
        if not pin["special"] and pin["layer"] and layer_index(pin["layer"]) > 7:
            faults.append("pin %s on %s" % (name, pin["layer"]))
    # Via stacks leave short landing shapes on M3 to M7; only straps count
    straps = {layer for layer, x0, y0, x1, y1 in design.special_boxes if max(x1 - x0, y1 - y0) > 2.0}
    if not straps <= {"M1", "M2", "M8", "M9"}:
        faults.append("supply straps on %s" % ",".join(sorted(straps - {"M1", "M2", "M8", "M9"})))
    result.report("routing_layers", not faults, "%d faults%s" %
                  (len(faults), (", first " + faults[0]) if faults else ""))


def check_scan(design, settings, result):
    chain_count = int(settings["SCAN_CHAINS"])
    through = {"BUF": ("A", "Y", False), "INV": ("A", "Y", True), "HB": ("A", "Y", False),
               "CKINV": ("A", "Y", True)}

    def passes(component):
        master = design.components[component][0]
        # each chain ends on an AND with scan_en, so scan_out is 0 in function
        if component.startswith("scan_out_gate_") and master.startswith("AND2"):
            return ("A", "Y", False)
        for prefix, pins in through.items():
            if master.startswith(prefix):
                return pins
        return None

    # scan_en must reach every SE pin, through buffers and inverter pairs
    enable_pins = set()
    pending = [(design.pins.get("scan_en", {}).get("net"), False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for component, pin in design.net_pins.get(net, []):
            if component == "PIN":
                continue
            pins = passes(component)
            if pins and pin == pins[0]:
                pending.append((design.pin_net.get((component, pins[1])), inverted != pins[2]))
            elif not inverted:
                enable_pins.add((component, pin))
    scan_flops = {name for name, (master, _) in design.components.items() if master.startswith("SDF")}
    missing_enable = [name for name in scan_flops if (name, "SE") not in enable_pins]

    # From a net, the scan inputs and scan_out ports reached through buffers
    def reach(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for component, pin in design.net_pins.get(net, []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif component in scan_flops and pin == "SI":
                    found.append((component, pin))
                else:
                    pins = passes(component)
                    if pins and pin == pins[0]:
                        pending.append(design.pin_net.get((component, pins[1])))
        return found

    lengths = []
    faults = []
    on_chain = set()
    for chain in range(chain_count):
        net = design.pins.get("scan_in[%d]" % chain, {}).get("net")
        length = 0
        last = None
        ended = False
        while net is not None and length <= len(scan_flops):
            targets = reach(net)
            if len(targets) != 1:
                faults.append("chain %d forks or stops after %d flops (%d targets)" % (chain, length, len(targets)))
                break
            component, pin = targets[0]
            if component == "PIN":
                ended = pin == "scan_out[%d]" % chain
                if not ended:
                    faults.append("chain %d ends at %s" % (chain, pin))
                break
            if component in on_chain:
                faults.append("chain %d loops at %s" % (chain, component))
                break
            on_chain.add(component)
            last = component
            length += 1
            net = design.pin_net.get((component, "QN"))
        if not ended:
            faults.append("chain %d does not reach scan_out[%d]" % (chain, chain))
        if last and re.search(r"(sync|rst)_stage1", last):
            faults.append("chain %d ends on %s" % (chain, last))
        lengths.append(length)
    core = lengths[:-1]
    if core and (min(core) == 0 or max(core) - min(core) > 2):
        faults.append("core chains unbalanced: %s" % core)
    if lengths and lengths[-1] == 0:
        faults.append("ring chain is empty")
    off_chain = scan_flops - on_chain
    if off_chain:
        faults.append("%d scan flops on no chain" % len(off_chain))
    if missing_enable:
        faults.append("%d SE pins not on scan_en" % len(missing_enable))
    if not scan_flops:
        faults.append("no scan flops")
    result.report("scan_chains", not faults, "lengths %s%s" %
                  (lengths, (", " + "; ".join(faults[:3])) if faults else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    parser.add_argument("--lef", action="append", default=[], help="extra LEF files")
    parser.add_argument("--band", nargs=2, type=float,
                        help="utilization allowed below and above the target, in points "
                             "(default UTILIZATION_BAND of the settings)")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("FAIL setup               FLOW_HOME is not set")
        return 1
    lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef"))) + args.lef
    try:
        settings = read_config(args.config)
        sizes = read_lef_sizes(lefs)
        design = Design(args.def_file)
        for key in ("DIE_WIDTH", "DIE_HEIGHT", "CORE_MARGIN", "UTILIZATION_TARGET", "UTILIZATION_BAND",
                    "TAP_REACH", "SCAN_CHAINS"):
            if key not in settings:
                raise ValueError("%s is not set in %s" % (key, args.config))
        band = args.band or [float(value) for value in settings["UTILIZATION_BAND"].split()]
        if len(band) != 2:
            raise ValueError("UTILIZATION_BAND needs two values, below and above the target")
    except (OSError, ValueError, AttributeError) as error:
        print("FAIL setup               %s" % error)
        return 1

    result = Result()
    bounds, corner = check_outline(design, settings, result)
    check_notch(design, sizes, bounds, corner, result)
    check_utilization(design, sizes, settings, band, result)
    check_pins(design, bounds, corner, result)
    check_macros(design, sizes, bounds, corner, settings, result)
    check_taps(design, settings, result)
    check_layers(design, settings, result)
    check_scan(design, settings, result)
    print("floorplan check: %s" % ("FAIL" if result.failures else "PASS"))
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
