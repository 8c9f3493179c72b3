#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed DEF against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys
from dataclasses import dataclass, field

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGE_TOLERANCE_UM = 0.5


# ---------------------------------------------------------------- DEF model

@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"
    halo: tuple = ()


@dataclass
class Pin:
    name: str
    layers: list = field(default_factory=list)
    x: int = 0
    y: int = 0


@dataclass
class Design:
    dbu: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    special_layers: set = field(default_factory=set)


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    for chunk in re.split(r";\s*\n", body):
        chunk = " ".join(chunk.split())
        if chunk.startswith("- "):
            yield chunk[2:]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design.dbu = int(units.group(1)) if units else 1000
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design.die = tuple(int(value) for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design.rows.append((x, y, count_x * max(step_x, 1), count_y))

    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        component = Component(unescape(words[0]), words[1])
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if placed:
            component.status = placed.group(1)
            component.x, component.y = int(placed.group(2)), int(placed.group(3))
            component.orient = placed.group(4)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", item)
        if halo:
            component.halo = tuple(int(value) for value in halo.groups())
        design.components[component.name] = component

    for item in statements(section(text, "PINS")):
        words = item.split()
        pin = Pin(unescape(words[0]))
        pin.layers = re.findall(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        if placed:
            pin.x, pin.y = int(placed.group(1)), int(placed.group(2))
        design.pins[pin.name] = pin

    for item in statements(section(text, "NETS")):
        name = unescape(item.split()[0])
        design.nets[name] = [(unescape(owner), term) for owner, term in re.findall(r"\( (\S+) (\S+) \)", item)]

    special = section(text, "SPECIALNETS")
    design.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad) ", special))
    return design


def read_lef_sizes(paths):
    """Size of each macro and the edge that holds its signal pins, as in R0."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = block.group(1), block.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            width, height = float(size.group(1)), float(size.group(2))
            edges = {"left": 0, "right": 0, "bottom": 0, "top": 0}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
                if not rect:
                    continue
                x1, y1, x2, y2 = (float(value) for value in rect.groups())
                distances = {"left": x1, "right": width - x2, "bottom": y1, "top": height - y2}
                edges[min(distances, key=distances.get)] += 1
            macros[name] = {"width": width, "height": height, "pin_edge": max(edges, key=edges.get)}
    return macros


# ---------------------------------------------------------------- geometry

def oriented_edge(edge, orient):
    """Edge of the placed instance that holds what lies on edge in R0."""
    flips = {
        "N": {},
        "FS": {"top": "bottom", "bottom": "top"},
        "FN": {"left": "right", "right": "left"},
        "S": {"top": "bottom", "bottom": "top", "left": "right", "right": "left"},
    }
    return flips.get(orient, {}).get(edge, edge)


def box(design, component, macros):
    size = macros[component.master]
    width = round(size["width"] * design.dbu)
    height = round(size["height"] * design.dbu)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def um(design, value):
    return value / design.dbu


# ---------------------------------------------------------------- checks

class Report:
    def __init__(self):
        self.misses = []

    def expect(self, condition, message):
        if not condition:
            self.misses.append(message)
        return condition

    def note(self, message):
        print(f"  {message}")


def check_outline(design, settings, report):
    x1, y1, x2, y2 = design.die
    width, height = um(design, x2 - x1), um(design, y2 - y1)
    aspect_width, aspect_height = settings["aspect"]
    target = aspect_width / aspect_height
    ratio = width / height
    report.note(f"die {width:.3f} x {height:.3f} um, width:height {ratio:.4f} (target {target:.4f})")
    report.expect(abs(ratio / target - 1) <= 0.02,
                  f"aspect {ratio:.4f} is more than 2% from {aspect_width}:{aspect_height}")

    if "utilization" in settings:
        # Rows of the lane are whole, so their extent is the core
        core = 0.0
        if design.rows:
            ys = [row[1] for row in design.rows]
            row_width = max(row[2] for row in design.rows)
            core = um(design, row_width) * (um(design, max(ys) - min(ys)) + settings["row_height"])
        utilization = settings["scan_cell_area_um2"] / core if core else 0
        report.note(f"core {core:.1f} um2, scan cell area {settings['scan_cell_area_um2']:.1f} um2, "
                    f"starting utilization {100 * utilization:.2f}%")
        report.expect(abs(utilization - settings["utilization"]) <= 0.01,
                      f"starting utilization {100 * utilization:.2f}% is not "
                      f"{100 * settings['utilization']:.0f}% +-1%")


def pin_edge(design, pin):
    x1, y1, x2, y2 = design.die
    tolerance = EDGE_TOLERANCE_UM * design.dbu
    distances = {"left": pin.x - x1, "right": x2 - pin.x, "bottom": pin.y - y1, "top": y2 - pin.y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= tolerance else "inside"


def check_layers(design, settings, report):
    low, high = settings["signal_layers"]
    allowed = LAYER_ORDER[LAYER_ORDER.index(low):LAYER_ORDER.index(high) + 1]
    for pin in design.pins.values():
        for layer in pin.layers:
            if pin.name in ("VDD", "VSS"):
                continue
            report.expect(layer in allowed, f"pin {pin.name} on {layer}, above the signal layers {low} to {high}")
    power = settings.get("power_layers")
    if power:
        top = max(LAYER_ORDER.index(layer) for layer in power)
        for layer in design.special_layers:
            report.expect(LAYER_ORDER.index(layer) <= top, f"supply wires on {layer}, above {power[-1]}")
        for layer in settings.get("required_power_layers", []):
            report.expect(layer in design.special_layers, f"no supply wires on {layer}")
    report.note(f"signal layers {low} to {high}, supply wires on {', '.join(sorted(design.special_layers))}")


def check_lane_pins(design, settings, report):
    memory = [re.compile(pattern.replace("*", ".*")) for pattern in settings["memory_pins"]]
    wrong = []
    for pin in design.pins.values():
        if pin.name in ("VDD", "VSS"):
            continue
        expected = settings["memory_edge"] if any(p.fullmatch(pin.name) for p in memory) else settings["spine_edge"]
        edge = pin_edge(design, pin)
        if edge != expected:
            wrong.append(f"{pin.name} on {edge}, not {expected}")
    report.expect(not wrong, f"{len(wrong)} pins on the wrong edge, first: {wrong[:5]}")
    clock = design.pins.get("clk_core")
    if report.expect(clock is not None, "no clk_core pin"):
        centre = (design.die[0] + design.die[2]) / 2
        offset = um(design, abs(clock.x - centre))
        report.expect(offset <= 1.0, f"clk_core is {offset:.2f} um from the centre of the spine edge")
    report.note(f"{len(design.pins) - 2} signal pins checked for their edge")


def trace_chain(design, start_net, end_port):
    """Flops from a scan input net to the scan output port, through SI and QN.

    A QN net feeds exactly one SI, but design repair may have put buffers or
    inverters between them, so each step searches through both for that SI.
    """
    by_pin = {}
    for net, terms in design.nets.items():
        for owner, term in terms:
            by_pin[(owner, term)] = net
    flops = []
    visited = set()
    net = start_net
    while net is not None:
        reached = [net]
        following = None
        closed = False
        while reached and following is None and not closed:
            current = reached.pop()
            if current in visited:
                continue
            visited.add(current)
            for owner, term in design.nets.get(current, []):
                if owner == "PIN" and term == end_port:
                    closed = True
                component = design.components.get(owner)
                if component is None:
                    continue
                if term == "SI":
                    flops.append(owner)
                    following = by_pin.get((owner, "QN"))
                    break
                if term == "A" and component.master.startswith(("BUF", "HB", "INV")):
                    buffered = by_pin.get((owner, "Y"))
                    if buffered is not None:
                        reached.append(buffered)
        if closed:
            return flops, True
        net = following
    return flops, False


def check_chains(design, settings, report, spare_prefix=None):
    chains = settings.get("chain_ids", list(range(settings["scan_chains"])))
    scan_flops = {name for name, component in design.components.items() if component.master.startswith("SDFH")}
    # Spare flops are clocked by their tie and stay off the chains
    spare_flops = {name for name in scan_flops if spare_prefix and name.startswith(spare_prefix)}
    scan_flops -= spare_flops
    stitched = set()
    lengths = []
    for chain in chains:
        start = None
        for net, terms in design.nets.items():
            if ("PIN", f"scan_in[{chain}]") in terms:
                start = net
                break
        if not report.expect(start is not None, f"scan_in[{chain}] drives nothing"):
            continue
        flops, closed = trace_chain(design, start, f"scan_out[{chain}]")
        report.expect(closed, f"chain {chain} does not reach scan_out[{chain}] ({len(flops)} flops traced)")
        report.expect(0 < len(flops) <= settings["scan_chain_limit"],
                      f"chain {chain} holds {len(flops)} flops, limit {settings['scan_chain_limit']}")
        stitched.update(flops)
        lengths.append(len(flops))
    report.expect(len(lengths) == len(chains), f"{len(lengths)} chains found, {len(chains)} expected")
    missing = scan_flops - stitched
    report.expect(not missing, f"{len(missing)} scan flops on no chain, first: {sorted(missing)[:5]}")
    chained_spares = spare_flops & stitched
    report.expect(not chained_spares, f"{len(chained_spares)} spare flops on a chain, first: {sorted(chained_spares)[:5]}")
    report.note(f"chains {chains} hold {lengths} flops, {len(scan_flops)} scan flops in all")


def check_top(design, settings, report, macros):
    lanes = [c for c in design.components.values() if c.master == settings["lane_master"]]
    grid = [c for c in design.components.values() if c.master == settings["grid_macro"]]
    small = [c for c in design.components.values() if c.master in settings["small_macros"]]
    report.expect(len(lanes) == settings["lanes"], f"{len(lanes)} lanes placed, {settings['lanes']} expected")
    report.expect(len(grid) == 3 * settings["lanes"], f"{len(grid)} grid-bank macros, {3 * settings['lanes']} expected")
    if not lanes or settings["lane_master"] not in macros or settings["grid_macro"] not in macros:
        report.expect(False, "lane or macro LEF missing, so positions cannot be judged")
        return
    missing = sorted({c.master for c in small} - set(macros))
    if not report.expect(not missing, f"no LEF for {missing}, so the small macros cannot be judged"):
        return

    boxes = {c.name: box(design, c, macros) for c in lanes + grid + small}
    if settings.get("arrangement", "columns") == "pairs":
        check_pairs(design, settings, report, macros, lanes, grid, small, boxes)
    else:
        check_columns(design, settings, report, macros, lanes, grid, small, boxes)

    for master, count in settings["small_macro_counts"].items():
        found = sum(1 for c in small if c.master == master)
        report.expect(found == count, f"{found} {master} placed, {count} expected")

    # Keep-outs around every hard object
    for component in lanes + grid + small:
        halo = [um(design, value) for value in component.halo] if component.halo else []
        report.expect(halo and min(halo) >= settings["halo_min"] - 1e-6,
                      f"{component.name} has halo {halo or 'none'}, at least {settings['halo_min']} um expected")
    report.note(f"{len(lanes)} lanes, {len(grid)} grid banks and {len(small)} small macros checked")


def check_columns(design, settings, report, macros, lanes, grid, small, boxes):
    """Release 1.0: lane columns east of a west band, banks beyond the memory edge."""
    mid = (design.die[1] + design.die[3]) / 2
    for lane in lanes:
        x1, y1, x2, y2 = boxes[lane.name]
        north = (y1 + y2) / 2 > mid
        expected = "N" if north else "FS"
        report.expect(lane.orient == expected, f"lane {lane.name} is {lane.orient}, {expected} expected")
        report.expect(lane.status == "FIXED", f"lane {lane.name} is not fixed")

    # Channels between neighbouring lanes
    widest = 0.0
    for first in lanes:
        a = boxes[first.name]
        for second in lanes:
            if first is second:
                continue
            b = boxes[second.name]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_y > 0 and b[0] >= a[2]:
                gap = um(design, b[0] - a[2])
                if not any(c is not first and c is not second and boxes[c.name][0] >= a[2]
                           and boxes[c.name][2] <= b[0] and min(a[3], boxes[c.name][3]) > max(a[1], boxes[c.name][1])
                           for c in lanes):
                    widest = max(widest, gap)
                    report.expect(gap <= settings["channel_max"], f"channel {first.name} to {second.name} is {gap:.2f} um")
            if overlap_x > 0 and b[1] >= a[3]:
                gap = um(design, b[1] - a[3])
                widest = max(widest, gap)
                report.expect(gap <= settings["channel_max"], f"channel {first.name} to {second.name} is {gap:.2f} um")
    report.note(f"widest channel between lanes {widest:.2f} um")

    # Grid banks beside their own lane, pin edge facing a clear gap to it
    owner = settings.get("macro_lanes", {})
    for macro in grid:
        mx1, my1, mx2, my2 = boxes[macro.name]
        lane_name = owner.get(macro.name)
        if not report.expect(lane_name in boxes, f"{macro.name} has no lane recorded"):
            continue
        connected = {o for net in design.nets.values() if any(o2 == macro.name for o2, _ in net) for o, _ in net}
        report.expect(lane_name in connected, f"{macro.name} is not connected to {lane_name}")
        lx1, ly1, lx2, ly2 = boxes[lane_name]
        lane_north = (ly1 + ly2) / 2 > mid
        beside = my1 >= ly2 if lane_north else my2 <= ly1
        report.expect(beside, f"{macro.name} is not on the memory side of {lane_name}")
        edge = oriented_edge(macros[macro.master]["pin_edge"], macro.orient)
        if edge in ("left", "right"):
            face = mx1 if edge == "left" else mx2
            report.expect(lx1 <= face <= lx2,
                          f"{macro.name} pin edge at x {um(design, face):.2f} does not face {lane_name}")
            gap_low = min(face, face - settings["pin_gap_min"] * design.dbu) if edge == "left" else face
            gap_high = face if edge == "left" else face + settings["pin_gap_min"] * design.dbu
            blocked = [other.name for other in grid + small if other is not macro
                       and boxes[other.name][0] < gap_high and boxes[other.name][2] > gap_low
                       and boxes[other.name][1] < max(my2, ly2) and boxes[other.name][3] > min(my1, ly1)]
            report.expect(not blocked, f"{macro.name} pin edge gap is closed by {blocked[:3]}")
        else:
            report.expect(edge == ("bottom" if lane_north else "top"), f"{macro.name} pin edge {edge} faces away")

    # Small macros at the west end of the spine
    west_lane = min(boxes[lane.name][0] for lane in lanes)
    for macro in small:
        x1, y1, x2, y2 = boxes[macro.name]
        report.expect(x2 <= west_lane, f"{macro.name} lies east of the west band")
        distance = um(design, min(abs(y1 - mid), abs(y2 - mid), 0 if y1 <= mid <= y2 else 1e12))
        report.expect(distance <= settings["spine_reach"], f"{macro.name} is {distance:.1f} um from the spine")


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def check_pairs(design, settings, report, macros, lanes, grid, small, boxes):
    """Release 1.1: two rows of lane pairs about a central band, a strip of
    grid banks between the two lanes of each pair."""
    band_low, band_high = (round(value * design.dbu) for value in settings["band"])
    band_middle = (band_low + band_high) / 2
    tolerance = EDGE_TOLERANCE_UM * design.dbu
    rows = {"north": [], "south": []}
    for lane in lanes:
        x1, y1, x2, y2 = boxes[lane.name]
        rows["north" if (y1 + y2) / 2 > band_middle else "south"].append(lane)
        report.expect(lane.status == "FIXED", f"lane {lane.name} is not fixed")

    # Rows: pairs west to east, lane A then lane B, every spine edge on the band
    lane_row = {}
    for row, members in rows.items():
        members.sort(key=lambda lane: boxes[lane.name][0])
        report.expect(len(members) == settings["lanes"] // 2,
                      f"{len(members)} lanes in the {row} row, {settings['lanes'] // 2} expected")
        for position, lane in enumerate(members):
            lane_row[lane.name] = row
            expected = settings["lane_orientations"][row][position % 2]
            report.expect(lane.orient == expected, f"lane {lane.name} is {lane.orient}, {expected} expected")
            x1, y1, x2, y2 = boxes[lane.name]
            edge = y1 - band_high if row == "north" else band_low - y2
            report.expect(abs(edge) <= tolerance,
                          f"lane {lane.name} stands {um(design, edge):.2f} um off the band's {row} edge")

    # Spaces between neighbours in a row: a plain channel, or a strip of
    # grid banks whose every gap counts as a channel
    widest = 0.0
    strips = {}
    for row, members in rows.items():
        for position, (first, second) in enumerate(zip(members, members[1:])):
            a, b = boxes[first.name], boxes[second.name]
            inside = sorted((c for c in grid if boxes[c.name][0] >= a[2] and boxes[c.name][2] <= b[0]
                             and min(a[3], boxes[c.name][3]) > max(a[1], boxes[c.name][1])),
                            key=lambda c: boxes[c.name][0])
            if position % 2 == 0:
                strips[(first.name, second.name)] = inside
                if not report.expect(inside, f"no grid banks between {first.name} and {second.name}"):
                    continue
                edges = [a[2]]
                for column_start in sorted({boxes[c.name][0] for c in inside}):
                    column = [boxes[c.name] for c in inside if boxes[c.name][0] == column_start]
                    edges += [column_start, max(c[2] for c in column)]
                edges.append(b[0])
                for left, right in zip(edges[0::2], edges[1::2]):
                    gap = um(design, right - left)
                    widest = max(widest, gap)
                    report.expect(gap <= settings["channel_max"],
                                  f"gap of {gap:.2f} um in the strip of {first.name} and {second.name}")
            else:
                report.expect(not inside, f"grid banks stand between the pairs at {first.name} and {second.name}")
                gap = um(design, b[0] - a[2])
                widest = max(widest, gap)
                report.expect(gap <= settings["channel_max"], f"channel {first.name} to {second.name} is {gap:.2f} um")
    report.note(f"widest channel between partitions {widest:.2f} um, band {um(design, band_high - band_low):.2f} um")

    # Grid banks in the strip beside their own lane, pin edge facing a clear
    # gap on the lane's side
    owner = settings.get("macro_lanes", {})
    strip_of = {macro.name: pair for pair, members in strips.items() for macro in members}
    hard = lanes + grid + small
    for macro in grid:
        mx1, my1, mx2, my2 = boxes[macro.name]
        lane_name = owner.get(macro.name)
        if not report.expect(lane_name in boxes, f"{macro.name} has no lane recorded"):
            continue
        connected = {o for net in design.nets.values() if any(o2 == macro.name for o2, _ in net) for o, _ in net}
        report.expect(lane_name in connected, f"{macro.name} is not connected to {lane_name}")
        report.expect(lane_name in strip_of.get(macro.name, ()),
                      f"{macro.name} is not in the strip beside {lane_name}")
        lx1, ly1, lx2, ly2 = boxes[lane_name]
        edge = oriented_edge(macros[macro.master]["pin_edge"], macro.orient)
        toward = "left" if mx1 >= lx2 else "right"
        if not report.expect(edge == toward, f"{macro.name} pin edge {edge} faces away from {lane_name}"):
            continue
        halo = um(design, max(macro.halo)) if macro.halo else 0.0
        depth = (settings["pin_gap_min"] + halo) * design.dbu
        gap = (mx1 - depth, my1, mx1, my2) if edge == "left" else (mx2, my1, mx2 + depth, my2)
        blocked = [other.name for other in hard if other is not macro and overlaps(gap, boxes[other.name])]
        report.expect(not blocked, f"{macro.name} pin edge gap is closed by {blocked[:3]}")

    # Small macros in the band, each within the span of its kind
    for macro in small:
        x1, y1, x2, y2 = boxes[macro.name]
        report.expect(y1 >= band_low and y2 <= band_high, f"{macro.name} lies outside the band")
        low, high = (round(value * design.dbu) for value in settings["band_spans"][macro.master])
        report.expect(x1 >= low and x2 <= high,
                      f"{macro.name} at x {um(design, x1):.2f} to {um(design, x2):.2f} um is outside its span "
                      f"{um(design, low):.2f} to {um(design, high):.2f} um")

    # The band is a placement area, not a plain channel, so the stretch of
    # it between every two facing lanes must hold cells of the band's units
    prefixes = tuple(unit + separator for unit in settings["band_units"] for separator in "./")
    counts = []
    for north in rows["north"]:
        for south in rows["south"]:
            a, b = boxes[north.name], boxes[south.name]
            low, high = max(a[0], b[0]), min(a[2], b[2])
            if high <= low:
                continue
            count = sum(1 for c in design.components.values()
                        if c.name.startswith(prefixes) and low <= c.x < high and b[3] <= c.y < a[1])
            counts.append(count)
            report.expect(count > 0, f"the band between {north.name} and {south.name} holds no cell of "
                                     f"{', '.join(settings['band_units'])}")
    report.note(f"unit cells in the band between facing lanes: {counts}")


def check_pin_sides(design, settings, report):
    """Each port on the edge of the first pattern that its name matches."""
    wrong = []
    counts = {}
    for pin in design.pins.values():
        if pin.name in ("VDD", "VSS"):
            continue
        expected = next(edge for pattern, edge in settings["pin_sides"] + [["*", "none"]]
                        if fnmatch.fnmatchcase(pin.name, pattern))
        edge = pin_edge(design, pin)
        counts[edge] = counts.get(edge, 0) + 1
        if edge != expected:
            wrong.append(f"{pin.name} on {edge}, not {expected}")
    report.expect(not wrong, f"{len(wrong)} ports on the wrong edge, first: {wrong[:5]}")
    report.note(f"ports by edge: {dict(sorted(counts.items()))}")


# ---------------------------------------------------------------- spares

SPARE_REGISTER = re.compile(r"^(?:SDF|DFF|DHL|DLL|ICG)")


def read_lef_pins(paths, names):
    """Signal pins of the named cells with their directions, and the cells' widths."""
    pins = {}
    widths = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if block.group(1) not in names:
                continue
            size = re.search(r"SIZE ([\d.]+) BY", block.group(2))
            widths[block.group(1)] = float(size.group(1)) if size else 0.0
            cell = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", block.group(2), re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                cell[pin.group(1)] = direction.group(1) if direction else "INPUT"
            pins[block.group(1)] = cell
    return pins, widths


def read_used_spares(path):
    """Spares that a metal-only change took, from its 'spare NAME MASTER' lines"""
    used = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "spare":
                if len(fields) != 3:
                    raise SystemExit(f"{path}: unparsed line: {line.rstrip()}")
                used[fields[1]] = fields[2]
    return used


def check_spares(design, spares, report, cell_lefs, used=None):
    used = used or {}
    prefix = spares["prefix"]
    island = spares["island"]
    islands = spares["islands"]
    pins, widths = read_lef_pins(cell_lefs, set(island))
    for master in island:
        report.expect(master in pins, f"spare master {master} is in no cell LEF given")

    members = {}
    for component in design.components.values():
        match = re.match(rf"^{re.escape(prefix)}(c\d+_r\d+)_", component.name)
        if match:
            members.setdefault(match.group(1), []).append(component)
    counts = {}
    for component in (c for group in members.values() for c in group):
        counts[component.master] = counts.get(component.master, 0) + 1
    report.note(f"spares: {len(members)} islands, " +
                ", ".join(f"{counts.get(master, 0)} {master}" for master in island))
    report.expect(len(members) == islands, f"spare islands {len(members)} found, {islands} planned")
    for master, per_island in island.items():
        report.expect(counts.get(master, 0) == per_island * islands,
                      f"{counts.get(master, 0)} spare {master}, {per_island * islands} planned")

    # Each cell fixed, its inputs on its island's tie and nothing else
    # connected, but for the cells that a metal-only change took, which
    # must drive a net and keep no input on the tie
    for name, master in sorted(used.items()):
        component = design.components.get(name)
        report.expect(component is not None and component.name.startswith(prefix),
                      f"used spare {name} is no spare cell of the layout")
        if component is not None:
            report.expect(component.master == master, f"used spare {name} is {component.master}, not {master}")
    if used:
        report.note(f"spares: {len(used)} cells taken by a metal-only change")
    on_net = {}
    for net, terms in design.nets.items():
        for owner, term in terms:
            on_net[(owner, term)] = net
    centres = []
    for index, group in sorted(members.items()):
        tie_net = f"{prefix}{index}_tie"
        report.expect(len(group) == sum(island.values()),
                      f"spare island {prefix}{index} holds {len(group)} cells, not {sum(island.values())}")
        xs, ys = [], []
        for component in group:
            report.expect(component.status == "FIXED",
                          f"spare {component.name} is {component.status or 'unplaced'}, not FIXED")
            for pin, direction in pins.get(component.master, {}).items():
                net = on_net.get((component.name, pin))
                if component.name in used:
                    if direction == "INPUT":
                        report.expect(net is not None and net != tie_net,
                                      f"used spare {component.name}/{pin} is on {net}")
                    else:
                        report.expect(net is not None, f"used spare output {component.name}/{pin} drives nothing")
                elif direction == "INPUT":
                    report.expect(net == tie_net, f"spare {component.name}/{pin} is on {net}, not {tie_net}")
                elif not component.master.startswith("TIE"):
                    report.expect(net is None, f"spare output {component.name}/{pin} drives {net}")
            xs += [component.x, component.x + round(widths.get(component.master, 0.0) * design.dbu)]
            ys += [component.y, component.y + round(0.27 * design.dbu)]
        if xs:
            centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))

    # Every register and clock gate within the reach of its rule, the first
    # rule whose pattern matches its name. A negative reach holds nothing.
    rules = [(rule["patterns"], rule["um"]) for rule in spares["reach"]]
    worst = {}
    far = {}
    for component in design.components.values():
        if component.name.startswith(prefix) or not SPARE_REGISTER.match(component.master):
            continue
        rule = next((index for index, (patterns, _) in enumerate(rules)
                     if any(fnmatch.fnmatchcase(component.name, pattern) for pattern in patterns)), None)
        if rule is None:
            report.expect(False, f"{component.name} matches no reach rule")
            continue
        if rules[rule][1] < 0 or not centres:
            worst.setdefault(rule, (0.0, "", 0))
            worst[rule] = (worst[rule][0], worst[rule][1], worst[rule][2] + 1)
            continue
        distance = um(design, min(abs(component.x - x) + abs(component.y - y) for x, y in centres))
        count = worst.get(rule, (0.0, "", 0))[2] + 1
        if distance >= worst.get(rule, (-1.0, "", 0))[0]:
            worst[rule] = (distance, component.name, count)
        else:
            worst[rule] = (worst[rule][0], worst[rule][1], count)
        if distance > rules[rule][1]:
            far[rule] = far.get(rule, 0) + 1
    for index, (patterns, limit) in enumerate(rules):
        distance, name, count = worst.get(index, (0.0, "", 0))
        label = " ".join(patterns)
        if limit < 0:
            report.note(f"reach of {label}: {count} registers not held")
            continue
        report.note(f"reach of {label}: {count} registers, farthest {distance:.1f} um ({name}), limit {limit:.1f} um")
        report.expect(far.get(index, 0) == 0,
                      f"{far.get(index, 0)} registers of {label} lie farther than {limit:.1f} um from a spare island")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--spares", help="kinds, count and reach of the spare islands")
    parser.add_argument("--cell-lef", action="append", default=[], help="the kit's cell LEFs, for the spares' pins")
    parser.add_argument("--used", help="change list whose 'spare' lines name the spares that a metal-only change took")
    arguments = parser.parse_args()

    with open(arguments.settings) as handle:
        settings = json.load(handle)
    design = read_def(arguments.def_path)
    macros = read_lef_sizes(arguments.lef + settings.get("lefs", []))
    report = Report()

    print(f"Floorplan check of {settings['level']} ({arguments.def_path})")
    check_outline(design, settings, report)
    check_layers(design, settings, report)
    if settings["level"] == "rgm_top":
        check_top(design, settings, report, macros)
        if "pin_sides" in settings:
            check_pin_sides(design, settings, report)
    else:
        check_lane_pins(design, settings, report)
    spares = None
    if arguments.spares:
        with open(arguments.spares) as handle:
            spares = json.load(handle)
    check_chains(design, settings, report, spares["prefix"] if spares else None)
    if spares:
        used = read_used_spares(arguments.used) if arguments.used else None
        check_spares(design, spares, report, arguments.cell_lef, used)

    for miss in report.misses:
        print(f"MISS: {miss}")
    print(f"{len(report.misses)} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
