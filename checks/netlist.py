import glob
import gzip
import os
import re


class Unreadable(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=#])
  | (?P<bad>.)
""", re.S | re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, cell, name, position):
        self.cell = cell
        self.name = name
        self.position = position
        self.pins = {}


def tokens(text, path):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise Unreadable(f"{path}:{line}: unparsed character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value, match.start()))
    return result


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.items = tokens(text, path)
        self.index = 0

    def where(self):
        position = self.items[min(self.index, len(self.items) - 1)][2] if self.items else 0
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def fail(self, message):
        raise Unreadable(f"{self.where()}: {message}")

    def peek(self, offset=0):
        index = self.index + offset
        return self.items[index][1] if index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            self.fail("unexpected end of file")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def identifier(self):
        kind = self.items[self.index][0] if self.index < len(self.items) else None
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {self.peek()!r}")
        return self.take()

    def number(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def modules(self):
        result = {}
        while self.index < len(self.items):
            self.take("module")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "#":
            self.fail("parameters in a netlist module")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.fail("ANSI port declarations")
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                self.fail(f"module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        self.fail(f"assign of {len(right)} bits to {len(left)}")
                    module.assigns.extend(zip(left, right))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.identifier()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek() == "=":
                self.fail("net declaration with a value")
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.fail(f"parameters on instance of {cell}")
        instance = Instance(cell, self.identifier(), self.items[self.index - 1][2])
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"{instance.name}: connection by order")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    # a list of bits, most significant first; constants become '0', '1', 'x' or 'z'
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        kind = self.items[self.index][0] if self.index < len(self.items) else None
        if kind == "number":
            return self.constant(self.take())
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def constant(self, text):
        match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
        if not match:
            self.fail(f"unsized constant {text!r}")
        width = int(match.group(1) or 32)
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        digits = match.group(3).replace("_", "").lower()
        if base == 10:
            return [str(b) for b in format(int(digits), f"0{width}b")[-width:]]
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x" if digit == "x" else "z"] * per_digit)
            else:
                bits.extend(format(int(digit, base), f"0{per_digit}b"))
        bits = ["0"] * max(0, width - len(bits)) + bits
        return bits[-width:]


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    modules = Parser(text, path).modules()
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


# pin directions and kinds of the kit's cells and macros, from their Liberty files
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        depth = 0
        cell = None
        pin = None
        lines = [line for line in text.splitlines()
                 if "{" in line or "}" in line or "direction" in line or "clock_gating" in line]
        for line in lines:
            stripped = line.strip()
            head = re.match(r"(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", stripped)
            if head:
                group, name = head.groups()
                if group == "cell" and depth == 1:
                    cell = {"pins": {}, "kind": "logic"}
                    cells[name] = cell
                elif group in ("pin", "bus") and depth == 2 and cell is not None:
                    pin = name
                elif group in ("ff",) and depth == 2 and cell is not None:
                    cell["kind"] = "register"
                elif group in ("latch", "statetable") and depth == 2 and cell is not None and cell["kind"] == "logic":
                    cell["kind"] = "latch"
            direction = re.match(r"direction\s*:\s*(\w+)", stripped)
            if direction and depth == 3 and pin is not None:
                cell["pins"][pin] = direction.group(1)
            if re.match(r"clock_gating_integrated_cell\s*:", stripped) and depth == 2 and cell is not None:
                cell["kind"] = "clock_gate"
            if re.match(r"memory\s*\(", stripped) or re.match(r"is_macro_cell\s*:\s*true", stripped):
                if cell is not None:
                    cell["kind"] = "memory"
            depth += line.count("{") - line.count("}")
            if depth < 0:
                raise Unreadable(f"{path}: unbalanced braces")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
    return cells


def kit_liberty(flow_home, corner="SS"):
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for family in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
        for vt in ("LVT", "RVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*")))
            if not found:
                raise Unreadable(f"{directory}: no {family} {vt} {corner} library")
            paths.append(found[0])
    paths += sorted(glob.glob(os.path.join(directory, "fakeram7_*.lib")))
    return read_liberty(paths)
