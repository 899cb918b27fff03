from dataclasses import dataclass, replace

STRIPS = 640
BEAT_WIDTH = 216
BEATS = 3
LAYER_BASE = (0, 64, 128, 192, 256, 352, 448, 544)
LAYER_WIDTH = (64, 64, 64, 64, 96, 96, 96, 96)
PIVOT_STRIPS = 64
WINDOW_WIDTH = 32
MAX_CENTER = 126

ETA = 0
PHI = 1

OPCODE_REGISTER = 1
OPCODE_MASK = 2
PAYLOAD_WORDS = 4

NOISE_WORDS = 10
ADDRESS_DELAY = 0x010
ADDRESS_RUN = 0x011
ADDRESS_DECLUSTER = 0x012
ADDRESS_OVERLAP = 0x013
ADDRESS_TABLES = 0x014
OVERLAP_RESET = 0x7F00_7F00


def ones(width):
    return (1 << width) - 1


def field(value, low, width):
    return (value >> low) & ones(width)


def parity(value):
    return bin(value).count("1") & 1


def layer_strips(frame, layer):
    return field(frame, LAYER_BASE[layer], LAYER_WIDTH[layer])


def pivot_layer(projection, index):
    return 2 * projection + index


def confirm_layer(projection, index):
    return 4 + 2 * projection + index


@dataclass(frozen=True)
class Settings:
    noise: tuple = (0,) * NOISE_WORDS
    delay: int = 0
    run: int = 0
    decluster: int = 0
    overlap: int = OVERLAP_RESET
    tables: int = 1

    def write(self, address, data):
        if address < NOISE_WORDS:
            noise = list(self.noise)
            noise[address] = data & ones(64)
            return replace(self, noise=tuple(noise))
        if address == ADDRESS_DELAY:
            return replace(self, delay=data & 0xFF)
        if address == ADDRESS_RUN:
            return replace(self, run=data & 3)
        if address == ADDRESS_DECLUSTER:
            return replace(self, decluster=data & 0x7F)
        if address == ADDRESS_OVERLAP:
            return replace(self, overlap=data & 0x7F7F_7F7F)
        if address == ADDRESS_TABLES:
            return replace(self, tables=data & 1)
        return self

    def run_enable(self):
        return self.run & 1

    def overflow_report(self):
        return self.run >> 1 & 1

    def noise_mask(self):
        strips = 0
        for index, word in enumerate(self.noise):
            strips |= word << (64 * index)
        return strips & ones(STRIPS)

    def zones(self):
        return [field(self.overlap, 8 * index, 7) for index in range(4)]


