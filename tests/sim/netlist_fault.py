#!/usr/bin/env python3
"""Netlist copy with one pin tied to a constant."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z_]\w*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<body>[^;]*)\)\s*;",
                      re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default=r"\w+", help="pattern the whole cell name must match")
    parser.add_argument("--instance", default="", help="text found in the instance name")
    parser.add_argument("--pin", required=True,
                        help="pin name, or several with commas: then the one whose net has the most pins, "
                             "since timing repair may swap the inputs of a symmetric gate")
    parser.add_argument("--value", required=True, help="constant such as 1'b0")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # find the instance and its pin
    def pin_pattern(name):
        return re.compile(r"\.%s\s*\(\s*(?P<net>[^()]*?)\s*\)" % re.escape(name))

    def fanout(net):
        return len(re.findall(r"\(\s*%s\s*\)" % re.escape(net), text))

    for match in INSTANCE.finditer(text):
        if not re.fullmatch(args.cell, match.group("cell")) or args.instance not in match.group("name"):
            continue
        found = [(name, pin_pattern(name).search(match.group("body"))) for name in args.pin.split(",")]
        found = [(name, connection) for name, connection in found if connection is not None]
        if not found:
            continue
        args.pin, connection = max(found, key=lambda item: fanout(item[1].group("net")))
        start = match.start("body") + connection.start("net")
        end = match.start("body") + connection.end("net")
        changed = text[:start] + args.value + text[end:]
        break
    else:
        sys.exit("netlist-fault: no %s instance matching '%s' with pin %s in %s"
                 % (args.cell, args.instance, args.pin, args.netlist))

    # exactly one line differs
    before = text.splitlines()
    after = changed.splitlines()
    differ = sum(1 for old, new in zip(before, after) if old != new)
    if len(before) != len(after) or differ != 1:
        sys.exit("netlist-fault: the change touched %d lines" % differ)

    with open(args.output, "w") as handle:
        handle.write(changed)
    print("netlist-fault: %s %s pin %s tied to %s (was %s), written to %s"
          % (match.group("cell"), match.group("name"), args.pin, args.value, connection.group("net"), args.output))


if __name__ == "__main__":
    main()
