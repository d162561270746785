#!/usr/bin/env python3
"""Hand-off views against the sign-off"""

import argparse
import hashlib
import json
import re
import sys
from collections import Counter
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
PS_PER_NS = 1000.0

# Tolerances
# The lane's views come from the flow's extraction, which the top is built
# from, and the sign-off extracts the layout afresh. On the lane that moved
# single port paths by up to 8.5 ps, while the Liberty views followed the
# flow's own timing to 2 ps, so a port may differ by 10 ps. The top's views
# carry the sign-off's own extraction, and its worst slacks keep the same
# 10 ps. The top's SDC views name the reference pins nearest the mean at SS,
# where the sign-off picks them at each corner.
PORT_TOLERANCE = 10.0
TOP_TOLERANCE = 10.0
# The view's clock window spans every clock pin at nominal delay, the lockup
# latches and the SRAMs' clock pins included, which the sign-off's register
# list leaves out. It must hold the registers, and neither end may lie further
# outside them than 10% of the clk_core period, in the test modes too, where
# tck takes the same tree.
CLOCK_WINDOW_PCT = 10.0

failures = []


def fail(message):
    failures.append(message)
    print(f"views-check: FAIL {message}")


def stop(message):
    print(f"views-check: FAIL {message}")
    sys.exit(1)


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        stop(f"missing {what} {path}")
    return path.read_text()


# ---------------------------------------------------------------- views

# A clock pin's own groups, which time no path through a port
CLOCK_PIN_ARCS = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")


def liberty_cell(path, cell):
    """Pins of a Liberty cell with their directions, its clock tree tables and
    the pins that some timing arc starts or ends at."""
    text = read_text(path, "Liberty view")
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        stop(f"{path} has no cell {cell}")
    body = text[start:]
    pins = {}
    clock_tree = {}
    timed = set()
    for match in re.finditer(r'\n( {4}| {6})pin\("([^"]+)"\) \{\n(.*?)\n\1\}(?=\n)', body, re.S):
        _, name, block = match.groups()
        direction = re.search(r"direction : (\w+);", block)
        if not direction:
            stop(f"{path}: pin {name} has no direction")
        pins[name] = direction.group(1)
        # A group without a type is combinational.
        for group in block.split("timing() {")[1:]:
            kind = re.search(r"timing_type : (\w+);", group)
            if kind and kind.group(1) in CLOCK_PIN_ARCS:
                continue
            related = re.search(r'related_pin : "([^"]+)";', group)
            if not related:
                stop(f"{path}: an arc of {name} has no related pin")
            timed.update((name, related.group(1)))
        for arc in re.finditer(r"timing_type : (min|max)_clock_tree_path;(.*?)\n      \}", block, re.S):
            kind, tables = arc.groups()
            rise = re.search(r"cell_rise\(\w+\) \{\s*(?:index_1\(\"([^\"]+)\"\);\s*)?values\(\"([^\"]+)\"\)", tables)
            if not rise:
                stop(f"{path}: {kind}_clock_tree_path of {name} has no cell_rise table")
            index = rise.group(1)
            if index is None:
                template = re.search(r"cell_rise\((\w+)\)", tables).group(1)
                found = re.search(rf"lu_table_template\({template}\) \{{.*?index_1\(\"([^\"]+)\"\)", text, re.S)
                if not found:
                    stop(f"{path}: no template {template}")
                index = found.group(1)
            slews = [float(value) for value in index.split(",")]
            values = [float(value) for value in rise.group(2).split(",")]
            clock_tree.setdefault(name, {})[kind] = (slews, values)
    if not pins:
        stop(f"{path}: no pins read in cell {cell}")
    return pins, clock_tree, timed


def interpolate(points, values, x):
    if x <= points[0]:
        low = 0
    elif x >= points[-1]:
        low = len(points) - 2
    else:
        low = max(i for i in range(len(points) - 1) if points[i] <= x)
    x0, x1 = points[low], points[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)


