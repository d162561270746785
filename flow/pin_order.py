#!/usr/bin/env python3
"""Write a level's pin order file from its final DEF.

One line a signal pin, edge by edge (west, north, east, south), in order
along the edge: west and east from south to north, north and south from west
to east. Each line gives the edge, the position on it, the port, its
direction, its layer and the pin's centre in um. Supply pins are left out.
The script stops with an error on a pin that it cannot read or that touches
no edge of the die.
"""

import argparse
import re
import sys

PIN = re.compile(r"^- (\S+) \+ NET (\S+)(.*)$")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def fail(message):
    print(f"pin-order: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"no UNITS, DIEAREA or PINS section in {args.def_file}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in die.groups())

    # each pin's statement runs to its semicolon
    statements = " ".join(section.group(2).split("\n")).split(" ;")
    pins = []
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = PIN.match(statement)
        if not match:
            fail(f"unread pin statement: {statement[:80]}")
        name, _net, rest = match.groups()
        if "+ USE POWER" in rest or "+ USE GROUND" in rest:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        layer = LAYER.search(rest)
        placed = PLACED.search(rest)
        if not direction or not layer or not placed:
            fail(f"pin {name} has no direction, layer or place")
        lx0, ly0, lx1, ly1 = (int(v) for v in layer.groups()[1:])
        px, py, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        if orient not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            fail(f"pin {name} has an unknown orientation {orient}")
        # the pin's box around its place, for the orientations that a pin on an edge takes
        if orient in ("N", "FN"):
            box = (px + lx0, py + ly0, px + lx1, py + ly1)
        elif orient in ("S", "FS"):
            box = (px - lx1, py - ly1, px - lx0, py - ly0)
        elif orient in ("E", "FE"):
            box = (px + ly0, py - lx1, px + ly1, py - lx0)
        else:
            box = (px - ly1, py + lx0, px - ly0, py + lx1)
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if box[0] <= x0:
            edge, along = "west", cy
        elif box[2] >= x1:
            edge, along = "east", cy
        elif box[3] >= y1:
            edge, along = "north", cx
        elif box[1] <= y0:
            edge, along = "south", cx
        else:
            fail(f"pin {name} touches no edge of the die")
        pins.append((edge, along, name, direction.group(1).lower(), layer.group(1), cx / scale, cy / scale))

    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    pins.sort(key=lambda pin: (order[pin[0]], pin[1], pin[2]))
    with open(args.out, "w") as stream:
        stream.write(f"# Pin order of {args.def_file.split('/')[-1]}, written by flow/pin_order.py\n")
        stream.write("# edge position port direction layer x_um y_um\n")
        position = {}
        for edge, _along, name, direction, layer, x, y in pins:
            position[edge] = position.get(edge, 0) + 1
            stream.write(f"{edge} {position[edge]} {name} {direction} {layer} {x:.3f} {y:.3f}\n")
    counts = ", ".join(f"{edge} {position.get(edge, 0)}" for edge in order)
    print(f"pin-order: {len(pins)} signal pins ({counts}), wrote {args.out}")


if __name__ == "__main__":
    main()
