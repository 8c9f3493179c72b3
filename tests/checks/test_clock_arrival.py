# ============================================================================
# test_clock_arrival.py: mean clock arrival from small timing sessions
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "clock_arrival.py"


def session(tmp_path, mode, corner, lines):
    folder = tmp_path / "timing" / mode / corner
    folder.mkdir(parents=True)
    (folder / "sta.tsv").write_text("".join("\t".join(line) + "\n" for line in lines))


def run(tmp_path, *clocks):
    arguments = [sys.executable, str(SCRIPT), "--run", str(tmp_path), "--corner", "SS"]
    for clock in clocks:
        arguments += ["--clock", clock]
    return subprocess.run(arguments, capture_output=True, text=True)


def test_mean_of_each_clock(tmp_path):
    session(tmp_path, "func", "SS", [("clock", "clk_core", "0.813800", "", "clk_core"),
                                     ("sink", "clk_core", "a/CLK", "0.300000"),
                                     ("sink", "clk_core", "b/CLK", "0.310000"),
                                     ("sink", "clk_fh", "c/CLK", "0.400000")])
    result = run(tmp_path, "clk_core:func", "clk_fh:func")
    assert result.returncode == 0, result.stderr
    rows = {line.split()[0]: line.split() for line in result.stdout.splitlines()[1:]}
    assert rows["clk_core"][3:7] == ["2", "305.0", "300.0", "310.0"]
    assert rows["clk_fh"][3:5] == ["1", "400.0"]


def test_clock_without_registers_fails(tmp_path):
    session(tmp_path, "func", "SS", [("sink", "clk_core", "a/CLK", "0.300000")])
    result = run(tmp_path, "clk_div4:func")
    assert result.returncode != 0
    assert "no register of clk_div4" in result.stderr


def test_missing_session_fails(tmp_path):
    session(tmp_path, "func", "SS", [("sink", "clk_core", "a/CLK", "0.300000")])
    result = run(tmp_path, "clk_scan:shift")
    assert result.returncode != 0
    assert "no timing session of shift at SS" in result.stderr


def test_unparsed_sink_fails(tmp_path):
    session(tmp_path, "func", "SS", [("sink", "clk_core", "a/CLK", "late")])
    result = run(tmp_path, "clk_core:func")
    assert result.returncode != 0
    assert "unparsed arrival" in result.stderr
