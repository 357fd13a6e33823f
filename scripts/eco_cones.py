#!/usr/bin/env python3
"""Finds the logic that a functional change touches and writes the patch for the routed database.

Usage: eco_cones.py LIBERTY OLD.tsv NEW.tsv START.tsv WORK_DIR

OLD and NEW are the synthesized netlists before and after the change, START the routed database,
each as written by flow/eco_netlist.tcl. Registers keep their names in all three. WORK_DIR gets
patch.tsv, cones.txt and the proof files.

Every net of the three is turned into an and-inverter graph over the same free inputs: register
outputs by register name, input ports, and macro and clock gate outputs by instance and pin; tie
cells are constants and each cell's function comes from its Liberty. A cone therefore ends at
registers, ports and macro pins. Synthesis restructures logic far from the change, so the cones are
compared by function, not by their gates: the graph goes to ABC's fraig, which merges every pair of
nodes that it proves equal, and nets are equal where their outputs come back as one literal. An
endpoint (each input of a register but its clock and scan pins, each input of a macro or clock gate
but the clock, each output port) has changed unless OLD and NEW are proved equal there; a pair that
the solver leaves undecided counts as changed.

Each changed endpoint of START is connected to a net of START that is proved equal to the NEW
netlist's net there. Where START has none, the driving cell of NEW is copied and its inputs are
resolved the same way, so the copy stops wherever it meets logic that START already holds.
"""

import random
import re
import subprocess
import sys
import threading
from collections import defaultdict
from pathlib import Path

SCAN_PINS = {"CLK", "SCD", "SCE"}


def plain(name):
    return name.replace("\\", "")


def register_key(name):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", plain(name))


def liberty_functions(path):
    """Output pin functions of each cell."""
    functions = defaultdict(dict)
    cell = None
    pin = None
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell:
                functions[cell][pin] = found.group(1)
    return functions


