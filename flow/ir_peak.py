#!/usr/bin/env python3
# Static IR drop at peak power

import argparse
import array
import csv
import json
import math
import os
import re
import sys
import time
import tomllib
from collections import defaultdict

LIMIT_PCT = 3.0
PEAK_FACTOR = 1.25

# Each supply of the chip and the level nets whose drops add on it. The lane's
# own VDD is the top's VDD_S.
CHIP_NETS = {
    "VDD": [("ess_top", "VDD")],
    "VDD_S": [("ess_lane", "VDD"), ("ess_top", "VDD_S")],
    "VSS": [("ess_lane", "VSS"), ("ess_top", "VSS")],
}


class Failure(Exception):
    pass


def say(text):
    print(f"ir-peak: {text}" if text else "", flush=True)


# ---------------------------------------------------------------- windows

def read_bench_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"no simulation log {path} ({error.strerror})")
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise Failure(f"{path} has no BENCH PASS, so its traffic cannot be trusted")
    period = re.search(r"clk_core period ([0-9.]+) ns", text)
    start = re.search(r"^FIGURE power_start_ns (\d+)$", text, re.M)
    end = re.search(r"^FIGURE power_end_ns (\d+)$", text, re.M)
    for name, found in (("clk_core period", period), ("FIGURE power_start_ns", start), ("FIGURE power_end_ns", end)):
        if not found:
            raise Failure(f"{path} has no line '{name}'")
    return float(period.group(1)), int(start.group(1)), int(end.group(1))


def read_pin_map(path):
    """Instance, cell, pin and net of every leaf pin, as the power session names them."""
    rows = []
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"no pin map {path} ({error.strerror})")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not all(fields):
                raise Failure(f"{path} line {number} cannot be parsed: {line.strip()[:80]}")
            rows.append(fields)
    if not rows:
        raise Failure(f"{path} is empty")
    return rows


def read_dump_header(stream, scopes):
    """Nets of the wanted scopes: a list of names per scope, and each code's net indexes."""
    path = []
    names = {scope: [] for scope in scopes}
    offsets = {}
    codes = defaultdict(list)
    pending = []
    timescale = None
    for line in stream:
        if line.startswith("$timescale"):
            text = line[len("$timescale"):]
            while "$end" not in text:
                text += next(stream, "$end")
            timescale = text.replace("$end", "").strip()
        elif line.startswith("$scope"):
            path.append(line.split()[2])
        elif line.startswith("$upscope"):
            path.pop()
        elif line.startswith("$var"):
            fields = line.split()
            scope = ".".join(path)
            if scope not in names:
                continue
            width, code, name = int(fields[2]), fields[3], fields[4].lstrip("\\")
            if width == 1:
                bits = [name]
            else:
                msb, lsb = (int(value) for value in fields[5].strip("[]").split(":"))
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            pending.append((scope, code, bits))
        elif line.startswith("$enddefinitions"):
            break
    else:
        raise Failure("the dump ends inside its header")
    found = re.fullmatch(r"(1|10|100)\s*(ps|ns|us)", timescale or "")
    if not found:
        raise Failure(f"the dump's time unit '{timescale}' is not one the windows can take")
    scale = int(found.group(1)) * {"ps": 1, "ns": 1000, "us": 1000000}[found.group(2)]
    total = 0
    for scope in scopes:
        offsets[scope] = total
        for entry_scope, code, bits in pending:
            if entry_scope != scope:
                continue
            codes[code].extend(range(total + len(names[scope]), total + len(names[scope]) + len(bits)))
            names[scope].extend(bits)
        total += len(names[scope])
        if not names[scope]:
            raise Failure(f"the dump has no nets in scope {scope}")
    return names, offsets, total, codes, scale


