"""Structural Verilog netlists as the router writes them: ports, instances, assigns."""

import re

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODULE = re.compile(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\b\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)", re.S)
HEADER = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, msb, lsb), msb None for a scalar
        self.widths = {}       # every declared vector: (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bit, ...] MSB first})
        self.assigns = []      # (target bit, source bit)

    def bits(self, name):
        """Every bit of a port or wire, MSB first."""
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for name, (kind, _, _) in self.ports.items() if kind == direction for bit in self.bits(name)]


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def expression(module, text):
    """A connection as a list of bits, MSB first; a constant stays as its literal."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [bit for part in split_top(inner) for bit in expression(module, part)]
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", text)
    if constant:
        width = int(constant[1])
        return [f"const:{text}"] * width
    name = identifier(text)
    if "[" not in name or text.startswith("\\"):
        return module.bits(name) if not text.startswith("\\") else [name]
    return [name]


def split_top(text):
    """Split on commas outside braces and outside escaped names."""
    parts, depth, current, index = [], 0, [], 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def connections(text):
    """{pin: text} from '.A(net), .B({a, b})', reading escaped names whole."""
    found, index = {}, 0
    while True:
        start = text.find(".", index)
        if start < 0:
            return found
        open_at = text.index("(", start)
        pin = text[start + 1:open_at].strip()
        depth, index = 1, open_at + 1
        while depth:
            char = text[index]
            if char == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(char, 0)
            index += 1
        found[pin] = text[open_at + 1:index - 1]


def statements(body):
    """Split a module body on semicolons, keeping escaped names whole."""
    current, index = [], 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(char)
        index += 1


def read(path):
    """{module name: Module} of one netlist file."""
    text = COMMENTS.sub("", open(path).read())
    modules = {}
    for match in MODULE.finditer(text):
        module = Module(match[1])
        deferred = []
        for statement in statements(match[3]):
            if not statement:
                continue
            declaration = DECLARATION.fullmatch(statement)
            if declaration and not HEADER.fullmatch(statement):
                kind, msb, lsb, names = declaration.groups()
                for name in split_top(names):
                    name = identifier(name)
                    if msb is not None:
                        module.widths[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        module.ports[name] = (kind, int(msb) if msb else None, int(lsb) if lsb else None)
                continue
            if statement.startswith("assign"):
                target, source = statement[len("assign"):].split("=", 1)
                deferred.append(("assign", target, source))
                continue
            header = HEADER.fullmatch(statement)
            if not header:
                raise ValueError(f"{path}: module {module.name}: cannot read '{statement[:80]}'")
            deferred.append(("instance", header[1], identifier(header[2]), header[3]))
        for item in deferred:
            if item[0] == "assign":
                targets, sources = expression(module, item[1]), expression(module, item[2])
                if len(targets) != len(sources):
                    raise ValueError(f"{path}: assign of {len(sources)} bits to {len(targets)}")
                module.assigns.extend(zip(targets, sources))
            else:
                _, cell, name, text = item
                pins = {pin: expression(module, value) for pin, value in connections(text).items()}
                module.instances.append((cell, name, pins))
        modules[module.name] = module
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules
