#!/usr/bin/env python3
"""Scan inputs of a patched netlist against the new one."""

import argparse
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cells import CellError, Library, compile_function, load  # noqa: E402
from netlist import Netlist, NetlistError, register_name  # noqa: E402

BITS = 128
MASK = (1 << BITS) - 1
HELD = ("scan_en", "test_mode")


def vector(name):
    """The same random vector for a source of either netlist."""
    return int.from_bytes(hashlib.blake2b(name.encode(), digest_size=BITS // 8).digest(), "little")


class ScanMode:
    """Every net's value with scan_en and test_mode at 1 and every source random."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.values = {}
        self.sources = {}

    def source(self, name):
        self.sources[name] = vector(name)
        return self.sources[name]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'b1"):
            return MASK if net == "1'b1" else 0
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise NetlistError(f"{self.netlist.path}: net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            result = MASK if pin in HELD else self.source(pin)
        else:
            master = self.netlist.master(instance)
            library = self.library
            if library.is_register(master):
                result = library.register_output(master, pin, self.source(register_name(instance)), MASK)
            elif library.is_latch(master):
                # A lockup latch passes its data on within the shift cycle.
                data = library.cells[master]["state"]["data_in"]
                result = library.register_output(master, pin, self.value(self.netlist.net(instance, data)), MASK)
            elif library.is_gate(master):
                function, names = library.function(master, pin)
                result = function({name: self.value(self.netlist.net(instance, name)) for name in names}, MASK)
            else:
                result = self.source(f"{instance}/{pin}")
        self.values[net] = result
        return result

    def inputs(self):
        """Value at each register's data pin, output port and macro input."""
        found = {}
        library = self.library
        for instance, (master, pins) in self.netlist.instances.items():
            if library.is_register(master):
                _, data = compile_function(library.cells[master]["state"]["next_state"])
                for pin in data:
                    found[f"{register_name(instance)}:{pin}"] = self.value(pins.get(pin))
            elif not library.is_gate(master) and not library.is_latch(master) and not library.is_icg(master):
                for pin, net in pins.items():
                    if library.direction(master, pin) == "input" and pin.split("[")[0] in library.pins(master) \
                            and not library.pins(master)[pin.split("[")[0]]["clock"]:
                        found[f"{instance}/{pin}"] = self.value(net)
        for port, (kind, bits) in self.netlist.ports.items():
            if kind == "output":
                for bit in bits:
                    found[f"port {bit}"] = self.value(bit)
        return found

    def name(self, value):
        """The source whose value this is, if one is."""
        if not hasattr(self, "_names") or len(self._names) != 2 * len(self.sources):
            self._names = {}
            for name, source in self.sources.items():
                self._names[source] = name
                self._names[MASK ^ source] = "!" + name
        if value in self._names:
            return self._names[value]
        if value in (0, MASK):
            return f"constant {int(value == MASK)}"
        return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="the new RTL's synthesized netlist")
    parser.add_argument("--netlist", required=True, help="the patched netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--cells", help="cache of the libraries' cells")
    args = parser.parse_args()

    try:
        library = Library(load(args.lib, args.cells))
        modes = []
        for path in (args.reference, args.netlist):
            print(f"eco: scan inputs of {path}")
            mode = ScanMode(Netlist(path, library), library)
            modes.append((mode, mode.inputs()))
    except (CellError, NetlistError) as error:
        print(f"eco: check (b) FAIL {error}")
        return 1

    (reference, expected), (patched, found) = modes
    missing = sorted(set(expected) - set(found))
    differ = sorted(name for name in expected if name in found and found[name] != expected[name])
    registers = sum(1 for name in expected if ":" in name)
    chained = sum(1 for name in expected if ":" in name and reference.name(expected[name])[0] not in "lc")
    for name in differ[:10]:
        print(f"eco: {name} takes {patched.name(found[name])} in scan mode, the new netlist "
              f"{reference.name(expected[name])}")
    for name in missing[:10]:
        print(f"eco: {name} of the new netlist is not in {args.netlist}")
    if differ or missing:
        print(f"eco: check (b) FAIL {len(differ)} scan inputs differ from the new netlist's, {len(missing)} missing")
        return 1
    print(f"eco: check (b) PASS, {len(expected)} inputs as in the new netlist with scan_en and test_mode at 1: "
          f"{registers} register inputs ({chained} from one register or port), "
          f"{len(expected) - registers} output ports and macro pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
