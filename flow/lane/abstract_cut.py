#!/usr/bin/env python3
"""Open the lane's abstract to the top's router at the signal pins.

The abstract covers each occupied layer of the lane with one obstruction,
bloated by the layer's spacing, so that it reaches 23 nm beyond the outline
and covers the signal pins on the pin edge. A top wire then can reach a pin
only through a via from the layer above, inside the obstruction, and every
wire that ends at the lane's edge breaks its end-of-line rules against the
overhang.

This script
  * clips every obstruction to the outline, and
  * cuts a pocket out of the pin layer's obstruction around each signal pin,
    open to the outline edge that the pin touches and reaching the layer's
    spacing to a wide shape beyond the pin on its other three sides. The
    router takes an obstruction for a wide shape, so a wire on the pin's
    track then reaches the pin in its own layer, with no via, and keeps its
    spacing and end-of-line keep-out from the obstruction.

Lane shapes inside a pocket are hidden from the router. A top wire that
reaches a pin in its own layer stays on the pin's shape, which the lane's own
routing already keeps clear of them; the layout check of the merged stream
sees every shape.

Every other shape of the abstract is copied as it stands. The script stops
with an error on a line of the obstruction section that it cannot read, on a
signal pin that touches no edge of the outline, or when no pocket was cut.
"""

import argparse
import sys

# keep-out beyond a line end on the pin layer, from the technology's
# end-of-line rule (EOLKEEPOUT ... EXTENSION backward side forward)
DEFAULT_END_KEEPOUT = 0.048


def fail(message):
    print(f"abstract-cut: FAIL {message}")
    sys.exit(1)


def read_layer_rules(tech_path):
    """Pitch and end-of-line forward keep-out of each routing layer."""
    rules = {}
    layer = None
    table = False
    for line in open(tech_path):
        words = line.split()
        if line.startswith("LAYER ") and len(words) == 2:
            layer = words[1]
            rules[layer] = {"pitch": None, "keepout": DEFAULT_END_KEEPOUT}
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and len(words) >= 2 and words[0] == "PITCH":
            rules[layer]["pitch"] = float(words[1])
        elif layer and "EOLKEEPOUT" in words and "EXTENSION" in words:
            index = words.index("EXTENSION")
            rules[layer]["keepout"] = float(words[index + 3])
        elif layer and len(words) >= 3 and words[0] == "WIDTH" and words[1] != "0.0" and table:
            # a row of the spacing table: the spacing to a wide shape
            rules[layer]["wide"] = max(rules[layer].get("wide", 0.0), float(words[2]))
        if layer and words and words[0] == "SPACINGTABLE":
            table = True
        elif not layer or (words and words[0] in ("PROPERTY", "END")):
            table = False
    return rules


def subtract(rects, holes):
    """Rectangles covering the union of rects minus the union of holes."""
    xs = sorted({x for r in rects + holes for x in (r[0], r[2])})
    columns = []
    for x0, x1 in zip(xs, xs[1:]):
        middle = (x0 + x1) / 2
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= middle <= r[2])
        cuts = sorted((h[1], h[3]) for h in holes if h[0] <= middle <= h[2])
        # union of spans, minus cuts
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in cuts:
            pieces = []
            for a, b in merged:
                if high <= a or low >= b:
                    pieces.append([a, b])
                    continue
                if a < low:
                    pieces.append([a, low])
                if high < b:
                    pieces.append([high, b])
            merged = pieces
        columns.append((x0, x1, [tuple(m) for m in merged if m[1] > m[0]]))
    # join neighbouring columns with the same spans
    out = []
    open_spans = {}
    previous_x = None
    for x0, x1, spans in columns:
        current = set(spans)
        for span in list(open_spans):
            if span not in current or previous_x != x0:
                start = open_spans.pop(span)
                out.append((start, span[0], previous_x, span[1]))
        for span in spans:
            if span not in open_spans:
                open_spans[span] = x0
        previous_x = x1
    for span, start in open_spans.items():
        out.append((start, span[0], previous_x, span[1]))
    return sorted(out)


