import argparse
import itertools
import os
import sys
from dataclasses import replace

import hoopoe_cm as cm
from stimulus import ETA, MASK_RADIUS, PACKET_CYCLES, PHI, Frame, Run, cluster_span, mask_word, track_position, widths
from timeline import FLAG_WORKLOAD, GENERATOR, ScenarioError, clk_time


def overlap_zones(eta_low, eta_high, phi_low, phi_high):
    return eta_low | eta_high << 8 | phi_low << 16 | phi_high << 24


def workload(slots=4):
    run = Run("workload", slots=slots, seed=11, cmd_offset_ns=2.0)
    run.figures |= FLAG_WORKLOAD
    palettes = ([3, 8, 16, 20, 24, 33, 41, 46, 56, 63, 74, 86, 97, 104, 115, 123],
                [0, 6, 14, 22, 30, 35, 44, 52, 61, 69, 77, 84, 90, 95, 112, 126])
    run.start(palettes, [(cm.ADDRESS_DECLUSTER, 5), (cm.ADDRESS_OVERLAP, overlap_zones(10, 110, 20, 100))])
    run.settle(run.traffic)
    first = run.next_ident
    for _ in range(400):
        run.crossing(run.traffic(busy=0.8))
    run.window = (first, run.next_ident - 1)
    run.fill(len(run.clk) + 40)
    return run