def verilog_ports(path, module):
    """Bit-level ports of a module with their directions."""
    text = read_text(path, "netlist")
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if not start:
        stop(f"{path} has no module {module}")
    header_end = text.find(";", start.end())
    ports = {}
    position = header_end + 1
    for line in text[position:].splitlines():
        declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
        if declaration:
            direction, high, low, name = declaration.groups()
            if high is None:
                ports[name] = direction
            else:
                high, low = int(high), int(low)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
        elif line.strip() and not line.strip().startswith(("wire", "//")):
            break
    if not ports:
        stop(f"{path}: no ports read in module {module}")
    return ports


def lef_pins(path, macro):
    text = read_text(path, "abstract")
    start = re.search(rf"^MACRO {re.escape(macro)}\s*$", text, re.M)
    if not start:
        stop(f"{path} has no macro {macro}")
    end = re.search(rf"^END {re.escape(macro)}\s*$", text[start.end():], re.M)
    if not end:
        stop(f"{path}: macro {macro} never ends")
    body = text[start.end(): start.end() + end.start()]
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        name, block = match.groups()
        use = re.search(r"USE (\w+)", block)
        direction = re.search(r"DIRECTION (\w+)", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins[name] = direction.group(1).lower() if direction else "none"
    return pins


def order_pins(path):
    pins = {}
    for line in read_text(path, "pin order").splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7:
            stop(f"{path}: unread line {line}")
        pins[fields[2]] = fields[3]
    return pins


def compare_pin_sets(level, reference_name, reference, others):
    for name, pins in others.items():
        missing = sorted(set(reference) - set(pins))
        extra = sorted(set(pins) - set(reference))
        wrong = sorted(pin for pin in set(reference) & set(pins) if pins[pin] != reference[pin])
        if missing or extra or wrong:
            fail(f"{level}: {name} and {reference_name} differ: {len(missing)} pins missing (first {missing[:1]}), "
                 f"{len(extra)} extra (first {extra[:1]}), {len(wrong)} with another direction (first {wrong[:1]})")
    print(f"views-check: {level} pins agree in {reference_name} and {', '.join(others)} ({len(reference)} signal pins)")


def view_lib(level, mode, corner):
    """File name of a Liberty view; the shaped mode's carries no mode."""
    return f"{level}_{corner}.lib" if mode == "shaped" else f"{level}_{mode}_{corner}.lib"


def check_pins(views, level, modes, corners):
    netlist = verilog_ports(views / f"{level}.v", level)
    others = {}
    for mode in modes:
        for corner in corners:
            pins, _, _ = liberty_cell(views / view_lib(level, mode, corner), level)
            others[view_lib(level, mode, corner)] = pins
    others[f"{level}.lef"] = lef_pins(views / f"{level}.lef", level)
    others[f"{level}.pins"] = order_pins(views / f"{level}.pins")
    compare_pin_sets(level, f"{level}.v", netlist, others)
    return netlist


# ---------------------------------------------------------------- sign-off reports

def signoff_report(path):
    path = Path(path)
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        stop(f"{path} is not complete: {error}")
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            stop(f"{path} has no {key}")
    return report


def same_layout(out, level, views, report, path):
    """The views' stream against the one that the sign-off read."""
    recorded = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(f"/{level}/{level}.gds")]
    if len(recorded) != 1:
        stop(f"{path} records no stream of {level}")
    digest = hashlib.sha256((views / f"{level}.gds").read_bytes()).hexdigest()
    if digest != recorded[0]:
        fail(f"{level}: {level}.gds is not the stream that the sign-off read ({path})")
    out.append(f"{level}: {level}.gds is {'the' if digest == recorded[0] else 'NOT the'} stream that the "
               f"sign-off read (sha256 {digest[:12]})")


def slack_items(report, path):
    """Slack items of the sign-off's slack check, in ps, by kind/mode/corner."""
    check = report["checks"].get("slack")
    if not check or not check.get("items"):
        stop(f"{path} has no slack items")
    items = {}
    for item in check["items"]:
        match = re.match(r"(-?[\d.]+(?:e-?\d+)?) ns", item.get("text", ""))
        if match:
            items[item["name"]] = float(match.group(1)) * PS_PER_NS
    return items


