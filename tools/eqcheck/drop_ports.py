#!/usr/bin/env python3

import re
import sys


# A copy of a flat netlist with the named output ports made into plain wires
def main():
    if len(sys.argv) < 3:
        print("usage: drop_ports.py NETLIST PORT..", file=sys.stderr)
        return 2
    path, ports = sys.argv[1], set(sys.argv[2:])
    text = open(path).read()
    found = set()

    def header(match):
        names = [name.strip() for name in match.group(2).split(",")]
        kept = [name for name in names if name not in ports]
        found.update(name for name in names if name in ports)
        return f"{match.group(1)}({', '.join(kept)});"

    text = re.sub(r"(\bmodule\s+\S+\s*)\(([^;]*)\);", header, text, count=1, flags=re.S)

    def declaration(match):
        return f"wire{match.group(1)}{match.group(2)};"

    pattern = r"\boutput(\s*(?:\[[^\]]*\]\s*)?)(" + "|".join(map(re.escape, ports)) + r")\s*;"
    text, count = re.subn(pattern, declaration, text)
    missing = ports - found
    if missing or count != len(ports):
        print(f"drop_ports.py: {path}: output ports not found: {' '.join(sorted(missing or ports))}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
