#!/usr/bin/env python3
# Power of each mode

import argparse
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_peak import Failure, Level, macro_additions, read_dump, read_pin_map, read_power, signoff_corner  # noqa: E402

LEVELS = ("ess_lane", "ess_top")
LANE_CELL = "ess_lane"


def say(text):
    print(f"power-modes: {text}" if text else "", flush=True)


def pairs(items, what):
    result = {}
    for item in items:
        key, separator, value = item.partition("=")
        if not separator or not key or not value:
            raise Failure(f"{what} '{item}' is not NAME=VALUE")
        result[key] = value
    return result


# ---------------------------------------------------------------- activity

def read_window(path, pass_line, source):
    """The run's window in ps, from the bench's figures or from the dump module's line."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"no simulation log {path} ({error.strerror})")
    if not re.search(rf"^{re.escape(pass_line)}\b", text, re.M):
        raise Failure(f"{path} has no line '{pass_line}', so its traffic cannot be trusted")
    if source == "bench":
        start = re.search(r"^FIGURE power_start_ns (\d+)$", text, re.M)
        end = re.search(r"^FIGURE power_end_ns (\d+)$", text, re.M)
        if not start or not end:
            raise Failure(f"{path} gives no FIGURE power_start_ns and power_end_ns")
        first, last = int(start.group(1)) * 1000, int(end.group(1)) * 1000
    else:
        found = re.findall(r"^power-modes: window (\d+) (\d+) ps", text, re.M)
        if len(found) != 1:
            raise Failure(f"{path} gives {len(found)} window lines, not one")
        first, last = (int(value) for value in found[0])
    if last <= first:
        raise Failure(f"{path}: the window {first} to {last} ps is empty")
    return first, last


def activity(args):
    first, last = read_window(args.log, args.pass_line, args.window)
    scopes = pairs(args.scopes, "scope")
    maps = pairs(args.maps, "pin map")
    for scope, level in scopes.items():
        if level not in maps:
            raise Failure(f"scope {scope} is of level {level}, which has no pin map")
    say(f"{args.mode}: window {first / 1000:.3f} to {last / 1000:.3f} ns ({(last - first) / 1000:.3f} ns)")

    names, offsets, toggles, high = read_dump(args.vcd, list(scopes), [first, last])
    if toggles.max() >= 65535:
        raise Failure(f"{args.vcd}: a net toggles 65,535 times or more, which the counts cannot hold")

    rows = {level: read_pin_map(path) for level, path in maps.items()}
    os.makedirs(os.path.join(args.out, "saif"), exist_ok=True)
    listings = {}
    for scope, level in scopes.items():
        start = offsets[scope]
        end = start + len(names[scope])
        label = scope.split(".")[-1]
        path = os.path.join(args.out, "saif", f"{args.mode}_{label}.saif")
        Level(rows[level], names[scope], scope).write_saif(path, scope, last - first, toggles[0, start:end],
                                                           high[0, start:end])
        listings.setdefault(level, []).append(f"{scope.replace('.', '/')} {args.mode} {os.path.abspath(path)}\n")
        rate = toggles[0, start:end].sum() / len(names[scope]) / ((last - first) / 1e6)
        say(f"{args.mode}: {scope}, {len(names[scope])} nets, {rate:.1f} toggles a net and us")
    for level, lines in listings.items():
        with open(os.path.join(args.out, f"{args.mode}_{level}_saifs.txt"), "w") as stream:
            stream.writelines(lines)


# ---------------------------------------------------------------- table

def read_signoff(folder, level, corner, macro_cells):
    """The level's sign-off power in W, and the model power and count of each macro type and of the lanes."""
    report = signoff_corner(folder, level, corner)
    try:
        power_mw = float(report["figures"]["power_mw"])
        macro_mw = float(report["figures"]["macro_power_mw"])
    except (KeyError, TypeError, ValueError):
        raise Failure(f"the sign-off report of {level} gives no power_mw or macro_power_mw")
    if not math.isfinite(power_mw) or power_mw <= 0 or not math.isfinite(macro_mw) or macro_mw < 0:
        raise Failure(f"the sign-off report of {level} gives {power_mw} mW, {macro_mw} mW of it in macros")

    path = os.path.join(folder, level, "power", "instances.tsv")
    models = {cell: [0.0, 0] for cell in macro_cells + [LANE_CELL]}
    try:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                if row["cell"] in models:
                    models[row["cell"]][0] += float(row["total_w"])
                    models[row["cell"]][1] += 1
    except OSError as error:
        raise Failure(f"cannot read {path} ({error.strerror})")
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{path}: a row cannot be parsed")
    return power_mw / 1000.0, macro_mw / 1000.0, {cell: tuple(value) for cell, value in models.items() if value[1]}


