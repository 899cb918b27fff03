#!/usr/bin/env python3

import argparse
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
STATEMENT = re.compile(r"\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(" + IDENTIFIER + r")\s*\(\s*([^()]*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")
ASSIGN = "assign"
# spare flops of the layout, whose scan data and enable are tied low, stand on no chain
SPARE_PREFIX = "spare_"


class NetlistError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].strip()
    return expression


def read_cells(paths):
    cells = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(3)
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", body, flags=re.S)
            directions = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b(?:\s*\[[^\]]*\])?\s*([^;]*);", body):
                for pin in names.split(","):
                    directions[pin.strip()] = kind
            primitives = re.findall(r"^\s*(\w+)\s*(?:#\s*\S+\s*)?\(", body, re.M)
            cells[name] = {"pins": directions, "primitives": primitives}
    cells[ASSIGN] = {"pins": {"A": "input", "Y": "output"}, "primitives": ["buf"]}
    return cells


def classify(cell):
    pins = cell["pins"]
    inputs = [pin for pin, kind in pins.items() if kind == "input"]
    outputs = [pin for pin, kind in pins.items() if kind == "output"]
    primitives = cell["primitives"]
    if {"SCD", "SCE", "CLK", "Q"} <= set(pins):
        return ("scan_flop", None, None, 0)
    if "GCLK" in outputs and "CLK" in inputs:
        return ("clock_gate", "CLK", "GCLK", 0)
    if any("dff" in primitive for primitive in primitives):
        return ("flop", None, None, 0)
    if len(inputs) == 1 and len(outputs) == 1 and primitives in (["buf"], ["not"]):
        return ("pass", inputs[0], outputs[0], 1 if primitives == ["not"] else 0)
    return ("other", None, None, 0)


def read_netlist(path, cells):
    text = strip_comments(open(path).read())
    modules = re.findall(r"\bmodule\s+" + IDENTIFIER, text)
    if len(modules) != 1:
        raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
    body_start = text.index(";", text.index("module")) + 1
    body_end = text.rindex("endmodule")
    ports = {}
    instances = {}
    for statement in text[body_start:body_end].split(";"):
        if not statement.strip():
            continue
        words = statement.split()
        if words[0] in DECLARATION:
            if words[0] in ("input", "output"):
                width = re.match(r"\s*\w+\s*\[(\d+):(\d+)\]\s*(.*)", statement, re.S)
                if width:
                    high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                    for name in names.split(","):
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name.strip()}[{bit}]"] = words[0]
                else:
                    for name in statement.split(None, 1)[1].split(","):
                        ports[net_name(name)] = words[0]
            continue
        if words[0] == ASSIGN:
            alias = re.match(r"\s*assign\s+(" + IDENTIFIER + r"(?:\[\d+\])?)\s*=\s*(" + IDENTIFIER
                             + r"(?:\[\d+\])?|1'b[01])\s*$", statement)
            if not alias:
                raise NetlistError(f"{path}: assign statement not understood: {statement.strip()[:80]}")
            instances[f"assign {alias.group(1)}"] = (ASSIGN, {"A": net_name(alias.group(2)),
                                                              "Y": net_name(alias.group(1))})
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise NetlistError(f"{path}: statement not understood: {statement.strip()[:80]}")
        cell, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        if cell not in cells:
            raise NetlistError(f"{path}: cell {cell} of {name} has no model")
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            if expression and not expression.startswith("{"):
                pins[pin] = net_name(expression)
        instances[name] = (cell, pins)
    return ports, instances