def read_dump(path, scopes, bounds):
    """Toggles and high time of every net of the scopes in each window."""
    import numpy as np

    try:
        stream = open(path, buffering=1 << 24)
    except OSError as error:
        raise Failure(f"no dump {path} ({error.strerror})")
    names, offsets, total, codes, scale = read_dump_header(stream, scopes)
    single = {code: indexes[0] for code, indexes in codes.items() if len(indexes) == 1}
    vectors = {code: indexes for code, indexes in codes.items() if len(indexes) > 1}
    count = len(bounds) - 1

    value = bytearray(b"\x02" * total)
    rise = array.array("q", bytes(8 * total))
    toggles = array.array("I", bytes(4 * total))
    high = array.array("q", bytes(8 * total))
    value_view = np.frombuffer(value, np.uint8)
    rise_view = np.frombuffer(rise, np.int64)
    toggles_view = np.frombuffer(toggles, np.uint32)
    high_view = np.frombuffer(high, np.int64)
    window_toggles = np.zeros((count, total), np.uint16)
    window_high = np.zeros((count, total), np.uint32)

    window = -1
    boundary = bounds[0]
    counting = False
    now = 0
    last_time = -1

    def change(index, new):
        old = value[index]
        if old == new:
            return
        if counting and old == 1:
            high[index] += now - rise[index]
        if counting and old + new == 1:
            toggles[index] += 1
        if new == 1:
            rise[index] = now
        value[index] = new

    bit_values = {"0": 0, "1": 1}
    with stream:
        for line in stream:
            head = line[0]
            if head == "1" or head == "0":
                index = single.get(line[1:-1])
                if index is None:
                    continue
                new = 1 if head == "1" else 0
                old = value[index]
                if old != new:
                    if counting:
                        if old == 1:
                            high[index] += now - rise[index]
                            toggles[index] += 1
                        elif old == 0:
                            toggles[index] += 1
                    if new == 1:
                        rise[index] = now
                    value[index] = new
            elif head == "#":
                time_ps = int(line[1:]) * scale
                if time_ps < last_time:
                    raise Failure(f"{path}: time runs back at {line.strip()}")
                if last_time < 0 and time_ps > bounds[0]:
                    raise Failure(f"{path} starts at {time_ps / 1000:.1f} ns, after the first window")
                last_time = time_ps
                while time_ps >= boundary:
                    held = value_view == 1
                    high_view[held] += boundary - rise_view[held]
                    rise_view[held] = boundary
                    if window >= 0:
                        window_toggles[window] = np.minimum(toggles_view, 65535)
                        window_high[window] = high_view
                    toggles_view[:] = 0
                    high_view[:] = 0
                    window += 1
                    counting = True
                    if window == count:
                        break
                    boundary = bounds[window + 1]
                if window == count:
                    break
                now = time_ps
            elif head == "b":
                bits, code = line[1:].split()
                indexes = vectors.get(code) or ([single[code]] if code in single else None)
                if indexes is None:
                    continue
                bits = bits.rjust(len(indexes), "0" if bits[0] == "1" else bits[0])
                for bit, index in zip(bits[-len(indexes):], indexes):
                    change(index, bit_values.get(bit, 2))
            elif head in "xXzZ":
                index = single.get(line[1:-1])
                if index is not None:
                    change(index, 2)
    if window < count:
        raise Failure(f"{path} ends at {last_time / 1000:.1f} ns, inside window {max(window, 0)} of {count}")
    return names, offsets, window_toggles, window_high


def escape(name):
    return re.sub(r"([\[\]\\/])", r"\\\1", name)


