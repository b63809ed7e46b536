# ============================================================================
# test_scan_trace.py : chains traced through a block and its top
# ============================================================================

import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "scan"
CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"


def trace(tmp_path, outer_text):
    outer = tmp_path / "outer.v"
    outer.write_text(outer_text)
    command = [sys.executable, str(ROOT / "scripts" / "scan_chains.py"), "trace",
               "--netlist", str(outer), "--netlist", str(CASES / "inner.v"),
               "--top", "outer", "--cells", str(CELLS),
               "--json", str(tmp_path / "chains.json"), "--table", str(tmp_path / "chains.txt")]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_chains_through_blocks(tmp_path):
    result = trace(tmp_path, (CASES / "outer.v").read_text())
    assert result.returncode == 0, result.stdout
    summary = json.loads((tmp_path / "chains.json").read_text())
    found = [(chain["length"], chain["inverted"]) for chain in summary["chains"]]
    assert found == [(1, 1), (2, 0), (2, 1), (1, 0), (2, 0), (1, 0)]
    assert summary["flops"] == 9
    assert summary["chains"][4]["first"] == "u_b/lane[0].first$_DFF_P_"


def test_crossed_block_inputs_fail(tmp_path):
    text = (CASES / "outer.v").read_text().replace(
        "{scan_in[5],\n    scan_in[4]}", "{scan_in[4],\n    scan_in[5]}")
    result = trace(tmp_path, text)
    assert result.returncode == 1
    assert "outer chain 4 starts at scan_in[5]" in result.stdout


def test_chain_over_limit_fails(tmp_path):
    outer = tmp_path / "outer.v"
    outer.write_text((CASES / "outer.v").read_text())
    command = [sys.executable, str(ROOT / "scripts" / "scan_chains.py"), "trace",
               "--netlist", str(outer), "--netlist", str(CASES / "inner.v"),
               "--top", "outer", "--cells", str(CELLS), "--limit", "1",
               "--json", str(tmp_path / "chains.json"), "--table", str(tmp_path / "chains.txt")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "chain 1 holds 2 flops, outside 1 to 1" in result.stdout


def test_clock_inverter_sizes_count_as_inverters(tmp_path):
    text = (CASES / "outer.v").read_text().replace("INVx1_ASAP7_75t_R a_inverter", "CKINVDCx20_ASAP7_75t_R a_inverter")
    assert "CKINVDCx20" in text
    result = trace(tmp_path, text)
    assert result.returncode == 0, result.stdout
    summary = json.loads((tmp_path / "chains.json").read_text())
    assert [(chain["length"], chain["inverted"]) for chain in summary["chains"]] == \
        [(1, 1), (2, 0), (2, 1), (1, 0), (2, 0), (1, 0)]
