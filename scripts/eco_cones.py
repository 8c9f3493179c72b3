#!/usr/bin/env python3
# ============================================================================
# eco_cones.py: changed register cones between two netlists
# ============================================================================

import argparse
import gzip
import hashlib
import json
import re
import sys

import numpy as np

WORDS = 96
BIASES = (0.5, 0.03, 0.97, 0.2, 0.8, 0.5)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake|rgm_lane$)")
CLOCK_PINS = {"CLK", "clk", "CLK_IN", "GCLK"}


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ports = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        if re.search(r"^\s*assign\s", text, re.M):
            sys.exit(f"{path}: assign statements are not handled")
        body = text[text.index(");") + 2:]
        pattern = re.compile(r"(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
        for master, name, connections in pattern.findall(body):
            if master in ("input", "output", "wire", "module", "endmodule"):
                continue
            name = name.strip()
            if name.startswith("\\"):
                name = name[1:]
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
                bits = expand(net)
                if len(bits) == 1 and not net.strip().startswith("{") and ":" not in net:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.cells[name] = (master, pins)


def expand(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        items = [item.strip() for item in connection[1:-1].split(",")]
    else:
        items = [connection]
    bits = []
    for item in items:
        if item.startswith("\\"):
            bits.append(item[1:].strip())
            continue
        match = re.fullmatch(r"([\w$]+)\[(\d+):(\d+)\]", item)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            bits.extend(f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step))
        elif item:
            bits.append(item)
    return bits


# ============================================================================
# Cell functions and pin directions
# ============================================================================

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            start = cell_match.end()
            end = text.find("\n  cell (", start)
            end = len(text) if end < 0 else end
            block = text[start:end]
            if re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", block):
                continue
            outputs = {}
            for pin_match in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block):
                pin_start = pin_match.end()
                pin_end = block.find("pin (", pin_start)
                pin_block = block[pin_start:pin_end if pin_end > 0 else len(block)]
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin_block)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_block)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin_match.group(1)] = function.group(1)
            if outputs:
                functions[cell] = outputs
    return functions


def read_directions(paths):
    directions = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1(?=\s)", text, re.S | re.M):
            pins = directions.setdefault(macro, {})
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                if direction:
                    pins[pin.replace("\\", "")] = direction.group(1).lower()
    return directions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    return expression


# ============================================================================
# Cones
# ============================================================================

