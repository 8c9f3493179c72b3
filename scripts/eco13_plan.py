#!/usr/bin/env python3
# ============================================================================
# eco13_plan.py: pads to remove and buffers to size, all corners
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

SIZE = re.compile(r"^(BUFx\w+)_ASAP7_75t_(R|L|SL)$")
VIA_POINT = re.compile(r"(?:NEW|ROUTED) M1 \( (\d+) (\d+) \) VIA12")
CUT_HALF = 9


class InputError(Exception):
    pass


def read_session(path):
    """Pad chains and resizes of one corner's session."""
    chains = {}
    resizes = []
    kept = 0
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from error
    if not lines or not lines[0].startswith("# corner "):
        raise InputError(f"{path}: no corner line")
    corner = lines[0].split()[2]
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        if words[0] == "pad" and len(words) == 5:
            _, end, pads, slack, delays = words
            pads = pads.split(",")
            delays = [float(value) for value in delays.split(",")]
            if len(pads) != len(delays):
                raise InputError(f"{path}:{number}: {len(pads)} pads, {len(delays)} delays")
            chains[end] = (pads, float(slack) if slack != "INF" else None, delays)
        elif words[0] == "resize" and len(words) == 4:
            resizes.append(tuple(words[1:]))
        elif words[0] == "keep":
            kept += 1
        else:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
    return corner, chains, resizes, kept


# ============================================================================
# Wires that a resized buffer keeps
# ============================================================================

def read_masters(paths):
    """Width and pin rectangles of each buffer, in nm."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (BUFx\w+)\n(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE (\S+) BY (\S+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\w+)\n(.*?)END \1", body, re.S):
                pins[pin.group(1)] = [tuple(round(float(value) * 1000) for value in rect.split())
                                      for rect in re.findall(r"RECT ([\d.]+ [\d.]+ [\d.]+ [\d.]+)", pin.group(2))]
            masters[match.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), pins)
    if not masters:
        raise InputError("no buffer in the cell LEFs")
    return masters


def read_layout(path, names):
    """Place of each named cell, and the M1 via points of each of its pins."""
    text = Path(path).read_text()
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ SOURCE \w+ \+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
        if match.group(1) in names:
            places[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
    missing = names - set(places)
    if missing:
        raise InputError(f"{path}: no placed cell {sorted(missing)[:3]}")
    start = text.find("\nNETS ")
    if start < 0:
        raise InputError(f"{path}: no NETS section")
    points = {}
    for match in re.finditer(r"^\s*- (\S+)((?:.|\n)*?);$", text[start:], re.M):
        body = match.group(2)
        connections = re.findall(r"\( (\S+) (\w+) \)", body.split("+ ROUTED")[0])
        touched = [(inst, pin) for inst, pin in connections if inst in names]
        if touched:
            vias = [(int(x), int(y)) for x, y in VIA_POINT.findall(body)]
            for inst, pin in touched:
                points[(inst, pin)] = (match.group(1), vias)
    return places, points


def read_energies(paths):
    """Mean internal power of each buffer's output, over its tables."""
    energies = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell \((BUFx\w+)\) \{(.*?)(?=^\s*cell \(|\Z)", text, re.S | re.M):
            values = []
            for table in re.findall(r"(?:rise|fall)_power \(\w+\) \{.*?values \((.*?)\);", match.group(2), re.S):
                values += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)]
            if values:
                energies[match.group(1)] = sum(values) / len(values)
    if not energies:
        raise InputError("no buffer's internal power in the Liberty files")
    return energies


def local_point(point, place, width, height):
    x, y, orient = place
    px, py = point[0] - x, point[1] - y
    if orient not in ("N", "FS", "FN", "S"):
        raise InputError(f"orientation {orient} is not handled")
    if orient in ("FS", "S"):
        py = height - py
    if orient in ("FN", "S"):
        px = width - px
    return px, py


def covers(rects, point, half):
    return any(x0 <= point[0] - half and point[0] + half <= x1 and y0 <= point[1] - half and point[1] + half <= y1
               for x0, y0, x1, y1 in rects)


def wire_costs(resizes, masters, places, points):
    """For each resize, the nets whose vias no longer land on the new pin."""
    costs = {}
    for name, old, new in resizes:
        old_width, height, old_pins = masters[old]
        new_width, _, new_pins = masters[new]
        lost = []
        for pin in ("A", "Y"):
            if (name, pin) not in points:
                raise InputError(f"{name}/{pin} has no net in the start layout")
            net, vias = points[(name, pin)]
            landed = [via for via in vias
                      if covers(old_pins[pin], local_point(via, places[name], old_width, height), 0)]
            if not landed or not all(covers(new_pins[pin], local_point(via, places[name], new_width, height), CUT_HALF)
                                     for via in landed):
                lost.append(net)
        costs[name] = lost
    return costs


