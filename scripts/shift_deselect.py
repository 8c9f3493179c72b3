#!/usr/bin/env python3
# ============================================================================
# shift_deselect.py: netlist proof of the shift-mode hold exception
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

KIT = r"_ASAP7_75t_(?:R|L|SL|SRAM)$"
KIT_CELL = re.compile(r"^\w+" + KIT)
BUFFER = re.compile(r"^(?:BUFx\w+|HB\d+xp\d+)" + KIT)
INVERTER = re.compile(r"^(?:INVx\w+|CKINVDCx\w+)" + KIT)
SCAN_FLOP = re.compile(r"^SDFH\w*" + KIT)
SEQUENTIAL = re.compile(r"^(?:DFF|SDF|DHL|DLL|ICG)\w*" + KIT)
TIE_CELL = re.compile(r"^TIE(?:HI|LO)x\w+" + KIT)
KIT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP_PINS = {"CLK", "D", "SE", "SI", "QN"}
LISTED_PIN = re.compile(r"^(\S+)/([A-Za-z_][\w$]*(?:\[\d+\])?)$")
SHOWN_SINKS = 4


class NetlistError(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"""
    (?:\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))*
    (?:
        (?P<escaped>\\\S+)
      | (?P<name>[A-Za-z_][\w$]*)
      | (?P<number>\d+\s*'\s*[bBoOdDhH]\s*[0-9a-fA-FxXzZ_]+|\d+)
      | (?P<symbol>[^\s\w\\])
    )""", re.S | re.X)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign",
            "reg", "tri", "supply0", "supply1", "wand", "wor", "parameter", "localparam",
            "generate", "always", "initial", "function", "task", "specify", "defparam"}


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.position = 0
        self.next = self._read()

    def _read(self):
        match = TOKEN.match(self.text, self.position)
        if not match:
            rest = self.text[self.position:]
            if not re.fullmatch(r"(?:\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))*", rest, re.S):
                self.fail("unreadable text", len(self.text) - len(rest.lstrip()))
            self.position = len(self.text)
            return ("end", "", len(self.text))
        self.position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            if re.match(r"\d+'", value[1:]):
                self.fail(f"escaped name {value} looks like a constant", match.start(kind))
            return ("name", value[1:], match.start(kind))
        if kind == "name":
            return ("keyword" if value in KEYWORDS else "name", value, match.start(kind))
        if kind == "number":
            value = re.sub(r"\s+", "", value)
        return (kind, value, match.start(kind))

    def take(self):
        token = self.next
        self.next = self._read()
        return token

    def peek(self, value):
        return self.next[1] == value and self.next[0] in ("symbol", "keyword")

    def expect(self, value):
        token = self.take()
        if token[1] != value or token[0] not in ("symbol", "keyword"):
            self.fail(f"expected '{value}', found '{token[1]}'", token[2])
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            self.fail(f"expected a name, found '{token[1]}'", token[2])
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            self.fail(f"expected a number, found '{token[1]}'", token[2])
        return int(token[1])

    def fail(self, message, position=None):
        if position is None:
            position = self.next[2]
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.escaped_bits = set()
        self.scalars = set()


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_netlist(path):
    """Every module of a structural Verilog netlist."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}") from error
    tokens = Tokens(path, text)
    modules = {}
    while tokens.next[0] != "end":
        tokens.expect("module")
        module = read_module(tokens)
        if module.name in modules:
            tokens.fail(f"module {module.name} defined twice")
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def read_range(tokens):
    tokens.expect("[")
    msb = tokens.integer()
    tokens.expect(":")
    lsb = tokens.integer()
    tokens.expect("]")
    return msb, lsb


def read_module(tokens):
    module = Module(tokens.name())
    if tokens.peek("#"):
        tokens.fail("module parameters are not handled")
    if tokens.peek("("):
        tokens.take()
        while not tokens.peek(")"):
            if tokens.next[0] != "name":
                tokens.fail(f"port list entry '{tokens.next[1]}' is not handled")
            module.port_order.append(tokens.name())
            if not tokens.peek(")"):
                tokens.expect(",")
        tokens.expect(")")
    tokens.expect(";")

    while True:
        kind, value, position = tokens.next
        if kind == "keyword" and value == "endmodule":
            tokens.take()
            break
        if kind == "keyword" and value in ("input", "output", "inout", "wire"):
            tokens.take()
            read_declaration(tokens, module, value)
        elif kind == "keyword" and value == "assign":
            tokens.take()
            read_assign(tokens, module)
        elif kind == "name":
            read_instance(tokens, module)
        elif kind == "end":
            tokens.fail(f"module {module.name} has no endmodule", position)
        else:
            tokens.fail(f"'{value}' is not handled", position)

    for port in module.port_order:
        if port not in module.directions:
            tokens.fail(f"port {port} of {module.name} has no direction")
    for name in module.directions:
        if name not in module.port_order:
            tokens.fail(f"{name} of {module.name} is declared but not in the port list")
    for key in module.escaped_bits:
        if key.split("[", 1)[0] in module.ranges:
            tokens.fail(f"escaped name {key} clashes with a bit of the vector {key.split('[', 1)[0]}")
    return module


def read_declaration(tokens, module, kind):
    if kind != "wire" and tokens.peek("wire"):
        tokens.take()
    span = read_range(tokens) if tokens.peek("[") else None
    while True:
        name = tokens.name()
        if tokens.peek("=") or tokens.peek("["):
            tokens.fail(f"declaration of {name} is not handled")
        if span:
            if module.ranges.get(name, span) != span:
                tokens.fail(f"{name} is declared with two ranges")
            if name in module.scalars:
                tokens.fail(f"{name} is used before it is declared as a vector")
            module.ranges[name] = span
        elif "[" in name:
            module.escaped_bits.add(name)
        if kind != "wire":
            if name in module.directions:
                tokens.fail(f"port {name} declared twice")
            module.directions[name] = kind
        if tokens.peek(";"):
            tokens.take()
            return
        tokens.expect(",")


def read_expression(tokens, module):
    """Bits of a net expression, most significant first. A bit is a net name
    or a constant such as 1'b0."""
    kind, value, position = tokens.next
    if kind == "symbol" and value == "{":
        tokens.take()
        if tokens.next[0] == "number" and tokens.next[1].isdigit():
            count = tokens.integer()
            tokens.expect("{")
            inner = read_expression(tokens, module)
            tokens.expect("}")
            tokens.expect("}")
            return inner * count
        bits = []
        while True:
            bits += read_expression(tokens, module)
            if tokens.peek("}"):
                tokens.take()
                return bits
            tokens.expect(",")
    if kind == "number":
        tokens.take()
        match = re.fullmatch(r"(\d+)'([bBhHoOdD])([0-9a-fA-FxXzZ_]+)", value)
        if not match:
            tokens.fail(f"unsized number {value} is not handled", position)
        width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
        if base == "d":
            if not digits.isdigit():
                tokens.fail(f"number {value} is not handled", position)
            binary = bin(int(digits))[2:]
        else:
            per_digit = {"b": 1, "o": 3, "h": 4}[base]
            binary = ""
            for digit in digits:
                if digit in "xXzZ":
                    binary += digit.lower() * per_digit
                else:
                    binary += bin(int(digit, 16))[2:].zfill(per_digit)
        binary = binary.rjust(width, "0")[-width:]
        return [f"1'b{bit}" for bit in binary]
    if kind != "name":
        tokens.fail(f"expression '{value}' is not handled", position)
    name = tokens.name()
    if tokens.peek("["):
        tokens.take()
        high = tokens.integer()
        low = high
        if tokens.peek(":"):
            tokens.take()
            low = tokens.integer()
        tokens.expect("]")
        if name not in module.ranges:
            tokens.fail(f"{name} is not a declared vector", position)
        declared = set(bit_range(*module.ranges[name]))
        selected = bit_range(high, low)
        if not set(selected) <= declared:
            tokens.fail(f"{name}[{high}:{low}] is outside {name}{list(module.ranges[name])}", position)
        return [f"{name}[{bit}]" for bit in selected]
    if name in module.ranges:
        return [f"{name}[{bit}]" for bit in bit_range(*module.ranges[name])]
    if "[" in name:
        module.escaped_bits.add(name)
    module.scalars.add(name)
    return [name]


