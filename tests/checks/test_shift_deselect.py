# ============================================================================
# test_shift_deselect.py: shift-mode deselect proof on small netlists
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "shift_deselect.py"

# ============================================================================
# Small netlists
# ============================================================================

# Each bus bit reaches the D pin of one scan flop: bf_data[0] through a
# buffer and a delay cell, bf_data[1] through two inverters and bf_valid
# through an assign. SE comes from scan_en through a buffer or through two
# inverters.
LANE = r"""module rgm_lane (bf_valid,
    clk_core,
    scan_en,
    bf_data,
    scan_in,
    scan_out);
 input bf_valid;
 input clk_core;
 input scan_en;
 input [1:0] bf_data;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire valid_copy;
 wire se_buffered;
 wire se_inverted;
 wire se_restored;
 wire \u_capture.q[0] ;
 wire \u_capture.q[1] ;
 wire \u_capture.valid ;

 TAPCELL_ASAP7_75t_R TAP_1 ();
 BUFx2_ASAP7_75t_R input1 (.A(bf_data[0]),
    .Y(net1));
 HB1xp67_ASAP7_75t_R hold1 (.A(net1),
    .Y(net2));
 INVx1_ASAP7_75t_L input2 (.A(bf_data[1]),
    .Y(net3));
 INVx2_ASAP7_75t_SL input3 (.A(net3),
    .Y(net4));
 BUFx4_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se_buffered));
 INVx1_ASAP7_75t_R se_inverter1 (.A(scan_en),
    .Y(se_inverted));
 INVx1_ASAP7_75t_R se_inverter2 (.A(se_inverted),
    .Y(se_restored));
 SDFHx1_ASAP7_75t_R \u_capture.data[0]$_DFF_P_  (.CLK(clk_core),
    .QN(\u_capture.q[0] ),
    .D(net2),
    .SE(se_buffered),
    .SI(scan_in[0]));
 SDFHx2_ASAP7_75t_L \u_capture.data[1]$_DFF_P_  (.CLK(clk_core),
    .D(net4),
    .QN(\u_capture.q[1] ),
    .SE(se_restored),
    .SI(\u_capture.q[0] ));
 SDFHx1_ASAP7_75t_SL \u_capture.valid$_DFF_P_  (.CLK(clk_core),
    .D(valid_copy),
    .QN(\u_capture.valid ),
    .SE(se_buffered),
    .SI(\u_capture.q[1] ));
 FILLER_ASAP7_75t_R FILLER_1 ();
 assign valid_copy = bf_valid;
 assign scan_out[0] = \u_capture.valid ;
endmodule
"""

TOP = r"""module rgm_top (bf_valid,
    clk_scan,
    scan_en,
    scan_mode,
    d_in,
    bf_data,
    scan_in,
    scan_out);
 input bf_valid;
 input clk_scan;
 input scan_en;
 input scan_mode;
 input d_in;
 input [3:0] bf_data;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire scan_en_net;
 wire scan_en_inverted;
 wire scan_en_restored;
 wire mode_net;
 wire q0;
 wire q1;
 wire q2;
 wire lane0_out;
 wire lane1_out;

 BUFx4_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(scan_en_net));
 INVx2_ASAP7_75t_R scan_en_inverter1 (.A(scan_en),
    .Y(scan_en_inverted));
 INVx2_ASAP7_75t_R scan_en_inverter2 (.A(scan_en_inverted),
    .Y(scan_en_restored));
 BUFx2_ASAP7_75t_R mode_buffer (.A(scan_mode),
    .Y(mode_net));
 SDFHx2_ASAP7_75t_R \u_ctrl.state[0]$_SDFF_PP0_  (.CLK(clk_scan),
    .D(d_in),
    .QN(q0),
    .SE(scan_en_net),
    .SI(scan_in[0]));
 SDFHx4_ASAP7_75t_R \u_ctrl.state[1]$_SDFF_PP0_  (.CLK(clk_scan),
    .D(q0),
    .QN(q1),
    .SE(scan_en_restored),
    .SI(q0));
 DFFHQNx1_ASAP7_75t_R \u_ctrl.sync$_DFF_P_  (.CLK(clk_scan),
    .D(mode_net),
    .QN(q2));
 rgm_lane u_lane0 (.bf_valid(bf_valid),
    .clk_core(clk_scan),
    .scan_en(scan_en_net),
    .bf_data({bf_data[1],
    bf_data[0]}),
    .scan_in({q1}),
    .scan_out({lane0_out}));
 rgm_lane u_lane1 (.bf_valid(bf_valid),
    .clk_core(clk_scan),
    .scan_en(scan_en_restored),
    .bf_data(bf_data[3:2]),
    .scan_in(lane0_out),
    .scan_out(lane1_out));
 assign scan_out[0] = lane1_out;
endmodule
"""

PINS = """u_ctrl.state[0]$_SDFF_PP0_/D
u_ctrl.state[1]$_SDFF_PP0_/D
u_lane0/bf_data[0]
u_lane0/bf_data[1]
u_lane0/bf_valid
u_lane1/bf_data[0]
u_lane1/bf_data[1]
u_lane1/bf_valid
"""


