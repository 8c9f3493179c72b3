# ============================================================================
# test_checks.py: own checks on good and deliberately broken inputs
# ============================================================================

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"


def make(tmp_path, target, **variables):
    """One target of the checks, with its inputs replaced."""
    command = ["make", "--no-print-directory", "-f", "Makefile", "-f", "scripts/checks.mk", target,
               f"BUILD={tmp_path / 'build'}"]
    command += [f"{name}={value}" for name, value in variables.items()]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


# ============================================================================
# Small netlists
# ============================================================================

def netlist(module, ports, cells):
    """Verilog of a flat netlist. ports: (direction, name); cells: (master, name, {pin: net})."""
    names = [name.split()[-1] for _, name in ports]
    lines = [f"module {module} ({', '.join(names)});"]
    lines += [f"  {direction} {name};" for direction, name in ports]
    nets = sorted({net for _, _, pins in cells for net in pins.values() if net.split("[")[0] not in names})
    lines += [f"  wire {net};" for net in nets]
    for master, name, pins in cells:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {master} {name} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef(module, ports, cells):
    """SPEF with a small RC tree from each net's driver to its loads."""
    drivers = {}
    loads = {}
    for direction, name in ports:
        if direction == "input":
            drivers[name] = ("*P", name, "I")
        else:
            loads.setdefault(name, []).append(("*P", name, "O"))
    for _, name, pins in cells:
        for pin, net in pins.items():
            if pin in ("QN", "Y"):
                drivers[net] = ("*I", f"{name}:{pin}", "O")
            else:
                loads.setdefault(net, []).append(("*I", f"{name}:{pin}", "I"))

    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{module}"', '*DATE ""', '*VENDOR ""', '*PROGRAM "test"',
             '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, driver in sorted(drivers.items()):
        nodes = [driver] + loads.get(net, [])
        lines.append(f"*D_NET {net} {0.0002 * len(nodes):.4f}")
        lines.append("*CONN")
        lines += [f"{kind} {node} {direction}" for kind, node, direction in nodes]
        lines.append("*CAP")
        lines += [f"{index} {node} 0.0002" for index, (_, node, _) in enumerate(nodes, 1)]
        lines.append("*RES")
        lines += [f"{index} {driver[1]} {node} 5.0" for index, (_, node, _) in enumerate(nodes[1:], 1)]
        lines += ["*END", ""]
    return "\n".join(lines)


def timing_design(tmp_path, period_ps, clock_buffers=0, idle_clock=False):
    """Two flops with eight inverters between them, the capture flop's clock
    behind a chain of buffers. An idle clock has a port and no registers."""
    ports = [("input", "clk_core"), ("input", "d"), ("output", "q")]
    if idle_clock:
        ports.append(("input", "clk_fh"))
    cells = [("DFFHQNx1_ASAP7_75t_R", "launch", {"CLK": "clk_core", "D": "d", "QN": "n0"})]
    for index in range(8):
        cells.append(("INVx1_ASAP7_75t_R", f"inverter{index}", {"A": f"n{index}", "Y": f"n{index + 1}"}))
    clock = "clk_core"
    for index in range(clock_buffers):
        cells.append(("BUFx2_ASAP7_75t_R", f"clock_buffer{index}", {"A": clock, "Y": f"c{index}"}))
        clock = f"c{index}"
    cells.append(("DFFHQNx1_ASAP7_75t_R", "capture", {"CLK": clock, "D": "n8", "QN": "held"}))
    cells.append(("BUFx2_ASAP7_75t_R", "output_buffer", {"A": "held", "Y": "q"}))

    (tmp_path / "lane.v").write_text(netlist("rgm_lane", ports, cells))
    (tmp_path / "lane.spef").write_text(spef("rgm_lane", ports, cells))
    (tmp_path / "lane.func.sdc").write_text(
        f"create_clock -name clk_core -period {period_ps} [get_ports clk_core]\n"
        + ("create_clock -name clk_fh -period 2560 [get_ports clk_fh]\n" if idle_clock else "")
        + "set_input_delay 100 -clock clk_core [get_ports d]\n"
        "set_output_delay 0 -clock clk_core [get_ports q]\n")
    return {"LANE_FINAL": tmp_path / "lane", "LANE_SPEF": tmp_path / "lane.spef",
            "LANE_MODE_SDC": tmp_path / "lane.MODE.sdc", "CHECK_MODES": "func", "CHECK_CORNERS": "SS"}


