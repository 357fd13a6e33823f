"""usage: make_faults.py GOOD.gds TOP OUT_DIR"""

import os
import sys

import klayout.db as db

MOVED_CELL = "spare_equalizer_1_mux_0"


def add_box(good, top, layer, target):
    layout = db.Layout()
    layout.read(good)
    cell = layout.cell(top)
    center = cell.bbox().center()
    cell.shapes(layout.layer(layer, 0)).insert(db.Box(center.x, center.y, center.x + 2000, center.y + 10000))
    layout.write(target)


def main():
    good, top, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)

    # one wire on Metal5, and one on Metal2, which the change may use
    add_box(good, top, 67, os.path.join(out, "metal5.gds"))
    add_box(good, top, 10, os.path.join(out, "metal2.gds"))

    # a spare multiplexer moved two sites east, found by the instance name that the merge keeps
    layout = db.Layout()
    layout.read(good)
    found = [instance for instance in layout.cell(top).each_inst() if instance.property(1) == MOVED_CELL]
    if len(found) != 1:
        sys.exit(f"make_faults: {len(found)} placements of {MOVED_CELL}")
    found[0].transform(db.Trans(960, 0))
    layout.write(os.path.join(out, "moved_cell.gds"))


if __name__ == "__main__":
    main()
