#!/usr/bin/env python3
# ============================================================================
# eco13_plan.py: pads to remove and buffers to size, all corners
# ============================================================================

import argparse
import sys
from pathlib import Path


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


def main():
    parser = argparse.ArgumentParser(description="Join each corner's pad and size timing into the ECO's plan.")
    parser.add_argument("sessions", nargs="+", help="one session file a corner")
    parser.add_argument("--lane-guard", type=float, required=True,
                        help="hold slack, ps, that a lane bus pin keeps without its pads")
    parser.add_argument("--flop-guard", type=float, required=True,
                        help="hold slack, ps, that a top flop's D keeps without its pads")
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
    except InputError as error:
        print(f"eco13_plan.py: {error}", file=sys.stderr)
        return 1

    print(f"ECO13 plan: {len(ends)} ends, {len(removed)} pads removed, {len(kept)} kept, "
          f"{len(resizes)} buffers sized down")
    return 0


if __name__ == "__main__":
    sys.exit(main())