def exchange_design(tmp_path, divider_buffers=1, core_to_divided=True, divided_to_core=True):
    """clk_core and a clock generated behind a chain of buffers, with a path
    of four inverters in each chosen direction between their registers."""
    ports = [("input", "clk_core"), ("input", "d"), ("output", "q")]
    cells = []
    clock = "clk_core"
    for index in range(divider_buffers):
        cells.append(("BUFx2_ASAP7_75t_R", f"divider{index}", {"A": clock, "Y": f"div{index}"}))
        clock = f"div{index}"
    paths = [("core_launch", "clk_core", "divided_capture", clock, core_to_divided),
             ("divided_launch", clock, "core_capture", "clk_core", divided_to_core)]
    for launch, launch_clock, capture, capture_clock, used in paths:
        if not used:
            continue
        cells.append(("DFFHQNx1_ASAP7_75t_R", launch, {"CLK": launch_clock, "D": "d", "QN": f"{launch}_0"}))
        for index in range(4):
            cells.append(("INVx1_ASAP7_75t_R", f"{launch}_inverter{index}",
                          {"A": f"{launch}_{index}", "Y": f"{launch}_{index + 1}"}))
        cells.append(("DFFHQNx1_ASAP7_75t_R", capture, {"CLK": capture_clock, "D": f"{launch}_4",
                                                         "QN": f"{capture}_q"}))
    # Registers only to keep each clock's own skew measurable when one
    # direction is left out
    cells.append(("DFFHQNx1_ASAP7_75t_R", "core_spare", {"CLK": "clk_core", "D": "d", "QN": "core_spare_q"}))
    cells.append(("DFFHQNx1_ASAP7_75t_R", "divided_spare", {"CLK": clock, "D": "d", "QN": "divided_spare_q"}))
    cells.append(("BUFx2_ASAP7_75t_R", "output_buffer", {"A": "core_spare_q", "Y": "q"}))

    (tmp_path / "lane.v").write_text(netlist("rgm_lane", ports, cells))
    (tmp_path / "lane.spef").write_text(spef("rgm_lane", ports, cells))
    (tmp_path / "lane.func.sdc").write_text(
        "create_clock -name clk_core -period 800 [get_ports clk_core]\n"
        f"create_generated_clock -name clk_div2 -source [get_ports clk_core] -divide_by 2 [get_pins divider{divider_buffers - 1}/Y]\n"
        "set_input_delay 100 -clock clk_core [get_ports d]\n"
        "set_output_delay 0 -clock clk_core [get_ports q]\n")
    return {"LANE_FINAL": tmp_path / "lane", "LANE_SPEF": tmp_path / "lane.spef",
            "LANE_MODE_SDC": tmp_path / "lane.MODE.sdc", "CHECK_MODES": "func", "CHECK_CORNERS": "SS",
            "flat_clocks_rgm_lane_func": "clk_core clk_div2",
            "flat_exchanges_rgm_lane_func": "clk_core>clk_div2 clk_div2>clk_core"}


def figure_line(result, name, corner="SS"):
    """The one output line of a figure at a corner, by the start of its name."""
    lines = [line for line in result.stdout.splitlines()
             if line.startswith("rgm_lane") and line.split()[2] == corner and line[21:].startswith(name)]
    assert len(lines) == 1, result.stdout + result.stderr
    return lines[0]


def figure_value(result, name, corner="SS"):
    """The figure in ps of that line."""
    return float(re.search(r"\s(-?[0-9]+\.[0-9]) ps\s", figure_line(result, name, corner)).group(1))


def verdict(result, name, corner="SS"):
    return figure_line(result, name, corner).split()[-1]


# ============================================================================
# Flat timing
# ============================================================================

