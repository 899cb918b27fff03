#!/usr/bin/env python3
import argparse
import re
import sys


class ReadError(Exception):
    pass


def read_vias(path):
    """Shapes of each via of a LEF, by via name: a list of (layer, box) in um, relative to its origin."""
    vias = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "VIA" and name is None and len(words) >= 2:
            name = words[1]
            vias[name] = []
        elif name is None:
            continue
        elif keyword == "END" and len(words) >= 2 and words[1] == name:
            name = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            vias[name].append((layer, tuple(float(value) for value in words[1:5])))
    return vias


def read_abstract(path):
    """Signal pins of the abstract: {name: (layer, box in um)}."""
    text = open(path).read()
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        use = re.search(r"\bUSE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        count = len(re.findall(r"\bRECT\b|\bPOLYGON\b", body))
        if len(shapes) != 1 or count != 1:
            raise ReadError(f"{path}: pin {name} has {count} shapes, one expected")
        layer, *box = shapes[0]
        pins[name] = (layer, tuple(float(value) for value in box))
    if not pins:
        raise ReadError(f"{path}: no signal pins")
    return pins


def read_obstructions(path):
    """Obstruction boxes of the abstract by layer, in um."""
    text = open(path).read()
    section = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not section:
        raise ReadError(f"{path}: no obstructions")
    boxes = {}
    layer = None
    for line in section.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            boxes.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif words[0] != "POLYGON":
            raise ReadError(f"{path}: unread obstruction line '{line.strip()}'")
    return boxes


def layer_widths(path):
    """Default wire width of each routing layer of the technology LEF, in um."""
    widths = {}
    layer = None
    routing = False
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
            routing = False
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    if not widths:
        raise ReadError(f"{path}: no routing layers")
    return widths


def sections(text, path):
    """Statements of each DEF section that the check reads, split at their semicolons."""
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "VIAS"):
        match = re.search(rf"\n{name} (\d+) ;\n(.*?)\nEND {name}\n", text, re.S)
        if not match:
            if name == "VIAS":
                found[name] = []
                continue
            raise ReadError(f"{path}: no {name} section")
        statements = [part.strip() for part in match.group(2).split(";") if part.strip()]
        if len(statements) != int(match.group(1)):
            raise ReadError(f"{path}: {len(statements)} of {match.group(1)} {name} read")
        found[name] = statements
    return found


def read_def_vias(statements, vias, scale):
    for statement in statements:
        match = re.match(r"- (\S+)((?: \+ RECT \S+ \( \S+ \S+ \) \( \S+ \S+ \))+)$", " ".join(statement.split()))
        if not match:
            raise ReadError(f"unread via '{statement.split()[1]}', only RECT vias are read")
        vias[match.group(1)] = [(layer, tuple(float(value) / scale for value in box))
                                for layer, *box in re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                                              match.group(2))]


def segment(name, layer, start, end, half):
    """Box of a wire from start to end, each an (x, y, extension) in um."""
    (x0, y0, extension0), (x1, y1, extension1) = sorted([start, end])
    if y0 == y1:
        return (x0 - extension0, y0 - half, x1 + extension1, y0 + half)
    if x0 == x1:
        return (x0 - half, y0 - extension0, x0 + half, y1 + extension1)
    raise ReadError(f"net {name}: diagonal wire on {layer}")


