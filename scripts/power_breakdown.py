#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict, namedtuple
from pathlib import Path

import numpy as np

CLOCK_PORTS = ("clk_dsp", "clk_fe", "clk_reg", "clk_rec")
REGIONAL_GATES = {"u_cg_filter": "filter", "u_cg_update": "update", "u_cg_equalizer": "equalizer"}
GATED_REGIONS = ("filter", "update", "equalizer")
REGION_ORDER = ("filter", "update", "equalizer", "ungated", "trunk", "clk_fe", "clk_reg", "clk_rec",
                "several", "ports", "none")
REGION_LABELS = {"ungated": "clk_dsp ungated", "trunk": "clk_dsp trunk (shared)",
                 "several": "logic of several regions", "ports": "output ports only", "none": "no clock, no load"}
ROLE_ORDER = ("trunk and spine buffers", "balance buffers", "tree buffers", "regional gates", "inferred clock gates",
              "register clock pins", "registers, other than clock pins", "SRAM hold delay cells",
              "other hold and repair buffers", "SRAMs", "logic", "spare cells", "physical cells")
SIGNOFF_GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
CLOCK_ROLES = ("trunk and spine buffers", "balance buffers", "tree buffers", "regional gates", "inferred clock gates")
SIGNOFF_GROUP_ROLES = {"clock": CLOCK_ROLES,
                       "sequential": ("register clock pins", "registers, other than clock pins", "spare cells"),
                       "macro": ("SRAMs",)}
REGION_COLUMNS = {"clock cells": CLOCK_ROLES,
                  "register clock pins": ("register clock pins",),
                  "registers, other": ("registers, other than clock pins",),
                  "SRAMs": ("SRAMs",),
                  "hold and repair": ("SRAM hold delay cells", "other hold and repair buffers"),
                  "logic and other": ("logic", "spare cells", "physical cells")}

# names that the flow and its repair give to the cells they add
TRUNK_NAME = re.compile(r"^(clk_dsp_trunk_\d+|clk_dsp_ungated_root|clk_dsp_(spine|tap)_[a-z]+_\d+"
                        r"|clk_rec_(trunk|west|east)_\d+|u_rec_clk_out\.u_cell)$")
BALANCE_NAME = re.compile(r"_delay_\d+$")
TREE_NAME = re.compile(r"^(clkbuf_|eco\d+_clkbuf_)")
SRAM_HOLD_NAME = re.compile(r"\.u_macro_[A-Z]+_[A-Z_0-9]*hold_\d+$")
REPAIR_NAMES = {"hold": "hold repair", "rebuffer": "setup and design repair", "fanout": "setup and design repair",
                "load_slew": "setup and design repair", "max_cap": "setup and design repair",
                "max_length": "setup and design repair", "split": "setup and design repair",
                "wire": "setup and design repair", "input": "port buffers", "output": "port buffers"}
REPAIR_NAME = re.compile(r"^(%s)\d+$" % "|".join(REPAIR_NAMES))
LOGIC_NAMES = ((re.compile(r"(^|\.)_\d+_$"), "synthesis"),
               (re.compile(r"^(remap|clone)\d+$"), "resized or cloned by repair"),
               (re.compile(r"^eco\d+_(cell|scan_out_gate|scan_out_buffer)_\d+$"), "ECO"),
               (re.compile(r"^scan_out_(gate|buffer)_\d+$"), "scan_out gates"),
               (re.compile(r"clockgate\$_\d+_test_enable$"), "clock gate test enables"))
REPEATER_CELL = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$")
INVERTER_CELL = re.compile(r"^sg13g2_inv_\d+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate4sd\d_1$")
PHYSICAL_CELLS = ((re.compile(r"^sg13g2_(fill|decap)_\d+$"), "fill"),
                  (re.compile(r"^sg13g2_antennanp$"), "antenna diodes"),
                  (re.compile(r"^sg13g2_tie(lo|hi)$"), "tie cells"))

# the cone that decides whether a register holds its value: logic levels and inputs at most
HOLD_LEVELS = 3
HOLD_INPUTS = 12
GROUP_SIZE = 8
IDLE_SHARES = (0.1, 0.25, 0.5)


Entry = namedtuple("Entry", "name role part internal switching leakage region")


