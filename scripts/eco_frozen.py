#!/usr/bin/env python3
# ============================================================================
# eco_frozen.py: frozen table of the ECO's sign-off
# ============================================================================

import argparse
import difflib
import sys

HEADER = """\
# ============================================================================
# rgm_top-r12.frozen.toml: what the release 1.2 ECO keeps
# ============================================================================
# Written by scripts/eco_frozen.py from the ECO's list of changes
# (rgm_top_eco/eco_changes.txt). The build compares its own list with this
# file and fails where they differ.
"""


def toml_list(names, indent="    "):
    return "[\n" + "".join(f"{indent}'{name}',\n" for name in names) + "]"


def main():
    parser = argparse.ArgumentParser(description="frozen table of the ECO's sign-off")
    parser.add_argument("changes", help="eco_changes.txt of the ECO stage")
    parser.add_argument("--out", help="file to write; without it the text is compared with --check")
    parser.add_argument("--check", help="committed file that must equal the text")
    args = parser.parse_args()

    removed, registers, ports, neighbours = [], [], [], []
    for line in open(args.changes):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "removed":
            removed.append(words[1])
        elif words[0] == "added" and words[2].startswith("SDF"):
            registers.append(words[1])
        elif words[0] == "port":
            ports.append(words[1])
        elif words[0] == "neighbour":
            neighbours.append(words[1])
    if not ports:
        sys.exit(f"{args.changes}: no new port listed")

    excepted = sorted(removed) + sorted(registers) + sorted(ports) + sorted(neighbours)
    text = HEADER + f"""
# The cells of release 1.1's old read and interrupt cones that the ECO
# removed ({len(removed)}), the new registers, which are the only new sinks
# of the clock tree ({len(registers)}), the new port, and the pins whose
# neighbour on their edge is now that port
[frozen]
start  = "$build/rgm_top/9_route.def"
keep   = ["placement", "outline", "clock_tree", "pins", "pin_order"]
except = {toml_list(excepted)}
reason = "a functional ECO on the routed release 1.1 top: the removed cells are the dead gates of the replaced cones, the registers are the ECO's new flops on existing clk_div2 leaves, and irq is the new port beside the AXI4-Lite pins"
"""
    if args.out:
        open(args.out, "w").write(text)
    if args.check:
        committed = open(args.check).read()
        if committed != text:
            sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                                       args.check, "this build"))
            print(f"{args.check} differs from this build's changes: run scripts/eco_frozen.py again")
            return 1
        print(f"{args.check} matches this build's changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