def clusters(slots=4):
    run = Run("clusters", slots=slots, seed=12, cmd_offset_ns=5.5)
    palettes = ([0, 1, 3, 4, 8, 12, 49, 63, 79, 107, 123, 125, 126], [0, 4, 8, 12, 40, 63, 106, 123, 125, 126])
    # the dense frames start with a cluster at every other strip, one per slot
    palettes = tuple(sorted(set(palette) | {4 * slot for slot in range(slots)}) for palette in palettes)
    run.start(palettes, [(cm.ADDRESS_DECLUSTER, 2)])
    run.settle(run.traffic)

    def single(projection, first, last, layers=(1, 1)):
        frame = Frame()
        for index in (0, 1):
            if layers[index]:
                frame.pivot(projection, index, first, last)
        run.add_track(frame, 1 - projection, 63)
        for index in (0, 1):
            frame.confirm(projection, index, track_position(first + last))
        return frame

    # strip edges
    for projection in (ETA, PHI):
        for first, last in [(0, 0), (63, 63), (0, 63), (60, 63), (0, 3), (0, 1), (62, 63)]:
            if not run.loaded(projection, first + last):
                continue
            for layers in [(1, 1), (1, 0), (0, 1)]:
                run.crossing(single(projection, first, last, layers).value())

    # wide clusters, confirm hits at the window edges
    for projection, first, last in [(ETA, 20, 29), (ETA, 30, 49), (PHI, 20, 20), (PHI, 0, 41), (PHI, 53, 53)]:
        center = first + last
        if not run.loaded(projection, center):
            continue
        frame = Frame()
        frame.pivot(projection, 0, first, last)
        frame.pivot(projection, 1, first + (last - first) // 2, last)
        run.add_track(frame, 1 - projection, 63)
        for bend in (-16, -15, 15, 16):
            frame.confirm(projection, 0, track_position(center) + bend)
        run.crossing(frame.value())

    # window clamps
    for projection in (ETA, PHI):
        for center in run.palette(projection):
            start = cm.window_start(center)
            for strips in [(start, start + 31), (start - 1, start + 32), (start + 31, start), (start, start - 1)]:
                frame = Frame()
                run.add_track(frame, projection, center, pivots=(1, 0), confirms=(0, 0))
                frame.confirm(projection, 0, strips[0])
                frame.confirm(projection, 1, strips[1])
                run.add_track(frame, 1 - projection, 63)
                run.crossing(frame.value())

    # majority of pivot and confirm layers
    for pivots in [(1, 1), (1, 0), (0, 1)]:
        for confirms in [(1, 1), (1, 0), (0, 1), (0, 0)]:
            frame = Frame()
            run.add_track(frame, ETA, 49, width=2, pivots=pivots, confirms=confirms)
            run.add_track(frame, PHI, 40, width=1, pivots=(1, 1), confirms=(1, 1))
            run.crossing(frame.value())

    def dense(count):
        frame = Frame()
        for projection in (ETA, PHI):
            total = count if projection == ETA else run.random.randrange(1, 33)
            strips = list(range(0, 2 * min(total, run.slots), 2))
            strips += sorted(run.random.sample(range(2 * run.slots, 64, 2), max(total - run.slots, 0)))
            for strip in strips:
                frame.pivot(projection, run.random.randrange(2), strip, strip)
                if run.random.random() < 0.7:
                    frame.confirm(projection, run.random.randrange(2), track_position(2 * strip) + run.random.randrange(-4, 5))
                    frame.confirm(projection, run.random.randrange(2), track_position(2 * strip) + run.random.randrange(-4, 5))
        return frame.value()

    def spread():
        frame = Frame()
        for projection in (ETA, PHI):
            taken = []
            for center in sorted(run.random.sample(run.palette(projection), run.slots + 2)):
                first, last = cluster_span(center, min(widths(center)))
                if len(taken) < run.slots and all(first > end + 1 for _, end in taken):
                    taken.append((first, last))
                    run.add_track(frame, projection, center, width=min(widths(center)),
                                  bend=run.random.choice([0, 0, 4, 8]))
            for strip in range(taken[-1][1] + 2, 64, run.random.choice([2, 2, 3])):
                frame.pivot(projection, run.random.randrange(2), strip, strip)
                if run.random.random() < 0.5:
                    frame.confirm(projection, run.random.randrange(2), track_position(2 * strip))
        return frame.value()

    def boundary(extras):
        frame = Frame()
        for projection in (ETA, PHI):
            for strip in list(range(0, 2 * run.slots, 2)) + extras[projection]:
                frame.pivot(projection, run.random.randrange(2), strip, strip)
                frame.confirm(projection, 0, track_position(2 * strip))
        return frame.value()

    # as many clusters as slots, or one more
    for strip in range(2 * run.slots + 1, 64):
        run.crossing(boundary([[strip], [2 * run.slots + 71 - strip]]))
    for group in range(1, 8):
        run.crossing(boundary([list(range(8 * group, 8 * group + 8, 2)), [8 * (8 - group)]]))
        run.crossing(boundary([[], list(range(8 * group, 8 * group + 8, 2))]))
    # more clusters than slots
    for count in list(range(1, 33)) + list(range(32, 0, -3)):
        run.crossing(dense(count))
    for _ in range(60):
        run.crossing(spread())
    # the same under a withheld slot
    for projection in (PHI, ETA):
        run.mask(projection, 1 << 7 | 8, run.table[(projection, 1 << 7 | 8)])
        for index in range(45):
            run.crossing(dense(run.random.randrange(1, 33) if index % 2 else run.slots - 1 + index % 3))

    def exact(count):
        frame = Frame()
        for projection in (ETA, PHI):
            taken = []
            for center in run.random.sample(run.palette(projection), len(run.palette(projection))):
                first, last = cluster_span(center, min(widths(center)))
                if len(taken) < count and all(first > end + 1 or last < start - 1 for start, end in taken):
                    taken.append((first, last))
                    run.random_track(frame, projection, center, width=min(widths(center)))
        return frame.value()

    for index in range(40):
        run.crossing(exact(run.slots - index % 2))

    for _ in range(60):
        frame = Frame()
        for projection in (ETA, PHI):
            centers = run.palette(projection)
            taken = run.random_clusters(frame, projection, centers, run.slots)
            last = max((end for _, end in taken), default=-2)
            for strip in range(last + 2, 64, run.random.choice([2, 3, 5])):
                frame.pivot(projection, run.random.randrange(2), strip, strip)
        if run.fits(frame.value()):
            run.crossing(frame.value())
    for _ in range(80):
        run.crossing(run.traffic(busy=0.9))
    run.fill(len(run.clk) + 40)
    return run


def muons(slots=4):
    run = Run("muons", slots=slots, seed=13, cmd_offset_ns=3.3)
    palettes = ([20, 24, 30, 34, 40, 44, 48, 50, 60, 90, 100, 104, 126], [0, 16, 20, 24, 40, 44, 48, 50, 90, 94, 120])
    run.start(palettes)

    def event(tracks):
        frame = Frame()
        for projection, center, bend in tracks:
            run.add_track(frame, projection, center, width=min(widths(center)), bend=bend)
        return frame.value()

    bends = {3: [0, 1, -1], 2: [3, -4, 5], 1: [7, -7, 8]}
    codes = [(1, 1), (1, 3), (3, 1), (2, 2), (1, 2), (3, 3), (2, 1), (3, 2)]

    def pairs(phase, close=None):
        for projection in (ETA, PHI):
            palette = run.palette(projection)
            for pair, (lower, upper) in enumerate((i, j) for i in range(run.slots) for j in range(i + 1, run.slots)):
                frame = Frame()
                start = run.random.randrange(len(palette) - run.slots + 1) if close is None else close
                centers = palette[start:start + run.slots]
                wanted = codes[(pair + phase) % len(codes)]
                for slot, center in enumerate(centers):
                    if slot in (lower, upper):
                        code = wanted[0] if slot == lower else wanted[1]
                        run.add_track(frame, projection, center, width=min(widths(center)),
                                      bend=run.random.choice(bends[code]), confirms=(1, 0))
                    else:
                        run.add_track(frame, projection, center, width=min(widths(center)), pivots=(1, 0),
                                      confirms=(0, 0))
                other = run.random.choice(run.palette(1 - projection))
                run.add_track(frame, 1 - projection, other, width=min(widths(other)))
                run.crossing(frame.value())

    def probes(count):
        directed = [
            [(ETA, 20, 0), (ETA, 90, 0), (PHI, 50, 0)],
            [(ETA, 50, 0), (PHI, 20, 0), (PHI, 90, 0)],
            [(ETA, 20, 0), (ETA, 60, 0), (ETA, 100, 0)],
            [(ETA, 30, 0), (PHI, 90, 0), (ETA, 100, 8), (PHI, 20, 8)],
            [(ETA, 30, 4), (PHI, 90, 0), (ETA, 100, 0), (PHI, 20, 9)],
            [(ETA, 30, 0), (PHI, 90, 0), (ETA, 100, 0), (PHI, 20, 0)],
            [(ETA, 30, 0), (PHI, 90, 4), (ETA, 100, 8), (PHI, 20, 0), (ETA, 60, 1), (PHI, 50, 1)],
            [(ETA, 20, 0), (ETA, 24, 0), (ETA, 60, 0), (ETA, 104, 0), (PHI, 0, 0), (PHI, 94, 0)],
            [(ETA, 20, 0), (ETA, 60, 4), (ETA, 100, 8), (PHI, 50, 0)],
            [(ETA, 30, 0), (PHI, 16, 0), (PHI, 20, 0), (PHI, 24, 0), (PHI, 120, 8)],
            [(ETA, 20, 1), (ETA, 24, 0), (PHI, 90, 0), (PHI, 94, 1)],
            [(ETA, 24, 0), (ETA, 30, 0), (ETA, 34, 0), (PHI, 16, 0), (PHI, 20, 0), (PHI, 24, 0)],
            [(ETA, 126, 0), (PHI, 0, 0), (ETA, 100, 5), (PHI, 120, 5)],
        ]
        for index in range(count):
            if index < len(directed) * 2 and index % 2 == 0:
                run.crossing(event(directed[(index // 2) % len(directed)]))
            else:
                run.crossing(run.traffic(busy=0.9))

    # muons that share a road, each checked against its intended candidates (code, eta, phi) and flag
    shared = [
        ([(ETA, 20, 0), (ETA, 90, 0), (PHI, 50, 0)], (3, 20, 50), (3, 90, 50), 0),
        ([(ETA, 50, 0), (PHI, 20, 0), (PHI, 90, 0)], (3, 50, 20), (3, 50, 90), 0),
        ([(ETA, 60, 0), (PHI, 90, 0)], (3, 60, 90), (0, 0, 0), 0),
        ([(ETA, 20, 0), (ETA, 60, 4), (ETA, 100, 8), (PHI, 50, 0)], (3, 20, 50), (2, 60, 50), 1),
        ([(ETA, 20, 0), (ETA, 60, 0), (ETA, 100, 0)], (0, 0, 0), (0, 0, 0), 0),
        ([(ETA, 30, 0), (PHI, 90, 0), (ETA, 100, 0), (PHI, 20, 0)], (3, 30, 20), (3, 100, 90), 0),
    ]
    run.settle(run.traffic)
    for tracks, first, second, more in shared:
        frame = event(tracks)
        result = directed_result(run, frame)
        seen = [(candidate.code, candidate.eta_center, candidate.phi_center)
                for candidate in (result.first, result.second)]
        if seen != [first, second] or int(result.count > 2) != more:
            raise ScenarioError(f"muons: tracks {tracks} give {seen} and count {result.count}")
        run.crossing(frame)
        run.crossing(run.traffic(busy=0.9))

    # two to four muons, then every declustering distance
    probes(40)
    for phase, distance in enumerate((3, 4, 6, 10, 16, 70, 127, 0)):
        run.register(cm.ADDRESS_DECLUSTER, distance)
        probes(21)
        pairs(phase, close=0)
        pairs(phase + 3, close=1)
        pairs(phase + 5, close=0)
        if distance == 4:
            declustering_examples(run)
    for zones in [(31, 99, 21, 89), (30, 100, 20, 90), (0, 126, 127, 0), (127, 0, 0, 126), (24, 24, 50, 50)]:
        run.register(cm.ADDRESS_OVERLAP, overlap_zones(*zones))
        probes(45)
    run.fill(len(run.clk) + 40)
    return run


def directed_result(run, frame, settings=None):
    def read_word(projection, slot, address):
        return run.table[(projection, address)]

    return cm.evaluate(frame, run.previous_frame, settings or run.settings, read_word, run.slots)


def declustering_examples(run):
    """Roads 4 half-strips apart with a distance of 4, in either projection, with the codes they must keep."""
    # (center, pivot layers) of each road, then confirm L0 and L1 strips to try, and the codes before and after
    examples = [
        ([(40, (1, 1)), (44, (1, 1))], [([31], []), ([], [32])], [3, 3], [3, 0]),
        ([(40, (1, 1)), (44, (1, 1)), (48, (1, 1))], [([36], []), ([], [38])], [1, 2, 3], [0, 0, 3]),
        ([(40, (1, 1)), (44, (1, 1)), (48, (1, 1))], [([30], []), ([], [28])], [3, 2, 1], [3, 0, 0]),
        ([(40, (1, 1)), (44, (1, 0))], [([30], [40]), ([30], [41])], [3, 1], [3, 0]),
    ]
    run.settle(run.traffic)
    for projection in (ETA, PHI):
        for roads, hits, before, after in examples:
            for confirms in hits:
                frame = Frame()
                for center, pivots in roads:
                    for index in (0, 1):
                        if pivots[index]:
                            frame.pivot(projection, index, center // 2, center // 2)
                for index in (0, 1):
                    for strip in confirms[index]:
                        frame.confirm(projection, index, strip)
                run.add_track(frame, 1 - projection, 50, width=1)
                fired = directed_result(run, frame.value(), replace(run.settings, decluster=0)).codes[projection]
                if list(fired[:len(roads)]) == before:
                    break
            else:
                raise ScenarioError(f"{run.name}: no confirm hits give roads {roads} the codes {before}")
            kept = directed_result(run, frame.value()).codes[projection]
            if run.settings.decluster != 4 or list(kept[:len(roads)]) != after:
                raise ScenarioError(f"{run.name}: roads {roads} keep the codes {kept}")
            run.crossing(frame.value())
            run.crossing(run.traffic(busy=0.9))


def noise_delay(slots=4):
    run = Run("noise_delay", slots=slots, seed=14, cmd_offset_ns=6.8)
    palettes = ([4, 10, 16, 26, 40, 52, 70, 84, 98, 112, 126], [0, 8, 18, 30, 44, 56, 72, 86, 100, 114, 124])
    run.start(palettes)
    run.settle(run.traffic)

    # noise masks, one word at a time
    for word in range(cm.NOISE_WORDS):
        density = 12 if word < 4 else 3
        value = 0
        for bit in range(64):
            if run.random.randrange(density) == 0:
                value |= 1 << bit
        run.register(word, value)
        for _ in range(45):
            run.crossing(run.traffic(busy=0.9))
    run.register(1, 0)
    run.register(2, 0)
    run.settle()

    # layer delays
    for delay in (0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x33, 0xCC, 0xFF, 0x00):
        run.crossing(0)
        run.register(cm.ADDRESS_DELAY, delay)
        run.settle()
        run.delayed_traffic(30)
    for word in range(cm.NOISE_WORDS):
        run.register(word, 0)
    run.settle()
    for _ in range(30):
        run.crossing(run.traffic(busy=0.9))
    run.fill(len(run.clk) + 40)
    return run


def probe_frame(run, projection, center, position, bends):
    for _ in range(400):
        frame = Frame()
        lower = [value for value in run.palette(projection) if value < center - 3]
        before = sorted(run.random.sample(lower, min(position, len(lower))))
        for value in before:
            run.random_track(frame, projection, value, width=min(widths(value)))
        run.add_track(frame, projection, center, width=min(widths(center)), bend=run.random.choice(bends),
                      confirms=run.random.choice([(1, 1), (1, 1), (1, 0), (0, 1)]))
        other = run.palette(1 - projection)
        run.random_clusters(frame, 1 - projection, other, run.random.randrange(1, 4))
        if run.fits(frame.value()):
            return frame.value()
    raise ScenarioError(f"{run.name}: no probe frame for center {center}")


def mask_update(slots=4):
    run = Run("mask_update", slots=slots, seed=15, cmd_offset_ns=7.7)
    palettes = ([6, 18, 30, 42, 54, 66, 78, 90], [8, 20, 32, 44, 56, 68, 80, 92])
    run.start(palettes)
    run.settle(run.traffic)
    for index in range(10):
        projection = index % 2
        center = run.random.choice(run.palette(projection)[3:])
        threshold = index % 3
        address = threshold << 7 | center
        old = run.table[(projection, address)]
        position = track_position(center) - cm.window_start(center)
        if index == 9:
            new = old
        elif index % 3 == 1:
            new = 0
        else:
            toggled = 0
            for bit in range(position - 6, position + 7):
                if 0 <= bit < 32 and run.random.random() < 0.6:
                    toggled |= 1 << bit | 1 << (bit + 32)
            new = old ^ toggled
        run.mask(projection, address, new)
        for _ in range(45):
            run.crossing(probe_frame(run, projection, center, run.random.randrange(run.slots + 1), range(-7, 8)))

    # mask writes back to back
    for index in range(4):
        center = run.palette(index % 2)[index]
        run.mask(index % 2, index % 3 << 7 | center, mask_word(run.random, center, index % 3), spacing=6)
    run.settle()
    for _ in range(40):
        run.crossing(run.traffic(busy=0.9))

    # every confirm strip hit while a slot is withheld, so that only its cleared pivot bits keep it from firing
    for index in range(8):
        projection = index % 2
        center = run.random.choice(run.palette(projection))
        address = 2 << 7 | center
        run.mask(projection, address, run.table[(projection, address)])
        for _ in range(36):
            run.crossing(withheld_frame(run, projection))
    run.fill(len(run.clk) + 40)
    return run


def withheld_frame(run, projection):
    for _ in range(400):
        frame = Frame()
        taken = []
        for center in sorted(run.random.sample(run.palette(projection), run.slots + 1)):
            first, last = cluster_span(center, min(widths(center)))
            if all(first > end + 1 for _, end in taken):
                taken.append((first, last))
                run.add_track(frame, projection, center, width=min(widths(center)),
                              pivots=run.random.choice([(1, 1), (1, 1), (1, 0), (0, 1)]), confirms=(0, 0))
        for index in (0, 1):
            frame.confirm(projection, index, 0, cm.LAYER_WIDTH[cm.confirm_layer(projection, index)])
        other = run.palette(1 - projection)
        run.random_clusters(frame, 1 - projection, other, run.random.randrange(1, 4))
        if len(taken) > run.slots and run.fits(frame.value()):
            return frame.value()
    raise ScenarioError(f"{run.name}: no frame that fills every {'phi' if projection else 'eta'} slot")


def packets(slots=4):
    run = Run("packets", slots=slots, seed=16, cmd_offset_ns=0.9)
    # one center per slot
    palettes = ([14, 40, 70, 100, 124][:slots], [12, 44, 76, 108, 124][:slots])

    # the fifo holds four commands until the lock, so the last two packets before it are dropped
    def pre_lock():
        run.register(cm.ADDRESS_OVERLAP, overlap_zones(16, 116, 8, 100))
        run.register(cm.ADDRESS_DECLUSTER, 40)
        run.register(1, 0x0000_F000_0000_3F00)
        run.register(9, 0x5555_AAAA_5555_AAAA)
        run.register(cm.ADDRESS_DELAY, 0xFF)
        run.register(cm.ADDRESS_RUN, 1)
        del run.snapshots[-2:]
        run.idle_until_cmd(run.next_cmd + 2)
        # the first pop at the lock makes room for a packet soon after it
        run.register(cm.ADDRESS_DECLUSTER, 40, at=after_lock(run, 13))

    run.start(palettes, pre_lock=pre_lock)
    run.settle(run.traffic)
    for _ in range(30):
        run.crossing(run.traffic(busy=0.9))

    # malformed runs, each dropped and counted
    malformed = [
        [0x0011, 0, 0, 0, 0], [0x3011, 0, 0, 0, 0], [0xF012, 0x7F, 0, 0, 0], [0x1011],
        [0x1011, 0, 0, 0], [0x1011, 0, 0, 0, 0, 0], [0x1013, 0, 0, 0, 0, 0, 0], [0x2000, 0],
        [0x1011, 0, 0, 0, 0, 0x1012, 5, 0, 0, 0], [0x1010, 0xFF], [0x4011, 0, 0, 0, 0], [0x8010, 0xFF, 0, 0, 0],
        [0x1011, 0, 0], [0x2C0E, 0, 0, 0, 0, 0], [0x1011, 0, 0, 0, 0, 0, 0, 0], [0x7013, 0, 0, 0, 0],
    ]
    for index, words in enumerate(malformed):
        run.send(words)
        if index % 4 == 3:
            run.register(cm.ADDRESS_OVERLAP, overlap_zones(*[run.random.randrange(20, 108) for _ in range(4)]))
        for _ in range(12):
            run.crossing(run.traffic(busy=0.9))
    run.settle(run.traffic)

    # writes to unlisted addresses
    for address in (0x00A, 0x00F, 0x015, 0x01F, 0x110, 0x3FF, 0xFFF, 0x810, 0x411, 0x813):
        run.send(cm.register_packet(address, cm.ones(64)))
    run.settle(run.traffic)

    # every other address one bit away from TABLES, with TABLES at 0, so that a partial decode sets the flag
    for bit in range(12):
        address = cm.ADDRESS_TABLES ^ 1 << bit
        if address == cm.ADDRESS_DELAY:
            continue
        if address < cm.NOISE_WORDS:
            run.register(address, 1)
            run.settle(run.traffic)
            run.register(address, 0)
        elif address != 0x015:
            run.send(cm.register_packet(address, cm.ones(64)))
    run.settle(run.traffic)
    for _ in range(10):
        run.crossing(run.traffic(busy=0.9))

    # data bits that registers ignore
    run.register(cm.ADDRESS_DELAY, 0xFFFF_FFFF_FFFF_FF00)
    run.register(cm.ADDRESS_DECLUSTER, 0xFFFF_FFFF_FFFF_FF85)
    run.register(cm.ADDRESS_OVERLAP, 0xFFFF_FFFF_8000_0000 | overlap_zones(10, 110, 12, 112) | 0x8080_8080)
    run.settle()
    for _ in range(30):
        run.crossing(run.traffic(busy=0.9))

    run.register(cm.ADDRESS_RUN, 0xFFFF_FFFF_FFFF_FFFE)
    run.settle(run.traffic)
    for _ in range(10):
        run.crossing(run.traffic(busy=0.9))
    run.register(cm.ADDRESS_RUN, 0x8000_0000_0000_0003)
    run.settle(run.traffic)

    # mask write with address bits 11:10 set
    address = 1 << 7 | 40
    words = cm.mask_packet(ETA, address, 0)
    words[0] |= 0xC00
    run.send(words, spacing=run.mask_spacing)
    run.table[(ETA, address)] = 0
    for _ in range(45):
        run.crossing(probe_frame(run, ETA, 40, run.random.randrange(run.slots), range(-3, 4)))
    run.fill(len(run.clk) + 40)
    return run


def reset_main(slots=4):
    run = Run("reset_main", slots=slots, seed=17, cmd_offset_ns=4.6)
    # one center per slot
    palettes = ([16, 36, 64, 92, 118][:slots], [18, 40, 70, 96, 120][:slots])
    zones = overlap_zones(8, 120, 10, 118)
    run.start(palettes, [(cm.ADDRESS_OVERLAP, zones), (cm.ADDRESS_DECLUSTER, 6)])
    run.settle(run.traffic)
    for _ in range(30):
        run.crossing(run.traffic(busy=0.9))
    run.send([0x3011, 0, 0, 0, 0])
    for _ in range(20):
        run.crossing(run.traffic(busy=0.9))

    # reset in mid-packet, then a frame and a packet right after it
    cut = run.send(cm.register_packet(0, cm.ones(64)))
    while run.clk_after(run.cmd_time(cut.start + 1)) > len(run.clk) + 3:
        run.crossing(run.traffic(busy=0.9))
    run.partial(run.traffic(busy=0.9), 2)
    run.reset(14)
    release = len(run.clk)
    run.idle(1)
    run.crossing(run.traffic(busy=0.9))
    first = run.cmd_after(clk_time(release))
    if first <= cut.end:
        raise ScenarioError("reset_main: the cut packet runs past the reset")
    run.send(cm.register_packet(2, cm.ones(64)), at=first)
    for _ in range(6):
        run.crossing(run.traffic(busy=0.9))
    run.register(cm.ADDRESS_RUN, 1)
    run.settle(run.traffic)
    for _ in range(40):
        run.crossing(run.traffic(busy=0.9))

    # resets at each beat while triggers run
    for beats in (0, 1):
        run.partial(run.traffic(busy=0.9), beats)
        run.reset(4)
        run.idle(5)
        run.crossing(run.traffic(busy=0.9))
        run.register(cm.ADDRESS_RUN, 1)
        run.settle(run.traffic)
        for _ in range(20):
            run.crossing(run.traffic(busy=0.9))
    # commands queued before the lock are lost to a reset
    run.partial(run.traffic(busy=0.9), 2)
    run.reset(4)
    run.idle(30)
    run.send(cm.register_packet(0, cm.ones(64)))
    run.send(cm.register_packet(cm.ADDRESS_RUN, 0))
    run.idle_until_cmd(run.next_cmd + 2)
    run.partial(0, 0)
    run.reset(6)
    run.idle(7)
    run.crossing(run.traffic(busy=0.9))
    run.fill(len(run.clk) + 30, lambda: run.traffic(busy=0.9))
    run.register(cm.ADDRESS_RUN, 1)
    run.settle(run.traffic)
    for _ in range(40):
        run.crossing(run.traffic(busy=0.9))

    # resets through the sequence and hold time of a mask write, then a full fifo at the lock
    for beats in range(12, 39):
        projection = beats % 2
        center = run.palette(projection)[beats % 4]
        address = beats % 3 << 7 | center
        packet = run.mask(projection, address, run.table[(projection, address)])
        run.fill(run.effective_edge(packet) + beats - beats % 3, lambda: run.traffic(busy=0.9))
        run.partial(run.traffic(busy=0.9), beats % 3)
        run.reset(3)
        run.idle(2)
        for address, data in [(cm.ADDRESS_DECLUSTER, 6), (cm.ADDRESS_OVERLAP, zones), (0, 0), (cm.ADDRESS_DELAY, 0)]:
            run.register(address, data)
        run.idle_until_cmd(run.next_cmd + 2)
        run.register(cm.ADDRESS_OVERLAP, zones, at=after_lock(run, 13))
        run.crossing(run.traffic(busy=0.9))
        run.settle(run.traffic)
        run.register(cm.ADDRESS_RUN, 1)
        run.settle(run.traffic)
        for _ in range(10):
            run.crossing(run.traffic(busy=0.9))

    # short resets, each followed by a malformed packet that starts at the last command edge that still ignores it
    for index in range(12):
        run.partial(run.traffic(busy=0.9), index % 3)
        run.reset(1 + index % 3)
        release = len(run.clk)
        run.idle(2 + index % 4)
        run.send([0x0011, 0, 0, 0, 0], at=run.cmd_after(clk_time(release)) + 3)
        run.crossing(run.traffic(busy=0.9))
        run.register(cm.ADDRESS_RUN, 1)
        run.settle(run.traffic)
        for _ in range(10):
            run.crossing(run.traffic(busy=0.9))

    # resets that stop a mask write part way, so that the slots of a projection hold different words
    for index, offset in enumerate(STOP_OFFSETS):
        projection = index % 2
        stopped_mask_write(run, projection, run.palette(projection)[3], offset)
    run.fill(len(run.clk) + 40)
    return run


# reset edges after the mask packet completes, chosen so that the present design has written one, two and three
# slots when the reset arrives, while the model allows every split that the reset's timing leaves open
STOP_OFFSETS = (15, 12, 18, 15)


def traffic_without(run, projection, center):
    for _ in range(400):
        frame = run.traffic(busy=0.9)
        pivot = 0
        for index in (0, 1):
            pivot |= cm.layer_strips(frame, cm.pivot_layer(projection, index))
        if all(first + last != center for first, last in cm.find_clusters(pivot)):
            return frame
    raise ScenarioError(f"{run.name}: no frame without center {center}")


def stopped_mask_write(run, projection, center, offset):
    address = 2 << 7 | center
    old = run.table[(projection, address)]
    new = 0 if old else mask_word(run.random, center, 2)
    clear = lambda: traffic_without(run, projection, center)
    probe = lambda: probe_frame(run, projection, center, run.random.randrange(run.slots), [0, 1, -1])

    run.register(cm.ADDRESS_TABLES, 0)
    run.settle(run.traffic)
    packet = run.mask(projection, address, new)
    run.fill(run.effective_edge(packet) + offset - 2, probe)
    run.partial(probe(), 2)
    run.reset(3)

    # a packet and hits in the first cycle after the reset, which the block must ignore
    release = len(run.clk)
    run.send(cm.register_packet(cm.ADDRESS_TABLES, 0), at=run.cmd_after(clk_time(release)))
    run.idle(1)
    run.crossing(clear())
    run.register(cm.ADDRESS_RUN, 1)
    run.settle(clear)
    for _ in range(40):
        run.crossing(probe())

    # the word written again with triggers stopped, then TABLES cleared
    run.register(cm.ADDRESS_RUN, 0)
    run.settle(clear)
    run.mask(projection, address, new)
    run.register(cm.ADDRESS_TABLES, 0)
    run.settle(clear)
    run.register(cm.ADDRESS_RUN, 1)
    run.settle(clear)
    for _ in range(30):
        run.crossing(probe())
    run.register(cm.ADDRESS_TABLES, 1)
    for _ in range(40):
        run.crossing(probe())


def after_lock(run, cycles):
    """Start of a packet that completes at the first command edge some cycles after the locking edge, which is the
    next one."""
    return run.cmd_after(clk_time(len(run.clk) + cycles)) - 1 - cm.PAYLOAD_WORDS


def reset_cmd(slots=4):
    run = Run("reset_cmd", slots=slots, seed=18, cmd_offset_ns=1.4)
    # one center per slot
    palettes = ([12, 34, 60, 90, 116][:slots], [14, 38, 62, 88, 114][:slots])

    # waiting commands outlive a command reset
    def pre_lock():
        run.register(cm.ADDRESS_DECLUSTER, 5)
        run.register(cm.ADDRESS_OVERLAP, overlap_zones(6, 120, 4, 122))
        run.idle_until_cmd(run.next_cmd + 2)
        rise = run.cmd_pulse(run.cmd_time(run.next_cmd) - 7.3, 4 * 24.95)
        run.next_cmd = rise + 6
        run.idle_until_cmd(run.next_cmd)

    run.start(palettes, pre_lock=pre_lock)
    run.settle(run.traffic)
    for _ in range(30):
        run.crossing(run.traffic(busy=0.9))

    def traffic_until(index):
        while run.clk_after(run.cmd_time(index)) + 6 > len(run.clk):
            run.crossing(run.traffic(busy=0.9))

    # a drop before a command reset stays counted
    run.send([0x0012, 0, 0, 0, 0])
    first = run.next_cmd + 3
    rise = run.cmd_pulse(run.cmd_time(first) - 11.0, 3 * 24.95)
    run.next_cmd = rise + 1
    traffic_until(rise + 8)

    # packets cut by a command reset or starting at E1 and E2
    packet = run.send(cm.register_packet(cm.ADDRESS_RUN, 0))
    rise = run.cmd_pulse(run.cmd_time(packet.start + 1) - 5.0, 5 * 24.95)
    run.send(cm.register_packet(cm.ADDRESS_RUN, 0), at=rise)
    traffic_until(rise + 8)
    rise = run.cmd_pulse(run.cmd_time(max(run.next_cmd, run.now_cmd()) + 2) - 20.0, 3 * 24.95)
    run.send(cm.register_packet(cm.ADDRESS_DECLUSTER, 0), at=rise + 1)
    run.register(cm.ADDRESS_OVERLAP, overlap_zones(30, 90, 30, 90), at=rise + 7)
    run.settle(run.traffic)
    for _ in range(20):
        run.crossing(run.traffic(busy=0.9))
    rise = run.cmd_pulse(run.cmd_time(max(run.next_cmd, run.now_cmd()) + 10) - 9.0, 3 * 24.95)
    run.register(cm.ADDRESS_OVERLAP, overlap_zones(20, 100, 24, 104), at=rise + 2)
    run.settle(run.traffic)
    for _ in range(20):
        run.crossing(run.traffic(busy=0.9))

    # command resets around the push of idempotent packets
    for index in range(12):
        projection = index % 2
        center = run.random.choice(run.palette(projection))
        address = run.random.randrange(3) << 7 | center
        if index % 3 == 2:
            packet = run.register(cm.ADDRESS_OVERLAP, run.settings.overlap)
        else:
            packet = run.mask(projection, address, run.table[(projection, address)])
        fall = run.cmd_time(packet.end) - 24.95 * run.random.uniform(-1.5, 2.5)
        rise = run.cmd_pulse(fall, 24.95 * run.random.uniform(1.5, 5.0))
        run.next_cmd = rise + 2
        for _ in range(45):
            run.crossing(probe_frame(run, projection, center, run.random.randrange(run.slots), range(-9, 10)))
    run.fill(len(run.clk) + 40)
    return run


def marker(slots=4):
    run = Run("marker", slots=slots, seed=19, cmd_offset_ns=6.1)
    # one center per slot
    palettes = ([20, 50, 80, 110, 124][:slots], [22, 52, 82, 112, 126][:slots])
    run.start(palettes, [(cm.ADDRESS_OVERLAP, overlap_zones(30, 100, 30, 100))])
    run.settle(run.traffic)
    patterns = [(0, 0, 0), (1, 1, 0), (1, 0, 1), (0, 1, 0), (0, 0, 1), (1, 1, 1), (0, 1, 1)]
    for index in range(60):
        marks = patterns[index % len(patterns)] if index % 2 else (1, 0, 0)
        run.crossing(run.traffic(busy=0.9), marks)
    run.partial(run.traffic(), 1)
    run.reset(3)
    run.idle(7)
    run.crossing(run.traffic(busy=0.9), (1, 1, 0))
    for index in range(20):
        run.crossing(run.traffic(busy=0.9), (0, 0, 0) if index % 3 else (1, 0, 0))
    run.register(cm.ADDRESS_OVERLAP, overlap_zones(30, 100, 30, 100))
    run.settle()
    run.register(cm.ADDRESS_RUN, 1)
    run.settle(lambda: run.traffic(busy=0.9))
    for index in range(40):
        run.crossing(run.traffic(busy=0.9), patterns[index % len(patterns)] if index % 3 == 0 else (1, 0, 0))
    run.fill(len(run.clk) + 40)
    return run


def window_sweep(run, rounds):
    covered = set()
    radius = MASK_RADIUS[0]

    def read_word(projection, slot, address):
        return run.table[(projection, address)]

    for _ in range(rounds):
        best = (None, set())
        for _ in range(12):
            frame = Frame()
            planned = []
            for projection in (ETA, PHI):
                taken = []
                count = run.random.randint(1, run.slots)
                for center in sorted(run.random.sample(run.palette(projection), count + 2)):
                    first, last = cluster_span(center, min(widths(center)))
                    if len(taken) == count or any(first <= end + 1 for _, end in taken):
                        continue
                    taken.append((first, last))
                    frame.pivot(projection, 0, first, last)
                    frame.pivot(projection, 1, first, last)
                    layer = run.random.randrange(2)
                    start = cm.window_start(center)
                    low = max(start, track_position(center) - radius)
                    high = min(start + cm.WINDOW_WIDTH - 1, track_position(center) + radius)
                    strips = [strip for strip in range(low, high + 1)
                              if (projection, len(taken) - 1, layer, strip) not in covered]
                    strip = run.random.choice(strips or list(range(low, high + 1)))
                    frame.confirm(projection, layer, strip)
                    planned.append((projection, len(taken) - 1, layer, strip))
            value = frame.value()
            if not run.fits(value):
                continue
            codes = cm.evaluate(value, run.previous_frame, run.settings, read_word, run.slots).codes
            gained = set()
            for projection, slot, layer, strip in planned:
                without = value & ~(1 << (cm.LAYER_BASE[cm.confirm_layer(projection, layer)] + strip))
                other = cm.evaluate(without, run.previous_frame, run.settings, read_word, run.slots).codes
                if other[projection][slot] != codes[projection][slot]:
                    gained.add((projection, slot, layer, strip))
            gained -= covered
            if best[0] is None or len(gained) > len(best[1]):
                best = (value, gained)
        run.crossing(best[0])
        covered |= best[1]
    return covered


def mixed(slots=4):
    run = Run("mixed", slots=slots, seed=20, cmd_offset_ns=2.7)
    palettes = ([2, 9, 14, 26, 31, 38, 50, 58, 66, 72, 96, 118], [4, 16, 21, 28, 39, 46, 60, 70, 84, 91, 104, 122])
    run.start(palettes, [(cm.ADDRESS_DECLUSTER, 4)])
    run.settle(run.traffic)
    window_sweep(run, 300)
    for step in range(16):
        choice = step % 4
        if choice == 0:
            run.register(cm.ADDRESS_OVERLAP, overlap_zones(*[run.random.randrange(128) for _ in range(4)]))
        elif choice == 1:
            run.register(cm.ADDRESS_DECLUSTER, run.random.choice([0, 4, 5, 8, 12, 30, 70, 100]))
        elif choice == 2:
            projection = run.random.randrange(2)
            center = run.random.choice(run.palette(projection))
            threshold = run.random.randrange(3)
            run.mask(projection, threshold << 7 | center, mask_word(run.random, center, threshold) ^ run.random.getrandbits(64))
        else:
            run.register(4 + run.random.randrange(6), run.random.getrandbits(64) & run.random.getrandbits(64))
        for _ in range(40):
            run.crossing(run.traffic(busy=0.9))
    run.fill(len(run.clk) + 40)
    return run


def spaced(rng, low, high, count):
    room = high - low - (count - 1)
    offsets = sorted(rng.sample(range(room), count))
    return [low + offset + index for index, offset in enumerate(offsets)]


def rank_clusters(rng, group, below, crossing, inside):
    boundary = 8 * group
    clusters = []
    if below:
        starts = spaced(rng, rng.randrange(boundary - 2 * below + 2), boundary, below)
        for index, first in enumerate(starts):
            limit = starts[index + 1] - 2 if index + 1 < below else boundary - 1
            clusters.append([first, rng.randint(first, limit)])
    if crossing:
        clusters[-1][1] = boundary + rng.randint(0, min(3, 7 - 2 * inside))
    low = clusters[-1][1] + 2 if clusters else 0
    if inside:
        starts = spaced(rng, max(low, boundary), boundary + 8, inside)
        for index, first in enumerate(starts):
            limit = starts[index + 1] - 2 if index + 1 < inside else first + 3
            clusters.append([first, rng.randint(first, min(limit, cm.PIVOT_STRIPS - 1))])
        low = clusters[-1][1] + 2
    for _ in range(rng.randrange(3)):
        if low < cm.PIVOT_STRIPS:
            first = rng.randrange(low, cm.PIVOT_STRIPS)
            clusters.append([first, min(first + rng.randrange(3), cm.PIVOT_STRIPS - 1)])
            low = clusters[-1][1] + 2
    return clusters


def ranks(slots=4):
    run = Run("ranks", slots=slots, seed=21, cmd_offset_ns=8.4)
    every = list(range(cm.MAX_CENTER + 1))
    run.start((every, every))
    run.settle(run.traffic)

    # cluster starts on both sides of each group boundary of the rank adders
    plans = [(group, below, crossing, inside) for group in range(1, 8) for below in range(min(7, 4 * group + 1))
             for crossing in (0, 1) for inside in range(5) if not crossing or (below and inside < 4)]
    orders = [run.random.sample(plans, len(plans)) for _ in (ETA, PHI)]
    for plan_pair in zip(*orders):
        frame = Frame()
        for projection, plan in zip((ETA, PHI), plan_pair):
            for first, last in rank_clusters(run.random, *plan):
                run.add_track(frame, projection, first + last, width=last - first + 1,
                              pivots=run.random.choice([(1, 1), (1, 0), (0, 1)]),
                              bend=run.random.choice([0, 0, 4, 8, -8]),
                              confirms=run.random.choice([(1, 1), (1, 1), (1, 0), (0, 1)]))
        run.crossing(frame.value())

    # four starts in one group, alone or above one more, every road firing so that a wrong rank shows
    for group in range(1, 8):
        for offset in (0, 1):
            for width in (1, 2):
                for below in (0, 1):
                    starts = [8 * group + offset + 2 * index for index in range(4)]
                    spans = [(start, start) for start in starts[:-1]]
                    spans.append((starts[-1], min(starts[-1] + width - 1, cm.PIVOT_STRIPS - 1)))
                    if below:
                        strip = run.random.randrange(starts[0] - 1)
                        spans.insert(0, (strip, strip))
                    frame = Frame()
                    for projection in (ETA, PHI):
                        for first, last in spans:
                            run.add_track(frame, projection, first + last, width=last - first + 1)
                    run.crossing(frame.value())
    for _ in range(60):
        run.crossing(run.traffic(busy=1.0))
    run.fill(len(run.clk) + 40)
    return run


def slot_run(slots):
    run = Run(f"slots{slots}", slots=slots, seed=30 + slots, cmd_offset_ns=3.9)
    palettes = ([10, 30, 50, 70], [12, 32, 52, 72])
    run.start(palettes, [(cm.ADDRESS_OVERLAP, overlap_zones(20, 110, 20, 110))])
    run.settle(run.traffic)
    for _ in range(40):
        run.crossing(run.traffic(busy=1.0))
    run.mask(PHI, 2 << 7 | 52, 0)
    for _ in range(40):
        run.crossing(probe_frame(run, PHI, 52, run.random.randrange(slots + 1), range(-3, 4)))
    run.fill(len(run.clk) + 40)
    return run


def slots3():
    return slot_run(3)


def slots4():
    return slot_run(4)


def slots5():
    return slot_run(5)


OVERFLOW_PALETTES = ([3, 14, 24, 35, 45, 56, 66, 77, 87, 98, 108, 119], [6, 16, 27, 37, 48, 58, 69, 79, 90, 100, 111, 121])

# clusters and fired roads of each projection: eta overflow alone, phi overflow alone, both, overflow with more than
# two candidates, more than two without overflow, and neither
OVERFLOW_SHAPES = [
    ((5, 0), (1, 0)), ((6, 1), (2, 1)), ((5, 2), (3, 2)), ((7, 2), (4, 1)),
    ((1, 1), (5, 1)), ((2, 2), (6, 2)), ((0, 0), (5, 0)), ((4, 2), (7, 0)),
    ((5, 1), (5, 1)), ((6, 0), (7, 0)), ((5, 2), (6, 2)),
    ((5, 3), (2, 1)), ((2, 1), (6, 4)), ((6, 4), (5, 3)), ((5, 3), (1, 1)),
    ((4, 3), (4, 1)), ((3, 3), (4, 4)),
    ((4, 2), (4, 2)), ((4, 0), (4, 0)), ((1, 1), (1, 1)),
]


class OverflowRun(Run):
    # the run's case files are locked as release 1.2 wrote them, with its generator's name
    subfolder = "eco1"
    generator = "make eco-cases, from model/ with eco/model.patch"


def shaped_frame(run, eta, phi):
    """A frame whose projections have the given numbers of clusters and of fired roads."""
    for _ in range(400):
        frame = Frame()
        for projection, (clusters, fired) in zip((ETA, PHI), (eta, phi)):
            centers = sorted(run.random.sample(run.palette(projection), clusters))
            evaluated = centers[:run.slots]
            firing = run.random.sample(evaluated, fired)
            for center in centers:
                width = min(widths(center))
                if center in firing or (center not in evaluated and run.random.random() < 0.5):
                    run.add_track(frame, projection, center, width=width, bend=run.random.choice([0, 1, -1]))
                else:
                    run.add_track(frame, projection, center, width=width, pivots=(1, 0), confirms=(0, 0))
        value = frame.value()
        if not run.fits(value):
            continue
        result = directed_result(run, value)
        fired = [sum(1 for code in result.codes[projection] if code) for projection in (ETA, PHI)]
        overflow = [int(shape[0] > run.slots) for shape in (eta, phi)]
        if fired == [eta[1], phi[1]] and list(result.overflow) == overflow:
            return value
    raise ScenarioError(f"{run.name}: no frame with eta {eta} and phi {phi}")


def accepted_first(run, start, what):
    """Fails unless the packet that starts at a command cycle is accepted, and a packet one cycle earlier might not be,
    by every timing of the resets that the model allows."""
    outcomes = [run.held_edges(*variant) for variant in [(0, 0, 3), (1, 0, 4), (2, 1, 5)]]
    if any(held[start - 1] for held in outcomes) or not any(held[start - 2] for held in outcomes):
        raise ScenarioError(f"{run.name}: {what} is not at the first accepted cycle")
    if not any(command.packet.start == start and not command.maybe and not command.lost for command in run.commands):
        raise ScenarioError(f"{run.name}: {what} is not accepted")


def overflow(slots=4):
    run = OverflowRun("overflow", slots=slots, seed=40, cmd_offset_ns=5.1)
    run.start(OVERFLOW_PALETTES, [(cm.ADDRESS_OVERLAP, overlap_zones(20, 110, 20, 110))])
    run.settle(run.traffic)
    shapes = itertools.count()
    visible = [shape for shape in OVERFLOW_SHAPES if shape[0][0] > run.slots or shape[1][0] > run.slots]
    reported = [shape for shape in visible if min(shape[0][1], shape[1][1]) == 0 or max(shape[0][1], shape[1][1]) <= 2]

    def shaped():
        return shaped_frame(run, *OVERFLOW_SHAPES[next(shapes) % len(OVERFLOW_SHAPES)])

    def overflowing():
        index = next(shapes)
        if index % 4 == 3:
            return run.traffic(busy=0.9)
        return shaped_frame(run, *visible[index % len(visible)])

    # frames whose bit 30 is set by the report alone, so that each crossing shows the setting that it had
    def decisive():
        return shaped_frame(run, *reported[next(shapes) % len(reported)])

    def every_shape(rounds):
        for _ in range(rounds * len(OVERFLOW_SHAPES)):
            run.crossing(shaped())
            if run.random.random() < 0.3:
                run.crossing(run.traffic(busy=0.9))

    # six eta clusters, one phi cluster and no fired road
    example = shaped_frame(run, (6, 0), (1, 0))
    for report, word in ((0, 0), (1, 0xC000_0000)):
        result = directed_result(run, example, replace(run.settings, run=1 | report << 1))
        if result.word != word:
            raise ScenarioError(f"overflow: the example gives {result.word:08x} with overflow report {report}")

    # every shape with the report off and on in turn, each write in mid-traffic
    every_shape(2)
    run.crossing(example)
    for value in (3, 1, 3):
        run.register(cm.ADDRESS_RUN, value)
        run.settle(decisive)
        every_shape(2)
        run.crossing(example)

    # the report kept through a command reset
    rise = run.cmd_pulse(run.cmd_time(max(run.next_cmd, run.now_cmd()) + 2) - 9.0, 3 * 24.95)
    run.next_cmd = rise + 6
    for _ in range(30):
        run.crossing(overflowing())

    # run enable falling and rising with the report on
    for value in (0, 3, 2, 3, 0, 3):
        run.register(cm.ADDRESS_RUN, value)
        run.settle(decisive)
        for _ in range(20):
            run.crossing(overflowing())

    # a main reset with the report on, then a RUN write of 1 at the first command cycle that is sure to be accepted
    run.partial(overflowing(), 1)
    run.reset(5)
    release = len(run.clk)
    start = run.cmd_after(clk_time(release)) + 6
    run.idle(2)
    run.register(cm.ADDRESS_RUN, 1, at=start)
    run.crossing(decisive())
    run.settle(decisive)
    every_shape(1)

    run.after_finalize.append(lambda: accepted_first(run, start, "the RUN write after the reset"))

    # the report again after the reset
    run.register(cm.ADDRESS_RUN, 3)
    run.settle(decisive)
    every_shape(1)
    run.fill(len(run.clk) + 40)
    return run


def full_frame(run, projection, center, position, count=None):
    """A frame with one cluster in every slot of the projection, or count clusters, the given center at the given
    rank."""
    count = count or run.slots
    palette = run.palette(projection)
    lower = [value for value in palette if value < center]
    upper = [value for value in palette if value > center]
    if position > len(lower) or count - 1 - position > len(upper):
        raise ScenarioError(f"{run.name}: no {count} clusters with center {center} at rank {position}")
    for _ in range(400):
        frame = Frame()
        centers = sorted(run.random.sample(lower, position) + [center] + run.random.sample(upper, count - 1 - position))
        spans = [cluster_span(value, min(widths(value))) for value in centers]
        if any(spans[index + 1][0] <= spans[index][1] + 1 for index in range(count - 1)):
            continue
        for value in centers:
            if value == center:
                run.add_track(frame, projection, center, width=min(widths(center)), bend=run.random.randrange(-7, 8),
                              confirms=run.random.choice([(1, 1), (1, 1), (1, 0), (0, 1)]))
            else:
                run.random_track(frame, projection, value, width=min(widths(value)))
        other = run.palette(1 - projection)
        run.random_clusters(frame, 1 - projection, other, run.random.randrange(1, run.slots + 3))
        if run.fits(frame.value()):
            return frame.value()
    raise ScenarioError(f"{run.name}: no frame that fills every {'phi' if projection else 'eta'} slot")


def ranks_around(run, projection, center, count):
    palette = run.palette(projection)
    below = sum(1 for value in palette if value < center)
    above = len(palette) - 1 - below
    return [rank for rank in range(count) if rank <= below and count - 1 - rank <= above]


def full_mask_writes(run):
    """Mask writes in mid-traffic while every slot of the projection holds a cluster, or one cluster more."""
    run.settle(run.traffic)
    for index in range(6):
        projection = index % 2
        palette = run.palette(projection)
        center = palette[(len(palette) - 1 + index // 2 % 2) // 2]
        address = index // 2 << 7 | center
        position = track_position(center) - cm.window_start(center)
        toggled = 0
        for bit in range(position - 6, position + 7):
            if 0 <= bit < 32 and run.random.random() < 0.6:
                toggled |= 1 << bit | 1 << (bit + 32)
        run.mask(projection, address, run.table[(projection, address)] ^ toggled)
        for step in range(50):
            count = run.slots + (step % 4 == 3)
            ranks = ranks_around(run, projection, center, count)
            run.crossing(full_frame(run, projection, center, ranks[step % len(ranks)], count))
    run.settle(run.traffic)


def full_overflow(run):
    """Crossings with a cluster in every slot of both projections, and with one to three clusters more, under the
    overflow report off and on."""
    slots = run.slots
    shapes = [((slots, slots), (slots, slots)), ((slots, 1), (slots, 0)), ((slots, 0), (slots, 2)),
              ((slots + 1, slots), (slots + 1, slots)), ((slots + 1, 0), (slots + 1, 0)), ((slots + 2, 2), (slots + 1, 1)),
              ((slots + 3, 1), (slots, 0)), ((slots, 2), (slots + 3, 0)), ((slots + 1, 1), (slots, slots)),
              ((slots + 2, 0), (2, 1)), ((1, 1), (slots + 1, 0))]
    for value in (1, 3, 1, 3):
        run.register(cm.ADDRESS_RUN, value)
        run.settle(lambda: run.traffic(busy=0.9))
        for eta, phi in shapes + shapes:
            run.crossing(shaped_frame(run, eta, phi))
            if run.random.random() < 0.5:
                run.crossing(run.traffic(busy=0.9))


def follows_cmd_edge(run, edge, margin=1.0):
    """True when a cmd_clk edge falls in the clk cycle that ends at the edge, at least margin ns into it."""
    index = run.cmd_after(clk_time(edge - 1) + margin)
    return run.cmd_time(index) <= clk_time(edge)


def full_main_resets(run):
    """Main resets in mid-traffic, with a cluster in every slot and a mask write of an unchanged word running over the
    slots; beat 0 of a crossing comes at the first edge that can take it and a RUN write at the first command cycle
    that is sure to be accepted."""
    for index in range(8):
        projection = index % 2
        palette = run.palette(projection)
        center = palette[index % len(palette)]
        address = index % 3 << 7 | center
        busy = lambda: full_frame(run, projection, center, palette.index(center), len(palette))
        packet = run.mask(projection, address, run.table[(projection, address)])
        run.fill(run.effective_edge(packet) + 6 + 4 * index, busy)
        # every other reset lasts one cycle and starts just after a cmd_clk edge, so that the command domain has
        # no edge of its own until the main domain has left the reset
        if index % 2:
            run.partial(busy(), index // 2 % 3)
            run.reset(2 + index // 2 % 3)
        else:
            fitting = [beats for beats in range(3) if follows_cmd_edge(run, len(run.clk) + beats)]
            if not fitting:
                raise ScenarioError(f"{run.name}: no beat of the crossing follows a cmd_clk edge")
            beats = fitting[0]
            run.partial(busy(), beats)
            run.reset(1)
        release = len(run.clk)
        run.idle(1)
        run.crossing(busy())
        start = run.cmd_after(clk_time(release)) + 6
        run.register(cm.ADDRESS_RUN, 1, at=start)
        run.after_finalize.append(lambda start=start: accepted_first(run, start, "the RUN write after a main reset"))
        run.settle(busy)
        run.register(cm.ADDRESS_TABLES, 0)
        run.settle(busy)
        for _ in range(20):
            run.crossing(busy())


def full_command_resets(run):
    """Command resets in mid-traffic that cut a RUN write, each followed by a mask write whose header is the first
    word that the assembler accepts, while every slot of the projection holds a cluster."""
    run.settle(run.traffic)
    for index in range(6):
        projection = index % 2
        palette = run.palette(projection)
        center = palette[(index + 1) % len(palette)]
        address = index % 3 << 7 | center
        busy = lambda: full_frame(run, projection, center, palette.index(center), len(palette))
        cut = run.send(cm.register_packet(cm.ADDRESS_RUN, 0))
        fall = cut.start + 1 + index % 3
        rise = run.cmd_pulse(run.cmd_time(fall) - 6.0, 24.95 * (cut.end - fall + index % 2))
        data = mask_word(run.random, center, index % 3) ^ run.table[(projection, address)]
        run.mask(projection, address, data, at=rise + 2)
        run.after_finalize.append(lambda start=rise + 2: accepted_first(run, start, "the mask write after a command reset"))
        run.settle(busy)
        for _ in range(20):
            run.crossing(busy())


def queued_mask_writes(run):
    """Mask writes back to back, so that commands wait in the FIFO, in bursts of five that leave the read pointer at
    each of its eight values in turn."""
    run.settle(run.traffic)
    for _ in range(8):
        for index in range(5):
            projection = index % 2
            palette = run.palette(projection)
            address = index % 3 << 7 | palette[index % len(palette)]
            run.mask(projection, address, run.table[(projection, address)], spacing=PACKET_CYCLES)
        run.settle()
        for _ in range(10):
            run.crossing(run.traffic(busy=0.9))


# sections added to the derivative's runs, most of them at the slots' limits; the four-slot runs keep their cases
LIMIT_SECTIONS = {"mask_update": full_mask_writes, "overflow": full_overflow, "reset_main": full_main_resets,
                  "reset_cmd": full_command_resets, "packets": queued_mask_writes}


RUNS = [workload, clusters, muons, noise_delay, mask_update, packets, reset_main, reset_cmd, marker, mixed, ranks,
        slots3, slots4, slots5, overflow]

# the derivative's bench runs, at its own number of slots
DERIVATIVE_RUNS = [workload, clusters, muons, noise_delay, mask_update, packets, reset_main, reset_cmd, marker, mixed,
                   ranks, overflow]




def main():
    parser = argparse.ArgumentParser(description="write the bench's stimulus and expectations")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--slots", type=int, default=4, help="slots per projection; 5 gives the derivative's runs")
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    derivative = arguments.slots != 4
    for build in DERIVATIVE_RUNS if derivative else RUNS:
        if arguments.runs and build.__name__ not in arguments.runs:
            continue
        try:
            if derivative:
                run = build(arguments.slots)
                if build.__name__ in LIMIT_SECTIONS:
                    LIMIT_SECTIONS[build.__name__](run)
                    run.fill(len(run.clk) + 40)
                # every run of the derivative lies in its own folder, under one generator
                run.subfolder = ""
                run.generator = f"{GENERATOR} --slots {arguments.slots}"
            else:
                run = build()
            run.finalize()
        except ScenarioError as error:
            sys.exit(f"error: {error}")
        run.write(arguments.out)
        print(f"{run.name}: {len(run.clk)} cycles, {len(run.cmd)} command cycles, {len(run.lines)} expectations, "
              f"{run.events} uncertain commands")


if __name__ == "__main__":
    main()
