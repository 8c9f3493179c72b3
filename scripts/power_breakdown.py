#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py: workload power and leakage of a level by group
# ============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

PHYSICAL = re.compile(r"^(?:FILLER|TAPCELL|ENDCAP|DECAP)")
SEQUENTIAL = re.compile(r"^(?:DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(?:HI|LO)")
MACRO = re.compile(r"^fake")
KIT_CELL = re.compile(r"_ASAP7_75t_(?:R|L|SL)$")

SHIFT_STAGE = re.compile(r"^(?:eco_)?shift_hold_\d+$")
HOLD_REPAIR = re.compile(r"^(?:hold\d+|route_hold_\d+)$")
REPAIR = re.compile(r"^(?:rebuffer|max_length|load_slew|wire|split|max_cap|fanout)\d+$")
PORT_BUFFER = re.compile(r"^(?:input\d+|output\d+|port_buffer_\w+|scan_out_buffer\w*)$")
SCAN_ENABLE = re.compile(r"^(?:scan_en_buffer\w*|scan_repeater_\d+)$")

GROUPS = [
    ("clock_tree",       "Clock network: tree, root and balance cells"),
    ("clock_gates",      "Clock network: clock gates"),
    ("register_clock",   "Clock network: register clock pins"),
    ("macro_clock",      "Clock network: SRAM clock pins (estimate)"),
    ("registers",        "Registers, data and leakage"),
    ("logic",            "Combinational logic"),
    ("tie",              "Tie cells"),
    ("placement_repair", "Repair buffers, placement stage"),
    ("later_repair",     "Repair buffers, tree, route and ECO stages"),
    ("hold_repair",      "Hold repair buffers"),
    ("shift_stage",      "Shift-mode hold stage"),
    ("port_buffers",     "Port buffers"),
    ("scan_enable",      "Scan enable tree and repeaters"),
    ("sram",             "SRAM macros, less clock pins (estimate)"),
    ("sram_fixed",       "SRAM macros, fixed share of the limits (estimate)"),
    ("blocks",           "Hardened lanes, from the lane's own run"),
    ("physical",         "Fill, tap and end cells"),
]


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
    needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
    missing = needed - set(rows[0])
    if missing:
        raise InputError(f"{path}: no column {sorted(missing)}")
    table = {}
    for row in rows:
        try:
            table[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]), row.get("clock") == "1")
        except ValueError as error:
            raise InputError(f"{path}: {row['instance']}: {error}") from error
    return table