class Level:
    """A level's leaf pins, indexed into the dump's nets of one scope."""

    def __init__(self, rows, net_names, scope):
        import numpy as np

        index = {name: position for position, name in enumerate(net_names)}
        instances = {}
        pin_nets = []
        weights = np.zeros(len(net_names), np.float64)
        for instance, cell, pin, net in rows:
            position = index.get(net)
            if position is None:
                raise Failure(f"net {net} (pin {instance}/{pin}) is not in the dump of {scope}")
            instances.setdefault(instance, []).append((escape(pin), len(pin_nets)))
            pin_nets.append(position)
            weights[position] += 1
        self.instances = [(escape(name), pins) for name, pins in instances.items()]
        self.pin_nets = np.array(pin_nets)
        self.weights = weights

    def write_saif(self, path, scope, duration, toggles, high):
        pin_toggles = toggles[self.pin_nets].tolist()
        pin_high = high[self.pin_nets].tolist()
        parts = scope.split(".")
        text = ["(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n",
                f"(TIMESCALE 1 ps)\n(DURATION {duration})\n"]
        text += [f"(INSTANCE {part}\n" for part in parts]
        for name, pins in self.instances:
            text.append(f"(INSTANCE {name}\n(NET\n")
            for pin, position in pins:
                on = pin_high[position]
                text.append(f"({pin} (T0 {duration - on}) (T1 {on}) (TC {pin_toggles[position]}))\n")
            text.append("))\n")
        text.append(")\n" * len(parts) + ")\n")
        with open(path, "w") as stream:
            stream.write("".join(text))


