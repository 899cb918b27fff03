import random

import hoopoe_cm as cm
from timeline import CMD_NS, LATENCY_LIMIT, MASK_EXTRA_CROSSINGS, SETTLE_CYCLES, ScenarioError, Timeline, clk_time

ETA = cm.ETA
PHI = cm.PHI
MASK_RADIUS = (9, 5, 2)
PACKET_CYCLES = 6


class Frame:
    def __init__(self, value=0):
        self.layers = [cm.layer_strips(value, layer) for layer in range(8)]

    def hit(self, layer, strip):
        if 0 <= strip < cm.LAYER_WIDTH[layer]:
            self.layers[layer] |= 1 << strip

    def pivot(self, projection, index, first, last):
        for strip in range(first, last + 1):
            self.hit(cm.pivot_layer(projection, index), strip)

    def confirm(self, projection, index, strip, width=1):
        for offset in range(width):
            self.hit(cm.confirm_layer(projection, index), strip + offset)

    def value(self):
        total = 0
        for layer, strips in enumerate(self.layers):
            total |= strips << cm.LAYER_BASE[layer]
        return total


def cluster_span(center, width):
    first = (center - width + 1) // 2
    return first, first + width - 1


def widths(center, largest=4):
    fitting = []
    for width in range(1, largest + 1):
        first, last = cluster_span(center, width)
        if (center - width + 1) % 2 == 0 and first >= 0 and last < cm.PIVOT_STRIPS:
            fitting.append(width)
    return fitting


def track_position(center):
    return 3 * center // 4


def mask_word(rng, center, threshold):
    position = track_position(center) - cm.window_start(center)
    word = 0
    for index in (0, 1):
        radius = MASK_RADIUS[threshold] + index
        for bit in range(position - radius, position + radius + 1):
            if 0 <= bit < cm.WINDOW_WIDTH:
                word |= 1 << (32 * index + bit)
    return word | 1 << rng.randrange(64)


