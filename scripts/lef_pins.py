#!/usr/bin/env python3
"""Signal pins of a block's LEF abstract as a table for the floorplan, in the form that def_pins.py writes:
name, layer, centre x and y, width and height in um."""

import re
import sys


def main():
    lef_path, out_path = sys.argv[1:3]
    text = open(lef_path).read()
    rows = []
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = found.groups()
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        ports = re.findall(r"PORT\n(.*?)END", body, re.S)
        if len(ports) != 1:
            sys.exit(f"lef_pins: pin {name} has {len(ports)} ports, where the table takes one")
        shapes = re.findall(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", ports[0])
        if len(shapes) != 1 or len(re.findall(r"RECT", ports[0])) != 1:
            sys.exit(f"lef_pins: pin {name} is not one rectangle on one layer")
        layer, xl, yl, xh, yh = shapes[0]
        xl, yl, xh, yh = (float(v) for v in (xl, yl, xh, yh))
        rows.append(f"{name}\t{layer}\t{(xl + xh) / 2:.3f}\t{(yl + yh) / 2:.3f}\t{xh - xl:.3f}\t{yh - yl:.3f}")
    if not rows:
        sys.exit(f"lef_pins: {lef_path} has no signal pins")
    with open(out_path, "w") as out:
        out.write("\n".join(rows) + "\n")
    print(f"lef_pins: {len(rows)} pins")


if __name__ == "__main__":
    main()
