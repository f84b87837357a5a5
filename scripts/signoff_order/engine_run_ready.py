# The top's sign-off takes each engine's power from the engine's whole run, and
# counts the engines at 0 W without it.
# usage: engine_run_ready.py REPORT GDS
import hashlib
import json
import sys


def fail(message):
    print("engine sign-off run: " + message)
    sys.exit(1)


def main():
    report_path, gds_path = sys.argv[1], sys.argv[2]
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail("no readable report at %s (%s)" % (report_path, error))
    if report.get("not_run"):
        fail("the run left out %s; the top needs a whole run" % ", ".join(report["not_run"]))
    if report.get("verdict") not in ("PASS", "OPEN"):
        fail("verdict %s" % report.get("verdict"))
    recorded = report.get("inputs", {}).get(gds_path)
    if recorded is None:
        fail("the run names no %s among its inputs" % gds_path)
    with open(gds_path, "rb") as handle:
        current = hashlib.sha256(handle.read()).hexdigest()
    if current != recorded:
        fail("%s changed after the run" % gds_path)
    print("engine sign-off run: %s on the current %s" % (report["verdict"], gds_path))


main()
