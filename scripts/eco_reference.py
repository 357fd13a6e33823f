#!/usr/bin/env python3
"""Writes the reference netlist of a functional ECO: the synthesis of the patched copy, with the gates
of every module that the patch leaves unchanged taken from the earlier release's netlist (for release
1.1 the synthesis of release 1.0, for release 1.2 the reference of release 1.1).

Usage: eco_reference.py LIBERTY HIERARCHY OLD.tsv OLD.v NEW.tsv NEW.v WORK_DIR CHANGED_MODULE...

HIERARCHY is the hierarchical netlist of the new synthesis, which gives each instance its module.
OLD and NEW are the flat netlists of the earlier release and of the copy, as Verilog and as the tables of
flow/eco_netlist.tcl. WORK_DIR gets garonne_sic.v and reference.txt.

An instance belongs to the old netlist when neither its module nor a module below it changed. Its
cells come from OLD under their own cell and net names, and every other cell comes from NEW.
Synthesis optimizes across module borders, so a net that crosses from one part to the other has no
name in common between the two netlists. Such a net is joined to a net of the other part that is
proved equal to it: both netlists are turned into one and-inverter graph over registers, ports and
macro and clock gate outputs, and ABC's fraig merges the nets that it proves equal. A border net
with no equal in the other part gets a copy of its driving cell from its own netlist, whose inputs
are resolved the same way.
"""

import re
import subprocess
import sys
import threading
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import Cones, Graph, Netlist, liberty_functions, read_aiger_outputs, write_aiger  # noqa: E402

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[{},]")


def module_base(name):
    return re.sub(r"__[0-9a-f]{8}$", "", re.sub(r"(\$\d+)+$", "", name))


def instance_modules(path, top):
    """Module of every instance path of the hierarchical netlist."""
    children = defaultdict(list)
    modules = set()
    module = None
    with open(path) as source:
        for line in source:
            found = re.match(r"module (\S+?)\(", line)
            if found:
                module = found.group(1)
                modules.add(module)
                continue
            found = re.match(r"  (\S+) (\\\S+ |\S+) \($", line.rstrip("\n"))
            if found and module:
                children[module].append((found.group(1), found.group(2).strip().lstrip("\\")))
    if top not in modules:
        raise SystemExit(f"eco_reference: {path} has no module {top}")
    paths = {}

    def walk(module, prefix):
        for master, name in children[module]:
            if master in modules:
                path = f"{prefix}{name}"
                paths[path] = master
                walk(master, path + ".")

    walk(top, "")
    return paths


def kept_instances(paths, changed):
    """Outermost instances with no changed module at or below them."""
    bad = set()
    for path, master in paths.items():
        if module_base(master) in changed:
            parts = path.split(".")
            for end in range(1, len(parts) + 1):
                bad.add(".".join(parts[:end]))
    kept = [p for p in paths if p not in bad]
    return sorted(p for p in kept if not any(p.startswith(q + ".") for q in kept))


class Text:
    """Verilog text of a flat netlist: header, port widths and each cell's lines."""

    def __init__(self, path):
        self.header = []
        self.cells = {}
        self.vectors = {}
        lines = open(path).read().split("\n")
        position = 0
        while position < len(lines) and not lines[position].startswith("  wire "):
            line = lines[position]
            self.header.append(line)
            found = re.match(r"\s*(input|output)\s+\[(\d+):(\d+)\]\s+(\w+);", line)
            if found:
                self.vectors[found.group(4)] = (int(found.group(2)), int(found.group(3)))
            position += 1
        cell = None
        for line in lines[position:]:
            if cell is None:
                found = re.match(r"  (\S+) (\\\S+ |\S+) \($", line)
                if found:
                    cell = table_name(found.group(2))
                    self.cells[cell] = [line]
                elif line.startswith("  wire ") or line.strip() in ("", "endmodule"):
                    continue
                else:
                    raise SystemExit(f"eco_reference: {path}: line not understood: {line!r}")
            else:
                self.cells[cell].append(line)
                if line == "  );":
                    cell = None
        if cell is not None:
            raise SystemExit(f"eco_reference: {path}: cell {cell} does not end")


