#!/usr/bin/env python3
# Scan input independence in functional mode

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HELD = ("test_mode", "scan_en")
SCAN_PREFIX = "scan_in"

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--box", action="append", default=[], metavar="MODULE=NETLIST")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=1800)
args = parser.parse_args()

tag = f"scan-independence: {args.top} {args.netlist}"


def fail(reason):
    print(f"{tag} FAIL {reason}")
    sys.exit(1)


def skip_escaped(text, position):
    while position < len(text) and not text[position].isspace():
        position += 1
    return position


def module_span(text, name):
    match = re.search(r"^\s*module\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        return None
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, match.end())
    if not end:
        return None
    return match.start(), end.end()


def ports_of(text, name):
    span = module_span(text, name)
    if span is None:
        fail(f"no module {name}")
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
    for match in declaration.finditer(text, span[0], span[1]):
        direction, msb, lsb, names = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
        for port in names.split(","):
            ports.append((direction, msb, lsb, width, port.strip()))
    if not ports:
        fail(f"no port declarations in module {name}")
    return ports


def connection_end(text, position):
    # Return the index of the parenthesis that closes the one before position.
    depth = 1
    while position < len(text):
        char = text[position]
        if char == "\\":
            position = skip_escaped(text, position)
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    fail("unbalanced parentheses in an instance")


def rewrite_instances(text, module, values):
    # Replace the named pin connections of every instance of module.
    header = re.compile(r"(?<![\w$\\.])" + re.escape(module) + r"\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    pieces = []
    done = 0
    instances = []
    for match in header.finditer(text):
        if match.start() < done:
            continue
        instances.append(match.group(1))
        close = connection_end(text, match.end())
        body = text[match.end():close]
        for pin, value in values.items():
            pin_match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", body)
            if not pin_match:
                fail(f"instance {match.group(1)} has no pin {pin}")
            pin_close = connection_end(body, pin_match.end())
            body = body[:pin_match.end()] + value + body[pin_close:]
        pieces.append(text[done:match.end()])
        pieces.append(body)
        done = close
    pieces.append(text[done:])
    return "".join(pieces), instances


def zero(width):
    return f"{width}'b0"


def declaration_line(direction, msb, lsb, port):
    if msb is None:
        return f"  {direction} {port};"
    return f"  {direction} [{msb}:{lsb}] {port};"


# read the netlist and its ports
for path in [args.netlist] + args.lib + [box.partition("=")[2] for box in args.box]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
if not args.lib:
    fail("no library given")
with open(args.netlist) as handle:
    netlist = handle.read()
ports = ports_of(netlist, args.top)
inputs = {port[4] for port in ports if port[0] == "input"}
scan_inputs = [port for port in ports if port[0] == "input" and port[4].startswith(SCAN_PREFIX)]
for held in HELD:
    if held not in inputs:
        fail(f"no input {held}")
if not scan_inputs:
    fail(f"no input {SCAN_PREFIX}*")
for clock in args.clock:
    if clock not in inputs:
        fail(f"no clock input {clock}")
print(f"{tag}: {len(ports)} ports, held to 0: {' '.join(HELD)}, "
      f"scan inputs: {' '.join(f'{port[4]}[{port[3]}]' for port in scan_inputs)}")

# rename the level and cut the boxes' scan inputs in both copies
core = args.top + "_core"
span = module_span(netlist, args.top)
renamed = netlist[:span[0]] + re.sub(r"module\s+" + re.escape(args.top), "module " + core,
                                     netlist[span[0]:span[1]], count=1) + netlist[span[1]:]
box_text = ""
golden_core = candidate_core = renamed
for box in args.box:
    module, _, source = box.partition("=")
    with open(source) as handle:
        box_ports = ports_of(handle.read(), module)
    box_names = {port[4] for port in box_ports}
    for held in HELD:
        if held not in box_names:
            fail(f"box {module} has no input {held}")
    cut = {port[4]: zero(port[3]) for port in box_ports
           if port[0] == "input" and port[4].startswith(SCAN_PREFIX)}
    if not cut:
        fail(f"box {module} has no input {SCAN_PREFIX}*")
    # The candidate keeps the test controls that it drives into each box and
    # the golden ties them to 0, so the proof also shows that they stay at 0.
    candidate_core, instances = rewrite_instances(candidate_core, module, cut)
    golden_core, _ = rewrite_instances(golden_core, module, dict(cut, **{held: "1'b0" for held in HELD}))
    if not instances:
        fail(f"no instance of box {module}")
    print(f"{tag}: box {module} ({len(instances)} instances), inputs tied to 0 in both: "
          f"{' '.join(sorted(cut))}, held to 0 in the golden: {' '.join(HELD)}")
    box_text += "(* blackbox *)\nmodule " + module + "(" + ", ".join(port[4] for port in box_ports) + ");\n"
    box_text += "\n".join(declaration_line(port[0], port[1], port[2], port[4]) for port in box_ports)
    box_text += "\nendmodule\n"


def wrapper(tied):
    lines = [f"module {args.top}(" + ", ".join(port[4] for port in ports) + ");"]
    lines += [declaration_line(port[0], port[1], port[2], port[4]) for port in ports]
    connections = []
    for port in ports:
        value = zero(port[3]) if tied and port in scan_inputs else port[4]
        connections.append(f"    .{port[4]}({value})")
    lines.append(f"  {core} u_core (\n" + ",\n".join(connections) + "\n  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# write both designs below the real work folder
# The checker refuses inputs in its own folder and paths through links.
os.makedirs(args.work, exist_ok=True)
work = os.path.realpath(args.work)
for old in ("in", "job.yaml", "report.json", "eqcheck.log", "run.log"):
    path = os.path.join(work, old)
    if os.path.isdir(path):
        shutil.rmtree(path)
    elif os.path.exists(path):
        os.remove(path)
os.makedirs(os.path.join(work, "in"))
with open(os.path.join(work, "in", "golden.v"), "w") as handle:
    handle.write(golden_core + "\n" + wrapper(True))
with open(os.path.join(work, "in", "candidate.v"), "w") as handle:
    handle.write(candidate_core + "\n" + wrapper(False))
golden_files = ["in/golden.v"]
candidate_files = ["in/candidate.v"]
if box_text:
    with open(os.path.join(work, "in", "boxes.v"), "w") as handle:
        handle.write(box_text)
    golden_files.append("in/boxes.v")
    candidate_files.append("in/boxes.v")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# write the job
# Registers pair by name and are compared pin by pin from any state, so a pass
# holds in every state and not only in the reachable ones.
job = [
    "input_paths:",
    f"  - {quoted(golden_files)}",
    f"  - {quoted(candidate_files)}",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
    "registers: paired",
    "mode: strict",
    "constants: {" + ", ".join(f"{held}: 0" for held in HELD) + "}",
    f"clock: {quoted(args.clock)}",
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.budget}",
]
with open(os.path.join(work, "job.yaml"), "w") as handle:
    handle.write("\n".join(job) + "\n")

# run the proof
command = os.environ.get("EQUIV", "eqcheck").split() + ["--config", "job.yaml"]
print(f"{tag}: proof in {work}")
start = time.monotonic()
limit = args.budget + 120
try:
    with open(os.path.join(work, "run.log"), "w") as log:
        process = subprocess.Popen(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"no answer within {limit} s")
except OSError as error:
    fail(f"the checker did not start: {error}")
seconds = time.monotonic() - start
with open(os.path.join(work, "run.log")) as log:
    run_log = log.read()
verdicts = re.findall(r"Verdict: (.*)", run_log)
if not verdicts:
    print("\n".join(run_log.splitlines()[-20:]))
    fail(f"no verdict line (exit {status}) after {seconds:.0f} s")
print(f"{tag}: verdict after {seconds:.0f} s: {verdicts[-1]}")

# read the report
try:
    with open(os.path.join(work, "report.json")) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"no readable report: {error}")
