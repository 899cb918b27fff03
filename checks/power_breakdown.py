#!/usr/bin/env python3
import argparse
import csv
import json
import os
import random
import re
import statistics
import sys
from collections import Counter, defaultdict


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# sign-off figures

FIGURES = [
    ("total", "power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
]
OTHER_KEYS = ["workload_ns", "period_clk_ns", "period_cmd_clk_ns"]


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    for _, key in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: missing key {key}")
    for key in OTHER_KEYS:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: missing key {key}")
    return report


# per-instance power

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    lines = read_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        fail(f"{path}:1: unexpected header")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{path}:{number}: total differs from its parts")
        if fields[0] in instances:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_groups(path):
    groups = defaultdict(set)
    clocks = {}
    finished = False
    for number, line in enumerate(read_text(path).split("\n"), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("clock", "sequential"):
            groups[fields[2]].add(fields[1])
        elif fields[0] == "CLOCK" and len(fields) == 4 and re.fullmatch(r"[0-9.e+-]+ \d+", " ".join(fields[2:])):
            clocks[fields[1]] = (float(fields[2]), int(fields[3]))
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
    if not finished:
        fail(f"{path}: no SCRIPT FINISHED line, the log is cut short")
    if "clk" not in clocks:
        fail(f"{path}: no CLOCK line for clk")
    return groups, clocks


def read_power_script(path, run):
    text = read_text(path)
    libraries = re.search(r'^set ::so::libs \[list (.*)\]$', text, re.M)
    spef = re.search(r'^set ::so::spef "(.*)"$', text, re.M)
    here = re.search(r'^set ::so::here "(.*)"$', text, re.M)
    if not (libraries and spef and here):
        fail(f"{path}: no Liberty list, parasitics or folder line")
    root = os.path.dirname(here.group(1))

    # the run may have moved since the sign-off wrote its paths
    def local(name):
        if name.startswith(root + "/"):
            return os.path.join(run, name[len(root) + 1:])
        return name

    return [local(name) for name in re.findall(r'"([^"]+)"', libraries.group(1))], local(spef.group(1))


# activity of the workload: toggles per second and static probability per pin

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    tail = []
    for number, line in enumerate(read_text(path).split("\n"), 1):
        match = ACTIVITY_LINE.match(line)
        if match:
            if tail:
                fail(f"{path}:{number}: activity after the closing block")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line[:120]}")
        elif line.strip():
            tail.append(line)
    if not activity:
        fail(f"{path}: no activity")
    if not any("set_power_pin_activity" in line for line in tail):
        fail(f"{path}: the activity is never applied to pins")
    return activity


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\w+\[\d+:\d+\]|[A-Za-z0-9_.\-+!*\[\]&|^\']+|[(){};:,]')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = re.sub(r'/\*.*?\*/', ' ', read_text(path), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0
    stack = [Group("root", [])]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                fail(f"{path}: unbalanced braces")
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            arguments = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                position = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
            continue
        # a simple attribute takes one value, and some files leave out its semicolon
        if position + 2 < len(tokens) and tokens[position + 1] == ":":
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 4 if position + 3 < len(tokens) and tokens[position + 3] == ";" else 3
            continue
        fail(f"{path}: unparsed Liberty near token {position}: {' '.join(tokens[position:position + 6])}")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    libraries = stack[0].find("library")
    if len(libraries) != 1:
        fail(f"{path}: no library group")
    return libraries[0]


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.direction = {}
        self.capacitance = {}
        self.function = {}
        self.clock_pins = set()
        self.sequential = False
        self.gate = False
        self.filler = False
        self.macro = False
        self.read_energy_pj = None


def read_liberties(paths):
    cells = {}
    voltage = None
    for path in paths:
        library = parse_liberty(path)
        if voltage is None and "nom_voltage" in library.attributes:
            voltage = float(library.attributes["nom_voltage"])
        widths = {}
        for kind in library.find("type"):
            widths[kind.arguments[0]] = (int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))
        for group in library.find("cell"):
            cell = Cell(group.arguments[0])
            cell.area = float(group.attributes.get("area", 0))
            cell.sequential = bool(group.find("ff") or group.find("latch") or group.find("statetable"))
            cell.gate = "clock_gating_integrated_cell" in group.attributes
            cell.filler = group.attributes.get("is_filler_cell") == "true"
            cell.macro = bool(group.find("memory")) or path != paths[0]
            pins = [(pin, pin.arguments[0]) for pin in group.find("pin")]
            for bus in group.find("bus"):
                first, last = widths[bus.attributes["bus_type"]]
                for bit in range(min(first, last), max(first, last) + 1):
                    pins.append((bus, f"{bus.arguments[0]}[{bit}]"))
            for pin, name in pins:
                direction = pin.attributes.get("direction", "")
                if direction == "internal":
                    continue
                cell.direction[name] = direction
                cell.capacitance[name] = float(pin.attributes.get("capacitance", 0))
                if pin.attributes.get("clock") == "true":
                    cell.clock_pins.add(name)
                if "function" in pin.attributes:
                    cell.function[name] = pin.attributes["function"]
                if pin.attributes.get("clock") == "true" and cell.macro:
                    for power in pin.find("internal_power"):
                        if re.sub(r'\s+', '', power.attributes.get("when", "")) == "A_MEN&!A_WEN&A_REN":
                            rise = power.find("rise_power")
                            cell.read_energy_pj = float(rise[0].attributes["values"][0])
            cells[cell.name] = cell
    if voltage is None:
        fail("no nominal voltage in the Liberty files")
    return cells, voltage


def function_code(expression, inputs):
    code = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for name in set(re.findall(r"[A-Za-z_]\w*", code)):
        if name not in inputs:
            fail(f"function {expression} names {name}, which is no input")
    code = re.sub(r"(?<![\w])([01])(?![\w])", lambda match: "mask" if match.group(1) == "1" else "0", code)
    return re.sub(r"[A-Za-z_]\w*", lambda match: "{" + match.group(0) + "}" if match.group(0) != "mask" else "mask",
                  code)


# netlist

STATEMENT_START = re.compile(r"\s*(input|output|inout|wire|module|assign)\b")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def split_connection(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def read_netlist(path, cells):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    body = text.split("endmodule")
    if len(body) != 2 or body[1].strip():
        fail(f"{path}: expected exactly one module")
    instances = {}
    ports = {}
    for statement in body[0].split(";"):
        if not statement.strip():
            continue
        keyword = STATEMENT_START.match(statement)
        if keyword:
            kind = keyword.group(1)
            if kind == "assign":
                fail(f"{path}: assign statements are not handled: {statement.strip()[:80]}")
            if kind in ("input", "output", "inout"):
                match = re.match(r"\s*\w+\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*$", statement)
                if not match:
                    fail(f"{path}: unparsed declaration: {statement.strip()[:80]}")
                name = match.group(3)
                if match.group(1) is None:
                    ports[name] = kind
                else:
                    first, last = int(match.group(1)), int(match.group(2))
                    for bit in range(min(first, last), max(first, last) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement.strip()[:80]}")
        cell, name, connections = match.groups()
        if cell not in cells:
            fail(f"{path}: cell {cell} of {net_name(name)} is in no Liberty file")
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S)*?)\)\s*(?:,|$)", connections, re.S):
            nets = split_connection(connection)
            if len(nets) == 1 and pin in cells[cell].direction:
                pins[pin] = nets[0]
            else:
                width = len(nets)
                for index, net in enumerate(nets):
                    pins[f"{pin}[{width - 1 - index}]"] = net
        for pin in pins:
            if pin not in cells[cell].direction:
                fail(f"{path}: {net_name(name)} connects pin {pin}, which {cell} does not have")
        instances[net_name(name)] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances, ports


