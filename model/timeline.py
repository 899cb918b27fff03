import math
import os
from dataclasses import dataclass, field as datafield

import hoopoe_cm as cm

CLK_NS = 8.3167
CMD_NS = 24.95
GENERATOR = "python3 model/cases.py"

LATENCY_LIMIT = 24
SETTLE_CYCLES = 60
REGISTER_CROSSINGS = 2
MASK_EXTRA_CROSSINGS = 5
DROP_LAG_CYCLES = 15
MASK_GAP_CROSSINGS = 5
MAX_CANDIDATES = 64
NO_EVENT = 0xFF

FLAG_LATENCY = 1
FLAG_WORKLOAD = 2
FLAG_ANY_UPDATE = 4
FLAG_TABLES_MAYBE = 8
FLAG_TABLES_SURE = 16

CMD_DROP_END = 2
CMD_RESET_CHANGE = 4
CMD_RESET_VALUE = 8


class ScenarioError(Exception):
    pass


@dataclass
class CmdLine:
    valid: int = 0
    data: int = 0
    packet: int = -1
    flags: int = 0
    phase_ps: int = 0


@dataclass
class Packet:
    ident: int
    words: list
    start: int

    @property
    def end(self):
        return self.start + len(self.words)


@dataclass
class Command:
    packet: Packet
    opcode: int
    address: int
    data: int
    complete: int
    maybe: bool
    epoch: int = -1
    lost: bool = False
    first: int = 0
    last: int = 0
    window_end: int = 0
    event: int = -1
    cut: bool = False
    stops: list = None

    def is_mask(self):
        return self.opcode == cm.OPCODE_MASK

    def candidates(self):
        if self.stops:
            return self.stops
        values = list(range(self.first, self.last + 1))
        if self.maybe:
            values.append(None)
        return values

    def written_counts(self):
        return sorted({written for _, written in self.stops})


@dataclass
class Epoch:
    fall: int
    release: int = None
    lock: int = None
    end: int = None
    crossings: list = datafield(default_factory=list)


@dataclass
class Crossing:
    ident: int
    epoch: int
    local: int
    beat0: int
    frame: int
    marker_error: int
    previous: int = None


def clk_time(edge):
    return CLK_NS * (edge + 0.5)


