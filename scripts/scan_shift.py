#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: scan shift bench of a routed netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CELL_MODEL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LANE_CHAINS = 4


class InputError(Exception):
    pass


def read_chains(path):
    """Length and inversion parity of each chain in a chain record."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from error
    positions = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            raise InputError(f"{path}:{number}: expected chain, position, instance and inversions")
        chain, position, _, inversions = words
        positions.setdefault(int(chain), {})[int(position)] = int(inversions)
    if not positions:
        raise InputError(f"{path}: no chain recorded")

    chains = {}
    for chain, entries in positions.items():
        length = max(entries)
        if sorted(entries) != list(range(1, length + 1)):
            raise InputError(f"{path}: chain {chain} has gaps in its positions")
        chains[chain] = (length, entries[length] % 2)
    return chains


def top_ports(text, module):
    """Direction and width of each port of a module in a netlist."""
    match = re.search(rf"^module {re.escape(module)}\b.*?^endmodule", text, re.S | re.M)
    if not match:
        raise InputError(f"module {module} not found")
    ports = {}
    for direction, bus, names in re.findall(
            r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(0), re.M):
        width = 1
        if bus:
            high, low = (int(value) for value in bus[1:-1].split(":"))
            width = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def simulation_netlist(text):
    """Every threshold voltage maps to the kit's RVT models, which have the
    same function, and cells without pins (taps, fillers) are left out."""
    text = re.sub(r"\b(\w+)_ASAP7_75t_(?:SL|L)\b", r"\1_ASAP7_75t_R", text)
    text = re.sub(r"^\s*(?:TAPCELL|FILLER|DECAP)\w* \S+ \(\);\n", "", text, flags=re.M)
    return "`timescale 1ns/1ps\n" + text


def toggle_code(level, ports, toggled):
    """Task that drives the toggled inputs at random and counts the bits
    that change, its two calls in each cycle and its report."""
    lines = ["  int   toggle_events;", "  int   toggled_bits;", "", "  task automatic toggle();"]
    for name in toggled:
        bits = ports[name][1]
        lines.append(f"    logic [{32 * ((bits + 31) // 32) - 1}:0] {name}_random;")
    for name in toggled:
        bits = ports[name][1]
        words = ", ".join(["$urandom"] * ((bits + 31) // 32))
        lines += [f"    {name}_random = {{{words}}};",
                  f"    toggled_bits += $countones({name} ^ {name}_random[{bits - 1}:0]);",
                  f"    {name} = {name}_random[{bits - 1}:0];"]
    lines += ["    toggle_events++;", "  endtask"]
    names = ", ".join(toggled)
    report = f"""    // Toggled inputs
    $display("scan {level:<9} toggled {names} %0d times, %0d bit changes", toggle_events, toggled_bits);
    if (toggled_bits == 0) begin
      $error("scan shift {level}: the toggled inputs never changed");
      $display("SCAN FAIL");
      $finish;
    end

