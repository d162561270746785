#!/usr/bin/env python3
"""Renamed copy of a released top's RTL, to run beside the working tree's."""

import argparse
import os
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.MULTILINE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def read_list(source, listing):
    """Files of a file list, without comments and blank lines."""
    files = []
    with open(os.path.join(source, listing)) as handle:
        for line in handle:
            line = re.sub(r"#.*|//.*", "", line).strip()
            if line:
                files.append(line)
    return files


def split_units(text):
    """Each module or package of a file as (name, text), from its keyword to its end keyword."""
    units = []
    pattern = re.compile(r"^\s*(module|package)\b.*?^\s*end(?:module|package)\b[^\n]*\n?", re.MULTILINE | re.DOTALL)
    for match in pattern.finditer(text):
        name = DECLARATION.match(match.group(0))
        if not name:
            sys.exit("release-reference: cannot read the name of a unit in\n%s" % match.group(0)[:200])
        units.append((name.group(1), match.group(0)))
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="folder holding the released tree")
    parser.add_argument("--list", required=True, help="file list of the top, relative to the source")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--keep", nargs="*", default=[], help="modules left to the caller, not copied")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # gather every unit of the listed files
    units = {}
    for path in read_list(args.source, args.list):
        with open(os.path.join(args.source, path)) as handle:
            text = handle.read()
        found = split_units(text)
        declared = DECLARATION.findall(COMMENT.sub("", text))
        if len(found) != len(declared):
            sys.exit("release-reference: %s declares %d units, %d read" % (path, len(declared), len(found)))
        for name, unit in found:
            if name in units:
                sys.exit("release-reference: %s declared twice" % name)
            units[name] = unit
    if args.top not in units:
        sys.exit("release-reference: no module %s in the listed files" % args.top)
    for name in args.keep:
        if name not in units:
            sys.exit("release-reference: the kept module %s is not in the listed files" % name)

    # follow the units that the top uses, stopping at the kept ones
    names = sorted(units, key=len, reverse=True)
    word = re.compile(r"\b(%s)\b" % "|".join(map(re.escape, names)))
    used = []
    waiting = [args.top]
    while waiting:
        name = waiting.pop()
        if name in used or name in args.keep:
            continue
        used.append(name)
        body = COMMENT.sub("", units[name])
        waiting += [match.group(1) for match in word.finditer(body) if match.group(1) != name]

    # rename the copied units and every reference to them
    copied = [name for name in units if name in used]
    rename = re.compile(r"\b(%s)\b" % "|".join(map(re.escape, sorted(copied, key=len, reverse=True))))
    lines = ["// Release RTL renamed with the prefix %s, written by tests/sim/release_reference.py" % args.prefix,
             "// from %s (%s), units reached from %s" % (args.source, args.list, args.top), ""]
    for name in copied:
        lines.append(rename.sub(lambda match: args.prefix + match.group(1), units[name]))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("release-reference: %d of %d units renamed with %s in %s, %s left out"
          % (len(copied), len(units), args.prefix, args.out, ", ".join(args.keep) or "none"))


if __name__ == "__main__":
    main()
