#!/usr/bin/env python3
"""Endpoint slacks from scripts/endpoint_slack.tcl, counted by path class.

Usage: endpoint_classes.py TABLE [TABLE ...]

Each table is one mode at one corner. A path is classed by its ends: a read
of a memory (by macro), a path from a memory's read register into its
fan-out, a macro input, a regional gate's enable, a port, or else by the
unit that holds its endpoint. The table gives, per class, the endpoints below
0, those below the table's bound, and the worst slack.
"""

import re
import sys

MACRO = re.compile(r"^(u_\w+(?:\.u_eqs)?)\.u_macro/")
READ_REGISTER = re.compile(r"^(u_\w+(?:\.u_eqs)?)\.rdata\[")
UNITS = [
    ("MAC products and accumulators", re.compile(r"^g_mac\[")),
    ("update lanes", re.compile(r"^g_update\[")),
    ("DCD control", re.compile(r"^u_dcd")),
    ("equalizer and resampler", re.compile(r"^u_eq_region")),
    ("sequencer", re.compile(r"^u_sequencer")),
    ("FIFOs, settings, register port", re.compile(r"^u_(fe_fifo|symbol_fifo|settings|reg_port|rst_)")),
]


def path_class(start, end):
    found = MACRO.match(start)
    if found:
        return f"read of {found.group(1)}"
    found = READ_REGISTER.match(start)
    if found:
        return f"fan-out of {found.group(1)} read registers"
    found = MACRO.match(end)
    if found:
        return f"input of {found.group(1)}"
    if re.match(r"^u_cg_\w+\.u_cell/GATE$", end):
        return "regional gate enables"
    if "/" not in start or "/" not in end:
        return "ports"
    for name, pattern in UNITS:
        if pattern.match(end):
            return name
    return "other logic"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for table in sys.argv[1:]:
        classes = {}
        with open(table) as rows:
            header = rows.readline().rstrip("\n").split("\t")
            if header[:3] != ["slack", "start", "end"]:
                sys.exit(f"endpoint_classes: {table} is not an endpoint table")
            for number, line in enumerate(rows, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    sys.exit(f"endpoint_classes: {table} line {number} not understood")
                slack = float(fields[0])
                entry = classes.setdefault(path_class(fields[1], fields[2]), [0, 0, slack])
                entry[0] += slack < 0
                entry[1] += 1
                entry[2] = min(entry[2], slack)
        print(f"{table}")
        print(f"  {'class':40s} {'failing':>8s} {'listed':>8s} {'worst ns':>9s}")
        for name, (failing, listed, worst) in sorted(classes.items(), key=lambda item: item[1][2]):
            print(f"  {name:40s} {failing:8d} {listed:8d} {worst:9.3f}")
        if not classes:
            print("  no endpoint below the bound")


if __name__ == "__main__":
    main()
