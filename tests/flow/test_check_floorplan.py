# ============================================================================
# test_check_floorplan.py: floorplan check on good and broken inputs
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_floorplan.py"

# A 20 x 30 um lane with a 19.44 x 28.62 um core, one flop a chain
DIE = (20000, 30000)
CORE_ROWS = 106
CORE_WIDTH = 19440


def lane_def(pins, chains=4, flops_per_chain=1):
    rows = "\n".join(
        f"ROW ROW_{index} asap7sc7p5t 280 {690 + 270 * index} N DO 360 BY 1 STEP 54 0 ;"
        for index in range(CORE_ROWS))
    components = []
    nets = []
    for chain in range(chains):
        previous = f"( PIN scan_in[{chain}] )"
        for position in range(flops_per_chain):
            name = f"flop_{chain}_{position}"
            components.append(f"    - {name} SDFHx1_ASAP7_75t_R + PLACED ( 5000 {5000 + 270 * position} ) N ;")
            nets.append(f"    - in_{name} {previous} ( {name} SI ) + USE SIGNAL ;")
            previous = f"( {name} QN )"
        nets.append(f"    - out_{chain} {previous} ( PIN scan_out[{chain}] ) + USE SIGNAL ;")
    pin_lines = []
    for name, x, y in pins:
        pin_lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                         f"      + PORT\n        + LAYER M5 ( -12 -100 ) ( 12 100 )\n"
                         f"        + PLACED ( {x} {y} ) N ;")
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN rgm_lane ;", "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;", rows,
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pin_lines)} ;", *pin_lines, "END PINS",
        "SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER", "      + ROUTED M6 288 + SHAPE STRIPE ( 280 1350 ) ( 19720 1350 ) ;",
        "END SPECIALNETS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])


def good_pins():
    pins = [("clk_core", 10000, 100), ("bf_valid", 4000, 100), ("gb0_ce", 3000, 29900), ("scan_en", 6000, 100)]
    pins += [(f"scan_in[{chain}]", 7000 + 300 * chain, 100) for chain in range(4)]
    pins += [(f"scan_out[{chain}]", 12000 + 300 * chain, 100) for chain in range(4)]
    return pins


def settings():
    core = CORE_WIDTH / 1000 * CORE_ROWS * 0.27
    return {
        "level": "rgm_lane", "scan_cell_area_um2": 0.62 * core, "utilization": 0.62,
        "row_height": 0.27, "aspect": [2, 3], "signal_layers": ["M1", "M6"],
        "power_layers": ["M1", "M6"], "memory_edge": "top", "spine_edge": "bottom",
        "memory_pins": ["gb0_*", "gb1_*", "gb2_*"], "scan_chains": 4, "scan_chain_limit": 1500,
    }


def run_check(tmp_path, def_text, values):
    def_path = tmp_path / "placed.def"
    settings_path = tmp_path / "floorplan.json"
    def_path.write_text(def_text)
    settings_path.write_text(json.dumps(values))
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(def_path), "--settings", str(settings_path)],
                          capture_output=True, text=True)


def test_good_lane_passes(tmp_path):
    result = run_check(tmp_path, lane_def(good_pins()), settings())
    assert result.returncode == 0, result.stdout
    assert "0 misses" in result.stdout


def test_memory_pin_on_spine_edge_fails(tmp_path):
    pins = [(name, x, 100 if name == "gb0_ce" else y) for name, x, y in good_pins()]
    result = run_check(tmp_path, lane_def(pins), settings())
    assert result.returncode == 1
    assert "gb0_ce on bottom, not top" in result.stdout


def test_utilization_off_target_fails(tmp_path):
    values = settings()
    values["scan_cell_area_um2"] *= 0.95
    result = run_check(tmp_path, lane_def(good_pins()), values)
    assert result.returncode == 1
    assert "starting utilization" in result.stdout


def test_long_chain_fails(tmp_path):
    values = settings()
    values["scan_chain_limit"] = 2
    result = run_check(tmp_path, lane_def(good_pins(), flops_per_chain=3), values)
    assert result.returncode == 1
    assert "holds 3 flops, limit 2" in result.stdout


