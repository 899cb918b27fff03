#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import defaultdict


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read().split("\n")


# technology LEF: layer order, DC limits and fixed vias

def read_tech(path):
    layers = []
    kinds = {}
    limits = {}
    vias = {}
    block = None
    for number, line in enumerate(read_lines(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        keyword = words[0].upper()
        if block is None:
            if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                block = (keyword, words[1], [])
                if keyword == "LAYER":
                    layers.append(words[1])
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = (keyword, words[0], [])
            continue
        kind, name, rects = block
        if keyword == "END" and words[1:2] == [name]:
            if kind == "VIA":
                vias[name] = rects
            block = None
        elif kind == "LAYER" and keyword == "TYPE":
            kinds[name] = words[1].rstrip(";")
        elif kind == "LAYER" and keyword == "DCCURRENTDENSITY":
            if len(words) < 3 or words[1].upper() != "AVERAGE":
                fail(f"{path}:{number}: unparsed limit of {name}: {line.strip()}")
            try:
                limits[name] = float(words[2].rstrip(";"))
            except ValueError:
                fail(f"{path}:{number}: {name} has its limit as a table, which this check does not read")
        elif kind == "VIA" and keyword == "LAYER":
            rects.append(words[1].rstrip(";"))
        elif kind == "VIA" and keyword == "RECT":
            rects.append(None)
    if block is not None:
        fail(f"{path}: ends inside {block[1]}")
    cut_rects = {}
    for name, entries in vias.items():
        layer = None
        counted = []
        for entry in entries:
            if entry is None:
                counted.append(layer)
            else:
                layer = entry
        cut_rects[name] = counted
    return layers, kinds, limits, cut_rects


# supply pins of cells and macros, in microns of the master

def read_pins(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        use = None
        layer = None
        for number, line in enumerate(read_lines(path), 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "block": False, "pins": defaultdict(list)}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["block"] = words[1].rstrip(";") == "BLOCK"
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use, rects = words[1], None, []
            elif pin is not None and words[0] == "USE":
                use = words[1].rstrip(";")
            elif pin is not None and words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif pin is not None and words[0] == "RECT":
                try:
                    rects.append((layer,) + tuple(float(value) for value in words[1:5]))
                except ValueError:
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
            elif pin is not None and words[0] == "END" and words[1:] == [pin]:
                if use in ("POWER", "GROUND"):
                    master["pins"][use].extend(rects)
                pin = None
    return masters


# routed DEF: units, vias, placed instances and the special wiring of one net

def points(text, line, where):
    found = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text)
    result = []
    for x, y in found:
        previous = result[-1] if result else (None, None)
        try:
            result.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        except (TypeError, ValueError):
            fail(f"{where}: unparsed points: {line.strip()}")
    return result


def statements(lines, start, end, path):
    text = []
    for number in range(start, end):
        text.append(lines[number])
        if lines[number].rstrip().endswith(";"):
            yield number + 1, " ".join(text)
            text = []
    if text:
        fail(f"{path}:{end}: statement not closed")


def section(lines, name, path):
    starts = [number for number, line in enumerate(lines) if line.startswith(name + " ")]
    ends = [number for number, line in enumerate(lines) if line.startswith("END " + name)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path}: no single {name} section")
    return starts[0] + 1, ends[0]


def read_def(path, net, tech_vias, kinds, masters):
    lines = read_lines(path)
    units = [line for line in lines[:100] if line.startswith("UNITS DISTANCE MICRONS")]
    if len(units) != 1:
        fail(f"{path}: no UNITS line")
    scale = int(units[0].split()[3])

    vias = {}
    for name, rects in tech_vias.items():
        cuts = [layer for layer in rects if kinds.get(layer) == "CUT"]
        metals = sorted({layer for layer in rects if kinds.get(layer) == "ROUTING"})
        if len(set(cuts)) == 1 and len(metals) == 2:
            vias[name] = (cuts[0], frozenset(metals), len(cuts))
    start, end = section(lines, "VIAS", path)
    for number, text in statements(lines, start, end, path):
        name = re.match(r"\s*-\s+(\S+)", text)
        if not name:
            fail(f"{path}:{number}: unparsed via: {text.strip()[:120]}")
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", text)
        rects = re.findall(r"\+\s*RECT\s+(\S+)", text)
        if layers:
            count = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[name.group(1)] = (layers.group(2), frozenset((layers.group(1), layers.group(3))), count)
        elif rects:
            cuts = [layer for layer in rects if kinds.get(layer) == "CUT"]
            metals = {layer for layer in rects if kinds.get(layer) == "ROUTING"}
            if len(set(cuts)) != 1 or len(metals) != 2:
                fail(f"{path}:{number}: via {name.group(1)} has no single cut layer between two metals")
            vias[name.group(1)] = (cuts[0], frozenset(metals), len(cuts))
        else:
            fail(f"{path}:{number}: unparsed via: {text.strip()[:120]}")

    instances = []
    start, end = section(lines, "COMPONENTS", path)
    for number, text in statements(lines, start, end, path):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         text)
        if not match:
            if "UNPLACED" in text:
                continue
            fail(f"{path}:{number}: unparsed component: {text.strip()[:120]}")
        name, master, x, y, orient = match.groups()
        if master not in masters:
            fail(f"{path}:{number}: {name} is a {master}, which no LEF given defines")
        instances.append((name, master, int(x), int(y), orient))

    wires = []
    placed = []
    start, end = section(lines, "SPECIALNETS", path)
    current = None
    use = None
    for number in range(start, end):
        line = lines[number]
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            current = words[1]
        if current != net:
            continue
        if "+ USE" in line:
            use = line.split("+ USE")[1].split()[0].rstrip(";")
        match = re.match(r"\s*(?:\+\s*ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s*SHAPE\s+\S+\s+)?(\(.*)", line)
        if not match:
            if words[0] == "-" or re.match(r"\s*(\+\s*USE\s+\S+\s*)?;?\s*$", line):
                continue
            fail(f"{path}:{number + 1}: unparsed special wiring of {net}: {line.strip()[:120]}")
        layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
        route = points(rest, line, f"{path}:{number + 1}")
        tail = re.sub(r"\(\s*[^)]*\)", "", rest).replace(";", "").split()
        if len(route) == 1 and len(tail) == 1:
            if tail[0] not in vias:
                fail(f"{path}:{number + 1}: via {tail[0]} is defined neither in the DEF nor in the technology LEF")
            placed.append((route[0][0], route[0][1]) + vias[tail[0]] + (tail[0],))
        elif len(route) >= 2 and not tail and width > 0:
            half = width // 2
            for (x0, y0), (x1, y1) in zip(route, route[1:]):
                if x0 != x1 and y0 != y1:
                    fail(f"{path}:{number + 1}: diagonal special wire: {line.strip()[:120]}")
                wires.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half,
                              max(y0, y1) + half))
        else:
            fail(f"{path}:{number + 1}: unparsed special wiring of {net}: {line.strip()[:120]}")
    if not wires:
        fail(f"{path}: no special wiring of net {net}")
    if use not in ("POWER", "GROUND"):
        fail(f"{path}: net {net} is not a supply net")
    return scale, wires, placed, instances, use