def wire_shapes(name, statement, vias, widths, scale):
    """Boxes of a routed net, grouped into pieces that are joined by construction (a via's layers), in um."""
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER)\s", statement, maxsplit=1)
    if len(routing) == 1:
        return []
    pieces = []
    tokens = re.findall(r"\(|\)|[^\s()]+", "NEW " + routing[1])
    position = 0
    layer = None
    last = None

    def point():
        nonlocal position, last
        values = []
        position += 1
        while tokens[position] != ")":
            values.append(tokens[position])
            position += 1
        position += 1
        if len(values) not in (2, 3):
            raise ReadError(f"net {name}: unread point ( {' '.join(values)} )")
        x = last[0] if values[0] == "*" else float(values[0]) / scale
        y = last[1] if values[1] == "*" else float(values[1]) / scale
        extension = None if len(values) == 2 else float(values[2]) / scale
        last = (x, y)
        return x, y, extension

    while position < len(tokens):
        token = tokens[position]
        if token in ("NEW", "+"):
            position += 1
            if token == "+" and tokens[position] not in ("ROUTED", "FIXED", "COVER"):
                break
            if token == "+":
                position += 1
            layer = tokens[position]
            position += 1
            if layer not in widths:
                raise ReadError(f"net {name}: unknown layer {layer}")
            last = None
            previous = None
        elif token == "(":
            x, y, extension = point()
            half = widths[layer] / 2
            extension = half if extension is None else extension
            if previous is not None:
                pieces.append([(layer, segment(name, layer, previous, (x, y, extension), half))])
            previous = (x, y, extension)
        elif token in vias:
            if last is None:
                raise ReadError(f"net {name}: via {token} without a point")
            x, y = last
            shapes = [(via_layer, (x + box[0], y + box[1], x + box[2], y + box[3]))
                      for via_layer, box in vias[token] if via_layer in widths]
            pieces.append(shapes)
            others = [via_layer for via_layer, box in shapes if via_layer != layer]
            if not others:
                raise ReadError(f"net {name}: via {token} does not leave {layer}")
            layer = others[0]
            position += 1
        else:
            raise ReadError(f"net {name}: unread word {token}")
    return pieces


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(box, obstruction, pin):
    """Whether a wire's overlap with an obstruction lies on the block pin, where the obstruction covers the pin."""
    common = (max(box[0], obstruction[0]), max(box[1], obstruction[1]),
              min(box[2], obstruction[2]), min(box[3], obstruction[3]))
    return common[0] >= pin[0] and common[1] >= pin[1] and common[2] <= pin[2] and common[3] <= pin[3]