def test_broken_chain_fails(tmp_path):
    text = lane_def(good_pins()).replace("( PIN scan_out[2] )", "")
    result = run_check(tmp_path, text, settings())
    assert result.returncode == 1
    assert "chain 2 does not reach scan_out[2]" in result.stdout


def test_wrong_aspect_fails(tmp_path):
    values = settings()
    values["aspect"] = [1, 1]
    result = run_check(tmp_path, lane_def(good_pins()), values)
    assert result.returncode == 1
    assert "aspect" in result.stdout


def test_signal_pin_above_top_layer_fails(tmp_path):
    text = lane_def(good_pins()).replace("LAYER M5", "LAYER M7", 1)
    result = run_check(tmp_path, text, settings())
    assert result.returncode == 1
    assert "above the signal layers" in result.stdout


# ---------------------------------------------------------------- top level

LANE = (54432, 81540)
BANK = (16720, 42000)
SMALL = {"fakeregfile_128x64": (8360, 33600), "fakeram7_128x64": (16720, 21600)}
TOP_CHAINS = [32, 33, 34, 35]


def macro_lef(name, size, pin_edge="left"):
    width, height = (value / 1000 for value in size)
    x1 = 0.0 if pin_edge == "left" else width - 0.024
    return (f"MACRO {name}\n  CLASS BLOCK ;\n  SIZE {width:.3f} BY {height:.3f} ;\n"
            f"  PIN addr_in[0]\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n"
            f"      RECT {x1:.3f} 0.048 {x1 + 0.024:.3f} 0.072 ;\n    END\n  END addr_in[0]\nEND {name}\n")


def write_lefs(tmp_path):
    text = macro_lef("rgm_lane", LANE, "right") + macro_lef("fakeram_256x64", BANK)
    text += "".join(macro_lef(name, size) for name, size in SMALL.items())
    path = tmp_path / "macros.lef"
    path.write_text(text)
    return [str(path)]


def top_def(die, placements):
    """placements: (name, master, x, y, orient, halo in dbu, owner lane or None)"""
    components = []
    nets = []
    for name, master, x, y, orient, halo, owner in placements:
        components.append(f"    - {name} {master} + FIXED ( {x} {y} ) {orient} + HALO {halo} {halo} {halo} {halo} ;")
        if owner:
            nets.append(f"    - addr_{name} ( {name} addr_in[0] ) ( {owner} gb0_addr[0] ) + USE SIGNAL ;")
    pins = []
    for chain in TOP_CHAINS:
        name = f"flop_{chain}"
        components.append(f"    - {name} SDFHx1_ASAP7_75t_R + PLACED ( 2000 {2000 + 270 * chain} ) N ;")
        nets.append(f"    - in_{chain} ( PIN scan_in[{chain}] ) ( {name} SI ) + USE SIGNAL ;")
        nets.append(f"    - out_{chain} ( {name} QN ) ( PIN scan_out[{chain}] ) + USE SIGNAL ;")
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            pins.append(f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL\n"
                        f"      + PORT\n        + LAYER M4 ( -100 -12 ) ( 100 12 )\n"
                        f"        + PLACED ( 100 {die[1] // 2 + 500 * len(pins)} ) N ;")
    special = "".join(f"      NEW {layer} 1600 + SHAPE STRIPE ( 540 5000 ) ( {die[0] - 540} 5000 )\n"
                      for layer in ("M8", "M9"))
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN rgm_top ;", "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pins)} ;", *pins, "END PINS",
        "SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
        "      + ROUTED M7 544 + SHAPE STRIPE ( 1000 810 ) ( 1000 5000 )", special.rstrip() + " ;",
        "END SPECIALNETS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])