# placed supply pins of the net's kind, as rectangles in database units

def place(rect, size, x, y, orient, scale):
    layer, left, bottom, right, top = rect
    width, height = size
    if orient == "N":
        box = (left, bottom, right, top)
    elif orient == "S":
        box = (width - right, height - top, width - left, height - bottom)
    elif orient == "FN":
        box = (width - right, bottom, width - left, top)
    elif orient == "FS":
        box = (left, height - top, right, height - bottom)
    else:
        fail(f"orientation {orient} is not handled")
    return (layer, x + round(box[0] * scale), y + round(box[1] * scale), x + round(box[2] * scale),
            y + round(box[3] * scale))


BIN = 10000


class Index:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, rect, kind):
        layer, left, bottom, right, top = rect
        for column in range(left // BIN, right // BIN + 1):
            for row in range(bottom // BIN, top // BIN + 1):
                self.bins[(layer, column, row)].append((left, bottom, right, top, kind))

    def holding(self, layer, x, y):
        return [box for box in self.bins.get((layer, x // BIN, y // BIN), ())
                if box[0] - 1 <= x <= box[2] + 1 and box[1] - 1 <= y <= box[3] + 1]


def across(box, start, end):
    if start[1] == end[1] and start[0] != end[0]:
        return box[3] - box[1]
    if start[0] == end[0] and start[1] != end[1]:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


# segment currents of the sign-off, in amperes, with coordinates in microns

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


def judge(arguments):
    layers, kinds, limits, tech_vias = read_tech(arguments.lef[0])
    masters = read_pins(arguments.lef[1:])
    scale, wires, placed, instances, use = read_def(arguments.def_file, arguments.net, tech_vias, kinds, masters)

    grid = Index()
    for wire in wires:
        grid.add(wire, "grid")
    pins = Index()
    for name, master, x, y, orient in instances:
        cell = masters[master]
        if not cell["pins"][use]:
            continue
        kind = "macro pins" if cell["block"] else "cell pins"
        for rect in cell["pins"][use]:
            pins.add(place(rect, cell["size"], x, y, orient, scale), kind)
    vias = defaultdict(list)
    for x, y, cut, metals, count, name in placed:
        vias[(x, y, metals)].append((cut, count))

    worst = {}
    counts = defaultdict(int)
    over = []
    lines = read_lines(arguments.current)
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split(",") != HEADER:
        fail(f"{arguments.current}:1: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 7:
            fail(f"{arguments.current}:{number}: unparsed line: {line[:120]}")
        try:
            start = (round(float(fields[1]) * scale), round(float(fields[2]) * scale))
            end = (round(float(fields[4]) * scale), round(float(fields[5]) * scale))
            amperes = abs(float(fields[6]))
        except ValueError:
            fail(f"{arguments.current}:{number}: unparsed line: {line[:120]}")
        lower, upper = fields[0], fields[3]
        if lower == upper:
            boxes = [box for box in grid.holding(lower, *start) if box in grid.holding(lower, *end)]
            # off the grid's own wires, a segment runs inside the supply pins of a cell or an SRAM. The path
            # between two rectangles of a pin has no single width, so the narrowest rectangle at either end is taken.
            if not boxes:
                boxes = pins.holding(lower, *start) + pins.holding(lower, *end)
                if not boxes or not all(pins.holding(lower, *point) for point in (start, end)):
                    fail(f"{arguments.current}:{number}: segment on {lower} matches no shape of {arguments.net}: "
                         f"{line}")
                key = (lower, boxes[0][4])
                size = min(across(box, start, end) for box in boxes) / scale
            else:
                key = (lower, "grid")
                size = max(across(box, start, end) for box in boxes) / scale
            limit_ma = limits.get(lower)
            capacity = size * limit_ma / 1000 if limit_ma is not None else None
            unit = "mA/um"
        else:
            found = vias.get(start + (frozenset((lower, upper)),)) or vias.get(end + (frozenset((lower, upper)),))
            if not found:
                fail(f"{arguments.current}:{number}: via from {lower} to {upper} matches no via of "
                     f"{arguments.net}: {line}")
            if len(found) > 1:
                fail(f"{arguments.current}:{number}: {len(found)} vias of {arguments.net} stand at one place: {line}")
            # a cut layer's limit is taken in mA for each cut
            cut, size = found[0]
            key = (cut, "grid")
            limit_ma = limits.get(cut)
            capacity = size * limit_ma / 1000 if limit_ma is not None else None
            unit = "mA/cut"
        if capacity is None:
            fail(f"{arguments.lef[0]}: {key[0]} has no DCCURRENTDENSITY")
        if capacity <= 0:
            fail(f"{arguments.current}:{number}: segment on {key[0]} has no width or cuts: {line}")
        counts[key] += 1
        ratio = amperes / capacity
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, amperes, size, limit_ma, unit, fields[1:3] + fields[4:6])
        if ratio > 1:
            over.append((ratio, key, line))
    if not counts:
        fail(f"{arguments.current}: no segments")
    return layers, worst, counts, over


def table(layers, worst, counts):
    order = {layer: position for position, layer in enumerate(layers)}
    rows = [("layer", "shapes", "segments", "limit", "worst, uA", "size", "density", "ratio", "location, um")]
    for key in sorted(worst, key=lambda key: (order.get(key[0], 99), key[1])):
        ratio, amperes, size, limit_ma, unit, where = worst[key]
        size_text = f"{size:.3f} um" if unit == "mA/um" else f"{size} cuts"
        density = amperes * 1000 / size if size else float("inf")
        location = f"({where[0]}, {where[1]}) to ({where[2]}, {where[3]})"
        rows.append((key[0], key[1], str(counts[key]), f"{limit_ma:g} {unit}", f"{amperes * 1e6:.2f}", size_text,
                     f"{density:.4f} {unit}", f"{ratio:.4f}", location))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--current", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        layers, worst, counts, over = judge(arguments)
    except Failure as failure:
        print(f"GRID CURRENT FAIL: {failure}")
        return 1
    lines = table(layers, worst, counts)
    top = max(worst.items(), key=lambda item: item[1][0])
    where = top[1][5]
    summary = (f"grid current: {arguments.name} {arguments.net}: worst ratio {top[1][0]:.4f} on {top[0][0]} "
               f"({top[0][1]}) at ({where[0]}, {where[1]}), {sum(counts.values())} segments, {len(over)} over "
               f"the limit")
    for ratio, key, line in sorted(over, reverse=True)[:20]:
        lines.append(f"over: {key[0]} ({key[1]}) at ratio {ratio:.3f}: {line}")
    lines.append(summary)
    print("\n".join(lines))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if over:
        print(f"GRID CURRENT FAIL: {len(over)} of {sum(counts.values())} segments of {arguments.net} over the limit")
        return 1
    print("GRID CURRENT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