def main():
    parser = argparse.ArgumentParser(description="Join each corner's pad and size timing into the ECO's plan.")
    parser.add_argument("sessions", nargs="+", help="one session file a corner")
    parser.add_argument("--lane-guard", type=float, required=True,
                        help="hold slack, ps, that a lane bus pin keeps without its pads")
    parser.add_argument("--flop-guard", type=float, required=True,
                        help="hold slack, ps, that a top flop's D keeps without its pads")
    parser.add_argument("--def", dest="layout", required=True, help="routed start layout")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF of each threshold voltage")
    parser.add_argument("--lib", action="append", required=True,
                        help="typical Liberty of the buffers, each threshold voltage")
    parser.add_argument("--resize-nets", type=int, required=True,
                        help="nets that the buffers sized in place may send to the router")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        sessions = [read_session(path) for path in arguments.sessions]
        corners = [corner for corner, _, _, _ in sessions]
        if len(set(corners)) != len(corners):
            raise InputError(f"corners {corners} repeat")
        ends = set(sessions[0][1])
        for corner, chains, _, _ in sessions[1:]:
            if set(chains) != ends:
                raise InputError(f"{corner} names other pad ends than {corners[0]}")
        resizes = [resize for _, _, session_resizes, _ in sessions for resize in session_resizes]
        sized = [name for name, _, _ in resizes]
        if len(set(sized)) != len(sized):
            raise InputError("a buffer is sized in two sessions")

        # A threshold swap keeps the pins. A new size keeps the wire of a net
        # whose vias still land on the new pin, and the others go to the
        # router. The buffers that save the most internal power per net
        # rerouted, by their Liberty's tables, are taken first, up to the
        # nets allowed.
        masters = read_masters(arguments.lef)
        energies = read_energies(arguments.lib)
        places, points = read_layout(arguments.layout, set(sized))
        for name, old, new in resizes:
            for master in (old, new):
                if SIZE.match(master) is None or master not in masters:
                    raise InputError(f"{name}: {master} is not a buffer of the cell LEFs")
        costs = wire_costs(resizes, masters, places, points)
        for name, old, new in resizes:
            for master in (old, new):
                if master not in energies:
                    raise InputError(f"{name}: {master} has no internal power in the Liberty files")
        ranked = sorted(resizes, key=lambda item: (-(energies[item[1]] - energies[item[2]])
                                                   / max(len(costs[item[0]]), 0.5), item[0]))
        # A buffer left out keeps its size, but an LVT or SLVT one still
        # moves to RVT, which has the same pins: the same size in RVT is
        # stronger than the smaller RVT buffer that the SS session accepted.
        taken, rerouted = [], []
        left = 0
        for name, old, new in ranked:
            if len(rerouted) + len(costs[name]) <= arguments.resize_nets:
                taken.append((name, old, new))
                rerouted.extend(costs[name])
                continue
            left += 1
            size, threshold = SIZE.match(old).groups()
            if threshold != "R" and SIZE.match(new).group(2) == "R":
                taken.append((name, old, f"{size}_ASAP7_75t_R"))
        resizes = sorted(taken)

        removed = []
        kept = []
        lines = []
        for end in sorted(ends):
            pads = sessions[0][1][end][0]
            guard = arguments.lane_guard if end.startswith("u_lane") else arguments.flop_guard
            # Pads go from the driver's side, while every corner keeps the
            # guard with the delay of the pads that remain
            keep_from = len(pads)
            worst = None
            for count in range(len(pads) + 1):
                margins = []
                for corner, chains, _, _ in sessions:
                    chain_pads, slack, delays = chains[end]
                    if chain_pads != pads:
                        raise InputError(f"{end}: the pads differ between corners")
                    if slack is None:
                        raise InputError(f"{end}: no hold slack at {corner}")
                    margins.append(slack - sum(delays[:count]))
                if min(margins) >= guard:
                    keep_from = count
                    worst = min(margins)
                else:
                    break
            removed.extend(pads[:keep_from])
            kept.extend(pads[keep_from:])
            if worst is None:
                worst = min(chains[end][1] for _, chains, _, _ in sessions)
            lines.append(f"# end {end} pads {len(pads)} removed {keep_from} predicted {worst:.2f}")

        with open(arguments.out, "w") as handle:
            handle.write("# Written by scripts/eco13_plan.py from the sessions of flow/eco13_plan.tcl\n")
            handle.write(f"# corners {' '.join(corners)}, guards lane {arguments.lane_guard} flop {arguments.flop_guard} ps\n")
            for line in lines:
                handle.write(line + "\n")
            for pad in removed:
                handle.write(f"remove {pad}\n")
            for name, old, new in resizes:
                handle.write(f"resize {name} {old} {new}\n")
            for net in sorted(set(rerouted)):
                handle.write(f"reroute {net}\n")
    except InputError as error:
        print(f"eco13_plan.py: {error}", file=sys.stderr)
        return 1

    print(f"ECO13 plan: {len(ends)} ends, {len(removed)} pads removed, {len(kept)} kept, "
          f"{len(resizes)} buffers sized down or to RVT, {len(set(rerouted))} of their nets rerouted, "
          f"{left} left at their size for the nets allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
