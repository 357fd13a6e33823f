"""usage: layout_fingerprint.py write DEF GDS OUT [--note TEXT]...
       layout_fingerprint.py check DEF GDS FINGERPRINT
       layout_fingerprint.py write-def DEF OUT [--note TEXT]...
       layout_fingerprint.py check-def DEF FINGERPRINT

A fingerprint holds these lines, after comment lines that start with '#':
  cells COUNT SHA256            placed cells of the DEF COMPONENTS section
  gds TOP DBU                   the GDS top cell and its database unit in microns
  kit_cells COUNT SHA256        kit cells placed in the GDS top cell
  layer L/D NAME COUNT SHA256   shapes of one GDS layer and datatype
"""

import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

PLACEMENT = {"PLACED", "FIXED", "FIRM", "COVER"}

# via cells take this prefix in scripts/gds_merge.py; every other cell placed in the top cell is a
# kit cell (standard cell or memory)
VIA_PREFIX = "VIA_"


class FingerprintError(Exception):
    pass


def digest(lines):
    hasher = hashlib.sha256()
    for line in sorted(lines):
        hasher.update(line.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


# def components
def component_line(words, where):
    if len(words) < 4 or words[0] != "-" or words[3] != "+":
        raise FingerprintError(f"{where}: component not understood: {' '.join(words)}")
    name, master = words[1], words[2]
    groups = " ".join(words[4:-1]).split(" + ")
    placement = []
    for group in groups:
        fields = group.split()
        if fields and fields[0] in PLACEMENT:
            if len(fields) != 6 or fields[1] != "(" or fields[4] != ")" or \
                    not re.fullmatch(r"-?\d+", fields[2]) or not re.fullmatch(r"-?\d+", fields[3]):
                raise FingerprintError(f"{where}: placement of {name} not understood: {group}")
            placement.append(" ".join(fields[:1] + fields[2:4] + fields[5:]))
        elif fields == ["UNPLACED"]:
            placement.append("UNPLACED")
    if len(placement) != 1:
        raise FingerprintError(f"{where}: {name} has {len(placement)} placement statements")
    return f"{name} {master} {placement[0]}"


def def_cells(path):
    if not os.path.isfile(path):
        raise FingerprintError(f"{path}: no such file")
    declared = None
    lines = []
    words = []
    with open(path) as source:
        for number, text in enumerate(source, 1):
            fields = text.split()
            if declared is None:
                if fields[:1] == ["COMPONENTS"]:
                    if len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
                        raise FingerprintError(f"{path}:{number}: section header not understood")
                    declared = int(fields[1])
                continue
            if fields[:2] == ["END", "COMPONENTS"]:
                break
            words.extend(fields)
            if words and words[-1] == ";":
                lines.append(component_line(words, f"{path}:{number}"))
                words = []
        else:
            raise FingerprintError(f"{path}: no complete COMPONENTS section")
    if words:
        raise FingerprintError(f"{path}: unterminated component: {' '.join(words[:8])}")
    if not lines:
        raise FingerprintError(f"{path}: COMPONENTS section is empty")
    if len(lines) != declared:
        raise FingerprintError(f"{path}: COMPONENTS declares {declared} cells and lists {len(lines)}")
    return {"cells": f"{len(lines)} {digest(lines)}"}


# kit layer names
def kit_layer_names():
    candidates = []
    if os.environ.get("PDK_ROOT"):
        candidates.append(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    if os.environ.get("FLOW_HOME"):
        candidates.append(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp"))
    for path in candidates:
        if not os.path.isfile(path):
            continue
        try:
            nodes = list(ElementTree.parse(path).getroot().iter("properties"))
        except ElementTree.ParseError as error:
            raise FingerprintError(f"{path}: can't be read: {error}")
        names = {}
        for node in nodes:
            found = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (node.findtext("source") or "").strip())
            name = (node.findtext("name") or "").strip()
            if found and name:
                names.setdefault((int(found.group(1)), int(found.group(2))), name)
        if names:
            return names
    raise FingerprintError("no layer names: the kit's sg13g2.lyp is found under neither PDK_ROOT nor FLOW_HOME")


def layer_name(names, number):
    return names.get(number, "unnamed")


# gds shapes
def read_gds(path):
    import klayout.db as db

    if not os.path.isfile(path):
        raise FingerprintError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise FingerprintError(f"{path}: can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise FingerprintError(f"{path}: top cells {' '.join(cell.name for cell in tops) or 'none'}, not one")
    return layout, tops[0]


# A shape is written as its polygon in the coordinates of its cell (boxes and paths converted, so a
# box and the same rectangle drawn as a polygon agree), each contour from its lowest x, then lowest y
# point, the hull clockwise and holes counterclockwise and sorted; a text as its string and position.
# Properties, text size and font, file dates and the order of cells, shapes and instances do not
# enter, and the strings are formatted here rather than by the layout library, whose formats may
# change between versions.
def contour_key(points, clockwise):
    coordinates = [(point.x, point.y) for point in points]
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:] + coordinates[:1]))
    if (area < 0) != clockwise:
        coordinates.reverse()
    start = coordinates.index(min(coordinates))
    return ";".join(f"{x},{y}" for x, y in coordinates[start:] + coordinates[:start])


