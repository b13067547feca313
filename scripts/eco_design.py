#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of the patched copy
# ============================================================================
"""Write the design description of an ECO's patched copy.

Every RTL, model and bench file that the source description names under
rtl/, model/ or tb/ is taken from the patched copy instead, and the runs
that the patched testbench adds are appended to the bench's runs.
"""

import argparse
import json
import os
import sys

PATCHED = ("rtl/", "model/", "tb/")


def moved(path, copy):
    if path.startswith(PATCHED):
        target = os.path.join(copy, path)
        if not os.path.isfile(target):
            sys.exit("eco_design: %s is not in the patched copy" % target)
        return target
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--run", action="append", default=[], help="plusargs of an added run")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, args.copy) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.copy) for path in bench["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"], args.copy)

    runs = bench["plusargs"]
    for run in args.run:
        if run in runs:
            sys.exit("eco_design: the run %s is already in %s" % (run, args.source))
        runs.append(run)

    os.makedirs(os.path.dirname(args.target) or ".", exist_ok=True)
    with open(args.target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("eco_design: %s with %d files from %s and %d added runs"
          % (args.target, len(design["files"]), args.copy, len(args.run)))


if __name__ == "__main__":
    main()