def read_assign(tokens, module):
    while True:
        left = read_expression(tokens, module)
        tokens.expect("=")
        right = read_expression(tokens, module)
        if not (tokens.peek(";") or tokens.peek(",")):
            tokens.fail(f"assign with operator '{tokens.next[1]}' is not handled")
        if len(left) != len(right):
            tokens.fail(f"assign of {len(right)} bits to {len(left)} bits")
        if any(bit.startswith("1'b") for bit in left):
            tokens.fail("assign to a constant")
        module.assigns += list(zip(left, right))
        if tokens.take()[1] == ";":
            return


def read_instance(tokens, module):
    master = tokens.name()
    if tokens.peek("#"):
        tokens.fail(f"parameters of {master} are not handled")
    name = tokens.name()
    if tokens.peek("["):
        tokens.fail(f"instance array {name} is not handled")
    if name in module.instances:
        tokens.fail(f"instance {name} appears twice")
    tokens.expect("(")
    connections = {}
    while not tokens.peek(")"):
        if not tokens.peek("."):
            tokens.fail(f"connection by position on {name} is not handled")
        tokens.take()
        pin = tokens.name()
        if pin in connections:
            tokens.fail(f"pin {pin} of {name} is connected twice")
        tokens.expect("(")
        connections[pin] = [] if tokens.peek(")") else read_expression(tokens, module)
        tokens.expect(")")
        if not tokens.peek(")"):
            tokens.expect(",")
    tokens.expect(")")
    tokens.expect(";")
    module.instances[name] = (master, connections)


