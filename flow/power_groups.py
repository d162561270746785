#!/usr/bin/env python3
# Power of the top by group

import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_peak import Failure, read_power  # noqa: E402

GROUPS = {
    1: "sign macros, clock pins",
    2: "sign macros, data pins",
    3: "sign buffer registers and logic",
    4: "sign BIST controller",
    5: "realignment and spine",
    6: "east port and mode mux",
    7: "trunk stages 1 and 2",
    8: "distributor control",
    9: "west port",
    10: "control",
    11: "clock tree",
    12: "nets into the lanes",
    13: "other",
}
MACRO_CLOCK, MACRO_DATA, CLOCK_TREE, LANE_NETS, OTHER = 1, 2, 11, 12, 13
IGNORED = 0

# Instance names that fix a group, first match wins
NAMED = [
    (r"u_datapath\.u_sign_buffer\.", 3),
    (r"u_datapath\.u_sign_bist\.", 4),
    (r"u_datapath\.u_realign\d+\.", 5),
    (r"u_datapath\.u_east_port\.", 6),
    (r"u_datapath\.u_distributor\.data_q\[", 7),
    (r"u_datapath\.u_trunk_stage\.", 7),
    (r"u_datapath\.u_distributor\.", 8),
    (r"u_datapath\.u_west_port\.", 9),
    (r"u_control\.", 10),
    (r"(clkbuf|clkdly|clkbal|clkload)", CLOCK_TREE),
    (r"(u_clk_core_mux|u_cfg_clk_mux|g_lane_clock\[\d+\])\.", CLOCK_TREE),
    (r"g_lane_clamp\[\d+\]\.", LANE_NETS),
]
CLOCK_GATE_CELL = re.compile(r"ICG")
TIE_CELL = re.compile(r"TIE")


def say(text):
    print(f"power-groups: {text}" if text else "", flush=True)


def pairs(items, what):
    result = {}
    for item in items:
        key, separator, value = item.partition("=")
        if not separator or not key or not value:
            raise Failure(f"{what} '{item}' is not NAME=VALUE")
        result[key] = value
    return result


def number(text):
    value = float(text)
    if not math.isfinite(value) or value < 0:
        raise ValueError
    return value


class Design:
    """One groups file of the power session: instance power, pins, ports and the total."""

    def __init__(self, path):
        self.level = None
        self.total = None
        self.cells = {}
        self.power = {}
        self.clock_part = {}
        self.boxes = set()
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.clock_pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Failure(f"no groups file {path} ({error.strerror})")
        for count, line in enumerate(lines, 1):
            fields = line.split("\t") if "\t" in line else line.split()
            try:
                self.read_line(fields)
            except (ValueError, IndexError):
                raise Failure(f"{path} line {count} cannot be parsed: {line[:80]}")
        if self.level is None or self.total is None:
            raise Failure(f"{path} names no level or no total")
        if not self.power:
            raise Failure(f"{path} gives the power of no instance")
        for name in self.clock_part:
            if name not in self.power:
                raise Failure(f"{path}: macro {name} has a clock part but no power")

    def read_line(self, fields):
        kind = fields[0]
        if kind == "level" and len(fields) == 2:
            self.level = fields[1]
        elif kind == "cells" and len(fields) == 3:
            int(fields[2])
        elif kind == "total" and len(fields) == 4:
            if self.total is not None:
                raise ValueError
            self.scope, self.mode, self.total = fields[1], fields[2], number(fields[3])
        elif kind == "box" and len(fields) == 3:
            self.boxes.add(fields[1])
            self.cells[fields[1]] = fields[2]
        elif kind == "instance" and len(fields) == 7:
            if fields[1] in self.power:
                raise ValueError
            self.cells[fields[1]] = fields[2]
            self.power[fields[1]] = tuple(number(value) for value in fields[3:])
        elif kind == "macro_clock" and len(fields) == 3:
            self.clock_part[fields[1]] = number(fields[2])
        elif kind == "pin" and len(fields) == 6:
            name, pin, direction, clock, net = fields[1:]
            if direction == "output":
                if net in self.driver:
                    raise ValueError
                self.driver[net] = (name, pin)
                self.outputs[name].append(net)
            elif direction == "input":
                self.inputs[name].append((pin, net))
                self.loads[net].append((name, pin))
                if clock == "1":
                    self.clock_pins[(name, pin)] = net
            else:
                raise ValueError
        elif kind == "port" and len(fields) == 4:
            name, direction, net = fields[1:]
            if direction == "input":
                self.driver.setdefault(net, (None, name))
        else:
            raise ValueError


