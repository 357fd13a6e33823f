#!/usr/bin/env python3
"""Counts what a layout change kept of its start, from the two DEF files.

Usage: eco_frozen.py START.def FINAL.def OUT_DIR

Cells are compared by name (fill aside): added, removed, resized (another master) and moved
(another place or orientation). A signal net is rerouted where its wiring differs in any shape or
via, and new where the start lacks it. OUT_DIR gets frozen_figures.txt and one list of names for
each figure.
"""

import re
import sys
from pathlib import Path

FILL = re.compile(r"^sg13g2_fill_\d+$")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            fields = text.split()
            if fields[0] != "-":
                continue
            name = fields[1]
            if section == "components":
                master = fields[2]
                if FILL.match(master):
                    continue
                found = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                cells[name] = (master, found.groups()[1:] if found else None)
            else:
                routed = text.find("+ ROUTED")
                wiring = text[routed:] if routed >= 0 else ""
                wiring = re.sub(r"\s*\+ (USE|SOURCE|WEIGHT|NONDEFAULTRULE|SHAPE)\s+\S+", "", wiring)
                nets[name] = " ".join(wiring.split())
    return cells, nets


def main():
    start_path, final_path, out = sys.argv[1:4]
    out = Path(out)
    start_cells, start_nets = read_def(start_path)
    final_cells, final_nets = read_def(final_path)
    lists = {
        "cells_added": sorted(set(final_cells) - set(start_cells)),
        "cells_removed": sorted(set(start_cells) - set(final_cells)),
        "cells_resized": sorted(n for n in set(start_cells) & set(final_cells)
                                if start_cells[n][0] != final_cells[n][0]),
        "cells_moved": sorted(n for n in set(start_cells) & set(final_cells)
                              if start_cells[n][0] == final_cells[n][0] and start_cells[n][1] != final_cells[n][1]),
        "nets_rerouted": sorted(n for n in set(start_nets) & set(final_nets) if start_nets[n] != final_nets[n]),
        "nets_new": sorted(set(final_nets) - set(start_nets)),
        "nets_removed": sorted(set(start_nets) - set(final_nets)),
    }
    with open(out / "frozen_figures.txt", "w") as figures:
        for name, names in lists.items():
            figures.write(f"{name} {len(names)}\n")
            with open(out / f"frozen_{name}.txt", "w") as listing:
                for item in names:
                    listing.write(item.replace("\\", "") + "\n")
    print(" ".join(f"{name} {len(names)}" for name, names in lists.items()))


if __name__ == "__main__":
    main()
