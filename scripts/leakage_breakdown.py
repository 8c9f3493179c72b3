#!/usr/bin/env python3
# ============================================================================
# leakage_breakdown.py: leakage of a level by group and threshold voltage
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import InputError, group_of, placed_names  # noqa: E402

VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VTS = ["R", "L", "SL", "-"]

GROUPS = [
    ("clock_tree",       "Clock tree, root and balance cells"),
    ("clock_gates",      "Clock gates"),
    ("registers",        "Registers"),
    ("logic",            "Combinational logic"),
    ("placement_repair", "Repair buffers, placement stage"),
    ("later_repair",     "Repair buffers, tree, route and ECO stages"),
    ("hold_repair",      "Hold buffers, tree and global-route repair"),
    ("route_hold",       "Hold buffers, routed hold stage"),
    ("shift_stage",      "Shift-mode hold stage"),
    ("port_buffers",     "Port buffers"),
    ("scan_enable",      "Scan enable tree and repeaters"),
    ("tie",              "Tie cells"),
    ("physical",         "Fill, tap and end cells"),
    ("sram",             "SRAM macros"),
    ("blocks",           "Hardened lanes, fill and tap left out"),
]
DESCRIPTIONS = dict(GROUPS)


def read_leakage(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from error
    if not rows:
        raise InputError(f"{path}: no instance")
    missing = {"instance", "cell", "area_um2", "leakage_w", "clock"} - set(rows[0])
    if missing:
        raise InputError(f"{path}: no column {sorted(missing)}")
    table = {}
    for row in rows:
        try:
            table[row["instance"]] = (row["cell"], float(row["area_um2"]), float(row["leakage_w"]),
                                      row["clock"] == "1")
        except (TypeError, ValueError) as error:
            raise InputError(f"{path}: {row['instance']}: {error}") from error
    return table


def vt_of(cell):
    match = VT.search(cell)
    return match.group(1) if match else "-"


def leakage_group(name, cell, clock, placed):
    group = group_of(name, cell, clock, placed)
    if group == "hold_repair" and name.rsplit("/", 1)[-1].startswith("route_hold_"):
        return "route_hold"
    return group


def breakdown(corners, placed, blocks, whole):
    """Cells, area and leakage of each (group, Vt), corners in uW."""
    names = list(corners)
    reference = corners[names[0]]
    cells = {}
    for name, (cell, area, _, clock) in reference.items():
        group = leakage_group(name, cell, clock, placed)
        if group in ("blocks", "sram") and not whole:
            continue
        if group == "blocks":
            if cell not in blocks:
                raise InputError(f"{name}: no --block {cell}.CORNER=table")
            for vt, (count, block_area, leakage) in blocks[cell].items():
                entry = cells.setdefault((group, vt), [0, 0.0, {corner: 0.0 for corner in names}])
                entry[0] += count
                entry[1] += block_area
                for corner in names:
                    entry[2][corner] += leakage[corner]
            continue
        entry = cells.setdefault((group, vt_of(cell)), [0, 0.0, {corner: 0.0 for corner in names}])
        entry[0] += 1
        entry[1] += area
        for corner in names:
            row = corners[corner].get(name)
            if row is None:
                raise InputError(f"{name} is in the {names[0]} table but not in the {corner} table")
            if row[0] != cell:
                raise InputError(f"{name} is {cell} at {names[0]} and {row[0]} at {corner}")
            entry[2][corner] += row[2] * 1e6
    for corner in names[1:]:
        if len(corners[corner]) != len(reference):
            raise InputError(f"the {corner} table has {len(corners[corner])} instances, "
                             f"the {names[0]} table {len(reference)}")
    return cells


def block_totals(tables):
    """Cells, area and leakage of a block by Vt, fill and tap cells left out."""
    names = list(tables)
    totals = {}
    for name, (cell, area, _, _) in tables[names[0]].items():
        if group_of(name, cell, False, set()) == "physical":
            continue
        entry = totals.setdefault(vt_of(cell), [0, 0.0, {corner: 0.0 for corner in names}])
        entry[0] += 1
        entry[1] += area
        for corner in names:
            if name not in tables[corner]:
                raise InputError(f"block instance {name} is not in the {corner} table")
            entry[2][corner] += tables[corner][name][2] * 1e6
    return totals


def read_against(path, corners):
    rows = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                key = (row["group"], row["vt"])
                rows[key] = (int(row["cells"]), float(row["area_um2"]),
                             {corner: float(row[f"leakage_{corner}_uw"]) for corner in corners})
    except (OSError, KeyError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}") from error
    if not rows:
        raise InputError(f"{path}: no row")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Break a level's leakage down by group and Vt.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", action="append", default=[], help="CORNER=leakage table of a session")
    parser.add_argument("--placed", required=True, help="netlist after the placement stage")
    parser.add_argument("--block", action="append", default=[], help="CELL.CORNER=leakage table of the block")
    parser.add_argument("--whole", action="store_true", help="count the macros and blocks in, blocks by Vt")
    parser.add_argument("--against", help="an earlier release's CSV of the same level, for differences")
    parser.add_argument("--out", required=True, help="CSV of group and Vt")
    arguments = parser.parse_args()

    try:
        corners = {}
        for item in arguments.corner:
            corner, _, path = item.partition("=")
            corners[corner] = read_leakage(path)
        if not corners:
            raise InputError("no --corner table")
        placed = placed_names(arguments.placed)

        block_tables = {}
        for item in arguments.block:
            key, _, path = item.partition("=")
            cell, _, corner = key.partition(".")
            block_tables.setdefault(cell, {})[corner] = read_leakage(path)
        blocks = {}
        for cell, tables in block_tables.items():
            if set(tables) != set(corners):
                raise InputError(f"--block {cell} has corners {sorted(tables)}, the level {sorted(corners)}")
            blocks[cell] = block_totals({corner: tables[corner] for corner in corners})
        cells = breakdown(corners, placed, blocks, arguments.whole)
        against = read_against(arguments.against, corners) if arguments.against else None
    except InputError as error:
        print(f"leakage_breakdown.py: {error}", file=sys.stderr)
        return 1

    keys = [(group, vt) for group, _ in GROUPS for vt in VTS
            if (group, vt) in cells or (against and (group, vt) in against)]
    empty = (0, 0.0, {corner: 0.0 for corner in corners})
    header = ["level", "group", "vt", "cells", "area_um2"] + [f"leakage_{corner}_uw" for corner in corners]
    if against:
        header += ["cells_before", "area_before_um2"] + [f"leakage_{corner}_before_uw" for corner in corners]
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        for key in keys + [("total", "all")]:
            if key == ("total", "all"):
                now = (sum(v[0] for v in cells.values()), sum(v[1] for v in cells.values()),
                       {c: sum(v[2][c] for v in cells.values()) for c in corners})
                before = against and (sum(v[0] for v in against.values()), sum(v[1] for v in against.values()),
                                      {c: sum(v[2][c] for v in against.values()) for c in corners})
            else:
                now = cells.get(key, empty)
                before = against and against.get(key, empty)
            row = [arguments.level, *key, now[0], f"{now[1]:.3f}"] + [f"{now[2][c]:.3f}" for c in corners]
            if against:
                row += [before[0], f"{before[1]:.3f}"] + [f"{before[2][c]:.3f}" for c in corners]
            writer.writerow(row)

    # Printed table, with the change against the earlier release where given
    width = max(len(description) for _, description in GROUPS)
    columns = f"{'Cells':>7s} {'Area um2':>10s} " + " ".join(f"{c + ' uW':>10s}" for c in corners)
    if against:
        columns += f" {'dCells':>7s} {'dArea':>9s} " + " ".join(f"{'d' + c:>9s}" for c in corners)
    print(f"leakage {arguments.level}:")
    print(f"  {'Group':{width}s} {'Vt':>3s} {columns}")
    for key in keys:
        now = cells.get(key, empty)
        line = f"  {DESCRIPTIONS[key[0]]:{width}s} {key[1]:>3s} {now[0]:7d} {now[1]:10.2f} " \
               + " ".join(f"{now[2][c]:10.3f}" for c in corners)
        if against:
            before = against.get(key, empty)
            line += f" {now[0] - before[0]:+7d} {now[1] - before[1]:+9.2f} " \
                    + " ".join(f"{now[2][c] - before[2][c]:+9.3f}" for c in corners)
        print(line)
    for label, chosen in (("All but fill and tap", [k for k in cells if k[0] != "physical"]), ("All", list(cells))):
        print(f"  {label:{width}s} {'':>3s} {sum(cells[k][0] for k in chosen):7d} "
              f"{sum(cells[k][1] for k in chosen):10.2f} "
              + " ".join(f"{sum(cells[k][2][c] for k in chosen):10.3f}" for c in corners))
    return 0


if __name__ == "__main__":
    sys.exit(main())
