#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--margin", type=float, required=True)
    arguments = parser.parse_args()

    text = open(arguments.abstract).read()
    pin = re.search(rf"\n  PIN {re.escape(arguments.pin)}\n(.*?)\n  END {re.escape(arguments.pin)}\n", text, re.S)
    if not pin:
        sys.exit(f"{arguments.abstract} has no pin {arguments.pin}")
    shapes = re.findall(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(1))
    if len(shapes) != 1:
        sys.exit(f"pin {arguments.pin} has {len(shapes)} shapes, one expected")
    layer, *box = shapes[0]
    x0, y0, x1, y1 = (float(value) for value in box)
    margin = arguments.margin
    cover = f"    LAYER {layer} ;\n     RECT {x0 - margin:.3f} {y0 - margin:.3f} {x1 + margin:.3f} {y1 + margin:.3f} ;\n"

    if text.count("\n  OBS\n") != 1:
        sys.exit(f"{arguments.abstract} has {text.count(chr(10) + '  OBS' + chr(10))} obstruction sections, one expected")
    open(arguments.copy, "w").write(text.replace("\n  OBS\n", "\n  OBS\n" + cover))
    print(f"pin access cover: {arguments.pin} covered on {layer} by {cover.split('RECT ')[1].rstrip(' ;' + chr(10))}")


if __name__ == "__main__":
    main()