class Timeline:
    """Stimulus of one run, on both clocks, and the expectations derived from it."""

    subfolder = ""
    generator = GENERATOR

    def __init__(self, name, slots, cmd_offset_ns):
        self.name = name
        self.slots = slots
        self.cmd_offset_ns = cmd_offset_ns
        self.clk = []
        self.cmd = []
        self.cmd_resets = [(0.0, 1)]
        self.packets = []
        self.next_cmd = 1
        self.window = None
        self.figures = FLAG_LATENCY
        self.delays_used = False

    def cmd_time(self, index):
        return self.cmd_offset_ns + CMD_NS * (index + 0.5)

    def cmd_after(self, time_ns):
        return max(0, math.floor((time_ns - self.cmd_offset_ns) / CMD_NS - 0.5) + 1)

    def clk_after(self, time_ns):
        return max(0, math.floor(time_ns / CLK_NS - 0.5) + 1)

    def now_cmd(self):
        return self.cmd_after(clk_time(len(self.clk)))

    def extend_cmd(self, length):
        while len(self.cmd) < length:
            self.cmd.append(CmdLine())

    def add_clk(self, rst_n, mark, data):
        self.clk.append((rst_n, mark, data))

    def place(self, words, start):
        self.extend_cmd(start + len(words) + 1)
        if start > 0 and self.cmd[start - 1].valid:
            raise ScenarioError(f"{self.name}: packet at {start} follows a valid word")
        for offset, word in enumerate(words):
            line = self.cmd[start + offset]
            if line.valid:
                raise ScenarioError(f"{self.name}: packets overlap at command cycle {start + offset}")
            line.valid = 1
            line.data = word & 0xFFFF
            line.packet = len(self.packets)
        packet = Packet(len(self.packets), list(words), start)
        self.packets.append(packet)
        self.next_cmd = max(self.next_cmd, packet.end + 1)
        return packet

    def cmd_reset(self, time_ns, value):
        if time_ns <= self.cmd_resets[-1][0]:
            raise ScenarioError(f"{self.name}: command resets out of order")
        self.cmd_resets.append((time_ns, value))

    def finalize(self):
        self.extend_cmd(self.cmd_after(clk_time(len(self.clk))) + 2)
        self.cmd = self.cmd[: self.cmd_after(clk_time(len(self.clk) - 1)) + 1]
        for packet in self.packets:
            if packet.end >= len(self.cmd):
                raise ScenarioError(f"{self.name}: packet {packet.ident} runs past the end")
        self.annotate_clk()
        self.mark_cmd_resets()
        self.assemble()
        self.schedule()
        self.expect()

    def annotate_clk(self):
        self.epochs = []
        self.crossings = []
        self.annotations = [None] * len(self.clk)
        epoch = None
        lock = None
        for edge, (rst_n, mark, _) in enumerate(self.clk):
            if not rst_n:
                if epoch is None or epoch.release is not None:
                    if epoch is not None:
                        epoch.end = edge
                    epoch = Epoch(fall=edge)
                    self.epochs.append(epoch)
                    lock = None
                continue
            if epoch is None:
                continue
            if epoch.release is None:
                epoch.release = edge
                if mark:
                    raise ScenarioError(f"{self.name}: marker on the release edge {edge}")
                continue
            if lock is None and mark:
                lock = edge
                epoch.lock = edge
            if lock is None:
                continue
            beat = (edge - lock) % 3
            if beat == 0:
                self.crossings.append(None)
            self.annotations[edge] = (len(self.crossings) - 1, (edge - lock) // 3, beat)
        if epoch is not None:
            epoch.end = len(self.clk)

        beats = []
        for edge, annotation in enumerate(self.annotations):
            if annotation is None:
                beats = []
                continue
            ident, local, beat = annotation
            if beat == 0:
                beats = []
            beats.append(self.clk[edge])
            if beat != 2 or len(beats) != 3:
                continue
            frame = 0
            for index, (_, _, data) in enumerate(beats):
                frame |= data << (cm.BEAT_WIDTH * index)
            marks = [mark for _, mark, _ in beats]
            epoch_index = self.epoch_of_edge(edge)
            marker_error = int(not marks[0] or marks[1] or marks[2])
            self.crossings[ident] = Crossing(ident, epoch_index, local, edge - 2, frame & cm.ones(cm.STRIPS), marker_error)
            self.epochs[epoch_index].crossings.append(ident)
        for epoch in self.epochs:
            previous = None
            for ident in epoch.crossings:
                crossing = self.crossings[ident]
                if previous is not None and self.crossings[previous].local == crossing.local - 1:
                    crossing.previous = self.crossings[previous].frame
                previous = ident

    def epoch_of_edge(self, edge):
        for index, epoch in enumerate(self.epochs):
            if epoch.fall <= edge < epoch.end:
                return index
        raise ScenarioError(f"{self.name}: edge {edge} outside every epoch")

    def epoch_of_time(self, time_ns):
        edge = self.clk_after(time_ns) - 1
        return self.epoch_of_edge(max(edge, 0))

    def mark_cmd_resets(self):
        for time_ns, value in self.cmd_resets[1:]:
            index = self.cmd_after(time_ns)
            if index >= len(self.cmd):
                continue
            phase = round((self.cmd_time(index) - time_ns) * 1000)
            if phase < 150 or phase > round(CMD_NS * 1000) - 150:
                raise ScenarioError(f"{self.name}: command reset change at {time_ns} ns is too near an edge")
            line = self.cmd[index]
            if line.flags & CMD_RESET_CHANGE:
                raise ScenarioError(f"{self.name}: two command reset changes in cycle {index}")
            line.flags |= CMD_RESET_CHANGE | (CMD_RESET_VALUE if value else 0)
            line.phase_ps = phase

    def held_edges(self, assert_edges, shift_edges, release_edges):
        held = [False] * len(self.cmd)
        for epoch in self.epochs:
            start = -math.inf if epoch is self.epochs[0] else clk_time(epoch.fall + shift_edges)
            stop = clk_time(epoch.release) if epoch.release is not None else math.inf
            first = self.cmd_after(start) if start != -math.inf else 0
            last = self.cmd_after(stop) + release_edges - 1 if stop != math.inf else len(self.cmd) - 1
            for index in range(first, min(last + 1, len(self.cmd))):
                held[index] = True
        for position, (time_ns, value) in enumerate(self.cmd_resets):
            if value:
                continue
            release = self.cmd_resets[position + 1][0] if position + 1 < len(self.cmd_resets) else math.inf
            first = self.cmd_after(time_ns) + assert_edges if time_ns > 0 else 0
            last = self.cmd_after(release) if release != math.inf else len(self.cmd) - 1
            for index in range(first, min(last + 1, len(self.cmd))):
                held[index] = True
        return held

    def assemble(self):
        variants = [(0, 0, 3), (1, 0, 4), (2, 1, 5)]
        outcomes = []
        for assert_edges, shift_edges, release_edges in variants:
            held = self.held_edges(assert_edges, shift_edges, release_edges)
            outcome = {}
            seen_idle = False
            run = []
            for index, line in enumerate(self.cmd):
                if held[index]:
                    seen_idle = False
                    run = []
                    continue
                if line.valid:
                    if seen_idle:
                        run.append(index)
                    continue
                if run:
                    words = [self.cmd[i].data for i in run]
                    owner = self.cmd[run[0]].packet
                    if any(self.cmd[i].packet != owner for i in run):
                        raise ScenarioError(f"{self.name}: a run mixes packets at {index}")
                    decoded = cm.decode_packet(words)
                    outcome[owner] = ("complete", index, decoded) if decoded else ("dropped", index)
                seen_idle = True
                run = []
            outcomes.append(outcome)

        self.commands = []
        self.drops = []
        for packet in self.packets:
            seen = [variant.get(packet.ident, ("ignored",)) for variant in outcomes]
            kinds = {entry[0] for entry in seen}
            if kinds == {"ignored"}:
                continue
            if "dropped" in kinds:
                if kinds != {"dropped"} or len({entry[1:] for entry in seen}) != 1:
                    raise ScenarioError(f"{self.name}: packet {packet.ident} is dropped only sometimes")
                self.drops.append(seen[0][1])
                continue
            completes = [entry for entry in seen if entry[0] == "complete"]
            if len({entry[1] for entry in completes}) != 1:
                raise ScenarioError(f"{self.name}: packet {packet.ident} completes at different edges")
            opcode, address, data = completes[0][2]
            maybe = kinds != {"complete"}
            self.commands.append(Command(packet, opcode, address, data, completes[0][1], maybe))

    def crossing_at_or_after(self, epoch, edge):
        for ident in self.epochs[epoch].crossings:
            if self.crossings[ident].beat0 >= edge:
                return ident
        return None

    def schedule(self):
        executor_free = {}
        earliest = {}
        queues = {}
        for command in self.commands:
            complete_ns = self.cmd_time(command.complete)
            last_word_ns = self.cmd_time(command.complete - 1)
            command.epoch = self.epoch_of_time(complete_ns)
            epoch = self.epochs[command.epoch]
            queue = queues.setdefault(command.epoch, [])
            lock_ns = clk_time(epoch.lock) if epoch.lock is not None else math.inf
            fall_ns = clk_time(epoch.end) if epoch.end < len(self.clk) else math.inf

            if complete_ns < lock_ns:
                if len(queue) >= 4:
                    if command.maybe or any(other.maybe for other in queue):
                        raise ScenarioError(f"{self.name}: a full FIFO depends on an uncertain packet")
                    self.drops.append(command.complete)
                    command.lost = True
                    command.dropped = True
                    continue
            elif sum(1 for other in queue if other.busy_until > complete_ns) >= 4:
                raise ScenarioError(f"{self.name}: packet {command.packet.ident} may find the FIFO full")
            queue.append(command)

            ready_ns = max(last_word_ns, lock_ns, executor_free.get(command.epoch, 0.0))
            crossings = self.slots + MASK_EXTRA_CROSSINGS if command.is_mask() else REGISTER_CROSSINGS
            command.busy_until = ready_ns + 3 * crossings * CLK_NS
            executor_free[command.epoch] = command.busy_until
            if lock_ns >= fall_ns:
                command.lost = True
                continue
            # a reset may stop a mask write part way, which leaves the tables defined only for a word they hold
            command.cut = command.is_mask() and command.busy_until > fall_ns

            first = self.crossing_at_or_after(command.epoch, self.clk_after(max(last_word_ns, lock_ns)) - LATENCY_LIMIT)
            last = self.crossing_at_or_after(command.epoch, self.clk_after(ready_ns) + SETTLE_CYCLES)
            if first is None:
                command.lost = True
                continue
            first = max(first, earliest.get(command.epoch, first))
            earliest[command.epoch] = first + (self.slots - 1 + MASK_GAP_CROSSINGS if command.is_mask() else 0)
            if last is None:
                if fall_ns != math.inf and not command.is_mask():
                    command.lost = True
                    continue
                last = epoch.crossings[-1]
                command.maybe = True
                command.cut = command.cut or fall_ns != math.inf
            command.first = first
            command.last = last
            command.window_end = min(last + (self.slots - 1 if command.is_mask() else 0), epoch.crossings[-1])
            if command.cut:
                command.stops = self.stops(command)

        self.commands = [command for command in self.commands if not getattr(command, "dropped", False)]
        for end in self.drops:
            self.cmd[end].flags |= CMD_DROP_END
            start_epoch = self.epoch_of_time(self.cmd_time(end))
            end_epoch = self.epoch_of_time(min(self.cmd_time(end) + DROP_LAG_CYCLES * CLK_NS, clk_time(len(self.clk) - 1)))
            if start_epoch != end_epoch:
                raise ScenarioError(f"{self.name}: a dropped packet straddles a reset")

    def stops(self, command):
        """Pairs of the first withheld crossing and the number of slots written before the reset.

        A slot whose crossing was due at the outputs before the reset holds the new word, a slot whose crossing had
        not begun holds the old one, and a slot whose crossing was in flight may hold either."""
        epoch = self.epochs[command.epoch]
        last = self.crossings[epoch.crossings[-1]]
        pairs = []
        for start in list(range(command.first, command.last + 1)) + ([None] if command.maybe else []):
            begin = last.ident + 1 if start is None else start
            sure = 0
            possible = 0
            for slot in range(self.slots):
                beat0 = last.beat0 + 3 * (begin + slot - last.ident)
                if begin + slot <= last.ident:
                    beat0 = self.crossings[begin + slot].beat0
                if beat0 + LATENCY_LIMIT < epoch.end and sure == slot:
                    sure += 1
                if beat0 < epoch.end and possible == slot:
                    possible += 1
            lowest = 0 if start is None else sure
            pairs += [(start, written) for written in range(lowest, possible + 1)]
        return pairs

    def expect(self):
        commands = [command for command in self.commands if not command.lost]
        tables = {}
        settings = cm.Settings()
        epoch = None
        applied = 0
        events = 0
        self.lines = []
        self.splits = []
        for crossing in self.crossings:
            if crossing is None:
                continue
            ident = crossing.ident
            while applied < len(commands) and commands[applied].window_end < ident:
                settings = self.commit(commands[applied], settings, tables)
                applied += 1
            if crossing.epoch != epoch:
                settings = cm.Settings()
                epoch = crossing.epoch
            if any(command.window_end < ident for command in commands[applied:]):
                raise ScenarioError(f"{self.name}: commands settle out of order at crossing {ident}")
            uncertain = [command for command in commands[applied:] if command.first <= ident <= command.window_end]
            uncertain += [split for split in self.splits
                          if not self.irrelevant(crossing, settings, tables, split, uncertain)]
            in_window = self.window is not None and self.window[0] <= ident <= self.window[1]
            flags = 2 if in_window else 0
            tables_flag = {settings.tables} | {command.data & 1 for command in uncertain if self.writes_tables(command)}
            flags |= (FLAG_TABLES_MAYBE if 1 in tables_flag else 0) | (FLAG_TABLES_SURE if tables_flag == {1} else 0)

            if len(uncertain) != 1:
                outcomes = {self.outcome(crossing, settings, tables, assignment)
                            for assignment in self.combinations(uncertain, settings)}
                if len(outcomes) != 1:
                    update = 1 << (32 + 4 * self.slots + 2)
                    outcomes = {(issued, word, record & ~update) for issued, word, record in outcomes}
                    flags |= FLAG_ANY_UPDATE
                if len(outcomes) != 1:
                    raise ScenarioError(f"{self.name}: crossing {ident} depends on {len(uncertain)} commands")
                self.add_line(ident, NO_EVENT, flags, 0, outcomes.pop())
                continue

            command = uncertain[0]
            groups = {}
            cache = {}
            for index, candidate in enumerate(command.candidates()):
                key = self.candidate_class(command, candidate, crossing)
                if key not in cache:
                    cache[key] = self.outcome(crossing, settings, tables, [(command, key)])
                groups[cache[key]] = groups.get(cache[key], 0) | 1 << index
            if len(groups) == 1:
                self.add_line(ident, NO_EVENT, flags, 0, next(iter(groups)))
                continue
            if len(command.candidates()) > MAX_CANDIDATES:
                raise ScenarioError(f"{self.name}: packet {command.packet.ident} has too many candidates")
            if command.event < 0:
                command.event = events
                events += 1
                if events >= NO_EVENT:
                    raise ScenarioError(f"{self.name}: too many uncertain commands")
            for outcome, mask in groups.items():
                self.add_line(ident, command.event, flags, mask, outcome)
        self.events = events

    def combinations(self, uncertain, settings):
        if not settings.run_enable() and not any(self.writes_run(command) for command in uncertain):
            return [[]]
        assignments = [[]]
        for command in uncertain:
            if any(command is split for split in self.splits):
                classes = [(True, written) for written in command.written_counts()]
            elif command.is_mask():
                classes = range(-1, self.slots + 1)
            else:
                classes = (False, True)
            assignments = [assignment + [(command, cls)] for assignment in assignments for cls in classes]
        return [assignment for assignment in assignments
                if sum(1 for command, cls in assignment if self.withholds(command, cls)) <= 1]

    def withholds(self, command, cls):
        return command.is_mask() and not isinstance(cls, tuple) and 0 <= cls < self.slots

    def irrelevant(self, crossing, settings, tables, split, others):
        for assignment in self.combinations(others, settings):
            outcomes = {self.outcome(crossing, settings, tables, assignment + [(split, (True, written))])
                        for written in split.written_counts()}
            if len(outcomes) > 1:
                return False
        return True

    def writes_run(self, command):
        return command.opcode == cm.OPCODE_REGISTER and command.address == cm.ADDRESS_RUN

    def writes_tables(self, command):
        return command.opcode == cm.OPCODE_REGISTER and command.address == cm.ADDRESS_TABLES

    def add_line(self, ident, event, flags, mask, outcome):
        issued, word, record = outcome
        if flags & 2 and not issued:
            raise ScenarioError(f"{self.name}: crossing {ident} in the measured window is not issued")
        self.lines.append((ident, event, flags | issued, mask, word, record))

    def candidate_class(self, command, candidate, crossing):
        ident = crossing.ident
        if command.stops:
            start, written = candidate
            if crossing.epoch != command.epoch:
                return (True, written)
            candidate = start
        if command.is_mask():
            return -1 if candidate is None else max(-1, min(ident - candidate, self.slots))
        return candidate is not None and ident >= candidate

    def commit(self, command, settings, tables):
        if command.opcode == cm.OPCODE_REGISTER:
            updated = settings.write(command.address, command.data)
            if command.maybe and updated != settings and command.window_end < self.last_crossing(command.epoch):
                raise ScenarioError(f"{self.name}: uncertain packet {command.packet.ident} changes a register")
            return updated
        projection = command.address >> 9
        keys = [(projection, slot, command.address & 0x1FF) for slot in range(self.slots)]
        changed = any(tables.get(key) != command.data for key in keys)
        if any(split.address == command.address for split in self.splits):
            if command.maybe or command.cut:
                raise ScenarioError(f"{self.name}: packet {command.packet.ident} may not finish a stopped write")
            self.splits = [split for split in self.splits if split.address != command.address]
        if command.stops and changed and len(command.written_counts()) > 1:
            self.splits.append(command)
            return settings
        if command.stops and changed and command.written_counts() == [0]:
            return settings
        if command.maybe and not command.stops and changed:
            raise ScenarioError(f"{self.name}: uncertain packet {command.packet.ident} changes a mask word")
        for key in keys:
            tables[key] = command.data
        return settings

    def last_crossing(self, epoch):
        return self.epochs[epoch].crossings[-1]

    def outcome(self, crossing, settings, tables, assignment):
        withheld = None
        update = 0
        overrides = []
        for command, cls in assignment:
            if command.opcode == cm.OPCODE_REGISTER:
                if cls:
                    settings = settings.write(command.address, command.data)
                continue
            projection = command.address >> 9
            written = cls[1] if isinstance(cls, tuple) else cls
            overrides.append((projection, command.address & 0x1FF, command.data, written))
            if self.withholds(command, cls):
                withheld = (projection, cls)
                update = 1
        if not settings.run_enable():
            return (0, 0, 0)
        if settings.delay:
            self.delays_used = True

        def read_word(projection, slot, address):
            value = tables.get((projection, slot, address))
            for override in overrides:
                if override[:2] == (projection, address) and override[3] > slot:
                    value = override[2]
            if value is None:
                raise ScenarioError(f"{self.name}: crossing {crossing.ident} reads an unloaded mask word "
                                    f"{(projection, slot, address)}")
            return value

        result = cm.evaluate(crossing.frame, crossing.previous, settings, read_word, self.slots, withheld)
        record = result.record(update | settings.tables, crossing.marker_error, 0, crossing.local)
        return (1, result.word, record)

    def judged_minimum(self):
        count = 0
        for crossing in self.crossings:
            if crossing is None:
                continue
            limit = min(self.epochs[crossing.epoch].end, len(self.clk) - 1)
            if crossing.beat0 + LATENCY_LIMIT < limit:
                count += 1
        return count

    def write(self, folder):
        folder = os.path.join(folder, self.subfolder)
        os.makedirs(folder, exist_ok=True)
        flags = self.figures & ~(FLAG_LATENCY if self.delays_used else 0)
        comment = f"// generated by {self.generator}, run {self.name}\n"
        header = [len(self.clk), len(self.cmd), len(self.lines), self.slots, flags, self.judged_minimum(),
                  round(CLK_NS * 1e6), round(self.cmd_offset_ns * 1e6)]
        with open(f"{folder}/{self.name}.clk", "w") as out:
            out.write(comment)
            out.write("".join(f"{value:08x}" for value in header) + "\n")
            for edge, (rst_n, mark, data) in enumerate(self.clk):
                annotation = self.annotations[edge]
                value = data | mark << 216 | rst_n << 217
                if annotation is not None:
                    ident, local, beat = annotation
                    value |= ident << 240 | (local & 0xFFF) << 228 | 1 << 227 | beat << 225
                out.write(f"{value:064x}\n")
            out.write("f" * 64 + "\n")
        with open(f"{folder}/{self.name}.cmd", "w") as out:
            out.write(comment)
            for line in self.cmd:
                value = line.flags << 56 | line.phase_ps << 32 | line.valid << 16 | line.data
                out.write(f"{value:016x}\n")
            out.write("f" * 16 + "\n")
        with open(f"{folder}/{self.name}.exp", "w") as out:
            out.write(comment)
            for ident, event, flags, mask, word, record in self.lines:
                value = ident << 176 | event << 168 | flags << 160 | mask << 96 | word << 64 | record
                out.write(f"{value:048x}\n")
            out.write("f" * 48 + "\n")
