#!/usr/bin/env python3
"""Compares the die area and the signal pins of a layout with those of a reference layout.

Usage: compare_pins.py REFERENCE.def LAYOUT.def

Each pin must have the same layer, place and size, so that the pins keep their
order along every edge. Every difference is listed, and any fails.
"""

import re
import subprocess
import sys
import tempfile
from pathlib import Path


def read(path, work):
    text = Path(path).read_text()
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not die:
        sys.exit(f"compare_pins: {path} has no DIEAREA")
    table = Path(work, Path(path).name + ".pins")
    script = Path(__file__).with_name("def_pins.py")
    if subprocess.run([sys.executable, str(script), path, str(table)], stdout=subprocess.DEVNULL).returncode:
        sys.exit(f"compare_pins: the pins of {path} can't be read")
    pins = {}
    for line in table.read_text().splitlines():
        name, *shape = line.split("\t")
        pins[name] = shape
    return die.group(1), pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with tempfile.TemporaryDirectory() as work:
        reference_die, reference = read(sys.argv[1], work)
        die, pins = read(sys.argv[2], work)
    faults = []
    if die != reference_die:
        faults.append(f"die area {die}, reference {reference_die}")
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} missing")
        elif name not in reference:
            faults.append(f"pin {name} not in the reference")
        elif pins[name] != reference[name]:
            faults.append(f"pin {name} at {' '.join(pins[name])}, reference {' '.join(reference[name])}")
    for fault in faults:
        print(f"compare_pins: {fault}")
    if faults:
        print(f"compare_pins: {sys.argv[2]} differs from {sys.argv[1]} in {len(faults)} places")
        return 1
    print(f"compare_pins: die area and {len(pins)} pins equal to {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