class Graph:
    def __init__(self, netlist, functions, directions):
        self.netlist = netlist
        self.netlist_path = netlist.path
        self.functions = functions
        self.driver = {}
        self.leaf = {}
        for name, direction in netlist.ports.items():
            if direction == "input":
                self.leaf[name] = f"port:{name}"
        for name, (master, pins) in netlist.cells.items():
            if master in functions:
                for pin in functions[master]:
                    if pin in pins:
                        self.driver[pins[pin]] = name
                if not any(pin in functions[master] for pin in pins):
                    pass
            else:
                macro_pins = directions.get(master)
                if macro_pins is None:
                    sys.exit(f"no LEF or function for {master} ({name})")
                for pin, net in pins.items():
                    if macro_pins.get(pin) == "output":
                        self.leaf[net] = f"out:{name}/{pin}"
        for name, (master, pins) in netlist.cells.items():
            if master in functions and SEQUENTIAL.match(master):
                sys.exit(f"{master} has a function but is sequential")

    def roots(self, directions):
        roots = {}
        for name, (master, pins) in self.netlist.cells.items():
            if master in self.functions:
                continue
            macro_pins = directions[master]
            for pin, net in pins.items():
                if macro_pins.get(pin) == "input" and pin not in CLOCK_PINS:
                    roots[f"{name}/{pin}"] = net
        for name, direction in self.netlist.ports.items():
            if direction == "output":
                roots[f"port:{name}"] = name
        return roots

    def cone(self, net):
        cells, leaves, stack = [], set(), [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ("1'b0", "1'b1"):
                leaves.add(f"const:{net}")
            elif net in self.leaf:
                leaves.add(self.leaf[net])
            elif net in self.driver:
                cell = self.driver[net]
                if cell not in cells:
                    cells.append(cell)
                master, pins = self.netlist.cells[cell]
                for pin, input_net in pins.items():
                    if pin not in self.functions[master]:
                        stack.append(input_net)
            else:
                leaves.add(f"undriven:{net}")
        return cells, leaves

    def signature(self, net, memo):
        if net in memo:
            return memo[net]
        if net == "1'b0" or net == "1'b1":
            value = np.full(WORDS, 0 if net == "1'b0" else ~np.uint64(0), dtype=np.uint64)
        elif net in self.leaf:
            value = leaf_vector(self.leaf[net])
        elif net in self.driver:
            cell = self.driver[net]
            master, pins = self.netlist.cells[cell]
            output_pin = next(pin for pin, pin_net in pins.items() if pin_net == net and pin in self.functions[master])
            names = {}
            for pin, input_net in pins.items():
                if pin not in self.functions[master]:
                    names[pin] = self.signature(input_net, memo)
            expression = python_expression(self.functions[master][output_pin])
            value = np.asarray(eval(expression, {"__builtins__": {}}, names), dtype=np.uint64)
        else:
            value = leaf_vector(f"undriven:{net}")
        memo[net] = value
        return value


def leaf_vector(key):
    seed = int.from_bytes(hashlib.sha1(key.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    words = np.zeros(WORDS, dtype=np.uint64)
    for index in range(WORDS):
        bits = generator.random(64) < BIASES[index % len(BIASES)]
        words[index] = np.packbits(bits.astype(np.uint8), bitorder="little").view(np.uint64)[0]
    return words


# ============================================================================
# Edits
# ============================================================================

def brace(text):
    return "{" + text + "}"


def write_edits(path, new, registers, cells, roots, ports):
    # A net is named by its driver in the start database (a leaf), by a new
    # port, or as a new net of the copied cones
    def reference(net):
        if net in ports:
            return brace(f"port {net}")
        if net in new.leaf:
            kind, name = new.leaf[net].split(":", 1)
            if kind == "port":
                return brace(f"port {name}")
            instance, pin = name.rsplit("/", 1)
            return brace(f"pin {brace(instance)} {pin}")
        if net in ("1'b0", "1'b1"):
            return brace(f"tie {net[-1]}")
        return brace(f"net {net}")

    clock_peers = {}
    for name, (master, pins) in new.netlist.cells.items():
        if "CLK" in pins and SEQUENTIAL.match(master) and name not in {r["name"] for r in registers}:
            clock_peers.setdefault(pins["CLK"], []).append(name)

    lines = ["# Written by scripts/eco_cones.py from " + new.netlist_path, ""]
    for port in ports:
        lines.append(f"eco_port {port} {new.netlist.ports[port]}")
    for register in registers:
        peers = clock_peers.get(register["pins"].get("CLK"), [])
        if not peers:
            sys.exit(f"{register['name']}: no register of the start netlist shares its clock")
        lines.append(f"eco_register {brace(register['name'])} {register['master']} "
                     f"{reference(register['pins']['QN'])} {brace(' '.join(brace(p) for p in sorted(peers)))}")
    for cell in cells:
        connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(cell["pins"].items()))
        lines.append(f"eco_cell {brace(cell['name'])} {cell['master']} {brace(connections)}")
    for root in roots:
        if root["root"].startswith("port:"):
            lines.append(f"eco_output {root['root'][5:]} {reference(root['net'])}")
        else:
            instance, pin = root["root"].rsplit("/", 1)
            lines.append(f"eco_input {brace(instance)} {pin} {reference(root['net'])}")
    open(path, "w").write("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="cones of new and changed registers")
    parser.add_argument("--old", required=True, help="netlist of the start database's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True, help="report of the cones, JSON")
    parser.add_argument("--tcl", required=True, help="edits for the layout, as calls of the ECO stage's procedures")
    args = parser.parse_args()

    functions = read_functions(args.lib)
    directions = read_directions(args.lef)
    old = Graph(Netlist(args.old), functions, directions)
    new = Graph(Netlist(args.new), functions, directions)
    old_roots = old.roots(directions)
    new_roots = new.roots(directions)
    old_leaves = set(old.leaf.values())

    missing = sorted(set(old_roots) - set(new_roots))
    old_memo, new_memo = {}, {}
    changed, reasons = [], {}
    for root in sorted(new_roots):
        net = new_roots[root]
        cells, leaves = new.cone(net)
        if root not in old_roots:
            changed.append(root)
            reasons[root] = "new"
            continue
        fresh = sorted(leaf for leaf in leaves if leaf not in old_leaves and not leaf.startswith("const:"))
        if fresh:
            changed.append(root)
            reasons[root] = "reads " + ", ".join(fresh[:4])
            continue
        if not np.array_equal(old.signature(old_roots[root], old_memo), new.signature(net, new_memo)):
            changed.append(root)
            reasons[root] = "function differs"

    copied, roots_out = [], []
    for root in changed:
        cells, leaves = new.cone(new_roots[root])
        for cell in cells:
            if cell not in copied:
                copied.append(cell)
        roots_out.append({"root": root, "net": new_roots[root], "reason": reasons[root],
                          "cells": len(cells), "leaves": sorted(leaves)})

    new_registers = sorted({root.split("/")[0] for root in changed
                            if not root.startswith("port:") and root.split("/")[0] not in old.netlist.cells})
    new_ports = sorted(name for name in new.netlist.ports if name not in old.netlist.ports)
    cells_out = []
    for cell in copied:
        master, pins = new.netlist.cells[cell]
        cells_out.append({"name": cell, "master": master, "pins": pins,
                          "outputs": sorted(pin for pin in pins if pin in functions[master])})
    registers_out = []
    for register in new_registers:
        master, pins = new.netlist.cells[register]
        registers_out.append({"name": register, "master": master, "pins": pins})

    report = {"old": args.old, "new": args.new, "roots_compared": len(new_roots),
              "missing_roots": missing, "changed": roots_out, "cells": cells_out,
              "registers": registers_out, "ports": {name: new.netlist.ports[name] for name in new_ports},
              "leaf_nets": {net: key for net, key in new.leaf.items()}}
    json.dump(report, open(args.out, "w"), indent=1)
    write_edits(args.tcl, new, registers_out, cells_out, roots_out, new_ports)
    print(f"{len(new_roots)} roots compared, {len(changed)} changed, {len(copied)} cells to copy, "
          f"{len(new_registers)} new registers, new ports: {' '.join(new_ports) or 'none'}")
    for item in roots_out:
        print(f"  {item['root']}: {item['reason']} ({item['cells']} cells)")
    if missing:
        print("roots of the start netlist that the new one lacks: " + " ".join(missing[:10]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
