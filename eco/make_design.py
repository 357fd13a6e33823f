#!/usr/bin/env python3
"""Writes the design description of the patched copy to standard output.

The copy's own design.json names its files relative to the copy. Sign-off runs
from the project's root, so every file and data path is prefixed with the
copy's folder, and each bench run is told where the copy's vectors lie.

Usage: make_design.py SOURCE_DIR VECTORS_DIR
"""

import json
import sys
from pathlib import Path


def main():
    source, vectors = sys.argv[1], sys.argv[2]
    design = json.loads(Path(source, "design.json").read_text())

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
