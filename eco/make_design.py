#!/usr/bin/env python3
"""Writes the design description of the patched copy to standard output.

The copy's own design.json names its files relative to the copy. Sign-off runs
from the project's root, so every file and data path is prefixed with the
copy's folder, and each bench run is told where the copy's vectors lie.

A speed grade gives its clocks' periods as CLOCK=PERIOD words after the
folders, each named clock's period and target being set to that period, and
its functional constraints as sdc=FILE.

Usage: make_design.py SOURCE_DIR VECTORS_DIR [CLOCK=PERIOD ...] [sdc=FILE]
"""

import json
import sys
from pathlib import Path


def main():
    source, vectors = sys.argv[1], sys.argv[2]
    periods = dict(word.split("=") for word in sys.argv[3:])
    sdc = periods.pop("sdc", None)
    design = json.loads(Path(source, "design.json").read_text())

    if sdc:
        design["flow"]["sdc"] = [sdc]

    for clock in design["clocks"]:
        if clock["port"] in periods:
            period = float(periods.pop(clock["port"]))
            clock["period_ns"] = period
            clock["target_ns"] = period
    if periods:
        sys.exit(f"make_design.py: no clock {', '.join(periods)} in {source}/design.json")

    design["files"] = [f"{source}/{name}" for name in design["files"]]
    design["inc"] = [f"{source}/{name}" for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [f"{source}/{name}" for name in bench["files"]]
    bench["inc"] = [f"{source}/{name}" for name in bench["inc"]]
    bench["data"] = [f"{source}/{name}" for name in bench["data"]]
    bench["plusargs"] = [f"{args} +vectors={vectors}/" for args in bench["plusargs"]]
    design["model"] = f"{source}/{design['model']}"

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