def shape_key(shape):
    if shape.is_box():
        box = shape.box
        if box.width() > 0 and box.height() > 0:
            return f"({box.left},{box.bottom};{box.left},{box.top};{box.right},{box.top};{box.right},{box.bottom})"
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        polygon = shape.polygon
        holes = sorted(contour_key(polygon.each_point_hole(index), False) for index in range(polygon.holes()))
        return "(" + "/".join([contour_key(polygon.each_point_hull(), True)] + holes) + ")"
    if shape.is_text():
        text = shape.text
        return f"T {text.string} {text.trans.disp.x},{text.trans.disp.y}"
    if shape.is_edge():
        edge = shape.edge
        return f"E {edge.x1},{edge.y1};{edge.x2},{edge.y2}"
    if shape.is_point():
        return f"P {shape.point.x},{shape.point.y}"
    raise FingerprintError(f"shape of a kind that a GDS file does not hold: {shape}")


def placements(cell):
    found = {}
    for instance in cell.each_inst():
        transforms = found.setdefault(instance.cell_index, [])
        for trans in instance.cell_inst.each_cplx_trans():
            transforms.append(f"{'m' if trans.is_mirror() else 'r'}{trans.angle:g} *{trans.mag:g} "
                              f"{trans.disp.x},{trans.disp.y}")
    return found


class GdsLayers:
    """Shape keys of each layer of a hierarchical layout, cell by cell.

    A cell's layer is summed up as a count of the shapes under it and a digest over its own shape
    keys and one line per placed cell (that cell's digest on the layer and the placement). The top
    cell's own shapes and placements are read one layer at a time to keep memory down."""

    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.cells = {}
        for index in layout.each_cell_bottom_up():
            if index != top.cell_index():
                self.cells[index] = self.summary(layout.cell(index))
        self.top_placements = placements(top)
        self.top_summaries = {}

    def summary(self, cell):
        children = placements(cell)
        result = {}
        for number, index in self.layers.items():
            count, lines = self.items(cell, index, number, children)
            if count:
                result[number] = (count, digest(lines))
        return result

    def items(self, cell, index, number, children):
        lines = [shape_key(shape) for shape in cell.shapes(index).each()]
        count = len(lines)
        for child, transforms in children.items():
            found = self.cells[child].get(number)
            if found:
                lines.extend(f"I {found[1]} {trans}" for trans in transforms)
                count += found[0] * len(transforms)
        return count, lines

    def top_items(self, number):
        if number not in self.layers:
            return 0, []
        return self.items(self.top, self.layers[number], number, self.top_placements)

    def top_summary(self, number):
        if number not in self.top_summaries:
            count, lines = self.top_items(number)
            self.top_summaries[number] = (count, digest(lines) if count else "")
        return self.top_summaries[number]

    def cell_counts(self, number):
        return {summary[number][1]: summary[number][0] for summary in self.cells.values() if number in summary}

    def kit_cells(self):
        lines = []
        for child, transforms in self.top_placements.items():
            name = self.layout.cell(child).name
            if not name.startswith(VIA_PREFIX):
                lines.extend(f"{name} {trans}" for trans in transforms)
        return lines


def gds_lines(path, names):
    layout, top = read_gds(path)
    layers = GdsLayers(layout, top)
    kit = layers.kit_cells()
    result = {"gds": f"{top.name} {layout.dbu:g}", "kit_cells": f"{len(kit)} {digest(kit)}"}
    for number in sorted(layers.layers):
        count, layer_digest = layers.top_summary(number)
        if count:
            result[f"layer {number[0]}/{number[1]}"] = f"{layer_name(names, number)} {count} {layer_digest}"
    if not any(key.startswith("layer ") for key in result):
        raise FingerprintError(f"{path}: no shapes on any layer")
    return result


