#!/usr/bin/env python3
"""Writes LVT and SLVT cell modules that instantiate the kit's RVT models.

The kit ships simulation models of its RVT cells only. Every other threshold
has the same function, so each _L or _SL cell that a netlist uses becomes a
module of its own name around the RVT model, pin for pin. Fill, decap and
tap cells have empty models without ports, and so do their wrappers.

    vt_wrappers.py OUT.v MODEL.v... -- NETLIST.v...
"""

import re
import sys

CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_)(L|SL)\b")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def fail(message):
    sys.exit(f"vt_wrappers: {message}")


def model_ports(paths):
    """Port names and directions of every module in the kit's model files."""
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read model {path}: {error}")
        for match in MODULE.finditer(text):
            name = match.group(1)
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            end = text.find("endmodule", match.end())
            if end < 0:
                fail(f"{path}: module {name} has no endmodule")
            body = text[match.end():end]
            directions = {}
            for declaration in DIRECTION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            missing = [port for port in ports if port not in directions]
            if missing:
                fail(f"{path}: module {name} has no direction for {', '.join(missing)}")
            modules[name] = [(port, directions[port]) for port in ports]
    return modules


def used_cells(paths):
    cells = set()
    for path in paths:
        try:
            with open(path) as netlist:
                for line in netlist:
                    for match in CELL.finditer(line):
                        cells.add((match.group(1), match.group(2)))
        except OSError as error:
            fail(f"cannot read netlist {path}: {error}")
    return cells


def main():
    if len(sys.argv) < 4 or "--" not in sys.argv:
        fail("usage: vt_wrappers.py OUT.v MODEL.v... -- NETLIST.v...")
    split = sys.argv.index("--")
    output = sys.argv[1]
    models = model_ports(sys.argv[2:split])
    cells = used_cells(sys.argv[split + 1:])

    lines = ["`timescale 1ns/10ps", ""]
    for stem, vt in sorted(cells):
        name = stem + vt
        base = stem + "R"
        if base not in models:
            fail(f"no RVT model {base} for {name}")
        ports = models[base]
        lines.append(f"module {name} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {base} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    with open(output, "w") as out:
        out.write("\n".join(lines))
    print(f"vt_wrappers: {len(cells)} LVT and SLVT cells around their RVT models")


if __name__ == "__main__":
    main()
