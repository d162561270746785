#!/usr/bin/env python3
"""Gated-clock probes of the top netlist for the power run."""

import argparse
import os
import re
import sys

from netlist_probes import INSTANCE, PIN, plain

BENCH = "power_netlist_tb.dut"

# Gates in the order of the bench's probes: sign buffer, then realignment 0 to 3
GATES = [("sign", re.compile(r"^u_datapath\.u_sign_gate\.")),
         ("realign 0", re.compile(r"^u_datapath\.g_realign_gate\[0\]\.")),
         ("realign 1", re.compile(r"^u_datapath\.g_realign_gate\[1\]\.")),
         ("realign 2", re.compile(r"^u_datapath\.g_realign_gate\[2\]\.")),
         ("realign 3", re.compile(r"^u_datapath\.g_realign_gate\[3\]\."))]
REALIGN_WIDTH = [384, 288, 192, 96]

MACRO_CELL = "fakeregfile_64x64"
MACRO = re.compile(r"^u_datapath\.u_sign_buffer\.g_ram\[(\d)\]\.")
READY = ["u_control.u_power_seq.lanes_on", "u_control.u_power_seq.u_vdds_good_sync.q"]

# Cells that pass a clock on from A to Y, and whether they invert it
REPEATER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)\w*$")


def reference(name, pin):
    """A hierarchical reference to a pin; an escaped name ends at a space."""
    separator = " ." if name.startswith("\\") else "."
    return "%s.%s%s%s" % (BENCH, name, separator, pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    module = re.search(r"^\s*module\s+ess_top\b(?P<body>.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        sys.exit("gate-probes: no module ess_top in %s" % args.netlist)

    # instances and the pins on each net
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(module.group("body")):
        name = match.group("name")
        pins = {pin.group("pin"): pin.group("net") for pin in PIN.finditer(match.group("body"))}
        instances[name] = (match.group("cell"), pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    # find the five gates
    gates = []
    for label, pattern in GATES:
        found = [name for name, (cell, pins) in instances.items()
                 if pattern.match(plain(name)) and "GCLK" in pins and "ENA" in pins]
        if len(found) != 1:
            sys.exit("gate-probes: %d clock gate cells for the %s gate in %s, expected 1"
                     % (len(found), label, args.netlist))
        gates.append(found[0])

    # Walk each gate's tree through buffers and inverters to the pins it clocks. A
    # sink keeps the number of inversions on its path, so that its probe can undo them.
    def sinks(net):
        found = []
        frontier = [(net, 0, 0)]
        while frontier:
            net, inversions, depth = frontier.pop()
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if REPEATER.match(cell) and pin == "A" and "Y" in pins:
                    inverting = cell.startswith(("INV", "CKINV"))
                    frontier.append((pins["Y"], inversions + inverting, depth + 1))
                elif pin not in ("Y", "GCLK"):
                    found.append((name, pin, inversions % 2 == 1, depth + 1))
        return found

    trees = [sinks(instances[gate][1]["GCLK"]) for gate in gates]

    # sign macros on the sign gate's tree
    macros = {}
    for name, (cell, pins) in instances.items():
        match = MACRO.match(plain(name))
        if cell == MACRO_CELL and match:
            macros[int(match.group(1))] = name
    if sorted(macros) != [0, 1, 2]:
        sys.exit("gate-probes: sign macros %s in %s, expected 0 to 2" % (sorted(macros), args.netlist))
    sign_sinks = {(name, pin): inverted for name, pin, inverted, depth in trees[0]}
    for index in range(3):
        for pin in ("wclk", "rclk"):
            if (macros[index], pin) not in sign_sinks:
                sys.exit("gate-probes: %s of sign macro %d is not on the sign gate's tree" % (pin, index))

    # every realignment flop on its own gate's tree
    for lane in range(4):
        prefix = "u_datapath.u_realign%d." % lane
        flops = {name for name, (cell, pins) in instances.items()
                 if cell.startswith("DFF") and plain(name).startswith(prefix)}
        clocked = {name for name, pin, inverted, depth in trees[lane + 1] if pin == "CLK"}
        if len(flops) != REALIGN_WIDTH[lane] or flops - clocked:
            sys.exit("gate-probes: %d of %d flops under %s on the realign %d gate's tree, expected %d"
                     % (len(flops & clocked), len(flops), prefix, lane, REALIGN_WIDTH[lane]))

    # deepest flop clock pin of each tree
    leaves = []
    for label, tree in zip([label for label, pattern in GATES], trees):
        flops = [sink for sink in tree if sink[1] == "CLK" and instances[sink[0]][0].startswith("DFF")]
        if not flops:
            sys.exit("gate-probes: no flop on the %s gate's tree" % label)
        leaves.append(max(flops, key=lambda sink: (sink[3], sink[0])))

    # lanes-ready flops, read through QN where synthesis kept only that
    ready = []
    for rtl in READY:
        found = [(name, pins) for name, (cell, pins) in instances.items()
                 if cell.startswith("DFF") and plain(name) == rtl]
        if len(found) != 1:
            sys.exit("gate-probes: %d flops %s in %s, expected 1" % (len(found), rtl, args.netlist))
        name, pins = found[0]
        ready.append(reference(name, "Q") if "Q" in pins else "!" + reference(name, "QN"))

    def clock(name, pin, inverted):
        return ("!" if inverted else "") + reference(name, pin)

    def joined(items):
        return ",\n    ".join(reversed(items))

    lines = ["// Gated-clock probes of the netlist %s, written by tests/sim/netlist_gate_probes.py" % args.netlist,
             "", "module power_netlist_probes;", ""]
    lines.append("  wire [4:0]   gated_clock = {%s};" % joined([reference(gate, "GCLK") for gate in gates]))
    lines.append("  wire [4:0]   leaf_clock = {%s};" % joined([clock(name, pin, inverted)
                                                             for name, pin, inverted, depth in leaves]))
    for pin in ("wclk", "rclk"):
        lines.append("  wire [2:0]   macro_%s = {%s};" % (pin, joined(
            [clock(macros[index], pin, sign_sinks[(macros[index], pin)]) for index in range(3)])))
    lines.append("  wire [191:0] macro_wdata = {%s};" % joined([reference(macros[index], "wdata_in")
                                                             for index in range(3)]))
    lines.append("  wire         lanes_ready = %s;" % " & ".join(ready))
    lines.append("")
    lines.append("  string       gate_names [5] = '{%s};" % ", ".join('"%s"' % label for label, pattern in GATES))
    lines.append("  string       leaf_names [5] = '{%s};"
                 % ",\n    ".join('"%s"' % plain(name) for name, pin, inverted, depth in leaves))
    lines += ["", "endmodule", ""]

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    counts = ", ".join("%s %d" % (label, len(tree)) for (label, pattern), tree in zip(GATES, trees))
    print("gate-probes: 5 clock gates with %s pins on their trees, 3 sign macros, in %s" % (counts, args.output))


if __name__ == "__main__":
    main()
