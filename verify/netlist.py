"""Reading of flat gate-level netlists and of the kit's cell and SRAM models."""

import re
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=#])
  | (?P<other>.)
""", re.X | re.S)


@dataclass
class Instance:
    cell: str
    name: str
    # Pin name to the list of bit references it connects, most significant first. A bit reference is
    # a net name, (net name, index), a constant string or None for an open bit.
    pins: dict = field(default_factory=dict)


@dataclass
class Netlist:
    module: str = ""
    ports: dict = field(default_factory=dict)
    # Ranges of vector ports and wires, (msb, lsb)
    vectors: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)


def plain_name(name):
    """Name without Verilog or DEF escapes, as the layout database and the netlist both know it."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise ValueError(f"unexpected character {match.group()!r} at offset {match.start()}")
        yield kind, match.group()


def statements(text):
    statement = []
    for kind, value in tokens(text):
        if kind == "symbol" and value == ";":
            yield statement
            statement = []
        else:
            statement.append((kind, value))
    if statement:
        yield statement


def parse_bits(items):
    """Bit references of a connection, given as tokens without the enclosing parentheses."""
    if not items:
        return [None]
    if items[0] == ("symbol", "{"):
        if items[-1] != ("symbol", "}"):
            raise ValueError(f"unclosed concatenation {items}")
        bits = []
        part = []
        for item in items[1:-1] + [("symbol", ",")]:
            if item == ("symbol", ","):
                bits += parse_bits(part)
                part = []
            else:
                part.append(item)
        return bits
    if items[0][0] == "number":
        if len(items) != 1:
            raise ValueError(f"unexpected connection {items}")
        return [items[0][1]]
    if len(items) == 1 and items[0][0] in ("name", "escaped"):
        return [items[0][1]]
    if len(items) == 4 and items[0][0] in ("name", "escaped") and items[1] == ("symbol", "[") \
            and items[2][0] == "number" and items[3] == ("symbol", "]"):
        return [(items[0][1], int(items[2][1]))]
    raise ValueError(f"unsupported connection {items}")


def parse_instance(statement):
    cell = statement[0][1]
    position = 1
    if statement[position] == ("symbol", "#"):
        raise ValueError(f"parameters on instance of {cell}")
    name = statement[position][1]
    position += 1
    if statement[position] != ("symbol", "(") or statement[-1] != ("symbol", ")"):
        raise ValueError(f"instance {name} of {cell} is not written with named pins")
    body = statement[position + 1:-1]
    instance = Instance(cell, name)
    index = 0
    while index < len(body):
        if body[index] == ("symbol", ","):
            index += 1
            continue
        if body[index] != ("symbol", ".") or body[index + 2] != ("symbol", "("):
            raise ValueError(f"instance {name} of {cell}: positional or broken pin list")
        pin = body[index + 1][1]
        depth = 0
        end = index + 2
        while True:
            if body[end] == ("symbol", "("):
                depth += 1
            elif body[end] == ("symbol", ")"):
                depth -= 1
                if depth == 0:
                    break
            end += 1
        instance.pins[pin] = parse_bits(body[index + 3:end])
        index = end + 1
    return instance


def read_netlist(path):
    """The one module of a flat netlist."""
    netlist = Netlist()
    for statement in statements(Path(path).read_text()):
        if not statement:
            continue
        kind, word = statement[0]
        if word == "module":
            if netlist.module:
                raise ValueError(f"{path}: more than one module")
            netlist.module = statement[1][1]
        elif word in ("input", "output", "inout", "wire"):
            names = statement[1:]
            if names and names[0] == ("name", "wire"):
                names = names[1:]
            span = None
            if names and names[0] == ("symbol", "["):
                span = (int(names[1][1]), int(names[3][1]))
                names = names[5:]
            for item in names:
                if item[0] not in ("name", "escaped"):
                    continue
                if span:
                    netlist.vectors[item[1]] = span
                if word != "wire":
                    netlist.ports[item[1]] = (word, abs(span[0] - span[1]) + 1 if span else 1)
        elif word in ("endmodule", "assign", "supply0", "supply1"):
            continue
        elif kind in ("name", "escaped"):
            netlist.instances.append(parse_instance(statement))
        else:
            raise ValueError(f"{path}: unexpected statement starting with {word}")

    # Whole vectors on a pin become their bits
    for instance in netlist.instances:
        for pin, bits in instance.pins.items():
            expanded = []
            for bit in bits:
                if isinstance(bit, str) and bit in netlist.vectors:
                    msb, lsb = netlist.vectors[bit]
                    step = -1 if msb >= lsb else 1
                    expanded += [(bit, index) for index in range(msb, lsb + step, step)]
                else:
                    expanded.append(bit)
            instance.pins[pin] = expanded
    return netlist


@dataclass
class Cell:
    pins: dict = field(default_factory=dict)
    sequential: bool = False


def read_models(paths):
    """Pin directions and widths of every module in the kit's Verilog models, and which of them
    hold state in a primitive that a change of their notifier drives unknown."""
    models = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            cell = Cell()
            for direction, msb, lsb, names in re.findall(
                    r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for pin in names.split(","):
                    pin = pin.strip()
                    if re.fullmatch(r"\w+", pin):
                        cell.pins[pin] = (direction, width)
            cell.sequential = bool(re.search(r"\bnotifier\b", body) and re.search(r"\bihp_(dff|latch)", body))
            models[name] = cell
    return models


def reference(bit):
    """The bit as an expression below the netlist's top."""
    if isinstance(bit, tuple):
        return f"{escape(bit[0])}[{bit[1]}]"
    return escape(bit)


def escape(name):
    return name + " " if name.startswith("\\") else name


def is_net(bit):
    return bit is not None and not (isinstance(bit, str) and re.match(r"\d", bit))
