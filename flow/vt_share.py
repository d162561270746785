#!/usr/bin/env python3
"""SLVT share of a netlist's instances, held to a limit.

Counts the kit's cell instances of a Verilog netlist by threshold flavour
(the cell name's suffix _R, _L or _SL), leaves out taps, fill and decap
cells, which carry no logic, and fails when the SLVT share is above the
limit. It also fails on a netlist with no kit cell.
"""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, in percent")
    args = parser.parse_args()

    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    for match in CELL.finditer(open(args.netlist).read()):
        if PHYSICAL.match(match.group(1)):
            physical += 1
        else:
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if not total:
        print(f"vt-share: FAIL no kit cell in {args.netlist}")
        return 1
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt-share: {verdict} {args.netlist}: SLVT {counts['SL']} of {total} logic instances, {share:.1f}% "
          f"(at most {args.limit:g}%); LVT {counts['L']}, RVT {counts['R']}; {physical} taps, fill and decap cells left out")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
