#!/usr/bin/env python3
# ============================================================================
# eco13_frozen.py: frozen table of the release 1.3 sign-off
# ============================================================================

import argparse
import difflib
import sys

HEADER = """\
# ============================================================================
# rgm_top-r13.frozen.toml: what the release 1.3 ECO keeps
# ============================================================================
# Written by scripts/eco13_frozen.py from the ECO's list of changes
# (rgm_top_r13/eco_changes.txt). The build compares its own list with this
# file and fails where they differ.
"""


def toml_list(names, indent="    "):
    return "[\n" + "".join(f"{indent}'{name}',\n" for name in names) + "]"


def main():
    parser = argparse.ArgumentParser(description="frozen table of the release 1.3 sign-off")
    parser.add_argument("changes", help="eco_changes.txt of the ECO stage")
    parser.add_argument("--out", help="file to write; without it the text is compared with --check")
    parser.add_argument("--check", help="committed file that must equal the text")
    args = parser.parse_args()

    removed, resized, added = [], [], []
    for line in open(args.changes):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "removed":
            removed.append(words[1])
        elif words[0] == "resized":
            resized.append(words[1])
        elif words[0] == "added":
            added.append(words[1])
    if not removed and not resized:
        sys.exit(f"{args.changes}: no removed or resized cell listed")

    # A cell that takes a new master in place has not moved, so only the
    # removed and added cells are excepted
    excepted = sorted(removed) + sorted(added)
    text = HEADER + f"""
# The shift-mode pads that the ECO removed ({len(removed)}) and the delay
# cells that it put back at ends that missed hold ({len(added)}). The
# {len(resized)} repair buffers that it sized down or moved to RVT keep
# their places.
[frozen]
start  = "$build/rgm_top_eco/9_route.def"
keep   = ["placement", "outline", "clock_tree", "pins", "pin_order"]
except = {toml_list(excepted)}
reason = "a power recovery ECO on the routed release 1.2 top: the removed cells are delay cells for shift-mode hold checks at D inputs that scan_en deselects, and the resized cells are repair buffers of the beamformer bus, sized down where setup and slew allow"
"""
    if args.out:
        open(args.out, "w").write(text)
    if args.check:
        committed = open(args.check).read()
        if committed != text:
            sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                                       args.check, "this build"))
            print(f"{args.check} differs from this build's changes: run scripts/eco13_frozen.py again")
            return 1
        print(f"{args.check} matches this build's changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
