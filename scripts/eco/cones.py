"""Fan-in cones of registers' data pins, stopping at registers, macros, ports and constants."""

import re

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeregfile)")


def is_sequential(cell):
    return bool(SEQUENTIAL.match(cell))


def driver(netlist, net):
    net = netlist.resolve(net)
    if net.startswith("1'b"):
        return ("<const>", net), net
    return netlist.drivers.get(net), net


def cone(netlist, net):
    """Cells of the cone in driver-first order, and its leaves as {net: (instance, pin)}."""
    cells, leaves, order = set(), {}, []
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        source, current = driver(netlist, current)
        if source is None:
            raise ValueError(f"net {current} has no driver")
        instance, pin = source
        if instance in ("<port>", "<const>"):
            leaves[current] = source
            continue
        cell, pins = netlist.instances[instance]
        if is_sequential(cell):
            leaves[current] = source
            continue
        if expanded:
            if instance not in order:
                order.append(instance)
            continue
        if instance in cells:
            continue
        cells.add(instance)
        stack.append((current, True))
        outputs = netlist.outputs[cell]
        for input_pin, nets in pins.items():
            if input_pin in outputs:
                continue
            for bit in nets:
                stack.append((bit, False))
    return order, leaves