class Grouping:
    """Group of each instance, from its name or by tracing its nets."""

    def __init__(self, design):
        self.design = design
        self.group = {}
        self.rule = {}
        self.kind = {name: self.kind_of(name) for name in design.power}
        for name in design.boxes:
            self.kind[name] = "box"

        # Macros, ties and named instances. Logic that feeds a macro belongs
        # to the block that holds it, so a macro keeps its block's group for that.
        self.block = {}
        for name, kind in self.kind.items():
            if kind == "macro":
                self.assign(name, MACRO_DATA, "macro")
                self.block[name] = named(name) or MACRO_DATA
            elif kind == "tie":
                self.assign(name, OTHER, "tie")
            elif kind != "box" and named(name):
                self.assign(name, named(name), "name")

        # Clock tree, then logic gates, then buffers and inverters
        for name in self.clock_tree():
            if name not in self.group:
                self.assign(name, CLOCK_TREE, "clock network")
        for name, kind in self.kind.items():
            if kind == "logic" and name not in self.group:
                self.assign(name, *self.logic_group(name))
        for name, kind in self.kind.items():
            if kind == "buffer" and name not in self.group:
                self.assign(name, *self.buffer_group(name))
        for name, kind in self.kind.items():
            if kind != "box" and name not in self.group:
                self.assign(name, OTHER, "untraced")

    def assign(self, name, group, rule):
        self.group[name] = group
        self.rule[name] = rule

    def kind_of(self, name):
        design = self.design
        cell = design.cells.get(name) or ""
        if name in design.clock_part:
            return "macro"
        inputs = design.inputs.get(name, [])
        if any((name, pin) in design.clock_pins for pin, _ in inputs):
            return "clock gate" if CLOCK_GATE_CELL.search(cell) else "register"
        if not inputs:
            return "tie" if TIE_CELL.search(cell) or design.outputs.get(name) else "unconnected"
        if len(inputs) == 1 and len(design.outputs.get(name, [])) <= 1:
            return "buffer"
        return "logic"

    def unnamed(self, name, kinds):
        return self.kind.get(name) in kinds and self.rule.get(name) not in ("name", "clock network")

    def clock_tree(self):
        """Cells both on a path back from a clock pin and on a path on from a port that feeds one."""
        design = self.design
        through = ("buffer", "logic", "clock gate")
        backward, ports = set(), set()
        queue = deque(set(design.clock_pins.values()))
        seen = set(queue)
        while queue:
            net = queue.popleft()
            name, pin = design.driver.get(net, (None, None))
            if name is None:
                if pin is not None:
                    ports.add(net)
                continue
            if self.kind.get(name) not in through or name in backward:
                continue
            backward.add(name)
            for pin, source in design.inputs[name]:
                if self.kind[name] == "clock gate" and (name, pin) not in design.clock_pins:
                    continue
                if source not in seen:
                    seen.add(source)
                    queue.append(source)
        tree = set()
        queue = deque(ports)
        seen = set(ports)
        while queue:
            net = queue.popleft()
            for name, _ in design.loads.get(net, []):
                if name in backward and name not in tree:
                    tree.add(name)
                    for output in design.outputs[name]:
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
        return tree

    def sink(self, name):
        """Group that a load votes for, IGNORED for none, or None to trace on through it."""
        kind = self.kind.get(name)
        if kind == "box":
            return LANE_NETS
        if kind == "macro":
            return self.block[name]
        if kind in ("clock gate", "tie"):
            return IGNORED
        if kind == "register" or self.rule.get(name) == "name":
            return self.group.get(name, IGNORED)
        return None

    def forward(self, name, kinds):
        """Votes of the load pins reached from the outputs of one cell through unnamed cells of some kinds."""
        design = self.design
        votes = Counter()
        queue = deque(design.outputs[name])
        seen = set(queue)
        visited = {name}
        while queue:
            net = queue.popleft()
            for load, _ in design.loads.get(net, []):
                group = self.sink(load)
                if group == IGNORED:
                    continue
                if group is not None:
                    votes[group] += 1
                elif load not in visited and self.unnamed(load, kinds):
                    visited.add(load)
                    for output in design.outputs[load]:
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
                elif load not in visited and load in self.group:
                    votes[self.group[load]] += 1
        return votes

    def backward(self, name, kinds):
        """Votes of the drivers reached back from the inputs of one cell through unnamed cells of some kinds."""
        design = self.design
        votes = Counter()
        queue = deque(net for _, net in design.inputs[name])
        seen = set(queue)
        visited = {name}
        while queue:
            net = queue.popleft()
            driver, _ = design.driver.get(net, (None, None))
            if driver is None or driver in visited:
                continue
            visited.add(driver)
            if self.kind.get(driver) in ("box", "tie"):
                continue
            if self.unnamed(driver, kinds):
                for _, source in design.inputs[driver]:
                    if source not in seen:
                        seen.add(source)
                        queue.append(source)
            elif driver in self.group:
                votes[self.group[driver]] += 1
        return votes

    def logic_group(self, name):
        votes = self.forward(name, ("buffer", "logic"))
        if votes:
            return winner(votes), "logic, loads"
        votes = self.backward(name, ("buffer", "logic"))
        if votes:
            return winner(votes), "logic, drivers"
        return OTHER, "untraced"

    def buffer_group(self, name):
        design = self.design
        loads = self.forward(name, ("buffer",))
        if loads and winner(loads) == LANE_NETS:
            return LANE_NETS, "buffer, lane pins"

        # Back through buffers and inverters to the driving cell
        current = name
        visited = set()
        while True:
            visited.add(current)
            net = design.inputs[current][0][1]
            driver, _ = design.driver.get(net, (None, None))
            if driver is None or self.kind.get(driver) == "box":
                break
            if driver in visited:
                return OTHER, "untraced"
            if self.unnamed(driver, ("buffer",)):
                current = driver
                continue
            if driver in self.group:
                return self.group[driver], "buffer, driver"
            break

        # A port, a lane or nothing drives the chain: take the loads' group
        votes = self.forward(current, ("buffer",))
        votes.pop(LANE_NETS, None)
        if votes:
            return winner(votes), "buffer, loads"
        return OTHER, "untraced"


