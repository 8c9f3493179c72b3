#!/usr/bin/env python3
# ============================================================================
# power_predict.py: predicted power of the release 1.3 plan
# ============================================================================

import argparse
import csv
import json
import sys
from pathlib import Path


class InputError(Exception):
    pass


def read_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from error
    if not rows:
        raise InputError(f"{path}: no instance")
    try:
        return {row["instance"]: (float(row["total_w"]), float(row["leakage_w"])) for row in rows}
    except (KeyError, ValueError) as error:
        raise InputError(f"{path}: {error}") from error


def main():
    parser = argparse.ArgumentParser(description="Predict the plan's power from sessions before and after it.")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--recorded", required=True, help="report.json of the run of record")
    parser.add_argument("--corner", action="append", required=True, help="CORNER=BEFORE.tsv,AFTER.tsv")
    arguments = parser.parse_args()

    try:
        removed, resized = set(), set()
        for line in Path(arguments.plan).read_text().splitlines():
            words = line.split()
            if words and words[0] == "remove":
                removed.add(words[1])
            elif words and words[0] == "resize":
                resized.add(words[1])
        if not removed and not resized:
            raise InputError(f"{arguments.plan}: no change planned")
        recorded = json.loads(Path(arguments.recorded).read_text())["figures"]["power_mw"]

        print(f"plan: {len(removed)} pads removed, {len(resized)} buffers resized")
        for item in arguments.corner:
            corner, _, paths = item.partition("=")
            before_path, _, after_path = paths.partition(",")
            before, after = read_table(before_path), read_table(after_path)
            for name in resized:
                if name not in before or name not in after:
                    raise InputError(f"{corner}: {name} is missing from a table")
            for name in removed:
                if name not in before:
                    raise InputError(f"{corner}: {name} is missing from {before_path}")
                if name in after:
                    raise InputError(f"{corner}: {name} is still in {after_path}")
            total = sum(value[0] for value in before.values()) - sum(value[0] for value in after.values())
            leakage = sum(value[1] for value in before.values()) - sum(value[1] for value in after.values())
            pads = sum(before[name][0] for name in removed)
            pads_leakage = sum(before[name][1] for name in removed)
            sizes = sum(before[name][0] - after[name][0] for name in resized)
            sizes_leakage = sum(before[name][1] - after[name][1] for name in resized)
            line = (f"{corner}: saving {total * 1e3:.3f} mW (pads {pads * 1e3:.3f}, sizes {sizes * 1e3:.3f}, "
                    f"other cells {(total - pads - sizes) * 1e3:.3f}); leakage saving {leakage * 1e6:.1f} uW "
                    f"(pads {pads_leakage * 1e6:.1f}, sizes {sizes_leakage * 1e6:.1f})")
            if corner == "TT":
                line += f"; workload power {recorded:.3f} mW recorded, {recorded - total * 1e3:.3f} mW predicted"
            print(line)
    except (InputError, KeyError, ValueError) as error:
        print(f"power_predict.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
