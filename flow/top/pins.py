#!/usr/bin/env python3
# Pin placement from a DEF

import argparse
import re
import sys


def signal_pins(path):
    """Yield name, layer and box in database units of every signal pin in the DEF."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"pins: FAIL {path} has no units or no PINS section")
    for entry in section.group(1).split(";\n"):
        head = re.match(r"\s*- (\S+) \+ NET \S+ .*?\+ USE (\w+)", entry, re.S)
        if not head:
            if entry.strip():
                sys.exit(f"pins: FAIL cannot parse the pin entry '{entry.strip()[:60]}'")
            continue
        name, use = head.groups()
        if use in ("POWER", "GROUND"):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        origins = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(shapes) != 1 or len(origins) != 1 or origins[0][2] != "N":
            sys.exit(f"pins: FAIL {name} has {len(shapes)} shapes and {len(origins)} places, not one each facing N")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y, _ = origins[0]
        yield name.replace("\\", ""), layer, [int(x) + int(x0), int(y) + int(y0), int(x) + int(x1), int(y) + int(y1)]


def main():
    parser = argparse.ArgumentParser(description="write pin_box commands that repeat a DEF's signal pins")
    parser.add_argument("def_file")
    parser.add_argument("--label", required=True, help="where the DEF comes from, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # write the pins in the DEF's order
    lines = []
    for name, layer, box in signal_pins(args.def_file):
        lines.append(f"pin_box {{{name}}} {layer} {box[0]} {box[1]} {box[2]} {box[3]}")
    if not lines:
        sys.exit(f"pins: FAIL no signal pin in {args.def_file}")
    with open(args.out, "w") as stream:
        stream.write(f"# Signal pins of {args.label} in database units, written by flow/top/pins.py.\n")
        stream.write("# Edit the generator, not this file.\n")
        stream.write("\n".join(lines) + "\n")
    print(f"pins: {len(lines)} signal pins of {args.label} in {args.out}")


if __name__ == "__main__":
    main()
