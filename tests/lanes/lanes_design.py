#!/usr/bin/env python3
"""Writes a design description whose bench runs tell the testbench the
number of MAC lanes.

The testbench derives the specified cycle counts from +mac_lanes, which
is 2 unless given. The copy's top must already have that many lanes as its
default, since a bench run may not override parameters.

Usage: lanes_design.py DESIGN_JSON LANES
"""

import json
import sys
from pathlib import Path


def main():
    design = json.loads(Path(sys.argv[1]).read_text())
    lanes = int(sys.argv[2])
    bench = design["bench"]
    bench["plusargs"] = [f"{args} +mac_lanes={lanes}" for args in bench["plusargs"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
