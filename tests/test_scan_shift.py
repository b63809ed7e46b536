# ============================================================================
# test_scan_shift.py : the scan shift check fails on broken chains
# ============================================================================

import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SMALL = ROOT / "tests" / "cases" / "scan" / "mfw_slice_small.v"


def run_shift(tmp_path, text):
    netlist = tmp_path / "netlist.v"
    netlist.write_text(text)
    command = ["sh", str(ROOT / "tools" / "scan_shift.sh"), "--level", "slice",
               "--netlist", str(netlist), "--work", str(tmp_path / "work")]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


def mutate(old, new):
    text = SMALL.read_text()
    assert text.count(old) == 1
    return text.replace(old, new)


def test_small_netlist_passes(tmp_path):
    result = run_shift(tmp_path, SMALL.read_text())
    assert result.returncode == 0, result.stdout
    assert "SCAN PASS" in result.stdout
    table = (tmp_path / "work" / "chains.txt").read_text().split("\n")
    assert table[:4] == ["0 3 1", "1 3 0", "2 2 0", "3 1 1"]


@pytest.mark.parametrize("old, new, message", [
    # chain 1 cut: a flop takes its scan input from logic
    (".SI(ce_qn_n));", ".SI(ce));", "net ce is driven by AND2x2_ASAP7_75t_R ce_and.Y"),
    # two flops of chains 2 and 3 swapped on their scan inputs
    (".SI(scan_in[2]));", ".SI(chain3_in));", "mfw_slice chain 2 starts at scan_in[3]"),
    # chain 0 ends on a constant
    (".SI(scan_in[0]));", ".SI(1'b0));", "reset_reg.SI is tied to 0"),
])
def test_broken_chain_fails_trace(tmp_path, old, new, message):
    result = run_shift(tmp_path, mutate(old, new))
    assert result.returncode == 1
    assert message in result.stdout
    assert "SCAN PASS" not in result.stdout


def test_unchained_flop_fails_trace(tmp_path):
    extra = (" SDFHx1_ASAP7_75t_R loose_reg (.CLK(clk),\n    .D(tbl_valid),\n"
             "    .SE(scan_en),\n    .SI(1'b0));\nendmodule")
    result = run_shift(tmp_path, SMALL.read_text().replace("endmodule", extra))
    assert result.returncode == 1
    assert "1 flops are on no chain, such as loose_reg" in result.stdout


def test_stuck_scan_enable_fails_shift(tmp_path):
    text = mutate(".QN(ready_qn),\n    .SE(scan_en),", ".QN(ready_qn),\n    .SE(1'b0),")
    result = run_shift(tmp_path, text)
    assert result.returncode == 1
    assert "TRACE PASS" in result.stdout
    assert "FAIL chain 0: FAIL" in result.stdout


def test_gate_closed_in_test_mode_fails_shift(tmp_path):
    result = run_shift(tmp_path, mutate(".SE(test_mode),", ".SE(1'b0),"))
    assert result.returncode == 1
    assert "FAIL chain 2: FAIL" in result.stdout


def test_memory_enable_in_test_mode_fails(tmp_path):
    result = run_shift(tmp_path, mutate(".ce_in(ce),", ".ce_in(ce_qn),"))
    assert result.returncode == 1
    assert "memory enable faults in test mode" in result.stdout


def test_missing_netlist_fails(tmp_path):
    command = ["sh", str(ROOT / "tools" / "scan_shift.sh"), "--level", "slice",
               "--netlist", str(tmp_path / "absent.v"), "--work", str(tmp_path / "work")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "is missing" in result.stdout


def test_unknown_cell_fails(tmp_path):
    result = run_shift(tmp_path, mutate("TAPCELL_ASAP7_75t_R TAP_0", "NOSUCHCELL_ASAP7 TAP_0"))
    assert result.returncode == 1
    assert "SCAN PASS" not in result.stdout
