#!/usr/bin/env python3
"""Splices the routed wires of the listed nets into a DEF.

Each listed net's entry in the NETS section of the base DEF, which must
carry no wiring, is replaced by its entry in the routed DEF. A listed net
with a single pin, such as a tie cell's net that has lost its loads, has no
wires in either and is kept as it is. Every other line
of the base DEF is kept as it is. A via that the new wires use and that the
base DEF lacks is added to its VIAS section.

Usage: def_splice.py BASE_DEF ROUTED_DEF NET_LIST OUT_DEF
"""

import re
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    if start is None:
        sys.exit(f"def_splice: {name} missing")
    end = lines.index(f"END {name}", start)
    return start, end


def net_entries(lines, start, end):
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s+- (\S+) ", lines[index])
        if not match:
            sys.exit(f"def_splice: unparsed line {index + 1}: {lines[index][:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return entries


def pins(entry):
    text = " ".join(entry).split("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def via_entries(lines, start, end):
    vias = {}
    for line in lines[start + 1:end]:
        match = re.match(r"\s+- (\S+) ", line)
        if not match:
            sys.exit(f"def_splice: unparsed via line: {line[:80]}")
        vias[match.group(1)] = line
    return vias


def main():
    base_path, routed_path, list_path, out_path = sys.argv[1:5]
    base = read_lines(base_path)
    routed = read_lines(routed_path)
    names = [line.strip() for line in read_lines(list_path) if line.strip()]
    if not names:
        sys.exit("def_splice: no nets listed")

    base_nets = net_entries(base, *section(base, "NETS"))
    routed_nets = net_entries(routed, *section(routed, "NETS"))
    replacements = {}
    used_vias = set()
    for name in names:
        if name not in base_nets or name not in routed_nets:
            sys.exit(f"def_splice: net {name} missing from a DEF")
        first, last = base_nets[name]
        if any("ROUTED" in line for line in base[first:last]):
            sys.exit(f"def_splice: net {name} is still routed in the base DEF")
        first_routed, last_routed = routed_nets[name]
        entry = routed[first_routed:last_routed]
        if len(pins(entry)) < 2:
            continue
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"def_splice: net {name} has no wires in the routed DEF")
        if pins(entry) != pins(base[first:last]):
            sys.exit(f"def_splice: net {name} has other pins in the routed DEF")
        replacements[first] = (last, entry)
        for line in entry:
            for token in line.split():
                used_vias.add(token)

    base_via_start, base_via_end = section(base, "VIAS")
    base_vias = via_entries(base, base_via_start, base_via_end)
    routed_vias = via_entries(routed, *section(routed, "VIAS"))
    added_vias = [routed_vias[name] for name in sorted(used_vias & set(routed_vias)) if name not in base_vias]

    out = []
    index = 0
    while index < len(base):
        if index in replacements:
            last, entry = replacements[index]
            out.extend(entry)
            index = last
            continue
        if index == base_via_start and added_vias:
            out.append(f"VIAS {len(base_vias) + len(added_vias)} ;")
        elif index == base_via_end and added_vias:
            out.extend(added_vias)
            out.append(base[index])
        else:
            out.append(base[index])
        index += 1

    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    print(f"def_splice: {len(replacements)} of {len(names)} nets spliced, {len(added_vias)} vias added")


if __name__ == "__main__":
    main()
