#!/usr/bin/env python3
"""Overflow of a global route, summed from its congestion report, against a limit."""
import argparse
import collections
import re
import sys

BLOCK = re.compile(
    r'violation type: (Horizontal|Vertical) congestion\n'
    r'\tsrcs:(?: net:\S+)*\n'
    r'\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n'
    r'\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer -\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('--name', required=True)
    parser.add_argument('--limit', type=int, required=True)
    parser.add_argument('--bin', type=float, default=50.0)
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        print(f'OVERFLOW FAIL: {args.name}: {error}')
        return 1

    # every block must parse, so that nothing is left out of the sum
    position = 0
    edges = 0
    tracks = 0
    places = collections.Counter()
    while position < len(text):
        match = BLOCK.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            print(f'OVERFLOW FAIL: {args.name}: {args.report}:{line}: unparsed line')
            return 1
        direction, _, _, congestion, x0, y0, _, _ = match.groups()
        edges += 1
        tracks += int(congestion)
        key = (direction[0], int(float(x0) // args.bin * args.bin), int(float(y0) // args.bin * args.bin))
        places[key] += int(congestion)
        position = match.end()

    worst = ', '.join(f'{count} {kind} at ({x}, {y})' for (kind, x, y), count in places.most_common(5))
    print(f'overflow: {args.name}, first global route {tracks} tracks on {edges} gcell edges, limit {args.limit}'
          + (f'; most in {args.bin:.0f} um squares: {worst}' if worst else ''))
    if tracks > args.limit:
        print(f'OVERFLOW FAIL: {args.name}: {tracks} tracks over the limit of {args.limit}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