def windows(args):
    import numpy as np

    started = time.time()
    period_ns, start_ns, end_ns = read_bench_log(args.log)
    width_ps = args.window_cycles * period_ns * 1000.0
    count = int((end_ns - start_ns) * 1000 // width_ps)
    if count < 1:
        raise Failure(f"the steady window {start_ns} to {end_ns} ns holds no window of {width_ps:.1f} ps")
    bounds = [start_ns * 1000 + round(k * width_ps) for k in range(count + 1)]
    say(f"{count} windows of {args.window_cycles} cycles ({width_ps / 1000:.4f} ns) from {start_ns} to "
        f"{bounds[-1] / 1000:.1f} ns")

    top_scope = args.bench_top
    lane_scopes = [f"{top_scope}.{lane}" for lane in args.lanes]
    scopes = [top_scope] + lane_scopes
    say(f"reading {args.vcd}")
    names, offsets, window_toggles, window_high = read_dump(args.vcd, scopes, bounds)
    say(f"read {sum(len(names[scope]) for scope in scopes)} nets in {len(scopes)} scopes, "
        f"{time.time() - started:.0f} s")

    top = Level(read_pin_map(args.top_map), names[top_scope], top_scope)
    lane_rows = read_pin_map(args.lane_map)
    lanes = {scope: Level(lane_rows, names[scope], scope) for scope in lane_scopes}
    levels = {top_scope: top, **lanes}

    # Rank windows by toggles weighted with each net's pin count
    proxies = {}
    for scope, level in levels.items():
        first = offsets[scope]
        block = window_toggles[:, first:first + len(names[scope])].astype(np.float64)
        proxies[scope] = block @ level.weights
    lane_sum = sum(proxies[scope] for scope in lane_scopes)
    series = dict(proxies, lanes=lane_sum, total=lane_sum + proxies[top_scope])
    chosen = set()
    for values in series.values():
        chosen.update(int(index) for index in np.argsort(-values, kind="stable")[:args.candidates])
    chosen = sorted(chosen)
    say(f"{len(chosen)} windows chosen for power: {' '.join(f'w{index:03d}' for index in chosen)}")

    os.makedirs(os.path.join(args.out, "saif"), exist_ok=True)
    with open(os.path.join(args.out, "windows.csv"), "w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["window", "start_ns", "end_ns", "chosen"] + [f"proxy_{name.split('.')[-1]}" for name in series])
        for index in range(count):
            table.writerow([f"w{index:03d}", f"{bounds[index] / 1000:.4f}", f"{bounds[index + 1] / 1000:.4f}",
                            int(index in chosen)] + [f"{series[name][index]:.0f}" for name in series])
        table.writerow(["mean", f"{bounds[0] / 1000:.4f}", f"{bounds[-1] / 1000:.4f}", 1] + [""] * len(series))

    # One activity file a scope and chosen window, and one for the whole steady window
    for level_name, scope_list, list_name in (("ess_top", [top_scope], "top_saifs.txt"),
                                              ("ess_lane", lane_scopes, "lane_saifs.txt")):
        with open(os.path.join(args.out, list_name), "w") as listing:
            for scope in scope_list:
                level = levels[scope]
                first = offsets[scope]
                last = first + len(names[scope])
                label = scope.split(".")[-1]
                for index in chosen + ["mean"]:
                    if index == "mean":
                        toggles = window_toggles[:, first:last].sum(0, dtype=np.int64)
                        high = window_high[:, first:last].sum(0, dtype=np.int64)
                        duration, window = bounds[-1] - bounds[0], "mean"
                    else:
                        toggles = window_toggles[index, first:last]
                        high = window_high[index, first:last]
                        duration, window = bounds[index + 1] - bounds[index], f"w{index:03d}"
                    path = os.path.join(args.out, "saif", f"{label}_{window}.saif")
                    level.write_saif(path, scope, duration, toggles, high)
                    listing.write(f"{scope.replace('.', '/')} {window} {os.path.abspath(path)}\n")
        say(f"{level_name}: {len(scope_list) * (len(chosen) + 1)} activity files in {args.out}/saif")
    say(f"windows done, {time.time() - started:.0f} s")


# ---------------------------------------------------------------- judge

IR_FIELDS = {
    "Net": ("net", r"(\S+)"),
    "Total power": ("power_w", r"([0-9.eE+-]+) W"),
    "Supply voltage": ("supply_v", r"([0-9.eE+-]+) V"),
    "Worstcase IR drop": ("drop_v", r"([0-9.eE+-]+) V"),
    "Percentage drop": ("drop_pct", r"([0-9.eE+-]+) %"),
}


def read_ir_report(path, net):
    """The per-net figures of one sign-off IR report."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"no IR report {path} ({error.strerror})")
    try:
        first = next(number for number, line in enumerate(lines) if line.strip() == "########## IR report #################")
    except StopIteration:
        raise Failure(f"{path} has no IR report section")
    figures = {}
    for line in lines[first + 1:]:
        if line.startswith("#####"):
            break
        if ":" not in line:
            raise Failure(f"{path}: line cannot be parsed: {line.strip()[:80]}")
        key, text = (part.strip() for part in line.split(":", 1))
        if key not in IR_FIELDS and key not in ("Corner", "Worstcase voltage", "Average voltage", "Average IR drop"):
            raise Failure(f"{path}: unknown line: {line.strip()[:80]}")
        if key in IR_FIELDS:
            name, pattern = IR_FIELDS[key]
            found = re.fullmatch(pattern, text)
            if not found:
                raise Failure(f"{path}: line cannot be parsed: {line.strip()[:80]}")
            figures[name] = found.group(1) if name == "net" else float(found.group(1))
    else:
        raise Failure(f"{path}: the IR report section is not closed")
    missing = [key for key, (name, _) in IR_FIELDS.items() if name not in figures]
    if missing:
        raise Failure(f"{path}: the IR report section has no {', '.join(missing)}")
    if figures["net"] != net:
        raise Failure(f"{path} reports net {figures['net']}, not {net}")
    if figures["power_w"] <= 0:
        raise Failure(f"{path}: total power {figures['power_w']} W")
    return figures


def read_power(path):
    """Power of each scope and window, the macro count of the level, and each macro type's share."""
    power = {}
    cells = {}
    macros = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"no power results {path} ({error.strerror})")
    level = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if len(fields) == 2 and fields[0] == "level":
                level = fields[1]
            elif len(fields) == 3 and fields[0] == "cells":
                cells[fields[1]] = int(fields[2])
            elif len(fields) == 4 and fields[0] == "power":
                power[(fields[1], fields[2])] = figure(fields[3])
            elif len(fields) == 6 and fields[0] == "macro":
                macros[(fields[1], fields[2], fields[3])] = (figure(fields[4]), figure(fields[5], zero=True))
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path} line {number} cannot be parsed: {line[:80]}")
    if level is None:
        raise Failure(f"{path} names no level")
    if not power:
        raise Failure(f"{path} holds no power figure")
    return level, power, cells, macros


