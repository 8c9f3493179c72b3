#!/usr/bin/env python3
# ============================================================================
# clock_arrival.py: mean register clock arrival from a sign-off run
# ============================================================================

import argparse
import statistics
import sys
from pathlib import Path


def read_sinks(path):
    """Clock arrival in ps of every register clock pin that a timing session lists"""
    sinks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "sink":
                continue
            if len(fields) != 4:
                raise SystemExit(f"{path}:{number}: unparsed sink line: {line.rstrip()}")
            try:
                arrival = float(fields[3]) * 1000.0
            except ValueError:
                raise SystemExit(f"{path}:{number}: unparsed arrival: {line.rstrip()}")
            sinks.setdefault(fields[1], []).append(arrival)
    return sinks


def main():
    parser = argparse.ArgumentParser(description="Mean register clock arrival of each clock and corner.")
    parser.add_argument("--run", required=True, help="the sign-off command's output folder of one level")
    parser.add_argument("--clock", action="append", required=True, metavar="CLOCK:MODE",
                        help="a clock and the mode whose sessions time it")
    parser.add_argument("--corner", action="append", required=True)
    arguments = parser.parse_args()

    print(f"{'clock':10} {'mode':6} {'corner':6} {'registers':>9} {'mean_ps':>8} {'earliest':>8} {'latest':>8}")
    for entry in arguments.clock:
        if ":" not in entry:
            raise SystemExit(f"--clock {entry}: give CLOCK:MODE")
        clock, mode = entry.split(":", 1)
        for corner in arguments.corner:
            path = Path(arguments.run) / "timing" / mode / corner / "sta.tsv"
            if not path.is_file():
                raise SystemExit(f"{path}: no timing session of {mode} at {corner}")
            arrivals = read_sinks(path).get(clock)
            if not arrivals:
                raise SystemExit(f"{path}: no register of {clock}")
            print(f"{clock:10} {mode:6} {corner:6} {len(arrivals):9d} {statistics.fmean(arrivals):8.1f} "
                  f"{min(arrivals):8.1f} {max(arrivals):8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