def window_start(center):
    return min(max(3 * center // 4 - 16, 0), 64)


def find_clusters(strips):
    clusters = []
    first = None
    for strip in range(PIVOT_STRIPS + 1):
        hit = strip < PIVOT_STRIPS and (strips >> strip) & 1
        if hit and first is None:
            first = strip
        if not hit and first is not None:
            clusters.append((first, strip - 1))
            first = None
    return clusters


@dataclass(frozen=True)
class Road:
    projection: int
    slot: int
    center: int
    code: int


@dataclass(frozen=True)
class Candidate:
    code: int = 0
    eta_center: int = 0
    phi_center: int = 0
    overlap: int = 0
    eta_slot: int = -1
    phi_slot: int = -1


@dataclass(frozen=True)
class Result:
    slots: int
    codes: tuple
    overflow: tuple
    first: Candidate
    second: Candidate
    count: int
    word: int

    def record(self, tables_differ, marker_error, dropped, crossing):
        n = self.slots
        value = self.word
        for projection in (ETA, PHI):
            for slot in range(n):
                value |= self.codes[projection][slot] << (32 + 2 * n * projection + 2 * slot)
        value |= self.overflow[ETA] << (32 + 4 * n)
        value |= self.overflow[PHI] << (32 + 4 * n + 1)
        value |= (tables_differ & 1) << (32 + 4 * n + 2)
        value |= (marker_error & 1) << (32 + 4 * n + 3)
        value |= (dropped & 15) << (32 + 4 * n + 4)
        value |= (crossing % crossing_modulus(n)) << (32 + 4 * n + 8)
        return value


def crossing_modulus(slots):
    return 1 << (24 - 4 * slots)


def dropped_field(slots):
    return 32 + 4 * slots + 4


def delayed_frame(frame, previous, delay):
    strips = 0
    for layer in range(8):
        source = previous if (delay >> layer) & 1 else frame
        strips |= source & (ones(LAYER_WIDTH[layer]) << LAYER_BASE[layer])
    return strips


def evaluate_road(strips, projection, first, last, read_word):
    center = first + last
    span = ones(last - first + 1) << first
    pivot = [layer_strips(strips, pivot_layer(projection, index)) & span != 0 for index in (0, 1)]
    start = window_start(center)
    window = [field(layer_strips(strips, confirm_layer(projection, index)), start, WINDOW_WIDTH) for index in (0, 1)]
    code = 0
    for threshold in range(3):
        word = read_word((threshold << 7) | center)
        confirm = [window[index] & field(word, 32 * index, WINDOW_WIDTH) != 0 for index in (0, 1)]
        if pivot.count(True) + confirm.count(True) >= 3:
            code = threshold + 1
    return center, code


def decluster(roads, distance):
    fired = [road for road in roads if road.code]
    dropped = set()
    for i, lower in enumerate(fired):
        for upper in fired[i + 1:]:
            if abs(lower.center - upper.center) > distance:
                continue
            dropped.add(lower.slot if lower.code < upper.code else upper.slot)
    return [replace(road, code=0) if road.slot in dropped else road for road in roads]


def pair_key(pair):
    eta, phi = pair
    return (-min(eta.code, phi.code), eta.center, phi.center)


def make_candidate(pair, zones):
    if pair is None:
        return Candidate()
    eta, phi = pair
    eta_low, eta_high, phi_low, phi_high = zones
    outside = eta.center < eta_low or eta.center > eta_high or phi.center < phi_low or phi.center > phi_high
    return Candidate(min(eta.code, phi.code), eta.center, phi.center, int(outside), eta.slot, phi.slot)


def trigger_word(first, second, more):
    word = first.code
    word |= (first.eta_center >> 1) << 2
    word |= (first.phi_center >> 1) << 8
    word |= first.overlap << 14
    word |= second.code << 15
    word |= (second.eta_center >> 1) << 17
    word |= (second.phi_center >> 1) << 23
    word |= second.overlap << 29
    word |= more << 30
    word |= parity(word) << 31
    return word


def evaluate(frame, previous, settings, read_word, slots, withheld=None):
    strips = delayed_frame(frame, previous if previous is not None else 0, settings.delay)
    strips &= ~settings.noise_mask() & ones(STRIPS)

    roads = ([], [])
    overflow = [0, 0]
    for projection in (ETA, PHI):
        pivot = layer_strips(strips, pivot_layer(projection, 0)) | layer_strips(strips, pivot_layer(projection, 1))
        clusters = find_clusters(pivot)
        free = [slot for slot in range(slots) if withheld != (projection, slot)]
        overflow[projection] = int(len(clusters) > len(free))
        for slot, (first, last) in zip(free, clusters):
            reader = lambda address, p=projection, s=slot: read_word(p, s, address)
            center, code = evaluate_road(strips, projection, first, last, reader)
            roads[projection].append(Road(projection, slot, center, code))

    kept = [decluster(roads[projection], settings.decluster) for projection in (ETA, PHI)]
    codes = [[0] * slots for _ in (ETA, PHI)]
    for projection in (ETA, PHI):
        for road in kept[projection]:
            codes[projection][road.slot] = road.code

    eta_fired = [road for road in kept[ETA] if road.code]
    phi_fired = [road for road in kept[PHI] if road.code]
    pairs = sorted(((eta, phi) for eta in eta_fired for phi in phi_fired), key=pair_key)
    first_pair = pairs[0] if pairs else None
    second_pair = None
    if first_pair is not None:
        rest = [pair for pair in pairs if pair[0].slot != first_pair[0].slot and pair[1].slot != first_pair[1].slot]
        # a single road on one side is shared by every pair, so the runner-up pair is taken
        if min(len(eta_fired), len(phi_fired)) == 1 and max(len(eta_fired), len(phi_fired)) > 1:
            rest = pairs[1:]
        second_pair = rest[0] if rest else None

    zones = settings.zones()
    first = make_candidate(first_pair, zones)
    second = make_candidate(second_pair, zones)
    count = max(len(eta_fired), len(phi_fired)) if eta_fired and phi_fired else 0
    more = int(count > 2)
    # overflow report, RUN bit 1
    if settings.overflow_report():
        more |= overflow[ETA] | overflow[PHI]
    word = trigger_word(first, second, more)
    return Result(slots, tuple(tuple(row) for row in codes), tuple(overflow), first, second, count, word)


def register_packet(address, data):
    return command_packet(OPCODE_REGISTER, address, data)


def mask_packet(projection, address, data):
    return command_packet(OPCODE_MASK, (projection << 9) | address, data)


def command_packet(opcode, address, data):
    header = ((opcode & 15) << 12) | (address & 0xFFF)
    return [header] + [field(data, 16 * index, 16) for index in range(PAYLOAD_WORDS)]


def decode_packet(words):
    """Command of a run of valid words, or None when the run is dropped."""
    if len(words) != 1 + PAYLOAD_WORDS:
        return None
    opcode = words[0] >> 12
    if opcode not in (OPCODE_REGISTER, OPCODE_MASK):
        return None
    data = 0
    for index, word in enumerate(words[1:]):
        data |= (word & 0xFFFF) << (16 * index)
    address = words[0] & 0xFFF
    if opcode == OPCODE_MASK:
        address &= 0x3FF
    return opcode, address, data


def frame_beats(frame, reserved=0):
    padded = frame | (reserved & ones(8)) << STRIPS
    return [field(padded, BEAT_WIDTH * beat, BEAT_WIDTH) for beat in range(BEATS)]