def trace(ports, instances, cells, chains):
    kinds = {name: classify(cell) for name, cell in cells.items()}
    loads = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            direction = cells[cell]["pins"].get(pin)
            if direction == "input":
                loads.setdefault(net, []).append((name, pin))
            elif direction == "output":
                drivers[net] = (name, pin)
            else:
                raise NetlistError(f"{name}: cell {cell} has no pin {pin}")

    def scan_loads(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if ports.get(current) == "output" and current.startswith("scan_out["):
                found.append((current, parity))
            for name, pin in loads.get(current, []):
                kind, through, out, inverting = kinds[instances[name][0]]
                if kind == "scan_flop" and pin == "SCD":
                    found.append((name, parity))
                elif kind == "pass" and out in instances[name][1]:
                    pending.append((instances[name][1][out], parity ^ inverting))
        return found

    def clock_port(name):
        net = instances[name][1].get("CLK")
        for _ in range(256):
            if net is None:
                return None
            if ports.get(net) == "input":
                return net
            if net not in drivers:
                return None
            driver, _pin = drivers[net]
            kind, through, _out, _inverting = kinds[instances[driver][0]]
            if kind not in ("pass", "clock_gate"):
                return None
            net = instances[driver][1].get(through)
        return None

    faults = []
    table = []
    chained = set()
    for index in range(chains):
        source = f"scan_in[{index}]"
        if ports.get(source) != "input":
            faults.append(f"chain {index}: no input port {source}")
            continue
        net, parity, flops, end = source, 0, [], None
        while True:
            found = scan_loads(net)
            if len(found) != 1:
                where = flops[-1] if flops else source
                faults.append(f"chain {index}: {len(found)} scan loads after {where} ({len(flops)} flops)")
                break
            target, step_parity = found[0]
            parity ^= step_parity
            if target in ports:
                end = target
                break
            if target in chained:
                faults.append(f"chain {index}: reaches {target} a second time")
                break
            chained.add(target)
            flops.append(target)
            net = instances[target][1].get("Q")
            if net is None:
                faults.append(f"chain {index}: {target} drives nothing")
                break
        if end is None:
            continue
        if not flops:
            faults.append(f"chain {index}: holds no flops")
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index}: ends at {end}, not at scan_out[{index}]")
        clocks = sorted({str(clock_port(flop)) for flop in flops})
        if len(clocks) != 1 or clocks[0] == "None":
            faults.append(f"chain {index}: clocked by {', '.join(clocks)}, not by one clock port")
        table.append((index, len(flops), "/".join(clocks), parity, flops))

    scan_flops = [name for name, (cell, _pins) in instances.items() if kinds[cell][0] == "scan_flop"]
    plain_flops = [name for name, (cell, _pins) in instances.items() if kinds[cell][0] == "flop"]
    spares = [name for name in scan_flops if name not in chained and name.startswith(SPARE_PREFIX)]
    unchained = [name for name in scan_flops if name not in chained and name not in spares]
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    return table, len(scan_flops) - len(spares), len(spares), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the cells")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--plusargs", required=True, help="plusargs of the shift bench to write")
    parser.add_argument("--order", required=True, help="flops of each chain in shift order, to write")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.cells)
        ports, instances = read_netlist(arguments.netlist, cells)
        table, scan_flops, spares, faults = trace(ports, instances, cells, arguments.chains)
    except (OSError, NetlistError) as error:
        print(f"scan trace: {error}")
        print("SCAN TRACE FAIL")
        return 1

    with open(arguments.table, "w") as out:
        out.write(f"# generated by checks/scan_shift/chains.py from {arguments.netlist}\n")
        out.write("chain  length  clock     inverted  first flop, last flop\n")
        for index, length, clock, parity, flops in table:
            ends = f"{flops[0]}, {flops[-1]}" if flops else "-"
            out.write(f"{index:5}  {length:6}  {clock:8}  {parity:8}  {ends}\n")
        out.write(f"{sum(row[1] for row in table)} of {scan_flops} scan flops on chains, {spares} spare flops off them\n")
    with open(arguments.plusargs, "w") as out:
        for index, length, _clock, parity, _flops in table:
            out.write(f"+length{index}={length} +inverted{index}={parity}\n")
    with open(arguments.order, "w") as out:
        for index, _length, _clock, _parity, flops in table:
            for position, flop in enumerate(flops):
                out.write(f"{index} {position} {flop}\n")
    print(open(arguments.table).read(), end="")

    for fault in faults:
        print(f"scan trace: {fault}")
    if faults or len(table) != arguments.chains:
        print("SCAN TRACE FAIL")
        return 1
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
