#!/usr/bin/env python3
# ============================================================================
# clock_arrival.py: clock arrival table from a sign-off report
# ============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Mean register clock arrival of each clock and corner.")
    parser.add_argument("--report", required=True, help="the sign-off command's report.json of one level")
    parser.add_argument("--clock", action="append", required=True, metavar="CLOCK:MODE",
                        help="a clock and the mode whose sessions time it")
    parser.add_argument("--corner", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise SystemExit(f"{arguments.report}: no figures")

    print(f"# {report.get('name')}, verdict {report.get('verdict')}, mean register clock arrival in ps")
    print(f"{'clock':10} {'mode':6} " + " ".join(f"{corner:>8}" for corner in arguments.corner))
    for entry in arguments.clock:
        if ":" not in entry:
            raise SystemExit(f"--clock {entry}: give CLOCK:MODE")
        clock, mode = entry.split(":", 1)
        values = []
        for corner in arguments.corner:
            name = f"clock_arrival_{clock}_{mode}_{corner}_ns"
            value = figures.get(name)
            if not isinstance(value, (int, float)):
                raise SystemExit(f"{arguments.report}: no figure {name}")
            values.append(f"{value * 1000.0:8.1f}")
        print(f"{clock:10} {mode:6} " + " ".join(values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