class Netlist:
    def __init__(self, instances, ports, cells):
        self.instances = instances
        self.ports = ports
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if net == "" or net.startswith("1'b"):
                    continue
                if cells[cell].direction[pin] == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers, {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.cells[self.instances[name][0]]

    def output(self, name):
        cell, pins = self.instances[name]
        outputs = [net for pin, net in pins.items() if self.cells[cell].direction[pin] == "output"]
        return outputs


def single_input(cell):
    inputs = [pin for pin, direction in cell.direction.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.direction.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.function:
        return None
    function = cell.function[outputs[0]].replace(" ", "").strip("()")
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "inverter"
    return None


# clock network, traced from each root through buffers and gates

def trace_clocks(netlist, roots):
    buffers = {}
    gates = {}
    sinks = {}
    for root in roots:
        pending = [(root, None, 0)]
        while pending:
            net, gate, level = pending.pop()
            for load, pin in netlist.loads.get(net, []):
                if load == "port":
                    fail(f"clock {root} reaches output port {pin}")
                cell = netlist.cell(load)
                kind = single_input(cell)
                if cell.gate and pin in cell.clock_pins:
                    gates[load] = (root, gate, level + 1)
                    for output in netlist.output(load):
                        pending.append((output, load, level + 1))
                elif pin in cell.clock_pins:
                    if load in sinks:
                        fail(f"{load} is reached by two clock paths")
                    sinks[load] = (root, gate, level)
                elif kind:
                    if load in buffers:
                        fail(f"clock buffer {load} is reached twice")
                    buffers[load] = (root, gate, level + 1)
                    for output in netlist.output(load):
                        pending.append((output, gate, level + 1))
                else:
                    fail(f"clock {root} reaches {load}/{pin}, which is neither a buffer, a gate nor a clock pin")
    return buffers, gates, sinks


# enable multiplexers: a register holds when one net of its D cone, held at one value, makes D equal Q

VECTOR_BITS = 256
CONE_DEPTH = 6
CONE_CELLS = 400
SOURCE_CELLS = 3000


def combinational_functions(netlist):
    functions = {}
    for name, (cell_name, pins) in netlist.instances.items():
        cell = netlist.cells[cell_name]
        if cell.sequential or cell.macro:
            continue
        for pin, expression in cell.function.items():
            if pin in pins:
                inputs = {input_pin: pins[input_pin] for input_pin in cell.direction
                          if cell.direction[input_pin] == "input" and input_pin in pins}
                functions[(name, pin)] = (function_code(expression, inputs), inputs, single_input(cell) is not None)
    return functions


# the logic that drives one net, back to register outputs, ports or a depth and size limit
class Cone:

    def __init__(self, netlist, functions, net, depth_limit, cell_limit):
        self.net = net
        self.depth = {net: 0}
        self.leaves = []
        self.constants = {}
        drivers = {}
        queue = [net]
        position = 0
        while position < len(queue):
            current = queue[position]
            position += 1
            depth = self.depth[current]
            driver = netlist.driver.get(current)
            if driver is None or driver not in functions:
                self.leaves.append(current)
                continue
            code, inputs, transparent = functions[driver]
            if not inputs:
                self.constants[current] = code
                continue
            step = 0 if transparent else 1
            if depth + step > depth_limit or len(drivers) >= cell_limit:
                self.leaves.append(current)
                continue
            drivers[current] = (code, inputs)
            for input_net in inputs.values():
                if input_net not in self.depth:
                    self.depth[input_net] = depth + step
                    queue.append(input_net)
        self.complete = len(drivers) < cell_limit

        # one compiled function per cone, in topological order
        order = []
        placed = set()
        for start in drivers:
            stack = [(start, False)]
            while stack:
                current, expanded = stack.pop()
                if current in placed or current not in drivers:
                    continue
                if expanded:
                    placed.add(current)
                    order.append(current)
                    continue
                stack.append((current, True))
                for input_net in drivers[current][1].values():
                    if input_net not in placed:
                        stack.append((input_net, False))
        self.index = {}
        for current in self.leaves + list(self.constants) + order:
            self.index.setdefault(current, len(self.index))
        lines = ["def evaluate(values, forced, held, mask):"]
        for current, code in self.constants.items():
            lines.append(f"    values[{self.index[current]}] = {code.format()}")
        for current in order:
            code, inputs = drivers[current]
            expression = code.format(**{pin: f"values[{self.index[input_net]}]" for pin, input_net in inputs.items()})
            position = self.index[current]
            lines.append(f"    values[{position}] = held if forced == {position} else ({expression}) & mask")
        lines.append(f"    return values[{self.index[net]}]")
        scope = {}
        exec("\n".join(lines), scope)
        self.evaluate = scope["evaluate"]
        self.internal = order

    def run(self, leaf_values, forced=-1, held=0):
        values = [0] * len(self.index)
        for position, value in enumerate(leaf_values):
            values[position] = value
        if 0 <= forced < len(self.leaves):
            values[forced] = held
        return self.evaluate(values, forced, held, (1 << VECTOR_BITS) - 1)


def find_enables(netlist, functions, registers):
    generator = random.Random(1)
    mask = (1 << VECTOR_BITS) - 1
    enables = {}
    for name in registers:
        pins = netlist.instances[name][1]
        data, state = pins.get("D"), pins.get("Q")
        if data is None or state is None:
            continue
        cone = Cone(netlist, functions, data, CONE_DEPTH, CONE_CELLS)
        if state not in cone.leaves:
            continue
        leaf_values = [generator.getrandbits(VECTOR_BITS) for _ in cone.leaves]
        state_value = leaf_values[cone.leaves.index(state)]
        found = []
        for candidate, position in cone.index.items():
            if candidate == state or candidate in cone.constants:
                continue
            for held in (0, mask):
                if cone.run(leaf_values, position, held) != state_value:
                    continue
                if cone.run(leaf_values, position, mask ^ held) != state_value:
                    found.append((cone.depth[candidate], candidate, 0 if held else 1))
        if found:
            found.sort()
            enables[name] = found[0]
    return enables


# an enable's value on random values of its sources, equal for enables of one function
def enable_signature(netlist, functions, net, active, sources):
    cone = Cone(netlist, functions, net, 10 ** 6, SOURCE_CELLS)
    if not cone.complete:
        return ("net", net)
    values = []
    for leaf in cone.leaves:
        if leaf not in sources:
            sources[leaf] = random.Random(leaf).getrandbits(VECTOR_BITS)
        values.append(sources[leaf])
    value = cone.run(values)
    return value if active else value ^ ((1 << VECTOR_BITS) - 1), sorted(cone.leaves)


# names

# the instance of hoopoe_cm inside a top that wraps it, with its dot, which prefixes the names of that top's netlist
CORE_PREFIX = ""


def local(name):
    return name[len(CORE_PREFIX):] if CORE_PREFIX and name.startswith(CORE_PREFIX) else name


def unit_of_name(name):
    if name.startswith("spare_"):
        return "spares"
    parts = local(name).split(".")
    if len(parts) < 2:
        return None
    if re.fullmatch(r"(eta|phi)_slot\[\d+\]", parts[0]):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def register_group(name):
    base = local(name).split("$")[0]
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"_slot\[\d+\]", "_slot[*]", base)


# unit of a cell without a register path: the unit that takes most of its loads

SCAN_PINS = {"SCD", "SCE", "RESET_B", "SET_B"}
SCAN_UNIT = "scan and reset nets"


def assign_units(netlist, named, clock_cells):
    units = dict(named)
    sys.setrecursionlimit(max(10000, 4 * len(netlist.instances)))
    active = set()

    def unit(name):
        if name in units:
            return units[name]
        if name in active:
            fail(f"combinational loop through {name}")
        active.add(name)
        votes = Counter()
        other = Counter()
        for net in netlist.output(name):
            for load, pin in netlist.loads.get(net, []):
                if load == "port":
                    other["port"] += 1
                    continue
                load_cell = netlist.cell(load)
                if pin in SCAN_PINS or pin.startswith("A_BIST"):
                    other[SCAN_UNIT] += 1
                elif load_cell.sequential or load_cell.macro or load in named:
                    votes[units[load]] += 1
                else:
                    result = unit(load)
                    (other if result == SCAN_UNIT else votes)[result] += 1
        active.discard(name)
        if votes:
            result = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        elif other[SCAN_UNIT]:
            result = SCAN_UNIT
        elif other["port"]:
            result = driver_unit(name)
        else:
            fail(f"cell {name} drives nothing and has no register path in its name")
        units[name] = result
        return result

    def driver_unit(name):
        cell, pins = netlist.instances[name]
        for pin, net in pins.items():
            if netlist.cells[cell].direction[pin] != "input":
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "port":
                return "ports"
            if driver[0] in units:
                return units[driver[0]]
            return driver_unit(driver[0])
        fail(f"cell {name} drives only ports and has no driver")

    for name in netlist.instances:
        if name not in units and name not in clock_cells:
            unit(name)
    return units


# tables

def table(headers, rows, aligns=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in cells)) if cells else len(headers[index])
              for index in range(len(headers))]
    aligns = aligns or ["l"] + ["r"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) if align == "l" else value.rjust(width)
                         for value, width, align in zip(values, widths, aligns)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in cells] + [rule, ""])


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n"