if report.get("exit_code") != status:
    fail(f"the report's exit code {report.get('exit_code')} is not the checker's {status}")

# judge
# Only exit 0 is a proof and only exit 1 a dependence; 2 and above fail too.
if status == 1:
    for difference in report.get("comparison", {}).get("differences", []):
        print(f"{tag}: differs at {difference.get('candidate')}")
    fail(f"a register, output or box pin depends on {SCAN_PREFIX}*, or a box's test control is not 0, "
         f"with {' and '.join(HELD)} at 0")
if status != 0:
    fail(f"undecided (exit {status}): {report.get('why') or verdicts[-1]}")
claim = report.get("claim", "")
held_claim = ", ".join(f"{held}=0" for held in HELD)
for words in ("mode strict", "register by register", held_claim):
    if words not in claim:
        fail(f"the pass does not claim {words}: {claim}")
comparison = report.get("comparison", {})
if not comparison.get("compare_points_compared") or \
        comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
    fail(f"not every compare point was compared: {comparison}")
registers = []
for design in report.get("designs", []):
    points = design.get("compare_points", {})
    left = {key: points.get(key) for key in ("one_sided", "open", "broken", "agreed_open")}
    left.update(points.get("skipped", {}))
    if any(left.values()):
        fail(f"compare points left out in the {design.get('role')}: {left}")
    registers.append(design.get("free_variables", {}).get("sequential_outputs"))
counted = report.get("counted", {})
if len(registers) != 2 or len(set(registers)) != 1 or not registers[0]:
    fail(f"registers do not pair: {registers}")
print(f"{tag}: {registers[0]} registers, {points.get('sequential_inputs')} register pins, "
      f"{counted.get('outputs_compared')} output bits and {counted.get('box_pins_compared')} box pins compared")
print(f"{tag} PASS in {seconds:.0f} s")