# ============================================================================
# Connectivity
# ============================================================================

class Design:
    """Nets of one module, with its assigns merged. A connection is
    ("pin", instance, pin), ("port", bit) or ("const", value)."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)

        self.connections = {}
        self.pins = {}
        for port in module.port_order:
            for bit in self.port_bits(module, port):
                self.add(bit, ("port", bit))
        for left, right in module.assigns:
            if right.startswith("1'b"):
                self.add(left, ("const", right))
        for instance, (master, connections) in module.instances.items():
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                names = self.pin_bits(instance, master, pin, len(bits))
                for pin_bit, net in zip(names, bits):
                    if net.startswith("1'b"):
                        pins[pin_bit] = net
                        continue
                    pins[pin_bit] = self.find(net)
                    self.add(net, ("pin", instance, pin_bit))
            self.pins[instance] = pins

    @staticmethod
    def port_bits(module, port):
        if port in module.ranges:
            return [f"{port}[{bit}]" for bit in bit_range(*module.ranges[port])]
        return [port]

    def pin_bits(self, instance, master, pin, width):
        block = self.blocks.get(master)
        if block:
            if pin not in block.directions:
                raise NetlistError(f"{self.module.name}: {instance} connects {pin}, which {master} does not have")
            names = self.port_bits(block, pin)
            if len(names) != width:
                raise NetlistError(f"{self.module.name}: {instance}/{pin} has {width} bits, {master} declares {len(names)}")
            return names
        if KIT_CELL.match(master) and width != 1:
            raise NetlistError(f"{self.module.name}: {instance}/{pin} of {master} has {width} bits")
        if width == 1:
            return [pin]
        return [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        if right.startswith("1'b"):
            self.find(left)
            return
        first, second = self.find(left), self.find(right)
        if first != second:
            self.parent[second] = first

    def add(self, net, connection):
        self.connections.setdefault(self.find(net), []).append(connection)

    def net_of(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)

    def master(self, instance):
        return self.module.instances[instance][0]

    def direction(self, connection):
        """'out' for a connection that drives its net, 'in' for a load, None
        where the netlist does not tell."""
        if connection[0] == "const":
            return "out"
        if connection[0] == "port":
            kind = self.module.directions[connection[1].split("[", 1)[0]]
            return {"input": "out", "output": "in"}.get(kind)
        _, instance, pin = connection
        master = self.master(instance)
        block = self.blocks.get(master)
        if block:
            kind = block.directions[pin.split("[", 1)[0]]
            return {"input": "in", "output": "out"}.get(kind)
        if KIT_CELL.match(master):
            return "out" if pin in KIT_OUTPUTS else "in"
        return None

    def describe(self, connection, prefix=""):
        if connection[0] == "const":
            return f"constant {connection[1]}"
        if connection[0] == "port":
            return f"port {prefix}{connection[1]}"
        _, instance, pin = connection
        return f"{prefix}{instance}/{pin} ({self.master(instance)})"


def check_cell_pins(design, instance):
    master, connections = design.module.instances[instance]
    if BUFFER.match(master) or INVERTER.match(master):
        expected = {"A", "Y"}
    elif SCAN_FLOP.match(master):
        expected = SCAN_FLOP_PINS
    else:
        return
    unknown = set(connections) - expected
    if unknown:
        raise NetlistError(f"{design.module.name}: {instance} ({master}) has pins {sorted(unknown)}, "
                           f"expected {sorted(expected)}")


# ============================================================================
# Proof
# ============================================================================

class Tracer:
    def __init__(self, design, scan_enable):
        self.design = design
        self.scan_enable = scan_enable
        self.enable_paths = {}
        self.bus_paths = {}

    def enable_source(self, net):
        """None where net is driven from the scan enable port through
        buffers and inverters with an even number of inversions, otherwise
        the reason it is not."""
        if net in self.enable_paths:
            return self.enable_paths[net]
        design = self.design
        start = net
        inversions = 0
        visited = set()
        reason = None
        while True:
            if net.startswith("1'b"):
                reason = f"tied to {net}"
                break
            if net in visited:
                reason = f"buffer loop at net {net}"
                break
            visited.add(net)
            connections = design.connections.get(net, [])
            unknown = [item for item in connections if design.direction(item) is None]
            drivers = [item for item in connections if design.direction(item) == "out"]
            if unknown:
                reason = f"net {net} has pins of unknown direction: {design.describe(unknown[0])}"
                break
            if not drivers:
                reason = f"net {net} has no driver"
                break
            if len(drivers) > 1:
                reason = f"net {net} has {len(drivers)} drivers: " + ", ".join(design.describe(item) for item in drivers)
                break
            driver = drivers[0]
            if driver[0] == "const":
                reason = f"net {net} is tied to {driver[1]}"
                break
            if driver[0] == "port":
                if driver[1] != self.scan_enable:
                    reason = f"driven from port {driver[1]}, not {self.scan_enable}"
                elif inversions % 2:
                    reason = f"driven from {self.scan_enable} through {inversions} inversions, an odd number"
                break
            _, instance, pin = driver
            master = design.master(instance)
            if not (BUFFER.match(master) or INVERTER.match(master)):
                reason = f"driven by {design.describe(driver)}, which is not a buffer or inverter"
                break
            check_cell_pins(design, instance)
            if INVERTER.match(master):
                inversions += 1
            net = design.net_of(instance, "A")
            if net is None:
                reason = f"input of {design.describe(driver)} is unconnected"
                break
        self.enable_paths[start] = reason
        return reason

    def clock_tied(self, instance):
        """Whether the flop's clock pin is driven by a tie cell and nothing else"""
        net = self.design.net_of(instance, "CLK")
        if net is None:
            return False
        drivers = [item for item in self.design.connections.get(net, []) if self.design.direction(item) == "out"]
        return (len(drivers) == 1 and drivers[0][0] == "pin"
                and TIE_CELL.match(self.design.master(drivers[0][1])) is not None)

    def flop_enable(self, instance):
        net = self.design.net_of(instance, "SE")
        if net is None:
            return f"SE of {instance} is unconnected"
        reason = self.enable_source(net)
        return f"SE of {instance}: {reason}" if reason else None

    def bus_sinks(self, port_bit):
        """Flops that a block port reaches through combinational cells, and
        every sink that is not a deselected scan flop's D pin."""
        if port_bit in self.bus_paths:
            return self.bus_paths[port_bit]
        design = self.design
        flops = set()
        faults = []
        start = design.find(port_bit)
        pending = [(start, ("port", port_bit))]
        visited = set()
        while pending:
            net, source = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            sinks = [item for item in design.connections.get(net, []) if item != source]
            if not sinks:
                faults.append(f"net {net} ends unconnected")
            for sink in sinks:
                if sink[0] == "const":
                    faults.append(f"net {net} is also tied to {sink[1]}")
                    continue
                if sink[0] == "port":
                    kind = design.module.directions[sink[1].split("[", 1)[0]]
                    faults.append(f"reaches {kind} port {sink[1]}")
                    continue
                _, instance, pin = sink
                master = design.master(instance)
                name = design.describe(sink)
                if design.direction(sink) != "in":
                    faults.append(f"net {net} is also driven by {name}")
                elif BUFFER.match(master) or INVERTER.match(master):
                    check_cell_pins(design, instance)
                    output = design.net_of(instance, "Y")
                    if output is None:
                        faults.append(f"reaches {name}, whose output is unconnected")
                    else:
                        pending.append((output, ("pin", instance, "Y")))
                elif SCAN_FLOP.match(master):
                    check_cell_pins(design, instance)
                    if pin != "D":
                        faults.append(f"reaches {name}, the {pin} pin of a scan flop")
                        continue
                    reason = self.flop_enable(instance)
                    if reason:
                        faults.append(f"reaches {name}, but {reason}")
                    else:
                        flops.add(instance)
                elif SEQUENTIAL.match(master):
                    faults.append(f"reaches {name}, a flop or latch that is not SDFH")
                elif KIT_CELL.match(master):
                    # Synthesis folds a capture flop's enable and reset into a
                    # gate in front of D, so the cone is followed through logic
                    outputs = [(output, net_name) for output, net_name in
                               design.module.instances[instance][1].items() if output in KIT_OUTPUTS]
                    if not outputs:
                        faults.append(f"reaches {name}, a gate without an output")
                    for output, _ in outputs:
                        net_out = design.net_of(instance, output)
                        if net_out is None:
                            faults.append(f"reaches {name}, whose output {output} is unconnected")
                        else:
                            pending.append((net_out, ("pin", instance, output)))
                else:
                    faults.append(f"reaches {name}, a macro or block pin")
        self.bus_paths[port_bit] = (flops, faults)
        return flops, faults