def report_lines(path, what):
    return read_text(path, what).splitlines()


def reference_arrival(path, external):
    """Arrival at the reference pin that a port delay counts from, and its pin."""
    lines = report_lines(path, "timing report")
    for number, line in enumerate(lines):
        if line.strip().endswith(external) and number > 0:
            previous = lines[number - 1].split()
            # slew, delay, time, edge, pin, (cell)
            if len(previous) >= 5 and previous[3] in ("^", "v"):
                return float(previous[2]) * PS_PER_NS, previous[4]
    stop(f"{path} has no path with an {external}")


def clock_port(path, port):
    """Slew and driver delay at the clock port on the first path of a report."""
    for line in report_lines(path, "timing report"):
        fields = line.split()
        if fields[-2:] == [port, "(in)"]:
            return float(fields[2]) * PS_PER_NS, float(fields[3]) * PS_PER_NS
    stop(f"{path} has no clock port line for {port}")


def sta_table(path):
    """Sign-off's table of slacks and sinks for one mode and corner."""
    slacks = []
    sinks = []
    reference = None
    for line in report_lines(path, "sign-off timing table"):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                stop(f"{path}: unread slack line {line[:80]}")
            side, kind, _, value, end, start = fields[1:]
            slacks.append((side, kind, float(value) * PS_PER_NS, end, start))
        elif fields[0] == "sink":
            sinks.append(float(fields[3]) * PS_PER_NS)
        elif fields[0] == "reference":
            reference = (fields[1], fields[2], float(fields[3]) * PS_PER_NS)
    if not slacks or not sinks or reference is None:
        stop(f"{path} has no slack, sink or reference lines")
    return slacks, sinks, reference


# ---------------------------------------------------------------- constraints

def sdc_commands(path):
    text = read_text(path, "constraints")
    text = text.replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


# Times in the sign-off's constraints are in ns, the views' in ps
TIME_COMMANDS = ("set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_clock_latency",
                 "set_clock_transition", "set_clock_uncertainty", "set_max_transition")
TIME_FLAGS = ("-period", "-setup", "-hold", "-input_transition_rise", "-input_transition_fall")


def normal_command(command, scale):
    """A command with its times in ps and without its reference pin."""
    command = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\] ", "", command)
    words = []
    previous = None
    for word in re.findall(r"\{[^}]*\}|[^\s\[\]]+|[\[\]]", command):
        try:
            value = float(word)
        except ValueError:
            words.append(word)
        else:
            if command.startswith(TIME_COMMANDS) or previous in TIME_FLAGS:
                value *= scale
            words.append(f"{value:.3f}")
        previous = word
    return " ".join(words)


def reference_pins(commands):
    return {re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", command).group(1)
            for command in commands if "-reference_pin" in command}


def compare_sdc(out, level, modes, views, signoff):
    """Each mode's SDC view against the constraints that the sign-off read at SS."""
    out.append(f"{level}: SDC views against the sign-off's constraints at SS (reference pins aside)")
    out.append("")
    out.append(f"{'mode':8} {'commands':>8} {'view only':>9} {'sign-off only':>13}  verdict")
    pins = []
    for mode in modes:
        view = sdc_commands(views / f"{level}_{mode}.sdc")
        effective = sdc_commands(signoff / "timing" / mode / "SS" / "effective.sdc")
        view_set = Counter(normal_command(command, 1.0) for command in view if not command.startswith("current_design"))
        signoff_set = Counter(normal_command(command, PS_PER_NS) for command in effective
                              if not command.startswith("current_design"))
        view_only = view_set - signoff_set
        signoff_only = signoff_set - view_set
        verdict = "PASS"
        if view_only or signoff_only:
            verdict = "FAIL"
            first = next(iter(view_only or signoff_only))
            fail(f"{level} {mode}: the SDC view and the sign-off's constraints differ in "
                 f"{sum(view_only.values())} and {sum(signoff_only.values())} commands, first {first[:120]}")
        pins.append(f"{mode}: {', '.join(sorted(reference_pins(view)))} in the view, "
                    f"{', '.join(sorted(reference_pins(effective)))} at the sign-off")
        out.append(f"{mode:8} {sum(view_set.values()):8} {sum(view_only.values()):9} {sum(signoff_only.values()):13}  {verdict}")
    out.append("")
    out.append("Reference pins at SS")
    out.extend(f"  {line}" for line in pins)
    out.append("")


