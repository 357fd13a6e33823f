"""usage: move_cell.py DEF GDS OUT_DIR"""

import os
import re
import sys

import klayout.db as db

# a spare inverter of the equalizer band, one site east
CELL = "spare_equalizer_0_inv_0"
SITE = 480


def move_def(source, target):
    placed = re.compile(r"^(\s*- " + re.escape(CELL) + r" \S+ .*\+ PLACED \( )(-?\d+)( -?\d+ \).*)$")
    moved = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            found = placed.match(line)
            if found:
                line = f"{found.group(1)}{int(found.group(2)) + SITE}{found.group(3)}\n"
                moved += 1
            out.write(line)
    return moved


# the merged GDS keeps each DEF instance name as property 1 of its placement
def move_gds(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    found = [instance for instance in top.each_inst() if instance.property(1) == CELL]
    for instance in found:
        instance.transform(db.Trans(SITE, 0))
    layout.write(target)
    return len(found)


def main():
    def_path, gds_path, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    moved = move_def(def_path, os.path.join(out, "moved.def"))
    if moved != 1:
        sys.exit(f"move_cell: {moved} placements of {CELL} in {def_path}")
    moved = move_gds(gds_path, os.path.join(out, "moved.gds"))
    if moved != 1:
        sys.exit(f"move_cell: {moved} placements of {CELL} in {gds_path}")
    print(f"move_cell: {CELL} moved by {SITE} database units in {out}/moved.def and moved.gds")


if __name__ == "__main__":
    main()
