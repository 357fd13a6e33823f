"""usage: check_spares.py DEF

The memory heights are read from the kit's LEF under $PDK_ROOT."""

import os
import re
import sys

LOGIC = {
    "sg13g2_inv_2": (["A"], "Y"),
    "sg13g2_nand2_2": (["A", "B"], "Y"),
    "sg13g2_nor2_2": (["A", "B"], "Y"),
    "sg13g2_mux2_1": (["A0", "A1", "S"], "X"),
    "sg13g2_buf_2": (["A"], "X"),
}
REGISTER = "sg13g2_sdfrbpq_1"
MASTERS = list(LOGIC) + [REGISTER]
PER_BAND = 6
PER_COLUMN = PER_BAND * len(MASTERS) // 3
TIES = {("sg13g2_tielo", "L_LO"): "low", ("sg13g2_tiehi", "L_HI"): "high"}
STRIPS = {
    "north": ["u_tap0", "u_tap1", "u_ref"],
    "upper": ["u_res0", "u_res1", "u_res2"],
    "lower": ["u_res3", "u_res4", "u_res5"],
}
COLUMNS = ["west", "middle", "east"]
SRAM_LEF = "ihp-sg13g2/libs.ref/sg13g2_sram/lef"


class DefError(Exception):
    pass


def section(text, keyword):
    head = re.search(rf"^{keyword} (\d+) ;", text, re.M)
    if not head:
        raise DefError(f"no {keyword} section")
    end = text.find(f"\nEND {keyword}", head.end())
    if end < 0:
        raise DefError(f"{keyword} section has no end")
    entries = [entry.strip() for entry in text[head.end():end].split(";")]
    entries = [entry for entry in entries if entry]
    if len(entries) != int(head.group(1)):
        raise DefError(f"{keyword} declares {head.group(1)} entries, holds {len(entries)}")
    return entries


def read_components(text):
    components = {}
    for entry in section(text, "COMPONENTS"):
        found = re.match(r"- (\S+)\s+(\S+)", entry)
        if not found:
            raise DefError(f"COMPONENTS entry not understood: {entry[:80]}")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
        components[found.group(1)] = (found.group(2), location)
    return components


def read_nets(text):
    net_of = {}
    pins_of = {}
    for entry in section(text, "NETS"):
        found = re.match(r"- (\S+)((?:\s+\( \S+ \S+ \))*)\s*(?:\+|$)", entry)
        if not found:
            raise DefError(f"NETS entry not understood: {entry[:80]}")
        pins = re.findall(r"\( (\S+) (\S+) \)", found.group(2))
        pins_of[found.group(1)] = pins
        for pin in pins:
            net_of[pin] = found.group(1)
    return net_of, pins_of