def figure(text, zero=False):
    value = float(text)
    if not math.isfinite(value) or value < 0 or (value == 0 and not zero):
        raise ValueError
    return value


def read_windows(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        raise Failure(f"no window list {path} ({error.strerror})")
    windows = {}
    for row in rows:
        try:
            windows[row["window"]] = (float(row["start_ns"]), float(row["end_ns"]), row["chosen"] == "1")
        except (KeyError, TypeError, ValueError):
            raise Failure(f"{path}: row cannot be parsed: {row}")
    chosen = [name for name, (_, _, picked) in windows.items() if picked and name != "mean"]
    if not chosen or "mean" not in windows:
        raise Failure(f"{path} lists no chosen window or no mean")
    return windows, chosen


def read_limits(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")


def macro_additions(limits_path, corner=None):
    """The sign-off's macro_mw of each macro type in mW, checked as the power check takes them."""
    power = read_limits(limits_path).get("power", {})
    if corner is not None and power.get("corner") != corner:
        raise Failure(f"{limits_path} sets the power corner to {power.get('corner', 'the typical one')}, "
                      f"not {corner}, at which the power sessions ran")
    additions = power.get("macro_mw", {})
    if not isinstance(additions, dict):
        raise Failure(f"{limits_path}: [power] macro_mw is not a table")
    for cell, value in additions.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
            raise Failure(f"{limits_path}: macro_mw.{cell} = {value!r} is not a power above zero")
    return additions


def macro_addition(limits_path, corner, cells):
    """What the sign-off adds to a level's macros in W. A macro without an entry adds nothing."""
    additions = macro_additions(limits_path, corner)
    for cell in additions:
        if cell not in cells:
            raise Failure(f"the power results give no count of {cell}")
    for cell in cells:
        if cell not in additions:
            say(f"{limits_path}: no macro_mw for {cell}, which counts at its model's power alone")
    return sum(cells[cell] * additions[cell] for cell in additions) / 1000.0


def signoff_corner(folder, level, corner):
    """The level's sign-off report, whose power check must have run at the corner."""
    path = os.path.join(folder, level, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
        items = report["checks"]["power"]["items"]
        text = next((item.get("text", "") for item in items if item.get("name") == "total"), "")
    except (OSError, json.JSONDecodeError, KeyError, TypeError, AttributeError) as error:
        raise Failure(f"cannot read the power check of {path}: {error}")
    found = re.search(r"\bcorner (\S+)", text)
    if not found:
        raise Failure(f"{path}: the power check names no corner")
    if found.group(1) != corner:
        raise Failure(f"{path}: the sign-off's power ran at corner {found.group(1)}, not {corner}")
    return report


def judge(args):
    windows, chosen = read_windows(args.windows)
    results = {}
    for path in args.power:
        level, power, cells, _ = read_power(path)
        results[level] = (power, cells)
    for level in ("ess_lane", "ess_top"):
        if level not in results:
            raise Failure(f"no power results of {level}")

    # Every scope needs every chosen window and the mean
    scopes = {}
    for level, (power, _) in results.items():
        scopes[level] = sorted({scope for scope, _ in power})
        for scope in scopes[level]:
            for window in chosen + ["mean"]:
                if (scope, window) not in power:
                    raise Failure(f"no power of {scope} in window {window}")
    if len(scopes["ess_top"]) != 1:
        raise Failure(f"the top's results name {len(scopes['ess_top'])} scopes, not one")

    added = {level: macro_addition(args.limits[level], args.corner, results[level][1]) for level in results}
    lane_power, _ = results["ess_lane"]
    top_power, _ = results["ess_top"]
    top_scope = scopes["ess_top"][0]

    def lane(scope, window):
        return lane_power[(scope, window)] + added["ess_lane"]

    def top_own(window):
        return top_power[(top_scope, window)] + added["ess_top"]

    def lanes_sum(window):
        return sum(lane(scope, window) for scope in scopes["ess_lane"])

    # Peak of each level net, with the window and lane that give it
    def at(window, scope=None):
        place = f"{scope.split('/')[-1]} " if scope else ""
        return f"{place}{window} {windows[window][0]:.1f} ns"

    peaks = {}
    lane_peak = max((lane(scope, window), scope, window) for scope in scopes["ess_lane"] for window in chosen)
    lane_mean = max(lane(scope, "mean") for scope in scopes["ess_lane"])
    peaks[("ess_lane", "VDD")] = peaks[("ess_lane", "VSS")] = (lane_peak[0], at(lane_peak[2], lane_peak[1]), lane_mean)
    top_vdd = max((top_own(window), window) for window in chosen)
    peaks[("ess_top", "VDD")] = (top_vdd[0], at(top_vdd[1]), top_own("mean"))
    top_vdds = max((lanes_sum(window), window) for window in chosen)
    peaks[("ess_top", "VDD_S")] = (top_vdds[0], at(top_vdds[1]), lanes_sum("mean"))
    top_vss = max((top_own(window) + lanes_sum(window), window) for window in chosen)
    peaks[("ess_top", "VSS")] = (top_vss[0], at(top_vss[1]), top_own("mean") + lanes_sum("mean"))

    # Scale each level's sign-off drop by 1.25 times its net's peak over the
    # steady mean, both from these sessions, so that their parasitics, which
    # are not the sign-off's, cancel. The sign-off's IR run must carry the
    # steady window's power, or the ratio does not apply to its drop. A report
    # that cannot be used leaves its supply unjudged.
    for level in ("ess_lane", "ess_top"):
        signoff_corner(args.signoff, level, args.corner)
    rows = []
    unusable = []
    for level, net in peaks:
        peak, where, mean = peaks[(level, net)]
        row = dict(level=level, net=net, signoff_w=None, mean_w=mean, peak_w=peak, window=where,
                   signoff_pct=None, scale=None, scaled_pct=None)
        rows.append(row)
        try:
            report = read_ir_report(os.path.join(args.signoff, level, "ir", f"{net}.log"), net)
            supply = read_ir_report(os.path.join(args.signoff, level, "ir", "VDD.log"), "VDD")["supply_v"]
            if supply <= 0:
                raise Failure(f"{level} VDD.log gives a supply of {supply} V")
            signoff_pct = 100.0 * report["drop_v"] / supply
            if abs(signoff_pct - report["drop_pct"]) > 0.01 + 0.005 * signoff_pct:
                raise Failure(f"{level} {net}.log: {report['drop_v']} V of {supply} V is not its {report['drop_pct']}%")
            apart = 100.0 * abs(report["power_w"] / mean - 1.0)
            if apart > args.agree:
                raise Failure(f"{level} {net}.log carries {report['power_w']:.4f} W, {apart:.0f}% from the steady "
                              f"window's {mean:.4f} W")
        except Failure as failure:
            say(f"FAIL {failure}")
            unusable.append(f"{level} {net}")
            continue
        ratio = args.factor * peak / mean
        row.update(signoff_w=report["power_w"], signoff_pct=signoff_pct, scale=ratio, scaled_pct=signoff_pct * ratio)

    chip = []
    for net, parts in CHIP_NETS.items():
        shares = [next(row for row in rows if (row["level"], row["net"]) == part) for part in parts]
        judged = all(row["scaled_pct"] is not None for row in shares)
        total = sum(row["scaled_pct"] for row in shares) if judged else None
        verdict = "n/a" if not judged else "PASS" if total <= args.limit else "FAIL"
        chip.append(dict(net=net, parts=" + ".join(f"{row['level']} {row['net']}" for row in shares),
                         pct=total, verdict=verdict))

    def number(value, width, digits):
        return f"{'n/a':>{width}}" if value is None else f"{value:{width}.{digits}f}"

    lines = [f"{'level':9} {'net':6} {'sign-off W':>10} {'mean W':>8} {'peak W':>8}  {'peak window':26} "
             f"{'drop %':>7} {'scale':>6} {'at peak %':>9}"]
    for row in rows:
        lines.append(f"{row['level']:9} {row['net']:6} {number(row['signoff_w'], 10, 4)} {row['mean_w']:8.4f} "
                     f"{row['peak_w']:8.4f}  {row['window']:26} {number(row['signoff_pct'], 7, 3)} "
                     f"{number(row['scale'], 6, 3)} {number(row['scaled_pct'], 9, 3)}")
    lines.append("")
    lines.append(f"{'supply':6} {'drop %':>7} {'limit %':>7}  {'verdict':7} sum of")
    for row in chip:
        lines.append(f"{row['net']:6} {number(row['pct'], 7, 3)} {args.limit:7.2f}  {row['verdict']:7} {row['parts']}")
    for line in lines:
        say(line)

    if args.report:
        with open(args.report, "w") as stream:
            stream.write(f"Static IR drop at {args.factor} times the peak power of {len(chosen)} chosen windows, "
                         f"power at {args.corner}\n")
            stream.write(f"sign-off reports {args.signoff}, power results {' '.join(args.power)}\n\n")
            stream.write("\n".join(lines) + "\n")
    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            table = csv.writer(stream)
            table.writerow(["level", "net", "signoff_w", "mean_w", "peak_w", "peak_window", "signoff_drop_pct",
                            "scale", "peak_drop_pct"])
            def cell(value, form):
                return "" if value is None else format(value, form)

            for row in rows:
                table.writerow([row["level"], row["net"], cell(row["signoff_w"], ".6g"), f"{row['mean_w']:.6g}",
                                f"{row['peak_w']:.6g}", row["window"], cell(row["signoff_pct"], ".4f"),
                                cell(row["scale"], ".4f"), cell(row["scaled_pct"], ".4f")])
            for row in chip:
                table.writerow(["chip", row["net"], "", "", "", "", "", "", cell(row["pct"], ".4f")])

    failed = [row["net"] for row in chip if row["verdict"] == "FAIL"]
    reasons = []
    if failed:
        reasons.append(f"{', '.join(failed)} above {args.limit}% at {args.factor} times peak power")
    if unusable:
        reasons.append(f"{', '.join(unusable)} not judged, their sign-off IR reports cannot be used")
    if reasons:
        raise Failure("; ".join(reasons))
    say(f"PASS, every supply within {args.limit}%")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop at peak power")
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("windows", help="activity files of the busiest windows of the workload")
    step.add_argument("--log", required=True)
    step.add_argument("--vcd", required=True)
    step.add_argument("--top-map", required=True)
    step.add_argument("--lane-map", required=True)
    step.add_argument("--bench-top", default="ess_tb.dut")
    step.add_argument("--lanes", nargs="+", default=["u_lane0", "u_lane1", "u_lane2", "u_lane3"])
    step.add_argument("--window-cycles", type=int, default=5)
    step.add_argument("--candidates", type=int, default=3)
    step.add_argument("--out", required=True)

    step = commands.add_parser("judge", help="scale the sign-off drops to the peak and add the levels")
    step.add_argument("--signoff", required=True)
    step.add_argument("--windows", required=True)
    step.add_argument("--power", nargs="+", required=True)
    step.add_argument("--limits", nargs=2, metavar="LEVEL=FILE", required=True)
    step.add_argument("--corner", required=True)
    step.add_argument("--factor", type=float, default=PEAK_FACTOR)
    step.add_argument("--limit", type=float, default=LIMIT_PCT)
    step.add_argument("--agree", type=float, default=5.0, help="percent between IR power and steady mean")
    step.add_argument("--csv")
    step.add_argument("--report")

    args = parser.parse_args()
    try:
        if args.command == "windows":
            windows(args)
        else:
            limits = dict(item.split("=", 1) for item in args.limits)
            if set(limits) != {"ess_lane", "ess_top"}:
                raise Failure("--limits needs ess_lane=FILE and ess_top=FILE")
            args.limits = limits
            judge(args)
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
