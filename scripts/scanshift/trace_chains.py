#!/usr/bin/env python3
"""Traces the scan chains of a layout netlist and checks them against the flops.

    trace_chains.py --top MODULE --chains clk:0-15 [--chains hclk:16-16]
        --liberty LIB... --netlist NETLIST.v... --table OUT.txt --plusargs OUT.args

Each chain is followed back from its scan_out port through buffers,
inverters, scan flops (output to SI) and hardened partitions to its scan_in
port. A flop's domain is the clock port behind its clock pin, through
buffers, inverters and clock gates. The chains of a domain must hold every
flop of that domain exactly once.
"""

import argparse
import gzip
import itertools
import re
import sys


class CheckError(Exception):
    pass


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}            # name -> direction
        self.functions = {}       # output pin -> function text
        self.state = None         # (state, complement, next_state) of a flip-flop
        self.clock_pins = []
        self.clock_gate = False
        self.sequential = False


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            handle = opener(path, "rt")
        except OSError as error:
            raise CheckError(f"cannot read Liberty file {path}: {error}")
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = ff_depth = -1
        ff_vars = None
        continued = ""
        with handle:
            for raw in handle:
                line = continued + raw
                if line.rstrip().endswith("\\"):
                    continued = line.rstrip()[:-1]
                    continue
                continued = ""
                match = group.match(line)
                if match:
                    kind, name = match.group(1), match.group(2)
                    if kind == "cell" and cell is None:
                        cell = Cell(name.strip())
                        cells[cell.name] = cell
                        cell_depth = depth + 1
                    elif kind in ("pin", "bus") and cell is not None and depth == cell_depth:
                        pin = name.strip()
                        pin_depth = depth + 1
                    elif kind == "ff" and cell is not None and depth == cell_depth:
                        ff_vars = [part.strip() for part in name.split(",")]
                        ff_depth = depth + 1
                        cell.sequential = True
                    elif kind in ("latch", "statetable") and cell is not None and depth == cell_depth:
                        cell.sequential = True
                else:
                    match = attribute.match(line)
                    if match and cell is not None:
                        key, value = match.group(1), match.group(2).strip()
                        if depth == cell_depth and key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                        elif pin is not None and depth == pin_depth:
                            if key == "direction":
                                cell.pins[pin] = value
                            elif key in ("function", "state_function"):
                                cell.functions[pin] = value
                            elif key == "clock" and value == "true":
                                cell.clock_pins.append(pin)
                        elif ff_vars is not None and depth == ff_depth and key == "next_state":
                            cell.state = (ff_vars[0], ff_vars[1] if len(ff_vars) > 1 else None, value)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if ff_vars is not None and depth < ff_depth:
                    ff_vars = None
                if cell is not None and depth < cell_depth:
                    cell = None
        if depth != 0:
            raise CheckError(f"{path}: unbalanced braces")
    return cells


