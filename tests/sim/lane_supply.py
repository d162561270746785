#!/usr/bin/env python3
"""Lane netlist and macro models for the power run."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the lane netlist")
    parser.add_argument("--memories", nargs="+", required=True, help="the lane's macro models")
    parser.add_argument("--bench", required=True, help="top module of the bench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # rename the lane, so that tests/sim/power_lane.sv can wrap it
    with open(args.netlist) as handle:
        netlist = handle.read()
    netlist, renamed = re.subn(r"^(\s*module\s+)ess_lane\b", r"\1ess_lane_core", netlist, flags=re.MULTILINE)
    if renamed != 1:
        sys.exit("lane-supply: %d modules ess_lane in %s, expected 1" % (renamed, args.netlist))
    with open(os.path.join(args.out, "lane_core.v"), "w") as handle:
        handle.write(netlist)

    # macro models whose words and output turn unknown on a rising edge of BENCH.vdds_lost
    hook = ("  always @(posedge %s.vdds_lost) begin\n"
            "    foreach (memory[word])\n"
            "      memory[word] = 'x;\n"
            "    rd_out = 'x;\n"
            "    %s.memories_lost++;\n"
            "  end\n\n") % (args.bench, args.bench)
    with open(os.path.join(args.out, "memories_vdds.sv"), "w") as handle:
        for path in args.memories:
            with open(path) as source:
                text = source.read()
            if "memory" not in text or "rd_out" not in text or text.count("endmodule") != 1:
                sys.exit("lane-supply: %s is not a macro model with memory and rd_out" % path)
            handle.write(text.replace("always_ff", "always").replace("endmodule", hook + "endmodule") + "\n")

    print("lane-supply: ess_lane_core and %d macro models in %s" % (len(args.memories), args.out))


if __name__ == "__main__":
    main()
