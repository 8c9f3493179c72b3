# ============================================================================
# test_clock_arrival.py: clock arrival table from small reports
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "clock_arrival.py"


def run(tmp_path, report, *clocks):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    arguments = [sys.executable, str(SCRIPT), "--report", str(path), "--corner", "SS", "--corner", "FF"]
    for clock in clocks:
        arguments += ["--clock", clock]
    return subprocess.run(arguments, capture_output=True, text=True)


FIGURES = {"clock_arrival_clk_core_func_SS_ns": 0.3536, "clock_arrival_clk_core_func_FF_ns": 0.2171,
           "clock_arrival_clk_scan_shift_SS_ns": 0.396, "clock_arrival_clk_scan_shift_FF_ns": 0.2322}


def test_table_of_each_clock(tmp_path):
    result = run(tmp_path, {"name": "top", "verdict": "PASS", "figures": FIGURES}, "clk_core:func", "clk_scan:shift")
    assert result.returncode == 0, result.stderr
    rows = {line.split()[0]: line.split() for line in result.stdout.splitlines()[2:]}
    assert rows["clk_core"][2:] == ["353.6", "217.1"]
    assert rows["clk_scan"][2:] == ["396.0", "232.2"]


def test_missing_figure_fails(tmp_path):
    result = run(tmp_path, {"name": "top", "verdict": "PASS", "figures": FIGURES}, "clk_div4:func")
    assert result.returncode != 0
    assert "no figure clock_arrival_clk_div4_func_SS_ns" in result.stderr


def test_report_without_figures_fails(tmp_path):
    result = run(tmp_path, {"name": "top", "verdict": "FAIL"}, "clk_core:func")
    assert result.returncode != 0
    assert "no figures" in result.stderr