def top_settings(tmp_path, arrangement):
    values = {
        "level": "rgm_top", "aspect": [1.6, 1], "row_height": 0.27,
        "signal_layers": ["M1", "M7"], "power_layers": ["M1", "M9"], "required_power_layers": ["M8", "M9"],
        "lane_master": "rgm_lane", "grid_macro": "fakeram_256x64", "small_macros": list(SMALL),
        "small_macro_counts": {"fakeregfile_128x64": 3, "fakeram7_128x64": 1}, "lanes": 8,
        "channel_max": 10.0, "pin_gap_min": 2.0, "halo_min": 0.54, "scan_chains": 4,
        "chain_ids": TOP_CHAINS, "scan_chain_limit": 1500, "lefs": write_lefs(tmp_path),
    }
    if arrangement == "pairs":
        values.update({"arrangement": "pairs", "band": [91.26, 142.56],
                       "band_spans": {"fakeregfile_128x64": [127.164, 247.164],
                                      "fakeram7_128x64": [315.576, 370.008]},
                       "band_units": ["u_cplane", "u_regs", "u_clocks", "u_seq", "u_ssb"],
                       "pin_sides": [["bf_*", "top"], ["ifft_*", "bottom"], ["*", "left"]],
                       "lane_orientations": {"north": ["N", "FN"], "south": ["FS", "S"]}})
    else:
        values["spine_reach"] = 40.0
    return values


def small_macros(x_east, y_middle, gap=12000):
    placements = []
    x = x_east
    for name, master in [("u_desc0", "fakeregfile_128x64"), ("u_desc1", "fakeregfile_128x64"),
                         ("u_desc2", "fakeregfile_128x64"), ("u_pbch", "fakeram7_128x64")]:
        width, height = SMALL[master]
        x -= width
        placements.append((name, master, x, y_middle - height // 2, "N", 1000, None))
        x -= gap
    return placements


def columns_layout():
    """Release 1.0: four lane columns east of the west band, banks beyond the memory edges."""
    placements = []
    lane_x = [183936, 248064, 312240, 376368]
    for index in range(8):
        column, north = index % 4, index < 4
        placements.append((f"u_lane{index}", "rgm_lane", lane_x[column], 142020 if north else 52380,
                           "N" if north else "FS", 540, None))
        for bank in range(3):
            placements.append((f"g_grid_{index}.u_bank{bank}", "fakeram_256x64", 188568 + 21384 * (3 * column + bank),
                               229488 if north else 4440, "N" if north else "FS", 1000, f"u_lane{index}"))
    placements += small_macros(175274, 137835)
    return (441072, 275670), placements


# Lane A, bank columns c0 to c2 and lane B, from the pair's west edge
PAIR = {"A": 0, "c0": 59292, "c1": 80892, "c2": 102492, "B": 124092}
SLOTS = {"A": {0: ("c0", "low"), 1: ("c0", "high"), 2: ("c1", "high")},
         "B": {0: ("c2", "low"), 1: ("c2", "high"), 2: ("c1", "low")}}
ORIENT = {("north", "A"): "N", ("north", "B"): "FN", ("south", "A"): "FS", ("south", "B"): "S"}


def pairs_layout(pair_x=(4320, 191484), die=(374328, 233820), orient=None):
    """Release 1.1: two rows of two pairs about the band, a strip of six banks in each pair."""
    orient = orient or {}
    placements = []
    for index in range(8):
        row = "north" if index < 4 else "south"
        column = index % 4
        role = "AB"[column % 2]
        lane_y = 142560 if row == "north" else 9720
        name = f"u_lane{index}"
        placements.append((name, "rgm_lane", pair_x[column // 2] + PAIR[role], lane_y,
                           orient.get(name, ORIENT[(row, role)]), 540, None))
        for bank, (strip_column, level) in SLOTS[role].items():
            if row == "south":
                level = "high" if level == "low" else "low"
            y = lane_y - 2310 + (44160 if level == "high" else 0)
            macro = f"g_grid_{index}.u_bank{bank}"
            placements.append((macro, "fakeram_256x64", pair_x[column // 2] + PAIR[strip_column], y,
                               orient.get(macro, ORIENT[(row, role)]), 1000, name))
    placements += small_macros(226064, 116910)[:3]
    placements.append(("u_pbch", "fakeram7_128x64", 334432, 106110, "N", 1000, None))

    # A register of a band unit in the band between each two facing lanes
    for column, unit in enumerate(["u_cplane", "u_seq", "u_seq", "u_ssb"]):
        x = pair_x[column // 2] + PAIR["AB"[column % 2]] + 20000
        placements.append((f"{unit}.state_reg_{column}", "DFFHQNx1_ASAP7_75t_R", x, 100000, "N", 0, None))
    return die, placements


def run_top(tmp_path, layout, values):
    die, placements = layout
    values.setdefault("macro_lanes", {name: owner for name, _, _, _, _, _, owner in placements if owner})
    return run_check(tmp_path, top_def(die, placements), values)


def test_release_10_top_passes(tmp_path):
    result = run_top(tmp_path, columns_layout(), top_settings(tmp_path, "columns"))
    assert result.returncode == 0, result.stdout
    assert "widest channel between lanes 9.74 um" in result.stdout


def test_pairs_top_passes(tmp_path):
    result = run_top(tmp_path, pairs_layout(), top_settings(tmp_path, "pairs"))
    assert result.returncode == 0, result.stdout
    assert "widest channel between partitions 8.64 um, band 51.30 um" in result.stdout


def test_pairs_under_release_10_rules_fail(tmp_path):
    result = run_top(tmp_path, pairs_layout(), top_settings(tmp_path, "columns"))
    assert result.returncode == 1
    assert "is not on the memory side" in result.stdout


def test_pairs_bank_facing_away_fails(tmp_path):
    layout = pairs_layout(orient={"g_grid_0.u_bank0": "FN"})
    result = run_top(tmp_path, layout, top_settings(tmp_path, "pairs"))
    assert result.returncode == 1
    assert "g_grid_0.u_bank0 pin edge right faces away from u_lane0" in result.stdout


def test_pairs_lane_orientation_fails(tmp_path):
    layout = pairs_layout(orient={"u_lane5": "FS"})
    result = run_top(tmp_path, layout, top_settings(tmp_path, "pairs"))
    assert result.returncode == 1
    assert "lane u_lane5 is FS, S expected" in result.stdout


def test_pairs_wide_channel_fails(tmp_path):
    layout = pairs_layout(pair_x=(4320, 196484), die=(379328, 233820))
    result = run_top(tmp_path, layout, top_settings(tmp_path, "pairs"))
    assert result.returncode == 1
    assert "channel u_lane1 to u_lane2 is 13.64 um" in result.stdout


def test_pairs_strip_gap_over_limit_fails(tmp_path):
    values = top_settings(tmp_path, "pairs")
    values["channel_max"] = 4.5
    result = run_top(tmp_path, pairs_layout(), values)
    assert result.returncode == 1
    assert "gap of 4.86 um in the strip of u_lane0 and u_lane1" in result.stdout


def test_pairs_pbch_outside_its_span_fails(tmp_path):
    die, placements = pairs_layout()
    placements = [(name, master, 150000 if name == "u_pbch" else x, y, orient, halo, owner)
                  for name, master, x, y, orient, halo, owner in placements]
    result = run_top(tmp_path, (die, placements), top_settings(tmp_path, "pairs"))
    assert result.returncode == 1
    assert "u_pbch at x 150.00 to 166.72 um is outside its span 315.58 to 370.01 um" in result.stdout


def test_pairs_band_stretch_without_unit_cells_fails(tmp_path):
    die, placements = pairs_layout()
    placements = [placement for placement in placements if not placement[0].startswith("u_ssb.")]
    result = run_top(tmp_path, (die, placements), top_settings(tmp_path, "pairs"))
    assert result.returncode == 1
    assert "the band between u_lane3 and u_lane7 holds no cell of" in result.stdout


def test_pairs_scan_port_on_south_edge_fails(tmp_path):
    die, placements = pairs_layout()
    text = top_def(die, placements).replace(f"+ PLACED ( 100 {die[1] // 2} ) N", "+ PLACED ( 60000 100 ) N", 1)
    values = top_settings(tmp_path, "pairs")
    values["macro_lanes"] = {name: owner for name, _, _, _, _, _, owner in placements if owner}
    result = run_check(tmp_path, text, values)
    assert result.returncode == 1
    assert "1 ports on the wrong edge, first: ['scan_in[32] on bottom, not left']" in result.stdout


def test_pairs_small_macro_outside_band_fails(tmp_path):
    die, placements = pairs_layout()
    placements = [(name, master, x, 60000 if name == "u_pbch" else y, orient, halo, owner)
                  for name, master, x, y, orient, halo, owner in placements]
    result = run_top(tmp_path, (die, placements), top_settings(tmp_path, "pairs"))
    assert result.returncode == 1
    assert "u_pbch lies outside the band" in result.stdout


# ---------------------------------------------------------------- spares

SPARE_ISLAND = {"SDFHx1_ASAP7_75t_R": 1, "INVx1_ASAP7_75t_R": 2, "TIELOx1_ASAP7_75t_R": 1}
SPARE_PINS = {"SDFHx1_ASAP7_75t_R": {"D": "INPUT", "SI": "INPUT", "SE": "INPUT", "CLK": "INPUT", "QN": "OUTPUT"},
              "INVx1_ASAP7_75t_R": {"A": "INPUT", "Y": "OUTPUT"},
              "TIELOx1_ASAP7_75t_R": {"L": "OUTPUT"}}
SPARE_WIDTHS = {"SDFHx1_ASAP7_75t_R": 1.35, "INVx1_ASAP7_75t_R": 0.162, "TIELOx1_ASAP7_75t_R": 0.162}


def cell_lef(tmp_path):
    text = ""
    for name, pins in SPARE_PINS.items():
        text += f"MACRO {name}\n  CLASS CORE ;\n  SIZE {SPARE_WIDTHS[name]:.3f} BY 0.270 ;\n"
        for pin, direction in pins.items():
            text += f"  PIN {pin}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n  END {pin}\n"
        text += f"END {name}\n"
    path = tmp_path / "cells.lef"
    path.write_text(text)
    return str(path)


def spare_lines(index, x, y, status="FIXED", skip_pin=None):
    """Components and the tie net of one island at (x, y) in dbu"""
    name = f"spare_c{index}_r0"
    components = []
    loads = []
    offset = 0
    for master, count in SPARE_ISLAND.items():
        for number in range(count):
            cell = f"{name}_{master.split('x')[0].lower()}{number}"
            components.append(f"    - {cell} {master} + {status} ( {x + offset} {y} ) N ;")
            offset += round(SPARE_WIDTHS[master] * 1000)
            for pin, direction in SPARE_PINS[master].items():
                if (direction == "INPUT" and pin != skip_pin) or master.startswith("TIE"):
                    loads.append(f"( {cell} {pin} )")
    net = f"    - {name}_tie {' '.join(loads)} + USE SIGNAL ;"
    return components, [net]


def spares_def(islands, register_at=(5000, 5000), **options):
    text = lane_def(good_pins())
    components, nets = [], []
    for index, (x, y) in enumerate(islands):
        more_components, more_nets = spare_lines(index, x, y, **options)
        components += more_components
        nets += more_nets
    count = int(text.split("COMPONENTS ")[1].split(" ;")[0])
    text = text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + len(components)} ;\n" + "\n".join(components))
    net_count = int(text.split("\nNETS ")[1].split(" ;")[0])
    text = text.replace(f"\nNETS {net_count} ;", f"\nNETS {net_count + len(nets)} ;\n" + "\n".join(nets))
    return text


def spares_settings(islands=2, reach=10.0):
    return {"level": "rgm_lane", "prefix": "spare_", "islands": islands, "island": SPARE_ISLAND,
            "island_area_um2": 0.6, "reach": [{"patterns": ["*"], "um": reach}]}


def run_spares_check(tmp_path, def_text, spares):
    spares_path = tmp_path / "spares.json"
    spares_path.write_text(json.dumps(spares))
    def_path = tmp_path / "placed.def"
    settings_path = tmp_path / "floorplan.json"
    def_path.write_text(def_text)
    settings_path.write_text(json.dumps(settings()))
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(def_path), "--settings", str(settings_path),
                           "--spares", str(spares_path), "--cell-lef", cell_lef(tmp_path)],
                          capture_output=True, text=True)


ISLANDS = [(4000, 6000), (14000, 20000)]


def test_good_spares_pass(tmp_path):
    result = run_spares_check(tmp_path, spares_def(ISLANDS), spares_settings())
    assert result.returncode == 0, result.stdout
    assert "spares: 2 islands" in result.stdout


def test_missing_island_fails(tmp_path):
    result = run_spares_check(tmp_path, spares_def(ISLANDS[:1]), spares_settings())
    assert result.returncode == 1
    assert "spare islands 1 found, 2 planned" in result.stdout


def test_floating_spare_input_fails(tmp_path):
    result = run_spares_check(tmp_path, spares_def(ISLANDS, skip_pin="CLK"), spares_settings())
    assert result.returncode == 1
    assert "CLK is on None, not spare_c0_r0_tie" in result.stdout


def test_placed_spare_fails(tmp_path):
    result = run_spares_check(tmp_path, spares_def(ISLANDS, status="PLACED"), spares_settings())
    assert result.returncode == 1
    assert "is PLACED, not FIXED" in result.stdout


def test_register_out_of_reach_fails(tmp_path):
    result = run_spares_check(tmp_path, spares_def(ISLANDS), spares_settings(reach=1.0))
    assert result.returncode == 1
    assert "lie farther than 1.0 um" in result.stdout


def used_spare_def(islands, cell="spare_c0_r0_inv0", pin="A"):
    """The layout with one spare inverter taken: its input and output on logic nets"""
    text = spares_def(islands)
    text = text.replace(f" ( {cell} {pin} )", "", 1)
    net_count = int(text.split("\nNETS ")[1].split(" ;")[0])
    nets = [f"    - logic_in ( {cell} {pin} ) + USE SIGNAL ;", f"    - logic_out ( {cell} Y ) + USE SIGNAL ;"]
    return text.replace(f"\nNETS {net_count} ;", f"\nNETS {net_count + 2} ;\n" + "\n".join(nets))


def run_used_check(tmp_path, def_text, used_lines):
    used_path = tmp_path / "eco_changes.txt"
    used_path.write_text("# spare cells used\n" + "".join(line + "\n" for line in used_lines))
    spares_path = tmp_path / "spares.json"
    spares_path.write_text(json.dumps(spares_settings()))
    def_path = tmp_path / "routed.def"
    settings_path = tmp_path / "floorplan.json"
    def_path.write_text(def_text)
    settings_path.write_text(json.dumps(settings()))
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(def_path), "--settings", str(settings_path),
                           "--spares", str(spares_path), "--cell-lef", cell_lef(tmp_path), "--used", str(used_path)],
                          capture_output=True, text=True)


