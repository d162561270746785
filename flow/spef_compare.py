#!/usr/bin/env python3
"""Compare two SPEF files of one layout net by net.

Reads each file's name map, and for every *D_NET its total capacitance, the
sum of its resistors and its driver (the instance pin or port that drives
it), then prints the ratio of the second file to the first: over all nets,
over the nets above a capacitance, and over each group of nets whose name or
driver matches a regular expression. Any line that cannot be
parsed, a net that only one file holds, or a group that matches no net
stops the run with an error.

    flow/spef_compare.py REFERENCE.spef OTHER.spef [--group NAME=REGEX ...]
"""

import argparse
import re
import statistics
import sys


class Failure(Exception):
    pass


def read_spef(path):
    """Return {net: (capacitance in pF, resistance in ohm)} and {net: driver}."""
    names = {}
    nets = {}
    drivers = {}
    section = None
    net = None
    cap_scale = None
    res_scale = None
    units = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    ohms = {"OHM": 1.0, "KOHM": 1e3}
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path} ({error.strerror})")
    with stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            fields = text.split()
            head = fields[0]
            if head == "*C_UNIT":
                if len(fields) != 3 or fields[2] not in units:
                    raise Failure(f"{path}:{number}: unparsed unit line '{text}'")
                cap_scale = float(fields[1]) * units[fields[2]]
            elif head == "*R_UNIT":
                if len(fields) != 3 or fields[2] not in ohms:
                    raise Failure(f"{path}:{number}: unparsed unit line '{text}'")
                res_scale = float(fields[1]) * ohms[fields[2]]
            elif head == "*NAME_MAP":
                section = "names"
            elif head == "*D_NET":
                if len(fields) != 3:
                    raise Failure(f"{path}:{number}: unparsed net line '{text}'")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                if name in nets:
                    raise Failure(f"{path}:{number}: net {name} a second time")
                try:
                    nets[name] = [float(fields[2]), 0.0]
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed net line '{text}'")
                net = name
                section = "net"
            elif head in ("*CONN", "*CAP"):
                section = head
            elif section == "*CONN" and head in ("*I", "*P"):
                if len(fields) < 3 or net is None:
                    raise Failure(f"{path}:{number}: unparsed connection line '{text}'")
                # an instance's output or an input port drives the net
                if (head == "*I" and fields[2] == "O") or (head == "*P" and fields[2] == "I"):
                    pin = fields[1]
                    if head == "*I":
                        instance, _, pin_name = pin.rpartition(":")
                        pin = names.get(instance, instance).replace("\\", "") + "/" + pin_name
                    else:
                        pin = names.get(pin, pin).replace("\\", "")
                    drivers[net] = pin
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                net = None
                section = None
            elif section == "names" and re.fullmatch(r"\*\d+", head):
                if len(fields) != 2:
                    raise Failure(f"{path}:{number}: unparsed name map line '{text}'")
                names[head] = fields[1]
            elif head == "*PORTS":
                section = "ports"
            elif section == "res":
                if len(fields) != 4 or net is None:
                    raise Failure(f"{path}:{number}: unparsed resistor line '{text}'")
                try:
                    nets[net][1] += float(fields[3])
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed resistor line '{text}'")
            elif section in ("*CONN", "*CAP", "ports") or head.startswith("*"):
                continue
            else:
                raise Failure(f"{path}:{number}: unparsed line '{text}'")
    if cap_scale is None or res_scale is None:
        raise Failure(f"{path}: no *C_UNIT or *R_UNIT")
    if not nets:
        raise Failure(f"{path}: no *D_NET")
    return {name: (cap * cap_scale, res * res_scale) for name, (cap, res) in nets.items()}, drivers


def summary(label, pairs):
    """One line: nets, summed capacitance of both, the ratio of sums, per-net ratio percentiles."""
    if not pairs:
        raise Failure(f"group {label} holds no net")
    first = sum(a[0] for a, _ in pairs)
    second = sum(b[0] for _, b in pairs)
    ratios = sorted(b[0] / a[0] for a, b in pairs if a[0] > 0)
    res_first = sum(a[1] for a, _ in pairs)
    res_second = sum(b[1] for _, b in pairs)
    quantile = lambda q: ratios[min(len(ratios) - 1, int(q * len(ratios)))]
    res_ratio = res_second / res_first if res_first > 0 else float("nan")
    return (f"{label:28s} {len(pairs):7d} {1000 * first:12.1f} {1000 * second:12.1f} "
            f"{second / first:7.3f} {quantile(0.05):7.3f} {statistics.median(ratios):7.3f} "
            f"{quantile(0.95):7.3f} {res_ratio:7.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=REGEX")
    parser.add_argument("--heavy", type=float, default=10.0, help="fF; nets above it form a group")
    parser.add_argument("--common", action="store_true",
                        help="compare the nets that both files hold, and count the others")
    parser.add_argument("--top", type=int, default=10, help="nets listed with the largest difference")
    args = parser.parse_args()
    try:
        first, drivers = read_spef(args.reference)
        second, _ = read_spef(args.other)
        only = sorted(set(first) ^ set(second))
        if only and not args.common:
            raise Failure(f"{len(only)} nets are in one file only, first {only[0]}")
        names = sorted(set(first) & set(second))
        print(f"spef-compare: {args.reference} (reference) against {args.other}, {len(names)} nets"
              + (f", {len(set(first) - set(second))} in the reference only, {len(set(second) - set(first))}"
                 f" in the other only" if args.common else ""))
        print(f"{'group':28s} {'nets':>7s} {'C ref fF':>12s} {'C other fF':>12s} {'C ratio':>7s} "
              f"{'p5':>7s} {'median':>7s} {'p95':>7s} {'R ratio':>7s}")
        print(summary("all", [(first[n], second[n]) for n in names]))
        heavy = [n for n in names if first[n][0] * 1000 > args.heavy]
        print(summary(f"above {args.heavy:g} fF", [(first[n], second[n]) for n in heavy]))
        for item in args.group:
            label, _, pattern = item.partition("=")
            if not pattern:
                raise Failure(f"--group {item} is not NAME=REGEX")
            regex = re.compile(pattern)
            print(summary(label, [(first[n], second[n]) for n in names
                                  if regex.search(n) or regex.search(drivers.get(n, ""))]))
        print(f"largest differences (fF):")
        for name in sorted(names, key=lambda n: -abs(second[n][0] - first[n][0]))[:args.top]:
            print(f"  {name:24s} {drivers.get(name, '-'):48s} {1000 * first[name][0]:9.2f} {1000 * second[name][0]:9.2f} "
                  f"R {first[name][1]:9.1f} {second[name][1]:9.1f}")
    except Failure as error:
        print(f"spef-compare: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