# ---------------------------------------------------------------- lane wrapper

def lane_constraints(effective, reference_late, reference_early, reference_pin):
    """The sign-off's constraints of the lane, in ps, with each port delay
    counted from the reference pin's arrival."""
    lines = ["# Sign-off constraints of ess_lane for its timing view, in ps",
             f"# written by flow/views_check.py from {effective}"]
    for command in sdc_commands(effective):
        words = command.split()
        name = words[0]
        if name == "current_design":
            continue
        if name == "create_clock":
            match = re.match(r"create_clock -name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]$", command)
            if not match:
                stop(f"{effective}: unread clock {command[:80]}")
            clock, period, port = match.groups()
            lines.append(f"create_clock -name {clock} -period {float(period) * PS_PER_NS:.3f} [get_ports {{{port}}}]")
        elif name == "set_clock_uncertainty":
            match = re.match(r"set_clock_uncertainty (-setup|-hold) ([\d.]+) (\S+)$", command)
            if not match:
                stop(f"{effective}: unread uncertainty {command[:80]}")
            lines.append(f"set_clock_uncertainty {match.group(1)} {float(match.group(2)) * PS_PER_NS:.3f} {match.group(3)}")
        elif name in ("set_propagated_clock", "set_case_analysis", "set_load", "set_false_path"):
            lines.append(command)
        elif name == "set_driving_cell":
            lines.append(re.sub(r"-input_transition_(rise|fall) ([\d.]+)",
                                lambda m: f"-input_transition_{m.group(1)} {float(m.group(2)) * PS_PER_NS:.3f}", command))
        elif name == "set_timing_derate":
            # The SRAMs' derates name cells inside the lane, which the view holds.
            if "get_lib_cells" in command:
                continue
            lines.append(command)
        elif name in ("set_input_delay", "set_output_delay"):
            match = re.match(rf"{name} ([-\d.]+) -clock \[get_clocks \{{(\S+)\}}\] (-min|-max) -add_delay "
                             r"-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$", command)
            if not match:
                stop(f"{effective}: unread port delay {command[:100]}")
            value, clock, side, pin, port = match.groups()
            if pin != reference_pin:
                stop(f"{effective}: {port} counts from {pin}, the reports from {reference_pin}")
            value = float(value) * PS_PER_NS
            # The sign-off counts both launch and capture from the reference
            # pin's late arrival on the setup side and its early one on the
            # hold side, with no reconvergence credit.
            arrival = reference_late if side == "-max" else reference_early
            value += arrival if name == "set_input_delay" else -arrival
            lines.append(f"{name} {value:.3f} -clock {clock} {side} -add_delay [get_ports {{{port}}}]")
        else:
            stop(f"{effective}: unread command {command[:80]}")
    return "\n".join(lines) + "\n"


