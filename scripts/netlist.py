# ============================================================================
# netlist.py    Structural Verilog reader and kit cell views
# ============================================================================

import gzip
import os
import re
from dataclasses import dataclass, field
from pathlib import Path


class NetlistError(Exception):
    pass


# ============================================================================
# Kit cells
# ============================================================================

FLAVOURS = ("R", "L", "SL")


@dataclass
class Cell:
    name: str
    pins: dict = field(default_factory=dict)
    kind: str = "logic"
    clock_pins: set = field(default_factory=set)

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def kit_dir() -> Path:
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise NetlistError("FLOW_HOME is not set")
    path = Path(home) / "platforms" / "asap7"
    if not path.is_dir():
        raise NetlistError(f"{path} is missing")
    return path


def read_lef_cells(paths) -> dict:
    cells = {}
    for path in paths:
        cell = None
        pin = None
        power = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], Cell(words[1]))
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                if words[1] == "BLOCK":
                    cell.kind = "macro"
                elif words[1:3] in (["CORE", "SPACER"], ["CORE", "WELLTAP"]):
                    cell.kind = "physical"
            elif words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
                power = False
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                power = True
                cell.pins.pop(pin, None)
            elif words[0] == "DIRECTION" and pin and not power:
                cell.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell.name:
                    cell = None
    return cells


def open_text(path: Path):
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


def read_liberty_kinds(paths, cells: dict) -> None:
    """Mark flops, latches, clock gates, buffers and inverters, and their clock pins."""
    for path in paths:
        cell = None
        pin = None
        with open_text(Path(path)) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match:
                    cell = cells.get(match.group(1))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                elif text.startswith("ff ") or text.startswith("ff("):
                    cell.kind = "flop"
                elif (text.startswith("latch ") or text.startswith("latch(")) and cell.kind != "gate":
                    cell.kind = "latch"
                elif text.startswith("clock_gating_integrated_cell"):
                    cell.kind = "gate"
                elif re.match(r"clock\s*:\s*true", text) and pin:
                    cell.clock_pins.add(pin)
                elif text.startswith("function") and cell.kind == "logic" and len(cell.pins) == 2:
                    function = re.sub(r'[\s"();]', "", text.split(":", 1)[1])
                    if function == "A":
                        cell.kind = "buffer"
                    elif function == "!A":
                        cell.kind = "inverter"


