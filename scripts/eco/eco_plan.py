#!/usr/bin/env python3
"""Plan of a functional ECO: the fan-in cones of new and changed registers, taken from
the changed design's synthesis and written as edits for the base layout's database."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from netlist import Netlist, read_liberty_outputs  # noqa: E402
from cones import cone, is_sequential  # noqa: E402

PREFIX = "eco_margin"


def liberty_files():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = [path for path in glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_*.lib*"))]
    files.append(os.path.join(folder, "fakeregfile_128x64.lib"))
    return files


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="base layout's netlist")
    parser.add_argument("--changed", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--boxes", nargs="*", default=[], help="Liberty of black boxes")
    parser.add_argument("--target", action="append", default=[],
                        help="pattern of a register whose data cone changed")
    parser.add_argument("--port-target", action="append", default=[],
                        help="pattern of an output port whose driving cone changed")
    parser.add_argument("--sibling", action="append", default=[],
                        help="PATTERN=REGISTER: the base register whose clock leaf and chain a new one takes")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    outputs = read_liberty_outputs(liberty_files() + options.boxes)
    base = Netlist(options.base, outputs)
    changed = Netlist(options.changed, outputs)

    base_registers = {name for name, (cell, _) in base.instances.items() if is_sequential(cell)}
    changed_registers = {name for name, (cell, _) in changed.instances.items() if is_sequential(cell)}
    missing = sorted(base_registers - changed_registers)
    missing = [name for name in missing if not name.startswith("clkbuf") and "$_" in name]
    if missing:
        print(f"eco plan: {len(missing)} base registers are not in the changed design, such as {missing[:3]}")
        return 1
    new_registers = sorted(name for name in changed_registers - base_registers
                           if not changed.instances[name][0].startswith("ICG"))
    targets = list(new_registers)
    for pattern in options.target:
        matched = sorted(name for name in changed_registers & base_registers if re.search(pattern, name))
        if not matched:
            print(f"eco plan: no register matches {pattern}")
            return 1
        targets += matched

    # Cells of every target's data cone, shared as in the changed design
    cells = []
    seen = set()
    roots = {}
    for register in targets:
        cell, pins = changed.instances[register]
        if "D" not in pins:
            print(f"eco plan: {register} ({cell}) has no D pin")
            return 1
        order, leaves = cone(changed, pins["D"][0])
        for leaf_net, (instance, pin) in leaves.items():
            if instance not in ("<port>", "<const>") and instance not in base.instances and instance not in new_registers:
                print(f"eco plan: leaf {instance} of {register} is not in the base layout")
                return 1
            if instance == "<const>":
                print(f"eco plan: constant {leaf_net} in the cone of {register}")
                return 1
        roots[register] = changed.resolve(pins["D"][0])
        for instance in order:
            if instance not in seen:
                seen.add(instance)
                cells.append(instance)

    port_targets = []
    for pattern in options.port_target:
        matched = sorted(name for name, direction in changed.ports.items()
                         if direction == "output" and re.fullmatch(pattern, name))
        if not matched:
            print(f"eco plan: no output port matches {pattern}")
            return 1
        port_targets += matched
    for port in port_targets:
        order, leaves = cone(changed, port)
        for leaf_net, (instance, pin) in leaves.items():
            if instance not in ("<port>", "<const>") and instance not in base.instances and instance not in new_registers:
                print(f"eco plan: leaf {instance} of {port} is not in the base layout")
                return 1
        roots[port] = changed.resolve(port)
        for instance in order:
            if instance not in seen:
                seen.add(instance)
                cells.append(instance)

    new_cells = set(cells) | set(new_registers)

    def net_spec(net):
        net = changed.resolve(net)
        instance, pin = changed.drivers[net]
        if instance == "<port>":
            return f"port {tcl_word(pin)}"
        if instance in new_cells:
            return f"new {tcl_word(PREFIX + '_' + net.strip('_').replace('$', '_'))}"
        return f"pin {tcl_word(instance)} {pin}"

    lines = [f"# Generated by scripts/eco/eco_plan.py from {os.path.basename(options.changed)}: "
             f"{len(new_registers)} new registers, {len(targets) - len(new_registers)} changed, {len(cells)} cone cells"]
    for register in new_registers:
        cell, pins = changed.instances[register]
        clock_net = changed.resolve(pins["CLK"][0])
        sibling = None
        for rule in options.sibling:
            pattern, name = rule.split("=", 1)
            if re.search(pattern, register):
                sibling = name
        if sibling is None:
            sibling = sibling_register(changed, base, clock_net, register)
        elif sibling not in base.instances:
            print(f"eco plan: no sibling {sibling} in the base layout")
            return 1
        lines.append(f"eco_register {tcl_word(register)} {cell} {tcl_word(sibling)}")
    for instance in cells:
        cell, pins = changed.instances[instance]
        lines.append(f"eco_cell {tcl_word(PREFIX + '_' + instance.strip('_').replace('$', '_'))} {cell}")
    for instance in cells:
        cell, pins = changed.instances[instance]
        name = PREFIX + "_" + instance.strip("_").replace("$", "_")
        for pin, nets in pins.items():
            if not nets:
                continue
            if pin in outputs[cell]:
                lines.append(f"eco_connect {tcl_word(name)} {pin} new {tcl_word(PREFIX + '_' + changed.resolve(nets[0]).strip('_').replace('$', '_'))}")
            else:
                lines.append(f"eco_connect {tcl_word(name)} {pin} {net_spec(nets[0])}")
    for register in new_registers:
        cell, pins = changed.instances[register]
        qn = changed.resolve(pins["QN"][0])
        lines.append(f"eco_connect {tcl_word(register)} QN new {tcl_word(PREFIX + '_' + qn.strip('_').replace('$', '_'))}")
        lines.append(f"eco_connect {tcl_word(register)} D {net_spec(roots[register])}")
    for register in targets[len(new_registers):]:
        lines.append(f"eco_rewire {tcl_word(register)} D {net_spec(roots[register])}")
    for port in port_targets:
        lines.append(f"eco_rewire_port {tcl_word(port)} {net_spec(roots[port])}")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[0][2:])
    return 0


def sibling_register(changed, base, clock_net, register):
    """A base register on the same clock net in the changed design, nearest in name."""
    loads = [instance for instance, pin in changed.loads.get(clock_net, []) if pin == "CLK"]
    siblings = [name for name in loads if name in base.instances and name != register]
    if not siblings:
        raise SystemExit(f"eco plan: no base register shares the clock of {register}")
    stem = re.sub(r"\[\d+\]", "", register)
    same = [name for name in siblings if re.sub(r"\[\d+\]", "", name) == stem]
    return sorted(same or siblings)[0]


if __name__ == "__main__":
    sys.exit(main())