def wrapper_netlist(ports):
    buses = {}
    for name, direction in ports.items():
        match = re.match(r"(.+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = ["// Timing view of ess_lane in a wrapper, written by flow/views_check.py",
             f"module ess_lane_wrapper ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines.append(f"  ess_lane u_lane ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prepare(args):
    views = Path(args.views)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    signoff = Path(args.lane_signoff)

    netlist = check_pins(views, "ess_lane", args.lane_view_modes, args.corners)
    if args.top_signoff:
        check_pins(views, "ess_top", args.top_modes, args.corners)
    (work / "lane_wrapper.v").write_text(wrapper_netlist(netlist))

    for mode in args.lane_view_modes:
        for corner in args.corners:
            folder = signoff / "timing" / mode / corner.upper()
            late, late_pin = reference_arrival(folder / "setup.rpt", "input external delay")
            early, early_pin = reference_arrival(folder / "hold.rpt", "input external delay")
            if late_pin != early_pin:
                stop(f"{folder}: setup counts from {late_pin}, hold from {early_pin}")
            constraints = lane_constraints(folder / "effective.sdc", late, early, late_pin)
            (work / f"lane_{mode}_{corner}.sdc").write_text(constraints)
            print(f"views-check: lane {mode} {corner} constraints from {folder}, reference {late_pin} "
                  f"at {early:.1f} ps early and {late:.1f} ps late")
    if failures:
        sys.exit(1)


# ---------------------------------------------------------------- comparison

def session_table(path, fields=4):
    rows = {}
    for line in report_lines(path, "session table"):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if len(words) != fields:
            stop(f"{path}: unread line {line[:80]}")
        rows[tuple(words[:-1])] = None if words[-1] == "-" else float(words[-1])
    if not rows:
        stop(f"{path} is empty")
    return rows


def compare_lane(args, out):
    views = Path(args.views)
    work = Path(args.work)
    signoff = Path(args.lane_signoff)
    report = signoff_report(signoff / "report.json")
    same_layout(out, "ess_lane", views, report, signoff / "report.json")
    out.append("")
    figures = report["figures"]
    period = figures.get("period_clk_core_ns")
    if period is None:
        stop(f"{signoff / 'report.json'} has no period_clk_core_ns")
    window_limit = CLOCK_WINDOW_PCT / 100 * period * PS_PER_NS

    out.append(f"Lane: clock insertion of the Liberty views against the sign-off (ps, at the clk_core pin, "
               f"each end at most {window_limit:.1f} ps outside the registers)")
    out.append("")
    out.append(f"{'mode':8} {'corner':6} {'slew':>6} {'driver':>6} {'lib min':>8} {'first':>8} {'mean':>8} {'last':>8} "
               f"{'lib max':>8} {'early':>6} {'late':>6}  verdict")
    lane_ports = {}
    for mode in args.lane_view_modes:
        for corner in args.corners:
            folder = signoff / "timing" / mode / corner.upper()
            name = view_lib("ess_lane", mode, corner)
            _, clock_tree, _ = liberty_cell(views / name, "ess_lane")
            if "clk_core" not in clock_tree or set(clock_tree["clk_core"]) != {"min", "max"}:
                stop(f"{name} has no min and max clock tree path on clk_core")
            slacks, sinks, (clock, _, _) = sta_table(folder / "sta.tsv")
            key = f"clock_arrival_{clock}_{mode}_{corner.upper()}_ns"
            mean_figure = figures.get(key)
            if mean_figure is None:
                stop(f"{signoff / 'report.json'} has no {key}")
            late_slew, late_driver = clock_port(folder / "setup.rpt", "clk_core")
            early_slew, early_driver = clock_port(folder / "hold.rpt", "clk_core")
            slew = (late_slew + early_slew) / 2
            driver = (late_driver + early_driver) / 2
            # The sign-off's arrivals count from the clock driver's input, the
            # view's from the pin.
            first = min(sinks) - driver
            last = max(sinks) - driver
            mean = mean_figure * PS_PER_NS - driver
            lib_min = interpolate(*clock_tree["clk_core"]["min"], slew)
            lib_max = interpolate(*clock_tree["clk_core"]["max"], slew)
            early = first - lib_min
            late = lib_max - last
            verdict = "PASS"
            # 1 ps covers the reports' rounding and the driver's delay, taken
            # as the mean of its early and late values.
            if not (lib_min <= mean <= lib_max) or early < -1.0 or late < -1.0:
                verdict = "FAIL"
                fail(f"lane {corner} {mode}: the view's clock window {lib_min:.1f} to {lib_max:.1f} ps does not "
                     f"hold the sign-off's registers ({first:.1f} to {last:.1f} ps, mean {mean:.1f})")
            elif early > window_limit or late > window_limit:
                verdict = "FAIL"
                fail(f"lane {corner} {mode}: the view's clock window {lib_min:.1f} to {lib_max:.1f} ps lies "
                     f"{max(early, late):.1f} ps outside the sign-off's registers (limit {window_limit:.1f})")
            out.append(f"{mode:8} {corner:6} {slew:6.1f} {driver:6.1f} {lib_min:8.1f} {first:8.1f} {mean:8.1f} "
                       f"{last:8.1f} {lib_max:8.1f} {early:6.1f} {late:6.1f}  {verdict}")
            lane_ports[(mode, corner)] = (slacks, session_table(work / f"lane_{corner}" / f"ports_{mode}.txt"))

    out.append("")
    out.append(f"Lane: port slack through the Liberty views against the sign-off (ps, "
               f"tolerance {PORT_TOLERANCE:.0f} ps)")
    out.append("")
    out.append(f"{'mode':8} {'corner':6} {'check':12} {'ports':>5} {'worst port':18} {'view':>7} {'sign-off':>8} "
               f"{'diff':>6}  {'largest diff':18} {'view':>7} {'sign-off':>8} {'diff':>6}  verdict")
    groups = (("input setup", "in", "max", ("setup", "recovery")),
              ("input hold", "in", "min", ("hold", "removal")),
              ("output setup", "out", "max", ("output setup",)),
              ("output hold", "out", "min", ("output hold",)))
    for (mode, corner), (slacks, session) in lane_ports.items():
        for title, direction, side, kinds in groups:
            # The sign-off lists the worst path of each end with its start, so
            # an input's figure is the least over the ends whose worst path it
            # starts, and an output's is that of its own end.
            signoff_ports = {}
            for signoff_side, kind, value, end, start in slacks:
                if signoff_side != side or kind not in kinds:
                    continue
                port = start if direction == "in" else end
                if (direction, port, side) not in session:
                    continue
                signoff_ports[port] = min(value, signoff_ports.get(port, float("inf")))
            compared = []
            for port, signoff_value in signoff_ports.items():
                view_value = session[(direction, port, side)]
                if view_value is None:
                    fail(f"lane {corner} {mode}: {title} of {port} is timed at the sign-off and not through the view")
                    continue
                compared.append((port, view_value, signoff_value, view_value - signoff_value))
            if not compared:
                fail(f"lane {corner} {mode}: no {title} figure to compare")
                out.append(f"{mode:8} {corner:6} {title:12} {0:5}  FAIL")
                continue
            worst = min(compared, key=lambda row: row[2])
            largest = max(compared, key=lambda row: abs(row[3]))
            verdict = "PASS"
            if abs(largest[3]) > PORT_TOLERANCE:
                verdict = "FAIL"
                fail(f"lane {corner} {mode}: {title} of {largest[0]} is {largest[1]:.1f} ps through the view "
                     f"and {largest[2]:.1f} ps at the sign-off")
            out.append(f"{mode:8} {corner:6} {title:12} {len(compared):5} {worst[0]:18} {worst[1]:7.1f} "
                       f"{worst[2]:8.1f} {worst[3]:6.1f}  {largest[0]:18} {largest[1]:7.1f} {largest[2]:8.1f} "
                       f"{largest[3]:6.1f}  {verdict}")
    out.append("")


def compare_arcs(out, level, modes, corners, views, signoff):
    """Every port that the sign-off times in a mode carries an arc in that
    mode's Liberty view."""
    ports = verilog_ports(views / f"{level}.v", level)
    out.append(f"{level}: ports that the sign-off times against the arcs of each mode's Liberty view")
    out.append("")
    out.append(f"{'mode':8} {'corner':6} {'view':28} {'timed':>6} {'no arc':>6}  verdict")
    for mode in modes:
        for corner in corners:
            name = view_lib(level, mode, corner)
            _, _, arcs = liberty_cell(views / name, level)
            slacks, _, _ = sta_table(signoff / "timing" / mode / corner.upper() / "sta.tsv")
            timed = {pin for _, _, _, end, start in slacks for pin in (end, start) if pin in ports}
            missing = sorted(timed - arcs)
            for port in missing:
                fail(f"{level} {mode} {corner}: {port} is timed at the sign-off and has no arc in {name}")
            verdict = "FAIL" if missing else "PASS"
            out.append(f"{mode:8} {corner:6} {name:28} {len(timed):6} {len(missing):6}  {verdict}")
    out.append("")


def compare_top(args, out):
    work = Path(args.work)
    signoff = Path(args.top_signoff)
    report = signoff_report(signoff / "report.json")
    same_layout(out, "ess_top", Path(args.views), report, signoff / "report.json")
    out.append("")
    items = slack_items(report, signoff / "report.json")
    out.append(f"Top: worst slack with the SDC views, final netlist and SPEF against the sign-off "
               f"(ps, tolerance {TOP_TOLERANCE:.0f} ps)")
    out.append("")
    out.append(f"{'mode':8} {'corner':6} {'setup':>8} {'sign-off':>8} {'diff':>6}  {'hold':>8} {'sign-off':>8} "
               f"{'diff':>6}  verdict")
    sides = (("max", ("setup", "output_setup", "recovery")), ("min", ("hold", "output_hold", "removal")))
    for mode in args.top_modes:
        for corner in args.corners:
            session = session_table(work / f"top_{corner}" / f"{mode}.txt", fields=2)
            row = f"{mode:8} {corner:6}"
            verdict = "PASS"
            for side, kinds in sides:
                found = [items[f"{kind}/{mode}/{corner.upper()}"] for kind in kinds
                         if f"{kind}/{mode}/{corner.upper()}" in items]
                if not found:
                    stop(f"{signoff / 'report.json'} has no {side} slack item of {mode} at {corner.upper()}")
                signoff_value = min(found)
                if session.get((side,)) is None:
                    fail(f"top {mode} {corner}: no {side} slack in the session")
                    row += f" {'-':>8} {signoff_value:8.1f} {'-':>6} "
                    verdict = "FAIL"
                    continue
                value = session[(side,)]
                difference = value - signoff_value
                if abs(difference) > TOP_TOLERANCE:
                    verdict = "FAIL"
                    fail(f"top {mode} {corner}: {'setup' if side == 'max' else 'hold'} slack {value:.1f} ps "
                         f"with the views and {signoff_value:.1f} ps at the sign-off")
                row += f" {value:8.1f} {signoff_value:8.1f} {difference:6.1f} "
            out.append(f"{row} {verdict}")
    out.append("")


def compare(args):
    out = []
    views = Path(args.views)
    compare_lane(args, out)
    compare_arcs(out, "ess_lane", args.lane_view_modes, args.corners, views, Path(args.lane_signoff))
    if args.lane_modes:
        compare_sdc(out, "ess_lane", args.lane_modes, views, Path(args.lane_signoff))
    if args.top_signoff:
        compare_sdc(out, "ess_top", args.top_modes, views, Path(args.top_signoff))
        compare_top(args, out)
        compare_arcs(out, "ess_top", args.top_modes, args.corners, views, Path(args.top_signoff))
    Path(args.summary).write_text("\n".join(out) + "\n")
    print("\n".join(out))
    if failures:
        print(f"views-check: FAIL, {len(failures)} mismatches (summary {args.summary})")
        sys.exit(1)
    print(f"views-check: PASS (summary {args.summary})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("prepare", "compare"))
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lane-signoff", required=True)
    parser.add_argument("--top-signoff", help="the top's sign-off folder; without it the top is left out")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--lane-modes", nargs="*", default=["shaped", "shift", "capture"],
                        help="modes whose SDC views of the lane are compared")
    parser.add_argument("--lane-view-modes", nargs="+", default=["shaped", "shift", "capture"],
                        help="modes whose Liberty views of the lane are timed and compared")
    parser.add_argument("--top-modes", nargs="+", default=["shaped", "bypass", "shift", "capture"])
    parser.add_argument("--summary")
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
    else:
        if not args.summary:
            parser.error("compare needs --summary")
        compare(args)


if __name__ == "__main__":
    main()
