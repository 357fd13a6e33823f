"""usage: make_faults.py GOOD.gds TOP OUT_DIR"""

import os
import sys

import klayout.db as db


def main():
    good, top, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)

    # a strap across the die on TopMetal2
    layout = db.Layout()
    layout.read(good)
    cell = layout.cell(top)
    box = cell.bbox()
    strap = db.Box(box.left, box.center().y - 2000, box.right, box.center().y + 2000)
    cell.shapes(layout.layer(134, 0)).insert(strap)
    layout.write(os.path.join(out, "topmetal2.gds"))

    # the top cell under another name
    layout = db.Layout()
    layout.read(good)
    layout.rename_cell(layout.cell(top).cell_index(), top + "_copy")
    layout.write(os.path.join(out, "renamed_top.gds"))


if __name__ == "__main__":
    main()
