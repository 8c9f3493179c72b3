# ============================================================================
# test_leakage_breakdown.py: leakage by group and Vt on small tables
# ============================================================================

import csv
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "leakage_breakdown.py"

HEADER = "instance\tcell\tarea_um2\tleakage_w\tclock\n"

# Two registers of different Vt, a clock buffer, a placement-stage repair
# buffer, a routed hold pad, a filler and a lane
TOP = [
    ("u_reg_a", "DFFHQNx1_ASAP7_75t_R", 0.29, 1e-9, 0),
    ("u_reg_b", "DFFHQNx1_ASAP7_75t_SL", 0.29, 4e-8, 0),
    ("clkbuf_0_clk", "BUFx12f_ASAP7_75t_SL", 0.2, 5e-8, 1),
    ("rebuffer12", "BUFx4f_ASAP7_75t_L", 0.08, 2e-9, 0),
    ("route_hold_3", "BUFx2_ASAP7_75t_R", 0.06, 1e-10, 0),
    ("FILLER_1", "FILLER_ASAP7_75t_R", 0.01, 0.0, 0),
    ("u_lane0", "rgm_lane", 100.0, 0.0, 0),
]
LANE = [
    ("_100_", "NAND2xp5_ASAP7_75t_SL", 0.05, 3e-8, 0),
    ("_101_", "INVx1_ASAP7_75t_R", 0.04, 1e-10, 0),
]
PLACED = "module rgm_top ();\n BUFx4f_ASAP7_75t_L rebuffer12 (.A(a), .Y(b));\nendmodule\n"


def write_table(path, rows, scale=1.0):
    path.write_text(HEADER + "".join(f"{n}\t{c}\t{a}\t{l * scale}\t{k}\n" for n, c, a, l, k in rows))


def run(tmp_path, *extra):
    for corner, scale in (("TT", 1.0), ("SS", 7.0)):
        write_table(tmp_path / f"top_{corner}.tsv", TOP, scale)
        write_table(tmp_path / f"lane_{corner}.tsv", LANE, scale)
    (tmp_path / "placed.v").write_text(PLACED)
    arguments = [sys.executable, str(SCRIPT), "--level", "rgm_top", "--placed", str(tmp_path / "placed.v"),
                 "--out", str(tmp_path / "out.csv")]
    for corner in ("TT", "SS"):
        arguments += ["--corner", f"{corner}={tmp_path / f'top_{corner}.tsv'}"]
    return subprocess.run(arguments + list(extra), capture_output=True, text=True)


def rows(tmp_path):
    with open(tmp_path / "out.csv", newline="") as handle:
        return {(row["group"], row["vt"]): row for row in csv.DictReader(handle)}


def test_groups_and_vt(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    table = rows(tmp_path)
    assert table[("registers", "R")]["cells"] == "1"
    assert float(table[("registers", "SL")]["leakage_SS_uw"]) == 0.28
    assert float(table[("clock_tree", "SL")]["leakage_TT_uw"]) == 0.05
    assert table[("placement_repair", "L")]["cells"] == "1"
    assert table[("route_hold", "R")]["cells"] == "1"
    assert ("blocks", "-") not in table
    assert table[("total", "all")]["cells"] == "6"


def test_whole_counts_lanes_by_vt(tmp_path):
    blocks = [f"rgm_lane.{corner}={tmp_path / f'lane_{corner}.tsv'}" for corner in ("TT", "SS")]
    result = run(tmp_path, "--whole", "--block", blocks[0], "--block", blocks[1])
    assert result.returncode == 0, result.stderr
    table = rows(tmp_path)
    assert table[("blocks", "SL")]["cells"] == "1"
    assert float(table[("blocks", "SL")]["leakage_TT_uw"]) == 0.03


def test_against_adds_columns(tmp_path):
    assert run(tmp_path).returncode == 0
    (tmp_path / "before.csv").write_bytes((tmp_path / "out.csv").read_bytes())
    result = run(tmp_path, "--against", str(tmp_path / "before.csv"))
    assert result.returncode == 0, result.stderr
    assert rows(tmp_path)[("registers", "SL")]["cells_before"] == "1"


def test_instance_missing_at_a_corner_fails(tmp_path):
    run(tmp_path)
    write_table(tmp_path / "top_SS.tsv", TOP[1:], 7.0)
    arguments = [sys.executable, str(SCRIPT), "--level", "rgm_top", "--placed", str(tmp_path / "placed.v"),
                 "--out", str(tmp_path / "out.csv"),
                 "--corner", f"TT={tmp_path / 'top_TT.tsv'}", "--corner", f"SS={tmp_path / 'top_SS.tsv'}"]
    result = subprocess.run(arguments, capture_output=True, text=True)
    assert result.returncode == 1
    assert "not in the SS table" in result.stderr


def test_lane_without_block_table_fails(tmp_path):
    result = run(tmp_path, "--whole")
    assert result.returncode == 1
    assert "no --block rgm_lane" in result.stderr
