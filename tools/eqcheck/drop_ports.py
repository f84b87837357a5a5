#!/usr/bin/env python3

import re
import sys


# A copy of a flat netlist with the named output ports made into plain wires, and
# with the named pins of a block's instances tied low (MODULE.PIN=WIDTH)
def main():
    words = sys.argv[1:]
    ties = [word for word in words if "=" in word]
    words = [word for word in words if "=" not in word]
    if len(words) < 1:
        print("usage: drop_ports.py NETLIST [PORT..] [MODULE.PIN=WIDTH..]", file=sys.stderr)
        return 2
    path, ports = words[0], set(words[1:])
    text = open(path).read()

    if ports:
        found = set()

        def header(match):
            names = [name.strip() for name in match.group(2).split(",")]
            kept = [name for name in names if name not in ports]
            found.update(name for name in names if name in ports)
            return f"{match.group(1)}({', '.join(kept)});"

        text = re.sub(r"(\bmodule\s+\S+\s*)\(([^;]*)\);", header, text, count=1, flags=re.S)
        pattern = r"\boutput(\s*(?:\[[^\]]*\]\s*)?)(" + "|".join(map(re.escape, ports)) + r")\s*;"
        text, count = re.subn(pattern, lambda match: f"wire{match.group(1)}{match.group(2)};", text)
        missing = ports - found
        if missing or count != len(ports):
            print(f"drop_ports.py: {path}: output ports not found: {' '.join(sorted(missing or ports))}", file=sys.stderr)
            return 1

    for tie in ties:
        target, width = tie.split("=")
        module, pin = target.split(".")
        tied = 0

        def instance(match):
            nonlocal tied
            body, count = re.subn(r"\.\s*" + re.escape(pin) + r"\s*\([^()]*\)", f".{pin}({{{width}{{1'b0}}}})", match.group(0))
            tied += count
            return body

        text = re.sub(r"^\s*" + re.escape(module) + r"\s+(?:#\s*\([^;]*?\)\s*)?\\?\S+\s*\(.*?\);", instance, text, flags=re.S | re.M)
        if tied == 0:
            print(f"drop_ports.py: {path}: no instance of {module} with a pin {pin}", file=sys.stderr)
            return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
