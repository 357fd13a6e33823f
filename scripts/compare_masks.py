"""usage: compare_masks.py FIRST.gds SECOND.gds --allow LAYER...

LAYER is a kit layer name (Metal2.drawing, Metal2.pin) or a GDS layer and datatype (10/0). The
comparison fails when a layer outside the list differs or when the kit cells placed in the top cell
differ."""

import argparse
import collections
import re
import sys

from layout_fingerprint import FingerprintError, GdsLayers, kit_layer_names, layer_name, read_gds


def allowed_layers(words, names):
    numbers = {name: number for number, name in names.items()}
    allowed = set()
    for word in words:
        found = re.fullmatch(r"(\d+)/(\d+)", word)
        if found:
            allowed.add((int(found.group(1)), int(found.group(2))))
        elif word in numbers:
            allowed.add(numbers[word])
        else:
            raise FingerprintError(f"{word} is no layer of the kit")
    return allowed


def shape_counts(lines, counts):
    total = 0
    for line, repeat in lines.items():
        total += repeat * (counts[line.split(" ", 2)[1]] if line.startswith("I ") else 1)
    return total


# Each layer is compared as two multisets of the top cell's items: its own shapes, normalized as in
# the fingerprint (polygons in top-cell coordinates), and its placed cells, each as that cell's
# digest on the layer and its placement. Equal multisets mean equal geometry, and the items that
# differ give the shapes only in one file. Shapes are compared, not merged area, so a wire redrawn
# in two pieces over the same area counts as changed. A region XOR of the flattened layers was not
# used because the memories give millions of shapes on each base layer once flattened.
def compare_layer(first, second, number):
    first_count, first_digest = first.top_summary(number)
    second_count, second_digest = second.top_summary(number)
    if (first_count, first_digest) == (second_count, second_digest):
        return 0, 0
    first_lines = collections.Counter(first.top_items(number)[1])
    second_lines = collections.Counter(second.top_items(number)[1])
    return (shape_counts(first_lines - second_lines, first.cell_counts(number)),
            shape_counts(second_lines - first_lines, second.cell_counts(number)))


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--allow", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        names = kit_layer_names()
        allowed = allowed_layers(arguments.allow, names)
        first = GdsLayers(*read_gds(arguments.first))
        second = GdsLayers(*read_gds(arguments.second))
    except FingerprintError as error:
        print(f"masks: {error}")
        return 1

    faults = []
    for layers, path in ((first, arguments.first), (second, arguments.second)):
        if not any(layers.top_summary(number)[0] for number in layers.layers):
            faults.append(f"{path} has no shapes")
    if (first.top.name, first.layout.dbu) != (second.top.name, second.layout.dbu):
        faults.append(f"top cell and unit differ: {first.top.name} {first.layout.dbu:g}, "
                      f"{second.top.name} {second.layout.dbu:g}")

    # layers
    rows = []
    changed = []
    for number in sorted(set(first.layers) | set(second.layers)):
        if first.top_summary(number)[0] == 0 and second.top_summary(number)[0] == 0:
            continue
        only_first, only_second = compare_layer(first, second, number)
        name = layer_name(names, number)
        label = f"{name} ({number[0]}/{number[1]})"
        differs = only_first or only_second
        rows.append((name, f"{number[0]}/{number[1]}", only_first, only_second, "yes" if differs else "no"))
        if differs:
            changed.append(name)
            if number not in allowed:
                faults.append(f"{label} changed, not among the allowed layers")

    # kit cells
    first_cells = collections.Counter(first.kit_cells())
    second_cells = collections.Counter(second.kit_cells())
    kit_first = sum((first_cells - second_cells).values())
    kit_second = sum((second_cells - first_cells).values())
    rows.append(("kit cells", "-", kit_first, kit_second, "yes" if kit_first or kit_second else "no"))
    if kit_first or kit_second:
        faults.append(f"kit cell placements differ: {kit_first} only in the first, "
                      f"{kit_second} only in the second")

    print(f"{'layer':<22} {'number':<8} {'only in first':>14} {'only in second':>15}  changed")
    for name, number, only_first, only_second, differs in rows:
        print(f"{name:<22} {number:<8} {only_first:>14} {only_second:>15}  {differs}")
    print(f"changed layers: {' '.join(changed) or 'none'}")
    for fault in faults:
        print(f"masks: {fault}")
    if faults:
        print(f"masks: FAIL, {arguments.second} against {arguments.first}")
        return 1
    print(f"masks: PASS, {arguments.second} against {arguments.first} changes allowed layers only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
