# ============================================================================
# test_handoff_check.py: hand-off check on good and broken views
# ============================================================================

import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# SS of the kit: 0.63 V, 100 C
SLOW = {"voltage": 0.63, "temperature": 100.0}
PINS = [("clk_core", "INPUT"), ("d", "INPUT"), ("q", "OUTPUT")]


def make(build, **variables):
    """The hand-off check on one corner and mode of the top alone."""
    settings = {"HANDOFF_CHECK_LEVELS": "rgm_top", "HANDOFF_CHECK_CORNERS": "SS",
                "HANDOFF_CHECK_MODES": "func", "HANDOFF_TIMING_CORNERS": "SS",
                "TOP_RELEASE": "1.1"}
    settings.update(variables)
    command = ["make", "--no-print-directory", "-f", "Makefile", "handoff-check", f"BUILD={build}"]
    command += [f"{name}={value}" for name, value in settings.items()]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


# ============================================================================
# Small views
# ============================================================================

def block_lef(name, pins=PINS):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', f"MACRO {name}", "  CLASS BLOCK ;",
             f"  FOREIGN {name} 0 0 ;", "  ORIGIN 0 0 ;", "  SIZE 10.8 BY 8.1 ;"]
    for index, (pin, direction) in enumerate(pins):
        y = 1.0 + index
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M4 ;", f"        RECT 0 {y:.3f} 0.084 {y + 0.024:.3f} ;", "    END", f"  END {pin}"]
    for pin, use, y in (("VDD", "POWER", 6.0), ("VSS", "GROUND", 7.0)):
        lines += [f"  PIN {pin}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  "      LAYER M5 ;", f"        RECT 0 {y:.3f} 10.8 {y + 0.096:.3f} ;", "    END", f"  END {pin}"]
    lines += ["  OBS", "    LAYER M1 ;", "      RECT 0 0 10.8 8.1 ;", "  END", f"END {name}", "", "END LIBRARY", ""]
    return "\n".join(lines)


def block_lib(name, corner="SS", conditions=SLOW, pins=("clk_core", "d", "q")):
    """One cell: d is checked against clk_core, and q is launched by it."""
    lines = [f"library ({name}_{corner}) {{", "  delay_model : table_lookup;", '  time_unit : "1ps";',
             '  voltage_unit : "1V";', '  current_unit : "1mA";', '  pulling_resistance_unit : "1kohm";',
             "  leakage_power_unit : 1pW;", "  capacitive_load_unit (1,fF);", "  nom_process : 1.0;",
             f"  nom_temperature : {conditions['temperature']:.1f};", f"  nom_voltage : {conditions['voltage']:.2f};",
             f"  cell ({name}) {{", "    area : 87.48;"]
    if "clk_core" in pins:
        lines += ["    pin (clk_core) { direction : input; clock : true; capacitance : 2.0; }"]
    if "d" in pins:
        lines += ["    pin (d) {", "      direction : input;", "      capacitance : 1.0;"]
        for check, value in (("setup_rising", 30), ("hold_rising", 10)):
            lines += ["      timing () {", '        related_pin : "clk_core";', f"        timing_type : {check};",
                      f'        rise_constraint (scalar) {{ values ("{value}"); }}',
                      f'        fall_constraint (scalar) {{ values ("{value}"); }}', "      }"]
        lines += ["    }"]
    if "q" in pins:
        lines += ["    pin (q) {", "      direction : output;", "      timing () {", '        related_pin : "clk_core";',
                  "        timing_type : rising_edge;", '        cell_rise (scalar) { values ("60"); }',
                  '        cell_fall (scalar) { values ("60"); }', '        rise_transition (scalar) { values ("15"); }',
                  '        fall_transition (scalar) { values ("15"); }', "      }", "    }"]
    lines += ["  }", "}", ""]
    return "\n".join(lines)


# The top: a register, the lane's block and a second register, as named
# (driver, [loads]) per net for the SPEF
TOP_NETLIST = """module rgm_top (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire n0;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_core), .D(d), .QN(n0));
  rgm_lane u_lane0 (.clk_core(clk_core), .d(n0), .q(n1));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_core), .D(n1), .QN(n2));
  BUFx2_ASAP7_75t_R output_buffer (.A(n2), .Y(q));
endmodule
"""
TOP_NETS = {
    "clk_core": (("*P", "clk_core", "I"), [("*I", "launch:CLK", "I"), ("*I", "u_lane0:clk_core", "I"),
                                           ("*I", "capture:CLK", "I")]),
    "d": (("*P", "d", "I"), [("*I", "launch:D", "I")]),
    "n0": (("*I", "launch:QN", "O"), [("*I", "u_lane0:d", "I")]),
    "n1": (("*I", "u_lane0:q", "O"), [("*I", "capture:D", "I")]),
    "n2": (("*I", "capture:QN", "O"), [("*I", "output_buffer:A", "I")]),
    "q": (("*I", "output_buffer:Y", "O"), [("*P", "q", "O")]),
}


def top_spef(left_out=()):
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "rgm_top"', '*DATE ""', '*VENDOR ""', '*PROGRAM "test"',
             '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, (driver, loads) in TOP_NETS.items():
        if net in left_out:
            continue
        nodes = [driver] + loads
        lines.append(f"*D_NET {net} {0.0002 * len(nodes):.4f}")
        lines.append("*CONN")
        lines += [f"{kind} {node} {direction}" for kind, node, direction in nodes]
        lines.append("*CAP")
        lines += [f"{index} {node} 0.0002" for index, (_, node, _) in enumerate(nodes, 1)]
        lines.append("*RES")
        lines += [f"{index} {driver[1]} {node} 5.0" for index, (_, node, _) in enumerate(loads, 1)]
        lines += ["*END", ""]
    return "\n".join(lines)


TOP_SDC = """create_clock -name clk_core -period 1000 [get_ports clk_core]
set_input_delay 100 -clock clk_core [get_ports d]
set_output_delay 100 -clock clk_core [get_ports q]
"""


def handoff_tree(tmp_path):
    """Hand-off folders of both levels as the check reads them."""
    build = tmp_path / "build"
    lane = build / "rgm_lane" / "handoff"
    top = build / "rgm_top" / "handoff"
    lane.mkdir(parents=True)
    top.mkdir(parents=True)
    (lane / "rgm_lane.lef").write_text(block_lef("rgm_lane"))
    (lane / "rgm_lane_SS.lib").write_text(block_lib("rgm_lane"))
    (top / "rgm_top.lef").write_text(block_lef("rgm_top"))
    (top / "rgm_top_SS.lib").write_text(block_lib("rgm_top"))
    (top / "rgm_top.v").write_text(TOP_NETLIST)
    (top / "rgm_top_SS.spef").write_text(top_spef())
    (top / "rgm_top.func.sdc").write_text(TOP_SDC)
    return build, top


def lines_of(result):
    return result.stdout.splitlines()


# ============================================================================
# Good views
# ============================================================================

def test_good_views_pass(tmp_path):
    build, _ = handoff_tree(tmp_path)
    result = make(build)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = lines_of(result)
    assert "handoff views rgm_top SS: PASS" in lines
    assert "handoff timing rgm_top func SS: PASS" in lines
    assert lines[-1] == "handoff-check: PASS"
    assert any("Liberty pins" in line and "3 = LEF" in line for line in lines), result.stdout
    setup = [line for line in lines if "worst setup slack" in line]
    assert len(setup) == 1 and setup[0].endswith(" met"), result.stdout


# ============================================================================
# Broken views
# ============================================================================

def test_lef_cut_within_a_line_fails(tmp_path):
    build, top = handoff_tree(tmp_path)
    text = (top / "rgm_top.lef").read_text()
    (top / "rgm_top.lef").write_text(text[: len(text) // 2])
    result = make(build)
    assert result.returncode != 0
    assert "handoff views rgm_top SS: PASS" not in lines_of(result)
    assert lines_of(result)[-1] == "handoff-check: FAIL", result.stdout


def test_lef_cut_after_its_first_pin_fails(tmp_path):
    build, top = handoff_tree(tmp_path)
    text = (top / "rgm_top.lef").read_text()
    (top / "rgm_top.lef").write_text(text[: text.index("  END clk_core\n") + len("  END clk_core\n")])
    result = make(build)
    assert result.returncode != 0
    assert "handoff views rgm_top SS: PASS" not in lines_of(result)
    assert lines_of(result)[-1] == "handoff-check: FAIL", result.stdout


def test_missing_spef_fails(tmp_path):
    build, top = handoff_tree(tmp_path)
    (top / "rgm_top_SS.spef").unlink()
    result = make(build)
    assert result.returncode != 0
    assert "cannot read" in result.stdout
    assert "handoff timing rgm_top func SS: PASS" not in lines_of(result)
    assert "handoff views rgm_top SS: PASS" in lines_of(result)


def test_empty_liberty_fails(tmp_path):
    build, top = handoff_tree(tmp_path)
    (top / "rgm_top_SS.lib").write_text("")
    result = make(build)
    assert result.returncode != 0
    assert "empty file" in result.stdout
    assert "handoff views rgm_top SS: PASS" not in lines_of(result)


def test_liberty_without_a_pin_of_the_lef_fails(tmp_path):
    build, top = handoff_tree(tmp_path)
    (top / "rgm_top_SS.lib").write_text(block_lib("rgm_top", pins=("clk_core", "d")))
    result = make(build)
    assert result.returncode != 0
    assert any("pins in LEF only" in line and line.endswith("miss") for line in lines_of(result)), result.stdout


def test_liberty_of_another_corner_fails(tmp_path):
    build, top = handoff_tree(tmp_path)
    (top / "rgm_top_SS.lib").write_text(block_lib("rgm_top", conditions={"voltage": 0.77, "temperature": 0.0}))
    result = make(build)
    assert result.returncode != 0
    lines = lines_of(result)
    assert any("nom_voltage" in line and line.endswith("miss") for line in lines), result.stdout
    assert any("nom_temperature" in line and line.endswith("miss") for line in lines)


def test_sdc_without_clocks_fails(tmp_path):
    build, top = handoff_tree(tmp_path)
    (top / "rgm_top.func.sdc").write_text("set_load 4.0 [all_outputs]\n")
    result = make(build)
    assert result.returncode != 0
    lines = lines_of(result)
    assert any(" clocks " in line and line.endswith("miss") for line in lines), result.stdout
    assert any("worst setup slack" in line and " none " in line and line.endswith("miss") for line in lines)


def test_spef_without_a_net_fails(tmp_path):
    build, top = handoff_tree(tmp_path)
    (top / "rgm_top_SS.spef").write_text(top_spef(left_out=("n1",)))
    result = make(build)
    assert result.returncode != 0
    lines = lines_of(result)
    assert any("unannotated drivers with a load" in line and line.split()[-4] == "1" and line.endswith("miss")
               for line in lines), result.stdout
