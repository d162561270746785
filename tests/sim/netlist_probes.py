#!/usr/bin/env python3
"""Spine probes of the top netlist for the supply-fault run."""

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z_]\w*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<body>[^;]*)\)\s*;",
                      re.MULTILINE)
PIN = re.compile(r"\.(?P<pin>\w+)\s*\(\s*(?P<net>[^()]*?)\s*\)")
BENCH = "power_fault_tb.dut"

# Units whose registers with a reset must stay known, in the order of the probe's unknown bits
UNITS = ["u_control.u_power_seq.", "u_control.u_reg_core.", "u_control.u_bist_arbiter.",
         "u_datapath.u_distributor.", "u_datapath.u_east_port."]

# Single registers, with their width
REGISTERS = {
    "state": ("u_control.u_power_seq.state", 4),
    "flag": ("u_control.u_power_seq.u_vdds_good_sync.q", 0),
    "lanes_on": ("u_control.u_power_seq.lanes_on", 0),
    "request_meta": ("u_control.u_reg_core.u_req_sync.meta", 0),
    "request": ("u_control.u_reg_core.u_req_sync.q", 0),
    "access": ("u_control.u_reg_core.state", 3),
    "status": ("u_control.u_reg_core.status", 5),
    "power_on": ("u_control.u_reg_core.power_on", 0),
    "mode_shaped": ("u_control.u_reg_core.mode_shaped", 0),
    "tbl_open": ("u_control.u_reg_core.tbl_open", 0),
    "tbl_req": ("u_control.u_reg_core.tbl_req", 4),
    "bist_busy": ("u_control.u_bist_arbiter.busy", 0),
}

CLAMP = re.compile(r"^g_lane_clamp\[(\d)\]\.u_clamp\.g_bit\[(\d+)\]\.u_and$")


def plain(name):
    """The RTL name of an instance: no escape, no register suffix."""
    return name.lstrip("\\").split("$")[0]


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
        sys.exit("netlist-probes: no module ess_top in %s" % args.netlist)
    body = module.group("body")

    # flops by RTL name, with the pin that gives the value and whether it is inverted
    flops = {}
    unit_flops = [[] for _ in UNITS]
    clamps = {}
    fanout = {}
    instances = list(INSTANCE.finditer(body))
    for match in instances:
        for pin in PIN.finditer(match.group("body")):
            fanout[pin.group("net")] = fanout.get(pin.group("net"), 0) + 1
    for match in instances:
        cell, name = match.group("cell"), match.group("name")
        pins = {pin.group("pin"): pin.group("net") for pin in PIN.finditer(match.group("body"))}
        rtl = plain(name)
        if cell.startswith("DFF"):
            output = "QN" if "QN" in pins else "Q" if "Q" in pins else None
            if output is None:
                sys.exit("netlist-probes: flop %s of cell %s has no Q or QN" % (name, cell))
            flops[rtl] = (reference(name, output), output == "QN")
            if cell.startswith("DFFASR"):
                for index, unit in enumerate(UNITS):
                    if rtl.startswith(unit):
                        unit_flops[index].append(reference(name, output))
        clamp = CLAMP.match(rtl)
        if clamp:
            # the enable is the input whose net has the most pins, since repair may swap them
            inputs = [pin for pin in ("A", "B") if pin in pins]
            enable = max(inputs, key=lambda pin: fanout.get(pins[pin], 0))
            clamps[(int(clamp.group(1)), int(clamp.group(2)))] = (reference(name, "Y"), reference(name, enable))

    def value(rtl):
        if rtl not in flops:
            sys.exit("netlist-probes: no flop %s in %s" % (rtl, args.netlist))
        path, inverted = flops[rtl]
        return "!" + path if inverted else path

    lines = ["// Spine probes of the netlist %s, written by tests/sim/netlist_probes.py" % args.netlist, "",
             "module power_fault_probes;", ""]
    for probe, (rtl, width) in REGISTERS.items():
        if width == 0:
            lines.append("  wire         %s = %s;" % (probe, value(rtl)))
        else:
            bits = ", ".join(value("%s[%d]" % (rtl, bit)) for bit in reversed(range(width)))
            lines.append("  wire [%d:0]   %s = {%s};" % (width - 1, probe, bits))
    lines += ["  wire         idle = access == 3'd1;",
              "  wire         exec = access == 3'd2;",
              "  wire         table_request = |tbl_req;", ""]

    # Read isolation at bit 90 (tbl_ack), away from the clamp that the bad netlist ties open;
    # it is known only while the four lanes' clamps agree
    for lane in range(4):
        if (lane, 90) not in clamps:
            sys.exit("netlist-probes: no clamp on bit 90 of lane %d" % lane)
    enables = ", ".join(clamps[(lane, 90)][1] for lane in reversed(range(4)))
    lines += ["  wire [3:0]   enables = {%s};" % enables,
              "  wire         isolate = enables === 4'b0000 ? 1'b1 : enables === 4'b1111 ? 1'b0 : 1'bx;", ""]
    outputs = [clamps[key][0] for key in sorted(clamps, reverse=True)]
    lines.append("  wire [%d:0] clamped = {%s};" % (len(outputs) - 1, ",\n    ".join(outputs)))
    lines.append("")

    lines.append("  wire [4:0]   unknown;")
    for index, members in enumerate(unit_flops):
        if not members:
            sys.exit("netlist-probes: no flop with a reset under %s" % UNITS[index])
        lines.append("  assign unknown[%d] = $isunknown({%s});" % (index, ",\n    ".join(members)))
    lines += ["", "endmodule", ""]

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print("netlist-probes: %d clamps and %s flops with a reset by unit in %s"
          % (len(outputs), ", ".join(str(len(members)) for members in unit_flops), args.output))


if __name__ == "__main__":
    main()