def named(name):
    for pattern, group in NAMED:
        if re.match(pattern, name):
            return group
    return None


def winner(votes):
    return max(votes.items(), key=lambda item: (item[1], -item[0]))[0]


def split(design, grouping):
    """Power of each group in W, internal, switching, leakage and total, and the count of instances."""
    table = {group: [0.0, 0.0, 0.0, 0.0, 0] for group in GROUPS}
    rules = defaultdict(lambda: [0, 0.0])
    for name, (internal, switching, leakage, total) in design.power.items():
        group = grouping.group[name]
        rules[grouping.rule[name]][0] += 1
        rules[grouping.rule[name]][1] += total
        if grouping.kind[name] == "macro":
            clock = design.clock_part[name]
            if clock > internal * (1 + 1e-6):
                raise Failure(f"{name}: clock part {clock:.6e} W above the macro's internal {internal:.6e} W")
            row = table[MACRO_CLOCK]
            row[0] += clock
            row[3] += clock
            row[4] += 1
            internal -= clock
            total -= clock
        row = table[group]
        row[0] += internal
        row[1] += switching
        row[2] += leakage
        row[3] += total
        row[4] += 1
    return table, rules


def report(args):
    groups = pairs(args.groups, "groups file")
    results = {}
    for path in args.power:
        level, power, _, _ = read_power(path)
        for key, value in power.items():
            results[(level, *key)] = (value, path)

    rows = []
    totals = {}
    for mode, path in groups.items():
        design = Design(path)
        if design.mode != mode:
            raise Failure(f"{path} is of mode {design.mode}, not {mode}")
        key = (design.level, design.scope, design.mode)
        if key not in results:
            raise Failure(f"no power result of {design.level}, {design.scope} in mode {mode}")
        session, session_path = results[key]
        say(f"{mode}: {len(design.power)} instances of {design.level}, {len(design.boxes)} boxes left out")

        grouping = Grouping(design)
        table, rules = split(design, grouping)
        for rule, (count, watts) in sorted(rules.items()):
            say(f"{mode}: {count:6d} instances by {rule}, {1000 * watts:.3f} mW")

        lines = [f"{'':2} {'group':34} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} "
                 f"{'total':>8} {'share':>6}"]
        grand = sum(row[3] for row in table.values())
        for group, (internal, switching, leakage, total, count) in table.items():
            lines.append(f"{group:2d} {GROUPS[group]:34} {count:6d} {1000 * internal:9.3f} "
                         f"{1000 * switching:9.3f} {1000 * leakage:8.3f} {1000 * total:8.3f} "
                         f"{100 * total / grand:5.1f}%")
            rows.append([mode, group, GROUPS[group], count, f"{1000 * internal:.4f}", f"{1000 * switching:.4f}",
                         f"{1000 * leakage:.4f}", f"{1000 * total:.4f}", f"{100 * total / grand:.2f}"])
        sums = [sum(row[index] for row in table.values()) for index in range(4)]
        lines.append(f"{'':2} {'sum':34} {len(design.power):6d} {1000 * sums[0]:9.3f} {1000 * sums[1]:9.3f} "
                     f"{1000 * sums[2]:8.3f} {1000 * sums[3]:8.3f}")
        say(f"{mode}: power at {design.level} in mW")
        for line in lines:
            say(f"{mode}: {line}")

        # Check the sum against this session's total and the power-modes run's
        for what, reference in ((f"this session's total", design.total), (session_path, session)):
            difference = 100.0 * (grand - reference) / reference
            say(f"{mode}: the groups add up to {1000 * grand:.4f} mW, {what} gives {1000 * reference:.4f} mW "
                f"({difference:+.4f}%)")
            if abs(difference) > args.tolerance:
                raise Failure(f"{mode}: the groups add up to {1000 * grand:.4f} mW, {difference:+.4f}% from the "
                              f"{1000 * reference:.4f} mW of {what}, beyond {args.tolerance}%")
        totals[mode] = {group: row[3] for group, row in table.items()}

    if len(totals) > 1:
        modes = list(totals)
        say("by mode, mW")
        say("   " + f"{'group':34}" + "".join(f" {mode:>8}" for mode in modes))
        for group in GROUPS:
            say(f"{group:2d} {GROUPS[group]:34}" + "".join(f" {1000 * totals[mode][group]:8.3f}" for mode in modes))
        say("   " + f"{'sum':34}" + "".join(f" {1000 * sum(totals[mode].values()):8.3f}" for mode in modes))

    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["mode", "group", "name", "instances", "internal_mw", "switching_mw", "leakage_mw",
                             "total_mw", "share_pct"])
            writer.writerows(rows)
    say(f"PASS, {len(totals)} modes in {args.csv or 'the lines above'}")


def main():
    parser = argparse.ArgumentParser(description="Power of the top by group")
    parser.add_argument("--groups", nargs="+", metavar="MODE=FILE", required=True)
    parser.add_argument("--power", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=0.1)
    parser.add_argument("--csv")
    args = parser.parse_args()
    try:
        report(args)
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
