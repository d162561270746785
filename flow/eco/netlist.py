"""Flat gate-level netlists."""

import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+)|(/\*.*?\*/|//[^\n]*)|(\S)", re.S)
REGISTER_SUFFIX = re.compile(r"\$_DFF[A-Z]*_[A-Z0-9]*_$")


class NetlistError(Exception):
    pass


def register_name(instance):
    """The register's name without the type that synthesis appends."""
    return REGISTER_SUFFIX.sub("", instance)


class Netlist:
    """One flat module: ports, instances and the bit-level nets that join them."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.instances = {}
        self.widths = {}
        self._read(path)
        self._connect()

    def _read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        tokens = [next(filter(None, match.groups()[:3]), None) or match.group(5)
                  for match in TOKEN.finditer(text) if not match.group(4)]
        self._tokens = tokens
        self._position = 0
        modules = 0
        while self._position < len(tokens):
            word = self._take()
            if word == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{path}: more than one module")
                self.top = self._take()
                self._skip_to(";")
            elif word in ("input", "output", "inout", "wire"):
                self._declaration(word)
            elif word == "assign":
                raise NetlistError(f"{path}: assign statements are not read")
            elif word == "endmodule":
                continue
            else:
                self._instance(word)
        del self._tokens

    def _take(self):
        if self._position >= len(self._tokens):
            raise NetlistError(f"{self.path}: ends inside a statement")
        self._position += 1
        return self._tokens[self._position - 1]

    def _peek(self):
        return self._tokens[self._position] if self._position < len(self._tokens) else None

    def _skip_to(self, symbol):
        while self._take() != symbol:
            pass

    def _range(self):
        if self._peek() != "[":
            return None
        self._take()
        high = int(self._take())
        if self._take() != ":":
            raise NetlistError(f"{self.path}: cannot read a range")
        low = int(self._take())
        self._take()
        return high, low

    def _declaration(self, kind):
        bits = self._range()
        while True:
            name = self._take()
            if kind == "wire":
                if bits:
                    self.widths[name] = bits
            else:
                self.ports[name] = (kind, self._bits(name, bits))
                if bits:
                    self.widths[name] = bits
            separator = self._take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: cannot read the declaration of {name}")

    @staticmethod
    def _bits(name, bits):
        if not bits:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def _expression(self):
        """The bits of a connection, most significant first."""
        word = self._take()
        if word == "{":
            bits = []
            while True:
                bits += self._expression()
                separator = self._take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: cannot read a concatenation")
        if word == ")":
            self._position -= 1
            return []
        if re.match(r"\d+'", word):
            base, digits = re.match(r"\d+'([bhd])(.*)", word).groups()
            width = int(word.split("'")[0])
            value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if self._peek() == "[":
            self._take()
            high = int(self._take())
            if self._peek() == ":":
                self._take()
                low = int(self._take())
                self._take()
                return self._bits(word, (high, low))
            self._take()
            return [f"{word}[{high}]"]
        if word in self.widths:
            return self._bits(word, self.widths[word])
        return [word]

    def _instance(self, master):
        name = self._take()
        if self._take() != "(":
            raise NetlistError(f"{self.path}: cannot read instance {name}")
        pins = {}
        while self._peek() != ")":
            if self._take() != ".":
                raise NetlistError(f"{self.path}: instance {name} has a connection by order")
            pin = self._take()
            self._take()
            bits = self._expression()
            self._take()
            if len(bits) == 1 and (not self.library.known(master) or pin in self.library.pins(master)):
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self._peek() == ",":
                self._take()
        self._take()
        self._take()
        # Fill, decap and tap cells join nothing and carry no logic.
        if not pins and not self.library.known(master):
            self.physical = getattr(self, "physical", 0) + 1
            return
        self.instances[name] = (master, pins)

    def _connect(self):
        """Driver and loads of every net."""
        self.driver = {}
        self.loads = {}
        for name, (kind, bits) in self.ports.items():
            for bit in bits:
                if kind == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for name, (master, pins) in self.instances.items():
            if not self.library.known(master):
                raise NetlistError(f"{self.path}: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                direction = self.library.direction(master, pin)
                if direction == "output":
                    if net in self.driver:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, instance):
        return self.instances[instance][0]

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def registers(self):
        """Register instances by their name without the type suffix."""
        found = {}
        for name, (master, _) in self.instances.items():
            if self.library.is_register(master):
                found[register_name(name)] = name
        return found
