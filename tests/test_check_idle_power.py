# ============================================================================
# test_check_idle_power.py : idle power check against full load
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def write_report(path, total, macros, status="pass", netlist="a1b2"):
    figures = {"power_mw": total, "macro_power_mw": macros, "pad_power_mw": 0.0}
    report = {
        "verdict": "PARTIAL",
        "figures": figures,
        "checks": {"power": {
            "status": status,
            "items": [],
            "figures": {name: {"value": value, "recorded": True} for name, value in figures.items()},
        }},
        "inputs": {"build/mfw_slice/final.def": netlist, "rtl/mfw_slice.sv": "c3d4"},
    }
    path.write_text(json.dumps(report))


def run_check(tmp_path, key="slice"):
    pending = tmp_path / "pending"
    pending.write_text("listed_idle_power  root gate not yet closed when idle\n")
    command = [sys.executable, str(ROOT / "scripts" / "check_idle_power.py"),
               str(tmp_path / "idle.json"), str(tmp_path / "workload.json"),
               "--key", key, "--pending", str(pending)]
    return subprocess.run(command, capture_output=True, text=True)


def test_macro_power_is_left_out(tmp_path):
    write_report(tmp_path / "idle.json", 11.5, 10.0)
    write_report(tmp_path / "workload.json", 30.0, 20.0)
    result = run_check(tmp_path)
    assert "pass slice_idle_power 15.0% of full load" in result.stdout
    assert result.returncode == 0


def test_high_idle_power_fails_unless_listed(tmp_path):
    write_report(tmp_path / "idle.json", 12.0, 10.0)
    write_report(tmp_path / "workload.json", 30.0, 20.0)
    result = run_check(tmp_path)
    assert "FAIL slice_idle_power 20.0% of full load" in result.stdout
    assert result.returncode == 1
    result = run_check(tmp_path, key="listed")
    assert "open listed_idle_power 20.0%" in result.stdout
    assert result.returncode == 0


def test_other_database_or_failed_power_check_fails(tmp_path):
    write_report(tmp_path / "idle.json", 11.0, 10.0, netlist="ffff")
    write_report(tmp_path / "workload.json", 30.0, 20.0)
    result = run_check(tmp_path, key="listed")
    assert "different inputs: build/mfw_slice/final.def" in result.stdout
    assert result.returncode == 1
    write_report(tmp_path / "idle.json", 11.0, 10.0, status="error")
    assert run_check(tmp_path, key="listed").returncode == 1
    write_report(tmp_path / "idle.json", 11.0, 10.0)
    report = json.loads((tmp_path / "idle.json").read_text())
    del report["checks"]["power"]["figures"]["macro_power_mw"]
    del report["figures"]["macro_power_mw"]
    (tmp_path / "idle.json").write_text(json.dumps(report))
    result = run_check(tmp_path, key="listed")
    assert "no figure macro_power_mw" in result.stdout
    assert result.returncode == 1
    (tmp_path / "workload.json").unlink()
    assert run_check(tmp_path, key="listed").returncode == 1
