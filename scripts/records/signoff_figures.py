#!/usr/bin/env python3
"""Write the figures of whole sign-off runs to a CSV table for runs/.

Usage: signoff_figures.py OUT.csv REPORT.json [REPORT.json ...]

Each REPORT.json is the sign-off command's report of one whole run
(build/signoff/NAME/report.json). The table holds, for each run, the verdict,
the tool version, the number of checks by status, the checks that did not pass
and a fixed set of figures. A missing report, a run that was not whole
(PARTIAL), or a figure missing from a report stops the script with an error:
nothing is written then.
"""
import csv
import json
import sys

FIGURES = [
    "setup_slack_ns", "hold_slack_ns", "period_ns",
    "synth_cells", "placed_cells", "cell_area_um2", "utilisation_pct",
    "die_area_um2", "core_area_um2", "wire_length_um", "router_violations",
    "drc_violations", "power_mw", "ir_drop_pct", "ir_drop_mv",
    "clock_latency_ns", "clock_skew_ns", "timed_endpoints", "exceptions",
    "excepted_endpoints", "lines_percent", "branches_percent",
    "mutants_percent", "control_mutants_percent",
]
# Figures that only some configurations have
OPTIONAL = ["bench_block_cycles", "bench_input_bytes_per_kcycle",
            "bench_fast_slots_bytes_per_kcycle",
            "bench_deep_slot_bytes_per_kcycle", "eco_cells_pct",
            "all_levels_cells"]


def rows_of(path):
    with open(path) as handle:
        report = json.load(handle)
    name = report["name"]
    if report.get("not_run"):
        raise SystemExit(f"{path}: checks not run: {report['not_run']}")
    if report["verdict"] not in ("PASS", "OPEN", "FAIL"):
        raise SystemExit(f"{path}: verdict {report['verdict']} is not a whole run's")
    rows = [(name, "verdict", report["verdict"]),
            (name, "version", report["version"])]
    counts = {}
    missed = []
    for check, body in report["checks"].items():
        status = body["status"]
        counts[status] = counts.get(status, 0) + 1
        if status not in ("pass", "n/a"):
            items = [item["name"] for item in body.get("items", [])
                     if item.get("status") not in ("pass", "n/a")]
            missed.append(f"{check}:{status}:{'+'.join(items)}")
    for status in sorted(counts):
        rows.append((name, f"checks_{status}", counts[status]))
    rows.append((name, "checks_not_passed", " ".join(missed) or "none"))
    figures = report["figures"]
    for figure in FIGURES:
        if figure not in figures:
            raise SystemExit(f"{path}: figure {figure} missing")
        rows.append((name, figure, figures[figure]))
    for figure in OPTIONAL:
        if figure in figures:
            rows.append((name, figure, figures[figure]))
    return rows


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    rows = []
    for path in sys.argv[2:]:
        rows.extend(rows_of(path))
    with open(sys.argv[1], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "figure", "value"])
        for name, figure, value in rows:
            if isinstance(value, float):
                value = f"{value:.6g}"
            writer.writerow([name, figure, value])


if __name__ == "__main__":
    main()