class Graph:
    """And-inverter graph; literal 2n+1 is the complement of node n, node 0 is false."""

    def __init__(self):
        self.fanins = [None]
        self.inputs = {}
        self.input_names = {}
        self.table = {}

    def input(self, name):
        found = self.inputs.get(name)
        if found is None:
            found = 2 * len(self.fanins)
            self.fanins.append(None)
            self.inputs[name] = found
            self.input_names[found // 2] = name
        return found

    def conjunction(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0:
            return 0
        if a == 1:
            return b
        if a == b:
            return a
        if a ^ 1 == b:
            return 0
        found = self.table.get((a, b))
        if found is None:
            found = 2 * len(self.fanins)
            self.fanins.append((a, b))
            self.table[(a, b)] = found
        return found

    def disjunction(self, a, b):
        return self.conjunction(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        return self.disjunction(self.conjunction(a, b ^ 1), self.conjunction(a ^ 1, b))


def evaluate(graph, text, values):
    """Literal of a Liberty function over the literals of its inputs."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        value = exclusive()
        while peek() == "+":
            take()
            value = graph.disjunction(value, exclusive())
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = graph.exclusive(value, both())
        return value

    def both():
        value = unary()
        while peek() == "*" or (peek() is not None and peek() not in "+^)"):
            if peek() == "*":
                take()
            value = graph.conjunction(value, unary())
        return value

    def unary():
        token = take()
        if token == "!":
            value = unary() ^ 1
        elif token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token == "0":
            value = 0
        elif token == "1":
            value = 1
        else:
            value = values[token]
        while peek() == "'":
            take()
            value ^= 1
        return value

    result = either()
    if position[0] != len(tokens):
        raise ValueError(f"function {text!r} not understood")
    return result


class Netlist:
    def __init__(self, path, label):
        self.label = label
        self.kind = {}
        self.master = {}
        self.place = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.port_net = {}
        with open(path) as source:
            for line in source:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "inst":
                    _, name, master, kind, x, y = fields
                    self.kind[name] = kind
                    self.master[name] = master
                    self.place[name] = (int(x), int(y))
                elif fields[0] == "pin":
                    _, inst, pin, direction, net = fields
                    self.pins[inst][pin] = (direction, net)
                    if direction == "out":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif fields[0] == "port":
                    _, name, direction, net = fields
                    self.ports[name] = direction
                    self.port_net[name] = net
                    if direction == "in":
                        self.driver[net] = ("", name)
                    else:
                        self.loads[net].append(("", name))
                else:
                    raise ValueError(f"{path}: line not understood: {line!r}")
        self.registers = {}
        for name, kind in self.kind.items():
            if kind == "register":
                key = register_key(name)
                if key in self.registers:
                    raise ValueError(f"{path}: registers {self.registers[key]} and {name} share the name {key}")
                self.registers[key] = name

    def inputs_of(self, inst):
        return [(p, n) for p, (d, n) in sorted(self.pins[inst].items()) if d == "in"]


class Cones:
    """Literal of each net of a netlist in the shared graph."""

    def __init__(self, netlist, graph, functions):
        self.netlist = netlist
        self.graph = graph
        self.functions = functions
        self.memo = {}

    def literal(self, net):
        found = self.memo.get(net)
        if found is not None:
            if found < 0:
                raise ValueError(f"{self.netlist.label}: combinational loop through {net}")
            return found
        self.memo[net] = -1
        found = self._literal(net)
        self.memo[net] = found
        return found

    def _literal(self, net):
        netlist, graph = self.netlist, self.graph
        if net not in netlist.driver:
            return graph.input(f"undriven:{netlist.label}:{plain(net)}")
        inst, pin = netlist.driver[net]
        if inst == "":
            return graph.input(f"port:{plain(pin)}")
        kind = netlist.kind[inst]
        if kind == "register":
            return graph.input(f"register:{register_key(inst)}:{pin}")
        if kind in ("macro", "gate"):
            return graph.input(f"{kind}:{plain(inst)}:{pin}")
        master = netlist.master[inst]
        function = self.functions.get(master, {}).get(pin)
        if function is None:
            raise ValueError(f"{netlist.label}: no function for {master} pin {pin} ({inst})")
        values = {p: self.literal(n) for p, n in netlist.inputs_of(inst)}
        for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function):
            if name not in values:
                raise ValueError(f"{netlist.label}: {inst} ({master}) has no net on {name}")
        return evaluate(graph, function, values)


def endpoints(netlist):
    """Named endpoints and the net at each."""
    found = {}
    for inst, pins in netlist.pins.items():
        kind = netlist.kind[inst]
        for pin, (direction, net) in pins.items():
            if direction != "in":
                continue
            if kind == "register" and pin not in SCAN_PINS:
                found[("register", register_key(inst), pin)] = net
            elif kind == "macro" and not pin.endswith("CLK"):
                found[("macro", plain(inst), pin)] = net
            elif kind == "gate" and pin != "CLK":
                found[("gate", plain(inst), pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "out":
            found[("port", plain(port), "")] = netlist.port_net[port]
    return found


def clock_source(netlist, inst):
    """Clock port and clock gates behind a register's clock pin, through buffers and inverters."""
    net = netlist.pins[inst]["CLK"][1]
    gates = []
    for _ in range(64):
        if net not in netlist.driver:
            break
        cell, pin = netlist.driver[net]
        if cell == "":
            return (plain(pin), tuple(gates))
        kind = netlist.kind[cell]
        if kind == "gate":
            gates.append(plain(cell))
            net = netlist.pins[cell]["CLK"][1]
        elif kind in ("buffer", "inverter"):
            net = netlist.inputs_of(cell)[0][1]
        else:
            break
    return ("", tuple(gates))


def register_behind(netlist, net):
    for _ in range(8):
        if net not in netlist.driver:
            return None
        cell, _pin = netlist.driver[net]
        if cell == "":
            return None
        if netlist.kind[cell] == "register":
            return cell
        if netlist.kind[cell] != "buffer":
            return None
        net = netlist.inputs_of(cell)[0][1]
    return None


def plain_reason(netlist, inst):
    """Why a new register stays a plain register, by the rules of the layout flow's scan stage."""
    d_net = netlist.pins[inst].get("D", ("", ""))[1]
    driver = netlist.driver.get(d_net)
    if driver and driver[0] and netlist.kind[driver[0]] in ("tie0", "tie1"):
        return "reset synchronizer"
    q_net = netlist.pins[inst].get("Q", ("", ""))[1]
    for _cell, pin in netlist.loads.get(q_net, []):
        if pin in ("RESET_B", "SET_B"):
            return "reset synchronizer"
    source = register_behind(netlist, d_net)
    if source is not None and clock_source(netlist, source)[0] != clock_source(netlist, inst)[0]:
        return "synchronizer stage"
    return ""


def varint(value):
    out = bytearray()
    while value >= 0x80:
        out.append((value & 0x7F) | 0x80)
        value >>= 7
    out.append(value)
    return bytes(out)


def write_aiger(graph, outputs, path):
    """Binary AIGER of the cones of the outputs, inputs first; returns nothing."""
    needed = bytearray(len(graph.fanins))
    stack = [literal >> 1 for literal in outputs]
    while stack:
        node = stack.pop()
        if node == 0 or needed[node]:
            continue
        needed[node] = 1
        fanins = graph.fanins[node]
        if fanins is not None:
            stack.append(fanins[0] >> 1)
            stack.append(fanins[1] >> 1)
    inputs = [n for n in range(1, len(graph.fanins)) if needed[n] and graph.fanins[n] is None]
    gates = [n for n in range(1, len(graph.fanins)) if needed[n] and graph.fanins[n] is not None]
    number = {0: 0}
    for index, node in enumerate(inputs + gates, start=1):
        number[node] = index

    def renumber(literal):
        return 2 * number[literal >> 1] + (literal & 1)

    with open(path, "wb") as out:
        out.write(f"aig {len(inputs) + len(gates)} {len(inputs)} 0 {len(outputs)} {len(gates)}\n".encode())
        for literal in outputs:
            out.write(f"{renumber(literal)}\n".encode())
        for node in gates:
            left = 2 * number[node]
            a, b = sorted((renumber(graph.fanins[node][0]), renumber(graph.fanins[node][1])), reverse=True)
            out.write(varint(left - a) + varint(a - b))


def simulate(graph, literals, width=4096, seed=1):
    """Values of random input patterns at the given literals, as integers of width bits."""
    needed = bytearray(len(graph.fanins))
    stack = [literal >> 1 for literal in literals]
    while stack:
        node = stack.pop()
        if needed[node]:
            continue
        needed[node] = 1
        if graph.fanins[node] is not None:
            stack.append(graph.fanins[node][0] >> 1)
            stack.append(graph.fanins[node][1] >> 1)
    generator = random.Random(seed)
    full = (1 << width) - 1
    value = {0: 0}
    for node in range(1, len(graph.fanins)):
        if not needed[node]:
            continue
        fanins = graph.fanins[node]
        if fanins is None:
            value[node] = generator.getrandbits(width)
        else:
            a, b = fanins
            value[node] = (value[a >> 1] ^ (full if a & 1 else 0)) & (value[b >> 1] ^ (full if b & 1 else 0))
    return {literal: value[literal >> 1] ^ (full if literal & 1 else 0) for literal in literals}


def read_aiger_outputs(path):
    with open(path, "rb") as source:
        header = source.readline().split()
        if header[0] != b"aig":
            raise ValueError(f"{path}: not a binary AIGER file")
        _, _, latches, count, _ = (int(x) for x in header[1:6])
        for _ in range(latches):
            source.readline()
        return [int(source.readline()) for _ in range(count)]


def main():
    liberty, old_path, new_path, start_path, work = sys.argv[1:6]
    work = Path(work)
    functions = liberty_functions(liberty)
    graph = Graph()
    old = Netlist(old_path, "old")
    new = Netlist(new_path, "new")
    start = Netlist(start_path, "start")
    old_cones = Cones(old, graph, functions)
    new_cones = Cones(new, graph, functions)
    start_cones = Cones(start, graph, functions)

    removed_registers = sorted(set(old.registers) - set(new.registers))
    added_registers = sorted(set(new.registers) - set(old.registers))
    if removed_registers:
        raise SystemExit(f"eco_cones: the change removes registers, which the stage does not handle: {removed_registers[:10]}")
    if set(old.registers) - set(start.registers):
        raise SystemExit(f"eco_cones: registers of the old netlist missing in the database: "
                         f"{sorted(set(old.registers) - set(start.registers))[:10]}")
    for key in sorted(set(old.registers) & set(new.registers)):
        if clock_source(old, old.registers[key]) != clock_source(new, new.registers[key]):
            raise SystemExit(f"eco_cones: register {key} changes its clock")

    old_ends = endpoints(old)
    new_ends = endpoints(new)
    missing = sorted(k for k in old_ends if k not in new_ends)
    if missing:
        raise SystemExit(f"eco_cones: endpoints without a match in the new netlist: {missing[:10]}")

    # literals of every net: endpoints of both netlists, every net of the new netlist and every
    # logic net of the database
    old_literal = {key: old_cones.literal(net) for key, net in old_ends.items()}
    new_literal = {key: new_cones.literal(net) for key, net in new_ends.items()}
    new_nets = sorted(new.driver)
    new_net_literal = {net: new_cones.literal(net) for net in new_nets}
    start_nets = sorted(net for net, (inst, _pin) in start.driver.items()
                        if inst == "" or start.kind[inst] not in ("diode", "fill"))
    start_net_literal = {net: start_cones.literal(net) for net in start_nets}

    # functional reduction of the whole graph
    outputs = list(old_literal.values()) + list(new_literal.values()) + \
        [new_net_literal[n] for n in new_nets] + [start_net_literal[n] for n in start_nets]
    # the reduction is kept while its graph stays the same
    write_aiger(graph, outputs, work / "cones.aig.next")
    same = (work / "cones.aig").exists() and (work / "reduced.aig").exists() and \
        (work / "cones.aig").read_bytes() == (work / "cones.aig.next").read_bytes()
    (work / "cones.aig.next").replace(work / "cones.aig")
    if not same:
        (work / "reduced.aig").unlink(missing_ok=True)
        script = f"read_aiger {work / 'cones.aig'}; strash; fraig -C 20000 -v; write_aiger {work / 'reduced.aig'}"
        with open(work / "abc.log", "w") as log:
            result = subprocess.run(["yosys-abc", "-c", script], stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not (work / "reduced.aig").exists():
            raise SystemExit(f"eco_cones: ABC failed, see {work / 'abc.log'}")
    reduced = read_aiger_outputs(work / "reduced.aig")
    if len(reduced) != len(outputs):
        raise SystemExit(f"eco_cones: ABC returned {len(reduced)} outputs for {len(outputs)}")
    position = 0
    old_class = {}
    for key in old_literal:
        old_class[key] = reduced[position]
        position += 1
    new_class = {}
    for key in new_literal:
        new_class[key] = reduced[position]
        position += 1
    new_net_class = {}
    for net in new_nets:
        new_net_class[net] = reduced[position]
        position += 1
    start_by_class = defaultdict(list)
    for net in start_nets:
        start_by_class[reduced[position]].append(net)
        position += 1

    # pairs that fraig leaves apart: random simulation finds real changes, and ABC's arithmetic
    # checker (&acec) takes the rest a word at a time, since fraig does not decide restructured
    # multipliers; a word that it does not prove stays changed
    apart = [k for k in old_ends if old_class[k] != new_class[k]]
    values = simulate(graph, [old_literal[k] for k in apart] + [new_literal[k] for k in apart])
    words = defaultdict(list)
    for key in apart:
        if values[old_literal[key]] == values[new_literal[key]]:
            words[(key[0], re.sub(r"\[\d+\]", "", key[1]), key[2])].append(key)
    proved = set()
    with open(work / "words.txt", "w") as log:
        for word, keys in sorted(words.items()):
            path = work / "word.aig"
            write_aiger(graph, [old_literal[k] for k in keys] + [new_literal[k] for k in keys], path)
            result = subprocess.run(["yosys-abc", "-c", f"read_aiger {path}; &get; &acec -d"],
                                    capture_output=True, text=True, timeout=600)
            equal = result.returncode == 0 and "Networks are equivalent" in result.stdout
            log.write(f"{' '.join(w for w in word if w)}\t{len(keys)}\t{'equal' if equal else 'not proved'}\n")
            if equal:
                proved.update(keys)
    changed = sorted(k for k in new_ends if k not in old_ends or (old_class[k] != new_class[k] and k not in proved))
    added_keys = set(added_registers)
    changed_old = [k for k in changed if not (k[0] == "register" and k[1] in added_keys)]

    # database nets by preference: a port's own net last, since a port drives only its buffer;
    # then the net nearest the source, ahead of nets down a buffer tree
    def preference(net):
        inst, _pin = start.driver[net]
        if inst == "":
            return (2, 0, net)
        return (int(start.kind[inst] in ("buffer", "inverter")), len(start.loads.get(net, [])), net)

    for members in start_by_class.values():
        members.sort(key=preference)

    lines = []
    net_lines = []
    made = {}
    counter = {"net": 0, "cell": 0, "tie": 0}
    signal_ids = {}

    def new_net():
        counter["net"] += 1
        name = f"eco1_net_{counter['net']}"
        net_lines.append(f"net\t{name}")
        return name

    def signal(cls):
        if cls not in signal_ids:
            signal_ids[cls] = f"signal_{len(signal_ids) + 1}"
            lines.append("\t".join(["signal", signal_ids[cls]] + start_by_class[cls]))
        return signal_ids[cls]

    # new registers first, so that cones can reach their outputs
    register_lines = []
    for key in added_registers:
        inst = new.registers[key]
        clock, gates = clock_source(new, inst)
        q_net = new.pins[inst]["Q"][1]
        net = new_net()
        made[new_net_class[q_net]] = net
        register_lines.append("\t".join(["register", inst, new.master[inst], clock, gates[0] if gates else "",
                                         plain_reason(new, inst) or "scan"]))
        register_lines.append("\t".join(["pin", inst, "Q", net]))

    def resolve(net, consumer):
        """Database net or new net for a net of the new netlist, copying its driver where needed."""
        cls = new_net_class[net]
        if cls in made:
            return made[cls]
        if start_by_class.get(cls):
            return signal(cls)
        inst, pin = new.driver[net]
        if inst == "":
            raise SystemExit(f"eco_cones: port {pin} of the new netlist is not in the database")
        kind = new.kind[inst]
        if kind in ("tie0", "tie1"):
            counter["tie"] += 1
            tie = f"eco1_tie_{counter['tie']}"
            output = new_net()
            lines.append("\t".join(["cell", tie, new.master[inst], consumer]))
            lines.append("\t".join(["pin", tie, "L_LO" if kind == "tie0" else "L_HI", output]))
            return output
        if kind == "buffer":
            return resolve(new.inputs_of(inst)[0][1], consumer)
        if kind not in ("logic", "inverter"):
            raise SystemExit(f"eco_cones: {inst} ({kind}) of the new netlist has no counterpart in the database")
        counter["cell"] += 1
        cell = f"eco1_cell_{counter['cell']}"
        output = new_net()
        made[cls] = output
        lines.append("\t".join(["cell", cell, new.master[inst], plain(inst)]))
        lines.append("\t".join(["pin", cell, pin, output]))
        for p, n in new.inputs_of(inst):
            lines.append("\t".join(["pin", cell, p, resolve(n, cell)]))
        return output

    endpoint_lines = []
    for key in changed:
        kind, owner, pin = key
        if kind == "register":
            inst = new.registers[owner]
            target = resolve(new.pins[inst][pin][1], inst)
            if owner in added_keys:
                endpoint_lines.append("\t".join(["pin", inst, pin, target]))
            else:
                endpoint_lines.append("\t".join(["endpoint", start.registers[owner], pin, target]))
        elif kind in ("macro", "gate"):
            inst = next(i for i in new.kind if plain(i) == owner)
            start_inst = next(i for i in start.kind if plain(i) == owner)
            target = resolve(new.pins[inst][pin][1], inst)
            endpoint_lines.append("\t".join(["endpoint", start_inst, pin, target]))
        else:
            port = next(p for p in new.ports if plain(p) == owner)
            target = resolve(new.port_net[port], owner)
            endpoint_lines.append("\t".join(["port", port, target]))

    with open(work / "patch.tsv", "w") as patch:
        for line in net_lines + register_lines + lines + endpoint_lines:
            patch.write(line + "\n")

    undecided = sum(1 for k in old_ends if old_literal[k] != new_literal[k])
    report_words = (work / "words.txt").read_text()
    with open(work / "cones.txt", "w") as report:
        report.write(f"endpoints: {len(old_ends)} before, {len(new_ends)} after\n")
        report.write(f"endpoints whose cones differ in gates: {undecided}\n")
        report.write(f"endpoints whose function changed or was not proved equal: {len(changed_old)}\n")
        report.write(f"inputs of new registers: {len(changed) - len(changed_old)}\n")
        report.write(f"registers added: {len(added_registers)}\n")
        report.write(f"cells copied from the new netlist: {counter['cell']}, tie cells: {counter['tie']}\n")
        report.write(f"database nets reused as cone inputs: {len(signal_ids)}\n\n")
        report.write("words that fraig left apart and simulation found equal, by ABC's &acec\n")
        report.write(report_words + "\n")
        report.write("changed endpoints\n")
        for key in changed_old:
            report.write("  " + " ".join(k for k in key if k) + "\n")
        report.write("\nadded registers\n")
        for key in added_registers:
            inst = new.registers[key]
            clock, gates = clock_source(new, inst)
            report.write(f"  {key}\t{new.master[inst]}\t{clock}\t{gates[0] if gates else 'ungated'}\t"
                         f"{plain_reason(new, inst) or 'scan'}\n")
    print(f"eco_cones: {undecided} endpoints differ in gates, {len(changed_old)} in function; "
          f"{len(added_registers)} new registers, {counter['cell']} cells copied, "
          f"{len(signal_ids)} database nets reused")


if __name__ == "__main__":
    threading.stack_size(1 << 29)
    thread = threading.Thread(target=main)
    thread.start()
    thread.join()
