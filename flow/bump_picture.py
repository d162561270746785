#!/usr/bin/env python3
"""Bump map of the top."""

import argparse
import math
import os
import sys

# Pin numpy's BLAS to one thread before the import, because the picture uses
# no BLAS and its spare threads would spin while numpy loads.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_picture import write_png  # noqa: E402

NETS = {"VDD": (215, 48, 39), "VDD_S": (240, 160, 20), "VSS": (40, 90, 200)}
BACKGROUND = (255, 255, 255)
DIE_COLOUR = (0, 0, 0)
LANE_COLOUR = (110, 110, 110)
SIGN_COLOUR = (30, 150, 70)
MARGIN = 12
LEGEND_HEIGHT = 30
TEXT_SCALE = 2

# 5x7 glyphs for the net names in the legend
GLYPHS = {
    "V": ["X...X", "X...X", "X...X", "X...X", "X...X", ".X.X.", "..X.."],
    "D": ["XXXX.", "X...X", "X...X", "X...X", "X...X", "X...X", "XXXX."],
    "S": [".XXXX", "X....", "X....", ".XXX.", "....X", "....X", "XXXX."],
    "_": [".....", ".....", ".....", ".....", ".....", ".....", "XXXXX"],
}


def fail(message):
    sys.exit(f"bumps: FAIL {message}")


def read_bumps(path):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    bumps = []
    with stream:
        header = stream.readline().strip()
        if header != "net,x_um,y_um,size_um":
            fail(f"{path}:1 header '{header}' is not net,x_um,y_um,size_um")
        for number, line in enumerate(stream, start=2):
            if not line.strip():
                continue
            fields = [field.strip() for field in line.split(",")]
            try:
                net = fields[0]
                x, y, size = (float(value) for value in fields[1:])
                if not all(math.isfinite(value) for value in (x, y, size)):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number} cannot parse '{line.strip()}'")
            if net not in NETS:
                fail(f"{path}:{number} unknown net {net}")
            if not size > 0:
                fail(f"{path}:{number} bump size {size} is not above zero")
            bumps.append((net, x, y, size, number))
    if not bumps:
        fail(f"{path} holds no bumps")
    return bumps


def read_die_and_macros(path):
    """The die is taken as the extent of the gcell grid, which the router lays
    over the whole die area."""
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    columns = rows = None
    macros = []
    with stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields or fields[0] == "layer":
                continue
            try:
                if fields[0] in ("columns", "rows"):
                    edges = [float(value) for value in fields[1:]]
                    if len(edges) < 2:
                        raise ValueError
                    if fields[0] == "columns":
                        columns = edges
                    else:
                        rows = edges
                elif fields[0] == "macro":
                    name = fields[1].strip("{}")
                    x0, y0, x1, y1 = (float(value) for value in fields[2:6])
                    macros.append((name, x0, y0, x1, y1))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path}:{number} cannot parse '{line.strip()[:80]}'")
    if columns is None or rows is None:
        fail(f"{path} holds no gcell grid")
    return (columns[0], rows[0], columns[-1], rows[-1]), macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bumps", help="bumps.csv written by the top's power grid stage")
    parser.add_argument("gcells", help="groute_gcells.txt of the top, for the die and the macro boxes")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=700, help="width of the die in pixels")
    args = parser.parse_args()

    bumps = read_bumps(args.bumps)
    die, macros = read_die_and_macros(args.gcells)
    die_x0, die_y0, die_x1, die_y1 = die
    print(f"bumps: die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, {len(macros)} macros, {len(bumps)} bumps")

    # check every bump footprint against the die
    for net, x, y, size, number in bumps:
        half = size / 2
        if x - half < die_x0 or x + half > die_x1 or y - half < die_y0 or y + half > die_y1:
            fail(f"{args.bumps}:{number} {net} bump at ({x}, {y}) um of {size} um leaves the die")

    # map microns to pixels, north up
    scale = args.width / (die_x1 - die_x0)
    die_height = round((die_y1 - die_y0) * scale)
    image = np.full((die_height + 2 * MARGIN + LEGEND_HEIGHT, args.width + 2 * MARGIN, 3), BACKGROUND, dtype=np.uint8)

    def box(x0, y0, x1, y1):
        left = MARGIN + int(round((x0 - die_x0) * scale))
        right = MARGIN + int(round((x1 - die_x0) * scale)) - 1
        top = MARGIN + die_height - int(round((y1 - die_y0) * scale))
        bottom = MARGIN + die_height - int(round((y0 - die_y0) * scale)) - 1
        return left, top, right, bottom

    def outline(bounds, colour):
        left, top, right, bottom = bounds
        image[top:bottom + 1, left] = colour
        image[top:bottom + 1, right] = colour
        image[top, left:right + 1] = colour
        image[bottom, left:right + 1] = colour

    # draw the bumps, then the die and macro outlines over them
    for net, x, y, size, _ in bumps:
        left, top, right, bottom = box(x - size / 2, y - size / 2, x + size / 2, y + size / 2)
        image[top:bottom + 1, left:right + 1] = NETS[net]
    for name, x0, y0, x1, y1 in macros:
        outline(box(x0, y0, x1, y1), LANE_COLOUR if "lane" in name else SIGN_COLOUR)
    outline(box(die_x0, die_y0, die_x1, die_y1), DIE_COLOUR)

    # draw the legend below the die
    cursor = MARGIN
    top = MARGIN + die_height + (LEGEND_HEIGHT - 7 * TEXT_SCALE) // 2 + 4
    for net, colour in NETS.items():
        image[top:top + 7 * TEXT_SCALE, cursor:cursor + 7 * TEXT_SCALE] = colour
        cursor += 7 * TEXT_SCALE + 6
        for letter in net:
            glyph = np.array([[cell == "X" for cell in row] for row in GLYPHS[letter]])
            glyph = np.kron(glyph, np.ones((TEXT_SCALE, TEXT_SCALE), dtype=bool))
            image[top:top + glyph.shape[0], cursor:cursor + glyph.shape[1]][glyph] = DIE_COLOUR
            cursor += 6 * TEXT_SCALE
        cursor += 24

    write_png(args.out, image)
    for net in NETS:
        print(f"bumps: {net} {sum(1 for bump in bumps if bump[0] == net)}")
    print(f"bumps: {args.out} {image.shape[1]} x {image.shape[0]}")


if __name__ == "__main__":
    main()
