#!/usr/bin/env python3

import argparse
import re
import sys

CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def masters_of_verilog(text):
    for line in text.splitlines():
        match = VERILOG_INSTANCE.match(line)
        if match:
            yield match.group(1)


def masters_of_def(text):
    inside = False
    for line in text.splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return
        if inside:
            match = DEF_COMPONENT.match(line)
            if match:
                yield match.group(2)
    raise ValueError("no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or DEF")
    parser.add_argument("design", help="structural Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=32.0, help="largest share in percent")
    options = parser.parse_args()

    with open(options.design) as handle:
        text = handle.read()
    try:
        if options.design.endswith(".def"):
            masters = list(masters_of_def(text))
        else:
            masters = list(masters_of_verilog(text))
    except ValueError as error:
        print(f"slvt_share: {options.design}: {error}")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: {options.design}: no standard cell found")
        return 1

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= options.limit else "FAIL"
    print(f"slvt_share: {options.design}: {counts['SL']} SLVT of {total} cells "
          f"(RVT {counts['R']}, LVT {counts['L']}), {share:.1f}% against {options.limit:g}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