class Run(Timeline):
    def __init__(self, name, slots=4, seed=1, cmd_offset_ns=2.0):
        super().__init__(name, slots, cmd_offset_ns)
        self.random = random.Random(seed)
        self.snapshots = [(0, cm.Settings())]
        self.table = {}
        self.previous_frame = None
        self.last_start = -100
        self.locked = False
        self.next_ident = 0
        self.mask_spacing = slots + MASK_EXTRA_CROSSINGS + 1
        self.after_finalize = []

    def finalize(self):
        super().finalize()
        for check in self.after_finalize:
            check()

    @property
    def settings(self):
        return self.snapshots[-1][1]

    def garbage(self):
        return self.random.getrandbits(cm.BEAT_WIDTH)

    def reset(self, cycles):
        for _ in range(cycles):
            self.add_clk(0, self.random.getrandbits(1), self.garbage())
        self.snapshots.append((len(self.clk), cm.Settings()))
        self.previous_frame = None
        self.locked = False

    def idle(self, cycles):
        if self.locked:
            raise ScenarioError(f"{self.name}: idle cycles after the lock")
        for _ in range(cycles):
            self.add_clk(1, 0, self.garbage())

    def crossing(self, frame, marks=(1, 0, 0)):
        if not self.locked:
            if not marks[0]:
                raise ScenarioError(f"{self.name}: the locking crossing needs a marker on beat 0")
            self.locked = True
        if not self.fits(frame):
            raise ScenarioError(f"{self.name}: crossing {self.next_ident} evaluates a center without masks")
        for beat, data in enumerate(cm.frame_beats(frame, self.random.getrandbits(8))):
            self.add_clk(1, marks[beat], data)
        self.previous_frame = frame
        self.next_ident += 1
        return self.next_ident - 1

    def send(self, words, spacing=PACKET_CYCLES, at=None):
        earliest = self.cmd_after(clk_time(len(self.clk) + LATENCY_LIMIT))
        start = at if at is not None else max(self.next_cmd, earliest, self.last_start + spacing)
        packet = self.place(words, start)
        self.last_start = start
        return packet

    def effective_edge(self, packet):
        return self.clk_after(self.cmd_time(packet.end))

    def register(self, address, data, spacing=PACKET_CYCLES, at=None):
        packet = self.send(cm.register_packet(address, data), spacing, at)
        self.snapshots.append((self.effective_edge(packet), self.settings.write(address, data)))
        return packet

    def mask(self, projection, address, data, spacing=None, at=None):
        packet = self.send(cm.mask_packet(projection, address, data), spacing or self.mask_spacing, at)
        self.table[(projection, address & 0x1FF)] = data
        return packet

    def load(self, palettes):
        for projection, centers in enumerate(palettes):
            for center in centers:
                for threshold in range(3):
                    self.mask(projection, threshold << 7 | center, mask_word(self.random, center, threshold))

    def loaded(self, projection, center):
        return all((projection, threshold << 7 | center) in self.table for threshold in range(3))

    def palette(self, projection):
        return sorted({address & 0x7F for (owner, address) in self.table if owner == projection
                       and self.loaded(projection, address & 0x7F)})

    def horizon(self):
        return SETTLE_CYCLES + 3 * (self.slots + MASK_EXTRA_CROSSINGS) + 40

    def recent_settings(self):
        edge = len(self.clk)
        horizon = edge - self.horizon()
        recent = [settings for sent, settings in self.snapshots if sent > horizon]
        older = [settings for sent, settings in self.snapshots if sent <= horizon]
        return older[-1:] + recent

    def fits(self, frame, effective=False):
        options = self.recent_settings()
        if not any(settings.run_enable() for settings in options):
            return True
        for settings in options:
            strips = frame if effective else cm.delayed_frame(frame, self.previous_frame or 0, settings.delay)
            strips &= ~settings.noise_mask()
            for projection in (ETA, PHI):
                pivot = 0
                for index in (0, 1):
                    pivot |= cm.layer_strips(strips, cm.pivot_layer(projection, index))
                for first, last in cm.find_clusters(pivot)[: self.slots]:
                    if not self.loaded(projection, first + last):
                        return False
        return True

    def settle_edge(self):
        if not self.packets:
            return 0
        return self.effective_edge(self.packets[-1]) + self.horizon()

    def fill(self, edge, make_frame=None):
        while len(self.clk) < edge:
            self.crossing(make_frame() if make_frame else 0)

    def settle(self, make_frame=None):
        self.fill(self.settle_edge(), make_frame)

    def until_cmd(self, index, make_frame=None):
        self.fill(self.clk_after(self.cmd_time(index)) + 1, make_frame)

    def add_track(self, frame, projection, center, width=None, pivots=(1, 1), bend=0, confirms=(1, 1), spread=1):
        width = width or self.random.choice(widths(center))
        if width not in widths(center, cm.PIVOT_STRIPS):
            raise ScenarioError(f"{self.name}: no cluster of width {width} has center {center}")
        first, last = cluster_span(center, width)
        if pivots == (1, 1) and width > 1 and self.random.random() < 0.3:
            middle = self.random.randrange(first, last)
            frame.pivot(projection, 0, first, middle)
            frame.pivot(projection, 1, middle + 1, last)
        else:
            for index in (0, 1):
                if pivots[index]:
                    frame.pivot(projection, index, first, last)
        for index in (0, 1):
            if confirms[index]:
                frame.confirm(projection, index, track_position(center) + bend + index * self.random.randrange(2), spread)

    def random_track(self, frame, projection, center, width=None):
        pivots = self.random.choice([(1, 1)] * 4 + [(1, 0), (0, 1)])
        confirms = self.random.choice([(1, 1)] * 5 + [(1, 0), (0, 1), (0, 0)])
        bend = self.random.choice([0, 1, -2, self.random.randint(-5, 5), self.random.randint(-9, 9),
                                   self.random.randint(-9, 9), self.random.randint(-16, 16)])
        self.add_track(frame, projection, center, width, pivots, bend, confirms, self.random.choice([1, 1, 1, 2]))

    def random_clusters(self, frame, projection, centers, count):
        taken = []
        for center in self.random.sample(centers, len(centers)):
            if len(taken) >= count:
                break
            options = widths(center)
            self.random.shuffle(options)
            for width in options:
                first, last = cluster_span(center, width)
                if all(last + 1 < other_first or first > other_last + 1 for other_first, other_last in taken):
                    taken.append((first, last))
                    self.random_track(frame, projection, center)
                    break
        return taken

    def traffic(self, busy=0.5, attempts=400, effective=False):
        for _ in range(attempts):
            frame = Frame()
            for projection in (ETA, PHI):
                centers = self.palette(projection)
                count = self.random.choice([1, 2, 3, 4, 4, 5, 5, 6, 7] if self.random.random() < busy else [0, 1, 2])
                self.random_clusters(frame, projection, centers, count)
                for _ in range(self.random.randrange(4)):
                    frame.confirm(projection, self.random.randrange(2), self.random.randrange(96))
            value = frame.value()
            if self.fits(value, effective):
                return value
        raise ScenarioError(f"{self.name}: no fitting frame after {attempts} attempts")

    def delayed_traffic(self, count, busy=0.7):
        delayed = 0
        for layer in range(8):
            if (self.settings.delay >> layer) & 1:
                delayed |= cm.ones(cm.LAYER_WIDTH[layer]) << cm.LAYER_BASE[layer]
        frames = [0] + [self.traffic(busy, effective=True) for _ in range(count)] + [0]
        for index in range(count + 1):
            self.crossing(frames[index] & ~delayed | frames[index + 1] & delayed)

    def partial(self, frame, beats):
        for beat, data in enumerate(cm.frame_beats(frame)[:beats]):
            self.add_clk(1, int(beat == 0), data)

    def clear_of_edges(self, time_ns, margin=0.4):
        edge = self.cmd_time(self.cmd_after(time_ns))
        if edge - time_ns < margin:
            return edge - margin
        if time_ns - (edge - CMD_NS) < margin:
            return edge - CMD_NS + margin
        return time_ns

    def cmd_pulse(self, fall_ns, low_ns):
        fall_ns = self.clear_of_edges(fall_ns)
        rise_ns = self.clear_of_edges(fall_ns + low_ns)
        self.cmd_reset(fall_ns, 0)
        self.cmd_reset(rise_ns, 1)
        return self.cmd_after(rise_ns)

    def idle_until_cmd(self, index):
        while self.clk_after(self.cmd_time(index)) >= len(self.clk):
            self.idle(1)

    def start(self, palettes, registers=(), run=True, pre_lock=None, tables=0):
        for _ in range(2):
            self.add_clk(1, 0, self.garbage())
        self.cmd_pulse(clk_time(2) + 0.7, 3 * CMD_NS)
        self.reset(8)
        self.idle(4)
        if pre_lock:
            pre_lock()
        self.crossing(0)
        self.fill(len(self.clk) + 12)
        self.load(palettes)
        self.settle()
        for address, data in registers:
            self.register(address, data)
        if tables is not None:
            self.register(cm.ADDRESS_TABLES, tables)
        self.settle()
        if run:
            self.register(cm.ADDRESS_RUN, 1)
