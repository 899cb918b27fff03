#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def rows(path, header, separator):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split(separator) != header:
        fail(f"{path}:1: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(separator)
        if len(fields) != len(header):
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
        yield number, fields


def number_of(path, number, text):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{number}: unparsed number {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off folder")
    parser.add_argument("--net", required=True)
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--rail-pitch", type=float, default=7.56, help="um between two rails of the net")
    arguments = parser.parse_args()
    folder = os.path.join(arguments.run, "ir")
    try:
        path = os.path.join(folder, f"{arguments.net}.log")
        if not os.path.isfile(path):
            fail(f"missing file {path}")
        supply = re.findall(r"^Supply voltage\s*:\s*(\S+) V$", open(path).read(), re.M)
        if len(supply) != 1:
            fail(f"{path}: no single supply voltage")
        supply = number_of(path, 0, supply[0])

        power = {}
        path = os.path.join(arguments.run, "power", "instances.tsv")
        header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        for number, fields in rows(path, header, "\t"):
            power[fields[0]] = (fields[1], number_of(path, number, fields[5]))

        # drop at every cell terminal
        path = os.path.join(folder, f"{arguments.net}.voltage.csv")
        header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        terminals = []
        for number, fields in rows(path, header, ","):
            name = fields[0].replace("\\", "")
            if name not in power:
                fail(f"{path}:{number}: {name} has no power in instances.tsv")
            x, y, volts = (number_of(path, number, text) for text in fields[3:6])
            drop = abs(supply - volts)
            terminals.append((drop, name, x, y))
        if not terminals:
            fail(f"{path}: no terminals")

        # feed points of the rails: the stacked vias from Metal1 up
        path = os.path.join(folder, f"{arguments.net}.current.csv")
        header = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
        feeds = defaultdict(dict)
        ends = {}
        for number, fields in rows(path, header, ","):
            if fields[0] != "Metal1":
                continue
            x, y, amperes = (number_of(path, number, fields[index]) for index in (4, 5, 6))
            if fields[3] == "Metal2":
                feeds[round(y, 2)][x] = abs(amperes)
            elif fields[3] == "Metal1" and fields[2] == fields[5]:
                low, high = ends.get(round(y, 2), (x, x))
                ends[round(y, 2)] = (min(low, number_of(path, number, fields[1])), max(high, x))
        if not feeds:
            fail(f"{path}: no vias from Metal1")
    except Failure as failure:
        print(f"IR WORST FAIL: {failure}")
        return 1

    rails = sorted(feeds)

    def rail_of(y):
        return min(rails, key=lambda rail: abs(rail - y))

    terminals.sort(reverse=True)
    print(f"ir worst: {arguments.net}: worst drop {terminals[0][0] * 1000:.3f} mV at {terminals[0][1]}")
    shown = set()
    for drop, name, x, y in terminals:
        cell, watts = power[name]
        if watts == 0:
            continue
        rail = rail_of(y)
        left = [feed for feed in feeds[rail] if feed <= x]
        right = [feed for feed in feeds[rail] if feed > x]
        low, high = ends.get(rail, (x, x))
        start = max(left) if left else low
        stop = min(right) if right else high
        if (rail, start) in shown:
            continue
        shown.add((rail, start))
        span = [(power[other][1], other) for _, other, other_x, other_y in terminals
                if start <= other_x <= stop and abs(other_y - rail) < arguments.rail_pitch / 2
                and rail_of(other_y) == rail]
        span.sort(reverse=True)
        fed = " and ".join(f"x {feed:.2f} ({feeds[rail][feed] * 1e6:.1f} uA)" for feed in
                           ([max(left)] if left else []) + ([min(right)] if right else []))
        print(f"{drop * 1000:.3f} mV  {name} ({cell}, {watts * 1e6:.1f} uW) at ({x:.2f}, {y:.2f}), rail y {rail:.2f} "
              f"from x {start:.2f} to {stop:.2f}, fed at {fed or 'no via'}, "
              f"{sum(watts for watts, _ in span) * 1e6:.1f} uW on that span, most in "
              + ", ".join(f"{other} {watts * 1e6:.1f}" for watts, other in span[:3]))
        if len(shown) == arguments.count:
            break
    return 0


if __name__ == "__main__":
    sys.exit(main())
