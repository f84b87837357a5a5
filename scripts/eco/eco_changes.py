#!/usr/bin/env python3
"""Cells that an ECO added, removed, moved or resized, between two DEFs of a level."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|FILLERxp)")


def components(path):
    cells = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", statement)
            statement = ""
            if not match:
                raise SystemExit(f"eco changes: cannot read a component of {path}")
            name, master, rest = match.groups()
            if PHYSICAL.match(master):
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            cells[name] = (master, place.groups() if place else None)
    if not cells:
        raise SystemExit(f"eco changes: no components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the base's cells")
    options = parser.parse_args()
    base = components(options.base)
    changed = components(options.changed)
    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    moved, resized = [], []
    for name in set(base) & set(changed):
        if base[name][1] != changed[name][1]:
            moved.append(name)
        elif base[name][0] != changed[name][0]:
            resized.append(name)
    total = len(added) + len(removed) + len(moved) + len(resized)
    share = 100.0 * total / len(base)
    print(f"eco changes: {len(base)} cells in the base, {len(added)} added, {len(removed)} removed, "
          f"{len(moved)} moved, {len(resized)} resized in place: {total} ({share:.2f}%)")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        if names:
            print(f"  {label}: {', '.join(sorted(names)[:5])}{' ...' if len(names) > 5 else ''}")
    verdict = "PASS" if share <= options.limit else "FAIL"
    print(f"ECO CHANGES {verdict}: {share:.2f}% against {options.limit}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
