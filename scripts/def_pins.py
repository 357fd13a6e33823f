#!/usr/bin/env python3
"""Signal pins of a DEF as a table for the floorplan: name, layer, centre x and y, width and height in um."""

import re
import sys


def main():
    def_path, out_path = sys.argv[1:3]
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"def_pins: {def_path} has no units or no PINS section")
    scale = float(units.group(1))
    rows = []
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            if entry:
                sys.exit(f"def_pins: entry not understood: {entry[:80]}")
            continue
        if re.search(r"\+ USE (POWER|GROUND)", entry) or "+ SPECIAL" in entry:
            continue
        found = re.match(r"- (\S+) \+ NET \S+ .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) "
                         r".*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not found:
            sys.exit(f"def_pins: pin not understood: {entry[:120]}")
        name, layer, xl, yl, xh, yh, x, y, orient = found.groups()
        xl, yl, xh, yh, x, y = (int(v) / scale for v in (xl, yl, xh, yh, x, y))
        if orient != "N":
            sys.exit(f"def_pins: pin {name} has orientation {orient}, which the table does not turn")
        rows.append(f"{name}\t{layer}\t{x + (xl + xh) / 2:.3f}\t{y + (yl + yh) / 2:.3f}\t{xh - xl:.3f}\t{yh - yl:.3f}")
    if not rows:
        sys.exit(f"def_pins: {def_path} has no signal pins")
    with open(out_path, "w") as out:
        out.write("\n".join(rows) + "\n")
    print(f"def_pins: {len(rows)} pins")


if __name__ == "__main__":
    main()