BUSES = [
    ("hit bus pins", r"hit_data\[\d+\]$"),
    ("framer hit_q", r"u_framer\.hit_q\[\d+\]\$\w+\.Q$"),
    ("framer confirm_hold", r"u_framer\.confirm_hold\[\d+\]\$\w+\.Q$"),
    ("crossbar window", r"(eta|phi)_slot\[\d+\]\.u_crossbar\.window\[\d+\]\$\w+\.Q$"),
    ("slot window_q", r"(eta|phi)_slot\[\d+\]\.u_slot\.window_q\[\d+\]\$\w+\.Q$"),
    ("SRAM A_MEN", r".*u_macro\.A_MEN$"),
    ("SRAM A_REN", r".*u_macro\.A_REN$"),
    ("SRAM A_WEN", r".*u_macro\.A_WEN$"),
    ("SRAM A_DOUT", r".*u_macro\.A_DOUT\[\d+\]$"),
    ("SRAM read_data", r".*u_sram\.read_data\[\d+\]\$\w+\.Q$"),
]


def main():
    parser = argparse.ArgumentParser(description="Break the workload power of one sign-off run down.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--group-size", type=int, default=8, help="smallest enable group that gets a gate")
    parser.add_argument("--core", default="", help="instance of hoopoe_cm in a top that wraps it, such as u_core")
    arguments = parser.parse_args()
    global CORE_PREFIX
    CORE_PREFIX = f"{arguments.core}." if arguments.core else ""
    run = arguments.run.rstrip("/")
    name = os.path.basename(run)

    report = read_report(os.path.join(run, "report.json"))
    figures = report["figures"]
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    groups, clocks = read_groups(os.path.join(run, "power", "clocks.log"))
    libraries, spef_path = read_power_script(os.path.join(run, "power", "power.tcl"), run)
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    cells, voltage = read_liberties(libraries)
    netlist = Netlist(*read_netlist(os.path.join(run, "layout", "final.v"), cells), cells)
    wire = read_spef_caps(spef_path)
    period = clocks["clk"][0]
    frequency = 1.0 / period

    # the sign-off's own groups, taken again from the table
    sums = Counter()
    for instance, (cell, internal, switching, leakage, total) in instances.items():
        if cell not in cells:
            fail(f"instance {instance}: cell {cell} is in no Liberty file")
        kinds = groups.get(instance, set())
        if cells[cell].macro:
            group = "macro"
        elif "clock" in kinds:
            group = "clock"
        elif "sequential" in kinds:
            group = "sequential"
        else:
            group = "combinational"
        sums[group] += total
        sums["internal"] += internal
        sums["switching"] += switching
        sums["leakage"] += leakage
        sums["total"] += total
    for label, key in FIGURES:
        if abs(sums[label] * 1e3 - figures[key]) > 1e-6 * max(1.0, figures[key]):
            fail(f"the instance table gives {label} {sums[label] * 1e3:.6f} mW, report.json {key} {figures[key]}")

    # every instance of the power table must be in the netlist or be a filler
    for instance, (cell, *_) in instances.items():
        if instance not in netlist.instances and not cells[cell].filler:
            fail(f"instance {instance} ({cell}) is not in the netlist")
    for instance in netlist.instances:
        if instance not in instances:
            fail(f"instance {instance} of the netlist has no power")

    roots = [port for port in clocks if port in netlist.ports]
    if len(roots) != len(clocks):
        fail(f"clock sources {sorted(clocks)} are not all ports")
    buffers, gates, sinks = trace_clocks(netlist, roots)
    for instance in groups:
        if "clock" in groups[instance] and instance not in buffers and instance not in gates:
            fail(f"{instance} is in the sign-off's clock group but not on a traced clock path")

    registers = [instance for instance in netlist.instances
                 if netlist.cell(instance).sequential and not netlist.cell(instance).gate
                 and not instance.startswith("spare_")]
    for register in registers:
        if register not in sinks:
            fail(f"register {register} has no traced clock")
    functions = combinational_functions(netlist)
    enables = find_enables(netlist, functions, registers)

    # classes
    classes = {}
    for instance, (cell, *_) in instances.items():
        library_cell = cells[cell]
        if library_cell.filler:
            kind = "fill"
        elif instance.startswith("spare_"):
            kind = "spares"
        elif library_cell.macro:
            kind = "SRAMs"
        elif library_cell.gate:
            kind = "clock gates"
        elif instance in buffers:
            kind = "clock buffers"
        elif library_cell.sequential:
            root, gate, _ = sinks[instance]
            if gate:
                kind = "registers behind a gate"
            elif instance in enables:
                kind = "registers on a free clock, enable multiplexer"
            else:
                kind = "registers on a free clock, no enable"
        elif cell in ("sg13g2_tiehi", "sg13g2_tielo"):
            kind = "tie cells"
        elif library_cell.function:
            kind = "logic"
        else:
            fail(f"instance {instance} ({cell}) fits no class")
        classes[instance] = kind

    # units
    named = {}
    for instance in netlist.instances:
        unit = unit_of_name(instance)
        if unit is None and (netlist.cell(instance).sequential or netlist.cell(instance).macro):
            unit = "top level"
        if unit is not None:
            named[instance] = unit
    units = assign_units(netlist, named, set(buffers))
    for instance in buffers:
        units[instance] = "clock tree"
    for instance, (cell, *_) in instances.items():
        if cells[cell].filler:
            units[instance] = "fill"

    out = arguments.out
    os.makedirs(out, exist_ok=True)
    lines = []
    csv_rows = []

    lines.append(heading(f"Power of {name}", "="))
    lines.append(f"Sign-off run ``{name}``, workload of {figures['workload_ns']:.1f} ns, ``clk`` period "
                 f"{period * 1e9:.4f} ns, typical corner at {voltage:.2f} V.\n")

    # figures
    rows = []
    for label, key in FIGURES:
        rows.append([label, f"``{key}``", f"{figures[key]:.3f}", f"{100 * figures[key] / figures['power_mw']:.1f}"])
    lines.append(heading("Sign-off figures"))
    lines.append("The per-instance table sums to each figure within 1 ppm (checked).\n")
    lines.append(table(["figure", "report.json key", "mW", "%"], rows))

    # units
    per_unit = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for instance, (cell, internal, switching, leakage, total) in instances.items():
        unit = units.get(instance)
        if unit is None:
            fail(f"instance {instance} has no unit")
        entry = per_unit[unit]
        if classes[instance] in ("logic", "tie cells"):
            entry[7] += total
        if cells[cell].sequential and not cells[cell].gate:
            entry[0] += 1
        else:
            entry[1] += 1
        entry[2] += cells[cell].area
        entry[3] += internal
        entry[4] += switching
        entry[5] += leakage
        entry[6] += total
    total_power = sums["total"]
    rows = []
    for unit, entry in sorted(per_unit.items(), key=lambda item: -item[1][6]):
        if unit == "fill":
            continue
        rows.append([f"``{unit}``" if "_" in unit else unit, entry[0], entry[1], f"{entry[2]:.0f}",
                     milliwatts(entry[3]), milliwatts(entry[4]), milliwatts(entry[5]), milliwatts(entry[6]),
                     milliwatts(entry[7]), f"{100 * entry[6] / total_power:.1f}"])
        csv_rows.append(["unit", unit, entry[0] + entry[1], f"{entry[2]:.1f}", *(f"{value * 1e3:.6f}"
                                                                                   for value in entry[3:7])])
    lines.append(heading("Power by unit"))
    lines.append("A register, clock gate or SRAM belongs to the unit in its name. Any other cell goes with the "
                 "unit that takes most of its loads, through further logic. Cells that drive only scan, reset "
                 "and test pins form their own line, and every clock buffer is on the clock tree line, the "
                 "buffers below the gates included. Filler cells are left out. The logic column is the part of "
                 "the total in logic and tie cells.\n")
    lines.append(table(["unit", "registers", "other cells", "area um2", "internal mW", "switching mW",
                        "leakage mW", "total mW", "logic mW", "%"], rows))

    # classes
    per_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for instance, (cell, internal, switching, leakage, total) in instances.items():
        entry = per_class[classes[instance]]
        entry[0] += 1
        entry[1] += cells[cell].area
        entry[2] += internal
        entry[3] += switching
        entry[4] += leakage
        entry[5] += total
    order = ["clock buffers", "clock gates", "registers behind a gate",
             "registers on a free clock, enable multiplexer", "registers on a free clock, no enable", "SRAMs",
             "logic", "spares", "tie cells", "fill"]
    rows = []
    for kind in order:
        if kind not in per_class:
            continue
        entry = per_class[kind]
        each = f"{entry[5] * 1e6 / entry[0]:.2f}" if entry[5] > 0 else "0"
        rows.append([kind, entry[0], f"{entry[1]:.0f}", milliwatts(entry[2]), milliwatts(entry[3]),
                     milliwatts(entry[4]), milliwatts(entry[5]), f"{100 * entry[5] / total_power:.1f}", each])
        csv_rows.append(["class", kind, entry[0], f"{entry[1]:.1f}", *(f"{value * 1e3:.6f}" for value in entry[2:])])
    lines.append(heading("Power by cell class"))
    lines.append("Clock buffers are the cells found by tracing each clock from its port through buffers, "
                 "inverters and gates. A register is behind a gate when that trace reaches its clock pin through "
                 "a gate's GCLK. A register has an enable multiplexer when one net of its D cone, held at one "
                 "value, makes D equal Q for every value of the other inputs (simulated on "
                 f"{VECTOR_BITS} random vectors). The last column is per cell.\n")
    lines.append(table(["class", "cells", "area um2", "internal mW", "switching mW", "leakage mW", "total mW",
                        "%", "uW each"], rows))

    named_enable = sum(1 for register in registers if "$_DFFE" in register)
    found_named = sum(1 for register in enables if "$_DFFE" in register)
    lines.append(f"Of {len(registers)} registers, {len(enables)} have an enable multiplexer by this test, "
                 f"{found_named} of the {named_enable} whose synthesis name marks an enable.\n")

    # registers by RTL group
    register_rows = defaultdict(lambda: [0, 0.0, 0.0, set(), 0, 0.0])
    for register in registers:
        entry = register_rows[register_group(register)]
        root, gate, _ = sinks[register]
        entry[0] += 1
        entry[1] += instances[register][4]
        if f"{register}.Q" not in activity:
            fail(f"no activity for {register}.Q")
        toggles = activity[f"{register}.Q"][0]
        entry[2] += toggles * period
        clock = root if not gate else f"{root} gated"
        entry[3].add(clock)
        entry[4] += register in enables
    rows = []
    ranked = sorted(register_rows.items(), key=lambda item: -item[1][1])
    for group, entry in ranked[:30]:
        rows.append([f"``{group}``", entry[0], ", ".join(sorted(entry[3])), entry[4], milliwatts(entry[1]),
                     f"{entry[1] * 1e6 / entry[0]:.2f}", f"{entry[2] / entry[0]:.3f}"])
    rest = ranked[30:]
    if rest:
        rows.append([f"{len(rest)} other groups", sum(entry[0] for _, entry in rest), "", 
                     sum(entry[4] for _, entry in rest), milliwatts(sum(entry[1] for _, entry in rest)),
                     "", ""])
    lines.append(heading("Registers by RTL group"))
    lines.append("Slots are merged. The Q column gives the output toggles per ``clk`` cycle and bit.\n")
    lines.append(table(["group", "registers", "clock", "with enable", "mW", "uW each", "Q toggles"], rows))

    # clock-pin cost of a register, from registers that hold still on the free clock
    still = [instances[register][4] for register in registers
             if sinks[register][0] == "clk" and not sinks[register][1]
             and activity.get(f"{register}.Q", (1.0, 0.0))[0] == 0.0
             and activity.get(f"{register}.D", (1.0, 0.0))[0] == 0.0]
    if not still:
        fail("no register holds still on the free clk, so the clock-pin cost can't be measured")
    clock_only = statistics.median(still)
    register_pin = statistics.median(cells[netlist.instances[register][0]].capacitance["CLK"]
                                     for register in registers)
    pin_switching = register_pin * 1e-12 * voltage ** 2 * frequency
    gate_power = statistics.median(instances[gate][4] for gate in gates if gates[gate][0] == "clk")
    lines.append(heading("Clock cost of one register"))
    lines.append(f"A register on the free ``clk`` whose D and Q never toggle draws {clock_only * 1e6:.2f} uW "
                 f"(median of {len(still)}), which is the internal power of its clock pin. Its clock pin "
                 f"({register_pin * 1e3:.2f} fF) adds {pin_switching * 1e6:.2f} uW of switching power on its "
                 f"clock net. A ``clk`` gate draws {gate_power * 1e6:.2f} uW (median of the present ones).\n")

    # enable groups, one per enable function and clock
    enable_groups = defaultdict(list)
    support = {}
    sources = {}
    for register in sorted(enables):
        depth, net, active = enables[register]
        signature, leaves = enable_signature(netlist, functions, net, active, sources)
        key = (signature, sinks[register][0])
        enable_groups[key].append(register)
        support.setdefault(key, (net, active, leaves))
    rows = []
    small = [0, 0, 0.0]
    total_saving = 0.0
    worth_gating = []
    for key, members in sorted(enable_groups.items(), key=lambda item: (-len(item[1]), item[1][0])):
        root = key[1]
        net, active, leaves = support[key]
        power = sum(instances[member][4] for member in members)
        probability = net_activity(netlist, activity, net)[1]
        duty = probability if active else 1.0 - probability
        scale = 1.0 / clocks[root][0]
        each = clock_only * scale / frequency + register_pin * 1e-12 * voltage ** 2 * scale
        saving = len(members) * each * (1.0 - duty) - gate_power * scale / frequency
        if len(members) < arguments.group_size:
            small[0] += 1
            small[1] += len(members)
            small[2] += power
            continue
        total_saving += saving
        if saving > 0:
            worth_gating.append((len(members), duty, saving))
        names = sorted({register_group(member) for member in members})
        label = ", ".join(f"``{group}``" for group in names[:2]) + (f" and {len(names) - 2} more"
                                                                       if len(names) > 2 else "")
        shown = [leaf.split("$")[0] for leaf in leaves]
        enable = ", ".join(f"``{leaf}``" for leaf in shown[:2]) + (f" and {len(shown) - 2} more"
                                                                    if len(shown) > 2 else "")
        rows.append([enable, root, len(members), label, f"{duty:.3f}", milliwatts(power), f"{saving * 1e3:.3f}"])
        csv_rows.append(["enable group", f"{net} ({'high' if active else 'low'})", len(members), "", "", "", "",
                         f"{power * 1e3:.6f}"])
    rows.append(["total", "", sum(int(row[2]) for row in rows), "", "", "", f"{total_saving * 1e3:.3f}"])
    lines.append(heading("Registers sharing a load enable"))
    lines.append(f"Groups of {arguments.group_size} or more registers with one enable function and one clock. "
                 "Enables are compared by their value on random values of the registers and ports that they "
                 "are made from, which the enable column names. The duty is the share of time that the "
                 "enable is active, from the workload's static probability. A gate in place of the "
                 "multiplexers is taken to save each register's clock-pin power and clock-pin switching for "
                 "the inactive share, less one gate. The multiplexer logic that goes away and the change in "
                 "leaf buffers are not counted.\n")
    lines.append(table(["enable made from", "clock", "registers", "groups", "duty", "mW now", "saving mW"], rows))
    lines.append(f"{small[0]} smaller groups hold {small[1]} registers and {small[2] * 1e3:.3f} mW.\n")

    # clock tree
    lines.append(heading("Clock tree"))
    rows = []
    per_part = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0])
    levels = defaultdict(lambda: [Counter(), 0.0, 0.0, 0.0])
    sizes = defaultdict(lambda: [0, 0.0, 0.0])
    for buffer, (root, gate, level) in buffers.items():
        part = (root, "below a gate" if gate else "free")
        entry = per_part[part]
        entry[0] += 1
        entry[2] += instances[buffer][4]
        entry[3] += instances[buffer][2]
        entry[5] = max(entry[5], level)
        for net in netlist.output(buffer):
            entry[4] += wire.get(net, 0.0)
        cell = netlist.instances[buffer][0]
        levels[(root, level)][0][cell] += 1
        levels[(root, level)][1] += sum(wire.get(net, 0.0) for net in netlist.output(buffer))
        levels[(root, level)][2] += instances[buffer][1]
        levels[(root, level)][3] += instances[buffer][4]
        sizes[(root, cell)][0] += 1
        sizes[(root, cell)][1] += instances[buffer][1]
        sizes[(root, cell)][2] += instances[buffer][4]
    for sink, (root, gate, level) in sinks.items():
        per_part[(root, "below a gate" if gate else "free")][1] += 1
    for gate, (root, parent, level) in gates.items():
        for net in netlist.output(gate):
            per_part[(root, "below a gate")][4] += wire.get(net, 0.0)
    for root in roots:
        for net in [root]:
            per_part[(root, "free")][4] += wire.get(net, 0.0)
    for (root, part), entry in sorted(per_part.items()):
        rows.append([root, part, entry[0], entry[1], entry[5], f"{entry[4]:.2f}", milliwatts(entry[3]),
                     milliwatts(entry[2])])
    lines.append("Buffers and sinks per clock, on the free tree and below gates, with the wire capacitance of "
                 "their nets from the sign-off's typical parasitics. Sinks are register and SRAM clock pins.\n")
    lines.append(table(["clock", "part", "buffers", "sinks", "levels", "wire pF", "switching mW", "total mW"],
                       rows))
    kinds = sorted({cell for _, cell in sizes}, key=lambda cell: (len(cell), cell))
    rows = []
    for (root, level), entry in sorted(levels.items()):
        rows.append([root, level, sum(entry[0].values()), *(entry[0][cell] for cell in kinds), f"{entry[1]:.2f}",
                     milliwatts(entry[2]), milliwatts(entry[3])])
    lines.append("Buffers by level, counted from the clock port with a gate as one level, and the wire of the nets "
                 "that they drive.\n")
    lines.append(table(["clock", "level", "buffers", *(cell.replace("sg13g2_", "") for cell in kinds), "wire pF",
                        "internal mW", "total mW"], rows))
    rows = [[root, cell, entry[0], milliwatts(entry[1]), milliwatts(entry[2]), f"{entry[2] * 1e6 / entry[0]:.2f}"]
            for (root, cell), entry in sorted(sizes.items())]
    lines.append(table(["clock", "cell", "buffers", "internal mW", "total mW", "uW each"], rows))

    # leaf buffers of the free clk, which a gate would take below it with its registers
    leaves = [buffer for buffer, (root, gate, level) in buffers.items() if root == "clk" and not gate
              and any(sinks.get(load, (None,))[0] for net in netlist.output(buffer)
                      for load, _ in netlist.loads.get(net, []) if load != "port")]
    leaf_sinks = sum(1 for sink, (root, gate, level) in sinks.items() if root == "clk" and not gate)
    leaf_power = sum(instances[buffer][4] for buffer in leaves)
    upper = [buffer for buffer, (root, gate, level) in buffers.items() if root == "clk" and not gate
             and buffer not in leaves]
    upper_wire = wire.get("clk", 0.0) + sum(wire.get(net, 0.0) for buffer in upper for net in netlist.output(buffer))
    lines.append(f"On the free ``clk``, {len(leaves)} buffers drive sinks directly and draw "
                 f"{leaf_power * 1e3:.3f} mW for {leaf_sinks} sinks, {leaf_power * 1e6 / leaf_sinks:.2f} uW per "
                 f"sink. The {len(upper)} buffers above them draw "
                 f"{sum(instances[buffer][4] for buffer in upper) * 1e3:.3f} mW and drive {upper_wire:.2f} pF of "
                 "wire, the port's net included.\n")

    # clock net capacitance, wire against pins
    wire_total = 0.0
    pin_total = 0.0
    for net in clock_nets(netlist, roots, buffers, gates):
        wire_total += wire.get(net, 0.0)
        for load, pin in netlist.loads.get(net, []):
            pin_total += netlist.cell(load).capacitance.get(pin, 0.0)
    switching = sum(instances[buffer][2] for buffer in buffers) + sum(instances[gate][2] for gate in gates)
    lines.append(f"The clock nets hold {wire_total:.2f} pF of wire and {pin_total:.2f} pF of pins, so the wire "
                 f"takes {100 * wire_total / (wire_total + pin_total):.0f}% of the clock switching power "
                 f"({switching * 1e3:.3f} mW on buffers and gates).\n")

    rows = []
    for gate, (root, parent, level) in sorted(gates.items()):
        members = [sink for sink, value in sinks.items() if value[1] == gate]
        below = [buffer for buffer, value in buffers.items() if value[1] == gate]
        enable = netlist.instances[gate][1].get("GATE", "")
        probability = net_activity(netlist, activity, enable)[1]
        rows.append([f"``{local(gate).replace('.u_cell', '')}``", root, len(members), len(below), f"{probability:.3f}",
                     milliwatts(instances[gate][4]), milliwatts(sum(instances[buffer][4] for buffer in below)),
                     milliwatts(sum(instances[member][4] for member in members))])
    lines.append("Clock gates, with their enable's static probability, their registers and subtree.\n")
    lines.append(table(["gate", "clock", "registers", "buffers", "enable", "gate mW", "buffers mW",
                        "registers mW"], rows))

    # estimates for the candidate changes, from this run alone
    leaf_each = leaf_power / leaf_sinks
    each = clock_only + pin_switching
    rows = []
    count = sum(item[0] for item in worth_gating)
    saving = sum(item[2] for item in worth_gating)
    leaf = sum(item[0] * leaf_each * (1.0 - item[1]) for item in worth_gating)
    rows.append(["gates for the enable groups above with a gain", count, milliwatts(saving), milliwatts(leaf)])

    captures = defaultdict(list)
    for macro in (instance for instance in netlist.instances if netlist.cell(instance).macro):
        for pin, net in netlist.instances[macro][1].items():
            if not pin.startswith("A_DOUT"):
                continue
            pending = [net]
            while pending:
                current = pending.pop()
                for load, load_pin in netlist.loads.get(current, []):
                    if load == "port":
                        continue
                    if load in sinks and load_pin == "D":
                        captures[macro].append(load)
                    elif single_input(netlist.cell(load)):
                        pending.extend(netlist.output(load))
    if not captures:
        fail("no register captures the SRAM read data")
    saving = leaf = 0.0
    count = 0
    for macro, members in captures.items():
        if any(sinks[member][1] for member in members):
            continue
        share = activity.get(f"{macro}.A_REN", (0.0, None))[1]
        if share is None:
            fail(f"no activity for {macro}.A_REN")
        count += len(members)
        saving += len(members) * each * (1.0 - share) - gate_power - clock_only
        leaf += len(members) * leaf_each * (1.0 - share)
    rows.append(["gates for the SRAM read data, enabled after a read", count, milliwatts(saving), milliwatts(leaf)])

    saving = 0.0
    count = 0
    for gate in gates:
        match = re.fullmatch(r"(eta|phi)_slot\[(\d+)\]\.(u_crossbar|u_slot)\.u_window_gate\.u_cell", local(gate))
        if not match:
            continue
        prefix = f"{CORE_PREFIX}u_{match.group(1)}_allocator.valid[{match.group(2)}]$"
        valid = [register for register in registers if register.startswith(prefix)]
        if len(valid) != 1:
            fail(f"no single valid register {prefix}")
        busy = activity.get(f"{valid[0]}.Q", (0.0, None))[1]
        if busy is None:
            fail(f"no activity for {valid[0]}.Q")
        members = [sink for sink, value in sinks.items() if value[1] == gate]
        below = [buffer for buffer, value in buffers.items() if value[1] == gate]
        count += len(members)
        saving += (sum(instances[member][4] for member in members)
                   + sum(instances[buffer][4] for buffer in below)) * (1.0 - busy)
    if not count:
        fail("no window gate found in the slots")
    rows.append(["window registers of an idle slot held, with their subtree", count, milliwatts(saving), "included"])
    lines.append(heading("Estimates for candidate changes"))
    lines.append(f"A register moved below a gate is taken to save its clock-pin power and clock-pin switching "
                 f"({each * 1e6:.2f} uW on the free ``clk``) for the share of cycles that the gate is closed. The "
                 f"last column adds the free tree's leaf buffers at {leaf_each * 1e6:.2f} uW per sink for the same "
                 "share, as an upper bound. The read data gates cost one gate and one enable register per SRAM. "
                 "The window hold scales the window registers and their gated subtrees by the share of crossings "
                 "in which the allocator's valid flag of that slot is low.\n")
    lines.append(table(["change", "registers", "saving mW", "leaf buffers mW"], rows))

    # SRAMs
    rows = []
    for macro in sorted(instance for instance in netlist.instances if netlist.cell(instance).macro):
        cell = netlist.cell(macro)
        values = {}
        for pin in ("A_MEN", "A_REN", "A_WEN"):
            if f"{macro}.{pin}" not in activity:
                fail(f"no activity for {macro}.{pin}")
            values[pin] = activity[f"{macro}.{pin}"]
        reads = values["A_REN"][1]
        energy = cell.read_energy_pj or 0.0
        rows.append([f"``{local(macro).replace('.u_sram.u_macro', '')}``", f"{values['A_MEN'][1]:.3f}",
                     f"{values['A_REN'][1]:.3f}", f"{values['A_WEN'][1]:.4f}", milliwatts(instances[macro][4]),
                     f"{reads * energy * 1e-12 * frequency * 1e3:.3f}",
                     f"{values['A_MEN'][1] * reads * (1 - values['A_WEN'][1]) * energy * 1e-12 * frequency * 1e3:.3f}"])
    lines.append(heading("SRAMs"))
    read_energy = next((cells[cell].read_energy_pj for cell in cells if cells[cell].macro
                        and cells[cell].read_energy_pj), None)
    lines.append(f"The SRAM's Liberty gives {read_energy} pJ per read at its clock pin. The static probability of "
                 "A_REN is the share of cycles with a read, since A_REN is registered and implies A_MEN. The last "
                 "two columns are that energy at the read share, and at the product of the three pins' "
                 "probabilities, as if they were independent.\n")
    lines.append(table(["slot", "A_MEN", "A_REN", "A_WEN", "sign-off mW", "reads x energy mW",
                        "independent pins mW"], rows))

    # bus activity
    rows = []
    for label, pattern in BUSES:
        expression = re.compile(pattern)
        found = [value for key, value in activity.items() if expression.match(local(key))]
        if not found:
            fail(f"no activity for {label}")
        toggles = sum(value[0] for value in found) / len(found) * period
        probability = sum(value[1] for value in found) / len(found)
        peak = max(value[0] for value in found) * period
        rows.append([label, len(found), f"{toggles:.4f}", f"{peak:.4f}", f"{probability:.4f}"])
    lines.append(heading("Activity of the wide buses"))
    lines.append("Toggles per ``clk`` cycle and bit (mean and largest) and static probability (mean), from the "
                 "sign-off's activity of the workload.\n")
    lines.append(table(["bus", "bits", "toggles", "largest", "probability"], rows))

    with open(os.path.join(out, f"{name}.rst"), "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(out, f"{name}.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["table", "name", "cells", "area_um2", "internal_mw", "switching_mw", "leakage_mw",
                         "total_mw"])
        writer.writerows(csv_rows)
    print(f"power breakdown: {name}: {figures['power_mw']:.3f} mW in {len(instances)} instances, "
          f"{len(registers)} registers, {len(enables)} with an enable, {len(buffers)} clock buffers, "
          f"{len(gates)} gates, tables in {out}/{name}.rst")


def net_activity(netlist, activity, net):
    driver = netlist.driver.get(net)
    if driver is None:
        fail(f"net {net} has no driver")
    key = driver[1] if driver[0] == "port" else f"{driver[0]}.{driver[1]}"
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


def clock_nets(netlist, roots, buffers, gates):
    nets = list(roots)
    for instance in list(buffers) + list(gates):
        nets.extend(netlist.output(instance))
    return nets


def read_spef_caps(path):
    names = {}
    caps = {}
    section = None
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: unparsed line: {line.strip()}")
                net = names.get(fields[1], fields[1])
                caps[net.replace("\\", "")] = float(fields[2])
                section = "nets"
                continue
            if section == "names" and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
                else:
                    section = None
    if not caps:
        fail(f"{path}: no nets")
    return caps


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"POWER BREAKDOWN FAIL: {error}", file=sys.stderr)
        sys.exit(1)