def test_used_spare_listed_passes(tmp_path):
    result = run_used_check(tmp_path, used_spare_def(ISLANDS), ["spare spare_c0_r0_inv0 INVx1_ASAP7_75t_R"])
    assert result.returncode == 0, result.stdout
    assert "1 cells taken by a metal-only change" in result.stdout


def test_used_spare_not_listed_fails(tmp_path):
    result = run_used_check(tmp_path, used_spare_def(ISLANDS), [])
    assert result.returncode == 1
    assert "spare spare_c0_r0_inv0/A is on logic_in, not spare_c0_r0_tie" in result.stdout
    assert "spare output spare_c0_r0_inv0/Y drives logic_out" in result.stdout


def test_listed_spare_still_tied_fails(tmp_path):
    result = run_used_check(tmp_path, spares_def(ISLANDS), ["spare spare_c0_r0_inv0 INVx1_ASAP7_75t_R"])
    assert result.returncode == 1
    assert "used spare spare_c0_r0_inv0/A is on spare_c0_r0_tie" in result.stdout
    assert "used spare output spare_c0_r0_inv0/Y drives nothing" in result.stdout


def test_listed_cell_that_is_no_spare_fails(tmp_path):
    result = run_used_check(tmp_path, used_spare_def(ISLANDS),
                            ["spare spare_c0_r0_inv0 INVx1_ASAP7_75t_R", "spare u_logic_inv INVx1_ASAP7_75t_R"])
    assert result.returncode == 1
    assert "used spare u_logic_inv is no spare cell of the layout" in result.stdout


def test_unparsed_used_line_fails(tmp_path):
    result = run_used_check(tmp_path, used_spare_def(ISLANDS), ["spare spare_c0_r0_inv0"])
    assert result.returncode != 0
    assert "unparsed line" in result.stderr