def evaluate(expression, values):
    """Value of a Liberty function (! ' * & + | ^ and parentheses) for given pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'*&+|^()]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced function {expression!r}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in values:
                raise CheckError(f"function {expression!r} names {token}, which has no value here")
            value = values[token]
        else:
            raise CheckError(f"cannot read function {expression!r}")
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = conjunction() != value
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise CheckError(f"cannot read function {expression!r}")
    return result


def classify(cell):
    """One of buffer, inverter, scan_flop, flop, clock_gate, other; with the path pins."""
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    if cell.clock_gate:
        out = [pin for pin in outputs if pin in cell.functions]
        if len(out) != 1 or len(cell.clock_pins) != 1:
            raise CheckError(f"clock gate {cell.name} has no single clock pin and output")
        return ("clock_gate", out[0], cell.clock_pins[0], False)
    if cell.state is not None:
        state, complement, next_state = cell.state
        out = [pin for pin in outputs if cell.functions.get(pin) in (state, complement)]
        if len(out) != 1 or len(cell.clock_pins) != 1:
            raise CheckError(f"flop {cell.name} has no single state output and clock pin")
        output = out[0]
        if "SI" not in cell.pins or "SE" not in cell.pins:
            return ("flop", output, cell.clock_pins[0], False)
        # In shift the flop must take SI whatever D is; the output then
        # follows SI or its complement.
        others = [pin for pin in inputs if pin not in ("SI", "SE") and pin not in cell.clock_pins]
        polarity = set()
        for shifted in (False, True):
            for combination in itertools.product((False, True), repeat=len(others)):
                values = dict(zip(others, combination))
                values.update({"SE": True, "SI": shifted})
                captured = evaluate(next_state, values)
                shown = captured if cell.functions[output] == state else not captured
                polarity.add(shown == shifted)
        if len(polarity) != 1:
            raise CheckError(f"scan flop {cell.name} does not take SI with SE high")
        return ("scan_flop", output, "SI", not polarity.pop())
    if cell.sequential:
        return ("other", None, None, False)
    if len(outputs) == 1 and len(inputs) == 1 and outputs[0] in cell.functions:
        source = inputs[0]
        table = [evaluate(cell.functions[outputs[0]], {source: value}) for value in (False, True)]
        if table == [False, True]:
            return ("buffer", outputs[0], source, False)
        if table == [True, False]:
            return ("inverter", outputs[0], source, True)
    return ("other", None, None, False)


# NETLIST

TOKEN = re.compile(r"""
    (?P<space>\s+) |
    (?P<comment>//[^\n]*|/\*.*?\*/) |
    (?P<escaped>\\\S+) |
    (?P<constant>\d+\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+) |
    (?P<number>\d+) |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*) |
    (?P<punct>[()\[\]{}:;,.=\#])
""", re.X | re.S)

PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}        # name -> (direction, msb, lsb) or (direction, None, None)
        self.widths = {}       # declared vectors: name -> (msb, lsb)
        self.instances = []    # (master, name, {pin: [bits]})
        self.assigns = []      # (lhs bit, rhs bit)
        self.drivers = None


def tokenize(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    tokens = []
    line = 1
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
                if not PLAIN.match(value):
                    value = "\\" + value
                kind = "name"
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return tokens


def parse_netlist(path, modules):
    tokens = tokenize(path)
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        raise CheckError(f"{path}:{line}: {message}")

    def peek(offset=0):
        index = position + offset
        return tokens[index][1] if index < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        value = tokens[position][1]
        if expected is not None and value != expected:
            fail(f"expected {expected!r}, found {value!r}")
        position += 1
        return value

    def name():
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != "name":
            fail(f"expected a name, found {peek()!r}")
        position += 1
        return tokens[position - 1][1]

    def number():
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != "number":
            fail(f"expected a number, found {peek()!r}")
        position += 1
        return int(tokens[position - 1][1])

    def range_():
        take("[")
        msb = number()
        take(":")
        lsb = number()
        take("]")
        return msb, lsb

    def span(msb, lsb):
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    def expression(module):
        nonlocal position
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression(module))
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        kind = tokens[position][0] if position < len(tokens) else None
        if kind == "constant":
            text = take().replace(" ", "")
            width, rest = text.split("'")
            base = rest.lstrip("sS")[0].lower()
            digits = rest.lstrip("sS")[1:].replace("_", "")
            if base != "b":
                value = int(digits, {"h": 16, "d": 10, "o": 8}[base])
                digits = format(value, "b")
            digits = digits.zfill(int(width))[-int(width):]
            return ["constant_" + digit.lower() for digit in digits]
        identifier = name()
        if peek() == "[":
            take("[")
            first = number()
            if peek() == ":":
                take(":")
                second = number()
                take("]")
                return [f"{identifier}[{index}]" for index in span(first, second)]
            take("]")
            return [f"{identifier}[{first}]"]
        if identifier in module.widths:
            msb, lsb = module.widths[identifier]
            return [f"{identifier}[{index}]" for index in span(msb, lsb)]
        return [identifier]

    while position < len(tokens):
        take("module")
        module = Module(name())
        if module.name in modules:
            fail(f"module {module.name} defined twice")
        modules[module.name] = module
        take("(")
        while peek() != ")":
            module.port_order.append(name())
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        while peek() != "endmodule":
            keyword = peek()
            if keyword in ("input", "output", "inout", "wire"):
                take()
                msb = lsb = None
                if peek() == "[":
                    msb, lsb = range_()
                while True:
                    identifier = name()
                    if msb is not None:
                        module.widths[identifier] = (msb, lsb)
                    if keyword != "wire":
                        module.ports[identifier] = (keyword, msb, lsb)
                    if peek() == ",":
                        take(",")
                        continue
                    break
                take(";")
            elif keyword == "assign":
                take()
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    fail("assignment of unequal widths")
                module.assigns.extend(zip(left, right))
            elif position < len(tokens) and tokens[position][0] == "name":
                master = name()
                instance = name()
                connections = {}
                take("(")
                while peek() != ")":
                    take(".")
                    pin = name()
                    take("(")
                    connections[pin] = expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((master, instance, connections))
            else:
                fail(f"unparsed statement at {keyword!r}")
        take("endmodule")
        missing = [port for port in module.port_order if port not in module.ports]
        if missing:
            fail(f"module {module.name}: no direction for {', '.join(missing)}")


def port_bits(module, port):
    direction, msb, lsb = module.ports[port]
    if msb is None:
        return [port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


# TRACING

class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.kinds = {}
        for name, cell in cells.items():
            self.kinds[name] = classify(cell)

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports[pin][0]
        if master in self.cells:
            direction = self.cells[master].pins.get(pin)
            if direction is None:
                raise CheckError(f"cell {master} has no pin {pin}")
            return direction
        raise CheckError(f"no model or netlist for {master}")

    def drivers(self, module):
        """Driver of every net bit of a module: ('port', bit), ('assign', bit) or (instance, pin, offset)."""
        if module.drivers is not None:
            return module.drivers
        drivers = {}

        def drive(bit, source):
            if bit.startswith("constant_"):
                return
            if bit in drivers:
                raise CheckError(f"{module.name}: net {bit} has two drivers")
            drivers[bit] = source

        for port, (direction, _, _) in module.ports.items():
            if direction == "input":
                for bit in port_bits(module, port):
                    drive(bit, ("port", bit))
        for left, right in module.assigns:
            drive(left, ("assign", right))
        for index, (master, _, connections) in enumerate(module.instances):
            for pin, bits in connections.items():
                if self.pin_direction(master, pin) != "output":
                    continue
                if master in self.modules:
                    pins = port_bits(self.modules[master], pin)
                    if len(pins) != len(bits):
                        raise CheckError(f"{module.name}: pin {pin} of {master} connected with {len(bits)} bits")
                    for bit, pin_bit in zip(bits, pins):
                        drive(bit, (index, pin_bit))
                else:
                    for bit in bits:
                        drive(bit, (index, pin))
        module.drivers = drivers
        return drivers

    def pin_net(self, module, index, pin_bit):
        """Net bit on an input pin (a bit of a partition's vector pin, or a cell's pin)."""
        master, instance, connections = module.instances[index]
        base = pin_bit.split("[")[0]
        if base not in connections:
            raise CheckError(f"{module.name}: pin {pin_bit} of {instance} is not connected")
        bits = connections[base]
        if master in self.modules:
            pins = port_bits(self.modules[master], base)
            return bits[pins.index(pin_bit)]
        if len(bits) != 1:
            raise CheckError(f"{module.name}: pin {pin_bit} of {instance} has {len(bits)} bits")
        return bits[0]


def trace_chain(design, chain):
    """Flops of one chain from scan_in to scan_out, the inverting stages and the partition chains passed."""
    stack = []                    # (module, instance index) of the partitions entered
    module = design.modules[design.top]
    net = f"scan_out[{chain}]"
    if net not in port_bits(module, "scan_out"):
        raise CheckError(f"chain {chain}: no port {net}")
    flops = []
    inversions = 0
    partitions = []
    for _ in range(10_000_000):
        driver = design.drivers(module).get(net)
        where = " in " + ".".join(design_path(stack)) if stack else ""
        if driver is None:
            raise CheckError(f"chain {chain}: net {net}{where} has no driver")
        if driver[0] == "port":
            if not stack:
                if net != f"scan_in[{chain}]":
                    raise CheckError(f"chain {chain}: begins at port {net}, not scan_in[{chain}]")
                flops.reverse()
                partitions.reverse()
                return flops, inversions, partitions
            parent, index = stack.pop()
            partitions.append((parent.instances[index][1], net))
            net = design.pin_net(parent, index, net)
            module = parent
            continue
        if driver[0] == "assign":
            net = driver[1]
            continue
        index, pin = driver
        master, instance, _ = module.instances[index]
        if master in design.modules:
            if not pin.startswith("scan_out["):
                raise CheckError(f"chain {chain}: net {net}{where} comes from {instance}.{pin}, not a scan output")
            partitions.append((instance, pin))
            stack.append((module, index))
            module = design.modules[master]
            net = pin
            continue
        kind, output, source, inverting = design.kinds.get(master, ("other", None, None, False))
        if kind not in ("buffer", "inverter", "scan_flop") or pin != output:
            raise CheckError(f"chain {chain}: net {net}{where} comes from {master} {instance}.{pin}, "
                             "not a buffer, inverter, scan flop or partition")
        if kind == "scan_flop":
            flops.append(".".join(design_path(stack) + [instance]))
        inversions += int(inverting)
        net = design.pin_net(module, index, source)
    raise CheckError(f"chain {chain}: no scan_in port found")


def design_path(stack):
    return [parent.instances[index][1] for parent, index in stack]


def flop_sources(design):
    """Clock port of every flop, and the port and polarity behind each scan flop's SE pin."""
    domains = {}
    enables = {}
    memo = {}

    def source_port(stack, module, net, through):
        local_stack = list(stack)
        current = module
        visited = []
        parity = 0
        result = None
        for _ in range(100_000):
            key = (through, tuple(design_path(local_stack)), net)
            if key in memo:
                cached, cached_parity = memo[key]
                result = cached
                parity += cached_parity
                break
            visited.append((key, parity))
            driver = design.drivers(current).get(net)
            if driver is None:
                result = "undriven"
                break
            if driver[0] == "port":
                if not local_stack:
                    result = net
                    break
                parent, index = local_stack.pop()
                net = design.pin_net(parent, index, net)
                current = parent
                continue
            if driver[0] == "assign":
                net = driver[1]
                continue
            index, pin = driver
            master, instance, _ = current.instances[index]
            kind, output, source, inverting = design.kinds.get(master, ("other", None, None, False))
            if kind not in through or pin != output:
                result = f"{master} {instance}.{pin}"
                break
            parity += int(inverting)
            net = design.pin_net(current, index, source)
        for key, before in visited:
            memo[key] = (result, (parity - before) % 2)
        return result, parity % 2

    clock_path = ("buffer", "inverter", "clock_gate")
    enable_path = ("buffer", "inverter")

    def walk(stack, module):
        for index, (master, instance, connections) in enumerate(module.instances):
            if master in design.modules:
                walk(stack + [(module, index)], design.modules[master])
                continue
            kind, _, _, _ = design.kinds.get(master, ("other", None, None, False))
            cell = design.cells.get(master)
            if cell is None or not (kind in ("scan_flop", "flop") or (cell.sequential and not cell.clock_gate)):
                continue
            name = ".".join(design_path(stack) + [instance])
            if not cell.clock_pins or cell.clock_pins[0] not in connections:
                domains[name] = "no clock pin"
            else:
                clock_net = design.pin_net(module, index, cell.clock_pins[0])
                domains[name] = source_port(stack, module, clock_net, clock_path)[0]
            if kind == "scan_flop":
                if "SE" not in connections:
                    enables[name] = ("no SE connection", 0)
                else:
                    enables[name] = source_port(stack, module, design.pin_net(module, index, "SE"), enable_path)

    walk([], design.modules[design.top])
    return domains, enables


def main():
    parser = argparse.ArgumentParser(description="scan chain trace")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", required=True, help="CLOCK:FIRST-LAST")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    errors = []
    try:
        cells = read_liberty(options.liberty)
        modules = {}
        for path in options.netlist:
            parse_netlist(path, modules)
        if options.top not in modules:
            raise CheckError(f"no module {options.top} in the netlists")
        design = Design(modules, cells, options.top)

        chain_domain = {}
        for item in options.chains:
            match = re.match(r"^(\w+):(\d+)-(\d+)$", item)
            if not match:
                raise CheckError(f"cannot read chain range {item!r}")
            for chain in range(int(match.group(2)), int(match.group(3)) + 1):
                chain_domain[chain] = match.group(1)

        domains, enables = flop_sources(design)
        wrong_enable = [flop for flop, source in enables.items() if source != ("scan_en", 0)]
        if wrong_enable:
            first = wrong_enable[0]
            source, inverted = enables[first]
            errors.append(f"{len(wrong_enable)} scan flops whose SE is not scan_en, such as {first} "
                          f"(from {source}{', inverted' if inverted else ''})")
        rows = []
        seen = {}
        partition_chains = {}
        for chain in sorted(chain_domain):
            flops, inversions, partitions = trace_chain(design, chain)
            wrong = [flop for flop in flops if domains.get(flop) != chain_domain[chain]]
            if wrong:
                errors.append(f"chain {chain}: {len(wrong)} flops not on {chain_domain[chain]}, "
                              f"the first {wrong[0]} on {domains.get(wrong[0])}")
            for flop in flops:
                if flop in seen:
                    errors.append(f"flop {flop} is on chains {seen[flop]} and {chain}")
                seen[flop] = chain
            if not flops:
                errors.append(f"chain {chain} holds no flop")
            entered = [(instance, pin) for instance, pin in partitions if pin.startswith("scan_out")]
            for instance, pin in entered:
                partition_chains.setdefault(instance, []).append((chain, pin))
            rows.append((chain, chain_domain[chain], len(flops), inversions, entered))

        # Every partition instance passed by its chains once each
        for instance, used in sorted(partition_chains.items()):
            pins = [pin for _, pin in used]
            if len(set(pins)) != len(pins):
                errors.append(f"partition {instance}: a scan chain of it is passed twice")
        for chain, _, _, _, entered in rows:
            instances = [instance for instance, _ in entered]
            if len(set(instances)) != len(instances):
                errors.append(f"chain {chain} passes {len(instances) - len(set(instances))} partitions twice")

        # Chain lengths against the flops of each domain
        totals = {}
        for flop, domain in domains.items():
            totals[domain] = totals.get(domain, 0) + 1
        summary = []
        for domain in sorted(set(chain_domain.values())):
            length = sum(row[2] for row in rows if row[1] == domain)
            count = totals.get(domain, 0)
            summary.append(f"domain {domain}: {count} flops, chains hold {length}")
            if length != count:
                errors.append(f"domain {domain}: chains hold {length} flops, the domain has {count}")
        for domain, count in sorted(totals.items()):
            if domain not in chain_domain.values():
                off = [flop for flop, where in domains.items() if where == domain]
                errors.append(f"{count} flops clocked from {domain}, which has no chain, such as {off[0]}")
        unchained = [flop for flop in domains if flop not in seen]
        if unchained:
            errors.append(f"{len(unchained)} flops on no chain, such as {', '.join(unchained[:5])}")

        with open(options.table, "w") as table:
            table.write("chain domain length inverting_stages polarity partitions\n")
            for chain, domain, length, inversions, entered in rows:
                passed = " ".join(f"{instance}.{pin}" for instance, pin in entered) or "-"
                polarity = "inverted" if inversions % 2 else "true"
                table.write(f"{chain} {domain} {length} {inversions} {polarity} {passed}\n")
            for line in summary:
                table.write(f"# {line}\n")
        with open(options.plusargs, "w") as plusargs:
            words = [f"+chains={len(rows)}"]
            for chain, _, length, inversions, _ in rows:
                words.append(f"+length{chain}={length}")
                words.append(f"+invert{chain}={inversions % 2}")
            plusargs.write(" ".join(words) + "\n")
        for line in summary:
            print(line)
        print(f"chains {len(rows)}, lengths {', '.join(str(row[2]) for row in rows)}")
    except CheckError as error:
        errors.append(str(error))

    for error in errors:
        print(f"scan trace: {error}", file=sys.stderr)
    if errors:
        print("SCAN TRACE FAIL", file=sys.stderr)
        sys.exit(1)
    print("SCAN TRACE PASS")


if __name__ == "__main__":
    main()
