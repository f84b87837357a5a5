"""Flat gate-level netlist of one module, with cell pin directions from Liberty."""

import gzip
import re


def read_liberty_outputs(paths):
    """Output pin names of every cell in the Liberty files."""
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


TOKEN = re.compile(r"\\\S+|[\w$.\[\]']+|[(){},;.]")


def tokens(text):
    for match in TOKEN.finditer(text):
        yield match.group(0)


def split_bits(expression, buses):
    """Bit nets of a connection expression, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(split_bits(part, buses))
        return bits
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-Fxz]+)", expression)
    if match:
        width = int(match.group(1))
        value = int(match.group(3), 2 if match.group(2) == "b" else 16)
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
    match = re.fullmatch(r"(\\?\S+?)\s*\[(\d+):(\d+)\]", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    if expression in buses:
        high, low = buses[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{i}]" for i in range(high, low + step, step)]
    return [normal(expression)]


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
        match = re.fullmatch(r"(.*\S)\s*(\[\d+\])", name)
        if match and "[" not in match.group(1):
            return name
    return name.replace(" ", "")


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


class Netlist:
    def __init__(self, path, outputs):
        self.instances = {}      # name -> (cell, {pin: [bit nets]})
        self.ports = {}          # port bit -> direction
        self.drivers = {}        # net -> (instance, pin) or ("<port>", name)
        self.loads = {}          # net -> [(instance, pin)]
        self.aliases = {}        # assign left -> right
        self.outputs = outputs
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        buses = {}
        for statement in self.statements(body):
            head = statement.split(None, 1)
            if not head:
                continue
            keyword = head[0]
            if keyword in ("input", "output", "inout", "wire"):
                rest = head[1]
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                width = None
                if match:
                    width = (int(match.group(1)), int(match.group(2)))
                    rest = match.group(3)
                for name in split_top(rest):
                    name = normal(name)
                    if width:
                        buses[name] = width
                    if keyword != "wire":
                        for bit in split_bits(name, buses) if width else [name]:
                            self.ports[bit] = keyword
                            if keyword == "input":
                                self.drivers[bit] = ("<port>", bit)
                            else:
                                self.loads.setdefault(bit, []).append(("<port>", bit))
            elif keyword == "assign":
                left, right = head[1].split("=", 1)
                for l, r in zip(split_bits(left, buses), split_bits(right, buses)):
                    self.aliases[l] = r
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
                if not match:
                    raise ValueError(f"cannot read statement: {statement[:120]}")
                cell, name, pins_text = match.group(1), normal(match.group(2)), match.group(3)
                pins = {}
                for pin_match in re.finditer(r"\.(\w+)\s*\(", pins_text):
                    start = pin_match.end()
                    depth, index = 1, start
                    while depth:
                        if pins_text[index] == "(":
                            depth += 1
                        elif pins_text[index] == ")":
                            depth -= 1
                        index += 1
                    expression = pins_text[start:index - 1].strip()
                    pins[pin_match.group(1)] = split_bits(expression, buses) if expression else []
                self.instances[name] = (cell, pins)
        for name, (cell, pins) in self.instances.items():
            cell_outputs = self.outputs.get(cell)
            if cell_outputs is None:
                if any(pins.values()):
                    raise ValueError(f"no Liberty cell {cell} for {name}")
                continue
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    pin_name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    if pin in cell_outputs or pin_name in cell_outputs:
                        self.drivers[net] = (name, pin_name)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_name))

    @staticmethod
    def statements(body):
        current = ""
        for line in body.split(";"):
            yield line.strip()

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def pin_net(self, instance, pin):
        cell, pins = self.instances[instance]
        return pins[pin][0] if pin in pins and pins[pin] else None
