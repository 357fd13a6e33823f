"""usage: gds_merge.py DEF TOP MAP OUT.gds --lef LEF... --gds GDS..."""

import argparse
import os
import sys

import klayout.db as db


def fail(message):
    sys.stderr.write(f"gds merge: {message}\n")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("top")
    parser.add_argument("map_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    arguments = parser.parse_args()

    # every LEF by its full path, so that nothing is looked up beside the DEF
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.abspath(arguments.map_file)
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
    lefdef.read_lef_with_def = False
    lefdef.dbu = 0.001
    lefdef.produce_net_names = True
    lefdef.produce_inst_names = True
    lefdef.produce_via_geometry = True
    lefdef.produce_pins = True
    lefdef.produce_lef_pins = True
    lefdef.produce_labels = True
    lefdef.produce_lef_labels = True
    lefdef.produce_routing = True
    lefdef.produce_special_routing = True
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False
    lefdef.via_cellname_prefix = "VIA_"
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.def_file} has no cell {arguments.top}")

    # cells of the kit's libraries take their drawn layout in place of the LEF view
    library_cells = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
    for cell in layout.each_cell():
        if cell.name in library_cells and cell.cell_index() != top.cell_index():
            cell.clear()
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in arguments.gds:
        layout.read(path, gds_options)

    # only the design's tree is written; a used cell without a drawn layout is an error
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)
    missing = [cell.name for cell in merged.each_cell() if cell.name != arguments.top
               and not cell.name.startswith("VIA_") and cell.name not in library_cells]
    if missing:
        fail(f"cells from the LEF views alone: {' '.join(sorted(missing)[:20])}")
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    merged.write(arguments.out, save)
    print(f"gds merge: {arguments.out}, {merged.cells()} cells, top {arguments.top}")


if __name__ == "__main__":
    main()