def read_pins(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}") from error
    pins = []
    seen = set()
    for number, line in enumerate(lines, 1):
        match = LISTED_PIN.match(line.strip())
        if not match:
            raise NetlistError(f"{path}:{number}: cannot parse '{line}'")
        if line.strip() in seen:
            raise NetlistError(f"{path}:{number}: {line.strip()} is listed twice")
        seen.add(line.strip())
        pins.append((match.group(1), match.group(2)))
    if not pins:
        raise NetlistError(f"{path}: no pin listed")
    return pins


def choose_top(modules, path):
    used = {master for module in modules.values() for master, _ in module.instances.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{path}: expected one top module, found {tops or 'none'}")
    return modules[tops[0]]


def prove(arguments):
    blocks = read_netlist(arguments.block_netlist)
    block = choose_top(blocks, arguments.block_netlist)
    modules = read_netlist(arguments.netlist)
    top = choose_top(modules, arguments.netlist)
    if block.name in modules:
        raise NetlistError(f"{arguments.netlist} also defines {block.name}")
    for module in (top, block):
        if module.directions.get(arguments.scan_enable) != "input" or arguments.scan_enable in module.ranges:
            raise NetlistError(f"{module.name} has no one-bit input {arguments.scan_enable}")
    pins = read_pins(arguments.pins)

    top_design = Design(top, {block.name: block})
    block_design = Design(block, {})
    top_tracer = Tracer(top_design, arguments.scan_enable)
    block_ports = {bit for port in block.port_order for bit in Design.port_bits(block, port)}
    block_tracer = Tracer(block_design, arguments.scan_enable)

    failures = []
    top_flops = set()
    lane_flops = set()
    unclocked = set()
    lane_pins = 0
    for instance, pin in pins:
        listed = f"{instance}/{pin}"
        if instance not in top.instances:
            failures.append((listed, [f"no instance {instance} in {top.name}"]))
            continue
        master = top_design.master(instance)
        if master == block.name:
            lane_pins += 1
            faults = []
            if pin not in block_ports:
                failures.append((listed, [f"{block.name} has no port {pin}"]))
                continue
            if block.directions[pin.split("[", 1)[0]] != "input":
                failures.append((listed, [f"{pin} is not an input of {block.name}"]))
                continue
            enable = top_design.net_of(instance, arguments.scan_enable)
            reason = top_tracer.enable_source(enable) if enable else "unconnected"
            if reason:
                faults.append(f"{instance}/{arguments.scan_enable}: {reason}")
            flops, bus_faults = block_tracer.bus_sinks(pin)
            faults += [f"inside {block.name}, {fault}" for fault in bus_faults]
            if faults:
                failures.append((listed, faults))
            else:
                lane_flops.update((instance, flop) for flop in flops)
            continue
        if not SCAN_FLOP.match(master):
            kind = "a non-scan flop" if SEQUENTIAL.match(master) else "not a scan flop"
            failures.append((listed, [f"{instance} is {master}, {kind}"]))
            continue
        check_cell_pins(top_design, instance)
        if pin != "D":
            failures.append((listed, [f"{pin} is not the D pin of {master}"]))
            continue
        reason = top_tracer.flop_enable(instance)
        if reason and top_tracer.clock_tied(instance):
            # A flop whose clock is on a tie cell, a spare, has no timing
            # check, so no exception on its D can hide one
            unclocked.add(instance)
        elif reason:
            failures.append((listed, [reason]))
        else:
            top_flops.add(instance)
    return pins, lane_pins, top_flops, lane_flops, unclocked, failures


def main():
    parser = argparse.ArgumentParser(description="Prove that every pin of the shift-mode hold exception "
                                                 "is a D input deselected by scan enable.")
    parser.add_argument("--pins", required=True, help="pins the exception matched, one a line")
    parser.add_argument("--netlist", required=True, help="flat routed top")
    parser.add_argument("--block-netlist", required=True, help="routed netlist of the placed block")
    parser.add_argument("--scan-enable", required=True, help="scan enable port of both levels")
    arguments = parser.parse_args()

    try:
        pins, lane_pins, top_flops, lane_flops, unclocked, failures = prove(arguments)
    except NetlistError as error:
        print(f"shift_deselect.py: {error}")
        print("SHIFT DESELECT FAIL")
        return 1

    if failures:
        for listed, faults in failures:
            shown = faults[:SHOWN_SINKS]
            more = f"; and {len(faults) - len(shown)} more" if len(faults) > len(shown) else ""
            print(f"fail {listed}: {'; '.join(shown)}{more}")
        print(f"{len(failures)} of {len(pins)} pins fail")
        print("SHIFT DESELECT FAIL")
        return 1

    per_block = {}
    for instance, flop in lane_flops:
        per_block.setdefault(instance, set()).add(flop)
    print(f"SHIFT DESELECT PASS: {len(pins)} pins ({len(pins) - lane_pins} top D, {lane_pins} lane), "
          f"{len(top_flops)} top flops, {len(lane_flops)} lane flops reached "
          f"in {len(per_block)} lanes, {len(unclocked)} flops clocked by a tie cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
