"""Reads the drop analysis log of ir_spread.tcl and judges each rail.

    python3 summary.py RUN.log VOLTS LIMIT_PCT PIECE_UM EXIT_STATUS ENGINE_PCT TOTAL_LIMIT_PCT

The engine's own drop (from its sign-off run) adds to each rail's against
the total limit. Prints one line a rail and 'IR SPREAD PASS' or 'IR SPREAD FAIL'. A missing
rail, an unread figure, an error or a non-zero exit fails.
"""
import re
import sys


def main():
    log, volts, limit, piece, status = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4], int(sys.argv[5])
    engine_pct, total_limit = float(sys.argv[6]), float(sys.argv[7])
    text = open(log).read()
    failures = []
    if status != 0:
        failures.append("the analysis exited with %d" % status)
    if "ir_spread: done" not in text:
        failures.append("the analysis did not finish")
    for error in re.findall(r"^(?:Error|\[ERROR[^\]]*\]).*$", text, re.M):
        failures.append(error.strip())
    reports = re.findall(r"Net\s+:\s+(\S+).*?Total power\s+:\s+(\S+) W.*?Worstcase IR drop:\s+(\S+) V", text, re.S)
    seen = {}
    for net, watts, drop in reports:
        seen[net] = (float(watts), float(drop))
    print("pins of each engine in pieces of %s um (0: whole, as sign-off loads them)" % piece)
    for net in ("VDD", "VSS"):
        if net not in seen:
            failures.append("no drop figure for %s" % net)
            continue
        watts, drop = seen[net]
        pct = 100.0 * drop / volts
        verdict = "PASS" if pct <= limit else "FAIL"
        total = pct + engine_pct
        if total > total_limit:
            verdict = "FAIL"
        print("%s  %.2f W  worst drop %.1f mV = %.2f%% (limit %.1f%%), with the engine's %.2f%% %.2f%% (limit %.1f%%)  %s"
              % (net, watts, drop * 1000, pct, limit, engine_pct, total, total_limit, verdict))
        if verdict == "FAIL":
            failures.append("%s drops %.2f%% at the top, %.2f%% with the engine's" % (net, pct, total))
    for failure in failures:
        print("FAIL " + failure)
    print("IR SPREAD FAIL" if failures else "IR SPREAD PASS")


if __name__ == "__main__":
    main()