def test_flat_timing_meets_a_slow_clock(tmp_path):
    result = make(tmp_path, "checks-timing-lane", **timing_design(tmp_path, 2000))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "unannotated drivers" in result.stdout
    assert "flat timing rgm_lane func SS: PASS" in result.stdout


def test_flat_timing_fails_on_negative_setup_slack(tmp_path):
    result = make(tmp_path, "checks-timing-lane", **timing_design(tmp_path, 40))
    assert result.returncode != 0
    assert any("clk_core setup wns" in line and line.endswith("miss") for line in result.stdout.splitlines())
    assert "flat timing rgm_lane func SS: FAIL" in result.stdout


def test_flat_timing_judges_hold_at_both_corners(tmp_path):
    variables = timing_design(tmp_path, 2000, clock_buffers=12)
    result = make(tmp_path, "checks-timing-lane", **variables | {"CHECK_CORNERS": "SS FF"})
    assert result.returncode != 0
    for corner in ("SS", "FF"):
        assert verdict(result, "clk_core hold wns", corner) == "miss"
        assert f"flat timing rgm_lane func {corner}: FAIL" in result.stdout
    assert verdict(result, "clk_core setup wns", "SS") == "pass"
    assert verdict(result, "clk_core setup wns", "FF") == "info"


def test_flat_timing_reads_setup_at_the_fast_corner_for_information(tmp_path):
    result = make(tmp_path, "checks-timing-lane", **timing_design(tmp_path, 40) | {"CHECK_CORNERS": "FF"})
    assert result.returncode == 0, result.stdout + result.stderr
    assert figure_value(result, "clk_core setup wns", "FF") < 0
    assert verdict(result, "clk_core setup wns", "FF") == "info"
    assert verdict(result, "clk_core hold wns", "FF") == "pass"


def test_flat_timing_fails_on_a_missing_clock(tmp_path):
    variables = timing_design(tmp_path, 2000)
    result = make(tmp_path, "checks-timing-lane", **variables, flat_clocks_rgm_lane_func="clk_core clk_fh")
    assert result.returncode != 0
    assert verdict(result, "clk_fh defined") == "miss"
    assert "flat timing rgm_lane func SS: FAIL" in result.stdout


def test_flat_timing_fails_on_a_clock_without_paths(tmp_path):
    result = make(tmp_path, "checks-timing-lane", **timing_design(tmp_path, 2000, idle_clock=True))
    assert result.returncode != 0
    assert verdict(result, "clk_fh setup wns") == "miss"
    assert verdict(result, "clk_fh hold wns") == "miss"
    assert verdict(result, "clk_core setup wns") == "pass"


def test_flat_timing_fails_without_parasitics(tmp_path):
    variables = timing_design(tmp_path, 2000)
    variables["LANE_SPEF"] = tmp_path / "missing.spef"
    result = make(tmp_path, "checks-timing-lane", **variables)
    assert result.returncode != 0
    assert "cannot read" in result.stdout
    assert "PASS" not in result.stdout


# ============================================================================
# scan_en transition
# ============================================================================

def scan_enable_design(tmp_path, gate_enable="scan_en_buffered", spare_clock=None):
    """A scan flop and a clock gate behind one scan_en buffer, and a spare
    flop on a tie cell when spare_clock names its clock net."""
    ports = [("input", "clk_core"), ("input", "scan_en"), ("input", "scan_in"), ("input", "d"),
             ("output", "q")]
    cells = [("BUFx2_ASAP7_75t_R", "scan_en_buffer", {"A": "scan_en", "Y": "scan_en_buffered"}),
             ("SDFHx1_ASAP7_75t_R", "scan_flop", {"CLK": "clk_core", "D": "d", "SE": "scan_en_buffered",
                                                      "SI": "scan_in", "QN": "held"}),
             ("ICGx2_ASAP7_75t_R", "clock_gate", {"CLK": "clk_core", "ENA": "d", "SE": gate_enable}),
             ("BUFx2_ASAP7_75t_R", "output_buffer", {"A": "held", "Y": "q"})]
    if spare_clock:
        cells += [("TIELOx1_ASAP7_75t_R", "spare_tie", {"L": "tie_low"}),
                  ("SDFHx1_ASAP7_75t_R", "spare_flop", {"CLK": spare_clock, "D": "tie_low", "SE": "tie_low",
                                                        "SI": "tie_low"})]

    (tmp_path / "lane.v").write_text(netlist("rgm_lane", ports, cells))
    (tmp_path / "lane.spef").write_text(spef("rgm_lane", ports, cells))
    (tmp_path / "lane.shift.sdc").write_text(
        "create_clock -name clk_scan -period 1000 [get_ports clk_core]\n"
        "set_case_analysis 1 [get_ports scan_en]\n"
        "set scan {-clock clk_scan}\n"
        "set chain_budget 200\n"
        "set_input_delay {*}$scan 100 [get_ports {scan_in d}]\n"
        "set_output_delay {*}$scan 0 [get_ports q]\n")
    return {"LANE_FINAL": tmp_path / "lane", "LANE_SPEF": tmp_path / "lane.spef",
            "LANE_MODE_SDC": tmp_path / "lane.MODE.sdc", "CHECK_CORNERS": "SS FF"}


