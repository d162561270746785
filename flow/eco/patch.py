#!/usr/bin/env python3
"""Functional patch of the base layout's netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cells import CellError, Library, load  # noqa: E402
from netlist import Netlist, NetlistError, register_name  # noqa: E402

PREFIX = "eco_"


class PatchError(Exception):
    pass


def glob_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def read_lines(path):
    try:
        stream = open(path)
    except OSError as error:
        raise PatchError(f"cannot read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                yield number, line


class Registers:
    """Changed registers, as patterns on names without the type suffix."""

    def __init__(self, path):
        self.include = []
        self.exclude = []
        for number, line in read_lines(path):
            if len(line.split()) != 1:
                raise PatchError(f"{path}:{number}: cannot read '{line}'")
            target = self.exclude if line.startswith("!") else self.include
            target.append(glob_regex(line.lstrip("!")))
        if not self.include:
            raise PatchError(f"{path} lists no register")

    def __contains__(self, name):
        names = (name, re.sub(r"\[\d+\]$", "", name))
        def matches(patterns):
            return any(pattern.match(candidate) for pattern in patterns for candidate in names)
        return matches(self.include) and not matches(self.exclude)


class Wrappers:
    """Kit-cell wrappers, found by instance name or by cell."""

    def __init__(self, path):
        self.names = []
        self.masters = []
        self.clamp = None
        for number, line in read_lines(path):
            words = line.split()
            if words[0] == "name" and len(words) == 2:
                self.names.append(glob_regex(words[1]))
            elif words[0] == "master" and len(words) == 2:
                self.masters.append(glob_regex(words[1]))
            elif words[0] == "clamp" and len(words) == 3:
                self.clamp = (glob_regex(words[1]), words[2])
                self.names.append(self.clamp[0])
            else:
                raise PatchError(f"{path}:{number}: cannot read '{line}'")
        if self.clamp is None:
            raise PatchError(f"{path} names no clamp")

    def __call__(self, instance, master):
        name = register_name(instance)
        return any(pattern.match(name) for pattern in self.names) or \
            any(pattern.match(master) for pattern in self.masters)

    def is_clamp(self, instance):
        return bool(self.clamp[0].match(instance))


class Patch:
    def __init__(self, library, base, new, registers, wrappers, cut_clamps=True):
        self.library = library
        self.base = base
        self.new = new
        self.registers = registers
        self.wrappers = wrappers
        self.cut_clamps = cut_clamps
        self.mapped = {}
        self.created = {}
        self.nets = []
        self.connections = []
        self.disconnections = []
        self.clocks = []
        self.new_registers = {}
        self.reused = 0
        self.kept = 0
        self.base_registers = base.registers()
        self.new_register_names = new.registers()
        self.names = set(base.instances)
        self.net_names = set(base.driver) | set(base.loads)
        self.roots = {}
        self.port_bits = {bit for _, bits in base.ports.values() for bit in bits}
        self._index_base()

    # signals of the base, as the net at the head of a chain of buffers and inverters
    def root(self, net):
        if net is None:
            return (None, 0)
        chain = []
        parity = 0
        current = net
        while current not in self.roots:
            driver = self.base.driver.get(current)
            master = self.base.master(driver[0]) if driver and driver[0] != "port" else None
            constant = self.library.constant(master) if master else None
            kind = None
            if master and constant is None and not self.wrappers(driver[0], master):
                kind = self.library.unate(master)
            if kind is None:
                self.roots[current] = (f"1'b{constant}" if constant is not None else current, 0)
                break
            chain.append((current, parity))
            parity ^= kind == "inverter"
            current = self.base.net(driver[0], self.library.inputs(master)[0])
        head, head_parity = self.roots[current]
        for member, member_parity in chain:
            self.roots[member] = (head, parity ^ head_parity ^ member_parity)
        return self.roots[net]

    def signal_net(self, key):
        """A net of the base that carries a signal, kept off the ports' own nets."""
        head, parity = key
        if parity == 0 and head in self.port_bits:
            return self.port_net(head)
        if parity == 0 and head in self.base.driver:
            return head
        for net in self.signals.get(key, []):
            if net not in self.port_bits:
                return net
        return None

    def signature(self, master):
        pins = self.library.pins(master)
        return tuple(sorted((pin, pins[pin]["function"]) for pin in self.library.outputs(master))) + \
            tuple(sorted(self.library.inputs(master)))

    def _index_base(self):
        """Every plain gate of the base by its function and the signals it reads."""
        self.gates = {}
        self.signals = {}
        for net in list(self.base.driver):
            key = self.root(net)
            self.signals.setdefault(key, []).append(net)
        for name, (master, pins) in self.base.instances.items():
            if not self.library.is_gate(master) or self.wrappers(name, master):
                continue
            if self.library.unate(master) or self.library.constant(master) is not None:
                continue
            inputs = tuple(self.root(pins.get(pin)) for pin in sorted(self.library.inputs(master)))
            for pin in self.library.outputs(master):
                if pins.get(pin):
                    self.gates.setdefault((self.signature(master), pin, inputs), pins[pin])

    def unique(self, name, taken):
        candidate = name
        count = 1
        while candidate in taken:
            count += 1
            candidate = f"{name}_{count}"
        taken.add(candidate)
        return candidate

    def new_net(self, name):
        net = self.unique(PREFIX + name, self.net_names)
        self.nets.append(net)
        return net

    def create(self, instance, master, name=None):
        name = self.unique(name or PREFIX + instance, self.names)
        self.created[name] = (master, instance)
        return name

    # the base's net for a port, after any input buffer
    def port_net(self, port):
        net = port
        while len(self.base.loads.get(net, [])) == 1:
            load, pin = self.base.loads[net][0]
            if load == "port" or self.library.unate(self.base.master(load)) != "buffer":
                break
            net = self.base.net(load, self.library.outputs(self.base.master(load))[0])
        return net

    def boundary(self, instance, pin):
        """The base's net on the same pin of the same instance."""
        if instance not in self.base.instances:
            raise PatchError(f"{instance} of the new netlist is not in the base")
        master = self.base.master(instance)
        net = self.base.net(instance, pin)
        if net is None:
            if pin not in self.library.pins(master) and not re.sub(r"\[\d+\]$", "", pin) in self.library.pins(master):
                raise PatchError(f"{instance} ({master}) of the base has no pin {pin}")
            net = self.new_net(f"{instance}_{pin}".replace("[", "_").replace("]", "_").replace(".", "_"))
            self.connections.append((instance, pin, net))
            self.base.instances[instance][1][pin] = net
            self.base.driver[net] = (instance, pin)
        return net

    def register_output(self, instance, pin):
        name = register_name(instance)
        if name in self.base_registers:
            return self.boundary(self.base_registers[name], pin)
        created = self.new_register(name)
        key = (created, pin)
        if key not in self.mapped:
            net = self.new_net(self.new.net(instance, pin))
            self.connections.append((created, pin, net))
            self.mapped[key] = net
        return self.mapped[key]

    def new_register(self, name):
        if name not in self.new_registers:
            instance = self.new_register_names[name]
            self.new_registers[name] = self.create(instance, self.new.master(instance), name=instance)
        return self.new_registers[name]

    def stops_at(self, instance, master):
        if self.wrappers(instance, master):
            return self.cut_clamps or not self.wrappers.is_clamp(instance)
        return not self.library.is_gate(master)

    def map(self, net):
        """The base's net that carries the new netlist's net."""
        if net in self.mapped:
            return self.mapped[net]
        driver = self.new.driver.get(net)
        if driver is None:
            raise PatchError(f"net {net} of the new netlist has no driver")
        instance, pin = driver
        if instance == "port":
            result = self.port_net(pin)
        else:
            master = self.new.master(instance)
            if self.library.is_register(master) and not self.wrappers(instance, master):
                result = self.register_output(instance, pin)
            elif self.stops_at(instance, master):
                result = self.boundary(instance, pin)
            else:
                result = self.map_gate(instance, master, pin)
        self.mapped[net] = result
        return result

    def map_gate(self, instance, master, pin, output=None):
        kind = self.library.unate(master)
        inputs = {name: self.map(self.new.net(instance, name)) for name in self.library.inputs(master)}
        if kind == "buffer":
            return next(iter(inputs.values()))
        if kind == "inverter":
            head, parity = self.root(next(iter(inputs.values())))
            existing = self.signal_net((head, parity ^ 1))
            if existing:
                self.reused += 1
                return existing
        elif self.library.constant(master) is None and not self.wrappers(instance, master):
            key = (self.signature(master), pin, tuple(self.root(inputs[name]) for name in sorted(inputs)))
            if key in self.gates and output is None:
                self.reused += 1
                return self.gates[key]
        copy = self.create(instance, master)
        for name, net in inputs.items():
            self.connections.append((copy, name, net))
        result = None
        for name in self.library.outputs(master):
            if name == pin and output is not None:
                net = output
            else:
                net = self.new_net(self.new.net(instance, name) or f"{instance}_{name}")
            self.connections.append((copy, name, net))
            self.base.driver[net] = (copy, name)
            self.mapped[self.new.net(instance, name)] = net
            constant = self.library.constant(master)
            self.roots[net] = (f"1'b{constant}", 0) if constant is not None else (net, 0)
            if kind == "inverter":
                self.roots[net] = (self.root(inputs[self.library.inputs(master)[0]])[0],
                                   self.root(inputs[self.library.inputs(master)[0]])[1] ^ 1)
            self.signals.setdefault(self.roots[net], []).append(net)
            if name == pin:
                result = net
        return result

    # isolation: the first logic gate behind the clamps' enables
    def isolation(self, netlist):
        found = set()
        enable = self.wrappers.clamp[1]
        clamps = [name for name in netlist.instances if self.wrappers.is_clamp(name)]
        if not clamps:
            raise PatchError(f"{netlist.path} has no clamp")
        for clamp in clamps:
            net = netlist.net(clamp, enable)
            parity = 0
            while True:
                driver = netlist.driver.get(net)
                if driver is None or driver[0] == "port":
                    break
                master = netlist.master(driver[0])
                kind = self.library.unate(master)
                if kind is None or self.wrappers(driver[0], master):
                    break
                parity ^= kind == "inverter"
                net = netlist.net(driver[0], self.library.inputs(master)[0])
            found.add((net, parity))
        if len(found) != 1:
            raise PatchError(f"the clamps of {netlist.path} are enabled by {len(found)} nets: "
                             + ", ".join(f"{net} (parity {parity})" for net, parity in sorted(found)[:4]))
        return found.pop(), len(clamps)

    def patch_isolation(self):
        (new_net, new_parity), new_clamps = self.isolation(self.new)
        (base_net, base_parity), base_clamps = self.isolation(self.base)
        self.isolation_nets = (base_net, new_net)
        driver = self.new.driver.get(new_net)
        old = self.base.driver.get(base_net)
        if driver is None or driver[0] == "port" or not self.library.is_gate(self.new.master(driver[0])):
            raise PatchError(f"the isolation net {new_net} of the new netlist is not driven by a gate")
        if old is None or old[0] == "port":
            raise PatchError(f"the isolation net {base_net} of the base is not driven by a gate")
        instance, pin = driver
        master = self.new.master(instance)
        inputs = {name: self.map(self.new.net(instance, name)) for name in self.library.inputs(master)}
        key = (self.signature(master), pin, tuple(self.root(inputs[name]) for name in sorted(inputs)))
        old_master = self.base.master(old[0])
        old_key = (self.signature(old_master), old[1],
                   tuple(self.root(self.base.net(old[0], name)) for name in sorted(self.library.inputs(old_master))))
        same_parity = new_parity == base_parity
        print(f"eco: isolation net {base_net} (parity {base_parity}, {base_clamps} clamps) in the base, "
              f"{new_net} (parity {new_parity}, {new_clamps} clamps) in the new netlist")
        if key == old_key and same_parity:
            self.mapped[new_net] = base_net
            print("eco: isolation logic unchanged")
            return
        self.disconnections.append((old[0], old[1]))
        del self.base.driver[base_net]
        if same_parity:
            self.mapped[new_net] = self.map_gate(instance, master, pin, output=base_net)
        else:
            self.mapped[new_net] = self.map_gate(instance, master, pin, output=self.new_net(new_net))
            inverter = self.inverter_master()
            copy = self.create("isolation_inverter", inverter)
            self.connections.append((copy, self.library.inputs(inverter)[0], self.mapped[new_net]))
            self.connections.append((copy, self.library.outputs(inverter)[0], base_net))
            self.base.driver[base_net] = (copy, self.library.outputs(inverter)[0])
        print(f"eco: isolation net driven by {self.base.driver[base_net][0]} "
              f"({'same parity' if same_parity else 'parity differs, one inverter added'})")

    def inverter_master(self):
        """The inverter that the new netlist uses most."""
        count = {}
        for master, _ in self.new.instances.values():
            if self.library.unate(master) == "inverter":
                count[master] = count.get(master, 0) + 1
        if not count:
            raise PatchError("the new netlist has no inverter to copy")
        return max(sorted(count), key=count.get)

    # register inputs
    def patch_registers(self):
        changed = sorted(name for name in self.new_register_names
                         if name in self.registers or name not in self.base_registers)
        if not changed:
            raise PatchError("no register of the new netlist is listed as changed")
        rewired = 0
        for name in changed:
            instance = self.new_register_names[name]
            master = self.new.master(instance)
            clocks = self.library.clock_pins(master)
            if name in self.base_registers:
                target = self.base_registers[name]
                base_master = self.base.master(target)
                if set(self.library.pins(base_master)) != set(self.library.pins(master)):
                    raise PatchError(f"register {name} is a {base_master} in the base and a {master} in the "
                                     f"new netlist, whose pins differ")
            else:
                target = self.new_register(name)
                for clock in clocks:
                    self.clocks.append((target, clock, self.siblings(instance, clock)))
            for pin in self.library.inputs(master):
                if pin in clocks:
                    continue
                net = self.map(self.new.net(instance, pin))
                current = self.base.net(target, pin) if target in self.base.instances else None
                if current is not None and self.root(current) == self.root(net):
                    self.kept += 1
                    continue
                if current is not None:
                    self.disconnections.append((target, pin))
                self.connections.append((target, pin, net))
                rewired += 1
        return changed, rewired

    def siblings(self, instance, clock):
        """Base registers on the new register's clock net: those of its own module, else of its
        top-level unit, else any."""
        net = self.new.net(instance, clock)
        module = register_name(instance).rsplit(".", 1)[0]
        unit = register_name(instance).split(".", 1)[0]
        found = []
        for load, pin in self.new.loads.get(net, []):
            name = register_name(load)
            if load == "port" or name not in self.base_registers:
                continue
            if pin not in self.library.clock_pins(self.new.master(load)):
                continue
            rank = 0 if name.startswith(module + ".") else 1 if name.startswith(unit + ".") else 2
            found.append((rank, self.base_registers[name]))
        if not found:
            raise PatchError(f"no register of the base shares the clock of {instance}")

        # Keep to the closest group, so that a new register never joins another unit's
        # branch, such as the port registers' own trees
        best = min(rank for rank, _ in found)
        return sorted(name for rank, name in found if rank == best)

    # gates, and registers that the new netlist lacks, left without a load
    def sweep(self):
        loads = {net: len(pins) for net, pins in self.base.loads.items()}
        pins_of = {name: dict(pins) for name, (_, pins) in self.base.instances.items()}
        for instance, pin in self.disconnections:
            net = pins_of[instance].pop(pin, None)
            if net is not None and self.library.direction(self.base.master(instance), pin) == "input":
                loads[net] -= 1
        for instance, pin, net in self.connections:
            master = self.created[instance][0] if instance in self.created else self.base.master(instance)
            if self.library.direction(master, pin) == "input":
                loads[net] = loads.get(net, 0) + 1
        removed = []
        candidates = set(self.base.instances)
        while True:
            dead = []
            for name in candidates:
                master = self.base.master(name)
                gate = self.library.is_gate(master) and not self.wrappers(name, master)
                stale = self.library.is_register(master) and register_name(name) not in self.new_register_names \
                    and not self.wrappers(name, master)
                if not (gate or stale):
                    continue
                outputs = [pins_of[name].get(pin) for pin in self.library.outputs(master)]
                if all(net is None or loads.get(net, 0) == 0 for net in outputs):
                    dead.append(name)
            if not dead:
                break
            for name in dead:
                candidates.discard(name)
                removed.append(name)
                master = self.base.master(name)
                for pin in self.library.inputs(master):
                    net = pins_of[name].get(pin)
                    if net is not None:
                        loads[net] -= 1
        return sorted(removed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base layout's netlist")
    parser.add_argument("--new", required=True, help="the new RTL's synthesized netlist")
    parser.add_argument("--registers", required=True, help="patterns of the changed registers")
    parser.add_argument("--wrappers", required=True, help="patterns of the kit-cell wrappers")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--cells", help="cache of the libraries' cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--through-clamps", action="store_true",
                        help="copy the clamps into the cones, which check (a) must refuse")
    args = parser.parse_args()

    try:
        library = Library(load(args.lib, args.cells))
        registers = Registers(args.registers)
        wrappers = Wrappers(args.wrappers)
        print(f"eco: reading {args.base} and {args.new}")
        base = Netlist(args.base, library)
        new = Netlist(args.new, library)
        patch = Patch(library, base, new, registers, wrappers, cut_clamps=not args.through_clamps)
        patch.patch_isolation()
        changed, rewired = patch.patch_registers()
        removed = patch.sweep()
    except (CellError, NetlistError, PatchError) as error:
        print(f"eco: FAIL {error}")
        return 1

    copied = [name for name in patch.created if name not in patch.new_registers.values()]
    with open(args.out, "w") as stream:
        for net in patch.nets:
            stream.write(f"net {net}\n")
        for name, (master, source) in patch.created.items():
            stream.write(f"inst {name} {master} {source}\n")
        for instance, pin in patch.disconnections:
            stream.write(f"disconnect {instance} {pin}\n")
        for instance, pin, net in patch.connections:
            stream.write(f"connect {instance} {pin} {net}\n")
        for instance, pin, siblings in patch.clocks:
            stream.write(f"clock {instance} {pin} {' '.join(siblings)}\n")
        for name in removed:
            stream.write(f"remove {name}\n")
    print(f"eco: {len(changed)} registers patched, {len(patch.new_registers)} of them new; "
          f"{rewired} pins rewired, {patch.kept} kept")
    print(f"eco: {len(copied)} gates copied, {patch.reused} reused from the base, {len(removed)} left without a load")
    print(f"eco: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
