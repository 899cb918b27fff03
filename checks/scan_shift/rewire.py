#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    which = parser.add_mutually_exclusive_group(required=True)
    which.add_argument("--instance", help="instance name, without the escape")
    which.add_argument("--instance-like", help="regular expression that matches one instance name")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", required=True, help="new net or constant, such as 1'b0")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    name = re.escape(arguments.instance) if arguments.instance else arguments.instance_like
    statement = re.compile(r"^\s*\w+\s+\\?(" + name + r")\s*\(([^;]*)\);", re.M)
    matches = list(statement.finditer(text))
    if len(matches) != 1:
        print(f"rewire: {len(matches)} instances match {name}")
        return 1
    match = matches[0]
    instance = match.group(1)
    pin = re.compile(r"(\." + re.escape(arguments.pin) + r"\s*\()[^()]*(\))")
    connections, count = pin.subn(lambda found: found.group(1) + arguments.net + found.group(2), match.group(2))
    if count != 1:
        print(f"rewire: {instance} has {count} pins named {arguments.pin}")
        return 1
    with open(arguments.output, "w") as out:
        out.write(text[:match.start(2)] + connections + text[match.end(2):])
    print(f"rewire: {instance}.{arguments.pin} moved to {arguments.net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