def scan_enable_verdict(result, name, corner):
    lines = [line for line in result.stdout.splitlines()
             if line.startswith("rgm_lane") and line.split()[2] == corner and line[21:].startswith(name)]
    assert len(lines) == 1, result.stdout + result.stderr
    return lines[0].split()[-1]


def test_scan_enable_meets_a_slow_shift_clock(tmp_path):
    result = make(tmp_path, "checks-scan-enable-lane", **scan_enable_design(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert scan_enable_verdict(result, "scan flop SE setup wns", "SS") == "pass"
    assert scan_enable_verdict(result, "clock gate TE hold wns", "FF") == "pass"
    assert scan_enable_verdict(result, "clock gate TE setup wns", "FF") == "info"
    assert "scan enable rgm_lane: PASS" in result.stdout


def test_scan_enable_late_past_the_next_edge_fails_setup(tmp_path):
    result = make(tmp_path, "checks-scan-enable-lane", **scan_enable_design(tmp_path), SCAN_ENABLE_EXTRA_PS=900)
    assert result.returncode != 0
    for kind in ("scan flop SE", "clock gate TE"):
        assert scan_enable_verdict(result, f"{kind} setup wns", "SS") == "miss"
        assert scan_enable_verdict(result, f"{kind} hold wns", "FF") == "pass"
    assert "scan enable rgm_lane shift SS: FAIL" in result.stdout
    assert "scan enable rgm_lane shift FF: PASS" in result.stdout


def test_scan_enable_refuses_an_earlier_budget(tmp_path):
    result = make(tmp_path, "checks-scan-enable-lane", **scan_enable_design(tmp_path), SCAN_ENABLE_EXTRA_PS=-100)
    assert result.returncode != 0
    assert "must be 0 or more" in result.stdout
    assert "PASS" not in result.stdout


def test_gate_enable_off_scan_en_fails(tmp_path):
    result = make(tmp_path, "checks-scan-enable-lane", **scan_enable_design(tmp_path, gate_enable="d"))
    assert result.returncode != 0
    assert scan_enable_verdict(result, "clock gate TE reached by neither", "SS") == "miss"
    assert "lost     clock_gate/SE" in result.stdout


def test_scan_enable_fails_without_a_chain_budget(tmp_path):
    variables = scan_enable_design(tmp_path)
    sdc = tmp_path / "lane.shift.sdc"
    sdc.write_text(sdc.read_text().replace("set chain_budget 200\n", ""))
    result = make(tmp_path, "checks-scan-enable-lane", **variables)
    assert result.returncode != 0
    assert "sets no chain_budget" in result.stdout
    assert "PASS" not in result.stdout


# ============================================================================
# Clock skew
# ============================================================================

def test_skew_of_one_clock_net_passes(tmp_path):
    result = make(tmp_path, "checks-skew-lane", **timing_design(tmp_path, 2000))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clock skew rgm_lane func SS: PASS" in result.stdout


def test_unbalanced_clock_fails_on_skew(tmp_path):
    result = make(tmp_path, "checks-skew-lane", **timing_design(tmp_path, 2000, clock_buffers=12))
    assert result.returncode != 0
    assert any("clk_core skew (2 registers)" in line and line.endswith("miss")
               for line in result.stdout.splitlines()), result.stdout


def test_insertion_limit_binds_on_the_latest_register(tmp_path):
    variables = timing_design(tmp_path, 2000, clock_buffers=3)
    result = make(tmp_path, "checks-skew-lane", **variables)
    assert result.returncode == 0, result.stdout + result.stderr
    mean = figure_value(result, "clk_core insertion, mean")
    latest = figure_value(result, "clk_core insertion, latest")
    assert verdict(result, "clk_core insertion, latest") == "pass"
    assert verdict(result, "clk_core skew") == "pass"
    assert latest - mean > 10

    # A limit between the two fails on the latest arrival alone
    limit = round((mean + latest) / 2)
    result = make(tmp_path, "checks-skew-lane", **variables, INSERTION_LIMITS_PS=f"clk_core {limit}")
    assert result.returncode != 0
    assert mean < limit < latest
    assert verdict(result, "clk_core insertion, latest") == "miss"
    assert f"<= {limit}" in figure_line(result, "clk_core insertion, latest")
    assert verdict(result, "clk_core insertion, mean") == "info"
    assert verdict(result, "clk_core skew") == "pass"
    assert "clock skew rgm_lane func SS: FAIL (1 misses)" in result.stdout


def test_insertion_outside_its_corner_has_no_verdict(tmp_path):
    variables = timing_design(tmp_path, 2000, clock_buffers=3)
    result = make(tmp_path, "checks-skew-lane",
                  **variables | {"CHECK_CORNERS": "FF", "INSERTION_LIMITS_PS": "clk_core 1"})
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdict(result, "clk_core insertion, latest", "FF") == "info"


def test_exchange_skew_counts_register_pairs(tmp_path):
    result = make(tmp_path, "checks-skew-lane", **exchange_design(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    # The registers behind the divider belong to clk_div2 alone
    assert figure_line(result, "clk_core skew (3 registers)")
    assert figure_line(result, "clk_div2 skew (3 registers)")
    assert verdict(result, "clk_core to clk_div2 skew (1 pairs)") == "pass"
    assert verdict(result, "clk_div2 to clk_core skew (1 pairs)") == "pass"
    skew = figure_value(result, "clk_core to clk_div2 skew")
    insertion = figure_value(result, "clk_div2 insertion, latest") - figure_value(result, "clk_core insertion, latest")
    assert skew > 0
    assert abs(skew - insertion) < 0.2


def test_exchange_skew_over_limit_fails(tmp_path):
    result = make(tmp_path, "checks-skew-lane", **exchange_design(tmp_path, divider_buffers=12))
    assert result.returncode != 0
    assert verdict(result, "clk_core to clk_div2 skew (1 pairs)") == "miss"
    assert verdict(result, "clk_div2 to clk_core skew (1 pairs)") == "miss"
    assert verdict(result, "clk_div2 skew") == "pass"


def test_exchange_without_register_pairs_fails(tmp_path):
    result = make(tmp_path, "checks-skew-lane", **exchange_design(tmp_path, core_to_divided=False))
    assert result.returncode != 0
    assert verdict(result, "clk_core to clk_div2 skew (0 pairs)") == "miss"
    assert verdict(result, "clk_div2 to clk_core skew (1 pairs)") == "pass"


def test_skew_fails_on_a_missing_clock(tmp_path):
    variables = timing_design(tmp_path, 2000)
    result = make(tmp_path, "checks-skew-lane", **variables, flat_clocks_rgm_lane_func="clk_core clk_fh",
                  flat_exchanges_rgm_lane_func="clk_core>clk_fh")
    assert result.returncode != 0
    assert verdict(result, "clk_fh defined") == "miss"
    assert verdict(result, "clk_core to clk_fh skew") == "miss"
    assert verdict(result, "clk_core skew") == "pass"


def test_skew_fails_on_a_clock_without_registers(tmp_path):
    result = make(tmp_path, "checks-skew-lane", **timing_design(tmp_path, 2000, idle_clock=True))
    assert result.returncode != 0
    assert verdict(result, "clk_fh registers") == "miss"


def test_skew_report_holds_every_session(tmp_path):
    variables = exchange_design(tmp_path)
    result = make(tmp_path, "checks-skew-lane", **variables | {"CHECK_CORNERS": "SS FF"})
    assert result.returncode == 0, result.stdout + result.stderr
    report = (tmp_path / "build" / "checks" / "skew_report_rgm_lane.txt").read_text().splitlines()
    assert report[0] == "clock skew, rgm_lane"
    assert any(line.startswith(f"  {tmp_path / 'lane.spef'}  ") for line in report)
    for corner in ("SS", "FF"):
        assert f"clock skew rgm_lane func {corner}: PASS" in report
        assert any(line.startswith(f"rgm_lane func {corner}: session of ") for line in report)
        assert any(line.startswith(f"rgm_lane  func   {corner}  clk_core to clk_div2 skew (1 pairs)")
                   for line in report)
    assert report[-1] == "clock skew rgm_lane: PASS"


def test_skew_report_shows_a_session_that_did_not_run(tmp_path):
    variables = timing_design(tmp_path, 2000)
    variables["LANE_SPEF"] = tmp_path / "missing.spef"
    result = make(tmp_path, "checks-skew-lane", **variables)
    assert result.returncode != 0
    report = (tmp_path / "build" / "checks" / "skew_report_rgm_lane.txt").read_text()
    assert f"{tmp_path / 'missing.spef'}  missing" in report
    assert "cannot read" in report
    assert "PASS" not in report
    assert report.splitlines()[-1] == "clock skew rgm_lane: FAIL"


# ============================================================================
# SLVT share
# ============================================================================

def slvt_netlist(tmp_path, slvt, other):
    cells = [("INVx1_ASAP7_75t_SL", f"s{index}", {"A": "a", "Y": f"s{index}"}) for index in range(slvt)]
    cells += [("INVx1_ASAP7_75t_R", f"r{index}", {"A": "a", "Y": f"r{index}"}) for index in range(other)]
    cells += [("FILLER_ASAP7_75t_R", f"fill{index}", {}) for index in range(50)]
    path = tmp_path / "cells.v"
    path.write_text(netlist("rgm_lane", [("input", "a")], cells))
    return path


def run_slvt(path):
    return subprocess.run([sys.executable, str(SCRIPTS / "slvt_share.py"), "--level", "rgm_lane", "--limit", "0.32",
                           str(path)], capture_output=True, text=True)


def test_slvt_share_under_limit_passes(tmp_path):
    result = run_slvt(slvt_netlist(tmp_path, 30, 70))
    assert result.returncode == 0, result.stdout
    assert "share  30.0%" in result.stdout


def test_slvt_share_over_limit_fails(tmp_path):
    result = run_slvt(slvt_netlist(tmp_path, 33, 67))
    assert result.returncode == 1
    assert result.stdout.rstrip().endswith("miss")


def test_slvt_share_fails_on_missing_netlist(tmp_path):
    result = run_slvt(tmp_path / "missing.v")
    assert result.returncode == 1
    assert "cannot read" in result.stderr


# ============================================================================
# Scan shift
# ============================================================================

def scan_design(tmp_path, lengths, recorded=None, broken_chain=None):
    """Chains of SDFH flops, each with its record of order and inversions."""
    ports = [("input", "clk_core"), ("input", "rst_n"), ("input", "scan_en"),
             ("input", "[1:0] scan_in"), ("output", "[1:0] scan_out")]
    cells = []
    record = ["# chain position instance inversions"]
    for chain, length in enumerate(lengths):
        previous = f"scan_in[{chain}]"
        for position in range(1, length + 1):
            name = f"flop_{chain}_{position}"
            source = "rst_n" if chain == broken_chain and position == 2 else previous
            cells.append(("SDFHx1_ASAP7_75t_L", name, {"CLK": "clk_core", "D": "rst_n", "SE": "scan_en",
                                                         "SI": source, "QN": f"q_{chain}_{position}"}))
            previous = f"q_{chain}_{position}"
        cells.append(("BUFx2_ASAP7_75t_SL", f"out{chain}", {"A": previous, "Y": f"scan_out[{chain}]"}))
    for chain, length in enumerate(recorded or lengths):
        record += [f"{chain} {position} flop_{chain}_{position} {position}" for position in range(1, length + 1)]

    (tmp_path / "lane.v").write_text(netlist("rgm_lane", ports, cells))
    (tmp_path / "chains.txt").write_text("\n".join(record) + "\n")
    return {"LANE_FINAL": tmp_path / "lane", "LANE_CHAINS": tmp_path / "chains.txt"}


def test_scan_chains_of_the_record_pass(tmp_path):
    result = make(tmp_path, "checks-scan-lane", **scan_design(tmp_path, [5, 3]))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chain  0  length     5  inversions odd " in result.stdout
    assert "chain  1  length     3  inversions odd " in result.stdout


def test_scan_chain_longer_than_recorded_fails(tmp_path):
    result = make(tmp_path, "checks-scan-lane", **scan_design(tmp_path, [5, 3], recorded=[4, 3]))
    assert result.returncode != 0
    lines = result.stdout.splitlines()
    assert any("chain  0  length     4" in line and line.endswith("miss") for line in lines), result.stdout
    assert any("chain  1  length     3" in line and line.endswith("pass") for line in lines)


def test_broken_scan_chain_fails(tmp_path):
    result = make(tmp_path, "checks-scan-lane", **scan_design(tmp_path, [5, 3], broken_chain=1))
    assert result.returncode != 0
    assert any("chain  1" in line and line.endswith("miss") for line in result.stdout.splitlines()), result.stdout


# ============================================================================
# Four-state run after reset
# ============================================================================

def test_top_rtl_outputs_known_after_reset(tmp_path):
    result = make(tmp_path, "checks-xcheck")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.count(" pass") == 12


def test_unknown_control_output_fails(tmp_path):
    # The top's ports, with cp_tready from a register that no reset reaches
    rtl = ROOT / "rtl" / "rgm_top.sv"
    header = rtl.read_text().split(");", 1)[0] + ");\n"
    body = """
  logic ready_register;
  always_ff @(posedge clk_fh) ready_register <= ready_register;
  assign cp_tready = ready_register;
  assign ifft_data = '0;
  assign ifft_ant = '0;
  assign ifft_valid = '0;
  assign axil_awready = 1'b0;
  assign axil_wready = 1'b0;
  assign axil_bresp = '0;
  assign axil_bvalid = 1'b0;
  assign axil_arready = 1'b0;
  assign axil_rdata = '0;
  assign axil_rresp = '0;
  assign axil_rvalid = 1'b0;
  assign div_phase = '0;
  assign scan_out = '0;
endmodule
"""
    broken = tmp_path / "rgm_top.sv"
    broken.write_text(header + body)
    result = make(tmp_path, "checks-xcheck", XCHECK_RTL=broken)
    assert result.returncode != 0
    lines = result.stdout.splitlines()
    assert any(line.startswith("xcheck rgm_top cp_tready") and line.endswith("miss") for line in lines), result.stdout
    assert any(line.startswith("xcheck rgm_top div_phase") and line.endswith("pass") for line in lines)


def test_spare_flop_on_its_tie_is_counted_apart(tmp_path):
    result = make(tmp_path, "checks-scan-enable-lane", **scan_enable_design(tmp_path, spare_clock="tie_low"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert figure_line(result, "scan flop SE of spares, pin and clock on a tie", "SS").split()[-2] == "1"
    assert scan_enable_verdict(result, "scan flop SE reached by neither", "SS") == "pass"


def test_tied_enable_on_a_clocked_flop_fails(tmp_path):
    result = make(tmp_path, "checks-scan-enable-lane", **scan_enable_design(tmp_path, spare_clock="clk_core"))
    assert result.returncode != 0
    assert scan_enable_verdict(result, "scan flop SE reached by neither", "SS") == "miss"
    assert "lost     spare_flop/SE" in result.stdout