def macro_height(master, orient):
    lef = os.path.join(os.environ.get("PDK_ROOT", ""), SRAM_LEF, master + ".lef")
    if not os.path.isfile(lef):
        raise DefError(f"no LEF for {master} at {lef}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(lef).read(), re.M)
    if not size:
        raise DefError(f"{lef} gives no SIZE")
    return float(size.group(1) if orient in ("E", "W", "FE", "FW") else size.group(2))


def band_limits(text, components, scale):
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
    if not rows:
        raise DefError("no ROW statements")
    core_left = min(int(x) for x, _, _, _ in rows)
    core_right = max(int(x) + int(count) * int(step) for x, _, count, step in rows)
    core_bottom = min(int(y) for _, y, _, _ in rows)

    strips = {}
    for strip, instances in STRIPS.items():
        spans = []
        for instance in instances:
            macros = [(master, location) for name, (master, location) in components.items()
                      if name.split(".")[0] == instance and master.startswith("RM_IHPSG13")]
            if len(macros) != 1 or not macros[0][1]:
                raise DefError(f"no single placed memory for {instance}")
            master, (_, y, orient) = macros[0]
            spans.append((y, y + round(macro_height(master, orient) * scale)))
        strips[strip] = (min(low for low, _ in spans), max(high for _, high in spans))

    bands = {
        "filter": (strips["upper"][1], strips["north"][0]),
        "update": (strips["lower"][1], strips["upper"][0]),
        "equalizer": (core_bottom, strips["lower"][0]),
    }
    return bands, (core_left, core_right)


def tie_kind(net, pins_of, components):
    for name, pin in pins_of.get(net, []):
        kind = TIES.get((components.get(name, ("", None))[0], pin))
        if kind:
            return kind
    return None


def check_logic(name, master, net_of, pins_of, components):
    faults = []
    inputs, output = LOGIC[master]
    for pin in inputs:
        net = net_of.get((name, pin))
        if not net:
            faults.append(f"{name}: input {pin} unconnected")
        elif not tie_kind(net, pins_of, components):
            faults.append(f"{name}: input {pin} not driven by a tie cell (net {net})")
    net = net_of.get((name, output))
    if net and len(pins_of[net]) > 1:
        faults.append(f"{name}: output {output} has loads (net {net})")
    return faults


def check_register(name, net_of, pins_of, components):
    faults = []
    for pin, kind in (("D", "low"), ("RESET_B", "high")):
        net = net_of.get((name, pin))
        if not net or tie_kind(net, pins_of, components) != kind:
            faults.append(f"{name}: {pin} not on a tie-{kind} net (net {net or 'none'})")
    for pin in ("CLK", "SCE", "SCD"):
        net = net_of.get((name, pin))
        if not net or len(pins_of[net]) < 2:
            faults.append(f"{name}: {pin} unconnected")
    net = net_of.get((name, "Q"))
    if not net or len(pins_of[net]) < 2:
        faults.append(f"{name}: Q drives nothing, so the register is on no scan chain")
    return faults


def main():
    if len(sys.argv) != 2:
        sys.stderr.write(__doc__ + "\n")
        return 1
    path = sys.argv[1]
    try:
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise DefError("no UNITS DISTANCE MICRONS")
        scale = int(units.group(1))
        components = read_components(text)
        net_of, pins_of = read_nets(text)
        bands, (core_left, core_right) = band_limits(text, components, scale)
    except (OSError, UnicodeDecodeError, DefError) as error:
        print(f"spare check: {path} can't be checked: {error}")
        return 1

    # spares by name and master, bands by position
    faults = []
    counts = {band: {key: 0 for key in MASTERS + COLUMNS} for band in bands}
    for name, (master, location) in sorted(components.items()):
        if not name.startswith("spare_") or master not in MASTERS:
            continue
        if not location:
            faults.append(f"{name}: not placed")
            continue
        x, y, _ = location
        band = next((band for band, (low, high) in bands.items() if low <= y < high), None)
        if not band:
            faults.append(f"{name}: y {y / scale:.2f} um lies in no band")
            continue
        column = COLUMNS[min(2, max(0, 3 * (x - core_left) // (core_right - core_left)))]
        counts[band][master] += 1
        counts[band][column] += 1
        if master == REGISTER:
            faults += check_register(name, net_of, pins_of, components)
        else:
            faults += check_logic(name, master, net_of, pins_of, components)

    # table by band
    kinds = [master.split("_")[1] for master in MASTERS]
    print(f"{'band':<10} {'y (um)':>17} " + " ".join(f"{kind:>8}" for kind in kinds + COLUMNS))
    for band, (low, high) in bands.items():
        span = f"{low / scale:.2f}-{high / scale:.2f}"
        print(f"{band:<10} {span:>17} " + " ".join(f"{counts[band][key]:>8}" for key in MASTERS + COLUMNS))
        for master in MASTERS:
            if counts[band][master] != PER_BAND:
                faults.append(f"band {band}: {counts[band][master]} {master} spares, expected {PER_BAND}")
        for column in COLUMNS:
            if counts[band][column] != PER_COLUMN:
                faults.append(f"band {band}: {counts[band][column]} spares in the {column} third, expected {PER_COLUMN}")

    for fault in faults:
        print(f"spare check: {fault}")
    if faults:
        print(f"spare check: {path} fails")
        return 1
    total = sum(counts[band][master] for band in bands for master in MASTERS)
    print(f"spare check: {path} holds {total} spares, {PER_BAND} of each master in every band and {PER_COLUMN} in each third, tied and chained")
    return 0


if __name__ == "__main__":
    sys.exit(main())
