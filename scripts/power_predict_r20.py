#!/usr/bin/env python3
# ============================================================================
# power_predict_r20.py: predicted power of release 2.0's clock gates
# ============================================================================
"""Predicts the workload power at TT of release 2.0 from release 1.3's run
of record: the clock-pin power of each memory and gated lane register,
read from the TT session with the data held, times the share of edges that
the gate removes, less the gates' own power. Duties come from the duty
probe's log on the same workload."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^(?:SDF|DFF|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BASE_NAME = re.compile(r"^(.*?)(?:\[\d+\])*\$")
MEMORY = re.compile(r"^(?:g_grid\[\d\]\.u_bank\d|u_sram_desc\[\d\] [rw]clk|u_sram_pbch)$")

# Gates of each lane: duty rows of the probe and the registers behind them.
# The bookkeeping gate opens for any of three conditions, so its duty is
# taken as the sum of theirs, an upper bound.
LANE_GATES = [
    ("u_ssb_gate",                   1, ["L2"],              ["ssb_tone_pin", "ssb_valid_pin", "ssb_valid_last"]),
    ("u_cfg_gate",                   1, ["L3"],              ["cfg_we_pin", "cfg_addr_pin", "cfg_data_pin"]),
    ("u_head_gate",                  1, ["L6"],              ["head_valid", "head_bin", "head_active", "head_re", "head_prb"]),
    ("u_desc_next_gate",             1, ["L7"],              ["desc_next"]),
    ("u_desc_current_gate",          1, ["L9"],              ["desc_current"]),
    ("u_capture.u_bus_gate",         1, ["L14"],             ["u_capture.beat_data", "u_capture.bus_valid"]),
    ("u_capture.u_count_gate",       1, ["L16"],             ["u_capture.beat_prb_count", "u_capture.beat_ant_count",
                                                              "u_capture.beat_third_count"]),
    ("u_capture.u_stage_gate",       1, ["L18"],             ["u_capture.beat_prb", "u_capture.beat_ant", "u_capture.beat_third"]),
    ("u_reorder.u_accept_gate",      1, ["L21"],             ["u_reorder.accept_first", "u_reorder.accept_last",
                                                              "u_reorder.accept_slot", "u_reorder.accept_bank",
                                                              "u_reorder.accept_addr_low", "u_reorder.accept_addr_high"]),
    ("u_reorder.u_ring_gate",        1, ["L22", "L23", "L24"], ["u_reorder.read_started", "u_reorder.read_done",
                                                              "u_reorder.write_limit", "u_reorder.slot_started",
                                                              "u_reorder.slot_complete"]),
    ("u_reorder.g_bank.u_address_gate", 3, ["L26"],          ["u_reorder.bank_addr"]),
    ("u_reorder.g_bank.u_data_gate",    3, ["L29"],          ["u_reorder.bank_wd"]),
    ("u_ssb_mult.u_queue_gate",      1, ["L38"],             ["u_ssb_mult.tone_queue"]),
]
LANES = 8
CORNERS = ("TT", "SS", "FF")


class InputError(Exception):
    pass


def read_power(path):
    rows = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["instance"]] = row
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_duty(path):
    """Memory rows by name, lane rows by their L number, clock edges."""
    memories, groups, edges = {}, {}, {}
    for line in Path(path).read_text().splitlines():
        if not line.startswith("DUTY "):
            continue
        text = line[5:]
        found = re.match(r"clock edges: (.*)$", text)
        if found:
            for item in found.group(1).split(","):
                clock, count = item.split()
                edges[clock] = int(count)
            continue
        fields = text.split()
        if fields and fields[0].startswith("u_sram_desc[") and len(fields) > 1:
            fields = [f"{fields[0]} {fields[1]}"] + fields[2:]
        if fields and MEMORY.match(fields[0]):
            if len(fields) < 4:
                raise InputError(f"{path}: unread memory line: {line}")
            memories[fields[0]] = (fields[1], int(fields[2]), int(fields[3]))
            continue
        if fields and re.match(r"^L\d+$", fields[0]):
            numbers = [field for field in fields if re.match(r"^\d+(\.\d+)?$", field)]
            if len(numbers) < 3:
                raise InputError(f"{path}: unread group line: {line}")
            groups[fields[0]] = (int(numbers[0]), float(numbers[1]))
    if "DUTY DONE" not in Path(path).read_text():
        raise InputError(f"{path}: the probe did not finish")
    if not memories or not groups or not edges:
        raise InputError(f"{path}: memory rows, group rows or clock edges are missing")
    return memories, groups, edges


def memory_saving(held, memories, edges):
    """Clock-pin power of each macro at TT with the data held, times the
    share of edges that its gate removes, in W."""
    rows = []
    core, fh = edges["clk_core"], edges["clk_fh"]
    for name, (clock, total, enabled) in sorted(memories.items()):
        duty = enabled / total
        if name.startswith("g_grid"):
            instance, share = f"{name}.u_macro", 1.0
        elif name.startswith("u_sram_desc"):
            index = re.search(r"\[(\d)\]", name).group(1)
            instance = f"u_sram_desc.g_macro[{index}].u_regfile"
            # Both clock pins take the same energy an edge
            share = core / (core + fh) if name.endswith("rclk") else fh / (core + fh)
        else:
            instance, share = "u_sram_pbch.u_macro", 1.0
        if instance not in held:
            raise InputError(f"{instance}: not in the held session")
        pin = float(held[instance]["internal_w"]) * share
        rows.append((name, clock, duty, pin, pin * (1.0 - duty)))
    return rows


def lane_saving(held, groups, corners):
    """Clock-pin power of each gated group's flops, times the share of edges
    that its gate removes, less the gates, for one lane, in W."""
    flops = {}
    for instance, row in held.items():
        if not FLOP.match(row["cell"]):
            continue
        found = BASE_NAME.match(instance)
        if found:
            flops.setdefault(found.group(1), []).append(float(row["internal_w"]))
    gate_powers = [float(row["internal_w"]) + float(row["switching_w"])
                   for row in held.values() if CLOCK_GATE.match(row["cell"])]
    if not gate_powers:
        raise InputError("no clock gate in the lane's held session")
    gate_w = sum(gate_powers) / len(gate_powers)
    gate_leak = {}
    for corner, rows in corners.items():
        leaks = [float(row["leakage_w"]) for row in rows.values() if CLOCK_GATE.match(row["cell"])]
        gate_leak[corner] = sum(leaks) / len(leaks)

    result = []
    for gate, count, rows, registers in LANE_GATES:
        for row in rows:
            if row not in groups:
                raise InputError(f"{row}: not in the duty log")
        duty = min(1.0, sum(groups[row][1] for row in rows))
        powers = []
        for register in registers:
            if register not in flops:
                raise InputError(f"{register}: no flop of that name in the lane")
            powers.extend(flops[register])
        clock_w = sum(powers)
        saved = clock_w * (1.0 - duty) - count * gate_w
        result.append((gate, count, len(powers), duty, clock_w, saved))
    return result, gate_w, gate_leak


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--duty", required=True)
    parser.add_argument("--top-held", required=True)
    parser.add_argument("--lane-held", required=True)
    parser.add_argument("--lane-corner", action="append", default=[], metavar="CORNER=TSV")
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--lane-report", required=True)
    parser.add_argument("--top-gates", type=int, default=31)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        memories, groups, edges = read_duty(arguments.duty)
        top_held = read_power(arguments.top_held)
        lane_held = read_power(arguments.lane_held)
        corners = {}
        for item in arguments.lane_corner:
            corner, path = item.split("=", 1)
            corners[corner] = read_power(path)
        if sorted(corners) != sorted(CORNERS):
            raise InputError(f"lane corners {sorted(corners)}, not {list(CORNERS)}")
        top_power = json.loads(Path(arguments.top_report).read_text())["figures"]["power_mw"]
        lane_power = json.loads(Path(arguments.lane_report).read_text())["figures"]["power_mw"]
        memory_rows = memory_saving(top_held, memories, edges)
        lane_rows, gate_w, gate_leak = lane_saving(lane_held, groups, corners)
    except (InputError, KeyError, OSError, ValueError) as error:
        print(f"power_predict_r20: {error}", file=sys.stderr)
        return 1

    memory_saved = sum(row[4] for row in memory_rows) * 1e3
    top_gates_mw = arguments.top_gates * gate_w * 1e3
    lane_saved = sum(row[5] for row in lane_rows) * 1e3
    lane_gates = sum(row[1] for row in lane_rows)
    lane_after = lane_power - lane_saved
    top_after = top_power - memory_saved + top_gates_mw - LANES * lane_saved

    lines = []
    lines.append("Memories (clock pins at TT with the data held, mW)")
    lines.append(f"{'memory':<24} {'clock':<9} {'duty':>7} {'pin':>8} {'saved':>8}")
    for name, clock, duty, pin, saved in memory_rows:
        lines.append(f"{name:<24} {clock:<9} {duty:7.4f} {pin * 1e3:8.4f} {saved * 1e3:8.4f}")
    lines.append(f"{'memories':<24} {'':<9} {'':>7} {sum(r[3] for r in memory_rows) * 1e3:8.3f} {memory_saved:8.3f}")
    lines.append(f"{arguments.top_gates} memory gates at {gate_w * 1e6:.3f} uW: {top_gates_mw:.3f} mW")
    lines.append("")
    lines.append("Lane groups, one lane (uW)")
    lines.append(f"{'gate':<34} {'gates':>5} {'flops':>6} {'duty':>7} {'clock':>8} {'saved':>8}")
    for gate, count, flops, duty, clock_w, saved in lane_rows:
        lines.append(f"{gate:<34} {count:5d} {flops:6d} {duty:7.4f} {clock_w * 1e6:8.1f} {saved * 1e6:8.1f}")
    lines.append(f"{'lane':<34} {lane_gates:5d} {sum(r[2] for r in lane_rows):6d} {'':>7} "
                 f"{sum(r[4] for r in lane_rows) * 1e6:8.1f} {lane_saved * 1e3:8.1f}")
    lines.append("")
    lines.append("Leakage of the gates added (uW): " + ", ".join(
        f"{corner} {(LANES * lane_gates + arguments.top_gates) * gate_leak[corner] * 1e6:.3f}" for corner in CORNERS))
    lines.append("")
    lines.append(f"lane: release 1.3 {lane_power:.3f} mW, saved {lane_saved:.3f} mW, predicted {lane_after:.3f} mW")
    lines.append(f"top:  release 1.3 {top_power:.3f} mW, memories {memory_saved:.3f} mW less gates {top_gates_mw:.3f} mW, "
                 f"lanes {LANES * lane_saved:.3f} mW, predicted {top_after:.3f} mW")
    text = "\n".join(lines) + "\n"
    Path(arguments.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