def reached(pieces, ends):
    """Which ends the wire touches, and whether all of them lie on one connected set of pieces."""
    parent = list(range(len(pieces)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(pieces)):
        for second in range(first + 1, len(pieces)):
            if any(layer_a == layer_b and touches(box_a, box_b)
                   for layer_a, box_a in pieces[first] for layer_b, box_b in pieces[second]):
                parent[root(first)] = root(second)
    touched = []
    for end_layer, end_box in ends:
        touched.append({root(index) for index, piece in enumerate(pieces)
                        if any(layer == end_layer and touches(box, end_box) for layer, box in piece)})
    connected = all(touched) and bool(set.intersection(*touched))
    return [bool(roots) for roots in touched], connected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--instance", default="u_block")
    arguments = parser.parse_args()

    faults = []
    pins = read_abstract(arguments.abstract)
    vias = read_vias(arguments.tech)
    widths = layer_widths(arguments.tech)
    text = open(arguments.def_file).read()
    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
    if not units:
        raise ReadError(f"{arguments.def_file}: no units")
    scale = float(units.group(1))
    found = sections(text, arguments.def_file)
    read_def_vias(found["VIAS"], vias, scale)

    # the block's place
    block = None
    for statement in found["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)$", " ".join(statement.split()))
        if match and match.group(1) == arguments.instance:
            if match.group(5) != "N":
                raise ReadError(f"the block stands in {match.group(5)}, and only N is read")
            block = (float(match.group(3)) / scale, float(match.group(4)) / scale)
    if block is None:
        raise ReadError(f"{arguments.def_file}: no placed instance {arguments.instance}")
    obstructions = {layer: [(box[0] + block[0], box[1] + block[1], box[2] + block[0], box[3] + block[1])
                            for box in boxes]
                    for layer, boxes in read_obstructions(arguments.abstract).items()}

    # the top's pins
    top_pins = {}
    for statement in found["PINS"]:
        flat = " ".join(statement.split())
        match = re.match(r"- (\S+) \+ NET (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) "
                         r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N$", flat)
        if not match:
            raise ReadError(f"unread pin '{flat}'")
        name, net, layer, *numbers = match.groups()
        x0, y0, x1, y1, x, y = (float(value) / scale for value in numbers)
        top_pins[net] = (layer, (x + x0, y + y0, x + x1, y + y1))

    # every signal pin of the abstract on a net of its own, reached and joined to a pin of the top
    nets = {}
    for statement in found["NETS"]:
        match = re.match(r"- (\S+)((?: \( \S+ \S+ \))+)", " ".join(statement.split()))
        if not match:
            raise ReadError(f"unread net '{statement[:60]}'")
        nets[match.group(1)] = (re.findall(r"\( (\S+) (\S+) \)", match.group(2)), statement)
    block_nets = {}
    for net, (terminals, statement) in nets.items():
        for owner, pin in terminals:
            if owner == arguments.instance:
                block_nets[pin] = net
    log = open(arguments.log).read()
    for pin in re.findall(rf"No access point for {re.escape(arguments.instance)}/(\S+) ", log):
        faults.append(f"pin {pin} has no access point for the router")
    finished = re.search(r"^pin access: routed$", log, re.M) is not None
    if not finished:
        faults.append(f"the router did not finish ({arguments.log})")
    unrouted = []
    reached_count = 0
    for pin in sorted(pins):
        if pin not in block_nets:
            faults.append(f"pin {pin} is on no net")
            continue
        net = block_nets[pin]
        terminals, statement = nets[net]
        if ("PIN", net) not in terminals or net not in top_pins:
            faults.append(f"pin {pin} has no pin of the top on its net {net}")
            continue
        pin_layer, pin_box = pins[pin]
        block_end = (pin_layer, (pin_box[0] + block[0], pin_box[1] + block[1], pin_box[2] + block[0],
                                 pin_box[3] + block[1]))
        pieces = wire_shapes(net, statement, vias, widths, scale)
        if not pieces:
            unrouted.append(pin)
            continue
        crossing = sorted({layer for piece in pieces for layer, box in piece
                           if any(overlaps(box, obstruction)
                                  and not (layer == block_end[0] and inside(box, obstruction, block_end[1]))
                                  for obstruction in obstructions.get(layer, []))})
        if crossing:
            faults.append(f"pin {pin}: the wire of its net enters the block's obstruction on {', '.join(crossing)}")
            continue
        ends, connected = reached(pieces, [block_end, top_pins[net]])
        if not ends[0]:
            faults.append(f"pin {pin} is not reached by the wire of its net")
        elif not ends[1]:
            faults.append(f"pin {pin}: the wire of its net does not reach the top's pin")
        elif not connected:
            faults.append(f"pin {pin}: the wire of its net is open between the block and the top's pin")
        else:
            reached_count += 1

    if unrouted:
        more = f" and {len(unrouted) - 1} more" if len(unrouted) > 1 else ""
        faults.append(f"not routed: {unrouted[0]}{more}")

    # markers of the detailed router
    try:
        report = open(arguments.drc).read()
    except OSError:
        faults.append(f"the router wrote no marker report ({arguments.drc})")
        report = None
    markers = None
    if report is not None:
        markers = len(re.findall(r"^\s*violation type:", report, re.M))
        if markers == 0 and report.strip():
            raise ReadError(f"{arguments.drc}: no marker read from a report that is not empty")
        if markers:
            faults.append(f"{markers} markers in {arguments.drc}")
        for kind, sources, box, layer in re.findall(r"^\s*violation type: (.*)\n\s*srcs: (.*)\n"
                                                    r"\s*bbox = (.*) on Layer (\S+)$", report, re.M)[:10]:
            faults.append(f"marker {kind} on {layer} at {box}, {sources.strip()}")

    verdict = "FAIL" if faults or reached_count != len(pins) else "PASS"
    marker_text = "no marker report" if markers is None else f"{markers} markers"
    print(f"pin access: {verdict} {reached_count} of {len(pins)} pins, {marker_text}")
    for fault in faults:
        print(f"pin access: FAIL {fault}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadError, OSError, IndexError) as error:
        print(f"pin access: FAIL cannot read: {error}")
        sys.exit(1)