def table_name(token):
    """Net or cell name as the layout tool's tables give it."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def verilog_name(name, vectors):
    found = re.match(r"([A-Za-z_]\w*)\[(\d+)\]$", name)
    if found and found.group(1) in vectors:
        return name
    plain = name.replace("\\[", "[").replace("\\]", "]")
    return plain if PLAIN_NAME.match(plain) else f"\\{plain} "


def rename_pins(lines, mapping, vectors):
    """Cell lines with each net token replaced as the mapping says; returns the lines and nets."""
    out = []
    nets = set()
    for line in lines:
        found = re.match(r"(    \.\w+\()(.*)(\),?)$", line)
        if not found:
            out.append(line)
            continue
        head, expression, tail = found.groups()
        parts = []
        position = 0
        for token in TOKEN.finditer(expression):
            parts.append(expression[position:token.start()])
            text = token.group(0)
            if text in "{}," or "'" in text:
                parts.append(text)
            else:
                name = mapping.get(table_name(text), table_name(text))
                nets.add(name)
                written = verilog_name(name, vectors)
                if text.endswith((" ", "\t")) and not written.endswith(" "):
                    written += " "
                parts.append(written)
            position = token.end()
        rest = expression[position:]
        if rest.strip():
            raise SystemExit(f"eco_reference: pin expression not understood: {line!r}")
        parts.append(rest)
        out.append(head + "".join(parts) + tail)
    return out, nets


def main():
    liberty, hierarchy, old_table, old_verilog, new_table, new_verilog, work = sys.argv[1:8]
    changed = set(sys.argv[8:])
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    if not changed:
        raise SystemExit("eco_reference: no changed module given")

    paths = instance_modules(hierarchy, "garonne_sic")
    unknown = changed - {module_base(m) for m in paths.values()} - {"garonne_sic"}
    kept = kept_instances(paths, changed)
    if not kept:
        raise SystemExit("eco_reference: every instance holds a changed module")

    def is_kept(cell):
        cell = cell.replace("\\", "")
        return any(cell == p or cell.startswith(p + ".") for p in kept)

    functions = liberty_functions(liberty)
    graph = Graph()
    old = Netlist(old_table, "old")
    new = Netlist(new_table, "new")
    old_text = Text(old_verilog)
    new_text = Text(new_verilog)
    for netlist, text in ((old, old_text), (new, new_text)):
        if set(netlist.kind) != set(text.cells):
            missing = sorted(set(netlist.kind) ^ set(text.cells))[:5]
            raise SystemExit(f"eco_reference: table and Verilog of {netlist.label} differ in cells: {missing}")
    if old.ports != new.ports:
        raise SystemExit("eco_reference: the two netlists have different ports")

    old_cells = sorted(c for c in old.kind if is_kept(c))
    new_cells = sorted(c for c in new.kind if not is_kept(c))
    old_cones = Cones(old, graph, functions)
    new_cones = Cones(new, graph, functions)

    old_nets = sorted(n for n in old.driver if old.driver[n][0] == "" or is_kept(old.driver[n][0]))
    new_nets = sorted(n for n in new.driver if new.driver[n][0] == "" or not is_kept(new.driver[n][0]))

    # nets that a cell of the reference reads but that its part does not drive
    def needed(netlist, cells):
        found = set()
        for cell in cells:
            for _pin, net in netlist.inputs_of(cell):
                found.add(net)
        return found

    old_border = sorted(n for n in needed(old, old_cells)
                        if n in old.driver and old.driver[n][0] != "" and not is_kept(old.driver[n][0]))
    new_border = sorted(n for n in needed(new, new_cells)
                        if n in new.driver and new.driver[n][0] != "" and is_kept(new.driver[n][0]))
    undriven = sorted(n for n in needed(old, old_cells) if n not in old.driver) + \
        sorted(n for n in needed(new, new_cells) if n not in new.driver)
    if undriven:
        raise SystemExit(f"eco_reference: nets without a driver: {undriven[:5]}")

    # output ports: driven by the part that drives them in its own netlist
    port_driver = {}
    for port, direction in new.ports.items():
        if direction != "out":
            continue
        net = new.port_net[port]
        old_inst = old.driver.get(old.port_net[port], ("", ""))[0]
        new_inst = new.driver.get(net, ("", ""))[0]
        old_drives = old_inst != "" and is_kept(old_inst)
        new_drives = new_inst != "" and not is_kept(new_inst)
        port_driver[port] = (old_drives, new_drives)

    # one graph of both parts' nets, reduced by fraig
    old_literal = {n: old_cones.literal(n) for n in sorted(old.driver)}
    new_literal = {n: new_cones.literal(n) for n in sorted(new.driver)}
    keys = [("old", n) for n in old_literal] + [("new", n) for n in new_literal]
    outputs = [old_literal[n] for n in old_literal] + [new_literal[n] for n in new_literal]
    write_aiger(graph, outputs, work / "nets.aig")
    script = f"read_aiger {work / 'nets.aig'}; strash; fraig -C 20000 -v; write_aiger {work / 'reduced.aig'}"
    with open(work / "abc.log", "w") as log:
        result = subprocess.run(["yosys-abc", "-c", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (work / "reduced.aig").exists():
        raise SystemExit(f"eco_reference: ABC failed, see {work / 'abc.log'}")
    reduced = read_aiger_outputs(work / "reduced.aig")
    if len(reduced) != len(outputs):
        raise SystemExit(f"eco_reference: ABC returned {len(reduced)} outputs for {len(outputs)}")
    literal_class = dict(zip(keys, reduced))

    # a border net is joined preferably to a net of the part that drives it, nearest the source:
    # then a port, then a net of its own part, never behind a buffer where an unbuffered one exists
    def preference(part, member):
        other, net = member
        netlist = old if other == "old" else new
        inst = netlist.driver[net][0]
        if inst == "":
            return (1, 0, net)
        return (2 if other == part else 0, int(netlist.kind[inst] in ("buffer", "inverter")), net)

    by_class = defaultdict(list)
    for key in [("old", n) for n in old_nets] + [("new", n) for n in new_nets]:
        by_class[literal_class[key]].append(key)

    # names: old nets keep theirs, new nets that clash with an old one get a suffix
    old_border_set = set(old_border)
    old_names = {n for c in old_cells for _p, (_d, n) in old.pins[c].items() if n not in old_border_set}
    port_nets = set(new.port_net.values())
    new_name = {}
    clashes = 0
    for net in sorted(set(new.driver) | {n for c in new_cells for _p, n in new.inputs_of(c)}):
        if net in old_names and net not in port_nets:
            new_name[net] = f"{net}_r11"
            clashes += 1
        else:
            new_name[net] = net

    def name_of(key):
        part, net = key
        return net if part == "old" else new_name[net]

    combinational = ("logic", "inverter", "buffer")

    def join_parts(forced):
        """Mappings of both parts' border nets, the copied cells and the port buffers."""
        copies = []
        copied = {}
        counter = {"cell": 0, "net": 0}

        def resolve(part, net):
            """Name of a reference net equal to a border net of one part, copying its driver if needed."""
            key = (part, net)
            if key in copied:
                return copied[key]
            if key not in forced:
                members = by_class.get(literal_class.get(key), [])
                for member in sorted(members, key=lambda m: preference(part, m)):
                    return name_of(member)
            netlist = old if part == "old" else new
            inst, pin = netlist.driver[net]
            if netlist.kind[inst] not in combinational + ("tie0", "tie1"):
                raise SystemExit(f"eco_reference: border net {net} of the {part} netlist comes from "
                                 f"{inst} ({netlist.kind[inst]}), which the reference lacks")
            counter["cell"] += 1
            counter["net"] += 1
            cell = f"eco1_reference_cell_{counter['cell']}"
            output = f"eco1_reference_net_{counter['net']}"
            copied[key] = output
            mapping = {}
            inputs = []
            for _p, n in netlist.inputs_of(inst):
                if needs_resolve(part, n):
                    mapping[n] = resolve(part, n)
                    inputs.append((mapping[n], (part, n)))
                else:
                    mapping[n] = name_of((part, n))
                    inputs.append((mapping[n], None))
            mapping[net] = output
            text = old_text if part == "old" else new_text
            lines, _nets = rename_pins(text.cells[inst], mapping, text.vectors)
            lines[0] = re.sub(r"^(  \S+ )(\\\S+ |\S+)( \()$", rf"\g<1>{cell}\g<3>", lines[0])
            copies.append((cell, inst, part, lines, inputs, output, netlist.kind[inst]))
            return output

        mapping_old = {n: resolve("old", n) for n in old_border}
        mapping_new = {n: new_name[n] for n in new_name}
        for net in new_border:
            mapping_new[net] = resolve("new", net)

        # output ports that neither part drives get a buffer from an equal net
        port_lines = []
        for port, (old_drives, new_drives) in sorted(port_driver.items()):
            if old_drives and new_drives:
                raise SystemExit(f"eco_reference: both parts drive output port {port}")
            if not old_drives and not new_drives:
                net = new.port_net[port]
                if new.driver[net][0] == "" or not is_kept(new.driver[net][0]):
                    raise SystemExit(f"eco_reference: output port {port} has no driver")
                counter["cell"] += 1
                port_lines.append((f"eco1_reference_cell_{counter['cell']}", port, resolve("new", net)))
        return mapping_old, mapping_new, copies, port_lines

    def needs_resolve(part, net):
        netlist = old if part == "old" else new
        inst = netlist.driver[net][0]
        if inst == "":
            return False
        return (part == "old") != is_kept(inst)

    def loops(mapping_old, mapping_new, copies):
        """Border nets on the combinational loops that the joined parts would form."""
        reads = []
        drives = {}
        for part, netlist, cells, mapping, border in (("old", old, old_cells, mapping_old, set(old_border)),
                                                      ("new", new, new_cells, mapping_new, set(new_border))):
            for cell in cells:
                if netlist.kind[cell] not in combinational:
                    continue
                node = (part, cell)
                for pin, (direction, net) in netlist.pins[cell].items():
                    name = mapping.get(net, net) if part == "new" or direction == "in" else net
                    if direction == "out":
                        drives[name] = node
                    else:
                        reads.append((name, node, (part, net) if net in border else None))
        for cell, _inst, _part, _lines, inputs, output, kind in copies:
            if kind not in combinational:
                continue
            node = ("copy", cell)
            drives[output] = node
            for name, key in inputs:
                reads.append((name, node, key))
        edges = defaultdict(list)
        for name, node, key in reads:
            if name in drives:
                edges[drives[name]].append((node, key))
        # strongly connected components, iteratively
        index = {}
        low = {}
        stack = []
        on_stack = set()
        found = set()
        counter = 0
        for root in list(edges):
            if root in index:
                continue
            work = [(root, iter(edges[root]))]
            index[root] = low[root] = counter
            counter += 1
            stack.append(root)
            on_stack.add(root)
            while work:
                node, children = work[-1]
                advanced = False
                for child, _key in children:
                    if child not in index:
                        index[child] = low[child] = counter
                        counter += 1
                        stack.append(child)
                        on_stack.add(child)
                        work.append((child, iter(edges.get(child, []))))
                        advanced = True
                        break
                    if child in on_stack:
                        low[node] = min(low[node], index[child])
                if advanced:
                    continue
                work.pop()
                if work:
                    low[work[-1][0]] = min(low[work[-1][0]], low[node])
                if low[node] == index[node]:
                    members = set()
                    while True:
                        member = stack.pop()
                        on_stack.discard(member)
                        members.add(member)
                        if member == node:
                            break
                    keys = {key for member in members for child, key in edges.get(member, [])
                            if child in members and key is not None}
                    looped = len(members) > 1 or any(child == node for child, _k in edges.get(node, []))
                    if looped and not keys:
                        raise SystemExit(f"eco_reference: a loop without a border net through {sorted(members)[:3]}")
                    if looped:
                        found |= keys
        return found

    # a border net whose equal would close a loop gets a copy of its driver instead
    forced = set()
    for _round in range(64):
        mapping_old, mapping_new, copies, port_lines = join_parts(forced)
        looped = loops(mapping_old, mapping_new, copies)
        if not looped:
            break
        forced |= looped
    else:
        raise SystemExit("eco_reference: loops remain after 64 rounds of copies")

    # the reference netlist
    vectors = new_text.vectors
    body = []
    used = set()
    for cell in old_cells:
        lines, nets = rename_pins(old_text.cells[cell], mapping_old, vectors)
        body.extend(lines)
        used |= nets
    for cell in new_cells:
        lines, nets = rename_pins(new_text.cells[cell], mapping_new, vectors)
        body.extend(lines)
        used |= nets
    for _cell, _inst, _part, lines, _inputs, _output, _kind in copies:
        body.extend(lines)
        for line in lines[1:]:
            for token in TOKEN.findall(line.split("(", 1)[-1]):
                if token not in "{}," and "'" not in token:
                    used.add(table_name(token))
    for cell, port, source in port_lines:
        body.extend([f"  sg13g2_buf_1 {cell} (", f"    .A({verilog_name(source, vectors)}),",
                     f"    .X({verilog_name(new.port_net[port], vectors)})", "  );"])
        used.add(source)
    ports = set(new.port_net.values())
    wires = sorted(n for n in used if n not in ports)
    with open(work / "garonne_sic.v.next", "w") as out:
        out.write("\n".join(new_text.header) + "\n")
        for net in wires:
            out.write(f"  wire {verilog_name(net, vectors)};\n")
        out.write("\n".join(body) + "\nendmodule\n")
    (work / "garonne_sic.v.next").replace(work / "garonne_sic.v")

    # drivers: one for every read net and output port
    drivers = defaultdict(int)
    for netlist, cells, mapping in ((old, old_cells, mapping_old), (new, new_cells, mapping_new)):
        for cell in cells:
            for pin, (direction, net) in netlist.pins[cell].items():
                if direction == "out":
                    drivers[mapping.get(net, net)] += 1
    for copy in copies:
        drivers[copy[5]] += 1
    for _cell, port, _source in port_lines:
        drivers[new.port_net[port]] += 1
    for port, direction in new.ports.items():
        if direction == "in":
            drivers[new.port_net[port]] += 1
    doubled = sorted(n for n, c in drivers.items() if c > 1)
    if doubled:
        raise SystemExit(f"eco_reference: nets with two drivers: {doubled[:5]}")
    floating = sorted(n for n in used if drivers[n] == 0 and not re.match(r"\d+'", n))
    if floating:
        raise SystemExit(f"eco_reference: nets read but not driven: {floating[:5]}")

    by_part = defaultdict(int)
    for copy in copies:
        by_part[copy[2]] += 1
    with open(work / "reference.txt", "w") as report:
        report.write(f"changed modules: {' '.join(sorted(changed))}\n")
        if unknown:
            report.write(f"changed modules with no instance: {' '.join(sorted(unknown))}\n")
        report.write(f"instances kept from the earlier release: {len(kept)}\n")
        for path in kept:
            report.write(f"  {path}\t{module_base(paths[path])}\n")
        report.write(f"cells from the earlier release: {len(old_cells)}\n")
        report.write(f"cells from the synthesis of the copy: {len(new_cells)}\n")
        report.write(f"border nets read by cells of the earlier release: {len(old_border)}\n")
        report.write(f"border nets read by cells of the copy: {len(new_border)}\n")
        report.write(f"border cells copied: {by_part['old']} from the earlier release, {by_part['new']} from the copy\n")
        for cell, inst, part, *_rest in copies:
            report.write(f"  {cell}\t{part}\t{inst}\n")
        report.write(f"border nets given a copy to avoid a loop: {len(forced)}\n")
        report.write(f"output port buffers: {len(port_lines)}\n")
        report.write(f"nets of the copy renamed for a clash with the earlier release: {clashes}\n")
    print(f"eco_reference: {len(old_cells)} cells from the earlier release in {len(kept)} instances, "
          f"{len(new_cells)} from the copy; {len(old_border)} + {len(new_border)} border nets, "
          f"{len(copies)} cells copied, {len(port_lines)} port buffers")


def run(status):
    try:
        main()
    except SystemExit as stop:
        if stop.code not in (None, 0):
            print(stop.code, file=sys.stderr)
            status.append(1)
    except Exception:
        import traceback
        traceback.print_exc()
        status.append(1)


if __name__ == "__main__":
    # the cones recurse deeply; a failure in the thread must still fail the script
    threading.stack_size(1 << 29)
    status = []
    thread = threading.Thread(target=run, args=(status,))
    thread.start()
    thread.join()
    sys.exit(1 if status else 0)
