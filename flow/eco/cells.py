"""Cell functions from Liberty."""

import gzip
import json
import os
import re

ITEM = re.compile(
    r"[{}]"
    r"|^[ \t]*(cell|pin|bus|ff|latch|test_cell|statetable)[ \t]*\(([^)]*)\)"
    r"|^[ \t]*(direction|function|clock|clocked_on|next_state|clear|preset|enable|data_in"
    r"|clock_gating_integrated_cell)[ \t]*:[ \t]*([^;\n]*);",
    re.MULTILINE,
)


class CellError(Exception):
    pass


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            text = stream.read()
    except OSError as error:
        raise CellError(f"cannot read {path}: {error.strerror or error}")
    stack = []
    cell = pin = state = opened = None
    for match in ITEM.finditer(text):
        token = match.group(0)
        if token == "{":
            stack.append(opened)
            opened = None
            continue
        if token == "}":
            if not stack:
                raise CellError(f"{path}: unbalanced braces")
            closed = stack.pop()
            if closed == "cell":
                cell = None
            elif closed in ("pin", "bus"):
                pin = None
            elif closed in ("ff", "latch", "statetable"):
                state = None
            continue
        group, name, attribute, value = match.groups()
        if group:
            name = name.strip().strip('"')
            if group == "test_cell" or "test_cell" in stack:
                opened = "test_cell"
            elif group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "state": None, "icg": False})
                opened = "cell"
            elif group in ("pin", "bus") and cell is not None:
                pin = cell["pins"].setdefault(name, {"direction": None, "function": None, "clock": False})
                opened = group
            elif group in ("ff", "latch", "statetable") and cell is not None:
                variables = [part.strip().strip('"') for part in name.split(",")]
                state = {"kind": group, "variables": variables}
                cell["state"] = state
                opened = group
            else:
                opened = "other"
            continue
        if "test_cell" in stack or cell is None:
            continue
        value = value.strip().strip('"')
        if attribute == "clock_gating_integrated_cell":
            cell["icg"] = True
        elif attribute in ("direction", "function", "clock") and pin is not None and stack and stack[-1] in ("pin", "bus"):
            pin[attribute] = value == "true" if attribute == "clock" else value
        elif state is not None and stack and stack[-1] == state["kind"]:
            state[attribute] = value
    if stack:
        raise CellError(f"{path}: {len(stack)} groups left open")


def load(libraries, cache=None):
    """Cells of the libraries, kept in a cache file keyed by their paths and sizes."""
    key = [[path, os.path.getsize(path)] for path in libraries]
    if cache and os.path.exists(cache):
        with open(cache) as stream:
            stored = json.load(stream)
        if stored.get("key") == key:
            return stored["cells"]
    cells = {}
    for path in libraries:
        read_liberty(path, cells)
    if cache:
        os.makedirs(os.path.dirname(cache) or ".", exist_ok=True)
        with open(cache, "w") as stream:
            json.dump({"key": key, "cells": cells}, stream)
    return cells


# Boolean functions of Liberty, compiled to Python over integers as bit vectors

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def compile_function(text):
    """A function of a dict of integers and a mask, and the names it reads."""
    tokens = []
    for name, constant, symbol in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            return f"(mask ^ {primary()})"
        if kind == "op" and value == "(":
            inner = expression()
            if take() != ("op", ")"):
                raise CellError(f"unbalanced function '{text}'")
            result = inner
        elif kind == "name":
            if value not in names:
                names.append(value)
            result = f"values[{value!r}]"
        elif kind == "const":
            result = "mask" if value == "1" else "0"
        else:
            raise CellError(f"cannot read function '{text}'")
        while peek() == ("op", "'"):
            take()
            result = f"(mask ^ {result})"
        return result

    def product():
        result = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in ("&", "*"):
                take()
                result = f"({result} & {primary()})"
            elif kind in ("name", "const") or (kind == "op" and value in ("(", "!")):
                result = f"({result} & {primary()})"
            else:
                return result

    def xor():
        result = product()
        while peek() == ("op", "^"):
            take()
            result = f"({result} ^ {product()})"
        return result

    def expression():
        result = xor()
        while peek()[0] == "op" and peek()[1] in ("|", "+"):
            take()
            result = f"({result} | {xor()})"
        return result

    body = expression()
    if position != len(tokens):
        raise CellError(f"cannot read function '{text}'")
    return eval(f"lambda values, mask: {body}"), names


class Library:
    """Roles of the cells that a netlist uses."""

    def __init__(self, cells):
        self.cells = cells
        self._compiled = {}

    def known(self, master):
        return master in self.cells

    def pins(self, master):
        return self.cells[master]["pins"]

    def direction(self, master, pin):
        pins = self.cells[master]["pins"]
        if pin in pins:
            return pins[pin]["direction"]
        bus = re.sub(r"\[\d+\]$", "", pin)
        if bus in pins:
            return pins[bus]["direction"]
        raise CellError(f"{master} has no pin {pin}")

    def outputs(self, master):
        return [name for name, pin in self.pins(master).items() if pin["direction"] == "output"]

    def inputs(self, master):
        return [name for name, pin in self.pins(master).items() if pin["direction"] == "input"]

    def clock_pins(self, master):
        return [name for name, pin in self.pins(master).items() if pin["clock"]]

    def state_kind(self, master):
        state = self.cells[master]["state"]
        return state["kind"] if state else None

    def is_register(self, master):
        return self.known(master) and self.state_kind(master) == "ff"

    def is_latch(self, master):
        return self.known(master) and self.state_kind(master) == "latch"

    def is_icg(self, master):
        return self.known(master) and self.cells[master]["icg"]

    def is_gate(self, master):
        """A combinational cell: every output has a function and nothing holds state."""
        if not self.known(master) or self.cells[master]["state"] or self.cells[master]["icg"]:
            return False
        outputs = self.outputs(master)
        return bool(outputs) and all(self.pins(master)[pin]["function"] for pin in outputs)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self._compiled:
            self._compiled[key] = compile_function(self.pins(master)[pin]["function"])
        return self._compiled[key]

    def unate(self, master):
        """'buffer' or 'inverter' for a cell of one input and one output, else None."""
        if not self.is_gate(master):
            return None
        inputs = [pin for pin in self.inputs(master) if self.pins(master)[pin]["function"] is None]
        outputs = self.outputs(master)
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function, names = self.function(master, outputs[0])
        if names != inputs:
            return None
        if function({inputs[0]: 0b01}, 0b11) == 0b01:
            return "buffer"
        if function({inputs[0]: 0b01}, 0b11) == 0b10:
            return "inverter"
        return None

    def constant(self, master):
        """0 or 1 for a tie cell, else None."""
        if not self.is_gate(master) or self.inputs(master):
            return None
        outputs = self.outputs(master)
        if len(outputs) != 1:
            return None
        function, _ = self.function(master, outputs[0])
        return function({}, 1)

    def register_output(self, master, pin, stored, mask):
        """Value of a register's or latch's output pin, given the value it stored from its data."""
        state = self.cells[master]["state"]
        next_state, names = compile_function(state.get("next_state") or state["data_in"])
        first = next_state({name: stored for name in names}, mask)
        variables = {state["variables"][0]: first}
        if len(state["variables"]) > 1:
            variables[state["variables"][1]] = mask ^ first
        function, _ = self.function(master, pin)
        return function(variables, mask)