def edit(text, old, new):
    assert old in text, old
    return text.replace(old, new, 1)


def run(tmp_path, lane=LANE, top=TOP, pins=PINS):
    (tmp_path / "lane.v").write_text(lane)
    (tmp_path / "top.v").write_text(top)
    (tmp_path / "pins.txt").write_text(pins)
    command = [sys.executable, str(SCRIPT), "--pins", str(tmp_path / "pins.txt"),
               "--netlist", str(tmp_path / "top.v"), "--block-netlist", str(tmp_path / "lane.v"),
               "--scan-enable", "scan_en"]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def failed(result):
    """Failure lines by pin, after checking the verdict."""
    lines = result.stdout.splitlines()
    assert result.returncode == 1, result.stdout + result.stderr
    assert lines and lines[-1] == "SHIFT DESELECT FAIL", result.stdout
    assert not any(line.startswith("SHIFT DESELECT PASS") for line in lines)
    return {line.split(":", 1)[0][len("fail "):]: line for line in lines if line.startswith("fail ")}


# ============================================================================
# Passing design
# ============================================================================

def test_deselected_pins_pass(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert len(lines) == 1, result.stdout
    assert lines[0] == ("SHIFT DESELECT PASS: 8 pins (2 top D, 6 lane), 2 top flops, "
                        "6 lane flops reached in 2 lanes, 0 flops clocked by a tie cell")


# ============================================================================
# Bad inputs
# ============================================================================

def test_enable_gate_in_front_of_d_passes(tmp_path):
    lane = edit(LANE, "    .D(net2),", "    .D(gated),")
    lane = edit(lane, " FILLER_ASAP7_75t_R FILLER_1 ();",
                " AO32x1_ASAP7_75t_R gate1 (.A1(net2),\n    .A2(se_buffered),\n    .A3(bf_valid),\n"
                "    .B1(net1),\n    .B2(se_inverted),\n    .Y(gated));")
    result = run(tmp_path, lane=lane)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.startswith("SHIFT DESELECT PASS: 8 pins"), result.stdout


def test_bus_pin_reaching_a_plain_flop_through_a_gate_fails(tmp_path):
    lane = edit(LANE, " FILLER_ASAP7_75t_R FILLER_1 ();",
                " AND2x2_ASAP7_75t_R gate1 (.A(net1),\n    .B(bf_valid),\n    .Y(gated));\n"
                " DFFHQNx1_ASAP7_75t_R \\u_capture.plain$_DFF_P_  (.CLK(clk_core),\n    .D(gated),\n    .QN(plain_q));")
    failures = failed(run(tmp_path, lane=lane))
    assert set(failures) == {"u_lane0/bf_data[0]", "u_lane1/bf_data[0]", "u_lane0/bf_valid", "u_lane1/bf_valid"}
    assert "a flop or latch that is not SDFH" in failures["u_lane0/bf_data[0]"]
    assert "a flop or latch that is not SDFH" in failures["u_lane1/bf_valid"]


def test_bus_pin_reaching_an_output_through_a_gate_fails(tmp_path):
    lane = edit(LANE, " FILLER_ASAP7_75t_R FILLER_1 ();",
                " AND2x2_ASAP7_75t_R gate1 (.A(net1),\n    .B(bf_valid),\n    .Y(scan_out[0]));")
    lane = edit(lane, " assign scan_out[0] = \\u_capture.valid ;\n", "")
    failures = failed(run(tmp_path, lane=lane))
    assert "reaches output port scan_out[0]" in failures["u_lane0/bf_data[0]"]


def test_bus_pin_reaching_a_scan_input_fails(tmp_path):
    lane = edit(LANE, "    .SI(\\u_capture.q[1] ));", "    .SI(net3));")
    failures = failed(run(tmp_path, lane=lane))
    assert set(failures) == {"u_lane0/bf_data[1]", "u_lane1/bf_data[1]"}
    assert "u_capture.valid$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL), the SI pin of a scan flop" \
        in failures["u_lane1/bf_data[1]"]


def test_enable_from_another_port_fails(tmp_path):
    top = edit(TOP, "    .QN(q0),\n    .SE(scan_en_net),", "    .QN(q0),\n    .SE(mode_net),")
    failures = failed(run(tmp_path, top=top))
    assert set(failures) == {"u_ctrl.state[0]$_SDFF_PP0_/D"}
    assert "driven from port scan_mode, not scan_en" in failures["u_ctrl.state[0]$_SDFF_PP0_/D"]


def test_lane_enable_from_another_port_fails(tmp_path):
    top = edit(TOP, "    .scan_en(scan_en_restored),", "    .scan_en(mode_net),")
    failures = failed(run(tmp_path, top=top))
    assert set(failures) == {"u_lane1/bf_data[0]", "u_lane1/bf_data[1]", "u_lane1/bf_valid"}
    assert "u_lane1/scan_en: driven from port scan_mode" in failures["u_lane1/bf_valid"]


def test_odd_inversions_on_the_enable_fail(tmp_path):
    lane = edit(LANE, "    .D(net4),\n    .QN(\\u_capture.q[1] ),\n    .SE(se_restored),",
                "    .D(net4),\n    .QN(\\u_capture.q[1] ),\n    .SE(se_inverted),")
    failures = failed(run(tmp_path, lane=lane))
    assert set(failures) == {"u_lane0/bf_data[1]", "u_lane1/bf_data[1]"}
    assert "through 1 inversions, an odd number" in failures["u_lane0/bf_data[1]"]


def test_enable_tied_to_a_constant_fails(tmp_path):
    top = edit(TOP, "    .QN(q1),\n    .SE(scan_en_restored),", "    .QN(q1),\n    .SE(1'b1),")
    failures = failed(run(tmp_path, top=top))
    assert set(failures) == {"u_ctrl.state[1]$_SDFF_PP0_/D"}
    assert "tied to 1'b1" in failures["u_ctrl.state[1]$_SDFF_PP0_/D"]


SPARE = (" TIELOx1_ASAP7_75t_R spare_c0_r0_tielo0 (.L(spare_tie));\n"
         " SDFHx1_ASAP7_75t_R spare_c0_r0_sdfh0 (.CLK(CLOCK),\n    .D(spare_tie),\n"
         "    .SE(spare_tie),\n    .SI(spare_tie));\n")


def with_spare(clock):
    top = edit(TOP, " assign scan_out[0] = lane1_out;", SPARE.replace("CLOCK", clock) + " assign scan_out[0] = lane1_out;")
    return edit(top, " wire lane1_out;", " wire lane1_out;\n wire spare_tie;")


def test_spare_flop_clocked_by_its_tie_passes(tmp_path):
    result = run(tmp_path, top=with_spare("spare_tie"), pins=PINS + "spare_c0_r0_sdfh0/D\n")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.strip().endswith("1 flops clocked by a tie cell"), result.stdout


def test_tied_enable_on_a_clocked_flop_fails(tmp_path):
    failures = failed(run(tmp_path, top=with_spare("clk_scan"), pins=PINS + "spare_c0_r0_sdfh0/D\n"))
    assert set(failures) == {"spare_c0_r0_sdfh0/D"}
    assert "driven by spare_c0_r0_tielo0/L" in failures["spare_c0_r0_sdfh0/D"]


@pytest.mark.parametrize("pin, reason", [
    ("u_ctrl.state[2]$_SDFF_PP0_/D", "no instance u_ctrl.state[2]$_SDFF_PP0_ in rgm_top"),
    ("u_lane0/bf_data[2]", "rgm_lane has no port bf_data[2]"),
    ("u_ctrl.state[0]$_SDFF_PP0_/E", "E is not the D pin of SDFHx2_ASAP7_75t_R"),
])
def test_missing_pin_fails(tmp_path, pin, reason):
    failures = failed(run(tmp_path, pins=PINS + pin + "\n"))
    assert set(failures) == {pin}
    assert reason in failures[pin]


def test_non_scan_flop_fails(tmp_path):
    pin = "u_ctrl.sync$_DFF_P_/D"
    failures = failed(run(tmp_path, pins=PINS + pin + "\n"))
    assert set(failures) == {pin}
    assert "DFFHQNx1_ASAP7_75t_R, a non-scan flop" in failures[pin]


def test_unconnected_bus_bit_fails(tmp_path):
    lane = edit(LANE, " BUFx2_ASAP7_75t_R input1 (.A(bf_data[0]),", " BUFx2_ASAP7_75t_R input1 (.A(net0),")
    failures = failed(run(tmp_path, lane=lane))
    assert set(failures) == {"u_lane0/bf_data[0]", "u_lane1/bf_data[0]"}
    assert "net bf_data[0] ends unconnected" in failures["u_lane0/bf_data[0]"]


def test_empty_pin_list_fails(tmp_path):
    result = run(tmp_path, pins="")
    failed(result)
    assert "no pin listed" in result.stdout


def test_unparsed_pin_line_fails(tmp_path):
    result = run(tmp_path, pins=PINS + "u_lane0 bf_data[0]\n")
    failed(result)
    assert "pins.txt:9: cannot parse 'u_lane0 bf_data[0]'" in result.stdout


@pytest.mark.parametrize("old, new, message", [
    (" assign valid_copy = bf_valid;", " assign valid_copy = bf_valid & scan_en;",
     "assign with operator '&' is not handled"),
    (" wire net1;", " supply1 net1;", "'supply1' is not handled"),
    (" HB1xp67_ASAP7_75t_R hold1 (.A(net1),", " HB1xp67_ASAP7_75t_R hold1 (net1,",
     "connection by position on hold1 is not handled"),
])
def test_unknown_netlist_construct_fails(tmp_path, old, new, message):
    lane = edit(LANE, old, new)
    line = lane.splitlines().index(new) + 1
    result = run(tmp_path, lane=lane)
    failed(result)
    assert f"lane.v:{line}: {message}" in result.stdout