def placed_names(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from error
    names = set(re.findall(r"^\s*\w+\s+([A-Za-z_]\w*)\s*\(", text, re.M))
    if not names:
        raise InputError(f"{path}: no instance")
    return names


def group_of(name, cell, clock, placed):
    local = name.rsplit("/", 1)[-1]
    if PHYSICAL.match(cell):
        return "physical"
    if MACRO.match(cell):
        return "sram"
    if not KIT_CELL.search(cell):
        return "blocks"
    if CLOCK_GATE.match(cell):
        return "clock_gates"
    if clock:
        return "clock_tree"
    if SEQUENTIAL.match(cell):
        return "registers"
    if SHIFT_STAGE.match(local):
        return "shift_stage"
    if HOLD_REPAIR.match(local):
        return "hold_repair"
    if REPAIR.match(local):
        return "placement_repair" if local in placed else "later_repair"
    if PORT_BUFFER.match(local):
        return "port_buffers"
    if SCAN_ENABLE.match(local):
        return "scan_enable"
    if TIE.match(cell):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Break a level's power down by group.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--workload", required=True, help="instance power of the sign-off run, TT")
    parser.add_argument("--report", required=True, help="that run's report.json")
    parser.add_argument("--clock-only", required=True, help="instance power with the data held, TT")
    parser.add_argument("--corner", action="append", default=[], help="CORNER=instance power of a session")
    parser.add_argument("--placed", required=True, help="netlist after the placement stage")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw is added to each SRAM")
    parser.add_argument("--block", action="append", default=[],
                        help="CELL=report.json of the block's own run, and CELL.CORNER=power table")
    parser.add_argument("--out", required=True, help="CSV of the groups")
    arguments = parser.parse_args()

    try:
        workload = read_table(arguments.workload)
        clock_only = read_table(arguments.clock_only)
        corners = {}
        for item in arguments.corner:
            corner, _, path = item.partition("=")
            corners[corner] = read_table(path)
        if not corners:
            raise InputError("no --corner table")
        placed = placed_names(arguments.placed)
        try:
            report = json.loads(Path(arguments.report).read_text())
            recorded_mw = report["figures"]["power_mw"]
        except (OSError, ValueError, KeyError) as error:
            raise InputError(f"{arguments.report}: no power_mw figure ({error})") from error

        fixed = {}
        if arguments.limits:
            limits = tomllib.loads(Path(arguments.limits).read_text())
            fixed = limits.get("power", {}).get("macro_mw", {})
        block_mw = {}
        block_leakage = {}
        for item in arguments.block:
            key, _, path = item.partition("=")
            if "." in key:
                cell, corner = key.split(".", 1)
                table = read_table(path)
                block_leakage[(cell, corner)] = sum(row[3] for row in table.values())
            else:
                figures = json.loads(Path(path).read_text())["figures"]
                block_mw[key] = figures["power_mw"]

        reference = corners.get("TT") or next(iter(corners.values()))
        power = {key: 0.0 for key, _ in GROUPS}
        counts = {key: 0 for key, _ in GROUPS}
        leakage = {corner: {key: 0.0 for key, _ in GROUPS} for corner in corners}
        for name, (cell, _, _, _, total, _) in workload.items():
            if name not in reference:
                raise InputError(f"{name} is in the workload table but not in the session's")
            clock = reference[name][5]
            group = group_of(name, cell, clock, placed)
            counts[group] += 1
            if group == "blocks":
                if cell not in block_mw:
                    raise InputError(f"{name}: no --block {cell}=report.json")
                power[group] += block_mw[cell] * 1e-3
                for corner in corners:
                    if (cell, corner) not in block_leakage:
                        raise InputError(f"{name}: no --block {cell}.{corner}=table")
                    leakage[corner][group] += block_leakage[(cell, corner)]
                continue
            for corner, table in corners.items():
                if name not in table:
                    raise InputError(f"{name} is not in the {corner} table")
                leakage[corner][group] += table[name][3]

            held = clock_only.get(name)
            if held is None:
                raise InputError(f"{name} is not in the clock-only table")
            clock_part = held[1] + held[2]
            if group == "registers":
                power["register_clock"] += clock_part
                power[group] += total - clock_part
            elif group == "sram":
                power["macro_clock"] += clock_part
                power[group] += total - clock_part
            else:
                power[group] += total
            if group == "sram":
                if cell not in fixed and arguments.limits:
                    raise InputError(f"{name}: {cell} has no macro_mw in {arguments.limits}")
                power["sram_fixed"] += fixed.get(cell, 0.0) * 1e-3

        total_mw = sum(power.values()) * 1e3
        # The sign-off run's own table is the workload figure, so the groups
        # must add up to its recorded total
        if abs(total_mw - recorded_mw) > 0.001 * recorded_mw:
            raise InputError(f"groups add up to {total_mw:.3f} mW, the run recorded {recorded_mw:.3f} mW")

        with open(arguments.out, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "group", "description", "instances", "workload_mw"]
                            + [f"leakage_{corner}_uw" for corner in corners])
            for key, description in GROUPS:
                writer.writerow([arguments.level, key, description, counts[key], f"{power[key] * 1e3:.4f}"]
                                + [f"{leakage[corner][key] * 1e6:.3f}" for corner in corners])
            writer.writerow([arguments.level, "total", "All", sum(counts.values()), f"{total_mw:.4f}"]
                            + [f"{sum(leakage[corner].values()) * 1e6:.3f}" for corner in corners])
    except InputError as error:
        print(f"power_breakdown.py: {error}", file=sys.stderr)
        return 1

    print(f"power {arguments.level}: {total_mw:.3f} mW at TT on the workload, recorded {recorded_mw:.3f} mW")
    width = max(len(description) for _, description in GROUPS)
    print(f"  {'Group':{width}s} {'Cells':>7s} {'mW':>9s} " + " ".join(f"{'leak ' + c + ' uW':>13s}" for c in corners))
    for key, description in GROUPS:
        print(f"  {description:{width}s} {counts[key]:7d} {power[key] * 1e3:9.4f} "
              + " ".join(f"{leakage[corner][key] * 1e6:13.3f}" for corner in corners))
    return 0


if __name__ == "__main__":
    sys.exit(main())