def table(args):
    estimates = {cell: float(value) / 1000.0 for cell, value in pairs(args.estimates, "estimate").items()}
    limits = pairs(args.limits, "limits")
    added = {}
    for level in LEVELS:
        if level not in limits:
            raise Failure(f"--limits names no file for {level}")
        added[level] = {cell: value / 1000.0 for cell, value in macro_additions(limits[level], args.corner).items()}

    # Sign-off figures of each level
    signoff = {level: read_signoff(args.signoff, level, args.corner, sorted(estimates)) for level in LEVELS}
    lane_w, _, lane_models = signoff["ess_lane"]
    top_w, top_macro_w, top_models = signoff["ess_top"]
    lanes = top_models.get(LANE_CELL, (0.0, 0))[1]
    if lanes != 4:
        raise Failure(f"the top's sign-off lists {lanes} lanes, not 4")
    for level, models in (("ess_lane", lane_models), ("ess_top", top_models)):
        for cell in added[level]:
            if cell not in models:
                raise Failure(f"{limits[level]} gives macro_mw for {cell}, which {level} does not hold")

    def with_estimates(power, models, scale=None):
        """Power without the sign-off's additions, with each macro's model power replaced by its estimate."""
        for cell, (model, count) in models.items():
            if cell == LANE_CELL:
                continue
            if cell not in estimates:
                raise Failure(f"no estimate for {cell}")
            power += count * estimates[cell] * (1.0 if scale is None else scale[cell]) - model
        return power

    def additions(level, models):
        return sum(count * added[level].get(cell, 0.0) for cell, (_, count) in models.items())

    # The top's sign-off counts each lane at its own run's power if it finds
    # that run, and at nothing otherwise; its macro power tells which
    counted = top_macro_w - sum(model for cell, (model, _) in top_models.items() if cell != LANE_CELL) \
        - additions("ess_top", top_models)
    if abs(counted - lanes * lane_w) <= 0.005 * lanes * lane_w:
        say(f"the top's sign-off counts each lane at the lane's {1000 * lane_w:.2f} mW")
    elif abs(counted) <= 0.0005:
        say(f"the top's sign-off counts its lanes at nothing, so the block adds {lanes} times the lane's "
            f"{1000 * lane_w:.2f} mW")
    else:
        raise Failure(f"the top's sign-off counts its lanes at {1000 * counted:.2f} mW, neither {lanes} times the "
                      f"lane's {1000 * lane_w:.2f} mW nor nothing")
    top_own_w = top_w - counted
    block_w = top_own_w + lanes * lane_w
    rows = [dict(mode="shaped", macros="model + macro_mw", lane=lane_w, top=top_own_w, block=block_w,
                 run="sign-off")]
    lane_estimate = with_estimates(lane_w - additions("ess_lane", lane_models), lane_models)
    top_estimate = with_estimates(top_own_w - additions("ess_top", top_models), top_models)
    rows.append(dict(mode="shaped", macros="estimates", lane=lane_estimate, top=top_estimate,
                     block=top_estimate + lanes * lane_estimate, run="sign-off, macros replaced"))

    # Own runs of each mode
    results = {}
    for path in args.power:
        level, power, cells, macros = read_power(path)
        if level not in results:
            results[level] = ({}, cells, {})
        if cells != results[level][1]:
            raise Failure(f"{path} counts other macros than the other results of {level}")
        for key in power:
            if key in results[level][0]:
                raise Failure(f"{path} gives the power of {key[0]} in mode {key[1]} a second time")
        results[level][0].update(power)
        results[level][2].update(macros)
    for level in LEVELS:
        if level not in results:
            raise Failure(f"no power results of {level}")

    def own(level, mode):
        """Mean power of the level's scopes in one mode, at the sign-off's macros and at the estimates."""
        power, cells, macros = results[level]
        scopes = sorted(scope for scope, window in power if window == mode)
        if not scopes:
            raise Failure(f"no power of {level} in mode {mode}")
        # A macro's clock rate in the shaped mode is the sign-off's
        reference = {}
        for cell, count in cells.items():
            rates = [rate for (_, window, name), (_, rate) in macros.items() if window == "shaped" and name == cell]
            if count and (not rates or min(rates) <= 0):
                raise Failure(f"{level}: no clock rate of {cell} in the shaped mode")
            if count:
                reference[cell] = sum(rates) / len(rates)
        signed, estimated = [], []
        for scope in scopes:
            scale, models = {}, {}
            for cell in reference:
                if (scope, mode, cell) not in macros:
                    raise Failure(f"no power of {cell} in {scope}, mode {mode}")
                model, rate = macros[(scope, mode, cell)]
                scale[cell] = rate / reference[cell]
                models[cell] = (model, cells[cell])
            base = power[(scope, mode)]
            signed.append(base + sum(cells[cell] * value * scale[cell] for cell, value in added[level].items()))
            estimated.append(with_estimates(base, models, scale))
        return sum(signed) / len(signed), sum(estimated) / len(estimated), len(scopes), scale

    # The own shaped run must agree with the sign-off, or the other modes cannot be trusted
    lane_own, _, lane_scopes, _ = own("ess_lane", "shaped")
    top_own, _, _, _ = own("ess_top", "shaped")
    for name, mine, theirs in (("ess_lane", lane_own, lane_w), ("ess_top without lanes", top_own, top_own_w)):
        difference = 100.0 * (mine - theirs) / theirs
        say(f"shaped, {name}: {1000 * mine:.2f} mW in this run, {1000 * theirs:.2f} mW at the sign-off "
            f"({difference:+.2f}%)")
        if abs(difference) > args.tolerance:
            raise Failure(f"shaped, {name}: this run's {1000 * mine:.2f} mW is {difference:+.2f}% from the "
                          f"sign-off's {1000 * theirs:.2f} mW, beyond {args.tolerance}%")
    rows.append(dict(mode="shaped", macros="model + macro_mw", lane=lane_own, top=top_own,
                     block=top_own + lanes * lane_own, run="make power-modes (check)"))

    top_bypass, top_bypass_estimate, _, _ = own("ess_top", "bypass")
    rows.append(dict(mode="bypass", macros="model + macro_mw", lane=0.0, top=top_bypass, block=top_bypass,
                     run="make power-modes"))
    rows.append(dict(mode="bypass", macros="estimates", lane=0.0, top=top_bypass_estimate,
                     block=top_bypass_estimate, run="make power-modes"))

    lane_shift, lane_shift_estimate, shift_scopes, lane_scale = own("ess_lane", "shift")
    top_shift, top_shift_estimate, _, top_scale = own("ess_top", "shift")
    if shift_scopes != lanes or lane_scopes != lanes:
        raise Failure(f"the lane results hold {lane_scopes} shaped and {shift_scopes} shift scopes, not {lanes}")
    for cell, value in sorted({**lane_scale, **top_scale}.items()):
        say(f"shift: {cell} clocked at {value:.4f} of the shaped mode's rate")
    rows.append(dict(mode="shift", macros="model + macro_mw", lane=lane_shift, top=top_shift,
                     block=top_shift + lanes * lane_shift, run="make power-modes"))
    rows.append(dict(mode="shift", macros="estimates", lane=lane_shift_estimate, top=top_shift_estimate,
                     block=top_shift_estimate + lanes * lane_shift_estimate, run="make power-modes"))

    lines = [f"{'mode':7} {'macros':17} {'ess_lane mW':>11} {'ess_top mW':>10} {'block mW':>9}  run",
             f"{'':7} {'':17} {'(each)':>11} {'(own)':>10}"]
    for row in rows:
        lane = "off" if row["mode"] == "bypass" else f"{1000 * row['lane']:.1f}"
        lines.append(f"{row['mode']:7} {row['macros']:17} {lane:>11} {1000 * row['top']:10.1f} "
                     f"{1000 * row['block']:9.1f}  {row['run']}")
    for line in lines:
        say(line)
    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["mode", "corner", "macros", "lane_mw", "top_own_mw", "block_mw", "run"])
            for row in rows:
                writer.writerow([row["mode"], args.corner, row["macros"], f"{1000 * row['lane']:.3f}",
                                 f"{1000 * row['top']:.3f}", f"{1000 * row['block']:.3f}", row["run"]])
    say(f"done, power at {args.corner} in {args.csv or 'the lines above'}")


def main():
    parser = argparse.ArgumentParser(description="Power of each mode")
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("activity", help="activity files of one mode's window")
    step.add_argument("--mode", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--pass-line", required=True)
    step.add_argument("--window", choices=("bench", "dump"), required=True)
    step.add_argument("--vcd", required=True)
    step.add_argument("--scopes", nargs="+", metavar="SCOPE=LEVEL", required=True)
    step.add_argument("--maps", nargs="+", metavar="LEVEL=FILE", required=True)
    step.add_argument("--out", required=True)

    step = commands.add_parser("table", help="power of each mode and level against the sign-off")
    step.add_argument("--signoff", required=True)
    step.add_argument("--limits", nargs=2, metavar="LEVEL=FILE", required=True)
    step.add_argument("--corner", required=True)
    step.add_argument("--estimates", nargs="+", metavar="MACRO=MW", required=True)
    step.add_argument("--power", nargs="+", required=True)
    step.add_argument("--tolerance", type=float, default=2.0)
    step.add_argument("--csv")

    args = parser.parse_args()
    try:
        if args.command == "activity":
            activity(args)
        else:
            table(args)
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
