#!/usr/bin/env python3
"""Congestion picture from a global route's gcell usage."""

import argparse
import struct
import sys
import zlib

import numpy as np


def read_usage(path):
    columns = rows = None
    macros = []
    layers = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "columns":
                columns = np.array([float(v) for v in fields[1:]])
            elif fields[0] == "rows":
                rows = np.array([float(v) for v in fields[1:]])
            elif fields[0] == "macro":
                # macro NAME X0 Y0 X1 Y1 {LAYERS}
                text = line.split(None, 2)[2]
                box, _, blocked = text.partition("{")
                if not blocked:
                    parts = text.split()
                    box, blocked = " ".join(parts[:4]), " ".join(parts[4:])
                x0, y0, x1, y1 = (float(v) for v in box.split()[:4])
                macros.append((x0, y0, x1, y1, set(blocked.strip("} \n").split())))
            elif fields[0] == "layer":
                name, column = fields[1], int(fields[2])
                values = np.array([int(v) for v in fields[3:]]).reshape(-1, 2)
                if name not in layers:
                    layers[name] = np.zeros((2, len(columns) - 1, len(rows) - 1))
                layers[name][0, column] = values[:, 0]
                layers[name][1, column] = values[:, 1]
    if columns is None or rows is None or not layers:
        sys.exit(f"congestion: {path} holds no gcell grid")
    return columns, rows, macros, layers


def congestion(columns, rows, macros, layers):
    """Usage over capacity of each gcell, summed over the layers that no macro
    blocks there, so that a supply strap on one layer does not hide the rest,
    and the gcells in which any layer is over capacity."""
    centre_x = (columns[:-1] + columns[1:]) / 2
    centre_y = (rows[:-1] + rows[1:]) / 2
    shape = (len(centre_x), len(centre_y))
    total_capacity = np.zeros(shape)
    total_usage = np.zeros(shape)
    overflowing = np.zeros(shape, dtype=bool)
    over = {}
    for name, (capacity, usage) in layers.items():
        usable = capacity > 0
        for x0, y0, x1, y1, blocked in macros:
            if name in blocked:
                inside_x = (centre_x > x0) & (centre_x < x1)
                inside_y = (centre_y > y0) & (centre_y < y1)
                usable &= ~np.outer(inside_x, inside_y)
        total_capacity += np.where(usable, capacity, 0)
        total_usage += np.where(usable, usage, 0)
        layer_over = usable & (usage > capacity)
        overflowing |= layer_over
        over[name] = (int(np.count_nonzero(layer_over)), int(np.count_nonzero(usable)))
    ratio = total_usage / np.maximum(total_capacity, 1)
    return ratio, overflowing, over


def colour(ratio):
    """Blue below half full, through green and yellow to red at capacity."""
    stops = np.array([0.0, 0.5, 0.7, 0.85, 1.0])
    palette = np.array([[20, 30, 90], [30, 90, 200], [40, 180, 80], [240, 220, 40],
                        [230, 40, 30]], dtype=float)
    channels = [np.interp(ratio, stops, palette[:, c]) for c in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("usage", help="gcell usage written after global routing")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    columns, rows, macros, layers = read_usage(args.usage)
    ratio, overflowing, over = congestion(columns, rows, macros, layers)

    # sample the gcells at the picture's pixels, north up
    die_width, die_height = columns[-1] - columns[0], rows[-1] - rows[0]
    width = args.width
    height = max(1, round(width * die_height / die_width))
    pixel_x = columns[0] + (np.arange(width) + 0.5) * die_width / width
    pixel_y = rows[0] + (np.arange(height)[::-1] + 0.5) * die_height / height
    index_x = np.clip(np.searchsorted(columns, pixel_x, side="right") - 1, 0, ratio.shape[0] - 1)
    index_y = np.clip(np.searchsorted(rows, pixel_y, side="right") - 1, 0, ratio.shape[1] - 1)
    image = colour(ratio[np.ix_(index_x, index_y)].T)
    image[overflowing[np.ix_(index_x, index_y)].T] = (255, 255, 255)

    # outline the macros in grey
    scale = width / die_width
    for x0, y0, x1, y1, _ in macros:
        left, right = int((x0 - columns[0]) * scale), min(width - 1, int((x1 - columns[0]) * scale))
        top, bottom = height - 1 - min(height - 1, int((y1 - rows[0]) * scale)), height - 1 - int((y0 - rows[0]) * scale)
        for x in (left, right):
            image[top:bottom + 1, x] = (160, 160, 160)
        for y in (top, bottom):
            image[y, left:right + 1] = (160, 160, 160)
    write_png(args.png, image)

    for name, (count, usable) in over.items():
        print(f"congestion: {name} {count} of {usable} gcells over capacity")
    hot = np.unravel_index(np.argmax(ratio), ratio.shape)
    print(f"congestion: fullest gcell {100 * ratio[hot]:.0f}% at ({columns[hot[0]]:.1f}, {rows[hot[1]]:.1f}) um, "
          f"{100 * np.count_nonzero(overflowing) / overflowing.size:.2f}% of gcells with a layer over capacity")
    print(f"congestion: {args.png} {width} x {height}")


if __name__ == "__main__":
    main()
