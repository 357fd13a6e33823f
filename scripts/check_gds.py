"""usage: check_gds.py GDS TOP"""

import sys

import klayout.db as db

# no signal or supply on TopMetal2, nor the vias up to it
FORBIDDEN = {133: "TopVia2", 134: "TopMetal2"}


def main():
    if len(sys.argv) != 3:
        sys.stderr.write(__doc__ + "\n")
        return 1
    path, top = sys.argv[1:]
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"gds check: {path} can't be read: {error}")
        return 1

    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        faults.append(f"top cells {' '.join(tops) or 'none'}, not {top} alone")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in FORBIDDEN:
            continue
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                faults.append(f"{count} shapes on {FORBIDDEN[info.layer]} ({info.layer}/{info.datatype}) in {cell.name}")

    for fault in faults:
        print(f"gds check: {fault}")
    if faults:
        return 1
    print(f"gds check: {path} has top cell {top} and nothing on TopMetal2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