class Failure(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# Liberty
def liberty_tokens(text):
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    pattern = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|[^\s(){};,:"]+|[(){};,:]|(\S)', re.S)
    for match in pattern.finditer(text):
        if match.group(1):
            raise Failure(f"unexpected character {match.group(1)!r}")
        token = match.group(0)
        if not token.startswith(("/*", "//")):
            yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = list(liberty_tokens(read_text(path)))
    root = {"kind": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            stack[-1]["attrs"][token] = unquote(tokens[index + 2])
            index += 3
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index + 2)
            args = [unquote(item) for item in tokens[index + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"kind": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1]["attrs"][token] = args
                index = end + 1
        else:
            raise Failure(f"{path}: cannot parse at token {index} ({token!r})")
    if len(stack) != 1 or len(root["groups"]) != 1:
        raise Failure(f"{path}: not one library")
    return root["groups"][0]


def subgroups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def read_cells(path, macro):
    library = parse_liberty(path)
    if not macro:
        units = (library["attrs"].get("capacitive_load_unit"), library["attrs"].get("voltage_unit"))
        if units != (["1", "pf"], "1V"):
            raise Failure(f"{path}: units {units}, where the energy tables are read as pJ")
    cells = {}
    for group in subgroups(library, "cell"):
        pins = {}
        for pin in subgroups(group, "pin") + subgroups(group, "bus"):
            name = re.sub(r"\[.*$", "", pin["args"][0])
            pins[name] = pin
        cells[group["args"][0]] = {
            "macro": macro,
            "pins": pins,
            "outputs": {name for name, pin in pins.items() if pin["attrs"].get("direction") == "output"},
            "sequential": bool(subgroups(group, "ff") or subgroups(group, "latch")),
            "clock_gate": "clock_gating_integrated_cell" in group["attrs"],
            "clock_pins": {name for name, pin in pins.items() if pin["attrs"].get("clock") == "true"},
        }
    return cells


def power_table(group):
    values = np.array([float(item) for row in group["attrs"]["values"] for item in row.split(",")])
    if "index_1" not in group["attrs"]:
        if len(values) != 1:
            raise Failure(f"power table {group['args']} without an index")
        return np.array([0.0]), values
    index = np.array([float(item) for item in group["attrs"]["index_1"][0].split(",")])
    if "index_2" in group["attrs"] or len(index) != len(values):
        raise Failure(f"power table {group['args']} is not a table of input slew alone")
    return index, values


# Boolean expressions of Liberty's functions and when conditions
def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise Failure(f"unbalanced expression {text!r}")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise Failure(f"cannot parse expression {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise Failure(f"cannot parse expression {text!r}")
    return tree


# probability of an expression from the duties of independent pins, as power analysis takes it
def probability(node, duty):
    kind = node[0]
    if kind == "pin":
        return duty(node[1])
    if kind == "const":
        return float(node[1])
    if kind == "not":
        return 1.0 - probability(node[1], duty)
    left, right = probability(node[1], duty), probability(node[2], duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left + right - 2 * left * right


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return np.bool_(node[1])
    if kind == "not":
        return ~evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# sign-off outputs
def read_instances(path):
    lines = read_text(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise Failure(f"{path}: the header is not '{header}'")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power = [float(value) for value in fields[2:]]
        except ValueError:
            raise Failure(f"{path} line {number}: unparsed: {line[:120]}")
        if any(value != value for value in power):
            raise Failure(f"{path} line {number}: unparsed: {line[:120]}")
        if abs(sum(power[:3]) - power[3]) > 1e-15 + 1e-6 * abs(power[3]):
            raise Failure(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        if fields[0] in rows:
            raise Failure(f"{path} line {number}: {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], *power)
    return rows


def read_power_log(path):
    lines = read_text(path).splitlines()
    pins = None
    for number, line in enumerate(lines, 1):
        if match := re.fullmatch(r"PINS (\d+)", line):
            pins = int(match.group(1))
        elif line.startswith(("NO LIBERTY", "Error")):
            raise Failure(f"{path} line {number}: {line}")
        elif line.strip() and line != "SCRIPT FINISHED":
            raise Failure(f"{path} line {number}: unparsed: {line[:120]}")
    if pins is None or "SCRIPT FINISHED" not in lines:
        raise Failure(f"{path}: the power run did not finish")
    return pins


def read_libraries(script, here):
    match = re.search(r"set ::so::libs \[list (.*?)\]\s*$", read_text(script), re.M)
    if not match:
        raise Failure(f"{script}: no list of Liberty files")
    paths = []
    for name in re.findall(r'"([^"]+)"', match.group(1)):
        path = Path(name)
        if not path.exists():
            path = Path(here) / path.name
        if not path.exists():
            raise Failure(f"{script}: Liberty file {name} is missing")
        paths.append(path)
    return paths


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if match := pattern.fullmatch(line):
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path} line {number}: unparsed: {line[:120]}")
        elif not re.match(r"(foreach |    |\}$)", line):
            raise Failure(f"{path} line {number}: unparsed: {line[:120]}")
    return activity


# netlist
class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        line = 1
        for statement in read_text(path).split(";"):
            self.statement(statement, path, line + len(statement) - len(statement.lstrip("\n")))
            line += statement.count("\n")

    def statement(self, statement, path, line):
        connection = re.compile(r"\.(\\\S+\s|\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*|[^\s(){},]*)\s*\)")
        body = statement.strip()
        if not body or body == "endmodule" or re.fullmatch(r"module \S+ \(.*\)", body, re.S):
            return
        if match := re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[^\s\[\]]+)", body):
            kind, high, low, name = match.groups()
            name = name.lstrip("\\")
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                if kind == "input":
                    self.drivers[bit] = ("port", bit)
                    self.inputs.add(bit)
                elif kind == "output":
                    self.loads[bit].append(("port", bit))
            return
        match = re.fullmatch(r"(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)", body, re.S)
        if not match:
            raise Failure(f"{path} line {line}: unparsed: {body[:120]}")
        cell, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell not in self.cells:
            raise Failure(f"{path} line {line}: cell {cell} of {name} has no Liberty model")
        if re.sub(connection, "", pins).replace(",", "").strip():
            raise Failure(f"{path} line {line}: unparsed connections of {name}")
        outputs = self.cells[cell]["outputs"]
        connections = {}
        for pin, net in connection.findall(pins):
            pin = pin.strip().lstrip("\\")
            if not net or (pin not in self.cells[cell]["pins"] and net in ("VDD", "VSS")):
                continue
            bits = [item.strip().lstrip("\\") for item in net.strip("{}").split(",")]
            names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - bit}]" for bit in range(len(bits))]
            for bit_pin, bit_net in zip(names, bits):
                connections[bit_pin] = bit_net
                if pin in outputs:
                    self.drivers[bit_net] = (name, bit_pin)
                else:
                    self.loads[bit_net].append((name, bit_pin))
        if name in self.instances:
            raise Failure(f"{path} line {line}: instance {name} appears twice")
        self.instances[name] = (cell, connections)

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def output_net(self, name):
        outputs = self.cells[self.cell(name)]["outputs"]
        nets = [net for pin, net in self.instances[name][1].items() if re.sub(r"\[.*", "", pin) in outputs]
        return nets[0] if len(nets) == 1 else None


def is_register(netlist, name):
    cell = netlist.cells[netlist.cell(name)]
    return cell["sequential"] and not cell["clock_gate"] and not cell["macro"]


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top level)"


# clock trees: every cell and sink below each clock port, with the region of its regional gate
def trace_clocks(netlist):
    clock_cells = {}
    sink_region = {}
    below = defaultdict(set)
    for port in CLOCK_PORTS:
        if port not in netlist.inputs:
            raise Failure(f"clock port {port} is missing from the netlist")
        work = [(port, None, None)]
        while work:
            net, region, parent = work.pop()
            for name, pin in netlist.loads.get(net, []):
                if name == "port":
                    continue
                cell = netlist.cell(name)
                info = netlist.cells[cell]
                if cell == "sg13g2_antennanp":
                    continue
                if REPEATER_CELL.match(cell) and pin == "A":
                    clock_cells[name] = {"clock": port, "region": region, "parent": parent}
                    work.append((netlist.output_net(name), region, name))
                elif info["clock_gate"] and pin in info["clock_pins"]:
                    gate_region = region or REGIONAL_GATES.get(unit_of(name))
                    clock_cells[name] = {"clock": port, "region": gate_region, "parent": parent}
                    work.append((netlist.output_net(name), gate_region, name))
                elif (info["sequential"] and pin in info["clock_pins"]) or (
                        info["macro"] and re.fullmatch(r"[AB]_CLK", pin)):
                    label = (region or "ungated") if port == "clk_dsp" else port
                    if name in sink_region and sink_region[name] != label:
                        label = "several"
                    sink_region[name] = label
                    while parent is not None:
                        below[parent].add(label)
                        parent = clock_cells[parent]["parent"]
                else:
                    raise Failure(f"clock {port} reaches {name}/{pin} ({cell}), which is no clock pin")
    for name, item in clock_cells.items():
        regions = below[name]
        if item["region"] is not None and netlist.cells[netlist.cell(name)]["clock_gate"]:
            continue
        if len(regions) == 1:
            item["region"] = next(iter(regions))
        elif item["clock"] == "clk_dsp":
            item["region"] = "trunk" if regions else (item["region"] or "ungated")
        else:
            item["region"] = item["clock"]
    return clock_cells, sink_region


# SRAM hold delay cells: delay cells, and hold repair's buffers, whose outputs reach only SRAM inputs,
# directly or through other such cells
def sram_hold_cells(netlist, clock_cells):
    found = set()
    changed = True
    while changed:
        changed = False
        for name, (cell, _) in netlist.instances.items():
            if name in found or name in clock_cells or not (
                    DELAY_CELL.match(cell) or (REPEATER_CELL.match(cell) and re.fullmatch(r"hold\d+", name))):
                continue
            loads = netlist.loads.get(netlist.output_net(name), [])
            if loads and all(load != "port" and (netlist.cells[netlist.cell(load)]["macro"] or load in found)
                             for load, _ in loads):
                found.add(name)
                changed = True
    return found


def classify(netlist, name, clock_cells, hold_cells):
    cell = netlist.cell(name)
    info = netlist.cells[cell]
    if name in clock_cells:
        if info["clock_gate"]:
            return ("regional gates" if unit_of(name) in REGIONAL_GATES else "inferred clock gates"), "clock gate"
        if BALANCE_NAME.search(name):
            return "balance buffers", "balance"
        if TRUNK_NAME.match(name):
            return "trunk and spine buffers", "trunk and spine"
        return "tree buffers", "tree"
    if TRUNK_NAME.match(name) or BALANCE_NAME.search(name) or TREE_NAME.match(name):
        raise Failure(f"cannot classify {name} ({cell}): its name is a clock cell's, but it is on no clock tree")
    if name in hold_cells:
        return "SRAM hold delay cells", "delay cells" if DELAY_CELL.match(cell) else "hold repair's buffers"
    if SRAM_HOLD_NAME.search(name):
        raise Failure(f"cannot classify {name} ({cell}): its name is an SRAM hold cell's, but it drives no SRAM input")
    if info["macro"]:
        return "SRAMs", cell
    if name.startswith("spare_"):
        return "spare cells", "spare"
    for pattern, part in PHYSICAL_CELLS:
        if pattern.match(cell):
            return "physical cells", part
    if info["clock_gate"]:
        raise Failure(f"cannot classify {name} ({cell}): a clock gate on no clock tree")
    if is_register(netlist, name):
        return "registers", "register"
    if info["sequential"]:
        raise Failure(f"cannot classify {name} ({cell}): a latch on no clock tree")
    if REPEATER_CELL.match(cell) and (match := REPAIR_NAME.match(name)):
        return "other hold and repair buffers", REPAIR_NAMES[match.group(1)]
    for pattern, part in LOGIC_NAMES:
        if pattern.search(name):
            return "logic", part
    raise Failure(f"cannot classify {name} ({cell}): no rule for its name and connections")


# regions of cells without a clock, from the registers, SRAMs and ports that their outputs reach
def endpoint_regions(netlist, sequential_region, clock_cells):
    memory = {}

    def reach(net):
        if net in memory:
            return memory[net]
        memory[net] = set()
        found = set()
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                found.add("ports")
            elif name in sequential_region:
                found.add(sequential_region[name])
            elif name in clock_cells:
                found.add(clock_cells[name]["region"])
            elif netlist.cell(name) != "sg13g2_antennanp" and (output := netlist.output_net(name)):
                found |= reach(output)
        memory[net] = found
        return found

    sys.setrecursionlimit(20000)
    regions = {}
    for name in netlist.instances:
        if name in sequential_region or name in clock_cells:
            continue
        output = netlist.output_net(name)
        found = reach(output) if output else set()
        regions[name] = next(iter(found)) if len(found) == 1 else ("several" if found else "none")
    return regions


# internal power on the clock pin of each register, from the Liberty tables and the workload's activity,
# the way power analysis sums it: each when condition's energy at the pin's slew, times its probability
# from the pins' duties, times the clock pin's toggle rate
def clock_pin_terms(netlist, name, activity):
    cell = netlist.cells[netlist.cell(name)]
    pin = next(iter(cell["clock_pins"]))

    def duty(other):
        if f"{name}.{other}" not in activity:
            raise Failure(f"no activity for {name}.{other}")
        return activity[f"{name}.{other}"][1]

    terms = []
    for group in subgroups(cell["pins"][pin], "internal_power"):
        tables = [power_table(table) for kind in ("rise_power", "fall_power") for table in subgroups(group, kind)]
        if len(tables) != 2:
            raise Failure(f"{netlist.cell(name)}: a clock pin power group without rise and fall tables")
        when = group["attrs"].get("when")
        terms.append((tables, probability(parse_expression(when), duty) if when else 1.0))
    if f"{name}.{pin}" not in activity:
        raise Failure(f"no activity for {name}.{pin}")
    return terms, activity[f"{name}.{pin}"][0]


def clock_pin_power(terms, density, slew):
    energy = sum(sum(np.interp(slew, *table) for table in tables) / 2 * share for tables, share in terms)
    return energy * 1e-12 * density


# the slew is not in the sign-off's outputs; it is taken where the figures of the registers that toggle
# their clock pin alone, whose whole internal power is the clock pin's, match that power in the median,
# between the tables' first slew and the sign-off's largest clock slew
def clock_slew(netlist, rows, terms, activity, largest):
    known = []
    for name, (pin_terms, density) in terms.items():
        clock_pins = netlist.cells[netlist.cell(name)]["clock_pins"]
        others = [pin for pin in netlist.instances[name][1] if pin not in clock_pins]
        if density and rows[name][1] > 0 and not any(activity[f"{name}.{pin}"][0] for pin in others):
            known.append((pin_terms, density, rows[name][1]))
    if len(known) < 20:
        return largest, f"the clock pins' energy is read at the sign-off's largest clock slew, {largest * 1e3:.0f} ps"
    first = min(table[0][0] for pin_terms, _, _ in known for tables, _ in pin_terms for table in tables)

    def ratios(slew):
        return [clock_pin_power(pin_terms, density, slew) / internal for pin_terms, density, internal in known]

    slew = min(np.linspace(first, max(first, largest), 50), key=lambda slew: abs(np.median(ratios(slew)) - 1))
    found = ratios(slew)
    return slew, (f"the clock pins' energy is read at {slew * 1e3:.0f} ps, where it matches the whole internal "
                  f"power of the {len(known)} registers that toggle their clock pin alone (median "
                  f"{np.median(found):.3f}, {min(found):.3f} to {max(found):.3f})")


# share of the clock edges at which a register loads: the D cone, to the first logic level at which the
# register's own output appears, as a function of that output and of other signals taken as independent
# (a signal and its inverse count as one); the register holds where D follows its output whatever that
# is. None where the output appears in no cone of up to HOLD_LEVELS levels and HOLD_INPUTS inputs
def load_share(netlist, name, activity, functions):
    q = netlist.net(name, "Q")
    variables = {}

    def cone(net, levels):
        if net == q:
            return ("pin", q)
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        source, pin = driver
        if source != "port":
            cell = netlist.cell(source)
            if REPEATER_CELL.match(cell):
                inner = cone(netlist.net(source, "A"), levels)
                return inner if inner is None or not INVERTER_CELL.match(cell) else ("not", inner)
            if levels > 0 and (cell, pin) in functions:
                return substitute(functions[cell, pin], source, levels - 1)
        key = f"{source}.{pin}" if source != "port" else pin
        if key not in activity:
            return None
        variables[net] = activity[key][1]
        return ("pin", net)

    def substitute(node, source, levels):
        if node[0] == "pin":
            net = netlist.net(source, node[1])
            return cone(net, levels) if net else None
        if node[0] == "const":
            return node
        parts = [substitute(part, source, levels) for part in node[1:]]
        return None if None in parts else (node[0], *parts)

    def uses_output(node):
        return node == ("pin", q) or (node[0] in ("not", "and", "or", "xor") and any(map(uses_output, node[1:])))

    for levels in range(1, HOLD_LEVELS + 1):
        variables.clear()
        tree = cone(netlist.net(name, "D"), levels)
        if tree is not None and uses_output(tree):
            break
    else:
        return None
    if len(variables) > HOLD_INPUTS:
        return None
    nets = list(variables)
    rows = np.arange(2 ** len(nets))
    values = {net: (rows >> bit & 1).astype(bool) for bit, net in enumerate(nets)}
    weight = np.ones(len(rows))
    for net, column in values.items():
        weight *= np.where(column, variables[net], 1.0 - variables[net])
    low = evaluate(tree, {**values, q: np.zeros(len(rows), bool)})
    high = evaluate(tree, {**values, q: np.ones(len(rows), bool)})
    hold = np.broadcast_to(~low & high, rows.shape)
    return float(1.0 - weight[hold].sum())


def functions_of(cells):
    functions = {}
    for cell, info in cells.items():
        for pin in info["outputs"]:
            function = info["pins"][pin]["attrs"].get("function")
            if function and not info["sequential"]:
                functions[cell, pin] = parse_expression(function)
    return functions


# tables
class Report:
    def __init__(self, out, total):
        self.out = out
        self.total = total
        self.lines = []

    def say(self, text=""):
        self.lines.append(text)

    def table(self, title, name, header, rows):
        widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
        self.say(title)
        for row in [header] + rows:
            self.say("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
        self.say()
        with open(self.out / name, "w") as file:
            for row in [header] + rows:
                file.write("\t".join(str(item) for item in row) + "\n")

    def share(self, power):
        return f"{100 * power / self.total:.2f}"


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def region_label(region):
    return REGION_LABELS.get(region, region)


def break_down(netlist, rows, activity, largest_slew):
    clock_cells, sink_region = trace_clocks(netlist)
    hold_cells = sram_hold_cells(netlist, clock_cells)
    sequential_region = dict(sink_region)
    for name in netlist.instances:
        if (is_register(netlist, name) or netlist.cells[netlist.cell(name)]["macro"]) and name not in sink_region:
            sequential_region[name] = "none"
    other_region = endpoint_regions(netlist, sequential_region, clock_cells)

    terms = {name: clock_pin_terms(netlist, name, activity) for name in rows
             if is_register(netlist, name) and not name.startswith("spare_")}
    slew, slew_note = clock_slew(netlist, rows, terms, activity, largest_slew)
    entries = []
    registers = []
    for name, (cell, internal, switching, leakage, _) in rows.items():
        role, part = classify(netlist, name, clock_cells, hold_cells)
        if name in clock_cells:
            region = clock_cells[name]["region"]
            clock = clock_cells[name]["clock"]
            part = f"clk_dsp {region}" if clock == "clk_dsp" else clock
        else:
            region = sequential_region.get(name) or other_region[name]
        if role == "registers":
            # a register whose other pins barely toggle can read a percent or two above its whole internal
            # power; it is capped there
            density = terms[name][1]
            pin_power = min(clock_pin_power(*terms[name], slew), internal)
            part = region_label(region)
            entries.append(Entry(name, "register clock pins", part, pin_power, 0.0, 0.0, region))
            entries.append(Entry(name, "registers, other than clock pins", part, internal - pin_power, switching,
                                 leakage, region))
            registers.append((name, region, pin_power, density))
        else:
            entries.append(Entry(name, role, part, internal, switching, leakage, region))
    return entries, registers, clock_cells, slew_note


def role_table(report, entries):
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for entry in entries:
        for key in ((entry.role, ""), (entry.role, entry.part)):
            item = sums[key]
            item[0] += 1
            item[1] += entry.internal
            item[2] += entry.switching
            item[3] += entry.leakage
    rows = []
    for role in ROLE_ORDER:
        parts = [key[1] for key in sums if key[0] == role and key[1]]
        parts.sort(key=lambda part: -sum(sums[role, part][1:]))
        for part in [""] + (parts if len(parts) > 1 else []):
            count, internal, switching, leakage = sums[role, part]
            power = internal + switching + leakage
            rows.append([role if not part else "", part, count, milliwatts(internal), milliwatts(switching),
                         milliwatts(leakage), milliwatts(power), report.share(power)])
    report.table("by cell role", "roles.tsv",
                 ["role", "part", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "% of total"], rows)
    return {role: sum(sums[role, ""][1:]) for role in ROLE_ORDER}


def unit_table(report, entries):
    sums = defaultdict(lambda: {"cells": 0, "registers": 0, "pins": 0.0, "registers mW": 0.0, "total": 0.0})
    for entry in entries:
        item = sums[unit_of(entry.name)]
        power = entry.internal + entry.switching + entry.leakage
        item["total"] += power
        if entry.role == "register clock pins":
            item["registers"] += 1
            item["pins"] += power
        if entry.role in ("register clock pins", "registers, other than clock pins"):
            item["registers mW"] += power
        if entry.role not in ("registers, other than clock pins", "physical cells"):
            item["cells"] += 1
    rows = [[unit, item["cells"], item["registers"], milliwatts(item["pins"]), milliwatts(item["registers mW"]),
             milliwatts(item["total"]), report.share(item["total"])]
            for unit, item in sorted(sums.items(), key=lambda pair: -pair[1]["total"])]
    report.table("by unit (cells without physical cells; registers mW includes their clock pins)", "units.tsv",
                 ["unit", "cells", "registers", "register clock pins mW", "registers mW", "total mW", "% of total"],
                 rows)


def region_table(report, entries):
    sums = defaultdict(lambda: defaultdict(float))
    for entry in entries:
        column = next(key for key, roles in REGION_COLUMNS.items() if entry.role in roles)
        sums[entry.region][column] += entry.internal + entry.switching + entry.leakage
    unknown = set(sums) - set(REGION_ORDER)
    if unknown:
        raise Failure(f"regions without a row: {sorted(unknown)}")
    rows = []
    for region in REGION_ORDER:
        if region in sums:
            power = sum(sums[region].values())
            rows.append([region_label(region), *(milliwatts(sums[region][key]) for key in REGION_COLUMNS),
                         milliwatts(power), report.share(power)])
    report.table("by region (registers and SRAMs by the gate above their clock pins, clock cells by the sinks below "
                 "them, other cells by the registers, SRAMs and ports that their outputs reach)", "regions.tsv",
                 ["region"] + [f"{key} mW" for key in REGION_COLUMNS] + ["total mW", "% of total"], rows)


# registers by how often they load in their region's open cycles, and their groups (one register vector
# each); a register that synthesis made without an enable loads in every cycle, unless its own output
# appears in its D cone
def register_tables(report, netlist, rows, registers, clock_cells, activity):
    functions = functions_of(netlist.cells)
    clock_rate = {port: activity[port][0] for port in CLOCK_PORTS}
    register_rows = []
    for name, region, pin_power, density in registers:
        clock_net = netlist.net(name, "CLK")
        driver = netlist.drivers.get(clock_net, ("port", ""))[0]
        leaf = 0.0
        if driver in clock_cells and not netlist.cells[netlist.cell(driver)]["clock_gate"]:
            sinks = [load for load, _ in netlist.loads[clock_net] if netlist.cell(load) != "sg13g2_antennanp"]
            leaf = rows[driver][4] / len(sinks)
        clock = region if region in ("clk_fe", "clk_reg", "clk_rec") else "clk_dsp"
        open_share = density / clock_rate[clock]
        changes = activity.get(f"{name}.Q", (0.0, 0.0))[0] / (density / 2) if density else 0.0
        kind = re.search(r"\$_([A-Z]+)_", name)
        enable = "unknown" if not kind else ("yes" if kind.group(1).endswith("E") else "no")
        load = load_share(netlist, name, activity, functions)
        if load is None and enable == "no":
            load = open_share
        loads = "" if load is None else f"{min(1.0, load / open_share) if open_share else 0.0:.4f}"
        stem = re.sub(r"\[\d+\]$", "", re.sub(r"\$_.*$", "", name))
        register_rows.append([name, unit_of(name), region, stem, enable, f"{pin_power * 1e3:.6f}",
                              f"{leaf * 1e3:.6f}", f"{open_share:.4f}", f"{changes:.4f}", loads])
    with open(report.out / "registers.tsv", "w") as file:
        file.write("register\tunit\tregion\tgroup\tenable\tclock pin mW\tleaf net share mW\topen share\t"
                   "output changes per open cycle\tloads per open cycle\n")
        for row in register_rows:
            file.write("\t".join(row) + "\n")

    groups = defaultdict(list)
    for row in register_rows:
        groups[row[2], row[3]].append(row)
    group_rows = []
    for (region, stem), members in sorted(groups.items()):
        loads = [row[9] for row in members]
        group_rows.append({"region": region, "group": stem, "registers": len(members),
                           "enable": "yes" if all(row[4] == "yes" for row in members) else "no",
                           "pins": sum(float(row[5]) for row in members), "leaf": sum(float(row[6]) for row in members),
                           "changes": max(float(row[8]) for row in members),
                           "loads": max(float(load) for load in loads) if all(loads) else None})
    with open(report.out / "register_groups.tsv", "w") as file:
        file.write("region\tgroup\tregisters\tenable\tclock pins mW\tleaf nets mW\tmost output changes per open "
                   "cycle\tmost loads per open cycle\n")
        for group in group_rows:
            loads = "" if group["loads"] is None else f"{group['loads']:.4f}"
            file.write(f"{group['region']}\t{group['group']}\t{group['registers']}\t{group['enable']}\t"
                       f"{group['pins']:.4f}\t{group['leaf']:.4f}\t{group['changes']:.4f}\t{loads}\n")

    summary = []
    for region in GATED_REGIONS:
        members = [group for group in group_rows if group["region"] == region]
        candidates = [group for group in members if group["enable"] == "yes" and group["registers"] >= GROUP_SIZE]
        line = [region, f"{sum(group['pins'] for group in members):.3f}",
                f"{sum(group['pins'] for group in members if group['enable'] != 'yes'):.3f}",
                f"{sum(group['pins'] for group in candidates):.3f}",
                f"{sum(group['pins'] for group in candidates if group['loads'] is None):.3f}"]
        for share in IDLE_SHARES:
            idle = [group for group in candidates if group["loads"] is not None and group["loads"] < share]
            line.append(f"{sum(group['pins'] for group in idle):.3f} ({len(idle)})")
        idle = [group for group in candidates if group["loads"] is not None and group["loads"] < IDLE_SHARES[-1]]
        line.append(f"{sum((1 - group['loads']) * (group['pins'] + group['leaf']) for group in idle):.3f}")
        summary.append(line)
    report.table(f"register clock pins of the gated regions; groups are register vectors with an enable and at least "
                 f"{GROUP_SIZE} registers, by the largest share of open cycles in which one of them loads",
                 "idle_groups.tsv",
                 ["region", "clock pins mW", "without enable mW", "in groups mW", "load share not measured mW"]
                 + [f"groups loading in < {share:.0%} mW (count)" for share in IDLE_SHARES]
                 + [f"idle cycles of groups < {IDLE_SHARES[-1]:.0%}: pins and leaf nets mW"], summary)


def main():
    parser = argparse.ArgumentParser(description="sign-off power by cell role, unit and region")
    parser.add_argument("--signoff", required=True, help="sign-off folder of one release (build/signoff/NAME)")
    parser.add_argument("--netlist", required=True, help="its routed netlist with physical cells")
    parser.add_argument("--instances", help="power by instance, if not the sign-off folder's own")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    signoff = Path(args.signoff)

    # sign-off figures: the power log holds the pin count, report.json the totals and the groups
    rows = read_instances(args.instances or signoff / "power" / "instances.tsv")
    pins = read_power_log(signoff / "power" / "power.log")
    try:
        figures = json.loads(read_text(signoff / "report.json"))["figures"]
        total = figures["power_mw"] * 1e-3
        groups = {group: figures[f"{group}_power_mw"] * 1e-3 for group in SIGNOFF_GROUPS}
        slew = figures["clock_slew_ps"] * 1e-3
    except (ValueError, KeyError) as error:
        raise Failure(f"{signoff / 'report.json'}: no figure {error}")
    unannotated = [line for line in read_text(signoff / "power" / "unannotated.txt").splitlines() if line]
    # the sign-off reads the standard cells' Liberty first and the SRAMs' after it
    cells = {}
    for index, path in enumerate(read_libraries(signoff / "power" / "power.tcl", signoff / "power")):
        cells.update(read_cells(path, macro=index > 0))
    activity = read_activity(signoff / "activity" / "activity.tcl")
    netlist = Netlist(args.netlist, cells)

    # the power table and the netlist hold the same instances and cells
    for name, row in rows.items():
        if name not in netlist.instances:
            raise Failure(f"cannot classify {name} ({row[0]}): it is not in the netlist")
        if netlist.cell(name) != row[0]:
            raise Failure(f"{name} is {row[0]} in the power table and {netlist.cell(name)} in the netlist")
    missing = [name for name in netlist.instances if name not in rows]
    if missing:
        raise Failure(f"{len(missing)} instances of the netlist have no power, the first {missing[0]}")

    entries, registers, clock_cells, slew_note = break_down(netlist, rows, activity, slew)
    role_total = sum(entry.internal + entry.switching + entry.leakage for entry in entries)
    if abs(role_total - total) > 0.001 * total:
        raise Failure(f"role sums {role_total * 1e3:.3f} mW differ from the sign-off's total {total * 1e3:.3f} mW "
                      f"by more than 0.1%")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = Report(out, total)
    report.say(f"sign-off power {total * 1e3:.3f} mW: internal {figures['internal_power_mw']:.3f}, switching "
               f"{figures['switching_power_mw']:.3f}, leakage {figures['leakage_power_mw']:.3f}; {pins} pins, "
               f"{len(unannotated)} of them without workload activity")
    report.say("sign-off groups (mW): " + ", ".join(f"{group} {groups[group] * 1e3:.3f}" for group in SIGNOFF_GROUPS))
    report.say(f"sum of the roles {role_total * 1e3:.3f} mW, {100 * (role_total - total) / total:+.4f}% of the total")
    report.say(slew_note)
    report.say()
    role_power = role_table(report, entries)
    for group, roles in SIGNOFF_GROUP_ROLES.items():
        report.say(f"sign-off {group} group {groups[group] * 1e3:.3f} mW; roles {', '.join(roles)}: "
                   f"{sum(role_power[role] for role in roles) * 1e3:.3f} mW")
    report.say()
    unit_table(report, entries)
    region_table(report, entries)
    register_tables(report, netlist, rows, registers, clock_cells, activity)

    with open(out / "instances.tsv", "w") as file:
        file.write("instance\tcell\trole\tpart\tinternal_w\tswitching_w\tleakage_w\tregion\n")
        for entry in entries:
            if entry.part != "fill":
                file.write("\t".join(str(item) for item in (entry.name, rows[entry.name][0], *entry[1:])) + "\n")
    (out / "breakdown.txt").write_text("\n".join(report.lines))
    print("\n".join(report.lines))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power breakdown: {failure}", file=sys.stderr)
        sys.exit(1)