def kit_cells() -> dict:
    """Every standard cell and memory macro of the kit, with its pins and kind."""
    root = kit_dir()
    lefs = [root / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in FLAVOURS]
    lefs += sorted((root / "lef").glob("fakeregfile_*.lef"))
    missing = [str(path) for path in lefs if not path.is_file()]
    if missing:
        raise NetlistError(f"kit views missing: {' '.join(missing)}")
    cells = read_lef_cells(lefs)
    liberty = root / "lib" / "NLDM"
    libs = []
    for flavour in ("RVT", "LVT", "SLVT"):
        libs += sorted(liberty.glob(f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_*.lib"))
        libs += sorted(liberty.glob(f"asap7sc7p5t_INVBUF_{flavour}_SS_nldm_*.lib.gz"))
    if len(libs) != 6:
        raise NetlistError(f"expected 6 SEQ and INVBUF Liberty files under {liberty}, found {len(libs)}")
    read_liberty_kinds(libs, cells)
    return cells


# ============================================================================
# Verilog
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


def tokenize(text: str, source: str):
    tokens = []
    position = 0
    text = COMMENTS.sub(" ", text)
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{source}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "number":
            value = re.sub(r"\s+", "", value)
        tokens.append((kind, value))
    if position != len(text):
        raise NetlistError(f"{source}: cannot read {text[position:position + 40]!r}")
    return tokens


def constant_bits(text: str):
    if "'" not in text:
        value = int(text)
        return [("1'b", (value >> bit) & 1) for bit in range(31, -1, -1)]
    width, digits = text.split("'")
    base = digits[0].lower() if digits[0] not in "sS" else digits[1].lower()
    digits = digits.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        characters = bin(int(digits))[2:]
    else:
        characters = ""
        for digit in digits:
            if digit in "xz?":
                characters += ("z" if digit == "?" else digit) * per_digit
            else:
                characters += bin(int(digit, 16))[2:].zfill(per_digit)
    size = int(width) if width else len(characters)
    characters = characters.rjust(size, "0")[-size:]
    return [("1'b", character) for character in characters]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None or (expected is not None and value != expected):
            raise NetlistError(f"{self.source}: expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def identifier(self):
        kind, value = self.peek()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.source}: expected a name, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def number(self):
        kind, value = self.peek()
        if kind != "number" or "'" in value:
            raise NetlistError(f"{self.source}: expected an index, found {value!r} at token {self.position}")
        self.position += 1
        return int(value)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def statement_end(self):
        while self.peek()[1] != ";":
            if self.peek()[0] is None:
                raise NetlistError(f"{self.source}: missing ';'")
            self.position += 1
        self.take(";")

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        body = []
        while self.peek()[1] != "endmodule":
            if self.peek()[0] is None:
                raise NetlistError(f"{self.source}: module {module.name} has no endmodule")
            start = self.position
            self.statement_end()
            body.append((start, self.position))
        self.take("endmodule")
        after = self.position
        for start, end in body:
            if self.tokens[start][1] in DECLARATIONS:
                self.declaration(module, start, end)
        for start, end in body:
            if self.tokens[start][1] not in DECLARATIONS:
                self.item(module, start, end)
        self.position = after
        return module

    def declaration(self, module, start, end):
        self.position = start
        keyword = self.take()
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while self.position < end - 1:
            name = self.identifier()
            if bounds:
                module.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if self.peek()[1] == "=":
                raise NetlistError(f"{self.source}: net declaration assignment on {name} is not read")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(";")

    def item(self, module, start, end):
        self.position = start
        if self.peek()[1] == "assign":
            self.take("assign")
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                right = ([("1'b", "0")] * len(left) + right)[-len(left):]
            module.assigns.extend(zip(left, right))
            return
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if self.position != end:
            raise NetlistError(f"{self.source}: cannot read the statement of {name}")
        module.instances.append(Instance(cell, name, pins))


def read_verilog(paths) -> dict:
    modules = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"{path} is missing")
        parser = Parser(tokenize(path.read_text(), str(path)), str(path))
        while parser.peek()[0] is not None:
            if parser.peek()[1] != "module":
                raise NetlistError(f"{path}: expected a module, found {parser.peek()[1]!r}")
            module = parser.module()
            modules[module.name] = module
    return modules


def top_module(modules: dict, cells: dict) -> str:
    children = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {', '.join(tops) or 'none'}")
    unknown = sorted({instance.cell for module in modules.values() for instance in module.instances}
                     - set(modules) - set(cells))
    if unknown:
        raise NetlistError(f"cells with no kit view and no module: {', '.join(unknown)}")
    return tops[0]


def drivers(module: Module, cells: dict, modules: dict) -> dict:
    """Map each net bit to what drives it: (instance, pin), ('assign', bit) or ('port', name)."""
    driven = {}
    for name, direction in module.directions.items():
        if direction == "input":
            for bit in module.bits(name):
                driven[bit] = ("port", name)
    for left, right in module.assigns:
        driven[left] = ("assign", right)
    for instance in module.instances:
        if instance.cell in modules:
            child = modules[instance.cell]
            outputs = [name for name, direction in child.directions.items() if direction == "output"]
        else:
            outputs = cells[instance.cell].outputs()
        for pin, bits in instance.pins.items():
            if pin in outputs:
                for bit in bits:
                    driven[bit] = (instance, pin)
    return driven


def bit_name(bit) -> str:
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# ============================================================================
# Clock tracing
# ============================================================================

class ClockTracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.driven = {}

    def source(self, module_name, bit, through_gates=False):
        """Follow a clock net back through buffers, inverters and assigns to a gate, a port or other logic."""
        module = self.modules[module_name]
        if module_name not in self.driven:
            self.driven[module_name] = drivers(module, self.cells, self.modules)
        driven = self.driven[module_name]
        seen = set()
        while True:
            if bit in seen:
                return ("logic", f"loop at {bit_name(bit)}")
            seen.add(bit)
            if bit[0] == "1'b":
                return ("logic", "constant")
            driver = driven.get(bit)
            if driver is None:
                return ("logic", f"undriven net {bit_name(bit)}")
            if driver[0] == "port":
                return ("port", bit)
            if driver[0] == "assign":
                bit = driver[1]
                continue
            instance, pin = driver
            if instance.cell in self.modules:
                return ("logic", f"output {pin} of {instance.name}")
            cell = self.cells[instance.cell]
            if cell.kind == "gate" and not through_gates:
                return ("gate", instance.name)
            if cell.kind in ("buffer", "inverter", "gate"):
                inputs = [name for name, direction in cell.pins.items() if direction == "INPUT"]
                if cell.kind == "gate":
                    inputs = sorted(cell.clock_pins)
                bits = instance.pins.get(inputs[0]) or []
                if len(bits) != 1:
                    return ("logic", f"unconnected input of {instance.name}")
                bit = bits[0]
                continue
            return ("logic", f"{instance.cell} {instance.name}")