def decimal(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech", required=True, help="technology LEF, for spacings and keep-outs")
    parser.add_argument("--pin-layers", default="M5", help="the signal pins' layers, comma-separated")
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rules = read_layer_rules(args.tech)
    # The router takes an obstruction for a wide shape, so a wire keeps the
    # wide spacing from it.
    pin_layers = args.pin_layers.split(",")
    clearance = {}
    for name in pin_layers:
        if name not in rules:
            fail(f"no layer {name} in {args.tech}")
        if "wide" not in rules[name]:
            fail(f"no spacing table for {name} in {args.tech}")
        clearance[name] = max(rules[name]["wide"], rules[name]["keepout"])

    lines = open(args.source).read().splitlines()
    size = None
    pins = []          # (x0, y0, x1, y1) of signal pins on the pin layer
    pin_name = None
    pin_use = None
    pin_layer = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            pin_name, pin_use, pin_layer = words[1], None, None
        elif pin_name and words[0] == "USE":
            pin_use = words[1]
        elif pin_name and words[0] == "LAYER":
            pin_layer = words[1]
        elif pin_name and words[0] == "RECT" and pin_use == "SIGNAL" and pin_layer in pin_layers:
            pins.append((pin_name, pin_layer, tuple(float(w) for w in words[1:5])))
        elif pin_name and words[0] == "END" and len(words) == 2 and words[1] == pin_name:
            pin_name = None
        elif words[0] == "OBS":
            obs_start = number
        elif obs_start is not None and obs_end is None and words == ["END"]:
            obs_end = number
    if size is None:
        fail("no SIZE in the abstract")
    if obs_start is None or obs_end is None:
        fail("no obstruction section in the abstract")
    if not pins:
        fail(f"no signal pin on {args.pin_layers}")
    width, height = size

    # the obstruction section, layer by layer
    layers = []
    for line in lines[obs_start + 1:obs_end]:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layers.append((words[1], []))
        elif words[0] == "RECT" and len(words) == 5 and layers:
            layers[-1][1].append(tuple(float(w) for w in words[1:]))
        else:
            fail(f"unread obstruction line: {line.strip()}")

    # pockets around the pins, open to the edge that each pin touches
    pockets = {name: [] for name in pin_layers}
    eps = 1e-6
    for name, layer, (x0, y0, x1, y1) in pins:
        half = clearance[layer]
        cut = pockets[layer].append
        if y0 <= eps:
            cut((x0 - half, 0.0, x1 + half, y1 + half))
        elif y1 >= height - eps:
            cut((x0 - half, y0 - half, x1 + half, height))
        elif x0 <= eps:
            cut((0.0, y0 - half, x1 + half, y1 + half))
        elif x1 >= width - eps:
            cut((x0 - half, y0 - half, width, y1 + half))
        else:
            fail(f"pin {name} touches no edge of the outline")

    def clip(rect):
        x0, y0, x1, y1 = rect
        return (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))

    out_obs = ["  OBS"]
    clipped = 0
    for layer, rects in layers:
        fixed = [clip(r) for r in rects]
        clipped += sum(1 for a, b in zip(rects, fixed) if a != b)
        fixed = [r for r in fixed if r[2] > r[0] and r[3] > r[1]]
        if layer in pockets and pockets[layer]:
            fixed = subtract(fixed, pockets[layer])
        out_obs.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in fixed:
            out_obs.append("     RECT  " + " ".join(decimal(v) for v in (x0, y0, x1, y1)) + " ;")
    out_obs.append("  END")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines[:obs_start] + out_obs + lines[obs_end + 1:]) + "\n")
    cuts = ", ".join(f"{len(pockets[name])} on {name} ({clearance[name]} um clearance)" for name in pin_layers)
    print(f"abstract-cut: pockets {cuts}, "
          f"{clipped} obstructions clipped to {width} x {height} um, wrote {args.out}")


if __name__ == "__main__":
    main()
