"""Writes a copy of a partition's LEF whose supply pin shapes on one layer are
cut into pieces of a given length along their run.

The static drop analysis feeds an instance's current in at the middle of each
supply pin shape. A partition's full-width strap pins then take all of its
current at one point each; cut into pieces, the same metal takes it in at
points spread over the partition, as its own cells draw it.

    python3 split_pins.py IN.lef OUT.lef LAYER PIECE_UM
"""
import re
import sys


def split(lines, layer, piece):
    out = []
    in_supply = False
    current_layer = None
    pieces = 0
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("PIN "):
            in_supply = False
        if stripped.startswith("USE POWER") or stripped.startswith("USE GROUND"):
            in_supply = True
        if stripped.startswith("END ") and stripped != "END PORT" and not stripped.startswith("END PORT "):
            in_supply = False
        match = re.match(r"LAYER\s+(\S+)\s*;", stripped)
        if match:
            current_layer = match.group(1)
        rect = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", stripped)
        if in_supply and rect and current_layer == layer:
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            indent = line[: len(line) - len(line.lstrip())]
            horizontal = (x1 - x0) >= (y1 - y0)
            start, end = (x0, x1) if horizontal else (y0, y1)
            count = max(1, round((end - start) / piece))
            step = (end - start) / count
            for index in range(count):
                a = start + index * step
                b = end if index == count - 1 else a + step
                box = (a, y0, b, y1) if horizontal else (x0, a, x1, b)
                out.append("%sRECT  %.4f %.4f %.4f %.4f ;\n" % ((indent,) + box))
                pieces += 1
            continue
        out.append(line)
    return out, pieces


def main():
    source, target, layer, piece = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    with open(source) as handle:
        lines = handle.readlines()
    out, pieces = split(lines, layer, piece)
    if pieces == 0:
        sys.exit("split_pins: no supply pin shape on %s in %s" % (layer, source))
    with open(target, "w") as handle:
        handle.write("# Written by scripts/ir_spread/split_pins.py from %s: supply pins on %s in pieces of %.2f um\n" % (source, layer, piece))
        handle.writelines(out)
    print("split_pins: %d supply pieces on %s in %s" % (pieces, layer, target))


if __name__ == "__main__":
    main()
