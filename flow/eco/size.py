#!/usr/bin/env python3
"""Size of the ECO, from the base's and the ECO's DEF."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HELD_LAYERS = ("M8", "M9")
KEPT_LAYER = "M7"


def fail(message):
    sys.exit(f"eco-size: FAIL {message}")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"no {name} section in {path}")
    statements = [statement.strip() for statement in match.group(2).split(";\n")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        fail(f"{path}: {name} holds {len(statements)} statements, not the {match.group(1)} it declares")
    return statements


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = {}
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            fail(f"{path}: cannot read component '{statement[:80]}'")
        cells[match.group(1)] = (match.group(2), match.group(3), match.group(4), match.group(5))
    nets = {}
    for statement in section(text, "NETS", path):
        name = statement.split()[1]
        parts = re.split(r"\+ ROUTED |\bNEW ", statement)
        nets[name] = (parts[0], frozenset(" ".join(part.split()) for part in parts[1:]))
    special = {}
    for statement in section(text, "SPECIALNETS", path):
        name = statement.split()[1]
        parts = re.split(r"\+ ROUTED |\bNEW ", statement)
        special[name] = frozenset(" ".join(part.split()) for part in parts[1:])
    return cells, nets, special


def on_layer(shapes, layer):
    """The wires on a layer and the vias that reach it."""
    level = int(layer[1:])
    vias = (f"VIA{level - 1}{level}", f"VIA{level}{level + 1}")
    return {shape for shape in shapes if shape.split()[0] == layer or shape.split()[-1] in vias}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--patch", required=True, help="the patch, for the counts it planned")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rerouted", required=True, help="list of the new and rerouted nets, for the picture")
    parser.add_argument("--frozen", help="sign-off's [frozen] section to write, with the cells that the ECO may change")
    args = parser.parse_args()

    base_cells, base_nets, base_special = read_def(args.base)
    eco_cells, eco_nets, eco_special = read_def(args.eco)
    try:
        planned = [line.split()[0] for line in open(args.patch) if line.strip()]
    except OSError as error:
        fail(f"cannot read {args.patch}: {error.strerror}")

    # cells, fill apart
    def logic(cells):
        return {name for name, (master, *_) in cells.items() if not PHYSICAL.match(master)}
    base_logic, eco_logic = logic(base_cells), logic(eco_cells)
    added = eco_logic - base_logic
    removed = base_logic - eco_logic
    kept = base_logic & eco_logic
    resized = {name for name in kept if base_cells[name][0] != eco_cells[name][0]}
    moved = {name for name in kept if base_cells[name][1:] != eco_cells[name][1:]}
    fill_base = set(base_cells) - base_logic
    fill_eco = set(eco_cells) - eco_logic
    fill_gone = {name for name in fill_base if name not in eco_cells or eco_cells[name] != base_cells[name]}
    fill_new = {name for name in fill_eco if name not in base_cells or base_cells[name] != eco_cells[name]}

    # nets whose wires changed
    new_nets = set(eco_nets) - set(base_nets)
    gone_nets = set(base_nets) - set(eco_nets)
    rerouted = {name for name in set(base_nets) & set(eco_nets) if base_nets[name][1] != eco_nets[name][1]}
    held = {}
    for layer in HELD_LAYERS + (KEPT_LAYER,):
        changed = [name for name in set(base_special) | set(eco_special)
                   if on_layer(base_special.get(name, frozenset()), layer) != on_layer(eco_special.get(name, frozenset()), layer)]
        signal = [name for name in set(base_nets) | set(eco_nets)
                  if on_layer(base_nets.get(name, ("", frozenset()))[1], layer)
                  != on_layer(eco_nets.get(name, ("", frozenset()))[1], layer)]
        held[layer] = (changed, signal)

    lines = [
        f"base {args.base}: {len(base_logic)} cells, {len(base_nets)} nets",
        f"eco  {args.eco}: {len(eco_logic)} cells, {len(eco_nets)} nets",
        f"patch planned: {planned.count('inst')} new cells, {planned.count('remove')} removed, "
        f"{planned.count('connect') + planned.count('disconnect')} pin edits",
        f"cells added    {len(added)}",
        f"cells removed  {len(removed)}",
        f"cells resized  {len(resized)}",
        f"cells moved    {len(moved)}",
        f"nets rerouted  {len(rerouted)} (besides {len(new_nets)} new nets and {len(gone_nets)} removed)",
        f"fill and decap {len(fill_gone)} taken out, {len(fill_new)} placed anew",
    ]
    for layer in HELD_LAYERS + (KEPT_LAYER,):
        changed, signal = held[layer]
        lines.append(f"{layer}: {len(changed)} grid nets and {len(signal)} signal nets changed")
    lines.append(f"moved cells: {' '.join(sorted(moved)[:20])}" if moved else "moved cells: none")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(args.rerouted, "w") as stream:
        stream.write("".join(f"{name}\n" for name in sorted(rerouted | new_nets)))
    if args.frozen:
        write_frozen(args.frozen, args.base, removed, moved,
                     {name for name in added if REGISTER.match(eco_cells[name][0])},
                     {name for name in added if LEAF_BUFFER.match(name)})
    for layer in HELD_LAYERS:
        if any(held[layer]):
            print(f"eco-size: FAIL {layer} changed: {len(held[layer][0])} grid nets, {len(held[layer][1])} signal nets")
            return 1
    return 0


REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
# the ECO's own leaf buffers, named after the leaf driver that each copies
LEAF_BUFFER = re.compile(r"^clkbuf_\S+_eco$")


def toml_list(names):
    return "[\n" + "".join(f'  "{name}",\n' for name in sorted(names)) + "]"


def write_frozen(path, base, removed, moved, registers, leaf_buffers):
    """Write the [frozen] section that holds the ECO's layout to its base."""
    plain = lambda names: {name.replace("\\", "") for name in names}
    with open(path, "w") as stream:
        stream.write("# Sign-off's hold on the ECO's layout, generated by flow/eco/size.py (make final-top)\n"
                     "# from the base's and the ECO's final DEF. Edit the generator, not this file.\n\n")
        stream.write("[frozen]\n")
        stream.write('start = "$build/' + base.split("build/", 1)[1] + '"\n')
        stream.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        stream.write('layers = ["M8", "V8", "M9"]\n')
        stream.write('reason = "release 1.2 patches the supply-fault handling into release 1.1\'s routed top. '
                     f'The {len(removed)} cells removed are the old cones of the changed registers and the '
                     f'isolation select, left without a load; the {len(moved)} cells moved were shifted by the '
                     f'legalization of new cells beside them; the {len(registers)} registers added are the new '
                     'flops of the sequencer, register core and BIST arbiter, each a new sink of a leaf buffer of '
                     f'its own module\'s clock tree; the {len(leaf_buffers)} clock buffers added each copy a leaf '
                     'buffer on the same branch and take the new registers that would overload that leaf"\n')
        stream.write("except = " + toml_list(plain(removed | moved | registers | leaf_buffers)) + "\n")


if __name__ == "__main__":
    sys.exit(main())
