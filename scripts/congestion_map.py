"""usage: congestion_map.py DEF GUIDES ADJUSTMENTS PNG REPORT LEF..."""

import re
import struct
import sys
import zlib

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$|^sg13g2_dlygate")


def fail(message):
    sys.stderr.write(f"congestion map: {message}\n")
    sys.exit(1)


def read_lef(paths):
    """size, layer directions and obstructions by macro"""
    sizes = {}
    obstructions = {}
    directions = {}
    for path in paths:
        macro = None
        layer = None
        in_obs = False
        current = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                current = words[1]
            elif words[0] == "DIRECTION" and macro is None and current:
                directions[current] = words[1]
            elif words[0] == "MACRO":
                macro = words[1]
                obstructions[macro] = []
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "OBS":
                in_obs = True
            elif macro and in_obs and words[0] == "LAYER":
                layer = words[1]
            elif macro and in_obs and words[0] == "RECT":
                obstructions[macro].append((layer, *map(float, words[1:5])))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                in_obs = False
            elif in_obs and words == ["END"]:
                in_obs = False
    return sizes, obstructions, directions


def place(rect, origin, size, orient):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("FS", "MX"):
        y0, y1 = height - y1, height - y0
    elif orient in ("FN", "MY"):
        x0, x1 = width - x1, width - x0
    elif orient == "S":
        x0, x1 = width - x1, width - x0
        y0, y1 = height - y1, height - y0
    elif orient != "N":
        fail(f"macro orientation {orient} is not handled")
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (\S+) DO (\d+) STEP (\S+) LAYER (\S+) ;", text):
        tracks[(layer, axis)] = (float(start) / units, int(count), float(step) / units)
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        location = re.search(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        if location:
            x, y, orient = location.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
    wires = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)", section):
        half = float(width) / units / 2
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        xs = sorted([float(x0) / units, float(x1) / units])
        ys = sorted([float(y0) / units, float(y1) / units])
        wires.append((layer, xs[0] - half, ys[0] - half, xs[1] + half, ys[1] + half))
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return die, tracks, components, wires, nets


def read_guides(path, units):
    guides = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            name = words[0]
            guides[name] = []
        elif len(words) == 5:
            guides[name].append((words[4], *(float(v) / units for v in words[:4])))
    return guides


def classify(nets, components):
    """recording bus, residual traffic and clk_dsp trunk, followed through buffers and delay cells"""
    by_instance = {}
    for net, pins in nets.items():
        for instance, _ in pins:
            by_instance.setdefault(instance, []).append(net)

    def spread(seeds):
        found = set(seeds)
        work = list(seeds)
        while work:
            net = work.pop()
            for instance, _ in nets.get(net, []):
                if instance in components and BUFFER.match(components[instance][0]):
                    for other in by_instance[instance]:
                        if other not in found and not other.startswith("clk"):
                            found.add(other)
                            work.append(other)
        return found

    def touching(pattern):
        return [net for net, pins in nets.items() if not net.startswith("clk")
                and any(re.match(pattern, instance.replace("\\", "")) for instance, _ in pins)]

    classes = {
        "recording bus": spread(touching(r"u_rec_pipe\.") + [n for n in nets if re.match(r"rec_(in|out)\[", n)]),
        "residual traffic": spread(touching(r"(.*\.)?u_res[0-5](\.u_macro)?$")),
        "clk_dsp trunk": {n for n in nets if n == "clk_dsp" or n.startswith("clk_dsp_trunk")},
    }
    return classes


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(ratio):
    """dark under half full, then blue, green, yellow to full, red over it, white at 150 %"""
    stops = [(0.0, (20, 20, 30)), (0.5, (30, 60, 140)), (0.75, (40, 160, 80)), (0.95, (230, 210, 40)),
             (1.0, (240, 120, 30)), (1.25, (220, 20, 20)), (1.5, (255, 255, 255))]
    result = numpy.zeros(ratio.shape + (3,))
    clipped = numpy.clip(ratio, 0.0, 1.5)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        inside = (clipped >= low) & (clipped <= high)
        share = ((clipped - low) / (high - low))[inside][:, None]
        result[inside] = numpy.array(low_colour) * (1 - share) + numpy.array(high_colour) * share
    return result


