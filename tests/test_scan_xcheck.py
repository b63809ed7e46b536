# ============================================================================
# test_scan_xcheck.py : the four-state reset check fails on unknown outputs
# ============================================================================

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SMALL = ROOT / "tests" / "cases" / "scan" / "mfw_slice_small.v"


def run_xcheck(tmp_path, text, environment=None):
    netlist = tmp_path / "netlist.v"
    netlist.write_text(text)
    command = ["sh", str(ROOT / "tools" / "xcheck.sh"), "--level", "slice",
               "--netlist", str(netlist), "--work", str(tmp_path / "work")]
    return subprocess.run(command, capture_output=True, text=True, timeout=600,
                          env=dict(os.environ, **(environment or {})))


def mutate(old, new):
    text = SMALL.read_text()
    assert text.count(old) == 1
    return text.replace(old, new)


def test_small_netlist_passes(tmp_path):
    result = run_xcheck(tmp_path, SMALL.read_text())
    assert result.returncode == 0, result.stdout
    assert "9 one-bit outputs known" in result.stdout


def test_register_without_reset_fails(tmp_path):
    # slice_ready then comes from a flop that toggles from X and never resets
    result = run_xcheck(tmp_path, mutate(".D(reset_released),", ".D(ready_qn),"))
    assert result.returncode == 1
    assert "FAIL slice_ready unknown in" in result.stdout


def test_unjudged_output_fails(tmp_path):
    text = SMALL.read_text()
    text = text.replace(" output tbl_done;", " output tbl_done;\n output tbl_error;")
    text = text.replace("    tbl_done,", "    tbl_done,\n    tbl_error,")
    text = text.replace(" TAPCELL_ASAP7_75t_R TAP_0 ();",
                        " TIELOx1_ASAP7_75t_R tie_tbl_error (.L(tbl_error));\n TAPCELL_ASAP7_75t_R TAP_0 ();")
    result = run_xcheck(tmp_path, text)
    assert result.returncode == 1
    assert "FAIL output tbl_error was not judged" in result.stdout


def test_compile_error_fails(tmp_path):
    result = run_xcheck(tmp_path, mutate("    .D(rst_n),", "    .D(rst_n)"))
    assert result.returncode == 1
    assert "FAIL the simulator ended with status" in result.stdout


def test_time_limit_fails(tmp_path):
    result = run_xcheck(tmp_path, SMALL.read_text(), {"SIM_TIMEOUT": "0.01"})
    assert result.returncode == 1
    assert "FAIL the simulator ended with status 124" in result.stdout
