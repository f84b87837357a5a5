#!/usr/bin/env python3
"""Prints the absolute paths of the top's RTL and testbench files in a source tree.

    sources.py TREE [DESIGN] [--netlist MODULE=NETLIST]

DESIGN is the design description in the tree, designs/esterhazy_cmp.json unless given.
With --netlist, the one file that declares MODULE leaves the list and NETLIST
takes its place, so the top's RTL instantiates the netlist's module. The
modules below MODULE stay in the list but are no longer instantiated. The
netlist's ports must equal the RTL's in name, direction and range.
"""

import argparse
import json
import os
import re
import sys

PORT = re.compile(r"^(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg)\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+);", re.M)


def fail(message):
    sys.exit(f"port trace: {message}")


def strip_comments(text):
    return re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))


def module_text(path, module):
    text = strip_comments(open(path).read())
    start = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M)
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"{path}: module {module} has no endmodule")
    return text[start.end():end]


def parenthesized(text, start, path):
    """The text inside the parentheses that open at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    fail(f"{path}: unbalanced parentheses in a module header")


def rtl_ports(path, module):
    """Ports of an ANSI header: name to (direction, msb, lsb)."""
    body = module_text(path, module).lstrip()
    if body.startswith("#"):
        _, after = parenthesized(body, body.index("("), path)
        body = body[after:].lstrip()
    if not body.startswith("("):
        fail(f"{path}: no port list for module {module}")
    header, _ = parenthesized(body, 0, path)
    ports = {}
    direction = None
    for entry in header.split(","):
        match = PORT.match(" ".join(entry.split()))
        if not match:
            fail(f"{path}: unparsed port {entry.strip()!r} of module {module}")
        direction = match.group(1) or direction
        if direction is None:
            fail(f"{path}: port {match.group(4)} of module {module} has no direction")
        ports[match.group(4)] = (direction, match.group(2), match.group(3))
    return ports


def netlist_ports(path, module):
    """Ports of a netlist's header and declarations: name to (direction, msb, lsb)."""
    body = module_text(path, module)
    header, after = parenthesized(body, body.index("("), path)
    names = [name.strip() for name in header.split(",")]
    ports = {}
    for match in DECLARATION.finditer(body, after):
        for name in match.group(4).split(","):
            ports[name.strip()] = (match.group(1), match.group(2), match.group(3))
    if sorted(names) != sorted(ports):
        fail(f"{path}: the header and the declarations of module {module} list other ports")
    return ports


def shape(port):
    direction, msb, lsb = port
    return direction if msb is None else f"{direction} [{msb}:{lsb}]"


parser = argparse.ArgumentParser(usage=__doc__)
parser.add_argument("tree")
parser.add_argument("design", nargs="?", default=os.path.join("designs", "esterhazy_cmp.json"))
parser.add_argument("--netlist", metavar="MODULE=NETLIST")
arguments = parser.parse_args()

tree = os.path.abspath(arguments.tree)
description = os.path.join(tree, arguments.design)
try:
    design = json.load(open(description))
    files = design["files"] + design["bench"]["files"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the file lists of {description}: {error}")
paths = [os.path.join(tree, name) for name in files]
missing = [path for path in paths if not os.path.isfile(path)]
if missing:
    fail(f"missing {', '.join(missing)}")

if arguments.netlist:
    module, separator, netlist = arguments.netlist.partition("=")
    if not separator or not module or not netlist:
        fail(f"--netlist takes MODULE=NETLIST, not {arguments.netlist!r}")
    netlist = os.path.abspath(netlist)
    if not os.path.isfile(netlist):
        fail(f"missing netlist {netlist}")
    declaration = re.compile(rf"^\s*module\s+{re.escape(module)}\b", re.M)
    declaring = [path for path in paths if declaration.search(open(path).read())]
    if len(declaring) != 1:
        fail(f"{len(declaring)} files of {description} declare module {module}, expected 1")
    if not declaration.search(open(netlist).read()):
        fail(f"{netlist} declares no module {module}")

    rtl = rtl_ports(declaring[0], module)
    gates = netlist_ports(netlist, module)
    differences = [f"{name}: {shape(rtl[name]) if name in rtl else 'none'} in the RTL, "
                   f"{shape(gates[name]) if name in gates else 'none'} in the netlist"
                   for name in sorted(set(rtl) | set(gates)) if rtl.get(name) != gates.get(name)]
    if differences:
        fail(f"the ports of {module} in {netlist} differ from {declaring[0]}:\n  " + "\n  ".join(differences))
    print(f"port trace: the {len(rtl)} ports of {module} in {netlist} equal the RTL's in name, direction and range",
          file=sys.stderr)
    paths[paths.index(declaring[0])] = netlist

print(" ".join(paths))