def main():
    if len(sys.argv) < 7:
        fail(__doc__)
    def_path, guide_path, adjustment_text, png_path, report_path = sys.argv[1:6]
    sizes, obstructions, directions = read_lef(sys.argv[6:])
    words = adjustment_text.split()
    adjustments = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    die, tracks, components, wires, nets = read_def(def_path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(def_path).read(4000)).group(1))
    guides = read_guides(guide_path, units)
    if not guides:
        fail(f"{guide_path} holds no guides")

    # gcell size from the guides: the smallest guide side
    gcell = min(min(x1 - x0, y1 - y0) for rects in guides.values() for _, x0, y0, x1, y1 in rects)
    columns = int(numpy.ceil((die[2] - die[0]) / gcell))
    rows = int(numpy.ceil((die[3] - die[1]) / gcell))
    fine = 8
    blocked = {layer: numpy.zeros((rows * fine, columns * fine), bool) for layer in LAYERS}

    def block(layer, x0, y0, x1, y1):
        if layer not in blocked:
            return
        scale = fine / gcell
        c0, c1 = int(numpy.floor(x0 * scale)), int(numpy.ceil(x1 * scale))
        r0, r1 = int(numpy.floor(y0 * scale)), int(numpy.ceil(y1 * scale))
        blocked[layer][max(r0, 0):max(r1, 0), max(c0, 0):max(c1, 0)] = True

    macros = []
    for name, (master, x, y, orient) in components.items():
        if master in sizes and master.startswith("RM_"):
            macros.append((name, place((0, 0, *sizes[master]), (x, y), sizes[master], orient)))
            for layer, *rect in obstructions[master]:
                block(layer, *place(rect, (x, y), sizes[master], orient))
    for layer, *rect in wires:
        block(layer, *rect)

    # free tracks in each gcell: the DEF's tracks less macro obstructions and supply wires, derated
    # by the adjustment as the global router derates them
    capacity = {}
    for layer in LAYERS:
        direction = directions.get(layer, "HORIZONTAL")
        key = (layer, "Y" if direction == "HORIZONTAL" else "X")
        if key not in tracks:
            fail(f"no tracks on {layer}")
        pitch = tracks[key][2]
        free = 1.0 - blocked[layer].reshape(rows, fine, columns, fine).mean(axis=(1, 3))
        capacity[layer] = free * (gcell / pitch) * (1.0 - adjustments.get(layer, 0.0))

    # usage on each gcell edge along the layer's direction, kept at the gcell before the edge
    classes = classify(nets, components)
    usage = {layer: numpy.zeros((rows, columns)) for layer in LAYERS}
    class_usage = {name: {layer: numpy.zeros((rows, columns)) for layer in LAYERS} for name in classes}
    for net, rects in guides.items():
        owners = [name for name, members in classes.items() if net in members]
        for layer, x0, y0, x1, y1 in rects:
            if layer not in usage:
                continue
            c0, c1 = int(round(x0 / gcell)), int(round(x1 / gcell))
            r0, r1 = int(round(y0 / gcell)), int(round(y1 / gcell))
            targets = [usage[layer]] + [class_usage[name][layer] for name in owners]
            for target in targets:
                if directions.get(layer) == "VERTICAL":
                    target[r0:r1 - 1, c0:c1] += 1
                else:
                    target[r0:r1, c0:c1 - 1] += 1

    ratio = {layer: numpy.where(capacity[layer] > 0.05, usage[layer] / numpy.maximum(capacity[layer], 0.05),
                                numpy.where(usage[layer] > 0, 2.0, 0.0)) for layer in LAYERS}
    worst = numpy.max(numpy.stack([ratio[layer] for layer in LAYERS]), axis=0)

    # picture, north up, three pixels a gcell, macros outlined
    scale = 3
    pixels = colour(worst)[::-1].repeat(scale, axis=0).repeat(scale, axis=1)
    for _, (x0, y0, x1, y1) in macros:
        c0, c1 = int(x0 / gcell * scale), int(x1 / gcell * scale)
        r0, r1 = int((die[3] - y1) / gcell * scale), int((die[3] - y0) / gcell * scale)
        pixels[r0:r1, [c0, c1 - 1]] = (200, 200, 200)
        pixels[[r0, r1 - 1], c0:c1] = (200, 200, 200)
    write_png(png_path, pixels)

    # regions of the floorplan, from the residual memories found by name
    boxes = {}
    for name, box in macros:
        match = re.search(r"(?:^|\.)(u_res[0-5])(?:\.|$)", name.replace("\\", ""))
        if match:
            boxes[match.group(1)] = box
    def band(names):
        return (min(boxes[n][1] for n in names), max(boxes[n][3] for n in names))
    regions = {}
    if all(f"u_res{i}" in boxes for i in range(6)):
        lower = band(["u_res3", "u_res4", "u_res5"])
        upper = band(["u_res0", "u_res1", "u_res2"])
        regions["lower residual strip"] = (die[0], lower[0], die[2], lower[1])
        regions["update channel"] = (die[0], lower[1], die[2], upper[0])
        regions["upper residual strip"] = (die[0], upper[0], die[2], upper[1])
    trunk = [rect for net in classes["clk_dsp trunk"] for rect in guides.get(net, [])]
    if trunk:
        regions["clk_dsp trunk column"] = (min(r[1] for r in trunk) - 2 * gcell, die[1],
                                           max(r[3] for r in trunk) + 2 * gcell, max(r[4] for r in trunk))
    regions["die"] = tuple(die)

    with open(report_path, "w") as report:
        report.write(f"gcell {gcell:.2f} um, {columns} x {rows}; usage over free tracks after the adjustments\n")
        report.write(f"die: {numpy.mean(worst > 1.0) * 100:.1f} % of gcells over 100 % on some layer\n\n")
        header = "region layer usage capacity use_pct over_100_pct " + " ".join(
            name.replace(" ", "_") + "_pct" for name in classes)
        report.write(header + "\n")
        for region, (x0, y0, x1, y1) in regions.items():
            c0, c1 = int(x0 / gcell), int(numpy.ceil(x1 / gcell))
            r0, r1 = int(y0 / gcell), int(numpy.ceil(y1 / gcell))
            for layer in LAYERS:
                used = usage[layer][r0:r1, c0:c1].sum()
                free = capacity[layer][r0:r1, c0:c1].sum()
                over = numpy.mean(ratio[layer][r0:r1, c0:c1] > 1.0) * 100
                shares = " ".join(
                    f"{(class_usage[name][layer][r0:r1, c0:c1].sum() / used * 100 if used else 0):.1f}"
                    for name in classes)
                report.write(f"{region.replace(' ', '_')} {layer} {used:.0f} {free:.0f} "
                             f"{(used / free * 100 if free else 0):.0f} {over:.1f} {shares}\n")


if __name__ == "__main__":
    main()