# fingerprint files
def read_fingerprint(path):
    if not os.path.isfile(path):
        raise FingerprintError(f"{path}: no such file")
    entries = {}
    with open(path) as source:
        for number, text in enumerate(source, 1):
            line = text.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "cells" and len(fields) == 3 or fields[0] == "kit_cells" and len(fields) == 3:
                key, value = fields[0], " ".join(fields[1:])
            elif fields[0] == "gds" and len(fields) == 3:
                key, value = "gds", " ".join(fields[1:])
            elif fields[0] == "layer" and len(fields) == 5 and re.fullmatch(r"\d+/\d+", fields[1]):
                key, value = f"layer {fields[1]}", " ".join(fields[2:])
            else:
                raise FingerprintError(f"{path}:{number}: line not understood: {line}")
            if fields[0] != "gds" and not re.fullmatch(r"\d+ [0-9a-f]{64}", " ".join(fields[-2:])):
                raise FingerprintError(f"{path}:{number}: count and digest not understood: {line}")
            if key in entries:
                raise FingerprintError(f"{path}:{number}: {key} given twice")
            entries[key] = value
    return entries


def write_fingerprint(path, entries, notes):
    with open(path + ".next", "w") as out:
        out.write("# generated by scripts/layout_fingerprint.py\n")
        for note in notes:
            out.write(f"# {note}\n")
        for key, value in entries.items():
            out.write(f"{key} {value}\n")
    os.replace(path + ".next", path)


def compare(expected, found):
    differences = []
    for key in sorted(set(expected) | set(found), key=order):
        if key not in found:
            differences.append(f"missing: {key} {expected[key]}")
        elif key not in expected:
            differences.append(f"extra: {key} {found[key]}")
        elif key == "gds":
            if expected[key] != found[key]:
                differences.append(f"differs: gds: top and unit {expected[key]}, now {found[key]}")
        else:
            old_count, old_digest = expected[key].split()[-2:]
            new_count, new_digest = found[key].split()[-2:]
            if (old_count, old_digest) != (new_count, new_digest):
                label = f"{key} {found[key].split()[0]}" if key.startswith("layer ") else key
                differences.append(f"differs: {label}: {old_count} with digest {old_digest[:12]}, "
                                   f"now {new_count} with {new_digest[:12]}")
    return differences


def order(key):
    if key.startswith("layer "):
        layer, datatype = key.split()[1].split("/")
        return (3, int(layer), int(datatype))
    return ({"cells": 0, "gds": 1, "kit_cells": 2}.get(key, 4), 0, 0)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("mode", choices=["write", "check", "write-def", "check-def"])
    parser.add_argument("files", nargs="+")
    parser.add_argument("--note", action="append", default=[])
    arguments = parser.parse_args()
    with_gds = arguments.mode in ("write", "check")
    if len(arguments.files) != (3 if with_gds else 2):
        parser.error(f"{arguments.mode} takes {'DEF GDS' if with_gds else 'DEF'} and a fingerprint")
    def_path = arguments.files[0]
    fingerprint = arguments.files[-1]

    try:
        entries = def_cells(def_path)
        if with_gds:
            names = kit_layer_names()
            entries.update(gds_lines(arguments.files[1], names))
        if arguments.mode.startswith("write"):
            write_fingerprint(fingerprint, entries, arguments.note)
            layers = sum(key.startswith("layer ") for key in entries)
            print(f"fingerprint: {fingerprint} written, cells {entries['cells'].split()[0]}"
                  f"{f', {layers} layers' if with_gds else ''}")
            return 0
        expected = read_fingerprint(fingerprint)
    except FingerprintError as error:
        print(f"fingerprint: {error}")
        return 1

    problems = []
    if "cells" not in expected:
        problems.append(f"{fingerprint} has no cells line")
    gds_keys = [key for key in expected if key != "cells"]
    if with_gds and not ("gds" in expected and "kit_cells" in expected
                         and any(key.startswith("layer ") for key in expected)):
        problems.append(f"{fingerprint} lacks the gds, kit_cells or layer lines")
    if not with_gds and gds_keys:
        problems.append(f"{fingerprint} holds GDS lines, which check-def would leave unchecked")
    if not with_gds:
        expected = {key: value for key, value in expected.items() if key == "cells"}
    problems.extend(compare(expected, entries))
    layout = " and ".join(arguments.files[:-1])
    for problem in problems:
        print(f"fingerprint: {problem}")
    if problems:
        print(f"fingerprint: FAIL, {layout} against {fingerprint}, lines differing: {len(problems)}")
        return 1
    summary = f"cells {entries['cells'].split()[0]}"
    if with_gds:
        layers = sum(key.startswith("layer ") for key in entries)
        summary += f", kit cells {entries['kit_cells'].split()[0]}, {layers} layers"
    print(f"fingerprint: PASS, {layout} match {fingerprint}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