"""
    return "\n".join(lines) + "\n", "      toggle();\n", "      #1 toggle();\n      #3;", report


def bench(level, module, ports, chains, clock, settings, extra_cycles, toggles=()):
    scan_in = ports.get("scan_in")
    scan_out = ports.get("scan_out")
    if not scan_in or not scan_out:
        raise InputError(f"{module} has no scan_in or scan_out port")
    width = scan_in[1]
    if sorted(chains) != list(range(width)):
        raise InputError(f"chains {sorted(chains)} do not match the {width} bits of scan_in")
    if clock not in ports:
        raise InputError(f"{module} has no port {clock}")
    for name in settings:
        if name not in ports or ports[name][0] != "input":
            raise InputError(f"{module} has no input {name}")
    toggled = set()
    for prefix in toggles:
        found = {name for name, (direction, _) in ports.items() if direction == "input" and name.startswith(prefix)}
        if not found:
            raise InputError(f"{module} has no input starting with {prefix}")
        held = sorted(found & ({"scan_in", clock} | set(settings)))
        if held:
            raise InputError(f"{', '.join(held)} held during shift, cannot toggle")
        toggled |= found

    # Each chain is filled once and then emptied, so a whole chain's worth of
    # the pattern is seen at every scan_out
    cycles = 2 * max(length for length, _ in chains.values()) + extra_cycles
    lengths = ", ".join(str(chains[chain][0]) for chain in range(width))
    parities = ", ".join(str(chains[chain][1]) for chain in range(width))
    toggle_declarations, shift_toggle, edge_wait, toggle_report = "", "", "      #4;", ""
    if toggled:
        toggle_declarations, shift_toggle, edge_wait, toggle_report = toggle_code(level, ports, sorted(toggled))

    declarations = []
    ties = []
    for name, (direction, bits) in sorted(ports.items()):
        kind = "logic" if direction == "input" else "wire"
        declarations.append(f"  {kind} [{bits - 1}:0] {name};")
        if direction == "input" and name not in ("scan_in", clock):
            ties.append(f"    {name} = {bits}'d{settings.get(name, 0)};")

    return f"""`timescale 1ns/1ps
module scan_shift_tb;

{chr(10).join(declarations)}

  {module} dut (.*);

  localparam int CHAINS = {width};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{parities}}};

  bit   pattern [CHAINS][CYCLES];
  int   mismatches [CHAINS];
  int   first_known [CHAINS];
  int   failed;
{toggle_declarations}
  initial begin
    // Shift mode and idle functional inputs
{chr(10).join(ties)}
    {clock} = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_known[chain] = -1;
    end
    #5;

    // A new bit on every chain before each rising edge, and scan_out read
    // just before the next bit. Bit k then leaves the chain after the edge
    // k + LENGTH - 1.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = $urandom_range(0, 1);
        scan_in[chain] = pattern[chain][cycle];
      end
{shift_toggle}      #5 {clock} = 1'b1;
{edge_wait}
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle >= LENGTH[chain] - 1) begin
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain])) begin
            mismatches[chain]++;
          end
        end
      end
      #1 {clock} = 1'b0;
    end

{toggle_report}    // One line a chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        failed++;
      end
      $display("scan {level:<9} chain %2d  length %5d  inversions %s  first known bit at edge %5d  mismatches %4d of %5d  %s",
               chain, LENGTH[chain], INVERT[chain] ? "odd " : "even", first_known[chain] + 1,
               mismatches[chain], CYCLES - LENGTH[chain] + 1, mismatches[chain] == 0 ? "pass" : "miss");
    end
    if (failed != 0) begin
      $error("scan shift {level}: %0d of %0d chains miss", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Write a scan shift bench of a routed netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="level's netlist, then blocks'")
    parser.add_argument("--chains", required=True, help="the level's own chain record")
    parser.add_argument("--block-chains", help="chain record of the hardened block")
    parser.add_argument("--blocks", type=int, default=0, help="block instances, chains 4i to 4i+3 each")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--set", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("--toggle", action="append", default=[], metavar="PREFIX",
                        help="inputs starting with PREFIX take random values while the chains shift")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--extra-cycles", type=int, default=16)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        if arguments.blocks:
            if not arguments.block_chains:
                raise InputError("--blocks needs --block-chains")
            block = read_chains(arguments.block_chains)
            if sorted(block) != list(range(LANE_CHAINS)):
                raise InputError(f"{arguments.block_chains}: chains {sorted(block)}, 0 to 3 expected")
            for chain in range(arguments.blocks * LANE_CHAINS):
                if chain in chains:
                    raise InputError(f"chain {chain} is in both records")
                chains[chain] = block[chain % LANE_CHAINS]

        settings = {}
        for item in arguments.set:
            name, _, value = item.partition("=")
            settings[name] = int(value)

        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        files = []
        for group in CELL_MODEL_GROUPS:
            found = sorted(Path(arguments.models).glob(f"asap7sc7p5t_{group}_RVT_*.v"))
            if not found:
                raise InputError(f"no {group} cell model in {arguments.models}")
            files.append(f"-v {found[0]}")
        for model in arguments.macro_model:
            if not Path(model).is_file():
                raise InputError(f"cannot read {model}")
            files.append(model)

        ports = None
        for index, netlist in enumerate(arguments.netlist):
            try:
                text = Path(netlist).read_text()
            except OSError as error:
                raise InputError(f"cannot read {netlist}: {error}") from error
            if index == 0:
                ports = top_ports(text, arguments.top)
            copy = out / f"netlist_{index}.v"
            copy.write_text(simulation_netlist(text))
            files.append(str(copy))

        bench_path = out / "scan_shift_tb.sv"
        bench_path.write_text(bench(arguments.level, arguments.top, ports, chains, arguments.clock,
                                    settings, arguments.extra_cycles, arguments.toggle))
        files.append(str(bench_path))
        (out / "files.f").write_text("\n".join(files) + "\n")
    except InputError as error:
        print(f"scan_shift.py: {error}", file=sys.stderr)
        return 1

    total = sum(length for length, _ in chains.values())
    print(f"scan {arguments.level}: {len(chains)} chains, {total} flops recorded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
